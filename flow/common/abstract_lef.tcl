# LEF abstract and pin list of a level's final database
read_db $::env(VIEW_DB)
set design $::env(DESIGN)
set views $::env(VIEW_DIR)
file mkdir $views
set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# signal pins: nearest edge of the die, layer and centre
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] [microns $x] [microns $y]]
    }
  }
}
set pin_list [open [file join $views $design.pins.tsv] w]
puts $pin_list "name\tedge\tlayer\tx\ty"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $pin_list [join $row \t]
}
close $pin_list
puts "abstract: [llength $rows] signal pins"

# The top's power stage makes pins of its M9 straps but only of the ends of
# its M8 straps. Every strap on these layers joins its supply pin, so that
# the abstract shows the whole mesh.
if {[info exists ::env(LEF_SUPPLY_LAYERS)]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set known {}
    foreach box [$bpin getBoxes] {
      dict set known [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    set added 0
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $::env(LEF_SUPPLY_LAYERS)} {
          continue
        }
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $known $key]} {
          dict set known $key 1
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr added
        }
      }
    }
    puts "abstract: [$bterm getName] takes $added straps on $::env(LEF_SUPPLY_LAYERS)"
  }
}

set raw [file join $views $design.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $raw

# Bump sites become ports of class BUMP on their M9 strap, as wide as the
# strap and as long as the span of the bump's feed points. Points of one
# net within 25 um on one strap, half the bump pitch along it, are one bump.
set bump_ports {}
if {[info exists ::env(BUMP_SITES)]} {
  set sites {}
  set input [open $::env(BUMP_SITES)]
  foreach line [split [string trim [read $input]] \n] {
    if {[llength $line] != 4} {
      error "abstract: $::env(BUMP_SITES) has a line that is not net, layer, x and y: $line"
    }
    lassign $line net layer x y
    lappend sites [list $net $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
  close $input
  if {![llength $sites]} {
    error "abstract: $::env(BUMP_SITES) holds no bump site"
  }
  set bumps {}
  foreach site [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 3 $sites]]] {
    lassign $site net layer x y
    set last [lindex $bumps end]
    if {[llength $last] && [lrange $last 0 2] eq [list $net $layer $x] && $y - [lindex $last end] < 25000} {
      lset bumps end end $y
    } else {
      lappend bumps [list $net $layer $x $y $y]
    }
  }
  foreach bump $bumps {
    lassign $bump net layer x low high
    set strap {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]
            && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $low && $high <= [$box yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "abstract: no $layer strap of $net under the bump at [microns $x], [microns $low]"
    }
    set half [expr {max(($high - $low) / 2, ([$strap xMax] - [$strap xMin]) / 2)}]
    set centre [expr {($low + $high) / 2}]
    set bottom [expr {max($centre - $half, [$strap yMin])}]
    set top [expr {min($centre + $half, [$strap yMax])}]
    dict lappend bump_ports $net "    PORT" "      CLASS BUMP ;" "      LAYER $layer ;" \
      "        RECT  [microns [$strap xMin]] [microns $bottom] [microns [$strap xMax]] [microns $top] ;" "    END"
  }
  puts "abstract: [llength $bumps] bumps from [llength $sites] feed points"
}

# The keep-out is written as its own obstruction on each layer up to the
# highest one that the block blocks there, split out of the layer's whole
# obstruction. It stays obstructed, so that no route or cell of the chip
# enters the area that the monitor is placed in.
set keepout {}
set keepout_layers {}
if {[info exists ::env(KEEPOUT)]} {
  set highest 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set highest [expr {max($highest, [[$box getTechLayer] getNumber])}]
  }
  set side [ord::microns_to_dbu $::env(KEEPOUT)]
  if {$keepout ne [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]} {
    error "abstract: the block's obstructions are not the $::env(KEEPOUT) um keep-out at the north-east corner"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getNumber] <= $highest} {
      lappend keepout_layers [$layer getName]
    }
  }
  lassign $keepout west south east north
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $north && [$box yMax] > $south} {
      incr inside
    }
  }
  foreach row $rows {
    lassign $row name edge layer x y
    if {$x > [microns $west] && $y > [microns $south]} {
      incr inside
    }
  }
  if {$inside} {
    error "abstract: $inside cells or pins lie in the keep-out"
  }
  puts "abstract: keep-out [join [lmap value $keepout {microns $value}]] on $keepout_layers, no cell or pin in it"
}

set output [open [file join $views $design.lef] w]
set section ""
set layer ""
set split {}
foreach line $lines {
  if {[regexp {^  END (\S+)$} $line -> pin] && [dict exists $bump_ports $pin]} {
    puts $output [join [dict get $bump_ports $pin] \n]
  }
  regexp {^  (OBS|PIN|END)} $line -> section
  regexp {^\s+LAYER (\S+) ;$} $line -> layer
  if {$section ne "OBS" || $layer ni $keepout_layers || $layer in $split
      || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    puts $output $line
    continue
  }
  lappend split $layer
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set pieces [list \
    [list $x0 $y0 $x1 [expr {min($y1, $south)}]] [list $x0 [expr {max($y0, $north)}] $x1 $y1] \
    [list $x0 [expr {max($y0, $south)}] [expr {min($x1, $west)}] [expr {min($y1, $north)}]] \
    [list [expr {max($x0, $east)}] [expr {max($y0, $south)}] $x1 [expr {min($y1, $north)}]]]
  foreach piece $pieces {
    lassign $piece left bottom right top
    if {$left < $right && $bottom < $top} {
      puts $output "     RECT  [microns $left] [microns $bottom] [microns $right] [microns $top] ;"
    }
  }
  puts $output "     # keep-out, reserved for the SoC's process and thermal monitor"
  puts $output "     RECT  [join [lmap value $keepout {microns $value}]] ;"
}
close $output
