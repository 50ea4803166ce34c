# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_physical
load_stage $build_dir/3_pdn.odb

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL" || [[block] findBTerm scan_en] eq "NULL"} {
  error "scan: no scan_en port"
}

# Swap each DFFHQN for the SDFH of the same flavor and drive. SDFH keeps the
# D, CLK and QN pins, so only SI and SE are new.
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master_name"
  }

  # Note the nets, then replace the instance under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # Hold SI on the flop's own output until the chains are stitched
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [block] "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Connect the new cells' supply pins
global_connect

# Report the swap
set report [open [report_file 4_scan.rpt] w]
puts $report "swapped_flops $swapped"
puts $report "unswapped_flops [llength $kept]"
foreach line $kept {
  puts $report "unswapped $line"
}
close $report
puts "scan: swapped $swapped flops, kept [llength $kept] without a scan twin"

write_stage 4_scan
