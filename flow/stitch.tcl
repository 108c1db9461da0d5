# scan chains by location, sourced after global placement
# chain 0 holds the fab_clk flops, chains 1 to 7 the trig_clk flops in seven columns of equal count;
# inside a column the chain runs in strips of STITCH_STRIP um, alternating direction, and no chain ends
# on a synchronizer's first stage
# writes $::env(BUILD)/reports/scan_chains.txt: one line a flop, "chain position instance"

proc scan_clock_port {iterm} {
  # follow a clock pin back through clock gates and buffers to its port
  for {set hop 0} {$hop < 16} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match *__buf* $master] || [string match *__clkbuf* $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "clock trace from [[$iterm getInst] getName] is too deep"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $name, or it has no net"
  }
  return [$bterm getNet]
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: strips of equal height, alternating direction
proc scan_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_location $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu $::env(STITCH_STRIP)]
  set scan_en [port_net $block scan_en]

  # scan flops by clock port
  set fab {}
  set trig {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    switch -- $port {
      fab_clk { lappend fab $inst }
      trig_clk { lappend trig $inst }
      default { error "flop [$inst getName] is clocked from $port" }
    }
  }
  puts "scan flops: [llength $fab] on fab_clk, [llength $trig] on trig_clk"

  # trig_clk flops in seven columns of equal count
  set keyed [lmap inst $trig {list [lindex [scan_location $inst] 0] $inst}]
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains [list [scan_order $fab $strip]]
  for {set c 0} {$c < 7} {incr c} {
    set first [expr {$c * $total / 7}]
    set last [expr {($c + 1) * $total / 7 - 1}]
    set column [lmap item [lrange $keyed $first $last] {lindex $item 1}]
    lappend chains [scan_order $column $strip]
  }

  set report [open $::env(BUILD)/reports/scan_chains.txt w]
  for {set c 0} {$c < 8} {incr c} {
    set chain [lindex $chains $c]
    # no chain ends on a synchronizer's first stage: move the last other flop to the end
    set end [expr {[llength $chain] - 1}]
    set pick $end
    while {$pick >= 0 && [string match *first_stage* [[lindex $chain $pick] getName]]} {
      incr pick -1
    }
    if {$pick < 0} {
      error "chain $c holds only synchronizer first stages"
    }
    if {$pick != $end} {
      set moved [lindex $chain $pick]
      set chain [lreplace $chain $pick $pick]
      lappend chain $moved
    }

    # scan_in[c] to the first flop, each flop's Q to the next one's SCD
    set previous [port_net $block "scan_in\[$c\]"]
    set position 0
    foreach inst $chain {
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        # a flop whose output nothing reads still shifts
        set previous [odb::dbNet_create $block "scan_q_[incr ::scan_free_net]"]
        [$inst findITerm Q] connect $previous
      }
      puts $report "$c $position [$inst getName]"
      incr position
    }

    # the last flop's Q to scan_out[c] through a buffer, in place of the tie that the RTL left there
    set out_net [port_net $block "scan_out\[$c\]"]
    foreach it [$out_net getITerms] {
      set tie [$it getInst]
      if {![string match *conb* [[$tie getMaster] getName]]} {
        error "scan_out\[$c\] is driven by [$tie getName], not by a tie cell"
      }
      $it disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [scan_location [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "chain $c: [llength $chain] flops"
  }
  close $report
}

scan_stitch
