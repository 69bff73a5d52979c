# PARTITION VIEWS
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
set source $::env(PARTITION_ODB)
set views $::env(TOP_VIEWS)
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $source
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The tree exists from the CTS database on
set ::clock_tree_built [expr {![regexp {^[123]_} [file tail $source]]}]
read_sdc $::env(PARTITION_VIEW_SDC)
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[regexp {^3_} [file tail $source]] || $::clock_tree_built} {
  estimate_parasitics -placement
}

write_timing_model -library_name mc_channel_$corner -cell_name mc_channel $views/mc_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mc_channel.lef
}
utl::info FLW 980 "Views of [file tail $source] at $corner written to $views"
