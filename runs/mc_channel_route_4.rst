mc_channel routing, run 4
=========================

Run 4 (commit a3a73b2) let hold repair use the HB delay cells and spread the wbf_data pin flops up to 10 um below their pins.

.. code-block:: none

   [INFO FLW-1035] Gate balance: 121 gates, 35 delay buffers, free mean 285.6 ps, group means 277.0 to 300.8 ps (were 260.2 to 300.8)
   Corner slow setup: worst -21.0 ps, total -101.6 ps, 13 endpoints
   Corner slow hold: worst -3.9 ps, total -5.2 ps, 2 endpoints
   Corner fast setup: worst 94.0 ps, total 0.0 ps, 0 endpoints
   Corner fast hold: worst -8.8 ps, total -33.8 ps, 7 endpoints

With the HB cells, hold repair after the tree grew the cell area by 7.0% and left -21.0 ps of setup on the wbf_data inputs, against -76.6 ps in run 3.

Global routing still overflowed beside the wbf_data pins and was stopped after 15 of its 30 extra rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Congested gcells
     - Total overflow
   * - 5
     - 931
     - 2,414
   * - 10
     - 847
     - 2,330
   * - 15
     - 903
     - 2,151

The congested gcells lay within x 10 to 40 um and y 170 to 190 um.
The 256 pins take 12.3 um of the north edge at one M5 track apart, so every M5 track over that span is a pin, and each net must turn onto M4 below them.
The next run places the wbf_data pins three tracks apart (36.7 um).
Spreading every pin to two or three tracks (``-min_distance``) stopped the pin placer with PPL-0115, because it then found no room for each bus in one piece.
