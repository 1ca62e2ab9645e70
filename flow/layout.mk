# Layout through placement

LAYOUT = build/layout
OPENROAD ?= openroad
PNR_THREADS = 4

LAYOUT_NETLIST_mce_bank ?= build/synth/mce_bank/netlist.v
LAYOUT_NETLIST_sculpin_mce ?= build/synth/sculpin_mce/netlist.v
LAYOUT_SDC_mce_bank = constraints/mce_bank_func.sdc
LAYOUT_SDC_sculpin_mce = constraints/sculpin_mce_func.sdc

# The top places the partition from its abstract and reads its chain segments
BANK_VIEWS = $(LAYOUT)/mce_bank/mce_bank.lef $(foreach corner,ss tt ff,$(LAYOUT)/mce_bank/mce_bank_$(corner).lib)
LAYOUT_EXTRA_mce_bank =
LAYOUT_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/mce_bank.lef $(LAYOUT)/mce_bank/mce_bank_ss.lib
STITCH_EXTRA_mce_bank =
STITCH_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/scan_segments.txt

LAYOUT_COMMON = flow/kit.tcl flow/open.tcl flow/routing_layers.tcl

# Run one stage script of one level
layout_run = @echo "layout: $(1) $(2)$(if $(4), $(4))"; \
  DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(3) CORNER=$(or $(4),SS) \
  $(PNR) -exit -threads $(PNR_THREADS) -log $(LAYOUT)/$(1)/$(2)$(if $(4),_$(4)).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(LAYOUT)/$(1)/$(2)$(if $(4),_$(4)).log; exit 1; }

# A stage reruns when the content of its inputs changes, not their dates:
# each stage keeps the checksums of its inputs and rewrites them only when
# they differ.
define layout_stage
$(LAYOUT)/$(1)/$(2).sums: FORCE $(3)
	@mkdir -p $$(@D)
	@sha1sum $(3) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(LAYOUT)/$(1)/$(4): $(LAYOUT)/$(1)/$(2).sums
	$$(call layout_run,$(1),$(2),$(LAYOUT_SDC_$(1)))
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
  $(LAYOUT)/$(1)/4_gplace.odb $(STITCH_EXTRA_$(1)),5_stitch.odb)
$(call layout_stage,$(1),place,flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT)/$(1)/5_stitch.odb,6_place.odb)

$(LAYOUT)/$(1)/6_place.def $(LAYOUT)/$(1)/6_place.v: $(LAYOUT)/$(1)/6_place.odb

$(LAYOUT)/$(1)/check.log: $(LAYOUT)/$(1)/6_place.odb flow/check_floorplan.tcl flow/scan_common.tcl \
  flow/kit.tcl flow/routing_layers.tcl $(STITCH_EXTRA_$(1))
	@echo "layout: $(1) floorplan check"
	@DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) SDC=$(LAYOUT_SDC_$(1)) CHECK_INPUT=$(LAYOUT)/$(1)/6_place.odb \
	  $(PNR) -exit -threads $(PNR_THREADS) -log $$@.part flow/check_floorplan.tcl > /dev/null \
	  || { cat $$@.part; exit 1; }
	@mv $$@.part $$@

doc/images/$(1)_placed.png: $(LAYOUT)/$(1)/6_place.def flow/image.tcl
	@echo "layout: $(1) picture"
	@mkdir -p $$(@D)
	@DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) flow/image.tcl > $(LAYOUT)/$(1)/image.log 2>&1 \
	  || { tail -20 $(LAYOUT)/$(1)/image.log; exit 1; }
endef

$(foreach level,mce_bank sculpin_mce,$(eval $(call layout_level,$(level))))

# Partition abstract for the top: LEF from the placed database for now,
# and timing views, one corner a session, from constraints without the
# driving cell
$(LAYOUT)/mce_bank/views.sdc: $(LAYOUT_SDC_mce_bank)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(BANK_VIEWS) &: $(LAYOUT)/mce_bank/6_place.odb $(LAYOUT)/mce_bank/views.sdc flow/abstract.tcl $(LAYOUT_COMMON)
	$(call layout_run,mce_bank,abstract,$(LAYOUT)/mce_bank/views.sdc)
	$(call layout_run,mce_bank,abstract,$(LAYOUT)/mce_bank/views.sdc,TT)
	$(call layout_run,mce_bank,abstract,$(LAYOUT)/mce_bank/views.sdc,FF)

# Grid-only IR drop of the top with the macro power estimates
$(LAYOUT)/sculpin_mce/ir_estimate.log: $(LAYOUT)/sculpin_mce/2_grid.odb flow/ir_estimate.tcl $(LAYOUT_COMMON)
	$(call layout_run,sculpin_mce,ir_estimate,$(LAYOUT_SDC_sculpin_mce))

.PHONY: layout layout-mce_bank layout-sculpin_mce layout-check FORCE
FORCE:

layout-mce_bank: $(LAYOUT)/mce_bank/6_place.odb $(LAYOUT)/mce_bank/check.log doc/images/mce_bank_placed.png $(BANK_VIEWS)
layout-sculpin_mce: $(LAYOUT)/sculpin_mce/6_place.odb $(LAYOUT)/sculpin_mce/check.log \
  doc/images/sculpin_mce_placed.png $(LAYOUT)/sculpin_mce/ir_estimate.log
layout: layout-mce_bank layout-sculpin_mce
layout-check: $(LAYOUT)/mce_bank/check.log $(LAYOUT)/sculpin_mce/check.log

LAYOUT_ALL = layout
LAYOUT_SIGNOFF ?= layout
CI_LAYOUT = $(LAYOUT)/mce_bank/6_place.odb
CI_CHECKS = $(LAYOUT)/mce_bank/check.log
EARLY_INPUT_mce_bank = $(LAYOUT)/mce_bank/6_place.def
EQUIV_NETLIST_mce_bank = $(LAYOUT)/mce_bank/6_place.v
