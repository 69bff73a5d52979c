Stepped route trial on gcd
==========================

The ECO's detailed route on route run 14's trial left 8,433 violations after its first pass, and a resumed route left 450 after each of its first three passes.
On a database that already has wires, the router's own schedule runs its first three passes in incremental mode, and the first of them has no marker cost, so the new wires are laid across the existing ones.
The stepped route (``flow/common/route_steps.tcl``) prepares with ``detailed_route -single_step_dr``, runs one incremental step with marker cost, and then runs search and repair round the markers with rising costs.

We tried both on the routed ``gcd`` of the flow's own ASAP7 examples, with the fill and decap cells taken out, 25 cells moved by 1.08 um, detailed placement, and the wires of every net on a moved cell taken off (169 nets), as the ECO does with the nets it changes.
Two threads, OpenROAD 26Q2.

.. list-table::
   :header-rows: 1

   * - Pass
     - Router's schedule
     - Stepped
   * - 0 (incremental)
     - 60
     - 43
   * - 1
     - 8
     - 0
   * - 2
     - 13
     -
   * - 3
     - 3
     -
   * - 4
     - 0
     -

Both end routed with no violation.
The stepped route is the default of both ECO stages (``ROUTE_STEPS = 24``), and an empty ``ROUTE_STEPS`` gives the router's own schedule back.
It has not yet run on either level's database, since neither has a routed final database of the present RTL.
The stepped route writes no pass databases, so a stepped ECO stopped part way starts again from its checkpoint ``6_0_eco_grt.odb``.

Resumed route
-------------

A resume from the router's database after pass 0 of the same ``gcd`` (``-no_pin_access``, as ``route_resume.tcl`` runs it) left 49, 49, 49 and 0 violations on the router's schedule, the same pattern as route run 14's resume from pass 16 (450 after each of its first three passes).
Stepped, it left 49 after the incremental step and 0 after the first search and repair step.
The resume of the partition's route is stepped too when ``ROUTE_STEPS`` is set, which it is by default.
