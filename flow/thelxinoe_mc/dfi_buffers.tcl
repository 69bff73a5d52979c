# DFI PORT BUFFERS
# Each DFI port buffer goes into the band below its partition at the x of the
# partition pin that it serves, where its die pin also sits, and is fixed
# there, so that both of its nets run straight up the band. A constant port's
# tie cell goes below its port in the same way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partitions {}
set partition_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mc_channel" || ![regexp {u_ch(\d+)$} [$inst getName] -> index]} continue
  dict set partitions $index $inst
  set bottom [[$inst getBBox] yMin]
  if {$partition_bottom eq "" || $bottom < $partition_bottom} { set partition_bottom $bottom }
}

proc ::dfi_centre {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set items {}
foreach term [$block getBTerms] {
  if {![regexp {^dfi(\d+)_} [$term getName] -> index]} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 980 "Port [$term getName] reaches [llength $iterms] pins, not one buffer or tie cell"
  }
  set cell [[lindex $iterms 0] getInst]
  set x ""
  foreach iterm [$cell getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} continue
    foreach load [$other getITerms] {
      if {[$load getInst] eq [dict get $partitions $index]} { set x [dfi_centre [$load getBBox]] }
    }
  }
  if {$x eq ""} {
    if {![string match TIE* [[$cell getMaster] getName]]} {
      utl::error FLW 981 "Port buffer [$cell getName] of [$term getName] reaches no pin of u_ch$index"
    }
    set x [dfi_centre [$term getBBox]]
  }

  # The port's own net is kept too. Hold repair on global routes otherwise
  # tried a buffer between the port and its fixed buffer, found no load it
  # could move and stopped with RSZ-3009 (thelxinoe_mc_grt_7).
  $net setDoNotTouch 1
  lappend items [list $x $cell]
}

# Rows of the band, lowest first, with the fixed cells in each
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $partition_bottom} { lappend rows $row }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
set placed_cells [lmap item $items {lindex $item 1}]
foreach row $rows {
  dict set next_free $row [[$row getBBox] xMin]
  dict set blocked $row {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $partition_bottom} continue
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && \
        [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      dict lappend blocked $row [list [$box xMin] [$box xMax]]
    }
  }
}

# The left edge of a cell of width near left in row, clear of the cells that
# are already there, on the row's sites
proc ::dfi_fit {row left width} {
  upvar next_free next_free blocked blocked
  set box [$row getBBox]
  set site [$row getSpacing]
  set left [expr {[$box xMin] + round(double($left - [$box xMin]) / $site) * $site}]
  set left [expr {max($left, [dict get $next_free $row])}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $blocked $row] {
      lassign $span x1 x2
      if {$left < $x2 && $left + $width > $x1} {
        set left [expr {[$box xMin] + int(ceil(double($x2 - [$box xMin]) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$left < [$box xMin] || $left + $width > [$box xMax]} { return "" }
  return $left
}

# Cells in order of x, each into the row that puts it nearest its pin
set worst 0
set far 0
set used {}
foreach item [lsort -integer -index 0 $items] {
  lassign $item x cell
  set width [[$cell getMaster] getWidth]
  set ideal [expr {$x - $width / 2}]
  set best ""
  foreach row $rows {
    set left [dfi_fit $row $ideal $width]
    if {$left eq ""} continue
    set offset [expr {abs($left - $ideal)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $row
      set best_left $left
      set best_offset $offset
    }
    if {$offset == 0} break
  }
  if {$best eq ""} {
    utl::error FLW 982 "No band row holds [$cell getName] near x [expr {double($x) / $dbu}] um"
  }
  $cell setOrient [$best getOrient]
  $cell setLocation $best_left [[$best getBBox] yMin]
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  dict set next_free $best [expr {$best_left + $width}]
  dict set used $best 1
  set worst [expr {max($worst, $best_offset)}]
  if {$best_offset > 2 * $width} { incr far }
}
utl::info FLW 983 [format "DFI band: %d cells in %d of %d rows, at most %.3f um from their pins, %d over two cell widths" \
  [llength $items] [dict size $used] [llength $rows] [expr {double($worst) / $dbu}] $far]

source [file join [file dirname [info script]] reset_sync.tcl]
