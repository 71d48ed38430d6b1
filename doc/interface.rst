Interface specification
=======================

Gibbsite-L2C is one L2 cluster of a 32-core processor. It holds ``BANKS``
bank tiles (8, or 6 for a smaller cluster) and a spine. Four L1 miss units and
the chip's home directory send requests to the spine's search hub, which
broadcasts each request to every bank in one search slot. The bank that holds
the line answers, and it streams the line to the requesting core over the chip
mesh. This document gives everything that is seen at the ports of the cluster
(``l2c_cluster``) and of the bank tile (``l2c_tile``), and the behaviour that a
testbench must check. The implementation is in the plan (``doc/plan.rst``).

All times are in cycles of ``clk_l2`` unless a port is on ``clk_fab``.
A bit range ``[h:l]`` of a multi-port bus belongs to port ``p`` as
``[W*p+W-1:W*p]``, where ``W`` is the width of one port.

Terms
-----

line
   64 bytes, addressed by a 31-bit line address. Bits ``[5:0]`` of the line
   address are the set index and bits ``[30:6]`` are the 25-bit tag.
bank
   One tile. Banks ``0`` to ``BANKS/2-1`` form the south row from west to
   east, and banks ``BANKS/2`` to ``BANKS-1`` form the north row from west to
   east. Banks ``c`` and ``c+BANKS/2`` make up column ``c``.
near column
   Core port ``p`` is nearest to column ``(p*BANKS/2)/4`` (integer division):
   columns 0, 1, 2 and 3 for 8 banks, and columns 0, 0, 1 and 2 for 6 banks.
node
   A 6-bit address on the chip mesh. Cores are nodes 0 to 31 and the home
   directory is node 63. Incoming packets carry the destination bank instead.
slot
   Six cycles, from one grant of the search hub to the next.

Normal operation
----------------

A core port sends a request for a line. The hub grants one request in each
slot, in round-robin order over the five request ports (core ports 0 to 3,
then the home port). Six cycles after the
grant the response leaves on the requesting port's response bus:

* A hit names the bank that will hold the line after this request, and gives
  the line's sharer vector as it was before the request. The line follows as
  one ``DATA`` packet on the mesh, addressed to the requesting core and
  tagged with the request's tag.
* A miss names the bank that has reserved room for the line. The hub picks
  a bank with a free fill buffer and a free victim buffer into which no
  transit entry is still waiting to deliver a packet: the south bank of the
  near column first, then its north bank, then the lowest-numbered other
  bank. Only when every such bank is waiting for a packet does it take one
  that is, in the same order. That bank asks
  the home for the line, installs it, and forwards it to the core as one
  ``DATA`` packet with the request's tag.
* An error response means that the line's tags failed their parity check.
  No data follows and no bank is reserved.

Every ``READ`` or ``READ_OWN`` that does not end in an error therefore gives
exactly one response followed, at some later time, by exactly one ``DATA``
packet. The cluster holds no write data of the cores. A line taken with
``READ_OWN`` becomes dirty, which means that the core owns it and that the
cluster must return it to the home by a write-back before its copy goes away.

Each line has at most one copy among the cluster's banks.

Cluster ports
-------------

Every cluster port is registered, with no logic between the pin and its
flip-flop. Inputs are sampled and outputs change on the rising edge of the
port's clock. The one exception is ``ahb_hreadyout``: its register takes
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` through one AND gate,
because AHB-Lite needs a wait state in the first cycle of a data phase.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ===========  ===========================================
port           dir    width        description
=============  =====  ===========  ===========================================
``clk_l2``     in     1            cluster clock, 850 MHz
``rst_l2_n``   in     1            reset of the ``clk_l2`` domain,
                                   asynchronous, active low
``clk_fab``    in     1            AHB-Lite clock, 200 MHz, asynchronous to
                                   ``clk_l2``. It may stop between AHB
                                   transfers; the rest of the cluster does
                                   not need it
``rst_fab_n``  in     1            reset of the ``clk_fab`` domain,
                                   asynchronous, active low
``scan_en``    in     1            scan shift enable
``test_mode``  in     1            held at 1 in every test mode, 0 in use
``scan_in``    in     4*BANKS+4    scan chain inputs; four a tile, four for
                                   the spine
``scan_out``   out    4*BANKS+4    scan chain outputs
=============  =====  ===========  ===========================================

Core request and response, four ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ============================================
port                  dir   width  description
===================== ===== ====== ============================================
``core_req_valid``    in    4      request valid, one bit a port
``core_req_ready``    out   4      the port's queue accepts a request
``core_req_data``     in    192    48-bit request a port (see Request format)
``core_rsp_valid``    out   4      response valid, one cycle a response
``core_rsp_hit``      out   4      the line was found
``core_rsp_error``    out   4      error response
``core_rsp_bank``     out   12     3-bit bank a port
``core_rsp_sharers``  out   128    32-bit sharer vector a port
``core_rsp_tag``      out   40     10-bit request tag a port
===================== ===== ====== ============================================

Home directory
~~~~~~~~~~~~~~

===================== ===== ====== ============================================
port                  dir   width  description
===================== ===== ====== ============================================
``hdir_req_valid``    in    1      invalidation valid
``hdir_req_ready``    out   1      the home port's queue accepts a request
``hdir_req_data``     in    48     request (see Request format)
``hdir_rsp_valid``    out   1      response valid
``hdir_rsp_hit``      out   1      the line was found and is now invalid
``hdir_rsp_error``    out   1      error response
``hdir_rsp_wb``       out   1      the invalidated line was dirty, and its data
                                   is on its way to the home in a write-back
                                   packet
``hdir_rsp_bank``     out   3      bank that held the line
``hdir_rsp_sharers``  out   32     the line's sharer vector
``hdir_rsp_tag``      out   10     request tag
===================== ===== ====== ============================================

Mesh links 0 and 1
~~~~~~~~~~~~~~~~~~

The ports of link 1 are those of link 0 with the prefix ``mesh1_``.

===================== ===== ====== ============================================
port                  dir   width  description
===================== ===== ====== ============================================
``mesh0_tx_valid``    out   1      a flit leaves on the link
``mesh0_tx_vc``       out   1      its virtual channel
``mesh0_tx_flit``     out   144    the flit
``mesh0_tx_credit``   in    2      one buffer freed in the neighbour, a bit
                                   per virtual channel
``mesh0_rx_valid``    in    1      a flit arrives
``mesh0_rx_vc``       in    1      its virtual channel
``mesh0_rx_flit``     in    144    the flit
``mesh0_rx_credit``   out   2      one receive buffer freed, a bit per virtual
                                   channel
===================== ===== ====== ============================================

AHB-Lite slave
~~~~~~~~~~~~~~

===================== ===== ====== ============================================
port                  dir   width  description
===================== ===== ====== ============================================
``ahb_hsel``          in    1      slave select
``ahb_haddr``         in    12     byte address
``ahb_htrans``        in    2      transfer type
``ahb_hwrite``        in    1      write
``ahb_hsize``         in    3      transfer size; only 32-bit transfers are
                                   accepted
``ahb_hwdata``        in    32     write data
``ahb_hready``        in    1      the previous transfer on the bus has ended
``ahb_hreadyout``     out   1      this slave ends its transfer
``ahb_hrdata``        out   32     read data
``ahb_hresp``         out   1      error response
===================== ===== ====== ============================================

Request format
--------------

The core and home ports carry the same 48-bit request.

=========  ===========  ======================================================
bits       field        description
=========  ===========  ======================================================
[47:46]    ``op``       0 ``READ``, 1 ``READ_OWN``, 2 ``INVAL``, 3 reserved
[45:41]    ``core``     requesting core (node 0 to 31); ignored for ``INVAL``
[40:31]    ``tag``      request tag, returned in the response and in ``DATA``
[30:0]     ``line``     line address
=========  ===========  ======================================================

A core port accepts ``READ`` and ``READ_OWN``. The home port accepts
``INVAL``. Any other operation on a port gets an error response without a
search, and its slot is used by no bank.

The effect of each operation:

==============  ==================================  ============================
operation       hit                                 miss
==============  ==================================  ============================
``READ``        sharers := sharers OR bit(core)     line installed clean,
                                                    sharers := bit(core)
``READ_OWN``    sharers := bit(core), line dirty    line installed dirty,
                                                    sharers := bit(core)
``INVAL``       line invalidated; a dirty line is   no change
                written back to the home
==============  ==================================  ============================

The response carries the sharer vector from before the operation (zero on a
miss), so that a ``READ_OWN`` requester knows which L1 copies to recall and
the home knows which L1 copies exist.

Response format
---------------

=========== ====================================================================
field       meaning
=========== ====================================================================
``hit``     1 when the line was in a bank at the search
``error``   1 for an error response; ``hit``, ``bank`` and ``sharers`` are 0
``bank``    for a core: the bank that holds the line after the request (the
            hit bank, the migration's destination, or the miss's fill bank);
            for the home: the bank that held the line, else 0
``sharers`` the sharer vector before the request
``tag``     the request's tag
``wb``      home port only: the invalidated line was dirty, and its data
            travels to the home as a ``WB`` packet
=========== ====================================================================

A response is valid for one cycle. The response ports have no back-pressure:
the requester must take one response a cycle.

Migration
---------

When migration is enabled (register ``CTRL.MIGRATE``) and a ``READ`` or
``READ_OWN`` hits in a bank outside the requester's near column, the line moves
into a bank of the near column that has a free fill buffer and a free victim
buffer and into which no transit entry is still waiting to deliver a packet,
the south one first. The response then names the destination bank. The
source streams the ``DATA`` packet to the core and a ``MIGRATE`` packet to the
destination, then invalidates its copy. A hit in the near column, or with no
destination free, streams the line without moving it.

Search and acknowledge timing
-----------------------------

One search slot lasts six cycles, with edge 0 the grant.

====  ============================================  ==============================
edge  register                                      where
====  ============================================  ==============================
0     grant and broadcast launch                    hub, spine centre
1     column broadcast register                     column slice
2     tile input register                           tile, at its port edge
3     tag and directory SRAM read                   tile
4     hit, way, state and sharer vector; tile       tile
      acknowledge output register
5     acknowledge capture, eight registers          hub
6     combine and next grant; response registers    hub
====  ============================================  ==============================

A request that is valid at the port at edge ``t`` enters the port's queue at
``t``, and its grant can come no earlier than ``t+2``. The response is on the
response port in the cycle after edge 6 of its slot. The hub launches a
broadcast every six cycles, whether or not it granted a request, because each
broadcast also carries the commands that end the previous slot.

Every request port has a four-entry queue, and ``ready`` is driven from the
queue's occupancy. A request is taken only at an edge at which both ``valid``
and ``ready`` are high, so a request that is valid while ``ready`` is low is
not taken.

Grant rules
-----------

The hub grants the oldest request of the next port in round-robin order whose
request can go. A port's request can't go while any of these is true:

* a bank asserts hold in the last acknowledge,
* its set index equals that of the slot being combined, also when that
  slot's request was refused,
* a core request's line matches a live transit entry,
* a core request finds fewer than two free transit entries, counted after the
  completions and the allocation of the slot being combined, or fewer than
  two banks with both a free fill buffer and a free victim buffer,
* an ``INVAL`` matches a migration or victim entry.

A blocked port does not stop the others. An ``INVAL`` that matches a fill
entry goes on, and is answered from the entry (see Transit table).

The rule of two banks reads the acknowledges of the slot being combined,
which searched another set, and that slot's own ``FILL`` or ``INSTALL`` can
take the last buffers of one bank only. A granted miss therefore always finds
a bank with a free fill buffer and a free victim buffer among its own
acknowledges. Its set always has a way to replace there, because the hold rule
leaves at most four queued packets, and with the two fill buffers at most six
of the eight ways can be in use.

Transit table
-------------

The hub keeps eight transit entries, numbered 0 to 7. Each has a line
address, a kind, a bank, and an epoch bit that toggles at each allocation.
Packets carry the entry's index and epoch, and a packet whose index and epoch
match no live entry in its bank is dropped, its credit returned and the event
counted in ``DROP_COUNT``.

========== ================================== =================================
kind       allocated                          freed
========== ================================== =================================
fill       at a miss, for the fill bank,      when the fill bank reports the
           with the requesting core           line installed
migration  at a migrating hit                 when both the source reports its
                                              copy invalid and the destination
                                              reports the line installed
victim     when the chosen victim of a fill   when the bank reports the home's
           or migration is dirty or has       ``WBACK`` for it
           a sharer
========== ================================== =================================

An ``INVAL`` that meets an entry is answered as follows:

=========== ===================================================================
entry       answer
=========== ===================================================================
fill        miss with the requesting core's bit in ``sharers``, and the entry
            is marked, so that the arriving line goes to its requester but
            is installed invalid
victim      the ``INVAL`` waits until the entry is freed, then searches
migration   the ``INVAL`` waits until the entry is freed, then searches
=========== ===================================================================

A search hit always wins over an entry: if a bank has installed the line by
the time the ``INVAL`` searches, the line is invalidated there.

Meeting on one address or resource
----------------------------------

============================================== ================================
case                                           outcome
============================================== ================================
two requests for one line in consecutive slots the second waits one slot (same
                                               set index rule)
a core request for a line with a fill,         it waits in its queue until the
migration or write-back in flight              entry is freed; other ports go on
``INVAL`` against a pending fill               answered miss at once, naming
                                               the requester as a sharer; the
                                               line reaches its requester
                                               marked for one use and is
                                               installed invalid. A ``FILL``
                                               that arrives in or after the
                                               cycle of the ``INVAL``'s
                                               response always leaves marked.
                                               One that arrives up to 15
                                               cycles earlier may leave
                                               unmarked, as the integration
                                               rules allow
``INVAL`` against a migration                  waits for the migration to end,
                                               then invalidates the single copy
``INVAL`` against an eviction in flight        waits until the bank has
                                               taken the home's ``WBACK``,
                                               then searches and misses
a fill into a set with an update in flight     the fill bank never chooses a
                                               way that a fill buffer or a
                                               queued packet still uses; a
                                               row is rewritten from a read
                                               made after the last write
two tiles' flits for one link                  whole packets, in round-robin
                                               order over the columns and then
                                               over the pair; the order between
                                               different tiles is free
two packets to one destination node            leave the cluster in the order
                                               their banks queued them when
                                               both come from one bank; the
                                               order is free otherwise
responses of different ports                   the order is free
a fill's ``DATA`` and the ``DATA`` of a later  the order is free. A fill can be
hit of the same line to the same core          reported done, and the hit
                                               granted, before its forward is
                                               queued
============================================== ================================

Back-pressure
-------------

================ ==============================================================
port             back-pressure
================ ==============================================================
core and home    ``ready`` from the four-entry queue
requests
responses        none
mesh transmit    credits from the neighbour, per virtual channel. The cluster
                 starts a packet only with credits for the whole packet and
                 sends it in consecutive cycles. A bank's packets leave in the
                 order it queued them on both virtual channels, so a bank
                 whose ``DATA`` waits for virtual channel 1 credits also holds
                 its ``FREQ`` and ``WB``. The column slice offers one packet
                 of its two banks at a time, so the other bank of that column
                 waits too, while the other columns' packets go on
mesh receive     the cluster has five receive buffers per virtual channel and
                 link, and returns a credit when a buffer empties
AHB-Lite         ``ahb_hreadyout`` low during the crossing into ``clk_l2``. It is high
                 while the slave is idle, so every response, an ERROR
                 included, begins with at least one wait state
================ ==============================================================

When a bank's queue of lines to stream has room for fewer than two lines it
asserts hold, and the hub grants no slot, so back-pressure on the links slows
the slots and never drops a line.

Flit format
-----------

A flit is 144 bits, and a packet is one or more flits on one virtual channel.

=========== ================================================================
bits        field
=========== ================================================================
[143]       ``poison``: the payload is known to be wrong
[142:140]   ``kind``
[139]       ``head``: first flit of the packet
[138]       ``tail``: last flit of the packet
[137:132]   head flit: ``node``, the destination node on the way out, or the
            destination bank in ``[134:132]`` on the way in. Second flit of
            a ``DATA`` packet: bits ``[137:128]`` hold the request tag.
            Elsewhere 0
[131:128]   head flit: ``aux``, ``{epoch, index[2:0]}`` of a transit entry
            where the kind has one, else 0, and 0 for the write-back of an
            invalidation
[127:0]     payload
=========== ================================================================

=========== ===== ========= === ====== ======================================
kind        code  direction VC  flits  payload
=========== ===== ========= === ====== ======================================
``DATA``    0     out       1   4      line, bytes 0 to 15 first
``FILL``    1     in        1   4      line from the home
``MIGRATE`` 2     inside    1   4      line from source to destination bank
``WB``      3     out       0   5      head: write-back header; then the line
``FREQ``    4     out       0   1      fill request header
``WBACK``   5     in        1   1      none
``SYNC``    6     both      0/1 1      none
=========== ===== ========= === ====== ======================================

Code 7 is reserved. An incoming packet of another kind than ``FILL``,
``WBACK`` or ``SYNC`` is dropped and counted once.

The ``FREQ`` payload and the ``WB`` head payload:

========= ====================================================================
bits      field
========= ====================================================================
[30:0]    line address
[34:32]   bank that sends it
[38:36]   transit index (``FREQ``: the fill entry; ``WB``: the victim entry,
          0 for the write-back of an invalidation)
[39]      epoch
[40]      ``FREQ``: the line is wanted for ownership. ``WB``: a ``WBACK``
          is wanted (an eviction); 0 for the write-back of an invalidation
[41]      ``WB``: the line is dirty; 0 when an eviction sends a clean line
          only to return its sharers
[73:42]   ``WB``: the line's sharer vector
others    0
========= ====================================================================

Outgoing packets leave on link ``node[0]``: even nodes on link 0, odd nodes
and the home on link 1. Requests to the home (``FREQ``, ``WB``, ``SYNC``)
use virtual channel 0, and all other packets virtual channel 1. The cluster
accepts every incoming ``FILL`` and ``MIGRATE`` at once, because its fill
buffer was reserved before the line was asked for, so a response never waits
for a request credit.

The ``DATA`` packet's ``head`` flit also holds the first 16 bytes of the line,
so a line takes exactly four flits. Its ``aux[0]`` is 1 when the line comes
from a fill that a home invalidation has marked: the requester must use the
line for the miss that asked for it and must not keep it. The ``poison`` bit
is set on a ``DATA``, ``MIGRATE`` or ``WB`` flit whose 64-bit words hold an
uncorrectable error. The head flit of a ``WB`` carries no line data, so its
``poison`` is 0.

Link protocol
-------------

A flit is sent in a cycle with ``tx_valid`` high. The sender holds a credit
counter for each virtual channel of the receiver, and a credit pulse on
``credit[vc]`` adds one. Each transmit counter of the cluster stops at 63,
and a pulse that arrives while it is at 63 and no flit leaves on that virtual
channel is not counted. A router may therefore advertise any number of
buffers from five up, and the cluster uses at most 63 of them a virtual
channel. After a reset every transmit counter of the cluster is zero, and the
neighbour advertises its buffers by credit pulses. The cluster counts a pulse
from the third rising edge of ``clk_l2`` after ``rst_l2_n`` rises, or from the
fourth when the release misses the reset synchronizer's setup (see Reset), and
loses earlier ones, so the neighbour must send none before the fourth edge. The
cluster advertises its five receive buffers per virtual channel the same way,
once its reset walk has ended. The home may send ``FILL`` and ``WBACK`` on
either link.

After the walk the cluster sends one ``SYNC`` packet to the home on link 1,
virtual channel 0. Its payload bits ``[3:0]`` carry an exchange number, and
the other payload bits are 0. The home answers with a ``SYNC`` packet on each
link, virtual channel 1, after every fill and ``WBACK`` that it sent to this
cluster before, with the same exchange number in payload bits ``[3:0]``. The
cluster takes an incoming ``SYNC`` as an answer only once its own ``SYNC``
has left and only when the number matches. Any other incoming ``SYNC`` is
dropped and counted once in ``DROP_COUNT``. Until both answers have arrived the
cluster drops every ``FILL`` and ``WBACK``, returns their credits and counts
them, and every request port stays not ready.

The exchange number advances by one, modulo 16, at each ``SYNC`` that the
cluster sends. No reset clears it: it starts from its power-on value, which
may be any, and keeps its value through a reset of either clock domain or of
both together. An answer of an exchange that a ``clk_l2`` reset cut may still
be in the mesh after the reset, and it then carries another number than the
new exchange, so it is dropped. Only an answer delayed across 16 such resets
could be taken for a new one.

Errors
------

================================ ==============================================
error                            outcome
================================ ==============================================
single-bit error in a 64-bit     corrected on read and counted in
data word                        ``CE_COUNT`` at every read that corrects it;
                                 the stored word is not rewritten. A migration
                                 reads the line once for its ``DATA`` and
                                 ``MIGRATE``
double-bit error in a data word  the flit carrying the word is poisoned,
                                 counted in ``UE_COUNT`` at every read
poisoned ``MIGRATE`` or ``FILL`` the bank installs the line valid, with the
flit                             state and sharers that a good packet would
                                 give, and stores every word of a poisoned
                                 flit so that it reads back as a double-bit
                                 error. Later reads are poisoned and counted,
                                 and an ``INVAL`` or an eviction writes the
                                 line back as for any other line. The arrival
                                 itself is not counted. A marked fill is
                                 installed invalid, poisoned or not
parity error in a valid way of   error response, no fill bank, no migration,
the searched set                 counted in ``TAG_COUNT``; the bank then
                                 invalidates every way of the set whose parity
                                 fails. The lines of those ways are lost with
                                 their sharers and dirty state. Nothing is
                                 written back, and only the error response
                                 and ``TAG_COUNT`` report it
================================ ==============================================

Error responses are counted in ``ERR_COUNT``.

Register map
------------

The register block is an AHB-Lite slave on ``clk_fab``. Registers live in the
``clk_l2`` domain and each transfer crosses by a request and acknowledge
handshake, so every transfer has wait states. Only 32-bit transfers to the
addresses below are accepted. Any other transfer, and every transfer while
``clk_l2`` is in reset or in its reset walk, gets the two-cycle ERROR
response. Writes to read-only fields are ignored. The counters are 32 bits,
stop at their largest value, and clear on any write.

======= ================= ======== ============ ===============================
offset  register          access   reset        fields
======= ================= ======== ============ ===============================
0x000   ``ID``            RO       0x4C32_01nn  ``[31:16]`` 0x4C32, ``[15:8]``
                                                version 1, ``[7:0]`` ``BANKS``
0x004   ``CTRL``          RW       0x1          ``[0]`` ``MIGRATE``: migration
                                                enabled
0x008   ``STATUS``        RO       0x0          ``[0]`` ``SYNCED``: the home's
                                                ``SYNC`` has arrived on both
                                                links
0x010   ``CE_COUNT``      RW1C     0            corrected data errors
0x014   ``UE_COUNT``      RW1C     0            uncorrectable data errors
0x018   ``TAG_COUNT``     RW1C     0            tag parity errors
0x01C   ``DROP_COUNT``    RW1C     0            dropped incoming packets
0x020   ``ERR_COUNT``     RW1C     0            error responses
0x030   ``INJECT``        RW       0x0          ``[2:0]`` ``BANK``, ``[5:4]``
                                                ``KIND`` (1 one data bit, 2
                                                two data bits, 3 tag parity),
                                                ``[8]`` ``ARMED``
======= ================= ======== ============ ===============================

RW1C here means that any write clears the counter. Each counter adds the
events of all banks in the cycle they happen.

A write to ``INJECT`` with ``KIND`` other than 0 arms it. Every write sets
``ARMED`` to ``KIND`` != 0, so ``KIND`` 0 disarms and the written ``ARMED``
bit is ignored. ``BANK`` reads back as written, and a bank number of
``BANKS`` or more injects nothing. The named bank then corrupts the next line
that it installs: ``KIND`` 1 flips bit 0 of word 0 as stored, ``KIND`` 2 flips
bits 0 and 1 of word 0, and ``KIND`` 3 flips the parity bit of the installed
way. Hardware clears ``ARMED`` when this has happened. The corruption is made
after encoding, so it is found at the next read of the line. An install that
is marked, or that comes from a packet with a poisoned flit, does not take
the injection, and ``INJECT`` stays armed for the next install.

Reset
-----

=================== ===========================================================
event               behaviour
=================== ===========================================================
``rst_l2_n`` low    every ``clk_l2`` register returns to reset, including
                    configuration and counters, but not the ``SYNC``
                    exchange number. After release the tags are invalidated
                    by a 64-cycle walk. The request ports stay not ready, no
                    credit is advertised and the AHB port answers ERROR until
                    the walk has ended, and the request ports stay not ready
                    until both ``SYNC`` answers have arrived. It is also a
                    reset of both mesh links.
``rst_fab_n`` low   only the AHB interface and its side of the handshake
                    reset. Configuration and counters keep their values. A
                    transfer in progress on ``clk_l2`` completes there and its
                    answer is discarded. ``ahb_hreadyout`` is high from the
                    first ``clk_fab`` rising edge after ``rst_fab_n`` falls,
                    and no transfer is taken until the reset synchronizer
                    has released the AHB side. The first transfer taken is
                    one whose address phase is at the third ``clk_fab``
                    rising edge after ``rst_fab_n`` rises, or the fourth
                    when the release misses the synchronizer's setup.
                    Earlier ones end at once with OKAY and are not made.
both                as each alone; the ``SYNC`` exchange number keeps its value
=================== ===========================================================

Hold each reset low across at least two rising edges of its clock, with the
clock running. Outputs take their reset values by the second edge. With a
pulse across one edge only, ``core_req_ready`` still shows its value from
before the reset after the pin has risen, while the hub behind it is in
reset.

The walk's timing counts ``clk_l2`` rising edges from the first edge at or
after ``rst_l2_n`` rises, and every figure is one edge later when the release
misses the reset synchronizer's setup:

=========================================================  ======
event                                                      edge
=========================================================  ======
transmit credit pulses are counted from                    3
last tag row invalidated; the walk ends                    67
AHB transfers served on ``clk_l2`` from here on end OKAY   68
first receive credit pulse on ``rx_credit`` (five a        70
virtual channel, sampled by the neighbour)
=========================================================  ======

Each side of the handshake is also reset by the other side's reset, through a
synchronizer, so a reset of one side can't leave a transfer half done.

Integration rules
-----------------

* The routers at both mesh links must reset their link ends with
  ``rst_l2_n``. A router link end that is reset must end every packet that it
  has partly forwarded with a poisoned tail flit, and must discard the rest of
  any packet it was delivering to the cluster.
* The home must always accept ``WB`` packets, and must answer ``SYNC`` as
  stated above, each answer carrying the exchange number of the cluster's
  ``SYNC``.
* When the cluster's ``SYNC`` arrives, the home must end every ``INVAL`` of
  that cluster that is still unanswered, or that waits for its ``WB``, as a
  miss with no sharers, and drop every ``FREQ`` of the cluster that it
  holds, before it answers with its own ``SYNC``. The reset has cleared the
  cluster's queues, so no answer to them will come.
* After an ``INVAL`` answered with ``wb`` = 1, the home must hold every
  ``FREQ`` of that line until the ``WB`` has arrived, because a ``FREQ`` from
  another bank may overtake it.
* An L1 that receives ``DATA`` with ``aux[0]`` set uses the line for the
  request that asked for it and does not keep it. The same holds for
  ``DATA`` that arrives after the home has recalled that core's copy of the
  line, because a fill installed before the mark may still leave unmarked.
* At a ``clk_l2`` reset the cores drop every request that they have
  outstanding and every line that they took from the cluster, ask again
  after the ``SYNC`` exchange, and discard ``DATA`` of a dropped request by
  its tag.
* The routers must provide at least five buffers per virtual channel, so a
  five-flit ``WB`` can leave in consecutive cycles. The cluster uses at most
  63 of them a virtual channel.
* After ``rst_fab_n`` rises the AHB master must start no transfer before the
  fourth rising edge of ``clk_fab`` (see Reset), and it must keep
  ``ahb_htrans`` IDLE while ``rst_fab_n`` is low, as AHB-Lite requires.
* At power-on both resets must be held low for at least two rising edges of
  each clock, with both clocks running. The ``SYNC`` exchange number then
  holds its power-on value, which may be any, because no answer of an
  earlier exchange is in the mesh at power-on.
* Response ports have no back-pressure.
* The port timing of the cluster counts from the mean clock arrival at its
  port registers, which the timing model states as the clock's latency. The
  chip must balance the neighbouring registers to that latency.

Bank tile ports
---------------

The tile has no identity input. The spine knows each tile by the port it is
wired to, and routes its commands and packets by bank number.

====================== ===== ====== ===========================================
port                   dir   width  description
====================== ===== ====== ===========================================
``clk_l2``             in    1      clock
``rst_l2_n``           in    1      synchronous reset from the spine, active
                                    low
``scan_en``            in    1      scan shift enable; clock gates pass the
                                    clock while it is high
``test_mode``          in    1      test mode; SRAM writes are blocked while
                                    it is high
``scan_in``            in    4      scan chain inputs
``scan_out``           out   4      scan chain outputs
``bcast_slot``         in    1      a slot's broadcast is at the input
``bcast_valid``        in    1      the slot carries a search
``bcast_op``           in    2      operation, coded as in requests
``bcast_line``         in    31     line address
``bcast_core``         in    5      requesting core
``bcast_tag``          in    10     request tag
``bcast_cmd``          in    3      this bank's command for the previous slot
``bcast_cmd_index``    in    3      transit index for the command
``bcast_cmd_epoch``    in    1      epoch for the command
``bcast_cmd_vindex``   in    3      ``FILL``, ``INSTALL``: the victim entry's
                                    index, when the victim must be written
                                    back
``bcast_cmd_vepoch``   in    1      its epoch
``bcast_cmd_bank``     in    3      ``MIGRATE``: the destination bank
``bcast_cmd_dirty``    in    1      ``INSTALL``: the line's dirty state
``bcast_cmd_sharers``  in    32     ``INSTALL``: the line's sharer vector
``ack_valid``          out   1      acknowledge of a slot
``ack_hit``            out   1      the line is in this bank
``ack_dirty``          out   1      the hit line is dirty
``ack_sharers``        out   32     the hit line's sharer vector
``ack_error``          out   1      a valid way of the set fails parity
``ack_hold``           out   1      the stream queue has room for fewer than
                                    two lines
``ack_fill_free``      out   1      a fill buffer is free and the set has a
                                    way to replace
``ack_victim_free``    out   1      a victim buffer is free
``ack_victim_dirty``   out   1      the way to replace holds a line that must
                                    be written back: it is dirty or has a
                                    sharer
``ack_victim_tag``     out   25     that line's tag
``ack_done_valid``     out   1      a transit entry's work in this bank ended
``ack_done_index``     out   3      its index
``flit_tx_valid``      out   1      a flit to the mesh stop
``flit_tx_vc``         out   1      its virtual channel
``flit_tx_flit``       out   144    the flit
``flit_tx_credit``     in    1      one buffer freed in the mesh stop
``flit_rx_valid``      in    1      a flit from the mesh stop
``flit_rx_vc``         in    1      its virtual channel
``flit_rx_flit``       in    144    the flit
``flit_rx_credit``     out   1      one of the tile's receive buffers freed
``cfg_inject``         in    2      injection kind armed for this bank
``evt_inject``         out   1      the armed injection was made
``evt_ce``             out   1      a corrected data error
``evt_ue``             out   1      an uncorrectable data error
``evt_tag``            out   1      a tag parity error
``evt_drop``           out   1      a packet was dropped
====================== ===== ====== ===========================================

``bcast_slot`` is high for one cycle in every six once the reset walk has
ended. The acknowledge is valid three cycles after ``bcast_slot`` is seen at
the input. Every slot is acknowledged, whether or not it carries a search,
because hold, free buffers and completions are reported in every slot.

Bank commands
~~~~~~~~~~~~~

A command refers to the search of the previous slot, whose line, operation,
core and tag the tile keeps until the next ``bcast_slot``. The command of a
slot takes the tile's first tag and directory read-modify-write after the
lookup, ahead of installs and migration invalidations, so that an eviction
can never follow the install that replaces it. A way stays out of victim
choice while a fill buffer, a queued packet or a queued tag write still
names it. An invalid way is taken first, so a fill or migration into a set with
room evicts nothing. An acknowledge reports the free buffers after the command that
came with the same broadcast. The ``INSTALL`` command carries the dirty state
and sharer vector after the request's own operation.

===== ============ ============================================================
code  command      action
===== ============ ============================================================
0     none
1     ``STREAM``   update state and sharers for the operation, and stream the
                   line to the core as ``DATA``
2     ``MIGRATE``  stream ``DATA`` to the core and ``MIGRATE`` to
                   ``bcast_cmd_bank`` with the given index and epoch, then
                   invalidate the way and report the index done
3     ``INSTALL``  reserve a fill buffer for the previous slot's line with the
                   given index, epoch, dirty state and sharers, evict the
                   chosen victim, install the ``MIGRATE`` packet and report
                   the index done
4     ``FILL``     reserve a fill buffer for the previous slot's line, evict
                   the chosen victim, send ``FREQ``, install the ``FILL``
                   packet, forward it to the core as ``DATA``, report the
                   index done
5     ``INVAL``    invalidate the hit way; if it was dirty, send ``WB`` without
                   a wanted ``WBACK``
6     ``MARK``     the fill with this index is installed invalid; if it is
                   installed already, invalidate it
7     ``SCRUB``    invalidate every way of the previous slot's set whose
                   parity fails
===== ============ ============================================================

A victim that is dirty or has a sharer is sent as ``WB``, with its sharer
vector, and with the victim entry's index and epoch from
``bcast_cmd_vindex`` and ``bcast_cmd_vepoch``, and that index is reported
done when the ``WBACK`` for it arrives. The victim is the way that the tile
named in its acknowledge of the previous slot, so the hub knows its tag. The tile
reports one completion a slot and queues the rest.

The tile's receive side has four buffers shared by both virtual channels. The
mesh stop's credit counter for each tile starts at four after reset and the
tile returns a credit for each flit it has taken. The tile's transmit credit
counter starts at eight after reset, the depth of the mesh stop's buffer for
the tile. The mesh stop forwards a packet's flits as they arrive, and eight
buffers cover the credit loop when the tile starts a line every six cycles.

Because the tile has no identity, it sends 0 in the bank field (bits
``[34:32]``) of the ``FREQ`` and ``WB`` headers, and the column slice writes
the tile's bank number there on the way out. A ``MIGRATE`` packet carries the
destination bank in ``[134:132]`` of its head flit, and the link end turns it
back to that bank.
