# Metal-only ECO of release 1.4 on the routed 1.3 top

METAL_TOP = $(LAYOUT)/eco3/sculpin_mce
ID_NETLIST = build/synth/sculpin_mce_eco3/netlist.v
METAL_SCOPE = u_regs. u_tap.
METAL_EXPECT = u_regs.reg_rdata[0] u_regs.reg_rdata[1] u_tap.data_shift[28]
METAL_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Patch: the spares, pins and nets of the change, proved before layout
$(METAL_TOP)/patch.tcl $(METAL_TOP)/patch.json $(METAL_TOP)/patch.txt &: scripts/metal_patch.py scripts/eco_patch.py \
  $(SPARE_TOP)/final.v $(SPARE_TOP)/final.def $(ID_NETLIST) $(ECO_LIBERTY)
	@echo "eco: metal patch of $(ID_NETLIST) onto the 1.3 top"
	@mkdir -p $(METAL_TOP)
	python3 scripts/metal_patch.py --old $(SPARE_TOP)/final.v --def $(SPARE_TOP)/final.def --new $(ID_NETLIST) \
	  --lef $(METAL_LEFS) --expect $(METAL_EXPECT) --liberty $(ECO_LIBERTY) --scope $(METAL_SCOPE) --jobs $(ECO_JOBS) \
	  --out $(METAL_TOP)/patch.json --report $(METAL_TOP)/patch.txt --tcl $(METAL_TOP)/patch.tcl.part \
	  2>&1 | tee $(METAL_TOP)/patch.log
	@mv $(METAL_TOP)/patch.tcl.part $(METAL_TOP)/patch.tcl

.PHONY: metal-patch
metal-patch: $(METAL_TOP)/patch.tcl

# Layout stages

# The functional patch derived on the 1.4 top against the 1.4 netlist,
# which must find no register changed, added or missing
METAL_REDERIVE = $(METAL_TOP)/rederive
$(METAL_REDERIVE)/patch.log: scripts/eco_patch.py $(METAL_TOP)/final.v $(ID_NETLIST) $(ECO_LIBERTY)
	@echo "eco: patch of $(ID_NETLIST) onto the 1.4 top, which must be empty"
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(METAL_TOP)/final.v --new $(ID_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) u_tap. --jobs $(ECO_JOBS) \
	  --out $(@D)/patch.json --report $(@D)/patch.txt --tcl $(@D)/patch.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -E '^eco patch: ([0-9]+ spare|[0-9]+ registers changed|[0-9]+ gates and)' $@.part
	@grep -qE '^eco patch: 0 registers changed, 0 added, ' $@.part \
	  || { echo "eco: the 1.4 netlist differs from the 1.4 top"; exit 1; }
	@grep -qE '^eco patch: 0 gates and 0 registers added, 0 gates removed' $@.part \
	  || { echo "eco: the 1.4 netlist differs from the 1.4 top"; exit 1; }
	@mv $@.part $@

.PHONY: metal-rederive
metal-rederive: $(METAL_REDERIVE)/patch.log

# The stages read the 1.3 top from copies beside them, and the 1.3
# partition's views, netlist and parasitics from the folder where the top's
# scripts look for them
METAL_BANK = $(dir $(METAL_TOP))mce_bank
METAL_BANK_VIEWS = $(addprefix $(METAL_BANK)/,mce_bank.lef $(foreach corner,ss tt ff,mce_bank_$(corner).lib) final.v final.spef)
METAL_TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef

$(METAL_TOP)/0_base.def: $(SPARE_TOP)/final.def
	@mkdir -p $(@D)
	cp $< $@
$(METAL_TOP)/0_base.odb: $(SPARE_TOP)/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(METAL_BANK_VIEWS): $(METAL_BANK)/%: $(SPARE_BANK)/%
	@mkdir -p $(@D)
	cp $< $@

# Marks and guides that the DEF does not carry, then the routing session on the DEF
$(eval $(call folder_stage,sculpin_mce,$(METAL_TOP),metal_eco_base,flow/metal_eco_base.tcl $(METAL_TOP)/0_base.odb,\
  0_base_dont_touch.txt 0_base.guide))
$(eval $(call folder_stage,sculpin_mce,$(METAL_TOP),metal_eco,flow/metal_eco.tcl flow/kit.tcl flow/report.tcl \
  $(METAL_TOP)/0_base.def $(METAL_TOP)/patch.tcl $(METAL_BANK_VIEWS),metal_eco_route.def metal_eco_nets.txt metal_eco.guide))

# The touched nets' new wiring goes into the 1.3 DEF, which keeps every
# other line, and their new guides into the 1.3 guides
$(METAL_TOP)/metal_eco_splice.def $(METAL_TOP)/metal_eco_splice.guide &: scripts/metal_eco_def.py \
  $(METAL_TOP)/0_base.def $(METAL_TOP)/metal_eco_route.def $(METAL_TOP)/metal_eco_nets.txt \
  $(METAL_TOP)/0_base.guide $(METAL_TOP)/metal_eco.guide
	@echo "layout: sculpin_mce metal_eco splice in $(METAL_TOP)"
	@python3 scripts/metal_eco_def.py splice --base $(METAL_TOP)/0_base.def --routed $(METAL_TOP)/metal_eco_route.def \
	  --nets $(METAL_TOP)/metal_eco_nets.txt --out $(METAL_TOP)/metal_eco_splice.def.part
	@python3 scripts/metal_eco_def.py guides --base $(METAL_TOP)/0_base.guide --routed $(METAL_TOP)/metal_eco.guide \
	  --nets $(METAL_TOP)/metal_eco_nets.txt --out $(METAL_TOP)/metal_eco_splice.guide.part
	@mv $(METAL_TOP)/metal_eco_splice.guide.part $(METAL_TOP)/metal_eco_splice.guide
	@mv $(METAL_TOP)/metal_eco_splice.def.part $(METAL_TOP)/metal_eco_splice.def

$(eval $(call folder_stage,sculpin_mce,$(METAL_TOP),metal_eco_final,flow/metal_eco_final.tcl flow/kit.tcl \
  flow/routing_layers.tcl flow/report.tcl scripts/metal_eco_def.py $(METAL_TOP)/0_base.def \
  $(METAL_TOP)/metal_eco_splice.def $(METAL_TOP)/metal_eco_splice.guide $(METAL_TOP)/metal_eco_nets.txt \
  $(METAL_TOP)/0_base_dont_touch.txt $(METAL_TOP)/patch.tcl $(METAL_BANK_VIEWS),final.odb final.def final.v final.spef))

# Only the touched nets may differ from the 1.3 DEF
$(METAL_TOP)/metal_eco_compare.txt: scripts/metal_eco_def.py $(METAL_TOP)/0_base.def $(METAL_TOP)/final.def \
  $(METAL_TOP)/metal_eco_nets.txt
	@echo "layout: sculpin_mce metal_eco comparison with the 1.3 DEF"
	@python3 scripts/metal_eco_def.py compare --base $(@D)/0_base.def --final $(@D)/final.def \
	  --nets $(@D)/metal_eco_nets.txt --lef $(METAL_TECH_LEF) --report $@.part > $(@D)/metal_eco_compare.log \
	  || { cat $(@D)/metal_eco_compare.log; exit 1; }
	@grep -h '^metal eco.* violations' $(@D)/metal_eco.log $(@D)/metal_eco_final.log
	@grep -E 'touched|PASS' $(@D)/metal_eco_compare.log
	@mv $@.part $@

# Views and GDS of the top, over the 1.3 partition
$(eval $(call layout_views,sculpin_mce,$(METAL_TOP),$(SPARE_BANK)/final.gds,\
  $(KLAYOUT_LEFS_mce_bank) $(SPARE_BANK)/mce_bank.lef))

.PHONY: metal-eco
metal-eco: $(METAL_TOP)/final.def $(METAL_TOP)/metal_eco_compare.txt $(METAL_TOP)/final.gds $(METAL_TOP)/sculpin_mce.lef

# Final DEFs with one cell moved and with one held net's wire moved, which
# the comparison must reject
METAL_CASES = component_moved:COMPONENTS net_moved:outside
METAL_CASE_EDIT_component_moved = 0,/( PLACED \( )([0-9]+)/s//\1\21/
METAL_CASE_EDIT_net_moved = 0,/^(      \+ ROUTED M[0-9] \( )([0-9]+)/s//\1\21/

define metal_case
$(METAL_TOP)/cases/$(1).log: scripts/metal_eco_def.py $(METAL_TOP)/0_base.def $(METAL_TOP)/final.def \
  $(METAL_TOP)/metal_eco_nets.txt
	@echo "layout: metal_eco comparison on the bad input $(1), which it must reject"
	@mkdir -p $$(@D)
	@sed -E '$(METAL_CASE_EDIT_$(1))' $(METAL_TOP)/final.def > $$(@D)/$(1).def
	@if python3 scripts/metal_eco_def.py compare --base $(METAL_TOP)/0_base.def --final $$(@D)/$(1).def \
	    --nets $(METAL_TOP)/metal_eco_nets.txt --lef $(METAL_TECH_LEF) --report $$(@D)/$(1).txt > $$@.part 2>&1; then \
	  cat $$@.part; echo "layout: the metal_eco comparison passed the bad input $(1)"; exit 1; fi
	@grep -q 'FAIL .*$(2)' $$@.part || { cat $$@.part; echo "layout: the metal_eco comparison rejected $(1) for another cause"; exit 1; }
	@grep 'FAIL' $$@.part
	@rm -f $$(@D)/$(1).def
	@mv $$@.part $$@

endef
$(foreach case,$(METAL_CASES),$(eval $(call metal_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))))

.PHONY: metal-eco-cases
metal-eco-cases: $(foreach case,$(METAL_CASES),$(METAL_TOP)/cases/$(word 1,$(subst :, ,$(case))).log)
metal-eco: metal-eco-cases

# The patch's proof must reject a select with a term dropped
$(METAL_TOP)/cases/select_term_dropped.log: tests/cases/select_term_dropped.py scripts/metal_patch.py \
  scripts/eco_patch.py $(METAL_TOP)/patch.json
	@echo "eco: metal patch proof on the bad input select_term_dropped, which it must reject"
	@mkdir -p $(@D)
	@python3 $< $(METAL_TOP)/patch.json > $(@D)/select_term_dropped.json
	@if python3 scripts/metal_patch.py --check $(@D)/select_term_dropped.json --old $(SPARE_TOP)/final.v \
	    --def $(SPARE_TOP)/final.def --new $(ID_NETLIST) --lef $(METAL_LEFS) --expect $(METAL_EXPECT) \
	    --liberty $(ECO_LIBERTY) --scope $(METAL_SCOPE) --jobs $(ECO_JOBS) > $@.part 2>&1; then \
	  cat $@.part; echo "eco: the metal patch proof passed the bad input select_term_dropped"; exit 1; fi
	@grep -q '^metal patch: FAIL ' $@.part || { cat $@.part; echo "eco: the proof stopped without a verdict"; exit 1; }
	@grep -E '^metal patch: (proof|FAIL)' $@.part
	@mv $@.part $@

.PHONY: metal-cases
metal-cases: $(METAL_TOP)/cases/select_term_dropped.log
metal-cases: metal-eco-cases

# The spare table and the chain map of 1.3 stand for 1.4
$(METAL_TOP)/spares.txt: $(SPARE_TOP)/spares.txt
	@mkdir -p $(@D)
	cp $< $@
$(METAL_TOP)/scan_chains.txt: $(SPARE_TOP)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Picture of the 1.4 top with the used spares and the changed registers marked
$(METAL_TOP)/picture_cells.json: $(METAL_TOP)/patch.json
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
	  print(json.dumps([{"name": name} for name in [s["instance"] for s in patch["spares"]] + patch["registers"]]))' \
	  $< > $@

doc/images/sculpin_mce_eco3.png: scripts/eco_picture.py $(METAL_TOP)/final.def $(METAL_TOP)/picture_cells.json
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py --def $(METAL_TOP)/final.def --lef $(SPARE_PICTURE_LEFS) \
	  --patch $(METAL_TOP)/picture_cells.json --image $@

metal-eco: doc/images/sculpin_mce_eco3.png $(METAL_TOP)/spares.txt $(METAL_TOP)/scan_chains.txt

# Release 1.4 signs off the 1.3 partition and the metal-only top
LAYOUT_ALL += metal-eco
LAYOUT_SIGNOFF_1_3 := $(LAYOUT_SIGNOFF)
LAYOUT_SIGNOFF = spares $(SPARE_BANK)/lef_pins.txt $(foreach corner,ss tt ff,$(SPARE_BANK)/mce_bank_$(corner).lib) \
  $(SPARE_BANK)/mce_bank.lef metal-eco $(METAL_TOP)/final.def $(METAL_TOP)/final.gds $(ID_NETLIST) $(ID_COPY)/design.json \
  flat-timing handoff

# Hand-off, flat timing, netlist simulations and target checks read the 1.4 top
TOP_RESULTS = $(METAL_TOP)
TOP_SOURCE = $(ID_COPY)/src
TOP_CONFIG = signoff/sculpin_mce_eco3.toml
SPARE_DB_sculpin_mce = $(METAL_TOP)/final.odb

# Timing of 1.3 and 1.4 through the partition views, each mode and corner
# in a session of its own: path groups, and the touched nets' slew and
# capacitance
METAL_TIMING = $(METAL_TOP)/timing
METAL_TIMING_CORNERS = SS FF

define metal_timing
$(METAL_TIMING)/$(1)_$(3)_$(4).log: flow/metal_eco_timing.tcl flow/kit.tcl $(2)/final.v $(2)/final.spef \
  $(METAL_TOP)/patch.json constraints/sculpin_mce_$(3).sdc
	@echo "timing: release $(1) $(3) $(4)"
	@mkdir -p $$(@D)
	@DESIGN=sculpin_mce RESULTS=$(2) SDC=constraints/sculpin_mce_$(3).sdc MODE=$(3) CORNER=$(4) \
	  METAL_PATCH=$(METAL_TOP)/patch.json GRADE_SDC=$(GRADE_SDC_900) $$(TIMER) flow/metal_eco_timing.tcl > $$@.part 2>&1 || { tail -20 $$@.part; exit 1; }
	@grep -q '^group timing: read ' $$@.part || { echo "timing: constraints/sculpin_mce_$(3).sdc was not read"; exit 1; }
	@mv $$@.part $$@

endef
$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(METAL_TIMING_CORNERS),\
  $(eval $(call metal_timing,1.3,$(SPARE_TOP),$(mode),$(corner)))$(eval $(call metal_timing,1.4,$(METAL_TOP),$(mode),$(corner)))))

$(METAL_TIMING)/summary.txt: $(foreach release,1.3 1.4,$(foreach mode,$(LAYOUT_MODES),\
  $(foreach corner,$(METAL_TIMING_CORNERS),$(METAL_TIMING)/$(release)_$(mode)_$(corner).log)))
	@for log in $^; do sed -n "s|^group timing: |$$(basename $$log .log | cut -d_ -f1) |p" $$log; done \
	  | grep -v ' read' > $@.part
	@grep -c ' setup all ' $@.part | grep -qx 16 || { echo "timing: a session gave no worst setup"; exit 1; }
	@mv $@.part $@
	@grep ' all ' $@

.PHONY: metal-eco-timing
metal-eco-timing: $(METAL_TIMING)/summary.txt

# The top keeps the pins of 1.3
$(METAL_TOP)/lef_pins.txt: scripts/lef_pins.py $(SPARE_TOP)/sculpin_mce.lef $(METAL_TOP)/sculpin_mce.lef
	python3 scripts/lef_pins.py --signal-order $(SPARE_TOP)/sculpin_mce.lef $(METAL_TOP)/sculpin_mce.lef > $@.part
	@tail -1 $@.part
	@mv $@.part $@

metal-eco: $(METAL_TOP)/lef_pins.txt
