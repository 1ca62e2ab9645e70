# Functional ECO of release 1.2 on the routed 1.1 top

ECO_RESULTS = $(LAYOUT)/sculpin_mce_eco1
ECO_NETLIST = build/synth/sculpin_mce_eco1/netlist.v
ECO_SCOPE = u_admit. u_regs.
ECO_JOBS = 8
ECO_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
  $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram7_64x28 fakeram_256x64 fakeregfile_128x64,$(KIT)/lib/NLDM/$(macro).lib) \
  $(LAYOUT)/mce_bank/mce_bank_ss.lib

# Start from the 1.1 top's routed database, parasitics and chain map
$(ECO_RESULTS)/0_base.odb: $(LAYOUT)/sculpin_mce/final.odb
	@mkdir -p $(@D)
	cp $< $@
$(ECO_RESULTS)/0_base.spef: $(LAYOUT)/sculpin_mce/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ECO_RESULTS)/0_base_scan_chains.txt: $(LAYOUT)/sculpin_mce/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Gates and registers to add, reconnect and remove, from the patched netlist
$(ECO_RESULTS)/patch.tcl $(ECO_RESULTS)/patch.json $(ECO_RESULTS)/patch.txt &: scripts/eco_patch.py $(LAYOUT)/sculpin_mce/final.v \
  $(ECO_NETLIST) $(ECO_LIBERTY)
	@echo "eco: patch of $(ECO_NETLIST) onto the routed top"
	@mkdir -p $(ECO_RESULTS)
	python3 scripts/eco_patch.py --old $(LAYOUT)/sculpin_mce/final.v --new $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --jobs $(ECO_JOBS) \
	  --out $(ECO_RESULTS)/patch.json --report $(ECO_RESULTS)/patch.txt --tcl $(ECO_RESULTS)/patch.tcl.part \
	  2>&1 | tee $(ECO_RESULTS)/patch.log
	@mv $(ECO_RESULTS)/patch.tcl.part $(ECO_RESULTS)/patch.tcl

# One stage of the ECO top, redone when its inputs' content changes
eco_run = @echo "layout: sculpin_mce_eco1 $(1)"; \
  DESIGN=sculpin_mce RESULTS=$(ECO_RESULTS) SDC=$(2) CORNER=SS ECO_PATCH=$(ECO_RESULTS)/patch.tcl GRADE_SDC=$(GRADE_SDC_900) \
  $(PNR) -exit -threads $(PNR_THREADS) -log $(ECO_RESULTS)/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -20 $(ECO_RESULTS)/$(1).log; exit 1; }

define eco_stage
$(ECO_RESULTS)/$(1).sums: FORCE $(2)
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(addprefix $(ECO_RESULTS)/,$(3)) &: $(ECO_RESULTS)/$(1).sums
	$$(call eco_run,$(1),$(or $(strip $(4)),$(LAYOUT_SDC_sculpin_mce)))
endef

$(eval $(call eco_stage,functional_eco,flow/functional_eco.tcl flow/scan_common.tcl $(TIMED_COMMON) \
  $(ECO_RESULTS)/0_base.odb $(ECO_RESULTS)/0_base.spef $(ECO_RESULTS)/0_base_scan_chains.txt \
  $(ECO_RESULTS)/patch.tcl $(TIMED_EXTRA_sculpin_mce),9_route.odb 9_route.spef scan_chains.txt))
$(eval $(call eco_stage,eco,flow/eco.tcl $(TIMED_COMMON) $(ECO_RESULTS)/9_route.odb $(ECO_RESULTS)/9_route.spef \
  $(TIMED_EXTRA_sculpin_mce),10_eco.odb 10_eco.spef))
$(eval $(call eco_stage,eco_shift,flow/eco_shift.tcl flow/eco.tcl $(TIMED_COMMON) $(ECO_RESULTS)/10_eco.odb \
  $(ECO_RESULTS)/10_eco.spef constraints/sculpin_mce_shift.sdc $(TIMED_EXTRA_sculpin_mce),11_eco.odb 11_eco.spef,\
  constraints/sculpin_mce_shift.sdc))
$(eval $(call eco_stage,final,flow/final.tcl $(TIMED_COMMON) $(ECO_RESULTS)/11_eco.odb $(TIMED_EXTRA_sculpin_mce),\
  final.odb final.def final.v final.spef))

$(eval $(call layout_views,sculpin_mce,$(ECO_RESULTS)))

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_RESULTS)/patch.tcl
eco-layout: $(ECO_RESULTS)/final.def

# The release signs off the ECO top beside the 1.1 top
LAYOUT_ALL += eco-layout
LAYOUT_SIGNOFF += $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds $(ECO_NETLIST) $(ECO_COPY)/design.json

# Hand-off, flat timing, netlist simulations and target checks read the ECO top
TOP_RESULTS = $(ECO_RESULTS)
TOP_SOURCE = $(ECO_COPY)/src
TOP_CONFIG = signoff/sculpin_mce_eco1.toml

# Picture of the ECO top with the patch's cells marked
ECO_PICTURE_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_64x28 fakeram_256x64,$(KIT)/lef/$(macro).lef) $(LAYOUT)/mce_bank/mce_bank.lef

doc/images/sculpin_mce_eco1.png: scripts/eco_picture.py $(ECO_RESULTS)/final.def $(ECO_RESULTS)/patch.json
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py --def $(ECO_RESULTS)/final.def --lef $(ECO_PICTURE_LEFS) \
	  --patch $(ECO_RESULTS)/patch.json --image $@

eco-layout: doc/images/sculpin_mce_eco1.png
