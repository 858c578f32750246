# Scan swap: each DFFHQNx1 becomes an SDFHx1 of the same name and nets.
# OpenROAD's scan_replace has no ASAP7 mapping, and swapMaster needs equal
# pin lists, so each flop is rebuilt by odb.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOP)} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to $::env(SCAN_FLOP)"
