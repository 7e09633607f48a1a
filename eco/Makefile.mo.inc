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
