# milkfish_tla extraction for the timing ECO, in a session of its own
source flow/common/setup.tcl
read_db [stage_db $::env(ECO_SOURCE)]

# The technology file gives the vias no resistance. They take the
# platform's RC values (kilohm), which sign-off's extraction also uses.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {line via kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
