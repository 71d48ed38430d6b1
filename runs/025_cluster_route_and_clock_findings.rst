Run 025: the cluster's detailed route and two clock findings
============================================================

Run 025 continues run 023's cluster (commit e785d95, built from an empty
build folder) with its detailed route on fourteen threads, and tries two
changes to the clock tree on the same placement on one thread beside it.

Detailed route
--------------

``make THREADS=14 build/l2c_cluster/5_2_route.odb`` repeated run 023's first
pass exactly (58,771 violations) and then converged more slowly than run
021's route of the older layout:

=====  ==========  =======  =====  ==========  =======
pass   violations  minutes  pass   violations  minutes
=====  ==========  =======  =====  ==========  =======
0      58,771      36       9      704         19
1      22,633      47       10     363         10
2      18,789      36       11     265         12
3      3,799       33       12     234         12
4      2,181       20       13     181         12
5      1,448       15       14     165         13
6      1,114       12       15     162         18
7      920         11       16     147         16
8      791         9
=====  ==========  =======  =====  ==========  =======

Run 021 had 469 violations after its ninth pass and 117 after its twelfth.
From the fifth pass on, the router kept only two to five of its fourteen
threads busy (pass 9: 38 minutes of processor time in 19). After 5 h 40 min
the route still had 147 violations, mostly spacing, end-of-line keep-out and
shorts on M2 to M4, and lost about ten a pass. It was still running when the
session ended, so ``5_2_route.odb`` was not written and the violations were
never located. A route of this cluster does not fit one session beside
anything else; a route that writes its database between passes and can be
continued in a later session is the next step. A trial of that on the tile
(three passes, written, then routed again from the written database) was
started and did not finish.

Why the spine needs thousands of hold buffers
---------------------------------------------

On run 023's tree (``4_1_tree.odb``), timed as the repair after the tree
times it, 5,435 endpoints miss hold before repair: 4,165 data inputs in the
mesh stop, 796 in the search hub, 151 in the core ports and 157 scan inputs
in the mesh stop. The mesh stop's data inputs miss by:

==============  =========
hold slack, ps  endpoints
==============  =========
-60 to -40      182
-40 to -20      580
-20 to -10      1,545
-10 to 0        1,858
==============  =========

The worst mesh stop path runs from a receive stage register of the link end,
behind its clock gate, into a column's input register next to it::

    751.8 ^ u_mesh_stop/u_link_end.g_receive[1].u_receive.stage_flit[29]$_DFF_P_/CLK
     58.6   .../QN (SDFHx1_ASAP7_75t_L)
     15.7   u_mesh_stop/_28429_/Y (INVx1_ASAP7_75t_R)
    826.2 v u_mesh_stop/g_column[0].u_column.in_flit[173]$_DFF_P_/D
    869.8 ^ u_mesh_stop/g_column[0].u_column.in_flit[173]$_DFF_P_/CLK
      8.0   clock uncertainty
      0.0   clock reconvergence pessimism
      6.7   library hold time

The launch clock comes through the tree that the tree builder made for the
clock gates (``clkbuf_0_clk_l2``), and the capture clock through the
registers' tree (``clkbuf_regs_0_clk_l2``), which leaves the port through
padding buffers and the tree builder's delay buffers. The two trees part at
the clock port, so clock reconvergence pessimism removal recovers nothing,
and the 5% derates act on the whole latency of about 800 ps. Without derates
the two clock pins are about 37 ps apart (791 and 828 ps), and the derates
add about 81 ps. A common trunk that carries most of the latency, with the
trees parting late, could remove many of these misses. This was not tried.

A trunk tree over the tile columns
----------------------------------

The tiles' clock pins hang on a star: one root buffer at the centre of
their pins and a buffer at each pin. After the long-wire repair the pins
spread over 185 ps at SS, and the branch balance took 34 delay buffers.
``flow/cts.tcl`` now builds, with ``trunk_tree`` set, a binary tree over the
tiles' four columns, each fork midway between its halves, so that every pin
has the same wire length and buffer depth from the root. On run 023's
placement, with ``trunk_tree`` set in a scratch settings file, the stage read::

    cts: trunk forked over 4 macro columns
    cts: 4 delay buffers on the macro branches, which spread over 26 ps

The spine's registers were unchanged (761 to 827 ps after padding). The
committed settings leave ``trunk_tree`` off, so that the cluster being
routed still rebuilds from them. Neither the tree's routed skew nor its
flat timing was measured.
