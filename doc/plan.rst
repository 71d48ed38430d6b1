Implementation plan
===================

Gibbsite-L2C is built from one bank tile, ``l2c_tile``, placed ``BANKS``
times, and a spine that belongs to the top level, ``l2c_cluster``. The search
hub at the centre of the spine broadcasts each granted request through a
registered tree to every tile. Each tile looks the line up in its own tags and
answers on a second tree, and the hub combines the answers into one response.
The line itself travels on the chip mesh through the spine's mesh stop.

The search follows the line search of "BENoC: A Bus-Enhanced Network on-Chip
for a Power Efficient CMP", Section 2. There, the bank that holds a line
acknowledges a broadcast query on a single-hop bus while the line travels over
the network, and the directory bits move with the line. The same paper places
the round-robin arbiter near the centre of the chip (Section 4), and the hub is
placed the same way here. A shared wire can't cross the cluster within one
1,176 ps cycle, so the bus is built as two registered trees with a fixed slot
of six cycles.

What is seen at the ports and registers is given in the interface
specification and is not repeated here. Delays in this plan are for the slow
corner (SS, 0.63 V, 100 C) and include the 5% late derate. Every delay, power
and voltage drop given here is an estimate, to be replaced by placed and routed
results as the runs come in.

Units
-----

Spine
~~~~~

=================  ============================================================  ======
unit               contents                                                      cells
=================  ============================================================  ======
search hub         five 4-entry request queues with the core and home port       5,000
                   registers, round-robin grant, transit table, broadcast
                   launch register with a command field for each bank, eight
                   acknowledge capture registers, combine logic, response
                   registers
mesh stop          a column slice for each tile pair (broadcast register,        9,000
                   5-flit buffer and 2:1 merge of the pair's outgoing flits,
                   fan-out of incoming flits, credit counters for the tiles,
                   retiming of ``cfg_*`` and ``evt_*``), and a link end at the
                   east (4-to-3 switch with wormhole locks onto the two links
                   and the local turn, two virtual channels of input buffers a
                   link, credit counters, three incoming buses back to the
                   column slices)
register block     AHB-Lite interface on ``clk_fab``, request and acknowledge    2,000
                   handshake into ``clk_l2``, configuration, status and error
                   counters on ``clk_l2``, error injection control
=================  ============================================================  ======

Tile
~~~~

=================  ===================================================  =======  ======
unit               contents                                             SRAMs    cells
=================  ===================================================  =======  ======
tag pipeline       set read, eight 25-bit compares, parity check, hit   1 tag    4,000
                   way, state and replacement update
directory          the set's eight 32-bit sharer vectors, read and      1 dir    2,500
                   written with the tags
data path          two sub-banks of four data SRAMs and one check       8 + 2    12,000
                   SRAM, eight (72,64) SEC-DED decoders, two encoders,
                   fill assembly, flit serializer
controller         slot schedule, fills, evictions, migrations,                  5,500
                   invalidations, SRAM port arbitration
port and clock     port registers, clock gates, reset and other                  2,000
                   buffers
=================  ===================================================  =======  ======

A tile is about 26,000 cells and the spine about 16,000, so the cluster has
about 42,000 unique cells and 224,000 placed cells with eight tiles. The RTL
came out differently in two places (run 001). The data path encodes each
arriving fill or migration flit, two 64-bit words a cycle, and keeps the
check bits in the fill buffer, so two encoders serve where eight would each
encode one word of a whole line at install; the eight decoders correct a
whole line in one cycle on every read. The mesh stop holds about 14,000 flit
buffer flip-flops, which the specification's buffer depths require, so the
spine is about 41,000 cells at synthesis. The tile is about 21,600. Every SRAM
sits behind an ``l2c_sram_*`` wrapper, every clock gate behind
``l2c_clock_gate`` (ICGx1 with its test enable on ``scan_en``), and every
synchronizer behind ``l2c_sync`` or ``l2c_reset_sync``.

SRAMs
~~~~~

The sizes below are the SIZE statements of the kit's LEF files in
``$FLOW_HOME/platforms/asap7/lef``. In all three macros every signal pin sits
on the west edge on M4, and the supply pins are M4 stripes across the whole
macro. The Liberty models are typical only (0.7 V, 25 C), with a
clock-to-output of 218 ps and an input setup of 50 ps.

===================  ===============  ==========  ========  ===================================  =====
macro                size (um)        area (um2)  per tile  use                                  power
===================  ===============  ==========  ========  ===================================  =====
``fakeram_256x128``  16.72 x 84.00    1,404.5     8         one 128-bit slice of a sub-bank      5 mW
``fakeram_256x64``   16.72 x 42.00    702.2       2         check bits of a sub-bank             3 mW
``fakeram7_64x256``  33.25 x 46.80    1,556.1     2         tags, and the directory (one row a   4 mW
                                                            set, 32 bits a way)
===================  ===============  ==========  ========  ===================================  =====

A tile holds 15,752.5 um2 of SRAM that draws 54 mW, and the cluster holds 96
macros. A data row is one 512-bit line across the four data SRAMs of a
sub-bank. Sub-bank 0 holds ways 0 to 3 and sub-bank 1 ways 4 to 7, and the row
address is the set index followed by the low two bits of the way. The check
SRAM of a sub-bank holds the eight check bits of each of the line's eight
64-bit words.

The macros have one read/write port and no write mask. A tag or directory
update therefore rewrites the whole 256-bit row of the set.

Search slot
-----------

The register at each edge of the slot is listed in the interface specification
(Search and acknowledge timing). The hub and its launch, capture and response
registers are placed at the spine's centre. The column broadcast register is
placed in the column slice under its tile pair. The tile's input and
acknowledge registers are placed at the tile's port edge next to the tag and
directory SRAMs.

Delay assumptions
~~~~~~~~~~~~~~~~~

============================  =========  ============================================
item                          value      basis
============================  =========  ============================================
cycle available to a path     1,141 ps   1,176 ps period less 35 ps setup
                                         uncertainty, for delays with the derate
repeated wire on M4 and M6    650 ps/mm  BUFx12f every 100 to 150 um with the kit's
                                         layer RC gives about 410 ps/mm on M6 and
                                         580 ps/mm on M4, and the kit's average
                                         wire RC about 680 ps/mm
register clock-to-output      110 ps     SDFHx2, LVT, driving one wire segment
register setup                40 ps      SDFHx2, LVT
SRAM clock-to-output          350 ps     218 ps typical, times 1.47 (the SS-to-TT
                                         ratio of the LVT cells), times 1.10
skew between two registers    100 ps     the clock skew target across both levels
============================  =========  ============================================

The wire figure comes from timing a repeater chain against the SS libraries
and is an estimate. Replace it with placed results after the first cluster
placement.

Sign-off times the SRAMs with their typical model and a 10% derate (240 ps).
The plan budgets 350 ps instead, because a real SRAM would slow down at SS
together with the logic around it.

Cycle budgets
~~~~~~~~~~~~~

=====  ===============================================================  ========  ======
cycle  path                                                             estimate  margin
=====  ===============================================================  ========  ======
0-1    hub launch register to the column broadcast register, 370 um     390 ps    751 ps
1-2    column register to the tile input register, 80 um in the spine   215 ps    926 ps
       and 20 um in the tile
2-3    tile input register through the SRAM port select and address     290 ps    851 ps
       buffers to the tag and directory SRAMs
3-4    lookup, see below                                                795 ps    346 ps
4-5    tile acknowledge register to the hub capture register, 400 um    410 ps    731 ps
5-6    combine and grant into the launch and response registers         730 ps    411 ps
=====  ===============================================================  ========  ======

Cycles 3-4 and 5-6 carry the logic, while cycles 0-1 and 4-5 carry the long
wires. Neither kind can be split without lengthening the slot.

The lookup cycle holds the SRAM access, the tag compare and the sharer select:

===================================================  ========
step                                                 estimate
===================================================  ========
SRAM clock-to-output                                 350 ps
SRAM pins to the forwarding mux, 30 um               20 ps
forwarding mux (a row written in this slot wins)     55 ps
tag compare (XNOR2)                                  45 ps
26-input AND of compare and valid (three levels)     135 ps
way hit buffered to 33 select inputs                 55 ps
8-to-1 one-hot select of sharers and state           95 ps
setup of the acknowledge register                    40 ps
total                                                795 ps
===================================================  ========

The parity check runs beside the compare and is the longest path of the
cycle, at about 900 ps. The 32-bit parity of each way takes five XOR2 levels
(about 320 ps), and the OR of eight failing valid ways another 110 ps.

Combine and grant break down as follows. The capture registers' outputs
(110 ps) feed the hold OR and the count of banks with both buffers free
(180 ps), then the round-robin grant over five ports (180 ps), the grant's
fan-out (110 ps) and the 5:1 request mux into the launch register (110 ps),
which adds up to 730 ps with the setup. The per-bank command fields and the
response select are shorter, at about 520 ps and 380 ps. The set index and
transit matches of the queue heads are computed in the cycles before the
grant, because the heads are stable from the previous grant onwards.

Port budgets
------------

Port reference clock
~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the port registers of
its interface, which is the clock's insertion delay, and not from the clock
pin. The cluster's SDC refers each input and output delay to that arrival. The
cluster's timing model exports the arrival as the latency of ``clk_l2`` and
``clk_fab``, and the chip must clock the neighbouring registers at that
latency. The insertion delay is therefore never charged to an output path
inside the cluster.

The tile works the same way one level down. The tile's SDC counts from the
mean arrival at its own port registers, its Liberty view states its insertion
delay, and the cluster tree clocks the spine's registers to match.

Cluster ports
~~~~~~~~~~~~~

The time left inside the cluster is the period less the uncertainty and the
outside budget. Each leg is a repeated wire between the pin and its register,
with no logic. The input leg costs the wire and a setup, and the output leg
costs a clock-to-output and the wire.

=================  ===========  ===========  ================  =======  =========  ==========
interface          budget       inside       port registers    leg      input leg  output leg
=================  ===========  ===========  ================  =======  =========  ==========
core               470 (590)    671 (551)    hub               300 um   235        305
home directory     590          551          hub               490 um   360        430
mesh link 0        530 (645)    611 (496)    link end          40 um    65         135
mesh link 1, base  530          611          spine, x = 300    700 um   495        565
mesh link 1, ECO   645          496          spine, x = 300    500 um   365        435
AHB-Lite           2,500        2,350        register block    60 um    80         150
scan, shift        4,000        5,850        chain ends        1 mm     690        760
=================  ===========  ===========  ================  =======  =========  ==========

All times are in ps, with the budget of the late change (ECO) in parentheses.
AHB-Lite is on ``clk_fab`` (5 ns, 150 ps uncertainty), and the scan row takes
the ``clk_fab`` uncertainty, which leaves the smaller time inside. Every
stage of the flow reads the base's functional constraints (core 470 ps, mesh
530 ps), so the base is closed to the base budgets only. The late change's
instance share rests on the slack that the base leaves on the core and link 0
paths at the ECO budgets, which the ECO's own repair must take up beside
link 1's legs (run 027's trial on the global routes touched 4.79% of the
spine's instances).

Link 1's base output leg is the tightest port path, at 565 ps of 611 ps. If
the leg is routed on M6 it drops to about 400 ps, so the flow must keep link
1's legs and inner paths on M6 where it can.

Tile ports
~~~~~~~~~~

Each tile port connects to a register in the spine, and every tile budget is
derived from that register's edge in the slot and from the wire between the
two. An input delay is the far register's clock-to-output, the wire and the
skew allowance. An output delay is the wire, the far register's setup and the
skew allowance. The tile must keep at least 35% of the period for its own
side, which is 412 ps, so no delay may exceed 729 ps.

=============  =====================================  =====  ================================  ======  ======  =========
group          ports                                  dir    far register and edges            wire    delay   tile side
=============  =====================================  =====  ================================  ======  ======  =========
broadcast      ``bcast_*``                            in     column register, launched at      80 um   260 ps  881 ps
                                                             edge 1, captured at edge 2
reset          ``rst_l2_n``                           in     reset tree register in the spine  400 um  470 ps  671 ps
acknowledge    ``ack_*``                              out    hub capture register, launched    400 um  400 ps  741 ps
                                                             at edge 4, captured at edge 5
flits in       ``flit_rx_valid``, ``flit_rx_vc``,     in     column slice fan-out and credit   80 um   260 ps  881 ps
               ``flit_rx_flit``, ``flit_tx_credit``          registers
flits out      ``flit_tx_valid``, ``flit_tx_vc``,     out    column slice flit buffer and      80 um   200 ps  941 ps
               ``flit_tx_flit``, ``flit_rx_credit``          credit counter
configuration  ``cfg_inject``                         in     column slice retiming register    80 um   260 ps  881 ps
events         ``evt_*``                              out    column slice retiming register    80 um   200 ps  941 ps
scan           ``scan_in``, ``scan_en``,              in     cluster pin, shift only           1 mm    5.0 ns  4.96 ns
               ``test_mode``
scan           ``scan_out``                           out    cluster pin, shift only           1 mm    5.0 ns  4.96 ns
=============  =====================================  =====  ================================  ======  ======  =========

These are the maximum delays of the tile's SDC in ``func``. Every minimum
delay is 0, and hold between the levels is checked on the flat timing of the
cluster. The reset reaches every tile register through a buffer tree within
the tile's 671 ps. The configuration and event ports are retimed in the column
slice, because the register block sits at the west end, up to 800 um from a
tile. In ``shift`` every tile port takes 5.0 ns, derived from the cluster's
4.0 ns, a 1 mm wire and the skew allowance.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The outline follows from the 56% starting utilization, counted as standard
cells and macros over the core area, as ``initialize_floorplan
-utilization`` counts it::

   core area = (cells x 0.15 um2 + 15,752.5 um2) / 0.56
             = (3,900 um2 + 15,752.5 um2) / 0.56 = 35,094 um2

The cluster's aspect of 2.5 sets the tile's shape. Four tiles with three
10 um channels and 5 um margins give a cluster width of 4W + 40, and two rows
with an 80 um spine and the margins give a height of 2H + 90. Solving
4W + 40 = 2.5 (2H + 90) together with W x H = 35,094 um2 gives
H = 150.1 um and W = 233.8 um.

The first outline is 4,334 sites (234.036 um) by 556 rows of 0.27 um
(150.12 um), which is 55.9% utilization. The row count is even, so the
mirrored north tiles keep their rails in step with the cluster's rows. This
is the first estimate. Fix it from the first synthesis by replacing
cells x 0.15 um2 with the synthesized cell area. The width stays, because the
row of data SRAMs fills it. The height grows by pairs of rows, and it can
shrink only to about 141 um, where the two macro bands and the port band meet.

Tile placement
~~~~~~~~~~~~~~

Positions below are in the tile's own frame, with the spine-facing port edge
at the top (y = 150.12 um).

=================================  ======================================================  ===========
object                             position (um, approximate)                              orientation
=================================  ======================================================  ===========
tag SRAM                           x 63.8 to 97.0, y 95.3 to 142.1, pins facing the        MY
                                   centre
directory SRAM                     x 137.0 to 170.3, y 95.3 to 142.1                       R0
port registers                     8 um band along the port edge, between and above the
                                   tag and directory SRAMs
data and check row                 y 2.2 to 86.2, five facing pairs from x 2.4, each pair
                                   44.24 um wide with 2 um between pairs
left SRAM of a pair                pins face the 10.8 um channel inside the pair           MY
right SRAM of a pair               pins face the same channel                              R0
check pair                         the centre pair, x 94.9 to 139.1, y 2.2 to 44.2
decoders, fill and serializer      between the bands, in the pin channels and above the
                                   check pair
controller                         beside the tag and directory SRAMs
=================================  ======================================================  ===========

Each facing pair holds the same 128-bit slice of both sub-banks, so the
channel between them carries that slice's sub-bank select and write data. The
two data pairs on each side of the centre hold slices 0 and 1 and slices 2 and
3. The check bits of both sub-banks reach the eight decoders from the centre
pair.

The tile's 479 signal pins sit on M5 along the middle 120 um of the port edge.
From west to east they are ``flit_rx_*``, ``bcast_*``, ``clk_l2`` at the
centre, ``ack_*`` and ``flit_tx_*``, with ``rst_l2_n``, ``cfg_*``, ``evt_*``,
scan and test pins beside the clock. Because the north tiles are mirrored
about the x axis, every pin keeps its x position in both rows.

Cluster placement
~~~~~~~~~~~~~~~~~

The cluster is about 976 x 390 um (976.05 x 389.88 um with the first tile
outline). It holds two rows of ``BANKS/2`` tiles with 9.99 um channels
between tiles and 5 um margins. The north row is mirrored (MX) so that every
tile's ports face the spine, and the spine is 79.92 um (296 rows) tall.

==========================  =====================  ============  ===========
tiles                       x origins (um)         y (um)        orientation
==========================  =====================  ============  ===========
south, banks 0 to 3         4.968 + 244.026 c      4.86          R0
north, banks 4 to 7         4.968 + 244.026 c      234.90        MX
spine                       0 to 976.05            154.98 to
                                                   234.90
==========================  =====================  ============  ===========

These figures come from the first tile outline. The outline fixed from the
first synthesis is 232.416 x 144.72 um (run 001), and run 012 moved the tiles
onto the cluster's row grid with south and north margins of 4.32 um, so the
placed cluster is 976.752 x 384.48 um with the spine still 79.92 um tall.

Here ``c`` is the column, 0 to 3. The tile pair of column ``c`` has its port
centre at x = 122 + 244 c um, which is where its column slice sits.

===================  ====================================================  =====================================
edge                 pins                                                  position and layer
===================  ====================================================  =====================================
south                ``clk_l2``, ``rst_l2_n``                              centre (x = 488), M7
south                ``core_*``                                            x 390 to 590 (inside the middle
                                                                           half), M7
west                 ``hdir_*``, ``ahb_*``, ``clk_fab``, ``rst_fab_n``,    across the spine, M4 and M6
                     ``scan_*``, ``test_mode``
east                 ``mesh0_*``, ``mesh1_*`` (base)                       across the spine, M4 and M6
north                ``mesh1_*`` (ECO)                                     x 0 to 325, M7
===================  ====================================================  =====================================

The core pins are kept near the centre so that their legs rise over tiles 1
and 2 on M7 straight to the hub, and do not add to the spine's busiest cut.
OpenROAD's global router takes every layer away over an instance of a BLOCK
class, whatever its abstract holds, so the flow reads the tile as CORE while
the router builds its grid; otherwise the core legs go round the tiles through
the south margin and the channel between tiles 1 and 2 (run 015).

The spine holds, from west to east:

==============  ===============================================================================
x (um)          contents
==============  ===============================================================================
0 to 90         register block, ``rst_fab_n`` synchronizer, repeaters of the west pins
90 to 180       column slice 0
280 to 320      link 1's port registers, placed and fixed by the floorplan script
320 to 410      column slice 1
430 to 550      search hub with the core and home port registers, the ``rst_l2_n``
                synchronizer and the root of the reset tree
565 to 655      column slice 2
810 to 900      column slice 3
900 to 976      link end with link 0's port registers
==============  ===============================================================================

Spine routing
~~~~~~~~~~~~~

The tiles take M1 to M6 and the cluster routes M1 to M7, with M8 and M9
reserved for power. M7 is vertical in the kit, so horizontal cluster wiring can
run only in the spine, and the spine's height must carry its busiest cut. The
track counts over 79.92 um come from the pitches in the kit's technology LEF:

=====  ==========  =======  ======  =======================================
layer  direction   pitch    tracks  usable
=====  ==========  =======  ======  =======================================
M2     horizontal  36 nm    2,220   1,924, after one rail track a row
M4     horizontal  48 nm    1,665   1,665
M6     horizontal  64 nm    1,248   1,200, after four supply strap pairs
M7     vertical    64 nm    0       crossings into the spine and over tiles
=====  ==========  =======  ======  =======================================

The busiest cut lies just west of the hub, where the west half of the search
trees meets every flit bus and all of link 1's wiring. The widths come from
the interface specification.

===================================================================  =====  =====
wires crossing x = 430 um                                            base   ECO
===================================================================  =====  =====
broadcast to columns 0 and 1 (50 shared, 47 a bank for four banks)   238    238
acknowledges of the four western tiles (69 each)                     276    276
outgoing flits of columns 0 and 1 to the link end (146 + 2 credits)  296    296
three incoming buses (146 each) and four tile credits                442    442
link 1 inner paths, port registers to the link end                   296    296
link 1 legs, port registers to the east pins                         296    0
home directory legs (50 in, 49 out)                                  99     99
configuration and events of columns 2 and 3 (7 a tile)               28     28
scan chains of the four eastern tiles                                32     32
resets, status and counter events                                    20     20
total                                                                2,023  1,727
===================================================================  =====  =====

The base cut uses 42% of the 4,789 usable horizontal tracks, or 71% if M2 is
left to the cells. Route the timing-critical groups (link 1, the acknowledges,
the broadcast) on M4 and M6, and let the flit buses take M2 where they must.
Eight private tile buses into one switch would add about 600 wires at the
link end, which is why each column slice merges its pair first.

Six banks
~~~~~~~~~

With ``BANKS`` = 6 the cluster has three columns and is about 732 x 390 um,
an aspect of 1.9. The hub then sits at the middle column beside column slice
1, the farthest acknowledge is about 280 um long, and link 1's port registers
move to about x = 230 um, below the east end of the west third.

Clocks, resets and test
-----------------------

Clock trees
~~~~~~~~~~~

``clk_l2`` enters at the middle of the south edge and rises through the
channel between south tiles 1 and 2 to the hub. From there a balanced tree
runs west and east along the spine, splits at x = 244 and 732 um, and reaches
the four column centres. The hub's registers hang on the trunk. Each column
branch feeds the spine registers of its region and the clock pins of its two
tiles, which sit at the middle of each tile's port edge. Each tile builds its
own tree from its pin.

The tiles' clock pins hang on a trunk of their own from the port, one BUFx12
at the centre of the tiles' pins and a BUFx8 beside each pin, while the tree
builder makes the spine's tree. Each trunk branch is then delayed to meet the
farthest tile, and whichever tree is earlier at SS is delayed, one BUFx12
(about 30 ps) at a time, until the spine's registers meet the tiles' flops,
which see the clock the view's insertion delay (310 ps at SS) after the pin.
Left to itself, the tree builder took the tiles as macro sinks and matched
their insertion delay with chains of up to 20 delay buffers ahead of the
spine's clock gates, which spread the spine's registers over 350 ps at SS.
``clk_fab`` enters on the west edge and clocks only the AHB side of the
register block.

==============================================================  ======================
target                                                          value
==============================================================  ======================
``clk_l2`` skew between any two registers of both levels        100 ps at most
port registers of a cluster interface, against their mean       within 30 ps
clock pin slew at the typical corner                            60 ps at most
insertion delay at SS                                           about 250 ps in the
                                                                tile and 600 ps in
                                                                the cluster
==============================================================  ======================

Inside the tile the SRAMs lie farthest from the clock pin, and their inputs
need 50 ps of hold. Their clock pins are therefore taken off the tree while it
is built and then fed from the clock port through a trunk of their own (one
BUFx12 at the centre of the SRAMs and a BUFx4 beside each clock pin). This
clocks the SRAMs about 65 ps ahead of the flip-flops at FF and about 100 ps at
SS, which the SRAMs' write paths can afford, and it took hold repair from
over 5,900 buffers (unfinished) to about 1,000.

The tree builder places some leaf buffers of gated branches over an SRAM,
and legalization then moves them to the SRAM's edge, up to 85 um from their
registers; at TT these leaves gave clock pin slews of up to 104 ps (run 014).
On the routed tile, a stage of its own (``flow/eco_clock.tcl``) therefore
moves each leaf buffer that stands more than 10 um from the centre of its
sinks to that centre, with the branch's dummy loads, routes again only the
nets on and beside the moved cells, and extracts the layout for the timing
ECO that follows.

In the spine the tree builder hangs a few registers and clock gates on a leaf
buffer far from them, up to 186 um on run 020's global routes, and at TT such
clock pins had up to 126 ps of slew (run 019). On the routed cluster,
``flow/eco_sinks.tcl`` moves each sink that lies more than 50 um from its
buffer to another leaf behind the same clock gate or port, within 50 um of
it, whose buffer's output arrival is closest to the sink's own arrival and no
more than 30 ps from it, on the extracted wires of the routed layout. It
runs inside the cluster's routed timing ECO (``flow/eco_hold.tcl`` with
``ECO_SINKS=1``), so the two nets of each move are routed again with the
repair's own nets in one detailed route. A sink with no such leaf stays where
it is, and the stage lists it.

The two clocks meet only in the AHB handshake. Its request and acknowledge
each cross through ``l2c_sync``, and the data is held stable while a request
is in flight. The SDC bounds every crossing to one ``clk_l2`` period
(1.176 ns) with no hold check.

Resets
~~~~~~

Each reset has an ``l2c_reset_sync`` in its own domain, with asynchronous
assertion and synchronous release. All other flip-flops take a synchronous
reset from a registered reset tree, because the kit's scan flip-flops have no
asynchronous reset.

===============  ================================  =====================================  ======  =======
reset            synchronizer                      tree                                   assert  release
===============  ================================  =====================================  ======  =======
``rst_l2_n``     in the hub, near the clock entry  one register on every branch, whose    1       3
                                                   output is the tile's ``rst_l2_n`` on
                                                   the tile branches
``rst_fab_n``    in the register block             one register on every branch           1       3
===============  ================================  =====================================  ======  =======

The last two columns count edges of the domain's own clock from a pin edge
until the last register follows it. Every branch has the same depth, so every
register of a domain leaves reset in the same cycle, and the tile adds no
stage of its own. The tree is registered, so the clock must run while a reset
is asserted. While ``test_mode`` is high the synchronizer passes the pin
straight to the tree, so the tester controls reset during scan.

Scan
~~~~

Scan is full, and the chains are stitched by placement.

========================  ==========================  ===================================
chains                    ``scan_in``, ``scan_out``   registers
========================  ==========================  ===================================
four in tile ``b``        bits 4b to 4b+3             the tile's flip-flops, four chains
                                                      of equal length
four in the spine         bits 4 BANKS to 4 BANKS+3   the spine's flip-flops
========================  ==========================  ===================================

Each chain stays within one clock, so no chain needs a lockup latch. The
spine's ``clk_fab`` flip-flops (about 110) form chain 4 BANKS on their own,
and its ``clk_l2`` flip-flops are cut into three chains of equal length by
position. The reset synchronizers' flip-flops have an asynchronous reset, for
which the kit has no scan flip-flop, so they stay off the chains, and
``test_mode`` bypasses them.

The chains are first stitched in serpentine order within stripes after global
placement. Once the clock tree is built, each chain is reordered leaf by leaf
from the latest clock arrival to the earliest, so that every shift path runs
towards an equal or earlier clock and meets hold without buffers. The flow
writes the chains as routed to ``scan_chains.tsv`` by tracing each one from
its ``scan_in`` port. Every clock gate passes the clock while ``scan_en`` is
high.

=========  ===================  ===================  ===========  =============
mode       ``clk_l2``           ``clk_fab``          ``scan_en``  ``test_mode``
=========  ===================  ===================  ===========  =============
func       850 MHz (1,176 ps)   200 MHz (5 ns)       0            0
shift      100 MHz              100 MHz              1            1
=========  ===================  ===================  ===========  =============

In ``shift`` both clocks are taken to be in phase. ``test_mode`` hands both
reset pins straight to the reset trees, and the tester holds them inactive
while shifting, so in ``shift`` each reset is timed as an input of the clock
whose tree it reaches, within the shift port budget, hold included. In
``func`` each is an asynchronous input bounded to one ``clk_l2`` period.
The functional constraints leave the resets' hold out, so the flow's timing
repair reads ``constraints/l2c_cluster.repair.sdc`` on top of them, which
times the resets' release as ``shift`` does. Hold repair then delays it
into the synchronizers' flops, where ``shift`` checks removal.

Power
-----

Grid
~~~~

=======  ======  ==========  ========  =============  ===========================================
level    layer   direction   width     pitch (pair)   role
=======  ======  ==========  ========  =============  ===========================================
tile     M1, M2  along rows  0.018 um  0.54 um        rails
tile     M5      vertical    0.12 um   2.16 um        straps over logic and over the SRAMs'
                                                      M4 supply pins
tile     M6      horizontal  0.288 um  4.32 um        straps, which are the tile's supply pins
spine    M1, M2  along rows  as tile   as tile        rails
spine    M5      vertical    as tile   as tile        straps
spine    M6      horizontal  0.288 um  20 um          four pairs that tie M5 to M7
cluster  M7      vertical    0.544 um  10.612 um      over everything, onto the tiles' M6 pins
cluster  M8      horizontal  2.0 um    8 um           bump mesh
cluster  M9      vertical    2.0 um    8 um           bump mesh, where the bumps land
=======  ======  ==========  ========  =============  ===========================================

The pitch is that of one VDD and VSS pair of straps. In M7 the two straps of a
pair lie 0.616 um apart, centre to centre, which is the 0.072 um spacing that
wide M7 needs, and 23 pairs span a tile column (244.08 um), so that a pair sits
on every tile's centre. The drop analysis draws a tile's whole current from the
middle of its M6 pins, and the straps there take it up at once. The V6 cuts
between M6 and M7 are pitched at 78 nm by 80 nm, which puts 21 cuts (7 by 3)
where an M6 pin crosses an M7 strap.

The static drop limit of 3% is split into 1.0% inside the tile (from its M6
pins) and 2.0% at the cluster (from the bumps to every pin, tile pins
included). At 0.63 V the cluster's share is 12.6 mV.

Power estimate
~~~~~~~~~~~~~~

================================================  ======  ==========
item                                              tile    cluster
================================================  ======  ==========
8 x ``fakeram_256x128`` at 5 mW                   40 mW   320 mW
2 x ``fakeram_256x64`` at 3 mW                    6 mW    48 mW
2 x ``fakeram7_64x256`` at 4 mW                   8 mW    64 mW
tile logic, 26,000 cells at 0.6 uW                16 mW   128 mW
spine logic, 16,000 cells at 0.6 uW                       10 mW
spine repeated buses                                      10 mW
total                                             70 mW   580 mW
================================================  ======  ==========

The logic figure assumes that a quarter of the cells are flip-flops. Each
flip-flop spends about 1.6 fJ a cycle on its clock pin, its internal clock
load and its share of the tree (1.36 uW at 850 MHz). The other cells switch
2.5 fF at a toggle rate of 0.15 (0.13 uW). That averages 0.44 uW a cell, and
the plan takes 0.6 uW to cover leakage and glitches. The spine's buses are
about 1,500 wires with an average length of 600 um. With their repeaters they
switch 210 pF at a toggle rate of 0.1, which is about 7 mW, taken as 10 mW.

The tile draws 70 mW over 35,134 um2, which is 2.0 W/mm2 or 3.2 A/mm2 at
0.63 V. The cluster's mean is 2.4 A/mm2, and the bump plan takes the tile's
density everywhere.

Bump array
~~~~~~~~~~

The kit states no resistance for M8 and M9, because its layer RC stops at
M7. The plan takes 0.40 ohm/sq, the sheet resistance of M7 (12.5 ohm/um at
32 nm width). The straps of each net cover a quarter of each layer (2 um in
every 8 um), which gives each net an effective sheet resistance R of
1.6 ohm/sq.

For a uniform current density J and a square array of bumps at pitch p, the
worst drop lies halfway between bumps. Replace each cell of the array by a
disc of the same area, with radius a = p / sqrt(pi), fed at the centre
through a pad of radius r::

   drop = (J R a^2 / 4) (2 ln(a / r) - 1)

With J = 3.2 A/mm2 and a 10 um pad (r = 5 um), a same-net pitch of 86 um
keeps the mesh within 10.8 mV.

The drop analysis does not spread a tile's current over the tile, however. It
draws the whole current (about 122 mA at the tile's 85.6 mW) from the middle
of the tile's M6 pins, which is a line 148 um long through the tile's centre.
On that line the current crosses to the nearest bumps through the M8 straps
alone, because M7 and M9 run the other way. An array of 14 by 6 VDD bumps at
70 um, which left each centre line 17.5 um from the nearest bump of either
net, read 3.42% (VDD) and 3.62% (VSS) in run 018.

The array therefore puts a bump column on every tile's centre line. There are
four columns to a tile column (61.02 um) and twelve rows (32.04 um), and VDD
and VSS alternate along every column and every row. Each centre line then has a
bump of each net every 64 um. No pad may cross the die's edge, which leaves 15
columns and 180 bumps, 90 of each net, and each bump carries about 11 mA.

=================================================  =====  =====  ===========
M7 pair, V6 pitch and bump array                   VDD    VSS    source
=================================================  =====  =====  ===========
2.712 um, 340 nm, 70 um array                      3.42%  3.62%  run 018
2.712 um, 340 nm, tile-centred array (17 columns)  2.50%  2.85%  run 019 trial
2.712 um, 340 nm, tile-centred array               2.65%  2.82%  run 019
0.616 um, 78 nm, tile-centred array                1.45%  1.62%  run 019 trial
=================================================  =====  =====  ===========

The trials of run 019 analysed the floorplan with the tiles' current only. Their
figures are estimates, and the ir figure of the next sign-off run replaces
them. A pad joins the M9 straps under it along its whole length, so the
sign-off sources feed each such strap at a point every 2 um under the 10 um
pad. The chip must provide this bump array over the cluster.

Inside the tile, the M6 pins are fed along their whole length, so the drop
comes from the M5 and rail segments and the vias, which is well under 1 mV of
the tile's 6.3 mV.

Late change
-----------

The ECO revision moves link 1's pins to the west third of the north edge
(x 0 to 325 um) and tightens the core and mesh budgets. It is a script on the
routed base database with its own sign-off configuration, and the RTL is left
as it is.

The base prepares for the change. Link 1's port registers are placed and
fixed in the spine near x = 300 um, below the east end of the future pin
range. They hang on clock leaves with no gate and are balanced with the other
port registers. In the base their legs run about 700 um east through repeated
spine wires to the east pins, and their inner paths to the link end (730 to
1,070 um) carry no logic but the switch's final select, and take about
1,025 ps of the 1,141 ps.

The ECO is ``eco/link1_north.tcl``, run by ``make eco-final`` on the base's
``6_final.odb`` and its extracted parasitics. It does the following:

1. Hold the clock buffers and clock nets as dont_touch. Registers, clock
   gates and lockup latches can't be resized, because their masters are in
   the dont_use list.
2. Remove the repeaters of the rebuilt legs: every link 1 leg, and link 0's
   output legs (see below). A leg's repeaters are the buffers with a single
   load in a row from the pin, up to the register or, on an output, the
   inverter that the register drives the pin through.
3. Place link 1's pins on M7 along the north edge from x = 20 to 320 um, in
   the order of their names, on tracks at least 0.2 um from the M7 straps
   (4,006 of the 4,687 tracks in that range).
4. Repeat each rebuilt leg at most every 150 um, while every other net is
   held, then repair slew, load, setup and hold with the late change's
   budgets. The resizer estimates the nets it changes on M2 and M3, because
   the incremental global route put long rebuilt legs there; every other net
   keeps the base's parasitics.
5. Legalize the new and resized cells with every other cell locked, count
   every instance added, resized, moved and removed against the base, and
   stop if the count exceeds 10% of the base's spine instances.
6. Strip the wires of the changed nets and route them again, globally and
   in detail.

The base placed link 0's transmit registers from x = 536 to 610 um, not at
the link end that the port budget table assumes, so their output legs run
370 to 440 um to the east pins. They meet the base budget, but with the late
change's 496 ps inside, 121 of them missed by up to 101 ps on the base's
global routes. The ECO therefore rebuilds them with link 1's legs.

``make eco-trial`` runs the same script on the base's global routes and
judges the result there without detailed routing (run 024).

======================================  ==============================================
limit                                   how the ECO keeps it
======================================  ==============================================
no flip-flop added                      the port registers are in place from the base
clock tree frozen at both levels        clock buffers and clock nets are dont_touch,
                                        and every unchanged cell is locked
tiles and macros unchanged              only spine instances change
at most 10% of spine instances added,   counted by the script, which stops above the
resized or moved                        limit; run 024 touched 3,976 of 64,179
                                        (6.2%), the 2,161 removed repeaters included
======================================  ==============================================

The ECO's sign-off configuration is ``signoff/l2c_cluster_eco.toml``. It
reads the base's functional constraints with the late change's budgets,
which ``eco/l2c_cluster.func.sdc.patch`` applies to a copy in the ECO's build
folder, and compares the result with the base's final layout in its
``[frozen]`` table (logic, clock tree and outline). ``make eco-views`` writes
the ECO's abstract and timing views for chip integration.

Verification
------------

The specification and a transaction-level reference model come first. The
message model and the tag-pipeline model in Murphi come before the RTL of the
hub, the controller and the mesh stop, and ``make model`` runs them outside CI.
What they check and what they leave out is given in the protocol models
document.

The top-level testbench is self-checking and written from the interface
specification by an engineer other than the RTL's author. You select a run
with ``+test=NAME``:

================  ===================================================================
run               what it exercises
================  ===================================================================
workload          every port loaded, printing ``FIGURE slot_cycles``,
                  ``FIGURE line_cycles`` and ``FIGURE flit_cycles``, and the
                  activity for power
reset_l2          a ``clk_l2`` reset alone in mid-traffic with the neighbour link
                  models, and an access in the first cycle after it ends
reset_fab         a ``clk_fab`` reset alone in mid-transfer, and an access in the
                  first cycle after it ends
ecc               injected single and double data errors and a tag parity error
backpressure      every port stalled and released at random, and link credits
                  withheld while one tile takes every hit
dirty_evict       fills into full sets of dirty lines with request credits withheld
inval_race        invalidations against a pending fill, a migration and an eviction
same_set          a hit update and a fill to the same set in flight
migrate           a migration followed at once by a read of the same line
ahb               the register map, wait states and ERROR responses
outbound          DATA hits from every bank queued behind withheld link 0 credits,
                  then the rate of link 0's virtual channel 1 over 300 cycles
                  against one flit a cycle, printed as ``outbound_flit_rate``
================  ===================================================================

The ``outbound`` run models the neighbouring router with the five buffers
per virtual channel of the integration rules, and it returns each credit in
the cycle after it takes the flit. The interface specification gives no
credit latency, so this is the fastest return that a registered router can
make. The run is not part of the sign-off bench. You run it with
``make outbound-rate``, which fails while the rate is below one flit a cycle
(finding P2 of the design review).

The ``signoff`` command checks the rest of the design at each level. The
project's own scripts cover the following:

============================  ==========================================================
script                        holds
============================  ==========================================================
scan shift simulation         a pattern shifts through every chain of both levels
four-state reset simulation   no control output is unknown after reset (Icarus)
flat timing                   the cluster with the tile's placed netlist, across both
                              levels
skew                          100 ps across both levels
utilization                   56% in the tile, cells and macros over the core
SLVT share                    at most 25% of the cells at each level, with flip-flops
                              and clock buffers in LVT
channel widths                at most 10 um between tiles
pin sides                     the edges in the pin tables above
macro orientation             the orientations in the tile and cluster placement tables
============================  ==========================================================
