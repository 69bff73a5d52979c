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

Detailed routing
----------------

Three router passes on 8 threads took 108 minutes at a peak of 20.4 GB: 32,399 violations after the first (34 minutes), 3,290 after the second (42 minutes) and 2,344 after the third (23 minutes).
The third pass removed less than a third of what was left, so more passes alone will not clear the layout.
The picture in the README shows the rest along the north band's south edge, above the partitions' pins, and at the SRAMs' pin edges.
The final stage renamed no net.

Clock report and scan
---------------------

``make top-clock`` on the final databases of this run and route run 7, with the flow's SPEF:

.. code-block:: none

   func at slow
     top registers   18866, arrival 456.0 to 534.9 ps, mean 499.0, own skew 78.9
     partition tree  19105 registers, 292.4 to 344.0 ps behind ch_clk, skew 51.6
     gate output spread 0.7 ps
     insertion 543.1 ps, skew across the hierarchy 87.1 ps
     SRAM u_wbuf1.u_low.u_macro: 26.0 ps ahead of its input registers
   shift at slow
     top registers   3972, arrival 853.3 to 908.2 ps, mean 887.6, own skew 54.9
   CLOCK REPORT FAIL

Every target but the SRAM lead is met.
The leads at SS are 26.0 to 55.3 ps: the six SRAMs of channels 0 and 1 (``u_own0``, ``u_own1``, ``u_wbuf0``, ``u_wbuf1``) lie at 26.0 to 33.7 ps and miss the 40 ps floor, and the six of channels 2 and 3 at 41.7 to 55.3 ps.
The tree stage had predicted 47.4 to 58.9 ps for all twelve, with one allowance of 60 ps for routing and extraction, which those of channels 0 and 1 fell short of by about 20 ps.
Run 2 had 83.3 to 130.8 ps, all over the 60 ps ceiling.

``make scan-shift-top`` on the final netlist passes: 4 chains, 18,965 flops.

Flat timing
-----------

``make flat-timing`` on sign-off's netlists and parasitics of both levels (this run's top, route run 7's partition):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -92.1 ps (528 endpoints, ``u_ch2/u_wr_path.fetched``, the partition's own miss)
     - +0.3 ps
   * - func, FF
     - +312.4 ps
     - -13.3 ps (290 endpoints, top input ports such as ``ms3_wdat_data`` into ``u_wbuf3``)
   * - shift, SS
     - +5,949.9 ps
     - -474.2 ps (91 endpoints)
   * - shift, FF
     - +6,133.1 ps
     - -269.8 ps (490 endpoints)

Against run 2's layout, functional hold at FF went from -49.9 ps (591 endpoints, partition outputs into ``u_port*.event_addr``) to -13.3 ps, since the top now has the views of the routed partition.
The shift misses have one cause, which the sign-off's hold report shows (below).

Sign-off
--------

``signoff run signoff/thelxinoe_mc.toml --record -j 4`` started on this run's final database at 01:45 on commit feab995, after a first start had failed crossings on a [[crossing]] entry that named the resets in shift mode, where the SDC now holds them constant.
It was still in drc when the session ended and recorded nothing.
The whole run was then made again on the same layout, ``signoff run signoff/thelxinoe_mc.toml --record -j 8`` on commit 6ba2ef5, in 101 minutes, and recorded its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS (18)
     - lock, placement, structure, design, equiv, crossings, bench (17 items), grid, parasitics, corners, coverage, gatesim (24 items), power, ir, exceptions, constrained, sdc, rtl
   * - OPEN (listed)
     - size, electrical (11 slew pins at SS), slack, macros, lvs (77 shorts), routing (27 of 31 items), mutants (24 of 30), clocks (73 clock pins over 60 ps at TT), goals (throughput)
   * - FAIL
     - drc (13 of 16 rule items), levels (the partition's run fails)

.. code-block:: none

   PASS  rtl          6 of 6 items passed, 5670 s
   FAIL  drc          3 of 16 items passed, 6065 s
           fail rule/M4.S.2: 230 of 'Min. horizontal spacing between M4 : 40nm' at (176.82, 197.39) ...
           fail rule/M7.W.3: 1 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (310.86, 0.18) ...
           note: the deck ran on 366 of the die's 1827 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL thelxinoe_mc (not signed off): 18 passed; failed: drc, levels; open: mutants, size, macros, routing, lvs, slack, clocks, electrical, goals

The drc markers lie where the router left its violations, in the partitions' west halves (u_ch0 at 18.8 to 34.9 um in x), and in one horizontal M7 jog of the trunk at the mc_clk port, where the trunk's double-width rule gives an even multiple of M7's minimum width, which the deck forbids across the preferred direction.
The top's rtl check passes on this synthesis.
With the top's report written, ``make check-targets`` reads both levels' IR drop and passes: 1.71% on VDD and 1.70% on VSS, summed over the two levels.

.. code-block:: none

   fail hold/shift/SS: -0.47422 ns (at least 0), u_ahb_slave.ahb_hrdata[0]$_DFFE_PP_/QN to u_ahb_slave.request_wdata[13]$_DFFE_PP_/SI; 89 of 43166 endpoints miss
   fail hold/func/FF: -0.009503 ns (at least 0), u_port1.port_slot[2]$_DFF_P_/QN to u_port1.req_slot[2]$_DFF_P_/D; 2 of 43088 endpoints miss
   fail lef/mc_channel: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   fail slew/func/TT: 164.48 ps (at most 60), u_ahb_slave.ahb_hrdata[28]$_DFFE_PP_/CLK; 73 of 18969 pins over

Against run 2, functional hold at FF went from -38.9 ps (65 endpoints) to -9.5 ps (2), shift recovery from -2.79 ns to none, hclk's port buffer passes, and VSS drop is judged and passes.

Two causes remain that a rerun must fix (route run 4):

- The tree builder cloned ``hclk``'s root mux and the clock gate ``_105760_`` (``clone_1__105715_``, ``clone_1__105760_``).
  The clone's scan leg comes straight from the ``scan_clk`` gate, without the shift-mode delay buffers, and the cloned gate drives its 31 registers with no tree (197 ps of slew at SS).
  In shift mode those registers are clocked at 0.33 ns and the rest of the ``hclk`` chain at 1.02 ns, which gives the shift hold (-474 ps on a chain hop), the ahb output hold (-192 ps) and the clock-pin slew.
- The database took the partition's abstract at synthesis, in ``1_synth.odb``, and this run restarted at the floorplan, so the top was routed with the older abstract (obstructions from 0.72 um) while the merged GDS has the final one (from 0.097 um).
  Synthesis now counts the abstract among its inputs.

Not done in this run: an ECO for the 11 slew pins and the two functional hold endpoints, and any change to the SRAM allowance.
