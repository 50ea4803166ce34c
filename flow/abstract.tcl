# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] closure_common.tcl]

# Write the views from the routed database, or for an early start of the top
# from the placed one with estimated parasitics
set corner $::env(TXHM_CORNER)
set source_stage $::env(TXHM_VIEW_SOURCE)
if {$source_stage eq "final"} {
  set source_db $build_dir/final/$design.odb
} else {
  set source_db $build_dir/$source_stage.odb
}
set final_dir $build_dir/views_$source_stage
file mkdir $final_dir
read_physical
read_libraries $corner
read_db $source_db

# Drop set_driving_cell, which the timing model would count into every arc. The
# constraints leave it out themselves when TXHM_TIMING_VIEW is set, and the copy
# is filtered as well.
set ::env(TXHM_TIMING_VIEW) 1
set ::clock_tree_built 1
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc $final_dir/abstract_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target
puts "abstract: reading $view_sdc"
read_sdc $view_sdc

# Write the view without the 5% derate, which the top applies to it as to any cell
unset_timing_derate
if {$source_stage eq "final"} {
  read_spef $build_dir/final/$design.spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the timing model of this corner, and the LEF once
write_timing_model -library_name ${design}_$corner -cell_name $design $final_dir/${design}_$corner.lib
puts "abstract: wrote $final_dir/${design}_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
  puts "abstract: wrote $final_dir/$design.lef"
}
