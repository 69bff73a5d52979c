mc_channel global routing, run 8
================================

Run 8 took the partition from synthesis to global routing on commit e0705fd, on 4 threads, with the settings of route run 7.
It is the first partition run whose synthesis maps register arrays to registers before synth.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route run 7
     - Run 8
   * - cells
     - 79,793
     - 80,986
   * - cell area
     - 11,641 um2
     - 11,798 um2
   * - of which sequential
     - 5,571 um2
     - 5,570 um2
   * - clock gates
     - 121
     - 121

The line buffer's registers now carry the RTL's elements, ``u_rd_path.line_buffer[0..127][0..63]`` for ``logic [63:0] line_buffer [RL * 8]``, where route run 7's netlist had ``line_buffer[0..1][0..4095]``.
Arrays with two unpacked dimensions still fold the inner one into the bit index: ``u_wr_path.staging[1][575]`` stands for ``staging[1][7][71]``, and ``order``, ``syndrome``, ``syndrome_data`` and ``corrected_data`` in ``rd_path`` are named alike.

Placement, tree and global routing
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After the tree
     - On global routes
   * - design area
     - 13,326 um2 (59%)
     - 15,072 um2 (66%)
     - 15,151 um2 (67%)
   * - worst setup, SS
     - -24.7 ps
     - -18.6 ps (14 endpoints)
     - -274.2 ps (40 endpoints, TNS -2.31 ns)
   * - worst hold, SS
     -
     - -19.9 ps (12 endpoints)
     - -16.2 ps (1 endpoint)
   * - worst hold, FF
     -
     - -18.4 ps (18 endpoints)
     - -19.8 ps (108 endpoints, TNS -583 ps)
   * - latency at SS, with the 5% derates
     -
     - 259.3 to 354.6 ps
     - 273.1 to 386.7 ps (skew 113.6 ps)

Global routing removed its overflow in 20 extra rounds (73 congested gcells at round 5, 12 at 10, 1 at 20, all within x 0 to 40 um, y 160 to 189 um) and ends with none: M2 57.6%, M3 72.3%, M4 31.6%, M5 54.4% of the adjusted capacity, 981 mm of wire.
Wall times on 4 threads, beside other jobs: synthesis 7.7 minutes, floorplan 1.7, placement 11.0 (global placement 7.0), tree 7.7, global routing 51.3 (pin access 14.7, routing 6.1, repair 28.5).

The setup misses at SS are wbf_data pin registers, ``u_rd_path.ret_data`` outputs and ``u_wr_path.fetched``.
The worst, ``wbf_data[100]``, goes through a delay cell that the last loop of the global-route repair put in front of its register and that legalisation moved 20 um away: the cell drives 18.6 fF at 358 ps of slew.
Of the loop's 199 delay cells, 66 ended more than 5 um from their register and the farthest 26 um, all over the wbf_data pins.
The flow's report lists 20 slew violators, as many as it prints.

Where the west half fills
-------------------------

Cell cover (cells whose centre lies in the box, over the box's area):

.. list-table::
   :header-rows: 1

   * - Box
     - Detailed placement
     - After the tree
     - On global routes
   * - x 11 to 34 um, y 105 to 142 um
     - 67.4%
     - 91.6%
     - 91.8%
   * - wbf_data pin band, x 10 to 48 um, y 179 to 189 um
     - 76.2%
     - 91.5%
     - 93.6%
   * - west half
     - 61.5%
     - 74.5%
     - 75.1%
   * - east half
     - 54.9%
     - 57.2%
     - 57.3%
   * - core, with taps
     - 58.5%
     - 66.2%
     - 66.5%

After detailed placement the first box holds 1,221 line buffer registers (52.3% of its area), their read mux (mostly OA22, OA222 and AND4, about 12%) and a few buffers.
The tree adds 1,124 HB4xp67 hold cells (13.5%) and 318 BUFx12f clock buffers (9.8%) there.

- Hold cells: 7,293 of the 9,823 that repair put in after the tree sit on the line buffer's scan links, one on almost every link.
  The chains follow placement, so a link joins neighbours, but the line buffer's 64 clock gates each clock one slot and beat across all 64 bit columns, and 2,942 of 3,000 links sampled join registers under different gates.
  Their clocks differ by up to 15 ps, and the derates on the branches below each gate add more.
  Without its cell, a link lacked 7 ps of hold at FF at the median and 21 ps at the 99th percentile; the cell repair takes, HB4xp67, gives 34 ps.
- Clock buffers: each gate's 128 registers spread over 38 x 85 um on average, nearly the whole strip, and the tree builds each an H-tree down to eight registers: 1,568 of the 2,456 BUFx12f (24.5 a gate, one for 5.2 registers) serve these 64 gates, all over the same rows.
- Pin band: the wbf_data pin registers and their input buffers move onto the line buffer's north end before detailed placement, and their hold cells follow after the tree.

Global-route use of the raw gcell capacity, from the grid that global routing leaves in the database:

.. list-table::
   :header-rows: 1

   * - Region
     - All layers
     - M2
     - M3
     - M4
     - M5
   * - x 11 to 34 um, y 105 to 142 um
     - 83%
     - 91%
     - 92%
     - 64%
     - 82%
   * - wbf_data pin band
     - 84%
     - 94%
     - 84%
     - 87%
     - 68%
   * - line buffer strip, x 1 to 50 um, y 28 to 189 um
     - 78%
     - 87%
     - 88%
     - 57%
     - 74%
   * - east, x 85 to 105 um, y 80 to 130 um
     - 82%
     - 86%
     - 92%
     - 59%
     - 85%
   * - core
     - 70%
     - 82%
     - 82%
     - 45%
     - 65%
