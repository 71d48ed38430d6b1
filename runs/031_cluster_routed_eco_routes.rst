Run 031: the cluster's routed ECO, routed again
================================================

Run 031 takes run 030's routed cluster (mended RTL, ``5_2_route.odb`` and its
extraction ``5_2_route.spef``, setup -142.2 ps and hold -8.1 ps before any
repair) through its routed timing ECO again. The incremental global route
that had not ended in runs 019, 022 and 030 is replaced, the repairs read the
nets that they change on estimated wires, and the ECO's detailed route is
split into two parts as the route stage's is. The first part did not end
within the session and was stopped; the cluster has no final layout, GDS,
views or sign-off on the mended RTL yet.

The build folder held run 028's tile and run 030's cluster stages to
``5_2_route.spef``. The checkout was new, so ``make -o`` held the tile's
views, GDS and final database and the cluster's stages up to the extraction.
All runs below used 14 threads unless named otherwise.

The incremental global route
----------------------------

A scratch copy of ``flow/eco_hold.tcl`` (eight threads) with
``-congestion_iterations 0`` in place of 10 repeated run 030's repairs and
then sat in the same maze routing: stack traces of the process showed
``FastRouteCore::mazeRouteMSMD`` under ``FastRouteCore::run``,
``GlobalRouter::findRouting`` and ``updateDirtyRoutes``, and it was stopped
after eight minutes. So the time goes into the router's maze routing of the
3,309 changed nets, not into its overflow passes.

A plain ``global_route`` on the repaired layout, where the stripped and new
nets have no wires, routed only those nets (14,197; ``GRT-0014``) and kept
the wires of the other nets as obstructions: it took 9 min 55 s and left no
overflow. The route stage's incremental route of 177 moved clock leaf
buffers, on the global routes, had ended at once (run 030); the slow
incremental route reads the guides that the detailed route saved into the
layout (``-save_guide_updates``). Whether those guides are the cause was not
tested.

``flow/eco_hold.tcl`` now takes ``eco_global_route full`` from the cluster's
settings: the router is not told of the repairs as they are made, and routes
afterwards with the global route stage's settings and options (layer
adjustments and critical nets, now the procedure ``grt_settings`` in
``flow/eco_common.tcl``, which ``flow/route_global.tcl`` calls too). The late
change (``eco/link1_north.tcl``) does the same on a routed base. The tile
keeps its incremental route (run 028 built it so).

Repairs on estimated wires
--------------------------

Run 030's repairs read each changed net without wires (``EST-0027``, wire
load models), and so read slews and delays on the new buffers' nets as met.
With ``eco_changed_wires placement``, every net keeps its extracted wires
and the nets that the repairs change are estimated from their placement (the
global route stage's wire settings), as the late change's script does. The
first attempt estimated before the far clock sinks were moved, and the slew
repair then stopped with ``EST-0104`` (inconsistent parasitics state). Three
scratch sessions (four threads each) showed the order that works: moving the
sinks first, then the estimate and both corners' extraction again, then an
estimate of the 56 clock nets that the sinks left and joined; the slew
repair then ran (1,098 buffers in each).

===========================  ==================================  ==================================
step                         run 030 (changed nets without       run 031 (changed nets estimated
                             wires)                              from placement)
===========================  ==================================  ==================================
far sink moves               28                                  28
repair_design                1,055 buffers, 82 resized           1,098 buffers, 82 resized
repair_timing -setup         -138.7 ps to -5.1 ps; 773           -138.7 ps to -7.7 ps (one
                             resized, 3 buffers                  endpoint, ``u_home_port/
                                                                 rsp_sharers[31]``); 381 resized
                                                                 (272 by threshold voltage), 28
                                                                 buffers added and 29 removed
repair_timing -hold          341 endpoints, 680 buffers,         338 endpoints, 78 buffers,
                             +10.0 ps                            +10.0 ps
changed                      2,234 cells, 14,199 nets stripped   1,943 cells, 14,406 nets stripped
===========================  ==================================  ==================================

These are the repairs' own figures, not a timing of the routed result. The
remaining -7.7 ps is one endpoint, which the extraction after the route
will judge.

A check on a trial layout of the first attempt (``5_3_eco_placed.odb``, the
repairs without wires, written before the global route): of the 96 cells
that the ECO's legalization moved, every net still had its wires stripped,
so no moved pin kept an old wire that the global route would have taken as
routed. ``eco_strip`` does not strip a moved cell's nets by rule; it caught
them here by their pins' wires near the cells.

The ECO's detailed route
------------------------

=============================  ===========================================
start                          first pass (pass 0)
=============================  ===========================================
unchanged nets' wires kept,    4,876 at 10%, 28,927 at 20%, 68,603 at 60%
their saved guides             after about 36 min; stopped
wires all off, saved guides    3,452 at 10% (2.2 min), 15,538 at 20% (6.3
kept                           min), 19,171 at 30% (8.5 min); stopped
route stage on the global      2,839 at 10% (1.2 min), 15,283 at 20% (3.6
routes (run 030)               min), 19,014 at 30% (4.8 min), 56,899 at
                               the end (26.6 min)
=============================  ===========================================

With wires kept, the first pass was three times as slow as the route stage's
and had twice its violations; with the wires off and the saved guides kept,
it had the same violations at 1.7 times the time. The cluster's ECO
(``eco_route_afresh``) now takes every wire off before its global route, so
that the global router routes every net with the route stage's settings and
the detailed route starts from guides of the same kind as the route stage's.
That start then ran at about 1.55 times run 030's pace as well (below), so
most of the 1.7 lay in this machine's speed and not in the saved guides; the
choice was made before that was known, and the two starts were not compared
on one machine.
Since that takes about as long as the route stage (2 h 57 min in run 030),
it runs in two parts as the route stage does: ``5_3_1_eco.odb`` stops after
pass 4 (``CLUSTER_ECO_END_ITER``, saving its guide updates), and
``5_3_eco.odb`` routes on from it with ``flow/route_detail.tcl``, or copies
it when the first part left no violation.

The ECO's first part
--------------------

``make THREADS=14 build/l2c_cluster/5_3_1_eco.odb`` (with the holds named
above) started at 02:59 UTC. Its repairs repeated the table above exactly.
The wires of 61,943 nets came off besides the 14,406 stripped ones, and the
global route routed all 76,357 nets in 13 min 38 s with three extra
iterations and no overflow. The detailed route began at 03:21 UTC:

=====  ==============  ========  ==========================================
pass   violations      time      run 030's route stage
=====  ==============  ========  ==========================================
0      57,528          41.7 min  56,899 in 26.6 min
1      16,885          59.1 min  15,500 in 35.2 min; a CI trial ran beside
                                 it at low priority for about 45 minutes
2      12,374          40.5 min  11,184 in 25.1 min
=====  ==============  ========  ==========================================

The counts follow run 030's; every pass took about 1.55 times as long, the
first pass before any other process ran beside it, so this machine ran the
router slower than run 030's did. At that pace passes 0 to 4 take about
three hours after the 22 minutes of repairs and global route, and they would
not have ended in the working day left: the run was stopped early in pass 3,
at 05:44 UTC, and no database was written. The first part therefore has to
start at the beginning of a working day.


Not run
-------

Both parts of the ECO's route, the timing of its routed result, the final stage and GDS, the cluster's
views, ``signoff run signoff/l2c_cluster.toml --record``, the project's own
checks on the cluster, and the whole ECO revision on a routed base. The
pending rows in ``signoff/pending`` name this state.
