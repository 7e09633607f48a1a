# ==============================================================================
# Makefile.inc : release 1.2 patch, its synthesis and the layout ECO
# ==============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK    := $(ECO_ROOT)/build/eco
ECO_SRC     := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_COPIED  := rtl model tb tests design.json

.PHONY: eco-src eco-cases-check eco-reset

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The patch goes onto a fresh copy of the released sources. Files whose
# content did not change keep their dates in build/eco/src, so later stages
# follow content only.
eco-src:
	rm -rf $(ECO_SRC).part
	mkdir -p $(ECO_SRC).part
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC).part/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC).part < $$patch || exit 1; \
	done
	! find $(ECO_SRC).part -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).part/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).part

# ------------------------------------------------------------------------------
# Checks of the patched copy
# ------------------------------------------------------------------------------
# The vectors are regenerated from the patched model and must equal the
# patched copy's own.
eco-cases-check: eco-src
	rm -rf $(ECO_WORK)/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_WORK)/cases
	diff -r -q -x own $(ECO_SRC)/tests/cases $(ECO_WORK)/cases

eco-reset: eco-src
	scripts/reset_xsim.sh $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Patched synthesis
# ------------------------------------------------------------------------------
# The release's synthesis script and settings, in a work folder of its own so
# that none of the release's stages runs again. Each ECO stage keeps the hash
# of its inputs' content in its stamp and runs again only when that changes.
ECO_STAMPS   := $(ECO_WORK)/stamps
ECO_RTL       = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(wildcard $(ECO_ROOT)/rtl/*.v)))
ECO_SYNTH     = $(ECO_WORK)/synth/results/ihp-sg13g2/dbr/base/1_2_yosys.v
ECO_RESULTS   = $(ECO_WORK)/flow/results/ihp-sg13g2/dbr/base
ECO_LOGS      = $(ECO_WORK)/flow/logs/ihp-sg13g2/dbr/base
ECO_START     = $(FLOW_RESULTS)/6_final.odb
ECO_LIBERTY   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk \
           DBR_ROOT=$(ECO_ROOT) DBR_RTL="$(ECO_RTL)" NUM_CORES=$(NUM_CORES)

# Runs a stage's recipe unless its stamp holds the hash of these inputs
eco_stage = key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(ECO_STAMPS)/$(1) 2> /dev/null)" ]; then \
	    echo "eco $(1): inputs unchanged"; exit 0; fi; \
	rm -f $(ECO_STAMPS)/$(1); mkdir -p $(ECO_STAMPS); \
	$(3) && echo "$$key" > $(ECO_STAMPS)/$(1)

.PHONY: eco-synth eco-cones eco eco-layout

eco-synth: eco-src
	@$(call eco_stage,synth,$(ECO_RTL) $(addprefix $(ECO_ROOT)/,flow/synth.tcl flow/dbr.sdc constraints/func.sdc flow/config.mk),\
	    rm -rf $(ECO_WORK)/synth && $(ECO_ORFS) WORK_HOME=$(ECO_WORK)/synth \
	        do-yosys-canonicalize do-yosys do-1_synth > $(ECO_WORK)/synth.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/synth.log; exit 1; })

# ------------------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------------------
ECO_CONES = $(ECO_WORK)/cones.tcl

eco-cones: eco-synth $(FLOW_STAMPS)/synth.done
	@$(call eco_stage,cones,$(FLOW_RESULTS)/1_2_yosys.v $(ECO_SYNTH) $(ECO_ROOT)/eco/cones.py,\
	    $(PYTHON) $(ECO_ROOT)/eco/cones.py --release $(FLOW_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH) \
	        --liberty $(ECO_LIBERTY) --out $(ECO_CONES) > $(ECO_WORK)/cones.log && cat $(ECO_WORK)/cones.log)

# ------------------------------------------------------------------------------
# Layout ECO on the routed release
# ------------------------------------------------------------------------------
# The release's final database and its extracted parasitics start it. The
# result is 5_route.odb of the ECO's own work folder, finished, merged into
# GDS and filled there as the release is.
ECO_REPORT = $(ECO_RESULTS)/eco_cells.txt

eco-layout: eco-cones $(FLOW_STAMPS)/fill.done
	@$(call eco_stage,layout,$(ECO_CONES) $(ECO_START) $(ECO_ROOT)/eco/eco.tcl $(ECO_ROOT)/flow/config.mk \
	    $(addprefix $(ECO_ROOT)/flow/,layers.tcl route.tcl rc.tcl evaluator_nets.tcl fill.py),\
	    rm -rf $(ECO_WORK)/flow && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) \
	    && cp $(ECO_START) $(ECO_RESULTS)/eco_start.odb && cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc \
	    && cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc \
	    && $(ECO_ORFS) WORK_HOME=$(ECO_WORK)/flow run RUN_SCRIPT=$(ECO_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	        ECO_CONES=$(ECO_CONES) ECO_REPORT=$(ECO_REPORT) \
	        ECO_SPEF_SLOW=$(FLOW_RESULTS)/5_4_eco_after_slow.spef ECO_SPEF_FAST=$(FLOW_RESULTS)/5_4_eco_after_fast.spef \
	        > $(ECO_WORK)/eco.log 2>&1 \
	    && grep -h "FLW-09[78]" $(ECO_LOGS)/5_eco.log \
	    && $(ECO_ORFS) WORK_HOME=$(ECO_WORK)/flow ECO_INPUT=5_route.odb ECO_NAME=5_eco_after \
	        run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_eco_after >> $(ECO_WORK)/eco.log 2>&1 \
	    && grep -h "FLW-0963" $(ECO_LOGS)/5_eco_after.log \
	    && $(ECO_ORFS) WORK_HOME=$(ECO_WORK)/flow do-finish do-gds >> $(ECO_WORK)/eco.log 2>&1 \
	    && $(or $(PYTHON_EXE),python3) $(ECO_ROOT)/flow/fill.py $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_fill.gds.part \
	        $(FILL_WORKERS) > $(ECO_LOGS)/6_fill.log 2>&1 \
	    && mv $(ECO_RESULTS)/6_fill.gds.part $(ECO_RESULTS)/6_fill.gds && grep "^fill:" $(ECO_LOGS)/6_fill.log \
	    || { tail -30 $(ECO_WORK)/eco.log; exit 1; })

eco: eco-layout

# ------------------------------------------------------------------------------
# The release's own checks on the ECO layout
# ------------------------------------------------------------------------------
include $(ECO_ROOT)/eco/Makefile.own.inc

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# runs/eco_layout.png and runs/eco_area.png: the ECO's layout with its new
# cells circled, cone cells yellow, flip-flops red, antenna diodes cyan and
# repair cells magenta
ECO_PICTURE = $(ECO_WORK)/picture/eco

.PHONY: eco-picture
eco-picture:
	@[ -s $(ECO_RESULTS)/6_final.odb ] && [ -s $(ECO_REPORT) ] || { echo "eco-picture: no ECO layout yet"; exit 1; }
	mkdir -p $(dir $(ECO_PICTURE))
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_CELLS=$(ECO_REPORT) PICTURE_OUT=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui -exit $(ECO_ROOT)/eco/picture.tcl < /dev/null > $(ECO_PICTURE).log 2>&1 \
	    || { tail -5 $(ECO_PICTURE).log; exit 1; }
	for view in block area; do \
	    [ -s $(ECO_PICTURE)_$$view.png ] || { echo "eco-picture: no $$view picture"; exit 1; }; \
	done
	convert $(ECO_PICTURE)_block.png -draw "$$(cat $(ECO_PICTURE)_block.mvg)" -resize 720x -colors 256 -strip \
	    $(ECO_ROOT)/runs/eco_layout.png
	convert $(ECO_PICTURE)_area.png -draw "$$(cat $(ECO_PICTURE)_area.mvg)" -resize 720x -colors 256 -strip \
	    $(ECO_ROOT)/runs/eco_area.png

# ------------------------------------------------------------------------------
# Sign-off's record of the ECO's changes
# ------------------------------------------------------------------------------
# signoff/dbr_eco_frozen.toml names every cell and net that the ECO reports
# as changed and sets the cell goals to its counts. eco-frozen-check fails
# when the committed file differs from the one this layout gives.
ECO_FROZEN = $(ECO_WORK)/dbr_eco_frozen.toml

.PHONY: eco-frozen eco-frozen-check
$(ECO_FROZEN): $(ECO_REPORT) $(ECO_ROOT)/eco/frozen.py
	$(PYTHON) $(ECO_ROOT)/eco/frozen.py $(ECO_REPORT) $@

eco-frozen: $(ECO_FROZEN)
	cp $(ECO_FROZEN) $(ECO_ROOT)/signoff/dbr_eco_frozen.toml

eco-frozen-check: $(ECO_FROZEN)
	diff -q $(ECO_FROZEN) $(ECO_ROOT)/signoff/dbr_eco_frozen.toml
