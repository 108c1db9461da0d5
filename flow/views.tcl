# hand-off views from the final database; the Liberty view is written for one corner a session, since with
# several corners loaded every view takes the slow corner's clock-to-output
set final $::env(FINAL)
set name $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)
read_db $final/$name.odb
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $final/$name.lef
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  # the constraints of each mode, as the tools read them with the clock tree built
  set ::clock_tree_built 1
  foreach mode {func shift} {
    foreach file [list constraints/$mode.sdc {*}$extra_sdc] {
      read_sdc $::env(PROJECT_DIR)/$file
    }
    write_sdc -no_timestamp $final/${name}_$mode.sdc
  }
} else {
  set corner $::env(VIEW)
  foreach lib [list $::env(CELL_LIBS)/sky130_fd_sc_hd__$corner.lib $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_spef $final/$name.spef
  set ::clock_tree_built 1
  # the model is written without the inputs' driving cell, since write_timing_model counts that cell into
  # every arc, and the chip times the block's inputs with its own drivers
  foreach file [list constraints/func.sdc {*}$extra_sdc] {
    set channel [open $::env(PROJECT_DIR)/$file]
    set text [read $channel]
    close $channel
    set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
    set copy $::env(BUILD)/views_[file tail $final]_${corner}_[file tail $file]
    set channel [open $copy w]
    puts $channel $text
    close $channel
    puts "views: $file read without its $dropped set_driving_cell commands"
    read_sdc $copy
  }
  write_timing_model -library_name ${name}_$corner $final/${name}_$corner.lib
}
