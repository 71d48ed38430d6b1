Run 032: the SYNC exchange number across a reset of both domains, and the tile rebuilt
======================================================================================

Run 032 mends the SYNC exchange number (review row I7, commit fa2eb59), runs
the function group on it, rebuilds the tile from an empty build folder, and
starts the cluster on the current RTL again. The build folder of runs 028 to
031 was gone: the machine had been replaced, so every stage below was built
from the committed files.

The exchange number
-------------------

With both resets low together the reset tree drove ``exchange_rst_n`` low,
and the link end cleared its exchange number. The first exchange after a
reset of both domains therefore carried the number of the first exchange
after power-up, so the answers of an exchange that such a reset cut matched
it. Now no reset clears the number: it starts from its power-on value and
advances at each ``SYNC`` sent (``rtl/spine/l2c_link_end.sv``), and
``exchange_rst_n`` is gone from the reset tree, the mesh stop and the top.

``+test=reset_l2`` gains the case: the cluster is started as at power-up,
runs 800 cycles, then ``rst_fab_n`` falls, ``rst_l2_n`` falls one to five
cycles later and stays low 12 to 20 cycles, ``rst_l2_n`` rises and then
``rst_fab_n`` two ``clk_fab`` edges later. One answer of the cut exchange is
put on each link once the new ``SYNC`` has left, and the home's own answers
are held 60 cycles. On the RTL before the mend the run fails::

    [11400] BENCH FAIL: SYNC exchange (stale answer after a reset of both domains): request port ready 81 cycles after rst_l2_n rose, ...

and after it passes, with the note ``number 6 after 5, SYNC left 72 cycles
after the release, ports ready after 133``.

Then, at commit fa2eb59:

- ``make bench``, the spine smoke run and ``reset_x --rtl`` of the cluster
  passed. The four-state bench of ``reset_x`` advertises no credits, so the
  cluster's ``SYNC`` never leaves there, and the number's unknown power-on
  value is not seen on a port.
- ``signoff run signoff/l2c_cluster.toml --only
  lock,design,bench,coverage,mutants -j 5``: 15 of 15 bench runs passed,
  coverage 99.3% of the lines and 99.1% of the branches, mutants 27 of 30
  and 19 of 20 in control logic, with 16, 23 and 101 left. Only ``BANKS`` =
  8 was run, since the reference model fixes eight banks.
- ``.ci/run`` from a clean clone with an empty ``HOME`` (``THREADS=6``):
  17 of 17 steps passed.

At commit 1e991a1 (the same RTL and bench), ``tests/cases/run_bench.sh``
passed its twelve runs, and ``tests/cases/run_bench_seeds.sh`` (seeds 1 to
100 of each of its ten tests, six at a time) passed all 1,000 runs; its
``reset_l2`` runs drew 42 of the 45 pairs of lead (one to five cycles) and
low time (12 to 20 cycles) of the reset of both domains. The same bench on
the RTL before the mend (``rtl/`` of commit fa2eb59's parent) failed
``reset_l2`` on all 100 seeds, each with the SYNC exchange check (the ports
ready 80 or 81 cycles after ``rst_l2_n`` rose, and the new ``SYNC``
carrying the cut exchange's number). ``.ci/run`` on commit 1e991a1 from a
clean clone with an empty ``HOME`` (``THREADS=6``, at low priority beside
the tile's build) passed 17 of 17 steps in about 21 minutes.

The bench and its reference model are built for ``BANKS`` = 8 only. With
``BANKS`` = 6 the cluster's RTL passes Verilator's lint with no error, but
no bench runs that configuration.

The tile
--------

``make tile-final tile-views THREADS=8`` from an empty build folder, on the
tile's RTL of commit e258145 (unchanged since):

============================  ======================  ======================
stage                         run 028                 run 032
============================  ======================  ======================
synthesis                     21,612 cells            21,612 cells
placement, setup / hold       +48.1 / +9.4 ps,        the same
                              22,193 cells, 853 SLVT
tree, setup / hold            +19.7 / +10.0 ps        the same
global route, setup / hold    +5.9 / +3.9 ps          the same
detailed route                0 violations,           the same, in 91 min
                              302,954 um, 93 min
leaf ECO                      five rounds, about 2 h  no route, 2 min
timing ECO, before            -13.8 / -4.0 ps         -12.9 / -3.8 ps
timing ECO, repaired          +13.5 / +10.0 ps,       +14.3 / +10.0 ps,
                              81 cells, 645 nets      81 cells, 650 nets
final stage, setup / hold     +10.0 / +31.3 ps        +8.8 / +25.1 ps
sign-off                      PASS, setup +10.0 ps,   PASS, setup +8.8 ps,
                              hold +10.1 ps           hold +5.1 ps
============================  ======================  ======================

The build to the detailed route repeated run 028's figure for figure (eight
threads both times), and took 1 h 38 min. The route stage had moved 67
clock leaf buffers to their sinks before the detailed route. The leaf ECO
on the routed layout then moved the 24 leaf buffers still more than 10 um
from their sinks' centre, and legalization put every one of them back where
it stood (``eco_clock: 24 leaf buffers moved, 0 cells placed again, 0 nets
routed again``): 19 of those centres lie over an SRAM. With nothing changed,
its detailed route had still ripped up and routed the whole tile again in
its first pass, and met a scan input without an access point in each of
four rounds (run 028). ``flow/eco_clock.tcl`` now routes only when a cell or
a net changed, so the routed layout stands and the stage took two minutes.
The round of run 032 that was under way when this was found was stopped.

The timing ECO therefore repaired on the route stage's own extraction, and
its detailed route met the same four scan inputs without an access point
(``u_fill/lines[875]``, ``u_fill/lines[363]``, ``u_queue/entries[192]``,
``u_queue/entries[98]``, 40 to 62 um from any moved buffer), one a round,
about 25 minutes each, and routed in its fifth. Its router report
(``reports/5_3_eco_drc.rpt``) lists 2,733 markers, while sign-off's routing
check below found no rule violation, no short and no open and read no
router marker in the layout; the stage's log, which would show how the
fifth round ended, was overwritten (below), so the cause of that difference
is not known. The stage took 1 h 54 min, the final stage, GDS and the three
views six minutes, and the whole build 3 h 37 min on eight threads, without
the stopped round (run 028: 4 h 48 min). The timing ECO now meets the four
rounds that the leaf ECO met before; a leaf ECO that routed afresh, or a
timing ECO that took every wire off as the cluster's does, was not tried.

A script that was to start the cluster after the tile marked the tile's
stages up to date with ``make -t``, since the leaf ECO's script had changed
only in a comment after its stage. ``make -t`` touched ``5_2_leaf.spef`` but
not ``5_2_leaf.odb`` (the two are one grouped target), so the cluster's
``make`` ran the leaf ECO again (the same database and extraction, byte for
byte in size, in two minutes) and started the timing ECO again on fourteen
threads, overwriting its log. That was stopped after nine minutes, before
it wrote anything; the tile's stages were then touched in order by hand, and
``make -q tile-final tile-views`` found nothing to do.

``signoff run signoff/l2c_tile.toml -j 6 --record`` gave SIGNOFF PASS with
27 checks passed in about 19 minutes, beside the stopped ECO run and the
cluster's first stages: setup +8.8 ps (func, SS), hold +5.1 ps (FF), 302,708
um of wire, no router marker, 85.6 mW, static IR drop 0.46%, clock pin slew
47.6 ps, clock skew 68.4 ps, port skew 39.7 ps, coverage 99.2% of lines and
99.5% of branches, and mutants 29 of 30 (one more proved equivalent) and
19 of 20 in control logic, with tile 1 and tile 96 left as in run 028. Its
figures are in ``runs/signoff.csv``. The hold margin is half of run 028's
(+10.1 ps); the project's flat timing check, which reads both levels
together, runs only on a finished cluster.

.. image:: 032_tile_routed.png
   :width: 600

The routed tile (``build/l2c_tile/6_final.png``, scaled).

The cluster
-----------

A scratch build of the cluster on the placed tile's views
(``VIEW_STAGE=3_place``, as CI writes them, seven threads, beside the
tile's build) placed with setup -1.0 ps and hold +12.2 ps (61,076 cells),
and then stopped in the repair after its tree with ``RSZ-0060`` after
30,934 hold buffers (hold -1,433 ps): in those views the tiles' flops
arrive at 2,279 ps at SS (738 ps on the routed tile's views below), and the
tree stage delayed the spine's registers to meet them (76 and 80 balance
buffers ahead of the root). The placed tile's views serve synthesis and
placement only.

``make THREADS=14 build/l2c_cluster/5_1_grt.odb`` on the tile of run 032,
from commit d2ae19b, took 59 minutes (the first six beside the tile's
sign-off):

============================  ===========================================
stage                         run 032
============================  ===========================================
synthesis                     37 s
placement, setup / hold       -1.2 / +12.2 ps (TNS -1.7 ps), 60,999
                              cells, 1,526 SLVT (2.5%)
tree                          registers 559 to 785 ps at SS, 748 to 812
                              ps after three padding passes (2,211
                              buffers); macro flops 775 ps after two
                              balance buffers
repair after the tree         setup -0.5 ps (TNS -0.8 ps), hold +10.0
                              ps, 2,426 hold buffers
global route, repaired        setup +0.3 ps, hold +7.0 ps, no overflow
                              (M2 29.5%, M4 39.6% used), 594 hold
                              buffers, 73,488 cells
============================  ===========================================

Run 029 (the RTL before I7's mend, the same settings, one thread) read
-1.0 / +12.2 ps when placed (60,886 cells), -2.0 / +9.9 ps after the tree
and +0.1 / +8.3 ps at global route (73,654 cells). ``make check-floorplan
LEVEL=l2c_cluster CHECK_STAGE=5_1_grt`` passed (18,237 scan flops of
18,245, 8 exempt). ``make eco-trial THREADS=1`` ran the late
change on these global routes in about seven minutes: before it, link 1
read -113.6 ps at the late change's budgets (251 misses, all on link 1's
legs); it moved the 296 link 1 pins to the north edge, took out the 1,608
leg repeaters, added 1,225 cells and resized 5, 2,838 of 73,488 spine
instances (3.86%, limit 10%), and read setup +3.1 ps (link 1 +104.9 ps) and
hold +10.0 ps on its global routes (run 029: 3.83%, +3.3 ps, link 1 +102.7
ps). The case of ``tests/cases/run_eco_share_bad.sh`` stops it at 3%.

.. image:: 032_cluster_placed.png
   :width: 600

The placed cluster (``build/l2c_cluster/3_place.png``, scaled): the eight
tiles and the spine's cells between the rows.

The cluster's detailed route, routed ECO, final stage, GDS, views and
sign-off were not started: passes 0 to 11 alone took 2 h 57 min in run 030,
more than the working day had left.

The late change on a routed base
--------------------------------

``eco/link1_north.tcl`` on the routed base now takes every wire off after its
changes when ``eco_route_afresh`` is set (the cluster's settings set it), and
``eco/eco.mk`` splits its detailed route into passes 0 to 4
(``5_3_1_eco.odb``, ``CLUSTER_ECO_END_ITER``) and the rest on that layout
(``5_3_eco.odb``, ``flow/route_detail.tcl``), as the base's routed ECO does.
Before, its detailed route on the routed layout would have ripped up every
net in one pass 0 with no database written until the end. This has not run:
there is no routed base on the current RTL.
