# SRAM CLOCK PINS
# Sourced twice. Before the tree, each SRAM's clock pin leaves the clock net
# for a driver of its own beside the pin, so that the tree builder does not
# put the SRAMs on a macro tree. The pins lie on the SRAMs' far edge from the
# logic. The trunk hangs the drivers on a tap of their own. After the tree,
# each SRAM's lead over its input registers is reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1020 "SRAM [$inst getName] has no clock"
    }
    lappend ::sram_clock_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect

    # Driver beside the pin
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DRIVER_CELL)]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - round(1.5 * $dbu) - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + round(1.5 * $dbu)}]
    }
    set suffix [regsub -all {\.} [$inst getName] _]
    set driver [odb::dbInst_create $block $master sram_clock_driver_$suffix]
    $driver setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$suffix]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $iterm connect $net
  }
  utl::info FLW 1021 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the clock net"
  return
}

# EARLINESS
# The SRAM taps were balanced in the hook, to SRAM_CLOCK_EARLY_PS ahead of the
# register target. Each SRAM is measured against the registers that drive its
# inputs, and one that leads by more than the window gets delay buffers ahead
# of its own driver. The taps aim above the window's middle, because the
# input registers of the outer write buffers arrive about 20 ps before the
# others (thelxinoe_mc_route_2), and only delay can be added here.
# Each lead is the placement estimate plus the lead that routing and
# extraction add, by half of the die (SRAM_CLOCK_ROUTED_WEST_PS and _EAST_PS):
# in route run 2 the tree stage read 25.5 to 59.7 ps and the clock report on
# the routed layout 83.3 to 130.8 ps; in route run 3 the west half's SRAMs
# gained about 39 ps and the east half's about 60.
proc ::sram_early {name} {
  lassign [sram_lead $name] lead registers
  set side [sram_side [[ord::get_db_block] findInst $name]]
  return [list [expr {$lead + [sram_routed_ps $side]}] $registers]
}

# A delay buffer ahead of a driver gave less than the taps' step, so the trim
# measures again, for up to three rounds
set trimmed 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach {name original} $::sram_clock_pins {
    lassign [sram_early $name] early -
    if {$early <= $::env(SRAM_CLOCK_EARLY_MAX)} continue
    set count [expr {max(1, round(($early - $::env(SRAM_CLOCK_TRIM_PS)) / $::env(TAP_DELAY_STEP_PS)))}]
    set driver [$block findInst sram_clock_driver_[regsub -all {\.} $name _]]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(TAP_DELAY_CELL) -load_pins [list [$driver getName]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    }
    incr added $count
  }
  if {!$added} break
  incr trimmed $added
  estimate_parasitics -placement
}
utl::info FLW 1026 "SRAM clock trim: $trimmed delay buffers"

foreach {name original} $::sram_clock_pins {
  lassign [sram_early $name] early registers
  utl::info FLW 1024 [format "SRAM %s: clock %.1f ps ahead of %d input registers, as routed" $name $early $registers]
  if {$early < $::env(SRAM_CLOCK_EARLY_MIN) || $early > $::env(SRAM_CLOCK_EARLY_MAX)} {
    utl::warn FLW 1025 [format "SRAM %s is %.1f ps ahead, outside %s to %s ps" \
      $name $early $::env(SRAM_CLOCK_EARLY_MIN) $::env(SRAM_CLOCK_EARLY_MAX)]
  }
}
