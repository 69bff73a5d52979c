# NET NAMES
# Verilog keeps instances and nets in one name space, but insert_buffer
# uniquifies its -buffer_name and -net_name each on its own, so a delay buffer
# and its net could share a name (clock_delay_gate16053), and Yosys refused
# the final netlist. Each net that has an instance's name is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 1050 "Net names: $renamed nets renamed apart from instances"
