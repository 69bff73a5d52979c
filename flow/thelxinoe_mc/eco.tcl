# Libraries, database and parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(TOP_ECO_ODB)].spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The project's SDC, read after the parasitics, so that the port budgets count
# from this database's mean clock arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_ARRIVALS_TCL)

# Figures for the log
proc ::eco_figures {label} {
  set line "ECO $label:"
  foreach {corner delay check} {slow max setup fast min hold} {
    set worst [get_property [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0] slack]
    set ends [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    append line [format " %s at %s %.1f ps (%d endpoints short)," $check $corner $worst [llength $ends]]
  }
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -max_count 1000000
    set pins [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    append line " slew and capacitance $pins pins at $corner,"
  }
  utl::info FLW 1070 [string trimright $line ,]
}

# SRAM clock leads, in the order of the database
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [$inst getName] }
}
set leads_before {}
foreach name $srams {
  dict set leads_before $name [sram_lead $name]
}

# Shift-mode hold endpoints with their slack by corner, as the shift session
# listed them, and the data arrival that each has at the start of this one
proc ::eco_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}
set shift_ends {}
set shift_other 0
set file [open $::env(TOP_ECO_SHIFT_HOLD)]
foreach {name slacks} [read $file] {
  set pin [get_pins -quiet $name]
  # An output port takes its delay ahead of its port buffer, which keeps
  # driving the port
  set port [$block findBTerm $name]
  if {$pin eq "" && $port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inputs [lmap input [[$iterm getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] == 1} {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[[lindex $inputs 0] getMTerm] getName]]
      }
    }
  }
  if {$pin eq "" || $pin eq "NULL"} {
    incr shift_other
    continue
  }
  set name [get_full_name $pin]
  set start {}
  dict for {corner slack} $slacks {
    if {$corner in $::env(CORNERS)} { dict set start $corner [eco_arrival $pin $corner] }
  }
  if {"" in [dict values $start]} {
    incr shift_other
    continue
  }
  dict set shift_ends $name [list $pin [dict filter $slacks key {*}[dict keys $start]] $start]
}
close $file

eco_figures before

# FILL AND INCREMENTAL ROUTES
remove_fillers

# Layers of the global-route hook
set_routing_layers -clock M4-M7

# Nets without a route
# A net whose delay cell the hold repair removes again can be left without
# guides or wire (two in the partition's route run 19), and while such a net
# is in the database the stored guides are not loaded. Each is cut down to its
# driver before an incremental route starts and joined again inside it, so
# that the global router routes it as a changed net.
proc ::eco_cut_unrouted {block} {
  set cut {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] > 0 || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend cut [list $iterm $net]
      $iterm disconnect
    }
  }
  return $cut
}
proc ::eco_join {cut} {
  foreach pair $cut {
    lassign $pair iterm net
    $iterm connect $net
  }
  if {[llength $cut]} {
    utl::info FLW 1189 "[llength $cut] pins of nets without a route joined again"
  }
}
set cut [eco_cut_unrouted [ord::get_db_block]]
global_route -start_incremental
eco_join $cut

# Changed nets are estimated from placement, the others keep the parasitics
# read above
est::set_parasitics_src placement

# Cells and nets before the repairs. A cell's flavours share one layout (only
# the implant layers differ), so a change of flavour keeps place and wires.
proc ::eco_footprint {inst} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
proc ::eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [eco_footprint $inst]"
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [eco_footprint $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [eco_pins $net]
}

# Centre of the pins' cells, in um
proc ::eco_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + double($px) / $::dbu / [llength $pins]}]
    set y [expr {$y + double($py) / $::dbu / [llength $pins]}]
  }
  return [list $x $y]
}

# Driver of a pin's net
proc ::eco_driver {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter direction==output]
}

# SRAM CLOCK LEAD
# The tree stage's estimate missed route run 4 (49.3 to 59.0 ps predicted,
# 58.0 to 111.9 ps in the clock report), so a lead over the window is trimmed
# here, one delay buffer at a time, towards SRAM_CLOCK_TRIM_PS. Each step is
# measured: the first buffer takes the tap net's slow edge off the driver and
# gave 4.4 ps, the second 16.9 ps (u_wbuf0.u_high.u_macro, on the tree
# database of top trial 5's first try, routed globally).
set sram_counts {}
foreach name $srams {
  set lead [lindex [dict get $leads_before $name] 0]
  set count 0
  if {$lead > $::env(SRAM_CLOCK_EARLY_MAX)} {
    set driver [$block findInst sram_clock_driver_[regsub -all {\.} $name _]]
    lassign [$driver getLocation] x y
    set step $::env(TAP_DELAY_STEP_PS)
    while {$lead - $step / 2 > $::env(SRAM_CLOCK_TRIM_PS) && $count < 8} {
      insert_buffer -buffer_cell $::env(TAP_DELAY_CELL) -load_pins [list [$driver getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay_net
      set buffer [get_cells -of_objects [eco_driver [get_pins [$driver getName]/A]]]
      set now [lindex [sram_lead $name] 0]

      # Overshoot
      if {$now < $::env(SRAM_CLOCK_EARLY_MIN)} {
        remove_buffers $buffer
        break
      }
      set step [expr {max(1.0, $lead - $now)}]
      set lead $now
      incr count
    }
  }
  dict set sram_counts $name $count
}

# Leads after the trim; only delay can be added, so one under the window stays
foreach name $srams {
  lassign [dict get $leads_before $name] before registers
  set after [lindex [sram_lead $name] 0]
  utl::info FLW 1071 [format "SRAM %s: clock %.1f ps ahead of %d input registers, %.1f ps after %d delay buffers" \
    $name $before $registers $after [dict get $sram_counts $name]]
  if {$after < $::env(SRAM_CLOCK_EARLY_MIN) || $after > $::env(SRAM_CLOCK_EARLY_MAX)} {
    utl::warn FLW 1072 [format "SRAM %s is %.1f ps ahead, outside %s to %s ps" \
      $name $after $::env(SRAM_CLOCK_EARLY_MIN) $::env(SRAM_CLOCK_EARLY_MAX)]
  }
}

# REPAIR
# Design repair aims 10% under the limits, since the nets that it buffers are
# routed again, longer than their Steiner trees.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# hclk's root mux is kept from timing repair, which had cloned it in route
# run 2, as in the tree stage
set hclk_mux NULL
foreach iterm [[$block findNet hclk_root] getITerms] {
  if {[$iterm isOutputSignal]} { set hclk_mux [$iterm getInst] }
}
$hclk_mux setDoNotTouch 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_buffer_percent 1 -verbose
$hclk_mux setDoNotTouch 0

# SLEW LEFT BY REPAIR
# repair_design judges a net by its Steiner tree, and leaves those whose
# routed wire is much longer, such as route run 4's scan-enable branch behind
# place13969. Their loads over the limit get a buffer halfway from the driver.
# Clock pins are left to the tree, whose arrivals a buffer would move.
set slew_buffer BUFx4f_ASAP7_75t_L

# Loads over the limit by net
set over {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -violators -max_count 1000000
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} \
                         [sta::redirect_string_end]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $over $net] || $name ni [dict get $over $net]} { dict lappend over $net $name }
  }
}
dict for {net names} $over {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter direction==output]
  if {$driver eq ""} continue
  lassign [eco_centre $driver] dx dy
  lassign [eco_centre [get_pins $names]] lx ly
  insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $names] \
    -location [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  utl::info FLW 1073 "Slew on $net: [llength $names] loads behind a $slew_buffer"
}

# DELAY CELLS
# A delay cell ahead of one load pin, in the slowest flavour that keeps
# SETUP_SLACK_MARGIN of setup at the pin. Without names insert_buffer crashes
# (signal 11 in makeNewInstName). Returns the cell, or nothing where no
# flavour keeps setup.
set flavours {R L SL}
proc ::eco_setup_kept {pin} {
  set setup [get_property $pin slack_max]
  return [expr {$setup ne "" && $setup >= $::env(SETUP_SLACK_MARGIN)}]
}
proc ::eco_delay_cell {pin base name} {
  insert_buffer -buffer_cell ${base}_[lindex $::flavours 0] -load_pins $pin \
    -buffer_name $name -net_name ${name}_net
  set cell [get_cells -of_objects [eco_driver $pin]]
  if {$cell eq ""} { utl::error FLW 1074 "No delay cell found ahead of [get_full_name $pin]" }
  foreach flavour [lrange $::flavours 1 end] {
    if {[eco_setup_kept $pin]} break
    replace_cell $cell ${base}_$flavour
  }
  if {[eco_setup_kept $pin]} { return $cell }
  remove_buffers $cell
  return ""
}

# HOLD LEFT BY REPAIR
# Hold repair finds no buffer for some endpoints (RSZ-0064). Each endpoint
# still below zero gets a delay cell; where none keeps setup, a driver of
# that endpoint alone takes a slower flavour.
regsub {_(L|R|SL)$} $::env(HOLD_DELAY_CELL) {} hold_cell
for {set round 1} {$round <= 3} {incr round} {
  # Names first: a pin's setup slack updates timing, which frees the path ends
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  set cells 0
  set swaps 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![eco_setup_kept $pin]} continue
    if {[eco_delay_cell $pin $hold_cell eco_hold_${round}_$cells] ne ""} {
      incr cells
      continue
    }

    # Slower driver
    set driver [get_cells -quiet -of_objects [eco_driver $pin]]
    if {$driver eq "" || [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==input]] != 1} continue
    set master [get_property $driver ref_name]
    if {![regexp {^(.*)_(L|R|SL)$} $master -> base flavour]} continue
    foreach slower [lrange $flavours 0 [expr {[lsearch $flavours $flavour] - 1}]] {
      replace_cell $driver ${base}_$slower
      if {[eco_setup_kept $pin]} {
        incr swaps
        break
      }
      replace_cell $driver $master
    }
  }
  utl::info FLW 1075 "Hold round $round: [llength $ends] endpoints short, $cells delay cells, $swaps slower drivers"
  if {!$cells && !$swaps} break
}

# SHIFT-MODE HOLD
# OpenSTA here has modes (define_scene, read_sdc -mode), but a session with
# two modes stops once it times input delays with a reference pin, which both
# SDCs set after the tree (ORD-2018 or signal 11 in enqueueRefPinInputDelays).
# So the shift session lists its hold endpoints, and each gets delay cells
# here, where functional setup is timed, until the delay added since the
# start of this session brings it to HOLD_SLACK_MARGIN at SS and FF.
regsub {_(L|R|SL)$} $::env(SHIFT_HOLD_CELL) {} shift_cell
set shift_cells 0
set shift_short {}
dict for {name record} $shift_ends {
  lassign $record pin slacks start

  # Delay cells until no corner is short
  for {set count 0} {1} {incr count} {
    set needed 0.0
    dict for {corner slack} $slacks {
      set added [expr {[eco_arrival $pin $corner] - [dict get $start $corner]}]
      set needed [expr {max($needed, $::env(HOLD_SLACK_MARGIN) - $slack - $added)}]
    }
    if {$needed <= 0} break
    if {$count == $::env(SHIFT_HOLD_CELLS_MAX) || [eco_delay_cell $pin $shift_cell eco_shift_$shift_cells] eq ""} {
      dict set shift_short $name [list $needed $count]
      break
    }
    incr shift_cells
  }
}
utl::info FLW 1076 [format "Shift hold: %d endpoints, %d delay cells, %d left short%s" \
  [dict size $shift_ends] $shift_cells [dict size $shift_short] \
  [expr {$shift_other ? ", $shift_other not found or without arrivals here" : ""}]]
dict for {name short} $shift_short {
  utl::warn FLW 1077 [format "Shift hold at %s still %.1f ps short after %d delay cells" $name {*}$short]
}

# LEGALISATION
# Only new and resized cells move: the others are locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [eco_footprint $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(ECO_NEAR_PINS_TCL)

# WIRES
# The incremental route takes the wire off each net that it marked, with its
# usage, and routes again those whose pins moved. It also marks the nets of a
# cell whose master was swapped, even to another flavour or back: those keep
# their guides, and the router routes them again. A changed net that still
# has a wire loses it here; taken off before the incremental route, its usage
# would stay.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [eco_pins $net]} continue
  lappend changed $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set cut [eco_cut_unrouted $block]
if {[llength $cut]} {
  global_route -start_incremental
  eco_join $cut
  global_route -end_incremental
}
set destroyed 0
foreach net $changed {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}

# Nets without a wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
utl::info FLW 1078 "ECO: $added cells added, $removed removed, [llength $changed] nets changed\
  ($destroyed wires taken off after the incremental route), $unrouted nets to route"
eco_figures after

# Checkpoint before routing
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
if {$::env(SKIP_DETAILED_ROUTE)} {
  utl::info FLW 1079 "ECO stopped before detailed routing (SKIP_DETAILED_ROUTE)"
  exit
}

# DETAILED ROUTE
# On a routed database the router keeps the existing wires through its first
# passes and routes only the nets without one. It can still stop with DRT-1231
# on a pin of a net that kept its wire, next to a new cell. The wires that it
# laid before the stop stay in the database, and a second route in the same
# session never cleared them (the partition's route run 18 held 3,465
# violations through 28 steps). The net of such a pin is therefore written to
# a list, and the ECO runs again from the start (make top-eco does so), taking
# the wires of the listed nets off before it routes. With ROUTE_STEPS set, the
# passes are stepped (route_steps.tcl).
foreach name $::eco_near_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set access_file $::env(RESULTS_DIR)/6_0_eco_access.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1183 "Net $name of $access_file is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 1184 "Wires taken off [llength $names] nets whose pins had no access point before"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
utl::teeStringBegin
if {[env_var_exists_and_non_empty ROUTE_STEPS]} {
  set failed [catch {
    detailed_route -single_step_dr {*}$route_args
    source $::env(ROUTE_STEPS_TCL)
  } message]
} else {
  set failed [catch {detailed_route {*}$route_args} message]
}
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error $message }
  set stream [open $access_file a]
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
    puts $stream [[$iterm getNet] getName]
    utl::info FLW 1080 "Pin $name without access point: net [[$iterm getNet] getName] listed"
  }
  close $stream
  utl::error FLW 1185 "Detailed route stopped on pins without access point; run the ECO again"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
