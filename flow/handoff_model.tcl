source flow/handoff_load.tcl

# The model is timed without a driving cell on the clock ports, because
# write_timing_model would count its delay into every arc.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
set sink [open $::env(HANDOFF_MODEL_SDC) w]
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    continue
  }
  puts $sink $line
}
close $sink
read_sdc $::env(HANDOFF_MODEL_SDC)

write_timing_model -library_name cangw_$corner -cell_name cangw $::env(HANDOFF_MODEL)
