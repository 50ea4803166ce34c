# Partition views for the top

source [file join [file dirname [info script]] common.tcl]

set corner $::env(TXHM_CORNER)
read_physical
read_libraries $corner
read_db $build_dir/5_2_place.odb

# Drop set_driving_cell, which the timing model would count into every arc. The
# constraints leave it out themselves when TXHM_TIMING_VIEW is set, and the copy
# is filtered as well.
set ::env(TXHM_TIMING_VIEW) 1
set source [open $sdc_file]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set view_sdc $build_dir/abstract_$corner.sdc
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
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the timing model of this corner, and the LEF once
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
puts "abstract: wrote $build_dir/${design}_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "abstract: wrote $build_dir/$design.lef"
}
