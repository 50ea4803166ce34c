# Deliberately bad top floorplan

# Move a trend bank half an M4 pitch off its tracks
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_trend0/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
    $inst setPlacementStatus FIRM
  }
}
