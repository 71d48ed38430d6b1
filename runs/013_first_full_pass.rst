Run 013: first full pass
========================

Run 013 takes the tile from the trial netlist through scan stitching, the
clock tree, global and detailed routing, a routed timing ECO, filler,
extraction and GDS, and then through the whole ``signoff run``. The cluster
is taken through its clock tree on the routed tile's views. Both were built
stage by stage from the committed scripts of this run, not from one clean
``make signoff``.

Tile
----

Four chains of 1,044 flops are stitched after global placement and reordered
after the tree by clock arrival. The first tree hung the SRAMs on the nearest
leaf, where they came out up to 150 ps later than the flops, and hold repair
stopped at 5,900 buffers with -41 ps left::

    [ERROR RSZ-0060] Max buffer count reached.

The SRAMs now take their clock from the port through a trunk of their own,
which clocks them about 65 ps ahead of the flops at FF, and the reordered
chains need no hold buffers. Hold repair after the tree then took 1,047
buffers. Detailed routing ended with no violations after 45 minutes on eight
threads. Extracted, the routed tile was 8.3 ps short at SS, which the ECO
stage repaired by two Vt swaps and 32 hold buffers.

``signoff run signoff/l2c_tile.toml`` passed 25 checks and failed three::

    FAIL  electrical   7 of 13 items passed
    FAIL  clocks       8 of 10 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL l2c_tile (not signed off): 25 passed; failed: clocks, electrical, record

Clock pin slew was 114 ps at TT against 60 ps, on 106 of 4,176 pins, almost
all of it in the wire of leaves that took 30 sinks over 50 um. Scan enable
and scan input pins were up to 380 ps against the 320 ps limit (25 pins),
because the chain reorder had left long unbuffered wires. The record check
needs a first ``--record`` run. The rebuilt tile takes at most 12 sinks
within 25 um on a leaf and repairs slew after the tree.

=======================  ==============
figure (run 013 tile)    value
=======================  ==============
setup slack, func SS     +20.6 ps
hold slack, func FF      +9.0 ps
clock latency SS         307 ps
port register skew       34 ps
clock pin slew TT        114 ps (over)
placed cells             24,483
utilization              57.7%
power                    85.9 mW
static IR drop           0.43%
DRC, router markers      0, 0
lines, branches covered  99.2%, 99.5%
mutants caught           90%, control 80%
=======================  ==============

The scan flush passed on the final netlist (four chains of 1,044, none out of
order) and so did the four-state reset check.

.. image:: 013_tile_routed.png

Run 014 rebuilt the tile from its placement with both fixes. Hold repair after
the tree took 751 buffers and detailed routing again ended clean. Extracted,
the routed tile was +3.4 ps in setup and -10.3 ps in hold, which the ECO
stage repaired with 10 slew buffers, one Vt swap and 56 hold buffers. The
whole run, with ``--record``, then gave::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_ctrl/command_vindex[2]$_DFF_P_/SI 0.328 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 104.45 ps (at most 60), u_tx/tx_flit[68]$_DFF_P_/CLK; 138 of 4176 pins over
    SIGNOFF FAIL l2c_tile (not signed off): 25 passed; failed: clocks, electrical

The scan slews are cured but for one pin, 8 ps over. The smaller leaves did
not cure the clock pin slew, so its cause is not the leaves' size, and it is
not yet found. Both misses stand in ``signoff/pending``, which makes the
verdict OPEN.

=======================  ==============  ==============
figure                   run 013         run 014
=======================  ==============  ==============
setup slack, func SS     +20.6 ps        +10.1 ps
hold slack, func FF      +9.0 ps         +9.4 ps
clock latency SS         307 ps          305 ps
clock skew               69 ps           72 ps
port register skew       34 ps           41 ps
clock pin slew TT        114 ps          104 ps
pins over 320 ps slew    25              1
placed cells             24,483          23,980
power                    85.9 mW         85.6 mW
static IR drop           0.43%           0.39%
=======================  ==============  ==============

The scan flush (four chains of 1,044) and the four-state reset check (21
outputs) pass on run 014's final netlist.

.. image:: 014_tile_routed.png

Cluster
-------

The cluster was placed on the routed tile's abstract and stitched into four
spine chains: ``clk_fab``'s 107 flops alone and three ``clk_l2`` chains of
4,882. Its tree was built with the tile's insertion delay (310 ps at SS,
199 ps at FF) from the timing views. To match that, the tree builder put up to
20 delay buffers ahead of the clock gates, and the spine's registers spread
from 720 to 1,066 ps at SS, against 750 to 840 ps inside the tiles. The
project's skew check measured 381 ps at SS and 206 ps at FF across both
levels, against 100 ps.

That spread cost 17,589 hold buffers after the tree, with the buffer limit
raised to 40%, and left setup at -94.5 ps (TNS -7.05 ns), mainly on link 1's
receive leg and the func-mode paths from ``scan_in`` to the far tiles.
Global routing then spent 25 extra iterations on overflow and was stopped.

The tree was rebuilt with the tiles' clock pins on a trunk of their own from
the port. Each trunk branch is delayed to meet the farthest tile (22 buffers
for a spread of 185 ps), and the earlier of the two trees is delayed to meet
the other at SS (here the spine's, by one buffer for 40 ps)::

    cts: mean arrival at SS, registers 696 ps, macro flops 735 ps (insertion 310 ps)
    cts: after balance, registers 719 ps, macro flops 762 ps

===============================  ==============  ==============
figure (cluster, SS)             macro sinks     trunk
===============================  ==============  ==============
spine registers                  720 to 1066 ps  600 to 860 ps
tiles' flops (pin + 310 ps)      750 to 840 ps   734 to 780 ps
hold buffers after the tree      17,589          3,362
setup WNS after the tree         -94.5 ps        -15.0 ps
setup TNS after the tree         -7051 ps        -49.6 ps
===============================  ==============  ==============

The remaining spread of the spine's registers comes from the tree builder's
own chains ahead of the clock gates, for example eight delay buffers (390 ps)
ahead of link 1's receive buffers, which put them at 800 to 860 ps. The
worst setup paths are link 1's output leg from the port registers near
x = 300 um to the east pins. Global routing then ended without overflow after
45 extra iterations (23.8% of the resources used, 2.13 m of wire).

Not run
-------

The cluster was not routed in detail, streamed or signed off in this run, so
flat timing across both levels, the cluster's scan flush and reset check and
the final skew figure are still open. The tile's database was built before
the SRAM trunk's settings were renamed for the cluster's use, so its trunk
cells are named ``sram_clkbuf_*`` where a rebuild names them
``macro_clkbuf_*``.
