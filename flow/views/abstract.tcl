# ABSTRACT AND NETLISTS
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]

# The plain netlist is written before the supply pins below are added, since
# the timer makes a port as its bterm is created, before the signal type is
# set, and would write them as signal ports
write_verilog $::env(VIEW_NETLIST)

# SUPPLY PINS
# A level whose supplies have no ports of their own (the top, whose bumps land
# on its M8 and M9 mesh) gets one pin a supply net over its straps on the
# supply layer. Without it, write_abstract_lef gives every special wire of the
# net, rails and vias included, as the pin. The database is not written back.
set layer [[ord::get_db_tech] findLayer $::env(VIEW_SUPPLY_LAYER)]
if {$layer eq "NULL"} {
  utl::error FLW 1143 "No layer $::env(VIEW_SUPPLY_LAYER) for the supply pins of $design"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
    continue
  }
  set name [$net getName]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    utl::error FLW 1144 "$name of $design has no strap on [$layer getName]"
  }
  $bpin setPlacementStatus FIRM
  utl::info FLW 1145 "$name of $design: pin on $straps [$layer getName] straps"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)
utl::info FLW 1146 "Abstract and netlists of [file tail $::env(VIEW_ODB)] written for $design"
