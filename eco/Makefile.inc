# ==============================================================================
# Makefile.inc : patched copy, its synthesis and the layout ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# ECO_START is the routed database that the ECO starts from. Its SDC, the
# hold ECO stage's parasitics and the synthesis netlist are read from the
# same folder. ECO_PATCHES is a folder of patch files, applied in name
# order, or a list of them. No series is committed: release 1.2's is at
# commit 259a860, from which that release is rebuilt.
ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK    ?= $(ECO_ROOT)/build/eco
ECO_START   ?= $(FLOW_RESULTS)/6_final.odb
ECO_PATCHES ?=
ECO_LEVEL   ?= dbr_eco

# ORFS runs in its own folder, so the work folder is made absolute
override ECO_WORK := $(abspath $(ECO_WORK))

ECO_SRC       := $(ECO_WORK)/src
ECO_COPIED    := rtl model tb tests design.json
ECO_PATCH_SET  = $(abspath $(foreach item,$(ECO_PATCHES),$(if $(wildcard $(item)/.),$(sort $(wildcard $(item)/*.patch)),$(item))))

ECO_START_DIR = $(dir $(abspath $(ECO_START)))
ECO_START_SDC = $(ECO_START_DIR)6_final.sdc
ECO_BASE_V    = $(ECO_START_DIR)1_2_yosys.v
ECO_SPEF_SLOW = $(ECO_START_DIR)5_4_eco_after_slow.spef
ECO_SPEF_FAST = $(ECO_START_DIR)5_4_eco_after_fast.spef

# The release's own stages run first only when the ECO starts from them
ECO_OWN_START = $(filter $(FLOW_RESULTS)/6_final.odb,$(abspath $(ECO_START)))

.PHONY: eco-src eco-cases-check eco-reset

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# The patch goes onto a fresh copy of the sources. Files whose content did
# not change keep their dates in the copy, so later stages follow content
# only. The copy's design.json is rewritten with the copy's paths, plusargs
# such as +cases= included, for a sign-off configuration of the ECO level.
ECO_DESIGN = $(ECO_WORK)/design.json

eco_design = import json, os, sys; \
	design = json.load(open(sys.argv[1])); \
	copied = lambda path: sys.argv[2] + "/" + path if os.path.exists(os.path.join(sys.argv[3], path)) else path; \
	design["files"] = [copied(path) for path in design["files"]]; \
	design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]; \
	design["bench"]["data"] = [copied(path) for path in design["bench"]["data"]]; \
	plusarg = lambda word: word.split("=")[0] + "=" + copied(word.split("=", 1)[1]) if word.startswith("+") and "=" in word else word; \
	design["bench"]["plusargs"] = [" ".join(plusarg(word) for word in line.split()) for line in design["bench"]["plusargs"]]; \
	design["model"] = copied(design["model"]); \
	json.dump(design, open(sys.argv[4], "w"), indent=2); \
	print("eco-src: " + sys.argv[4])

eco-src:
	@[ -n "$(strip $(ECO_PATCH_SET))" ] || { echo "eco-src: ECO_PATCHES names no patch file"; exit 1; }
	@for patch in $(ECO_PATCH_SET); do \
	    [ -s $$patch ] || { echo "eco-src: no patch file $$patch"; exit 1; }; \
	done
	rm -rf $(ECO_SRC).part
	mkdir -p $(ECO_SRC).part
	cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC).part/
	for patch in $(ECO_PATCH_SET); do \
	    patch -p1 -s -d $(ECO_SRC).part < $$patch || exit 1; \
	done
	! find $(ECO_SRC).part -name '*.rej' -o -name '*.orig' | grep .
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).part/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).part
	$(PYTHON) -c '$(eco_design)' $(ECO_SRC)/design.json $(patsubst $(ECO_ROOT)/%,%,$(ECO_SRC)) $(ECO_SRC) \
	    $(ECO_DESIGN)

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
	scripts/reset_xsim.sh $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# ------------------------------------------------------------------------------
# Patched synthesis
# ------------------------------------------------------------------------------
# The release's synthesis script and settings, in a work folder of its own so
# that none of the release's stages runs again. Each ECO stage keeps the hash
# of its inputs' content in its stamp and runs again only when that changes.
ECO_STAMPS  := $(ECO_WORK)/stamps
ECO_RTL      = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
ECO_SYNTH    = $(ECO_WORK)/synth/results/ihp-sg13g2/dbr/base/1_2_yosys.v
ECO_RESULTS  = $(ECO_WORK)/flow/results/ihp-sg13g2/dbr/base
ECO_LOGS     = $(ECO_WORK)/flow/logs/ihp-sg13g2/dbr/base
ECO_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk \
           DBR_ROOT=$(ECO_ROOT) DBR_RTL="$(ECO_RTL)" NUM_CORES=$(NUM_CORES)

# Runs a stage's recipe unless its stamp holds the hash of these inputs
eco_stage = key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(ECO_STAMPS)/$(1) 2> /dev/null)" ]; then \
	    echo "eco $(1): inputs unchanged"; exit 0; fi; \
	rm -f $(ECO_STAMPS)/$(1); mkdir -p $(ECO_STAMPS); \
	$(3) && echo "$$key" > $(ECO_STAMPS)/$(1)

.PHONY: eco-synth eco-cones eco-layout

eco-synth: eco-src
	@$(call eco_stage,synth,$(ECO_RTL) $(addprefix $(ECO_ROOT)/,flow/synth.tcl flow/dbr.sdc constraints/func.sdc flow/config.mk),\
	    rm -rf $(ECO_WORK)/synth && $(ECO_ORFS) WORK_HOME=$(ECO_WORK)/synth \
	        do-yosys-canonicalize do-yosys do-1_synth > $(ECO_WORK)/synth.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/synth.log; exit 1; })

# ------------------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------------------
ECO_CONES = $(ECO_WORK)/cones.tcl

eco-cones: eco-synth $(if $(ECO_OWN_START),$(FLOW_STAMPS)/synth.done)
	@$(call eco_stage,cones,$(ECO_BASE_V) $(ECO_SYNTH) $(ECO_ROOT)/eco/cones.py,\
	    $(PYTHON) $(ECO_ROOT)/eco/cones.py --release $(ECO_BASE_V) --patched $(ECO_SYNTH) \
	        --liberty $(ECO_LIBERTY) --out $(ECO_CONES) > $(ECO_WORK)/cones.log && cat $(ECO_WORK)/cones.log)

# ------------------------------------------------------------------------------
# Layout ECO on the routed start
# ------------------------------------------------------------------------------
# The start database and its extracted parasitics start it. The result is
# 5_route.odb of the ECO's own work folder, finished, merged into GDS and
# filled there as the release is.
ECO_REPORT = $(ECO_RESULTS)/eco_cells.txt

eco-layout: eco-cones $(if $(ECO_OWN_START),$(FLOW_STAMPS)/final.done)
	@$(call eco_stage,layout,$(ECO_CONES) $(ECO_START) $(ECO_START_SDC) $(ECO_ROOT)/eco/eco.tcl $(ECO_ROOT)/flow/config.mk \
	    $(addprefix $(ECO_ROOT)/flow/,layers.tcl route.tcl rc.tcl evaluator_nets.tcl fill.py),\
	    rm -rf $(ECO_WORK)/flow && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) \
	    && cp $(ECO_START) $(ECO_RESULTS)/eco_start.odb && cp $(ECO_START_SDC) $(ECO_RESULTS)/eco_start.sdc \
	    && cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc \
	    && $(ECO_ORFS) WORK_HOME=$(ECO_WORK)/flow run RUN_SCRIPT=$(ECO_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	        ECO_CONES=$(ECO_CONES) ECO_REPORT=$(ECO_REPORT) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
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

# ------------------------------------------------------------------------------
# Trial on the routed release
# ------------------------------------------------------------------------------
# The ECO with a patch that changes no function, on the release's routed
# database, must leave every spare cell as placed: the same 720 cells (40
# clusters of 18) with their masters, places, orientation, status,
# dont_touch and nets, and no new load on a spare tie net.
ECO_TRIAL        = $(ECO_ROOT)/build/eco-trial
ECO_TRIAL_PATCH  = $(ECO_ROOT)/tests/cases/own/eco_trial.patch
ECO_TRIAL_SPARES = 720

# Writes the spare table of database $(1) to $(2).txt and compares it with
# table $(3) if one is given
eco_spares = SPARES_DB=$(1) SPARES_OUT=$(2).txt SPARES_COUNT=$(ECO_TRIAL_SPARES) SPARES_START=$(3) \
	openroad -no_init -exit $(ECO_ROOT)/eco/spares.tcl < /dev/null > $(2).log 2>&1; status=$$?; \
	grep "^spares" $(2).log; \
	grep -q "^spares: " $(2).log || { tail -5 $(2).log; exit 1; }; \
	[ $$status -eq 0 ] && grep -q "^spares: .* 0 differences" $(2).log

.PHONY: eco-trial eco-trial-bad
eco-trial:
	@[ -s $(ECO_START) ] || { echo "$@: no start database $(ECO_START)"; exit 1; }
	$(MAKE) --no-print-directory eco-layout ECO_WORK=$(ECO_TRIAL) ECO_PATCHES=$(ECO_TRIAL_PATCH)
	@$(call eco_spares,$(ECO_START),$(ECO_TRIAL)/spares_start,)
	@$(call eco_spares,$(ECO_TRIAL)/flow/results/ihp-sg13g2/dbr/base/6_final.odb,$(ECO_TRIAL)/spares_eco,$(ECO_TRIAL)/spares_start.txt)

# A copy of the start with one spare removed, one moved and one input
# moved to another tie net must fail the comparison on each
ECO_TRIAL_BAD    = $(ECO_TRIAL)/bad
ECO_TRIAL_FAULTS = "spare_c00_nand2_a missing" "spare_c01_inv_a moved" "spare_c02_buf4 pin A" "719 spare cells"

eco-trial-bad:
	@[ -s $(ECO_START) ] || { echo "$@: no start database $(ECO_START)"; exit 1; }
	mkdir -p $(ECO_TRIAL_BAD)
	@$(call eco_spares,$(ECO_START),$(ECO_TRIAL_BAD)/spares_start,)
	FAULTS_DB=$(ECO_START) FAULTS_OUT=$(ECO_TRIAL_BAD)/faults.odb \
	    openroad -no_init -exit tests/cases/own/eco_trial_faults.tcl < /dev/null > $(ECO_TRIAL_BAD)/faults.log 2>&1 \
	    || { tail -5 $(ECO_TRIAL_BAD)/faults.log; exit 1; }
	@out=$$($(call eco_spares,$(ECO_TRIAL_BAD)/faults.odb,$(ECO_TRIAL_BAD)/spares_faults,$(ECO_TRIAL_BAD)/spares_start.txt)); \
	status=$$?; echo "$$out"; \
	if [ $$status -eq 0 ]; then echo "$@: passed on a bad input"; exit 1; fi; \
	for fault in $(ECO_TRIAL_FAULTS); do \
	    grep -q -- "FAIL: $$fault" <<< "$$out" || { echo "$@: no failure for $$fault"; exit 1; }; \
	done; \
	echo "$@: failed as expected"

# ------------------------------------------------------------------------------
# Own checks on the ECO layout
# ------------------------------------------------------------------------------
include $(ECO_ROOT)/eco/Makefile.own.inc

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# layout.png and area.png in the picture folder: the ECO's layout with its
# new cells circled, cone cells yellow, flip-flops red, antenna diodes cyan
# and repair cells magenta
ECO_PICTURE = $(ECO_WORK)/picture/raw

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
	    $(dir $(ECO_PICTURE))layout.png
	convert $(ECO_PICTURE)_area.png -draw "$$(cat $(ECO_PICTURE)_area.mvg)" -resize 720x -colors 256 -strip \
	    $(dir $(ECO_PICTURE))area.png

# ------------------------------------------------------------------------------
# Sign-off's record of the ECO's changes
# ------------------------------------------------------------------------------
# signoff/$(ECO_LEVEL)_frozen.toml names every cell that the ECO reports as a
# new clock sink or swept and sets the cell goals to its counts.
# eco-frozen-check fails when the committed file differs from the one this
# layout gives.
ECO_FROZEN = $(ECO_WORK)/$(ECO_LEVEL)_frozen.toml

.PHONY: eco-frozen eco-frozen-check
$(ECO_FROZEN): $(ECO_REPORT) $(ECO_ROOT)/eco/frozen.py
	$(PYTHON) $(ECO_ROOT)/eco/frozen.py $(ECO_REPORT) $@

eco-frozen: $(ECO_FROZEN)
	cp $(ECO_FROZEN) $(ECO_ROOT)/signoff/$(ECO_LEVEL)_frozen.toml

eco-frozen-check: $(ECO_FROZEN)
	diff -q $(ECO_FROZEN) $(ECO_ROOT)/signoff/$(ECO_LEVEL)_frozen.toml
