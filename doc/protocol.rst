Faial-DET sector manager protocol
=================================

The sector manager owns three kinds of resource: slots, hard-decision regions
(which are also the decoder job tags) and detector jobs. Sectors, detectors,
the decoder port and the retire unit send it events, and it answers each one
with table writes and one-cycle commands. The ownership and ordering rules are
those of the *Faial-DET specification* (section *Sector manager*) and of the
*Faial-DET interface* (sections *Sector life*, *Eviction*, *Retire port* and
*Concurrent requests*). Two Murphi models check them before and alongside the
RTL, and ``make model`` runs both.

How the manager works
---------------------

One event processor handles every event, one at a time, in six cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - select
     - picks the highest-priority waiting event and clears its pending flag
   * - index
     - finds the event's slot, region and detector job from registered views
   * - fetch
     - reads that slot's, region's and job's fields into operand registers
   * - decide
     - computes every table write and command of the event
   * - write
     - presents the commands (slot grant, abort, detector job, decoder job,
       kill) for one cycle and writes the tables at the end of the cycle
   * - settle
     - lets the views catch up with the write

The pulses that the units send (``close_valid``, ``done_valid``,
``wr_last_valid``, ``hd_last_valid``, ``rjob_done``) are captured into pending
flags in the cycle they arrive, so no pulse waits on the processor.
``trunc_valid`` carries a count of sectors that the writer truncated without
a slot, and the counts are added up until their event takes the sum.
``start_valid`` is a level and is read directly. Only three things change
outside the processor: ``drd_done`` clears the stream flag in its own cycle,
the retire unit pops the retire queue, and the end of a retire without
decisions, which holds no region, clears the retire in flight and is counted
in its own cycle.

The views (free slot, oldest slot, head of the decoder queue, free region,
segment sizes and the words a first-pass segment needs) are registered one
cycle behind the tables, and the ready flags of the dispatch rule two cycles
behind. The settle cycle exists so that the index cycle of the next event
reads views that already include the last write. This keeps every stage
within the logic depth of one 1.176 ns cycle, and it means the tables never
change between the cycle that reads them and the cycle that writes them.

Events are taken in this order:

1. a sector close,
2. a count of truncated sectors, unless a close arrives in the same cycle or
   is pending,
3. a sector start (``start_valid``), unless a close or a count arrives in the
   same cycle or is pending,
4. a detector done,
5. a ``dec_hd_last``,
6. a ``dec_wr_last``,
7. the end of a retire stream with decisions,
8. a decoder job, offered when the decoder port is ready,
9. a segment dispatch, offered when a detector is ready.

A count numbers its sectors in order, counts them as started and truncated,
and queues them as one retire entry. Nothing else in the tables changes,
since the sectors never held a slot.

A busy detector finishes its next job at least two window periods (72
cycles) after its previous one, every other source sends at most one pulse
per job or sector, and counts are added up rather than flagged. Since an
event takes six cycles, a done waits for at most eight events (48 cycles),
so a pending flag is always taken before its source can pulse again.

Decisions
---------

The specification leaves the following open. The manager and both models
implement them as stated here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - question
     - decision
   * - events in one cycle
     - Taken one at a time in the order above. A start is decided on the
       state before any completion that arrives with it or is still pending,
       as the interface requires. A close goes before a count and a count
       before a start, because the writer sends them in the order of its
       sectors: it closes a sector before it passes on the counts of the
       sectors behind it, and passes those on before it asks for the next
       slot.
   * - dead or taken job at an eviction
     - The job of an evicted sector is dead only if ``dec_rd_last`` has not
       been accepted by the write cycle of the eviction. A ``drd_done`` in
       that very cycle counts as taken. The port ignores a kill once its
       stream has ended.
   * - eviction after ``dec_hd_last`` with ``dec_wr`` pending
     - The sector retires at once with that job's decisions and converged
       bit, and the rest of ``dec_wr`` is dropped.
   * - header of an evicted sector
     - ``passes`` is the pass of the job whose decisions follow, and 0 with
       no decisions. The last completed job of a resident sector is always
       the previous pass, and it did not converge, or the sector would have
       retired.
   * - regions across passes
     - A sector keeps its region from its first decoder job to its retire,
       so every job of a sector carries the same tag. The decoder queue is
       served in order, so its head waits for a region and every job behind
       it waits too.
   * - retire queue size
     - The sector at the retire unit counts as one of the eight. A full queue
       is judged on the count before a pop of the same cycle.
   * - region release
     - A region is free when it has no resident owner, no outstanding job, no
       parked sector and no queued or streaming retire with decisions.
       Nothing else frees it.
   * - late detector done
     - ``job_id`` is the slot and a two-bit count of the jobs given to that
       detector. A done that matches none of the two jobs the manager holds
       for that detector belongs to an aborted job and is ignored.
   * - job and decoder job offers
     - ``job_valid`` and ``djob_valid`` are high for the write cycle only. If
       the unit is not ready then, the event ends with no change and is
       selected again later.
   * - pass cycles
     - Each segment counts from the cycle its job is accepted to the cycle of
       its done pulse. Segment and pass sums saturate at 65,535.
   * - sector numbers
     - A sector is numbered when it is granted a slot, truncated sectors
       included.
   * - detector clock enables
     - ``det_enable`` is a register of ``det_busy`` or any segment ready for
       dispatch, so every idle detector wakes when work appears. The lowest
       ready detector takes the job.
   * - counter events
     - ``ev_retired`` and ``ev_converged`` pulse when a retire stream ends.
       ``ev_retire_dropped`` pulses when a sector finds the queue full.

Messages model
--------------

``murphi/messages.m`` checks the protocol at the level of messages. Every
event is one atomic rule, and the manager takes each pulse in a separate rule
at any later time, so every order of processing is explored. A message that
the manager's state does not expect is an error, for example a
``dec_wr_last`` for a tag with no outstanding job, a done that the manager
never gave, or a decoder job whose tag the decoder still holds.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - part
     - size in the model
     - RTL
   * - slots
     - 2
     - 3
   * - regions and tags
     - 2
     - 4
   * - detectors
     - 1, holding one job
     - 3, holding two jobs each
   * - segments per pass
     - 2
     - ``SECTOR_LEN`` / ``SEGMENT_LEN``, rounded up
   * - ``PASS_LIMIT``
     - 2
     - 1 to 15
   * - retire queue, with the sector at the retire unit
     - 1
     - 8
   * - sector identities
     - 5, enough for every sector that a state can refer to
     - 16-bit numbers

It checks these properties:

* ownership: a region belongs to at most one sector, the slot and region
  tables agree, a retiring region is not resident, the writer fills a
  resident slot in its first pass, and every write (detector LLRs,
  ``dec_rd`` reads, ``dec_wr``, ``dec_hd``) reaches only its own sector's
  slot or region;
* data: every queued or streaming retire with decisions reads a region that
  holds one complete job of that sector, of the pass and converged bit in its
  header, and a ``dec_hd`` stream is never split over two jobs;
* order: a later pass starts only after both lasts of the previous job and
  after its ``dec_wr`` has landed, a decoder job reads only a complete pass,
  and a sector retires exactly once;
* progress: no state is without successors (``--deadlock-detection stuck``),
  and from every state a state is reachable in which every sector has
  retired or been dropped and every region is free.

The model leaves out sample storage: a first-pass segment may start at any
time, and the last one ends only after the sector is closed full. The dispatch
order is free, which covers the oldest-first rule. ``dec_wr`` is modelled by
its last word, since its enable cannot rise again within a job. With two
regions and two slots, the model has no region to spare beyond the residents,
so decoder jobs wait for regions more often than in the RTL. A retire entry
never waits behind another one, and a retire stream ends in one rule, with
or without decisions.

Sectors truncated without a slot are left to the pipeline model. They hold no
slot or region and only take retire queue entries, which the header retires
of this model already fill. A sector found short while its slot request is
open is granted a slot and closed short at once, which the rules for a start
and a short close already cover.

Pipeline model
--------------

``murphi/pipeline.m`` runs the event processor cycle by cycle with all its
tables, the pending flags, both levels of views, the stream flag with its
same-cycle ``drd_done``, one-cycle offers, the retire queue's push and pop in
one cycle, and bank writes that land at the end of their cycle. The count
sum is taken in the select cycle of its event and adds a count that arrives
in that cycle. A retire entry with the error bit hands out one header per
take and is popped with its last. The end of a retire without decisions
clears the retire in flight at the clock edge of its ``rjob_done``, and only
a retire with decisions raises the event.

The writer is modelled as the RTL has it. It sends counts only while it has
no slot request open. A sector found short while its request is open keeps
the request, and the counts of later sectors are held behind it. When the
slot is granted, the writer closes it in the next cycle with no word stored
and sends the held counts in that same cycle.

Sector numbers are kept as their rank among the numbers that have not yet
left, either with a header taken by the retire unit or with a drop, so the
state does not grow with the count of sectors. The model checks the
ownership and data properties above, and also these:

* no pulse or count is lost, and the views are fresh in every index cycle;
* a start is never taken ahead of a close or a count that came before it,
  and a count never ahead of a close that came before it;
* every number that has not left is held exactly once, by a resident slot, a
  parked region or the queued entry, so every sector retires exactly once or
  is dropped and counted, a run with its length;
* truncated sectors leave in number order, so no older sector is still open
  and no later one is queued when a truncated one leaves;
* the retire unit streams only the retire that the manager holds in flight,
  an ``rjob_done`` event belongs to an ended retire with decisions, and such
  a retire keeps its region until its event;
* a job that the decoder has taken is never called dead;
* every captured event, every count and every start is eventually taken.

It is smaller than the messages model: 2 slots, 2 regions, one detector
holding one job, one segment per pass, ``PASS_LIMIT`` 1, a retire queue of
one, and a decoder that holds one job at a time and returns ``dec_hd`` as one
word with the converged bit clear. One input acts in a cycle, and only in the
select and write cycles. A pulse in any other cycle is captured exactly like
one in the next write cycle, so this removes states and no behaviour. A
truncated close may also come together with the next start, which the writer
never does, and ready inputs fall only in the write cycle of an offer. Later
passes and converged sectors are left to the messages model.

Counts are cut down further so that the model stays within the time limit.
The writer sends a count of one sector at a time, at most two sectors wait in
the sum or behind a request, and counts come only while no decoder job is
under way. A sector that has no count held behind it is found short in the
write cycle of its grant, which covers every earlier cycle of its wait. With
counts at any time and a short sector found in any cycle, the model reaches
11.8 million states. The count's priority over the decoder's events needs no
wait condition, so little is lost. Because the writer leaves a cycle between
a count and its next request, the start's wait on an arriving count is never
needed. The model passes without it, and it is kept as the RTL has it. Ranks
do not show the arithmetic of ``next_number`` or of a run's header numbers,
so the unit test of the manager checks those.

Results
-------

Both models are built with rumur 2025.02.02, ``--deadlock-detection stuck``
and two threads, and compiled with ``cc -std=c11 -O2 -mcx16``. ``make model``
fails if rumur is missing, if a verifier reports an error or does not finish
within 300 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``messages.m``
     - 1,816,120
     - 11,458,524
     - 114 s
   * - ``pipeline.m``
     - 2,957,049
     - 5,534,932
     - 146 s

A retire queue of two in the messages model takes 4.2 million states and
280 s, too close to the limit to keep.

Counterexamples
---------------

The messages model found one fault in the plan. Six more counterexamples come
from rules that were broken on purpose to show that each check can fail. Each
rule was restored afterwards.

.. list-table::
   :header-rows: 1
   :widths: 4 32 30 34

   * - no.
     - what failed
     - cause and fix
     - test
   * - 1
     - messages, "retired decisions come from one complete job", 39 steps. A
       sector's second job is taken by the decoder and its first ``dec_hd``
       word is stored while the manager has not yet taken ``drd_done``. The
       sector is evicted, called dead, and retires the first job's region,
       which now holds part of the second job.
     - The stream flag was cleared only when the manager processed
       ``drd_done``. It is now cleared by the pulse itself, and the eviction
       reads it together with a ``drd_done`` of the same cycle.
     - Evict a sector in each of the 16 cycles around its ``dec_rd_last``,
       with the decoder returning ``dec_hd`` at once. A sector retired at once
       must have had ``region_hd_enable`` low from ``drd_done`` on, and any
       other must retire after ``dec_hd_last`` with that job's decisions.
       The unit test does this. At the ports, ``dec_rd_ready`` is raised for
       the last word a few cycles either side of the evicting
       ``smp_start``'s arrival, and the retired decisions must all be those
       of one job.
   * - 2
     - messages, with the job completed on ``dec_hd_last`` alone (the R3
       fault of the design review), "an outstanding job has its decoder
       state", 13 steps: the tag is free while ``dec_wr`` is still due.
       Without that invariant the same run fails "a later pass starts before
       the write-back of the previous job", and without that, "dec_wr_last
       for a tag with no outstanding job".
     - A job completes only when both lasts have arrived.
     - Decoder model returning the whole of ``dec_hd`` and then, many cycles
       later, ``dec_wr``: no second pass and no retire before ``dec_wr_last``,
       and no other sector's LLRs change. The unit test checks that the next
       pass waits for ``dec_wr_last``.
   * - 3
     - messages, with a taken job treated as dead at eviction, "retired
       decisions come from one complete job", 26 steps: the retire reads a
       region in which the second job's ``dec_hd`` has begun.
     - A taken job's sector keeps its region and retires after
       ``dec_hd_last``.
     - Evict a sector while its second job's ``dec_hd`` is half returned;
       it must retire after ``dec_hd_last`` with that job's pass and
       converged bit. The unit test covers the parked case.
   * - 4
     - messages, with a detector given a job while its done is still pending,
       "done for a job that the manager never gave", 9 steps: a truncated
       sector's done, sent before the abort, is counted for the next sector
       in the same slot.
     - Dones are taken before any dispatch, and a done that matches no held
       job is ignored.
     - Truncate a sector in the cycle after its segment's done, restart at
       once into the same slot with one detector: the new sector's first pass
       must not be reported complete before its own segment ends.
   * - 5
     - pipeline, without the same-cycle ``drd_done`` in the eviction, "a job
       that the decoder took is called dead", 48 cycles.
     - As in counterexample 1.
     - As in counterexample 1; the unit test reaches both outcomes and fails
       without the fix.
   * - 6
     - pipeline, without the settle cycle, "a registered view is stale when
       the event is indexed", 14 cycles.
     - The settle cycle stays.
     - Inside the manager only. A start that follows an eviction at once
       must get the evicted slot.
   * - 7
     - pipeline, with a start taken before a close of the same cycle, "a start
       is taken before the close that comes ahead of it", 11 cycles.
     - Select the start only when no close arrives or is pending.
     - With all three slots resident, end the filling sector with an early
       ``smp_start``: it retires as a header with the error bit, the new
       sector takes its slot, and no sector is evicted.

The unit test of the manager (``tests/unit/manager``) drives its ports with
simple models of the writer, detectors, decoder port and retire unit. It runs
a sector through two passes, an eviction in each state of the interface's
*Eviction* table, the eviction sweep of counterexample 1, a truncated sector
and a full retire queue.
