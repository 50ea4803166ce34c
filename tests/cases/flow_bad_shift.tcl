# Deliberately bad shift constraints

# Hold scan_mode at the port, which holds every clock gate's test enable
set_case_analysis 1 [get_ports scan_mode]
