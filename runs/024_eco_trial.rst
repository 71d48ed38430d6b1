Run 024: the late change tried on the base's global routes
==========================================================

Run 024 tries the late change's ECO (``eco/link1_north.tcl``) on run 023's
global route of the cluster (``build/l2c_cluster/5_1_grt.odb``), with
``make eco-trial`` on one thread beside the base's detailed route. The trial
takes each net's parasitics from the base's global routes, runs every step
of the ECO up to the incremental global route, and is judged there. It has
no detailed route, sign-off or views, because the base has not yet been
routed and signed off.

Before the ECO
--------------

With the late change's budgets (core 590 ps, mesh 645 ps) and link 1's pins
still on the east edge, 401 port paths missed setup on the base's global
routes::

    eco: before, setup wns -114.1 ps, link 1 -114.1 ps, hold wns 6.7 ps
    eco: setup misses by group: {mesh1 in} 145 {mesh1 out} 135 {mesh0 out} 121

The core ports and link 0's inputs met the new budgets. Link 0's outputs
missed by up to 100.8 ps (``mesh0_tx_flit[127]``), because the base placed
their registers 370 to 440 um from the east pins.

The ECO
-------

The script took out the 2,161 repeaters of link 1's legs and of link 0's
output legs, placed link 1's 296 pins on M7 between x = 20 and 320 um on the
north edge, repeated the rebuilt legs and repaired them::

    eco: 296 link 1 pins on M7 of the north edge from 20.048 to 319.952 um, 4006 of 4687 tracks free
    eco: pins moved, setup wns -669.4 ps, link 1 -669.4 ps, hold wns 6.7 ps
    eco: repaired, setup wns -51.7 ps, link 1 -8.0 ps, hold wns 10.0 ps
    eco: 1697 added, 118 resized, 0 moved, 2161 removed: 3976 of 64179 spine instances (6.20%, limit 10%)
    eco: placed, on global routes, setup wns -0.9 ps, link 1 101.1 ps, hold wns 2.4 ps
    eco: setup misses by group: inner 2

The two paths left are the base's own (``u_search_hub/bcast_valid`` into the
home port's ``rsp_sharers``, -0.9 ps), which the base's global route stage
also read. No pin is over a slew, load or fanout limit on the global routes.
The incremental global route took the rebuilt legs mostly on M6 and M7.

.. image:: 024_eco_trial.png

The picture (``flow/save_image.tcl`` at 0.5 um a pixel) shows link 1's pins
in the west third of the north edge and link 0's on the east edge.

Three trials before this one failed, and the script was changed for each:

================================================  ===============================================
trial                                             result on the global routes
================================================  ===============================================
legs repaired on the global routes' parasitics    repair_design had not ended after 55 minutes
link 1's legs only, estimated on M4 and M5        link 1 +75.0 ps, link 0's outputs -74.4 ps
link 0's output legs rebuilt too                  link 0's outputs bare, -299.4 ps: their slew
                                                  met the limit, and the setup repair did not buffer
                                                  them
legs repeated every 150 um, estimated on M2, M3   -0.9 ps, link 1 +101.1 ps, hold +2.4 ps
================================================  ===============================================

An earlier trial also showed that ``remove_buffers`` strips every buffer of
the design, the clock tree too, when one of its names matches no cell. The
script now checks the names and counts the buffers removed.

Not checked
-----------

The ECO has not run on a routed base: its detailed route, extraction, final
stage, views and ``signoff run signoff/l2c_cluster_eco.toml`` are untried,
and so are the ``[frozen]`` comparison and the equivalence of its netlist
with the RTL. Hold was read only on the global routes.
