mc_channel route 21
===================

Route run 21 lays out the partition of the present RTL (52ed1da) again from an empty build folder, and takes it through a three-round ECO.
``make ch-final CH_CORES=12`` on b6c3159, whose flow up to the final stage is route run 20's (25828d3), then ``make ch-eco CH_CORES=8`` on 6feccc1 for the first two rounds and on 3f1acb4 for the third.
The ECO differs from route run 20's in three ways:

- the useful skew keeps the clock of every register on a path from a port, scan inputs included (29ce0ac), since sign-off counts them as port registers;
- the delay-cell step after hold repair mends endpoints within ``HOLD_SLACK_MARGIN`` (6 ps), not only those below zero (6feccc1), since route run 20's second round left ``u_wr_path.pin_data[15]`` at +0.1 ps on the flow's extraction and sign-off read -0.8 ps there;
- a third round (3f1acb4) first takes out delay cells on paths short of setup where the endpoint keeps ``HOLD_SLACK_MARGIN`` of hold without them.

Up to the final stage
---------------------

Synthesis, placement, the tree and global routing gave route run 20's figures exactly: 92,047 cells and 13,048.7 um2; after the tree -12.8 ps at SS (8 endpoints) and -5.8 ps at FF (108); after global routing +5.0 ps at SS and -14.2 ps at FF (149), with no overflow.
Detailed routing did not repeat route run 20's passes on the same global routes and thread count, but also ended clean:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 40818.     (route run 20: 40,745)
   [INFO DRT-0199]   Number of violations = 7732.
   [INFO DRT-0199]   Number of violations = 6372.
   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 28:00.11[h:]min:sec. ... Peak memory: 18606300KB.
   Corner slow setup: worst -9.9 ps, total -44.0 ps, 10 endpoints       (final stage, extracted)
   Corner fast hold: worst -11.5 ps, total -234.4 ps, 86 endpoints

ECO
---

.. code-block:: none

   eco1  [INFO FLW-1060] ECO before: setup at slow -9.9 ps (13 endpoints short), hold at fast -9.6 ps (56 endpoints short), ...
         [INFO FLW-1191] Useful skew: 1388 port registers keep their clock
         [INFO FLW-1060] ECO repaired: setup at slow 5.1 ps (0 endpoints short), hold at fast -15.2 ps (55 endpoints short), ...
         [INFO FLW-1062] Hold round 1: 150 endpoints short, 150 delay cells (27 back along the path), 0 slower drivers
         [INFO FLW-1060] ECO after: setup at slow -8.7 ps (2 endpoints short), hold at fast 3.1 ps (0 endpoints short), ...
   eco2  [INFO FLW-1060] ECO before: setup at slow -19.4 ps (47 endpoints short), hold at fast -2.4 ps (3 endpoints short), ...
         [INFO FLW-1060] ECO after: setup at slow 0.1 ps (0 endpoints short), hold at fast 5.6 ps (0 endpoints short), ...
   eco   [INFO FLW-1192] Delay cells on 13 endpoints short of setup: 8 taken out, 39 put back
         [INFO FLW-1062] Hold round 1: 19 endpoints short, 17 delay cells (2 back along the path), 0 slower drivers
         [INFO FLW-1060] ECO after: setup at slow 3.6 ps (0 endpoints short), hold at fast 4.6 ps (0 endpoints short), ...

.. list-table::
   :header-rows: 1

   * - Final report, extracted
     - setup at SS
     - hold at FF
     - cells added / removed
     - detailed route
   * - final stage
     - -9.9 ps (10), total -44.0 ps
     - -11.5 ps (86)
     -
     - 0 after 9 passes
   * - round 1 (``eco1``)
     - -23.0 ps (67), total -470.4 ps
     - -2.4 ps (3)
     - 328 / 8
     - 0 after 5 steps, first start
   * - round 2 (``eco2``)
     - -21.5 ps (19), total -119.8 ps
     - +3.7 ps
     - 78 / 26
     - 0 after 4 steps, first start
   * - round 3 (``eco``)
     - -6.1 ps (5), total -14.8 ps
     - +4.5 ps
     - 70 / 52
     - 0 after 2 steps, first start

Each round routed clean on its first start.
The first round's delay-cell step put a cell on 150 endpoints that repair had left within 6 ps of hold, against 75 below zero in route run 20, and its setup at SS fell 28 ps below its estimate.
After the second round every setup miss but the six paths from ``u_txn_queues.addr[9][0]`` into ``u_txn_handler.issue_addr`` ended at a ``wbf_data`` pin register behind a chain of delay cells that the stages before the ECO and both rounds had added:

.. code-block:: none

   833.2 1171.1 v input external delay                        (SS)
    55.2 1228.8 v hold19354/Y (HB2xp67_ASAP7_75t_R)
    29.2 1258.0 v input804/Y (BUFx2_ASAP7_75t_L)
    29.4 1287.4 v eco_hold_1_10621535/Y (HB1xp67_ASAP7_75t_L)
    28.5 1315.9 v eco_hold_2_1421740/Y (HB1xp67_ASAP7_75t_L)
    28.7 1344.6 v hold_delay_1_4421135/Y (HB1xp67_ASAP7_75t_L)
    39.2 1383.7 v eco_hold_1_1321685/Y (HB1xp67_ASAP7_75t_R)
         1416.3   u_wr_path.pin_data[8] clock (mean of the port registers 337.8)
   -21.6 slack at SS; +24.3 slack of hold at FF

The third round took 8 such cells out and cleared the ``issue_addr`` paths, but its own hold step put cells back on pin registers that its setup repair had moved under the margin.
All five endpoints left short after it are ``wbf_data`` pin registers (``pin_data[34]`` at -6.1 ps, then ``[10]``, ``[32]``, ``[30]`` and ``[5]``).

Cause left open
---------------

The ``wbf_data`` pin registers hang on a leaf whose delay is mostly wire (``clkbuf_leaf_15_ch_clk_regs``, 52.6 ps at SS and 54.6 ps at FF, against 39.6 ps and 24.7 ps on the leaf of the mean register).
The clock of ``pin_data[8]`` comes 34 ps before the mean at SS and 51 ps after it at FF, so a path from their port must be slow enough for hold at FF and fast enough for setup at SS, and each delay cell costs about 2.3 times as much at SS as it gives at FF.
With 6 ps of hold margin at FF the window that is left at SS is about the error of one round's estimates.
A leaf for these registers whose delay scales with the corners as the others do, such as a copy of the leaf buffer beside them, would widen that window; it has not been tried.
