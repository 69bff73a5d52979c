thelxinoe_mc global routing, run 7
==================================

Run 7 took the top from synthesis to global routing on the partition of route run 9 (125.604 x 194.130 um), beside that partition's detailed router, on 2 to 4 threads.
Its synthesis read the RTL of 9b03130, with the ownership cache's LRU fix, and its partition views came from route run 9's global-route database.

A first start took the views from route run 9's tree database and stopped in global routing:

.. code-block:: none

   [ERROR DRT-0073] No access point for u_ch0/ch_clk (mc_channel).
   [ERROR DRT-0073] No access point for u_ch1/ch_clk (mc_channel).

The partition's clock pin is redrawn to a routable length in the partition's global-route stage, so its tree database still has the 0.024 um pin.
The top's flow now takes the partition's views from its global-route database when there is no final one (9b03130).

Floorplan and tree
------------------

.. code-block:: none

   Die: partition 125.604 x 194.130 um, die 633.798 x 288.090 um (2.200:1), 182591 um2
   [INFO FLW-0953] Partitions 125.604 x 194.130 um, bottom at 6.480 um above 20 rows, 16 of them for DFI buffers at a pin pitch of 0.048 um
   [INFO FLW-0983] DFI band: 2876 cells in 26 of 56 rows, at most 0.114 um from their pins, 0 over two cell widths
   [INFO FLW-1045] Shift roots: _111985_/B joins _111986_/B on net17900
   [INFO FLW-1038] Shift mode: 8 delay buffers ahead of _111985_/B; at slow hclk 922.4 ps, mc_clk 924.0 ps, at fast hclk 595.8 ps, mc_clk 606.8 ps

The die follows the partition's outline and is 182,591 um2 against the goal of 177,500 um2.
The DFI buffers sit below their pins as in run 6, and the shift-mode roots are within 1.6 ps at SS and 11.0 ps at FF after the tree.
Hold repair in the tree stage inserted 2,289 buffers (first start: 1,429) and reached +0.8 ps, and then stopped on an error that the flow reports and passes over:

.. code-block:: none

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'dfi0_rddata_w0[72]'.
   [WARNING FLW-1036] Hold repair stopped: RSZ-3009

The resizer found no load to buffer behind the port ``dfi0_rddata_w0[72]``; the cause is not yet traced.
At the end of the tree stage the flow's own timing has setup at +3.4 ps and hold at +1.6 ps.
The tree stage took 64 minutes on 2 threads beside the partition's router (44 minutes in the first start).

The clock report on the first start's tree database, with placement estimates (``make top-clock``), gave an insertion of 628.4 ps at SS against 600 ps and SRAM leads of -4.9 to 23.1 ps at SS.
The flow's own estimate of the SRAM leads, from its clock wire setting, was 44.8 to 59.9 ps, so the two estimates disagree by about 40 ps, and only the routed layout can settle the lead.

Global routing
--------------

The start from the tree database was stopped twice by hand and by the out-of-memory killer beside the partition's runs, and the third ended its first full route without overflow after 2 rounds:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1741409        362841           20.84%             0 /  0 /  0
   M3             2329793        502989           21.59%             0 /  0 /  0
   M4             1793560        254706           14.20%             0 /  0 /  0
   M5             1862362        231465           12.43%             0 /  0 /  0
   M6             2105175        104168            4.95%             0 /  0 /  0
   M7             3003537         42705            1.42%             0 /  0 /  0

The hold repair on the global routes then stopped the stage, on the same bit of another channel's read data as in the tree stage:

.. code-block:: none

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'dfi1_rddata_w0[72]'.

Bit 72 of each channel's read data is the odd beat's ownership copy, which the partition reads, and its port drives the DFI buffer that the floorplan fixes below the partition pin.
Why the resizer finds no load to buffer there is not yet traced, so the run has no global-route database, and its shift hold on global routes is not known.
