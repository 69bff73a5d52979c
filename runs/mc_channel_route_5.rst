mc_channel routing, run 5
=========================

Run 5 took the partition from synthesis into detailed routing on commits 28c2ce5 (through the tree) and dc758dc (global routing on), on 8 threads.
Its changes against run 4 are the wbf_data pins three M5 tracks apart (x 10.2 to 47.0 um), one more round of design and setup repair after the last legalisation on global routes, and ``ch_clk`` redrawn along M4, which the top's router needs.

Clock tree and global routing
-----------------------------

.. code-block:: none

   [INFO FLW-1040] Pin flops: 257 flops (0 on outputs) and 262 buffers moved to their pins
   [INFO FLW-1035] Gate balance: 121 gates, 79 delay buffers, free mean 287.9 ps, group means 279.0 to 298.0 ps (were 254.3 to 298.0)
   [INFO FLW-1042] Clock pin ch_clk redrawn on M4, 122.388 to 122.580 um at y 94.524 um
   [INFO FLW-0955] Scan chains: 4 chains, 19109 links intact

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - On global routes
   * - worst setup, SS
     - -2.8 ps (1 endpoint)
     - -11.7 ps (6 endpoints, TNS -27.4 ps)
   * - worst hold, SS
     - -3.9 ps
     - -3.1 ps (4 endpoints)
   * - worst hold, FF
     - -8.5 ps (20 endpoints)
     - -13.5 ps (132 endpoints, TNS -905.7 ps)
   * - latency at SS, with the 5% derates
     - 253.6 to 331.4 ps (skew 77.8 ps)
     - 267.7 to 386.3 ps (skew 118.6 ps)
   * - global routing overflow
     -
     - 0 (M2 55.7%, M3 72.4%, M4 31.7%, M5 48.0%)

Global routing converged once the wbf_data pins were spread (28 congested gcells at round 5, 1 at round 10).
Before the extra repair round, legalising the hold cells had left one net at 49 fF and 252 ps of slew and -241.2 ps of setup at SS; after it, -11.7 ps.
Skew grows from the tree to global routes because the tree is built for M5's resistance and routed on M2 to M5.
The worst hold misses at FF are on the wbf_data inputs (``u_wr_path.pin_data``), where bounded hold repair (2% of cells) stopped at -16.5 ps.

Detailed routing
----------------

The router's first pass ended with 60,835 violations, most of them on M2 and M3 (15,357 end-of-line keep-out and 5,539 shorts on M2, 5,131 spacing on M3), after 47 minutes on 8 threads and at a peak of 30.6 GB.
Global routing had left M3 at 72.4% and M4 at 31.7%, so most of the router's work lies in M2 and M3, among the cell pins.
At that memory the top's detailed routing cannot run beside it on this machine.
