mc_channel routing, run 3
=========================

Run 3 repeated run 2 on commit 95597aa, with the pin-register hook limited to the wbf_data beats and the new gated-group balance in the tree hook.

Clock tree
----------

The balance step delayed 56 gates and brought the gated groups close to the free registers:

.. code-block:: none

   [INFO FLW-1040] Pin flops: 257 flops (0 on outputs) and 262 buffers moved to their pins
   [INFO FLW-1035] Gate balance: 121 gates, 56 delay buffers, free mean 286.4 ps, group means 278.3 to 298.4 ps (were 252.9 to 298.4)

.. list-table::
   :header-rows: 1

   * - Figure, after the tree
     - Run 2
     - Run 3
   * - skew at SS, before repair
     - 139.5 ps
     - 83.9 ps
   * - worst hold before repair, SS and FF
     - -100.0 ps, -71.9 ps
     - -38.6 ps, -37.9 ps
   * - hold buffers
     - 4,801
     - 12,875
   * - worst setup after repair, SS
     - -98.4 ps (218 endpoints)
     - -76.6 ps (160 endpoints)
   * - worst hold after repair, FF
     - -7.0 ps
     - +1.6 ps

Every setup miss after repair is again a wbf_data input, now with four or five hold buffers in front of its pin flop:

.. code-block:: none

   323.4  323.4   clock network delay (propagated)
   833.2 1156.6 ^ input external delay
    49.9 1220.4 ^ hold26281/Y (BUFx2_ASAP7_75t_R)
    53.9 1274.3 ^ hold16044/Y (BUFx2_ASAP7_75t_R)
    46.0 1320.3 ^ hold26282/Y (BUFx2_ASAP7_75t_R)
    35.7 1356.1 ^ input584/Y (BUFx2_ASAP7_75t_L)
    43.8 1399.9 ^ hold16045/Y (BUFx2_ASAP7_75t_R)
   275.6 1386.6   clock network delay (propagated)
                 -76.6   slack (VIOLATED)

By our reading, the input's hold window at FF is the 10% of OCV on about 185 ps of clock, the uncertainty and the hold time, and buffers that fill it at FF cost four times as much at SS.

Global routing
--------------

Global routing made no progress after 10 of its 30 extra rounds (1,897 congested gcells at round 5, 1,706 at round 10) and was stopped.
Every congested gcell lay within x 0 to 40 um and y 160 to 190 um.
The 256 wbf_data pins sit within 12.3 um of the north edge (x 22.5 to 34.8 um), and the flops, port buffers and about 1,200 hold buffers of those inputs were packed below them.

Fix
---

Hold repair may now use the HB delay cells (HB1xp67 to HB4xp67), which the platform bars with the other xp cells, in the tree hook and on global routes.
The pin flops go one to four quarters of 10 um below their pins, in place of all of them 1.5 um below.
