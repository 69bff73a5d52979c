# GATED GROUP BALANCE
# Sourced by the partition's tree hook, after the tree and before timing
# repair. The tree builder balances no gated branch against the free
# registers: in mc_channel_cts_3 the group means behind the 121 gates spread
# from 335 to 387 ps at SS around a free mean of 364 ps, and hold repair then
# buffered the shift paths between groups. Each group that is early is brought
# to the free registers' mean by delay buffers ahead of its gate's clock pin.
# A late group keeps its arrival.
#
# GATE_BALANCE_CLOCK: clock port; GATE_DELAY_CELL; GATE_DELAY_STEP_PS: nominal
# delay of one buffer; TREE_BALANCE_CORNER: corner of the arrivals.

# Mean of early and late rising arrival at the balance corner, in ps
proc ::gb_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} continue
      if {$corner ne $::env(TREE_BALANCE_CORNER)} continue
      lappend times [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Registers and gates below a clock net, through buffers and inverters. With
# through_gates, the walk goes on behind the gates.
proc ::gb_walk {net through_gates} {
  set registers {}
  set gates {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match ICG* [$master getName]]
        if {$gate} { lappend gates $inst }
        if {$gate && !$through_gates} continue
        if {!$gate && [$master isSequential]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return [list $registers $gates]
}

proc ::gb_mean {pins} {
  set times {}
  foreach pin $pins {
    set arrival [::gb_arrival $pin]
    if {$arrival ne ""} { lappend times $arrival }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc ::gb_group_mean {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} { return "" }
  return [::gb_mean [lindex [::gb_walk $output 1] 0]]
}

proc ::gb_delay {gate count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$gate getLocation] x y
  # By object, since generated gate names hold brackets
  set pin [sta::find_pin [$gate getName]/CLK]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(GATE_DELAY_CELL) -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_gate -net_name clock_delay_gate_net
  }
}

set gb_block [ord::get_db_block]
set gb_root [[$gb_block findBTerm $::env(GATE_BALANCE_CLOCK)] getNet]
lassign [gb_walk $gb_root 0] gb_free gb_gates
set gb_target [gb_mean $gb_free]
if {$gb_target eq "" || ![llength $gb_gates]} {
  utl::error FLW 1034 "Gate balance: no free registers or no gates below $::env(GATE_BALANCE_CLOCK)"
}

# Two rounds: the first with the nominal delay of a buffer, the second with
# the delay that the first one measured. Every group is measured before any
# buffer goes in, since each insertion makes the next arrival re-time the
# whole block.
set gb_before {}
foreach gate $gb_gates {
  set mean [gb_group_mean $gate]
  if {$mean ne ""} { dict set gb_before $gate $mean }
}
set gb_counts {}
dict for {gate mean} $gb_before {
  set count [expr {max(0, round(($gb_target - $mean) / $::env(GATE_DELAY_STEP_PS)))}]
  dict set gb_counts $gate $count
  gb_delay $gate $count
}
estimate_parasitics -placement
set gb_middle {}
dict for {gate count} $gb_counts {
  if {$count > 0} { dict set gb_middle $gate [gb_group_mean $gate] }
}
dict for {gate mean} $gb_middle {
  set count [dict get $gb_counts $gate]
  set step [expr {($mean - [dict get $gb_before $gate]) / $count}]
  if {$step < 1.0} continue
  set more [expr {max(0, round(($gb_target - $mean) / $step))}]
  gb_delay $gate $more
  dict incr gb_counts $gate $more
}
estimate_parasitics -placement

set gb_after [lmap gate [dict keys $gb_counts] {gb_group_mean $gate}]
utl::info FLW 1035 [format "Gate balance: %d gates, %d delay buffers, free mean %.1f ps, group means %.1f to %.1f ps (were %.1f to %.1f)" \
  [dict size $gb_counts] [tcl::mathop::+ {*}[dict values $gb_counts]] $gb_target \
  [tcl::mathfunc::min {*}$gb_after] [tcl::mathfunc::max {*}$gb_after] \
  [tcl::mathfunc::min {*}[dict values $gb_before]] [tcl::mathfunc::max {*}[dict values $gb_before]]]
