Run 016: the cluster routed and streamed, the tile built clean
================================================================

Run 016 takes the cluster from run 015's fourth global route (tile read as
CORE by the global router) through detailed routing, filler, extraction, GDS
and a ``signoff run`` that did not finish, and builds the tile once from a clean checkout
of commit 93ac506. The cluster was built stage by stage from the committed
scripts on eight threads, on run 015's tile views, with
``CLUSTER_ROUTED=5_2_route``: the cluster's timing ECO was not run.

Cluster: detailed route
-----------------------

Before routing, 40 clock leaf buffers were moved to their sinks. Detailed
routing then took 3 h 35 min on eight threads (22 h of CPU, 21.6 GB at its
peak) and ended with no violations and no antenna violation:

=========  ==========
iteration  violations
=========  ==========
0          50,258
1          14,502
2          11,572
3          1,256
5          303
8          91
10         9
final      0
=========  ==========

The routed wire is 1.74 m long, with 942,017 vias. The core ports' M7 legs
rise straight over tiles 1 and 2, as the plan has them.

.. image:: 016_cluster_routed.png

The final stage swapped the two SLVT buffers on the clock port net to LVT and
timed the extracted layout at SS::

    final: setup wns -229.4 ps, tns -34624.8 ps, hold wns -56.1 ps

The worst setup paths are on link 1's legs, into its receive registers from
``mesh1_rx_flit`` and out to ``mesh1_tx_flit``. Their placement buffers see up to 610 ps of slew on the routed wires, and 1,244 pins
exceed the 320 ps slew limit at SS, because the repair after global routing
sized them on estimated wires.

Cluster: sign-off
-----------------

``signoff run signoff/l2c_cluster.toml -j 8 --record`` ran for 59 minutes
and was then killed by the kernel for memory, in its DRC step (765 windows,
305 done), when the four sessions of the flat timing check started beside it
and a tile ECO. It wrote no report and no record, so run 016 has no verdict.
The constraints' scan port fix (below) was made while it ran: its timing
checks read the new constraints and its crossings check the old ones. The
checks it had printed:

==============  ===============================================  ==============================
check           figure                                           cause
==============  ===============================================  ==============================
gatesim         ``synth/test=backpressure`` from seed 2 fails    reference model (see below)
rtl             47 of 15,052 registers differ from the RTL       not found
crossings       1,042 crossings with no entry                    entries missing, and a scan
                                                                 port timed on ``clk_l2``
macros          12 differences in ``lef/l2c_tile``               run 014's abstract in the
                                                                 cluster's database
electrical      1,244 pins over the slew limit at SS             no routed ECO
slack           setup -229 ps (SS), hold -81 ps (FF)             no routed ECO
ir              VSS 11.7%, VDD 5.3% (limit 2.0%)                 spine's outer rails
==============  ===============================================  ==============================

These passed: lock, rebuilt, size, design, structure, bench, equiv, coverage,
placement, mutants, power, grid, lvs, parasitics and corners. DRC, clocks,
routing, the constraint checks, levels and goals had not printed. After the
fixes below, ``--only crossings,gatesim,rtl`` passed crossings (6 of 6) and
gatesim (22 of 22) and failed rtl as before.

A second partial run, ``--only
clocks,routing,sdc,exceptions,constrained,levels,goals,layout,faults``, then
gave (with the checks it needs)::

    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk_l2: 0.15941 ns (at most 0.0588), u_register_block/read_data[20]$_SDFF_PN0_/CLK at 0.5554, mean 0.7148; 295 of 1089 port registers over
            fail slew/func/TT: 60.375 ps (at most 60), u_search_hub/cap_sharers[181]$_DFF_P_/CLK; 1 of 14761 pins over
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed

Its routing, layout, levels and goals checks had not finished when this
record was written, and their results are not known, nor is the DRC's.

The gate-level failure was traced to the reference model. It keyed its fill
records by line, so the DATA of a fill whose entry had already been freed,
leaving late under back-pressure, stamped the record of the next miss of the
same line. That record then expired, and the bank's correct FREQ was reported
as having no miss to answer. The model now stamps only the fill that the DATA
belongs to. A survey of every test over 100 seeds of the simulator's random
stream (``tests/cases/run_bench_seeds.sh``) had 15 failing runs before this
fix and 4 after it (see the seed survey in the design review).

The ``rtl`` check lists the AHB slave's state, ``hrdata``, ``hreadyout``,
``hresp``, the handshake's request and its held address and write bit as
differing, and five bits of ``write_data`` as unmatched. A new synthesis of
the current RTL gave a netlist identical to the one that was laid out, so the
layout is not older than the RTL. The gate-level runs of ``+test=ahb``
pass on both netlists from every start, so the difference has not shown in
simulation. The cause was not found.

The crossings are the register block's handshake, which had no
``[[crossing]]`` entries, and ``scan_out`` of the spine's ``clk_fab`` chain,
which the constraints timed on ``clk_l2``. Entries for the handshake's two
synchronizers and its held data now stand in the cluster's configuration, and
the constraints time that chain's scan ports on ``clk_fab``.

The tile abstract in the cluster's database is run 014's, read when the
cluster's floorplan was made. Run 015's abstract starts its obstructions
0.081 um lower (y = 0.256 um against 0.337 um) on all twelve layers.

The static drop on VSS is worst along the spine's south edge, up to 82 mV
between x = 300 and 700 um, while the spine's middle rows stay within 8 mV.
The spine's first VSS rail (y = 153.36 um) lies on the halo of the south
tiles, where the spine's M5 stripes stop (they begin at y = 153.88 um). Over
x = 300 to 700 um that rail has 13 vias, against 556 on each rail above it,
so the bottom row's current runs along M1 and M2 for hundreds of microns. The
north edge shows the same pattern at 30 mV. The grid must reach the outer
rails, which needs a new floorplan of the cluster. The VDD drop of 37 mV is
reported at the tiles' centres and was not traced.

Own checks on the final layouts
-------------------------------

=========================  ==============================================  ======
check                      figure                                          result
=========================  ==============================================  ======
flat timing, SS func       setup -227.3 ps, hold -89.3 ps                  FAIL
flat timing, FF func       setup -73.6 ps, hold -100.1 ps                  FAIL
flat timing, SS shift      hold -494.4 ps, then -56.6 ps                   FAIL
flat timing, FF shift      hold -341.2 ps, then -53.2 ps                   FAIL
``clk_l2`` skew            310.4 ps at SS, 166.2 ps at FF (limit 100 ps)   FAIL
SLVT share                 3.19% of 60,586 cells                           pass
utilization and channels   channels 9.936 um                               pass
four-state reset           25 outputs                                      pass
scan flush                 36 chains (32 in the tiles, 4 in the spine)     pass
=========================  ==============================================  ======

The worst flat hold path in ``func`` runs from a tile's outgoing flit
register to the mesh stop's transmit buffer. The tile launches at 376 ps at
FF, and the receiving register is clocked at 539 ps, 124 ps of it in one
repair buffer (``u_mesh_stop/wire33254``) between a leaf and a clock gate.

In ``shift``, the worst paths first ran between ``clk_fab`` and ``clk_l2``,
which the shift constraints timed as synchronous, into the D pins of the
register block's synchronizers (-494.4 ps), and from the ``clk_fab`` chain to
``scan_out`` (-408 ps). No chain crosses between the clocks and every scan
flop takes SI while shifting, so the shift constraints now leave hold between
the clocks unchecked, as the functional ones do. With that and the scan port
fix, the worst shift paths are the reset pins into the reset synchronizers
(-56.6 ps at SS) and scan paths in the search hub (-53.2 ps at FF).

Tile: clean build
-----------------

A fresh clone of commit 93ac506, with an empty build folder, ran
``make tile-final tile-views THREADS=6`` in 158 minutes. Detailed routing
moved 57 leaf buffers, and the timing ECO added or resized 102 cells. Its
``signoff run`` failed one item, on one clock pin::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 64.033 ps (at most 60), u_fill/lines[692]$_DFF_P_/CLK; 1 of 4176 pins over

The leaf of that pin drives seven flops, six within 3 um of its buffer and one
24 um away. The centre of the sinks lay 4.4 um from the buffer, inside the
10 um that triggers a move. Leaf buffers now move to the centre of the box
around their sinks, which shortens the wire to the farthest one.

=======================  ===========  ==============  ===================
figure                   run 015      run 016, clean  run 016, box centre
=======================  ===========  ==============  ===================
setup slack, func SS     +10.2 ps     +24.9 ps        +26.3 ps
hold slack, func FF      +8.4 ps      +8.8 ps         +9.1 ps
clock skew               59 ps        58 ps           48 ps
clock pin slew TT        58.0 ps      64.0 ps         45.6 ps
placed cells             24,012       24,033          not measured
static IR drop           0.38%        0.47%           not measured
=======================  ===========  ==============  ===================

The clean build's routed database was then taken again through the leaf
stage with the new rule, the timing ECO, the final stage and the views::

    eco_clock: 35 leaf buffers moved, 39 cells placed again, 4658 nets routed again
    eco: 104 cells added or resized, 7315 nets routed again

``signoff run --only clocks,slack`` on that layout passed both checks
(10 of 10 and 36 of 36): clock pin slew 45.6 ps at TT, skew 48 ps, setup
+26.3 ps and hold +9.1 ps. A whole sign-off of that layout was stopped
after its first checks to free the machine, so it is not signed off, and a
clean build with the new rule before detailed routing has not run.

Not run
-------

The cluster's timing ECO, a cluster built on run 015's tile views, and the
ECO revision were not run. The cluster's sign-off ran once, before the model,
crossing and constraint fixes, so its record holds the failures above.
