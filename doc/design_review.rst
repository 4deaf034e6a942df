Faial-DET design review
=======================

Each finding below is a fault of the plan, shown by a concrete case worked
through it against the requirements, with its own numbers. R1 to R14 were
found before the RTL was written, R15 to R20 while it was being written, and
R21 to R25 in a reading of the revision with four detectors and two gates a
clock sink.
A serious finding makes the block break a requirement, lose or corrupt data,
or hang. A minor one costs a margin or misstates a figure. The fix is part of
the design as specified, and where a finding has no fix the table gives the
reason.

A finding stays open until the test or run that is to cover it has passed.
The table after the findings gives the state of each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - to be covered by
   * - R1
     - In period k the backward unit over window k-1 needs beta at the end of
       window k-1, but an acquisition over window k gives it only 35 cycles
       later. One period later, the alpha of window k-1 has been overwritten
       by window k+1.
     - serious
     - In period k the acquisition runs over window k+1, the forward unit over
       window k and the backward unit over window k-1 from the beta found in
       period k-1. The sample and a-priori buffers hold four windows, and a
       job of n windows takes n+1 periods.
     - a bench run that checks every LLR of several short sectors bit exact
       against the reference model, on first and later passes
   * - R2
     - At full rate a sector is evicted 62,670 cycles after it starts. With
       a whole pass on one detector, pass 1 (37,000 cycles), a decoder job
       (at least 8,192) and pass 2 (37,000) need 82,192 cycles or more, so no
       second pass ever completes, and a fourth detector could never be used.
     - serious
     - A pass is cut into segments at fixed window boundaries, each a separate
       detector job. The boundary windows use zero a-priori LLRs, so the
       result does not depend on the schedule.
     - the sustained workload run, which prints ``pool_passes_per_sector`` and
       ``completed_passes_per_sector``, and a bench run that gives the
       segments of one sector to different detectors and checks the LLRs
       against the model
   * - R3
     - Sector A converges on ``dec_hd_last`` and retires with about 3,000
       ``dec_wr`` words still due. Its region goes to sector B, and A's late
       write-back under the same tag lands in B's LLR banks. After an
       eviction the same happens to ``dec_hd``, and B retires A's decisions.
     - serious
     - A job is complete only when both ``dec_wr_last`` and ``dec_hd_last``
       have arrived. A region is freed only after its retire stream and with
       no job outstanding under its tag. The decoder returns nothing before
       it has accepted ``dec_rd_last``.
     - the Murphi model of the protocol, and bench runs whose decoder model
       returns ``dec_hd`` first and ``dec_wr`` late, and the other way round
   * - R4
     - Sector A is evicted when its second job has written 500 of 1,024
       ``dec_hd`` words over the first job's decisions. The rest is dropped,
       and A retires 500 words of one job and 524 of another as valid
       decisions.
     - serious
     - A sector whose job the decoder has fully taken keeps its region, stores
       the rest of ``dec_hd``, drops ``dec_wr`` and retires after
       ``dec_hd_last``. A job evicted during ``dec_rd`` is finished with zero
       LLRs from no bank, its returns are dropped, and the region keeps the
       previous job's decisions.
     - the Murphi model, and bench runs that evict a sector during
       ``dec_rd``, during ``dec_hd`` and while its job waits in the decoder
   * - R5
     - An early ``smp_start`` ends sector N after 3,000 of 6,144 words and no
       sector follows. N's first pass waits for word 3,000 for ever, and its
       detector and root gate never go idle. A start at pair 18,431 also
       leaves four old samples in the new sector's first word.
     - serious
     - Ingress closes every sector with the number of whole words stored, at
       full length, at an early start or at ``rst_smp_n``. A short sector is
       retired at once as a header with the error bit. A start begins a new word, and a
       sector's lengths and taps are copied into its slot at the start.
     - bench runs with an early start, with pairs outside a sector, and with
       a register write during a sector
   * - R6
     - ``rst_smp_n`` alone moves the FIFO write pointer from 9 to 0 while the
       read pointer stays at 9. Three Gray bits change at once, and the reader
       then sees 23 stale words. ``rst_det_n`` alone replays old words, and a
       stale start mark opens a sector that was never sent.
     - serious
     - The FIFO is reset as one unit. Each fast reset is synchronized into
       the other domain, both pointers are held while either reset is
       asserted, and pairs are dropped until the next ``smp_start``.
     - bench runs that assert each reset alone in mid-traffic, and an access
       in the first cycle after each reset ends
   * - R7
     - The OCC multiplexer, the OCC's own clock gate and a root gate in
       series add 100 to 125 ps at SS ahead of a tree estimated at about
       300 ps in LVT, against the 350 ps insertion limit.
     - serious
     - Each branch has exactly one gate, which serves both OCC pulse gating
       and functional gating. The OCC is placed within 20 um of the
       ``clk_det`` pin, clock cells are SLVT, and the stage budget is written
       down in *Faial-DET budgets*.
     - the project's insertion-delay script on a trial tree of the placed
       trial netlist, then on every routed run
   * - R8
     - Request buffers for every master at every bank (about 5,650 flops) and
       the other bank registers stay clocked in idle, about a third of all
       flops. Clock power does not depend on data, so the idle ratio exceeds
       15% unless clock power is under 43% of full load.
     - serious
     - One request register per master with the grant returned in the same
       cycle, bank clock gates open only while a request is in flight, one
       gate on every SRAM clock pin, and at most 10% of flops clocked in idle.
     - an early idle estimate from the first synthesized netlist, then the
       project's idle-ratio script on the idle and sustained runs
   * - R9
     - Counted from the design's own structures the block has about 18,000
       flops, 13,000 to 15,000 um2 of cells and perhaps 75,000 instances,
       against 9,500 um2, 50,000 instances and 30 chains first planned.
     - minor
     - About 18,000 flops and 48 scan chains are planned. The outline and the
       instance estimate are set again from the first synthesis.
     - the cell and flop counts of the first synthesis run, recorded in
       ``runs/``
   * - R10
     - Output budgets of 706 ps (decoder) and 586 ps (retire) leave out the
       35 ps setup uncertainty, and skew and OCV take about 55 ps more.
     - minor
     - The budgets are 671 ps and 551 ps, and port registers are placed at
       their edges.
     - port path timing of the placed and routed block in sign-off
   * - R11
     - In capture the pclk domain runs on ``scan_clk``. Its handshake
       crossings are then timed from a 10,000 ps clock into a 1,176 ps clock,
       with edges 8 ps apart.
     - minor
     - Every crossing other than the ingress FIFO keeps its bounded delay in
       every mode.
     - the sign-off timing run in capture mode
   * - R12
     - The ``dec_rd`` stream of an evicted sector, up to 3,896 words long,
       keeps reading the slot's LLR banks after the slot has gone to a new
       sector, and delays its first pass for results that are dropped.
     - minor
     - Part of the R4 fix. The rest of the stream is zero LLRs that read no
       bank.
     - as R4
   * - R13
     - A sector queued for its next pass on ``dec_hd_last`` lets a detector
       read a-priori words that ``dec_wr`` has not yet written.
     - minor
     - Part of the R3 fix. The next pass waits for both last words.
     - as R3
   * - R14
     - With ``ret_ready`` held low the retire queue grows by one evicted
       sector every 20,890 cycles, without bound.
     - minor
     - The retire queue holds eight sectors. A sector that cannot be queued is
       dropped and counted in ``RETIRES_DROPPED``.
     - a bench run that holds ``ret_ready`` low across more than eight
       evictions
   * - R15
     - At full rate with no early convergence, sectors start 20,890 cycles
       apart and each is evicted 62,670 cycles after its start. A half pass
       takes about 18,500 cycles and a decoder job adds at least 8,192
       transfer cycles. First passes take the detectors first, so second
       passes start late and are aborted by eviction, and sectors S1 to S6
       each complete one pass, not 1.7. The pool figure multiplies the peak
       number of busy detectors and still reads 1.69.
     - serious
     - None to the schedule yet. The sustained workload records
       ``completed_passes_per_sector`` beside the pool capacity. A scheduling
       rule that raises the completed figure is open. Candidates are to start
       a later pass only when it can finish before eviction, shorter
       segments, and four detectors.
     - the two figures of the sustained workload run
   * - R16
     - At power-up the root and bank clock gates can be closed, and a
       synchronous reset then never reaches the flops behind them. A
       detector's LLR request register can power up valid and starve the
       decoder read on ``L0``, and the FIFO write pointer behind the ingress
       gate can keep its power-up value. A reset in mid-traffic and a
       two-state simulation that starts from 0 do not show this.
     - serious
     - The enable flop of every root and bank gate is forced to 1 while its
       domain's reset is asserted. Each reset is held for at least four
       cycles of its running clock, so every gated flop sees reset edges.
     - gate-level simulation from random and all-ones initial states, and the
       four-state simulation in which no control output is unknown after
       reset
   * - R17
     - A conventional glitch-free clock multiplexer needs edges on both clocks
       to switch. If its scan-side enable flop powers up at 1 and
       ``scan_clk`` is static in function, the functional clock never starts.
     - serious
     - ``test_mode`` = 0 selects the functional clock without any
       ``scan_clk`` edge, whatever the power-up state.
     - the OCC simulation with ``scan_clk`` static and that flop starting
       at 1
   * - R18
     - ``rst_det_n`` is asserted after 2,000 of a job's 4,096 ``dec_rd``
       words. The block forgets the job, but the decoder still holds a partial
       job, and a job whose returns are pending can send them later under a
       tag that the block now takes as free.
     - serious
     - The interface states that ``rst_det_n`` also resets the decoder's and
       the retire receiver's job state for the block, so both sides drop
       partial streams and pending returns before they transfer again.
     - the bench's clk_det reset run, with its decoder and retire models reset
       by ``rst_det_n`` and the next job checked word for word
   * - R19
     - A detector starts the warm-up of its next job, with other taps, while
       its backward unit finishes the previous job's last window. With one
       set of targets, the last 36 LLRs of the old job would use the new
       job's targets and scaling.
     - serious
     - Each unit keeps its own job's taps, targets and scaling.
     - the bench's detection run with adjacent jobs of different taps and
       scaling on one detector
   * - R20
     - The clock budget counts 370 um of trunk, but a retire register at the
       north end of the ``H0`` and ``H1`` channel is further away. In a
       450 x 281 um core that channel is centred near x = 424 um and
       ``clk_det`` enters at x = 225 um on the south edge, so the route is
       about 199 + 276 = 475 um. At 40 to 45 ps per 100 um that is 190 to
       214 ps of trunk and 330 to 354 ps of insertion delay against 350 ps.
     - minor
     - The retire output registers are placed at the south end of their
       channel. About 166 um of buffered data wire up to the north pins costs
       roughly 75 ps, which fits the 551 ps output budget.
     - the insertion-delay measurement of the trial and routed trees, and the
       retire port paths in sign-off timing
   * - R21
     - At full rate with ``SEGMENT_LEN`` 512, pass 1 ends near cycle 28,965
       of a sector's stay, job 1 near 37,157, pass 2 near 55,677 and the
       ``dec_wr_last`` of job 2 near 63,869, after the eviction at 62,670. A
       pass that counts only once its decoder job has returned never counts
       twice, whatever the detector count.
     - serious
     - A pass counts as completed when its LLRs have all been written and
       then all read by the decoder (``dec_rd_last``). The budgets derive the
       sector chain for the reset ``SEGMENT_LEN``, now 128, and a later pass
       starts only where it is expected to end before its sector is forced
       out.
     - the sustained workload at full rate with a pass limit of 4 and at
       least eight steady sectors, printing completed, pool and aborted
       passes; the chain in the budgets; the manager unit test of the rule
   * - R22
     - A retire register at the top of the easternmost channel is about
       520 um of trunk from the ``clk_det`` pin, 363 ps of insertion delay at
       the budget's rates.
     - serious
     - The retire registers and the ``ret_ready`` flop sit at the channel
       mouth beside the hard-decision bank registers, with buffered wire up to
       the north pins. The farthest sink is found by query.
     - the clock report's latest sink on the routed, extracted block, and
       the retire port paths in sign-off timing
   * - R23
     - A gate enable that powers up at 0 keeps its gate shut through reset,
       so the flops behind it never see their synchronous reset, and a
       detector's LLR request can stay valid and starve the decoder's reads.
       A four-state simulation can hide it, since a 0-to-X clock edge counts
       as rising.
     - serious
     - Every gate enable, the folded bank enables included, is forced open
       while its domain's reset is asserted.
     - gate-level bench runs from random initial states and with every
       enable flop starting at 0
   * - R24
     - A glitch-free clock multiplexer that hands over on ``scan_clk`` edges
       gives no capture pulse while the tester holds ``scan_clk`` low, and at
       most one ``scan_clk`` phase while it runs.
     - serious
     - None needed as built: ``scan_clk`` is selected only while
       ``test_mode`` and ``scan_en`` are both 1, through an AND-OR cell, and
       the functional select is a flop on the functional clock.
     - the OCC pulse simulation with ``scan_clk`` held low and running, on
       the RTL and on the routed netlist with delays
   * - R25
     - Under the two-gates rule, an OCC flop or a root gate's enable flop
       placed behind the gate that it controls could never open it again.
     - minor
     - The OCC flops and the enable flops stay on the ungated clock, with a
       small buffered tree of their own that meets the 60 ps slew limit.
     - the sign-off clocks check (clock-pin slew) and the OCC pulse
       simulation

State of the coverage
---------------------

The bench runs named below are those of the top-level testbench, which pass
on the RTL in ``signoff run --only bench``. The Murphi models pass in
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - id
     - what has run
     - state
   * - R1, R2
     - ``test=detect`` checks every LLR of six cases bit exact on every pass,
       with segments spread over the four detectors, one of them a full
       sector in 512-window segments whose state metrics wrap; ``test=workload`` checks
       every pass-1 word of twelve full sectors and prints both figures
     - covered
   * - R3, R4, R12, R13
     - both Murphi models; ``test=evict`` in every state of the eviction
       table, with either return stream first
     - covered
   * - R5, R6
     - ``test=ingress``; ``test=reset_smp``, ``test=reset_det`` and
       ``test=reset_apb``, with an access right after each reset
     - covered
   * - R7, R20, R22
     - two gates in front of every fast sink, SLVT trunk on a wide rule; on
       the routed, extracted block of run r21 clk_det has 417.7 ps insertion
       and 62.5 ps skew, clk_smp 231.0 ps and 22.3 ps, and run r23 (LVT
       leaf buffers, trunk of triple width) 433.4 ps and 60.3 ps, clk_smp
       240.5 ps and 30.6 ps (run r24, after the second post-route ECO round:
       the same clk_det figures, clk_smp 240.4 ps and 30.6 ps; release
       build r25: clk_det 433.2 ps and 59.3 ps, clk_smp 240.4 ps and
       30.5 ps; run r26: clk_det 404.3 ps and 58.7 ps, clk_smp 250.6 ps and
       26.6 ps; run r28: clk_det 422.3 ps and 59.1 ps, clk_smp 244.6 ps and
       24.3 ps); the third attempt
       (run r22, bank registers fenced low, shared runs, larger root gates)
       reached 396.4 ps at the tree stage; the retire registers are fenced
       at the mouth of channel 8
     - open, listed in the pending items
   * - R8
     - clock gates inferred by bit, run r07: 2.4% of flops clocked in idle;
       ``make idle-ratio`` on the routed netlist of run r21 with its
       extracted parasitics gives 16.0% of full-load power (r18, three
       detectors: 15.3%); the idle breakdown of r21 puts 3.62 of the 8.67 mW
       in leakage of the SLVT buffers below the shut leaf gates and 1.91 mW
       in the branches behind the root gates; with those buffers in LVT,
       run r23 gives 11.6% (5.777 of 49.987 mW), run r24 11.6% (5.780 of
       49.995 mW), the release build r25 11.6% (5.779 of 49.994 mW), run
       r26 11.4% (5.649 of 49.439 mW) and run r28 11.6% (5.749 of
       49.609 mW), within the 15% limit
     - covered
   * - R9
     - run r05: 28,124 flops and 141,815 logic cells; run r10: 102,550
       cells with clock gates inferred by bit; 64 scan chains
     - covered, the plan's counts corrected
   * - R10, R11
     - sign-off slack of the routed block of run r23 in func, shift and
       capture at SS and FF: the port budgets are met, setup misses by
       20.3 ps at SS on two register paths and hold by 1.9 ps at FF on one
       SRAM input (run r21: setup met, hold -2.8 ps on three input paths);
       run r24, after the second post-route ECO round: setup +21.4 ps at
       SS, hold +2.7 ps at FF, and the sign-off run passes; the release
       build r25 from a clean checkout: setup +15.8 ps, hold +2.9 ps, and
       the sign-off run passes with and without the release bars; run r28,
       of the mended RTL: setup +16.9 ps, hold +1.5 ps, and the sign-off run
       passes (SRAM paths are estimates on the typical-only model)
     - covered
   * - R14
     - ``test=backpressure``, eleven evictions with ``ret_ready`` low, three
       retires dropped
     - covered
   * - R15
     - ``test=workload`` with four detectors: pool 2.219, completed 2.000
     - covered
   * - R16
     - every bench run from three random power-up states in Verilator;
       ``make reset-x-sim`` keeps the ten control outputs known for 1,000
       cycles after reset in four-state Icarus on the routed netlist of run
       r21; ``make gate-bench`` passes all 36 runs from two random seeds and
       from closed gates on the frozen RTL's synthesized netlist, and fails
       as it must with one root gate held shut through reset; on the routed
       netlist of r21 34 of the 36 runs pass (every run but workload from
       seed 2 and from closed gates, which were stopped unfinished; workload
       from seed 1 took 3,405 s), and on the routed netlist of run r24 the
       workload runs from seed 2 (3,434 s) and from closed gates pass, and
       the other 34 runs pass there too (workload from seed 1 3,126 s), so
       all 36 pass on r24's routed netlist; r25's and r26's netlists have
       had only the sign-off gate-level simulation (24 of 24); all 36 pass
       on the synthesized netlist of the RTL of r26 (commit 25402c6); on
       the routed netlist of run r28, of that RTL, 35 pass, workload from
       seed 1 and seed 2 with a 7,200 s limit (3,513 and 3,470 s), while a
       workload run from seed 1 at the default 3,600 s limit stopped on its
       time-out and the workload run from closed gates had not finished
     - covered on r24's routed netlist and on r26's synthesized netlist;
       35 of 36 on r28's routed netlist
   * - R17
     - ``tests/occ/run.sh`` from X, all-zero, all-one and random power-up
       states with ``scan_clk`` static
     - covered
   * - R18
     - ``test=reset_det`` with ``rst_det_n`` asserted while every detector is
       busy and streams are under way, then two sectors checked bit exact
     - covered
   * - R19
     - ``test=detect`` runs sectors of different taps and scaling back to back
       on the same detectors, and the detector unit test overlaps two such jobs
     - covered
   * - R21
     - ``test=workload`` at the full rate with a pass limit of 4 and eight
       steady sectors: completed 2.000, pool 2.219, no pass aborted; the
       sector chain for ``SEGMENT_LEN`` 128 in the budgets; ``test=later``
       checks each later-pass decision against the rule under spaced and
       full-rate arrivals and without pressure, and fails as it must on a
       manager that ignores the rule; the manager unit test runs the rule at
       full rate
     - covered
   * - R23
     - as R16, with every enable flop and clock-gate latch starting at 0
       (the closed-gate start of ``make gate-bench``), all 12 runs on r24's
       routed netlist and on the synthesized netlist of r26's RTL; on r28's
       routed netlist 11 of the 12 pass and workload had not finished
     - covered on r24's routed netlist and on r26's synthesized netlist;
       11 of 12 on r28's routed netlist
   * - R24
     - ``tests/occ/run.sh`` on the RTL; ``make occ-pulse`` on the routed
       netlist of run r23 with SDF delays, both tester habits: FF passes, SS
       misses a full pulse by up to 7 ps at five clk_det registers (run r21:
       4 ps at three; run r24: as r23, 546 to 553 ps against 553 ps; the
       release build r25: 547 to 552 ps; run r26: 549 to 553 ps at four;
       run r28: 547 to 551 ps at four),
       because the falling edge gains
       44.5 ps on the rising one through the tree's buffers
     - open, listed in the pending items
   * - R25
     - the OCC registers and enable flops hang on buffered trees of their
       own; on the routed, extracted block of run r21 no clock pin exceeds
       60 ps at TT (worst 58.9 ps, ``make clock-slew``); on run r23 no
       register clock pin does, but 6 leaf-gate clock pins reach up to
       64.8 ps; run r24's second post-route ECO round gives the three
       buffers that drive them a larger size, and no clock pin of r24 is
       over 60 ps (worst 58.4 ps of 37,315); in the release build r25 no
       register clock pin is over 60 ps (worst 55.8 ps), but six leaf-gate
       clock pins on one run net reach 66.4 ps, because the round enlarged
       their driver by one step and did not measure it again; in run r26
       eight leaf-gate clock pins on the net of clk_pad_295 reach 64.7 ps
       (the third ECO round leaves clock drivers alone)
     - covered at registers; open at eight leaf gates, listed in the pending items

