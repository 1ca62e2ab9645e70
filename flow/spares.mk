# Spare cell clusters of release 1.3 on the routed databases

SPARE_LAYOUT = $(LAYOUT)/eco2
SPARE_BANK = $(SPARE_LAYOUT)/mce_bank
SPARE_TOP = $(SPARE_LAYOUT)/sculpin_mce

# The partition's spares go into its routed 1.1 database, the top's into
# the routed 1.2 ECO top, which takes the new partition's views
SPARE_START_mce_bank = $(LAYOUT)/mce_bank
SPARE_START_sculpin_mce = $(ECO_RESULTS)
SPARE_VIEWS_mce_bank =
SPARE_VIEWS_sculpin_mce = $(SPARE_BANK)/mce_bank.lef $(foreach corner,ss tt ff,$(SPARE_BANK)/mce_bank_$(corner).lib)

# One stage of a level in a folder of its own, redone when its inputs'
# content changes: level, folder, stage, inputs, outputs, constraints
define folder_stage
$(2)/$(3).sums: FORCE $(4)
	@mkdir -p $$(@D)
	@sha1sum $(4) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(addprefix $(2)/,$(5)) &: $(2)/$(3).sums
	$$(call layout_run,$(1),$(3),$(or $(strip $(6)),$(LAYOUT_SDC_$(1))),,$(2))
endef

define spare_level
$(SPARE_LAYOUT)/$(1)/0_base.odb: $(SPARE_START_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $$< $$@
$(SPARE_LAYOUT)/$(1)/0_base.spef: $(SPARE_START_$(1))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(call folder_stage,$(1),$(SPARE_LAYOUT)/$(1),spares,flow/spares.tcl flow/scan_common.tcl $(TIMED_COMMON) \
  $(SPARE_LAYOUT)/$(1)/0_base.odb $(SPARE_LAYOUT)/$(1)/0_base.spef $(SPARE_VIEWS_$(1)),9_route.odb 9_route.spef spares.txt)
$(call folder_stage,$(1),$(SPARE_LAYOUT)/$(1),eco,flow/eco.tcl $(TIMED_COMMON) $(SPARE_LAYOUT)/$(1)/9_route.odb \
  $(SPARE_LAYOUT)/$(1)/9_route.spef $(SPARE_VIEWS_$(1)),10_eco.odb 10_eco.spef)
$(call folder_stage,$(1),$(SPARE_LAYOUT)/$(1),eco_shift,flow/eco_shift.tcl flow/eco.tcl $(TIMED_COMMON) \
  $(SPARE_LAYOUT)/$(1)/10_eco.odb $(SPARE_LAYOUT)/$(1)/10_eco.spef constraints/$(1)_shift.sdc $(SPARE_VIEWS_$(1)),\
  11_eco.odb 11_eco.spef,constraints/$(1)_shift.sdc)
$(call folder_stage,$(1),$(SPARE_LAYOUT)/$(1),final,flow/final.tcl $(TIMED_COMMON) $(SPARE_LAYOUT)/$(1)/11_eco.odb \
  $(SPARE_VIEWS_$(1)),final.odb final.def final.v final.spef)
endef

$(foreach level,mce_bank sculpin_mce,$(eval $(call spare_level,$(level))))

# Views and GDS of both levels; the top merges the new partition
$(eval $(call layout_views,mce_bank,$(SPARE_BANK)))
$(eval $(call layout_views,sculpin_mce,$(SPARE_TOP),$(SPARE_BANK)/final.gds,\
  $(KLAYOUT_LEFS_mce_bank) $(SPARE_BANK)/mce_bank.lef))

# The partition keeps the pins of 1.2, and the top the chain map of 1.2
$(SPARE_BANK)/lef_pins.txt: scripts/lef_pins.py $(LAYOUT)/mce_bank/mce_bank.lef $(SPARE_BANK)/mce_bank.lef
	python3 scripts/lef_pins.py $(LAYOUT)/mce_bank/mce_bank.lef $(SPARE_BANK)/mce_bank.lef > $@.part
	@tail -1 $@.part
	@mv $@.part $@
$(SPARE_TOP)/scan_chains.txt: $(ECO_RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# The 1.2 patch derived again on the 1.3 top, which must find no register
# changed, added or missing once the spares are left out of the matching
SPARE_REDERIVE = $(SPARE_TOP)/rederive
$(SPARE_REDERIVE)/patch.log: scripts/eco_patch.py $(SPARE_TOP)/final.v $(ECO_NETLIST) $(ECO_LIBERTY)
	@echo "eco: patch of $(ECO_NETLIST) onto the 1.3 top, which must be empty"
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(SPARE_TOP)/final.v --new $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --jobs $(ECO_JOBS) \
	  --out $(@D)/patch.json --report $(@D)/patch.txt --tcl $(@D)/patch.tcl > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -E '^eco patch: ([0-9]+ spare|[0-9]+ registers changed|[0-9]+ gates and)' $@.part
	@grep -qE '^eco patch: [1-9][0-9]* spare cells of the old netlist' $@.part \
	  || { echo "eco: the 1.3 top holds no spare cells"; exit 1; }
	@grep -qE '^eco patch: 0 registers changed, 0 added, ' $@.part \
	  || { echo "eco: the 1.2 patch on the 1.3 top is not empty"; exit 1; }
	@grep -qE '^eco patch: 0 gates and 0 registers added, 0 gates removed' $@.part \
	  || { echo "eco: the 1.2 patch on the 1.3 top is not empty"; exit 1; }
	@mv $@.part $@

.PHONY: spares spares-mce_bank spares-sculpin_mce spares-rederive
spares-rederive: $(SPARE_REDERIVE)/patch.log
spares-mce_bank: $(SPARE_BANK)/final.def $(SPARE_BANK)/final.gds $(SPARE_BANK)/mce_bank.lef $(SPARE_BANK)/lef_pins.txt
spares-sculpin_mce: $(SPARE_TOP)/final.def $(SPARE_TOP)/final.gds $(SPARE_TOP)/scan_chains.txt
spares: spares-mce_bank spares-sculpin_mce

# Release 1.3 signs off both levels with spares
LAYOUT_ALL += spares
LAYOUT_SIGNOFF_1_2 := $(LAYOUT_SIGNOFF)
LAYOUT_SIGNOFF = spares $(SPARE_BANK)/final.def $(SPARE_BANK)/final.gds $(SPARE_TOP)/final.def $(SPARE_TOP)/final.gds \
  $(SPARE_BANK)/lef_pins.txt $(foreach corner,ss tt ff,$(SPARE_BANK)/mce_bank_$(corner).lib) $(SPARE_BANK)/mce_bank.lef \
  $(ECO_NETLIST) $(ECO_COPY)/design.json flat-timing handoff

# Hand-off, flat timing, netlist simulations and target checks read the 1.3
# levels. The 1.3 top netlist was built from the 1.2 copy.
TOP_RESULTS = $(SPARE_TOP)
TOP_SOURCE = $(ECO_COPY)/src
TOP_CONFIG = signoff/sculpin_mce_eco2.toml
BANK_RESULTS = $(SPARE_BANK)
BANK_CONFIG = signoff/mce_bank_eco2.toml

# Pictures of both levels with the spare clusters marked
SPARE_PICTURE_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_64x28 fakeram_256x64,$(KIT)/lef/$(macro).lef) $(SPARE_BANK)/mce_bank.lef

doc/images/%_spares.png: scripts/eco_picture.py $(SPARE_LAYOUT)/%/final.def
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py --def $(SPARE_LAYOUT)/$*/final.def --lef $(SPARE_PICTURE_LEFS) \
	  --prefix spare_ --image $@

spares: doc/images/mce_bank_spares.png doc/images/sculpin_mce_spares.png

# A partition LEF with one pin's shape moved, which the pin comparison
# must reject
$(SPARE_BANK)/cases/lef_pin_moved.log: tests/cases/lef_pin_moved.sed scripts/lef_pins.py $(SPARE_BANK)/lef_pins.txt
	@echo "layout: LEF pin comparison on the bad input lef_pin_moved, which it must reject"
	@mkdir -p $(@D)
	@sed -f $< $(SPARE_BANK)/mce_bank.lef > $(@D)/mce_bank.lef
	@if python3 scripts/lef_pins.py $(LAYOUT)/mce_bank/mce_bank.lef $(@D)/mce_bank.lef > $@.part 2>&1; then \
	  cat $@.part; echo "layout: the LEF pin comparison passed the bad input lef_pin_moved"; exit 1; fi
	@grep -q '^lef: FAIL ' $@.part || { cat $@.part; echo "layout: the LEF pin comparison stopped without a verdict"; exit 1; }
	@grep '^lef: ' $@.part
	@mv $@.part $@

.PHONY: spare-layout-cases
spare-layout-cases: $(SPARE_BANK)/cases/lef_pin_moved.log
spare-cases: spare-layout-cases
