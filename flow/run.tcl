# runs a stage's script (STAGE_SCRIPT, set by flow/openroad.sh) read whole before it starts: openroad reads
# its own command file piece by piece while it runs, so an edit to a stage's script during a run of hours
# changes what the rest of that run does (mend-2's first try ran its route to the end and then failed on the
# shifted text after its last command). An error prints the stage script's own trace and fails the run
if {[catch {source $::env(STAGE_SCRIPT)} message options]} {
  puts stderr "Error: [dict get $options -errorinfo]"
  exit 1
}
