# The run ends in failure where placement is illegal; unmatched constraints stop it at once
# under --no-guess. Timing is judged by the stage itself, and supplies by the grid stage.
check_run placement
source [file join [file dirname [info script]] .. flow place.tcl]
