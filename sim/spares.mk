# Spare cell checks

SPARE_DB_mce_bank ?= build/layout/eco2/mce_bank/final.odb
SPARE_DB_sculpin_mce ?= build/layout/eco2/sculpin_mce/final.odb
SPARE_CLUSTERS_mce_bank ?= 16
SPARE_CLUSTERS_sculpin_mce ?= 51
SPARE_CHECK_SOURCES = scripts/spare_reach.tcl scripts/check_common.tcl flow/scan_common.tcl

# Reach of the partition's spares, then the top's
$(CHECK_BUILD)/mce_bank/spare_reach.txt: $(SPARE_CHECK_SOURCES) $(SPARE_DB_mce_bank)
	@echo "check: spare_reach on $(SPARE_DB_mce_bank)"
	@mkdir -p $(@D)
	LEVEL=mce_bank CHECK_DB=$(SPARE_DB_mce_bank) SUMMARY=$@.part SPARE_CLUSTERS=$(SPARE_CLUSTERS_mce_bank) \
	  $(PNR) -exit scripts/spare_reach.tcl 2>&1 | tee $(CHECK_BUILD)/mce_bank/spare_reach.log
	@mv $@.part $@

# The top's summary lists its used spares and the cells beyond the reach
# of a free spare, and is kept only when the check passes
$(CHECK_BUILD)/spare_reach.log $(CHECK_BUILD)/sculpin_mce/spare_reach.txt &: $(CHECK_BUILD)/mce_bank/spare_reach.txt \
  $(SPARE_CHECK_SOURCES) $(SPARE_DB_sculpin_mce)
	@echo "check: spare_reach on $(SPARE_DB_sculpin_mce)"
	LEVEL=sculpin_mce CHECK_DB=$(SPARE_DB_sculpin_mce) SUMMARY=$(CHECK_BUILD)/sculpin_mce/spare_reach.txt.part \
	  SPARE_CLUSTERS=$(SPARE_CLUSTERS_sculpin_mce) $(PNR) -exit scripts/spare_reach.tcl 2>&1 | tee $(CHECK_BUILD)/spare_reach.log.part
	@cat $(CHECK_BUILD)/mce_bank/spare_reach.log $(CHECK_BUILD)/spare_reach.log.part | grep '^FIGURE' > $(CHECK_BUILD)/spare_reach.figures
	@mv $(CHECK_BUILD)/sculpin_mce/spare_reach.txt.part $(CHECK_BUILD)/sculpin_mce/spare_reach.txt
	@mv $(CHECK_BUILD)/spare_reach.log.part $(CHECK_BUILD)/spare_reach.log

# Partition with one spare cluster deleted. It is made from the spare
# database, not from the one that the other cases copy.
$(CHECK_BUILD)/cases/spare_cluster_removed.odb: tests/cases/spare_cluster_removed.tcl $(SPARE_DB_mce_bank)
	@echo "check: bad input spare_cluster_removed"
	@mkdir -p $(@D)
	@CASE_INPUT=$(SPARE_DB_mce_bank) CASE_OUTPUT=$@ $(PNR) -exit $< > $(@D)/spare_cluster_removed.log 2>&1 \
	  || { cat $(@D)/spare_cluster_removed.log; exit 1; }
	@grep '^case:' $(@D)/spare_cluster_removed.log

# The reach check must reject it for a reach breach, not only for the counts
$(CHECK_BUILD)/cases/spare_reach.log: $(CHECK_BUILD)/cases/spare_cluster_removed.odb $(SPARE_CHECK_SOURCES)
	@echo "check: spare_reach on the bad input spare_cluster_removed, which it must reject"
	@mkdir -p $(@D)/spare_reach
	@if LEVEL=mce_bank CHECK_DB=$< SUMMARY=$(@D)/spare_reach/mce_bank.txt SPARE_CLUSTERS=$(SPARE_CLUSTERS_mce_bank) \
	    $(PNR) -exit scripts/spare_reach.tcl > $@.part 2>&1; then \
	  cat $@.part; echo "check: spare_reach passed the bad input spare_cluster_removed"; exit 1; \
	fi
	@grep -qE '^check (flop )?reach [^ ]+ +FAIL ' $@.part \
	  || { cat $@.part; echo "check: spare_reach stopped on spare_cluster_removed without a reach breach"; exit 1; }
	@grep -E '^(FIGURE|check )' $@.part
	@mv $@.part $@

# Partition with a used spare whose B input is cut off the tie and left
# floating, also made from the spare database
$(CHECK_BUILD)/cases/spare_input_floating.odb: tests/cases/spare_input_floating.tcl $(SPARE_DB_mce_bank)
	@echo "check: bad input spare_input_floating"
	@mkdir -p $(@D)
	@CASE_INPUT=$(SPARE_DB_mce_bank) CASE_OUTPUT=$@ $(PNR) -exit $< > $(@D)/spare_input_floating.log 2>&1 \
	  || { cat $(@D)/spare_input_floating.log; exit 1; }
	@grep '^case:' $(@D)/spare_input_floating.log

# The reach check must reject it for that pin alone, having taken the
# spare as used
$(CHECK_BUILD)/cases/spare_used.log: $(CHECK_BUILD)/cases/spare_input_floating.odb $(SPARE_CHECK_SOURCES)
	@echo "check: spare_reach on the bad input spare_input_floating, which it must reject"
	@mkdir -p $(@D)/spare_reach
	@if LEVEL=mce_bank CHECK_DB=$< SUMMARY=$(@D)/spare_reach/spare_input_floating.txt \
	    SPARE_CLUSTERS=$(SPARE_CLUSTERS_mce_bank) $(PNR) -exit scripts/spare_reach.tcl > $@.part 2>&1; then \
	  cat $@.part; echo "check: spare_reach passed the bad input spare_input_floating"; exit 1; \
	fi
	@grep -qE '^check used spares +FAIL +1 used, 1 pin faults \(spare_c05_xor2_1/B on no net\)' $@.part \
	  && grep -q '^FIGURE spare_xor2_used_mce_bank 1$$' $@.part \
	  && [ "$$(grep -cE '^check .* FAIL ' $@.part)" = 1 ] \
	  || { cat $@.part; echo "check: spare_reach stopped on spare_input_floating for another reason"; exit 1; }
	@grep -E '^(FIGURE spare_(used|xor2_used)|check )' $@.part
	@mv $@.part $@

.PHONY: spare-checks spare-cases

spare-checks: $(CHECK_BUILD)/spare_reach.log
spare-cases: $(CHECK_BUILD)/cases/spare_reach.log $(CHECK_BUILD)/cases/spare_used.log

checks: spare-checks
