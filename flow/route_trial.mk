# Routing trial on the top abstract

LEF_TRIAL_SCRIPTS = flow/lef_route_trial.tcl scripts/lef_route_trial.py

# Route one abstract in a scratch design and judge the result: work
# folder, LEF, detailed report, verdict. The old outputs go first, and the
# router's exit code goes to the judge, so that a crash reads as FAIL.
define lef_route_trial
	@rm -rf $(1) && mkdir -p $(1) $(dir $(3))
	@status=0; TECH_LEF=$(TECH_LEF) VIEW_LEF=$(2) VIEW_CELL=sculpin_mce TRIAL_DIR=$(1) \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) -log $(1)/trial.log flow/lef_route_trial.tcl \
	  > $(1)/trial.out 2>&1 || status=$$?; \
	  python3 scripts/lef_route_trial.py --tech-lef $(TECH_LEF) --lef $(2) --cell sculpin_mce \
	    --def $(1)/trial.def --drc $(1)/trial_drc.rpt --log $(1)/trial.log --status $$status \
	    --report $(3) --verdict $(4).part || \
	  printf '%-34s %s\n' "FAIL  LEF routing trial" "not measured: the judge ended with $$?" | tee $(4).part
	@mv $(4).part $(4)
endef

LEF_TRIAL_VERDICT = $(HANDOFF_WORK)/lef_route_trial.txt
LEF_TRIAL_REPORT = $(HANDOFF)/sculpin_mce/lef_route_trial.txt
$(LEF_TRIAL_VERDICT) $(LEF_TRIAL_REPORT) &: $(TOP_RESULTS)/sculpin_mce.lef $(LEF_TRIAL_SCRIPTS)
	@echo "handoff: sculpin_mce LEF routing trial"
	$(call lef_route_trial,$(HANDOFF_WORK)/lef_route_trial,$<,$(LEF_TRIAL_REPORT),$(LEF_TRIAL_VERDICT))

# The trial on an abstract with clk under the obstruction, which it must fail
BURIED_PIN = $(HANDOFF_WORK)/cases/buried_pin
$(BURIED_PIN).log: tests/cases/buried_pin.tcl $(TOP_RESULTS)/sculpin_mce.lef $(LEF_TRIAL_SCRIPTS)
	@echo "handoff: LEF routing trial on the bad input buried_pin, which it must fail"
	@mkdir -p $(BURIED_PIN)
	@CASE_INPUT=$(TOP_RESULTS)/sculpin_mce.lef CASE_OUTPUT=$(BURIED_PIN)/sculpin_mce.lef \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) $< > $(BURIED_PIN)/case.log 2>&1 \
	  || { cat $(BURIED_PIN)/case.log; exit 1; }
	@grep '^case:' $(BURIED_PIN)/case.log
	$(call lef_route_trial,$(BURIED_PIN)/trial,$(BURIED_PIN)/sculpin_mce.lef,$(BURIED_PIN)/report.txt,$(BURIED_PIN)/verdict.txt)
	@grep -q '^FAIL ' $(BURIED_PIN)/verdict.txt \
	  || { echo "handoff: the LEF routing trial passed the bad input buried_pin"; exit 1; }
	@sed -n '/^Router violations/,/^$$/p;/^Pins without access/,/^$$/p' $(BURIED_PIN)/report.txt > $@.part
	@cat $(BURIED_PIN)/verdict.txt >> $@.part
	@mv $@.part $@

.PHONY: lef-route-trial
lef-route-trial: $(LEF_TRIAL_VERDICT) $(BURIED_PIN).log
