#!/bin/bash
# openroad on a stage script, given last as to openroad itself, through flow/run.tcl, which reads it whole
script=${!#}
set -- "${@:1:$#-1}"
STAGE_SCRIPT=$script exec openroad "$@" "$(dirname "$0")/run.tcl"
