# insert_buffer numbers a tree buffer and its output net alike, and a netlist or SPEF reader takes such a
# net's name for the instance's (STA-1652 on every node of the net), so these nets get a name of their own
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}
