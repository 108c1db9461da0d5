set block [ord::get_db_block]
set north_bottom Inf
set south_top -Inf
set north_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    lappend north_columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  } else {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set north_columns [lsort -real -index 0 $north_columns]

# hits, seeds and tracks enter and leave level with the band
set reach 100
set band_low [expr {$south_top - $reach}]
set band_high [expr {$north_bottom + $reach}]
set west_ports [get_ports {hit_* seed_* trig_clk trig_rst_n}]
set east_ports [get_ports {track_*}]
set_io_pin_constraint -region left:$band_low-$band_high -pin_names $west_ports
set_io_pin_constraint -region right:$band_low-$band_high -pin_names $east_ports

# the ahb-lite slave sits over the middle column channel
set middle [expr {([lindex $north_columns 1 1] + [lindex $north_columns 2 0]) / 2}]
set spread 300
set north_ports [get_ports {ahb_* fab_clk fab_rst_n scan_*}]
set_io_pin_constraint -region top:[expr {$middle - $spread}]-[expr {$middle + $spread}] -pin_names $north_ports

set placed_ports [lmap port [concat $west_ports $east_ports $north_ports] {get_full_name $port}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] has no side"
  }
}
