mc_channel route 18
===================

Route run 18 takes the partition of the present RTL (85b3370) from placement on, after the read-return outputs of route run 17 missed setup at SS by 165.4 ps on their global routes.
``make ch-grt CH_CORES=8``, then ``make ch-route CH_CORES=12`` on the committed flow of 4dae168.

Cause and fix
-------------

The read-return registers were left to placement, which put them next to the return slots in the south half, up to 170 um from their north-edge pins.
With a quarter of the period inside the partition for a top-side output, the long wire belongs in front of the register, not behind it.

- The pin-flop hook now takes ``ret_*`` as well as ``wbf_data*``. It follows the scan stitch through buffers that placement repair put on it, and output chains of up to six cells, so it finds all 274 return outputs and ``ret_credit`` (531 flops in all, against 499 on its first try).
- The 256 ``ret_data`` pins, which the pin placer had packed one track apart into 12.2 um at x 88.4 to 100.6 um, are placed three tracks apart from x 48 um, east of the ``wbf_data`` pins, with a band below them held to 30% in global placement.

The first global route of this placement ended with overflow in the south-west corner, among the DFI read-data pins.
The band above those pins was at 68 to 75% after global placement and at 86 to 99% after the tree stage had added the input hold cells, and the last full route kept six GCells of overflow after 30 rounds and one after 100.
That band (x 14 to 70 um, y up to 8 um) is now held to 50% in global placement, and the last full route runs 100 rounds and saves its database if overflow remains.
A trial at 40% (variant ``dfi40``) gave setup +5.0 ps and hold -10.4 ps at global routing and was not taken further.

Figures
-------

.. code-block:: none

   [INFO FLW-1173] ret_data pins placed from x 48.012 to 84.732 um
   [INFO FLW-1040] Pin flops: 531 flops (274 on outputs) and 899 buffers moved to their pins
   Corner slow setup: worst -11.2 ps, total -22.3 ps, 3 endpoints       (after the tree)
   Corner fast hold: worst -6.0 ps, total -227.5 ps, 99 endpoints       (after the tree)
   Total          2594610       1488170           57.36%             0 /  0 /  0
   Corner slow setup: worst 3.8 ps, total 0.0 ps, 0 endpoints           (after global routing)
   Corner fast hold: worst -23.6 ps, total -1219.7 ps, 155 endpoints    (after global routing)

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 17
     - Route run 18
   * - Setup at SS after global routing
     - -165.4 ps (10 outputs)
     - +3.8 ps
   * - Hold at FF after global routing
     - -10.7 ps (81 endpoints)
     - -23.6 ps (155 endpoints, ``wbf_data`` and request port registers)
   * - Global-route overflow
     - 0
     - 0
   * - Detailed-route violations by pass
     - not run
     - 39,228, 7,441, 5,657, 257, 46, 6, 6, 0
   * - Detailed route
     - not run
     - 20 minutes on 12 threads, 18.2 GB peak

The detailed router ended clean after eight passes in 20 minutes, where route run 16, with the double-spacing rule on the tree's nets, still had violations after 16 passes and about three hours.
The hold misses at FF lie on the port registers, which the ECO on the routed database mends.
The picture in doc/images/mc_channel_route.png is this run's routed database (``flow/common/picture.tcl``).

Final stage and ECO
-------------------

The final stage's report on extracted parasitics reads setup -57.1 ps at SS on 108 endpoints (``u_txn_queues.addr[9][12]`` into ``u_txn_handler.issue_addr[4]``, and ``u_rd_path.snoop_room`` into ``u_txn_queues.stale``) and hold -17.9 ps at FF on 80.
The ECO mended all of it on estimates, with 262 cells added and 56 removed:

.. code-block:: none

   [INFO FLW-1060] ECO before: setup at slow -57.1 ps (125 endpoints short), hold at fast -13.9 ps (55 endpoints short), ...
   [INFO FLW-1060] ECO after: setup at slow 5.1 ps (0 endpoints short), hold at fast 0.0 ps (0 endpoints short), ...

Its stepped route of the 727 changed nets did not converge in the eight steps of ``ROUTE_STEPS``: 9,505 violations after the incremental step, then 6,830, 3,578, 3,476, 3,471 and 3,465 from the fifth step on, all at the first costs.
They are 1,813 shorts, 1,088 end-of-line keep-outs and some 560 spacing markers, most of them in x 80 to 120 um and y 80 to 110 um.
That database was discarded, and the ECO was run again on ad2bad3 with 28 steps (``ECO_ROUTE_STEPS``), through four doublings of the costs.
It gave the same 9,505 violations after the incremental step and held at 3,465 from the fifth step to the twenty-eighth, so higher costs do not move them.
A count that no step changes points to shapes that the router does not rip up round its markers.

Cause of the stalled ECO route
------------------------------

The ECO log holds the answer.
The first detailed route stopped with DRT-1231 on ``u_txn_handler.entry_cmd[1][1]/SE`` at 70% of the incremental step, when it already had 3,465 violations, and the ECO took the wire off that pin's net (``net18971``) and routed again in the same session.
The second route began from exactly 3,465 violations ("Completing 10% with 3465 violations") and kept them to the end, through eight steps and through 28.
The markers lie on a grid of about 4 um in both directions, the first step's worker boundaries, so they are the wires that the stopped route had laid.

The ECO now lists the net of such a pin and stops, and ``make ch-eco`` runs it again from the start, taking the listed nets' wires off before the route (e109a42, the same at the top).
A trial on this run's final database with that flow (variant ``eco18``, 4 threads) stopped once on the same pin, then routed 727 nets clean:

.. code-block:: none

   [INFO FLW-1181] Wires taken off 1 nets whose pins had no access point before
   [INFO FLW-1170] Stepped route: 6037 violations after the incremental step
   [INFO FLW-1171] Stepped route: 3325 violations after step 1
   [INFO FLW-1171] Stepped route: 46 violations after step 2
   [INFO FLW-1171] Stepped route: 1 violations after step 3
   [INFO FLW-1171] Stepped route: 1 violations after step 4
   [INFO FLW-1171] Stepped route: 0 violations after step 5

The RTL changed again before this database was taken further, so route run 19 replaces it.

Not done
--------

No sign-off was run on this run's databases.
Next: read where the 3,465 markers lie against the cells the ECO added and the wires it kept, and route the ECO's changes so that those shapes can move.
The top's global routing on views of this run's global-route database (top run thelxinoe_mc_grt_13) ended without overflow at setup -4.3 ps (6 endpoints) and hold -3.8 ps (2 endpoints); it was not routed further.
