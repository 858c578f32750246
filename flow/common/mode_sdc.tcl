# SDC of one mode as read on a level's final database at SS and FF
source flow/common/setup.tcl
read_db $::env(VIEW_DB)
set design $::env(DESIGN)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The SDC as the timer holds it, with every name resolved and each port
# budget counted from the register that at_mean_arrival chose. It then
# reads without the sign-off's own procedures.
set written [file join $::env(VIEW_DIR) $design.$::env(VIEW_MODE).written.sdc]
write_sdc -no_timestamp $written
set input [open $written]
set text [read $input]
close $input
file delete $written
set output [open [file join $::env(VIEW_DIR) $design.$::env(VIEW_MODE).sdc] w]
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output
