# ==============================================================================
# views_sdc.tcl : constraints of one mode resolved for hand-off
# ==============================================================================

# The project's SDC sources the sign-off command's helpers, which place the
# port budgets at a register clock pin near the mean clock arrival. The chip
# owner gets the result as plain SDC, read on the final layout at the slow
# corner with the tree propagated.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
