# PIN FLOPS AT THEIR PINS
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). An input port whose
# only load, through buffers, is one flop's D or SI pin is a pin register, and
# so is a flop that drives an output port through buffers and nothing else but
# a scan input. With most of the cycle spent outside the partition, it must sit
# at its pin.
# Global placement pulls such flops toward the logic that reads them (run
# mc_channel_cts_2: 116 wbf_data pin flops missed setup by up to 97.6 ps), so
# this hook moves the flop and the buffers before it to the pin's edge and
# leaves the legalisation to detailed placement.
#
# PIN_FLOP_PORTS (default *): port name patterns, bus indices left out.
# PIN_FLOP_INSET (um, default 1.5): greatest distance of a flop from the core edge.
# PIN_FLOP_MIN (default 1): the hook fails if it finds fewer pin flops.

set pf_block [ord::get_db_block]
set pf_dbu [$pf_block getDbUnitsPerMicron]
set pf_core [$pf_block getCoreArea]
set pf_inset [expr {round([expr {[info exists ::env(PIN_FLOP_INSET)] ? $::env(PIN_FLOP_INSET) : 1.5}] * $pf_dbu)}]
set pf_min [expr {[info exists ::env(PIN_FLOP_MIN)] ? $::env(PIN_FLOP_MIN) : 1}]
set pf_clock [expr {[info exists ::env(CH_CLOCK_PORT)] ? $::env(CH_CLOCK_PORT) : ""}]
set pf_ports [expr {[info exists ::env(PIN_FLOP_PORTS)] ? $::env(PIN_FLOP_PORTS) : "*"}]

proc pf_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc pf_is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# A load that reaches only scan inputs, also through buffers that placement
# repair put on the stitch
proc pf_scan_load {iterm depth} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {$depth >= 3 || ![pf_is_buffer [$inst getMaster]]} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} continue
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads [pf_input_loads $net]
    if {![llength $loads]} { return 0 }
    foreach load $loads {
      if {![pf_scan_load $load [expr {$depth + 1}]]} { return 0 }
    }
    return 1
  }
  return 0
}

# Loads other than scan inputs, which follow the stitch and not the pin
proc pf_data_loads {net} {
  set loads {}
  foreach iterm [pf_input_loads $net] {
    if {![pf_scan_load $iterm 0]} { lappend loads $iterm }
  }
  return $loads
}

proc pf_input_loads_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

proc pf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pf_is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

set pf_moved 0
set pf_outputs 0
set pf_cells 0
foreach bterm [$pf_block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] eq $pf_clock} continue
  set base [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  if {![llength [lmap pattern $pf_ports {expr {[string match $pattern $base] ? 1 : [continue]}}]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set chain {}
  set flop ""

  # Output: back through buffers to a flop that drives nothing else
  if {[$bterm getIoType] eq "OUTPUT"} {
    for {set depth 0} {$depth < 6} {incr depth} {
      if {[llength [pf_data_loads $net]] != ([llength [$net getBTerms]] == 1 ? 0 : 1)} break
      set driver [pf_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[pf_is_flop $master]} {
        set flop $inst
        break
      }
      if {![pf_is_buffer $master]} break
      set chain [linsert $chain 0 $inst]
      set input [lindex [pf_input_loads_of $inst] 0]
      if {$input eq "" || [$input getNet] eq "NULL"} break
      set next [$input getNet]
      if {[llength [pf_data_loads $next]] != 1} break
      set net $next
    }
    set chain [lreverse $chain]
  }
  if {[$bterm getIoType] ne "INPUT" && $flop eq ""} continue

  # Input: forward through single-load buffers to a flop
  for {set depth 0} {$depth < 4 && $flop eq ""} {incr depth} {
    set loads [pf_input_loads $net]
    if {[llength $loads] != 1} break
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[pf_is_flop $master]} {
      if {[regexp {^(D|SI)$} [[$iterm getMTerm] getName]]} { set flop $inst }
      break
    }
    if {![pf_is_buffer $master]} break
    lappend chain $inst
    set out ""
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal]} { set out [$it getNet] }
    }
    if {$out eq "" || $out eq "NULL"} break
    set net $out
  }
  if {$flop eq ""} continue

  # The pin's centre and the nearest core edge
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} continue
  set box [[lindex $bpins 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set lx [$pf_core xMin]; set ux [$pf_core xMax]
  set ly [$pf_core yMin]; set uy [$pf_core yMax]
  set d [dict create west [expr {abs($px - $lx)}] east [expr {abs($px - $ux)}] \
    south [expr {abs($py - $ly)}] north [expr {abs($py - $uy)}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $d] 0]
  set cx [expr {min(max($px, $lx), $ux)}]
  set cy [expr {min(max($py, $ly), $uy)}]
  # Successive flops go one to four quarters of the inset deep, so that a
  # dense run of pins gets its flops in several rows
  set cells [concat $chain [list $flop]]
  set depth [expr {$pf_inset * (($pf_moved % 4) + 1) / 4}]
  set step [expr {$depth / [llength $cells]}]
  set i 0
  foreach inst $cells {
    incr i
    set off [expr {$step * $i}]
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    switch $edge {
      north { set x [expr {$cx - $w / 2}]; set y [expr {$uy - $off - $h}] }
      south { set x [expr {$cx - $w / 2}]; set y [expr {$ly + $off}] }
      west  { set x [expr {$lx + $off}];    set y [expr {$cy - $h / 2}] }
      east  { set x [expr {$ux - $off - $w}]; set y [expr {$cy - $h / 2}] }
    }
    set x [expr {min(max($x, $lx), $ux - $w)}]
    set y [expr {min(max($y, $ly), $uy - $h)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr pf_cells
  }
  incr pf_moved
  if {[$bterm getIoType] eq "OUTPUT"} { incr pf_outputs }
}

utl::info FLW 1040 "Pin flops: $pf_moved flops ($pf_outputs on outputs) and [expr {$pf_cells - $pf_moved}] buffers moved to their pins"
if {$pf_moved < $pf_min} {
  utl::error FLW 1041 "Pin flops: found $pf_moved, expected at least $pf_min"
}
