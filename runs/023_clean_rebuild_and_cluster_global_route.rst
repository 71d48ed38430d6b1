Run 023: both levels from an empty build folder, and the cluster's global route repaired
=========================================================================================

Run 023 starts from an empty build folder. It builds the tile with the
routed ECOs' new strip rules and signs it off, builds the cluster on its
views up to the global route, and finds why the cluster's routed setup was
much worse than its global routes promised. It adds a flow-only constraint
file for the shift removal miss of run 022 and a bench run for finding P2
of the design review. The cluster's detailed route, routed ECO, GDS and
sign-off were not run to their end.

Tile
----

``make THREADS=12 tile-final tile-views`` on commit 635a165 took 101 minutes
(detailed route 47, the leaf ECO 18, the timing ECO 29). The leaf ECO's route
stopped once on a pin with no access point and stripped 8 nets; the timing
ECO added or resized 79 cells and routed 580 nets again, with no violation
left::

    eco: before, setup wns 24.0 ps, hold wns -0.8 ps
    eco: 79 cells added or resized, 580 nets routed again
    final: setup wns 24.0 ps, tns 0.0 ps, hold wns 26.2 ps

``signoff run signoff/l2c_tile.toml -j 3 --record`` took 25 minutes::

    SIGNOFF PASS l2c_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ===============  ===============
figure                 run 020          run 023
=====================  ===============  ===============
setup slack            +20.6 ps         +24.0 ps
hold slack             +8.8 ps          +8.7 ps
wire length            307,744 um       307,865 um
power                  85.63 mW         85.63 mW
=====================  ===============  ===============

The flow changes made later in this run touch none of the tile's stages:
the tile has no ``repair.sdc``, and the global route changes apply only to
the cluster's settings.

.. image:: 023_tile_routed.png

Cluster global route
--------------------

The cluster was synthesized on the new views and placed in 13 minutes on
twelve threads. After the tree the spine's registers arrive from 761 to 827
ps at SS (583 to 825 ps before padding), and the tiles' flops at 801 ps
against the registers' 813. Repair after the tree left setup at -0.6 ps and hold at
+7.6 ps with 7,131 hold buffers, against 3,862 in run 020. Before that
repair, 5,434 endpoints missed hold at SS or FF (worst -63.9 ps, median
-12.8 ps), all but one in the spine's queues: 2,136 in the link end's receive
buffers, 1,427 in the columns' transmit buffers and 704 in the hub's queues.
Only one is a tile pin. Why the tree gives these queues more hold misses
than run 020's did was not traced.

The first global route had no overflow. The repair on it fixed 109 slew
violations with 147 buffers and brought 124 setup endpoints from -53.6 ps to
+0.1 ps, and hold repair added 1,192 buffers. The stage then routed the whole
cluster again, as in run 020, and read::

    grt: setup wns -64.9 ps, tns -3447.0 ps, hold wns 0.3 ps

with 88 pins over the slew limit, worst 997 ps at a link 1 receive register.
The second route had put link 1's repaired output leg on M2, at 46 ohm/um
against M6's 12 (``report_wire_length`` on the leg of ``mesh1_tx_flit[48]``)::

    net        total   M2     M3     M4     M5    M6
    net25959   121.4   57.0   5.1    46.7   4.6   8.0
    net25958   137.4   0      4.6    132.8  0     0
    net25957   120.8   119.7  1.1    0      0     0
    net32211   114.6   113.4  1.1    0      0     0

The stage now routes only the nets that legalization moves after the repair
(1,740 nets), as an incremental global route that may end with overflow. That
read setup -0.2 ps and hold +8.0 ps, but still 51 pins over the slew limit,
worst 1,046 ps at ``u_link1_port/rx_flit_q[43]``. Tracing that input leg back
from the register showed that the setup repair had removed its four
repeaters (52 buffers removed in all), which left one 635 um wire from a
BUFx16f at x = 953 um to the register at x = 319 um. The setup repair at the
global route now keeps buffers (``grt_setup_options`` in the cluster's
settings). It met setup by resizing alone (282 cells) and read:

============================  ==================  ==================  ==================
global route stage            routed again        incremental         incremental, buffers kept
============================  ==================  ==================  ==================
setup WNS (TNS)               -64.9 ps (-3.4 ns)  -0.2 ps (-0.2 ps)   -0.9 ps (-1.1 ps)
hold WNS                      +0.3 ps             +8.0 ps             +6.5 ps
pins over the slew limit      88                  51                  23 (worst 348 ps)
overflow                      0                   0                   0
============================  ==================  ==================  ==================

The last column is the stage as committed, 34 minutes on fourteen threads.
The 23 slew pins are in the mesh stop, up to 28 ps over the limit. Run 020's
stage read -51.1 ps and 81 slew pins, and its detailed route lost a further
86 ps on link 1's legs at sign-off (run 022). Whether those legs were on M2
was not traced.

Shift removal on the resets
---------------------------

Run 022's sign-off missed removal by 27.4 ps in shift on ``rst_fab_n`` into
the ``clk_fab`` reset synchronizer's first stage, because the flow repairs
hold on the functional constraints, which leave the resets' hold out. The
flow's repair stages now also read ``constraints/l2c_cluster.repair.sdc``,
which times the resets' release as shift mode does. After the tree the repair
put three hold buffers on ``rst_fab_n``, and on the global route layout, with
the shift constraints and placement-estimated wires at SS::

    u_reset_tree/u_fab_sync.first_stage$_DFF_PN0_/RESETN   174.8  232.9   58.1 (MET)
    u_reset_tree/u_l2_sync.first_stage$_DFF_PN0_/RESETN    897.9 1217.1  319.2 (MET)

This is the project's own reading, not sign-off's.

Routed ECO
----------

The cluster's routed ECO of run 022 stood in its incremental global route
for two hours. Its final incremental route is now held to ten overflow
passes and may end with overflow, which detailed routing clears. This was
not run on the cluster in this run.

Outbound link rate
------------------

The new bench run ``+test=outbound`` (``make outbound-rate``) queues DATA from
all eight banks behind link 0's withheld credits and measures virtual
channel 1 over 300 cycles::

    outbound_flit_rate 0.400 flits/cycle on link 0 vc 1 (required 1.0)

It fails, as finding P2 of the design review predicted; with 12 router
buffers it reaches 1.000. ``tests/cases/run_outbound_rate_bad.sh`` shows the
check failing on four faulty inputs. The run is not part of the sign-off
bench.

Detailed route, first passes
----------------------------

``make THREADS=12 build/l2c_cluster/5_2_route.odb`` on the committed global
route finished pin access in 4 minutes and its first pass in 41, with about
the count of runs 020 and 021 (58,159)::

    [INFO DRT-0199]   Number of violations = 58771.

The second pass was a third done after 15 minutes when it was stopped to end
the session, so no detailed route of this layout exists. The route had been
given ``-drc_report_iter_step 1`` to show where the passes spend their time,
but it wrote no report after the first pass, so the option was taken out
again and where the violations lie is still unknown.

Not run
-------

The cluster's detailed route was stopped in its second pass (see above). The routed ECO, the final
stage, the GDS, the cluster's sign-off and the project's own checks on the
final layouts were not run, so the cluster's pending rows still carry run
022's figures.
