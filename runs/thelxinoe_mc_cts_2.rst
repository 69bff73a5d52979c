thelxinoe_mc cts 2
==================

This run built the top's tree on commit ec8039d with the partition views of route run 5's tree (``make top-cts``, 6 threads), and finished the stage for the first time.
Two hook changes made that possible: each fine-grained gate's group is balanced to the register target by delay buffers ahead of its clock pin, and hold repair may use the HB delay cells, within a bound of 10% more cells.

.. code-block:: text

   [INFO FLW-1030] Regional gate outputs 236.5 236.5 235.3 235.3 ps, top register target 525.9 ps
   [INFO FLW-1033] Gate groups: 123 gates, 747 delay buffers, 0 at or after the target, means 519.2 to 544.4 ps (were 399.7 to 491.1)
   [INFO FLW-1031] Tap registers_west: 8 delay buffers, register mean 537.2 ps, was 406.3
   [INFO FLW-1031] Tap gates_west: 0 delay buffers, register mean 526.8 ps, was 531.4
   [INFO FLW-1031] Tap srams_west: 2 delay buffers, register mean 484.5 ps, was 450.7

Hold before repair
------------------

A scratch run of the same hook on the placement before this one showed where hold misses come from once the groups are balanced: 17,404 endpoints, worst -96.5 ps at FF, all on inputs into pin registers, above all ``ms*_wdat_data`` into the write buffers' holding registers (``u_wbuf*.g_hold[*].data``).
Port budgets count from the mean register arrival with a minimum input delay of 0, so the derates on about 530 ps of tree set the hold window.
With buffers alone that repair had run out of cells (RSZ-0060); with the HB cells it ends here at -17.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - Before repair
     - After repair
   * - worst setup
     - -82.3 ps
     - -13.9 ps (TNS -43.5 ps)
   * - worst hold, either corner
     - -97.8 ps
     - -17.6 ps
   * - mc_clk latency, OpenSTA's report_clock_latency with the 5% derates
     -
     - 434.5 to 619.9 ps (the earliest is a partition's registers through its view)
   * - SRAM clock lead over their input registers
     - 
     - 26.2 to 59.7 ps (three of twelve outside 40 to 60 ps)

The latencies are placement estimates with typical-only SRAM models, so they are estimates.
``u_wbuf0`` and ``u_own1`` lead their registers by 26 to 37 ps, short of the 40 ps the SRAMs' hold needs, and their taps need a trim of their own.
