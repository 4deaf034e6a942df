Faial-DET budgets
=================

The outline, margins and capacities of Faial-DET follow from a few fixed
numbers: the 17 SRAMs of 20.33 x 166.6 um, the clock periods and port delays,
and the sector format. Every figure below is derived by hand from them. None
is measured yet, and each is to be replaced by the figure of the run named
with it. Figures that rest on the SRAM's typical-only model are estimates.

Outline
-------

The outline follows from the synthesized netlist of the four-detector RTL
(``NUM_DET`` 4). The floorplan stage removes the buffers that ABC inserts,
because placement rebuilds the buffering, and sizes the core for 53%
utilization of the remaining cells and the SRAMs. The die is 1.6 times as wide
as it is high and the core lies 2.16 um inside it, so the die height h
follows from (1.6 h - 4.32)(h - 4.32) = core area. The result is rounded to
whole rows of 0.270 um and sites of 0.054 um.

.. list-table:: Synthesis of the four-detector RTL
   :header-rows: 1

   * - figure
     - value
   * - cells, with the ABC buffers
     - 130,636
   * - ABC buffers removed at the floorplan
     - 13,552
   * - cell area without them
     - 19,806.9 um2
   * - flops
     - 35,761
   * - inferred clock gates
     - 853
   * - SRAM area
     - 57,578.6 um2

The core needs (19,806.9 + 57,578.6) / 0.53 = 146,010 um2, which gives h =
305.60 um, or 1,132 rows. The flow takes the outline from ``DIE_SIZE`` and
reports how far the derivation from the current netlist has moved from it.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - value
   * - die
     - 489.024 x 305.640 um, 149,465 um2 (limit 155,000 um2)
   * - core
     - 484.704 x 301.320 um
   * - starting utilization
     - 0.530
   * - channel width
     - (484.704 - 17 x 20.33) / 9 = 15.455 um
   * - band below the SRAM row
     - 134.7 um

The four detectors take about 24,000 to 26,000 cells each, four fifths of the
standard cells. Global placement first spreads the cells without regard to
the detector that they belong to, which leaves the detectors interleaved over
the whole band. Each detector is therefore moved into a column of 101.2 um,
west to east in index order between x = 42.2 and 446.9 um (40 um inside the
core at each end for ingress and the decoder port), before timing-driven
placement starts. A cell belongs to the detector that most of its neighbours
on nets of up to 16 pins belong to, starting from the detector registers,
whose names keep their hierarchy.

Pins
----

Each interface has its own edge. The south edge carries the clock entry of
``occ_det`` at its centre, with APB to the west of it and test to the east.
The retire pins lie on the north edge above channel 8.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west, below the SRAM row
     - ``smp_*``, ``clk_smp``, ``rst_smp_n``
     - 16
   * - east, below the SRAM row
     - ``dec_rd_*``, ``dec_wr_*``, ``dec_hd_*``
     - 120
   * - north, above channel 8
     - ``ret_*``
     - 35
   * - south, within 5 um of the centre
     - ``clk_det``, ``rst_det_n``, ``scan_clk``
     - 3
   * - south, west half
     - ``apb_*``, ``pclk``, ``rst_apb_n``
     - 83
   * - south, east half
     - ``scan_in[79:0]``, ``scan_out[79:0]``, ``scan_en``, ``test_mode``
     - 162

The 162 test pins share about 232 um of edge, 1.4 um a pin.

Channels
--------

With ``S0`` alone at the west edge and every other SRAM facing a neighbour
across a channel, the row holds these channels from west to east:

.. list-table::
   :header-rows: 1

   * - channel
     - SRAMs facing it
   * - C0
     - ``S0``
   * - C1
     - ``S1``, ``S2``
   * - C2
     - ``S3``, ``S4``
   * - C3
     - ``S5``, ``S6``
   * - C4
     - ``S7``, ``S8``
   * - C5
     - ``L0``, ``L1`` (slot 0)
   * - C6
     - ``L2``, ``L3`` (slot 1)
   * - C7
     - ``L4``, ``L5`` (slot 2)
   * - C8
     - ``H0``, ``H1``

The lower part of each channel holds the logic of its banks: the arbiter, the
crossbar input multiplexer, the SRAM input register (11 address bits, 39 data
bits, write enable, chip enable), the 39-bit output register, the bank and
SRAM clock gates, and the hold buffers of the SRAM inputs. C8 also holds the
retire output registers at its south end, and the retire pins lie at its
north end. A channel takes the 92 signal pins of each of its SRAMs down
to its mouth, 184 wires, and at 15.455 um it has about 320 vertical tracks on
M5 alone.

Read data leaves the SRAM 218 ps after its clock and runs up to 165 um down
the channel to the output register, about 75 ps of buffered wire at 45 ps per
100 um. Of the 1,141 ps left after uncertainty, about 850 ps remain (an
estimate).

Port budgets
------------

The block's share of a port path is the period less the external delay and
the setup uncertainty. It counts from the mean clock arrival at the port
register, to the pin for an output and from the pin for an input. A port
register's clock can arrive up to 40 ps after the mean (half the 80 ps skew
limit), and 5% OCV on about 300 ps of clock path adds about 15 ps, so skew and
OCV take about 55 ps more in the fast domains.

.. list-table::
   :header-rows: 1

   * - ports
     - derivation
     - share
     - after skew and OCV
   * - ``smp_*`` inputs
     - 1,333 - 600 - 40
     - 693 ps
     - 638 ps
   * - ``dec_*`` inputs and outputs
     - 1,176 - 470 - 35
     - 671 ps
     - 616 ps
   * - ``ret_*`` inputs and outputs
     - 1,176 - 590 - 35
     - 551 ps
     - 496 ps
   * - ``apb_*`` inputs and outputs
     - 10,000 - 5,000 - 100
     - 4,900 ps
     -
   * - ``scan_in``, ``scan_out`` in shift
     - 10,000 - 5,000 - 100
     - 4,900 ps
     -

Port registers are placed at their edges to keep these paths short. The
shares are to be replaced by the port path timing of the routed block in
sign-off.

Clock insertion delay
---------------------

The limit is 350 ps at SS from the ``clk_det`` pin, with the OCC multiplexer
and the root gates included. Every register and SRAM clock pin of a fast
domain sits behind the root gate beside its OCC and at most one leaf gate.
The farthest sinks are the leaf gates at the westmost and eastmost channel
mouths, about 245 um along the south edge and 140 um up from the ``clk_det``
pin, so the trunk is about 385 um long.

The specification gives the stage budget of the latest sink (*Clock tree
and power*), 310 ps in all. Its figures come from the kit's SLVT Liberty at
SS and the platform's wire parasitics. The multiplexer cell (``AO22x2``)
takes 23 ps into 2.9 fF but 68 ps into 23 fF, so it drives one ``BUFx16f``
beside it, and that buffer drives the root gates (``ICGx5``, 2.2 fF each) and
the buffers of the OCC's own registers. A root gate takes 18 ps into 2.9 fF
and 37 ps into 23 fF, so each root gate also drives one buffer beside it,
which starts its trunk or runs.

A repeater (``BUFx16f``) takes 14.5 ps plus 0.31 ps per fF of load. M6 has
11.9 ohm and 0.176 fF per um at single width, so a 130 um run is 1.5 kohm and
23 fF. With 7 fF of repeater and taps at its end such a stage takes about
24 ps in the buffer and 29 ps in the wire, 41 ps per 100 um. The trunk's
triple width cuts the wire's resistance to a third and brings a stage to
about 33 ps, or 25 ps per 100 um, so the repeaters stand at most 130 um apart
(``CLOCK_TRUNK_PITCH``). The flow estimates every clock net that drives no
register on M6 at single width, which overstates each trunk stage by about
14 ps.

The trunk climbs from the main root gate to the lower edge of the SRAM row
and runs east and west along it to the outermost channel mouths, with no
run that passes its loads and turns back. A tap buffer at each mouth drives
the channel's leaf gates and SRAM gates. The trunk's nets take a rule of
triple width on M6 and M7, with the technology LEF's spacing beside a wide
wire (72 nm, above double spacing), and every clock net that drives
no register is routed on M6 and M7, because the global router takes one
layer range for all of them.

Each detector, and the band below the row, is spread over taps of at most
20 pins within 60 um, which drive its leaf gates and ungated registers, with
a buffer over each group of up to 12 taps. Each group has a run of its own
from its root gate, up and then across, so no run passes its loads and
turns back. A channel tap with more than 20 pins, or with loads more than
60 um apart, is spread over taps in the same way. Leaf gates are cloned until
each copy's registers span at most 80 um of width plus height
(``CLOCK_GATE_EXTENT``), so that two buffer levels reach them, and the tree
builder works only below the leaf gates. A gate whose enable has less than
200 ps of setup slack at ideal clocks stays whole and in place, because its
clock arrives about 120 ps ahead of its registers' and a clone far from the
enable logic lengthens the enable wire. Every other branch is then padded to within 40 ps of the latest
sink. The OCC's capture counter, ``scan_en`` synchronizer and functional
select hang on a buffer of their own on the clock port. The gate-enable flops
and the reset synchronizer hang on buffers on the multiplexer output, padded
like the leaves.

A retire output register at the north end of the easternmost channel would
be about 520 um of trunk from the root, 363 ps at the budget's rates. The
retire output registers and the ``ret_ready`` flop therefore sit at the mouth
of that channel beside the hard-decision bank registers, and about 166 um of
buffered wire takes the stream up to the north pins. The clock report (``make
clock-report``) prints the stages of the latest path against this budget.

Hold target before routing
--------------------------

The hold stage repairs hold on placement parasitics ahead of global routing,
and a scripted repair on the routed, extracted block takes what is left at
both corners. The 8 ps hold uncertainty is already in the constraints. In
run r17 a target of 5 ps added 15,666 delay cells and left 867 endpoints
below zero at FF after routing (worst -20.3 ps). In run r18 a target of 20 ps
added 27,769 delay cells, 21% of the instances and 23,902 of them on scan
inputs, which crowd M2, and left 46 endpoints (worst -9.9 ps). The chains
are now ordered again after the tree, so that neighbours on a chain share a
leaf driver wherever the domain allows, and a scan input needs a delay cell
only where its neighbours' clocks differ.

On the restitched chains of the first four-detector tree (placement
estimates, both corners), 2,773 endpoints fall below 10 ps. Between 10 and
20 ps the fast corner holds about 13,000 more scan inputs, most of them links
that share a leaf driver, whose slack is the flop's clock-to-output less its
hold time and the uncertainty. A 20 ps target would therefore put a delay
cell on most scan links again. The target before routing is 10 ps
(``HOLD_MARGIN``), and the post-route repair takes what routing costs.

Flops and scan chains
---------------------

About 18,000 flops are planned, most of them in the detectors. A detector's
alpha buffer alone holds 36 x 8 x 12 = 3,456 bits, and its sample and
a-priori buffers hold 4 x 36 x 6 = 864 and 4 x 36 x 4 = 576 bits, so three
detectors carry about 14,700 bits in these buffers. The bank registers add
17 x 91 = 1,547 bits.

The first synthesis of the full RTL (the run recorded in the runs table as
the first synthesis) gave 28,116 flops, 56% more than planned. The detectors
hold 7,500 each, because every step of a job carries its own settings and the
three units keep registered branch costs and metrics beside the buffers above.

The block has four detectors (``NUM_DET`` 4). The synthesis of the
four-detector RTL gives 35,761 flops and 130,636 cells with the ABC buffers
(117,084 without), within the 150,000 cells that sign-off allows. Clock gates
are inferred by bit, so gated registers need no enable multiplexers.

Idle estimate
-------------

In idle the detector root gates and the bank gates are closed, and the
inferred gates close with their enables. Run r07 counts the flops that no
gate stops: 592 directly behind the root gate of the rest of clk_det, 48 in
the two clk_smp branches, 11 on pclk and 18 OCC and reset synchronizer flops
on the raw clocks, 669 of 28,115 or 2.4%, against the 10% budget. The count
takes every flop behind an inferred gate as stopped, which holds only where
that gate's enable is low in idle. The idle power ratio itself is measured by
``make idle-ratio``.

Chain count
-----------

A chain holds at most 500 flops and stays within one clock domain. Each
domain first gets the chains that its length needs, and the spare chains go
to the domains by size.

.. list-table::
   :header-rows: 1

   * - domain
     - scan flops
     - chains needed
     - chains given
     - flops a chain
   * - clk_det
     - 34,970
     - 70
     - 77
     - 454 to 455
   * - clk_smp
     - 706
     - 2
     - 2
     - 353
   * - pclk
     - 60
     - 1
     - 1
     - 60

The 35,736 scan flops need 73 chains, so the block has 80 scan inputs and
outputs, which leaves room for 3,500 more flops in clk_det. The first
stitch, after global placement, orders each domain in horizontal bands. Once
the clock tree exists the chains are ordered again (``make restitch``), so
that neighbours on a chain hang on the same leaf driver wherever the domain
allows. A link between two leaf drivers is then the only place where a scan
input can need a hold buffer.

Pool throughput
---------------

A sector of 36,864 samples arrives in 24.576 us at 1.5 Gsamples/s, which is
20,889.6 clk_det cycles (20,890), or 20.4 cycles a window. A detector takes
one step per cycle, so a pass is 36,864 cycles plus its fill and segment
overhead.

At the reset ``SEGMENT_LEN`` of 128 windows a pass is eight jobs. A job of n
windows takes n + 1 periods of 36 cycles, and a job that does not start the
sector takes one more period for its warm-up window, so the pass takes 129 +
7 x 130 = 1,039 periods (37,404 cycles). With about 55 cycles of fill and
drain in each job (the first fetches, the four-edge read latency, the LLR
pipeline and the last write) that is about 37,850 cycles. The pool capacity
is the number of busy detectors times the cycles between sector starts,
divided by the cycles of a pass.

.. list-table::
   :header-rows: 1

   * - detectors
     - capacity at 37,850 cycles a pass
   * - 3
     - 1.66
   * - 4
     - 2.21

The goal of 1.7 allows up to 4 x 20,890 / 1.7 = 49,150 cycles a pass with
four detectors.

Sector chain
~~~~~~~~~~~~

Capacity is not completed passes. At full rate a sector is forced out 3 x
20,890 = 62,670 cycles after its start, and a pass counts only once its
decoder job has been read out (``dec_rd_last``). Two passes per sector use
2 x 37,850 = 75,700 detector cycles every 20,890 cycles, so on average 3.6 of
the four detectors are busy. A first-pass segment becomes ready when its
first two windows are stored, 20.4 (w0 + 2) cycles after the start, and then
runs behind ingress without a stall, because a window arrives every 20.4
cycles and the detector needs 36. A segment of 128 windows takes 130 periods
and about 50 cycles of fill, 4,730 cycles. The next sector's first pass, which
comes first, therefore keeps about two detectors busy (a 4,730-cycle segment
every 2,611 cycles), and a later pass gets the other two.

The chain below is for ``SEGMENT_LEN`` 128, ``SECTOR_LEN`` 1024 and the
sustained workload's decoder, which starts both return streams 300 cycles
after ``dec_rd_last`` and sends one word a cycle. Cycles count from the
sector's start. The last column is the manager unit test's full-rate run, in
which the detectors and the decoder are modelled with these timings and
12 sectors arrive every 20,890 cycles. It is the same for every sector that is
forced out.

.. list-table::
   :header-rows: 1

   * - step
     - derivation
     - derived
     - unit test
   * - last segment of pass 1 ready
     - 20.4 x (896 + 2)
     - 18,319
     -
   * - pass 1 ends, job 1 issued
     - 18,319 + 4,730, plus a wait of up to one segment for a detector
     - 23,049 to 27,779
     - 24,695
   * - job 1 ``dec_rd_last``
     - 4,096 words
     - +4,098
     - 28,793
   * - job 1 complete, pass 2 starts
     - 300 + 4,096 words of ``dec_wr``
     - +4,396
     - 33,206
   * - pass 2 ends, job 2 issued
     - eight segments on two detectors, 4 x 4,730
     - +18,920
     - 52,163
   * - job 2 ``dec_rd_last``
     - 4,096 words
     - +4,098
     - 56,261
   * - forced out
     - 3 x 20,890
     - 62,670
     - 62,670

Both passes are completed with 6,409 cycles to spare, so the decoder's
turnaround can grow to about 6,700 cycles before the second pass is lost. A
third pass cannot finish. Job 2 is complete at 60,657, and a third pass would
then need about 37,850 / 2 + 4,098 = 23,020 cycles more, well past 62,670.
The manager's rule for later passes holds it (see *Later passes* in the
specification), and the unit test checks that no sector forced out starts a
third pass.

Segment length
~~~~~~~~~~~~~~

Shorter segments let pass 1 end sooner behind ingress (about 20,890 + 15.6 G
cycles after the start for G windows a segment, before any wait for a
detector) and split the passes into smaller pieces, which fill the gaps
between the next sector's first-pass segments. Each segment costs one
warm-up window and its own fill. The unit test's full-rate run gives the
following for four lengths (``+segment_len``).

.. list-table::
   :header-rows: 1

   * - ``SEGMENT_LEN``
     - segments a pass
     - job 2 ``dec_rd_last``, latest sector
     - spare before eviction
   * - 512
     - 2
     - 60,224
     - 2,446
   * - 256
     - 4
     - 60,443
     - 2,227
   * - 128
     - 8
     - 56,261
     - 6,409
   * - 64
     - 16
     - 54,510
     - 8,160

With 256 windows every second sector waits 4,117 cycles for a detector for
the last segment of its first pass, because the older sector's second pass
holds all four at that time. The reset value is 128. Going down to 64 windows
gains another 1,750 cycles but adds eight warm-up windows and fills (about 730
cycles) to every pass, and the 6,409 cycles at 128 already cover a decoder
turnaround twenty times that of the workload.

Metric widths
-------------

The arithmetic is given in the specification's *Detector arithmetic*. The
distance term is at most (63 x 63) >> 5 = 124, and the a-priori term at most
8 << 3 = 64, so a branch cost is at most 188. In a trellis of memory 3 every
state is reached from every other in three steps, so the metrics of one step
lie within 3 x 188 = 564 of each other. A branch total adds an alpha, a cost
and a beta, so the totals compared by the LLR unit lie within 2 x 564 + 188 =
1,316. Both are below the half range of 2,048 of a 12-bit modulo metric, so
every comparison is exact. The magnitude of the full LLR is at most 1,316,
and that of the extrinsic value before scaling at most 1,380.

Power grid
----------

The grid feeds 3 mW for each of the 17 SRAMs and the standard cells. In run
r18 the sign-off power run gave 95.5 mW at 0.7 V, 44.5 mW of it in cells, so
136 mA enter over 54 VDD bumps, 2.5 mA a bump on average. The bumps stand
every 50 um for each rail, in rows that start 25 um north of the core's south
edge. M9 straps of 1.6 um at 0.401 ohm per square cost 0.25 ohm for every
micrometre of strap between a bump and the grid below it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails
     - 0.018 um
     - every row
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 21.6 um
   * - M8
     - horizontal
     - 1.6 um
     - 12.5 um
   * - M9
     - vertical
     - 1.6 um
     - 50 um

With M8 pairs every 25 um, the nearest VDD M8 strap lay 7.5 um from every
VDD bump row, and the band south of the first row was fed from the north
only. Run r18 dropped 3.50% on VDD, worst at the south edge under the clock
root. At 12.5 um every rail has an M8 strap within 6.25 um of each bump row,
and ``make feed-points`` puts each bump's point on that crossing. M8 carries
no signals, so the extra straps cost no routing tracks.

The drop of other grids was estimated on the routed block of run r18, with
its own grid rebuilt and the instance power of its sign-off power run, by
``analyze_power_grid`` with the kit's resistances. The estimate has 89.2 mW,
because some instance names were not matched, and it reproduces the r18
sign-off figure within 0.03 points.

.. list-table:: Static drop on the routed block of run r18 (estimates)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as built in r18, points on the bump rows
     - 3.47%
     - not run
   * - M7 pairs every 10.8 um
     - 3.13%
     - not run
   * - M9 pairs every 25 um
     - 3.23%
     - not run
   * - M8 pairs every 12.5 um, points on the M8 crossings
     - 0.97%
     - 1.07%

On the placed four-detector block of this grid the same estimate gives 0.64%
on VDD. That figure has no clock tree and takes each cell's power from r18
by name, or else the mean r18 power of its cell type, 76.5 mW in all. The r18
clock tree alone drew about 15 mW, so the routed block will drop more. The
figure of record is the sign-off IR run on the routed block.

Idle power, SLVT share and hold
-------------------------------

Idle power is the standard-cell power with no sector in flight and both fast
clocks running, divided by the power under the sustained workload. The limit
is 15%. A flop's clock power does not depend on its data, so at most 10% of
all flops (about 1,800) stay clocked in idle. Even if flop clocking were the
whole of the full-load power, they would take at most 10 of the 15 points,
and at least 5 are left for the clock branches that stay on and for leakage.
The first synthesized netlist is to give an early estimate. The figure is to
come from the project's idle-ratio script on the idle and sustained runs.

At most 25% of instances may be SLVT. The clock buffers and gates are SLVT
and take about 2%. At 50,000 instances that leaves about 11,500 SLVT cells for
repair, mainly on the 72 add-compare-select paths (3 detectors x 3 units x 8
states) and the 17 arbiters. The share is to be measured by the project's
SLVT script on every routed run.

Every SRAM input needs about 50 ps of hold buffering at both corners, because
the macro's 50 ps hold time comes from its typical-only model (an estimate).
The 17 SRAMs have 884 inputs besides their clocks (52 each). With four to
five delay cells on each input that is about 4,000 buffers, 470 per channel. At
0.058 um2 for ``HB1xp67_ASAP7_75t_R`` they take about 230 um2, about 27 um2
in each channel of 1,930 um2.
