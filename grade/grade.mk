# Patched copy of release 2.0, the 1.0 GHz grade

GRADE_COPY = build/grade
GRADE_PERIOD_NS = 1.0
GRADE_SOURCES = $(shell find rtl tb -type f | sort)

# The changes of 1.2 and 1.4, then those of the grade and its repairs, in the order applied
GRADE_PATCHES = eco/rtl.patch eco/tb.patch eco/id/rtl.patch eco/id/tb.patch grade/rtl.patch grade/tb.patch \
  grade/refill.patch grade/reset.patch grade/reset_bypass.patch grade/enqueue.patch grade/tb_repairs.patch \
  grade/tb_unstriped.patch

# The sign-off bench takes twelve runs at most, and the grade's list already has twelve, so the two
# seeded random runs also carry the unstriped throughput window
GRADE_RUN_EXTEND = --extend '+test=random' '+unstriped'

# Copy the RTL and bench, then apply the patches
$(GRADE_COPY)/src/applied: $(GRADE_PATCHES) $(GRADE_SOURCES)
	@echo "grade: patching a copy of rtl/ and tb/ for the 1.0 GHz grade"
	@rm -rf $(GRADE_COPY)/src && mkdir -p $(GRADE_COPY)/src
	@cp -r rtl tb $(GRADE_COPY)/src/
	@chmod -R u+w $(GRADE_COPY)/src
	@for patch in $(GRADE_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(GRADE_COPY)/src < $$patch || exit 1; \
	done
	@touch $@

$(GRADE_COPY)/design.json: eco/design.py design.json $(GRADE_COPY)/src/applied
	python3 eco/design.py --period clk=$(GRADE_PERIOD_NS) $(GRADE_RUN_EXTEND) design.json $(GRADE_COPY)/src > $@.part
	@mv $@.part $@

$(GRADE_COPY)/design_bank.json: eco/design.py designs/mce_bank.json $(GRADE_COPY)/src/applied
	python3 eco/design.py --period clk=$(GRADE_PERIOD_NS) $(GRADE_RUN_EXTEND) designs/mce_bank.json $(GRADE_COPY)/src > $@.part
	@mv $@.part $@

.PHONY: grade-copy
grade-copy: $(GRADE_COPY)/design.json $(GRADE_COPY)/design_bank.json

# Bad copies of the grade, each with one register stage more ahead of the
# copy read or the return pins. The latency run of the bench must pass on the
# grade and fail on each bad copy with the message of its cycle rule.
GRADE_CASE_BUILD = $(GRADE_COPY)/cases
GRADE_CASE_RUN = +test=latency +period_ns=$(GRADE_PERIOD_NS)
GRADE_CASES = copy_read_late return_late
GRADE_CASE_XBARS = $(foreach case,$(GRADE_CASES),$(GRADE_CASE_BUILD)/$(case)/mce_xbar.v)
GRADE_CASE_LOGS = $(foreach case,$(GRADE_CASES),$(GRADE_CASE_BUILD)/$(case)/sim.log)
GRADE_CASE_RULE_copy_read_late = copy read on bank .* without a slot offer 4 cycles before
GRADE_CASE_RULE_return_late = released in cycle .* without contention was not returned in cycle

# Kit cells that the RTL instantiates: the clock gates and the reset bypass
KIT_RTL_MODELS = $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  $(ASAP7)/verilog/stdcell/asap7sc7p5t_$(group).v)

# Bench file list of a design file, the kit's cells first
grade_bench_files = { printf '%s\n' $(KIT_RTL_MODELS); \
  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print("\n".join(design["files"] + [macro["model"] for macro in design["macros"] if "model" in macro] \
      + design["bench"]["files"]))' $(1); }

$(GRADE_CASE_BUILD)/grade/sim.log: $(GRADE_COPY)/design.json
	@test -n "$(SIM_GATE)" || { echo "grade: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "grade: bench run latency on the grade, which must pass"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call grade_bench_files,$<) > $(@D)/files.f
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) sculpin_mce_tb $(GRADE_CASE_RUN) > $@.part 2>&1 || true
	@grep -E '^(FIGURE (release|fill)_latency|ERROR)' $@.part || true
	@grep -q '^BENCH PASS' $@.part && ! grep -q '^BENCH FAIL' $@.part \
	  || { tail -n 20 $@.part; echo "grade: the latency run failed on the grade itself"; exit 1; }
	@mv $@.part $@

$(GRADE_CASE_XBARS): $(GRADE_CASE_BUILD)/%/mce_xbar.v: tests/cases/%.sed $(GRADE_COPY)/src/applied
	@mkdir -p $(@D)
	sed -f $< $(GRADE_COPY)/src/rtl/top/mce_xbar.v > $@.part
	@rerouted=$$(grep -c '<= late_' $@.part || true); wanted=$$(grep -c '^s/' $<); \
	test "$$rerouted" -eq "$$wanted" || { echo "grade: $< rerouted $$rerouted pin registers, not $$wanted"; exit 1; }
	@mv $@.part $@

$(GRADE_CASE_LOGS): $(GRADE_CASE_BUILD)/%/sim.log: $(GRADE_CASE_BUILD)/%/mce_xbar.v $(GRADE_CASE_BUILD)/grade/sim.log
	@test -n "$(SIM_GATE)" || { echo "grade: the tool layer sets no SIM_GATE"; exit 1; }
	@test -n "$(GRADE_CASE_RULE_$*)" || { echo "grade: no cycle rule is named for the case $*"; exit 1; }
	@echo "grade: bench run latency on the bad input $*, which the bench must reject"
	@$(call grade_bench_files,$(GRADE_COPY)/design.json) | sed 's|^$(GRADE_COPY)/src/rtl/top/mce_xbar.v$$|$<|' > $(@D)/files.f
	@grep -qx '$<' $(@D)/files.f || { echo "grade: the file list of $* does not name $<"; exit 1; }
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) sculpin_mce_tb $(GRADE_CASE_RUN) > $@.part 2>&1 || true
	@if grep -q '^BENCH PASS' $@.part && ! grep -q '^BENCH FAIL' $@.part; then \
	  grep -E '^FIGURE (release|fill)_latency' $@.part; echo "grade: the bench passed $*"; exit 1; fi
	@grep -q '^ERROR.*$(GRADE_CASE_RULE_$*)' $@.part \
	  || { grep '^ERROR' $@.part | head -n 10; echo "grade: the bench failed $* without '$(GRADE_CASE_RULE_$*)'"; exit 1; }
	@grep -E '^FIGURE (release|fill)_latency|^[0-9]+ errors$$' $@.part
	@grep -m 3 '^ERROR.*$(GRADE_CASE_RULE_$*)' $@.part
	@mv $@.part $@

.PHONY: grade-cycle-cases
grade-cycle-cases: $(GRADE_CASE_LOGS)
