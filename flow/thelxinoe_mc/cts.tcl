# CONSTRAINTS WITH THE TREE
# SDC_FILE is unset in this stage. Read again, the SDC propagates the clocks
# and counts the port budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE BUILDER CLONES
# The tree builder clones clock gaters before it builds. In route run 3 it
# cloned hclk's root mux (clone_1__105715_), whose copy took scan_clk without
# the shift-mode delay below, and one of hclk's clock gates
# (clone_1__105760_), whose copy drove 31 registers with no tree: -474 ps of
# shift hold at SS and 164 ps of clock slew at TT in sign-off. Each clone's
# loads go back to the cell it was copied from, and the clone is removed. A
# clock gate that then drives registers directly gets one buffer of the
# tree's own cell in front of them, at their centroid.
set clones {}
foreach inst [$block getInsts] {
  if {[regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original_name]} {
    lappend clones $inst $original_name
  }
}
set clone_gates {}
foreach {clone original_name} $clones {
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 1040 "[$clone getName] has no original $original_name"
  }
  if {[[$clone getMaster] getName] ne [[$original getMaster] getName] && \
      [regsub {x[0-9p]+.*$} [[$clone getMaster] getName] ""] ne [regsub {x[0-9p]+.*$} [[$original getMaster] getName] ""]} {
    utl::error FLW 1041 "[$clone getName] is a [[$clone getMaster] getName], $original_name a [[$original getMaster] getName]"
  }
  foreach iterm [$clone getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set target [[$original findITerm [[$iterm getMTerm] getName]] getNet]
    if {$target eq "NULL" || [llength [$net getBTerms]]} {
      utl::error FLW 1042 "Clone [$clone getName]: its output [$net getName] cannot join $original_name's"
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $clone} continue
      $load disconnect
      $load connect $target
    }
    $iterm disconnect
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $clone
  if {[string match ICG* [[$original getMaster] getName]]} { lappend clone_gates $original }
}
set clone_buffers 0
foreach gate [lsort -unique $clone_gates] {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $pins] < 2} continue
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins \
    -location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]] \
    -buffer_name clock_gate_buffer -net_name clock_gate_buffer_net
  incr clone_buffers
}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    utl::error FLW 1043 "Clone [$inst getName] is left"
  }
}
utl::info FLW 1039 [format "Tree builder clones: %d merged into their originals, %d gate outputs buffered" \
  [expr {[llength $clones] / 2}] $clone_buffers]
estimate_parasitics -placement

# ARRIVALS
source $::env(TOP_ARRIVALS_TCL)

# TAP BALANCE
# The partition registers run a partition tree behind their regional gate. The
# top registers under each tap are brought to the same mean arrival at the
# slow corner, by delay buffers ahead of the tap, so that every top to
# partition path sees the registers and not the partition pins.
proc ::tap_mean {net {clock ""}} {
  set times {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          set arrival [::tree_arrival [$inst getName]/[[$iterm getMTerm] getName] $clock]
          if {$arrival ne ""} { lappend times $arrival }
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set arrival [::tree_arrival [$inst getName]/[[$iterm getMTerm] getName] $clock]
          if {$arrival ne ""} { lappend times $arrival }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set gate_outputs {}
foreach index {0 1 2 3} {
  lappend gate_outputs [tree_arrival u_clk_ctrl.u_gate$index.u_icg/GCLK]
}
# A partition view written before its tree carries the whole clock net on
# ch_clk, which no gate drives in time, and would set the taps nanoseconds late
foreach index {0 1 2 3} output $gate_outputs {
  set delay [expr {$output - [tree_arrival u_clk_ctrl.u_gate$index.u_icg/CLK]}]
  if {$delay > $::env(TRUNK_GATE_MAX_PS)} {
    utl::error FLW 1032 [format "Regional gate %d takes %.0f ps: the partition view has no clock tree" $index $delay]
  }
}
set target [expr {[tcl::mathop::+ {*}$gate_outputs] / 4.0 + $::env(TOP_PARTITION_TREE_PS)}]
utl::info FLW 1030 [format "Regional gate outputs %s ps, top register target %.1f ps" \
  [join [lmap value $gate_outputs {format %.1f $value}] " "] $target]

proc ::tap_delay {tap count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$block findInst clock_$tap]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(TAP_DELAY_CELL) -load_pins [list [$driver getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_$tap -net_name clock_delay_${tap}_net
  }
}

# GATE BALANCE
# The tree builder balances no gated branch against the free ones, and the
# groups behind the fine-grained gates spread over 150 ps (run
# thelxinoe_mc_cts_1). Each group that is early is brought to the register
# target by delay buffers ahead of its gate's clock pin. A late group keeps
# its arrival, and its gate tap needs no delay after this.
proc ::tap_gates {net} {
  set gates {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          lappend gates $inst
          continue
        }
        if {[$master isSequential] || [$master isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return $gates
}

proc ::gate_delay {gate count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    # By object, since generated gate names hold brackets
    set pin [sta::find_pin [$gate getName]/CLK]
    insert_buffer -buffer_cell $::env(TAP_DELAY_CELL) -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_gate -net_name clock_delay_gate_net
  }
}

set fine_gates {}
foreach side {west east} {
  lappend fine_gates {*}[tap_gates [[[$block findInst clock_gates_$side] findITerm Y] getNet]]
}
# Every group is measured before any buffer goes in, since each insertion
# makes the next arrival re-time the whole design
set gate_before {}
foreach gate $fine_gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set mean [tap_mean $output]
  if {$mean ne ""} { dict set gate_before $gate $mean }
}
set gate_counts {}
dict for {gate mean} $gate_before {
  set count [expr {max(0, round(($target - $mean) / $::env(TAP_DELAY_STEP_PS)))}]
  dict set gate_counts $gate $count
  gate_delay $gate $count
}
estimate_parasitics -placement
set gate_middle {}
dict for {gate count} $gate_counts {
  if {$count > 0} { dict set gate_middle $gate [tap_mean [[$gate findITerm GCLK] getNet]] }
}
dict for {gate mean} $gate_middle {
  set count [dict get $gate_counts $gate]
  set step [expr {($mean - [dict get $gate_before $gate]) / $count}]
  if {$step < 1.0} continue
  set more [expr {max(0, round(($target - $mean) / $step))}]
  gate_delay $gate $more
  dict incr gate_counts $gate $more
}
estimate_parasitics -placement
set buffers [tcl::mathop::+ {*}[dict values $gate_counts]]
set late [llength [lmap count [dict values $gate_counts] {expr {$count == 0 ? 1 : [continue]}}]]
set spread_after [lmap gate [dict keys $gate_counts] {tap_mean [[$gate findITerm GCLK] getNet]}]
utl::info FLW 1033 [format "Gate groups: %d gates, %d delay buffers, %d at or after the target, means %.1f to %.1f ps (were %.1f to %.1f)" \
  [dict size $gate_counts] $buffers $late [tcl::mathfunc::min {*}$spread_after] [tcl::mathfunc::max {*}$spread_after] \
  [tcl::mathfunc::min {*}[dict values $gate_before]] [tcl::mathfunc::max {*}[dict values $gate_before]]]

# TAP DELAYS
# The lead that routing and extraction add over this stage's estimate, by the
# half of the die that an SRAM stands in
proc ::sram_routed_ps {side} {
  return $::env([string toupper "SRAM_CLOCK_ROUTED_${side}_PS"])
}
proc ::sram_side {inst} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) < ([$die xMin] + [$die xMax]) ? "west" : "east"}]
}
# Two rounds: the first with the nominal delay of a buffer, the second with
# the delay that the first one measured
# The SRAMs are brought SRAM_CLOCK_EARLY_PS ahead of the registers, because
# they need about 50 ps of hold. The lead grows by SRAM_CLOCK_ROUTED_*_PS from
# this estimate to the routed and extracted layout, so the taps aim that much
# less by the estimate.
set taps {registers_west registers_east gates_west gates_east srams_west srams_east}
foreach tap $taps {
  dict set nets $tap [[[$block findInst clock_$tap] findITerm Y] getNet]
  dict set before $tap [tap_mean [dict get $nets $tap]]
  dict set targets $tap [expr {[string match srams* $tap] ? $target - $::env(SRAM_CLOCK_EARLY_PS) + [sram_routed_ps [lindex [split $tap _] 1]] : $target}]
}
foreach tap $taps {
  set count [expr {max(0, round(([dict get $targets $tap] - [dict get $before $tap]) / $::env(TAP_DELAY_STEP_PS)))}]
  dict set counts $tap $count
  tap_delay $tap $count
}
estimate_parasitics -placement
foreach tap $taps {
  dict set after $tap [tap_mean [dict get $nets $tap]]
}
foreach tap $taps {
  set count [dict get $counts $tap]
  if {$count == 0} continue
  set step [expr {([dict get $after $tap] - [dict get $before $tap]) / $count}]
  if {$step < 1.0} continue
  set more [expr {max(0, round(([dict get $targets $tap] - [dict get $after $tap]) / $step))}]
  tap_delay $tap $more
  dict incr counts $tap $more
}
estimate_parasitics -placement
foreach tap $taps {
  utl::info FLW 1031 [format "Tap %s: %d delay buffers, register mean %.1f ps, was %.1f" \
    $tap [dict get $counts $tap] [tap_mean [dict get $nets $tap]] [dict get $before $tap]]
}

# SRAM CLOCK PINS
source $::env(TOP_SRAM_CLOCK_TCL)

# SCAN CHAINS IN TREE ORDER
# Ahead of the test-mode net, so that its design repair buffers the new links.
# The hold classes are read first on the chains of the placement stitch.
set hold_report $::env(REPORTS_DIR)/4_cts_hold_classes_pre_restitch.rpt
source $::env(TOP_HOLD_CLASSES)
source $::env(TOP_SCAN_RESTITCH)
estimate_parasitics -placement
source $::env(TOP_CHECK_CHAINS)

# SHIFT-MODE ROOTS
# In shift mode scan_clk drives both roots. It reaches mc_clk's root mux, on
# the keep-out, through some 300 um of repeaters, and hclk's root mux, at the
# hclk port, almost at once. Trial 5 made up that and hclk's far shorter tree
# with 41 LVT delay buffers on hclk's scan leg, which tracked neither the
# repeaters nor the SLVT trunk: balanced at SS on placement, its hclk
# registers were 96 ps early at FF after the tree, and 80 ps late at SS after
# global routing. hclk's scan leg now takes scan_clk where mc_clk's root mux
# takes it, so both roots share the repeaters. Both muxes are logically
# unchanged, since the repeaters only buffer the gated scan_clk.
proc ::scan_leg {inst} {
  # The input of inst that scan_clk reaches through buffers and gates
  set block [ord::get_db_block]
  set scan_net [[$block findBTerm scan_clk] getNet]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set front [list [$iterm getNet]]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        if {$net eq $scan_net} { return $iterm }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          foreach input [[$other getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
      set front $next
    }
  }
  return ""
}
proc ::root_mux {name} {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 1044 "$name has no driver"
}
set mc_mux [root_mux mc_clk_root]
set hmux [root_mux hclk_root]
set mc_leg [scan_leg $mc_mux]
set hclk_leg [scan_leg $hmux]
if {$mc_leg eq "" || $hclk_leg eq ""} {
  utl::error FLW 1037 "scan_clk reaches no input of the root mux [$mc_mux getName] or [$hmux getName]"
}

# TEST-MODE NET
# scan_mode is a constant in both modes, so repair_design leaves its nets
# alone. After the tree its fanout to the clock muxes and to the test enables
# of the clock gates had up to 4.0 ns of slew (thelxinoe_mc_route_2), so its
# case analysis is lifted for one round of design repair. That round also
# lays the repeaters from scan_clk's gate to mc_clk's root mux.
unset_case_analysis [get_ports scan_mode]
repair_design_helper

# hclk's leg moves to the end of those repeaters, and a second round buffers
# the way back
set root_net [$mc_leg getNet]
set old_net [$hclk_leg getNet]
if {$old_net ne $root_net} {
  $hclk_leg disconnect
  $hclk_leg connect $root_net
  # Repeaters that served hclk's leg alone now drive nothing
  while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set output [lindex [$old_net getITerms] 0]
    set driver [$output getInst]
    if {![$output isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }
}
utl::info FLW 1045 "Shift roots: [$hmux getName]/[[$hclk_leg getMTerm] getName] joins [$mc_mux getName]/[[$mc_leg getMTerm] getName] on [$root_net getName]"
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# SHIFT-MODE BALANCE
# What the shared repeaters leave is the difference between the trees, which
# delay buffers on the early root's scan leg make up; the functional mode
# does not pass them. The registers are measured with scan_mode free, the
# functional clocks held at their ports and a clock on scan_clk. Held at 1,
# scan_mode also holds the test enable of every clock gate, through which
# OpenSTA then passes no rising edge, and trial 5's balance counted only the
# ungated registers (28 of hclk's 103, none of ahb_hrdata).
proc ::shift_means {} {
  set block [ord::get_db_block]
  set mc {}
  foreach tap {registers_west registers_east} {
    lappend mc [tap_mean [[[$block findInst clock_$tap] findITerm Y] getNet] shift_probe]
  }
  return [list [tap_mean [$block findNet hclk_root] shift_probe] [expr {[tcl::mathop::+ {*}$mc] / [llength $mc]}]]
}
proc ::shift_delay {iterm count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(TAP_DELAY_CELL) -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_shift -net_name clock_delay_shift_net
  }
}
proc ::shift_report {} {
  set corner $::env(TREE_BALANCE_CORNER)
  set line ""
  foreach ::env(TREE_BALANCE_CORNER) {slow fast} {
    lassign [shift_means] hclk_mean mc_mean
    append line [format " at %s hclk %.1f ps, mc_clk %.1f ps," $::env(TREE_BALANCE_CORNER) $hclk_mean $mc_mean]
  }
  set ::env(TREE_BALANCE_CORNER) $corner
  return [string trimright $line ,]
}
set_case_analysis 0 [get_ports {mc_clk hclk}]
create_clock -name shift_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_probe]
set shift_before [shift_report]
lassign [shift_means] shift_hclk shift_mc
set shift_sign [expr {$shift_mc > $shift_hclk ? 1 : -1}]
set shift_leg [expr {$shift_sign > 0 ? $hclk_leg : $mc_leg}]
set shift_gap [expr {$shift_sign * ($shift_mc - $shift_hclk)}]
# The first round goes four fifths of the way with the nominal step, and the
# second finishes with the step that it measured, since only delay can be added
set shift_count [expr {min($::env(SHIFT_DELAY_MAX), max(0, round(0.8 * $shift_gap / $::env(TAP_DELAY_STEP_PS))))}]
shift_delay $shift_leg $shift_count
estimate_parasitics -placement
if {$shift_count > 0} {
  lassign [shift_means] middle_hclk middle_mc
  set middle_gap [expr {$shift_sign * ($middle_mc - $middle_hclk)}]
  set step [expr {($shift_gap - $middle_gap) / $shift_count}]
  if {$step >= 1.0} {
    set more [expr {min($::env(SHIFT_DELAY_MAX) - $shift_count, max(0, round($middle_gap / $step)))}]
    shift_delay $shift_leg $more
    incr shift_count $more
    estimate_parasitics -placement
  }
}
utl::info FLW 1038 [format "Shift mode: %d delay buffers ahead of %s/%s;%s (were%s)" \
  $shift_count [[$shift_leg getInst] getName] [[$shift_leg getMTerm] getName] [shift_report] $shift_before]
delete_clock [get_clocks shift_probe]
unset_case_analysis [get_ports {mc_clk hclk}]

# REPAIR
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_pre_repair.rpt
sta::redirect_file_begin $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay min -format summary -group_path_count 40 -endpoint_path_count 1
  report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end
set hold_report $::env(REPORTS_DIR)/4_cts_hold_classes_pre_repair.rpt
source $::env(TOP_HOLD_CLASSES)

# Hold repair may use the HB delay cells, as in the partition. The first tree
# (thelxinoe_mc_cts_1) ran out of buffers with 17,362 hold misses, so the
# repair is bounded, and what it leaves stands in the corner report.
# hclk's root mux is kept from this repair only, which had cloned it in the
# first routed pass. Kept for longer, it stops design repair of the nets into
# it (RSZ-3006).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
$hmux setDoNotTouch 1
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  utl::warn FLW 1036 "Hold repair stopped: $message"
}
$hmux setDoNotTouch 0
source $::env(TOP_HOLD_CELLS_AT_LOADS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set report $::env(REPORTS_DIR)/4_cts_clock.rpt
sta::redirect_file_begin $report
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
sta::redirect_file_end
puts [exec cat $report]

# CHECKS
set corner_report $::env(REPORTS_DIR)/4_cts_corners.rpt
source $::env(TOP_REPORT_CORNERS)
source $::env(TOP_CHECK_CHAINS)
set hold_report $::env(REPORTS_DIR)/4_cts_hold_classes.rpt
source $::env(TOP_HOLD_CLASSES)
