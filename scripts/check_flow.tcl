# Flow checks for CI

source [file join [file dirname [info script]] .. flow common.tcl]

set database $::env(TXHM_CHECK_DB)
set failures 0

proc fail {message} {
  global failures
  puts "check_flow: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_flow: pass $message"
}

# Load the stage and read the constraints, keeping the tool's messages
read_physical
read_libraries ss
puts "check_flow: reading $database"
read_db $database
utl::teeStringBegin
read_constraints

# Apply a deliberate fault when one is given
if {[info exists ::env(TXHM_CHECK_FAULT)] && $::env(TXHM_CHECK_FAULT) ne ""} {
  puts "check_flow: applying $::env(TXHM_CHECK_FAULT)"
  source $::env(TXHM_CHECK_FAULT)
}
set sdc_log [utl::teeStringEnd]

# Check that every constraint names an existing object
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-\d+\].*(not found|no valid objects)} $line]} {
    lappend unmatched $line
  }
}
if {[llength $unmatched] > 0} {
  fail "[llength $unmatched] constraints match nothing"
  foreach line [lrange $unmatched 0 19] {
    puts "  $line"
  }
} else {
  pass "every constraint matches an object"
}

# In shift mode, check only that every register gets a launching clock edge
if {[info exists ::env(TXHM_CHECK_MODE)] && $::env(TXHM_CHECK_MODE) eq "shift"} {
  source [file join [file dirname [info script]] .. flow closure_common.tcl]
  set ::clock_tree_built 0
  estimate_parasitics -placement
  if {[catch check_register_clocks message]} {
    fail "shift constraints: $message"
  } else {
    pass "every register gets a launching clock edge in shift mode"
  }
  if {$failures > 0} {
    puts "check_flow: $failures checks failed"
    exit 1
  }
  puts "check_flow: all checks passed"
  exit 0
}

# Check for unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp -nocase {(\d+) unconstrained endpoint} $setup_log -> count]} {
  fail "$count unconstrained endpoints"
} elseif {[regexp -nocase {warning|unclocked|no clock|loop} $setup_log]} {
  fail "check_setup reported problems"
} else {
  pass "no unconstrained endpoint, unclocked register or loop"
}

# Check that macros are fixed, inside the die, on grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [[block] getDieArea]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
    incr macro_faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros fixed, inside the die, on grid and apart"
}

# Check that every supply pin is on its net
set open_supplies 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins unconnected"
} else {
  pass "every supply pin is on its net"
}

# Legalize a copy in memory, then every cell must reach the grid
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid check of $net: $message"
  } else {
    pass "$net grid connects every cell"
  }
}

if {$failures > 0} {
  puts "check_flow: $failures checks failed"
  exit 1
}
puts "check_flow: all checks passed"
