FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cowbird_enc/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_SOURCES = $(FLOW_WORK)/src
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)
FLOW_OPENROAD = openroad -no_init -no_splash -threads 8 -exit

.PHONY: flow-synth flow-floorplan place detail-place cts global-route grt-timing route check-constraints check-floorplan \
	check-clock-tree check-hold-buffers check-final-floorplan power-sources layout-image final eco check-strict-antenna \
	check-strict-antenna-cases

# INPUTS
# The flow reads a mirror of the sources that rsync updates by content, so a
# stage is redone when its inputs change and not when only their dates do.
# ORFS follows the RTL and SDC but not the project's settings and hooks, so a
# change there clears the stages that it feeds.
MIRROR := $(shell mkdir -p $(FLOW_SOURCES) && rsync -rc --delete rtl constraints flow design.json $(FLOW_SOURCES)/ && echo ok)
ifneq ($(MIRROR),ok)
$(error the flow's source mirror in $(FLOW_SOURCES) could not be updated)
endif
# The hooks of the clock tree stage clear it and the stages after it, and
# those of global routing clear only global routing and what follows.
LATE_HOOKS = $(addprefix $(FLOW_SOURCES)/flow/,cts_setup.tcl clock_trunk.tcl cts_repair.tcl clock_fanout.tcl \
	gate_repair.tcl)
GRT_HOOKS = $(addprefix $(FLOW_SOURCES)/flow/,grt_setup.tcl grt_diodes.tcl sram_diodes.tcl eco_rules.tcl)
FLOW_HOOKS = $(filter-out %/check_constraints.tcl %/image.tcl %/eco.tcl %/eco_rules.tcl %/eco_route.tcl %/eco_reroute.tcl \
	%/useful_skew.tcl $(LATE_HOOKS) $(GRT_HOOKS) \
	$(wildcard $(FLOW_SOURCES)/flow/views_*.tcl),$(wildcard $(FLOW_SOURCES)/flow/*.tcl))

$(FLOW_WORK)/settings.stamp: $(FLOW_SOURCES)/flow/config.mk
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_WORK)
	touch $@

$(FLOW_WORK)/hooks.stamp: $(FLOW_WORK)/settings.stamp $(FLOW_HOOKS)
	rm -f $(FLOW_RESULTS)/[2-6]_*
	touch $@

$(FLOW_WORK)/late.stamp: $(FLOW_WORK)/hooks.stamp $(FLOW_SOURCES)/flow/late_stages.mk $(LATE_HOOKS)
	rm -f $(FLOW_RESULTS)/[4-6]_*
	touch $@

$(FLOW_WORK)/grt.stamp: $(FLOW_WORK)/late.stamp $(GRT_HOOKS)
	rm -f $(FLOW_RESULTS)/[5-6]_*
	touch $@

# STAGES
flow-synth: $(FLOW_WORK)/hooks.stamp
	$(ORFS) synth

flow-floorplan: $(FLOW_WORK)/hooks.stamp
	$(ORFS) floorplan

# CI stops at global placement, the database that sign-off's early run reads
place: $(FLOW_WORK)/hooks.stamp
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-constraints FLOW_ODB=$(PLACED_ODB)

detail-place: $(FLOW_WORK)/hooks.stamp
	$(ORFS) place
	$(MAKE) --no-print-directory check-constraints FLOW_ODB=$(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory layout-image

cts: $(FLOW_WORK)/late.stamp
	$(ORFS) cts

global-route: $(FLOW_WORK)/grt.stamp
	$(ORFS) grt

route: $(FLOW_WORK)/grt.stamp
	$(ORFS) route

final: $(FLOW_WORK)/grt.stamp
	$(ORFS) finish

# OPEN NETS AFTER AN ECO
# The router can leave a net that the ECO did not touch in pieces, so every
# ECO's database is searched for open nets, they are routed again, and none
# may be left.
define reroute_open_nets
	openroad -no_splash -python scripts/open_nets.py $(2)/6_1_fill.odb --output $(2)/open_nets.txt
	if [ -s $(2)/open_nets.txt ]; then \
		$(1) run RUN_SCRIPT=$(FLOW_SOURCES)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_reroute \
			ECO_OPEN_NETS=$(2)/open_nets.txt && \
		openroad -no_splash -python scripts/open_nets.py $(2)/6_1_fill.odb --output $(2)/open_nets_left.txt && \
		test ! -s $(2)/open_nets_left.txt; \
	fi
endef

# POST-ROUTE ECO
# Three rounds of repair on the routed database, each timed on the
# parasitics that sign-off extracts from the database it starts from
# (flow/eco.tcl), each in a variant of its own. Round 1 (variant eco1)
# starts from the routed database, round 2 (eco2) from round 1's result.
# Each writes its variant's 6_final.odb, with no report or GDS, only so that
# sign-off can extract it, and so the next round sees the wires of its
# buffers that it could not see itself. The flow's own final report and GDS
# stages run on round 3's result (variant eco). That is the base revision's
# final database, which sign-off and the own checks judge. Its last round
# routes nets again with no extraction after it: in run runZ, with two
# rounds, sign-off read -0.332 ns of setup where the round's view read
# +0.071 ns, and a third round on that result (trial E30) read +0.066 ns.
ECO1_VARIANT = eco1
ECO1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(ECO1_VARIANT)
ECO1_PARASITICS = $(FLOW_WORK)/pre-eco1
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO1_VARIANT)
ECO2_VARIANT = eco2
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(ECO2_VARIANT)
ECO2_PARASITICS = $(FLOW_WORK)/pre-eco2
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO2_VARIANT)
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(ECO_VARIANT)
ECO_PARASITICS = $(FLOW_WORK)/pre-eco
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPTS = $(FLOW_SOURCES)/flow/eco.tcl $(FLOW_SOURCES)/flow/eco_rules.tcl $(FLOW_SOURCES)/flow/eco_route.tcl \
	$(FLOW_SOURCES)/flow/eco_reroute.tcl $(FLOW_SOURCES)/flow/useful_skew.tcl \
	$(FLOW_SOURCES)/flow/gate_repair.tcl $(FLOW_SOURCES)/flow/sram_diodes.tcl scripts/open_nets.py

$(ECO1_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	rm -rf $(ECO1_RESULTS) $(ECO1_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=base -j $(THREADS) --out $(ECO1_PARASITICS)
	$(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_SOURCES)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_BASE=$(FLOW_RESULTS) ECO_PARASITICS=$(ECO1_PARASITICS)/parasitics ECO_ROUND=1
	$(call reroute_open_nets,$(ECO1_ORFS),$(ECO1_RESULTS))
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	cp $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.odb

$(ECO2_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	rm -rf $(ECO2_RESULTS) $(ECO2_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=$(ECO1_VARIANT) -j $(THREADS) --out $(ECO2_PARASITICS)
	$(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_SOURCES)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_BASE=$(ECO1_RESULTS) ECO_PARASITICS=$(ECO2_PARASITICS)/parasitics ECO_ROUND=2
	$(call reroute_open_nets,$(ECO2_ORFS),$(ECO2_RESULTS))
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	cp $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	rm -rf $(ECO_RESULTS) $(ECO_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=$(ECO2_VARIANT) -j $(THREADS) --out $(ECO_PARASITICS)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_SOURCES)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_BASE=$(ECO2_RESULTS) ECO_PARASITICS=$(ECO_PARASITICS)/parasitics ECO_ROUND=3
	$(call reroute_open_nets,$(ECO_ORFS),$(ECO_RESULTS))
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	# One ORFS target a call: under make -j the GDS step would start before
	# the report step has written 6_final.def (run runD's revision).
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# TIMING ON GLOBAL ROUTES
# The global-route stage repairs nothing and reports no timing; ideas are
# judged here, before detailed routing (scripts/grt_timing.tcl).
grt-timing: global-route
	mkdir -p $(FLOW_LOGS)
	FLOW_ODB=$(FLOW_RESULTS)/5_1_grt.odb REPORT=$(FLOW_LOGS)/grt_timing.txt \
		$(FLOW_OPENROAD) -log $(FLOW_LOGS)/grt_timing.log scripts/grt_timing.tcl

# CHECKS
FLOW_ODB ?= $(PLACED_ODB)

check-constraints:
	mkdir -p $(FLOW_LOGS)
	MODE=func FLOW_ODB=$(FLOW_ODB) PROJECT_ROOT=$(CURDIR) \
		$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_func.log flow/check_constraints.tcl
	MODE=shift FLOW_ODB=$(FLOW_ODB) PROJECT_ROOT=$(CURDIR) \
		$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_shift.log flow/check_constraints.tcl

check-floorplan:
	mkdir -p $(FLOW_LOGS)
	FLOW_ODB=$(PLACED_ODB) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# CHECKS ON THE ROUTED DATABASE
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb

# Insertion and skew are judged on sign-off's own extraction at the slow
# corner, the parasitics that the timing views carry, so sign-off runs first.
BASE_SIGNOFF_SPEF = build/signoff/cowbird_enc/parasitics/slow_1p08V_125C.spef

check-clock-tree:
	mkdir -p $(FLOW_LOGS)
	test -s $(BASE_SIGNOFF_SPEF)
	FLOW_ODB=$(FINAL_ODB) SPEF=$(BASE_SIGNOFF_SPEF) \
		$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_clock_tree.log scripts/clock_tree.tcl

check-hold-buffers:
	mkdir -p $(FLOW_LOGS)
	FLOW_ODB=$(FINAL_ODB) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_hold_buffers.log scripts/hold_buffers.tcl

check-final-floorplan:
	mkdir -p $(FLOW_LOGS)
	FLOW_STAGE=routed FLOW_ODB=$(FINAL_ODB) FLOW_PLACED_ODB=$(PLACED_ODB) \
		$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_final_floorplan.log scripts/check_floorplan.tcl

# The feed points follow the grid, which is fixed at floorplan: the committed
# copy that sign-off reads must equal a fresh one.
power-sources:
	openroad -no_splash -python scripts/power_sources.py $(FINAL_ODB) --output $(FINAL_RESULTS)/power_sources.toml
	cmp $(FINAL_RESULTS)/power_sources.toml signoff/cowbird_enc.sources.toml

# ANTENNAS ON THE GDS
# The kit's antenna rules on the final GDS, with the SRAMs' own layout, a
# diode or driver counted only from the metal that joins it
# (scripts/strict_antenna.py). The cases are three small layouts whose
# verdicts are known: the check must fail the two without a diode joined
# below the plate and pass the one with it.
STRICT_ANTENNA_THREADS ?= 4
ANTENNA_CASES = $(FLOW_WORK)/antenna-cases

check-strict-antenna:
	$(PYTHON) scripts/strict_antenna.py $(FINAL_RESULTS)/6_final.gds cowbird_enc $(FLOW_LOGS)/strict_antenna \
		--threads $(STRICT_ANTENNA_THREADS)

check-strict-antenna-cases:
	rm -rf $(ANTENNA_CASES)
	$(PYTHON) scripts/antenna_cases.py $(ANTENNA_CASES)
	! $(PYTHON) scripts/strict_antenna.py $(ANTENNA_CASES)/bare.gds TOP $(ANTENNA_CASES)/bare --threads 1
	grep -q '^    FAIL: .* sum_m1_m2 401.4$$' $(ANTENNA_CASES)/bare/strict_antenna.txt
	$(PYTHON) scripts/strict_antenna.py $(ANTENNA_CASES)/diode_m1.gds TOP $(ANTENNA_CASES)/diode_m1 --threads 1
	! $(PYTHON) scripts/strict_antenna.py $(ANTENNA_CASES)/diode_m3.gds TOP $(ANTENNA_CASES)/diode_m3 --threads 1
	grep -q '^    FAIL: .* sum_m1_m2 401.4$$' $(ANTENNA_CASES)/diode_m3/strict_antenna.txt

# LAYOUT PICTURE
layout-image:
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_IMAGE=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
		$(FLOW_OPENROAD) flow/image.tcl
