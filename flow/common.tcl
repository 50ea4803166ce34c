# Flow setup shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(TXHM_BUILD)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# Read the level settings
source $::env(TXHM_SETTINGS)
set sdc_file $::env(TXHM_SDC)
set dont_use_cells $::env(TXHM_DONT_USE)

# Name the kit corners
array set corner_tag {ss SS tt TT ff FF}
set vt_flavors {LVT RVT SLVT}

proc read_physical {} {
  global platform_dir macro_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {corner {scene {}}} {
  global lib_dir corner_tag vt_flavors macro_libs
  set tag $corner_tag($corner)
  set option {}
  if {$scene ne ""} {
    set option [list -corner $scene]
  }
  foreach vt $vt_flavors {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty {*}$option $lib
  }
}

# Read the constraints after the design is linked
proc read_constraints {{sdc ""}} {
  global sdc_file platform_dir dont_use_cells ocv_derate
  if {$sdc eq ""} {
    set sdc $sdc_file
  }
  # Set the specification's OCV first, so that a derate in the constraints wins
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  puts "flow: reading constraints $sdc"
  read_sdc $sdc
  source $platform_dir/setRC.tcl

  # Clock wires are routed on M5 and above, not at the platform's 51 ohm/um estimate
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

proc load_stage {odb {corner ss}} {
  read_libraries $corner
  puts "flow: reading $odb"
  read_db $odb
  read_constraints
}

proc write_stage {name} {
  global build_dir
  set odb $build_dir/$name.odb
  write_db $odb
  puts "flow: wrote $odb"
}

proc report_file {name} {
  global build_dir
  file mkdir $build_dir/reports
  return $build_dir/reports/$name
}

proc block {} {
  return [ord::get_db_block]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc to_dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
