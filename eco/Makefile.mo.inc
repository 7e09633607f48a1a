# ==============================================================================
# Makefile.mo.inc : release 1.4, metal-only change on spare cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The patched copy, its synthesis and the metal-only layout live in build/mo.
# The start is the release's own final database, rebuilt by make.
MO_WORK    := $(ECO_ROOT)/build/mo
MO_PATCHES := $(ECO_ROOT)/eco/no_lane
MO_CONFIG  := signoff/dbr_mo.toml
MO_MAKE     = $(MAKE) --no-print-directory ECO_WORK=$(MO_WORK) ECO_PATCHES=$(MO_PATCHES) ECO_LEVEL=dbr_mo \
              ECO_OWN_TARGETS=mo

.PHONY: mo-src mo-cases-check mo-synth mo-bench

# ------------------------------------------------------------------------------
# Patched copy and its synthesis
# ------------------------------------------------------------------------------
mo-src:
	$(MO_MAKE) eco-src

mo-cases-check:
	$(MO_MAKE) eco-cases-check

mo-synth:
	$(MO_MAKE) eco-synth

# Testbench, mutants and coverage of the patched copy
mo-bench: mo-src
	$(SIGNOFF) run $(MO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-mo-bench

# ------------------------------------------------------------------------------
# Metal-only layout
# ------------------------------------------------------------------------------
# Each stage keeps the hash of its inputs' content in its stamp and runs
# again only when that changes. The start is the release's final database.
MO_START   = $(FLOW_RESULTS)/6_final.odb
MO_RESULTS = $(MO_WORK)/flow/results/ihp-sg13g2/dbr/base
MO_LOGS    = $(MO_WORK)/flow/logs/ihp-sg13g2/dbr/base
MO_STAMPS  = $(MO_WORK)/stamps
MO_THREADS = 4
MO_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk \
             DBR_ROOT=$(ECO_ROOT) NUM_CORES=$(MO_THREADS) WORK_HOME=$(MO_WORK)/flow

mo_stage = key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(MO_STAMPS)/$(1) 2> /dev/null)" ]; then \
	    echo "mo $(1): inputs unchanged"; exit 0; fi; \
	rm -f $(MO_STAMPS)/$(1); mkdir -p $(MO_STAMPS); \
	$(3) && echo "$$key" > $(MO_STAMPS)/$(1)

.PHONY: mo-map mo-route mo-layout

# Spare cells rewired in a copy of the start; no wire changes here
mo-map: $(FLOW_STAMPS)/final.done
	@$(call mo_stage,map,$(MO_START) $(ECO_ROOT)/eco/no_lane_map.tcl,\
	    mkdir -p $(MO_RESULTS) $(MO_LOGS) \
	    && MO_MAP_INPUT=$(MO_START) MO_MAP_OUT=$(MO_RESULTS) \
	        openroad -no_init -exit $(ECO_ROOT)/eco/no_lane_map.tcl < /dev/null > $(MO_LOGS)/no_lane_map.log 2>&1 \
	    && grep "^no_lane_map: [0-9]" $(MO_LOGS)/no_lane_map.log \
	    || { grep "FAIL\|ERROR\|Error" $(MO_LOGS)/no_lane_map.log; exit 1; })

# The touched nets routed with every other wire held
mo-route: mo-map
	@$(call mo_stage,route,$(MO_RESULTS)/no_lane_mapped.odb $(MO_RESULTS)/touched_nets.txt \
	    $(addprefix $(ECO_ROOT)/eco/,mo_route.tcl mo_scratch.tcl mo_wire.tcl) $(FLOW_RESULTS)/6_final.sdc,\
	    cp $(FLOW_RESULTS)/6_final.sdc $(MO_RESULTS)/5_route.sdc \
	    && $(MO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/mo_route.tcl RUN_LOG_NAME_STEM=5_mo_route \
	        MO_ROUTE_INPUT=$(MO_RESULTS)/no_lane_mapped.odb MO_ROUTE_NETS=$(MO_RESULTS)/touched_nets.txt \
	        MO_ROUTE_OUTPUT=$(MO_RESULTS)/5_route.odb > $(MO_WORK)/route.log 2>&1 \
	    && grep -h "mo_route:" $(MO_LOGS)/5_mo_route.log | grep -v "FLW-094[57]" \
	    && ! grep -q "ERROR\|Error:" $(MO_WORK)/route.log && grep -q "the whole routing took" $(MO_WORK)/route.log \
	    || { tail -30 $(MO_WORK)/route.log; exit 1; })

# Extraction and timing of the routed change, then the finishing stage,
# GDS and density fill as the release makes them
mo-layout: mo-route
	@$(call mo_stage,layout,$(MO_RESULTS)/5_route.odb $(ECO_ROOT)/flow/eco_parasitics.tcl $(ECO_ROOT)/flow/fill.py,\
	    $(MO_ORFS) ECO_INPUT=5_route.odb ECO_NAME=5_mo_after run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_parasitics.tcl \
	        RUN_LOG_NAME_STEM=5_mo_after > $(MO_WORK)/layout.log 2>&1 \
	    && grep -h "FLW-0963" $(MO_LOGS)/5_mo_after.log \
	    && $(MO_ORFS) do-finish do-gds >> $(MO_WORK)/layout.log 2>&1 \
	    && $(or $(PYTHON_EXE),python3) $(ECO_ROOT)/flow/fill.py $(MO_RESULTS)/6_final.gds $(MO_RESULTS)/6_fill.gds.part \
	        $(FILL_WORKERS) > $(MO_LOGS)/6_fill.log 2>&1 \
	    && mv $(MO_RESULTS)/6_fill.gds.part $(MO_RESULTS)/6_fill.gds && grep "^fill:" $(MO_LOGS)/6_fill.log \
	    || { tail -30 $(MO_WORK)/layout.log; exit 1; })

# ------------------------------------------------------------------------------
# Sign-off's record of the change
# ------------------------------------------------------------------------------
# signoff/dbr_mo_frozen.toml names the new clock sink and sets the goal of
# rerouted nets to the mapping script's count; mo-frozen-check fails when the
# committed file differs from the one that this mapping gives.
MO_FROZEN = $(MO_WORK)/frozen/dbr_mo_frozen.toml

.PHONY: mo-frozen mo-frozen-check
$(MO_FROZEN): $(ECO_ROOT)/eco/mo_frozen.py mo-map
	mkdir -p $(dir $@)
	$(PYTHON) $(ECO_ROOT)/eco/mo_frozen.py $(MO_RESULTS)/touched_nets.txt $(MO_RESULTS)/used_spares.txt $@

mo-frozen: $(MO_FROZEN)
	cp $(MO_FROZEN) $(ECO_ROOT)/signoff/dbr_mo_frozen.toml

mo-frozen-check: $(MO_FROZEN)
	diff -q $(MO_FROZEN) $(ECO_ROOT)/signoff/dbr_mo_frozen.toml

# ------------------------------------------------------------------------------
# Own checks and hand-off views of the changed layout
# ------------------------------------------------------------------------------
# The ECO level's targets with the metal-only work folder. The abstract must
# equal release 1.3's committed LEF.
.PHONY: mo-clock-tree mo-views-models mo-views mo-views-commit mo-compare-lef

mo-check-%:
	$(MO_MAKE) eco-check-$*

mo-clock-tree:
	$(MO_MAKE) eco-clock-tree

mo-views-models:
	$(MO_MAKE) eco-views-models

mo-views:
	$(MO_MAKE) eco-views

mo-views-commit:
	$(MO_MAKE) eco-views-commit

mo-compare-lef:
	$(MAKE) --no-print-directory compare-lef LEF_REFERENCE=views/dbr.lef LEF_CANDIDATE=$(MO_WORK)/views/dbr.lef

# ------------------------------------------------------------------------------
# Routing of touched nets, other wiring held
# ------------------------------------------------------------------------------
# eco/mo_route.tcl runs through ORFS, which gives it the platform's LEFs.
# The trial rewires spare cluster c37 on a copy of the start and routes the
# touched nets. The bad trial leaves a net that lost two pins off the list,
# so its stubs stay on the moved pins and the checks must fail.
MO_ROUTE_TRIAL   = $(ECO_ROOT)/build/mo-route-trial
MO_ROUTE_DROPPED = $(ECO_ROOT)/tests/cases/own/route_trial_unlisted.txt

mo_route = $(ECO_ORFS) WORK_HOME=$(MO_ROUTE_TRIAL)/flow run RUN_SCRIPT=$(ECO_ROOT)/eco/mo_route.tcl \
	RUN_LOG_NAME_STEM=$(2) MO_ROUTE_INPUT=$(MO_ROUTE_TRIAL)/trial.odb MO_ROUTE_NETS=$(1) \
	MO_ROUTE_OUTPUT=$(MO_ROUTE_TRIAL)/$(2).odb > $(MO_ROUTE_TRIAL)/$(2).log 2>&1; \
	grep -h "mo_route:" $(MO_ROUTE_TRIAL)/$(2).log | grep -v "FLW-094[57]"; \
	! grep -q "ERROR\|Error:" $(MO_ROUTE_TRIAL)/$(2).log && grep -q "the whole routing took" $(MO_ROUTE_TRIAL)/$(2).log

.PHONY: mo-route-trial mo-route-trial-bad
$(MO_ROUTE_TRIAL)/trial.odb: $(ECO_START) $(ECO_ROOT)/tests/cases/own/route_trial_map.tcl
	mkdir -p $(MO_ROUTE_TRIAL)
	TRIAL_INPUT=$(ECO_START) TRIAL_OUTPUT=$@.part TRIAL_NETS=$(MO_ROUTE_TRIAL)/nets.txt \
	    openroad -no_init -exit tests/cases/own/route_trial_map.tcl < /dev/null > $(MO_ROUTE_TRIAL)/map.log 2>&1 \
	    || { tail -5 $(MO_ROUTE_TRIAL)/map.log; exit 1; }
	mv $@.part $@

mo-route-trial: $(MO_ROUTE_TRIAL)/trial.odb
	@$(call mo_route,$(MO_ROUTE_TRIAL)/nets.txt,routed)

mo-route-trial-bad: $(MO_ROUTE_TRIAL)/trial.odb
	grep -v -x -f $(MO_ROUTE_DROPPED) $(MO_ROUTE_TRIAL)/nets.txt > $(MO_ROUTE_TRIAL)/nets_bad.txt
	@if $(call mo_route,$(MO_ROUTE_TRIAL)/nets_bad.txt,routed_bad); then \
	    echo "$@: passed on a bad input"; exit 1; fi; \
	echo "$@: failed as expected"

# ------------------------------------------------------------------------------
# Layout pictures and spare map
# ------------------------------------------------------------------------------
# runs/mo_spare_layout.png marks every cluster and the used spares in green;
# runs/mo_spare_area.png shows the used spares with the new wiring.
# runs/mo_spare_map.tsv is the spare map of the changed layout.
MO_PICTURE = $(MO_WORK)/picture/spares

.PHONY: mo-spare-picture mo-spare-map
mo-spare-picture:
	mkdir -p $(dir $(MO_PICTURE))
	PICTURE_ODB=$(MO_RESULTS)/6_final.odb PICTURE_OUT=$(MO_PICTURE) SPARES_USED=$(MO_RESULTS)/used_spares.txt \
	    PICTURE_NETS=$(MO_RESULTS)/touched_nets.txt \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(ECO_ROOT)/scripts/spare_picture.tcl < /dev/null \
	    > $(MO_PICTURE).log 2>&1 || { tail -5 $(MO_PICTURE).log; exit 1; }
	[ -s $(MO_PICTURE).png ] && [ -s $(MO_PICTURE)_used.png ] || { echo "mo-spare-picture: no picture"; exit 1; }
	convert $(MO_PICTURE).png -draw "$$(cat $(MO_PICTURE).mvg)" -resize 720x -colors 256 -strip \
	    $(ECO_ROOT)/runs/mo_spare_layout.png
	convert $(MO_PICTURE)_used.png -draw "$$(cat $(MO_PICTURE)_used.mvg)" -resize 720x -colors 256 -strip \
	    $(ECO_ROOT)/runs/mo_spare_area.png

mo-spare-map:
	$(MO_MAKE) eco-spare-map
	sed '1s/spare_map.tsv : written by make eco-spare-map/mo_spare_map.tsv : written by make mo-spare-map/' $(MO_WORK)/spare_map.tsv \
	    > $(ECO_ROOT)/runs/mo_spare_map.tsv
