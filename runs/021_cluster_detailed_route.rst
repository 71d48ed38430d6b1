Run 021: the cluster routed in detail, far clock sinks moved
============================================================

Run 021 takes run 020's global route of the cluster (commit b488ca1, built
from an empty build folder) through detailed routing and a new routed stage
that hangs far clock sinks on a nearer leaf. The routed timing ECO, final
stage, GDS and sign-off were not run in this session.

Detailed route
--------------

``make THREADS=15 build/l2c_cluster/5_2_route.odb`` repeated run 020's
passes exactly (58,159 violations after the first, 469 after the ninth) and
went on to a clean layout after 28 passes, in 4 h 37 min::

    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The passes after the twelfth cleared the last 117 violations, at up to ten
minutes each. The
peak memory was 28.5 GB. Run 018's route of the older layout took 17 passes
on fourteen threads.

.. image:: 021_cluster_routed.png

The picture (``flow/save_image.tcl`` at 0.3 um a pixel, power grid hidden)
shows the spine's signal routing between the tile rows, the core ports' legs
to the south edge and link 1's legs along the spine.

Far clock sinks
---------------

Timing run 020's global routes at TT showed that the clock pins over the
60 ps slew limit were sinks far from their leaf buffer, not long trunk or
gate wires::

    slew 122.6 u_mesh_stop/g_column[3].u_column.g_transmit[1].u_buffer.g_entry[4].u_gate.u_icg/CLK
    slew 80.6 u_mesh_stop/g_column[2].u_column.g_transmit[0].u_buffer.g_entry[0].u_gate.u_icg/CLK
    slew 67.9 u_mesh_stop/bus_flit[455]$_DFF_P_/CLK
    slew 64.3 u_mesh_stop/g_column[0].u_column.tails[1]$_SDFF_PN0_/CLK

The worst clock gate hangs on ``clknet_leaf_7_clk_l2``, whose buffer stands
186 um away at x = 717 um; the tree builder made that net so (it is the same
in ``4_1_tree.odb``). The flop ``tails[1]`` at x = 183 um hangs on a leaf of
nine link 1 port registers at x = 318 um. The detailed-route stage then moves
each leaf buffer to the centre of its sinks' box, which put that buffer
midway and left all ten of its sinks 67 to 70 um away.

The new stage ``flow/eco_sinks.tcl`` (``5_2_sinks``) moves each sink more
than 50 um from its buffer to another leaf behind the same clock gate or port,
within 50 um, whose buffer's output arrival is closest to the sink's own
arrival at SS and no more than 30 ps from it. On the routed layout it read::

    eco_sinks: 2591 buffered clock nets, 1585 of them leaves
    eco_sinks: u_mesh_stop/g_column\[3\]...g_entry\[4\].u_gate.u_icg moves from clknet_leaf_7_clk_l2 (186.0 um) to clknet_leaf_6_clk_l2 (1.2 um), arrival 16.8 ps apart
    eco_sinks: u_mesh_stop/g_column\[2\]...g_entry\[0\].u_gate.u_icg stays 142.4 um from its buffer, no leaf within reach and 30 ps
    eco_sinks: g_core_port\[3\].u_port/rsp_valid$_SDFF_PN0_ stays 68.2 um from its buffer, no leaf within reach and 30 ps
    eco_sinks: 23 sinks moved, 15 nets routed again

Two sinks stay: the clock gate ``g_entry[0]`` of column 2's transmit buffer
(80.6 ps at TT on the global routes) and the core port 3's ``rsp_valid``.
The stage's detailed route of the 15 nets prepared the whole layout for
about 35 minutes and then read 3,819 violations after its first pass and
1,693 after its second,
where the detailed route before it had ended with none. The cause was not
traced. The stage was stopped at the session's end, so ``5_2_sinks.odb`` was
not written. The violations, the two sinks left and an ECO route that
prepares the whole layout are open weaknesses of this stage.

Port registers
--------------

On run 020's global routes at SS, the 1,083 spine registers on port paths of
``clk_l2`` (found by tracing from the ports through logic, scan and reset
ports left out) arrive from 39.8 ps before to 18.5 ps after their mean of
781.3 ps, within the 58.8 ps limit. Run 019 had 79.5 ps. The 86 of
``clk_fab`` lie within 2 ps of theirs. This is the project's own trace, not
sign-off's figure.

Not run
-------

The end of ``5_2_sinks``, the routed timing ECO (``5_3_eco``), the final stage, the GDS, the cluster's
sign-off and the project's own checks on the final layouts. The routed
layout's extracted timing is therefore not known yet; run 020 read setup
-51.1 ps and hold +5.4 ps on the global routes.
