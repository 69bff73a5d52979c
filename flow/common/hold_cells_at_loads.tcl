# HOLD CELLS AT THEIR LOADS
# Hold repair places its delay cells beside the pin it splits. Where the loads
# lie far away, the weak HB cell drives the long wire (529 ps of slew on
# 22.7 fF in run thelxinoe_mc_grt_10). A delay cell whose loads' centroid lies
# more than HOLD_CELL_REACH_UM away is moved to that centroid, so that the
# stronger driver ahead of it takes the wire. Chains of delay cells move over
# several rounds, the last cell first. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(HOLD_CELL_REACH_UM) * $dbu)}]

set moved {}
for {set round 0} {$round < 8} {incr round} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

    # Load pin centroid
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    foreach bterm [[$output getNet] getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} continue
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {$loads == 0} continue
    set cx [expr {$sum_x / $loads}]
    set cy [expr {$sum_y / $loads}]

    lassign [$inst getLocation] x y
    if {abs($cx - $x) + abs($cy - $y) <= $reach} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    dict set moved [$inst getName] 1
    incr moved_now
  }
  if {$moved_now == 0} break
}
if {$round == 8} {
  utl::warn FLW 1160 "Hold cells still moving after 8 rounds"
}
utl::info FLW 1161 [format "Hold cells at loads: %d moved, %d rounds, reach %.1f um" \
  [dict size $moved] $round $::env(HOLD_CELL_REACH_UM)]
