Run 018: clean tile, cluster rebuilt with padded clock branches
===============================================================

Run 018 builds both levels from an empty build folder. The tile is built
from commit cb2eb9f and signed off. The cluster is built on that tile's
views with four changes made since run 016.

Tile
----

``make THREADS=12 tile-final tile-views`` took 120 minutes (906 minutes of
CPU). Detailed routing ended with no violations, and the final stage read::

    final: setup wns 20.6 ps, tns 0.0 ps, hold wns 21.9 ps

``signoff run signoff/l2c_tile.toml --record -j 3`` gave SIGNOFF PASS with
27 checks passed, in 25 minutes. Every recorded figure equals run 017's, so
``runs/signoff.csv`` is unchanged. The wire is 307,744 um, setup +20.6 ps at
SS, hold +8.8 ps at FF, clock pin slew 48.4 ps at TT, and IR drop 0.45%.
Run 017's layout was built on eight threads, so on this design the thread
count did not change the result.

Cluster changes
---------------

* **AHB slave state.** Synthesis recoded the slave's unreset two-bit state
  one-hot, and signoff's ``rtl`` check paired the wrong flops. That gave the
  47 differing registers of run 016. The state now keeps its encoding
  (``fsm_encoding`` none). On a wrapper of the reset tree, AHB port and
  register block, the check reproduced the 47 differences before the change
  and passed after it. A scratch configuration that reads this run's
  cluster after its tree, ``signoff run ... --only rtl``, passed 6 of 6 in
  75 s. It has not yet run on a final cluster.
* **M7 pairs on the tiles.** The pairs repeat every 10.612 um, 23 to a tile
  column. The floorplan stage checks that a VDD and a VSS strap lie about
  1.36 um either side of every tile's centre::

      pdn: M7 pairs every 10.612 um from 3.088 um, tile centres at 122.256 366.336 610.416 854.496
      pdn: VDD M7 strap 1.356 um from the tile centre at 122.256 um
      pdn: VSS M7 strap 1.368 um from the tile centre at 854.496 um

  The first try set the offset to the strap's edge. Its straps lay
  1.08 um and 1.63 um from the centres, and the check stopped the stage.
* **Bump sources.** Each M9 strap under a 10 um pad is fed every 2 um, which
  gives 630 VDD and 570 VSS points. ``signoff/l2c_cluster.power.toml`` was
  written again from this floorplan.
* **Clock padding.** After the tree, BUFx2 chains go ahead of the highest
  spine branch that is early as a whole (``flow/cts_pad.tcl``)::

      cts: 14650 registers from 574 to 818 ps at SS before padding
      cts: padding pass 1 added 340 buffers, registers now 750 to 817 ps at SS
      cts: padding pass 2 added 385 buffers, registers now 777 to 821 ps at SS
      cts: padding pass 3 added 189 buffers, registers now 777 to 821 ps at SS
      cts: 34 delay buffers on the macro branches, which spread over 185 ps
      cts: mean arrival at SS, registers 804 ps, macro flops 765 ps (insertion 330 ps)
      cts: 2 balance buffers ahead of macro_clkbuf_trunk for a gap of 40 ps
      cts: after balance, registers 825 ps, macro flops 801 ps

  The figures are on estimated wires. The third pass added buffers but did
  not move the earliest register, and it could be dropped. The root balance
  measured the registers 21 ps later after its own chain went in, which
  leaves the tiles' flops about 24 ps early against the spine's mean. A
  second balance pass would close that. It was not added, because it would
  have meant building the tree again.

Cluster results
---------------

=========================  ====================  ====================
figure                     run 015 (old tile)    run 018
=========================  ====================  ====================
spine registers at SS      600 to 860 ps         777 to 821 ps
setup after the tree       -15.0 ps              -0.3 ps
hold after the tree        +9.5 ps               +5.8 ps
hold buffers after tree    3,362                 8,837
global route overflow      0                     0
setup on global routes     -233 ps               -273 ps
hold on global routes      -40.9 ps              -35.9 ps
=========================  ====================  ====================

The stages from synthesis to the global route took 55 minutes on twelve
threads. The hold buffers after the tree rose by 5,475. This rise is not
traced yet. A likely cause is the 5% derate on the padded, unshared branches,
which reaches scan hops between registers that are now clocked about
together.

The worst setup path on the global routes is link 1's output leg, with
615 ps of slew at a buffer that placement repair sized on estimated wires::

    place26143/Y (BUFx6f_ASAP7_75t_L)   51.9 fF   delay 33.9
    place26142/A (BUFx12f_ASAP7_75t_SL)  slew 615.8  wire 205.4
    -273.4   slack (VIOLATED)

The routed ECO of the cluster is meant to repair this.

Cluster: detailed route
-----------------------

Detailed routing ran on fourteen threads from 19:20 to 22:03, about 2 h 43 min,
with 23 GB at its peak. It ended with no violations and no antenna
violation. The wire is 1.83 m long, with 976,189 vias.

=========  ==========  ===========
iteration  run 016     run 018
=========  ==========  ===========
0          50,258      51,427
1          14,502      15,106
3          1,256       1,488
5          303         252
10         9           35
final      0           0 (16)
=========  ==========  ===========

The extraction followed, and the routed ECO was running at the end of the
session, so it has no result here.

Cluster: IR drop on the detailed route
--------------------------------------

A scratch configuration that reads ``5_2_route.odb`` ran
``signoff run ... --only power,ir`` (power passed, 704.5 mW)::

    FAIL  ir  drop/VDD: 3.424 % (at most 2), 24 mV at g_tile[1].u_tile (366.336, 79.353)
    FAIL  ir  drop/VSS: 3.6163 % (at most 2), 25.3 mV at g_tile[6].u_tile (610.416, 307.287)

Run 016 read VDD 5.3% and VSS 11.7%. The worst points are still at the
tiles' centres, where the analysis feeds each tile's current, so the strap
beside the centre did not remove the drop there. The rest of its path
(the M6 to M7 vias over the tile and the M7 to M9 mesh) is not yet traced.

Not done
--------

The cluster's routed ECO, final stage and GDS have not run, and it has not
been signed off, so its skew and timing on routed wires are not known. No
layout picture of the cluster was made, because the placed picture does not
show the spine's cells at this size.
