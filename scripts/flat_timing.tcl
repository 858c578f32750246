# Flat timing of milkfish_tla with its four partitions, one corner and mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "$corner $mode"
set out_dir $::env(FLAT_OUT)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set main_session [expr {$mode eq "func" && $corner eq "slow"}]
set started [clock seconds]
set failures {}
set lines {}
set rows {}

proc say {{line ""}} {
  lappend ::lines $line
  puts $line
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL $reason"
}

proc finish {} {
  say "run time [expr {[clock seconds] - $::started}] s"
  file mkdir $::out_dir
  set base [file join $::out_dir [string map {" " .} $::label]]
  set file [open $base.rpt w]
  puts $file [join $::lines \n]
  close $file
  set file [open $base.rows w]
  foreach row $::rows {
    puts $file $row
  }
  close $file
  if {[llength $::failures]} {
    puts "flat_timing $::label: FAIL, [llength $::failures] failed"
    exit 1
  }
  puts "flat_timing $::label: PASS"
  exit 0
}

proc stop {reason} {
  fail $reason
  finish
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The top's SDC defines procs and variables, so commands run at the global
# level. Their report output is kept apart and searched for warnings.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} result]
  set output [sta::redirect_string_end]
  return [list $code $result $output]
}

say "== $mode mode, $corner corner"

# inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spefs $::env(FLAT_BANK_SPEF)
if {[llength $bank_spefs] == 1} {
  set bank_spefs [lrepeat [llength $partitions] $bank_spefs]
}
if {[llength $bank_spefs] != [llength $partitions]} {
  stop "inputs: FLAT_BANK_SPEF names [llength $bank_spefs] files, give one or one for each of $partitions"
}
set top_sdc $::env(FLAT_TOP_SDC)
set bank_sdc $::env(FLAT_BANK_SDC)
set libraries $::env(FLAT_LIBS)
set inputs [list $top_netlist $bank_netlist $top_spef {*}$bank_spefs $top_sdc $bank_sdc {*}$libraries]
if {$main_session} {
  set top_def $::env(FLAT_TOP_DEF)
  set bank_lef $::env(FLAT_BANK_LEF)
  lappend inputs $top_def $bank_lef
}
set missing [lsearch -all -inline -not [lmap file $inputs { expr {[file isfile $file] && [file size $file] > 0 ? "" : $file} }] ""]
if {[llength $missing]} {
  stop "inputs: missing or empty: [join [lsort -unique $missing] {, }]"
}
say "top: $top_netlist, $top_spef"
say "partition: $bank_netlist, [join [lsort -unique $bank_spefs] {, }]"
say "constraints: $top_sdc, $bank_sdc"

# libraries and netlists
sta::set_thread_count $::env(FLAT_THREADS)
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $bank_netlist
lassign [captured {link_design milkfish_tla}] code message link_log
if {$code || !$message} {
  stop "link: milkfish_tla did not link: $message [regexp -all -inline -line {^Error.*$} $link_log]"
}

# Fill and tap cells have no Liberty view and no signal pins, so they stay
# black boxes. Any other missing module is a link failure.
set unlinked {}
foreach {match module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![string match FILLER* $module] && ![string match TAPCELL* $module]} {
    lappend unlinked $module
  }
}
if {[llength $unlinked]} {
  stop "link: no cell or module for [join [lsort -unique $unlinked] {, }]"
}
set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == milkfish_bank" *] { get_full_name $cell }]]
if {$found ne [lsort $partitions]} {
  stop "link: the partition instances are {$found}, expected {$partitions}"
}

# leaf cells of each level, without fill and tap cells
proc count_cells {instance} {
  set count 0
  set children [$instance child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[$child is_leaf] && [$child liberty_cell] ne "NULL"} {
      incr count
    }
  }
  $children finish
  return $count
}

set counts [list "top [count_cells [sta::top_instance]]"]
foreach partition $partitions {
  set instance [get_cells $partition]
  if {[$instance is_leaf]} {
    stop "link: $partition is a leaf cell, not the partition's netlist"
  }
  lappend counts "$partition [count_cells $instance]"
}
say "cells: [join $counts {, }]"

# parasitics
proc read_parasitics {} {
  lassign [captured {
    read_spef $::top_spef
    foreach partition $::partitions spef $::bank_spefs {
      read_spef -path $partition $spef
    }
  }] code message log
  if {$code} {
    stop "parasitics: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if {[llength $warnings]} {
    stop "parasitics: [llength $warnings] warnings reading the SPEF files, first: [lindex $warnings 0]"
  }
}

proc load_count {pin} {
  set count 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $others finish
  return $count
}

read_parasitics
lassign [captured {report_parasitic_annotation -report_unannotated}] code message annotation
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  }
}

# A driver with no load, such as a dummy clock load or an unused macro
# output, needs no parasitics.
set loaded {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [load_count $pin] > 0} {
    lappend loaded $name
  }
}
set unloaded [expr {[llength $unannotated] - [llength $loaded]}]
say "parasitics: [llength $loaded] loaded drivers unannotated, [llength $partial] partially annotated, $unloaded drivers without loads unannotated"
if {[llength $loaded] || [llength $partial]} {
  set levels {}
  foreach name [concat $loaded $partial] {
    set level [expr {[regexp {^(u_bank\d+)/} $name -> partition] ? $partition : "top"}]
    dict incr levels $level
  }
  set where [join [lmap {level count} $levels { format "%s %d" $level $count }] {, }]
  stop "parasitics: [expr {[llength $loaded] + [llength $partial]}] driven nets without full parasitics ($where), first: [lindex [concat $loaded $partial] 0]"
}

# top constraints
# The SDC takes its port budgets from the mean clock arrival once the tree
# is built, and it propagates every clock then. The SPEF files are read
# again afterwards, because loads set after them are timed wrongly.
set ::clock_tree_built 1
lassign [captured {read_sdc $top_sdc}] code message sdc_log
if {$code} {
  stop "constraints: $top_sdc: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
if {[llength $warnings]} {
  fail "constraints: $top_sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# Partition constraints, read apart. Flat, only its derates on library cells
# still apply. Its clock, case analysis, drivers, loads and port delays are
# replaced by the top's clock and the real paths, and its port delays and
# uncertainty are kept as the budgets.
set partition_commands {}
set sandbox [interp create]
foreach command {set_units create_clock set_clock_uncertainty set_timing_derate set_case_analysis
  set_driving_cell set_load set_input_delay set_output_delay} {
  $sandbox alias $command record_partition_command $command
}
foreach query {all_inputs all_outputs get_ports get_clocks get_lib_cells} {
  $sandbox alias $query list $query
}
$sandbox alias at_mean_arrival list -clock
$sandbox alias source list

proc record_partition_command {command args} {
  lappend ::partition_commands [list $command {*}$args]
}

set handle [open $bank_sdc]
set text [read $handle]
close $handle
if {[catch {$sandbox eval $text} message]} {
  stop "constraints: $bank_sdc cannot be sorted into flat and budget commands: $message"
}
interp delete $sandbox

proc option_value {command name} {
  set index [lsearch -exact $command $name]
  return [expr {$index < 0 ? "" : [lindex $command [expr {$index + 1}]]}]
}

set budget {}
foreach command $partition_commands {
  set arguments [lrange $command 1 end]
  switch [lindex $command 0] {
    set_units {
      if {[option_value $command -time] ne "ps"} {
        stop "constraints: $bank_sdc is not in ps"
      }
    }
    create_clock {
      dict set budget period [option_value $command -period]
    }
    set_clock_uncertainty {
      if {[option_value $command -setup] ne ""} {
        dict set budget uncertainty [option_value $command -setup]
      }
    }
    set_input_delay - set_output_delay {
      if {[option_value $command -max] ne ""} {
        dict set budget [lindex $command 0] [option_value $command -max]
      }
    }
    set_timing_derate {
      set object [lsearch -inline -index 0 $arguments get_lib_cells]
      if {$object eq ""} continue
      set options [lsearch -all -inline -not -exact $arguments $object]
      set cells [get_lib_cells -quiet [lindex $object 1]]
      set instances 0
      foreach cell $cells {
        incr instances [llength [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]" *]]
      }
      if {$instances == 0} {
        fail "constraints: the partition's derate on [lindex $object 1] matches no instance"
        continue
      }
      set_timing_derate {*}$options $cells
      say "partition derate applied: set_timing_derate [join $options] on [lindex $object 1], $instances instances"
    }
  }
}
foreach key {period uncertainty set_input_delay set_output_delay} {
  if {![dict exists $budget $key]} {
    stop "constraints: $bank_sdc gives no $key for the port budgets"
  }
}

read_parasitics
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clocks: [get_name $clock] is not propagated"
  }
}
say "port budgets of the top: core_clk mean arrival [format %.1f [mean_clock_arrival core_clk]] ps over every register and macro clock pin of both levels"

# constrained endpoints
lassign [captured {check_setup -verbose}] code message setup_log
set warnings [regexp -all -inline -line {^Warning.*$} $setup_log]
if {[llength $warnings]} {
  fail "constraints: check_setup: [join $warnings {; }]"
  set kinds {}
  foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict incr kinds [regsub -all {\[\d+\]} $name {[*]}]
    }
  }
  foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 39] {
    say [format "%8d %s" $count $kind]
  }
}

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "slack: no $check check was timed"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  lappend rows [format "%-6s %-6s %-6s %9s %11s %10d" $mode $corner $check [ps $worst] [ps $total] $count]
  if {$worst < 0} {
    fail "slack: $check WNS [ps $worst] ps, TNS [ps $total] ps, $count endpoints"
  }
}
if {$mode ne "func"} {
  finish
}

# clock insertion delay of core_clk at every register and macro clock pin
set groups {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set instance [$pin instance]
  set level [expr {[regexp {^(u_bank\d+)/} [get_full_name $instance] -> partition] ? $partition : "top"}]
  set kind [expr {[get_property [$instance liberty_cell] is_memory] ? "macros" : "registers"}]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    fail "clocks: no core_clk arrival at [get_full_name $pin]"
    continue
  }
  dict lappend groups "$level $kind" [list [$early arrival] [$late arrival]]
}

proc latency_row {name times} {
  set earliest [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]]
  set late [lmap time $times { lindex $time 1 }]
  set latest [tcl::mathfunc::max {*}$late]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$late]}]
  return [format "%-20s %6d %9s %9s %9s" $name [llength $times] [ps $earliest] [ps $latest] [ps $skew]]
}

proc mean_arrival {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + ([lindex $time 0] + [lindex $time 1]) / 2}]
  }
  return [expr {$sum / [llength $times]}]
}

say
say "core_clk insertion delay, $corner corner: earliest and latest arrival at the clock pins, skew of the latest"
say [format "%-20s %6s %9s %9s %9s" group pins "min (ps)" "max (ps)" "skew (ps)"]
set all {}
foreach level [concat top $partitions] {
  foreach kind {registers macros} {
    if {![dict exists $groups "$level $kind"]} {
      fail "clocks: core_clk reaches no $kind of $level"
      continue
    }
    set times [dict get $groups "$level $kind"]
    say [latency_row "$level $kind" $times]
    lappend all {*}$times
  }
}
say [latency_row "all levels" $all]
say "mean arrival at the top's own registers [ps [mean_arrival [dict get $groups {top registers}]]] ps"

# Partition budgets count from the mean arrival at its own registers, as in
# the partition's constraints.
foreach partition $partitions {
  dict set partition_mean $partition [mean_arrival [dict get $groups "$partition registers"]]
}

# boundary paths, split where they cross the partition's pins
proc boundary_split {end partition direction} {
  set prefix "$partition/"
  set boundary ""
  foreach point [get_property $end points] {
    set inside [string match $prefix* [get_full_name [$point pin]]]
    if {$direction eq "in" && $inside} {
      set boundary $point
      break
    }
    if {$direction eq "out" && $inside} {
      set boundary $point
    }
  }
  if {$boundary eq ""} {
    return ""
  }
  set port ""
  set terms [[[$boundary pin] net] term_iterator]
  while {[$terms has_next]} {
    set port [string range [get_full_name [[$terms next] pin]] [string length $prefix] end]
  }
  $terms finish
  set mean [dict get $::partition_mean $partition]
  set period [expr {[dict get $::budget period] * 1e-12}]
  set uncertainty [expr {[dict get $::budget uncertainty] * 1e-12}]
  set used [expr {$period - $uncertainty - [$end slack]}]
  if {$direction eq "in"} {
    set outside_budget [expr {[dict get $::budget set_input_delay] * 1e-12}]
    set outside [expr {[$boundary arrival] - $mean}]
    set inside [expr {$used - $outside}]
  } else {
    set outside_budget [expr {[dict get $::budget set_output_delay] * 1e-12}]
    set inside [expr {[$boundary arrival] - $mean}]
    set outside [expr {$used - $inside}]
  }
  set inside_budget [expr {$period - $uncertainty - $outside_budget}]
  return [dict create port $port slack [$end slack] outside $outside inside $inside \
    outside_budget $outside_budget inside_budget $inside_budget]
}

proc budget_row {partition direction path split} {
  dict with split {
    return [format "%-8s %-4s %-7s %-16s %9s %13s %6s %13s %6s" $partition $direction $path $port [ps $slack] \
      "[ps $outside]/[ps $outside_budget]" [format %.0f%% [expr {100 * $outside / $outside_budget}]] \
      "[ps $inside]/[ps $inside_budget]" [format %.0f%% [expr {100 * $inside / $inside_budget}]]]
  }
}

# Pin centres of the partition's abstract in its own frame, and the
# placement of named components and hard blockages of the top
proc read_lef_pins {file} {
  set size {}
  set ports {}
  set pin ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && ![dict exists $ports $pin] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict set ports $pin [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $handle
  return [list $size $ports]
}

proc read_def_places {file wanted} {
  set units 1000.0
  set places {}
  set blockages {}
  set section ""
  set statement ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line]} break
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^\s*(COMPONENTS|BLOCKAGES)\s} $line -> section]} continue
    if {[regexp {^\s*END (COMPONENTS|BLOCKAGES)} $line]} {
      set section ""
    }
    if {$section eq ""} continue
    append statement " " $line
    if {[string first ";" $line] < 0} continue
    set scale [expr {1.0 / $units}]
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} \
      $statement -> name x y orient]} {
      set name [string map {\\ ""} $name]
      if {[dict exists $wanted $name]} {
        dict set places $name [list [expr {$x * $scale}] [expr {$y * $scale}] $orient]
      }
    }
    if {$section eq "BLOCKAGES" && ![string match "*SOFT*" $statement] && [regexp \
      {^\s*-\s+PLACEMENT\s.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x1 y1 x2 y2]} {
      lappend blockages [lmap value [list $x1 $y1 $x2 $y2] { expr {$value * $scale} }]
    }
    set statement ""
  }
  close $handle
  return [list $places $blockages]
}

proc place_pin {place size pin} {
  lassign $place x y orient
  lassign $size width height
  lassign $pin px py
  switch $orient {
    N { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    FN { return [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
    S { return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
    FS { return [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
  }
  error "placement: orientation $orient of a partition is not handled"
}

# round trip through each partition's read port
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  return [lindex $ends 0]
}

proc data_delay {end side} {
  foreach pin [get_pins -of_objects [[get_property $end startpoint] instance]] {
    if {[get_property $pin is_register_clock]} {
      set launch [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
      return [expr {[$end data_arrival_time] - [$launch arrival]}]
    }
  }
  error "no clock pin at [get_full_name [get_property $end startpoint]]"
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
say
say "read round trip, $check at the $corner corner"
say [format "%-8s %-16s %-46s %-46s %9s %9s" partition leg from to "data (ps)" "slack (ps)"]
set legs {}
foreach partition $partitions {
  set request_pins [get_pins [list $partition/rd_addr* $partition/rd_valid]]
  set data_pins [get_pins $partition/rd_data*]
  set input_registers [get_cells -of_objects [get_fanout -from $request_pins -endpoints_only -flat]]
  set output_registers [get_cells -of_objects [get_fanin -to $data_pins -startpoints_only -flat]]
  set macros [get_cells -quiet -filter "ref_name == fakeram_256x64" $partition/*]
  if {$input_registers eq "" || $output_registers eq "" || $macros eq ""} {
    fail "round trip: $partition has no input registers, output registers or macros on its read port"
    continue
  }
  set queries [list \
    request [list -through $request_pins -to $input_registers] \
    "macro address" [list -from $input_registers -to $macros] \
    "macro data" [list -from $macros -to $output_registers] \
    return [list -from $output_registers -through $data_pins]]
  foreach {leg query} $queries {
    set end [worst_path $side {*}$query]
    if {$end eq ""} {
      fail "round trip: no $leg path in $partition"
      continue
    }
    # Path ends live only until the next search, so their facts are kept
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[catch {data_delay $end $side} delay]} {
      fail "round trip: $partition $leg: $delay"
      continue
    }
    set leg_facts [dict create delay $delay start [get_full_name [$start instance]] end [get_full_name [$finish instance]]]
    if {$leg in {request return}} {
      set split [boundary_split $end $partition [expr {$leg eq "request" ? "in" : "out"}]]
      if {$split eq ""} {
        fail "round trip: the $leg leg of $partition does not cross its pins"
        continue
      }
      dict set leg_facts port [dict get $split port]
    }
    dict set legs $partition $leg $leg_facts
    say [format "%-8s %-16s %-46s %-46s %9s %9s" $partition $leg [get_full_name $start] [get_full_name $finish] \
      [ps $delay] [ps [$end slack]]]
  }
}

# The far bank is the one whose top-level legs take longest
set farthest ""
set farthest_delay 0
foreach partition [expr {$main_session ? $partitions : {}}] {
  if {![dict exists $legs $partition request] || ![dict exists $legs $partition return]} continue
  set delay [expr {[dict get $legs $partition request delay] + [dict get $legs $partition return delay]}]
  if {$farthest eq "" || $delay > $farthest_delay} {
    set farthest $partition
    set farthest_delay $delay
  }
}
if {$farthest ne ""} {
  say "farthest partition: $farthest, [ps $farthest_delay] ps on its request and return legs together"
}

# placement of the round trip
if {$main_session && $farthest ne ""} {
  lassign [read_lef_pins $bank_lef] size ports
  set wanted [dict create]
  foreach partition $partitions {
    dict set wanted $partition 1
    foreach leg {request return} {
      if {[dict exists $legs $partition $leg]} {
        dict set wanted [dict get $legs $partition $leg start] 1
        dict set wanted [dict get $legs $partition $leg end] 1
      }
    }
  }
  lassign [read_def_places $top_def $wanted] places blockages
  say
  say "placement from [file tail $top_def] and [file tail $bank_lef] (um): register to partition pin and back"
  foreach blockage $blockages {
    say [format "hard placement blockage from %.1f, %.1f to %.1f, %.1f" {*}$blockage]
  }
  say [format "%-8s %-16s %-6s %-58s %-58s" partition origin orient request return]
  foreach partition $partitions {
    if {![dict exists $places $partition]} {
      fail "placement: $partition is not placed in $top_def"
      continue
    }
    set place [dict get $places $partition]
    set columns {}
    foreach leg {request return} {
      if {![dict exists $legs $partition $leg]} {
        lappend columns ""
        continue
      }
      set port [dict get $legs $partition $leg port]
      set register [dict get $legs $partition $leg [expr {$leg eq "request" ? "start" : "end"}]]
      if {![dict exists $places $register] || ![dict exists $ports $port]} {
        fail "placement: no place for $register or for the pin $port"
        lappend columns ""
        continue
      }
      set from [lrange [dict get $places $register] 0 1]
      set to [place_pin $place $size [dict get $ports $port]]
      set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
      if {$leg eq "request"} {
        set route [list $register $from $port $to]
      } else {
        set route [list $port $to $register $from]
      }
      lassign $route first_name first second_name second
      lappend columns [format "%s (%.1f, %.1f) to %s (%.1f, %.1f), %.1f" $first_name {*}$first $second_name {*}$second $distance]
    }
    say [format "%-8s %-16s %-6s %-58s %-58s" $partition [format "%.1f, %.1f" {*}[lrange $place 0 1]] [lindex $place 2] {*}$columns]
  }
}

# partition budgets
if {$main_session} {
  set paths $::env(FLAT_BOUNDARY_PATHS)
  say
  say "partition boundary, setup at the slow corner: the worst path through each side, and the path that uses most of a budget where it is another"
  say "Inputs are outside from the mean clock arrival at the partition's registers to the first pin inside."
  say "Outputs are inside from that mean arrival to the last pin inside, and outside from there to the capture with setup and uncertainty."
  say [format "%-8s %-4s %-7s %-16s %9s %13s %6s %13s %6s" partition side path port "slack" "outside (ps)" used "inside (ps)" used]
  set heaviest ""
  foreach partition $partitions {
    foreach direction {in out} {
      set pins [get_pins -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $partition/*]
      set ends [find_timing_paths -path_delay max -through $pins -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      set most ""
      foreach end $ends {
        set split [boundary_split $end $partition $direction]
        if {$split eq ""} continue
        if {$worst eq ""} {
          set worst $split
        }
        set share [expr {max([dict get $split outside] / [dict get $split outside_budget],
          [dict get $split inside] / [dict get $split inside_budget])}]
        if {$most eq "" || $share > $most_share} {
          set most $split
          set most_share $share
        }
      }
      if {$worst eq ""} {
        fail "boundary: no path through the $direction side of $partition"
        continue
      }
      say [budget_row $partition $direction worst $worst]
      if {$most ne $worst} {
        say [budget_row $partition $direction budget $most]
      }
      if {$heaviest eq "" || $most_share > $heaviest_share} {
        set heaviest "$partition $direction [dict get $most port]"
        set heaviest_share $most_share
      }
    }
  }
  if {$heaviest ne ""} {
    say "most of a budget: $heaviest, [format %.0f [expr {$heaviest_share * 100}]]%"
  }
}
finish
