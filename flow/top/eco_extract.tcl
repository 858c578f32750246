# milkfish_tla extraction for the timing ECO, in a session of its own
source flow/common/setup.tcl
read_db [stage_db $::env(ECO_SOURCE)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
