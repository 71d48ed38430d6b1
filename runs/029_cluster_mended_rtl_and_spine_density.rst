Run 029: the cluster on the mended RTL, and the spine's pin density
===================================================================

Run 029 builds the cluster on the mended RTL (design review I1 to I6) on
run 028's tile views, from synthesis to global route, and starts its
detailed route. The route's markers after three passes followed the signal
pin density of the spine's cells, so the spine was placed again at a lower
density and its route started again. Neither route reached the end of its
first part (passes 0 to 11) in this run.

The build folder held run 028's tile; the cluster's stages ran from
synthesis (``make THREADS=8``, then ``THREADS=7`` and ``THREADS=8``, with
``make -o`` holds on the tile's views and GDS so that the tile was not
built again).

Synthesis and the first placement
---------------------------------

The mended spine synthesized to 51,162 cells with 18,238 flops (run 011:
40,994 cells), most of the growth in the column slices' flit buffers, which
now hold eight flits for each tile. Placed, the spine has 60,225 cells
(run 012: 49,027), and the cluster 8 x 22,193 + 60,225 = 237,769.

With run 027's committed settings (``place_density`` 0.45):

==========================  ==============================================
stage                       result
==========================  ==============================================
placement                   setup -0.6 ps, hold +12.1 ps, 60,225 cells
clock tree and repair       registers 546 to 753 ps at SS before padding,
                            717 to 753 ps after (1,618 padding buffers);
                            2,590 hold buffers; setup -0.5 ps, hold +9.9 ps
global route with repair    no overflow (M2 31%, M4 35% used); 657 hold
                            buffers; setup -3.0 ps, hold +7.5 ps; 72,482
                            cells; 34 minutes
==========================  ==============================================

A routability-driven global placement (``global_placement
-routability_driven``, through the new ``place_options`` setting, in a
scratch folder) ran six routability passes, reverted a divergence, and
lowered the search hub's densest 10 um square from 11.6 to 10.3 signal pins
per square micron; it was not kept.

Detailed route at 0.45
----------------------

``make THREADS=14 build/l2c_cluster/5_2_1_drt.odb`` started at 12:47 UTC:

=====  ==========  =========  ====================================
pass   violations  time       run 027's rebuild (0.45, old RTL)
=====  ==========  =========  ====================================
0      74,069      36 min     51,954
1      28,104      47 min     17,392
2      23,724      48 min     14,096
=====  ==========  =========  ====================================

``flow/count_route_markers.py`` on the report after pass 2
(``5_2_1_drt_drc.rpt-2.rpt``) put 23,713 of the 23,724 markers in the spine's
channel and 13,818 at x 380 to 500 um around the search hub, mostly end of
line keep-outs, spacing and shorts on M2 to M4. The squares with the most
markers were those that ``flow/report_crowding.tcl`` found densest in signal
pins: 1,296 markers at x 470 um, y 190 um (16.7 pins per square micron at
global route, the hub's decoders and their buffers) and 515 at x 320 um,
y 190 um (12.4). Over the channel's 833 squares of 10 um:

=======================  =======  =======  ====================
pins per um2 at the      squares  markers  markers a square
global route
=======================  =======  =======  ====================
0 to 2                   494      334      0.7
2 to 4                   56       545      9.7
4 to 6                   57       1,380    24.2
6 to 8                   62       1,793    28.9
8 to 10                  139      10,302   74.1
10 to 12                 23       7,536    327.7
12 to 14                 1        515      515
16 to 18                 1        1,296    1,296
=======================  =======  =======  ====================

The tile, whose densest squares hold up to 15 pins per square micron, left
2,836 markers after its pass 2 and routed clean, so the rate is the
cluster's, not a rule. At this pace the first part would have ended after
17:40 UTC; the route was stopped in its fourth pass.

The spine at 0.30
-----------------

The same floorplan was placed at ``place_density`` 0.30 in a scratch
folder, each stage on one thread, and taken through the tree and the global
route:

==========================  ===================  ===================
                            0.45                 0.30
==========================  ===================  ===================
placement, setup / hold     -0.6 / +12.1 ps      -1.0 / +12.2 ps
densest square, placed      16.3 pins per um2    8.8
tree: padding buffers       1,618                2,210
tree: hold buffers          2,590                2,282
global route, setup / hold  -3.0 / +7.5 ps       +0.1 / +8.3 ps
global route demand         3,493,656            3,659,734 (+4.8%)
cells at global route       72,482               73,654
densest square, routed      16.7 pins per um2    11.5
squares above 8 pins/um2    164                  7
==========================  ===================  ===================

Counted with the rates of the table above, the 0.30 layout's squares would
carry about 11,500 markers after pass 2, against the 23,708 that the same
rates give (and the route found) at 0.45. The setting is now 0.30. The
0.30 stages were copied into the build folder in place of the 0.45 ones, and
their route started at 15:17 UTC (``make THREADS=14``); they were built on
one thread, where the committed flow runs at the thread count it is given,
so a rebuild at another count need not place every cell where they stand.

.. image:: 029_spine_grt_density_045.png

.. image:: 029_spine_grt_density_030.png

The pictures (``flow/save_image.tcl`` with ``IMAGE_AREA`` 300 150 560 235
at 0.25 um a pixel, from the two ``5_1_grt.odb``) show the spine between the
tile rows at 0.45 and at 0.30.

Detailed route at 0.30
----------------------

``make THREADS=14 build/l2c_cluster/5_2_1_drt.odb`` on the 0.30 layout
started at 15:17 UTC. Before routing, the leaf move took 177 clock leaf
buffers to their sinks (97 at 0.45).

=====  ==================  ==================
pass   0.45                0.30
=====  ==================  ==================
0      74,069 (36 min)     56,899 (39 min)
1      28,104 (47 min)     15,500 (49 min)
2      23,724 (48 min)     11,184 (32 min)
=====  ==================  ==================

After pass 2 the 0.30 route had 11,184 markers, as the rates of 0.45 had
foretold (about 11,500), 5,624 of them around the search hub (0.45: 13,818),
and its densest square held 388 (0.45: 1,296). They are again end of line
keep-outs, spacing and shorts on M2 to M4. The route was in its pass 3 when
this record was written and had not written its database; a later route
starts again from ``5_1_grt.odb``.

Late change on the global routes
--------------------------------

``make eco-trial`` (one thread, 6 minutes) ran the late change's script on
the 0.30 layout's global routes. At the late change's budgets the base read
setup -113.8 ps on link 1's legs. The script removed the 1,606 leg
repeaters, moved the 296 link 1 pins to M7 of the north edge, added 1,196
cells and resized 18: 2,820 of 73,654 spine instances (3.83%, limit 10%),
with setup +3.3 ps (link 1 +102.7 ps) and hold +10.0 ps on its own global
routes. The faulty input of ``tests/cases/run_eco_share_bad.sh`` set a limit
of 4%, which this base no longer exceeds; it now sets 3%.

The case then passed: the script stopped with its share error at 3.83%
against 3% and wrote no database (4 minutes on one thread).

Bench
-----

``make outbound-rate`` on the mended RTL (commit bb3daae) gave 0.400 flits a
cycle, as on the RTL before the mends (finding P2).
