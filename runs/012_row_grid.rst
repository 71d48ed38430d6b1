Run 012: macros on the row grid
===============================

Run 012 is the first run with the placement check (``flow/check_place.tcl``)
at the end of ``make tile-place`` and ``make cluster-place``, made from a
clean checkout in the trial of the CI script. The check found three faults
that the earlier runs had carried.

The repair buffers were off the supply nets, because ``global_connect`` had
run only with the power grid::

    check_place: FAIL: 4160 supply pins off VDD or VSS

``place_repair.tcl`` now connects the supplies again after repair. The twelve
SRAMs of the tile stood between rows, since ``place_macro`` snaps the pins to
the M4 tracks and not the macro to a row::

    check_place: FAIL: u_tag/u_array/u_macro is off the row grid (y 1.104 um)

``tile_macros.tcl`` now puts each SRAM on the site grid in x and on the first
row that keeps its M4 pins on track. The eight tiles stood off the cluster's
rows in the same way, which south and north margins of 4.32 um (16 rows) now
fix, so the cluster is 976.752 x 384.480 um.

=====================  ==========  ==========
figure                 run 011     run 012
=====================  ==========  ==========
tile setup WNS         121.9 ps    159.7 ps
tile hold WNS          9.7 ps      9.5 ps
tile cells             22,182      22,143
cluster setup WNS      -1.9 ps     -0.4 ps
cluster cells (spine)  49,265      49,027
=====================  ==========  ==========

The tile's worst path is still within the lookup cycle's budget, and the
cluster's is link 1's base output leg from the port registers near
x = 300 um to the east pins::

    Startpoint: u_link1_port/tx_flit[113]$_DFF_P_
    Endpoint: mesh1_tx_flit[113] (output port clocked by clk_l2)

Both levels are at the slow corner with ideal clocks, and the cluster's
figure rests on wire estimates on M4 and M5. The cluster's floorplan check
passes on this database, and its placement check takes about five minutes,
mostly in ``check_power_grid``, so CI runs the check on the tile alone.

.. image:: 012_row_grid_cluster.png

.. image:: 012_row_grid_tile.png
