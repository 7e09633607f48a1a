# ==============================================================================
# Makefile.inc : release 1.2 patch, its synthesis and the layout ECO
# ==============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_WORK    := $(ECO_ROOT)/build/eco
ECO_SRC     := $(ECO_WORK)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_COPIED  := rtl model tb tests design.json

.PHONY: eco-src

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

include $(ECO_ROOT)/eco/Makefile.own.inc
