mc_channel routing, run 2
=========================

Run 2 took the partition of commit 8a8ba80 from synthesis through the clock tree into global routing on 8 threads (``make ch-route``).
It was the first run with the pin-register hook (``flow/common/pin_flops.tcl``) ahead of detailed placement, which moved every pin register to its pin.
Global routing did not converge and was stopped, so it left no routed database.

Clock tree
----------

The hook moved 1,260 flops (604 of them on outputs) and 1,896 buffers.
Before hold repair the worst setup after the tree was -40.9 ps on 17 endpoints, where run mc_channel_cts_2 had 116 misses on the wbf_data pin flops alone.
Hold repair then inserted 4,801 buffers (12,160 in route run 1), and those on the wbf_data inputs turned them into setup misses again:

.. code-block:: none

   Corner slow setup: worst -98.4 ps, total -4348.9 ps, 218 endpoints
   Corner slow hold: worst 14.8 ps, total 0.0 ps, 0 endpoints
   Corner fast setup: worst 81.0 ps, total 0.0 ps, 0 endpoints
   Corner fast hold: worst -7.0 ps, total -52.2 ps, 16 endpoints
   278.5   418.0 latency (slow)
           139.5 skew

The latest register (418 ps) was ``u_wr_path.dfi_wrdata_p0[107]``, a moved output register at the south edge, far from the rest of its gated group.
Its chain input ``scan_in[2]`` missed hold by 71.9 ps before repair.

Global routing
--------------

Global routing ran 20 of its 30 extra rounds with no progress, and was stopped:

.. list-table::
   :header-rows: 1

   * - Round
     - Congested gcells
     - Total overflow
   * - 5
     - 3,958
     - 18,854
   * - 10
     - 3,734
     - 18,224
   * - 20
     - 3,940
     - 18,624

Of the congested gcells at round 20, 1,784 lay below y = 20 um and 2,139 above y = 170 um (the core runs from y = 1.1 to 187.9 um), where the moved cells and their nets packed the rows nearest the pins.
Route run 1, without the hook, converged in 4 extra rounds.

Fix
---

The hook now moves only the ports named in ``PIN_FLOP_PORTS``, which is ``wbf_data*``: the 256 beat registers whose misses called for it (257 flops and 262 buffers on this placement).
Early gated groups are delayed to the free registers' mean by a new step of the tree hook (``flow/common/gate_balance.tcl``).
