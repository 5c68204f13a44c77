#===============================================================================
# fixes.mk  Bench runs of the three mended port faults
#===============================================================================
# fixes/tb.patch adds the lead rule, stop restart and reset read runs to the
# top-level bench. eco-copy applies it after every other patch, so release
# 1.1, the grade and the low-power and narrow banks get it in their copies.
# Release 1.0 gets a copy of its own in FIXES_SRC, made by the same recipe
# with no other patch, and its sign-off reads that copy.
FIXES_DIR     := build/fixes
FIXES_SRC     := $(FIXES_DIR)/src
FIXES_PATCHES := fixes/tb.patch
FIXES_INPUTS  := $(FIXES_PATCHES) fixes/gen_cases.py
FIXES_CASES   := lead_rule lead_stream stop_restart pixel0_ahead pixel1_ahead

.PHONY: fixes-source fixes-cases fixes-cases-check fault-mutants

# Made again when the content of a source or patch changes.
fixes-source:
	mkdir -p $(FIXES_DIR)
	find rtl model tb tests/cases design.json $(FIXES_INPUTS) -type f ! -path '*__pycache__*' \
	  | sort | xargs sha256sum > $(FIXES_DIR)/source.sha256.new
	if cmp -s $(FIXES_DIR)/source.sha256.new $(FIXES_DIR)/source.sha256 && [ -f $(FIXES_SRC)/design.json ]; \
	then rm $(FIXES_DIR)/source.sha256.new; \
	else $(MAKE) --no-print-directory eco-copy ECO_SRC=$(FIXES_SRC) ECO_PATCHES= \
	  && mv $(FIXES_DIR)/source.sha256.new $(FIXES_DIR)/source.sha256; fi

#-------------------------------------------------------------------------------
# Cases
#-------------------------------------------------------------------------------
fixes-cases:
	$(PYTHON) fixes/gen_cases.py

# The committed cases must equal a fresh run of their generator.
fixes-cases-check:
	rm -rf build/model/fixes
	$(PYTHON) fixes/gen_cases.py --output build/model/fixes
	for case in $(FIXES_CASES); do \
	  diff -r tests/cases/$$case build/model/fixes/$$case || exit 1; done

#-------------------------------------------------------------------------------
# Faults put back
#-------------------------------------------------------------------------------
# Each reverse patch of the mend, and the lead-rule survivor of sign-off's
# mutant draw, is applied alone to a copy of the RTL of releases 1.0 and
# 1.1, and its run must fail with its message. Every run must pass on the
# mended RTL.
FAULT_MUTANTS      ?= tests/cases/fault_mutants/mutants.toml
FAULT_MUTANTS_JOBS ?= 3

fault-mutants: fixes-source eco-source
	status=0; \
	for source in $(FIXES_SRC) $(ECO_SRC); do \
	  echo "$$source"; \
	  $(PYTHON) fixes/fault_mutants.py --list $(FAULT_MUTANTS) --design $$source/design.json \
	    --source $$source --out $$source/../fault_mutants --simulate "$(SIMULATE)" \
	    --extra $(CELLS_SEQ) --jobs $(FAULT_MUTANTS_JOBS) || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "PASS fault mutants" || { echo "FAIL fault mutants"; exit 1; }
