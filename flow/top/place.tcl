# milkfish_tla repair and detailed placement, with the slow-corner report
source flow/common/setup.tcl
load_stage global_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use
source flow/top/layer_rc.tcl
set_wire_rc -signal -layer M6

# Synthesis leaves one tie cell for each constant, which drives every
# tied pin in the band. Each load gets its own tie before repair.
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO) 0]/[lindex $::env(TIELO) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI) 0]/[lindex $::env(TIEHI) 1]
estimate_parasitics -placement

# Port buffers and electrical repair. The case analysis on scan_en hides
# its net from repair, and the clock gates' test enables then saw 600 ps of
# slew, so it is lifted for repair_design and set again after.
# The timing-driven global placement leaves its own buffers, and those on
# the strip's selects stood in the column channel, up to 300 um north of the
# registers they drove. They go, and repair_design buffers from the cells'
# placed positions. Its electrical repair names its buffers wire and
# max_cap: on run top_route_9, 146 and 5 of them stayed where the band's
# placement had put them, before the slice registers moved to the strip,
# and the W slice's output m_axi_wdata[110] ran from its register 190 um
# up the column channel to wire9478 and back to its port buffer beside the
# register (-69.8 ps at SS in sign-off).
set placement_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(place|wire|max_cap)\d+$} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend placement_buffers [$inst getName]
  }
}
puts "place: [llength $placement_buffers] buffers of the global placement removed"
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}

# With the placement's buffers gone, cells that drove the strip through
# them are pulled there as well (the R slice's valid and ready AND on run
# top_route_13 drove a buffer of the timing-driven pass in the band).
source flow/top/strip_pull.tcl
set block [ord::get_db_block]
set strip_top [tcl::mathfunc::min [[[$block findInst u_bank2] getBBox] yMin] [[[$block findInst u_bank3] getBBox] yMin]]
pull_stranded_passes $strip_top place

# The core reset's synchronizer goes to the column channel's north mouth,
# between the band and the memory port. Its output gates every valid and
# ready of both ports, at the north and the south edge, and the band's
# registers. The timing-driven placement left it at the band's west end
# beside the core_rst_n pin, 490 um of buffered wire from m_axi_awvalid
# (-99.9 ps at placement and -32.9 ps at the global route on run
# top_route_13). Its asynchronous input from the pin has 1000 ps, and the
# repair below buffers its output tree from the new position.
set band_bottom [tcl::mathfunc::max [[[$block findInst u_bank0] getBBox] yMax] [[[$block findInst u_bank1] getBBox] yMax]]
set channel_x [expr {([[[$block findInst u_bank0] getBBox] xMax] + [[[$block findInst u_bank1] getBBox] xMin]) / 2}]
set reset_moved 0
set reset_registers {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] in {core_rst_sync_n_reg u_core_reset.stage[0]_reg}} {
    lappend reset_registers $inst
  }
}
if {[llength $reset_registers] != 2} {
  error "place: [llength $reset_registers] core reset synchronizer registers found, two expected"
}
foreach inst $reset_registers {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$channel_x - $width / 2 + $reset_moved * $width}] [expr {$band_bottom + [ord::microns_to_dbu 0.540]}]
  $inst setPlacementStatus PLACED
  incr reset_moved
}
puts "place: core reset synchronizer moved to ([ord::dbu_to_microns $channel_x], [ord::dbu_to_microns $band_bottom]) um"

# The partitions' reset pins get an inverter of their own beside the
# synchronizer, driven from its QN. On run top_route_15 they hung at the
# end of the core reset's tree, whose inverter the global placement had
# left at the band's west end, 95 um from the synchronizer, and
# u_bank3/rst_n read -69.3 ps at SS in sign-off. The far partitions' pins
# get their buffer pairs below. The old net must be the synchronizer's QN
# through buffers and one inverter, so that the new one carries the same
# value.
set sync_register [$block findInst core_rst_sync_n_reg]
set sync_output [[$sync_register findITerm QN] getNet]
set old_reset [[[$block findInst u_bank0] findITerm rst_n] getNet]
set inversions 0
set net $old_reset
while {$net ne $sync_output} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "place: the partitions' reset net [$old_reset getName] has no driver on its way to core_rst_sync_n_reg/QN"
  }
  set master [[$driver getInst] getMaster]
  switch -glob [$master getName] {
    BUF* {}
    INV* - CKINV* {incr inversions}
    default {
      error "place: [[$driver getInst] getName] ([$master getName]) lies between core_rst_sync_n_reg/QN and the partitions' reset pins"
    }
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$inversions != 1} {
  error "place: $inversions inversions between core_rst_sync_n_reg/QN and the partitions' reset pins, one expected"
}
set bank_reset [odb::dbNet_create $block bank_rst_n]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [[$block findInst $bank] findITerm rst_n]
  if {[$pin getNet] ne $old_reset} {
    error "place: $bank/rst_n is not on [$old_reset getName]"
  }
  $pin disconnect
  $pin connect $bank_reset
}
set reset_master [[ord::get_db] findMaster $::env(RESET_INVERTER)]
set inverter [odb::dbInst_create $block $reset_master bank_reset_inverter]
[$inverter findITerm A] connect $sync_output
[$inverter findITerm Y] connect $bank_reset
$inverter setLocation [expr {$channel_x - [$reset_master getWidth] / 2}] [expr {$band_bottom + [ord::microns_to_dbu 0.540] + [$reset_master getHeight]}]
$inverter setPlacementStatus PLACED
puts "place: the partitions' reset pins moved from [$old_reset getName] to bank_rst_n, driven by bank_reset_inverter"

# scan_en is lifted from its case analysis here already, or buffer_ports
# leaves it without a port buffer (run top_route_15).
unset_case_analysis [get_ports scan_en]
buffer_ports
# The far partitions' signals get a buffer pair on their own lane, so that
# they cross the near partitions on M7 (flow/top/partition_buffers.tcl). On
# a global route of this stage's result with ideal clocks, the far
# partitions' inputs came to 83 ps of slew on average against 261 ps
# without the pairs, and their nets' M2 and M3 fell from 45,563 um to
# 15,590 um (trial on run top_route_11's global placement).
source flow/top/partition_buffers.tcl
far_buffer_pairs {u_bank2 u_bank3} $::env(FAR_LAUNCH_BUFFER) $::env(FAR_LAND_BUFFER)
source flow/top/strip_fanout.tcl
repair_design
read_sdc $::env(SDC)

# Setup repair on the placement estimate, before legalization. The only
# failing paths are the memory port's outputs, 250 um of wire from the band
# to the south edge, so repair may use SLVT cells, which stay a small share.
estimate_parasitics -placement
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}
repair_timing -setup -skip_last_gasp

# Repair buffers on wires across the array can land over a partition, up to
# 56 um from the nearest row, so the legalizer searches that far.
detailed_placement -max_displacement {200 120}
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# reports at SS with derates
set reports [file join $::env(OUT_DIR) reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area > $reports/place_area.rpt

write_db [stage_db placed]
write_def [file join $::env(OUT_DIR) placed.def]
