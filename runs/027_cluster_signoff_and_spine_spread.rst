Run 027: the cluster signed off on its first route part, and the spine spread out
===================================================================================

Run 027 has three parts. It takes run 023's cluster, routed for twelve passes
in run 026 (``5_2_1_drt.odb``, 265 violations), through the final stage and
GDS and signs it off with ``--record``, and runs the project's own checks on
it. It finds where the route's violations stay, and tries a continuation of
the route in single steps. And it rebuilds the cluster in a scratch build
folder with the settings that run 026's tree trials and this run's route
findings call for, up to global route and into the first detailed route
passes.

Sign-off of the first route part
--------------------------------

``make THREADS=8 CLUSTER_ROUTED=5_2_1_drt build/l2c_cluster/6_final.gds``
(with the date holds of the earlier runs, so that only the final stage and
the stream ran) took run 026's database to the final layout in about 15
minutes. The final stage's own report read setup -164.0 ps (TNS -11,207.9 ps)
and hold -54.7 ps on the extracted layout, against -0.9 and +6.5 ps at the
global route. The worst setup path is link 1's input leg
(``mesh1_rx_flit[21]`` into ``u_link1_port/rx_flit_q[21]``), whose last
repeater drives 43 fF at 324 ps of slew; the worst slews (556 ps) are on the
mesh stop's column logic.

``signoff run signoff/l2c_cluster.toml -j 7 --record`` then ran for 2 h 15
min (17:26 to 19:41 UTC; the detailed route check alone 2 h 14 min, the DRC
deck on 765 of the die's 3,822 windows) and gave SIGNOFF FAIL: 23 checks
passed, routing, DRC and LVS failed, and slack, clocks, electrical and goals
are open. Its figures are in ``runs/signoff.csv``.

===========  =======================================================
check        result
===========  =======================================================
routing      232 violations in 26 rules and 41 shorts between nets;
             no net open
drc          30 markers in 8 rules (M4.S.2 8, M7.S.1 8, M5.S.2 4,
             V4 4, V5 2, V6 1, M4 and M7 bends 3)
lvs          28 shorts, one of them joining VDD, VSS,
             ``core_req_data[33]`` and ``core_req_data[34]``; no open
slack        setup -164.0 ps at SS on 264 of 31,610 endpoints, -22.0
             ps at TT; output setup -74.3 ps; hold -54.7 ps at SS
             (476 endpoints), -36.5 ps at FF (1,441), in both modes
clocks       port skew 70.8 ps against 58.8 ps (8 of 1,088 port
             registers); clock pin slew 69.6 ps at TT on 17 of 14,759
electrical   1,608 pins over the 320 ps slew limit at SS, worst
             556 ps in the mesh stop's column logic
ir           VDD 1.48%, VSS 1.67% (passes)
goals        slot 6.047 cycles against 6.0 (open, finding P1)
===========  =======================================================

The routing, DRC and LVS failures lie where the router left its violations:
the search hub's patch (x 420 to 425 um, y 182 to 188 um), the mesh stop's
link end (x 330 to 350 um, y 186 to 192 um), and one M7 spot over tile 1
(x 408.8 um, y 83.6 um). The removal miss of run 022 on ``rst_fab_n`` in
shift mode is gone.

The project's own checks ran on the same layout
(each as ``make signoff`` runs it):

============================  =====================================  ======
check                         result                                 time
============================  =====================================  ======
scan flush, cluster           PASS, 36 chains                        1031 s
reset X, cluster              PASS, 25 outputs                       45 s
flat timing                   FAIL: SS func setup -237.3 ps, hold    234 s
                              -60.1 ps; FF func hold -38.1 ps; SS
                              shift hold -20.5 ps; FF shift hold
                              -32.5 ps
clk_l2 skew                   FAIL: 149.1 ps at SS, 121.8 ps at FF   224 s
                              (spine alone 130.4 ps at SS; each
                              tile 63.8 ps)
utilization and channels      PASS, channels 9.936 um                18 s
SLVT share                    PASS, 2.84% of 64,179 cells            26 s
============================  =====================================  ======

Route violations by place
-------------------------

The route's DRC reports after every second pass were counted by place
(``5_2_1_drt_drc.rpt-N.rpt``). Nearly all lie in the spine's channel between
the tile rows (y 152 to 232 um), and a third to a half of them in one patch
of 30 by 20 um at x 410 to 440 um, y 175 to 195 um:

=====  ==========  =============  ==========
pass   violations  spine channel  hub patch
=====  ==========  =============  ==========
2      18,789      18,755         3,095
4      2,181       2,169          1,044
6      1,114       1,102          494
8      791         779            384
10     363         354            186
11     265         256            165
=====  ==========  =============  ==========

In ``3_place.odb`` the patch held 1,896 cells (270 um2 of its 600), most of
them the search hub's comparators: 260 XNOR2x2, 230 AO21x1, 215 SDFHx1,
145 BUFx2, 143 XOR2x2. After the tree and the repairs it held 2,049 (238
BUFx2). At a placement density of 0.60 the spine's logic had gathered
between x 310 and 460 um, with up to 56% of each 10 um square in cells,
while the channel runs 977 um. Global route showed no overflow (M2 at 29%,
M4 at 31%), so the crowding is one of pins and short wires, which only the
detailed route sees.

Route continuation in single steps
----------------------------------

A second ``detailed_route`` on a routed layout starts the pass schedule again
(run 026). ``detailed_route -single_step_dr`` followed by ``drt::step_dr``
runs one pass at a time with given settings. On the tile's four-pass layout
(430 violations), two passes that rip up only the nets at a violation
(rip-up mode 0) did nothing, since a reloaded layout has no violation
markers. A first pass that rips up every net (mode 1, worker size 7, maze
end 3, DRC cost 8, marker cost 0, fixed shape cost 8, decay 0.95) stood at
17,010 violations after 30% of the tile and 23,315 after 60%, against 1,269
for the whole of the ordinary continuation's first pass. The cluster's
equivalent was at 16,547 after 10%. Both were stopped, and the flow keeps
the ordinary continuation. The router's own settings for its first pass are
not known here; they are not the ones tried.

Scratch rebuild with the spine spread
-------------------------------------

The cluster was built again from its synthesis netlist in a scratch build
folder (the tile's views linked in) with these settings, now committed:

- ``place_density`` 0.45 in place of 0.60;
- ``-no_insertion_delay`` in ``cts_options``, ``trunk_tree`` and
  ``pad_mixed`` (run 026's tree trials);
- link 0's port registers held at the link end (``link0_registers_east``
  25 um, 40 um wide), which put 444 port cells in x 930.7 to 970.7 um; the
  ECO now rebuilds only link 1's legs (``eco_rebuilt_legs``).

``make BUILD=... THREADS=7`` ran the stages from scan insertion to global
route in under an hour (``2_1_scan.odb`` written at 17:23 UTC,
``5_1_grt.odb`` at 18:17).

==============================  ============  ============
                                run 023       run 027
==============================  ============  ============
placement setup / hold, ps      -1.0 / 12.0   -0.9 / 11.9
hub cells in the patch, placed  1,775         1,516
densest 10 um square            56%           50%
hold buffers after the tree     7,131         2,481
cells after the tree            62,834        60,832
tree stage setup / hold, ps     -0.6 / 7.6    -0.3 / 9.6
hold buffers at global route    1,192         886
cells at global route           64,179        62,014
global route setup / hold, ps   -0.9 / 6.5    0.0 / 6.7
global route overflow           0             0
==============================  ============  ============

Before padding the tree's registers arrived from 546 to 739 ps at SS, and
after three padding passes (1,784 buffers, 32 mixed nets split) from 704 to
740 ps. Four delay buffers on the tiles' trunk branches spread them over
25 ps.

.. image:: 027_spine_place_before.png

.. image:: 027_spine_place_after.png

The pictures (``save_image`` of the area x 200 to 560 um, y 150 to 235 um
at 0.25 um a pixel, from the two ``3_place.odb``) show the spine's cells
between the tile rows before and after.

The late change's script ran on these global routes as
``tests/cases/run_eco_share_bad.sh`` runs it (one thread). At the case's old
limit of 5% it went through: 1,263 cells added, 28 resized and 1,677 leg
repeaters removed, 2,968 of 62,014 spine instances (4.79%), with setup
+0.1 ps (link 1 +102.6 ps) and hold +9.2 ps on its own global routes. The
case's limit is now 4%, where the script stopped as it should.

Detailed route of the rebuild
-----------------------------

``make BUILD=... THREADS=12`` started the rebuild's first route part
(passes 0 to 11) at 19:47 UTC, after the sign-off had ended, beside a CI
trial on two threads. Its first three passes, against run 026's route of
run 023's layout on fourteen threads:

=====  ==================  ==================
pass   run 026             run 027 rebuild
=====  ==================  ==================
0      58,771 (31 min)     51,954 (38 min)
1      22,633 (40 min)     17,392 (48 min)
2      18,789 (29 min)     14,096 (33 min)
=====  ==================  ==================

Counted by place in the report after pass 2, 14,068 of the 14,096 lie in
the spine's channel and 3,309 in the search hub's patch (run 026: 3,095),
2,400 of them in its 20 um square at x 420 um, y 180 um. Spreading the
spine took a quarter off the total but did not relieve the patch: the hub's
cells there fell only from 1,775 to 1,516. The patch's violations are end of
line keep-outs (1,483), shorts (691) and spacing (567), on M2 (1,154), M4
(950) and M3 (830), nearly all between the hub's own nets; 81 involve a
clock net. The route was still running when this record was written and
will not reach its twelfth pass in this session.
