source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/port_slack.tcl
set view $::env(HANDOFF_VIEW)

# the routed layout with its parasitics, or the timing model in a shell of the same ports
if {$view eq "layout"} {
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_SHELL)
  link_design bpu_shell
}

# The stand-alone constraints name the design, which in the shell has another name.
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set sdc_file $::env(HANDOFF_SLACK_FILE).sdc
set target [open $sdc_file w]
puts $target [regsub -line {^current_design .*$} $text ""]
close $target
read_sdc $sdc_file

write_port_slack $::env(HANDOFF_SLACK_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
