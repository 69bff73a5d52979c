# STEPPED DETAILED ROUTE
# For a database that is already routed: the ECO's and a resumed route. The
# router's own schedule spends its first three passes on such a database in
# incremental mode, the first of them without marker cost, so it lays new
# wires over existing ones (8,433 violations after the partition ECO's first
# pass on route run 14's trial), and its cost ramp then starts again from the
# bottom. Here one incremental step with marker cost routes the nets without
# a wire, and search and repair round the markers follows, its costs doubling
# every seven steps, until no violation is left or ROUTE_STEPS have run.
# Called after detailed_route -single_step_dr, which only prepares.
set shape_cost 8
set marker_cost 32
drt::step_dr 7 0 3 $shape_cost $marker_cost $shape_cost 0.95 3 1
utl::info FLW 1170 "Stepped route: [detailed_route_num_drvs] violations after the incremental step"

for {set step 0} {$step < $::env(ROUTE_STEPS) && [detailed_route_num_drvs] > 0} {incr step} {
  set scale [expr {1 << min($step / 7, 4)}]
  drt::step_dr 7 [expr {-($step % 7)}] 8 [expr {$shape_cost * $scale}] [expr {$marker_cost * $scale}] \
    [expr {2 * $shape_cost * $scale}] 0.95 0 0
  utl::info FLW 1171 "Stepped route: [detailed_route_num_drvs] violations after step [expr {$step + 1}]"
}
drt::step_end
