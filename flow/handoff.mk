# Hand-off

# Views of the partition under hand-off
BANK_VIEWS = $(BANK_RESULTS)/mce_bank.lef $(foreach corner,ss tt ff,$(BANK_RESULTS)/mce_bank_$(corner).lib)

define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_$(1) += $(HANDOFF)/$(1)/$(2)

endef

# Hand-off views
define handoff_views
$(call handoff_copy,$(1),$(1).gds,$(ROUTED_$(1))/final.gds)
$(call handoff_copy,$(1),$(1).v,$(ROUTED_$(1))/final.v)
$(call handoff_copy,$(1),$(1).spef,$(ROUTED_$(1))/final.spef)
$(call handoff_copy,$(1),$(1).lef,$(ROUTED_$(1))/$(1).lef)
$(foreach corner,ss tt ff,$(call handoff_copy,$(1),$(1)_$(corner).lib,$(ROUTED_$(1))/$(1)_$(corner).lib))
HANDOFF_$(1) += $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(SDC_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
endef

$(foreach level,mce_bank sculpin_mce,$(eval $(call handoff_views,$(level))))

# The spare clusters of each level
$(foreach level,mce_bank sculpin_mce,$(eval $(call handoff_copy,$(level),spares.txt,$(ROUTED_$(level))/spares.txt)))

# The top's used spares and the reach left of the free ones, from the
# reach check in flow/grade.mk
$(eval $(call handoff_copy,sculpin_mce,spare_reach.txt,$(CHECK_BUILD)/sculpin_mce/spare_reach.txt))

# Hand-off reports and checks. Each tool session runs on at most four
# threads, beside the other jobs on the machine.
HANDOFF_THREADS = 4
HANDOFF_WORK = $(HANDOFF)/work
TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
VIEW_CORNERS = SS FF
VIEW_TIMING_LIMIT = 4.5

include flow/route_trial.mk

# Scan chain map, partition segments first, with the lengths checked
# against the chain length check and the stitch record
$(HANDOFF_WORK)/mce_bank_segments.txt: scripts/scan_chain_map.tcl scripts/check_common.tcl flow/scan_common.tcl \
  $(BANK_RESULTS)/final.odb
	@echo "handoff: mce_bank scan segments"
	@mkdir -p $(@D)
	@LEVEL=mce_bank CHECK_DB=$(BANK_RESULTS)/final.odb SUMMARY=$@.part \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/scan_chain_map.tcl > $(HANDOFF_WORK)/mce_bank_segments.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/mce_bank_segments.log; exit 1; }
	@mv $@.part $@

$(HANDOFF)/sculpin_mce/scan_chains.txt: $(HANDOFF_WORK)/mce_bank_segments.txt scripts/scan_chain_map.tcl \
  scripts/check_common.tcl flow/scan_common.tcl $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/scan_chains.txt \
  $$(CHECK_BUILD)/chain_lengths.log
	@echo "handoff: sculpin_mce scan chain map"
	@mkdir -p $(@D)
	@LEVEL=sculpin_mce CHECK_DB=$(TOP_RESULTS)/final.odb SUMMARY=$@.part PARTITION_MAP=$< \
	  CHAIN_LENGTHS=$(CHECK_BUILD)/chain_lengths.log STITCH_MAP=$(TOP_RESULTS)/scan_chains.txt \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/scan_chain_map.tcl > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/scan_chains.log; exit 1; }
	@grep '^check ' $(HANDOFF_WORK)/scan_chains.log
	@mv $@.part $@

# TAP instructions from the RTL that the top under hand-off was built
# from, checked against the interface document. TOP_SOURCE is read in the
# second expansion and in the recipes, which give its last setting. The
# sums file changes with the path or the content of either source, so that
# a release whose copy is older than the last table still gets its own.
TAP_RTL = $(TOP_SOURCE)/rtl/top/mce_tap.v
TAP_REGS = $(TOP_SOURCE)/rtl/top/mce_regs.v
TAP_DOC = doc/interface.rst

$(HANDOFF_WORK)/tap_source.sums: $$(filter-out ./applied,$$(TOP_SOURCE)/applied) FORCE
	@mkdir -p $(@D)
	@sha1sum $(TAP_RTL) $(TAP_REGS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(HANDOFF)/sculpin_mce/tap_instructions.txt: scripts/tap_instructions.py scripts/rtl_identity.py \
  $(HANDOFF_WORK)/tap_source.sums $(TAP_DOC)
	@echo "handoff: TAP instructions from $(TAP_RTL)"
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@python3 scripts/tap_instructions.py --rtl $(TAP_RTL) --regs $(TAP_REGS) --doc $(TAP_DOC) --out $@.part \
	  > $(HANDOFF_WORK)/tap_instructions.log || { cat $(HANDOFF_WORK)/tap_instructions.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/tap_instructions.log
	@mv $@.part $@

# The top timed through the partition views, one mode and corner a session,
# against flat timing
define view_timing
$(HANDOFF_WORK)/views_$(1)_$(2).log: flow/view_timing.tcl flow/kit.tcl $(TOP_RESULTS)/final.v \
  $(TOP_RESULTS)/final.spef $(BANK_VIEWS) constraints/sculpin_mce_$(1).sdc
	@echo "handoff: sculpin_mce timing through views $(1) $(2)"
	@mkdir -p $$(@D)
	@DESIGN=sculpin_mce RESULTS=$(TOP_RESULTS) SDC=constraints/sculpin_mce_$(1).sdc MODE=$(1) CORNER=$(2) \
	  $$(TIMER) flow/view_timing.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	@grep -q '^views: read ' $$@.part || { echo "handoff: constraints/sculpin_mce_$(1).sdc was not read"; exit 1; }
	@if $$(call sdc_problems,$$@.part,views: reading ,views: read ); then \
	  echo "handoff: constraints/sculpin_mce_$(1).sdc names objects that the design lacks"; exit 1; fi
	@mv $$@.part $$@

endef
$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

$(HANDOFF)/sculpin_mce/abstract_vs_flat.txt: scripts/abstract_vs_flat.py $(TOP_RESULTS)/flat_timing.txt \
  $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/views_$(mode)_$(corner).log))
	@echo "handoff: sculpin_mce views against flat timing"
	@mkdir -p $(@D)
	@python3 scripts/abstract_vs_flat.py --flat $(TOP_RESULTS)/flat_timing.txt \
	  --flat-log $(TOP_RESULTS)/flat_MODE_CORNER.log --views-log $(HANDOFF_WORK)/views_MODE_CORNER.log \
	  --limit $(VIEW_TIMING_LIMIT) --out $@.part \
	  > $(HANDOFF_WORK)/abstract_vs_flat.log || { cat $(HANDOFF_WORK)/abstract_vs_flat.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/abstract_vs_flat.log
	@mv $@.part $@

# Stand-alone SDC of each level and mode, with every port budget's clock
# reference resolved on the routed layout. The open timer runs these
# sessions, since it resolves the references as the sign-off command does.
SDC_CORNERS = SS FF
SDC_TOLERANCE_PS = 1.0
TIMER = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
SDC_TIMED_mce_bank = $(BANK_RESULTS)/final.v $(BANK_RESULTS)/final.spef
SDC_TIMED_sculpin_mce = $(TOP_RESULTS)/final.v $(TOP_RESULTS)/final.spef $(BANK_VIEWS)

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: flow/handoff_sdc.tcl flow/kit.tcl constraints/$(1)_$(2).sdc $(SDC_TIMED_$(1))
	@echo "handoff: $(1) $(2) $(3) SDC"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	@DESIGN=$(1) RESULTS=$(ROUTED_$(1)) SDC=constraints/$(1)_$(2).sdc MODE=$(2) CORNER=$(3) OUT=$$@.part \
	  $(TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log; exit 1; }
	@grep '^sdc: $(2) ' $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log
	@mv $$@.part $$@

endef

# Worst slack at every port, one corner a session, from the committed
# constraints and from the hand-off SDC: level, mode, corner, kind, SDC
define port_slack
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_$(4).tsv: flow/port_slack.tcl flow/kit.tcl $(5) $(SDC_TIMED_$(1))
	@echo "handoff: $(1) $(2) $(3) port slack from the $(4) SDC"
	@mkdir -p $$(@D)
	@DESIGN=$(1) RESULTS=$(ROUTED_$(1)) SDC=$(5) MODE=$(2) CORNER=$(3) OUT=$$@ \
	  $(TIMER) flow/port_slack.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

endef

SDC_PORTS = $(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(foreach kind,committed handoff,$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner)_$(kind).tsv))))
$(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),\
  $(foreach corner,$(SDC_CORNERS),$(eval $(call handoff_sdc,$(level),$(mode),$(corner)))) \
  $(foreach corner,$(SDC_CORNERS),\
    $(eval $(call port_slack,$(level),$(mode),$(corner),committed,constraints/$(level)_$(mode).sdc)) \
    $(eval $(call port_slack,$(level),$(mode),$(corner),handoff,$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))))

# Compare every port and every port group of the sign-off configuration
sdc_check = python3 scripts/handoff_sdc_check.py --level mce_bank=$(BANK_CONFIG) \
  --level sculpin_mce=$(TOP_CONFIG) --modes $(LAYOUT_MODES) --corners $(SDC_CORNERS) \
  --tolerance $(SDC_TOLERANCE_PS) --ports $(1)/LEVEL_MODE_CORNER_KIND.tsv --sdc $(2)/LEVEL/LEVEL_MODE_CORNER.sdc

$(HANDOFF)/sdc_comparison.txt: scripts/handoff_sdc_check.py $(wildcard signoff/*.toml) $(SDC_PORTS) \
  $(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
	@echo "handoff: hand-off SDC against the committed constraints"
	@status=0; $(call sdc_check,$(HANDOFF_WORK)/sdc,$(HANDOFF)) --out $@.part \
	  > $(HANDOFF_WORK)/sdc_check.log 2>&1 || status=$$?; \
	  echo "sdc exit: $$status" >> $(HANDOFF_WORK)/sdc_check.log; \
	  test -s $@.part || echo "The comparison ended with $$status before its table" > $@.part
	@tail -2 $(HANDOFF_WORK)/sdc_check.log
	@mv $@.part $@

# Bad hand-off SDCs that the comparison must reject: one that sources a
# script again, in the partition's func mode, and one with the descriptor
# budget cut by 10 ps, in the top's func mode, timed again at each corner
SDC_CASES = $(HANDOFF_WORK)/cases/sdc
SDC_CASE_FILE_sdc_sourced = mce_bank/mce_bank_func_CORNER.sdc
SDC_CASE_FILE_sdc_budget = sculpin_mce/sculpin_mce_func_CORNER.sdc
SDC_CASE_TIMED_sdc_sourced =
SDC_CASE_TIMED_sdc_budget = sculpin_mce func

define sdc_case
$(SDC_CASES)/$(1).log: tests/cases/$(1).sed $(HANDOFF)/sdc_comparison.txt flow/port_slack.tcl
	@echo "handoff: SDC comparison on the bad input $(1), which it must reject"
	@rm -rf $(SDC_CASES)/$(1) && mkdir -p $(SDC_CASES)/$(1)/ports $(SDC_CASES)/$(1)/sdc
	@cp $(HANDOFF_WORK)/sdc/*.tsv $(HANDOFF_WORK)/sdc/*.log $(SDC_CASES)/$(1)/ports
	@for level in mce_bank sculpin_mce; do mkdir -p $(SDC_CASES)/$(1)/sdc/$$$$level; \
	  cp $(HANDOFF)/$$$$level/$$$$level_*.sdc $(SDC_CASES)/$(1)/sdc/$$$$level; done
	@for corner in $(SDC_CORNERS); do \
	  sed -i -f tests/cases/$(1).sed $(SDC_CASES)/$(1)/sdc/$(subst CORNER,$$$$corner,$(SDC_CASE_FILE_$(1))); done
	@set -- $(SDC_CASE_TIMED_$(1)); if [ $$$$# = 2 ]; then for corner in $(SDC_CORNERS); do \
	  out=$(SDC_CASES)/$(1)/ports/$$$$1_$$$$2_$$$${corner}_handoff.tsv; \
	  DESIGN=$$$$1 RESULTS=$(ROUTED_$(firstword $(SDC_CASE_TIMED_$(1)))) SDC=$(SDC_CASES)/$(1)/sdc/$(subst CORNER,$$$$corner,$(SDC_CASE_FILE_$(1))) MODE=$$$$2 CORNER=$$$$corner \
	    OUT=$$$$out $(TIMER) flow/port_slack.tcl > $$$${out%.tsv}.log 2>&1 || { tail -20 $$$${out%.tsv}.log; exit 1; }; \
	done; fi
	@if $(call sdc_check,$(SDC_CASES)/$(1)/ports,$(SDC_CASES)/$(1)/sdc) --out $(SDC_CASES)/$(1)/table.txt \
	    > $$@.part 2>&1; then cat $$@.part; echo "handoff: the SDC comparison passed the bad input $(1)"; exit 1; fi
	@grep -q '^sdc: FAIL ' $$@.part || { cat $$@.part; echo "handoff: the SDC comparison stopped on $(1) without a verdict"; exit 1; }
	@grep '^sdc: ' $$@.part | tail -6
	@mv $$@.part $$@

endef
$(foreach case,sdc_sourced sdc_budget,$(eval $(call sdc_case,$(case))))

include flow/flat_timing.mk

.PHONY: handoff-cases
handoff-cases: $(SDC_CASES)/sdc_sourced.log $(SDC_CASES)/sdc_budget.log $(BURIED_PIN).log

# Each LEF read by the router and each Liberty by the timer. The listing
# keeps the tool's exit code, so that a view it refuses shows as a failed
# check instead of stopping make.
define view_checks
$(HANDOFF_WORK)/$(1)_lef.log: flow/lef_check.tcl $(ROUTED_$(1))/$(1).lef
	@echo "handoff: $(1) LEF read by the router"
	@mkdir -p $$(@D)
	@status=0; TECH_LEF=$(TECH_LEF) VIEW_LEF=$(ROUTED_$(1))/$(1).lef VIEW_CELL=$(1) \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) -log $$@.part flow/lef_check.tcl > /dev/null 2>&1 || status=$$$$?; \
	  echo "view exit: $$$$status" >> $$@.part
	@mv $$@.part $$@

$(foreach corner,ss tt ff,$(HANDOFF_WORK)/$(1)_$(corner)_lib.log): $(HANDOFF_WORK)/$(1)_%_lib.log: \
  flow/liberty_check.tcl $(ROUTED_$(1))/$(1)_%.lib
	@echo "handoff: $(1) $$* Liberty read by the timer"
	@mkdir -p $$(@D)
	@status=0; VIEW_LIB=$(ROUTED_$(1))/$(1)_$$*.lib VIEW_CELL=$(1) \
	  $(STA) -no_init -no_splash -exit flow/liberty_check.tcl > $$@.part 2>&1 || status=$$$$?; \
	  echo "view exit: $$$$status" >> $$@.part
	@mv $$@.part $$@

# The GDS rule writes the merge log, which has no rule of its own
$(HANDOFF_WORK)/$(1)_views.txt: scripts/check_views.py scripts/view_messages.tsv $(HANDOFF_WORK)/$(1)_lef.log \
  $(foreach corner,ss tt ff,$(HANDOFF_WORK)/$(1)_$(corner)_lib.log) $(ROUTED_$(1))/final.gds
	@echo "handoff: $(1) view messages, pins and arcs"
	@python3 scripts/check_views.py --reasons scripts/view_messages.tsv --name $(1) \
	  --log "$(1).lef read=$(HANDOFF_WORK)/$(1)_lef.log" --lef "$(1).lef=$(HANDOFF_WORK)/$(1)_lef.log" \
	  $(foreach corner,ss tt ff,--log "$(1)_$(corner).lib read=$(HANDOFF_WORK)/$(1)_$(corner)_lib.log" \
	    --liberty "$(1)_$(corner).lib=$(HANDOFF_WORK)/$(1)_$(corner)_lib.log") \
	  --log "$(1) GDS merge=$(ROUTED_$(1))/gds.log" --out $$@.part
	@mv $$@.part $$@

endef
$(foreach level,mce_bank sculpin_mce,$(eval $(call view_checks,$(level))))

# The merged GDS of the top
$(HANDOFF_WORK)/gds.txt: scripts/check_gds.py $(TOP_RESULTS)/final.gds $(TOP_RESULTS)/final.def \
  $(BANK_RESULTS)/final.gds $(BANK_RESULTS)/final.def
	@echo "handoff: sculpin_mce merged GDS"
	@mkdir -p $(@D)
	@$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(TOP_RESULTS)/final.gds --top sculpin_mce \
	  --def $(TOP_RESULTS)/final.def --partition mce_bank --partition-gds $(BANK_RESULTS)/final.gds \
	  --partition-def $(BANK_RESULTS)/final.def --out $@.part
	@mv $@.part $@

# Gather the verdicts. The file is kept when a check fails, and the
# handoff target fails on it.
$(HANDOFF)/checks.txt: $(HANDOFF)/sculpin_mce/scan_chains.txt $(HANDOFF)/sculpin_mce/tap_instructions.txt \
  $(HANDOFF)/sculpin_mce/abstract_vs_flat.txt $(foreach level,mce_bank sculpin_mce,$(HANDOFF_WORK)/$(level)_views.txt) \
  $(HANDOFF_WORK)/gds.txt $(HANDOFF)/sdc_comparison.txt $(LEF_TRIAL_VERDICT)
	@{ echo "Hand-off checks of sculpin_mce"; echo; \
	  sed -nE 's/^check (.*[^ ]) +(pass|FAIL)  (.*)$$/\2  scan \1|\3/p' $(HANDOFF_WORK)/scan_chains.log \
	    | awk -F'|' '{ printf "%-34s %s\n", $$1, $$2 }'; \
	  printf '%-34s %s\n' "$$(grep -q '^tap: FAIL' $(HANDOFF_WORK)/tap_instructions.log && echo FAIL || echo pass)  TAP instruction table" \
	    "$$(tail -1 $(HANDOFF_WORK)/tap_instructions.log | sed 's/^tap: //')"; \
	  printf '%-34s %s\n' "note  views against flat timing" "$$(tail -1 $(HANDOFF_WORK)/abstract_vs_flat.log | sed 's/^timing: //')"; \
	  printf '%-34s %s\n' "$$(grep -q '^sdc: pass ' $(HANDOFF_WORK)/sdc_check.log && echo pass || echo FAIL)  SDC without the helper" \
	    "$$(grep '^sdc: \(pass\|FAIL\) ' $(HANDOFF_WORK)/sdc_check.log | sed 's/^sdc: [a-zA-Z]*  //' || echo 'no verdict')"; \
	  cat $(foreach level,mce_bank sculpin_mce,$(HANDOFF_WORK)/$(level)_views.txt) $(HANDOFF_WORK)/gds.txt \
	    $(LEF_TRIAL_VERDICT); } > $@.part
	@mv $@.part $@

HANDOFF_REPORTS = $(HANDOFF)/sculpin_mce/scan_chains.txt $(HANDOFF)/sculpin_mce/tap_instructions.txt \
  $(HANDOFF)/sculpin_mce/abstract_vs_flat.txt $(HANDOFF)/sdc_comparison.txt $(LEF_TRIAL_REPORT) $(HANDOFF)/checks.txt

# Run the hand-off's timing sessions side by side, each on its own threads
HANDOFF_JOBS = 3
HANDOFF_SESSIONS = $(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(SDC_CORNERS),\
    $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc))) \
  $(SDC_PORTS) $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/views_$(mode)_$(corner).log))
handoff-sessions:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_SESSIONS)

.PHONY: flat-sessions handoff-sessions handoff flat-timing
# Run the flat sessions side by side too, each on its own threads
flat-sessions:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(FLAT_TABLES_mce_bank) $(FLAT_TABLES_sculpin_mce)

flat-timing: flat-sessions $(BANK_RESULTS)/flat_verdict.txt $(TOP_RESULTS)/flat_verdict.txt $(TOP_RESULTS)/flat_vs_signoff.txt
handoff: handoff-sessions $(HANDOFF_mce_bank) $(HANDOFF_sculpin_mce) $(HANDOFF_REPORTS)
	@cat $(HANDOFF)/checks.txt
	@failed=$$(grep -c '^FAIL' $(HANDOFF)/checks.txt || true); \
	  if [ "$$failed" != 0 ]; then echo "handoff: $$failed checks failed"; exit 1; fi
	@echo "handoff: every check passed"

# The rules above read TOP_RESULTS and BANK_RESULTS as they stand here
HANDOFF_RESULTS := $(TOP_RESULTS)
HANDOFF_BANK := $(BANK_RESULTS)
