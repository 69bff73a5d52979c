# SCAN-ENABLE PINS BESIDE MOVED CELLS
# The router stops with DRT-1231 on the scan-enable pin of a register beside
# a cell that the ECO placed or resized, while the pin's net keeps its wire:
# route run 19's first ECO round stopped so on two new pins in each of its
# first tries. Such nets lose their wires before the route, so that the router
# lays them again round the new cells. Sets ::eco_near_nets.
set ::eco_near_nets {}
set near_block [ord::get_db_block]
set near_dbu [$near_block getDbUnitsPerMicron]
set near_bin [expr {2 * $near_dbu}]
set near_reach [expr {round($::env(ECO_NEAR_DISTANCE) * $near_dbu)}]

# Cells that were free to move
set near_fixed {}
foreach inst $locked {
  dict set near_fixed [$inst getName] 1
}
set near_moved {}
foreach inst [$near_block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $near_fixed [$inst getName]]} continue
  lappend near_moved $inst
}

# Scan-enable pins by row and 2 um bin
set near_bins {}
foreach inst [$near_block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set box [$inst getBBox]
  dict lappend near_bins [list [expr {[$box xMin] / $near_bin}] [$box yMin]] $iterm
}

# Rows of each moved cell and the rows on either side
set near_found {}
foreach inst $near_moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $near_reach}]
  set x1 [expr {[$box xMax] + $near_reach}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
    for {set column [expr {($x0 - $near_bin) / $near_bin}]} {$column <= $x1 / $near_bin} {incr column} {
      if {![dict exists $near_bins [list $column $y]]} continue
      foreach iterm [dict get $near_bins [list $column $y]] {
        set other [[$iterm getInst] getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1} continue
        dict set near_found [[$iterm getNet] getName] 1
      }
    }
  }
}
set ::eco_near_nets [dict keys $near_found]
utl::info FLW 1186 "[llength $near_moved] cells placed or resized, [llength $::eco_near_nets]\
  scan-enable nets beside them"
