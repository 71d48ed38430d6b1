Run 030: the cluster on the mended RTL routed without violation
=================================================================

Run 030 takes run 029's cluster (mended RTL, spine placed at a density of
0.30, global route with setup +0.1 ps and hold +8.3 ps, no overflow) through
its detailed route, extracts it, and starts the routed timing ECO. The route
ended with no violation. The routed ECO's repairs ran, and its incremental
global route had not ended when the run was recorded, so the cluster has no
final layout, GDS, views or sign-off on the mended RTL yet.

The build folder held run 028's tile and run 029's cluster stages to
``5_1_grt.odb``. Since the checkout was new, ``make -o`` held the tile's
views, GDS and final database and the cluster's global route, so that
neither was built again.

Detailed route
--------------

``make THREADS=14 build/l2c_cluster/5_2_1_drt.odb`` (passes 0 to 11,
``CLUSTER_ROUTE_END_ITER``) ran from 18:27 to 21:26 UTC. Before it, the
clock leaf move placed 177 leaf buffers next to their sinks.

=====  ==========  ========  =========================================
pass   violations  time      note
=====  ==========  ========  =========================================
0      56,899      26.6 min  as run 029's first start at 0.30
1      15,500      35.2 min  as run 029
2      11,184      25.1 min  as run 029 (0.45: 23,724)
3      467         14.9 min
4      79          5.9 min   55 of them in two 10 um squares at x 420
                             um, y 180 and 190 um, over the search hub
5      38          37.2 min  one worker on the hub's patch
6      15          16.1 min
7      15          7.4 min
8      1           6.5 min
9      1           0.2 min
10     1           0.2 min
11     0           1.7 min
=====  ==========  ========  =========================================

The whole stage took 2 h 57 min (peak 24.7 GB), against 3 h 45 min and 265
violations left for run 023's layout of the earlier RTL at 0.45 (run 026).
Passes 0 to 2 repeated run 029's first start at 0.30 exactly, at the same
thread count. The markers that stayed longest lay where run 027's 165 of
265 lay, over the search hub's comparators (counted with
``flow/count_route_markers.py`` on ``5_2_1_drt_drc.rpt-4.rpt``). The final
report ``5_2_1_drt_drc.rpt`` is empty, and ``check_antennas`` found no net
or pin violation.

The route's second part (``5_2_route.odb``) was first started as it stood:
its pass 0 on the routed layout ripped up and routed every net again, and
stood at 811 violations 18 minutes in. It was stopped. When the first part's
final report is empty, ``flow/route_detail.tcl`` now writes the layout on
without a further route; a missing report stops the stage.

Picture: ``runs/030_cluster_routed.png`` (``flow/save_image.tcl`` on
``5_2_route.odb``, 0.45 um a pixel, supply nets hidden). The spine's channel
is routed across; the densest wiring is at the west link end and over the
search hub at the centre.

Extracted timing before the routed ECO
--------------------------------------

On ``5_2_route.spef`` (both corners loaded, the flow's repair constraints),
before any repair::

    eco: before, setup wns -142.2 ps, hold wns -8.1 ps

An own session on the same files (``report_checks`` at the slow corner)
read TNS -11,725.7 ps. The worst path runs from
``u_mesh_stop/g_column[0].u_column.in_flit[79]`` through three BUFx3
``place`` buffers, an OA222x2 that drives 28.4 fF at 192 ps of slew (345 ps
of delay) and an INVx3, into tile 0's ``flit_rx_flit[79]``; the column
slice's other flit bits, link 1's output legs (``mesh1_tx_flit[134]``,
-107.9 ps) and the search hub's ``cap_valid[5]`` into the home port's
``rsp_sharers`` follow. Global route had read +0.1 ps on the same cells.
This gap between the estimated global routes and the extracted detailed
routes (run 027: -0.9 ps against -164.0 ps) is what the routed ECO is for.

Routed ECO
----------

``make build/l2c_cluster/6_final.gds`` went on from the route
(``THREADS=14``). Extraction took one minute. ``flow/eco_hold.tcl``,
with the far sink moves, then gave:

=========================  ==================================================
step                       result
=========================  ==================================================
far sink moves             28 sinks hung on nearer leaves
repair_design              1,048 slew and 1 load violation; 1,055 buffers,
                           82 cells resized
repair_timing -setup       264 endpoints, -138.7 ps to -5.1 ps (2 endpoints
                           left, the worst ``mesh1_tx_flit[120]``); 773
                           cells resized (417 by threshold voltage), 3
                           buffers
repair_timing -hold        341 endpoints, 680 hold buffers, hold +10.0 ps
changed                    2,234 cells added or resized, 14,199 nets
                           stripped
=========================  ==================================================

These are the repairs' own figures on the extracted wires of the unchanged
nets and without parasitics on the new ones (EST-0027), not a timing of the
result. The incremental global route then rerouted 3,309 nets, and was still
in its maze routing (``FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes``, in stack traces of the process) more than an hour
later, when this run was recorded. An own session on ``5_2_route.odb`` that
moved two of the search hub's cells by one site and ended an incremental
global route the same way (``-congestion_iterations 1 -allow_congestion``)
rerouted their 4 nets in under a second with no congestion reported, so the
time goes into the ECO's own set of nets, not into loading the routed
layout's guides; where in that set was not found. A scratch copy of the
ECO with the global route stage's layer adjustments (0.25, and 0.1 on M4 to
M7) set before its incremental start repeated the same repairs (in three
minutes on eight threads) and sat in the same maze routing 22 minutes later;
it was stopped, and the ECO script is unchanged. Neither the ECO's detailed route
nor the final stage, the GDS, the views or a sign-off has run on the mended
RTL's cluster.

Not run
-------

The end of the routed ECO, the final stage and GDS, the cluster's views (one
corner a session), ``signoff run signoff/l2c_cluster.toml --record``, the
project's own checks on the cluster, and the whole ECO revision on a routed
base. The pending rows in ``signoff/pending`` name this state.
