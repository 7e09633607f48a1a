# ==============================================================================
# Makefile.mo2.inc : release 1.5, metal-only change on release 1.4
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The patched copy takes release 1.4's series and then its own. The start is
# release 1.4's final database in build/mo, rebuilt by make.
MO2_WORK    := $(ECO_ROOT)/build/mo2
MO2_PATCHES := $(ECO_ROOT)/eco/no_lane $(ECO_ROOT)/eco/read_hold
MO2_CONFIG  := signoff/dbr_mo2.toml
MO2_MAKE     = $(MAKE) --no-print-directory ECO_WORK=$(MO2_WORK) ECO_PATCHES="$(MO2_PATCHES)" ECO_LEVEL=dbr_mo2 \
               ECO_OWN_TARGETS=mo2 ECO_OWN_VIEWS_COMMIT=$(ECO_ROOT)/eco/views_mo2

.PHONY: mo2-src mo2-cases-check mo2-synth mo2-bench mo2-bench-unfixed

# ------------------------------------------------------------------------------
# Patched copy and its synthesis
# ------------------------------------------------------------------------------
mo2-src:
	$(MO2_MAKE) eco-src

mo2-cases-check:
	$(MO2_MAKE) eco-cases-check

mo2-synth:
	$(MO2_MAKE) eco-synth

# Testbench, mutants and coverage of the patched copy
mo2-bench: mo2-src
	$(SIGNOFF) run $(MO2_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-mo2-bench

# The same copy without the RTL change, which still clears the read word on
# a core reset: the bench must fail on the reads across a core reset. Only
# the runs' logs are searched, because the bench's build log and objects
# hold the message's source text whatever the runs did.
MO2_UNFIXED_WORK    := $(ECO_ROOT)/build/mo2-unfixed
MO2_UNFIXED_PATCHES  = $(ECO_ROOT)/eco/no_lane \
                       $(filter-out %/0001-rtl-read-word-hold.patch,$(sort $(wildcard $(ECO_ROOT)/eco/read_hold/*.patch)))
MO2_UNFIXED_SAYS    := read across core reset
mo2_unfixed_bench    = $(SIGNOFF) run $(MO2_CONFIG) -D copy=mo2-unfixed --only lock,design,bench \
                       --out build/signoff-mo2-unfixed; status=$$?; \
                       grep -h "^ERROR .*$(MO2_UNFIXED_SAYS)" build/signoff-mo2-unfixed/bench/run.*.log | head -5; \
                       exit $$status

mo2-bench-unfixed:
	$(MAKE) --no-print-directory ECO_WORK=$(MO2_UNFIXED_WORK) ECO_PATCHES="$(MO2_UNFIXED_PATCHES)" eco-src
	@$(call expect_fail,bash -c '$(mo2_unfixed_bench)',$(MO2_UNFIXED_SAYS))

# ------------------------------------------------------------------------------
# Metal-only layout
# ------------------------------------------------------------------------------
# As for release 1.4, each stage keeps the hash of its inputs' content in its
# stamp. The start is release 1.4's final database and its used-spare list.
MO2_START   = $(MO_RESULTS)/6_final.odb
MO2_RESULTS = $(MO2_WORK)/flow/results/ihp-sg13g2/dbr/base
MO2_LOGS    = $(MO2_WORK)/flow/logs/ihp-sg13g2/dbr/base
MO2_STAMPS  = $(MO2_WORK)/stamps
MO2_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk \
              DBR_ROOT=$(ECO_ROOT) NUM_CORES=$(MO_THREADS) WORK_HOME=$(MO2_WORK)/flow

mo2_stage = key=$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ "$$key" = "$$(cat $(MO2_STAMPS)/$(1) 2> /dev/null)" ]; then \
	    echo "mo2 $(1): inputs unchanged"; exit 0; fi; \
	rm -f $(MO2_STAMPS)/$(1); mkdir -p $(MO2_STAMPS); \
	$(3) && echo "$$key" > $(MO2_STAMPS)/$(1)

.PHONY: mo2-map mo2-route mo2-layout

# Spare cells rewired in a copy of the start; no wire changes here
mo2-map: mo-layout
	@$(call mo2_stage,map,$(MO2_START) $(MO_RESULTS)/used_spares.txt $(ECO_ROOT)/eco/read_hold_map.tcl,\
	    mkdir -p $(MO2_RESULTS) $(MO2_LOGS) \
	    && MO_MAP_INPUT=$(MO2_START) MO_MAP_USED=$(MO_RESULTS)/used_spares.txt MO_MAP_OUT=$(MO2_RESULTS) \
	        openroad -no_init -exit $(ECO_ROOT)/eco/read_hold_map.tcl < /dev/null > $(MO2_LOGS)/read_hold_map.log 2>&1 \
	    && grep "^read_hold_map: [0-9]" $(MO2_LOGS)/read_hold_map.log \
	    || { grep "FAIL\|ERROR\|Error" $(MO2_LOGS)/read_hold_map.log; exit 1; })

# The touched nets routed with every other wire held. A reset net's own
# Metal2 passing over a moved reset pin is cut as well, with the distance of
# the Metal2 spacing and a via's enclosure.
MO2_CLEAR_UM := 0.3

mo2-route: mo2-map
	@$(call mo2_stage,route,$(MO2_RESULTS)/read_hold_mapped.odb $(MO2_RESULTS)/touched_nets.txt <(echo $(MO2_CLEAR_UM)) \
	    $(addprefix $(ECO_ROOT)/eco/,mo_route.tcl mo_scratch.tcl mo_wire.tcl) $(MO_RESULTS)/6_final.sdc,\
	    cp $(MO_RESULTS)/6_final.sdc $(MO2_RESULTS)/5_route.sdc \
	    && $(MO2_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/mo_route.tcl RUN_LOG_NAME_STEM=5_mo_route \
	        MO_ROUTE_INPUT=$(MO2_RESULTS)/read_hold_mapped.odb MO_ROUTE_NETS=$(MO2_RESULTS)/touched_nets.txt \
	        MO_ROUTE_CLEAR_UM=$(MO2_CLEAR_UM) \
	        MO_ROUTE_OUTPUT=$(MO2_RESULTS)/5_route.odb > $(MO2_WORK)/route.log 2>&1 \
	    && grep -h "mo_route:" $(MO2_LOGS)/5_mo_route.log | grep -v "FLW-094[57]" \
	    && ! grep -q "ERROR\|Error:" $(MO2_WORK)/route.log && grep -q "the whole routing took" $(MO2_WORK)/route.log \
	    || { tail -30 $(MO2_WORK)/route.log; exit 1; })

# Extraction and timing, the finishing stage, GDS and density fill
mo2-layout: mo2-route
	@$(call mo2_stage,layout,$(MO2_RESULTS)/5_route.odb $(ECO_ROOT)/flow/eco_parasitics.tcl $(ECO_ROOT)/flow/fill.py,\
	    $(MO2_ORFS) ECO_INPUT=5_route.odb ECO_NAME=5_mo_after run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_parasitics.tcl \
	        RUN_LOG_NAME_STEM=5_mo_after > $(MO2_WORK)/layout.log 2>&1 \
	    && grep -h "FLW-0963" $(MO2_LOGS)/5_mo_after.log \
	    && $(MO2_ORFS) do-finish do-gds >> $(MO2_WORK)/layout.log 2>&1 \
	    && $(or $(PYTHON_EXE),python3) $(ECO_ROOT)/flow/fill.py $(MO2_RESULTS)/6_final.gds $(MO2_RESULTS)/6_fill.gds.part \
	        $(FILL_WORKERS) > $(MO2_LOGS)/6_fill.log 2>&1 \
	    && mv $(MO2_RESULTS)/6_fill.gds.part $(MO2_RESULTS)/6_fill.gds && grep "^fill:" $(MO2_LOGS)/6_fill.log \
	    || { tail -30 $(MO2_WORK)/layout.log; exit 1; })

# ------------------------------------------------------------------------------
# Sign-off's record of the change
# ------------------------------------------------------------------------------
MO2_FROZEN = $(MO2_WORK)/frozen/dbr_mo2_frozen.toml

.PHONY: mo2-frozen mo2-frozen-check
$(MO2_FROZEN): $(ECO_ROOT)/eco/mo_frozen.py mo2-map
	mkdir -p $(dir $@)
	$(PYTHON) $(ECO_ROOT)/eco/mo_frozen.py $(MO2_RESULTS)/touched_nets.txt $(MO2_RESULTS)/used_spares.txt $@ \
	    --before $(MO_RESULTS)/used_spares.txt

mo2-frozen: $(MO2_FROZEN)
	cp $(MO2_FROZEN) $(ECO_ROOT)/signoff/dbr_mo2_frozen.toml

mo2-frozen-check: $(MO2_FROZEN)
	diff -q $(MO2_FROZEN) $(ECO_ROOT)/signoff/dbr_mo2_frozen.toml

# ------------------------------------------------------------------------------
# Masks against release 1.4
# ------------------------------------------------------------------------------
# Release 1.4's GDS is not in the repository. Its per-layer fingerprints, as
# rebuilt by make, stand for its masks, and the change is held to Metal1 to
# Metal4 and Via1 to Via3 against it.
MO2_LAYERS := $(ECO_ROOT)/eco/release_1_4_layers.tsv
MO2_GDS    := $(MO2_RESULTS)/6_fill.gds
MO2_MASKS  := $(MO2_WORK)/masks.txt

.PHONY: mo2-fingerprints mo2-start-check mo2-masks

mo2-fingerprints:
	@[ -n "$(MO_FINGERPRINT_FROM)" ] || { echo "mo2-fingerprints: give MO_FINGERPRINT_FROM, the run and commit"; exit 1; }
	$(GDS_LAYERS) fingerprint $(MO_GDS) -o $(MO2_LAYERS) \
	    --title "Written by make mo2-fingerprints from $(MO_FINGERPRINT_FROM)"

mo2-start-check: mo-layout
	$(GDS_LAYERS) compare $(MO2_LAYERS) $(MO_GDS)

mo2-masks: mo2-start-check
	@rm -f $(MO2_MASKS)
	@[ -s $(MO2_GDS) ] || { echo "mo2-masks: FAIL no $(MO2_GDS)"; exit 1; }
	@mkdir -p $(dir $(MO2_MASKS))
	$(GDS_LAYERS) compare $(MO_GDS) $(MO2_GDS) --masks $(MO2_MASKS) --allow $(MO_MASKS_ALLOWED)
	@echo "mo2-masks: $$(wc -l < $(MO2_MASKS)) changed masks in $(MO2_MASKS)"

# ------------------------------------------------------------------------------
# Own checks and hand-off views of the changed layout
# ------------------------------------------------------------------------------
# The abstract must equal release 1.3's committed LEF.
.PHONY: mo2-clock-tree mo2-views-models mo2-views mo2-views-commit mo2-compare-lef mo2-spare-map

mo2-check-%:
	$(MO2_MAKE) eco-check-$*

mo2-clock-tree:
	$(MO2_MAKE) eco-clock-tree

mo2-views-models:
	$(MO2_MAKE) eco-views-models

mo2-views:
	$(MO2_MAKE) eco-views

mo2-views-commit:
	$(MO2_MAKE) eco-views-commit

mo2-compare-lef:
	$(MAKE) --no-print-directory compare-lef LEF_REFERENCE=views/dbr.lef LEF_CANDIDATE=$(MO2_WORK)/views/dbr.lef

mo2-spare-map:
	$(MO2_MAKE) eco-spare-map
	sed '1s/spare_map.tsv : written by make eco-spare-map/mo2_spare_map.tsv : written by make mo2-spare-map/' \
	    $(MO2_WORK)/spare_map.tsv > $(ECO_ROOT)/runs/mo2_spare_map.tsv

# runs/mo2_spare_layout.png marks every cluster and the used spares in green;
# runs/mo2_spare_area.png shows the used spares with the touched nets
MO2_PICTURE = $(MO2_WORK)/picture/spares

.PHONY: mo2-spare-picture
mo2-spare-picture:
	mkdir -p $(dir $(MO2_PICTURE))
	PICTURE_ODB=$(MO2_RESULTS)/6_final.odb PICTURE_OUT=$(MO2_PICTURE) SPARES_USED=$(MO2_RESULTS)/used_spares.txt \
	    PICTURE_NETS=$(MO2_RESULTS)/touched_nets.txt \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(ECO_ROOT)/scripts/spare_picture.tcl < /dev/null \
	    > $(MO2_PICTURE).log 2>&1 || { tail -5 $(MO2_PICTURE).log; exit 1; }
	[ -s $(MO2_PICTURE).png ] && [ -s $(MO2_PICTURE)_used.png ] || { echo "mo2-spare-picture: no picture"; exit 1; }
	convert $(MO2_PICTURE).png -draw "$$(cat $(MO2_PICTURE).mvg)" -resize 720x -colors 256 -strip \
	    $(ECO_ROOT)/runs/mo2_spare_layout.png
	convert $(MO2_PICTURE)_used.png -draw "$$(cat $(MO2_PICTURE)_used.mvg)" -resize 720x -colors 256 -strip \
	    $(ECO_ROOT)/runs/mo2_spare_area.png
