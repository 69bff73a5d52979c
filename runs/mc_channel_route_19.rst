mc_channel route 19
===================

Route run 19 takes the partition of the present RTL from synthesis to its final database after the ECO.
The RTL adds the bank hold of a waited-on core write (8fab420) to that of route run 18, and the flow is route run 18's with the ECO mended.
``make ch-final CH_CORES=12`` on 8fab420's RTL and flow, then ``make ch-eco CH_CORES=12`` on the flow of e109a42 to 7017a34 (see ECO below).

Flow to the final stage
-----------------------

Synthesis gave 92,016 cells and 13,087.3 um2 (route run 18: 91,864 and 13,029.3).
The floorplan, pins and placement regions are route run 18's, and the die stays 128.088 x 197.640 um.

.. code-block:: none

   [INFO FLW-1173] ret_data pins placed from x 48.012 to 84.732 um
   [INFO FLW-1040] Pin flops: 531 flops (274 on outputs) and 901 buffers moved to their pins
   Corner slow setup: worst -12.2 ps, total -22.9 ps, 3 endpoints        (after the tree)
   Corner fast hold: worst -25.1 ps, total -180.6 ps, 80 endpoints       (after the tree)
   Total          2610978       1501729           57.52%             0 /  0 /  0
   Corner slow setup: worst 3.9 ps, total 0.0 ps, 0 endpoints            (after global routing)
   Corner fast hold: worst -38.7 ps, total -1874.1 ps, 221 endpoints     (after global routing)

Detailed routing ended clean after eight passes: 39,947, 7,537, 6,031, 221, 26, 8, 8 and 0 violations, in 33 minutes on 12 threads at an 18.5 GB peak (an ECO trial on four threads ran beside it).
The final stage's report on extracted parasitics reads setup -52.1 ps at SS on 103 endpoints (``u_rd_path.snoop_room`` into ``u_txn_queues.stale``, ``u_rd_path.ret_pending`` into ``u_wr_path.fetched``) and hold -41.0 ps at FF on 197.

ECO
---

Route run 18's ECO had stalled at 3,465 router violations.
Its first detailed route stopped with DRT-1231 at 70% of the incremental step, and the retry in the same session began from the wires that the stopped route had left and never cleared them.
The ECO now lists the net of such a pin and runs again from the start (e109a42), and takes the wires off the scan-enable nets of registers within 1 um of a moved cell (02f307b), since every stop of this run's first tries was on such a pin or a data pin next to one.
A trial on route run 18's final database routed clean after five steps (runs/mc_channel_route_18.rst), but its final report read setup -87.1 ps at SS where the ECO's estimates had read +5.1 ps.
The worst path ran through a BUFx24 that ``repair_design`` had put on a 35-load net, whose routed wire added 96 ps and 290 ps of slew.
The ECO therefore runs in two rounds (ddc1c18): the second repairs the first round's database on its own extraction.

Round 1 (variant ``eco1``) stopped three times on pins without access point (``net19000`` and ``net19332``, then two more scan-enable nets, then a data pin of ``u_rd_path.line_buffer``) and routed on its fourth start:

.. code-block:: none

   [INFO FLW-1060] ECO before: setup at slow -52.1 ps (152 endpoints short), hold at fast -29.7 ps (18 endpoints short), ...
   [INFO FLW-1063] ECO: 256 cells added, 58 removed, 584 nets changed (...), 702 nets to route
   [INFO FLW-1060] ECO after: setup at slow 5.0 ps (0 endpoints short), hold at fast -23.3 ps (8 endpoints short), ...
   [INFO FLW-1186] 279 cells placed or resized, 203 scan-enable nets beside them
   [INFO FLW-1170] Stepped route: 11881 violations after the incremental step
   [INFO FLW-1171] Stepped route: 5914, 280, 4, 2, 2 and 0 violations after steps 1 to 6

Its final report read setup -64.7 ps at SS (88 endpoints) and hold -35.0 ps at FF (24).
It also left two open nets: the hold repair had removed two of its delay cells again, and the nets that remained (``eco_hold_net_1_*``) got neither guides nor wire.
The second round stopped at once, since the stored guides are not loaded while such a net exists.
The ECO now cuts such nets to their driver before the incremental route starts and joins them inside it (7017a34), so the second round routes them.

The scripts of the first round were changed while its fourth start ran, and that run stopped with a Tcl error after it had written its fill database.
That database was kept, and the stage stamp was set to the committed inputs by hand, so that the second round started from it.
A rebuild from the committed flow runs round 1 with the scan-enable nets taken off from its first start.

Round 2 (variant ``eco``, the database that the views and sign-off read) joined the two open nets, stopped three times on pins without access point (a data pin and two scan-enable pins of ``u_rd_path.line_buffer``), and routed on its fourth start:

.. code-block:: none

   [INFO FLW-1060] ECO before: setup at slow -64.7 ps (88 endpoints short), hold at fast -35.0 ps (24 endpoints short), ...
   [INFO FLW-1188] 2 pins of nets without a route joined again
   [INFO FLW-1063] ECO: 66 cells added, 16 removed, 177 nets changed (...), 255 nets to route
   [INFO FLW-1060] ECO after: setup at slow 5.0 ps (0 endpoints short), hold at fast -21.2 ps (8 endpoints short), ...
   [INFO FLW-1170] Stepped route: 3921 violations after the incremental step
   [INFO FLW-1171] Stepped route: 1528, 77, 7, 1, 1 and 0 violations after steps 1 to 6
   Corner slow setup: worst -81.1 ps, total -3270.7 ps, 145 endpoints       (final report)
   Corner fast hold: worst -20.1 ps, total -66.8 ps, 7 endpoints            (final report)

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS, estimates
     - Setup at SS, extracted
     - Hold at FF, extracted
   * - final stage
     - 
     - -52.1 ps (103)
     - -41.0 ps (197)
   * - ECO round 1
     - +5.0 ps
     - -64.7 ps (88)
     - -35.0 ps (24)
   * - ECO round 2
     - +5.0 ps
     - -81.1 ps (145)
     - -20.1 ps (7)

Each round's repair reads +5 ps on its estimates and the extraction of its routed database reads 70 to 86 ps worse.
Both worst paths run through BUFx24 repeaters that ``repair_design`` put on high-fanout nets (35 loads in round 1, 96 in round 2, ``wire22139`` at 82.7 fF), whose routed wires add about 100 to 200 ps at the far loads, where the placement estimate saw little.
A second round therefore does not converge, and setup closure needs repair on routed or global-route parasitics, or repeaters that the estimate can judge.
The hold repair leaves 8 endpoints short in each round, where a delay cell would break setup.

Second ECO
----------

The ECO was then changed (f616ae4) and run again in two rounds on route run 19's final database, with ``make ch-eco CH_CORES=8``.
Its changes come from reading the final database:

- A least-squares fit of the final extraction (25,664 signal nets of 5 um and more; routed length by layer and via counts) gives 0.197, 0.173, 0.203 and 0.199 fF/um on M2 to M5 (7 to 16% above the layer values) and 17.7 ohm a via on V1 to V3, which a placement estimate leaves out; on nets of 5 to 100 um the extraction's resistance is 1.5 times that of the layer values.
  The ECO now estimates the nets that it changes with the signal wire's resistance times 1.5 and capacitance times 1.13.
- 96 of the first 103 setup misses end at registers whose outputs have more than 15 ps over their miss (``u_txn_queues.staged_stale``, -52.1 ps, had 727 ps), clocked 30 to 50 ps before their launching registers.
  Such registers, port registers and clock gates aside, get a buffer behind their leaf, in up to three steps of about 25 ps (useful skew, FLW-1190); 1,379 port registers keep their clock.
- The hold misses at FF are port registers with 20 to 56 ps of setup at SS.
  ``req_opcode[1]`` reaches ``u_req_in.in_class[1]`` (-36.3 ps) straight into an AO21's A1, with 32.1 ps of setup at the register but 68.6 ps through that pin, so a delay cell now goes to the first input pin back along the hold path that keeps setup.
- Far registers of a clock leaf get a copy of the leaf buffer, fed from its input, in place of a buffer behind the leaf, which had clocked ``u_req_in.in_addr[23]`` 78.6 ps from the port registers' mean.

Round 1 (``eco1``) ran before two later changes of f616ae4: copies for groups of far registers within 20 um of each other, and names that an earlier round has not taken.
It stopped three times on pins without access point (two scan-enable pins and a data pin of ``u_rd_path.line_buffer``) and routed on its fourth start:

.. code-block:: none

   [INFO FLW-1060] ECO before: setup at slow -52.1 ps (152 endpoints short), hold at fast -29.7 ps (18 endpoints short), ...
   [INFO FLW-1191] Useful skew: 1379 port registers keep their clock
   [INFO FLW-1190] Useful skew, step 1: 92 registers on 40 leaves clocked later
   [INFO FLW-1190] Useful skew, step 2: 47 registers on 28 leaves clocked later
   [INFO FLW-1190] Useful skew, step 3: 25 registers on 16 leaves clocked later
   [INFO FLW-1060] ECO repaired: setup at slow -18.5 ps (3 endpoints short), hold at fast -29.0 ps (76 endpoints short), ...
   [INFO FLW-1060] ECO after: setup at slow -18.5 ps (3 endpoints short), hold at fast -12.4 ps (2 endpoints short), ...
   [INFO FLW-1063] ECO: 418 cells added, 59 removed, 840 nets changed (...), 955 nets to route
   [INFO FLW-1171] Stepped route: 13682, 6124, 191 and 0 violations
   Corner slow setup: worst -62.0 ps, total -550.5 ps, 42 endpoints       (final report)
   Corner slow hold: worst -73.5 ps, total -261.4 ps, 7 endpoints
   Corner fast hold: worst -52.1 ps, total -357.6 ps, 16 endpoints

Its worst setup paths are ``wbf_data`` pin registers, where the hold repair had put two delay cells in a row (``pin_data[24]``: setup -49.9 ps at SS with +30.0 ps of hold at FF).
An HB1xp67 adds 16 to 22 ps at FF and 38 to 55 ps at SS, and those registers are clocked 59.5 ps after the reference register at FF but 24.8 ps before it at SS: their leaves carry more wire and fewer gates than the mean, and wire delay is the same at both corners.
Their window of setup and hold is too narrow for delay cells; it needs their clock balanced to the mean at both corners.
Its worst hold is ``u_req_in.in_tag[4]`` (-73.5 ps at SS), whose clock leaf got one copy for six registers 65 um apart (``eco_clock_copy_1``, 82 ps with its wires): that register was clocked 443.6 ps at SS, 140 ps after the mean, which led to the grouping of far registers.

Round 2 (``eco``, the database that the views and sign-off read) stopped once on a data pin of ``u_rd_path.line_buffer`` and routed on its second start:

.. code-block:: none

   [INFO FLW-1060] ECO before: setup at slow -62.0 ps (42 endpoints short), hold at fast -52.1 ps (16 endpoints short), ..., 17 clock pins over 60.0 ps
   [INFO FLW-1190] Useful skew, step 1: 18 registers on 14 leaves clocked later
   [INFO FLW-1060] ECO repaired: setup at slow -18.9 ps (1 endpoints short), hold at fast -45.3 ps (20 endpoints short), ...
   [INFO FLW-1060] ECO after: setup at slow -18.9 ps (1 endpoints short), hold at fast 0.1 ps (0 endpoints short), ..., 0 clock pins over 60.0 ps
   [INFO FLW-1063] ECO: 94 cells added, 20 removed, 211 nets changed (...), 272 nets to route
   [INFO FLW-1171] Stepped route: 4322, 1723, 37, 11, 5 and 0 violations
   Corner slow setup: worst -48.9 ps, total -340.0 ps, 24 endpoints       (final report)
   Corner slow hold: worst -69.2 ps, total -69.2 ps, 1 endpoints
   Corner fast hold: worst -56.8 ps, total -94.6 ps, 4 endpoints

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS, estimates
     - Setup at SS, extracted
     - Hold at FF, extracted
   * - final stage
     -
     - -52.1 ps (103), total -1,779.3 ps
     - -41.0 ps (197)
   * - second ECO, round 1
     - -18.5 ps
     - -62.0 ps (42), total -550.5 ps
     - -52.1 ps (16)
   * - second ECO, round 2
     - -18.9 ps
     - -48.9 ps (24), total -340.0 ps
     - -56.8 ps (4)

The estimates with the fitted wire values are 30 to 44 ps optimistic at SS, against 70 to 86 ps with the stock values.
The worst setup path is again ``u_rd_path.snoop_room`` into ``u_txn_queues.stale[13]``; the worst hold is ``req_tag[4]`` into ``u_req_in.in_tag[4]``, whose 29 fF wire and late clock come from round 1's copy.
The make recipe's fourth start of round 1 was its last before f616ae4 raised the limit to eight, and the stage stamp was set by hand to the inputs of f616ae4 so that round 2 started from round 1's database; a rebuild from the committed flow runs round 1 with the grouping, so its figures will differ from these.

Not done
--------

The top has not been laid out on views of either ECO's database. The port registers' clock balance at both corners, which their windows need, is not mended. Sign-off of this database: see runs/signoff.csv and the README.
