# Tool commands and options

GATESYN = gatesyn
LAYPNR = laypnr
POPPY = poppy
EQCHECK = eqcheck

# Tool-neutral names for the rest of the build
SYNTH = $(GATESYN)
PNR = $(LAYPNR)
SIM = $(POPPY)
EQUIV = $(EQCHECK)

# Gate-level simulation of a netlist with the kit's cells, delays off
SIM_GATE = $(POPPY) sim -nospecify
SIM_TOP = --top

SYNTH_THREADS = 4
EQUIV_THREADS = 4
EQUIV_WALL_S = 1800

ASAP7 = $(FLOW_HOME)/platforms/asap7
comma := ,
space := $(subst x, ,x)

# Check that every tool is installed
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad signoff; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool at $$(command -v $$tool)"; \
	done

# Synthesis of the partition
build/synth/mce_bank/netlist.v: tools/synth.tcl constraints/mce_bank_func.sdc $(BANK_RTL)
	@echo "synth: mce_bank"
	@rm -rf $(@D) && mkdir -p $(@D)
	GRADE_SDC=$(GRADE_SDC_900) $(GATESYN) tools/synth.tcl mce_bank $(@D) constraints/mce_bank_func.sdc \
	  "fakeregfile_128x64" "" "" $(SYNTH_THREADS) $(BANK_RTL) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# Synthesis of the top, with the partition as a black box
# BANK_SYNTH_VIEW names the partition's slow timing view where the layout has written one.
# Without it the partition's pins get guessed times and only the top's own paths are real.
build/synth/sculpin_mce/netlist.v: tools/synth.tcl constraints/sculpin_mce_func.sdc $(TOP_RTL) $(BANK_RTL) $(BANK_SYNTH_VIEW)
	@echo "synth: sculpin_mce"
	@rm -rf $(@D) && mkdir -p $(@D)
	GRADE_SDC=$(GRADE_SDC_900) $(GATESYN) tools/synth.tcl sculpin_mce $(@D) constraints/sculpin_mce_func.sdc \
	  "fakeram7_64x28 fakeram_256x64" "mce_bank" "$(BANK_SYNTH_VIEW)" $(SYNTH_THREADS) $(TOP_RTL) $(BANK_RTL) \
	  2>&1 | tee $(@D)/synth.log
	@test -s $@

# Equivalence of the partition's netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with every input copied one folder below. scan_out comes off both sides
# and scan_en is held at 0, since the flow stitches chains that the RTL only ties off.
# Where the reference holds an x (a read past the end of an array), any value may stand there.
EQUIV_NETLIST_mce_bank ?= build/synth/mce_bank/netlist.v
EQUIV_RTL_mce_bank = $(BANK_RTL)
EQUIV_MACROS_mce_bank = fakeregfile_128x64
EQUIV_CLOCKS_mce_bank = 'clk'
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
equiv_libs = $(EQUIV_CELL_LIBS) $(foreach macro,$(EQUIV_MACROS_$(1)),$(ASAP7)/lib/NLDM/$(macro).lib)

build/equiv/%/passed: $$(EQUIV_NETLIST_$$*) $$(EQUIV_RTL_$$*) build/synth/%/netlist.v tools/equiv.yaml tools/drop_ports.tcl
	@echo "equiv: $* from $(EQUIV_NETLIST_$*)"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top $* $(foreach lib,$(call equiv_libs,$*),--lib $(lib)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(@D)/in/reference.findings -o $(@D)/in/reference.v $(EQUIV_RTL_$*) > $(@D)/reference.log 2>&1
	tclsh tools/drop_ports.tcl $* $(EQUIV_NETLIST_$*) $(@D)/in/netlist.v $(EQUIV_SCAN_OUTPUTS)
	cp -r build/synth/$*/stages $(@D)/in/stages
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/reference.findings && echo dont_care || echo free); \
	sed -e "s|@TOP@|$*|g" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(call equiv_libs,$*),'$(lib)'))|" \
	  -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$*)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  tools/equiv.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
	@touch $@

# Synthesis of the 1.0 GHz grade at its own period, with SLVT cells available
build/synth/mce_bank_grade/netlist.v: tools/synth.tcl constraints/mce_bank_func.sdc $(GRADE_SDC_1000) $(GRADE_COPY)/src/applied
	@echo "synth: mce_bank, 1.0 GHz grade"
	@rm -rf $(@D) && mkdir -p $(@D)
	GRADE_SDC=$(GRADE_SDC_1000) SYNTH_SLVT=1 $(GATESYN) tools/synth.tcl mce_bank $(@D) constraints/mce_bank_func.sdc \
	  "fakeregfile_128x64" "" "" $(SYNTH_THREADS) $(addprefix $(GRADE_COPY)/src/,$(BANK_RTL)) 2>&1 | tee $(@D)/synth.log
	@test -s $@

build/synth/sculpin_mce_grade/netlist.v: tools/synth.tcl constraints/sculpin_mce_func.sdc $(GRADE_SDC_1000) $(GRADE_COPY)/src/applied
	@echo "synth: sculpin_mce, 1.0 GHz grade"
	@rm -rf $(@D) && mkdir -p $(@D)
	GRADE_SDC=$(GRADE_SDC_1000) SYNTH_SLVT=1 $(GATESYN) tools/synth.tcl sculpin_mce $(@D) constraints/sculpin_mce_func.sdc \
	  "fakeram7_64x28 fakeram_256x64" "mce_bank" "" $(SYNTH_THREADS) \
	  $(addprefix $(GRADE_COPY)/src/,$(TOP_RTL) $(BANK_RTL)) 2>&1 | tee $(@D)/synth.log
	@test -s $@
