Run 019: cluster sign-off without its ECO, grid trials and a new global route
=============================================================================

Run 019 signs off run 018's cluster as routed, without its timing ECO, on the
tile-centred bump array. It also traces the drop at the tiles' centres, tries
grid variants on the floorplan, and builds the cluster again to its global
route with the new grid and two routing changes.

Routed ECO
----------

The routed ECO (``flow/eco_hold.tcl``) ran on run 018's detailed route for
about two hours on twelve threads and was then stopped. Before it the
extracted layout read::

    eco: before, setup wns -249.9 ps, hold wns -85.5 ps

Its repairs added or resized 9,084 cells, most of them hold buffers, and the
nets next to them were 67,059 of the design's nets::

    eco: 9084 cells added or resized, 67059 nets routed again

The incremental global route then re-routed nearly the whole cluster, and it
was still in its maze routing after an hour. An ECO that strips every net
beside a changed cell can't serve a layout with thousands of hold misses. The
misses have to be repaired before detailed routing (see the new global route
below).

Sign-off of the unrepaired layout
---------------------------------

The final stage ran on ``5_2_route`` in a scratch folder, which took
3 minutes, and the GDS stream 2 minutes. A scratch copy of
``signoff/l2c_cluster.toml`` that names that layout ran with ``-j 4``. The
checks that changed since run 016 gave:

===========  ======  ==========================================================
check        result  figure
===========  ======  ==========================================================
rtl          pass    the AHB slave keeps its state encoding (run 018)
macros       pass    the tile's LEF equals the one the layout was made with
ir           fail    VDD 2.65%, VSS 2.82% (limit 2%), at the tiles' centres
electrical   fail    1,623 pins over the 320 ps slew limit at SS, worst
                     0.660 ns (``place26142/A``, link 1's output leg)
slack        fail    setup -242 ps (SS), output setup -177 ps, hold -70 ps
                     (SS) and -88 ps (FF, 4,260 endpoints), shift setup
                     -187 ps (``rst_l2_n`` into the reset tree)
clocks       fail    port skew 79.5 ps against 58.8 ps (7 of 1,088 port
                     registers), clock pin slew 126 ps at TT on 10 pins
===========  ======  ==========================================================

These passed: lock, rebuilt, size, structure, design, equiv, bench, coverage,
placement, gatesim, grid, crossings, mutants, power (704.5 mW), parasitics,
corners, exceptions, sdc, routing, LVS and DRC. Both pending rows that the
run found cured (``rtl:registers`` and ``macros:lef/l2c_tile``) were taken out
of ``signoff/pending``.

The port skew fell from 159 ps (run 016) to 79.5 ps with the padded clock
branches. The hold misses are scan shift paths between the mesh stop's
transmit buffer entries, whose clock gates sit on different padded branches.
The worst is 175 ps of skew at FF between ``g_entry[1]`` and ``g_entry[4]``
of one buffer. The capture branch also passes a ``wire`` buffer that the
placement repair put on the clock gate's input net.

The run took 3 h 5 min and ended::

    SIGNOFF FAIL l2c_cluster (not signed off): 22 passed; failed: rtl, macros, levels, record;
    open: ir, slack, clocks, electrical, goals; not applicable: frozen, antenna, faults

DRC passed on 765 of the die's 3,822 windows, with 749,925 markers in 18 rules
that stock blocks break too, and took most of the run (11,091 s into it). LVS
(7 of 7) and routing (6 of 6) passed. ``rtl`` and ``macros`` failed only on
their pending rows, which they found cured. ``levels`` failed because the
search hub's RTL changed while the run went on, after the tile's report was
written, so the tile was signed off again. ``record`` failed because a scratch
configuration has no row in ``runs/signoff.csv``. The bench's slot goal stays
at 6.047 cycles.

The raw window reports of DRC held markers of rules that stock blocks don't
break (246 GCUT.AUX.1, 192 M4.W.5, 37 M2.A.1, 27 V1.M2.EN.2 and a few more in
the first 169 windows), all in the spine. The tile's passing run has the same
rules in its raw reports, and the check counted none of them in either.

Drop at the tiles' centres
--------------------------

The drop analysis draws each tile's 122 mA from the middle of its M6 pins.
In the analysis files of run 018, 35 nodes at each tile's centre take about
3.5 mA each, and 2.8 mA of it crosses 1.35 um of a 0.288 um M6 pin to the
nearest VDD strap and then six V6 cuts. The rest crosses the M8 straps to
bumps up to 17.5 um away. The grid trials (``flow/pdn_trial.tcl``, on run
018's pins, with the tiles' current only, one thread each) gave:

=====================================================  ======  ======
variant                                                VDD     VSS
=====================================================  ======  ======
run 018's grid and 70 um array                         3.38%
M7 pair 0.616 um wide                                  2.87%
M7 pair 0.616 um wide, extra straps at 1.6 um          2.86%
tile-centred array, 17 columns                         2.50%   2.85%
tile-centred array, 32 columns                         2.30%
tile-centred array, V6 at 78 nm                        2.18%
tile-centred array, V6 at 78 nm, pair 0.616 um         1.36%   1.56%
the same with M8 at 6 um                               1.21%
the same with M8 at 8 um and 15 columns (committed)    1.45%   1.62%
=====================================================  ======  ======

Each trial took 5 minutes. The committed array of 15 columns gave VDD 2.65%
and VSS 2.82% in sign-off on run 018's grid, against 2.50% and 2.85% in the
trial with 17 columns, so the trials track the sign-off figure. The grid
change needs a new floorplan.

Global route with the new grid
------------------------------

The cluster was built again from synthesis to its tree in a second build
folder (``make BUILD=... THREADS=8``), with the new grid. Placement and the
tree gave run 018's figures exactly, since the grid above M6 does not move
them.

Link 1's legs ran on M2 in run 018 (212 um of one 215 um leg), at 46 ohm/um,
where the repair had estimated them on M4 and M5. Three ways out were tried
from the same tree:

=====================================================  ============  ========  =========  ========
global route                                           extra passes  setup     setup TNS  hold
=====================================================  ============  ========  =========  ========
run 018 (M2 and M3 at 0.25)                            3             -273 ps   -24.6 ns   -35.9 ps
M2 at 0.6, M3 at 0.4                                   over 20       stopped
critical nets on low-resistance layers                 4             -147 ps   -2.6 ns    -18.1 ps
the same, repaired on the global routes, routed again  4 and 4       -48.0 ps  -3.2 ns    +4.8 ps
=====================================================  ============  ========  =========  ========

The last is now the flow (``grt_critical_percent`` and ``grt_repair_wires
routes`` in ``flow/l2c_cluster.settings.tcl``). Its repair on the global routes
added 170 buffers for slew, took setup from -55 ps to +0.07 ps and repaired
1,923 hold endpoints with 72 buffers. The router then warned of missing routes
to the moved pins (EST-0026), since those nets are routed only by the second
global route. The worst setup path after it runs from the register file's drop
increment into its drop counter (-48.0 ps), no longer on link 1's legs. The
whole stage took 41 minutes on six threads, against about 4 minutes for run
018's.

Its database was copied into the second build folder, and detailed routing
started there on ten threads. It had not ended when this record was written.
