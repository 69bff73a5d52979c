mc_channel routing, run 7
=========================

Run 7 repeated global routing of route run 5's tree (the clock tree database is unchanged since commit 28c2ce5) on commit 2ff4fbd, on 8 threads, and took it through detailed routing to the final database and GDS.
Its changes against runs 5 and 6 are lighter global-route layer adjustments (0.35 on M2, 0.30 on M3, 0.15 on M4 and M5) and delay cells in front of the endpoints that bounded hold repair leaves.

Global routing
--------------

Global routing removed the overflow after 10 extra rounds, where run 6 (0.45 on M2, 0.40 on M3) had not in 60.
The usages are of the adjusted capacity, so M3's 72% carries less demand than run 5's 72.4% did, and M4 took more.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              432160        250751           58.02%             0 /  0 /  0
   M3              737363        532779           72.25%             0 /  0 /  0
   M4              684083        227082           33.20%             0 /  0 /  0
   M5              658479        329164           49.99%             0 /  0 /  0

Bounded hold repair again added no buffer to ``u_wr_path.pin_data[22]`` in 900 rounds (-31.1 ps at FF).
The new loop then put HB1xp67 cells in front of 50, 7 and 4 endpoints in three rounds.

.. code-block:: none

   [INFO FLW-1043] Hold round 1: delay cells ahead of 50 endpoints
   [INFO FLW-1043] Hold round 2: delay cells ahead of 7 endpoints
   [INFO FLW-1043] Hold round 3: delay cells ahead of 4 endpoints
   [INFO FLW-0955] Scan chains: 4 chains, 19109 links intact

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5, global routes
     - Run 7, global routes
   * - worst setup, SS
     - -11.7 ps (6 endpoints)
     - -26.5 ps (2 endpoints, TNS -36.7 ps)
   * - worst hold, SS
     - -3.1 ps (4 endpoints)
     - +2.4 ps
   * - worst hold, FF
     - -13.5 ps (132 endpoints, TNS -905.7 ps)
     - -3.7 ps (25 endpoints, TNS -43.4 ps)

The two setup misses end on ``u_wr_path.fetched[201]`` and ``[210]``, behind a 13-level path from ``u_rd_path.ret_pending[12]`` whose last gate drives 31.6 fF at 184 ps of slew.
The 25 hold misses left at FF have under 40 ps of setup slack, which the loop keeps for setup.

Detailed routing
----------------

The router's first pass took 40 minutes on 8 threads and left 52,738 violations (run 5: 60,835 after 47 minutes), at a peak of 30.5 GB.

.. code-block:: none

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0   1048      0    540      0
   EOL                  0      0   2234      0    822      0    568      0     62
   Metal Spacing       54      0   2146      0   4350      0   1164      0    166
   Short                0      1   4011    247   2505     77   1301     55    315
   eolKeepOut           0      0  13278      0   2901      0   2891      0    282

With ``DETAILED_ROUTE_END_ITERATION = 1`` the router ran a second pass, since the setting names the last pass counted from zero.
That pass took 55 minutes and left 15,098 violations, at a peak of 32.7 GB; detailed routing took 95 minutes in all.

.. code-block:: none

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    510      0    299      0
   EOL                  0    728      0    280      0    271      0     45
   Metal Spacing       16    683      0   2103      0    526      0     65
   Short                0    784     43    655     12    701     19     69
   eolKeepOut           0   3573      0   1027      0   1540      0    213

Final database
--------------

The final stage ran on commit 1681a2b, whose hook renamed 68 nets that shared a delay buffer's name, and wrote the database, netlist, SPEF and GDS.
The flow's own extraction and timing give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routes
     - Final, extracted
   * - worst setup, SS
     - -26.5 ps (2 endpoints)
     - -99.1 ps (161 endpoints, TNS -4.09 ns)
   * - worst hold, SS
     - +2.4 ps
     - +5.3 ps
   * - worst hold, FF
     - -3.7 ps (25 endpoints)
     - -2.2 ps (7 endpoints)
   * - latency at SS, with the 5% derates
     - 265.7 to 358.5 ps
     - 248.0 to 344.0 ps (skew 96.0 ps)
   * - utilization
     -
     - 66%

The worst setup paths start at ``u_rd_path.ret_pending[14]`` and ``u_wr_path.line_read`` and end on ``u_wr_path.fetched``.
Their last gate (``_090260_``, OA21x2) drives 36.2 fF at 211 ps of slew, and the wire adds 98 ps, so these endpoints need a buffer on that net by ECO.
The routed layout's violations gather over the dense register arrays in the west half (picture in the README), which points at cell density there rather than at a layer.

Sign-off
--------

``signoff run signoff/mc_channel.toml --record`` on the final database of commit 1681a2b was stopped by the out-of-memory killer twice, after 9 minutes with 6 threads beside the top's router, and after 59 minutes with 3 threads beside the top's sign-off; its main process had reached 16 GB.
Its first start failed structure on 28 unread inputs, the spare read-data lanes, which the configuration has listed since.
The second start had reported these checks:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, placement, size, structure, design, crossings, grid, equiv, parasitics, corners, power, bench, coverage, ir (0.21% on VDD, 0.24% on VSS)
   * - FAIL
     - lvs (550 shorts), routing (24 of 28 rule items), slack (setup -99.1 ps at SS on 155 endpoints, output setup -31.0 ps, hold -16.4 ps at FF on 263 endpoints), electrical (169 slew pins at SS)
   * - not reached
     - drc, gatesim, rtl, clocks, sdc, constrained, exceptions, mutants, levels, goals, record

A run of the checks not reached, with ``--only`` and its own folder, was stopped by the same limit before it reported.
``make scan-shift`` on the final netlist passed: 4 chains, 19,105 flops, every pattern back after its chain's length.

A third start, alone on the machine with 4 threads, ran every check on the same final database (``signoff run signoff/mc_channel.toml --record -j 4`` on commit 6028c52, whose partition files equal 1681a2b's) in 62 minutes, with a main process of 16.3 GB.
Its verdict is SIGNOFF FAIL, with 18 checks passed:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, placement, size, structure, grid, crossings, design, equiv, parasitics, corners, bench, coverage, power, ir, exceptions, constrained, sdc, gatesim
   * - OPEN (listed)
     - lvs (550 shorts), routing (24 of 28 rule items), slack (as above), electrical (169 slew pins at SS)
   * - FAIL
     - clocks (13 register clock pins over 60 ps of slew at TT, worst 76.8 ps), drc (8 rule items in the west half), rtl (4 outputs and 5,184 register next states differ from the RTL), mutants (22 of 30 and 11 of 20)
   * - N/A
     - frozen, macros, antenna, rebuilt, levels, goals, faults, record (17 figures written to runs/signoff.csv)

.. code-block:: none

   FAIL  rtl          3 of 5 items passed, 3027 s
           fail outputs: 4 of 711 outputs differ from the RTL: dfi_wrdata_p0[145], dfi_wrdata_p1[72], req_credit[0], req_credit[3]
   FAIL  mutants      0 of 2 items passed, 3669 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (2 others proved equivalent)
   SIGNOFF FAIL mc_channel (not signed off): 18 passed; failed: mutants, rtl, drc, clocks; open: routing, lvs, slack, electrical

The drc markers lie between x 11 and 34 um and y 105 and 142 um, in the west half where the router's violations gather; the worst slow clock pin is at (31.1, 71.0) um, and its cause is not traced yet.
The rtl mismatch is not explained yet: equiv (final against synthesized netlist) and gatesim pass, the layout is younger than the RTL, and 364 RTL registers and 212 netlist registers found no partner.
