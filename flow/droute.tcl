# detailed routing of a database whose other nets are already routed in detail (repair and ECO stages).
# Such a route can stop early with DRT-1231, a pin without an access point, on a net that was not
# touched; the wires of each net so named are then removed and the route runs again, up to four times.
proc droute_incremental {drc_report} {
  set block [ord::get_db_block]
  set cleared {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -drc_report_iter_step 1 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $pins eq ""} {
      error "detailed routing failed: $message"
    }
    if {$attempt == 5} {
      error "detailed routing still finds pins without an access point after four rounds"
    }
    foreach {all name} $pins {
      regexp {^(.*)/([^/]+)$} $name -> inst_name term
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $name, which is not found"
      }
      set net [[$inst findITerm $term] getNet]
      if {[lsearch -exact $cleared [$net getName]] >= 0} {
        error "DRT-1231 names $name again after its net's wires were removed"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
      puts "droute: $name has no access point, wires of [$net getName] removed, routing again"
    }
  }
}
