#===============================================================================
# Makefile  Build, test and sign-off of fluke_corr
#===============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/fluke_corr.toml
SIGNOFF := signoff run $(CONFIG)
JOBS    ?= 8

comma := ,

include flow/flow.mk
include tools/equivalence.mk
include scripts/checks_sim.mk
include scripts/checks_layout.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include narrow/narrow.mk
include fixes/fixes.mk

.PHONY: all test ci cases model unit bench function early targets equivalence \
        signoff own-checks views clean

all: test

#-------------------------------------------------------------------------------
# Model and cases
#-------------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal a fresh run of their generator. The planted
# faults, the directed mutants of release 1.1 and the reverse patches of the
# mended port faults are written by hand, those of release 3.0 by their own
# generator (lp-mutant-list-check), and the cases of the mended faults' runs
# by fixes/gen_cases.py (fixes-cases-check).
model:
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py --output build/model/cases
	diff -r -x faults -x eco_mutants -x lp_mutants -x fault_mutants $(addprefix -x ,$(FIXES_CASES)) \
	  tests/cases build/model/cases
	$(MAKE) --no-print-directory fixes-cases-check
	$(PYTHON) model/check_weak_return.py
	$(PYTHON) model/bypass_faults.py

#-------------------------------------------------------------------------------
# Unit testbenches
#-------------------------------------------------------------------------------
unit:
	$(MAKE) --no-print-directory -f tb/unit/acc_lane.mk acc_lane
	$(MAKE) --no-print-directory -f tb/unit/ring.mk run
	$(MAKE) --no-print-directory -f tb/unit/engine.mk run

#-------------------------------------------------------------------------------
# Sign-off groups run while working
#-------------------------------------------------------------------------------
# Release 1.0's sign-off reads its own source copy, with the runs of fixes/.
bench: fixes-source
	$(SIGNOFF) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# The bench, its coverage and the mutants, as CI runs them
function: fixes-source
	$(SIGNOFF) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place fixes-source
	$(SIGNOFF) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb.def --out build/signoff/early

targets: place
	$(PYTHON) scripts/check_targets.py --def $(FLOW_RESULTS)/3_place.odb.def \
	  --config flow/config.mk
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.odb.def QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -no_init -threads 2 -exit scripts/layout/check_placed.tcl \
	  > build/check_placed.log 2>&1 || { grep -v '^\[INFO' build/check_placed.log | tail -20; exit 1; }
	grep -E '^(pass|FAIL|PLACED)' build/check_placed.log

#-------------------------------------------------------------------------------
# Continuous integration: sources, bench, flow through global placement
#-------------------------------------------------------------------------------
# Coverage and the mutant draw run on the low-power bank (release 3.0, its
# patched bench at 1.0 ns), the design that changes from release 3.0 on.
# Releases 1.0, 1.1 and the grade keep their benches here; their coverage and
# mutants were recorded at their release runs and run again in make signoff,
# since running several sets would take CI well past 20 minutes. The directed
# mutants of both changes run: release 1.1's on release 1.1's bench at 1.0 ns
# and on the grade's patched bench at 909 ps, and the memory clock gates' on
# the low-power bank's bench with its gating check (half a minute each),
# since the drawn ones seldom fall on a change's few lines. The grade's
# patched bench also runs the threshold run at 1.0 ns against release 1.1's,
# edge for edge, and its committed constraints are compared with their
# generator. The low-power bank runs its lock and design checks, its flow
# through global placement with the early sign-off, and the committed list
# of its directed mutants against the list's generator. The narrow bank
# (release 4.0) runs its flow through global placement with the early
# sign-off. Layouts beyond
# placement, sign-off and own checks of every configuration run in make
# signoff only.
# Left CI for make signoff, to keep CI near 20 minutes on an idle machine:
# release 1.0's early sign-off (make early, two minutes; CI took 22.5
# minutes with it in run ci-g2) and, from release 3.0, the grade's coverage
# and mutant draw (make grade-function, eight minutes, run ci-g4) and the
# grade's placement with its early sign-off (make grade-early, four
# minutes). Release 1.0's placement is frozen, its placed design is still
# built and checked here (place, targets, equivalence), and the grade's
# bench still runs here (grade-bench).
test ci: model unit bench eco-bench eco-mutants place targets equivalence \
	grade-constraints-check grade-bench grade-edges-1ns grade-mutants \
	lp-mutant-list-check lp-function lp-mutants lp-early narrow-early fault-mutants

#-------------------------------------------------------------------------------
# Full sign-off from a clean checkout
#-------------------------------------------------------------------------------
# Release 1.0: the command runs first, then the project's own checks of what
# it does not measure. Release 1.1 follows: the ECO on release 1.0's routed
# database, its sign-off configuration, the own checks on the ECO layout and
# the directed mutants of the change (eco-signoff). Release 2.0, the 1.1 GHz
# grade, follows (grade-signoff): its pin table against release 1.0's
# routed layout, its own layout, sign-off and own checks. Release 3.0, the
# low-power bank, follows (lp-signoff): its own layout, sign-off, own checks
# and the directed mutants of its clock gates. Release 4.0, the narrow bank,
# comes last (narrow-signoff): its own layout, sign-off and own checks. Its
# netlist and bench are release 3.0's, whose directed mutants have run by
# then. Every step runs, and the target fails if any of them failed. The
# floorplan and placement DEF files are made for the planted faults that
# read them, since finish writes neither.
signoff: floorplan place finish fixes-source
	status=0; \
	$(SIGNOFF) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks SIM_DESIGN=$(FIXES_SRC)/design.json || status=1; \
	$(MAKE) --no-print-directory fault-mutants || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-pins-check || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory narrow-signoff || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xreset || status=1; \
	$(MAKE) --no-print-directory gating || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory routed-targets || status=1; \
	$(MAKE) --no-print-directory views-$(CHECK_VIEWS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
