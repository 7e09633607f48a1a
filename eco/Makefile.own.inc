# ==============================================================================
# Makefile.own.inc : own checks and hand-off views of the ECO layout
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO layout, patched sources and sign-off results
# ------------------------------------------------------------------------------
ECO_OWN_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_OWN_WORK       ?= $(ECO_WORK)
ECO_OWN_RESULTS    ?= $(ECO_OWN_WORK)/flow/results/ihp-sg13g2/dbr/base
ECO_OWN_SYNTH      ?= $(ECO_OWN_WORK)/synth/results/ihp-sg13g2/dbr/base/1_2_yosys.v
ECO_OWN_SIGNOFF    ?= $(ECO_OWN_ROOT)/build/signoff/$(ECO_LEVEL)
ECO_OWN_SPEF       ?= $(ECO_OWN_SIGNOFF)/parasitics
ECO_OWN_POWER_SPEF ?= $(ECO_OWN_RESULTS)/6_final.spef
ECO_OWN_TREE_SDC   ?= $(ECO_OWN_RESULTS)/6_final.sdc
ECO_OWN_SOURCES    ?= $(ECO_OWN_WORK)/src
ECO_OWN_RTL        ?= $(ECO_OWN_SOURCES)/rtl
ECO_OWN_BENCH      ?= $(ECO_OWN_SOURCES)/tb/dbr_tb.v
ECO_OWN_CASES      ?= $(ECO_OWN_SOURCES)/tests/cases
ECO_OWN_VIEWS      ?= $(ECO_OWN_WORK)/views
# Threads of the clock tree session
ECO_OWN_THREADS    ?= 4
# The mapping script's list of used spares, once it has been written. The
# own checks treat the listed spares as functional cells.
ECO_OWN_SPARES     ?= $(wildcard $(ECO_OWN_RESULTS)/used_spares.txt)
ECO_OWN_SPARE_MAP  ?= $(ECO_OWN_WORK)/spare_map.tsv

# The ECO keeps every placement of its start, so utilization is read from
# the start's placed database
ECO_OWN_PLACED     ?= $(ECO_START_DIR)3_place.odb

eco_own_final = $(ECO_OWN_RESULTS)/6_final.$(1)

# An input must exist, and parasitics must be newer than the final database
eco_own_require = for input in $(1); do \
	    [ -s $$input ] || { echo "$@: missing input $$input"; exit 1; }; \
	done
eco_own_fresh = for input in $(1); do \
	    [ $$input -nt $(call eco_own_final,odb) ] || { echo "$@: $$input is older than $(call eco_own_final,odb)"; exit 1; }; \
	done

.PHONY: eco-check-own eco-check-scan eco-check-reset eco-check-power eco-check-gates eco-check-floorplan \
        eco-check-spares eco-spare-map eco-check-topmetal eco-clock-tree eco-check-clock eco-views-models \
        eco-views eco-views-commit eco-check-views

eco-check-own: eco-check-reset eco-check-scan eco-check-power eco-check-gates

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
eco-check-reset:
	@$(call eco_own_require,$(ECO_OWN_RTL)/dbr.v $(ECO_OWN_SYNTH))
	RESET_XSIM_RTL=$(ECO_OWN_RTL) RESET_XSIM_WORK=$(ECO_OWN_WORK)/reset_xsim scripts/reset_xsim.sh
	RESET_XSIM_WORK=$(ECO_OWN_WORK)/reset_xsim scripts/reset_xsim.sh $(ECO_OWN_SYNTH)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
eco-check-scan:
	@$(call eco_own_require,$(call eco_own_final,v))
	SPARES_USED=$(ECO_OWN_SPARES) SCAN_SHIFT_WORK=$(ECO_OWN_WORK)/scan_shift scripts/scan_shift.sh $(call eco_own_final,v)

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------
eco-check-power:
	@$(call eco_own_require,$(call eco_own_final,v) $(ECO_OWN_POWER_SPEF) $(ECO_OWN_BENCH) $(ECO_OWN_CASES))
	SPARES_USED=$(ECO_OWN_SPARES) POWER_RATIO_WORK=$(ECO_OWN_WORK)/power_ratio POWER_RATIO_BENCH=$(ECO_OWN_BENCH) \
	    POWER_RATIO_CASES=$(ECO_OWN_CASES) scripts/power_ratio.sh $(call eco_own_final,v) $(ECO_OWN_POWER_SPEF)

# ------------------------------------------------------------------------------
# Clock-gate coverage
# ------------------------------------------------------------------------------
eco-check-gates:
	@$(call eco_own_require,$(call eco_own_final,v))
	SPARES_USED=$(ECO_OWN_SPARES) GATE_COVERAGE_WORK=$(ECO_OWN_WORK)/gate_coverage scripts/gate_coverage.sh $(call eco_own_final,v)

# ------------------------------------------------------------------------------
# Floorplan and scan rules
# ------------------------------------------------------------------------------
eco-check-floorplan:
	@$(call eco_own_require,$(ECO_OWN_PLACED) $(call eco_own_final,odb))
	@mkdir -p $(ECO_OWN_WORK)/check_floorplan
	SPARES_USED=$(ECO_OWN_SPARES) CHECK_DB=$(call eco_own_final,odb) CHECK_PLACED_DB=$(ECO_OWN_PLACED) \
	    CHECK_FINAL_DB=$(call eco_own_final,odb) $(CHECK_FLOORPLAN) \
	    > $(ECO_OWN_WORK)/check_floorplan/check_floorplan.log 2>&1; \
	    status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components" \
	    $(ECO_OWN_WORK)/check_floorplan/check_floorplan.log; exit $$status

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Places are held to the release's committed map, since no spare moves. The
# ECO's own map, with its used cells marked, is written to ECO_OWN_SPARE_MAP.
eco-check-spares:
	@$(call eco_own_require,$(call eco_own_final,odb))
	SPARES_USED=$(ECO_OWN_SPARES) CHECK_DB=$(call eco_own_final,odb) SPARE_MAP=$(ECO_OWN_ROOT)/runs/spare_map.tsv \
	    $(CHECK_SPARES)

eco-spare-map:
	@$(call eco_own_require,$(call eco_own_final,odb))
	@mkdir -p $(dir $(ECO_OWN_SPARE_MAP))
	SPARES_USED=$(ECO_OWN_SPARES) SPARE_DB=$(call eco_own_final,odb) SPARE_MAP=$(ECO_OWN_SPARE_MAP) \
	    openroad -no_init -no_splash -exit scripts/spare_map.tcl < /dev/null
	sed -i '1s/written by make spare-map/written by make eco-spare-map/' $(ECO_OWN_SPARE_MAP)

# ------------------------------------------------------------------------------
# Nothing on TopMetal2 in the filled GDS
# ------------------------------------------------------------------------------
eco-check-topmetal:
	@$(call eco_own_require,$(ECO_OWN_RESULTS)/6_fill.gds)
	$(KLAYOUT_PYTHON) scripts/check_top_metal.py $(ECO_OWN_RESULTS)/6_fill.gds

# ------------------------------------------------------------------------------
# Clock tree and SRAM input slews
# ------------------------------------------------------------------------------
# ORFS reads the database and its SDC from RESULTS_DIR, so both are linked
# into a folder of this step, which also takes ORFS's logs
ECO_OWN_TREE      = $(ECO_OWN_WORK)/clock_tree
eco_own_tree_spef = $(ECO_OWN_SPEF)/slow_1p08V_125C.spef $(ECO_OWN_SPEF)/fast_1p32V_m40C.spef

eco-clock-tree:
	@$(call eco_own_require,$(call eco_own_final,odb) $(ECO_OWN_TREE_SDC) $(eco_own_tree_spef))
	@$(call eco_own_fresh,$(eco_own_tree_spef))
	rm -rf $(ECO_OWN_TREE)
	mkdir -p $(ECO_OWN_TREE)/results
	ln -s $(call eco_own_final,odb) $(ECO_OWN_TREE)/results/6_final.odb
	ln -s $(ECO_OWN_TREE_SDC) $(ECO_OWN_TREE)/results/6_final.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_OWN_ROOT)/flow/config.mk \
	    WORK_HOME=$(ECO_OWN_TREE)/orfs RESULTS_DIR=$(ECO_OWN_TREE)/results DBR_ROOT=$(ECO_OWN_ROOT) \
	    NUM_CORES=$(ECO_OWN_THREADS) run RUN_SCRIPT=$(ECO_OWN_ROOT)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
	    TREE_SPEF_SLOW=$(firstword $(eco_own_tree_spef)) TREE_SPEF_FAST=$(lastword $(eco_own_tree_spef)) \
	    TREE_OUT=$(ECO_OWN_TREE)/clock_tree.txt > $(ECO_OWN_TREE)/clock_tree.log 2>&1 \
	    || { tail -5 $(ECO_OWN_TREE)/clock_tree.log; exit 1; }
	@cat $(ECO_OWN_TREE)/clock_tree.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The release's view targets on the ECO layout, its power runs and its
# sign-off power report
ECO_OWN_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(ECO_OWN_ROOT)/flow/Makefile.views.inc SHELL=/bin/bash \
                     VIEWS_RESULTS=$(ECO_OWN_RESULTS) VIEWS_DIR=$(ECO_OWN_VIEWS) \
                     VIEWS_STAGE=$(call eco_own_final,odb) VIEWS_ODB=$(call eco_own_final,odb) \
                     VIEWS_FILL=$(ECO_OWN_RESULTS)/6_fill.gds VIEWS_GDS=$(ECO_OWN_RESULTS)/6_fill.gds \
                     POWER_RATIO=$(ECO_OWN_WORK)/power_ratio POWER_SIGNOFF=$(ECO_OWN_SIGNOFF)/power \
                     SPARES_USED=$(ECO_OWN_SPARES)

# The models to be committed name the ECO's targets in their first line
eco_own_committed = $(addprefix $(ECO_OWN_VIEWS)/,dbr.lef dbr_slow.lib dbr_fast.lib dbr_shift_slow.lib dbr_shift_fast.lib)

# The level's own target names go into that line (ECO_OWN_TARGETS: eco, or mo
# for the metal-only release)
ECO_OWN_TARGETS ?= eco

eco-views-models:
	$(ECO_OWN_VIEWS_MAKE) views-models
	sed -i '1s/written by make views, committed by make views-commit/written by make $(ECO_OWN_TARGETS)-views-models, committed by make $(ECO_OWN_TARGETS)-views-commit/' \
	    $(eco_own_committed)
	@! grep -L "written by make $(ECO_OWN_TARGETS)-views-models" $(eco_own_committed) | grep . \
	    || { echo "$@: models above without the ECO's first line"; exit 1; }

eco-views: eco-views-models
	$(ECO_OWN_VIEWS_MAKE) views

# The LEF and the functional and shift Liberty models are kept in eco/views,
# or in the level's own folder
ECO_OWN_VIEWS_COMMIT ?= $(ECO_OWN_ROOT)/eco/views

eco-views-commit: eco-views-models
	mkdir -p $(ECO_OWN_VIEWS_COMMIT)
	cp $(eco_own_committed) $(ECO_OWN_VIEWS_COMMIT)/

eco-check-views:
	$(MAKE) --no-print-directory -C $(ECO_OWN_ROOT) check-views CHECK_VIEWS_DIR=$(ECO_OWN_VIEWS)

# ------------------------------------------------------------------------------
# Clock latency, SRAM lead, tree and idle power
# ------------------------------------------------------------------------------
# The release's check, whose bad inputs make check-clock-bad runs
eco-check-clock:
	scripts/clock_targets.sh $(ECO_OWN_TREE)/clock_tree.txt $(ECO_OWN_VIEWS)/power_workload.rpt \
	    $(ECO_OWN_VIEWS)/power_idle.rpt
