mc_channel routing, run 8
=========================

Run 8 took the partition from synthesis to the final database and GDS on commit 6acfda7, the flow of global-routing run 9, on 8 threads from an empty build folder. The commits after it up to ac4a27e changed none of its stage inputs.
It is the first detailed route of the partition with register arrays mapped before synthesis, the density limits over the line buffer strip and the wbf_data pin band, and HB2xp67 hold cells.

Stages
------

Synthesis gave 80,986 cells (11,798 um2), as in global-routing run 8, and the flow reproduced run 9's tree and global routes on 8 threads where run 9 had 4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, global routes
     - Run 8, after the tree
     - Run 8, global routes
     - Run 8, final (flow extraction)
   * - worst setup, SS
     - +5.0 ps
     - +2.5 ps
     - +5.0 ps
     - -55.8 ps (116 endpoints)
   * - worst hold, FF
     - -16.6 ps (168 endpoints)
     - -4.8 ps (63 endpoints)
     - -16.6 ps (168 endpoints)
     - -11.3 ps (99 endpoints)
   * - overflow after extra rounds
     - 0 (4 rounds)
     -
     - 0 (4 rounds)
     -
   * - design area
     - 14,939 um2 (66%)
     - 14,844 um2
     - 14,939 um2 (66%)
     - 14,939 um2 (66%)

Wall times: synthesis 12.8 minutes, global placement 11.8, tree 12.5, global routing 46.5, detailed routing 181 (two passes, 70 and 91 minutes after 18 of pin access and set-up), final report 14.7.

Detailed routing
----------------

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 43315.
   [INFO DRT-0199]   Number of violations = 8336.
   [INFO DRT-0267] cpu time = 20:18:46, elapsed time = 02:38:54, memory = 31050.45 (MB), peak = 33530.22 (MB)

Two router passes left 8,336 violations, where route run 7 left 15,098 after 52,738.
The density limits took the worst of the crowding out of the line buffer box, and the rest is spread over the core, with clusters in the west half at about a quarter and three fifths of the height and in the east half below the middle (picture in the README).
The final stage renamed no net, and the four scan chains are intact (19,107 links).

Timing after routing
--------------------

Setup at SS falls from +5.0 ps on global routes to -55.8 ps on the flow's extraction, on the same path as in route run 7: ``u_wr_path.line_read`` drives the enables of the 256 ``fetched`` registers and of ``ret_data``, and its routed tree is longer than the global route's estimate.

.. code-block:: none

   u_wr_path.line_read$_SDFF_PN0_/QN  u_wr_path.fetched[31]$_DFFE_PP_/D   -55.84
   u_wr_path.line_read$_SDFF_PN0_/QN  u_wr_path.fetched[60]$_DFFE_PP_/D   -52.47
   u_wr_path.line_read$_SDFF_PN0_/QN  u_rd_path.ret_data[42]$_DFFE_PP_/D  -38.11

ECO stage
---------

``make ch-eco`` on this database (ac4a27e) read the final SPEF and the project's functional SDC, and stopped in setup repair:

.. code-block:: none

   [INFO FLW-1060] ECO before: setup at slow -55.8 ps (107 endpoints short), hold at fast -5.8 ps (31 endpoints short), slew and capacitance 145 pins at slow, slew and capacitance 95 pins at fast, 8 clock pins over 60.0 ps
   [INFO FLW-1061] Clock leaf clknet_2_1_0__079082_: 8 registers behind a BUFx12f_ASAP7_75t_SL at (106.4, 70.6) um
   [INFO RSZ-0038] Inserted 75 buffers in 57 nets.
        110* |       3 |      35 |        5 |      0 |     2 |    +0.0% |   -5.802 | ...
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Setup repair had brought the worst path from -55.8 to -5.8 ps by resizing the ``line_read`` tree when the incremental global router, started ahead of the repairs, met a net whose stored route reaches none of its pins.
On route run 7's database the same stage ran through.
The partition's global-routing stage legalises once more after its last repair on global routes, so a cell can stand off the route that was stored for it, and the router's guides then no longer meet its pin; which net it was, the message does not say.
The stage needs the incremental router started on routes that meet every pin, either by routing the design globally again in the stage or by taking the routes of the changed nets off before the repairs, and it has not run to its end on this layout.

Checks before the ECO
---------------------

Sign-off of this layout was not run as a whole, since it is to be judged after its ECO.
The committed configuration reads the ECO's database, so these checks read this one through a copy of it that names the flow's base variant (35161a5):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - structure, equiv
     - pass
     -
   * - rtl
     - passes; fails only on asking to remove its pending row
     - route run 7 had 5,184 differing registers from folded array names
   * - slack, both modes
     - open
     - setup -55.8 ps at SS (109 endpoints), output setup -6.6 ps (4 ``ret_beat`` outputs), hold -4.7 ps at FF (20 endpoints, ``wbf_data[10]`` into ``u_wr_path.pin_data[10]``)
   * - electrical
     - open
     - 145 slew pins at SS, 61 at TT, 95 at FF (worst ``place13768/A`` at 362 ps)
   * - ``make scan-shift``
     - pass
     - 4 chains, 19,103 flops

The rtl check needed 32 minutes alone. Mapping the arrays to registers ahead of synthesis kept the element names of the one-dimensional arrays, and the check passes with the two-dimensional ones (``staging``, ``order``, ``syndrome_data``) still folding their inner index into the bit index.
The clocks check had not reported when this record was written.
Not run on this layout: drc, lvs, routing, gatesim, clocks and the rest of a whole run.
