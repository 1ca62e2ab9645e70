# Layout

LAYOUT = build/layout
HANDOFF = build/handoff
OPENROAD ?= openroad
KLAYOUT ?= klayout
STA ?= sta
PNR_THREADS = 8
KIT = $(FLOW_HOME)/platforms/asap7

LAYOUT_NETLIST_mce_bank ?= build/synth/mce_bank/netlist.v
LAYOUT_NETLIST_sculpin_mce ?= build/synth/sculpin_mce/netlist.v
LAYOUT_SDC_mce_bank = constraints/mce_bank_func.sdc
LAYOUT_SDC_sculpin_mce = constraints/sculpin_mce_func.sdc
LAYOUT_MODES = func shift capture mbist

# Routed top that everything after the top's final stage reads, and its
# sign-off configuration. The rules that read them sit in flow/handoff.mk
# and sim/sim.mk, which the Makefile reads after this file, so a setting
# made at the end of this file, or in a file included from there, reaches
# every one of them. TOP_SOURCE is the folder whose rtl/ the top netlist
# under test was built from.
TOP_RESULTS = $(LAYOUT)/sculpin_mce
TOP_SOURCE = .
TOP_CONFIG = signoff/sculpin_mce.toml
BANK_RESULTS = $(LAYOUT)/mce_bank
BANK_CONFIG = signoff/mce_bank.toml

# Routed folder of each level
ROUTED_mce_bank = $(BANK_RESULTS)
ROUTED_sculpin_mce = $(TOP_RESULTS)

# The top places the partition from its routed abstract, times it by its
# views and reads its chain segments
VIEWS_mce_bank = $(LAYOUT)/mce_bank/mce_bank.lef $(foreach corner,ss tt ff,$(LAYOUT)/mce_bank/mce_bank_$(corner).lib)
VIEWS_sculpin_mce = $(LAYOUT)/sculpin_mce/sculpin_mce.lef \
  $(foreach corner,ss tt ff,$(LAYOUT)/sculpin_mce/sculpin_mce_$(corner).lib)
LAYOUT_EXTRA_mce_bank =
LAYOUT_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/mce_bank.lef $(LAYOUT)/mce_bank/mce_bank_ss.lib
STITCH_EXTRA_mce_bank =
STITCH_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/scan_segments.txt
STITCH_OUT_sculpin_mce = scan_chains.txt
TIMED_EXTRA_mce_bank =
TIMED_EXTRA_sculpin_mce = $(VIEWS_mce_bank)

LAYOUT_COMMON = flow/kit.tcl flow/open.tcl flow/routing_layers.tcl $(GRADE_SDC_900) $(GRADE_SDC_1000)
TIMED_COMMON = $(LAYOUT_COMMON) flow/report.tcl

# Cell and memory views for the GDS merge. The kit ships no layout for the
# memories, so their cells stay empty.
GDS_CELLS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EXTRA_mce_bank =
GDS_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/final.gds
KLAYOUT_LEFS_mce_bank = $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_64x28 fakeram_256x64,$(KIT)/lef/$(macro).lef)
KLAYOUT_LEFS_sculpin_mce = $(KLAYOUT_LEFS_mce_bank) $(LAYOUT)/mce_bank/mce_bank.lef

# Constraints file of the grade that a folder belongs to, which sets the
# core clock period, and the netlist and settings of a folder where they
# are not its level's
GRADE_SDC_900 = constraints/grade_900.sdc
grade_sdc = $(if $(filter $(GRADE_LAYOUT)/%,$(1)),$(GRADE_SDC_1000),$(GRADE_SDC_900))
folder_netlist = $(or $(NETLIST_$(2)),$(LAYOUT_NETLIST_$(1)))

# Run one stage script of one level, in the level's folder or the one given
layout_run = @echo "layout: $(1) $(2)$(if $(4), $(4))$(if $(filter-out $(LAYOUT)/$(1),$(5)), in $(5))"; \
  DESIGN=$(1) RESULTS=$(or $(5),$(LAYOUT)/$(1)) NETLIST=$(call folder_netlist,$(1),$(or $(5),$(LAYOUT)/$(1))) \
  SDC=$(3) CORNER=$(or $(4),SS) GRADE_SDC=$(call grade_sdc,$(or $(5),$(LAYOUT)/$(1))) \
  $(SETTINGS_$(or $(5),$(LAYOUT)/$(1))) $(PNR) -exit -threads $(PNR_THREADS) -log $(or $(5),$(LAYOUT)/$(1))/$(2)$(if $(4),_$(4)).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(or $(5),$(LAYOUT)/$(1))/$(2)$(if $(4),_$(4)).log; exit 1; }

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps the checksums of its inputs and rewrites them only when
# they differ. A stage that writes several files names them all, so that
# make looks at their new dates.
define layout_stage
$(LAYOUT)/$(1)/$(2).sums: FORCE $(3)
	@mkdir -p $$(@D)
	@sha1sum $(3) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(addprefix $(LAYOUT)/$(1)/,$(4)) &: $(LAYOUT)/$(1)/$(2).sums
	$$(call layout_run,$(1),$(2),$(or $(5),$(LAYOUT_SDC_$(1))))
endef

# The same for a level in a folder of its own: level, folder, stage,
# inputs, outputs, constraints
define folder_stage
$(2)/$(3).sums: FORCE $(4)
	@mkdir -p $$(@D)
	@sha1sum $(4) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(addprefix $(2)/,$(5)) &: $(2)/$(3).sums
	$$(call layout_run,$(1),$(3),$(or $(strip $(6)),$(LAYOUT_SDC_$(1))),,$(2))
endef

# Abstract and timing views of a routed level, and its GDS: level, folder,
# and for a top the partition's GDS and the LEFs of the merge where they
# are not the 1.1 partition's. The views come one corner a session, from
# constraints without the driving cell, which the view would count into
# every clock arc.
define layout_views
$(2)/views.sdc: $(LAYOUT_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(2)/$(1).lef $(foreach corner,ss tt ff,$(2)/$(1)_$(corner).lib) &: $(2)/final.odb $(2)/final.spef $(2)/views.sdc \
  flow/abstract.tcl $(LAYOUT_COMMON) $(TIMED_EXTRA_$(1))
	$$(call layout_run,$(1),abstract,$(2)/views.sdc,,$(2))
	$$(call layout_run,$(1),abstract,$(2)/views.sdc,TT,$(2))
	$$(call layout_run,$(1),abstract,$(2)/views.sdc,FF,$(2))

# Merge the cells' layouts into the routed DEF. The technology file finds
# its LEFs from the DEF's folder.
$(2)/klayout.lyt: $(or $(4),$(KLAYOUT_LEFS_$(1)))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(or $(4),$(KLAYOUT_LEFS_$(1))) --reference-dir $(2)

# KLayout stamps the GDS with the time it is written, so it is written again
# only when its inputs' content changes. The top's sign-off asks that the
# partition's GDS be the very file that its own run judged.
$(2)/gds.sums: FORCE $(2)/final.def $(2)/klayout.lyt $(or $(3),$(GDS_EXTRA_$(1)))
	@sha1sum $$(filter-out FORCE,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(2)/final.gds: $(2)/gds.sums
	@echo "layout: $(1) GDS$(if $(filter-out $(LAYOUT)/$(1),$(2)), in $(2))"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(GDS_CELLS) $(or $(3),$(GDS_EXTRA_$(1)))" -rd seal_file= -rd out_file=$(2)/final_part.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
	@mv $(2)/final_part.gds $$@

endef

define layout_level
$(call layout_stage,$(1),floorplan,flow/floorplan.tcl flow/taps.tcl flow/$(1)_outline.tcl \
  flow/$(1)_macros.tcl flow/$(1)_pins.tcl flow/kit.tcl $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) \
  $(LAYOUT_EXTRA_$(1)),1_floorplan.odb)
$(call layout_stage,$(1),grid,flow/grid.tcl flow/$(1)_grid.tcl $(LAYOUT_COMMON) \
  $(LAYOUT)/$(1)/1_floorplan.odb,2_grid.odb)
$(call layout_stage,$(1),scan_swap,flow/scan_swap.tcl flow/scan_common.tcl $(LAYOUT_COMMON) \
  $(LAYOUT)/$(1)/2_grid.odb,3_scan.odb)
$(call layout_stage,$(1),global_place,flow/global_place.tcl $(LAYOUT_COMMON) \
  $(LAYOUT)/$(1)/3_scan.odb,4_gplace.odb)
$(call layout_stage,$(1),scan_stitch,flow/scan_stitch.tcl flow/scan_common.tcl $(LAYOUT_COMMON) \
  $(LAYOUT)/$(1)/4_gplace.odb $(STITCH_EXTRA_$(1)),5_stitch.odb scan_segments.txt $(STITCH_OUT_$(1)))
$(call layout_stage,$(1),place,flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT)/$(1)/5_stitch.odb,\
  6_place.odb 6_place.def 6_place.v)
$(call layout_stage,$(1),clock_tree,flow/clock_tree.tcl flow/scan_common.tcl $(TIMED_COMMON) \
  $(LAYOUT)/$(1)/6_place.odb $(TIMED_EXTRA_$(1)),7_cts.odb)
$(call layout_stage,$(1),global_route,flow/global_route.tcl $(TIMED_COMMON) \
  $(LAYOUT)/$(1)/7_cts.odb $(TIMED_EXTRA_$(1)),8_groute.odb)
$(call layout_stage,$(1),route,flow/route.tcl $(TIMED_COMMON) $(LAYOUT)/$(1)/8_groute.odb $(TIMED_EXTRA_$(1)),\
  9_route.odb 9_route.spef)
$(call layout_stage,$(1),eco,flow/eco.tcl $(TIMED_COMMON) $(LAYOUT)/$(1)/9_route.odb $(LAYOUT)/$(1)/9_route.spef \
  $(TIMED_EXTRA_$(1)),10_eco.odb 10_eco.spef)
$(call layout_stage,$(1),eco_shift,flow/eco_shift.tcl flow/eco.tcl $(TIMED_COMMON) $(LAYOUT)/$(1)/10_eco.odb \
  $(LAYOUT)/$(1)/10_eco.spef constraints/$(1)_shift.sdc $(TIMED_EXTRA_$(1)),11_eco.odb 11_eco.spef,constraints/$(1)_shift.sdc)
$(call layout_stage,$(1),final,flow/final.tcl $(TIMED_COMMON) $(LAYOUT)/$(1)/11_eco.odb $(TIMED_EXTRA_$(1)),\
  final.odb final.def final.v final.spef)

$(LAYOUT)/$(1)/check.log: $(LAYOUT)/$(1)/6_place.odb flow/check_floorplan.tcl flow/scan_common.tcl \
  flow/kit.tcl flow/routing_layers.tcl $(STITCH_EXTRA_$(1))
	@echo "layout: $(1) floorplan check"
	@DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) SDC=$(LAYOUT_SDC_$(1)) CHECK_INPUT=$(LAYOUT)/$(1)/6_place.odb GRADE_SDC=$(GRADE_SDC_900) \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $$@.part flow/check_floorplan.tcl > /dev/null \
	  || { cat $$@.part; exit 1; }
	@mv $$@.part $$@

doc/images/$(1)_placed.png: $(LAYOUT)/$(1)/6_place.def flow/image.tcl
	@echo "layout: $(1) picture"
	@mkdir -p $$(@D)
	@DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) flow/image.tcl > $(LAYOUT)/$(1)/image.log 2>&1 \
	  || { tail -20 $(LAYOUT)/$(1)/image.log; exit 1; }

$(call layout_views,$(1),$(LAYOUT)/$(1))
endef

$(foreach level,mce_bank sculpin_mce,$(eval $(call layout_level,$(level))))

# Bad top floorplans that the floorplan check must reject, each made from
# the placed top: case script, the verdict that must fail
FLOORPLAN_CASES = desc_in_partition_row:band_stack pin_beside_partition:pins_clear_of_partitions

define floorplan_case
$(LAYOUT)/cases/$(1).log: tests/cases/$(1).tcl $(LAYOUT)/sculpin_mce/6_place.odb $(LAYOUT)/sculpin_mce/check.log
	@echo "layout: floorplan check on the bad input $(1), which it must reject"
	@mkdir -p $$(@D)
	@CASE_INPUT=$(LAYOUT)/sculpin_mce/6_place.odb CASE_OUTPUT=$$(@D)/$(1).odb \
	  $(PNR) -exit $$< > $$(@D)/$(1)_input.log 2>&1 || { cat $$(@D)/$(1)_input.log; exit 1; }
	@grep '^case:' $$(@D)/$(1)_input.log
	@if DESIGN=sculpin_mce RESULTS=$(LAYOUT)/sculpin_mce SDC=$(LAYOUT_SDC_sculpin_mce) CHECK_INPUT=$$(@D)/$(1).odb GRADE_SDC=$(GRADE_SDC_900) \
	    $(PNR) -exit -threads $(PNR_THREADS) -log $$@.part flow/check_floorplan.tcl > /dev/null 2>&1; then \
	  grep '^check' $$@.part; echo "layout: the floorplan check passed the bad input $(1)"; exit 1; fi
	@grep -q '^check $(2) *FAIL' $$@.part || { grep '^check' $$@.part; \
	  echo "layout: the floorplan check rejected $(1) without a $(2) failure"; exit 1; }
	@grep '^check $(2)' $$@.part
	@mv $$@.part $$@

endef
$(foreach case,$(FLOORPLAN_CASES),$(eval $(call floorplan_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))))
FLOORPLAN_CASE_LOGS = $(foreach case,$(FLOORPLAN_CASES),$(LAYOUT)/cases/$(word 1,$(subst :, ,$(case))).log)

# Grid-only IR drop of the top with the macro power estimates
$(LAYOUT)/sculpin_mce/ir_estimate.log: $(LAYOUT)/sculpin_mce/2_grid.odb flow/ir_estimate.tcl $(LAYOUT_COMMON)
	$(call layout_run,sculpin_mce,ir_estimate,$(LAYOUT_SDC_sculpin_mce))

.PHONY: layout layout-mce_bank layout-sculpin_mce layout-check floorplan-cases layout-place FORCE
FORCE:

# One target a stage and level
STAGES = floorplan:1_floorplan.odb grid:2_grid.odb scan_swap:3_scan.odb global_place:4_gplace.odb \
  scan_stitch:5_stitch.odb place:6_place.odb clock_tree:7_cts.odb global_route:8_groute.odb \
  route:9_route.odb eco:10_eco.odb eco_shift:11_eco.odb final:final.odb
$(foreach level,mce_bank sculpin_mce,$(foreach stage,$(STAGES),\
  $(eval .PHONY: $(level)-$(word 1,$(subst :, ,$(stage)))) \
  $(eval $(level)-$(word 1,$(subst :, ,$(stage))): $(LAYOUT)/$(level)/$(word 2,$(subst :, ,$(stage))))))

LAYOUT_LEVEL = $(LAYOUT)/$(1)/final.def $(LAYOUT)/$(1)/final.gds $(LAYOUT)/$(1)/check.log $(VIEWS_$(1)) \
  doc/images/$(1)_placed.png
layout-mce_bank: $(call LAYOUT_LEVEL,mce_bank)
layout-sculpin_mce: $(call LAYOUT_LEVEL,sculpin_mce) $(LAYOUT)/sculpin_mce/ir_estimate.log
layout: layout-mce_bank layout-sculpin_mce
layout-place: $(LAYOUT)/mce_bank/6_place.odb $(LAYOUT)/sculpin_mce/6_place.odb
layout-check: $(LAYOUT)/mce_bank/check.log $(LAYOUT)/sculpin_mce/check.log
floorplan-cases: $(FLOORPLAN_CASE_LOGS)

LAYOUT_ALL = layout
CI_LAYOUT = $(LAYOUT)/mce_bank/6_place.odb
CI_CHECKS = $(LAYOUT)/mce_bank/check.log $(LAYOUT)/sculpin_mce/check.log $(FLOORPLAN_CASE_LOGS)
EARLY_INPUT_mce_bank = $(LAYOUT)/mce_bank/6_place.def
EQUIV_NETLIST_mce_bank = $(LAYOUT)/mce_bank/6_place.v

include flow/grade.mk
