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

# The top places the partition from its routed abstract, times it by its
# views and reads its chain segments
VIEWS_mce_bank = $(LAYOUT)/mce_bank/mce_bank.lef $(foreach corner,ss tt ff,$(LAYOUT)/mce_bank/mce_bank_$(corner).lib)
VIEWS_sculpin_mce = $(LAYOUT)/sculpin_mce/sculpin_mce.lef \
  $(foreach corner,ss tt ff,$(LAYOUT)/sculpin_mce/sculpin_mce_$(corner).lib)
LAYOUT_EXTRA_mce_bank =
LAYOUT_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/mce_bank.lef $(LAYOUT)/mce_bank/mce_bank_ss.lib
STITCH_EXTRA_mce_bank =
STITCH_EXTRA_sculpin_mce = $(LAYOUT)/mce_bank/scan_segments.txt
TIMED_EXTRA_mce_bank =
TIMED_EXTRA_sculpin_mce = $(VIEWS_mce_bank)

LAYOUT_COMMON = flow/kit.tcl flow/open.tcl flow/routing_layers.tcl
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

# Run one stage script of one level
layout_run = @echo "layout: $(1) $(2)$(if $(4), $(4))"; \
  DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(3) CORNER=$(or $(4),SS) \
  $(PNR) -exit -threads $(PNR_THREADS) -log $(LAYOUT)/$(1)/$(2)$(if $(4),_$(4)).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(LAYOUT)/$(1)/$(2)$(if $(4),_$(4)).log; exit 1; }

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

define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_$(1) += $(HANDOFF)/$(1)/$(2)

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

# Abstract and timing views, one corner a session, from constraints without
# the driving cell, which the view would count into every clock arc
$(LAYOUT)/$(1)/views.sdc: $(LAYOUT_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS_$(1)) &: $(LAYOUT)/$(1)/final.odb $(LAYOUT)/$(1)/final.spef $(LAYOUT)/$(1)/views.sdc flow/abstract.tcl \
  $(LAYOUT_COMMON) $(TIMED_EXTRA_$(1))
	$$(call layout_run,$(1),abstract,$(LAYOUT)/$(1)/views.sdc)
	$$(call layout_run,$(1),abstract,$(LAYOUT)/$(1)/views.sdc,TT)
	$$(call layout_run,$(1),abstract,$(LAYOUT)/$(1)/views.sdc,FF)

# Merge the cells' layouts into the routed DEF. The technology file finds
# its LEFs from the DEF's folder.
$(LAYOUT)/$(1)/klayout.lyt: $(KLAYOUT_LEFS_$(1))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(KLAYOUT_LEFS_$(1)) --reference-dir $(LAYOUT)/$(1)

# KLayout stamps the GDS with the time it is written, so it is written again
# only when its inputs' content changes. The top's sign-off asks that the
# partition's GDS be the very file that its own run judged.
$(LAYOUT)/$(1)/gds.sums: FORCE $(LAYOUT)/$(1)/final.def $(LAYOUT)/$(1)/klayout.lyt $(GDS_EXTRA_$(1))
	@sha1sum $$(filter-out FORCE,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(LAYOUT)/$(1)/final.gds: $(LAYOUT)/$(1)/gds.sums
	@echo "layout: $(1) GDS"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(LAYOUT)/$(1)/final.def \
	  -rd in_files="$(GDS_CELLS) $(GDS_EXTRA_$(1))" -rd seal_file= -rd out_file=$(LAYOUT)/$(1)/final_part.gds \
	  -rd tech_file=$(LAYOUT)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT)/$(1)/gds.log; exit 1; }
	@mv $(LAYOUT)/$(1)/final_part.gds $$@

# Hand-off views
$(call handoff_copy,$(1),$(1).gds,$(LAYOUT)/$(1)/final.gds)
$(call handoff_copy,$(1),$(1).v,$(LAYOUT)/$(1)/final.v)
$(call handoff_copy,$(1),$(1).spef,$(LAYOUT)/$(1)/final.spef)
$(call handoff_copy,$(1),$(1).lef,$(LAYOUT)/$(1)/$(1).lef)
$(foreach corner,ss tt ff,$(call handoff_copy,$(1),$(1)_$(corner).lib,$(LAYOUT)/$(1)/$(1)_$(corner).lib))
HANDOFF_$(1) += $(foreach mode,$(LAYOUT_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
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
	@if DESIGN=sculpin_mce RESULTS=$(LAYOUT)/sculpin_mce SDC=$(LAYOUT_SDC_sculpin_mce) CHECK_INPUT=$$(@D)/$(1).odb \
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
  $(LAYOUT)/mce_bank/final.odb
	@echo "handoff: mce_bank scan segments"
	@mkdir -p $(@D)
	@LEVEL=mce_bank CHECK_DB=$(LAYOUT)/mce_bank/final.odb SUMMARY=$@.part \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/scan_chain_map.tcl > $(HANDOFF_WORK)/mce_bank_segments.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/mce_bank_segments.log; exit 1; }
	@mv $@.part $@

$(HANDOFF)/sculpin_mce/scan_chains.txt: $(HANDOFF_WORK)/mce_bank_segments.txt scripts/scan_chain_map.tcl \
  scripts/check_common.tcl flow/scan_common.tcl $(LAYOUT)/sculpin_mce/final.odb $(LAYOUT)/sculpin_mce/scan_chains.txt \
  $$(CHECK_BUILD)/chain_lengths.log
	@echo "handoff: sculpin_mce scan chain map"
	@mkdir -p $(@D)
	@LEVEL=sculpin_mce CHECK_DB=$(LAYOUT)/sculpin_mce/final.odb SUMMARY=$@.part PARTITION_MAP=$< \
	  CHAIN_LENGTHS=$(CHECK_BUILD)/chain_lengths.log STITCH_MAP=$(LAYOUT)/sculpin_mce/scan_chains.txt \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) scripts/scan_chain_map.tcl > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/scan_chains.log; exit 1; }
	@grep '^check ' $(HANDOFF_WORK)/scan_chains.log
	@mv $@.part $@

# TAP instructions from the RTL, checked against the interface document
TAP_RTL = rtl/top/mce_tap.v
TAP_DOC = doc/interface.rst

$(HANDOFF)/sculpin_mce/tap_instructions.txt: scripts/tap_instructions.py $(TAP_RTL) $(TAP_DOC)
	@echo "handoff: TAP instructions"
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@python3 scripts/tap_instructions.py --rtl $(TAP_RTL) --doc $(TAP_DOC) --out $@.part \
	  > $(HANDOFF_WORK)/tap_instructions.log || { cat $(HANDOFF_WORK)/tap_instructions.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/tap_instructions.log
	@mv $@.part $@

# The top timed through the partition views, one mode and corner a session,
# against flat timing
define view_timing
$(HANDOFF_WORK)/views_$(1)_$(2).log: flow/view_timing.tcl flow/kit.tcl $(LAYOUT)/sculpin_mce/final.v \
  $(LAYOUT)/sculpin_mce/final.spef $(VIEWS_mce_bank) constraints/sculpin_mce_$(1).sdc
	@echo "handoff: sculpin_mce timing through views $(1) $(2)"
	@mkdir -p $$(@D)
	@DESIGN=sculpin_mce RESULTS=$(LAYOUT)/sculpin_mce SDC=constraints/sculpin_mce_$(1).sdc MODE=$(1) CORNER=$(2) \
	  $$(TIMER) flow/view_timing.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	@grep -q '^views: read ' $$@.part || { echo "handoff: constraints/sculpin_mce_$(1).sdc was not read"; exit 1; }
	@if $$(call sdc_problems,$$@.part,views: reading ,views: read ); then \
	  echo "handoff: constraints/sculpin_mce_$(1).sdc names objects that the design lacks"; exit 1; fi
	@mv $$@.part $$@

endef
$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

$(HANDOFF)/sculpin_mce/abstract_vs_flat.txt: scripts/abstract_vs_flat.py $(LAYOUT)/sculpin_mce/flat_timing.txt \
  $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/views_$(mode)_$(corner).log))
	@echo "handoff: sculpin_mce views against flat timing"
	@mkdir -p $(@D)
	@python3 scripts/abstract_vs_flat.py --flat $(LAYOUT)/sculpin_mce/flat_timing.txt \
	  --flat-log $(LAYOUT)/sculpin_mce/flat_MODE_CORNER.log --views-log $(HANDOFF_WORK)/views_MODE_CORNER.log \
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
SDC_TIMED_mce_bank = $(LAYOUT)/mce_bank/final.v $(LAYOUT)/mce_bank/final.spef
SDC_TIMED_sculpin_mce = $(LAYOUT)/sculpin_mce/final.v $(LAYOUT)/sculpin_mce/final.spef $(VIEWS_mce_bank)

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: flow/handoff_sdc.tcl flow/kit.tcl constraints/$(1)_$(2).sdc $(SDC_TIMED_$(1))
	@echo "handoff: $(1) $(2) SDC"
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	@DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) SDC=constraints/$(1)_$(2).sdc MODE=$(2) OUT=$$@.part \
	  $(TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2).log; exit 1; }
	@grep '^sdc: $(2) ' $(HANDOFF_WORK)/sdc/$(1)_$(2).log
	@mv $$@.part $$@

endef

# Worst slack at every port, one corner a session, from the committed
# constraints and from the hand-off SDC: level, mode, corner, kind, SDC
define port_slack
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_$(4).tsv: flow/port_slack.tcl flow/kit.tcl $(5) $(SDC_TIMED_$(1))
	@echo "handoff: $(1) $(2) $(3) port slack from the $(4) SDC"
	@mkdir -p $$(@D)
	@DESIGN=$(1) RESULTS=$(LAYOUT)/$(1) SDC=$(5) MODE=$(2) CORNER=$(3) OUT=$$@ \
	  $(TIMER) flow/port_slack.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

endef

SDC_PORTS = $(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(foreach kind,committed handoff,$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner)_$(kind).tsv))))
$(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),\
  $(eval $(call handoff_sdc,$(level),$(mode))) \
  $(foreach corner,$(SDC_CORNERS),\
    $(eval $(call port_slack,$(level),$(mode),$(corner),committed,constraints/$(level)_$(mode).sdc)) \
    $(eval $(call port_slack,$(level),$(mode),$(corner),handoff,$(HANDOFF)/$(level)/$(level)_$(mode).sdc)))))

# Compare every port and every port group of the sign-off configuration
sdc_check = python3 scripts/handoff_sdc_check.py --level mce_bank=signoff/mce_bank.toml \
  --level sculpin_mce=signoff/sculpin_mce.toml --modes $(LAYOUT_MODES) --corners $(SDC_CORNERS) \
  --tolerance $(SDC_TOLERANCE_PS) --ports $(1)/LEVEL_MODE_CORNER_KIND.tsv --sdc $(2)/LEVEL/LEVEL_MODE.sdc

$(HANDOFF)/sdc_comparison.txt: scripts/handoff_sdc_check.py $(wildcard signoff/*.toml) $(SDC_PORTS) \
  $(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))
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
SDC_CASE_FILE_sdc_sourced = mce_bank/mce_bank_func.sdc
SDC_CASE_FILE_sdc_budget = sculpin_mce/sculpin_mce_func.sdc
SDC_CASE_TIMED_sdc_sourced =
SDC_CASE_TIMED_sdc_budget = sculpin_mce func

define sdc_case
$(SDC_CASES)/$(1).log: tests/cases/$(1).sed $(HANDOFF)/sdc_comparison.txt flow/port_slack.tcl
	@echo "handoff: SDC comparison on the bad input $(1), which it must reject"
	@rm -rf $(SDC_CASES)/$(1) && mkdir -p $(SDC_CASES)/$(1)/ports $(SDC_CASES)/$(1)/sdc
	@cp $(HANDOFF_WORK)/sdc/*.tsv $(HANDOFF_WORK)/sdc/*.log $(SDC_CASES)/$(1)/ports
	@for level in mce_bank sculpin_mce; do mkdir -p $(SDC_CASES)/$(1)/sdc/$$$$level; \
	  cp $(HANDOFF)/$$$$level/$$$$level_*.sdc $(SDC_CASES)/$(1)/sdc/$$$$level; done
	@sed -i -f tests/cases/$(1).sed $(SDC_CASES)/$(1)/sdc/$(SDC_CASE_FILE_$(1))
	@set -- $(SDC_CASE_TIMED_$(1)); if [ $$$$# = 2 ]; then for corner in $(SDC_CORNERS); do \
	  out=$(SDC_CASES)/$(1)/ports/$$$$1_$$$$2_$$$${corner}_handoff.tsv; \
	  DESIGN=$$$$1 RESULTS=$(LAYOUT)/$$$$1 SDC=$(SDC_CASES)/$(1)/sdc/$(SDC_CASE_FILE_$(1)) MODE=$$$$2 CORNER=$$$$corner \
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
$(HANDOFF_WORK)/$(1)_lef.log: flow/lef_check.tcl $(LAYOUT)/$(1)/$(1).lef
	@echo "handoff: $(1) LEF read by the router"
	@mkdir -p $$(@D)
	@status=0; TECH_LEF=$(TECH_LEF) VIEW_LEF=$(LAYOUT)/$(1)/$(1).lef VIEW_CELL=$(1) \
	  $(PNR) -exit -threads $(HANDOFF_THREADS) -log $$@.part flow/lef_check.tcl > /dev/null 2>&1 || status=$$$$?; \
	  echo "view exit: $$$$status" >> $$@.part
	@mv $$@.part $$@

$(foreach corner,ss tt ff,$(HANDOFF_WORK)/$(1)_$(corner)_lib.log): $(HANDOFF_WORK)/$(1)_%_lib.log: \
  flow/liberty_check.tcl $(LAYOUT)/$(1)/$(1)_%.lib
	@echo "handoff: $(1) $$* Liberty read by the timer"
	@mkdir -p $$(@D)
	@status=0; VIEW_LIB=$(LAYOUT)/$(1)/$(1)_$$*.lib VIEW_CELL=$(1) \
	  $(STA) -no_init -no_splash -exit flow/liberty_check.tcl > $$@.part 2>&1 || status=$$$$?; \
	  echo "view exit: $$$$status" >> $$@.part
	@mv $$@.part $$@

$(HANDOFF_WORK)/$(1)_views.txt: scripts/check_views.py scripts/view_messages.tsv $(HANDOFF_WORK)/$(1)_lef.log \
  $(foreach corner,ss tt ff,$(HANDOFF_WORK)/$(1)_$(corner)_lib.log) $(LAYOUT)/$(1)/gds.log
	@echo "handoff: $(1) view messages, pins and arcs"
	@python3 scripts/check_views.py --reasons scripts/view_messages.tsv --name $(1) \
	  --log "$(1).lef read=$(HANDOFF_WORK)/$(1)_lef.log" --lef "$(1).lef=$(HANDOFF_WORK)/$(1)_lef.log" \
	  $(foreach corner,ss tt ff,--log "$(1)_$(corner).lib read=$(HANDOFF_WORK)/$(1)_$(corner)_lib.log" \
	    --liberty "$(1)_$(corner).lib=$(HANDOFF_WORK)/$(1)_$(corner)_lib.log") \
	  --log "$(1) GDS merge=$(LAYOUT)/$(1)/gds.log" --out $$@.part
	@mv $$@.part $$@

endef
$(foreach level,mce_bank sculpin_mce,$(eval $(call view_checks,$(level))))

# The merged GDS of the top
$(HANDOFF_WORK)/gds.txt: scripts/check_gds.py $(LAYOUT)/sculpin_mce/final.gds $(LAYOUT)/sculpin_mce/final.def \
  $(LAYOUT)/mce_bank/final.gds $(LAYOUT)/mce_bank/final.def
	@echo "handoff: sculpin_mce merged GDS"
	@mkdir -p $(@D)
	@$(KLAYOUT_PYTHON) scripts/check_gds.py --gds $(LAYOUT)/sculpin_mce/final.gds --top sculpin_mce \
	  --def $(LAYOUT)/sculpin_mce/final.def --partition mce_bank --partition-gds $(LAYOUT)/mce_bank/final.gds \
	  --partition-def $(LAYOUT)/mce_bank/final.def --out $@.part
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
HANDOFF_SESSIONS = $(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
  $(SDC_PORTS) $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/views_$(mode)_$(corner).log))
handoff-sessions:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_SESSIONS)

.PHONY: handoff-sessions layout layout-mce_bank layout-sculpin_mce layout-check floorplan-cases layout-place handoff flat-timing FORCE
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
flat-timing: $(LAYOUT)/mce_bank/flat_timing.txt $(LAYOUT)/sculpin_mce/flat_timing.txt $(LAYOUT)/sculpin_mce/flat_vs_signoff.txt
handoff: handoff-sessions $(HANDOFF_mce_bank) $(HANDOFF_sculpin_mce) $(HANDOFF_REPORTS)
	@cat $(HANDOFF)/checks.txt
	@failed=$$(grep -c '^FAIL' $(HANDOFF)/checks.txt || true); \
	  if [ "$$failed" != 0 ]; then echo "handoff: $$failed checks failed"; exit 1; fi
	@echo "handoff: every check passed"

LAYOUT_ALL = layout
LAYOUT_SIGNOFF = $(foreach level,mce_bank sculpin_mce,$(LAYOUT)/$(level)/final.def $(LAYOUT)/$(level)/final.gds) \
  $(VIEWS_mce_bank) $(foreach level,mce_bank sculpin_mce,build/synth/$(level)/netlist.v) flat-timing handoff
CI_LAYOUT = $(LAYOUT)/mce_bank/6_place.odb
CI_CHECKS = $(LAYOUT)/mce_bank/check.log $(LAYOUT)/sculpin_mce/check.log $(FLOORPLAN_CASE_LOGS)
EARLY_INPUT_mce_bank = $(LAYOUT)/mce_bank/6_place.def
EQUIV_NETLIST_mce_bank = $(LAYOUT)/mce_bank/6_place.v

include flow/functional_eco.mk
