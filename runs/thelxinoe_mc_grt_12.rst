thelxinoe_mc grt 12
===================

Run 12 takes the top from synthesis to global routing on the partition views of route run 16's ECO database (its final database after the ECO, with its extraction), on the flow of f816803.
``make top-grt TOP_CORES=4`` with ``TOP_CH_RESULTS`` and ``TOP_CH_ECO_RESULTS`` naming that build's results, beside the partition's sign-off at ``-j 4``.
The new abstract restarted the top at synthesis; the timing views were written one corner a session.

Figures
-------

.. code-block:: none

   [INFO FLW-1161] Hold cells at loads: 168 moved, 1 rounds, reach 20.0 um
   [INFO FLW-1114] Hold classes: 8041 hold cells
   Corner slow setup: worst 8.0 ps, total 0.0 ps, 0 endpoints        (after the tree)
   Corner fast hold: worst 0.5 ps, total 0.0 ps, 0 endpoints         (after the tree)
   Total         12844188       1591958           12.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1121556 um
   Corner slow setup: worst 4.3 ps, total 0.0 ps, 0 endpoints        (after global routing)
   Corner fast hold: worst -1.9 ps, total -1.9 ps, 1 endpoints       (after global routing)

The tree stage aims each SRAM's clock from its global routes at 40.6 to 59.0 ps ahead of its input registers (``FLW-1024``, twelve SRAMs).
Its slew report after the tree lists the SRAM clock drivers of ``u_wbuf0`` and ``u_wbuf3`` and the SRAM trim's delay cells at 339 to 376 ps against 320 ps; the count after global routing was not read.

Against run thelxinoe_mc_grt_11 (route run 14's trial views): setup +4.3 ps against +5.1 ps, hold -1.9 ps on one endpoint against +2.2 ps, and no overflow in either.
The top's detailed route was started on this database (``make top-route``, 6 threads) and had not ended when this was recorded.
