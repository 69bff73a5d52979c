Integration
===========

Thelxinoe-MC is delivered as one hard block, ``thelxinoe_mc``, built in two levels.
The top is hardened on its own and holds the shared logic, the clock trunk and all twelve SRAMs, and it places the channel partition ``mc_channel`` four times (``u_ch0`` to ``u_ch3``) from one abstract.
The chip therefore sees the top's abstract with four placements of the partition's abstract inside it.
Ports and registers are given in Interface, and the targets and budgets in Specification, section "Targets and timing budgets".

No layout of the present RTL has been finished.
The partition of the present RTL was in detailed routing when these notes were written (mc_channel routing, run 9), and the top has not been built on it.
Every figure below therefore names the run it comes from, and a figure that the present design does not have yet is marked as not measured.

Outline
-------

The die rule of the top's floorplan sets the top from the partition's outline.
With W the partition width, c = 11.9 um for each of the six channels and margins, and K = 60 um for the keep-out, the die is 4W + K + 6c wide, rounded to whole sites inside a core margin of four rows (1.08 um), and 2.2 times narrower in height, rounded to rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Outline (um)
     - Area (um2)
     - Goal (um2)
     - Source
   * - partition
     - present RTL
     - 125.604 x 194.130
     - 24,383
     - 23,400
     - floorplan of mc_channel routing, run 9
   * - partition
     - the one the top was last built on
     - 123.336 x 190.080
     - 23,443
     - 23,400
     - mc_channel routing, run 8, as read in thelxinoe_mc global routing, run 6
   * - top
     - last build
     - 624.726 x 284.040
     - 177,447
     - 177,500
     - thelxinoe_mc global routing, run 6
   * - top
     - on the partition of run 9
     - 633.798 x 288.090
     - 182,591
     - 177,500
     - die rule only, not built

Both outlines of the present RTL are over their goals, mostly because ``QUEUE_DEPTH`` 5 and the ownership-cache rate fix added about 4,900 cells to the partition (mc_channel routing, run 9).

The block is placed with its south edge toward the PHYs.
It uses every metal layer up to M9, so no chip wiring crosses it.

Pins
----

Top
~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - Placement
   * - ``ms<c>_`` mesh-stop port pair
     - north
     - 622 per channel
     - within the x span of partition c
   * - ``dfi<c>_`` DFI
     - south
     - 719 per channel
     - each pin at the x of the partition pin that it feeds or that drives it, on that pin's layer (M5). The 40 constant bits of a channel go anywhere below partition c
   * - ``mc_clk``
     - south
     - 1
     - at the die's centre, on M7 (0.032 x 0.128 um), inside the keep-out
   * - ``ahb_``, ``hclk``, ``hresetn``, ``mc_rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``scan_clk``
     - west
     - 132
     - placed by the pin placer

Pins on the north and south edges use M5 and M7, and pins on the west edge M4 and M6.
Every signal port but the constant DFI bits has one ``BUFx4f`` port buffer, and ``mc_clk`` goes straight to its root mux.
The DFI port buffers sit in a band of rows below the partitions, each at the x of its partition pin, so that both of its nets run straight north.
In thelxinoe_mc global routing, run 6, the band had 20 rows, 16 of them for buffers, and every buffer lay within 0.12 um in x of its partition pin.

Every mesh-stop output is driven by a register, and write data and request fields enter registers directly.
The handshake inputs (``req_valid``, ``req_opcode``, ``wdat_valid``, ``rdat_ready`` and ``snp_ready``) pass a few gates first, for the credit, slot and queue decisions, inside the 450 ps input budget.
Every DFI pin is registered in its partition, behind its one port buffer in the top.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
   * - top side (``req_`` to ``pm_``, ``ch_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``)
     - north, on M5
     - 739
   * - ``dfi_``
     - south, on M5
     - 679
   * - ``ch_clk``
     - east at mid-height, on M4 (west in a mirrored copy)
     - 1

The 256 ``wbf_data`` pins are three M5 tracks apart from x = 10.2 um, and the 328 ``dfi_rddata`` pins (data, valid and enable) three tracks apart from x = 22 um, with the two words of a data bit side by side.
The supply pins are the partition's M5 straps (see Power).

Partition placement
-------------------

The four copies sit in one row along the south edge, above the band of DFI port buffers, and are fixed (``FIRM``).
``u_ch0`` and ``u_ch2`` are placed R0, and ``u_ch1`` and ``u_ch3`` are mirrored about their vertical axis (MY), so that every ``ch_clk`` pin faces the gate channel that it shares with its neighbour.
The row is then symmetric about the die's centre line (``u_ch3`` mirrors ``u_ch0`` and ``u_ch2`` mirrors ``u_ch1``), which the mirrored halves of the clock trunk need.

.. list-table::
   :header-rows: 1

   * - Item
     - West edge, x from the die's west edge
     - Orientation
   * - ``u_ch0``
     - c
     - R0
   * - ``u_ch1``
     - 2c + W
     - MY
   * - keep-out
     - 3c + 2W
     -
   * - ``u_ch2``
     - 4c + 2W + K
     - R0
   * - ``u_ch3``
     - 5c + 3W + K
     - MY

Each x is rounded to the 0.054 um site.
The row's bottom is set by the band of port buffers, ended on an even row and on the M4 pitch so that the partition pins stay on the top's tracks, which put it at 6.48 um in thelxinoe_mc global routing, run 6.

The keep-out for the memory PLL is 60 x 40 um, from the die's south edge, centred on the die.
It is a hard placement blockage whose rows are cut, and it is blocked to the top's routing on M1 to M5, so that of the top's signals only the ``mc_clk`` feed crosses it, on M6 and M7.
The PLL is placed by the chip in the keep-out and drives ``mc_clk`` at the keep-out's south edge.
Whether the top's abstract leaves the keep-out open to the chip on M1 to M5 has not been checked, since no abstract of the top has been written yet (see Views).

Power
-----

Both levels have one supply pair, VDD and VSS, and one voltage domain.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top
     - Partition
   * - M1, M2
     - rails, 0.018 um, on every row
     - rails, 0.018 um, on every row
   * - M5
     - straps 0.12 um at a 5.4 um pitch over the cells, and 0.12 um at 2.7 um over each SRAM to its M4 supply pins
     - straps 0.12 um at a 5.4 um pitch, which are its supply pins
   * - M6
     - straps 0.288 um at a 5.4 um pitch, across the partitions with vias to their M5 pins
     -
   * - M7
     - straps 0.544 um at a 10.8 um pitch
     -
   * - M8, M9
     - mesh of 1.6 um straps at a 10 um pitch, the top's supply pins on M9
     -

The vias between M6 and M7 and between M8 and M9 use cut pitches of 0.078 um and 0.114 um, which the ASAP7 deck needs for its cut spacing.

The chip feeds the block through bumps on M9.
The sign-off configuration models the chip's bumps as 16 um pads at a 50 um pitch over the whole die, the SRAM row included, with 33 VDD and 32 VSS bumps, each entered as feed points along the M9 straps under its pad.
The chip's bumps must be at least as dense over the SRAM row, which is the densest part of the block (twelve SRAMs counted at 3 mW each).
The feed-point list was written from a floorplan of a die about 625 um wide (its points run from x = 4 to 619 um), and it must be written again (``make top-bumps``) once the die grows with the partition of run 9.

The static IR-drop limit is 2.5% per rail, measured from those feed points, and it is shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured, VDD
     - Measured, VSS
     - Source
   * - top
     - 2.0%
     - about 1.50%
     - about 1.46%
     - the sum less the partition's, from the two rows below
   * - partition
     - 0.5%
     - 0.21%
     - 0.24%
     - sign-off of mc_channel on 1681a2b (mc_channel routing, run 7)
   * - sum
     - 2.5%
     - 1.71%
     - 1.70%
     - ``make check-targets`` on thelxinoe_mc routing, run 3, with the partition of run 7

The drop of the chip's own grid up to its bumps adds to these.
Neither level's drop has been measured on the present design.
