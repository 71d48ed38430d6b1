Run 022: the cluster signed off on its detailed route, and the routed ECO reworked
===================================================================================

Run 022 takes run 021's detailed route of the cluster (``5_2_route.odb``,
kept in the build folder) to GDS without the routed stages, signs it off
whole with the project's own checks, and traces why the routed ECOs' detailed
routes read thousands of violations. The tile was signed off again first,
since its sign-off configuration gained the extra bench in the session before.

Tile sign-off
-------------

``signoff run signoff/l2c_tile.toml -j 4 --record`` on the tile as built in
run 020 (commit 11d0099, unchanged layout) ended::

    SIGNOFF PASS l2c_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal run 020's (setup +20.6 ps, hold +8.8 ps, 21,621 cells), so
``runs/signoff.csv`` is unchanged.

Cluster to GDS without the routed stages
----------------------------------------

``make CLUSTER_ROUTED=5_2_route THREADS=4 build/l2c_cluster/6_final.gds`` ran
the final stage on the detailed route, with no sink move and no routed timing
repair. The final stage's own timing at SS on the extracted layout::

    final: setup wns -137.4 ps, tns -15683.5 ps, hold wns -27.3 ps

The stage took about 15 minutes with the GDS stream; the layout is run 021's
picture with filler added, so no new picture was made.

Cluster sign-off
----------------

``signoff run signoff/l2c_cluster.toml -j 6`` took 2 h 14 min, most of it in
DRC (765 of 3,822 windows) and ended::

    SIGNOFF FAIL l2c_cluster (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, faults

DRC, LVS, routing, grid, macros, crossings, levels, power and the function
group passed. The open and failed items:

- **ir** passed its drop items: VDD 1.48% and VSS 1.67% against 2.0%, on the
  660 and 690 bump points of ``power.sources``. It failed only because the
  pending row from run 019 (2.65% and 2.82%) no longer matched a failure; the
  row is removed. The M7 pair of 0.616 um and V6 cuts at 78 nm, committed
  after run 019's grid trials, are in this layout.
- **record** failed because ``runs/signoff.csv`` has no cluster row; it is
  written only by a run with ``--record``. ``make signoff`` now passes
  ``--record`` at both levels.
- **slack**: setup -137.4 ps at SS on 390 endpoints (worst ``mesh1_rx_flit[54]``
  into link 1's receive register), output setup -117 ps
  (``mesh1_tx_flit[140]``), hold -27.3 ps at SS and -28.1 ps at FF (core
  port 3's request data inputs), and removal -27.4 ps in shift at SS on
  ``rst_fab_n`` into the ``clk_fab`` reset synchronizer's first stage. Run 019
  read setup -242 ps and hold -88 ps without the routed ECO.
- **electrical**: 1,653 pins over the 320 ps slew limit at SS, worst 0.710 ns
  on link 1's input leg; 277 of them are scan enable pins, most in the mesh
  stop's and the hub's buffers.
- **clocks**: port skew 67.0 ps against 58.8 ps, one of 1,089 port registers
  over (``u_mesh_stop/g_column[3].u_column.count[2]``, 689.3 ps against a mean
  of 756.3 ps; run 019 had 79.5 ps and seven over); clock pin slew at TT
  96.0 ps on 21 of 14,759 pins, worst ``u_link0_port/rx_flit_q[30]``, one of
  the far sinks that the routed ECO moves.
- **goals**: ``FIGURE slot_cycles`` 6.0466 (finding P1 of the design review).

The pending rows for slack, electrical and clocks now carry these figures.

The project's own checks
------------------------

Run on the same final layouts, beside the sign-off:

============================  ======  ===============================================================================================
check                         result  figure
============================  ======  ===============================================================================================
scan flush, tile              pass    every chain (19 s)
scan flush, cluster           pass    36 chains (1,210 s)
four-state reset, tile        pass
four-state reset, cluster     pass    25 outputs checked in 35 samples in reset and 200 after
flat timing                   fail    SS func setup -284.0 ps, hold -60.8 ps; SS shift hold -54.7 ps; FF func and shift hold -25.5 ps
``clk_l2`` skew               fail    163.4 ps at SS, 123.0 ps at FF (limit 100 ps)
tile utilization, channels    pass    widest channel 9.936 um
SLVT share                    pass    cluster 2.78% of 60,579 cells; clock cells all LVT
============================  ======  ===============================================================================================

The flat setup miss runs from the link end's ``bus_valid`` in the spine into
tile 0's ``in_rx_flit[107]``, a net that the routed ECO's repair could not
buffer (RSZ-0075). Skew: the tiles' registers lie within 64.4 ps of each
other in each tile and from 645.4 to 768.3 ps across them at SS, the spine's
from 689.1 to 808.7 ps; the latest is a register of column 2's transmit
buffer. Run 016 had 310 ps at SS.

Why the routed ECOs' routes read thousands of violations
--------------------------------------------------------

Detailed routing of a reloaded routed layout was tried on the tile's
``5_2_route.odb`` in scratch sessions:

- With no net changed, with and without an incremental global route first,
  the router stopped about 20% into its first pass on
  ``u_queue/entries[572]``'s SE pin with no access point (DRT-1231), the pin
  where the tile's own leaf stage stops. The first route had reached it.
- The ECO stages' rule for that error stripped every net of each cell within
  2 um of the pin: 181 nets on the tile, many with 30 to 66 pins. The route
  then read 1,305 violations after its first pass and none after its fourth.
  On the cluster the same rule stripped 215 nets near a D pin in the hub's
  queue; with the 15 nets of the moved sinks, a fresh session read 3,771
  violations after 31 minutes, as the stopped stage of run 021 had (3,819).
- Stripping only the nets with a wire within 0.1 um of the pin took 34 nets
  and read 544 violations after the first pass; the DRC report of that pass
  names mostly the stripped nets, and the clock trunks' non-default-rule
  wires against the rails at their cells' pins. Taking the non-default rule
  off the unstripped nets read 1,263 instead of 1,305, so it stays.

So the violations are the stripped nets routed again through a full layout,
roughly in proportion to the number and length of the nets stripped, not
damage from the stopped first round. The flow now strips less:

- On DRT-1231, ``eco_route`` strips only the nets with a wire on M1 or M2, or
  a via from them, within 0.1 um of the pin (``eco_nets_over``). On the
  cluster's hub pin that is 3 nets.
- ``eco_strip`` strips the nets whose pins changed and those with a wire on
  M1 or M2 within 0.2 um of a new, resized or moved cell, in place of every
  net of the cells within 2 um. On the cluster's routed ECO the old rule
  stripped 52,256 nets for 3,378 changed cells (run 019's stripped 67,059);
  on a sample of 954 cells the new one finds 6,871 nets.
- The sink stage no longer routes on its own: ``flow/eco_sinks.tcl`` is
  sourced by ``flow/eco_hold.tcl`` at the cluster (``ECO_SINKS=1``), inside
  the timing ECO's incremental global route, with the extracted wires of
  ``5_2_route`` loaded (``flow/extract.tcl``). One ECO route serves both,
  where each route through the cluster's full layout takes 25 to 30 minutes a
  pass.

The cluster's merged ECO
------------------------

``make -o flow/eco_common.tcl -o flow/eco_hold.tcl THREADS=6
build/l2c_cluster/5_3_eco.odb`` (the holds keep the tile's and the route's
databases, which these edits do not change in content for the cluster's
earlier stages) read on the extracted routed layout::

    eco: before, setup wns -155.6 ps, hold wns -35.6 ps
    eco_sinks: 24 sinks moved
    [INFO RSZ-0034] Found 934 slew violations.
    [INFO RSZ-0039] Resized 147 instances.
    [INFO RSZ-0038] Inserted 791 buffers in 850 nets.
    [INFO RSZ-0094] Found 275 endpoints with setup violations.

The sink moves match run 021's but for one more (arrivals now come from the
extracted wires). A first start of this stage, with the old strip rule,
stripped 52,256 nets and was stopped. The second, with the new rule, had been
in its incremental global route of the repaired nets (FastRoute's maze
routing, read by a debugger's stack trace) for about two hours when the
session ended, and was stopped there; the cause was not traced. The stage
gives that route no layer adjustment, where the cluster's global route stage
gives 0.25 (0.1 on M4 to M7); whether that matters was not tried.

Not run
-------

The tile's ECO stages with the new strip rules were run from a copy of its
``5_2_route.odb`` in a scratch build folder on eleven threads
(``make BUILD=... -o .../5_2_route.odb THREADS=11 .../6_final.odb``):

==========  ==================  ======================  ============================
stage       nets stripped       violations by pass      time of the passes
==========  ==================  ======================  ============================
leaf ECO    8 (was 181)         278, 159, 161, 0        15.6 min (was 15.0 on 12)
timing ECO  580 (was 5,643)     4,100, 544, 342, ... 0  30.0 min (was 48.3 on 12)
==========  ==================  ======================  ============================

Both ended clean with no antenna violation; the timing ECO repaired 79
cells, as in run 020. The final stage then read, at SS on its extracted
layout::

    final: setup wns 24.0 ps, tns 0.0 ps, hold wns 26.2 ps

against 20.6 ps and 21.9 ps for the build folder's tile in the same stage.

Not run
-------

The cluster's routed ECO to its end, its final stage and GDS, and a sign-off
of that layout. The tile in the build folder keeps run 020's layout, made
with the old strip rules; the scratch tile above was not taken to views or
signed off.
