Run 007: data SRAMs paired by slice
===================================

Run 005 placed the tile with the plan's tile port budgets and the data row
ordered by instance name, so that each facing pair held two slices of one
sub-bank (``g_bank[0].g_macro[0]`` beside ``g_bank[0].g_macro[1]``). Its
worst path ran from a decoder register to the event register::

    Startpoint: u_data/g_decode[1].u_decode.check[1]$_DFF_P_
    Endpoint: u_data/evt_ue$_SDFF_PN0_
                                  76.8   slack (MET)

The plan pairs the SRAMs by slice instead. Both sub-banks of one 128-bit
slice face each other, so the sub-bank select and the write data of that
slice stay in one channel, and each decoder finds its data in one place. The
macro script now orders each master's instances by their last index first,
and run 007 placed the tile again with nothing else changed.

=====================  ==========  ==========
figure                 run 005     run 007
=====================  ==========  ==========
worst setup slack      76.8 ps     124.2 ps
total negative slack   0           0
cells                  21,398      21,264
area with SRAMs        not kept    19,087 um2
=====================  ==========  ==========

The worst path of run 007 is again a decoder to an event register
(``u_data/g_decode[4].u_decode.check[0]`` to ``u_data/evt_ce``). Timing is
at the slow corner with ideal clocks, placement parasitics, 5% derates and
35 ps of uncertainty. Hold was not judged.

.. image:: 007_tile_slice_pairs.png

The picture is the placed tile of run 007 (``build/l2c_tile/3_place.odb``).
The pins sit in the middle 120 um of the north edge, which faces the spine.
