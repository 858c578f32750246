# Memory port write registers in the south strip, each beside its pin.
# Their enable follows m_axi_wready from that edge and their outputs drive
# the port, so with the registers in the band both paths crossed the die
# and the enable missed by 78 ps (run top_cts_2). The data reaches them from
# the band on a register-to-register path of a whole cycle.
set block [ord::get_db_block]
set bank_floor [[[$block findInst u_bank2] getBBox] yMin]

# middle rows of the strip, below the south partitions
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $bank_floor} {
    lappend strip_rows [list [[$row getBBox] yMin] $row]
  }
}
set strip_rows [lsort -integer -index 0 $strip_rows]
set row_count [llength $strip_rows]
set used_rows $::env(PORT_REGISTER_ROWS)
if {$row_count < $used_rows + 2} {
  error "port registers: the south strip has $row_count rows, too few for $used_rows"
}
set first [expr {($row_count - $used_rows) / 2}]
set rows [lmap entry [lrange $strip_rows $first [expr {$first + $used_rows - 1}]] {lindex $entry 1}]

# Taps are already fixed in those rows
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    foreach row $rows {
      if {[$box yMin] == [[$row getBBox] yMin]} {
        dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# registers by the place of their port
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^m_axi_wdata\[(\d+)\]$} $name -> bit]} {
    continue
  }
  # The database keeps the brackets of a flattened name escaped
  set inst [$block findInst "u_memside.u_wb.wdata_inverted\\\[$bit\\\]_reg"]
  if {$inst eq "NULL"} {
    error "port registers: no register for $name"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
}
if {[llength $registers] != 256} {
  error "port registers: found [llength $registers] write data registers, expected 256"
}
set registers [lsort -integer -index 0 $registers]

# Round robin over the rows, each register as near its pin as the row allows
set site [[lindex $rows 0] getSpacing]
set next [dict create]
set index 0
set worst 0
foreach entry $registers {
  lassign $entry pin_x inst
  set row [lindex $rows [expr {$index % $used_rows}]]
  set row_box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {$pin_x - $width / 2}]
  if {[dict exists $next [$row getName]] && $x < [dict get $next [$row getName]]} {
    set x [dict get $next [$row getName]]
  }
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}] {
      lassign $span tap_min tap_max
      if {$x < $tap_max && $x + $width > $tap_min} {
        set x [expr {[$row_box xMin] + (($tap_max - [$row_box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  dict set next [$row getName] [expr {$x + $width}]
  set offset [expr {abs($x + $width / 2 - $pin_x)}]
  if {$offset > $worst} {
    set worst $offset
  }
  incr index
}
puts [format "port registers: %d write data registers in %d rows of the south strip, at most %.1f um from their pins" \
  [llength $registers] $used_rows [ord::dbu_to_microns $worst]]
