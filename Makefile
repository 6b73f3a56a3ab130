# Cowbird-ENC build, test and sign-off

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/cowbird_enc.toml
THREADS ?= 8

.PHONY: all cases model-test bench function mutant-proofs cell-budget reset-x scan-shift check-written-sdc own-checks ci early \
	check-floorplan signoff clean

all: place

# MODEL AND VECTORS
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# MUTANTS THAT CHANGE NO OUTPUT
mutant-proofs:
	$(PYTHON) proofs/mutant_proof.py lost-reset
	$(PYTHON) proofs/mutant_proof.py fill-test

# FOUR-STATE RESET CHECK
reset-x:
	scripts/reset_x_check.sh

# PHYSICAL FLOW
include flow/flow.mk

# HAND-OFF VIEWS
include flow/views.mk

# HOLD AND TRANSITION REVISION
include eco/eco.mk

# SCAN SHIFT ON THE FINAL NETLIST
scan-shift:
	scripts/scan_shift.sh $(FINAL_RESULTS)/6_final.v

# CELLS BY UNIT
cell-budget: flow-synth
	$(PYTHON) scripts/cell_budget.py $(FLOW_RESULTS)/1_2_yosys.v \
		$(FLOW_WORK)/reports/ihp-sg13g2/cowbird_enc/$(FLOW_VARIANT)/synth_stat.txt

# SDC WRITTEN BETWEEN STAGES
# Every stage reads the SDC that the stage before it wrote: no exception may
# have lost its objects on the way. The shell expands the list when the
# recipe runs, after the stages; with no file it fails on the pattern.
check-written-sdc:
	$(PYTHON) scripts/check_written_sdc.py $(FLOW_RESULTS)/*.sdc

# OWN CHECKS ON THE ROUTED DESIGN
own-checks: check-clock-tree check-hold-buffers check-final-floorplan power-sources scan-shift reset-x check-written-sdc \
	mutant-proofs cell-budget

# CONTINUOUS INTEGRATION
ci: model-test function mutant-proofs reset-x place cell-budget check-written-sdc early check-floorplan check-strict-antenna-cases

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# SIGN-OFF
# The base revision is the routed database after the post-route ECO stage.
# Once that exists, the base revision's sign-off and the ECO revision (its
# build, sign-off and own checks) run side by side: each sign-off is about two
# hours, most of it the rule decks. The antenna check on each revision's GDS
# runs beside them, as soon as that GDS is written. The other own checks run
# after them. Every check runs even when sign-off or another check fails, and
# any failure fails the target. SIGNOFF_FLAGS passes flags to both whole
# sign-off runs, such as --record for the run whose figures runs/signoff.csv
# keeps.
SIGNOFF_FLAGS ?=

.PHONY: signoff-base strict-antenna-base strict-antenna-revision

signoff-base: eco
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

strict-antenna-base: eco
	$(MAKE) --no-print-directory check-strict-antenna

strict-antenna-revision: eco-revision
	$(MAKE) --no-print-directory check-eco-strict-antenna

signoff: eco
	status=0; \
	$(MAKE) --no-print-directory -k -j4 signoff-base signoff-revision strict-antenna-base strict-antenna-revision \
		|| status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/eco
