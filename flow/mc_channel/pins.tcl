# PIN SIDES
set block [ord::get_db_block]
set south {}
set read_data {}
set north {}
set buses {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {$name eq $::env(CH_CLOCK_PORT)} continue
  if {[string match {wbf_data\[*} $name] || [string match {ret_data\[*} $name]} continue
  if {[string match dfi_rddata* $name]} {
    lappend read_data $name
    continue
  }
  if {[string match dfi_* $name]} {
    lappend south $name
  } elseif {[regexp {^(req|own|wbf|ret|oev|cfg|pm|scan)_} $name] || $name eq "ch_rst_n"} {
    lappend north $name
  } else {
    utl::error FLW 940 "Port $name has no side"
  }
  # Each scan port sits at its own chain's end, so scan ports form no group
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && ![string match scan_* $name]} {
    dict lappend buses $base [list $bit $name]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north

# BUSES
foreach base [dict keys $buses] {
  set bits {}
  foreach item [lsort -integer -index 0 [dict get $buses $base]] {
    lappend bits [lindex $item 1]
  }
  set_io_pin_constraint -group -order -pin_names $bits
}

# WRITE DATA PINS
# The 256 wbf_data pins went one track apart into 12.3 um of the north edge,
# and global routing overflowed below them and their pin registers. They are
# placed here three tracks apart, in bit order, ahead of the other pins.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set start [expr {round($::env(WBF_PIN_START) * $dbu)}]
set first [lsearch -bisect -integer $tracks $start]
set width [expr {[$layer getWidth] / double($dbu)}]
for {set bit 0} {$bit < 256} {incr bit} {
  set x [lindex $tracks [expr {$first + 1 + $bit * $::env(WBF_PIN_STEP_TRACKS)}]]
  place_pin -pin_name wbf_data\[$bit\] -layer $::env(IO_PLACER_V) \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -pin_size [list $width 0.084] -force_to_die_boundary
}

# READ RETURN DATA PINS
# Left to the pin placer, the 256 ret_data pins went one track apart into
# 12.2 um of the north edge (x 88.4 to 100.6 um in route run 17), far from the
# line buffer that feeds them, and their registers were spread between the two
# (209 of them over 30 um from their pins). They go here three tracks apart, in
# bit order, east of the wbf_data pins, and pin_flops.tcl holds their registers
# below them.
set first [lsearch -bisect -integer $tracks [expr {round($::env(RET_PIN_START) * $dbu)}]]
for {set bit 0} {$bit < 256} {incr bit} {
  set x [lindex $tracks [expr {$first + 1 + $bit * $::env(WBF_PIN_STEP_TRACKS)}]]
  place_pin -pin_name ret_data\[$bit\] -layer $::env(IO_PLACER_V) \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -pin_size [list $width 0.084] -force_to_die_boundary
}
utl::info FLW 1173 [format "ret_data pins placed from x %.3f to %.3f um" \
  [expr {double([lindex $tracks [expr {$first + 1}]]) / $dbu}] \
  [expr {double([lindex $tracks [expr {$first + 1 + 255 * $::env(WBF_PIN_STEP_TRACKS)}]]) / $dbu}]]

# READ DATA PINS
# Left to the pin placer, the read-data pins went into the south-west corner,
# 320 of them within 20 um, and global routing overflowed there; held to a
# stretch of the edge, the placer left 220 of them outside it (PPL-0107).
# They are placed here three tracks apart, the two phases of a bit side by side.
set ordered {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend ordered dfi_rddata_w0\[$bit\] dfi_rddata_w1\[$bit\]
}
foreach name [lsort $read_data] {
  if {$name ni $ordered} { lappend ordered $name }
}
set first [lsearch -bisect -integer $tracks [expr {round($::env(READ_DATA_PIN_START) * $dbu)}]]
set step $::env(WBF_PIN_STEP_TRACKS)
foreach name $ordered {
  set x [lindex $tracks [incr first $step]]
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) \
    -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
    -pin_size [list $width 0.084] -force_to_die_boundary
}

# CLOCK
# East edge at mid-height, toward the gate channel of an R0 copy
place_pin -pin_name $::env(CH_CLOCK_PORT) -layer $::env(IO_PLACER_H) \
  -location [list [expr {double([$die xMax]) / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]] \
  -pin_size {0.024 0.096} -force_to_die_boundary
