Protocol models
===============

The cluster's protocol is checked by two Murphi models in ``model/murphi``.
The message model follows lines through the hub, the banks, the mesh and a
home directory, one message at a time. The tag-pipeline model follows one
tile's tag and directory SRAM port cycle by cycle. Both are written from the
interface specification and the plan's sections "Search slot" and
"Transactions", and both are run with Rumur.

Each model carries the changes to the specification that it found necessary
as named constants, all set to ``true`` (see Findings). Each change can be
switched off to reproduce its counterexample.

Running the models
------------------

You need the ``rumur`` package and a C compiler. Run the models with::

   make -C model/murphi all THREADS=3

Each model is translated with ``rumur --threads``, compiled with
``cc -O2 -mcx16`` and run with a limit of 300 s. The verifiers, their C code
and their logs are written to ``build/model``. A model passes only when
Rumur reports no error. An error, a crash or a run past the limit fails.

To reproduce every counterexample, run::

   make -C model/murphi counterexamples THREADS=3

Each target in that list writes a copy of a model with one change switched
off, and passes only when the verifier stops with that change's own error.
The message model's counterexamples run on one thread whatever ``THREADS``
says. With more threads the search order varies, and the first error met can
be another symptom of the same fault.

Message model
-------------

``l2c_messages.m`` holds two banks, two cores and a home. Lines are a
scalarset, so the checker treats lines that differ only by name as one.

Every search slot is one atomic step. The hub combines the previous slot from
the acknowledges captured in the last step, sends its commands to the banks
with the new broadcast, and grants the next request from the registered
state (last acknowledge, transit table, set of the slot being combined).
The banks apply the commands first and then look the new request up, so an
acknowledge reflects the commands of the slot before it. Everything else
happens between slots in any order: streaming, packets on both virtual
channels, fills, write-back answers, migration installs, the home's work, new
requests and resets.

======================= =====================================================
part                    contents
======================= =====================================================
bank                    one way per set, a fill buffer, a victim buffer, a
                        stream queue with the hold bit, a queue to the home
                        (the tile's buffer in the mesh stop), completions
                        reported one a slot
hub                     a one-entry queue per core and for the home, the
                        grant rules, the transit table with kinds, epochs
                        and marks, the combine, the commands STREAM,
                        MIGRATE, INSTALL, FILL, INVAL and MARK
virtual channel 0       ``FREQ``, ``WB`` and ``SYNC`` to the home, in order,
                        with credits. ``SYNC`` carries the exchange number
virtual channel 1       ``FILL``, ``WBACK`` and ``SYNC`` from the home, in
                        order, with credits. ``DATA`` reaches the core when
                        it leaves the stream queue, and ``MIGRATE`` goes to
                        the destination bank through a one-packet local turn
home                    blocks per line: it holds a ``FREQ`` while its
                        ``INVAL`` of the line is unanswered or its write-back
                        is outstanding, and it always takes a ``WB``
reset                   two ``clk_l2`` resets, each at any point outside the
                        tag walk, so the second can cut a ``SYNC`` exchange
                        whose packets stay in the mesh. Each is followed by
                        the walk and a ``SYNC`` exchange
======================= =====================================================

Data is tracked by identity and age. Every copy carries the line it belongs
to and a bit that is cleared when the home gives the line to another writer,
which the home does at the end of each ``INVAL`` that it sends.

Sizes
~~~~~

================================ ======== ===========================================
size                             value    why
================================ ======== ===========================================
banks, cores                     2, 2     a near and a far bank, two requesters
lines, sets, ways a set          2, 1, 1  every fill into an occupied bank evicts,
                                          and the two lines collide on the set rule
transit entries                  3        a miss with a dirty victim and one more miss
stream queue                     2 lines  hold is asserted with one line queued
queue to the home per bank       4        room for a write-back, a victim and a ``FREQ``
buffers per virtual channel      1        every packet waits for a credit
requests a core sends            2        bounds the history
``INVAL`` sent by the home       2        bounds the history
resets                           2        the second can cut the exchange of the first
exchange numbers                 modulo 2 two exchanges after power-on
================================ ======== ===========================================

Only core 0 sends ``READ_OWN``. Core 0 is nearest to bank 0 and core 1 to
bank 1, so a hit in the other bank migrates when the near bank has room.

Properties
~~~~~~~~~~

===================================================== ===========================================
error or invariant                                    meaning
===================================================== ===========================================
``a search finds two copies``                         one copy, as a slot sees it
``at most one copy outside a migration``              one copy among the banks, installs from
                                                      migrations included
``a bank holds its own line and current data``        a valid way holds its own line, never stale
``stale DATA that no recall covers``                  a core gets current data, or its copy is
                                                      being recalled
``an L1 copy that the home does not know of``         when the home hands a line to another
                                                      writer, it knows every L1 copy
``the home receives stale data``                      the home ends with current data
``a FREQ overtook a write-back of its line``          order, checked only when
                                                      ``CHECK_INVAL_WB_ORDER`` is set
``a FILL requested before the reset was installed``   epochs and ``SYNC`` keep stale fills out
``deadlock``                                          a state from which no step changes anything,
                                                      other than the idle state at the end
===================================================== ===========================================

The cluster takes a ``SYNC`` as its answer only in ``SYNC_WAITING``, after its
own ``SYNC`` has left, and only when the number matches. It drops every other
``SYNC``. An answer dropped by mistake shows as a deadlock.

Every command and packet is also checked against the state that receives it
(for example ``STREAM for a line the bank lacks``, ``MIGRATE without a reserved
buffer``, ``answer the home did not expect``). Every history is bounded,
and every step other than an empty slot uses up a request, a packet or a
buffer entry, so a run that can't reach the idle state stops in a state that
the deadlock check reports.

Left out
~~~~~~~~

The model leaves out parity, ECC and poison (and so ``SCRUB`` and error
responses), the AHB-Lite side, the two links (one link carries everything),
flits (a packet moves as a whole), the request queues' depth of four (one
entry) and the response timing. It has one set, so two consecutive slots
never both search. For that case the ``messages_two_sets`` target (part of
``all``) and ``cex_entry_margin`` run the model with two sets, three lines
and two transit entries, without resets or ``INVAL``. Stream entries copy their
line when queued, which stands for the rule that a queued packet's way is
never a victim (the tag-pipeline model checks that rule). A core takes
``DATA`` in the step that sends it.

The model starts after the power-on exchange, with the exchange number at 0,
which stands for any power-on value. It leaves out a reset of ``clk_fab``,
alone or together with ``clk_l2``, because no reset changes the number, so a
reset of both domains acts on the exchange as a ``clk_l2`` reset alone. The home answers a
``SYNC`` once, on the one link, instead of once on each link, and
``DROP_COUNT`` is not kept. The number runs modulo 2 instead of 16. That is
enough at this size, because every answer of the power-on exchange has
arrived when the model starts, and the two later exchanges carry different
numbers. The ``messages_three_resets`` target (part of ``all``) runs three
resets, numbers modulo 4 and room for two packets toward the cluster, so
that the answers of two cut exchanges can wait in the mesh together. The
design would take an old answer only if it outlived fifteen later exchanges,
each of them cut by a reset, and no model here reaches that.

Tag-pipeline model
------------------

``l2c_tag_pipeline.m`` is one tile, clock by clock. A slot has six cycles.
The broadcast reaches the tile input register at edge 2 with the command for
the previous slot, and the lookup uses the SRAM port in cycle 3. The
controller uses the port in the other five cycles for read-modify-write
pairs, a read in one cycle and the write of the whole row in the next. A pair
never straddles the lookup, so pairs can start in cycles 4, 5, 0 and 1. The
port never idles while a write can start.

============================== ================================================
part                           contents
============================== ================================================
tag and directory row          a way holds valid, line, dirty, sharers and the
                               stored parity
fill buffers                   reserved by ``FILL`` (or ``INSTALL``, which is
                               the same here) with the way named in the
                               acknowledge; data arrives at any cycle
packet queue                   ``DATA`` and ``MIGRATE`` packets that name
                               their way; they leave at any cycle, and hold
                               is asserted with room for fewer than two
pending writes                 hit updates, evictions, installs, invalidations,
                               migration invalidations and scrubs
hub                            any search or none, never in the set of the
                               previous slot, and any command that the
                               previous acknowledge allows
============================== ================================================

A golden copy of each row takes a command's change when the command arrives
and every other change when its write completes.

======================= ================================================
size                    value
======================= ================================================
sets, ways, lines       1, 2, 3
cores                   2
fill buffers            2
packets                 2
pending writes          4
======================= ================================================

The ``cex_pending_write`` target uses two sets of one way, four lines and
three packets, because its race needs a command for the other set in the
slot before.

======================================================== ============================================
error or invariant                                       meaning
======================================================== ============================================
``a row write loses an update``                          a write equals the SRAM row now with only
                                                         its own change (no lost update, and the
                                                         stored parity of other ways kept)
``a lookup misses a commanded update of its set``        every command from an earlier slot is
                                                         written before a lookup of its set
``a lookup reads a row that lacks a completed write``    a lookup sees every completed write
``a way is chosen as a victim while in use``             victim choice excludes ways in use
``a tag write lands on a way that holds another line``   a write meant for a line finds it
``a fill lands on a way that still holds its victim``    the victim leaves before the fill is written
``one copy of a line in the tile``                       no line in two ways
``the controller falls behind its tag writes``           the port keeps up
======================================================== ============================================

The tag-pipeline model leaves out the data SRAMs, ECC, the hub's combine and
the content of packets.

Results
-------

The last run was made with ``make -C model/murphi all`` and ``make -C
model/murphi counterexamples``, both with ``THREADS=3``, on this machine
with Rumur v2025.02.02. The times are those of the verifier and leave out
generation and compilation (about 30 s a model). The message model's
counterexamples ran on one thread, and the others on three.

============================= ============ ============ ======== ==========
run                           states       rules fired  time     result
============================= ============ ============ ======== ==========
``l2c_messages``              4,796,578    14,131,924   38 s     no error
``l2c_messages_two_sets``     158,697      365,696      1 s      no error
``l2c_messages_three_resets`` 9,590,386    28,687,030   71 s     no error
``l2c_tag_pipeline``          3,314,887    5,892,112    87 s     no error
============================= ============ ============ ======== ==========

Every counterexample was reproduced, each with its own error.

======================== ========== ======= ===================================================
target                   states     time    error
======================== ========== ======= ===================================================
``cex_fill_requester``   2,454      0 s     ``an L1 copy that the home does not know of``
``cex_marked_data``      8,853      0 s     ``an L1 copy that the home does not know of``
``cex_victim_sharers``   14,212     1 s     ``an L1 copy that the home does not know of``
``cex_victim_wait``      2,181,582  42 s    ``deadlock``
``cex_sync``             32,252     1 s     ``deadlock``
``cex_sync_number``      8,111      0 s     ``answer the home did not expect``
``cex_sync_wrap``        37,844     1 s     ``answer the home did not expect``
``cex_home_holds``       126,030    3 s     ``a bank holds its own line and current data``
``cex_order``            45,314     1 s     ``a FREQ overtook a write-back of its line``
``cex_entry_margin``     8,952      0 s     ``no free transit entry at combine``
``cex_command_first``    338        0 s     ``a lookup reads a row that lacks a completed write``
``cex_pending_write``    8,692,113  231 s   ``a tag write lands on a way that holds another line``
``cex_same_set``         163        0 s     ``a lookup misses a commanded update of its set``
======================== ========== ======= ===================================================

Note that ``cex_pending_write`` used 231 s of its 300 s limit on three
threads.

Some checks did not complete, and these are not passes:

* The tag-pipeline model at the size of ``cex_pending_write`` (two sets of
  one way, four lines, three packets) with every change on explored 13.3
  million states in 290 s without an error, and was stopped unfinished.
* The message model at three requests a core explored 42.3 million states
  in 240 s without an error, and was stopped unfinished. At two requests a
  core it finishes, and that is the size in the table. That run was made
  with one reset, before the second reset and the exchange number were
  added, and was not repeated.

Findings
--------

Each finding below is a fault of the interface specification. It gives the
failing trace in brief, the proposed change (the model's constant that
carries it), and the bench case that should reproduce it.

Message model
~~~~~~~~~~~~~

**An INVAL answered from a fill entry hides an L1 copy**
(``INVAL_NAMES_FILL_REQUESTER``, ``cex_fill_requester``). Core 0 misses on
line X and bank 0 asks the home for it. The home sends ``INVAL`` X, which
searches before the fill is installed and misses. The ``FILL`` is installed
and forwarded to core 0 before the slot is combined. The hub answers miss
with sharers 0 and sends ``MARK``, which invalidates the installed line. The
home hands X to another writer without knowing of core 0's copy. Proposed
change: a fill entry keeps its requesting core, and an ``INVAL`` answered
from a fill entry returns that core's bit in ``hdir_rsp_sharers``. Bench
case: core 0 reads X, and the home model returns the ``FILL`` in the cycles
between the search and the combine of its own ``INVAL`` X. The response must
be a miss with sharers ``bit(0)``, and the next read of X must miss.

**Marked DATA stays in the L1** (``MARKED_DATA_NOT_KEPT``,
``cex_marked_data``). Core 0 sends ``READ_OWN`` X, which misses. The
home's ``INVAL`` X meets the fill entry and is answered, and the entry is
marked. The home's answer to the ``FREQ`` comes after that, the line is
installed invalid, and its ``DATA`` reaches core 0, which keeps it. The
home's next ``INVAL`` X misses with sharers 0, and core 0's copy is unknown
to the home. Proposed change: the ``DATA`` packet of a marked fill sets
``aux[0]`` of its head flit, and the requester uses the line for the miss
that asked for it and does not keep it (an integration rule for the L1). Bench case: as for the previous case, with the ``FILL`` held until
the ``INVAL`` has been answered. The ``DATA`` to core 0 must carry the mark.

**A clean victim takes its sharers with it** (``VICTIM_SHARERS_WRITTEN_BACK``,
``cex_victim_sharers``). Core 1 reads line X, which is installed clean in
bank 0 with sharer core 1. A miss of core 0 on line Y in the same set fills
bank 0 and evicts X without a write-back. The home's ``INVAL`` X misses with
sharers 0, and the home hands X to another writer while core 1 still holds
it. A dirty victim has the same fault, since its ``WB`` carries no sharers. Proposed change: a
victim with any sharer bit set is written back as a dirty one is (victim
entry, ``WB`` with a ``WBACK`` wanted), and the ``WB`` head carries the
sharer vector, so that the home knows the L1 copies. ``ack_victim_dirty``
then means that the victim must be written back. Bench case: core 0 reads X
into bank b, then misses in the same set fill bank b until X is the victim.
A ``WB`` for X with sharers ``bit(0)`` must leave on link 1.

**The home waits for a write-back that has already arrived**
(``INVAL_WAITS_FOR_VICTIM``, ``cex_victim_wait``). A fill in bank 0 evicts
dirty line X. The ``WB`` reaches the home, which returns ``WBACK``. Before the
bank reports the ``WBACK``, the home sends ``INVAL`` X. It meets the live
victim entry and is answered miss with ``wb`` = 1, so the home waits for a
second ``WB`` that never comes, and holds every later ``FREQ`` of X (deadlock).
Proposed change: an ``INVAL`` that matches a victim entry waits, as one that
matches a migration entry does, and then searches. This can't deadlock,
because the home takes every ``WB`` and answers it. ``hdir_rsp_wb`` is then
set only for a dirty hit. Bench case: evict a dirty line, and send ``INVAL``
of it from the home model in the cycle after the ``WBACK`` leaves the home.
The response must come after the ``WBACK`` is taken, as a miss with ``wb`` =
0.

**A reset loses the home's INVAL** (``SYNC_ENDS_HOME_WAITS``, ``cex_sync``).
The home's ``INVAL`` X waits in the home port queue when ``rst_l2_n`` is
asserted. The reset clears the queue, and no answer is ever sent. After the
``SYNC`` exchange core 1 misses on X, and the home holds the ``FREQ`` for X
behind its unanswered ``INVAL`` (deadlock). Proposed change (an integration
rule): when the cluster's ``SYNC`` arrives, the home ends every ``INVAL`` of
that cluster that is still unanswered or waits for its ``WB`` as a miss with
sharers 0, and drops every ``FREQ`` of the cluster that it holds, before it
answers with its own ``SYNC``. Bench case: reset ``clk_l2`` alone while an
``INVAL`` is queued, then check that the first miss on that line after the
walk is filled.

**A FREQ overtakes the write-back of an INVAL** (``HOME_HOLDS_FREQ_FOR_WB``,
``cex_home_holds`` and ``cex_order``). An ``INVAL`` hits dirty line X in bank
0, whose ``WB`` waits in the mesh stop. Core 0 then misses on X, and the fill
bank is bank 1. Its ``FREQ`` leaves the cluster before bank 0's ``WB``, which
the specification allows because the two packets come from different tiles.
A home that answers the ``FREQ`` at once fills bank 1 with data that the late
``WB`` then makes stale. Proposed change (an integration rule): after an
``INVAL`` answered with ``wb`` = 1, the home holds every ``FREQ`` of that line
until the ``WB`` has arrived. Bench case: withhold link 1's virtual channel 0
credits after the ``INVAL`` hit, let core 0 read X, and release them. The
bench's home model must receive the ``FREQ`` first, and the ``FILL`` must
follow the ``WB``.

**An answer of a cut exchange ends the next one** (``SYNC_NUMBER_MATCHES``,
``cex_sync_number``). After a ``clk_l2`` reset the cluster sends its
``SYNC``, and a second reset cuts the exchange while that ``SYNC`` is still in
the mesh. The home takes it and answers. After the walk the cluster sends its
next ``SYNC`` and then takes the old answer as its own, so its request ports
become ready. The home sends ``INVAL`` X, which searches. The home then takes
the second ``SYNC`` and ends that ``INVAL`` as a miss, and the cluster's
answer to it is one that the home did not expect. A cluster that takes any
``SYNC`` after the reset shows the same trace. Change: the cluster's ``SYNC``
carries a 4-bit exchange number in payload bits [3:0], and the home returns
it in both answers. No reset clears the number, which starts from its
power-on value and advances by one (modulo 16) at each ``SYNC`` sent. The cluster takes a ``SYNC`` as an answer
only after its own ``SYNC`` of the exchange has left and only when the
number matches, and drops and counts every other one in ``DROP_COUNT``. The
check of its own ``SYNC`` is needed as well, because the number advances only
when the ``SYNC`` is sent, so an old answer that arrives before that carries
the current number. Bench case: reset ``clk_l2`` alone, reset it again after
the cluster's ``SYNC`` has left, and have the home model answer that
``SYNC`` only after the cluster's next one has left. The request ports must
stay not ready until both answers with the new number have arrived, and
``DROP_COUNT`` must count every old answer.

The ``cex_sync_wrap`` target shows the limit of the number. With numbers
modulo 2, three resets and room for two packets toward the cluster, the
answers of the first two exchanges wait in the mesh when the third begins.
The third ``SYNC`` carries the first one's number again, the cluster takes
the first answer, and the trace ends as above. The design has 16 numbers, so
an old answer would have to outlive fifteen later exchanges.

**The grant does not count the entries of the slot being combined**
(``ENTRY_MARGIN_FOR_COMBINE``, ``cex_entry_margin``). The grant of slot k is
decided from the registered transit table in the same cycle as the combine
of slot k-1. With two entries free, slot k-1 misses and takes one, and slot
k, in the other set, misses with a victim to write back and needs two. There
is no entry for its victim. A slot can take two entries, so the margin must
cover two slots. Proposed change: a core request can't go while fewer than
two entries are free, or fewer than four while the slot being combined
carries a core request. Bench case: with the home's answers withheld until
six entries are live, send a miss from one port and, in the next slot, a
miss in another set whose victim is dirty.

Tag-pipeline model
~~~~~~~~~~~~~~~~~~

**A late eviction undoes a fill** (``COMMAND_FIRST``,
``cex_command_first``). A ``FILL`` command reserves way 0 and queues its
eviction. The fill data arrives in the next cycle, and the controller
writes the install first. The eviction then clears way 0, and the next lookup
misses a line whose install was reported. In the same way a hit update that
waits behind installs can miss the next lookup of its set. Proposed change:
the command of a slot takes the first controller pair after the lookup
(cycles 4 and 5), ahead of installs and migration invalidations. Bench case:
an ``INSTALL`` whose ``MIGRATE`` packet comes from a neighbouring tile of the
same column, so that it arrives within a few cycles of the command.

**A migrated way is chosen as a victim** (``PENDING_WRITE_IN_USE``,
``cex_pending_write``). Line X migrates out of way 0 of set 0. Its
``MIGRATE`` packet leaves just before a lookup, and the invalidation of way 0
waits,
because a command and an install take both controller pairs. The lookup of a
miss in set 0 finds way 0 used by neither a fill buffer nor a queued packet
and names it as the victim. Its ``FILL`` evicts way 0, and the late
invalidation then clears the way that the fill has reserved. Proposed change:
a way is also in use while a queued tag write names it. Bench case: a
migration out of a full set, followed two slots later by a miss in that set
at the same bank, with a fill arriving in the same slot.

The ``cex_same_set`` target removes the hub's rule that consecutive slots
never use one set. The lookup of the next slot then misses the command of the
previous one. This confirms that the rule is needed and is not a fault.

Decisions
---------

The specification is silent on the points below. The models take the stated
choice, and the specification should say so.

* The ``INSTALL`` command carries the sharer vector and dirty state after
  the request's own operation (the requester's bit added for ``READ``, only
  the requester for ``READ_OWN``), not the vector of the acknowledge, so
  that the requester stays a sharer of the migrated line.
* An acknowledge reports free buffers after the command that came with the
  same broadcast, so the margin of two banks in the grant rules covers only
  the slot being combined.
* The fill bank of a miss is any bank whose acknowledge of that slot shows a
  free fill buffer and a free victim buffer. A migration also needs free
  transit entries (one, or two with a victim to write back). Without them
  the line streams without moving.
* The write-back of an ``INVAL`` goes through the stream queue and counts
  for hold. A victim's ``WB`` and a ``FREQ`` wait in their buffers. A bank's
  packets to the home leave in the order it queued them.
* A ``MARK`` for a fill that was installed invalid and not yet reported does
  nothing. One for a fill installed valid invalidates the line.
* A ``READ_OWN`` requester recalls the L1 copies named in its response. The
  home recalls those named in an ``INVAL`` answer (and, with the proposed
  change, in a ``WB`` head).
* A ``clk_l2`` reset alone makes the cores drop every request that they have
  outstanding and every line that they took from the cluster. A core asks
  again after the ``SYNC`` exchange and discards ``DATA`` of a dropped
  request by its tag. The specification says nothing about what the cores
  and their L1 copies see at such a reset.
* The home blocks per line. It holds a ``FREQ`` while its ``INVAL`` of the
  line is unanswered, always takes ``WB``, and sends ``SYNC`` after every
  ``FILL`` and ``WBACK`` before it.
* The tile controller never leaves the SRAM port idle while a write can
  start. Apart from the proposed priority of commands, writes go in any
  order, and a victim is the first unused invalid way, else the first unused
  way.
