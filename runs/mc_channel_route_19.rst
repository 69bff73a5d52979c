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

Not done
--------

The cause of the estimate gap was read on the two worst paths only. The top has not been laid out on views of this database. Sign-off of this database: see runs/signoff.csv and the README.
