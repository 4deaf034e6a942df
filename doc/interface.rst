Faial-DET interface
===================

This document gives everything that is seen at the ports and registers of
``faial_det``. A testbench written from it alone must be able to check the
block. Sizes and formats of the stored data are given in the specification
(sections *Sector format* and *Detector arithmetic*); they are repeated here
only where a port shows them.

Ports
-----

Every port is synchronous to the clock in its row. All handshakes are of the
usual valid/ready kind: a word moves on a rising clock edge at which both
``valid`` and ``ready`` are high, and ``valid`` with its data must not change
while it waits for ``ready``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_det``
     - in
     - 1
     -
     - detector clock, 1.176 ns
   * - ``rst_det_n``
     - in
     - 1
     - async
     - reset of the clk_det domain, active low
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock from the front end, up to 750 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - reset of the clk_smp domain, active low
   * - ``smp_data``
     - in
     - 12
     - clk_smp
     - two 6-bit two's complement samples, the first in bits 5..0
   * - ``smp_valid``
     - in
     - 1
     - clk_smp
     - ``smp_data`` holds a sample pair
   * - ``smp_start``
     - in
     - 1
     - clk_smp
     - with ``smp_valid``, the pair is the first of a sector
   * - ``dec_rd_valid``, ``dec_rd_ready``
     - out, in
     - 1, 1
     - clk_det
     - LLR stream to the decoder
   * - ``dec_rd_data``
     - out
     - 36
     - clk_det
     - one LLR word (nine 4-bit LLRs)
   * - ``dec_rd_last``, ``dec_rd_tag``
     - out
     - 1, 2
     - clk_det
     - last word of the job, job tag
   * - ``dec_wr_valid``, ``dec_wr_ready``
     - in, out
     - 1, 1
     - clk_det
     - a-priori LLR stream from the decoder
   * - ``dec_wr_data``, ``dec_wr_last``, ``dec_wr_tag``
     - in
     - 36, 1, 2
     - clk_det
     - LLR word, last word of the job, job tag
   * - ``dec_hd_valid``, ``dec_hd_ready``
     - in, out
     - 1, 1
     - clk_det
     - hard-decision stream from the decoder
   * - ``dec_hd_data``, ``dec_hd_last``, ``dec_hd_tag``
     - in
     - 32, 1, 2
     - clk_det
     - 32 decisions, last word of the job, job tag
   * - ``dec_hd_converged``
     - in
     - 1
     - clk_det
     - decoder converged, valid with ``dec_hd_last``
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - 1, 1
     - clk_det
     - retire stream
   * - ``ret_data``, ``ret_last``
     - out
     - 32, 1
     - clk_det
     - header or decision word, last word of the sector
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - reset of the pclk domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - pclk
     - APB3 byte address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 read data, ready and error
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock from the tester, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80, 80
     - scan_clk
     - scan chain ends, stitched by the flow

In function ``test_mode`` and ``scan_en`` must be 0 and ``scan_clk`` may be
static. In test mode ``scan_en`` may change only while ``scan_clk`` is low,
and after it falls it must stay low for at least ten cycles of the slower
functional clock, so that each on-chip clock controller can give its two
capture pulses. The functional clocks may be stopped or running while
``test_mode`` changes and while ``scan_en`` rises. They must run at their
functional periods from at least one cycle before ``scan_en`` falls until the
capture pulses have been given. The block starts its functional clocks
whatever state its flip-flops power up in, without any edge on ``scan_clk``.

Samples
-------

A sector starts with a pair that has ``smp_valid`` and ``smp_start`` high.
``smp_start`` without ``smp_valid`` is ignored. The sector ends after
``3 * 6 * L`` pairs, where ``L`` is the value of ``SECTOR_LEN`` when the
sector is granted its slot, so change ``SECTOR_LEN`` only between sectors.
Pairs need not arrive in consecutive cycles. The sample bus cannot be
stalled, and every pair of a sector is stored provided that ``clk_smp`` is no
faster than 750 MHz and the clk_det domain is out of reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - start while a sector is in progress
     - the sector in progress is closed short (truncated) and a new sector
       starts with this pair
   * - pair with no sector in progress
     - dropped and counted in ``PAIRS_DROPPED``
   * - pair while either ``rst_smp_n`` or ``rst_det_n`` is asserted
     - dropped and not counted
   * - first pairs after either reset ends
     - dropped and counted until the next start
   * - ``rst_smp_n`` asserted during a sector
     - the sector is closed short (truncated)

A truncated sector is never detected. It is retired at once as a header alone
with the error bit set, and counted in ``SECTORS_TRUNCATED``.

Ingress packs three pairs into a word before it reaches the clk_det domain,
so up to two dropped pairs are counted only when the next start or reset
flushes the partly filled word. A start can be lost with its pairs when
``rst_smp_n`` is asserted less than three ``clk_smp`` cycles after the
sector's third pair. Such a sector is neither counted in ``SECTORS_STARTED``
nor retired. A sector whose last pair came less than three ``clk_smp`` cycles
before ``rst_smp_n`` is asserted can be truncated.

Decoder ports
-------------

The block gives the decoder one job for each detection pass. A job is one
``dec_rd`` stream of ``4L`` LLR words, word ``i`` holding LLRs ``9i`` to
``9i+8`` of the sector, LLR ``k`` of the word in bits ``4k+3..4k``. Every word
of a stream carries the job's tag in ``dec_rd_tag``, and the last word has
``dec_rd_last``. Jobs follow one another on ``dec_rd`` without overlap.

For every job whose ``dec_rd_last`` it has accepted, the decoder must return
exactly one ``dec_wr`` stream of ``4L`` words and one ``dec_hd`` stream of
``L`` words, each word with the job's tag, and the last word of each with its
``last`` bit. ``dec_hd_converged`` is read with ``dec_hd_last``. The two
streams may come in either order or interleaved, and may start as soon as
``dec_rd_last`` has been accepted, but no earlier. Word ``i`` of ``dec_wr``
replaces LLR word ``i`` of the sector as the a-priori input of the next pass.
Word ``v`` of ``dec_hd`` holds the decisions of user bits ``32v`` to
``32v+31``, bit ``j`` for user bit ``32v+j``.

The decoder may hold several jobs with different tags. Streams of different
jobs may be interleaved word by word on one port. A tag is never reused
by the block until both return streams of its previous job have ended. A
sector takes the lowest-numbered free tag when its first job is issued and
keeps it until it retires, so the tag values that a decoder sees depend on
the history of the block and must not be assumed.

``dec_wr_ready`` and ``dec_hd_ready`` are high whenever the clk_det domain is
out of reset, so the decoder can return one word of each stream every cycle.
Return words of a job that the block has given up (see *Eviction*) are
accepted and dropped.

Retire port
-----------

Each sector leaves on ``ret_*`` as one header word followed, when the header's
``decisions`` bit is set, by ``L`` decision words in the ``dec_hd`` format.
``ret_last`` marks the last word of the sector, which is the header when no
decisions follow. Sectors leave in the order in which they become ready to
retire.

.. list-table:: Retire header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15..0
     - ``sequence``
     - number of the sector's start, counted from 0 after ``rst_det_n``
   * - 19..16
     - ``passes``
     - the pass that made the decisions that follow, 0 when none follow
   * - 20
     - ``converged``
     - the decoder reported convergence with those decisions
   * - 21
     - ``evicted``
     - the sector was forced out to make room for a new one
   * - 22
     - ``decisions``
     - ``L`` decision words follow
   * - 23
     - ``error``
     - the sector was truncated
   * - 31..24
     - reserved
     - 0

Sector life
-----------

A sector is detected, then decoded, and this repeats until the decoder reports
convergence or the pass count reaches ``PASS_LIMIT``. The sector is then
retired with the decisions of its last job. Its slot is free once the retire
entry is queued, and its hard-decision region once the retire stream has
ended and no job under its tag is outstanding.

While sectors keep arriving, a later pass is started only where its decoder
job is expected to be read out before the sector is forced out (the rule is
given in the specification, section *Later passes*). A sector whose next pass
is held waits in its slot and is forced out with the decisions of its last
decoded pass. When no start has come for two measured intervals, or none has
been measured since ``rst_det_n``, held passes start and every sector runs up
to ``PASS_LIMIT``.

Eviction
--------

Three sectors can be resident. When a fourth sector starts, the oldest
resident sector is evicted before the new sector's first word is stored. A
sector whose end has already reached the block when ingress comes to its
start is truncated without a slot and evicts nothing. A sector that ends
while it waits for its slot still takes one, and so can still evict, before
it is closed short. What the evicted sector retires depends on its state:

.. list-table::
   :header-rows: 1

   * - state of the evicted sector
     - retired
     - decoder ports afterwards
   * - first pass running, no job completed
     - at once, header only
     - nothing
   * - later pass running or waiting, or decoder job queued
     - at once, with the decisions of its last completed job
     - nothing for the queued job
   * - its job's ``dec_rd`` stream under way
     - at once, with the decisions of its last completed job, or header only
     - the rest of the stream is sent as zero LLRs, to ``dec_rd_last``; the
       job's returns are accepted and dropped
   * - its job fully taken by the decoder, ``dec_hd`` pending
     - after ``dec_hd_last`` of that job, with that job's decisions and
       converged bit
     - ``dec_hd`` words are stored, ``dec_wr`` words are dropped
   * - its job's ``dec_hd`` complete, ``dec_wr`` pending
     - at once, with that job's decisions and converged bit
     - ``dec_wr`` words are dropped, and the tag stays in use until
       ``dec_wr_last``

The retire queue holds eight entries. An entry holds one sector, or a run of
truncated sectors that were never given a slot, each of which still leaves
with its own header. A sector that must retire while the queue is full is
dropped without a retire stream and counted in ``RETIRES_DROPPED``, a whole
run at once. Header-only retires leave in a few cycles each, so a long run of
sectors of a few pairs each can still outpace the queue, and some of their
headers are then dropped and counted.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer. A reset must be held for at least four
cycles of its own clock, with that clock running. ``rst_det_n`` must also be
held for at least two ``clk_smp`` cycles, with ``clk_smp`` running. Because
of the synchronizers, a port keeps behaving as in reset for a few cycles after
the reset port is released: a sample pair within four ``clk_smp`` cycles of the
release of ``rst_smp_n`` may be dropped, an APB transfer whose setup phase
ends within eight ``pclk`` cycles after the release of ``rst_det_n`` or
``rst_apb_n`` may complete with ``apb_pslverr``, and ``dec_wr_ready`` and ``dec_hd_ready`` rise
within three ``clk_det`` cycles of the release of ``rst_det_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_det_n``
     - clears every sector, job, region and counter and the registers. All
       streams stop from the first ``clk_det`` edge after its assertion (at
       power-up, within the four cycles that it is held). ``dec_rd_valid``,
       ``ret_valid``, ``dec_wr_ready`` and ``dec_hd_ready`` then stay low
       while it is asserted.
       A ``dec_rd`` or ``ret`` stream cut by the reset is never completed,
       and the decoder and retire receivers must drop their own state for
       the block with this reset (see *Faial-DET integration notes*). Sample pairs are
       dropped until the next start.
   * - ``rst_smp_n``
     - clears the ingress stage and the sample FIFO. A sector in progress is
       truncated. Pairs are dropped until the next start after release.
   * - ``rst_apb_n``
     - clears the APB interface only. Transfers complete at once with
       ``apb_pslverr`` while it is asserted. A write under way when it is
       asserted may or may not take effect.

APB
---

The block is an APB3 completer with wait states. Every register but ``ID``
lives in the clk_det domain and is reached through a handshake, so a transfer
takes a few ``pclk`` cycles. A transfer to a register of the clk_det domain
whose setup phase ends while ``rst_det_n`` is asserted completes with
``apb_pslverr`` and has no effect, and so may one whose setup phase ends
within eight ``pclk`` cycles after the release. So does a
transfer to an address that is not in the map, an unaligned one included. So
do a write of an illegal value and a write to a read-only register.
``apb_prdata`` is 0 when ``apb_pslverr`` is set.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46D3_0100
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0001
     - bit 0 idle, bits 3..1 slot resident, bits 7..4 detector busy, bits
       11..8 retire queue entries, bits 15..12 region in use. Bit 0 is 1 when
       no slot is resident, no retire entry is held and no region is in use.
       For example, it reads 0 while retire headers wait in the queue.
   * - 0x010
     - ``SECTOR_LEN``
     - RW
     - 1024
     - windows per sector, 8 to 1024
   * - 0x014
     - ``SEGMENT_LEN``
     - RW
     - 128
     - windows per detector job, 1 to 1024
   * - 0x018
     - ``PASS_LIMIT``
     - RW
     - 4
     - most detection passes of a sector, 1 to 15
   * - 0x01C
     - ``LLR_SCALE``
     - RW
     - 0x0000_0031
     - bits 1..0 a-priori shift ``A``, bits 6..4 extrinsic shift ``E``
   * - 0x020 to 0x02C
     - ``TAP0`` to ``TAP3``
     - RW
     - 3, 9, 9, 3
     - target taps, 6-bit two's complement in bits 5..0
   * - 0x040
     - ``SECTORS_STARTED``
     - RO
     - 0
     - sector starts
   * - 0x044
     - ``SECTORS_RETIRED``
     - RO
     - 0
     - retire streams completed
   * - 0x048
     - ``PASSES_COMPLETED``
     - RO
     - 0
     - detection passes whose every segment completed
   * - 0x04C
     - ``SECTORS_CONVERGED``
     - RO
     - 0
     - sectors retired with the converged bit
   * - 0x050
     - ``SECTORS_EVICTED``
     - RO
     - 0
     - evictions
   * - 0x054
     - ``SECTORS_TRUNCATED``
     - RO
     - 0
     - truncated sectors
   * - 0x058
     - ``PAIRS_DROPPED``
     - RO
     - 0
     - sample pairs dropped outside a sector
   * - 0x05C
     - ``RETIRES_DROPPED``
     - RO
     - 0
     - sectors dropped at a full retire queue
   * - 0x060
     - ``PASS_CYCLES_MAX``
     - RO
     - 0
     - largest number of clk_det cycles of a completed pass, summed over its
       segments, each from its acceptance by a detector to its last LLR write
   * - 0x064
     - ``BUSY_MAX``
     - RO
     - 0
     - largest number of detectors busy at once, 0 to 4
   * - 0x070
     - ``CLEAR``
     - WO
     - 
     - writing 1 to bit 0 clears the counters, ``PASS_CYCLES_MAX`` and
       ``BUSY_MAX``. The other bits are ignored, and a write with bit 0 at 0
       does nothing.

Bits of ``LLR_SCALE`` and ``TAP0`` to ``TAP3`` outside their fields are
ignored on writes and read as 0. A read of ``CLEAR`` returns 0 without an
error. Counters are 32 bits wide and wrap. A register written while a sector
is in flight affects only sectors that are granted a slot afterwards, because
each sector copies the lengths, taps and scaling when it is granted its slot.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a counter's event and a write of ``CLEAR`` in one clk_det cycle
     - the clear wins, and the event is lost
   * - a register write and a sector start in one clk_det cycle
     - the sector takes the old value
   * - ``dec_wr`` and ``dec_hd`` words in one cycle
     - both are accepted
   * - ``dec_hd_last`` of a job and the eviction of its sector in one cycle
     - the sector retires with that job's decisions
   * - a sector start and the completion of the oldest sector's job or pass
       in one cycle
     - the eviction is decided on the state before the completion, and the
       completed pass is lost
   * - detectors asking one bank in one cycle
     - round robin among detectors; ingress before detectors on sample banks,
       decoder write-back before detectors before decoder reads on LLR banks,
       decoder decisions before retire reads on decision banks. The order of
       accesses is invisible at the ports except through timing.
