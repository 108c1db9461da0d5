set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# what feeds a net through buffers, inverters and, if asked, the CLK pin of clock gates: {port name
# inversions} or {pin iterm inversions}
proc net_source {net through_gates} {
  set inversions 0
  for {set hop 0} {$hop < 32} {incr hop} {
    if {$net eq "NULL"} {
      error "unconnected pin on the way"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "net [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
      return [list pin $driver $inversions]
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "net [$net getName] is more than 32 cells from its source"
}

proc overlap_area {box x0 y0 x1 y1} {
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

if {[catch {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  # outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result aspect [expr {$aspect >= $::env(ASPECT_MIN) && $aspect <= $::env(ASPECT_MAX)}] \
    [format "%.3f (die %.2f x %.2f um, %s to %s)" $aspect [microns [$die dx]] [microns [$die dy]] \
      $::env(ASPECT_MIN) $::env(ASPECT_MAX)]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set width_off [expr {abs([microns [$core dx]] - $::env(CORE_WIDTH))}]
  set height_off [expr {abs([microns [$core dy]] - $::env(CORE_HEIGHT))}]
  result core [expr {$width_off < $row_height && $height_off < $row_height}] \
    [format "%.2f x %.2f um (settings %s x %s)" [microns [$core dx]] [microns [$core dy]] \
      $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]

  # macros: banks 0 to 3 mirrored in the north row, 4 to 7 upright in the south row, west to east
  set macros {}
  set macro_area 0.0
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set pitch [ord::microns_to_dbu $::env(MACRO_ROW_PITCH)]
  set offset [ord::microns_to_dbu $::env(MACRO_ROW_OFFSET)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    if {![regexp {u_bank_(\d+)|g_bank\[(\d+)\]} $name -> bank_a bank_b]} {
      result macro 0 "$name belongs to no bank"
      continue
    }
    set bank [expr {$bank_a ne "" ? $bank_a : $bank_b}]
    lappend macros [list $bank $inst]
    set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    set want [expr {$bank < 4 ? "MX" : "R0"}]
    set side_ok [expr {$north == ($bank < 4)}]
    result "bank $bank orientation" [expr {[$inst getOrient] eq $want && $side_ok}] \
      "[$inst getOrient] in the [expr {$north ? "north" : "south"} ] row (want $want in the [expr {$bank < 4 ? "north" : "south"}] row)"
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set row_rule [expr {([$box yMax] - $offset) % $pitch == 0}]
    result "bank $bank position" [expr {$on_grid && $row_rule && [$inst isFixed]}] \
      [format "(%.3f, %.3f), top edge %.3f, %s" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box yMax]] [$inst getPlacementStatus]]
  }
  result "macro count" [expr {[llength $macros] == 8}] "[llength $macros] srams"
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set xs {}
    foreach bank $row {
      set found [lsearch -index 0 -inline $macros $bank]
      if {$found ne ""} {
        lappend xs [[[lindex $found 1] getBBox] xMin]
      }
    }
    result "row order" [expr {[llength $xs] == 4 && $xs eq [lsort -integer $xs]}] "banks $row west to east"
  }

  # keep-outs: a hard blockage over every macro and its halo, and no cell inside
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  foreach entry $macros {
    lassign $entry bank inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
        set covered 1
      }
    }
    set intruders 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
      if {[overlap_area [$other getBBox] $x0 $y0 $x1 $y1] > 0} {
        incr intruders
      }
    }
    result "bank $bank halo" [expr {$covered && $intruders == 0}] \
      "blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
  }

  # utilization over the core less the srams, fill and decap left out
  set cell_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]] || [string match *__fill* [$master getName]]} continue
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  # the target holds on the routed database; before routing the tree, repair and diodes are still to come,
  # so only the upper bound applies
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set low [expr {$routed ? $::env(UTILIZATION_MIN) : 0}]
  result utilization [expr {$utilization >= $low && $utilization <= $::env(UTILIZATION_MAX)}] \
    [format "%.1f%% on the %s database (target %s%%, %s%% to %s%% when routed), cells %.0f um2, free area %.0f um2" \
      $utilization [expr {$routed ? "routed" : "unrouted"}] \
      $::env(UTILIZATION_TARGET) $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX) \
      [expr {$cell_area / $dbu_area}] [expr {($core_area - $macro_area) / $dbu_area}]]
  result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

  # band density between the two rows, halos left out of the free area
  set band_y0 [$core yMin]
  set band_y1 [$core yMax]
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    if {[lindex $entry 0] < 4} {
      set band_y1 [expr {min($band_y1, [$box yMin])}]
    } else {
      set band_y0 [expr {max($band_y0, [$box yMax])}]
    }
  }
  set band_x0 [$core xMin]
  set band_x1 [$core xMax]
  set band_area [expr {double($band_x1 - $band_x0) * ($band_y1 - $band_y0)}]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set band_area [expr {$band_area - [overlap_area [$blockage getBBox] $band_x0 $band_y0 $band_x1 $band_y1]}]
    }
  }
  set band_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    if {[string match *decap* [$master getName]] || [string match *__fill* [$master getName]]} continue
    set band_cells [expr {$band_cells + [overlap_area [$inst getBBox] $band_x0 $band_y0 $band_x1 $band_y1]}]
  }
  set band_density [expr {100.0 * $band_cells / $band_area}]
  result "band density" [expr {$band_density <= $::env(BAND_DENSITY_MAX)}] \
    [format "%.1f%% (at most %s%%), band %.1f um tall, %.0f um2 free" $band_density \
      $::env(BAND_DENSITY_MAX) [microns [expr {$band_y1 - $band_y0}]] [expr {$band_area / $dbu_area}]]

  # bank output registers within reach of their dout1 pins
  set far {}
  set worst 0.0
  set counted 0
  foreach entry $macros {
    set macro [lindex $entry 1]
    regexp {^(u_bank_\d+)/} [$macro getName] -> bank
    foreach iterm [$macro getITerms] {
      if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
      set register [$block findInst "$bank/rd_word\\\[$bit\\\]\$_DFF_P_"]
      if {$register eq "NULL"} {
        lappend far "$bank/rd_word\[$bit\] missing"
        continue
      }
      set pin [$iterm getBBox]
      set cell [$register getBBox]
      set distance [microns [expr {abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2) +
        abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2)}]]
      set worst [expr {max($worst, $distance)}]
      incr counted
      if {$distance > $::env(BANK_REGISTER_DISTANCE)} {
        lappend far [format "%s/rd_word\[%d\] %.1f um" $bank $bit $distance]
      }
    }
  }
  result "bank registers" [expr {$counted == 256 && [llength $far] == 0}] \
    [format "%d of 256 found, farthest %.1f um from its dout1 pin (at most %s um)%s" $counted $worst \
      $::env(BANK_REGISTER_DISTANCE) [expr {[llength $far] ? ": [lrange $far 0 4]" : ""}]]

  # pin sides
  set sides {
    {^(hit_|seed_|trig_clk$|trig_rst_n$)} west
    {^track_} east
    {^(ahb_|fab_clk$|fab_rst_n$|scan_)} north
  }
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set want none
    foreach {pattern side} $sides {
      if {[regexp $pattern $name]} {
        set want $side
        break
      }
    }
    set found {}
    set top_layer 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_layer [expr {max($top_layer, [[$box getTechLayer] getRoutingLevel])}]
        if {[$box xMin] <= [$die xMin]} { lappend found west }
        if {[$box xMax] >= [$die xMax]} { lappend found east }
        if {[$box yMax] >= [$die yMax]} { lappend found north }
        if {[$box yMin] <= [$die yMin]} { lappend found south }
      }
    }
    if {[lsort -unique $found] ne $want} {
      lappend misplaced "$name on [expr {$found eq "" ? "no edge" : [lsort -unique $found]}] (want $want)"
    }
    if {$top_layer > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      lappend misplaced "$name above $::env(MAX_ROUTING_LAYER)"
    }
  }
  result "pin sides" [expr {[llength $misplaced] == 0}] \
    "$count signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

  # routing layers: signals on met1 to met4, met5 for power only
  set level [$block getMaxRoutingLayer]
  set placed_top [expr {$level > 0 ? [[[ord::get_db_tech] findRoutingLayer $level] getName] : "unset"}]
  result "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4" && $placed_top eq "met4"}] \
    "settings $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), database up to $placed_top (want met1 to met4)"

  # every flop is a scan flop unless listed with a reason
  set exempt {}
  foreach {pattern reason} $::env(SCAN_EXEMPT) {
    lappend exempt $pattern
  }
  set plain {}
  set flops 0
  foreach cell [all_registers -cells] {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_name $lib_cell] eq $::env(SRAM) || [string match *dlclkp* [get_name $lib_cell]]} continue
    incr flops
    set name [get_full_name $cell]
    set listed 0
    foreach pattern $exempt {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed && [llength [get_lib_pins -quiet -of_objects $lib_cell -filter "name == SCE"]] == 0} {
      lappend plain "$name ([get_name $lib_cell])"
    }
  }
  result "scan flops" [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flops, [llength $plain] without scan [lrange $plain 0 4]"

  # scan chains: the report that the stitching wrote, one line a flop, held to the netlist
  set scan_insts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set scan_insts [$inst getName] $inst
    }
  }
  set chains [dict create]
  set unparsed {}
  set lines 0
  if {[catch {open $::env(SCAN_CHAINS)} channel]} {
    result "chain report" 0 "cannot read $::env(SCAN_CHAINS)"
  } else {
    while {[gets $channel line] >= 0} {
      incr lines
      if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        dict lappend chains [scan $chain %d] [list [scan $position %d] $name]
      } else {
        lappend unparsed "line $lines '$line'"
      }
    }
    close $channel
    result "chain report" [expr {$lines > 0 && [llength $unparsed] == 0}] \
      "$lines lines in $::env(SCAN_CHAINS), [llength $unparsed] not parsed [lrange $unparsed 0 2]"
  }

  if {[dict size $chains] == 0} {
    result "chains" 0 "no chain read, so no chain item is checked"
  } else {
    # chains 0 to 7, positions from 0 without a gap
    set gaps {}
    foreach chain [dict keys $chains] {
      set entries [lsort -integer -index 0 [dict get $chains $chain]]
      set positions [lmap entry $entries {lindex $entry 0}]
      set want {}
      for {set i 0} {$i < [llength $positions]} {incr i} {
        lappend want $i
      }
      if {$positions ne $want} {
        lappend gaps $chain
      }
      dict set chains $chain [lmap entry $entries {lindex $entry 1}]
    }
    set numbers [lsort -integer [dict keys $chains]]
    result "chain numbering" [expr {$numbers eq {0 1 2 3 4 5 6 7} && [llength $gaps] == 0}] \
      "chains [join $numbers ,] (want 0 to 7)[expr {[llength $gaps] ? ", positions with a gap or repeat in chains [join $gaps ,]" : ""}]"

    # every scan flop on exactly one chain, and nothing else
    set seen [dict create]
    set unknown {}
    foreach chain $numbers {
      foreach name [dict get $chains $chain] {
        dict incr seen $name
        if {![dict exists $scan_insts $name]} {
          lappend unknown $name
        }
      }
    }
    set repeated {}
    dict for {name count} $seen {
      if {$count > 1} {
        lappend repeated $name
      }
    }
    set missing {}
    foreach name [dict keys $scan_insts] {
      if {![dict exists $seen $name]} {
        lappend missing $name
      }
    }
    result "chain membership" [expr {[llength $unknown] + [llength $repeated] + [llength $missing] == 0}] \
      "[dict size $scan_insts] scan flops, [llength $missing] on no chain [lrange $missing 0 2],\
        [llength $repeated] listed twice [lrange $repeated 0 2], [llength $unknown] listed but no scan\
        flop [lrange $unknown 0 2]"

    # clock of each flop, from its CLK pin back to the port
    set clock_of [dict create]
    set untraced {}
    dict for {name inst} $scan_insts {
      if {[catch {net_source [[$inst findITerm CLK] getNet] 1} source]} {
        lappend untraced "$name: $source"
      } elseif {[lindex $source 0] ne "port"} {
        lappend untraced "$name from [pin_name [lindex $source 1]]"
      } else {
        dict set clock_of $name [lindex $source 1]
      }
    }
    set fab_total [dict size [dict filter $clock_of value fab_clk]]
    set wrong {}
    foreach chain $numbers {
      set want [expr {$chain == 0 ? "fab_clk" : "trig_clk"}]
      foreach name [dict get $chains $chain] {
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $want} {
          lappend wrong "$name ([dict get $clock_of $name]) on chain $chain"
        }
      }
    }
    set chain0 [expr {[dict exists $chains 0] ? [llength [dict get $chains 0]] : 0}]
    result "chain clocks" [expr {[llength $untraced] == 0 && [llength $wrong] == 0 && $chain0 == $fab_total}] \
      "$fab_total fab_clk flops, chain 0 holds $chain0, [llength $wrong] on a chain of the other clock\
        [lrange $wrong 0 2], [llength $untraced] not traced to a clock port [lrange $untraced 0 2]"

    # trig_clk chains balanced
    set lengths {}
    for {set chain 1} {$chain < 8} {incr chain} {
      lappend lengths [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result "chain balance" [expr {$spread <= 1}] "chains 1 to 7 hold [join $lengths ,] flops (at most one apart)"

    # no chain ends on a synchronizer's first stage
    set first_stages [llength [lsearch -all [dict keys $scan_insts] *first_stage*]]
    set bad_ends {}
    foreach chain $numbers {
      set last [lindex [dict get $chains $chain] end]
      if {[string match *first_stage* $last]} {
        lappend bad_ends "chain $chain ends on $last"
      }
    }
    # a count of zero means the names no longer match, not that the rule holds
    result "chain ends" [expr {$first_stages > 0 && [llength $bad_ends] == 0}] \
      "$first_stages synchronizer first stages among the scan flops, [llength $bad_ends] at a chain end $bad_ends"

    # the report against the netlist: scan_in[c] to the first SCD, each Q to the next SCD, the last Q to
    # scan_out[c], through buffers and an even number of inverters
    set breaks {}
    set links 0
    foreach chain $numbers {
      set want "scan_in\[$chain\]"
      foreach name [dict get $chains $chain] {
        incr links
        if {![dict exists $scan_insts $name]} {
          lappend breaks "$name is no scan flop"
        } elseif {[catch {net_source [[[dict get $scan_insts $name] findITerm SCD] getNet] 0} source]} {
          lappend breaks "$name/SCD: $source"
        } else {
          lassign $source kind object inversions
          set found [expr {$kind eq "port" ? $object : [pin_name $object]}]
          if {$found ne $want || $inversions % 2} {
            lappend breaks "chain $chain $name/SCD from $found with $inversions inversions (want $want)"
          }
        }
        set want "$name/Q"
      }
      incr links
      set port [$block findBTerm "scan_out\[$chain\]"]
      if {$port eq "NULL"} {
        lappend breaks "no port scan_out\[$chain\]"
      } elseif {[catch {net_source [$port getNet] 0} source]} {
        lappend breaks "scan_out\[$chain\]: $source"
      } else {
        lassign $source kind object inversions
        set found [expr {$kind eq "port" ? $object : [pin_name $object]}]
        if {$found ne $want || $inversions % 2} {
          lappend breaks "scan_out\[$chain\] from $found with $inversions inversions (want $want)"
        }
      }
    }
    result "chain order" [expr {[llength $breaks] == 0}] \
      "$links links of the report, [llength $breaks] not in the netlist [lrange $breaks 0 2]"
  }
} error]} {
  puts "FAIL the check could not run: $error"
  exit 2
}

if {$failures} {
  puts "$failures violations"
  exit 1
}
puts "floorplan and scan targets met"
