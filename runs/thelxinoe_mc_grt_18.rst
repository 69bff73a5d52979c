thelxinoe_mc grt 18
===================

Run 18 takes the top of the present RTL from its tree to global routing on the partition views of route run 21's final database (``eco/6_final.odb``, after the third ECO round, with its extraction), on the flow of 3f1acb4.
``make top-grt TOP_CORES=8``; the views were written one corner a session and the abstract was unchanged, so synthesis, floorplan and placement (with the reset synchronizers beside their pins) stood and the new timing views restarted the top at the tree.
The partition's hand-off abstract (``make views-ch``) is the same file (``make views-same-abstract``).

.. code-block:: none

   Corner slow setup: worst 7.5 ps, total 0.0 ps, 0 endpoints         (after the tree)
   Corner fast hold: worst 3.2 ps, total 0.0 ps, 0 endpoints          (after the tree)
   Total         13177342       1567781           11.90%             0 /  0 /  0
   Corner slow setup: worst -16.3 ps, total -16.3 ps, 1 endpoints     (after global routing)
   Corner fast hold: worst 4.5 ps, total 0.0 ps, 0 endpoints          (after global routing)
   mc_rst_n (input)  u_rst_sync.mc_stages[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)   78.36

The recovery of ``mc_rst_n`` has 78 ps to spare.
The one setup miss is inside ``u_cfg_sync``, from ``access_addr[7]`` into ``state[4]`` (-16.3 ps), through 14 cells of the register decode, with the capture clock 64 ps before the launch clock; it met after the tree (+7.5 ps) and in run 17.
The SRAMs' clocks lead their input registers by 43.0 to 59.2 ps (``FLW-1024``).
The stage took 16 minutes on 8 threads.

Not done
--------

The ``u_cfg_sync`` miss was not looked into further. The top was not routed, and has no ECO or sign-off on the present RTL.
