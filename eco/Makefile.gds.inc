# ==============================================================================
# Makefile.gds.inc : release 1.4 masks against release 1.3's GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Release 1.3's GDS is not in the repository, so its per-layer fingerprints
# stand for the masks already made. The start is the flow's own filled GDS,
# brought up to date first; a GDS given as MO_START_GDS is read as it stands.
GDS_PYTHON       = $(or $(PYTHON_EXE),python3)
GDS_LAYERS       = $(GDS_PYTHON) $(ECO_ROOT)/scripts/gds_layers.py
MO_LAYERS       := $(ECO_ROOT)/eco/release_1_3_layers.tsv
MO_START_GDS    ?= $(FLOW_RESULTS)/6_fill.gds
MO_START_STAGE   = $(if $(filter $(FLOW_RESULTS)/6_fill.gds,$(abspath $(MO_START_GDS))),$(FLOW_STAMPS)/fill.done)
MO_GDS          ?= $(MO_WORK)/flow/results/ihp-sg13g2/dbr/base/6_fill.gds
MO_MASKS        := $(MO_WORK)/masks.txt
MO_GDS_SCRATCH  := $(ECO_ROOT)/build/scratch/gds

# The change is held to these masks. A higher mask that a net truly needs is
# added to MO_MASKS_RELEASED, with its reason, and is then listed as changed.
MO_MASKS_ALLOWED  := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
MO_MASKS_RELEASED :=

gds_comma := ,

.PHONY: mo-fingerprints mo-start-check mo-start-check-bad mo-masks mo-masks-bad

# ------------------------------------------------------------------------------
# Release 1.3's fingerprints
# ------------------------------------------------------------------------------
# Rewrites the committed table, so both the GDS and a note of where it came
# from must be given
mo-fingerprints:
	@[ -n "$(MO_FINGERPRINT_GDS)" ] || { echo "mo-fingerprints: give MO_FINGERPRINT_GDS"; exit 1; }
	@[ -n "$(MO_FINGERPRINT_FROM)" ] || { echo "mo-fingerprints: give MO_FINGERPRINT_FROM, the run and commit"; exit 1; }
	$(GDS_LAYERS) fingerprint $(MO_FINGERPRINT_GDS) -o $(MO_LAYERS) \
	    --title "Written by make mo-fingerprints from $(MO_FINGERPRINT_FROM)"

# ------------------------------------------------------------------------------
# Start against release 1.3
# ------------------------------------------------------------------------------
mo-start-check: $(MO_START_STAGE)
	$(GDS_LAYERS) compare $(MO_LAYERS) $(MO_START_GDS)

# The start with one Activ shape moved in a copy of one placed cell
mo-start-check-bad: $(MO_START_STAGE)
	@mkdir -p $(MO_GDS_SCRATCH)
	$(GDS_PYTHON) $(ECO_ROOT)/tests/cases/own/gds_moved_shape.py $(MO_START_GDS) $(MO_GDS_SCRATCH)/moved_shape.gds
	@$(call expect_fail,$(GDS_LAYERS) compare $(MO_LAYERS) $(MO_GDS_SCRATCH)/moved_shape.gds,^FAIL changed: Activ$$)

# ------------------------------------------------------------------------------
# Changed masks of release 1.4
# ------------------------------------------------------------------------------
mo-masks: mo-start-check
	@rm -f $(MO_MASKS)
	@[ -s $(MO_GDS) ] || { echo "mo-masks: FAIL no $(MO_GDS)"; exit 1; }
	@mkdir -p $(dir $(MO_MASKS))
	$(GDS_LAYERS) compare $(MO_START_GDS) $(MO_GDS) --masks $(MO_MASKS) \
	    --allow $(MO_MASKS_ALLOWED)$(if $(strip $(MO_MASKS_RELEASED)),$(gds_comma)$(strip $(MO_MASKS_RELEASED)))
	@echo "mo-masks: $$(wc -l < $(MO_MASKS)) changed masks in $(MO_MASKS)"

# One Metal2 and one Metal5 shape moved in a copy of the start: Metal5 must
# stop the list, and both must be listed
mo-masks-bad: $(MO_START_STAGE)
	@mkdir -p $(MO_GDS_SCRATCH)
	$(GDS_PYTHON) $(ECO_ROOT)/tests/cases/own/gds_moved_shape.py $(MO_START_GDS) $(MO_GDS_SCRATCH)/moved_metal.gds \
	    --layer 10/0 --layer 67/0
	@$(call expect_fail,$(GDS_LAYERS) compare $(MO_START_GDS) $(MO_GDS_SCRATCH)/moved_metal.gds \
	    --masks $(MO_GDS_SCRATCH)/masks.txt --allow $(MO_MASKS_ALLOWED),^FAIL changed: Metal5$$)
	@printf 'Metal2\t10\nMetal5\t67\n' | cmp -s - $(MO_GDS_SCRATCH)/masks.txt \
	    || { echo "$@: the mask list is not Metal2 and Metal5"; exit 1; }
