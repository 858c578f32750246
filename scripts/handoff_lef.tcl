# Read-back of a level's hand-off LEF in a fresh OpenROAD session
set design $::env(DESIGN)
set lef $::env(HANDOFF_LEF)
set failures 0

proc fail {reason} {
  puts "FAIL lef $::design: $reason"
  incr ::failures
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

foreach file [list $::env(TECH_LEF) $lef $::env(HANDOFF_PINS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster $design] ne "NULL"} {
    set master [$library findMaster $design]
  }
}
if {$master eq ""} {
  fail "$lef holds no macro $design"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts "read $lef: $design, class [$master getType], [microns $width] x [microns $height] um"

# signal pins against the pin list
set listed {}
set input [open $::env(HANDOFF_PINS)]
foreach line [lrange [split [string trim [read $input]] \n] 1 end] {
  dict set listed [lindex [split $line \t] 0] 1
}
close $input
set signal {}
set pin_boxes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set rects 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      incr rects
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pin_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    puts "read $name: [$mterm getSigType], [llength [$mterm getMPins]] ports, $rects rects on [dict keys $layers]"
    foreach layer $::env(HANDOFF_SUPPLY_LAYERS) {
      if {![dict exists $layers $layer]} {
        fail "$name has no shape on $layer"
      }
    }
    continue
  }
  foreach layer [dict keys $layers] {
    dict incr signal $layer
  }
  if {![dict exists $listed $name]} {
    fail "pin $name is not in the pin list"
  }
  dict unset listed $name
}
puts "read signal pins by layer: $signal"
if {[dict size $listed]} {
  fail "[dict size $listed] pins of the pin list are not in the LEF, [lrange [dict keys $listed] 0 4]"
}

# obstructions, and the keep-out as an obstruction of its own on each layer
set obstructions {}
set keepout_layers {}
if {[info exists ::env(KEEPOUT)]} {
  set side [ord::microns_to_dbu $::env(KEEPOUT)]
  set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructions $layer
  if {[info exists keepout] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend keepout_layers $layer
  }
}
puts "read obstructions by layer: $obstructions"
if {[info exists keepout]} {
  lassign $keepout west south east north
  puts "read keep-out [microns $west] [microns $south] [microns $east] [microns $north] on $keepout_layers"
  foreach layer $::env(HANDOFF_KEEPOUT_LAYERS) {
    if {$layer ni $keepout_layers} {
      fail "no keep-out obstruction on $layer"
    }
  }
  foreach box $pin_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x0 < $east && $x1 > $west && $y0 < $north && $y1 > $south} {
      fail "pin $name lies in the keep-out"
    }
  }
}

if {$failures} {
  puts "handoff_check lef $design: FAIL"
  exit 1
}
puts "handoff_check lef $design: PASS"
