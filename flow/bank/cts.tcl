# milkfish_bank clock tree, timing repair at SS and FF, detailed placement
source flow/common/setup.tcl
load_stage placed
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_stage_dont_use

# The tree is routed on M5 above the cells. The platform's clock wire estimate
# (51 ohm/um) is M2's, M5 has 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins leave the net for the tree, which would balance them with
# the registers. They get their own branch after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    set clock_net [$pin getNet]
    $pin disconnect
    lappend sram_clocks $inst
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off [$clock_net getName]"

# Register tree. Clusters stay within half a lane column, so a cluster never
# spans a channel mouth.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -apply_ndr none
repair_clock_nets

# SRAM branch. The two macros of a lane have their clock pins side by side
# at the top of the shared channel, so one buffer there serves both. The
# buffers hang on the net after the tree's root buffer, which clocks the
# macros ahead of the registers. Their 50 ps hold on address, data and
# enables is then met by the lead and the registers' clock-to-output, not by
# delay buffers.
set root_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq "" || $root_net eq "NULL"} {
  error "cts: the tree has no root buffer on core_clk"
}
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set lanes [dict create]
foreach inst $sram_clocks {
  regexp -nocase {lane[^0-9]*([0-9]+)} [$inst getName] -> lane
  dict lappend lanes $lane $inst
}
dict for {lane insts} $lanes {
  set net [odb::dbNet_create $block "sram_clk_lane$lane"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_lane$lane"]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach inst $insts {
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    $pin connect $net
    lassign [$pin getAvgXY] found px py
    incr x $px
    incr y [[$inst getBBox] yMax]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts] + [ord::microns_to_dbu 1.5]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: lane $lane SRAM clock buffer at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) on [$root_net getName]"
}
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree. The SDC is read again with the tree built,
# and its input and output delays then count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_corner_slack "cts: before repair,"

# Repair at both corners with SLVT and the hold cells free. Scan enable is
# released so that the shift paths of the chains get their hold repair too.
# It is static in functional operation and shifts at 10 ns, so its own setup
# paths are left out of this 1 ns repair.
set_stage_dont_use 1
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_slack "cts: after repair,"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
tee -file $reports/cts_cells.rpt -quiet {report_cell_usage -verbose}

write_db [stage_db cts]
