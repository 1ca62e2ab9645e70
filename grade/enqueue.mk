# Enqueue mark of release 2.0

# Every run below has the bench one level under grade/enqueue_monitor_tb.sv, which watches the
# enqueue queue of each sub-bank by its RTL names. The sign-off bench may not reach inside the
# design, so the watch stays out of the bench itself.
ENQUEUE_BUILD = $(GRADE_COPY)/enqueue
ENQUEUE_MONITOR = grade/enqueue_monitor_tb.sv
ENQUEUE_SUBBANK = $(GRADE_COPY)/src/rtl/bank/bank_subbank.v
ENQUEUE_OVERFLOW = enqueue: .* overflows in cycle

# Bench file list of the grade under the monitor
enqueue_files = { $(call grade_bench_files,$(GRADE_COPY)/design.json); echo $(ENQUEUE_MONITOR); }

# Judge a run that must pass: BENCH PASS, all sixteen queues watched and none overflowing
define enqueue_passed
grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) && grep -q '^FIGURE enqueue_queues_watched 16$$' $(1) \
  && ! grep -q '$(ENQUEUE_OVERFLOW)' $(1)
endef

# The grade without grade/enqueue.patch, bench patch kept, must fail the unstriped run on its
# throughput, and the grade must pass it
ENQUEUE_PATCHES = $(filter-out grade/enqueue.patch,$(GRADE_PATCHES))
ENQUEUE_RUN = +test=unstriped +seed=1 +period_ns=$(GRADE_PERIOD_NS)
ENQUEUE_RULE = unstriped: .* lane cells a cycle carried, fewer than the .* offered
ENQUEUE_FIGURES = ^FIGURE (lane_cells_per_cycle_unstriped|enq_hold_pct_unstriped|lane_hold_pct_unstriped|enqueue_peak_entries)

# Copy the RTL and bench with every grade patch except the enqueue mark
$(ENQUEUE_BUILD)/src/applied: $(ENQUEUE_PATCHES) $(GRADE_SOURCES)
	@test "$(words $(ENQUEUE_PATCHES))" -eq "$$(( $(words $(GRADE_PATCHES)) - 1 ))" \
	  || { echo "enqueue: GRADE_PATCHES does not hold grade/enqueue.patch exactly once"; exit 1; }
	@echo "enqueue: patching a copy of rtl/ and tb/ without grade/enqueue.patch"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@chmod -R u+w $(@D)
	@for patch in $(ENQUEUE_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	@touch $@

$(ENQUEUE_BUILD)/grade/sim.log: $(GRADE_COPY)/design.json $(ENQUEUE_MONITOR)
	@test -n "$(SIM_GATE)" || { echo "enqueue: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "enqueue: bench run unstriped on the grade, which must pass"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(enqueue_files) > $(@D)/files.f
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) enqueue_monitor_tb $(ENQUEUE_RUN) > $@.part 2>&1 || true
	@grep -E '$(ENQUEUE_FIGURES)|^ERROR' $@.part || true
	@$(call enqueue_passed,$@.part) \
	  || { tail -n 20 $@.part; echo "enqueue: the unstriped run failed on the grade itself"; exit 1; }
	@mv $@.part $@

# Run the copy without the mark, every source taken from it
$(ENQUEUE_BUILD)/unrepaired/sim.log: $(ENQUEUE_BUILD)/src/applied $(ENQUEUE_BUILD)/grade/sim.log
	@test -n "$(SIM_GATE)" || { echo "enqueue: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "enqueue: bench run unstriped on the grade without its enqueue mark, which the bench must reject"
	@rm -rf $(@D) && mkdir -p $(@D)
	@! cmp -s $(ENQUEUE_SUBBANK) $(ENQUEUE_BUILD)/src/rtl/bank/bank_subbank.v \
	  || { echo "enqueue: the copy's sub-bank equals the grade's"; exit 1; }
	@$(enqueue_files) | sed 's|^$(GRADE_COPY)/src/|$(ENQUEUE_BUILD)/src/|' > $(@D)/files.f
	@! grep -q '^$(GRADE_COPY)/src/' $(@D)/files.f || { echo "enqueue: the file list still names the grade's copy"; exit 1; }
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) enqueue_monitor_tb $(ENQUEUE_RUN) > $@.part 2>&1 || true
	@if grep -q '^BENCH PASS' $@.part && ! grep -q '^BENCH FAIL' $@.part; then \
	  grep -E '$(ENQUEUE_FIGURES)' $@.part; echo "enqueue: the bench passed the grade without its enqueue mark"; exit 1; fi
	@grep -q '^ERROR.*$(ENQUEUE_RULE)' $@.part \
	  || { grep '^ERROR' $@.part | head -n 10; echo "enqueue: the bench failed the copy without '$(ENQUEUE_RULE)'"; exit 1; }
	@grep -E '$(ENQUEUE_FIGURES)|^[0-9]+ errors$$' $@.part
	@grep -m 3 '^ERROR.*unstriped' $@.part
	@mv $@.part $@

# A copy of the grade's sub-bank that reads past the mark must overflow under the sub-bank run. The
# watchdog ends the run at 20 us, since the bench then waits out its drains.
ENQUEUE_OVERFLOW_RUN = +test=subbank +watchdog_us=20 +period_ns=$(GRADE_PERIOD_NS)

$(ENQUEUE_BUILD)/overflow/bank_subbank.v: tests/cases/enqueue_read_stop_dropped.sed $(GRADE_COPY)/src/applied
	@mkdir -p $(@D)
	sed -f $< $(ENQUEUE_SUBBANK) > $@.part
	@changed=$$(diff $(ENQUEUE_SUBBANK) $@.part | grep -c '^>' || true); \
	test "$$changed" -eq 1 || { echo "enqueue: $< changed $$changed lines of the sub-bank, not 1"; exit 1; }
	@mv $@.part $@

$(ENQUEUE_BUILD)/overflow/sim.log: $(ENQUEUE_BUILD)/overflow/bank_subbank.v $(ENQUEUE_BUILD)/grade/sim.log
	@test -n "$(SIM_GATE)" || { echo "enqueue: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "enqueue: bench run subbank on the grade without its read stop, which the monitor must reject"
	@$(enqueue_files) | sed 's|^$(ENQUEUE_SUBBANK)$$|$<|' > $(@D)/files.f
	@grep -qx '$<' $(@D)/files.f || { echo "enqueue: the file list of the overflow case does not name $<"; exit 1; }
	$(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) enqueue_monitor_tb $(ENQUEUE_OVERFLOW_RUN) > $@.part 2>&1 || true
	@grep -q '$(ENQUEUE_OVERFLOW)' $@.part \
	  || { tail -n 20 $@.part; echo "enqueue: the monitor saw no overflow without the read stop"; exit 1; }
	@grep -E '^FIGURE enqueue_peak_entries|^enqueue: [0-9]+ overflows' $@.part
	@grep -m 3 '$(ENQUEUE_OVERFLOW)' $@.part
	@mv $@.part $@

.PHONY: enqueue-case
enqueue-case: $(ENQUEUE_BUILD)/unrepaired/sim.log $(ENQUEUE_BUILD)/overflow/sim.log

# Every run of the grade's bench under the monitor, one line each in summary.txt
ENQUEUE_RUNS = $(ENQUEUE_BUILD)/runs

$(ENQUEUE_RUNS)/summary.txt: $(GRADE_COPY)/design.json $(ENQUEUE_MONITOR)
	@test -n "$(SIM_GATE)" || { echo "enqueue: the tool layer sets no SIM_GATE"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(enqueue_files) > $(@D)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $(@D)/runs.txt
	@test -s $(@D)/runs.txt || { echo "enqueue: $< lists no bench runs"; exit 1; }
	@printf '%-68s %6s %10s  %s\n' run peak cells result > $@.part
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+test=//; s/[^0-9A-Za-z]\+/_/g; s/^_//; s/_$$//'); \
	  log=$(@D)/$$name.log; \
	  echo "enqueue: bench run $$args under the monitor"; \
	  $(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) enqueue_monitor_tb $$args +period_ns=$(GRADE_PERIOD_NS) > $$log 2>&1 || true; \
	  peak=$$(sed -n 's/^FIGURE enqueue_peak_entries \([0-9]*\)$$/\1/p' $$log); \
	  cells=$$(sed -n 's/^FIGURE lane_cells_per_cycle_unstriped \([0-9.]*\)$$/\1/p' $$log); \
	  if $(call enqueue_passed,$$log); then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-68s %6s %10s  %s\n' "$$args" "$${peak:--}" "$${cells:--}" $$result | tee -a $@.part; \
	done < $(@D)/runs.txt; \
	cat $@.part; \
	if [ $$failed -ne 0 ]; then echo "enqueue: $$failed bench runs failed under the monitor"; exit 1; fi
	@mv $@.part $@

.PHONY: enqueue-runs
enqueue-runs: $(ENQUEUE_RUNS)/summary.txt

# Proof of the enqueue queue bound on the grade's sub-bank alone, with its register file and clock
# gates cut free. The sub-bank without its read stop must fail the bound within the bounded check.
ENQUEUE_PROOF_FILES = grade/enqueue_queue.sby grade/enqueue_queue.vh \
  $(GRADE_COPY)/src/rtl/common/mce_clock_gate.v $(GRADE_COPY)/src/rtl/common/mce_sram_regfile.v
ENQUEUE_BOUND_CHECK = assert (enq_count <= 4'd8);

# Copy the sub-bank with the checks read before its end
define enqueue_proof_copy
@command -v sby > /dev/null || { echo "enqueue: sby is not installed"; exit 1; }
@rm -rf $(@D) && mkdir -p $(@D)
sed '/^endmodule/i `include "enqueue_queue.vh"' $(1) > $(@D)/bank_subbank.v
@test "$$(grep -c '^`include "enqueue_queue.vh"$$' $(@D)/bank_subbank.v)" -eq 1 \
  || { echo "enqueue: $(1) does not end its module exactly once"; exit 1; }
@cp $(ENQUEUE_PROOF_FILES) $(@D)/
endef

$(ENQUEUE_BUILD)/proof/passed: $(ENQUEUE_PROOF_FILES) $(GRADE_COPY)/src/applied
	@echo "enqueue: proof and cover of the enqueue queue on the grade's sub-bank"
	$(call enqueue_proof_copy,$(ENQUEUE_SUBBANK))
	cd $(@D) && sby -f enqueue_queue.sby prove cover > sby.log 2>&1 || { tail -n 20 sby.log; echo "enqueue: the proof failed"; exit 1; }
	@grep -E 'summary: (successful proof|  reached cover)|DONE' $(@D)/sby.log
	@grep -q 'enqueue_queue_prove\] DONE (PASS' $(@D)/sby.log && grep -q 'enqueue_queue_cover\] DONE (PASS' $(@D)/sby.log \
	  || { echo "enqueue: the proof or the cover did not pass"; exit 1; }
	@touch $@

$(ENQUEUE_BUILD)/proof_overflow/failed: $(ENQUEUE_BUILD)/overflow/bank_subbank.v $(ENQUEUE_PROOF_FILES) $(ENQUEUE_BUILD)/proof/passed
	@echo "enqueue: bounded check of the sub-bank without its read stop, which must fail"
	$(call enqueue_proof_copy,$<)
	@line=$$(grep -nF "$(ENQUEUE_BOUND_CHECK)" $(@D)/enqueue_queue.vh | cut -d: -f1); \
	test -n "$$line" || { echo "enqueue: enqueue_queue.vh holds no $(ENQUEUE_BOUND_CHECK)"; exit 1; }; \
	if (cd $(@D) && sby -f enqueue_queue.sby bmc > sby.log 2>&1); then \
	  tail -n 5 $(@D)/sby.log; echo "enqueue: the bounded check passed the sub-bank without its read stop"; exit 1; fi; \
	grep -q "Assert failed in bank_subbank: enqueue_queue.vh:$$line\." $(@D)/sby.log \
	  || { grep 'Assert failed' $(@D)/sby.log | head -n 5; echo "enqueue: the bound at enqueue_queue.vh:$$line did not fail"; exit 1; }; \
	grep -m 1 "Assert failed in bank_subbank: enqueue_queue.vh:$$line\." $(@D)/sby.log
	@touch $@

.PHONY: enqueue-proof
enqueue-proof: $(ENQUEUE_BUILD)/proof/passed $(ENQUEUE_BUILD)/proof_overflow/failed
