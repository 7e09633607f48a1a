# ===========================================================================
# Makefile : build, test and sign-off of the dbr hard macro
# ===========================================================================
SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/dbr.toml
JOBS         ?= 8

.PHONY: all cases cases-check model-test bench early ci signoff

all: ci

# ---------------------------------------------------------------------------
# Model and vectors
# ---------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q -x own tests/cases build/cases

model-test:
	$(PYTHON) -m pytest -q model

# ---------------------------------------------------------------------------
# Testbench on the RTL
# ---------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------
include flow/Makefile.inc
include flow/Makefile.views.inc

# ---------------------------------------------------------------------------
# Synthesized size by unit, written into the specification
# ---------------------------------------------------------------------------
SIZE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
SIZE_LABEL   ?= the synthesized netlist
SIZE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
SIZE_SCRIPT  := $(PYTHON) scripts/size_by_unit.py --liberty $(SIZE_LIBERTY)

.PHONY: size size-bad
size: $(if $(filter $(FLOW_RESULTS)/1_2_yosys.v,$(SIZE_NETLIST)),$(FLOW_STAMPS)/synth.done)
	$(SIZE_SCRIPT) --netlist $(SIZE_NETLIST) --label "$(SIZE_LABEL)" --spec doc/spec.rst

# A lane unit's register outside every lane must stop the table
size-bad:
	@$(call expect_fail,$(SIZE_SCRIPT) --netlist tests/cases/own/size_lane_register_outside.v,FAIL lane unit dbr_window on window_mode_reg)

# ---------------------------------------------------------------------------
# The project's own checks
# ---------------------------------------------------------------------------
include scripts/Makefile.own.inc

# ---------------------------------------------------------------------------
# Patched copy and layout ECO on a routed database
# ---------------------------------------------------------------------------
include eco/Makefile.inc
include eco/Makefile.mo.inc
include eco/Makefile.mo2.inc
include eco/Makefile.gds.inc

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/ihp-sg13g2/dbr/base/3_place.odb --out build/signoff-early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# Sign-off from a clean checkout
# ---------------------------------------------------------------------------
signoff:
	JOBS=$(JOBS) scripts/signoff.sh
