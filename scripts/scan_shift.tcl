# Netlist of a placed partition for the scan shift simulation
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    incr flops
  }
}
if {$flops == 0} {
  error "scan_shift: $::env(SCAN_DB) has no $::env(SCAN_FLOP), so it has not been through the scan swap"
}

write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: $flops scan flops, netlist in $::env(SCAN_NETLIST)"
