thelxinoe_mc grt 17
===================

Run 17 takes the top of the present RTL from synthesis to global routing with its reset synchronizers beside their pins (7584c65), on partition views of route run 21's global-route database (``base/5_1_grt.odb``, before detailed routing).
``make top-grt TOP_CORES=3``, beside route run 21's detailed routing and ECO.

Runs 15 and 16 missed setup only on the recovery of ``mc_rst_n`` into ``u_rst_sync.mc_stages``, by 23.4 ps at SS.
Both stages sat at x 318 um, near their fanout in the north band, and the pin at x 0:

.. code-block:: none

   mc_rst_n pin at 0.0 215.04
     u_rst_sync.mc_stages\[1\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L 318.973 214.753
     u_rst_sync.mc_stages\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L 318.499 214.945

The bound is one period from the port, set with ``-ignore_clock_latency``.
Its start counts the 450 ps input delay from the mean clock arrival of the registers, while its end ignores the capture clock's latency, which leaves about 120 ps at SS for the path from the pin.
A one-register check in OpenSTA showed the same: the reference pin's latency is added to the input delay under ``-ignore_clock_latency``.
The resize hook now moves each reset's port buffer, both stages and the tie cells of their inputs into the westmost row at the pin's height (``flow/thelxinoe_mc/reset_sync.tcl``):

.. code-block:: none

   [INFO FLW-0989] Reset synchronizer of mc_rst_n: 2 stages, 3 tie cells at (1.08, 214.92) um
   [INFO FLW-0989] Reset synchronizer of hresetn: 2 stages, 3 tie cells at (1.08, 211.68) um

.. list-table::
   :header-rows: 1

   * -
     - Run 16
     - Run 17
   * - after the tree, setup at SS
     - -41.7 ps (3)
     - +4.6 ps
   * - after the tree, hold at FF
     - -0.8 ps (2)
     - +3.2 ps
   * - after global routing, setup at SS
     - -23.4 ps (2, ``mc_rst_n`` recovery)
     - +5.5 ps
   * - after global routing, hold at FF
     - +4.7 ps
     - +6.0 ps
   * - overflow
     - 0
     - 0

Synthesis gave 85,187 cells (88,849.7 um2), and the die is 643.734 x 292.680 um as before.
The partition views were of its database before detailed routing, whose abstract differs from the final one, so this run judges the top's placement and its reset change, not the top on the partition's final timing.
