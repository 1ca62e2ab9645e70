# Sculpin-MCE build

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow

# Sources, as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ALL_RTL := $(call design_files,design.json)
BANK_RTL := $(call design_files,designs/mce_bank.json)
TOP_RTL := $(filter-out $(BANK_RTL),$(ALL_RTL))

LEVELS = mce_bank sculpin_mce

include grade/grade.mk
include grade/repairs.mk
include grade/enqueue.mk
include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
include sim/sim.mk

# Inputs of the early sign-off run: a placed layout where the flow gives one
EARLY_INPUT_mce_bank ?= build/synth/mce_bank/netlist.v
EARLY_INPUT_sculpin_mce ?= build/synth/sculpin_mce/netlist.v

.PHONY: all synth equiv early early-grade signoff ci clean model cases

all: synth equiv $(LAYOUT_ALL)

synth: $(foreach level,$(LEVELS),build/synth/$(level)/netlist.v)

equiv: build/equiv/mce_bank/passed

# Early sign-off on each level
early: $(foreach level,$(LEVELS),build/signoff-$(level).early.log)

build/signoff-%.early.log: $$(EARLY_INPUT_$$*) signoff/%.toml $$(wildcard constraints/$$*_*.sdc)
	@echo "early sign-off: $* on $(EARLY_INPUT_$*)"
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff-$*.early 2>&1 | tee $@.part
	@mv $@.part $@

# Early sign-off of the 1.0 GHz grade: the placed partition and the top's netlist
EARLY_INPUT_mce_bank_1ghz = $(GRADE_BANK)/6_place.def
EARLY_INPUT_sculpin_mce_1ghz = $(GRADE_NETLIST_sculpin_mce)
early-grade: build/signoff-mce_bank_1ghz.early.log build/signoff-sculpin_mce_1ghz.early.log

# Full sign-off of release 2.0, partition first. SIGNOFF_FLAGS=--release
# gives the release run.
SIGNOFF_FLAGS ?=
signoff: $(GRADE_SIGNOFF)
	python3 scripts/power_sources.py check $(GRADE_TOP)/power_sources.toml signoff/sculpin_mce.common.toml
	$(MAKE) sim-netlist sim-skid checks flat-timing cases
	signoff run signoff/mce_bank_1ghz.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-mce_bank_1ghz.log
	signoff run signoff/sculpin_mce_1ghz.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-sculpin_mce_1ghz.log

# Bad inputs that the project's own checks must reject
CASES = checks-cases handoff-cases sim-skid-case sim-reset-case floorplan-cases flat-cases spare-cases \
  grade-cycle-cases repair-cases enqueue-case
cases: $(CASES)

# Reference-count models, outside CI
model:
	$(MAKE) -C model

# Checks of every landing
ci: tools-present
	@echo "ci: design, bench, coverage and mutants"
	signoff run signoff/sculpin_mce.toml --only lock,design,bench,coverage,mutants --out build/signoff-sculpin_mce.ci
	@echo "ci: design and bench of the release 2.0 copy"
	$(MAKE) grade-copy
	signoff run signoff/sculpin_mce_1ghz.toml --only lock,design,bench --out build/signoff-sculpin_mce_1ghz.ci
	@echo "ci: synthesis"
	$(MAKE) synth
	@echo "ci: partition through global placement"
	@test -n "$(CI_LAYOUT)" || { echo "ci: flow/layout.mk names no placement target (CI_LAYOUT)"; exit 1; }
	$(MAKE) $(CI_LAYOUT)
	@echo "ci: equivalence of the placed partition"
	$(MAKE) equiv
	@echo "ci: early sign-off"
	$(MAKE) early
	@echo "ci: floorplan and scan targets"
	@test -n "$(CI_CHECKS)" || { echo "ci: flow/layout.mk names no floorplan check (CI_CHECKS)"; exit 1; }
	$(MAKE) $(CI_CHECKS)
	@echo "ci: release 2.0 partition through placement, its floorplan check and early sign-off of both levels"
	$(MAKE) $(GRADE_BANK)/6_place.odb $(GRADE_BANK)/check.log
	$(MAKE) early-grade

clean:
	rm -rf build/synth build/equiv build/signoff-*

# Stop where a file read after flow/handoff.mk sets TOP_RESULTS, since the
# hand-off and the netlist runs have read the earlier folder by then
ifneq ($(HANDOFF_RESULTS),$(TOP_RESULTS))
$(error TOP_RESULTS is set to $(TOP_RESULTS) after flow/handoff.mk has read $(HANDOFF_RESULTS))
endif
ifneq ($(HANDOFF_BANK),$(BANK_RESULTS))
$(error BANK_RESULTS is set to $(BANK_RESULTS) after flow/handoff.mk has read $(HANDOFF_BANK))
endif
