Run 015: clock leaves, and the cluster's global route
=====================================================

Run 015 takes run 014's routed tile through two ECO stages and a whole
``signoff run``, and takes the cluster from its clock tree to detailed
routing. Both were built stage by stage from the committed scripts, not from
one clean ``make signoff``. The tile's stages after detailed routing ran on
six threads, the cluster's on eight.

Tile: clock leaves
------------------

Run 014 missed the clock pin slew at TT (104 ps against 60 ps on 138 pins).
Timing the routed tile at TT showed where: the worst leaf,
``clknet_4_9__leaf_u_tx/flit_clk``, left its BUFx12 at 15 ps and reached
the flops at 99 ps, 29 ps of it in the wire, because the buffer stood 27 um
from its nine flops. Every failing net was such a leaf: the tree builder had
put leaf buffers of gated branches (the queue entries, the outgoing flits,
the fill slices) over the directory and tag SRAMs, and legalization had then
moved them to the SRAM's edge, up to 85 um from their registers.

A new stage, ``flow/eco_clock.tcl``, moves each clock leaf buffer more than
10 um from the centre of its sinks to that centre, with the branch's dummy
loads, legalizes only those cells and routes again only the nets on and
beside them::

    eco_clock: 57 leaf buffers moved, 79 cells placed again, 4572 nets routed again

Detailed routing twice stopped with a pin that had no access point
(DRT-1231, once in each ECO stage). The ECO stages now strip the nets around
such a pin and route again::

    eco: round 1 stopped on u_data/raw_entry\[7\]$_DFF_P_/SI with no access point; 199 nets beside them stripped

Moving the leaves made their registers' clocks earlier, and the extracted
layout was -17.9 ps in setup and -12.0 ps in hold. The timing ECO (now with
slew and load repaired 10% inside their limits) added 38 slew buffers and 60
hold buffers and swapped three cells' Vt, and routing ended with no
violations.

``signoff run signoff/l2c_tile.toml --record`` then failed only on the two
pending rows, because nothing failed under them any more::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/SS: nothing fails under the pending row l2c_tile:electrical:slew/*/SS: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/slew/*/TT: nothing fails under the pending row l2c_tile:clocks:slew/*/TT: remove the row

Both rows were removed from ``signoff/pending``, and the whole run was
repeated without ``--record``::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS l2c_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=======================  ==============  ==============
figure                   run 014         run 015
=======================  ==============  ==============
setup slack, func SS     +10.1 ps        +10.2 ps
hold slack, func FF      +9.4 ps         +8.4 ps
clock latency SS         305 ps          304 ps
clock skew               72 ps           59 ps
port register skew       41 ps           33 ps
clock pin slew TT        104 ps          58.0 ps
pins over 320 ps slew    1               0
placed cells             23,980          24,012
power                    85.6 mW         85.6 mW
static IR drop           0.39%           0.38%
DRC, router markers      0, 0            0, 0
=======================  ==============  ==============

The scan flush (four chains of 1,044) and the four-state reset check (21
outputs) pass on run 015's final netlist.

.. image:: 015_tile_routed.png

Cluster: global route
---------------------

The cluster's tree was rebuilt on run 014's tile views, with the same result
as in run 014 (setup -15.0 ps, hold +9.5 ps, 3,386 hold buffers). Global
routing with the flow's adjustment of 0.25 on every layer spent 43 extra
iterations (66 minutes) on overflow. Repair on the global routes then ran
for over half an hour without finishing its first pass: a stack sample showed
each inserted buffer re-running the router's overflow iterations
(``RepairDesign::makeRepeater`` under ``GlobalRouter::updateDirtyRoutes`` and
``FastRouteCore::run``). The run was stopped.

The repairs after global routing now read estimated wires, and the changes are
routed once at the end (``grt_repair_wires placement``). A second run with
the same adjustments finished global routing in 78 minutes, and its repair
took seconds (30 slew buffers, 11 resizes, 4 hold buffers). But on the global
routes, setup was at -3.3 ns and hold at -4.1 ns::

    grt: setup wns -3314.7 ps, tns -1809965.2 ps, hold wns -4102.2 ps

The guides showed why: 334 nets had more than 200 um of wire beyond one and a
half times their bounding box, up to 930 um. Every signal net of
``u_mesh_stop/flit_tx_credit[5]``, for example, took 820 to 870 um of guides
for pins 30 to 60 um apart. The overflow had been cleared by detours, spread
over the spine from x = 140 to 900 um.

The spine's cells fill about a seventh of its band, so M4 to M7 carry little
pin access. A third run kept 90% of M4 to M7 (adjustment 0.1) and 0.25 on M2
and M3:

================================  ==============  ==============
figure (cluster global route)     0.25 on all     0.1 on M4-M7
================================  ==============  ==============
extra iterations                  43              17
global routing time               78 min          8 min
wire length                       2.12 m          1.90 m
nets with over 200 um of detour   334             107
longest detour                    930 um          400 um
setup WNS on the global routes    -3315 ps        -594 ps
setup TNS                         -1810 ns        -32.8 ns
hold WNS                          -4102 ps        -27.5 ps
================================  ==============  ==============

The worst remaining detours are on the core ports (``core_req_*``) and on two
mesh stop nets of over 100 pins. The plan has the core ports rise 154 um over
tiles 1 and 2 on M7. On these global routes they instead run east along the
south margin on M2 to M6 and rise through the channel between tiles 1 and 2
on M3, up to 400 um beyond their bounding box. Over the south row of tiles the
guides of the whole cluster hold no M7 at all, apart from 62 boxes in the
channel at x = 480 um, although the tile's abstract blocks only M1 to M6 and
the cluster's M7 straps take about a tenth of the tracks. The core port nets
also carry the worst setup paths: ``core_req_valid[1]`` reached its hold
buffer with 2.2 ns of slew, because the repair had judged it on the estimated
154 um. Detailed routing of this third global route was started (see below).

Scratch sessions on the tree's database then routed only 14 of the core port
nets (``core_req_valid`` and ``core_req_data[0]`` to ``[9]``):

===============================================  ============  =====================
change in the scratch session                    M7 resources  ``core_req_valid[1]``
===============================================  ============  =====================
none                                             2,429,425     margin and channel
every supply shape removed                       2,734,426     margin and channel
tiles unplaced                                   2,429,425     margin and channel
tile abstract without obstructions               2,429,425     margin and channel
tile abstract without obstructions or pins       2,429,425     margin and channel
tile instances deleted                           9,121,240     straight up on M7
tile abstract's class read as CORE, not BLOCK    9,121,240     straight up on M7
===============================================  ============  =====================

Every variant that kept the tiles as blocks still needed 15 extra iterations
for these 14 nets. Global routing therefore takes every layer up to M7 away
over each instance of a BLOCK class, whatever its abstract holds; M7's
resources fall to about a quarter, which matches the share of the die outside
the tiles. With the tile's class read as CORE, M2 to M6 kept their resources
over the tiles (3,886,752 on M2, as with the blocks), so the abstract's
obstructions were still honoured, and M7 opened. The plan's route of the core
legs over tiles 1 and 2 on M7 is thus not available to the global router while
the tile is a BLOCK.

The flow now reads the tile as CORE while the global router builds its grid
(``grt_core_masters``), and as BLOCK for every other step. A fourth global
route of the same tree, with the adjustments of the third, gave:

================================  ==============  ==============
figure (cluster global route)     tile as BLOCK   tile as CORE
================================  ==============  ==============
M7 resources                      2,429,425       9,121,240
extra iterations                  17              3
global routing time               8 min           2 min
wire length                       1.90 m          1.85 m
setup WNS on the global routes    -594 ps         -233 ps
setup TNS                         -32.8 ns        -23.5 ns
hold WNS                          -27.5 ps        -40.9 ps
================================  ==============  ==============

60 nets keep over 200 um of guides beyond one and a half times their
bounding box; the seven longest are mesh stop nets of 78 to 113 pins, whose
trees are long by nature, and the rest were not looked at. The worst setup paths are link 1's output leg, from the port
registers near x = 300 um to the east pins (-233 ps on ``mesh1_tx_flit[74]``),
and the worst hold paths are core port inputs (-40.9 ps on
``core_req_data[69]``), whose wires are now shorter than the placement's
estimate that their hold buffers were sized on. This global route was not
taken on to detailed routing. The third global route's detailed route had
ended its first pass with 44,624 violations and was stopped in its second,
once the fourth global route had replaced it.

Not run
-------

The cluster was not routed in detail, streamed or signed off, so flat timing,
the cross-level skew, the cluster's scan flush and reset check and its
sign-off are still open. The tile views that the cluster's tree and global
route used are run 014's; run 015's views differ in the flits' clock arrival.
The final stage's own timing report reads no parasitics (its wire delays are
zero), so its figures are not used here.
