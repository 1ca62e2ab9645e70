# Release 1.4 against release 2.0

# The table reads the sign-off reports, the check figures and the flat
# timing of both releases. None of them is a prerequisite, so that no run
# here can start a layout stage or a sign-off, and the table is written anew
# on every call. Set the variables on the command line to compare other runs.
COMPARE = build/grade/compare
COMPARE_OLD = 1.4
COMPARE_OLD_BANK = build/signoff/mce_bank_eco2/report.json
COMPARE_OLD_TOP = build/signoff/sculpin_mce_eco3/report.json
COMPARE_OLD_CHECKS = build/checks
COMPARE_OLD_FLAT_BANK = $(LAYOUT)/eco2/mce_bank/flat_timing.txt
COMPARE_OLD_FLAT_TOP = $(LAYOUT)/eco3/sculpin_mce/flat_timing.txt
COMPARE_NEW = 2.0
COMPARE_NEW_BANK = build/signoff/mce_bank_1ghz/report.json
COMPARE_NEW_TOP = build/signoff/sculpin_mce_1ghz/report.json
COMPARE_NEW_CHECKS = build/grade/checks
COMPARE_NEW_FLAT_BANK = $(LAYOUT)/grade/mce_bank/flat_timing.txt
COMPARE_NEW_FLAT_TOP = $(LAYOUT)/grade/sculpin_mce/flat_timing.txt

# A build may lack the flat timing of the 1.4 partition, whose rows then read
# "not found" with a note. Every other input must exist.
COMPARE_OPTIONAL = old-flat-bank

COMPARE_SCRIPT = python3 scripts/grade_compare.py
compare_side = --$(1)-label $(2) --$(1)-bank $(3) --$(1)-top $(4) --$(1)-checks $(5) \
  --$(1)-flat-bank $(6) --$(1)-flat-top $(7)
COMPARE_OLD_INPUTS = $(call compare_side,old,$(COMPARE_OLD),$(COMPARE_OLD_BANK),$(COMPARE_OLD_TOP),\
  $(COMPARE_OLD_CHECKS),$(COMPARE_OLD_FLAT_BANK),$(COMPARE_OLD_FLAT_TOP))
COMPARE_NEW_INPUTS = $(call compare_side,new,$(COMPARE_NEW),$(COMPARE_NEW_BANK),$(COMPARE_NEW_TOP),\
  $(COMPARE_NEW_CHECKS),$(COMPARE_NEW_FLAT_BANK),$(COMPARE_NEW_FLAT_TOP))

.PHONY: grade-compare grade-compare-case

grade-compare:
	@echo "compare: release $(COMPARE_OLD) against $(COMPARE_NEW)"
	@mkdir -p $(COMPARE) && rm -f $(COMPARE)/compare.rst $(COMPARE)/compare.csv
	@$(COMPARE_SCRIPT) $(COMPARE_OLD_INPUTS) $(COMPARE_NEW_INPUTS) $(if $(strip $(COMPARE_OPTIONAL)),--optional $(COMPARE_OPTIONAL)) \
	  --rst $(COMPARE)/compare.rst --csv $(COMPARE)/compare.csv 2>&1 | tee $(COMPARE)/compare.log

# The old top's report with its leakage figure removed, which the table must
# refuse. The case sets the old release against a copy of itself, so that
# the removed figure is its only fault, and the copy must pass untouched
# first.
COMPARE_CASE = grade_compare_no_leakage
COMPARE_CASE_FIGURE = leakage_power_mw
COMPARE_CASE_WORK = $(COMPARE)/cases/$(COMPARE_CASE)
compare_case = $(COMPARE_SCRIPT) $(COMPARE_OLD_INPUTS) \
  $(call compare_side,new,$(COMPARE_OLD)-copy,$(COMPARE_OLD_BANK),$(1),$(COMPARE_OLD_CHECKS),\
    $(COMPARE_OLD_FLAT_BANK),$(COMPARE_OLD_FLAT_TOP)) \
  --optional old-flat-bank new-flat-bank --rst $(COMPARE_CASE_WORK)/compare.rst --csv $(COMPARE_CASE_WORK)/compare.csv

grade-compare-case: tests/cases/$(COMPARE_CASE).sed
	@echo "compare: table on the bad input $(COMPARE_CASE), which it must refuse"
	@rm -rf $(COMPARE_CASE_WORK) && mkdir -p $(COMPARE_CASE_WORK)
	@sed -f $< $(COMPARE_OLD_TOP) > $(COMPARE_CASE_WORK)/report.json
	@$(call compare_case,$(COMPARE_OLD_TOP)) > $(COMPARE_CASE_WORK)/untouched.log 2>&1 \
	  || { cat $(COMPARE_CASE_WORK)/untouched.log; echo "compare: the table refused $(COMPARE_OLD_TOP) untouched"; exit 1; }
	@if $(call compare_case,$(COMPARE_CASE_WORK)/report.json) > $(COMPARE_CASE_WORK)/case.log 2>&1; then \
	  cat $(COMPARE_CASE_WORK)/case.log; echo "compare: the table passed the bad input $(COMPARE_CASE)"; exit 1; fi
	@grep -q '^compare: FAIL .*: no figure $(COMPARE_CASE_FIGURE)$$' $(COMPARE_CASE_WORK)/case.log \
	  || { cat $(COMPARE_CASE_WORK)/case.log; echo "compare: the table stopped on $(COMPARE_CASE) without naming $(COMPARE_CASE_FIGURE)"; exit 1; }
	@if grep '^compare: FAIL .*: ' $(COMPARE_CASE_WORK)/case.log | grep -v ': no figure $(COMPARE_CASE_FIGURE)$$'; then \
	  echo "compare: the table found other faults in $(COMPARE_CASE)"; exit 1; fi
	@grep '^compare: FAIL ' $(COMPARE_CASE_WORK)/case.log
	@echo "compare: $(COMPARE_CASE) refused as it must be"
