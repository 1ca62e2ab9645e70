# Flat timing

# Each level is timed flat, one mode and corner a session. The port budgets
# count from the register that the sign-off command picks: the one nearest
# the clock's mean arrival on the level with its partition views, at the
# corner of the session. A flat top would count the partitions' registers
# into that mean, so a first session resolves the references on the level
# with its views and writes them into the constraints that the flat session
# reads.
FLAT_CORNERS = SS FF
FLAT_WORK_mce_bank = $(BANK_RESULTS)/flat
FLAT_WORK_sculpin_mce = $(TOP_RESULTS)/flat
FLAT_NETLISTS_mce_bank = $(BANK_RESULTS)/final.v $(BANK_RESULTS)/final.spef
FLAT_NETLISTS_sculpin_mce = $(FLAT_NETLISTS_mce_bank) $(TOP_RESULTS)/final.v $(TOP_RESULTS)/final.spef

# OpenROAD links a netlist flat, so read_spef -path finds no partition, and
# its hierarchical link leaves the top's nets at the partition pins without
# parasitics. OpenSTA's own shell keeps the hierarchy.
FLAT_TIMER = $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Show the lines between two markers of a log that name missing objects
sdc_problems = sed -n '/^$(2)/,/^$(3)/p' $(1) | grep -iE 'not found|does nothing|error'

define flat_session
$(FLAT_WORK_$(1))/$(2)_$(3).sdc: flow/handoff_sdc.tcl flow/kit.tcl constraints/$(1)_$(2).sdc $(SDC_TIMED_$(1))
	@echo "layout: $(1) flat timing references $(2) $(3)"
	@mkdir -p $$(@D)
	@DESIGN=$(1) RESULTS=$(ROUTED_$(1)) SDC=constraints/$(1)_$(2).sdc MODE=$(2) CORNER=$(3) OUT=$$@.part \
	  $(TIMER) flow/handoff_sdc.tcl > $(FLAT_WORK_$(1))/$(2)_$(3)_sdc.log 2>&1 \
	  || { tail -20 $(FLAT_WORK_$(1))/$(2)_$(3)_sdc.log; exit 1; }
	@grep -q '^sdc: read ' $(FLAT_WORK_$(1))/$(2)_$(3)_sdc.log \
	  || { echo "layout: constraints/$(1)_$(2).sdc was not read"; exit 1; }
	@if $(call sdc_problems,$(FLAT_WORK_$(1))/$(2)_$(3)_sdc.log,sdc: reading ,sdc: read ); then \
	  echo "layout: constraints/$(1)_$(2).sdc names objects that the design lacks"; exit 1; fi
	@mv $$@.part $$@

$(FLAT_WORK_$(1))/$(2)_$(3).tsv: flow/flat_timing.tcl flow/port_table.tcl flow/kit.tcl $(FLAT_NETLISTS_$(1)) \
  $(FLAT_WORK_$(1))/$(2)_$(3).sdc
	@echo "layout: $(1) flat timing $(2) $(3)"
	@DESIGN=$(1) RESULTS=$(ROUTED_$(1)) SDC=$(FLAT_WORK_$(1))/$(2)_$(3).sdc MODE=$(2) CORNER=$(3) PORTS=$$@.part \
	  $(FLAT_TIMER) flow/flat_timing.tcl > $(ROUTED_$(1))/flat_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(ROUTED_$(1))/flat_$(2)_$(3).log; exit 1; }
	@grep -q '^flat: read ' $(ROUTED_$(1))/flat_$(2)_$(3).log \
	  || { echo "layout: $(FLAT_WORK_$(1))/$(2)_$(3).sdc was not read"; exit 1; }
	@if $(call sdc_problems,$(ROUTED_$(1))/flat_$(2)_$(3).log,flat: reading ,flat: read ); then \
	  echo "layout: $(FLAT_WORK_$(1))/$(2)_$(3).sdc names objects that the design lacks"; exit 1; fi
	@mv $$@.part $$@

endef

FLAT_TABLES_mce_bank = $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK_mce_bank)/$(mode)_$(corner).tsv))
FLAT_TABLES_sculpin_mce = $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK_sculpin_mce)/$(mode)_$(corner).tsv))
$(foreach level,mce_bank sculpin_mce,$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(level),$(mode),$(corner))))))

# Gather the worst slacks of each level, mode by mode
$(ROUTED_mce_bank)/flat_timing.txt: $(FLAT_TABLES_mce_bank)
$(ROUTED_sculpin_mce)/flat_timing.txt: $(FLAT_TABLES_sculpin_mce)
$(foreach level,mce_bank sculpin_mce,$(ROUTED_$(level))/flat_timing.txt):
	@for mode in $(LAYOUT_MODES); do for corner in $(FLAT_CORNERS); do \
	  grep -E '^flat: ([a-z_]+ .* partitions|.* worst .* ps$$)' $(@D)/flat_$${mode}_$${corner}.log; \
	done; done > $@.part
	@mv $@.part $@
	@cat $@

# Fail on any worst setup or hold slack below 0 ps, in any mode and corner,
# and on a mode or corner whose worst slack is missing or is no number
flat_verdict = python3 scripts/flat_verdict.py --level $(1) --modes $(LAYOUT_MODES) --corners $(FLAT_CORNERS) \
  --out $(2) $(3)

$(foreach level,mce_bank sculpin_mce,$(ROUTED_$(level))/flat_verdict.txt): %/flat_verdict.txt: \
  scripts/flat_verdict.py %/flat_timing.txt
	@$(call flat_verdict,$(notdir $*),$@.part,$*/flat_timing.txt) > $*/flat_verdict.log 2>&1 \
	  || { cat $*/flat_verdict.log; exit 1; }
	@tail -1 $*/flat_verdict.log
	@mv $@.part $@

# Top port slacks against sign-off's terms. The reference is the top timed
# with its partition views at one corner from the committed constraints,
# as the sign-off command times it. The tolerance covers the partitions'
# netlists and SPEF against their views, the one difference left between
# the two sessions.
FLAT_TOLERANCE_PS = 3.0
FLAT_REFERENCE = $(HANDOFF_WORK)/sdc/sculpin_mce_MODE_CORNER_committed.tsv
flat_check = python3 scripts/flat_vs_signoff.py --config $(TOP_CONFIG) --modes $(LAYOUT_MODES) \
  --corners $(FLAT_CORNERS) --tolerance $(FLAT_TOLERANCE_PS) --flat $(1)/MODE_CORNER.tsv --reference $(2)

$(TOP_RESULTS)/flat_vs_signoff.txt: scripts/flat_vs_signoff.py scripts/handoff_sdc_check.py \
  $(wildcard signoff/sculpin_mce*.toml) $(FLAT_TABLES_sculpin_mce) \
  $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(FLAT_CORNERS),$(HANDOFF_WORK)/sdc/sculpin_mce_$(mode)_$(corner)_committed.tsv))
	@echo "layout: sculpin_mce flat port slacks against sign-off's terms"
	@$(call flat_check,$(FLAT_WORK_sculpin_mce),$(FLAT_REFERENCE)) --out $@.part \
	  > $(FLAT_WORK_sculpin_mce)/check.log 2>&1 || { cat $(FLAT_WORK_sculpin_mce)/check.log; exit 1; }
	@tail -1 $(FLAT_WORK_sculpin_mce)/check.log
	@mv $@.part $@

# Bad flat port tables that the comparison must reject: one port's setup
# slack cut to 1 ps, and a slack that is no number, both in func at SS
FLAT_CASES = $(TOP_RESULTS)/flat/cases

define flat_case
$(FLAT_CASES)/$(1).log: tests/cases/$(1).sed $(TOP_RESULTS)/flat_vs_signoff.txt
	@echo "layout: flat comparison on the bad input $(1), which it must reject"
	@rm -rf $(FLAT_CASES)/$(1) && mkdir -p $(FLAT_CASES)/$(1)
	@cp $(FLAT_TABLES_sculpin_mce) $(FLAT_CASES)/$(1)
	@sed -i -f tests/cases/$(1).sed $(FLAT_CASES)/$(1)/func_SS.tsv
	@if $(call flat_check,$(FLAT_CASES)/$(1),$(FLAT_REFERENCE)) --out $(FLAT_CASES)/$(1)/table.txt \
	    > $$@.part 2>&1; then cat $$@.part; echo "layout: the flat comparison passed the bad input $(1)"; exit 1; fi
	@grep -q '^flat: FAIL ' $$@.part || { cat $$@.part; echo "layout: the flat comparison stopped on $(1) without a verdict"; exit 1; }
	@grep '^flat: ' $$@.part | tail -3
	@mv $$@.part $$@

endef
$(foreach case,flat_budget flat_unparsed,$(eval $(call flat_case,$(case))))

# Bad worst-slack tables that the verdict must reject: a setup slack of
# -80 ps in func at SS, and a hold line of mbist at FF left out
define flat_verdict_case
$(FLAT_CASES)/$(1).log: tests/cases/$(1).sed $(TOP_RESULTS)/flat_verdict.txt
	@echo "layout: flat verdict on the bad input $(1), which it must reject"
	@rm -rf $(FLAT_CASES)/$(1) && mkdir -p $(FLAT_CASES)/$(1)
	@sed -f tests/cases/$(1).sed $(TOP_RESULTS)/flat_timing.txt > $(FLAT_CASES)/$(1)/flat_timing.txt
	@if cmp -s $(TOP_RESULTS)/flat_timing.txt $(FLAT_CASES)/$(1)/flat_timing.txt; then \
	  echo "layout: tests/cases/$(1).sed changed nothing"; exit 1; fi
	@if $$(call flat_verdict,sculpin_mce,$(FLAT_CASES)/$(1)/flat_verdict.txt,$(FLAT_CASES)/$(1)/flat_timing.txt) \
	    > $$@.part 2>&1; then cat $$@.part; echo "layout: the flat verdict passed the bad input $(1)"; exit 1; fi
	@grep -q '^flat: FAIL ' $$@.part || { cat $$@.part; echo "layout: the flat verdict stopped on $(1) without a verdict"; exit 1; }
	@cat $$@.part
	@mv $$@.part $$@

endef
$(foreach case,flat_negative flat_missing,$(eval $(call flat_verdict_case,$(case))))

.PHONY: flat-cases
flat-cases: $(FLAT_CASES)/flat_budget.log $(FLAT_CASES)/flat_unparsed.log $(FLAT_CASES)/flat_negative.log \
  $(FLAT_CASES)/flat_missing.log
