mc_channel routing, run 9
=========================

Run 9 rebuilds the partition from synthesis on the changed RTL (the copies of ``line_read`` and ``issue_entry``, the ownership-cache rate fix and ``QUEUE_DEPTH`` 5) with the layer adjustments of run mc_channel_grt_10, the router left to its own iteration limit, and the scan chains stitched again by clock leaf after the tree.
It ran on 8 threads in its own build folder while route run 8's databases served other trials.
Global routing had to be started five times before it ended without overflow, and each start fixed what the one before had shown.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Change
     - Result
   * - 1
     - d0e5c62
     - line-buffer strip at 72%, core margin of two rows
     - GRT-0116 with 365 of overflow after 30 rounds, all within 20 um of the south-west corner, where the pin placer had put 320 of the 328 DFI read-data pins (route run 8: x 24.5 to 71.3 um)
   * - 2
     - 848ccdc
     - strip at 80%; a trial at 85% beside it
     - the same pin placement and the same corner overflow (216 after 9 rounds), stopped
   * - 3
     - 848ccdc
     - read-data pins held to x 20 to 80 um by a region constraint
     - PPL-0107: the pin placer left 220 of them outside the region
   * - 4
     - 9cfc8fd
     - read-data pins placed by the hook, three tracks apart from x 22 um, the two phases of a bit side by side; synthesis of the RTL with ``QUEUE_DEPTH`` 5
     - the full global route ended without overflow after 3 rounds, and the first incremental route after design repair stopped with GRT-0116
   * - 5
     - 34179d0
     - incremental routes in the repair hook may leave congestion, and a full global route ends the stage (7d2cd68); scan chains stitched again by clock leaf after the tree
     - global routing without overflow, below

The first synthesis of the changed RTL (d61b6a3) elaborated only under the flow's lenient reader, since the slice selects named return registers before their declaration; the order was fixed in cc7c799 before attempt 4, and that synthesis is the one of record.

Synthesis and floorplan
-----------------------

.. code-block:: none

   Core size: cells 12492.9 um2, scan swap 1434.5 um2 (19677 flops), core 124.5 x 193.1 um at 58%
   DIE_AREA 0.000 0.000 125.604 194.130

Synthesis gave 86,948 cells (route run 8: 80,986), of which about 4,900 come from ``QUEUE_DEPTH`` 5 and the ownership-event changes.
The outline at 58% is 24,383 um2, over the goal of 23,400 um2, which was set for the RTL before these changes.

Clock tree
----------

.. code-block:: none

   [INFO FLW-1035] Gate balance: 132 gates, 28 delay buffers, free mean 302.8 ps, group means 293.8 to 332.1 ps (were 277.7 to 332.1)
   [INFO FLW-1131] Restitch: 4 chains by clock leaf, 17905 of 19673 links within one leaf, 92 repeaters removed
   [INFO FLW-0955] Scan chains: 4 chains, 19681 links intact
   [INFO FLW-1114] Hold classes: 1343 hold cells, report in .../4_cts_hold_classes.rpt

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 8, after the tree
     - Attempt 4, after the tree
     - Attempt 5, after the tree
   * - worst setup at SS
     - +2.5 ps
     - +4.9 ps
     - +4.9 ps
   * - worst hold at FF
     - -4.8 ps (63 endpoints)
     - -9.6 ps (90 endpoints)
     - -9.6 ps (91 endpoints)
   * - FF hold endpoints short before repair
     -
     - 6,739
     - 687
   * - hold cells after the tree
     - 10,694
     -
     - 1,343 (1,282 on port registers, 21 on scan links)
   * - utilization
     - 14,844 um2
     - 15,545 um2 (65%)
     - 14,898 um2 (62%)

The restitch took the scan-link hold cells from about 9,300 (route run 8's class report) to 21, and 3 points of utilization with them.
The 91 port-register endpoints short at FF are left to the repair on global routes, as in route run 8.

Global routing
--------------

The full global route ended without overflow after 9 rounds, the repairs on its routes added delay cells ahead of 217 endpoints, and the closing full global route of the hook ended without overflow too.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              361681        229923           63.57%             0 /  0 /  0
   M3              573629        449145           78.30%             0 /  0 /  0
   M4              868317        284965           32.82%             0 /  0 /  0
   M5              838347        487720           58.18%             0 /  0 /  0
   [INFO FLW-1043] Hold round 1: delay cells ahead of 215 endpoints
   [INFO FLW-1043] Hold round 2: delay cells ahead of 2 endpoints
   [INFO FLW-0955] Scan chains: 4 chains, 19681 links intact

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 8, global routes
     - Route run 9, global routes
   * - worst setup at SS
     - +5.0 ps
     - -52.0 ps (8 endpoints)
   * - worst hold at FF
     - -16.6 ps (168 endpoints)
     - -21.0 ps (201 endpoints)
   * - design area
     - 14,939 um2 (66%)
     - 14,935 um2 (62%)
   * - demand on M2 / M3 / M4 / M5
     - 252,086 / 529,482 / 191,056 / 334,708 (trial A of mc_channel_grt_10)
     - 229,923 / 449,145 / 284,965 / 487,720

The partition's cells grew by 7%, yet its area after global routing is the same as route run 8's, because the scan-link hold cells are gone.
M3 carries 15% less than in route run 8 and M4 and M5 carry more, as in the layer trials, though the restitched chains add about 30% of chain wire.

Setup repair on the incremental routes had reached +3.2 ps at SS; the closing full global route rerouted the nets it had left and the estimate fell to -52.0 ps on eight endpoints from ``u_rd_path.ret_pending`` through the return pick and the read port into ``fetched`` and ``ret_data``.
The line copies removed ``line_read`` from the worst paths, and the return pick is now the long leg of the read port's select.
The closing route should run before the last setup repair, not after it.

.. code-block:: none

   u_rd_path.ret_pending[14]$_SDFF_PP0_/QN  u_wr_path.fetched[148]$_DFFE_PP_/D  -52.00
   u_rd_path.ret_pending[14]$_SDFF_PP0_/QN  u_rd_path.ret_data[148]$_DFFE_PP_/D  -39.56
   u_rd_path.ret_pending[8]$_SDFF_PP0_/QN   u_wr_path.fetched[164]$_DFFE_PP_/D  -14.41

Wall times on 8 threads: synthesis 12.0 minutes, global placement 11.4, tree 10.4, global routing 38.0 (pin access about half of it).

Detailed routing
----------------

Detailed routing ran from this database on 12 threads, with the router at its own iteration limit.
The first start was stopped by the machine in its third pass; the second start, from the same global-route database on 34179d0's flow files, repeated the first two passes to the violation, and was stopped by hand in its fourth pass because it was not converging.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 51837.
   [INFO DRT-0267] cpu time = 09:26:16, elapsed time = 00:52:47, memory = 30633.95 (MB), peak = 33687.79 (MB)
   [INFO DRT-0199]   Number of violations = 12849.
   [INFO DRT-0267] cpu time = 14:13:54, elapsed time = 01:16:17, memory = 32081.52 (MB), peak = 36145.82 (MB)
   [INFO DRT-0199]   Number of violations = 11712.
   [INFO DRT-0267] cpu time = 12:59:29, elapsed time = 01:08:22, memory = 31777.21 (MB), peak = 36145.82 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 10% with 11712 violations.

The third pass took 9% off the second's count in 68 minutes, and the fourth had done a tenth of its work after 11 minutes, so the router would not have ended within hours.

The router prints its count by rule and layer after every pass.
Against route run 8's first pass, the violations moved up with the demand rather than going away:

.. list-table::
   :header-rows: 1

   * - First pass
     - Route run 8 (0.35 / 0.30 / 0.15 / 0.15)
     - Route run 9 (0.50 / 0.45 / 0 / 0)
   * - end-of-line keep-out on M2 / M3 / M4 / M5
     - 11,946 / 2,210 / 1,381 / 78
     - 10,389 / 1,779 / 4,010 / 911
   * - shorts on M2 / M3 / M4 / M5
     - 3,547 / 1,997 / 574 / 154
     - 2,787 / 1,381 / 2,033 / 1,793
   * - metal spacing on M2 / M3 / M4 / M5
     - 1,829 / 3,827 / 608 / 64
     - 1,824 / 3,415 / 1,729 / 576
   * - cut spacing on V3 / V4
     - 624 / 255
     - 1,138 / 1,849
   * - all
     - 43,315
     - 51,837

After three passes the count is spread over all four layers: 3,534 on M2, 3,206 on M3, 3,043 on M4 and 674 on M5, with 1,022 on V3 and V4.
Global routing judged M4 and M5 at their full track count, but with ASAP7's via spacing and end-of-line rules on them the detailed router cannot use all of it, so an adjustment of 0 there only moves the crowding up.
Run 10 takes 0.15 back on M4 and M5, with 0.45 and 0.35 on M2 and M3, and repairs setup once more after the closing full global route.

Not checked: detailed routing to its end, the final stage, the ECO, sign-off and the scan shift of the final netlist.
