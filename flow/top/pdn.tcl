source flow/top/setup.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRIDS
# The top's grid and the slices' connections (flow/top/grid.tcl), built here without the rail-end
# feeds, which the placement stage adds (flow/top/place.tcl).
source flow/top/grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
