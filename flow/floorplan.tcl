source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage synth

# outline
set margin $::env(CORE_MARGIN)
set die_width [expr {$::env(CORE_WIDTH) + 2 * $margin}]
set die_height [expr {$::env(CORE_HEIGHT) + 2 * $margin}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]

# srams in two rows of four, read ports facing the band
set pitch $::env(MACRO_ROW_PITCH)
set offset $::env(MACRO_ROW_OFFSET)
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {u_bank_(\d+)|g_bank\[(\d+)\]} [$inst getName] -> bank_a bank_b]} {
    error "macro [$inst getName] belongs to no bank"
  }
  set bank [expr {$bank_a ne "" ? $bank_a : $bank_b}]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  set column [expr {$bank % 4}]
  set x [expr {$core_x0 + $::env(WEST_STRIP) + $column * ($width + $::env(COLUMN_CHANNEL))}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  if {$bank < 4} {
    set orient MX
    set top [expr {$core_y1 - $::env(OUTER_CHANNEL)}]
  } else {
    set orient R0
    set top [expr {$core_y0 + $::env(OUTER_CHANNEL) + $height}]
  }
  set top [expr {round(($top - $offset) / $pitch) * $pitch + $offset}]
  set y [expr {$top - $height}]
  # without -exact the macro snaps to the tracks and its top edge leaves the 6.9 um rule
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # halo as a hard placement blockage
  set box [$inst getBBox]
  set grow [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  # the outer channel is left to the write port's wires, and the read port's edge keeps a strip free
  # for pin access
  set keepout [ord::microns_to_dbu $::env(MACRO_PIN_KEEPOUT)]
  set core_box [$block getCoreArea]
  if {$orient eq "MX"} {
    set outer [odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMax] + $grow}] \
      [expr {[$box xMax] + $grow}] [$core_box yMax]]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMin] - $grow}]
  } else {
    set outer [odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [$core_box yMin] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMin] - $grow}]]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMax] + $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $keepout}]
  }
  # soft, so that the north ports' buffers may still be legalized there
  $outer setSoft
  puts [format "bank %d: %s at (%.3f, %.3f) %s, top edge %.3f" $bank [$inst getName] $x $y $orient $top]
}

write_stage floorplan
