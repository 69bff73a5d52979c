thelxinoe_mc routing, run 3
===========================

Run 3 took the top from its floorplan to the final database and GDS again, with 8 threads, on the partition views of route run 7's final database.
Route run 2 had been routed with the views of the partition's global routes, so sign-off's macros check found the partition's final abstract different from the one in the top, and functional hold at FF missed by 38.9 ps on partition outputs into ``u_port*.event_addr``.
The floorplan and placement restarted because the partition's abstract changed; synthesis did not.
The tree stage and global routing ran on the scripts of commit 9cdcdfc, and detailed routing on 6e8cf8b, whose only change for this level is the router's last pass in the configuration.

Changes against run 2
---------------------

- hclk enters through a port buffer with its root mux beside it at the west edge, both at (2.08, 203.82) um.
  In run 2 timing repair after the tree had cloned the mux, sign-off found no port buffer on hclk, and the port's net reached 382 ps of slew at the clone.
  The mux is now kept from that repair only, since a kept mux made design repair and ``insert_buffer`` refuse the nets into it (RSZ-3006).
- In shift mode scan_clk drives both roots, and hclk's tree is far shorter than mc_clk's.
  Run 2's sign-off had shift hold -535 ps at SS on the AHB-to-configuration crossing and -464 ps of output hold on ``ahb_hresp`` against the registers' mean arrival.
  Delay buffers on the scan leg of hclk's root mux now bring the hclk registers to the mc_clk registers' mean in shift mode; hclk's functional leg does not pass them.
- The SRAM taps and the per-SRAM trim count the 60 ps of lead that routing and extraction added over the tree stage's estimate in run 2.
- The shift SDC holds both resets inactive by case analysis, as the tester does, in place of a 1.1 ns bound against a 3 ns input budget (recovery -2.79 ns in run 2).
- The router stops after three passes, set in the configuration (run 2 had two, given on make's command line).

Clock tree
----------

.. code-block:: none

   [INFO FLW-1015] hclk port buffer hclk_port_buffer13994 and root mux _105715_ at (2.08, 203.82) um
   [INFO FLW-1030] Regional gate outputs 236.5 236.5 235.3 235.3 ps, top register target 525.9 ps
   [INFO FLW-1033] Gate groups: 123 gates, 737 delay buffers, 0 at or after the target, means 519.0 to 545.6 ps (were 399.1 to 491.3)
   [INFO FLW-1031] Tap srams_west: 4 delay buffers, register mean 517.2 ps, was 450.7
   [INFO FLW-1026] SRAM clock trim: 17 delay buffers
   [INFO FLW-1024] SRAM u_wbuf2.u_high.u_macro: clock 47.4 ps ahead of 277 input registers, as routed
   [INFO FLW-1038] Shift mode: 43 delay buffers ahead of _105715_/B, hclk registers 909.5 ps (were 203.5), mc_clk registers 907.1 ps

The twelve SRAM leads, as the tree stage predicts them for the routed layout, lie between 47.4 and 58.9 ps.
The first attempt at the shift balance measured before the test-mode nets were repaired: the scan leg to mc_clk's mux was still one unbuffered net, the mc_clk registers read 1192.7 ps, and 58 buffers overshot by 116 ps; the balance now follows that repair and goes four fifths of the way in its first round.
Two more attempts stopped on the kept mux (RSZ-3017, then RSZ-3006), and one was stopped by the out-of-memory killer beside another job.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Before repair at the tree
     - End of the tree stage
     - End of global routing
   * - worst setup
     - +19.2 ps
     -
     - +9.4 ps
   * - worst hold
     - -85.6 ps (16,938 endpoints)
     - 1,620 hold buffers
     - +6.0 ps (730 more hold buffers for 680 endpoints)
   * - overflow
     -
     -
     - 0
