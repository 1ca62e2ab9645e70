# Repairs of release 2.0 and the bench runs that show them

# Copies of the grade, each without one repair's RTL patch and with every
# other patch, the bench's included. A repair's run must pass on the grade
# and fail on its copy with the message of its rule.
REPAIR_BUILD = $(GRADE_COPY)/repairs
REPAIRS = refill reset
REPAIR_TEST_refill = refill_restart
REPAIR_TEST_reset = reset_edges
REPAIR_RULE_refill = where no refill tick was due
REPAIR_RULE_reset = before traffic ran again
REPAIR_COPIES = $(foreach repair,$(REPAIRS),$(REPAIR_BUILD)/without_$(repair)/src/applied)
REPAIR_DESIGNS = $(foreach repair,$(REPAIRS),$(REPAIR_BUILD)/without_$(repair)/design.json)
REPAIR_PASSES = $(foreach repair,$(REPAIRS),$(REPAIR_BUILD)/grade/$(repair)/sim.log)
REPAIR_LOGS = $(foreach repair,$(REPAIRS),$(REPAIR_BUILD)/without_$(repair)/sim.log)
repair_run = +test=$(REPAIR_TEST_$(1)) +period_ns=$(GRADE_PERIOD_NS)

# Run each repair's test on the grade
$(REPAIR_PASSES): $(REPAIR_BUILD)/grade/%/sim.log: $(GRADE_COPY)/design.json
	@test -n "$(SIM_GATE)" || { echo "grade: the tool layer sets no SIM_GATE"; exit 1; }
	@test -n "$(REPAIR_TEST_$*)" || { echo "grade: no bench run is named for the repair $*"; exit 1; }
	@echo "grade: bench run $(REPAIR_TEST_$*) on the grade, which must pass"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call grade_bench_files,$<) > $(@D)/files.f
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) sculpin_mce_tb $(call repair_run,$*) > $@.part 2>&1 || true
	@grep -E '^\[[0-9]+\] (refill restart: [0-9]+ descriptors|core reset low across .*: traffic outputs low)' $@.part || true
	@grep -q '^BENCH PASS' $@.part && ! grep -q '^BENCH FAIL' $@.part \
	  || { grep '^ERROR' $@.part | head -n 10; tail -n 5 $@.part; \
	       echo "grade: the $(REPAIR_TEST_$*) run failed on the grade itself"; exit 1; }
	@mv $@.part $@

# Copy the RTL and bench, then apply every grade patch but the repair's own
$(REPAIR_COPIES): $(REPAIR_BUILD)/without_%/src/applied: $(GRADE_PATCHES) $(GRADE_SOURCES)
	@test -n "$(filter grade/$*.patch,$(GRADE_PATCHES))" || { echo "grade: grade/$*.patch is not a patch of the grade"; exit 1; }
	@echo "grade: patching a copy of rtl/ and tb/ without grade/$*.patch"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@chmod -R u+w $(@D)
	@for patch in $(filter-out grade/$*.patch,$(GRADE_PATCHES)); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	@touch $@

$(REPAIR_DESIGNS): $(REPAIR_BUILD)/without_%/design.json: eco/design.py design.json $(REPAIR_BUILD)/without_%/src/applied
	python3 eco/design.py --period clk=$(GRADE_PERIOD_NS) design.json $(REPAIR_BUILD)/without_$*/src > $@.part
	@mv $@.part $@

# Run each repair's test on the copy without it, which the bench must reject
$(REPAIR_LOGS): $(REPAIR_BUILD)/without_%/sim.log: $(REPAIR_BUILD)/without_%/design.json $(REPAIR_BUILD)/grade/%/sim.log
	@test -n "$(SIM_GATE)" || { echo "grade: the tool layer sets no SIM_GATE"; exit 1; }
	@test -n "$(REPAIR_RULE_$*)" || { echo "grade: no rule is named for the repair $*"; exit 1; }
	@echo "grade: bench run $(REPAIR_TEST_$*) without grade/$*.patch, which the bench must reject"
	@$(call grade_bench_files,$<) > $(@D)/files.f
	@! grep -qx '$(GRADE_COPY)/src/.*' $(@D)/files.f || { echo "grade: the file list without $* names the grade's own copy"; exit 1; }
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) sculpin_mce_tb $(call repair_run,$*) > $@.part 2>&1 || true
	@if grep -q '^BENCH PASS' $@.part && ! grep -q '^BENCH FAIL' $@.part; then \
	  echo "grade: the bench passed the grade without grade/$*.patch"; exit 1; fi
	@grep -q '^ERROR.*$(REPAIR_RULE_$*)' $@.part \
	  || { grep '^ERROR' $@.part | head -n 10; echo "grade: the bench failed the grade without grade/$*.patch without '$(REPAIR_RULE_$*)'"; exit 1; }
	@grep -E '^[0-9]+ errors$$' $@.part
	@grep -m 3 '^ERROR.*$(REPAIR_RULE_$*)' $@.part
	@mv $@.part $@

.PHONY: repair-cases
repair-cases: $(REPAIR_LOGS)
