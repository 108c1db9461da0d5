# local density in bins of DENSITY_BIN um: standard-cell area over the area left by the macros and their halos


proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [ord::microns_to_dbu [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 40}]]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set x0 [$core xMin]
set y0 [$core yMin]
set nx [expr {int(ceil(double([$core xMax] - $x0) / $bin))}]
set ny [expr {int(ceil(double([$core yMax] - $y0) / $bin))}]

# free area of each bin
array set free {}
array set used {}
array set module {}
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set bx0 [expr {$x0 + $i * $bin}]
    set by0 [expr {$y0 + $j * $bin}]
    set bx1 [expr {min($bx0 + $bin, [$core xMax])}]
    set by1 [expr {min($by0 + $bin, [$core yMax])}]
    set free($i,$j) [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
    set used($i,$j) 0.0
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach m $macros {
  lassign $m mx0 my0 mx1 my1
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set bx0 [expr {$x0 + $i * $bin}]
      set by0 [expr {$y0 + $j * $bin}]
      set a [expr {double([overlap $bx0 [expr {$bx0 + $bin}] $mx0 $mx1]) * [overlap $by0 [expr {$by0 + $bin}] $my0 $my1]}]
      set free($i,$j) [expr {$free($i,$j) - $a}]
    }
  }
}

# cell area by bin and by module
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set top [lindex [split [string map {\\ {}} $name] /.] 0]
  set i0 [expr {max(0, ([$box xMin] - $x0) / $bin)}]
  set i1 [expr {min($nx - 1, ([$box xMax] - 1 - $x0) / $bin)}]
  set j0 [expr {max(0, ([$box yMin] - $y0) / $bin)}]
  set j1 [expr {min($ny - 1, ([$box yMax] - 1 - $y0) / $bin)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set bx0 [expr {$x0 + $i * $bin}]
      set by0 [expr {$y0 + $j * $bin}]
      set a [expr {double([overlap $bx0 [expr {$bx0 + $bin}] [$box xMin] [$box xMax]]) * \
        [overlap $by0 [expr {$by0 + $bin}] [$box yMin] [$box yMax]]}]
      set used($i,$j) [expr {$used($i,$j) + $a}]
      if {[info exists module($i,$j,$top)]} {
        set module($i,$j,$top) [expr {$module($i,$j,$top) + $a}]
      } else {
        set module($i,$j,$top) $a
      }
    }
  }
}

set rows {}
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set full [expr {double($bin) * $bin}]
    if {$free($i,$j) < 0.25 * $full} continue
    set d [expr {100.0 * $used($i,$j) / $free($i,$j)}]
    set best ""
    set best_area 0
    foreach key [array names module "$i,$j,*"] {
      if {$module($key) > $best_area} {
        set best_area $module($key)
        set best [lindex [split $key ,] 2]
      }
    }
    lappend rows [list [ord::dbu_to_microns [expr {$x0 + $i * $bin}]] [ord::dbu_to_microns [expr {$y0 + $j * $bin}]] $d $best]
  }
}
set rows [lsort -real -decreasing -index 2 $rows]
set n65 0
set n75 0
foreach r $rows {
  if {[lindex $r 2] > 65} { incr n65 }
  if {[lindex $r 2] > 75} { incr n75 }
}
puts [format "density bins: %d bins of %s um, %d over 65%%, %d over 75%%, densest %.1f%%" [llength $rows] \
  [ord::dbu_to_microns $bin] $n65 $n75 [lindex $rows 0 2]]
foreach r [lrange $rows 0 14] {
  puts [format "  (%8.1f, %7.1f) %5.1f%%  %s" {*}$r]
}
if {[info exists ::env(DENSITY_OUT)]} {
  set f [open $::env(DENSITY_OUT) w]
  foreach r $rows {
    puts $f [join $r " "]
  }
  close $f
}
