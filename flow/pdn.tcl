# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run the full die height and are the block's supply pins. TopMetal2 stays free for the chip.
# The rails connect straight up to TopMetal1. With Metal5 straps over the rows pdngen left the rails around
# each strap unconnected (PDN-0179), so Metal5 straps are drawn over the macros only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supply pins run upright on Metal4. VDD! covers the lower third of the macro and VDDARRAY! the upper part
# (mirrored in MX), so a 40 um pitch puts straps of both nets over each of them in either orientation.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
