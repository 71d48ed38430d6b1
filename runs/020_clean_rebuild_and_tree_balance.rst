Run 020: both levels rebuilt from an empty build folder, tree balance fixed
===========================================================================

Run 020 builds the tile and the cluster from an empty build folder: the tile
from commit 11d0099, the cluster from commit b488ca1, which adds the shift
constraints of commit 5ed7216 and the tree balance fix. The tile is signed off again. The cluster is the first build with the
search hub's fill fallback, the tile-centred bump array, the 0.616 um M7 pairs
and the global route that repairs on its own routes.

Tile
----

``make THREADS=12 tile-final tile-views`` took 128 minutes. Its final stage
read the same figures as runs 017 and 018::

    final: setup wns 20.6 ps, tns 0.0 ps, hold wns 21.9 ps

Its routed hold ECO added or resized 79 cells and routed 5,643 nets again.
``signoff run signoff/l2c_tile.toml --record -j 3`` gave SIGNOFF PASS with 27
checks passed, in about 35 minutes beside the cluster's build. Every recorded
figure equals run 018's, so ``runs/signoff.csv`` is unchanged: setup
+20.6 ps at SS, hold +8.8 ps at FF, wire 307,744 um, 21,621 cells from
synthesis, 85.6 mW. This report is the one that the cluster's ``levels``
check reads.

Cluster synthesis and placement
-------------------------------

The cluster's netlist was synthesized at 03:19 against the placed tile's
timing view, which synthesis reads only for the tile's ports (``read_liberty
-lib``); its content does not depend on the view. Floorplan and placement
then ran on the routed tile's views. Placement gave::

    place: setup wns -3.3 ps, tns -11.4 ps, hold wns 12.0 ps
    place: 49270 cells, 1182 SLVT (2.4%)

``build/l2c_cluster/power.toml`` equals ``signoff/l2c_cluster.power.toml``
(90 VDD and 90 VSS bumps, 660 and 690 feed points).

Clock tree balance
------------------

The tree's long-wire repair (``repair_clock_nets``) puts a buffer on the
clock port's net, ahead of both the spine's register tree and the tiles'
trunk. The balance between the two trees chained its delay buffers ahead of
that buffer, which delayed both trees alike. The first try read::

    cts: mean arrival at SS, registers 688 ps, macro flops 765 ps (insertion 330 ps)
    cts: 4 balance buffers ahead of wire33334 for a gap of 76 ps
    cts: after balance, registers 766 ps, macro flops 842 ps

so the tiles' flops stayed 76 ps after the spine's registers. The balance now
chains its buffers on the net that feeds the trunk, measures again, and
rebuilds the chain at the measured delay a buffer, for at most three passes;
the stage stops if the trees stay more than two steps (40 ps) apart. The
second try stopped there (41 ps apart after one pass), and the third read::

    cts: pass 1, 4 balance buffers ahead of clkbuf_0_clk_l2 clkbuf_regs_0_clk_l2, registers 796 ps, macro flops 755 ps
    cts: pass 2, 3 balance buffers ahead of clkbuf_0_clk_l2 clkbuf_regs_0_clk_l2, registers 778 ps, macro flops 755 ps
    cts: pass 3, 2 balance buffers ahead of clkbuf_0_clk_l2 clkbuf_regs_0_clk_l2, registers 760 ps, macro flops 755 ps

The first BUFx2 of a chain that drives two BUFx12 roots takes about 50 ps at
SS, each later one about 20. Run 018 was balanced the other way (the trunk
delayed), where the bug did not show.

The spine's registers spread from 542 to 702 ps before padding and from 633
to 706 ps after it (run 018: 777 to 821 ps). Repair after the tree gave::

    cts: setup wns -0.3 ps, tns -0.3 ps, hold wns 9.6 ps

with 3,862 hold buffers (run 018: 8,837).

Global route
------------

The global route stage repairs on the first global route's wires and routes
again. It took 42 minutes on twelve threads. There was no overflow in either
route. The repair went from setup -44.5 ps to -9.3 ps and inserted 944 hold
buffers for 1,797 hold endpoints; the second route read::

    grt: setup wns -51.1 ps, tns -2281.5 ps, hold wns 5.4 ps

with 60,579 cells. The worst paths are link 1's output legs
(``mesh1_tx_flit[26]``, -51.1 ps). 81 pins are over the 320 ps slew limit at
SS (run 018's route: 1,623 at sign-off), worst 590 ps at
``u_link1_port/rx_flit_q[88]/D`` on link 1's input leg.

Detailed route
--------------

Detailed routing started at 06:42 on fifteen threads, after 48 clock leaf
buffers were moved to their sinks. Its violations after each pass were::

    58159 22456 19041 3655 1767 1070 850 622 469

Pass 9 was at 327 when the run was stopped at 09:40, three hours in, to end
the session. Run 018's route had 51,427 after its first pass and needed 17
passes (2 h 43 min on fourteen threads). This route is not kept, so no figure
of this run comes from a routed layout.
