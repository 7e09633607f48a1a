# ==============================================================================
# pdn.tcl : power grid of dbr, Metal1 rails to TopMetal1 pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and carries nothing of this block.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 30.24 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.40 -offset 12.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and are
# joined to the Metal5 straps that cross them. The strap pitch (8 rows) is
# shorter than the 38.8 um VDD! stubs at the SRAM's pin edge, so every stub
# is crossed. It must stay an even number of rows: with 9, every VSS strap
# lay over a Metal1 rail and blocked its vias (PDN-0179).
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
    -halo [lrepeat 4 2.0]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
