# every placed cell locked, so that a legalization inside repair_antennas or detailed_placement places new
# cells alone and moves no cell under kept wires; returns the locked cells, which the caller sets back to
# PLACED
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# diodes on the detailed wires of the nets over the antenna rule, with every placed cell locked, so that
# the diodes alone are placed and no cell under a kept wire moves
proc place_diodes {margin} {
  set locked [lock_placed]
  repair_antennas -ratio_margin $margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
