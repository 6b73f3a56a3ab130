# HOLD AND TRANSITION REVISION
# The flight model's revision of the base revision's final database: 60 ps of hold
# uncertainty and a 0.8 ns transition limit, repaired by buffers and sizing
# only (eco/revision.tcl), in a flow variant of its own whose final report and
# GDS the flow's own stages write. The base's files stay as they are; the
# revision's constraints are a patched copy of them.
REVISION1_VARIANT = revision1
REVISION1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(REVISION1_VARIANT)
REVISION1_PARASITICS = $(FLOW_WORK)/pre-revision1
REVISION2_VARIANT = revision2
REVISION2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(REVISION2_VARIANT)
REVISION2_PARASITICS = $(FLOW_WORK)/pre-revision2
REVISION3_VARIANT = revision3
REVISION3_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(REVISION3_VARIANT)
REVISION3_PARASITICS = $(FLOW_WORK)/pre-revision3
REVISION_VARIANT = revision
REVISION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cowbird_enc/$(REVISION_VARIANT)
REVISION_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cowbird_enc/$(REVISION_VARIANT)
REVISION_PARASITICS = $(FLOW_WORK)/pre-revision
REVISION_CONFIG = signoff/cowbird_enc_eco.toml
REVISION_SIGNOFF = build/signoff/cowbird_enc_eco
REVISION_COPY = build/eco
REVISION_SDC = $(REVISION_COPY)/constraints/func.sdc $(REVISION_COPY)/constraints/shift.sdc
REVISION_TOUCHED = eco/touched_instances.tsv
REVISION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(REVISION_VARIANT)
REVISION1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(REVISION1_VARIANT)
REVISION2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(REVISION2_VARIANT)
REVISION3_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SOURCES)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(REVISION3_VARIANT)
REVISION_SCRIPTS = eco/revision.tcl flow/eco_rules.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/sram_diodes.tcl \
	scripts/open_nets.py

.PHONY: eco-constraints eco-revision eco-touched eco-checks check-eco-targets check-eco-touched check-eco-clock-tree \
	check-eco-strict-antenna signoff-revision

# CONSTRAINTS
# The patch must apply exactly: a base SDC that has moved under it stops here.
$(REVISION_SDC) &: constraints/func.sdc constraints/shift.sdc eco/constraints.patch
	rm -rf $(REVISION_COPY)/constraints
	mkdir -p $(REVISION_COPY)
	cp -r constraints $(REVISION_COPY)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVISION_COPY) < eco/constraints.patch

eco-constraints: $(REVISION_SDC)

# REVISION DATABASE
# Four rounds, each timed on sign-off's own extraction of the database it
# starts from: round 1 (variant revision1) on the base database's, each
# later one on the round before. Rounds 1 to 3 write their variant's
# 6_final.odb with no report or GDS, only so that sign-off can extract it;
# the flow's final report and GDS stages run on round 4's result (variant
# revision). The last round's edits route nets again with no extraction
# after them: in run runX, whose make had two rounds, one such net read
# 0.837 ns against 0.8 ns. Trials E28 and E29 ran rounds 3 and 4 on runX's
# revision: 2 pins over after round 3, none after round 4, which changed 5
# cells (runs/eco-rounds.rst). The base database is the ECO stage's last
# output, its GDS: its 6_final.odb has no rule of its own, so that a
# revision built alone (make eco-revision) in trial E25's copy of a build
# started from a stale base database.
$(REVISION1_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds $(REVISION_SCRIPTS) $(REVISION_SDC)
	rm -rf $(REVISION1_RESULTS) $(REVISION1_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=eco -j $(THREADS) --out $(REVISION1_PARASITICS)
	$(REVISION1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision.tcl RUN_LOG_NAME_STEM=6_0_revision \
		REVISION_BASE=$(ECO_RESULTS) REVISION_PARASITICS=$(REVISION1_PARASITICS)/parasitics \
		REVISION_SDC=$(CURDIR)/$(REVISION_COPY)/constraints/func.sdc REVISION_ROUND=1
	$(call reroute_open_nets,$(REVISION1_ORFS),$(REVISION1_RESULTS))
	cp $(REVISION1_RESULTS)/6_1_fill.sdc $(REVISION1_RESULTS)/6_final.sdc
	cp $(REVISION1_RESULTS)/6_1_fill.odb $(REVISION1_RESULTS)/6_final.odb

$(REVISION2_RESULTS)/6_final.odb: $(REVISION1_RESULTS)/6_final.odb $(REVISION_SCRIPTS) $(REVISION_SDC)
	rm -rf $(REVISION2_RESULTS) $(REVISION2_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=$(REVISION1_VARIANT) -j $(THREADS) --out $(REVISION2_PARASITICS)
	$(REVISION2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision.tcl RUN_LOG_NAME_STEM=6_0_revision \
		REVISION_BASE=$(REVISION1_RESULTS) REVISION_PARASITICS=$(REVISION2_PARASITICS)/parasitics \
		REVISION_SDC=$(CURDIR)/$(REVISION_COPY)/constraints/func.sdc REVISION_ROUND=2
	$(call reroute_open_nets,$(REVISION2_ORFS),$(REVISION2_RESULTS))
	cp $(REVISION2_RESULTS)/6_1_fill.sdc $(REVISION2_RESULTS)/6_final.sdc
	cp $(REVISION2_RESULTS)/6_1_fill.odb $(REVISION2_RESULTS)/6_final.odb

$(REVISION3_RESULTS)/6_final.odb: $(REVISION2_RESULTS)/6_final.odb $(REVISION_SCRIPTS) $(REVISION_SDC)
	rm -rf $(REVISION3_RESULTS) $(REVISION3_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=$(REVISION2_VARIANT) -j $(THREADS) --out $(REVISION3_PARASITICS)
	$(REVISION3_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision.tcl RUN_LOG_NAME_STEM=6_0_revision \
		REVISION_BASE=$(REVISION2_RESULTS) REVISION_PARASITICS=$(REVISION3_PARASITICS)/parasitics \
		REVISION_SDC=$(CURDIR)/$(REVISION_COPY)/constraints/func.sdc REVISION_ROUND=3
	$(call reroute_open_nets,$(REVISION3_ORFS),$(REVISION3_RESULTS))
	cp $(REVISION3_RESULTS)/6_1_fill.sdc $(REVISION3_RESULTS)/6_final.sdc
	cp $(REVISION3_RESULTS)/6_1_fill.odb $(REVISION3_RESULTS)/6_final.odb

$(REVISION_RESULTS)/6_final.gds: $(REVISION3_RESULTS)/6_final.odb $(REVISION_SCRIPTS) $(REVISION_SDC)
	rm -rf $(REVISION_RESULTS) $(REVISION_PARASITICS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D variant=$(REVISION3_VARIANT) -j $(THREADS) --out $(REVISION_PARASITICS)
	$(REVISION_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revision.tcl RUN_LOG_NAME_STEM=6_0_revision \
		REVISION_BASE=$(REVISION3_RESULTS) REVISION_PARASITICS=$(REVISION_PARASITICS)/parasitics \
		REVISION_SDC=$(CURDIR)/$(REVISION_COPY)/constraints/func.sdc REVISION_ROUND=4
	$(call reroute_open_nets,$(REVISION_ORFS),$(REVISION_RESULTS))
	cp $(REVISION_RESULTS)/6_1_fill.sdc $(REVISION_RESULTS)/6_final.sdc
	# One ORFS target a call: under make -j the GDS step would start before
	# the report step has written 6_final.def (run runD's revision).
	$(REVISION_ORFS) do-6_report
	$(REVISION_ORFS) do-gds

# The base's stages come first, as make eco builds them.
eco-revision: eco
	$(MAKE) --no-print-directory $(REVISION_RESULTS)/6_final.gds

# TOUCHED INSTANCES
# The committed list is written from the two databases; check-eco-touched
# fails while it is older than the revision.
eco-touched:
	openroad -no_splash -python scripts/eco_changes.py $(ECO_RESULTS)/6_final.odb \
		$(REVISION_RESULTS)/6_final.odb --output $(REVISION_TOUCHED)

check-eco-touched:
	mkdir -p $(REVISION_LOGS)
	openroad -no_splash -python scripts/eco_changes.py $(ECO_RESULTS)/6_final.odb \
		$(REVISION_RESULTS)/6_final.odb --output $(REVISION_LOGS)/touched_instances.tsv
	cmp $(REVISION_LOGS)/touched_instances.tsv $(REVISION_TOUCHED)

# OWN TARGETS
# Setup slack is read from the revision's sign-off report, so sign-off runs
# first.
check-eco-targets:
	mkdir -p $(REVISION_LOGS)
	BASE_ODB=$(ECO_RESULTS)/6_final.odb REVISION_ODB=$(REVISION_RESULTS)/6_final.odb \
		REVISION_REPORT=$(REVISION_SIGNOFF)/report.json \
		$(FLOW_OPENROAD) -log $(REVISION_LOGS)/check_eco_targets.log scripts/eco_targets.tcl

# CLOCK TREE
# The tree is frozen, but the loads on it change, so insertion and skew are
# judged again on sign-off's extraction of the revision.
REVISION_SIGNOFF_SPEF = $(REVISION_SIGNOFF)/parasitics/slow_1p08V_125C.spef

check-eco-clock-tree: $(REVISION_SDC)
	mkdir -p $(REVISION_LOGS)
	test -s $(REVISION_SIGNOFF_SPEF)
	FLOW_ODB=$(REVISION_RESULTS)/6_final.odb SPEF=$(REVISION_SIGNOFF_SPEF) FLOW_SDC=$(REVISION_COPY)/constraints/func.sdc \
		$(FLOW_OPENROAD) -log $(REVISION_LOGS)/check_clock_tree.log scripts/clock_tree.tcl

# ANTENNAS ON THE GDS, as the base's (flow/flow.mk)
check-eco-strict-antenna:
	$(PYTHON) scripts/strict_antenna.py $(REVISION_RESULTS)/6_final.gds cowbird_enc $(REVISION_LOGS)/strict_antenna \
		--threads $(STRICT_ANTENNA_THREADS)

eco-checks: check-eco-targets check-eco-touched check-eco-clock-tree

# SIGN-OFF
# Every step runs even when one before it fails, and any failure fails the
# target.
signoff-revision: eco-revision
	status=0; \
	$(SIGNOFF) run $(REVISION_CONFIG) -j $(THREADS) --out $(REVISION_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status
