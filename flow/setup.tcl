set_thread_count $::env(NUM_CORES)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc read_stage {name} {
  read_db $::env(BUILD)/$name.odb
}

proc write_stage {name} {
  write_db $::env(BUILD)/$name.odb
}
