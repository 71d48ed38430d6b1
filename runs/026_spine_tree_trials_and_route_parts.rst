Run 026: the spine's clock tree without insertion delay, and the route in parts
===============================================================================

Run 026 has two parts. The first tries, on run 023's placement of the
cluster, a spine clock tree that mixes the clock gates with the registers.
The second starts the cluster's detailed route again in a form that can be
continued in a later session.

Spine tree trials
-----------------

Run 025 traced the spine's hold misses to the tree builder's two trees, one
for the clock gates and one for the registers, which part at the clock port.
With ``-no_insertion_delay`` the tree builder hangs the clock gates on the
same tree as the registers. Each trial ran ``flow/cts.tcl`` and
``flow/cts_repair.tcl`` on one thread, on a copy of run 023's
``3_place.odb``, with ``trunk_tree`` set and the settings below added to the
cluster's settings in a scratch file. Hold endpoints are counted before the
repair, timed as the repair times them (``read_repair_constraints``, SS and
FF loaded, estimated wires).

============================  =========  ===================  ====================
                              run 023    no insertion delay   and mixed nets split
============================  =========  ===================  ====================
registers before padding, ps  583-825    534-709              534-709
after padding, ps             761-827    571-708              666-709
padding buffers               892        1,904                2,066
hold endpoints before repair  5,434      548                  521
worst hold before repair, ps  -63.9      -75.2                -50.9
hold TNS before repair, ps    -72,052    -7,999               -4,817
hold buffers of the repair    7,131      1,586                1,576
setup after repair, ps        -0.6       -23.2                +0.1
hold after repair, ps         +7.6       +9.6                 +9.5
cells after repair, no taps   62,834     \-                   58,529
============================  =========  ===================  ====================

Without insertion delay the tree builder puts registers and clock gates on
the same leaf nets, so that a leaf with an early register and a late clock
gate could not be padded as a whole. The padding stopped at 571 ps, and the
early registers (link 1's input registers among them) cost 23 ps of setup
after the repair. ``pad_mixed`` puts the registers of such a net behind a
delay chain of their own (34 nets), and the spread before the balance fell
to 43 ps. The clock gates' subtrees now share their upper levels with the
registers, so that clock reconvergence pessimism removal recovers part of
the derates (12 ps on the worst setup skew path, none in run 023).

The three settings (``trunk_tree``, ``-no_insertion_delay`` in
``cts_options``, and ``pad_mixed``) stay off in the committed settings,
because the cluster in the build folder was built without them and is being
routed. Neither trial was taken to global routing, so its routability,
its flat timing and its skew across both levels were not measured.

Detailed route in two parts
---------------------------

Run 025's route could not end in one session, and it kept its progress only
in memory. The route of run 023's layout was started again at the same
commit's stages (``make THREADS=14 build/l2c_cluster/5_2_route.odb``). It
repeated run 025 exactly for two passes (58,771 and 22,633 violations), and
was then stopped, because at run 025's pace it would have reached only its
24th pass by the session's end.

The route now runs in two stages. ``5_2_1_drt.odb`` holds passes 0 to 11
(``CLUSTER_ROUTE_END_ITER``). ``5_2_route.odb`` continues on that layout through
``eco_route``, which strips the wires over any pin that the reloaded layout
leaves without an access point (DRT-1231) and routes again.

``make THREADS=14 build/l2c_cluster/5_2_1_drt.odb`` then routed run 023's
layout again in 3 h 45 min, of which 3 h 43 min were the router's, and wrote
``5_2_1_drt.odb`` with 265 violations, as many as run 025 had after the same
twelve passes. Its antenna check found none. The passes were faster than
run 025's, which shared the machine with other runs:

=====  ==========  =====  ==========
pass   violations  pass   violations
=====  ==========  =====  ==========
0      58,771      6      1,114
1      22,633      7      920
2      18,789      8      791
3      3,799       9      704
4      2,181       10     363
5      1,448       11     265
=====  ==========  =====  ==========

The violations left are mostly on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing        3      7      0     58      0      8      0      6      0      2      0      3
    Short                0     20      3     14      1      6      0      1      0      7      0      1
    eolKeepOut           0     24      0     15      0     21      0      9      0      0      0      0

.. image:: 026_cluster_route_part1.png

The picture (``flow/save_image.tcl`` at 0.5 um a pixel, from
``5_2_1_drt.odb``) shows the spine's wiring between the tile rows and the
core ports' legs that run from the south edge over tiles 1 and 2.

make reported an error after the database was written, because the route
script had been edited while the run read it (``Ambiguous command name
"te"`` at its last line). The database holds 65,273 routed nets of 65,367.

The continuation was tried on the tile, on a copy of a layout routed for
four passes (``detailed_route -droute_end_iter 3``, 430 violations), with
``ROUTE_FROM=5_2_1_drt`` on eight threads. It stopped twice on DRT-1231, on
the scan enable pins ``u_queue/entries[149]$_DFF_P_/SE`` and
``u_fill/lines[860]$_DFF_P_/SE``; each time eco_route stripped the 8 and 6
nets over the pin and routed again, and the third round went through. The
router does not resume its pass schedule, though. It begins again with its
first passes, so the violations rose before they fell:

=====================  ==========
continuation's pass    violations
=====================  ==========
before (4 passes)      430
0                      1,269
1                      1,193
2                      1,173
3                      803
4                      623
=====================  ==========

The trial was stopped after its fourth pass, so it was not seen to end clean.
A continuation therefore costs more passes than the route would have taken
without the break, and on the cluster every DRT-1231 round costs another pin
access of the whole layout.
