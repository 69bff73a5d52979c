# RESET SYNCHRONIZERS
# The two stages of each reset synchronizer go beside the reset's die pin on
# the west edge, with the port buffer and the tie cells of their inputs.
# Global placement put them near their fanout in the middle of the north
# band, 319 um from mc_rst_n, whose recovery bound then missed by 23.4 ps at
# SS (thelxinoe_mc_grt_16). That bound of one period starts from the mean
# clock arrival plus the 450 ps input delay and ignores the capture clock's
# latency, which leaves about 120 ps from the pin to the stages at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Loads of an instance's outputs
proc ::reset_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} { lappend loads $load }
    }
  }
  return $loads
}

foreach port {mc_rst_n hresetn} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    utl::error FLW 985 "No net on reset port $port"
  }

  # Port buffer and stages
  set buffers [lmap iterm [[$term getNet] getITerms] {$iterm getInst}]
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    utl::error FLW 986 "Reset port $port reaches [llength $buffers] cells, not one port buffer"
  }
  set stages [lmap load [reset_loads [lindex $buffers 0]] {$load getInst}]
  foreach stage $stages {
    if {![string match DFFASR* [[$stage getMaster] getName]]} {
      utl::error FLW 987 "Reset port $port reaches [$stage getName], not a synchronizer stage"
    }
  }

  # Tie cells that serve one stage alone
  set ties {}
  foreach stage $stages {
    foreach iterm [$stage getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        if {[$driver isOutputSignal] && [string match TIE* [[$cell getMaster] getName]] &&
            [llength [reset_loads $cell]] == 1} {
          lappend ties $cell
        }
      }
    }
  }

  # In the westmost row at the pin's height
  set pin_box [$term getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] > $pin_y || [$box yMax] <= $pin_y} continue
    if {$row eq "" || [$box xMin] < [[$row getBBox] xMin]} { set row $candidate }
  }
  if {$row eq ""} { utl::error FLW 988 "No row at the west edge beside $port" }
  set x [[$row getBBox] xMin]
  set y [[$row getBBox] yMin]
  foreach cell [concat $buffers $stages $ties] {
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr x [[$cell getMaster] getWidth]
  }
  utl::info FLW 989 [format "Reset synchronizer of %s: %d stages, %d tie cells at (%.2f, %.2f) um" \
    $port [llength $stages] [llength $ties] [expr {double([[$row getBBox] xMin]) / $dbu}] \
    [expr {double($y) / $dbu}]]
}
