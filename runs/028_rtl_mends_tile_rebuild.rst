Run 028: the interface mends, the tile built again, and a padding trial for the search hub
==========================================================================================

Run 028 takes the RTL with the mends of the six interface cases (design
review I1 to I6) through the bench and the function group of the sign-off
command, builds the tile again from that RTL in an empty build folder and signs it
off, and
tries per-instance padding to spread the search hub's cells, whose patch held
most of the cluster's route violations in run 027. The cluster itself was
not built again on the mended RTL.

Bench and function group
------------------------

Each new check was run on the RTL before the mends and on the mended RTL,
with the same bench.

=====================================  ======================  ===========
check                                  before the mends        mended
=====================================  ======================  ===========
WB poison, invalidation and eviction   fails (poison 0000)     passes
poisoned MIGRATE or FILL keeps line    fails (INVAL misses)    passes
``FIGURE bank_slot_cycles``            13.7057                 6.0000
``FIGURE column_slot_cycles``          7.7258                  6.0000
``FIGURE slot_cycles`` (seed 1, 2)     6.0466, 6.0374          6.0175, 6.0205
routers of 64 and 65 buffers           hang                    pass
stale SYNC answer after the walk       ready after 77 cycles   ready after
                                       before own SYNC left    its own answers
``ahb_hreadyout`` in a clk_fab reset   0 after edge 1          1 from edge 1
=====================================  ======================  ===========

``signoff run signoff/l2c_cluster.toml --only lock,design,bench,coverage,mutants``
passed all four: 15 of 15 bench runs, 99.3% of the lines and 99.1% of the
branches by the design's own bench, 27 of 30 mutants and 17 of 20 in control
logic. Survivors 95 (a queued DATA entry's row read in the stream queue) and
102 (a fill buffer's busy flag in the install's ready) were new: the eight
flits that the mesh stop now holds let the stalled packets of the older
cases leave the tile's queue before the install that they were meant to
meet. A case in ``+test=migrate`` that stalls six reads catches both (victim
choice and row rewrite), and the check then gave 27 of 30 and 19 of 20. At the tile
the bench and coverage passed (99.2% of the lines, 99.5% of the branches),
and mutants 27 of 30 and 18 of 20, with survivors 1 (known), 92 (a fill
buffer never retired after its report) and 96 (a fill buffer's poison flags
reset to ones). A MARK case with four reads ahead of the waiting fill in
``+test=inval_race`` catches 92 (the older case's two reads no longer keep
the DATA in the tile). 96 changes nothing that a port can see: the flags are
cleared again when the buffer is reserved, before any reader can use them.

The reset timings of the specification's Reset table were measured by a
directed probe on both RTLs and are the same: the walk ends at edge 67, AHB
transfers served from edge 68 end OKAY, the first receive credit is sampled
at edge 70, and transmit credits count from edge 3. The first AHB transfer
after a clk_fab reset moved from edge 1 to edge 3.

The tile
--------

``make tile-final tile-views THREADS=8`` from an empty build folder:

============================  ===================  ======================
stage                         run 023              run 028
============================  ===================  ======================
synthesis                     21,621 cells         21,612 cells
placement, setup / hold       see run 023          +48.1 / +9.4 ps,
                                                   22,193 cells, 3.8% SLVT
tree, setup / hold                                 +19.7 / +10.0 ps
global route, setup / hold                         +5.9 / +3.9 ps
detailed route                0 violations         0 violations, 302,954
                                                   um, 93 min on 8 threads
============================  ===================  ======================

The leaf ECO, which moves clock leaf buffers to their sinks and routes again
on the reloaded layout, stopped after its fourth round::

    eco: round 1 stopped on u_fill/lines\[875\]$_DFF_P_/SI with no access point; 2 nets over them stripped
    eco: round 2 stopped on u_fill/lines\[363\]$_DFF_P_/SI with no access point; 2 nets over them stripped
    eco: round 3 stopped on u_queue/entries\[192\]$_DFF_P_/SI with no access point; 3 nets over them stripped
    Error: eco_clock.tcl, 28 eco: detailed routing stopped in round 4: DRT-1231

Each round met a new scan input without an access point, so the tile's
settings now allow ten rounds (``eco_route_rounds``), and the stage was run
again from the detailed route (``make`` with the earlier stages held by
``-o``, on ten threads). Its fifth round routed, with the 24 leaf buffers
moved. The timing ECO on the extracted layout found setup -13.8 ps and hold
-4.0 ps, added or resized 81 cells and routed 645 nets again, and the final
stage read setup +10.0 ps and hold +31.3 ps at SS. The views were written one
corner a session. The whole build took 4 h 48 min, 2 h of it in the leaf
ECO's rounds.

.. image:: 028_tile_routed.png
   :width: 600

The routed tile on the mended RTL (``build/l2c_tile/6_final.png``, scaled).

``signoff run signoff/l2c_tile.toml -j 7 --record`` then took 13 minutes and
gave SIGNOFF PASS with 27 checks passed: setup +10.0 ps and hold +10.1 ps
over 20,706 endpoints, 302,680 um of wire, 85.6 mW, and its figures are in
``runs/signoff.csv``.

Padding for the search hub
--------------------------

Run 027 found that a spine density of 0.45 left the hub's patch as crowded
as before. A scratch build of the cluster (the RTL before the mends, the
tile's views from its placed database) padded every cell of
``u_search_hub`` by two sites a side with ``set_placement_padding
-instances``. Two things stopped it:

- The detailed placer crashed with that padding set, in its padding check
  (``dpl::PlacementDRC::checkPadding`` in ``odb::dbInst::getMaster``), both
  when the padding was set right after reading the database, where repair
  then removed 657 buffers, and when it was set just before the legalization.
- Global placement ignores it. The same floorplan placed with and without the
  padding gave the same hub: 9,937 cells, 710 of them in run 027's patch,
  the densest 10 um square holding 198 cells.

Nothing of the trial is committed. The placed trial read setup -342.4 ps,
mostly on link 1's output leg; with the tile's views taken before its clock
tree, the tree stage then ran out of hold buffers (RSZ-0060 at 28,685), so no
timing figure of the trial stands for a real build.

Not run
-------

The cluster was not built on the mended RTL, so every cluster figure in
``signoff/pending`` still comes from run 027's layout of the earlier RTL. The
ECO revision did not run. ``make signoff`` did not run.
