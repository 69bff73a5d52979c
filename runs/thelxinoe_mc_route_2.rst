thelxinoe_mc routing, run 2
===========================

Run 2 built the top's tree again on commit 3342b4c and took it through detailed routing to the final database and GDS, with 6 threads up to global routing and 8 for the router.
It used the partition views of route run 5's global route, the same as route run 1; sign-off read the views of route run 7's final database.
Its change against route run 1 is one round of design repair on the scan_mode nets after the tree.

Clock tree
----------

The tree is the same as route run 1's up to the repair, because the placement and the hooks before it did not change.

.. code-block:: text

   [INFO FLW-1030] Regional gate outputs 236.5 236.5 235.3 235.3 ps, top register target 525.9 ps
   [INFO FLW-1033] Gate groups: 123 gates, 740 delay buffers, 0 at or after the target, means 519.4 to 545.0 ps (were 399.3 to 491.7)
   [INFO FLW-1031] Tap registers_west: 8 delay buffers, register mean 541.5 ps, was 410.6
   [INFO FLW-1031] Tap srams_west: 2 delay buffers, register mean 484.3 ps, was 450.5
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 81 buffers in 22 nets.

scan_mode is a constant in both modes, so placement's design repair had left its nets alone, and after the tree they reached 7.6 ns of slew at the clock gates' test enables.
With its case analysis lifted, one round of design repair inserted 81 buffers in 22 nets.
The slew misses left after the stage are on clock nets, which design repair does not touch: the feeds of the twelve SRAM clock drivers (333 to 366 ps against 320 ps) and the hclk port's net to the root mux's clone (462 ps).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Before repair
     - End of the tree stage
     - End of global routing
   * - worst setup
     - +0.6 ps
     - -31.9 ps
     - +6.5 ps
   * - worst hold
     - -85.5 ps
     - -1.0 ps
     - +6.0 ps (674 hold buffers)
   * - global routing overflow
     -
     -
     - 0 (M2 16.0%, M3 18.4%, M4 11.6%)

The hold misses before repair are on inputs into pin registers, led by ``ahb_hwdata`` and ``scan_in[19]`` into ``u_ahb_slave.request_wdata``.
The SRAM leads were 25.5 to 59.7 ps, with ``u_wbuf0`` and ``u_wbuf3`` under the 40 ps floor; the trim that answers this came after this run.

Detailed routing
----------------

A first start of the router in a memory-limited group of 11 GB, beside the partition's router, was stopped at that limit in its first pass.
The router then ran alone on 8 threads, with ``DETAILED_ROUTE_END_ITERATION = 1`` given on the command line, so two passes, as in the partition.
The configuration sets no limit, so a rebuild from the checkout routes until the router stops by itself.
The first pass left 32,044 violations (34 minutes) and the second 3,437 (39 minutes), at a peak of 19.9 GB.

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     73      0     52      0      3      0      4      0
   EOL                  0    170      0     63      0     31      0      4      0      0      0      0
   Metal Spacing       42     62      0    605      0     51      0      5      0      0      0      0
   Short                0     67      3    129      1     42      0      1      0      0      0      0
   eolKeepOut           0    900      0    204      0    154      0     12      0      0      0      0

The final stage ran on commit 1681a2b, with the net-name hook and the partition's GDS merged into the top's.

Clock report on the final databases
-----------------------------------

``make top-clock`` on commit 84989a8 read both final databases with the flow's SPEF (this run's top, route run 7's partition), one mode and corner a session.

.. code-block:: text

   func at slow
     top registers   18866, arrival 467.2 to 554.9 ps, mean 507.5, own skew 87.7
     partition tree  19105 registers, 292.4 to 344.0 ps behind ch_clk, skew 51.6
     gate output spread 0.7 ps
     insertion 554.9 ps, skew across the hierarchy 87.7 ps
   func at fast
     insertion 379.1 ps, skew across the hierarchy 66.4 ps
   CLOCK REPORT FAIL

Insertion, both skews, the gate outputs and every gate-enable slack (setup +495.5 ps, hold +237.1 ps at worst) meet their limits.
The one miss is the SRAMs' lead: 83.3 to 130.8 ps at SS, where the tree stage's estimate had given 25.5 to 59.7 ps.
With extracted wires the trunk arrives about 60 ps sooner at the gates (gate inputs 165 ps against 224 ps estimated). The likely cause of the larger lead is that the SRAM taps hang from the trunk through short feeds and so gain more of that than the register trees do; this was not traced path by path.
The trim that the tree stage now applies aims by the estimate, so it will need the extracted offset, or a trim on the routed database.

Sign-off
--------

``signoff run signoff/thelxinoe_mc.toml -j 3 --record`` on the final database of commit 1681a2b started at the end of the top's final stage, beside the partition's sign-off, and was still running 75 minutes in, when the session ended.
By then it had reported these checks:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, placement, design, equiv, grid, parasitics, corners, coverage, power, bench, gatesim
   * - OPEN
     - size (62,213 cells against 54,000, on the pending list)
   * - FAIL
     - structure (160 constant DFI outputs, ``ahb_htrans[0]``), crossings (``scan_in`` into the partitions in func), lvs (111 shorts), electrical (9 slew pins, no port buffer on ``hclk``), slack (functional hold -38.9 ps at FF; in shift hold -535 ps, recovery -2.79 ns, output hold -464 ps), macros (partition LEF), routing (26 of 30 rule items)
   * - ERROR
     - ir: VSS not judged, a bump feed point outside the die; VDD 1.67%
   * - not reported
     - drc, rtl, mutants, clocks, sdc, constrained, exceptions, levels, goals, record

The structure and crossings entries, and the bump file, have been written since; the rest stand in signoff/pending.

``make scan-shift-top`` on the final netlist passed (4 chains, 18,965 flops), and ``make flat-timing`` on 1f5b002 failed as the README lists.
