Run 010: cluster placement
==========================

Runs 004 to 010 placed the cluster with ``make cluster-place`` on the tile's
placed views, with eight tiles, the north row mirrored and the spine's cells
held to the spine's rows. Each run changed one thing in the flow.

Run 004 freed both test controls in the placement scripts, as run 003 had
done for ``scan_en``. Its worst path came from the reset pin::

    Startpoint: rst_l2_n (input port)
    Endpoint: u_reset_tree/column_rst_n[3]$_DFF_P_
                                 -62.2   slack (VIOLATED)

With ``test_mode`` free, the bypass in ``l2c_reset_sync`` joins the pin to
the reset tree, and the path took the 1,176 ps bound of the asynchronous
reset. Sign-off holds ``test_mode`` at 0 in ``func``, so this path does not
exist there. From run 006 on, ``test_mode`` is held for timing, and it is
freed only while the design rules are repaired, so that its net is buffered
(run 008 left it unbuffered, with a slew of 1,538 ps at the reset tree).

Run 006 then showed link 1's base output leg, from the port registers near
x = 300 um to the east pins, as the worst path::

    Startpoint: u_link1_port/tx_flit[11]$_DFF_P_
    Endpoint: mesh1_tx_flit[11] (output port clocked by clk_l2)
                                 -70.2   slack (VIOLATED)

The leg is about 680 um of repeated wire with no logic. The placement
estimate used the kit's average wire RC of all layers (32 ohm and 0.17 fF an
um), which suits short nets on M2 and M3. The plan routes the spine's long
buses and link 1's legs on M4 and M6. From run 008 on, the cluster estimates
signal wires on M4 and M5 (setting ``signal_layers``), while the tile keeps
the kit's average. Run 009 left 12 slew misses where timing repair had
removed buffers from long spine wires, so run 010 repairs the design rules
once more after timing repair.

=====================  =========  =========  ========  ========  ========  ========
figure                 run 004    run 006    run 008   run 009   run 010   run 011
=====================  =========  =========  ========  ========  ========  ========
worst setup slack      -62.2 ps   -70.2 ps   2.1 ps    -0.0 ps   -0.1 ps   -1.9 ps
total negative slack   -1,045 ps  -1,405 ps  0         -0.0 ps   -0.1 ps   -1.9 ps
slew violations        not kept   not kept   19        12        2         13
spine cells            52,866     50,182     49,280    49,260    49,176    49,265
=====================  =========  =========  ========  ========  ========  ========

Run 010's worst path is still link 1's leg, now at the limit::

    Startpoint: u_link1_port/tx_flit[117]$_DFF_P_
    Endpoint: mesh1_tx_flit[117] (output port clocked by clk_l2)
                                  -0.1   slack (VIOLATED)

Nine of the ten worst endpoints are link 1 outputs, all within 2.4 ps, and
the tenth starts at the hub's ``walk_done`` register (1.7 ps). The two slews
left are 0.2 ps over the 320 ps limit, on repeaters, and are left to the
clock tree stage's repair.

Run 011 repeated run 010 on the spine RTL of 11:45 and the tile of run 011,
with scan port budgets in ``func``. Its worst path is again a link 1 output
(``u_link1_port/tx_flit[42]``, -1.9 ps). It left 13 slews, up to 31 ps over,
at ``INVx2`` outputs in ``u_mesh_stop``. The two that were traced sit at
x = 572 um and drive ``flit_rx_flit`` pins of bank 3, whose pins start near
x = 795 um, through unbuffered wire. Why the last ``repair_design`` left them
is not yet found, and they are open.

The spine's RTL changed between runs 004 and 006, so their cell counts
differ. Timing is at the slow corner with ideal clocks. What was not checked
is whether the router keeps the legs on M4 and M6, which the global route
will show, and hold, which needs the clock tree.

.. image:: 010_cluster_place.png

The picture is the placed cluster of run 011
(``build/l2c_cluster/3_place.odb``). The spine's cells lie between the rows
of tiles, and link 1's port registers form the block near x = 300 um.
