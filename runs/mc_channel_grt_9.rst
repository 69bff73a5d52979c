mc_channel global routing, run 9
================================

Run 9 repeated run 8 from global placement to global routing on commit a539d72, on 4 threads, with two changes aimed at the crowding that run 8 found in the west half:

- Global placement holds the line buffer strip (x 1.08 to 50 um, y 28 to 189 um) to 85% of its sites and the wbf_data pin band (x 10 to 48 um, y 179 to 189 um) to 30%, by soft blockages with a density limit, and PLACE_DENSITY goes from 0.65 to 0.69 so that the placer keeps its filler.
  Timing-driven placement lifted the target to 0.712 (run 8: 0.671).
- Hold repair after the tree and on global routes takes HB2xp67 in place of HB4xp67.

.. code-block:: none

   [INFO FLW-1044] Region 1.08 28 50 189 um held to 85% of its sites in global placement
   [INFO FLW-1044] Region 10 179 48 189 um held to 30% of its sites in global placement
   [INFO FLW-1040] Pin flops: 257 flops (0 on outputs) and 257 buffers moved to their pins
   [INFO FLW-1035] Gate balance: 121 gates, 40 delay buffers, free mean 265.4 ps, group means 257.0 to 290.0 ps (were 227.7 to 290.0)
   [INFO FLW-1043] Hold round 1: delay cells ahead of 107 endpoints
   [INFO FLW-1043] Hold round 2: delay cells ahead of 0 endpoints
   [INFO FLW-0955] Scan chains: 4 chains, 19107 links intact

Timing and area
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8, global routes
     - Run 9, after the tree
     - Run 9, global routes
   * - design area
     - 15,151 um2 (67%)
     - 14,844 um2 (65%)
     - 14,939 um2 (66%)
   * - worst setup, SS
     - -274.2 ps (40 endpoints)
     - +2.5 ps
     - +5.0 ps
   * - worst hold, SS
     - -16.2 ps (1 endpoint)
     - +10.7 ps
     - +8.3 ps
   * - worst setup, FF
     - -21.1 ps (4 endpoints)
     - +86.6 ps
     - +81.7 ps
   * - worst hold, FF
     - -19.8 ps (108 endpoints, TNS -583 ps)
     - -4.8 ps (63 endpoints)
     - -16.6 ps (168 endpoints, TNS -1.20 ns)
   * - latency at SS, with the 5% derates
     - 273.1 to 386.7 ps
     - 224.2 to 316.3 ps
     - 243.3 to 351.6 ps (skew 108.3 ps)
   * - hold cells on global routes
     - 9,769 HB4xp67, 871 HB2xp67, 208 HB1xp67 (1,073 um2)
     -
     - 11,865 HB2xp67, 109 HB1xp67 (871 um2)

The flow's report lists no slew or capacitance violator (run 8: 20 slew violators, as many as it prints).
The 107 delay cells of the last repair loop lie at most 1.7 um from their registers.
The hold misses left at FF are on input-port registers, most of them wbf_data's at the late end of the tree (wbf_data[10]: clock at 242 ps against the ports' 167 ps), whose setup slack (down to +5.1 ps at SS) leaves the loop nothing to add.
Global placement started at -39.1 ps of setup (run 8: -24.7 ps).

Global routing removed its overflow in 4 extra rounds and 85 s (run 8: 20 rounds, 367 s) and ends with none: M2 58.1%, M3 70.8%, M4 28.2%, M5 50.5% of the adjusted capacity, 941 mm of wire (run 8: 981 mm).
Wall times on 4 threads, beside other jobs: placement 10.0 minutes (global placement 6.3), tree 7.2, global routing 33.2 (pin access 13.6, routing 1.4, repair 16.4).

Crowding
--------

Cell cover (cells whose centre lies in the box, over the box's area):

.. list-table::
   :header-rows: 1

   * - Box
     - Run 8, global routes
     - Run 9, detailed placement
     - Run 9, after the tree
     - Run 9, global routes
   * - x 11 to 34 um, y 105 to 142 um
     - 91.8%
     - 61.1%
     - 77.2%
     - 77.6%
   * - wbf_data pin band
     - 93.6%
     - 34.2%
     - 48.6%
     - 52.1%
   * - west half
     - 75.1%
     - 57.8%
     - 68.8%
     - 69.5%
   * - east half
     - 57.3%
     - 58.5%
     - 60.7%
     - 60.9%
   * - core, with taps
     - 66.5%
     - 58.5%
     - 65.2%
     - 65.6%

Global-route use of the raw gcell capacity:

.. list-table::
   :header-rows: 1

   * - Region
     - Run 8, all layers
     - Run 9, all layers
     - Run 9, M2
     - Run 9, M3
     - Run 9, M4
     - Run 9, M5
   * - x 11 to 34 um, y 105 to 142 um
     - 83%
     - 78%
     - 88%
     - 87%
     - 52%
     - 76%
   * - wbf_data pin band
     - 84%
     - 62%
     - 80%
     - 69%
     - 57%
     - 33%
   * - line buffer strip
     - 78%
     - 72%
     - 85%
     - 83%
     - 49%
     - 64%
   * - east, x 85 to 105 um, y 80 to 130 um
     - 82%
     - 80%
     - 86%
     - 90%
     - 54%
     - 85%
   * - south-west, x 5 to 30 um, y 0 to 20 um
     - 56%
     - 64%
     - 77%
     - 70%
     - 56%
     - 50%
   * - core
     - 70%
     - 68%
     - 82%
     - 81%
     - 42%
     - 61%

The line buffer box is still the densest in cells, 12 points over the core, but its routing now uses less than the east spot at x 85 to 105 um.
The strip gave its room to the east half (+3.6 points) and to the south-west corner below it, where hold cells doubled (505 against 258 in x 5 to 30 um, y 0 to 20 um).
The trees under the line buffer's 64 clock gates are unchanged, 1,540 BUFx12f after the tree (run 8: 1,568); 215 BUFx12f stand in the box above (run 8: 318).
