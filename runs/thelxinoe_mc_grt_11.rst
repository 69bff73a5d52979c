thelxinoe_mc grt 11
===================

Run 11 takes the top from its tree to global routing again, on the same partition views as run thelxinoe_mc_grt_10 (route run 14's trial final database with its extraction), with one change: the tree stage moves each delay cell that lies more than 20 um from its loads' pin centroid onto that centroid before detailed placement (``flow/common/hold_cells_at_loads.tcl``, ``HOLD_CELL_REACH_UM = 20``).
``make top-grt TOP_CORES=4``, beside route run 16 on 14 threads.

Cause
-----

In run 10 the tree stage's hold repair left its ``HB4xp67`` cells beside the pins it split, and 233 of the 296 slew pins at SS after global routing were such cells driving long wires to the write buffers' holding registers and SRAM data pins (worst 853 ps).
The weak cell then carries the wire, and the stronger driver ahead of it drives a stub.
Moved to the loads, the cell's delay stays the same, and the wire moves to the driver ahead of it.

Trials
------

- The first version took the loads' instance origins. An SRAM's origin lies up to 40 um from its data and address pins, so 2,342 delay cells were moved to the SRAMs' corners, and the tree stage read -23.9 ps of setup at SS on 46 endpoints, with delay cells on SRAM address pins at 446 ps of slew. The script now takes each load pin's own position.
- With pin positions, the tree stage moved 181 cells. A second call after the hold repair on global routes moved 461 more, without timing repair after it, and left setup at -70.3 ps at SS and hold at -21.6 ps at FF. That call was taken out, so the global-route stage is as in run 10.

Figures
-------

.. code-block:: none

   [INFO FLW-1161] Hold cells at loads: 181 moved, 1 rounds, reach 20.0 um
   [INFO FLW-1114] Hold classes: 7762 hold cells
   Corner slow setup: worst 2.8 ps, total 0.0 ps, 0 endpoints        (after the tree)
   Corner fast hold: worst -0.9 ps, total -2.0 ps, 6 endpoints       (after the tree)
   Total         12841529       1597573           12.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1125866 um
   Corner slow setup: worst 5.1 ps, total 0.0 ps, 0 endpoints
   Corner slow hold: worst 18.0 ps, total 0.0 ps, 0 endpoints
   Corner fast hold: worst 2.2 ps, total 0.0 ps, 0 endpoints

.. list-table::
   :header-rows: 1

   * - After global routing
     - Run 10
     - Run 11
   * - setup at SS
     - -44.2 ps (5 endpoints)
     - +5.1 ps
   * - hold at FF
     - +0.7 ps
     - +2.2 ps
   * - pins over 320 ps of slew at SS
     - 296 (233 delay cells), worst 853 ps
     - 23 (16 delay cells, 6 SRAM clock pins), worst 485 ps
   * - overflow
     - 0
     - 0
   * - wire
     - 1,124,997 um
     - 1,125,866 um

The tree stage took 14.7 minutes (3.3 GB) and global routing 20.1 minutes (4.7 GB) on 4 threads.

Left over
---------

- 16 delay cells still drive more than 320 ps, led by ``hold21217/Y`` at 485 ps. Some sit 20 um from their loads beside the SRAM pin edges, where detailed placement puts them back above the macros.
- The 6 SRAM clock pins are the inputs of the SRAM clock drivers and their delay buffers. Each half's SRAM tap (``clock_srams_east``, ``BUFx16f``) drives six loads spread over some 210 um of the north band from the trunk, at up to 473 ps. This is not changed here.
- Not run: detailed routing and anything after it.
