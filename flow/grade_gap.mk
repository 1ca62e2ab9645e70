# Timing gap of the 1.0 GHz grade

# Each level is timed at SS in the at-speed modes on the routed 1.4
# databases as they stand. The rules read the routed folders without naming
# their files as prerequisites, so that no run here can rebuild a level.
# The folders are named outright, since TOP_RESULTS and BANK_RESULTS
# follow the newest grade.
GAP = build/gap
GAP_BANK = $(LAYOUT)/eco2/mce_bank
GAP_TOP = $(LAYOUT)/eco3/sculpin_mce
GAP_LEVELS = partition top flat
GAP_MODES = func capture mbist
GAP_CORNER = SS
GAP_PERIOD_PS = 1111
GAP_TARGET_PS = 1000

# 111 ps of period and a margin of 30 ps (Speed grade at 1.0 GHz, Gap at 1000 ps)
GAP_THRESHOLD_PS = 141

GAP_DESIGN_partition = mce_bank
GAP_DESIGN_top = sculpin_mce
GAP_DESIGN_flat = sculpin_mce
GAP_RESULTS_partition = $(GAP_BANK)
GAP_RESULTS_top = $(GAP_TOP)
GAP_RESULTS_flat = $(GAP_TOP)
GAP_TIMER_partition = $(TIMER)
GAP_TIMER_top = $(TIMER)
GAP_TIMER_flat = $(FLAT_TIMER)
GAP_SCRIPTS = scripts/grade_gap.tcl flow/kit.tcl

# Constraints file of the grade of each period
GAP_GRADE_SDC_1111 = constraints/grade_900.sdc
GAP_GRADE_SDC_1000 = constraints/grade_1000.sdc

# Sign-off's own folders of the two 1.4 levels, whose extraction the level
# runs repeat for the comparison with the sign-off reports
GAP_SIGNOFF_partition = build/signoff/mce_bank_eco2
GAP_SIGNOFF_top = build/signoff/sculpin_mce_eco3

# Stop a session whose log names objects that the design lacks, or whose
# constraints were not read
define gap_log_check
	@grep -q '^$(2): read ' $(1) || { tail -20 $(1); echo "gap: the constraints of $(1) were not read"; exit 1; }
	@if sed -n '/^$(2): reading /,/^$(2): read /p' $(1) | grep -iE 'not found|does nothing|error'; then \
	  echo "gap: the constraints of $(1) name objects that the design lacks"; exit 1; fi
endef

# Resolve the flat design's port budgets on the top with its views
define gap_flat_sdc
$(3)/flat_$(1)_$(2).sdc: flow/handoff_sdc.tcl flow/kit.tcl $(4) $(GAP_GRADE_SDC_$(5))
	@echo "gap: flat references $(1) $(2)"
	@mkdir -p $$(@D)
	@test -s $(GAP_TOP)/final.spef || { echo "gap: $(GAP_TOP) holds no routed top"; exit 1; }
	@DESIGN=sculpin_mce RESULTS=$(GAP_TOP) SDC=$(4) MODE=$(1) CORNER=$(2) OUT=$$@.part GRADE_SDC=$(GAP_GRADE_SDC_$(5)) CORE_PERIOD=$(5) \
	  $(TIMER) flow/handoff_sdc.tcl > $(3)/flat_$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(3)/flat_$(1)_$(2)_sdc.log; exit 1; }
$(call gap_log_check,$(3)/flat_$(1)_$(2)_sdc.log,sdc)
	@mv $$@.part $$@

endef

# One session: level, mode, corner, folder, constraints, core period and
# the parasitics when they are not the level's own
define gap_session
$(4)/$(1)_$(2)_$(3).tsv: $(GAP_SCRIPTS) $(5) $(GAP_GRADE_SDC_$(6))
	@echo "gap: $(1) $(2) $(3) at $(6) ps$(if $(strip $(7)), with $(strip $(7)))"
	@mkdir -p $$(@D)
	@test -s $(GAP_RESULTS_$(1))/final.spef || { echo "gap: $(GAP_RESULTS_$(1)) holds no routed $(GAP_DESIGN_$(1))"; exit 1; }
	@LEVEL=$(1) DESIGN=$(GAP_DESIGN_$(1)) RESULTS=$(GAP_RESULTS_$(1)) SDC=$(5) MODE=$(2) CORNER=$(3) \
	  GRADE_SDC=$(GAP_GRADE_SDC_$(6)) CORE_PERIOD=$(6) THRESHOLD_PS=$(GAP_THRESHOLD_PS) OUT=$$@.part PATHS=$(4)/$(1)_$(2)_$(3).rpt $(if $(strip $(7)),SPEF=$(strip $(7))) \
	  $(GAP_TIMER_$(1)) scripts/grade_gap.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(4)/$(1)_$(2)_$(3).log; exit 1; }
$(call gap_log_check,$(4)/$(1)_$(2)_$(3).log,gap)
	@grep '^gap: .* worst ' $(4)/$(1)_$(2)_$(3).log
	@mv $$@.part $$@

endef

# Endpoints of the 1.4 databases at 1111 ps
GAP_SDC_partition = constraints/mce_bank_$(1).sdc
GAP_SDC_top = constraints/sculpin_mce_$(1).sdc
GAP_SDC_flat = $(GAP)/flat_$(1)_$(GAP_CORNER).sdc
$(foreach mode,$(GAP_MODES),\
  $(eval $(call gap_flat_sdc,$(mode),$(GAP_CORNER),$(GAP),constraints/sculpin_mce_$(mode).sdc,$(GAP_PERIOD_PS)))\
  $(foreach level,$(GAP_LEVELS),\
    $(eval $(call gap_session,$(level),$(mode),$(GAP_CORNER),$(GAP),$(call GAP_SDC_$(level),$(mode)),$(GAP_PERIOD_PS)))))
GAP_TABLES = $(foreach level,$(GAP_LEVELS),$(foreach mode,$(GAP_MODES),$(GAP)/$(level)_$(mode)_$(GAP_CORNER).tsv))

# The two levels again with the parasitics that the sign-off command
# extracted for itself
GAP_SIGNOFF_RUNS = $(GAP)/signoff
$(foreach mode,$(GAP_MODES),$(foreach level,partition top,\
  $(eval $(call gap_session,$(level),$(mode),$(GAP_CORNER),$(GAP_SIGNOFF_RUNS),$(call GAP_SDC_$(level),$(mode)),$(GAP_PERIOD_PS),\
    $(GAP_SIGNOFF_$(level))/parasitics/$(GAP_CORNER).spef))))
GAP_SIGNOFF_TABLES = $(foreach level,partition top,$(foreach mode,$(GAP_MODES),$(GAP_SIGNOFF_RUNS)/$(level)_$(mode)_$(GAP_CORNER).tsv))

gap_cones = python3 scripts/grade_gap.py --target $(GAP_TARGET_PS)
gap_signoff = --signoff $(foreach level,partition top,$(level)=$(GAP_SIGNOFF_$(level))/timing)

$(GAP)/gap.txt: scripts/grade_gap.py $(GAP_TABLES)
	@echo "gap: cones of $(words $(GAP_TABLES)) sessions"
	@$(gap_cones) $(GAP_TABLES) --paths $(gap_signoff) --rst $(GAP)/cones.rst > $@.part \
	  || { cat $@.part; exit 1; }
	@sed -n '/^gap: cones, worst first/,/^$$/p' $@.part
	@tail -1 $@.part
	@mv $@.part $@

$(GAP)/signoff.txt: scripts/grade_gap.py $(GAP_SIGNOFF_TABLES)
	@echo "gap: level runs with the sign-off parasitics against the sign-off reports"
	@$(gap_cones) $(GAP_SIGNOFF_TABLES) $(gap_signoff) > $@.part || { cat $@.part; exit 1; }
	@sed -n '/^gap: worst setup against/,/^$$/p' $@.part
	@mv $@.part $@

# Worst setup and hold of every session
$(GAP)/worst.txt: $(GAP_TABLES) $(GAP_SIGNOFF_TABLES)
	@for table in $^; do grep -H '^gap: .* worst ' $${table%.tsv}.log; done > $@.part
	@mv $@.part $@

.PHONY: grade-gap
grade-gap: $(GAP)/gap.txt $(GAP)/signoff.txt $(GAP)/worst.txt

# The same databases timed with the committed constraints at the grade's
# period, which shortens clk and its reset and crossing bounds and leaves
# the partition its 276 ps at each port. Hold is timed at both corners.
GAP_PREVIEW = $(GAP)/preview
GAP_PREVIEW_CORNERS = SS FF
GAP_PREVIEW_MODE = func
GAP_PREVIEW_SDC_partition = constraints/mce_bank_$(1).sdc
GAP_PREVIEW_SDC_top = constraints/sculpin_mce_$(1).sdc
GAP_PREVIEW_SDC_flat = $(GAP_PREVIEW)/$(3)/flat_$(1)_$(2).sdc

# The grade at both corners, and 1.4 at FF, where SS is the main run
$(foreach corner,$(GAP_PREVIEW_CORNERS),\
  $(eval $(call gap_flat_sdc,$(GAP_PREVIEW_MODE),$(corner),$(GAP_PREVIEW)/$(GAP_TARGET_PS),$(call GAP_PREVIEW_SDC_top,$(GAP_PREVIEW_MODE)),$(GAP_TARGET_PS)))\
  $(foreach level,$(GAP_LEVELS),\
    $(eval $(call gap_session,$(level),$(GAP_PREVIEW_MODE),$(corner),$(GAP_PREVIEW)/$(GAP_TARGET_PS),$(call GAP_PREVIEW_SDC_$(level),$(GAP_PREVIEW_MODE),$(corner),$(GAP_TARGET_PS)),$(GAP_TARGET_PS)))))
$(eval $(call gap_flat_sdc,$(GAP_PREVIEW_MODE),FF,$(GAP_PREVIEW)/$(GAP_PERIOD_PS),$(call GAP_PREVIEW_SDC_top,$(GAP_PREVIEW_MODE)),$(GAP_PERIOD_PS)))
$(foreach level,$(GAP_LEVELS),\
  $(eval $(call gap_session,$(level),$(GAP_PREVIEW_MODE),FF,$(GAP_PREVIEW)/$(GAP_PERIOD_PS),$(call GAP_PREVIEW_SDC_$(level),$(GAP_PREVIEW_MODE),FF,$(GAP_PERIOD_PS)),$(GAP_PERIOD_PS))))

GAP_PREVIEW_TABLES = $(foreach level,$(GAP_LEVELS),$(GAP_PREVIEW)/$(GAP_TARGET_PS)/$(level)_$(GAP_PREVIEW_MODE)_$(GAP_CORNER).tsv)
GAP_PREVIEW_LOGS = $(foreach level,$(GAP_LEVELS),$(foreach corner,$(GAP_PREVIEW_CORNERS),$(GAP_PREVIEW)/$(GAP_TARGET_PS)/$(level)_$(GAP_PREVIEW_MODE)_$(corner).log) \
  $(GAP_PREVIEW)/$(GAP_PERIOD_PS)/$(level)_$(GAP_PREVIEW_MODE)_FF.log $(GAP)/$(level)_$(GAP_PREVIEW_MODE)_$(GAP_CORNER).log)

$(GAP_PREVIEW)/preview.txt: scripts/grade_gap.py $(GAP_TABLES) $(GAP_PREVIEW_LOGS:.log=.tsv)
	@echo "gap: slack at $(GAP_TARGET_PS) ps as predicted and as timed"
	@$(gap_cones) $(filter $(GAP)/%_$(GAP_PREVIEW_MODE)_$(GAP_CORNER).tsv,$(GAP_TABLES)) \
	  --measured $(GAP_PREVIEW_TABLES) --threshold $(GAP_THRESHOLD_PS) > $@.part || { cat $@.part; exit 1; }
	@for log in $(GAP_PREVIEW_LOGS); do grep -H '^gap: .* worst ' $$log; done >> $@.part
	@sed -n '/^gap: predicted against timed/,$$p' $@.part
	@mv $@.part $@

.PHONY: grade-gap-preview
grade-gap-preview: $(GAP_PREVIEW)/preview.txt

# Bad endpoint tables that the cone script must reject, each a copy of the
# partition's func table: a line with two fields run together, a table
# with its header alone, and no table at all
GAP_CASES = $(GAP)/cases
GAP_CASE_TABLE = $(GAP)/partition_func_$(GAP_CORNER).tsv

define gap_case
$(GAP_CASES)/$(1).log: $(wildcard tests/cases/$(1).sed) scripts/grade_gap.py $(GAP_CASE_TABLE)
	@echo "gap: cone script on the bad input $(1), which it must reject"
	@rm -rf $(GAP_CASES)/$(1) && mkdir -p $(GAP_CASES)/$(1)
	@$(if $(2),sed -f tests/cases/$(1).sed $(GAP_CASE_TABLE) > $(GAP_CASES)/$(1)/table.tsv,true)
	@if $(gap_cones) $(GAP_CASES)/$(1)/table.tsv > $$@.part 2>&1; then \
	  cat $$@.part; echo "gap: the cone script passed the bad input $(1)"; exit 1; fi
	@grep -q '^gap: FAIL .*$(3)' $$@.part || { cat $$@.part; echo "gap: the cone script stopped on $(1) for another reason"; exit 1; }
	@grep '^gap: FAIL ' $$@.part
	@mv $$@.part $$@

endef
$(eval $(call gap_case,grade_gap_unparsed,sed,unparsed))
$(eval $(call gap_case,grade_gap_header_only,sed,no endpoint))
$(eval $(call gap_case,grade_gap_missing,,no such table))

.PHONY: grade-gap-cases
grade-gap-cases: $(foreach case,grade_gap_unparsed grade_gap_header_only grade_gap_missing,$(GAP_CASES)/$(case).log)
