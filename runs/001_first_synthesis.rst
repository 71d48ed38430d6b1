Run 001: first synthesis
========================

Run 001 is the first synthesis of the RTL at both levels, made with
``make tile-synth`` and ``make cluster-synth`` on the work tree of
21 December at 09:55 UTC. Yosys kept the unit hierarchy and mapped to the
slow-corner LVT, RVT and SLVT cells. The cluster was synthesized with
``l2c_tile`` as a blackbox read from the tile's Liberty view, so its count is
the spine's alone. SRAM macros are not counted as cells.

Yosys reported, in ``synth_stat.rpt`` of each level::

    20727 1.82E+04 l2c_tile
     7275 1.34E+04 l2c_tile_data$l2c_tile.u_data
    41048 ...      l2c_cluster            (8 tile instances included)

======================  ========  ==========
count                   cells     plan
======================  ========  ==========
tile                    20,715    26,000
spine                   41,040    16,000
8 tiles and the spine   206,760   224,000
6 tiles and the spine   165,330   172,000
======================  ========  ==========

The six-bank figure takes the eight-bank spine, so it is an upper bound. The
mesh stop alone is 28,000 cells against the plan's 9,000, and the tile is
20% under its estimate. With the buffers that placement adds, the placed
counts are 21,264 cells a tile (run 007) and 50,182 in the spine (run 006),
which gives 220,294 for eight banks. Eight banks stay the nearest to
224,000 placed cells, so ``BANKS`` stays at its default of 8.

The tile outline follows from this netlist. After scan substitution the tile
has 3,061 um2 of cells and 15,752.5 um2 of SRAM. At 56% and the held core
width of 232.416 um, that gives 536 rows (144.72 um) and 55.93% utilization.

.. image:: 001_first_synthesis.png

The picture is the tile's floorplan from this netlist
(``build/l2c_tile/2_floorplan.odb``). Note that the spine's RTL was still
changing during the later runs, which counted between 40,986 and 43,404
spine cells at synthesis.
