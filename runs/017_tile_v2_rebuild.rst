Run 017: tile rebuilt after the MARK fix
========================================

The tile controller now retires a reported fill buffer from MARK matching one
slot after its done report (design review V2). Because that changes the tile's
RTL, the tile was built again from synthesis with `make tile-final tile-views`
on eight threads, in about 2 h 25 min, and then signed off whole.

=====================  ==================  ==================
figure                 run 015             run 017
=====================  ==================  ==================
verdict                SIGNOFF PASS        SIGNOFF PASS
setup slack            +10.2 ps            +20.6 ps
hold slack             +8.4 ps             +8.8 ps
synthesized cells      21,617              21,621
timed endpoints        20,686              20,702
wire length            302,290 um          307,744 um
power                  85.62 mW            85.63 mW
=====================  ==================  ==================

`signoff run signoff/l2c_tile.toml --record` passed 27 checks, among them
slack, clocks, electrical, drc, lvs and ir. The scan flush (4 chains of
1,045 flops) and the four-state reset check (21 outputs) pass on the new
netlist. The picture is `017_tile_routed.png`.

The cluster has not been built on these views. Its database of run 016 holds
the tile of run 014, so every cluster figure in runs 015 and 016 predates this
RTL change.

The cluster's power grid halo over the tiles is now half the row keep-out, so
that the spine's M5 straps reach its two outer VSS rails. A floorplan of run
016's netlist with this change ends those straps at y = 153.337 and
231.143 um, past the rails at 153.36 and 231.12 um. That grid has not been
placed, routed or analysed. An IR experiment on run 016's layout showed why
the tiles' own supply nodes read 5.3%. The analysis draws each tile's current
at the middle of each of its M6 pins, which lies 5.8 um from the nearest VDD
strap on M7. With M6 made resistance-free in that experiment the worst drop
fell from 26 mV to 5 mV. No fix for this is in the flow yet.
