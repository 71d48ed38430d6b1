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
     - base and ECO sign-off runs (not yet run)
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
     - A victim entry for each dirty victim until the home's ``WBACK``; core
       requests for it wait, invalidations get ``wb`` = 1.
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
     - sign-off timing of both levels after clock tree synthesis (not yet
       run)
