Faial-DET integration notes
===========================

Faial-DET is delivered as one flat, routed ASAP7 block, ``faial_det``, with 17
SRAMs in a row along its north edge and its logic in the band below. It sits
between the analog front end, which drives its sample bus, and the LDPC
decoder, with which it exchanges LLRs and hard decisions. The ports,
registers and protocols are specified in *Faial-DET interface*, and the sizes
and margins are derived in *Faial-DET budgets*.

These notes describe the block as laid out in run r28, with the ingress,
retire and APB paths mended after release 1.0. The project's own items that
it still misses are listed in ``signoff/pending`` with their figures, and
the ones that concern you are repeated below (the ``clk_det`` insertion
delay and the OCC pulse at SS). The figures come from run r28 (``make
signoff``, with the three post-route ECO rounds and the clock trunk spacing
stage) of the four-detector block with 80 scan chains, or from runs r26,
r25, r24, r23 and r21 before it, and each names the run that produced it. Where a figure is still that of run r18
(three detectors, 64 chains), the text says so.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/faial_det/views/``, and ``make signoff`` rebuilds the block from a
clean checkout before it writes them. Each Liberty model is written in a
session of its own corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``faial_det.gds``
     - the layout with the standard-cell layouts merged in. The kit has no
       SRAM layout, so the ``fakeram7_2048x39`` cell is empty.
   * - ``faial_det.lef``
     - the abstract: outline, signal pins, VDD and VSS on M9, and
       obstructions
   * - ``faial_det_slow.lib``, ``faial_det_fast.lib``
     - functional-mode timing models at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), written without input drivers and with zero source latency
   * - ``faial_det.v``
     - the routed netlist, with the scan chains stitched
   * - ``faial_det_slow.spef``, ``faial_det_fast.spef``
     - the extracted parasitics. The kit has one extraction rule set, so
       both files hold the same extraction.
   * - ``faial_det_func.sdc``, ``faial_det_shift.sdc``,
       ``faial_det_capture.sdc``
     - the constraints of each mode, in ps and fF
   * - ``faial_det_pins.csv``
     - the pin order: every signal pin with its edge, layer, offset along
       the edge from its west or south end, and centre
   * - ``faial_det_latency.csv``
     - the mean clock arrival at the registers of each clock and corner

The hand-off SDCs are written from the block's own constraints by
``sdc/handoff.tcl`` and stand alone. They source no other file, use no
variables, and give every port delay as a number. A port delay counts from
the arrival of its clock at one named register (``-reference_pin``), the one
nearest the mean arrival at both corners. A comment above each group gives
that register and the mean arrival at SS and FF.

Pins
----

Signal pins are on M4 (east and west edges) and M5 (north and south edges).
Signals use M1 to M7 inside the block, and M8 and M9 carry its power, so no
SoC signal can be routed over it.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - edge
     - ports
     - pins
   * - west
     - ``smp_data[11:0]``, ``smp_valid``, ``smp_start``, ``clk_smp``,
       ``rst_smp_n``
     - 16
   * - east
     - ``dec_rd_*``, ``dec_wr_*``, ``dec_hd_*``
     - 120
   * - north
     - ``ret_valid``, ``ret_ready``, ``ret_data[31:0]``, ``ret_last``, at the
       north end of the channel between ``H0`` and ``H1``
     - 35
   * - south
     - APB3, ``pclk`` and ``rst_apb_n`` (83), ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in[79:0]`` and ``scan_out[79:0]`` (163), and
       ``clk_det``, ``rst_det_n`` at the centre (2)
     - 248

The pin order of run r28 (``faial_det_pins.csv``) has these counts, the same as in runs r21 to r27.
It equals run r27's pin for pin. Each pin keeps its edge and layer, but 349
of the 419 pins sit at other offsets along their edges than in run r26,
because the pin placer sets each pin from the placement of the cells that
it connects.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_det``
     - 1.176 ns (850 MHz)
     - core PLL
   * - ``clk_smp``
     - 1.333 ns or longer (at most 750 MHz)
     - front end, asynchronous to every other clock
   * - ``pclk``
     - 10 ns
     - asynchronous to every other clock
   * - ``scan_clk``
     - 10 ns
     - tester, used in test mode only

Every SDC clock is created on its port under the name above, and no
generated clock is declared. The port budgets count from the mean clock
arrival at the registers on both sides, so you must balance the branch of
your tree that ends at a clock pin of the block against the branches that
end at the decoder and the retire receiver. The table gives the clock
latency from each clock port to the block's registers in function, as the
hand-off views of run r28 give it in ``faial_det_latency.csv`` (the mean of
the early and late arrivals on the extracted parasitics). The earliest and
latest registers come from the clock report at SS (``make clock-report`` on
the routed and extracted database, without derates).

.. list-table:: Clock latency of run r28
   :header-rows: 1

   * - clock port
     - mean at SS
     - mean at FF
     - earliest and latest register at SS
   * - ``clk_det``
     - 388.2 ps
     - 256.2 ps
     - 363.2 to 422.3 ps
   * - ``clk_smp``
     - 233.1 ps
     - 147.9 ps
     - 220.3 to 244.6 ps
   * - ``pclk``
     - 144.6 ps
     - 87.6 ps
     -

The views do not list ``scan_clk``. Run r18 measured its mean in shift at
506.3 ps (SS) and 339.2 ps (FF) on the three-detector block, and the
hand-off shift SDC refers the scan ports to a register with the ``scan_clk``
arrival that the flow's session finds, as the run record *r18 Hand-off
results* explains.

The specification limits the ``clk_det`` insertion delay to 350 ps at SS,
OCC and root gate included, to match the decoder's tree. Run r28 misses that
limit, and its latest register (a detector 2 register) sees the clock
422.3 ps after the port.

Port timing
-----------

These are the external shares of each period, used as input and output
delays in the block's constraints. The block's own shares are derived in
*Faial-DET budgets*. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF. A stronger load or a
weaker driver needs a repeater or register on your side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``smp_*``
     - ``clk_smp``
     - 600 ps
   * - ``dec_*``
     - ``clk_det``
     - 470 ps
   * - ``ret_*``
     - ``clk_det``
     - 590 ps
   * - ``apb_*``
     - ``pclk``
     - 5 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - ``scan_clk``
     - 5 ns

Each delay counts from the mean arrival of its clock at the block's
registers, which the hand-off SDCs name as a reference register. The minimum
input and output delay is 0 ps. In capture the pclk domain runs on
``scan_clk``, so the APB delays refer to ``scan_clk`` there.

Resets
------

Each domain has its own active-low reset (``rst_det_n``, ``rst_smp_n``,
``rst_apb_n``). A reset is asserted asynchronously and must be held for at
least four cycles of its own clock with that clock running, and it is
released inside the block through a two-stage synchronizer. ``rst_det_n``
must also be held for at least two ``clk_smp`` cycles, with ``clk_smp``
running. The ports keep behaving as in reset for a few cycles after the
release, as *Faial-DET interface* states.

At power-up, assert all three resets with their clocks running, with
``test_mode`` at 0 and no edge on ``scan_clk``. The block's clock gates are
held open while their domain's reset is asserted, so that every flop behind
them sees reset edges. The resets can then be released in any order, and
each can later be asserted alone.

``rst_det_n`` also resets the job state that the decoder and the retire
receiver keep for the block. You must assert their reset for the block
whenever ``rst_det_n`` is asserted, because the block drops every sector and
job at once:

* The decoder drops a partial ``dec_rd`` stream and every return still
  pending, and sends no word of a job from before the reset after it.
* The retire receiver drops a partial retire stream, because a stream cut by
  the reset is never completed.

No port accepts a transfer while the logic behind it is in reset. While
``rst_det_n`` is asserted or still being synchronized, ``dec_rd_valid``,
``dec_wr_ready``, ``dec_hd_ready`` and ``ret_valid`` are low and APB transfers
to the clk_det registers complete with ``apb_pslverr``. Sample pairs are
dropped while either fast reset is asserted, and every APB transfer completes
at once with ``apb_pslverr`` while ``rst_apb_n`` is asserted.

Sample bus
----------

The sample bus has no ready and cannot be stalled. Each valid cycle carries
one pair, the earlier sample in ``smp_data[5:0]``. A sector starts with a pair
that has ``smp_start`` high and is ``18 * L`` pairs long (18,432 for a 4 KB
sector), and pairs need not be in consecutive cycles. Every pair of a sector
is stored as long as ``clk_smp`` is no faster than 750 MHz and the clk_det
domain is out of reset. When a fourth sector starts, the oldest resident
sector is evicted, and the front end sees nothing of it.

Decoder
-------

The decoder receives one ``dec_rd`` stream of ``4L`` words for each job and
must keep these rules:

* It sends no ``dec_wr`` or ``dec_hd`` word of a job before it has accepted
  that job's ``dec_rd_last``.
* For every job whose ``dec_rd_last`` it has accepted, it returns exactly one
  ``dec_wr`` stream of ``4L`` words and one ``dec_hd`` stream of ``L`` words,
  in either order or interleaved. This includes a job that the block has
  finished with zero LLRs after an eviction.
* Every return word carries the job's tag as it came on ``dec_rd_tag``, and
  the last word of each stream has its ``last`` bit set.
* ``dec_hd_converged`` is valid with ``dec_hd_last``.

``L`` is the sector length in windows that the sector took at its start, so
take the length of a job from ``dec_rd_last`` rather than from a fixed 4,096
words. The decoder may hold several jobs. The block never reuses a tag before
both return streams of its previous job have ended, and it keeps
``dec_wr_ready`` and ``dec_hd_ready`` high whenever the clk_det domain is out
of reset.

Retire receiver
---------------

Each sector leaves on ``ret_*`` as a header word followed by ``L`` decision
words when the header's ``decisions`` bit is set. The receiver can hold
``ret_ready`` low for as long as it needs. The block then queues up to eight
sectors and drops and counts any further one.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function
     - 0
     - 0
     - ``clk_det``, ``clk_smp``, ``pclk`` (``scan_clk`` may be static)
   * - shift
     - 1
     - 1
     - ``scan_clk`` on every flop, at most 100 MHz
   * - capture
     - 1
     - 0
     - two pulses of ``clk_det`` and of ``clk_smp`` from the block's own
       controllers, the pclk domain on ``scan_clk``

Full scan has 80 chains from ``scan_in[79:0]`` to ``scan_out[79:0]``. A chain holds at most 500 flops and stays within one clock domain.
The reset synchronizers are bypassed in test mode, so the tester drives the
resets directly, and ``test_mode`` must stay at 1 for the whole test.

Each pattern moves through these steps:

#. Set ``test_mode`` to 1. The functional clocks may be running or stopped.
#. Raise ``scan_en`` while ``scan_clk`` is low. Each controller selects
   ``scan_clk`` at once and clears its capture state, so no functional edge
   reaches a register while the chains shift.
#. Shift the chains with ``scan_clk``.
#. Lower ``scan_en`` while ``scan_clk`` is low. The functional clocks may be
   stopped or running while ``test_mode`` changes and while ``scan_en``
   rises. They must run at their functional periods from at least one cycle
   before ``scan_en`` falls until the capture pulses have been given. While
   ``scan_en`` is low, ``scan_clk`` reaches only the pclk domain, and each of
   its rising edges is a capture edge of that domain's chain. Give it exactly
   the pulses that your patterns expect, or hold it low to leave that chain
   uncaptured.
#. Keep ``scan_en`` low for at least ten cycles of the slower functional
   clock. Each controller synchronizes the fall, waits a few cycles of its
   own clock and gives its domain exactly two pulses at its functional
   period.
#. Raise ``scan_en`` while ``scan_clk`` is low, and shift the results out.

The crossings through the ingress FIFO, between ``clk_smp`` and ``clk_det``,
are not tested at speed, because each controller pulses only its own domain.
Your patterns must not expect a value across them in capture. Every other
crossing keeps its bounded delay in every mode.

The pulse simulation of run r28 (``make occ-pulse``, routed netlist with the
extracted delays of each corner) moves each controller from shift to capture
and back four times with each tester habit. At every root gate and at the
latest register of every branch it finds exactly two pulses per capture,
their rising edges one period apart. At FF every phase is full with both
habits. At SS four clk_det registers (in detectors 0, 2 and 3, and
``llr_bank_rdata[38]``) see low phases of 547 to 551 ps, rounded, against
the 553 ps that a full pulse needs, because the tree delays their falling edge more than their
rising edge, and the specification's pulse limit is not met there. Along
the path to the worst of them, the slow-corner falling edge arrives 44.5 ps
later than the rising edge after the 16 buffers and gates of the tree
(each stage adds 1 to 4 ps, run r24's database), so a tree whose repeaters
come in inverter pairs would cancel most of it.

Power
-----

The block's grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps,
and M8 and M9 for power alone. It expects one VDD and one VSS feed point on M9
every 50 um, fed from the SoC's flip-chip bumps, which gives 54 VDD and 60
VSS points on the four-detector outline (run r21).

.. list-table:: Static IR drop and power of run r28 (sign-off run)
   :header-rows: 1

   * - rail
     - power, sustained workload at TT
     - static drop at the worst instance
     - limit
   * - VDD
     - 103.2 mW (44.4 mW in standard cells, 58.8 mW in the SRAMs)
     - 6.99 mV (1.00%)
     - 3%
   * - VSS
     - the return of the same current
     - 7.31 mV (1.04%)
     - 3%

The power of the four-detector block under the same workload is 49.6 mW in
standard cells at SS (run r28's idle-ratio check, SRAMs left out).

The IR analysis is static, from ideal supplies at the feed points, with 3 mW
assumed for each SRAM as the specification states. The block takes the whole
3% as its own share because it is flat and assumed to be fed directly from
the bumps. The drops of the levels of a hierarchy add, so if an SoC grid lies
between the bumps and the block's feed points, you must budget that grid's
drop on top of the block's 3%.

The specification also limits the block's idle standard-cell power, with no
sector in flight and both fast clocks running, to 15% of its power under the
sustained workload. Run r28 measures 11.6% (5.749 of 49.609 mW at SS),
within the limit, after the clock buffers below the leaf gates became LVT
(run r21, with SLVT buffers there, measured 16.0%).

Estimates
---------

The SRAM has a typical-only timing model, and its power is what its Liberty
and the 3 mW assumption give. These figures rest on it and are estimates:

* every SRAM arc in the SS and FF Liberty models, and every margin of a path
  that starts or ends at an SRAM, which the constraints derate by 10%
* the clock latency of the SRAM clock pins, including the latest register of
  ``clk_det`` above
* the SRAM power and the total power, and the static IR drop
