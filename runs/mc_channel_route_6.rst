mc_channel routing, run 6
=========================

Run 6 (commit 516b9c3) repeated global routing of route run 5's tree with capacity held back on M2 (0.45) and M3 (0.40), to move routes up to M4 and M5 before detailed routing, and with the router set to stop after its first rounds.
It had not finished global routing when the session ended, so it left no database.

.. list-table::
   :header-rows: 1

   * - Round
     - Congested gcells
     - Total overflow
   * - 5
     - 1,361
     - 1,784
   * - 10
     - 576
     - 716
   * - 15
     - 370
     -
   * - 20
     - 570
     - 677
   * - 25
     - 383
     - 412

After 30 rounds the router took the non-default rule off one clock net (GRT-0273, ``clknet_0__077525_``) and began 30 more.
Of those it had reached round 17 (592 congested gcells at round 5, 390 at 10, 263 at 15) when it was stopped.
Route run 5, with the platform's adjustment of 0.25 on every layer, converged in 10 rounds on the same tree, so the adjustments chosen here hold back more than M4 and M5 can take.
The next run should hold back less (about 0.35 on M2 and 0.30 on M3) and start detailed routing from that.
