# ECO ON THE ROUTED PARTITION
# Repairs the final database of the variant in CH_ECO_SOURCE on its own
# extraction, and writes the fill database of this variant, from which the
# stock final report and GDS steps write its views. Unchanged cells keep their
# places and their wires; the router routes only the nets whose pins changed.
# Libraries, database and extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CH_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
# Changed nets are estimated with the fitted wire values
ch_fitted_rc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CH_ECO_SOURCE)/6_final.spef
}

# CONSTRAINTS
# The project's SDC, read after the parasitics, so that the port budgets count
# from the extracted mean clock arrival as in sign-off. The final stage's SDC
# was written at the tree and names the register then at the mean as
# reference: on route run 7 it read FF hold at -2.2 ps (7 endpoints), where
# sign-off read -16.4 ps (263).
set ::clock_tree_built 1
read_sdc $::env(CH_FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off holds register clock pins to 60 ps at TT. The check here is at SS,
# which reads 5 to 11% above TT on these wire-bound leaves.
set clock_slew_limit 60.0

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
  set clock_pins 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} { incr clock_pins }
  }
  append line " $clock_pins clock pins over $::clock_slew_limit ps"
  utl::info FLW 1060 $line
}
eco_figures before

# FILL AND INCREMENTAL ROUTES
remove_fillers

# Layers of the global-route hook
set_routing_layers -clock M2-M5
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
# Nets without a route
# A net whose delay cell the hold repair below removes again can be left
# without guides or wire (two in route run 19's first round), and while such
# a net is in the database the stored guides are not loaded. Each is cut down
# to its driver before an incremental route starts and joined again inside
# it, so that the global router routes it as a changed net.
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
    utl::info FLW 1188 "[llength $cut] pins of nets without a route joined again"
  }
}
set cut [eco_cut_unrouted $block]
global_route -start_incremental

# The router takes the stored guides as its routes only while every net has
# guides, so they are loaded here, before the first new net. Without them,
# removing a buffer whose pins lie in two gcells stopped repair_timing with
# GRT-0703 on route run 8. A plain global_route ahead of this gave no routes.
if {![grt::have_routes]} {
  utl::error FLW 1068 "The global router holds no routes from the stored guides"
}
eco_join $cut

# Changed nets are estimated from placement, the others keep the extraction.
# The global-route source stopped repair_design with RSZ-0074 on a net whose
# stored route missed a pin.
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

# CLOCK PIN SLEW
# Some leaves of the gated trees reach a few registers 30 to 55 um from the
# rest of their group: clknet_4_0_0__077528_ runs from its BUFx12f at (39.0,
# 115.6) um over 21 fF of wire down to line_buffer[0][1705] at (31.1, 71.0),
# which sees 77 ps at TT. Such far registers get a copy of their leaf's
# buffer at their centre, fed from the leaf buffer's own input, which then
# drives them alone. A buffer behind the leaf buffer, as in route run 19,
# clocked them some 20 ps late: u_req_in.in_addr[23] then read 78.6 ps from
# the mean of the port registers, over the port skew limit, and its port's
# hold could no longer be mended.
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]

# Far registers by leaf
set far {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
# Far registers of one leaf in groups within 20 um of a group's first
# register: route run 19's first useful-skew round gave one copy to six
# registers 65 um apart (eco_clock_copy_1, 82 ps with its wires), and
# u_req_in.in_tag[4] was then clocked 140 ps after the mean.
proc ::eco_clusters {pins} {
  set clusters {}
  foreach pin $pins {
    lassign [eco_centre [list $pin]] x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= 20.0} {
        lset clusters $i [list $cx $cy [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend clusters [list $x $y [list $pin]] }
  }
  return [lmap cluster $clusters {lindex $cluster 2}]
}
set copies 0
dict for {net all_pins} $far {
  foreach pins [eco_clusters $all_pins] {
    set centre [eco_centre $pins]
    set driver [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets $net] -filter direction==output]]]
    set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}}] ""]
    if {![string match BUF* [[$driver getMaster] getName]] || [llength $inputs] != 1} {
      # A leaf driven by a clock gate gets a buffer behind it
      insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $centre \
        -buffer_name eco_clock_buffer -net_name eco_clock_net
      utl::info FLW 1061 [format "Clock leaf %s: %d registers behind a %s at (%.1f, %.1f) um" \
        $net [llength $pins] $clock_buffer {*}$centre]
      continue
    }
    # Names that an earlier round has not taken
    while {[$block findInst eco_clock_copy_$copies] ne "NULL" ||
           [$block findNet eco_clock_copy_net_$copies] ne "NULL"} { incr copies }
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_copy_$copies]
    set copy_net [odb::dbNet_create $block eco_clock_copy_net_$copies]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [lindex $inputs 0] }
      if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign $centre cx cy
    $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $copy setPlacementStatus PLACED
    incr copies
    utl::info FLW 1061 [format "Clock leaf %s: %d registers behind a copy of %s at (%.1f, %.1f) um" \
      $net [llength $pins] [$driver getName] {*}$centre]
  }
}

# USEFUL SKEW
# Most setup misses of route run 19's final database end at registers whose
# own paths have time to spare: the worst, into u_txn_queues.staged_stale at
# -52.1 ps, ends at a register whose outputs had 727 ps, and 96 of the first
# 103 endpoints had more than 15 ps over their miss. Their launching
# registers sit on leaves clocked 30 to 50 ps after theirs. Such a register
# gets its clock from a buffer behind its leaf, in up to three steps, while
# its outputs keep 15 ps over the step. Port registers keep their
# clock (the port skew limit), as do clock gates, whose clock is that of
# their registers. Sign-off counts the scan ports' registers as port
# registers too: route run 20's second round clocked u_txn_queues.wslot[10][4],
# behind scan_in[3], 67.0 ps after the mean at SS. Only scan_en, which the
# flow leaves free and which reaches every scan register, is left out.
set skew_step 25.0
set skew_out_margin 15.0
set port_registers {}
set port_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
set port_outputs [lmap port [all_outputs] {get_full_name $port}]
foreach path_end [find_timing_paths -from [get_ports $port_inputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -quiet -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [get_ports $port_outputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property [lindex [get_property $path_end points] 0] pin]
  dict set port_registers [get_full_name [get_cells -quiet -of_objects $start]] 1
}
# Clock pin of each register
set register_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}
utl::info FLW 1191 "Useful skew: [dict size $port_registers] port registers keep their clock"
for {set step 1} {$step <= 3} {incr step} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(SETUP_SLACK_MARGIN) \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  set leaves {}
  foreach {name slack} $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $port_registers $cell_name] || ![dict exists $register_clocks $cell_name]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set out ""
    foreach q [get_pins -of_objects $cell -filter direction==output] {
      set s [get_property $q slack_max]
      if {$s ne "" && ($out eq "" || $s < $out)} { set out $s }
    }
    if {$out eq "" || $out < $skew_step + $skew_out_margin} continue
    set clock [dict get $register_clocks $cell_name]
    dict lappend leaves [get_full_name [get_nets -of_objects $clock]] $clock
  }
  if {![dict size $leaves]} break
  set registers 0
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [eco_centre $pins] \
      -buffer_name eco_skew_buffer -net_name eco_skew_net
    incr registers [llength $pins]
  }
  utl::info FLW 1190 "Useful skew, step $step: $registers registers on [dict size $leaves] leaves clocked later"
}

# DELAY CELLS ON SHORT SETUP PATHS
# In the last round only (CH_ECO_TRIM). Delay cells that the tree, global
# routing and earlier rounds added on estimates can leave more hold than a
# path needs once it is routed: after route run 21's second round, wbf_data[8]
# reached its pin register through five delay cells, at -21.6 ps of setup at
# SS and +24.3 ps of hold at FF. A delay cell on a path short of setup is
# taken out where its endpoint keeps HOLD_SLACK_MARGIN of hold without it,
# and put back at its place otherwise.
if {[info exists ::env(CH_ECO_TRIM)]} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  set trimmed 0
  set kept 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set delays {}
    foreach point [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] points] {
      set out [get_property $point pin]
      if {[get_property $out direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $out]
      if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} { lappend delays $cell }
    }
    foreach delay $delays {
      if {[get_property $pin slack_max] >= 0} break
      set master [get_property $delay ref_name]
      set location [eco_centre [get_pins -of_objects $delay -filter direction==output]]
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $delay -filter direction==output]] \
        -filter direction==input]
      set delay_name [get_full_name $delay]
      remove_buffers $delay
      if {[get_cells -quiet $delay_name] ne ""} continue
      if {[get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN)} {
        incr trimmed
        continue
      }
      insert_buffer -buffer_cell $master -load_pins $loads -location $location \
        -buffer_name eco_trim_kept -net_name eco_trim_kept_net
      incr kept
    }
  }
  utl::info FLW 1192 "Delay cells on [llength $ends] endpoints short of setup: $trimmed taken out, $kept put back"
}

# REPAIR
# The nets that repair buffers are routed again, in the west half at up to
# three times their half-perimeter (net11634: 73 um across, 38 fF of wire),
# so slew and capacitance get 10% of margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
# Hold repair keeps setup above zero only, unless told the margin: on route
# run 7 it left a wbf_data input at 0.4 ps of setup behind an HB4xp67.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_buffer_percent 1 -verbose
eco_figures repaired

# SLEW LEFT BY REPAIR
# repair_design judges a net by its Steiner tree, and leaves those whose
# routed wire is much longer. The loads over the limit get a buffer halfway
# between their driver and their centre. Loads within 10% of the library's
# 320 ps count too: route run 19's second ECO left u_rd_path.ret_tag[2] at
# 369.1 ps and u_req_in.own_owner_q[0] at 354.4 ps at SS once routed.
set slew_buffer BUFx4f_ASAP7_75t_L
set_max_transition 288 [current_design]

# Loads over the limit by net
set over {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_slew -violators -max_count 1000000
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} \
                         [sta::redirect_string_end]] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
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
  utl::info FLW 1066 "Slew on $net: [llength $names] loads behind a $slew_buffer"
}
set_max_transition 320 [current_design]

# HOLD LEFT BY REPAIR
# Hold repair finds no buffer for some endpoints (RSZ-0064): on route run 7
# the wbf_data pin registers, clocked 56 ps after the mean at FF, with 25 to
# 40 ps of setup. Each endpoint still within HOLD_SLACK_MARGIN gets a delay
# cell in the slowest flavour that keeps SETUP_SLACK_MARGIN of setup through
# its pin. Endpoints that repair left just above zero count too: on route
# run 20 it left u_wr_path.pin_data[15] at +0.1 ps, which sign-off read at
# -0.8 ps. A delay cell at the endpoint delays its setup paths too: on route
# run 19, req_opcode[1] reached u_req_in.in_class[1] at -36.3 ps of hold
# straight into an AO21's A1, with 32.1 ps of setup at the register but
# 68.6 ps through that pin. So where the endpoint has too little setup, the
# cell goes to the next input pin back along the hold path, up to six pins;
# where none serves, a driver of that endpoint alone takes a slower flavour.
regsub {_(L|R|SL)$} $::env(HOLD_DELAY_CELL) {} hold_cell
set flavours {R L SL}
proc ::eco_setup_kept {pin} {
  set setup [get_property $pin slack_max]
  return [expr {$setup ne "" && $setup >= $::env(SETUP_SLACK_MARGIN)}]
}
proc ::eco_driver {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter direction==output]
}
# Data input pins of the worst hold path to a pin, from the endpoint back
proc ::eco_hold_pins {name} {
  set pins {}
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] 0]
  if {$path_end eq ""} { return $name }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lrange [lreverse $pins] 0 5]
}
for {set round 1} {$round <= 3} {incr round} {
  # Names first: a pin's setup slack updates timing, which frees the path ends
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  set cells 0
  set swaps 0
  set back 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_min] eq "" ||
        [get_property $pin slack_min] >= $::env(HOLD_SLACK_MARGIN)} continue
    set placed 0
    foreach candidate [eco_hold_pins $name] {
      # A port on the path is no place for a cell
      set cpin [get_pins -quiet $candidate]
      if {$cpin eq "" || ![eco_setup_kept $cpin]} continue
      # Delay cell, slowest flavour first. Without names insert_buffer crashes
      # (signal 11 in makeNewInstName).
      insert_buffer -buffer_cell ${hold_cell}_[lindex $flavours 0] -load_pins $cpin \
        -buffer_name eco_hold_${round}_$cells -net_name eco_hold_net_${round}_$cells
      set delay [get_cells -of_objects [eco_driver $cpin]]
      if {$delay eq ""} { utl::error FLW 1067 "No delay cell found ahead of $candidate" }
      foreach flavour [lrange $flavours 1 end] {
        if {[eco_setup_kept $cpin]} break
        replace_cell $delay ${hold_cell}_$flavour
      }
      if {[eco_setup_kept $cpin]} {
        incr cells
        if {$candidate ne $name} { incr back }
        set placed 1
        break
      }
      remove_buffers $delay
    }
    if {$placed || ![eco_setup_kept $pin]} continue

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
  utl::info FLW 1062 "Hold round $round: [llength $ends] endpoints short, $cells delay cells ($back back along the path), $swaps slower drivers"
  if {!$cells && !$swaps} break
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
# cell whose master was swapped, even to another flavour or back (272 nets
# with unchanged pins on route run 7): those keep their guides, and the
# router routes them again. A changed net that still has a wire loses it
# here; taken off before the incremental route, its usage would stay.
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
utl::info FLW 1063 "ECO: $added cells added, $removed removed, [llength $changed] nets changed\
  ($destroyed wires taken off after the incremental route), $unrouted nets to route"
eco_figures after

# Checkpoint before routing
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
if {$::env(SKIP_DETAILED_ROUTE)} {
  utl::info FLW 1064 "ECO stopped before detailed routing (SKIP_DETAILED_ROUTE)"
  exit
}

# CLOCK NET SPACING
# The tree builder gives its upper nets a non-default rule of double spacing.
# The router's last violations in route runs 14 and 16 are all on such root
# nets of small gated trees, on M2 among dense XOR cells (clknet_0__084681_
# and two more at x 110 um, clknet_0__084661__split2 at x 24 um), where
# passes 27 to 42 could not place them. The rule is taken off every net here:
# the stored wires keep their wider spacing, and the router may route the
# nets that it rips up at the minimum spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr ndr_nets
}
utl::info FLW 1069 "Non-default rule taken off $ndr_nets clock nets"

# DETAILED ROUTE
# On a routed database the router keeps the existing wires through its first
# passes and routes only the nets without one. It can still stop with DRT-1231
# on a pin of a net that kept its wire, next to a new cell. The wires that it
# laid before the stop stay in the database, and a second route in the same
# session never cleared them: on route run 18 the first try stopped at 70% of
# its first pass with 3,465 violations, and the second held exactly those
# 3,465 through 28 steps. The net of such a pin is therefore written to a
# list, and the ECO runs again from the start (make ch-eco does so), taking
# the wires of the listed nets off before it routes.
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
    if {$net eq "NULL"} { utl::error FLW 1180 "Net $name of $access_file is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 1181 "Wires taken off [llength $names] nets whose pins had no access point before"
}

# Full route
# With ECO_FULL_ROUTE set, every signal net loses its wire and the router
# runs its own schedule from its first pass, as in the route stage, where no
# pin has lacked an access point.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty ECO_FULL_ROUTE]} {
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  utl::info FLW 1187 "Full route: wires taken off $wires nets"
  unset -nocomplain ::env(ROUTE_STEPS)
} elseif {[env_var_exists_and_non_empty ECO_ROUTE_STEPS]} {
  set ::env(ROUTE_STEPS) $::env(ECO_ROUTE_STEPS)
}
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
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
    utl::info FLW 1065 "Pin $name without access point: net [[$iterm getNet] getName] listed"
  }
  close $stream
  utl::error FLW 1182 "Detailed route stopped on pins without access point; run the ECO again"
}

# Scan chain order, which the final report follows chain by chain
foreach file {scan_chains.tsv scan_chains_order.tsv} {
  file copy -force $::env(CH_ECO_SOURCE)/$file $::env(RESULTS_DIR)/$file
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
