Faial-DET specification
=======================

Faial-DET stores the equalized samples of arriving disk sectors, runs soft
detection passes over them with a pool of max-log-MAP detectors, exchanges
LLRs with the LDPC decoder until the decoder converges or a pass limit is
reached, and streams the hard decisions out. It sits between the analog front
end and the decoder of the read channel, and is implemented flat in ASAP7 as
the single level ``faial_det``. The ports and registers are described in
*Faial-DET interface*.

Sector format
-------------

A sector holds ``L`` windows of 36 channel bits, one 6-bit sample each. ``L``
is ``SECTOR_LEN`` (1024 for a 4 KB sector of 36,864 bits). A window is six
sample words and four LLR words, and carries 32 user bits, so the decoder
returns one 32-bit decision word per window.

.. list-table::
   :header-rows: 1

   * - quantity
     - 4 KB sector
   * - samples and LLRs
     - 36,864
   * - sample words, six samples each
     - 6,144
   * - LLR words, nine LLRs each
     - 4,096
   * - decision words
     - 1,024
   * - arrival at 1.5 Gsamples/s
     - 24.58 us, 20,890 clk_det cycles

Sample ``n`` of a sector is sample ``n mod 6`` of sample word ``n / 6``, in
bits ``6k+5..6k``. LLR ``n`` is LLR ``n mod 9`` of LLR word ``n / 9``, in bits
``4k+3..4k``. Bits 38..36 of every SRAM word are written 0.

Memories
--------

All 17 SRAMs are ``fakeram7_2048x39`` behind the wrapper ``sram_2048x39``.

.. list-table::
   :header-rows: 1

   * - banks
     - use
     - address of word ``w``
   * - ``S0`` to ``S8``
     - samples, slot ``s`` owns ``S3s`` to ``S3s+2``
     - bank ``3s + w/2048``, row ``w mod 2048``
   * - ``L0`` to ``L5``
     - LLRs, slot ``s`` owns ``L2s`` and ``L2s+1``
     - bank ``2s + w/2048``, row ``w mod 2048``
   * - ``H0``, ``H1``
     - decisions, four regions of 1,024 words
     - word ``v`` of region ``h``: bank ``v mod 2``, row ``512h + v/2``

Inside the block a master addresses a kind of bank with one flat address,
the bank number above the row: 15 bits for samples (``{bank[3:0], row}``), 14
for LLRs and 12 for decisions.

Detector arithmetic
-------------------

The detector is an 8-state max-log-MAP detector, computed in the cost domain
(costs are negative log-likelihoods, smaller is better). Every quantity below
is an integer, and the RTL and the reference model agree on every bit.

Target
~~~~~~

Channel bits are ``b`` in {0, 1} with the symbol ``x = 2b - 1``. The state
before step ``k`` is ``s = 4 b[k-1] + 2 b[k-2] + b[k-3]``. The branch from
state ``s`` with input ``b[k]`` has the index ``j = 8 b[k] + s`` and leads to
state ``s' = 4 b[k] + (s >> 1)``. Its noiseless value is

``y[j] = sat6(t0 x[k] + t1 x[k-1] + t2 x[k-2] + t3 x[k-3])``

where ``t0`` to ``t3`` are the sector's taps and ``sat6`` clamps to -32..31.
The 16 values are computed once per job from the slot's copy of the taps.

Branch cost
~~~~~~~~~~~

For a sample ``r`` (-32..31) and an a-priori LLR ``a`` (-8..7, 0 where no
a-priori is used):

* ``d = r - y[j]``, ``-63 <= d <= 63``
* ``m = (d * d) >> 5``, 0 to 124
* ``p = a << A`` when ``b[k] = 0`` and ``a > 0``; ``p = (-a) << A`` when
  ``b[k] = 1`` and ``a < 0``; otherwise 0
* ``g[j] = m + p``, at most 188

A positive LLR favours ``b = 1``. ``A`` is the a-priori shift of
``LLR_SCALE``.

State metrics
~~~~~~~~~~~~~

State metrics are 12-bit unsigned numbers taken modulo 4096. Two metrics are
compared by the sign of their 12-bit difference: ``u`` is smaller than ``v``
when bit 11 of ``(u - v) mod 4096`` is set. With costs of at most 188 and a
trellis of memory 3, metrics of one step lie within 564 of each other, and
the sums compared by the LLR unit within 1,316, so this order is exact.

Forward: ``alpha[k+1][s'] = min(alpha[k][s0] + g[j0], alpha[k][s1] + g[j1])``
over the two branches into ``s'``, from ``s0 = 2(s' & 3)`` and
``s1 = 2(s' & 3) + 1``. Backward:
``beta[k][s] = min(g[s] + beta[k+1][s >> 1], g[8 + s] + beta[k+1][4 + (s >> 1)])``.
Ties take either branch, since only the value is kept. A run that starts
"from equal metrics" starts with every metric 0.

LLR
~~~

At step ``k`` each of the 16 branches has the total
``c[j] = alpha[k][j & 7] + g[j] + beta[k+1][s'(j)]`` (mod 4096). With ``c0``
the smallest total over ``j < 8`` and ``c1`` over ``j >= 8``, the
full LLR is ``lam = c0 - c1`` as a 12-bit two's complement number (positive
favours 1). The extrinsic value is ``e = lam - (a << A)`` in 13 bits, then
``e >>> E`` (arithmetic shift by the extrinsic shift of ``LLR_SCALE``),
clamped to -8..7. That 4-bit value is written to the LLR banks in place of
``a``.

Windows and segments
~~~~~~~~~~~~~~~~~~~~

A pass over a sector of ``L`` windows is cut into segments of ``G`` windows
(``G`` is ``SEGMENT_LEN``; the last segment may be shorter). Each segment is a
detector job over windows ``w0`` to ``w0+n-1``, and its result is defined as
follows.

* ``alpha`` at the start of window ``w0`` is all 0 when ``w0 = 0``. Otherwise
  it is the forward recursion over window ``w0-1`` (the warm-up) from equal
  metrics, with ``a = 0``.
* ``beta`` at the end of window ``w`` is all 0 when ``w`` is the last window
  of the sector. Otherwise it is the backward recursion over window ``w+1``
  (the acquisition) from equal metrics at its end. Within the segment that
  recursion uses the a-priori LLRs of window ``w+1``; for the segment's last
  window, where ``w+1`` belongs to the next segment, it uses ``a = 0``.
* Inside a window, ``alpha`` runs forward from its start value and ``beta``
  backward from its end value, and every LLR of the window is computed with
  the a-priori LLRs of that window.

So the warm-up window and the window after the segment use ``a = 0``, and the
LLRs of a segment depend neither on the detector that runs it nor on when it
runs. On the first pass ``a = 0`` everywhere and the a-priori words are not
read.

Detector schedule
~~~~~~~~~~~~~~~~~

Each detector has three add-compare-select units working on three windows in
a period of 36 cycles, one step each per cycle. In period ``p`` of a job the
forward unit runs over window ``w0+p`` and stores ``alpha`` in a 36-entry
buffer, the acquisition unit runs backward over window ``w0+p+1`` and leaves
the ``beta`` at the end of window ``w0+p``, and the backward unit runs over
window ``w0+p-1`` from the ``beta`` found in period ``p-1``, reads the stored
``alpha`` in reverse and feeds the LLR unit. The alpha buffer alternates its
address direction from window to window, so one buffer serves writer and
reader. A job of ``n`` windows takes ``n+1`` periods, and a job with a
warm-up takes one more period at its start, which overlaps the last period
of the detector's previous job. Each unit keeps its own job's taps, targets
and scaling, so two jobs with different settings can overlap.

The sample and a-priori buffers hold four windows; window ``w0+p+2`` is
fetched in period ``p``. A detector stalls as a whole when a window it needs
has not been fetched, and never asks for a sample word beyond the slot's
stored count. It collects the LLRs of each window, which leave the backward
unit in reverse order, into four words and writes them to the LLR bank.

Banks and crossbar
------------------

Each master holds one request register for each kind of bank it uses. A
request fans out to the banks of that kind, and the addressed bank's arbiter
grants it in the same cycle, so a master can issue every cycle. The granted
request is loaded into the SRAM input register, the SRAM is accessed in the
next cycle, its output is registered at the bank, and the return path takes
one more cycle. Read data therefore reaches the master's return register four
clock edges after the request register was loaded.

.. list-table::
   :header-rows: 1

   * - bank
     - masters, highest priority first
   * - sample
     - ingress writer, detectors round robin
   * - LLR
     - decoder write-back, detectors round robin, decoder read
   * - decision
     - decoder decisions, retire read

Sector manager
--------------

Slots and passes
~~~~~~~~~~~~~~~~

A slot is free, filling, waiting for detection, detecting, waiting for
decoding or decoding. A sector's configuration (both lengths, the taps, the
LLR scaling and ``PASS_LIMIT``) is copied into its slot at the start.

A free detector takes, in this order:

1. the next segment of a first pass, oldest sector first, once the segment's
   first two windows are stored (``6 min(w0+2, L)`` words) or the sector is
   complete;
2. the next segment of a later pass, oldest sector first, where the pass has
   started already or may start under the rule of *Later passes*.

A pass is complete when every one of its segments is. A decoder job is then
queued for the sector. Decoder jobs are issued one at a time, in the order in
which their passes completed. A sector takes a hard-decision region when its
first decoder job is issued; with no region free the job waits. A job is
complete when both ``dec_wr_last`` and ``dec_hd_last`` have arrived for its
tag. The sector is then retired if the decoder converged or the pass count
has reached its ``PASS_LIMIT``, and otherwise waits for its next pass.

A region is freed once no job under its tag is outstanding and its sector has
left its slot: at the end of its retire stream when decisions follow the
header, and at once when it retires with a header alone or is dropped. A new
sector takes the lowest-numbered free slot, and a first decoder job the
lowest-numbered free region. A job at the head of the decoder queue that
waits for a region holds the jobs behind it. A retire entry counts against
the queue of eight until its stream has ended.

Later passes
~~~~~~~~~~~~

Under steady arrivals a sector is forced out three sector intervals after its
start, so a later pass is worth starting only where its decoder job can be
read out before then. Otherwise the pass takes detectors from the later passes
of younger sectors and is lost with its sector. The manager therefore starts
a later pass (its first segment) only where it is expected to finish in time,
and once started the pass runs to its end.

The manager keeps the following figures, in clk_det cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``I``
     - interval between the last two sector starts, each counted when the
       start is granted a slot. ``I`` is unknown after ``rst_det_n`` until two
       starts have been seen, and after a gap of 65,535 cycles or more.
   * - ``t``
     - cycles since the last start
   * - ``P``
     - cycles of the most recently completed pass, summed over its segments
       (the figure whose largest value ``PASS_CYCLES_MAX`` holds)
   * - ``y``
     - resident sectors younger than the sector, 0 to 2

Arrivals put pressure on the pool while ``I`` is known and ``t < 2I``. Without
pressure a later pass starts as soon as a detector is free, so a lone sector,
a slow or stopped input and the sectors left after the last arrival all run
up to ``PASS_LIMIT``.

Under pressure a sector is expected to be forced out by the ``(3 - y)``-th
start from now, at ``(3 - y) I`` after the last start. A later pass started
now is expected to end its ``dec_rd`` stream at ``t + D + 4L``, where ``D`` is
``P / 2`` (rounded down) when ``NUM_DET`` is 4 and the pass has two or more
segments, and ``P`` otherwise. With four detectors a later pass gets about two
of them, because the first pass of the next sector runs behind ingress on the
others with priority. The pass starts only if

``t + D + 4L <= (3 - y) I``.

Where the oldest sector's later pass is held, a younger sector's later pass
can take the free detector. The figures are sampled about three cycles before
the decision, and the estimate leaves out any wait for the decoder port, so
a pass can still be lost to an eviction when the margin is small.

With ``NUM_DET`` of 4, reset values and sectors at the full rate of 1.5
Gsamples/s, this gives every sector two detection passes whose ``dec_rd``
streams end before it is forced out, and no third pass is started. The
derivation is in *Faial-DET budgets*, section *Pool throughput*.

Eviction
~~~~~~~~

A sector start with no free slot evicts the oldest resident sector before its
first word is written, and the slot is free at once. The evicted sector's
detector jobs are aborted; a detector stops issuing requests at once, lets its
outstanding reads return, and is then free. A queued decoder job is cancelled.
A ``dec_rd`` stream under way is finished with zero LLRs that read no bank,
and the job's returns are dropped. Where the decoder has taken the whole job,
the sector keeps its region, the rest of that job's ``dec_hd`` is stored, its
``dec_wr`` is dropped, and the sector retires after ``dec_hd_last``. The
retired decisions are always those of one complete job.

Retire queue
~~~~~~~~~~~~

The retire queue holds eight entries, each with its header, region and
length. An entry with the error bit holds a run of sectors that were
truncated without a slot, numbered on from its header, with the length field
giving the run's size. It hands out one header at a time and leaves with the
last. A sector or run that must retire while the queue is full is dropped and
counted, and its region is freed as above.

Ingress
-------

The ingress stage captures ``smp_*`` in flip-flops on an ungated branch of
``clk_smp``, packs three pairs into a 36-bit word, and writes the word into
the sample FIFO with two more fields: the number of pairs in it (1 to 3) and
a start mark. A start always begins a new word, and a partly filled word is
written out first, padded with zero. The FIFO is 32 words deep with Gray
pointers, and it tells its reader whether a start or a partial word lies
behind the head. The ingress writer in the clk_det domain reads it, asks the
sector manager for a slot at each start mark, writes the words to the slot's
sample banks at top priority, and closes the sector at ``6L`` words, at an
early start, or when the synchronized ``rst_smp_n`` arrives. The close gives
the number of whole words stored, so a sector that ends in a partial word is
never taken as complete. Words with no sector in progress are dropped and
their pairs counted.

The writer never waits for the manager while the FIFO holds the end of the
sector at its head. A sector whose end is in the FIFO when the writer reaches
its start is truncated without a slot. Its words are dropped, and it is
passed to the manager as a count, with the counts of any sectors like it
that follow. A sector whose end arrives while its slot request is open has
its words dropped, and it is closed with no word stored when the grant
comes. Counts that follow an open request wait in the writer until that
grant. The writer asks for one slot at a time. It ends at most one sector
for each word that it reads, and a grant comes within about 36 cycles (five
events and the registers around them), so a held count stays far below the
63 that its six bits take, and the manager's seven-bit sum below 127.

The FIFO's depth follows from the longest wait of a sector that looks long.
Its start can wait for the grant of a short sector ahead of it and then for
its own grant, each behind at most an event under way, a close, a count, an
eviction and the start itself: 2 x 5 events of six cycles, 60 ``clk_det``
cycles or 70.6 ns. At 750 MHz a sector's words arrive every 4 ns, so about
18 words of it wait in the FIFO, and a depth of 32 leaves room for the word
at the head and for the synchronizer delay of the pointers.

The FIFO is reset as one unit: each fast reset is synchronized into the other
domain, and both pointers are held while either reset is asserted.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
   * - ``clk_det``
     - core PLL
     - 1.176 ns
     - 35 ps
   * - ``clk_smp``
     - front end, asynchronous
     - 1.333 ns
     - 40 ps
   * - ``pclk``
     - asynchronous
     - 10 ns
     - 100 ps
   * - ``scan_clk``
     - tester
     - 10 ns
     - 100 ps

Hold uncertainty is 8 ps for every clock.

Every branch of a fast clock leaves its root through exactly one clock gate:
one for each detector and one for the rest of ``clk_det``; one for the ingress
stage and one for its input stage in ``clk_smp``. Each gate's enable comes
straight from a flip-flop beside it. The flip-flop takes the branch's own
enable in function, is forced to 1 while its domain's reset is asserted so
that every register behind the gate sees reset edges, and takes the capture
window in test mode. The gate's test enable is ``test_mode & scan_en``.

The on-chip clock controller of each fast domain (``occ_det``, ``occ_smp``)
selects ``scan_clk`` while ``test_mode`` and ``scan_en`` are both 1, and the
functional clock otherwise, through one clock multiplexer. Its selection
logic lets ``test_mode = 0`` choose the functional clock without any edge on
``scan_clk`` and whatever the power-up state. When ``scan_en`` falls in test
mode, a synchronizer and a small counter on the functional clock open the
capture window for exactly two functional cycles, and the gates stay closed
until ``scan_en`` rises again. While ``test_mode`` and ``scan_en`` are both
1, the controller clears its functional select and its gate enables at
once, so test mode may be entered with the functional clocks stopped, and no
functional edge reaches the registers while they shift. The pclk domain runs on ``scan_clk`` whenever
``test_mode`` is 1, through a plain multiplexer.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``, ``scan_en``
     - clocks
   * - func
     - 0, 0
     - clk_det, clk_smp, pclk
   * - shift
     - 1, 1
     - scan_clk on every flip-flop
   * - capture
     - 1, 0
     - two clk_det or clk_smp pulses from each controller, pclk domain on
       scan_clk

Each reset port is synchronized into its own domain by two flip-flops with an
asynchronous clear; every other flip-flop is reset synchronously. In test mode
the synchronizer is bypassed, so the tester controls the reset directly.

Throughput
----------

The pool has four detectors (``NUM_DET``). Sectors arrive 20,890 clk_det
cycles apart at 1.5 Gsamples/s, and a pass at the reset ``SEGMENT_LEN`` of 128
windows takes about 37,850 detector cycles, so the pool has about
``4 x 20,890 / 37,850 = 2.2`` passes of capacity per arriving sector.

A pass counts as completed when its LLRs have all been written back and then
all read by the decoder, that is when its job's ``dec_rd_last`` has been
transferred, so that the decoder's decisions for the sector rest on it. A pass
aborted by an eviction does not count. The last decoded pass of an evicted
sector does count, although its ``dec_wr`` words are dropped, because its
decisions are retired.

The sustained workload of the testbench runs at one sample pair every
clk_smp cycle at 750 MHz, with no early convergence and a ``PASS_LIMIT`` of 4,
so that the pool and not the limit binds, and at least eight sectors retire
in its steady part. It reports two figures, and each must be at least 1.7.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - ``pool_passes_per_sector``
     - ``BUSY_MAX`` times the measured clk_det cycles between sector starts,
       divided by ``PASS_CYCLES_MAX``
   * - ``completed_passes_per_sector``
     - completed passes per sector retired in the steady part of the run,
       from the ``passes`` field of the retire headers

With the rule of *Later passes* every steady sector completes two passes, so
the second figure is expected at 2.0. The derivation is in *Faial-DET
budgets*.

Floorplan
---------

The core is a 1.6:1 rectangle, long side east to west, sized for 53% starting
utilization of standard cells and SRAMs. The 17 SRAMs stand upright in one row
flush with the north edge, ordered west to east ``S0`` to ``S8``, ``L0`` to
``L5``, ``H0``, ``H1``. All pins of a ``fakeram7_2048x39`` lie on one long
edge, so neighbours are placed back to back and mirrored (``MX`` and ``R180``)
with their clock, address and control pins at the south end. Every pin edge
faces one of nine vertical channels.

The outline is derived from the synthesis of the four-detector RTL: a die of
489.024 x 305.640 um (149,465 um2, within the 155,000 um2 limit) with a core
of 484.704 x 301.320 um and nine channels of 15.455 um. The derivation is
given in the budgets.

The RTL is frozen with this outline. The freeze covers the four detectors,
the 80 scan ports, the two gates in front of every fast clock sink, the rule
for later passes and the load enables that shut the leaf gates in idle. A
later RTL change needs a reason from a report, a review finding or a failing
test, and the outline is derived again only if the cell area moves the
starting utilization off 53%.

.. list-table::
   :header-rows: 1

   * - channel
     - SRAMs facing it
   * - 0
     - ``S0`` (west edge of the core)
   * - 1 to 4
     - ``S1``/``S2``, ``S3``/``S4``, ``S5``/``S6``, ``S7``/``S8``
   * - 5 to 7
     - ``L0``/``L1``, ``L2``/``L3``, ``L4``/``L5``
   * - 8
     - ``H0``/``H1``

Each bank's registers are placed in the lower part of its channel, and the
upper part is blocked for placement. The band below the row holds the logic
in data-flow order from west to east: ingress and ``occ_smp`` at the west
edge, the detectors in the middle with the sector manager below them, and the
decoder port at the east edge. The four detectors stand side by side in
data-flow order. ``occ_det`` and the root clock gates are fenced at the
centre of the south edge where ``clk_det`` and ``scan_clk`` enter, and
``occ_smp`` beside ``clk_smp`` on the west edge. The retire output registers
are fenced at the mouth of channel 8 beside the hard-decision bank
registers, together with a ``ret_ready`` capture flop where the RTL has one.
Their outputs run about 166 um up the channel to the retire pins on the
north edge, because registers at the top of the channel would be the
farthest clock sinks of the block.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``smp_*``, ``clk_smp``, ``rst_smp_n``
   * - east
     - ``dec_*``
   * - north, above channel 8
     - ``ret_*``
   * - south
     - ``apb_*``, ``pclk``, ``rst_apb_n`` to the west of the centre,
       ``scan_*`` and ``test_mode`` to the east, and at the centre
       ``clk_det``, ``rst_det_n`` and ``scan_clk``

Signals are routed on M1 to M7. M8 and M9 carry power only.

Clock tree and power
--------------------

The clk_det tree starts at ``occ_det``, passes the root gates, and runs as a
straight trunk on M6 and M7, at triple width and with the technology LEF's
spacing beside a wide wire (72 nm, above double spacing), up to the SRAM row
and along it to the channel mouths. Every register and SRAM clock pin of a
fast domain is reached through the root gate beside its OCC and at most one
leaf gate: an inferred gate, which for bank registers includes the bank's
enable, or an SRAM gate. The OCC's own registers and the gate-enable flops
stay on the ungated clock, through buffers of their own. SRAM clock pins are
hung on the register tree. Insertion delay must stay within 350 ps at the
slow corner, OCC and root gates included, and skew within 80 ps in each fast
domain. The stages of the latest clk_det sink are budgeted as follows.

.. list-table:: Insertion delay stages at SS
   :header-rows: 1

   * - stage
     - budget
   * - OCC multiplexer and root gate
     - 60 ps
   * - trunk, about 385 um
     - 155 ps
   * - leaf gate
     - 35 ps
   * - leaf buffers
     - 60 ps

Clock buffers and gates are SLVT, and the remaining logic is mapped to LVT
and RVT, with SLVT cells at most 25% of instances.

The grid has M1 and M2 rails, M5 and M6 straps over cells and SRAMs, which
reach the SRAMs' M4 supply pins, sparse M7 straps, and M8 and M9 for power
alone. It is fed from one VDD and one VSS bump every 50 um in each direction.
Each bump meets its rail's M9 strap over a crossing with an M8 strap of the
same rail, and the sign-off feed points are generated from the grid by ``make
feed-points``. Static IR drop must stay within 3% per rail with 3 mW per SRAM.

Every root clock gate enable is forced open while its domain's reset is
asserted, so that registers behind a closed gate still see the clock edges of
a synchronous reset.

Below the root gates, synthesis places a leaf gate in front of every register
group of at least four flops that shares a load enable. A register with a
synchronous reset has the reset folded into its enable, so its leaf gate is
also open while the reset is asserted. In the rest of ``clk_det`` the
registers below load only when their value can change, so that their leaf
gates stay shut in idle:

.. list-table::
   :header-rows: 1

   * - registers
     - load when
   * - APB event counters
     - their event is set, or on reset or clear
   * - slot sizes (``full_words``, ``segment_count``, ``remaining``,
       ``threshold``)
     - the cycle after the slot is allocated or written, and once after reset
   * - later-pass finish prediction (``finish_due``)
     - the slot is resident or being written
   * - start timing sums (``stay_three``, ``finish_share``, ``finish_whole``)
     - the cycle after the start interval, the time since the last start or
       the pass time has moved, and during reset
   * - sector manager event registers (``ev`` and its fields)
     - an event is chosen, or ``ev`` is not yet clear
   * - sector manager views, status and root gate enables
     - the new value differs from the held one
   * - decide and write pulses (``abort_slot``, job and start requests,
       counter events)
     - the manager decides or writes, or a pulse is still high
   * - decoder last tags and the converged flag
     - a last word is taken
   * - credit and fill counters of the retire unit and the ``dec_rd`` stream
     - a read is issued, a word returns, or a word is passed on
   * - retire queue count
     - a sector is queued or taken

Where a register skips a load that would have changed it (the event fields,
``finish_due`` and the last tags), no logic reads it before its next load.

The root gate of the rest of ``clk_det`` has its enable tied to 1, so its
trunk keeps running in idle. The flops on that trunk without a leaf gate are
clocked in idle too. They are the synchronizers, the pulse and handshake
flags, and registers of fewer than four flops, such as the bank arbiters'
group state and the retire and decoder stream pointers. Note that
``since_start`` counts for about 131,000 cycles after the last sector start
before it saturates, and its gate is open until then.
