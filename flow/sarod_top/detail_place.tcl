# Top after detailed placement

# Repair setup, then add spare cell groups where the legal cells are still out of reach of one, and legalize them
source $::env(SAROD_ROOT)/flow/repair_setup.tcl
source $::env(SAROD_ROOT)/flow/spare_cells.tcl
detailed_placement
check_placement -verbose
