Run 003: scan enable left unbuffered
====================================

Run 002 placed the tile with ``make tile-place`` on the netlist of run 001,
with every ``DFFHQNx*`` swapped for its ``SDFHx*`` twin and every SE pin on
``scan_en``. Setup closed at the slow corner, but the slew report listed
every scan flop::

    max slew
    Pin                                             Limit    Slew     Slack
    u_data/g_decode[4].u_decode.data[0]$_DFF_P_/SE  320.00 27552.38 -27232.38 (VIOLATED)

The functional SDC holds ``scan_en`` at 0 by case analysis, and
``repair_design`` leaves a net with a constant value alone, so the net to
3,813 SE pins had no buffer. Sign-off will time the shift mode with that net
switching, so the flow must build it.

The placement scripts now remove the case analysis on ``scan_en`` after they
read the SDC, and sign-off still holds it in each mode. ``test_mode`` stays
held, because freeing it opens the reset bypass in ``l2c_reset_sync`` as a
functional path (run 004).

=====================  ==========  ==========
figure                 run 002     run 003
=====================  ==========  ==========
worst setup slack      119.6 ps    89.0 ps
largest slew           27,552 ps   322 ps
cells                  21,305      21,397
area with SRAMs        19,085 um2  19,099 um2
=====================  ==========  ==========

Run 003 still had two SE pins 2 ps over the 320 ps limit. Run 007, with the
plan's tile port budgets and the slice-paired data row, has none.
Hold is reported with ideal clocks and was not judged.

.. image:: 003_tile_scan_enable.png

The picture is the placed tile of run 005, which kept the floorplan and the
scan enable of run 003 and took the plan's port budgets.
