# Netlist simulations and target checks

SIM_BUILD ?= build/sim
CHECK_BUILD ?= build/checks

# Netlists, chain map and databases under test: the routed ones
SIM_NETLIST_sculpin_mce ?= $(TOP_RESULTS)/final.v
SIM_NETLIST_mce_bank ?= $(BANK_RESULTS)/final.v
SIM_CHAINS ?= $(TOP_RESULTS)/scan_chains.txt
CHECK_DB_mce_bank ?= $(BANK_RESULTS)/final.odb
CHECK_DB_sculpin_mce ?= $(TOP_RESULTS)/final.odb

SIM_MODELS = rtl/models/fakeram7_64x28.v rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v
SIM_NETLISTS = $(SIM_NETLIST_mce_bank) $(SIM_NETLIST_sculpin_mce)
SIM_CELLS = $(SIM_BUILD)/cells/asap7_cells.v

# Cell models
# The kit models the RVT cells only. LVT and SLVT cells have the same
# functions, so renamed copies of the RVT models stand in for them. The
# kit's dff.v is left out: it replaces the flops' tables for Verilator.
SIM_CELL_SOURCES = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(ASAP7)/verilog/stdcell/asap7sc7p5t_$(group).v)

$(SIM_CELLS): $(SIM_CELL_SOURCES)
	@echo "sim: cell models for RVT, LVT and SLVT"
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SIM_CELL_SOURCES) $(ASAP7)/verilog/stdcell/empty.v; \
	done > $@.part
	@mv $@.part $@

# Run one bench on the netlists: name, bench top, bench file, models, plusargs, pass line
define sim_run
$(SIM_BUILD)/$(1)/sim.log: sim/$(3) sim/tap_tasks.svh $(4) $(SIM_CELLS) $(SIM_NETLISTS)
	@test -n "$$(SIM_GATE)" || { echo "sim: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "sim: $(1) on $(SIM_NETLIST_sculpin_mce) with $(SIM_NETLIST_mce_bank)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@printf '%s\n' $(SIM_CELLS) $(4) $(SIM_NETLISTS) sim/$(3) > $$(@D)/files.f
	$$(SIM_GATE) -f $$(@D)/files.f +incdir+sim $$(SIM_TOP) $(2) $(5) 2>&1 | tee $$@.part
	@grep -q '^$(6)' $$@.part || { echo "sim: $(1) ended without '$(6)'"; exit 1; }
	@mv $$@.part $$@
endef

# A stuck bit in the register file of bank 2, sub-bank 1, which is bit 19
# of MBIST_STATUS (2 + 6 top macros + 5 x bank 2 + sub-bank 1)
STUCK_MACRO = u_bank2.g_sub[1].u_subbank.u_counters.u_macro
STUCK_STATUS_BIT = 19
STUCK_MODELS = $(filter-out rtl/models/fakeregfile_128x64.v,$(SIM_MODELS)) tests/cases/fakeregfile_128x64_stuck.v

# Identity that the reset run expects: the constants of the RTL in
# TOP_SOURCE, which the top netlist under test was built from. The file is
# made on every run but replaced only when it changes, so that the run is
# redone when TOP_SOURCE or its constants change. TOP_SOURCE is read in the
# second expansion and in the recipe, which give its last setting. A
# patched copy is made first where TOP_SOURCE names one.
RESET_IDENTITY = $(SIM_BUILD)/reset_identity.args

$(RESET_IDENTITY): scripts/rtl_identity.py $$(filter-out ./applied,$$(TOP_SOURCE)/applied) FORCE
	@mkdir -p $(@D)
	@python3 scripts/rtl_identity.py --source "$(TOP_SOURCE)" --out $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(eval $(call sim_run,scan,scan_shift_tb,scan_shift_tb.sv,$(SIM_MODELS),+chains=$(SIM_CHAINS),scan: PASS))
$(eval $(call sim_run,mbist,mbist_tb,mbist_tb.sv,$(SIM_MODELS),,mbist: PASS))
$(eval $(call sim_run,mbist_stuck,mbist_tb,mbist_tb.sv,$(STUCK_MODELS),+stuck_macro=$(STUCK_MACRO) +expect_fail=$(STUCK_STATUS_BIT),mbist: PASS))
$(eval $(call sim_run,reset,reset_tb,reset_tb.sv,$(SIM_MODELS),$$$$(cat $(RESET_IDENTITY)),reset: PASS))
$(SIM_BUILD)/scan/sim.log: $(SIM_CHAINS)
$(SIM_BUILD)/reset/sim.log: $(RESET_IDENTITY)

# A source whose ID constant is renamed, which the identity extraction
# must reject
IDENTITY_CASE = $(SIM_BUILD)/cases/identity_renamed

$(IDENTITY_CASE)/case.log: tests/cases/identity_renamed.sed scripts/rtl_identity.py rtl/top/mce_regs.v rtl/top/mce_tap.v
	@echo "sim: identity extraction on the bad input identity_renamed, which it must reject"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl/top
	@sed -f $< rtl/top/mce_regs.v > $(@D)/rtl/top/mce_regs.v
	@cp rtl/top/mce_tap.v $(@D)/rtl/top/
	@if python3 scripts/rtl_identity.py --source $(@D) --out $(@D)/identity.args > $@.part 2>&1; then \
	  cat $@.part; echo "sim: the identity extraction passed identity_renamed"; exit 1; fi
	@grep -q '^identity: FAIL .*ID_VALUE' $@.part || { cat $@.part; echo "sim: the identity extraction stopped on identity_renamed without naming ID_VALUE"; exit 1; }
	@cat $@.part
	@mv $@.part $@

.PHONY: sim-scan sim-mbist sim-reset sim-reset-case sim-netlist checks checks-cases

sim-scan: $(SIM_BUILD)/scan/sim.log
sim-mbist: $(SIM_BUILD)/mbist/sim.log $(SIM_BUILD)/mbist_stuck/sim.log
sim-reset: $(SIM_BUILD)/reset/sim.log
sim-reset-case: $(IDENTITY_CASE)/case.log
sim-netlist: sim-scan sim-mbist sim-reset

# Target checks, partition first, since the top adds its figures once for
# each placed copy
CHECKS = chain_lengths vt_share hold_buffers

define check_run
$(CHECK_BUILD)/mce_bank/$(1).txt: scripts/$(1).tcl scripts/check_common.tcl $(CHECK_DB_mce_bank)
	@echo "check: $(1) on $(CHECK_DB_mce_bank)"
	@mkdir -p $$(@D)
	LEVEL=mce_bank CHECK_DB=$(CHECK_DB_mce_bank) SUMMARY=$$@.part \
	  $$(PNR) -exit scripts/$(1).tcl 2>&1 | tee $(CHECK_BUILD)/mce_bank/$(1).log
	@mv $$@.part $$@

$(CHECK_BUILD)/$(1).log: $(CHECK_BUILD)/mce_bank/$(1).txt scripts/$(1).tcl scripts/check_common.tcl $(CHECK_DB_sculpin_mce)
	@echo "check: $(1) on $(CHECK_DB_sculpin_mce)"
	LEVEL=sculpin_mce CHECK_DB=$(CHECK_DB_sculpin_mce) SUMMARY=$(CHECK_BUILD)/sculpin_mce/$(1).txt \
	  PARTITION_SUMMARY=$$< $$(PNR) -exit scripts/$(1).tcl 2>&1 | tee $$@.part
	@cat $(CHECK_BUILD)/mce_bank/$(1).log $$@.part | grep '^FIGURE' > $(CHECK_BUILD)/$(1).figures
	@mv $$@.part $$@
endef

$(foreach check,$(CHECKS),$(eval $(call check_run,$(check))))

# Band utilization of the top: cells, taps and memories above the
# partition row over the band's area
$(CHECK_BUILD)/band_utilization.log: scripts/band_utilization.tcl scripts/check_common.tcl $(CHECK_DB_sculpin_mce)
	@echo "check: band_utilization on $(CHECK_DB_sculpin_mce)"
	@mkdir -p $(CHECK_BUILD)/sculpin_mce
	LEVEL=sculpin_mce CHECK_DB=$(CHECK_DB_sculpin_mce) SUMMARY=$(CHECK_BUILD)/sculpin_mce/band_utilization.txt \
	  $(PNR) -exit scripts/band_utilization.tcl 2>&1 | tee $@.part
	@grep '^FIGURE' $@.part > $(CHECK_BUILD)/band_utilization.figures
	@mv $@.part $@

checks: $(foreach check,$(CHECKS),$(CHECK_BUILD)/$(check).log) $(CHECK_BUILD)/band_utilization.log

# Bad partitions that the checks must reject, each made from the one under test
$(CHECK_BUILD)/cases/%.odb: tests/cases/%.tcl $(CHECK_DB_mce_bank)
	@echo "check: bad input $*"
	@mkdir -p $(@D)
	@DESIGN=mce_bank RESULTS=$(BANK_RESULTS) SDC=constraints/mce_bank_func.sdc \
	  CASE_INPUT=$(CHECK_DB_mce_bank) CASE_OUTPUT=$@ $(PNR) -exit $< > $(@D)/$*.log 2>&1 \
	  || { cat $(@D)/$*.log; exit 1; }
	@grep '^case:' $(@D)/$*.log

# Run a check on a bad partition and the top under test: check, bad input
define check_case
$(CHECK_BUILD)/cases/$(1).log: $(CHECK_BUILD)/cases/$(2).odb scripts/$(1).tcl scripts/check_common.tcl $(CHECK_DB_sculpin_mce)
	@echo "check: $(1) on the bad input $(2), which it must reject"
	@mkdir -p $$(@D)/$(1)
	@if LEVEL=mce_bank CHECK_DB=$$< SUMMARY=$$(@D)/$(1)/mce_bank.txt \
	    $$(PNR) -exit scripts/$(1).tcl > $$@.part 2>&1 \
	  && LEVEL=sculpin_mce CHECK_DB=$(CHECK_DB_sculpin_mce) SUMMARY=$$(@D)/$(1)/sculpin_mce.txt \
	    PARTITION_SUMMARY=$$(@D)/$(1)/mce_bank.txt $$(PNR) -exit scripts/$(1).tcl >> $$@.part 2>&1; then \
	  cat $$@.part; echo "check: $(1) passed the bad input $(2)"; exit 1; \
	fi
	@grep -q '^check .* FAIL ' $$@.part || { cat $$@.part; echo "check: $(1) stopped on $(2) without a breach"; exit 1; }
	@grep -E '^(FIGURE|check )' $$@.part
	@mv $$@.part $$@
endef

$(eval $(call check_case,chain_lengths,moved_flops))
$(eval $(call check_case,vt_share,slvt_swap))
$(eval $(call check_case,hold_buffers,hold_padding))

checks-cases: $(foreach check,$(CHECKS),$(CHECK_BUILD)/cases/$(check).log)

# Skid queue occupancy in every bench run, on the RTL, with the bench one level below the monitor.
# SKID_SOURCE names the folder that holds rtl/ and tb/, the checkout or a patched copy, which is
# made first where the copy has a rule.
SKID_SOURCE ?= .
SKID_BUILD = $(SIM_BUILD)/skid
SKID_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
skid_file = $(patsubst ./%,%,$(addprefix $(SKID_SOURCE)/,$(1)))
SKID_COPY = $(filter-out ./applied,$(SKID_SOURCE)/applied)
SKID_SOURCES = $(KIT_RTL_MODELS) \
  $(call skid_file,$(ALL_RTL) $(SIM_MODELS) $(SKID_BENCH)) sim/skid_monitor_tb.sv

# One line a run: a name made from its plusargs, a tab, the plusargs
$(SKID_BUILD)/runs.txt: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys; \
	  runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  print("\n".join(re.sub("[^0-9A-Za-z]+", "_", r.replace("+test=", "")).strip("_") + "\t" + r for r in runs))' \
	  $< > $@.part
	@test -s $@.part || { echo "sim: design.json lists no bench runs"; exit 1; }
	@mv $@.part $@

# Run each bench run under the monitor, then fail if any run failed
$(SKID_BUILD)/summary.txt: $(SKID_BUILD)/runs.txt $(SKID_COPY) $(SKID_SOURCES)
	@test -n "$(SIM_GATE)" || { echo "sim: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "sim: skid runs on the RTL and bench in $(SKID_SOURCE)"
	@printf '%s\n' $(SKID_SOURCES) > $(SKID_BUILD)/files.f
	@printf '%-64s %6s %6s %6s %6s %6s  %s\n' run bank0 bank1 bank2 bank3 peak result > $@.part
	@failed=0; \
	while IFS=$$'\t' read -r name args; do \
	  log=$(SKID_BUILD)/$$name.log; \
	  echo "sim: skid $$name ($$args)"; \
	  if $(SIM_GATE) -f $(SKID_BUILD)/files.f $(SIM_TOP) skid_monitor_tb $$args > $$log 2>&1; then status=0; else status=$$?; fi; \
	  grep '^skid: ' $$log | tail -n 4 || true; \
	  peaks=""; missing=0; \
	  for field in _bank0 _bank1 _bank2 _bank3 ""; do \
	    value=$$(sed -n "s/^FIGURE skid_peak_entries$$field \([0-9][0-9]*\)$$/\1/p" $$log); \
	    [ -n "$$value" ] || missing=$$((missing + 1)); \
	    peaks="$$peaks $${value:--}"; \
	  done; \
	  result=pass; \
	  if grep -q 'skid: .*overflows' $$log; then result="FAIL overflow"; \
	  elif [ $$status -ne 0 ]; then result="FAIL exit $$status"; \
	  elif ! grep -q '^BENCH PASS' $$log; then result="FAIL no BENCH PASS"; \
	  elif [ $$missing -ne 0 ]; then result="FAIL no skid figures"; fi; \
	  [ "$$result" = pass ] || failed=$$((failed + 1)); \
	  echo "sim: skid $$name: peaks$$peaks, $$result"; \
	  printf '%-64s %6s %6s %6s %6s %6s  %s\n' $$name $$peaks "$$result" >> $@.part; \
	done < $(SKID_BUILD)/runs.txt; \
	cat $@.part; \
	if [ $$failed -ne 0 ]; then echo "sim: $$failed skid runs failed"; exit 1; fi
	@mv $@.part $@

# A shorter skid made from the RTL under test, which the monitor must reject under the sub-bank run.
# The stress holds 12 requests with a pop in the same cycle, so 11 entries overflow.
SKID_CASE_ENTRIES ?= 11
SKID_CASE = $(SKID_BUILD)/case_$(SKID_CASE_ENTRIES)
SKID_REQ_IN = $(call skid_file,rtl/bank/bank_req_in.v)

$(SKID_CASE)/bank_req_in.v: $(SKID_COPY) $(SKID_REQ_IN)
	@mkdir -p $(@D)
	entries=$(SKID_CASE_ENTRIES); used=$$((13 * entries)); \
	sed -e "s/SKID_LAST = 4'd12;/SKID_LAST = 4'd$$((entries - 1));/" \
	  -e "s/i < 13; i = i + 1) begin : g_skid/i < $$entries; i = i + 1) begin : g_skid/" \
	  -e "s/skid_entries\[207:169\] = 39'd0;/skid_entries[207:$$used] = $$((208 - used))'d0;/" $(SKID_REQ_IN) > $@.part
	@changed=$$(diff $(SKID_REQ_IN) $@.part | grep -c '^>' || true); \
	test "$$changed" -eq 3 || { echo "sim: the skid case changed $$changed lines of $(SKID_REQ_IN), not 3"; exit 1; }
	@mv $@.part $@

$(SKID_CASE)/sim.log: $(SKID_CASE)/bank_req_in.v $(SKID_SOURCES)
	@test -n "$(SIM_GATE)" || { echo "sim: the tool layer sets no SIM_GATE"; exit 1; }
	@echo "sim: skid case, $(SKID_CASE_ENTRIES) entries under the sub-bank run, which the monitor must reject"
	@printf '%s\n' $(subst $(SKID_REQ_IN),$<,$(SKID_SOURCES)) > $(@D)/files.f
	@if $(SIM_GATE) -f $(@D)/files.f $(SIM_TOP) skid_monitor_tb +test=subbank > $@.part 2>&1; then \
	  grep -E '^(skid|FIGURE skid)' $@.part || true; echo "sim: the monitor passed a $(SKID_CASE_ENTRIES)-entry skid"; exit 1; \
	fi
	@grep -q '^FIGURE skid_peak_entries ' $@.part || { tail -n 20 $@.part; echo "sim: the skid case stopped without figures"; exit 1; }
	@grep -q 'skid: bank .* overflows' $@.part || { tail -n 20 $@.part; echo "sim: the skid case failed without an overflow"; exit 1; }
	@grep -E 'skid: bank .* overflows|^FIGURE skid_peak_entries ' $@.part
	@mv $@.part $@

.PHONY: sim-skid sim-skid-case

sim-skid: $(SKID_BUILD)/summary.txt
sim-skid-case: $(SKID_CASE)/sim.log
