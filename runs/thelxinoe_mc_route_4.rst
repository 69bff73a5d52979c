thelxinoe_mc routing, run 4
===========================

Run 4 took the top from synthesis to the final database and GDS on the partition views of route run 7, on commit 8dfb668 up to global routing and 6acfda7 for the rest, whose changes for this level are in run tables and records only.
Synthesis restarted because the database takes the partition's abstract there, and run 3 had been routed with an older one.
The flow ran on 6 threads, where run 3 had 8.

Changes against run 3
---------------------

- The tree builder clones clock gaters before it builds, and run 3 kept two clones: one of ``hclk``'s root mux, whose scan leg missed the shift-mode delay buffers, and one of a clock gate, which drove 31 registers with no tree.
  A short test on run 3's placement showed the cloning inside ``clock_tree_synthesis`` itself, ahead of its net scan, and neither ``repair_clock_inverters`` nor a kept mux prevents it (a kept gate stops the tool, ODB-0370).
  The tree hook now returns each clone's loads to its original and removes the clone, and buffers a gate's output that is left driving registers directly.
- The SRAM lead allowance for routing and extraction is set by half of the die: 39 ps in the west half, where run 3's six SRAMs gained 21 ps less than the 60 ps it assumed, and 60 ps in the east half.
- Design repair on the global routes aims 20% under the slew limit, since sign-off's extraction of run 3 found 11 signal pins over 320 ps at SS.
- Synthesis maps register arrays to registers ahead of ``synth``, so that array elements keep their names (``u_own0.queue_addr[0][28]``, where run 3 had folded words such as ``queue_addr[0][100]``).
  Run 3's netlist already passed the top's rtl check; the change is for the partition, whose check failed on folded names, and synthesis is shared.
  The top has 66,598 cells after synthesis (run 3: 66,784).

Clock tree
----------

.. code-block:: none

   [INFO FLW-1015] hclk port buffer hclk_port_buffer14049 and root mux _105362_ at (2.08, 197.68) um
   [INFO FLW-1039] Tree builder clones: 1 merged into their originals, 0 gate outputs buffered
   [INFO FLW-1030] Regional gate outputs 236.3 236.3 235.1 235.1 ps, top register target 525.7 ps
   [INFO FLW-1033] Gate groups: 119 gates, 715 delay buffers, 0 at or after the target, means 519.8 to 542.7 ps (were 400.6 to 484.9)
   [INFO FLW-1031] Tap srams_west: 3 delay buffers, register mean 501.1 ps, was 450.9
   [INFO FLW-1031] Tap srams_east: 4 delay buffers, register mean 515.8 ps, was 449.3
   [INFO FLW-1026] SRAM clock trim: 17 delay buffers
   [INFO FLW-1038] Shift mode: 38 delay buffers ahead of _105362_/B, hclk registers 893.7 ps (were 269.4), mc_clk registers 902.7 ps

This time the tree builder cloned only the root mux (``CTS-0011`` splits ``hclk_root`` into one net for the clock gates and one, ``hclk_root_regs``, for its 28 registers), and the hook merged it back before the shift balance, so the delay buffers on the scan leg now reach every ``hclk`` register.
The tree stage predicts the twelve SRAM leads at 49.3 to 59.0 ps for the routed layout.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Run 3
     - Run 4
   * - worst setup, end of the tree stage
     - -33.9 ps
     - -49.7 ps
   * - worst hold at FF, end of the tree stage
     - -8.4 ps
     - -13.0 ps
   * - worst setup, end of global routing
     - +9.4 ps
     - +5.3 ps
   * - worst hold at FF, end of global routing
     - +6.0 ps
     - +4.1 ps
   * - overflow
     - 0
     - 0
   * - design repair on global routes
     - 29 slew misses: 17 cells resized, 37 buffers in 29 nets
     - 113 slew misses at the 20% margin: 89 cells resized, 37 buffers in 49 nets

Detailed routing
----------------

Three router passes on 6 threads took 133 minutes at a peak of 20.2 GB: 31,994 violations after the first (50 minutes), 3,674 after the second (54 minutes) and 2,282 after the third (29 minutes).
Run 3 had 32,399, 3,290 and 2,344 on 8 threads in 108 minutes.
The picture in the README shows the rest as before, along the north band's south edge and at the SRAMs' pin columns.
The final stage renamed no net.

Clock report
------------

``make top-clock`` on run 4's final database with partition route run 7's final database, both with the flow's SPEF: CLOCK REPORT FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion delay
     - 543.0 ps
     - 368.6 ps
   * - skew across the hierarchy
     - 68.8 ps
     - 57.0 ps
   * - skew within the partition
     - 51.6 ps
     - 47.5 ps
   * - regional gate outputs, spread
     - 0.6 ps
     -
   * - SRAM clock lead ahead of the input registers
     - 58.0 to 111.9 ps
     -

Every gate-enable slack is positive.
Eleven of the twelve SRAM leads are over the 60 ps bound, where the tree stage had predicted 49.3 to 59.0 ps: the estimate read 60 ps under the routed lead in run 2 and 20 ps over it in run 3's west half, so a trim set from the tree stage's estimate does not hold.
The lead needs to be trimmed on global-route or routed parasitics.

Scan shift
----------

``make scan-shift-top`` on run 4's final netlist: pass, 4 chains and 18,949 flops.

Sign-off
--------

``signoff run signoff/thelxinoe_mc.toml --record -j 8`` started on 6acfda7 at 07:51 and was stopped with the machine after about 40 minutes, so no report was recorded and the database of run 4 did not survive.
Checks that had given a verdict by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, placement, structure, crossings, equiv, bench (17 of 17), grid, parasitics, corners, coverage, gatesim, power, ir
     - pass
     -
   * - macros
     - fail
     - only on its pending row: the abstract in the database now equals the partition's final LEF
   * - size
     - open
     - 62,168 cells after synthesis, buffers and ties aside
   * - electrical
     - fail
     - 71 pins over the slew limit at SS, 62 at TT and 67 at FF; worst ``_081989_/Y`` at 364 ps; most are scan-enable pins of ``u_wbuf0`` hold registers on one scan-enable branch (``place13969``)
   * - slack
     - fail
     - func hold -5.1 ps at FF (1 endpoint), -0.3 ps at SS, -0.55 ps at TT; shift hold -176 ps at SS (107 endpoints, ``u_cfg_sync.response_data`` into ``u_ahb_slave.ahb_hrdata``), -101 ps at TT, -61 ps at FF; output hold and setup pass
   * - lvs
     - fail
     - 73 shorts

Not reported before the stop: routing, mutants, exceptions, clocks, constrained, sdc, rtl, drc, levels and goals.
The functional hold miss fell from -9.5 ps (run 3) to -5.1 ps, and the shift hold miss from -474 ps to -176 ps, now that the cloned root mux is merged back.
