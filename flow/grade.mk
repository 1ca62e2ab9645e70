# Release 2.0, the 1.0 GHz grade

GRADE_SDC_1000 = constraints/grade_1000.sdc
GRADE_LAYOUT = $(LAYOUT)/grade
GRADE_BANK = $(GRADE_LAYOUT)/mce_bank
GRADE_TOP = $(GRADE_LAYOUT)/sculpin_mce
GRADE_NETLIST_mce_bank = build/synth/mce_bank_grade/netlist.v
GRADE_NETLIST_sculpin_mce = build/synth/sculpin_mce_grade/netlist.v
NETLIST_$(GRADE_BANK) = $(GRADE_NETLIST_mce_bank)
NETLIST_$(GRADE_TOP) = $(GRADE_NETLIST_sculpin_mce)

# Both outlines and every pin stay at 1.1's, which 1.2 to 1.4 keep. The spares go
# into the routed level, as in 1.3, and the timing ECO follows them. The
# partition's scan exits are SLVT, because the top times scan_out in every
# mode, and the top's ECO takes out hold buffers that failing setup paths
# carry without need. Every scan input of the top lies at its east edge, so a
# top segment that also holds reg_clk flops enters through a clk flop.
GRADE_SETTINGS = SPARE_IN=9_route SPARE_OUT=9_spares ECO_IN=9_spares
SETTINGS_$(GRADE_BANK) = CORE_SIZE="73.44 73.44" PIN_SOURCE=$(LAYOUT)/mce_bank/final.def SCAN_EXIT_VT=SL $(GRADE_SETTINGS)
SETTINGS_$(GRADE_TOP) = DIE_SIZE="329.4 131.76" PIN_SOURCE=$(LAYOUT)/sculpin_mce/final.def SPARE_GAPS=1 ECO_HOLD_RECLAIM=5 \
  SCAN_ENTRY_CLK=1 \
  $(GRADE_SETTINGS)

# The top reads the grade's partition
GRADE_BANK_VIEWS = $(GRADE_BANK)/mce_bank.lef $(foreach corner,ss tt ff,$(GRADE_BANK)/mce_bank_$(corner).lib)
GRADE_EXTRA_mce_bank =
GRADE_EXTRA_sculpin_mce = $(GRADE_BANK)/mce_bank.lef $(GRADE_BANK)/mce_bank_ss.lib
GRADE_STITCH_mce_bank =
GRADE_STITCH_sculpin_mce = $(GRADE_BANK)/scan_segments.txt
GRADE_TIMED_mce_bank =
GRADE_TIMED_sculpin_mce = $(GRADE_BANK_VIEWS)

# Keep each folder's settings in a file of their own, so that a stage reruns
# when they change
$(GRADE_LAYOUT)/%/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "GRADE_SDC=$(call grade_sdc,$(@D)) $(SETTINGS_$(@D))" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define grade_level
$(call folder_stage,$(1),$(2),floorplan,flow/floorplan.tcl flow/taps.tcl flow/$(1)_outline.tcl \
  flow/$(1)_macros.tcl flow/$(1)_pins.tcl flow/pins_from_def.tcl flow/kit.tcl $(2)/settings.txt $(LAYOUT)/$(1)/final.def $(GRADE_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) \
  $(GRADE_EXTRA_$(1)),1_floorplan.odb)
$(call folder_stage,$(1),$(2),grid,flow/grid.tcl flow/$(1)_grid.tcl $(LAYOUT_COMMON) $(2)/1_floorplan.odb,2_grid.odb)
$(call folder_stage,$(1),$(2),scan_swap,flow/scan_swap.tcl flow/scan_common.tcl $(LAYOUT_COMMON) $(2)/2_grid.odb,\
  3_scan.odb)
$(call folder_stage,$(1),$(2),global_place,flow/global_place.tcl $(LAYOUT_COMMON) $(2)/3_scan.odb,4_gplace.odb)
$(call folder_stage,$(1),$(2),scan_stitch,flow/scan_stitch.tcl flow/scan_common.tcl $(LAYOUT_COMMON) \
  $(2)/4_gplace.odb $(GRADE_STITCH_$(1)),5_stitch.odb scan_segments.txt $(STITCH_OUT_$(1)))
$(call folder_stage,$(1),$(2),place,flow/place.tcl $(LAYOUT_COMMON) $(2)/5_stitch.odb,6_place.odb 6_place.def 6_place.v)
$(call folder_stage,$(1),$(2),clock_tree,flow/clock_tree.tcl flow/scan_common.tcl $(TIMED_COMMON) \
  $(2)/6_place.odb $(GRADE_TIMED_$(1)),7_cts.odb)
$(call folder_stage,$(1),$(2),global_route,flow/global_route.tcl $(TIMED_COMMON) $(2)/7_cts.odb $(GRADE_TIMED_$(1)),\
  8_groute.odb)
$(call folder_stage,$(1),$(2),route,flow/route.tcl $(TIMED_COMMON) $(2)/8_groute.odb $(GRADE_TIMED_$(1)),\
  9_route.odb 9_route.spef)
$(call folder_stage,$(1),$(2),spares,flow/spares.tcl flow/scan_common.tcl $(TIMED_COMMON) $(2)/settings.txt \
  $(2)/9_route.odb $(2)/9_route.spef $(GRADE_TIMED_$(1)),9_spares.odb 9_spares.spef spares.txt)
$(call folder_stage,$(1),$(2),eco,flow/eco.tcl $(TIMED_COMMON) $(2)/settings.txt $(2)/9_spares.odb $(2)/9_spares.spef \
  $(GRADE_TIMED_$(1)),10_eco.odb 10_eco.spef)
$(call folder_stage,$(1),$(2),eco_shift,flow/eco_shift.tcl flow/eco.tcl $(TIMED_COMMON) $(2)/10_eco.odb \
  $(2)/10_eco.spef constraints/$(1)_shift.sdc $(GRADE_TIMED_$(1)),11_eco.odb 11_eco.spef,constraints/$(1)_shift.sdc)
$(call folder_stage,$(1),$(2),final,flow/final.tcl $(TIMED_COMMON) $(2)/11_eco.odb $(GRADE_TIMED_$(1)),\
  final.odb final.def final.v final.spef)

$(2)/check.log: $(2)/6_place.odb flow/check_floorplan.tcl flow/scan_common.tcl flow/kit.tcl flow/routing_layers.tcl \
  $(GRADE_STITCH_$(1))
	@echo "layout: $(1) floorplan check in $(2)"
	@DESIGN=$(1) RESULTS=$(2) SDC=$(LAYOUT_SDC_$(1)) CHECK_INPUT=$(2)/6_place.odb GRADE_SDC=$(GRADE_SDC_1000) \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $$@.part flow/check_floorplan.tcl > /dev/null \
	  || { cat $$@.part; exit 1; }
	@mv $$@.part $$@

.PHONY: grade-$(1) grade-$(1)-place
grade-$(1)-place: $(2)/6_place.odb
grade-$(1): $(2)/final.def $(2)/final.gds $(2)/check.log $(VIEWS_$(1):$(LAYOUT)/$(1)/%=$(2)/%)
endef

$(eval $(call grade_level,mce_bank,$(GRADE_BANK)))
$(eval $(call grade_level,sculpin_mce,$(GRADE_TOP)))

# Views and GDS of both levels; the top merges the grade's partition
$(eval $(call layout_views,mce_bank,$(GRADE_BANK)))
$(eval $(call layout_views,sculpin_mce,$(GRADE_TOP),$(GRADE_BANK)/final.gds,$(KLAYOUT_LEFS_mce_bank) $(GRADE_BANK)/mce_bank.lef))

# Grid-only drop of the grade's top
$(GRADE_TOP)/ir_estimate.log: $(GRADE_TOP)/2_grid.odb flow/ir_estimate.tcl $(LAYOUT_COMMON)
	$(call layout_run,sculpin_mce,ir_estimate,$(LAYOUT_SDC_sculpin_mce),,$(GRADE_TOP))

.PHONY: grade grade-place
grade-place: $(GRADE_BANK)/6_place.odb $(GRADE_TOP)/6_place.odb
grade: grade-mce_bank grade-sculpin_mce $(GRADE_TOP)/ir_estimate.log
LAYOUT_ALL += grade

# Hand-off, flat timing, netlist simulations and target checks read the
# 2.0 levels. Release 1.4 and its GRADE=1.4 runs build at commit 36be9a6.
ifneq ($(filter-out 2.0,$(GRADE)),)
$(error GRADE=$(GRADE) is not built here, only 2.0; release 1.4 builds at commit 36be9a6)
endif
TOP_RESULTS = $(GRADE_TOP)
TOP_SOURCE = $(GRADE_COPY)/src
TOP_CONFIG = signoff/sculpin_mce_1ghz.toml
BANK_RESULTS = $(GRADE_BANK)
BANK_CONFIG = signoff/mce_bank_1ghz.toml
HANDOFF = build/handoff-2.0
SIM_BUILD = build/grade/sim
SKID_SOURCE = $(GRADE_COPY)/src
CHECK_BUILD = build/grade/checks
export GRADE_SDC = $(GRADE_SDC_1000)

# Both levels keep the pins of 1.1
define grade_pins
$(GRADE_LAYOUT)/$(1)/lef_pins.txt: scripts/lef_pins.py $(2) $(GRADE_LAYOUT)/$(1)/$(1).lef
	python3 scripts/lef_pins.py --signal-order $(2) $(GRADE_LAYOUT)/$(1)/$(1).lef > $$@.part
	@tail -1 $$@.part
	@mv $$@.part $$@

endef
$(eval $(call grade_pins,mce_bank,$(LAYOUT)/mce_bank/mce_bank.lef))
$(eval $(call grade_pins,sculpin_mce,$(LAYOUT)/sculpin_mce/sculpin_mce.lef))

grade: $(GRADE_BANK)/lef_pins.txt $(GRADE_TOP)/lef_pins.txt

# A partition LEF with one pin's shape moved, which the pin comparison
# must reject
LEF_PIN_CASE = $(GRADE_BANK)/cases/lef_pin_moved

$(LEF_PIN_CASE).log: tests/cases/lef_pin_moved.sed scripts/lef_pins.py $(GRADE_BANK)/lef_pins.txt
	@echo "layout: LEF pin comparison on the bad input lef_pin_moved, which it must reject"
	@mkdir -p $(LEF_PIN_CASE)
	@sed -f $< $(GRADE_BANK)/mce_bank.lef > $(LEF_PIN_CASE)/mce_bank.lef
	@if cmp -s $(GRADE_BANK)/mce_bank.lef $(LEF_PIN_CASE)/mce_bank.lef; then \
	  echo "layout: $< changed nothing"; exit 1; fi
	@if python3 scripts/lef_pins.py --signal-order $(LAYOUT)/mce_bank/mce_bank.lef $(LEF_PIN_CASE)/mce_bank.lef \
	    > $@.part 2>&1; then \
	  cat $@.part; echo "layout: the LEF pin comparison passed the bad input lef_pin_moved"; exit 1; fi
	@grep -q '^lef: FAIL ' $@.part || { cat $@.part; echo "layout: the LEF pin comparison stopped without a verdict"; exit 1; }
	@grep '^lef: ' $@.part
	@mv $@.part $@

# Spare reach of both 2.0 levels, partition first
SPARE_DB_mce_bank = $(GRADE_BANK)/final.odb
SPARE_DB_sculpin_mce = $(GRADE_TOP)/final.odb
SPARE_CLUSTERS_mce_bank = 16
SPARE_CLUSTERS_sculpin_mce = 52
SPARE_CHECK_SOURCES = scripts/spare_reach.tcl scripts/check_common.tcl flow/scan_common.tcl

$(CHECK_BUILD)/mce_bank/spare_reach.txt: $(SPARE_CHECK_SOURCES) $(SPARE_DB_mce_bank)
	@echo "check: spare_reach on $(SPARE_DB_mce_bank)"
	@mkdir -p $(@D)
	LEVEL=mce_bank CHECK_DB=$(SPARE_DB_mce_bank) SUMMARY=$@.part SPARE_CLUSTERS=$(SPARE_CLUSTERS_mce_bank) \
	  $(PNR) -exit scripts/spare_reach.tcl 2>&1 | tee $(CHECK_BUILD)/mce_bank/spare_reach.log
	@mv $@.part $@

# The top's summary lists its used spares and the cells beyond the reach
# of a free spare. It is kept only when the check passes, because the
# hand-off copies it.
$(CHECK_BUILD)/spare_reach.log $(CHECK_BUILD)/sculpin_mce/spare_reach.txt &: $(CHECK_BUILD)/mce_bank/spare_reach.txt \
  $(SPARE_CHECK_SOURCES) $(SPARE_DB_sculpin_mce)
	@echo "check: spare_reach on $(SPARE_DB_sculpin_mce)"
	LEVEL=sculpin_mce CHECK_DB=$(SPARE_DB_sculpin_mce) SUMMARY=$(CHECK_BUILD)/sculpin_mce/spare_reach.txt.part \
	  SPARE_CLUSTERS=$(SPARE_CLUSTERS_sculpin_mce) $(PNR) -exit scripts/spare_reach.tcl 2>&1 | tee $(CHECK_BUILD)/spare_reach.log.part
	@cat $(CHECK_BUILD)/mce_bank/spare_reach.log $(CHECK_BUILD)/spare_reach.log.part | grep '^FIGURE' > $(CHECK_BUILD)/spare_reach.figures
	@mv $(CHECK_BUILD)/sculpin_mce/spare_reach.txt.part $(CHECK_BUILD)/sculpin_mce/spare_reach.txt
	@mv $(CHECK_BUILD)/spare_reach.log.part $(CHECK_BUILD)/spare_reach.log

# Partition with one spare cluster deleted
$(CHECK_BUILD)/cases/spare_cluster_removed.odb: tests/cases/spare_cluster_removed.tcl $(SPARE_DB_mce_bank)
	@echo "check: bad input spare_cluster_removed"
	@mkdir -p $(@D)
	@CASE_INPUT=$(SPARE_DB_mce_bank) CASE_OUTPUT=$@ $(PNR) -exit $< > $(@D)/spare_cluster_removed.log 2>&1 \
	  || { cat $(@D)/spare_cluster_removed.log; exit 1; }
	@grep '^case:' $(@D)/spare_cluster_removed.log

# The reach check must reject it for a reach breach, not only for the counts
$(CHECK_BUILD)/cases/spare_reach.log: $(CHECK_BUILD)/cases/spare_cluster_removed.odb $(SPARE_CHECK_SOURCES)
	@echo "check: spare_reach on the bad input spare_cluster_removed, which it must reject"
	@mkdir -p $(@D)/spare_reach
	@if LEVEL=mce_bank CHECK_DB=$< SUMMARY=$(@D)/spare_reach/mce_bank.txt SPARE_CLUSTERS=$(SPARE_CLUSTERS_mce_bank) \
	    $(PNR) -exit scripts/spare_reach.tcl > $@.part 2>&1; then \
	  cat $@.part; echo "check: spare_reach passed the bad input spare_cluster_removed"; exit 1; \
	fi
	@grep -qE '^check (flop )?reach [^ ]+ +FAIL ' $@.part \
	  || { cat $@.part; echo "check: spare_reach stopped on spare_cluster_removed without a reach breach"; exit 1; }
	@grep -E '^(FIGURE|check )' $@.part
	@mv $@.part $@

# Partition with a used spare whose B input is cut off the tie and left
# floating
$(CHECK_BUILD)/cases/spare_input_floating.odb: tests/cases/spare_input_floating.tcl $(SPARE_DB_mce_bank)
	@echo "check: bad input spare_input_floating"
	@mkdir -p $(@D)
	@CASE_INPUT=$(SPARE_DB_mce_bank) CASE_OUTPUT=$@ $(PNR) -exit $< > $(@D)/spare_input_floating.log 2>&1 \
	  || { cat $(@D)/spare_input_floating.log; exit 1; }
	@grep '^case:' $(@D)/spare_input_floating.log

# The reach check must reject it for that pin alone, having taken the
# spare as used
$(CHECK_BUILD)/cases/spare_used.log: $(CHECK_BUILD)/cases/spare_input_floating.odb $(SPARE_CHECK_SOURCES)
	@echo "check: spare_reach on the bad input spare_input_floating, which it must reject"
	@mkdir -p $(@D)/spare_reach
	@if LEVEL=mce_bank CHECK_DB=$< SUMMARY=$(@D)/spare_reach/spare_input_floating.txt \
	    SPARE_CLUSTERS=$(SPARE_CLUSTERS_mce_bank) $(PNR) -exit scripts/spare_reach.tcl > $@.part 2>&1; then \
	  cat $@.part; echo "check: spare_reach passed the bad input spare_input_floating"; exit 1; \
	fi
	@grep -qE '^check used spares +FAIL +1 used, 1 pin faults \(spare_c05_xor2_1/B on no net\)' $@.part \
	  && grep -q '^FIGURE spare_xor2_used_mce_bank 1$$' $@.part \
	  && [ "$$(grep -cE '^check .* FAIL ' $@.part)" = 1 ] \
	  || { cat $@.part; echo "check: spare_reach stopped on spare_input_floating for another reason"; exit 1; }
	@grep -E '^(FIGURE spare_(used|xor2_used)|check )' $@.part
	@mv $@.part $@

.PHONY: spare-checks spare-cases
spare-checks: $(CHECK_BUILD)/spare_reach.log
spare-cases: $(LEF_PIN_CASE).log $(CHECK_BUILD)/cases/spare_reach.log $(CHECK_BUILD)/cases/spare_used.log
checks: spare-checks

# Release 2.0 signs off both grade levels against the routed 1.1 levels
GRADE_SIGNOFF = grade $(LAYOUT)/mce_bank/final.def $(LAYOUT)/sculpin_mce/final.def \
  $(GRADE_NETLIST_mce_bank) $(GRADE_NETLIST_sculpin_mce) $(GRADE_COPY)/design.json $(GRADE_COPY)/design_bank.json \
  flat-timing handoff

# Pictures of both 2.0 levels with the spare clusters marked
GRADE_PICTURE_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_64x28 fakeram_256x64,$(KIT)/lef/$(macro).lef) $(GRADE_BANK)/mce_bank.lef

doc/images/%_1ghz.png: scripts/eco_picture.py $(GRADE_LAYOUT)/%/final.def $(GRADE_BANK)/mce_bank.lef
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py --def $(GRADE_LAYOUT)/$*/final.def --lef $(GRADE_PICTURE_LEFS) \
	  --prefix spare_ --image $@

grade: doc/images/mce_bank_1ghz.png doc/images/sculpin_mce_1ghz.png
