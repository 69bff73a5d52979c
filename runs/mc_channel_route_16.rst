mc_channel routing, run 16
==========================

Run 16 routes route run 15's tree and global routes to the router's own limit in one process, to see the late passes where route run 14 stalled.
Route run 15 copies the widely spread clock gates (``GATE_SPLIT_SPAN_UM = 40``, ``GATE_SPLIT_MIN_REGISTERS = 64``), so that the line buffer's densest 10 um square of gates and tree buffers holds 62 cells instead of 103.
It ran in route run 15's own build folder on 6d5bc03's flow with that setting, the router on 14 threads, from 06:34.
Its first three passes repeat route run 15's counts exactly.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Route run 14
     - Route run 16
     - Minutes (run 16)
   * - 0
     - 44,408
     - 47,020
     - 24.2
   * - 1
     - 9,197
     - 9,676
     - 35.4
   * - 2
     - 7,736
     - 8,402
     - 31.7
   * - 3
     - 1,728
     - 1,247
     - 23.2
   * - 4
     - 948
     - 488
     - 11.9
   * - 5
     - 743
     - 352
     - 6.0
   * - 6
     - 518
     - 163
     - 5.9
   * - 8
     - 356
     - 105
     - 6.3
   * - 10
     - 189
     - 23
     - 7.9
   * - 12
     - 29
     - 11
     - 3.5
   * - 13
     - 20
     - 8
     - 2.8
   * - 16
     - 10
     - 5
     - 18.6
   * - 17 to 20
     - not reached
     - 5
     - 1.6 to 10.1

From pass 3 on, the split leaves far fewer violations than route run 14, and the passes are two to three times shorter.
From the end of pass 0 to the end of pass 16, route run 16 took 2 hours 54 minutes and route run 14 4 hours 22 minutes (times of their pass databases).

Where the last violations lie
-----------------------------

The router's report after pass 15 lists eight, all on M2 and M3, five of them shorts or spacing against a gated tree's root net:

.. code-block:: none

   Short          _083602_ / clknet_0__084681_       (110.41, 101.36) M2
   Short          _084119_ / clknet_0__084684_       (110.12,  98.66) M2
   Short          net13295 / clknet_0__084677_       (109.72, 102.24) M2
   Short          _042187_ / clknet_0__084752_       ( 23.86,  95.72) M2
   Short          _010219_ / _014639_                ( 24.37,  77.06) M2
   Metal Spacing  net13799 / clknet_0__084661__split2 ( 23.83,  79.00) M2
   Metal Spacing  net14365 / clknet_0__084664__split2 ( 27.45, 151.09) M2
   Metal Spacing  _072985_ / VSS                      ( 22.49, 153.34) M3

Three lie at x 110 um, where route run 14 also left three shorts on the same root nets.
That spot was not touched by the split, since none of its gates was copied, and the 15 um square round it holds 36 ``BUFx12f`` tree buffers and 7 gates among 459 XOR and XNOR cells, counted on the global-route database.
The others are at the line buffer's gates at x 22 to 28 um, now spread along the strip rather than in one square.

Late passes and the end of the process
--------------------------------------

Passes 21 to 42 left 5, then 10 (pass 25) and 7 (pass 26), and 4 from pass 27 to pass 42, each 2 to 8 minutes.
The process ended with the session during pass 43, so it wrote no routed database; its pass databases stayed in the build folder.

Stepped route resumed from pass 42
----------------------------------

The database after pass 42 was routed again in a new process with the resumed route (``route_resume.tcl``) and the stepped route (``route_steps.tcl``, at most 24 steps), on 14 threads, from 12:32.

- The first two starts stopped with DRT-1231 ("Pin ``u_rd_path.line_buffer[42][54]$_DFFE_PP_/SE`` does not have access point"), once with the access points stored in the database and once with pin access worked out again, both about four minutes into the incremental step.
  Every one of the 349,929 signal pins holds a preferred access point in that database, counted by script.
  The resumed route now does what the ECO does: the net of such a pin (``net17855``, 60 pins) loses its wire and the route starts again in the same process. The third start ran through.
- The incremental step, whose ripup keeps every stored wire, counted 991 violations on the reloaded wires, where the router had 4 in memory after pass 42 (21 minutes, 37.5 GB peak).
- The search-and-repair steps then left 107, 29, 23, 20, 20 and 4 (step 6), and 4 after each of steps 7 to 15 (3.7 to 13 minutes a step).
- The process was stopped during step 16, because it had reached the 4 that the router's own passes 27 to 42 also left. A stepped route writes its database only at its end, so this one wrote none.

So on this layout the stepped route clears, within six steps, what the router finds on reloaded wires, and then stops where the router's own passes stopped. The partition's ``ROUTE_STEPS`` is now 8.

Final stage and ECO from pass 42
--------------------------------

The database after pass 42 was then taken as routed, with its 4 violations (``ROUTE_AS_IS``), and run through the final stage on 6d5bc03's flow, which equals main's up to the route stage.
The final report reads setup -60.5 ps at SS on 150 endpoints and hold -23.6 ps at FF on 153, with the 19,681 scan links intact.

The ECO ran on main's ``eco.tcl`` (121029a) with ``ROUTE_STEPS = 8`` on 14 threads, from 15:27:

- Repair, on the final extraction: setup from -60.5 to -1.2 ps at SS (1 endpoint short), hold from -22.5 to -3.3 ps at FF (11 endpoints that no delay cell could mend without breaking setup), slew and capacitance pins from 178 to 0, and clock pins over 60 ps from 10 to 0.
  It added 302 cells and removed 2, and 817 nets were left to route.
- Before the route, the stage takes the tree builder's double-spacing rule off all 600 clock nets that held one, since all four of the router's last violations were on such root nets. The stored wires keep their spacing.
- The first start stopped with DRT-1231 on the same scan-enable pin as the resume, and the retry ran through.
- The stepped route left 5,565 violations after the incremental step, then 2,713, 9, 2, 2 and 0 after step 5. It took 25 minutes in all, with a 37.5 GB peak.
- The final report on the ECO's database, after routing and extraction, reads setup -38.4 ps at SS (99 endpoints, total -800.9 ps) and hold -9.8 ps at FF (11 endpoints). The worst path runs from ``u_txn_handler.issue_addr[2]`` into ``issue_addr[4]``: its launch clock arrives 62 ps after the capture clock, and behind the 40-load buffer ``place13440`` the stage ``_090585_`` (``OA222x2``, 0.6 fF of load) reads 192.8 ps, input wire included.
  The ECO's estimates from placement missed these by up to 37 ps.
- The final report's chain check stopped on the scan chain order, which was missing in the ECO's variant. The ECO stage now copies it (f816803), and the report was run again by hand after copying the file.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/mc_channel.toml -j 4`` on f816803 (a worktree of that commit whose build folder holds this run's results), 46 minutes, gives SIGNOFF FAIL with 19 checks passed.

- **Passed:** placement, size, structure, crossings, design, grid, equiv, parasitics, corners, coverage, power, exceptions, constrained, sdc, bench (15 of 15), ir, rtl, gatesim and mutants.
- **Routing, drc (52 of the die's 260 windows), lvs and clocks** failed only on their own pending rows, because nothing under those rows fails any more. The rows are removed.
- **Open:**
  - slack: setup -38.4 ps at SS (104 of 39,637 endpoints), output setup -4.7 ps (3 of 715 outputs, ``ret_data[231]``), hold -10.3 ps at FF in both modes (13 endpoints, ``req_tag[6]`` into ``u_req_in.in_tag[6]``);
  - electrical: 23 pins over the 320 ps slew limit in every corner and mode, all of them far loads of ``net13429``, which the buffer ``place13440`` drives to 40 loads (worst ``_090449_/B1`` at 364 ps at SS);
  - goals: die area 24,404 um2 against 23,400.
- **record** failed, because runs/signoff.csv still holds the figures of route run 7's recorded run, and this run was made without ``--record``.

.. code-block:: none

   FAIL  lvs          7 of 8 items passed, 217 s
           fail pending/*: nothing fails under the pending row mc_channel:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 2032 s
           fail pending/*: nothing fails under the pending row mc_channel:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2258 s
           fail pending/*: nothing fails under the pending row mc_channel:drc: remove the row
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   OPEN  slack        26 of 30 items passed, 1062 s
           fail setup/func/SS: -0.038408 ns (at least 0), u_txn_handler.issue_addr[2]$_DFF_P_/QN to u_txn_handler.issue_addr[4]$_DFF_P_/D; 104 of 39637 endpoints miss
   OPEN  electrical   7 of 13 items passed, 1060 s
           fail slew/func/SS: 23 pins over; worst _090449_/B1 0.364 ns (at most 0.32)
   SIGNOFF FAIL mc_channel (not signed off): 19 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical, goals

Not done
--------

The ECO's routed setup and hold misses need another round: the ECO can run again on its own routed database, as a second variant.
The gated-tree roots' rule is taken off only in the ECO. Taken off in the tree stage, it would reach the first route too, and the root buffers of small gated trees are still ``BUFx12f`` like the trunk's (``CTS_BUF_LIST``); a smaller buffer there, or spreading the gates at x 110 um, is the cure to judge at global routing on the next full build.
