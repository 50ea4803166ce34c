# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]

read_physical
load_stage $build_dir/4_scan.odb

# Drop synthesis buffers and isolate the ports. buffer_ports skips inputs under
# case analysis, so the test enables are freed for it.
remove_buffers
set test_ports [get_ports $test_enables]
unset_case_analysis $test_ports
buffer_ports
set_case_analysis 0 $test_ports

# Place for timing at the slow corner
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Stitch the chains by location
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement

# Report timing at this point
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 5_1_global
