thelxinoe_mc grt 14
===================

Run 14 takes the top from synthesis to global routing on the partition views of route run 19's final stage, before its ECO (``base/6_final.odb`` with its extraction), on the flow of 8fab420.
``make top-grt TOP_CORES=4``, beside the partition's ECO on 12 threads.
The views were written one corner a session, and the new abstract restarted the top at synthesis.

Figures
-------

.. code-block:: none

   [INFO FLW-1161] Hold cells at loads: 178 moved, 1 rounds, reach 20.0 um
   [INFO FLW-1114] Hold classes: 9304 hold cells
   Corner slow setup: worst -31.5 ps, total -216.7 ps, 20 endpoints     (after the tree)
   Corner fast hold: worst 3.8 ps, total 0.0 ps, 0 endpoints           (after the tree)
   Total         13192222       1556512           11.80%             0 /  0 /  0
   Corner slow setup: worst -23.6 ps, total -47.1 ps, 2 endpoints     (after global routing)
   Corner fast hold: worst 5.4 ps, total 0.0 ps, 0 endpoints           (after global routing)

The tree stage aims each SRAM's clock at 43.8 to 57.4 ps ahead of its input registers on global routes (``FLW-1024``, twelve SRAMs).
After global routing the only setup misses are the recovery checks from ``mc_rst_n`` into ``u_rst_sync.mc_stages[0]`` and ``[1]`` (-23.6 ps); hold at FF passes and there is no overflow.
Against run thelxinoe_mc_grt_13 (route run 18's global-route views): setup -23.6 ps on 2 endpoints against -4.3 ps on 6, hold +5.4 ps against -3.8 ps on 2.

Not done
--------

The views come from the partition before its ECO, so the top restarts at the tree once views of the ECO's database are written.
The reset input's recovery miss was not looked into. The top was not routed.
