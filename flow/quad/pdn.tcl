# Power grid of the quadrant partition
# Metal1 rails feed the cells, TopMetal1 straps carry the supply and are the
# partition's pins, and Metal5 straps over each memory join its Metal4 pins
# (VDD!, VDDARRAY!, VSS!) to the TopMetal1 straps above.

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 10.0 -spacing 46.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# memory grid
define_pdn_grid -name memory -macro -cells $::env(QUAD_SRAM) -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 24.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
