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
# carry without need.
GRADE_SETTINGS = SPARE_IN=9_route SPARE_OUT=9_spares ECO_IN=9_spares
SETTINGS_$(GRADE_BANK) = CORE_SIZE="73.44 73.44" PIN_SOURCE=$(LAYOUT)/mce_bank/final.def SCAN_EXIT_VT=SL $(GRADE_SETTINGS)
SETTINGS_$(GRADE_TOP) = DIE_SIZE="329.4 131.76" PIN_SOURCE=$(LAYOUT)/sculpin_mce/final.def SPARE_GAPS=1 ECO_HOLD_RECLAIM=5 \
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

# Hand-off, flat timing, netlist simulations and target checks read the
# grade that GRADE names, 2.0 unless it says 1.4. Each grade keeps its own
# folders, so that both stand side by side in one build.
GRADE ?= 2.0
ifeq ($(GRADE),2.0)
TOP_RESULTS = $(GRADE_TOP)
TOP_SOURCE = $(GRADE_COPY)/src
TOP_CONFIG = signoff/sculpin_mce_1ghz.toml
BANK_RESULTS = $(GRADE_BANK)
BANK_CONFIG = signoff/mce_bank_1ghz.toml
SPARE_DB_mce_bank = $(GRADE_BANK)/final.odb
SPARE_DB_sculpin_mce = $(GRADE_TOP)/final.odb
SPARE_CLUSTERS_sculpin_mce = 52
HANDOFF = build/handoff-2.0
SIM_BUILD = build/grade/sim
SKID_SOURCE = $(GRADE_COPY)/src
CHECK_BUILD = build/grade/checks
export GRADE_SDC = $(GRADE_SDC_1000)
else ifeq ($(GRADE),1.4)
CHECK_BUILD = build/checks
export GRADE_SDC = $(GRADE_SDC_900)
else
$(error GRADE names 2.0 or 1.4, not $(GRADE))
endif

# Both levels keep the pins of 1.1, which 1.2 to 1.4 keep by their own
# frozen checks. The top's are also compared with 1.4's LEF, which takes
# the 1.x layouts in full (make grade-lef-1.4).
define grade_pins
$(GRADE_LAYOUT)/$(1)/lef_pins$(2).txt: scripts/lef_pins.py $(3) $(GRADE_LAYOUT)/$(1)/$(1).lef
	python3 scripts/lef_pins.py --signal-order $(3) $(GRADE_LAYOUT)/$(1)/$(1).lef > $$@.part
	@tail -1 $$@.part
	@mv $$@.part $$@

endef
$(eval $(call grade_pins,mce_bank,,$(LAYOUT)/mce_bank/mce_bank.lef))
$(eval $(call grade_pins,sculpin_mce,,$(LAYOUT)/sculpin_mce/sculpin_mce.lef))
$(eval $(call grade_pins,sculpin_mce,_1.4,$(METAL_TOP)/sculpin_mce.lef))

.PHONY: grade-lef-1.4
grade: $(GRADE_BANK)/lef_pins.txt $(GRADE_TOP)/lef_pins.txt
grade-lef-1.4: $(GRADE_TOP)/lef_pins_1.4.txt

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
