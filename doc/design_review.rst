Design review
=============

The plan was reviewed against the requirements before the design work, by
working concrete cases through it and recomputing its budgets. A second review
of the plan and the requirements followed, and the protocol models added their
own cases. Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their
plusargs (``+test=NAME``) and run in CI through ``signoff run --only bench``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With both links' response credits withheld, a bank that takes every hit
       overflows its stream queue and a response is lost.
     - serious
     - Hold bit in every acknowledge while the stream queue has room for fewer
       than two lines; the hub grants no slot while any bank holds.
     - ``+test=backpressure``; message model (finite stream queue)
   * - R2
     - A fill that needs a dirty victim written back waits for a request
       credit while it blocks the response buffer whose draining would return
       that credit.
     - serious
     - A request that may miss is granted only with free transit entries and
       a bank with a free fill buffer and victim buffer; the fill is always
       accepted.
     - ``+test=dirty_evict``; message model (deadlock)
   * - R3
     - A home invalidation held behind a pending fill deadlocks with a home
       that holds the requester's read.
     - serious
     - An invalidation that meets a fill entry is answered as a miss at once
       and the fill is installed invalid.
     - ``+test=inval_race``; message model (home that blocks per line)
   * - R4
     - A fill rewrites a set row from an old read and loses a sharer bit that
       a later slot added.
     - serious
     - The controller rewrites a row only from a read made in the preceding
       cycle, outside the lookup cycle; consecutive slots never use one set.
     - ``+test=same_set``; tag-pipeline model (lost update)
   * - R5
     - A migration loses the sharer vector and can leave two copies that one
       slot finds.
     - serious
     - Install command with state and sharers over the broadcast; the
       migration entry is freed only after the source's invalidation and the
       destination's install are both reported.
     - ``+test=migrate``; message model (one copy)
   * - R6
     - A ``clk_l2`` reset alone breaks the link credits and lets a fill from
       before the reset make a second copy.
     - serious
     - Link reset shared with the neighbours, credits advertised after the
       walk, fills carry index and epoch, and the ``SYNC`` exchange (case S4).
     - ``+test=reset_l2``; message model (reset in mid-traffic)
   * - R7
     - ECC and parity errors become silent corruption or a second copy.
     - serious
     - Poison bit in every flit, tag parity in the acknowledge, error response
       with no fill bank, parity kept for unchanged ways (see also S3).
     - ``+test=ecc``
   * - R8
     - Link 1's port registers can't be moved by the ECO under a frozen clock
       tree.
     - serious
     - The base places link 1's port registers near x = 300 um on ungated
       leaves; the ECO moves only pins and legs.
     - base and ECO sign-off runs of the cluster. Run 019's scratch
       sign-off of the base, without its routed timing ECO, misses output
       setup on link 1's leg by 177 ps (``mesh1_tx_flit[79]``; 203 ps in run
       016); run 020's global route reads -51.1 ps there. The ECO revision
       is not yet run.
   * - R9
     - Two-entry request buffers can't cover the three-cycle ready loop.
     - moderate
     - Four-entry request queues with ready from occupancy.
     - ``+test=backpressure``
   * - R10
     - Without a return bus for the local turn, a migration cuts the link
       throughput.
     - moderate
     - A third incoming bus from the link end; the link end is a 4-to-3
       switch.
     - ``+test=migrate`` and ``+test=workload`` (``FIGURE flit_cycles``)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A home invalidation that meets a migration is answered as a miss while
       the only modified copy moves, or finds the source just before the
       destination installs the line, so the home believes no copy exists.
     - serious
     - An invalidation whose set equals that of the slot being combined waits
       one slot, and one that matches a migration entry waits until the
       migration ends. Only fill and victim entries answer at once.
     - ``+test=inval_race``; message model
   * - S2
     - A dirty victim on its way to the home is invisible to searches, so a
       re-read fetches the old memory copy before the write-back arrives.
     - serious
     - A victim entry for each victim that is dirty or has a sharer until the
       home's ``WBACK``; core requests and invalidations for it wait (see M4
       for why an invalidation no longer gets ``wb`` = 1).
     - ``+test=dirty_evict``; message model (order)
   * - S3
     - An uncorrectable data error is found after the acknowledge, so a
       corrupt line can migrate and be re-encoded with good check bits.
     - serious
     - The acknowledge's error bit is tag parity only. Data errors travel as
       poison and an error event, and a bank that receives a poisoned line
       installs it invalid and still reports it installed.
     - ``+test=ecc`` (double-bit error during a migration)
   * - S4
     - After a ``clk_l2`` reset, a fill requested before the reset matches a
       new transit entry with the same index and epoch.
     - serious
     - After the walk the cluster sends ``SYNC`` to the home and drops every
       fill until the home's ``SYNC`` has come back on both links; the
       request ports stay not ready until then.
     - ``+test=reset_l2``; message model (reset)
   * - S5
     - A ``clk_l2`` reset in the middle of a packet leaves the routers
       further along locked on a packet whose tail never comes.
     - serious
     - Integration rule: a router link end that is reset ends every partly
       forwarded packet with a poisoned tail and discards the rest of any
       packet it was delivering.
     - ``+test=reset_l2`` (router models follow the rule)
   * - S6
     - Output port budgets leave out the clock's insertion delay to the port
       registers, so they fail after clock tree synthesis.
     - serious
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the constraints), the timing model states that
       latency, and the chip balances its neighbouring registers to it.
     - sign-off timing of both levels after clock tree synthesis: the tile
       passes in run 015 (port registers within 33 ps of their mean, setup
       +10.2 ps); the cluster misses output setup by 177 ps in run 019,
       without its routed timing ECO

Findings of the protocol models
-------------------------------

The two Murphi models (see "Protocol models") found the cases below in the
interface specification as it then stood. Each fix is in the specification
now, and each model carries it as a constant that can be switched off to show
the counterexample again (``make -C model/murphi counterexamples``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An invalidation answered from a fill entry reports no sharers although
       the fill reaches the requester's L1.
     - serious
     - The fill entry keeps the requesting core, and its bit is returned in
       ``hdir_rsp_sharers``.
     - message model (``cex_fill_requester``); ``+test=inval_race``
   * - M2
     - The line of a marked fill stays in the requester's L1 unknown to the
       home.
     - serious
     - ``aux[0]`` of the ``DATA`` head marks the line for one use
       (integration rule for the L1).
     - message model (``cex_marked_data``); ``+test=inval_race``
   * - M3
     - A clean victim is evicted silently, and a dirty victim's ``WB`` has no
       sharers, so the home loses track of L1 copies.
     - serious
     - A victim with a sharer is written back like a dirty one, and the
       ``WB`` head carries the sharer vector.
     - message model (``cex_victim_sharers``); ``+test=dirty_evict``
   * - M4
     - An invalidation answered ``wb`` = 1 from a victim entry can come after
       the ``WB`` has reached the home, which then waits forever.
     - serious
     - An invalidation that meets a victim entry waits until the entry is
       freed, then searches; ``wb`` is set only for a dirty hit.
     - message model (``cex_victim_wait``); ``+test=dirty_evict``
   * - M5
     - A ``clk_l2`` reset loses a queued invalidation, and the home holds the
       line's next fill request behind it.
     - serious
     - Integration rule: on the cluster's ``SYNC`` the home ends its open
       invalidations of the cluster and drops its held fill requests.
     - message model (``cex_sync``); ``+test=reset_l2``
   * - M6
     - A fill request from one bank overtakes another bank's write-back of
       an invalidated dirty line.
     - serious
     - Integration rule: after ``wb`` = 1 the home holds fill requests of
       the line until the ``WB`` arrives.
     - message model (``cex_home_holds``, ``cex_order``); ``+test=dirty_evict``
   * - M7
     - The grant ignores the entries that the slot being combined takes, so
       a miss with a dirty victim finds no entry for the victim.
     - serious
     - Free entries are counted after the completions and allocation of the
       slot being combined.
     - message model (``cex_entry_margin``); ``+test=workload``
   * - M8
     - An eviction queued behind a fill install clears the installed way.
     - serious
     - A slot's command takes the first read-modify-write after the lookup.
     - tag-pipeline model (``cex_command_first``); ``+test=migrate``
   * - M9
     - The source way of a migration whose invalidation is still queued is
       chosen as a victim.
     - serious
     - A way named by a queued tag write is in use for victim choice.
     - tag-pipeline model (``cex_pending_write``); ``+test=migrate``

Findings of the seed survey
---------------------------

Every bench test was run from 100 seeds of the simulator's random stream
(``tests/cases/run_bench_seeds.sh``, seeds 1 to 100). The listed bench runs use
seed 1 only. The survey found the cases below; the last three still fail.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The reference model keyed its fill records by line, so the DATA of a
       freed fill that left late under back-pressure stamped the next miss of
       the same line, and that miss's FREQ was reported as unexpected
       (``backpressure`` from 10 seeds, among them 18, 32 and 36,
       ``same_set`` from seed 30, and the gate-level run of ``backpressure``
       from seed 2).
     - serious (testbench)
     - The model stamps only the fill that the DATA belongs to.
     - ``run_bench_seeds.sh``: these 11 runs now pass
   * - V2
     - A MARK for a fill entry also hits an older fill buffer of the same
       entry and epoch that was installed and reported but still waits to
       send its DATA under back-pressure. That DATA then leaves with aux[0]
       set although no invalidation marked its fill (``backpressure`` seed
       98, ``l2c_tile_ctrl.sv`` ``mark_hit``).
     - serious
     - Fixed. A fill buffer stops matching a MARK once the slot after its
       done report has passed, since the hub combines a report with the
       search of the same acknowledge and can only mark the entry in the next
       broadcast. The seed survey then passed ``backpressure`` on seeds 1 to
       1500. A probe over 400 seeds of five tests saw no MARK arrive in that
       window, because the search of the report's slot already hits the
       installed line, and a variant that stops matching at the report passed
       the same seeds. The window is kept for a line installed invalid
       (poison), which the search misses, and no test reaches it.
     - ``run_bench_seeds.sh``
   * - V3
     - When the only fill owed at a ``clk_l2`` reset is a FREQ held by the
       home, it is dropped at SYNC as the integration rules require, and
       ``+test=reset_l2`` then fails its own check that an old packet is
       delivered (seeds 4 and 30).
     - moderate (testbench)
     - Fixed in the testbench. The test resets only once the home owes a
       packet that it will deliver, and then expects exactly that many old
       packets after the reset, while DROP_COUNT shows that the cluster
       dropped them. The seed survey passes ``reset_l2`` on seeds 1 to 1500,
       and a home that delivers nothing old fails it on every seed of 1 to
       40.
     - ``run_bench_seeds.sh``
   * - V4
     - ``+test=migrate`` from seed 26 counts 725 fill flits in 726 cycles on
       the receive side with both links loaded.
     - moderate
     - Traced to the testbench. Each empty cycle was a head flit waiting for
       a tile whose one receive port was taking a packet from the other link
       or a MIGRATE, as the wormhole locks require, and the link's five
       buffers leave no slack in its credit loop. The test now leaves out
       such cycles, when another packet fed the blocking flit's bank in the
       10 cycles before it was sent. Over seeds 1 to 1500 it left out 15
       cycles, all in ``migrate``, and none in 100 seeds of ``workload``, so
       ``FIGURE flit_cycles`` is unchanged. An RTL variant that waits one
       cycle at every packet head fails on every seed of 1 to 40. A real
       one-cycle bubble that coincides with such a conflict would also be
       left out.
     - ``run_bench_seeds.sh``

Findings of the performance traces
----------------------------------

Traced bench runs of ``+test=workload`` and a count of the link's credit loop
found the cases below. Neither is fixed in the design; both stand as misses.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With a miss-heavy workload and the home's invalidations at full rate,
       every core port is held by the rule of two free transit entries in 77
       of 10,000 search slots, so ``FIGURE slot_cycles`` reads 6.0175
       against 6.0 (6.047 before the column slice forwarded flits as they
       arrive, finding I3). Fill entries live 51 cycles on average, most of it in the tile's
       stream queue and on the outbound link.
     - serious
     - None in the design yet. A variant with sixteen transit entries, named
       by a 3-bit index unique within their bank, and one migration at a time
       for each source bank read 6.000 on seeds 1 to 20 only with routers of
       ten buffers a virtual channel, and 6.000 to 6.006 with the five of the
       integration rules. It changes the architecture's migration policy and
       an integration rule, and it was not synthesized or timed.
     - ``+test=workload`` (``FIGURE slot_cycles``, failing)
   * - P2
     - The outbound side of a mesh link can't move one flit a cycle on one
       virtual channel with five buffers in the neighbouring router, since
       its credit loop is longer than five cycles. A count of the loop gave
       about 0.4 flits a cycle, and the bench confirms it. With DATA from
       all eight banks queued behind withheld credits, link 0 moves 0.400
       flits a cycle on virtual channel 1 (one packet every ten cycles),
       although the router model returns each credit in the cycle after its
       flit.
     - serious
     - None in the design. The same run gives 0.440 with six buffers,
       0.720 with eight, 0.890 with ten and 1.000 with twelve. A trace of
       the run at five buffers shows a credit taken at a packet's start
       coming back to the start decision eight cycles later for the first
       flit: the offer register, the grant to the column slice, the
       column's bus register, the link end's capture register and the
       output port register (4), the router (1), the credit input port
       register and the credit counter (2), and the pick (1). The next
       packet needs three of the four credits back, so it starts ten cycles
       after the first. Because the interface lets a packet start only with
       credits for all its flits and send them in consecutive cycles, even
       a packet buffer beside the pins, with the counter read unregistered,
       leaves a loop of three cycles and at most 0.8 flits a cycle at five
       buffers (one packet every R + 2 cycles), and one flit a cycle needs
       at least six buffers. Reaching the goal changes the interface
       (flit-level credits, which lets a request paused mid-packet hold a
       response back) or the routers' integration rule, and neither was
       made.
     - ``+test=outbound`` (``make outbound-rate``, failing)

Findings of the interface cases
-------------------------------

Cases worked at the cluster's ports, on both bank counts, found the defects
below. Each is mended in the RTL, and each test named here fails on the
design before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - A line installed with a double-bit error in word 0 is invalidated by
       the home. The ``WB``'s flit 1 carries the flipped word with
       ``poison`` 0, so the home stores wrong data as good.
     - serious
     - Each data flit of a ``WB`` carries the poison of its own words, and
       the head carries none, for invalidations and evictions alike.
     - ``+test=ecc``, ``+test=stored_errors``
   * - I2
     - A line with a double-bit error migrates. The poisoned ``MIGRATE`` is
       installed invalid, so a later ``INVAL`` misses with no sharers and no
       write-back, and a dirty line is lost without a report.
     - serious
     - A poisoned ``MIGRATE`` or ``FILL`` installs the line valid with its
       state and sharers and stores the poisoned words so that they read
       back uncorrectable. A marked fill stays invalid.
     - ``+test=ecc``, ``+test=stored_errors``
   * - I3
     - Every slot hits one bank. The bank streams one line every 14 cycles
       and a column one every 7.7, because the column slice stored whole
       packets and picked the next one only after the last had left, with
       five credits a tile.
     - serious
     - The slice forwards flits as they arrive and picks the next packet
       while one is sent. Eight buffers a tile cover the credit loop of nine
       register stages at one line every six cycles.
     - ``+test=workload`` (``FIGURE bank_slot_cycles``,
       ``FIGURE column_slot_cycles``)
   * - I4
     - A router advertises 64 buffers. Link 1's transmit count wraps to 0
       and no ``FREQ`` ever leaves.
     - serious
     - Each transmit count stops at 63 and drops only pulses that would
       pass it.
     - ``+test=backpressure`` (63, 64, 65 and 200 buffers)
   * - I5
     - An answer of a ``SYNC`` exchange that a ``clk_l2`` reset cut reaches
       the cluster after the walk. The request ports become ready before the
       cluster's own ``SYNC`` has left, and an ``INVAL`` taken then is
       answered twice.
     - serious
     - ``SYNC`` carries an exchange number that the home echoes. An answer
       counts only after the cluster's own ``SYNC`` has left and with a
       matching number.
     - ``+test=reset_l2``; message model (``cex_sync_number``,
       ``cex_sync_wrap``)
   * - I6
     - ``rst_fab_n`` falls while a read of ``CTRL`` waits. ``ahb_hreadyout``
       stays low until the second ``clk_fab`` edge, against AHB-Lite's
       reset rule.
     - moderate
     - ``ahb_hreadyout`` is forced high from the reset synchronizer's
       output, which falls with the pin. The port takes its first transfer
       at the third edge after release.
     - ``+test=reset_fab``
   * - I7
     - Both resets fall together while the exchange that followed an
       earlier reset of both is open. The new ``SYNC`` carries that
       exchange's number again, its answers, still in the mesh, match it,
       and the request ports become ready before the home has answered the
       new ``SYNC``.
     - serious
     - No reset clears the exchange number, which starts from its power-on
       value and advances at each ``SYNC`` sent.
     - ``+test=reset_l2``
