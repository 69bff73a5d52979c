thelxinoe_mc global routing, run 5
==================================

Run 5 took the top from synthesis to global routing on commit ac4a27e with 6 threads, on views written from the partition's global-routed database of route run 8, while that partition was being routed.
It was meant to judge the top's tree and routing on the new partition ahead of its final views, and its database to serve for trying the top's ECO stage.
A first try on the partition's tree database stopped at global routing with DRT-0073 (no access point for ``u_ch0/ch_clk``), since the partition redraws ``ch_clk`` on M4 only at its own global routing, so views from before that stage cannot serve the top.

Clock tree
----------

.. code-block:: none

   [INFO FLW-1039] Tree builder clones: 0 merged into their originals, 0 gate outputs buffered
   [INFO FLW-1033] Gate groups: 119 gates, 696 delay buffers, 0 at or after the target, means 518.4 to 544.4 ps (were 403.7 to 491.8)
   [INFO FLW-1026] SRAM clock trim: 18 delay buffers
   [INFO FLW-1038] Shift mode: 41 delay buffers ahead of _105362_/B, hclk registers 903.2 ps (were 229.7), mc_clk registers 901.1 ps

The tree stage predicts the SRAM leads at 42.8 to 59.5 ps for the routed layout, and ends at -21.6 ps of setup and -1.0 ps of hold on placement estimates, at 69% utilization.
The tree builder cloned no gate this time.

Global routing
--------------

Global routing kept 206 of overflow after 30 extra rounds and stopped with GRT-0116:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1743401        268253           15.39%             3 /  0 / 62
   M4             1767679        253886           14.36%             2 /  0 / 72
   M6             2055618        125027            6.08%             3 /  0 / 69
   Total         12607317       1357471           10.77%             8 /  2 / 206

All 134 congested gcells lie in the 4.32 um channel between the die's south edge and the partitions, below the DFI pins of each partition (x 40 to 70, 220 to 250, 380 to 410 and 560 to 590 um).
The nets there are DFI port nets and the nets of the top's port buffers: ``dfi0_wrdata_p0[90]`` leaves its port at x 63.1 um for its buffer ``output3048`` at (68.4, 3.0) um, and ``u_ch0/dfi_wrdata_p0[94]`` reaches its buffer at (72.5, 2.2) um.
The ports sit straight below their partition pins, but the buffers that ORFS puts on every port do not fit below pins so close together, and spread along the channel, so their wires run east and west in it.
Route runs 2 to 4 routed the same channel without overflow; which change of the partition's views or of the top's placement brought the buffers out of line is not yet traced.
The DFI ports are fed straight by partition pins whose drivers are the partition's own output buffers, so the top's buffers on them add nothing but a cell in that channel.

Not checked: detailed routing, sign-off and the clock report, since the run was a trial on views that are not final.
