# Deliberately bad top channels

# Raise u_chan1, which widens the east half of the middle channel
set part [[ord::get_db_block] findInst u_chan1]
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation $x [expr {$y + 1080}]

# Move capture pair 2 away from its partition
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_cap_(ref|obs)2/} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 540}] $y
  }
}
