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
MO_MAKE     = $(MAKE) --no-print-directory ECO_WORK=$(MO_WORK) ECO_PATCHES=$(MO_PATCHES) ECO_LEVEL=dbr_mo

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
