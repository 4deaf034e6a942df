r27 Layout with every register's flops kept apart
=================================================

Run r27 lays out the RTL of commit 25402c6 (the RTL of r26) with the
synthesis of commit 7623058, which keeps every flip-flop cell from merging
with another that loads the same value, so that the sign-off rtl group can
pair every register of the RTL with one of the netlist (record *r26 Layout of
the mended ingress, retire and APB paths*, section *The rtl group*).

It is ``make signoff THREADS=12`` in a clean clone of 840714b, pulled once
on the way to 1af1e1e, whose commits change only the README and run records,
so that no stage ran again::

   git clone <repository> rel27 && cd rel27        # 840714b
   make signoff THREADS=12                          # synthesis to the first detailed route (stopped at the end of a session)
   git pull                                         # 1af1e1e
   make signoff THREADS=12 SIGNOFF_ARGS=--record    # route to eco_route; eco2 fails on 399 router markers

The stage runner hashes each stage's inputs, so the build equals
``make signoff`` from a clean checkout of 1af1e1e (or of this record's
commit, whose flow files are the same) up to the second ECO round, which
fails. No GDS, final netlist or sign-off run of r27 exists.

Build
-----

.. list-table:: Stage times of r27
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement (synth 185 s, global place 475 s, place 128 s and the small stages)
     - 898 s
   * - cts, restitch, hold
     - 1,671 s
   * - global route, detailed route
     - 3,530 s
   * - eco, eco_route
     - 3,144 s

Synthesis gives 139,594 cells (78,764 um2 before ABC buffers are removed)
against r26's 139,163, with 36,679 flops. At placement the worst clk_det
setup slack with ideal clocks is +5.6 ps (r26: +2.7 ps). Global routing has
no overflow (M2 40.2%, M3 37.7% used), and clk_det setup at global route is
+0.0 ps with hold -4.6 ps on 4 endpoints, left to the post-route ECO. The
detailed route converged to 0 markers.

The first ECO round repaired hold at FF (-12.5 ps on 103 endpoints before)
and routed the whole block again, which left setup at -150.7 ps at SS::

   eco: repaired 158911 instances, 4025 delay cells, 2 hold buffers, slow hold 27.0 ps on 0, setup 8.4 ps, fast hold 10.0 ps on 0, setup 305.5 ps, 2 slew, 0 capacitance, 0 fanout violations
   eco: routed 158911 instances, 4025 delay cells, 2 hold buffers, slow hold 24.3 ps on 0, setup -150.7 ps, fast hold 6.4 ps on 0, setup 250.1 ps, 2 slew, 0 capacitance, 0 fanout violations

The failing path runs from the sample FIFO's read pointer through three hold
delay cells to ``smp_req_wdata[22]``; the last delay cell, an HB4xp67,
drives 9.8 fF of wire with a 236.8 ps slew and takes 230.1 ps.

.. image:: r27_route.png

The picture is the block after its detailed route (``7_2_route_1``), before
the ECO rounds.

Second ECO round
----------------

The second round sized 9 clock drivers up (r26: 2), and its repair on the
extracted wires brought setup back to +16.9 ps::

   eco: eco2_repaired 158976 instances, 4082 delay cells, 6 hold buffers, slow hold 27.5 ps on 0, setup 16.9 ps, fast hold 10.0 ps on 0, setup 289.8 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco2: 80 new or resized cells, 391 nets to route again, 233 of them on neighbours

Its route of the 391 nets left 399 router markers (191 shorts, 149
end-of-line keep-outs, 30 metal spacing, 15 cut spacing and 14 end-of-line
spacing, from M2 to M7 and spread over the block), and the count stayed at
399 through the last 17 of the router's 20 passes. The round then took up the
wires of the 318 nets that the markers named and routed again, twice, and
each time the router ended at the same 399 markers, so the stage failed
after 5,000 s. Two
of the markers' sites, read in the database:

- ``dec_wr_data[14]`` and ``dec_wr_data[15]``, two input ports on the east
  edge, run on adjacent M2 tracks for about 40 um, each inside a guide one
  global-routing cell high; the router reports nine shorts between them,
  about 4 um apart.
- A new long-wire buffer pair of the round (``wire33511`` to ``wire33510``)
  runs on M3 up the 15 um channel west of SRAM ``u_bank_s0``, inside a guide
  one cell wide, beside ``u_bank_s0.sram_wdata[22]``, with seven shorts
  between them.

A trial change to ``flow/eco2.tcl``, run in the build clone and not
kept, made the round take up every wire of the block when markers are left
and route it whole with the 64 passes of the first round's ECO route, on
the same global-routing guides. That route went from 35,691 markers after
its first pass to 399 by its fifth and held 399 to pass 64. Its marker
report has the same counts by type, the same 9 markers between
``dec_wr_data[14]`` and ``dec_wr_data[15]`` and the same 24 on the new
buffer net, and the same size (51,103 bytes), as the report of the first
attempt's last round; that report was overwritten, so the two were not
compared line by line. The stage took 4,649 s and failed. Its timing after that route was setup
+18.1 ps and hold +6.6 ps.

So the markers do not depend on which wires are taken up or on the order of
routing. What the route of the whole block keeps is the placement, the pin
access and the guides. Why the router leaves these markers has not been
found.

A route of the whole block on new guides (every wire taken up, a full global
route with the flow's layer adjustments, then the detailed route) was
started on the stage's database as a further trial; it had 38,256 markers
after its first pass, against 35,691 on the old guides, and was stopped in
its second pass, about 30 minutes in, to free the machine; it shows nothing
yet about the 399 markers.

The rtl group
-------------

The rtl group was run alone (``signoff run --only rtl``) on the netlist of
the second round's first attempt, as if it were the final one: the
database after the timing repair, with the 399 markers in its wires, which
do not enter the netlist.

- Read as written, it fails two items: a loop through ``scan_out[79]`` and
  three registers without a partner (``retire_read_ptr``). The database
  keeps the port's name on the net that hold repair left behind the port's
  delay cells, which in Verilog makes one signal of the two; the finishing
  stage renames that net (``flow/finish.tcl``), and this database had not
  been through it.
- With that one net renamed as the finishing stage does, the group passes
  every item in 1,225 s: 110 of 110 outputs, every register paired and
  36,556 of 36,596 next states proved, the other 40 on 64 random runs of
  20,000 cycles with no difference, clocks, resets and 901 macro inputs.
  The group then fails only because the pending row
  ``faial_det:rtl:registers`` has nothing under it.

So the synthesis of 7623058 removes the rtl failure of r26 through the back
end as far as the second ECO round. The final netlist of r27 has not been
through the group.

Lockstep check
--------------

``make lockstep`` on r27's synthesized netlist passes 16 of 16 runs, with
every output and 2,022 named flops (the same 46 name prefixes as on r26,
which now match 52 more flops that synthesis keeps apart) equal to the
RTL's in every clk_det cycle.

What was not run
----------------

The third ECO round, finishing, the GDS, the hand-off views, the sign-off
run and the own checks of ``make signoff`` were not run on r27, because the
second ECO round fails. r27 has no routed database without markers, so none
of r26's figures of the routed block (timing, clocks, IR, power, OCC pulses)
is renewed, and the gate-level bench was not run on it. The run of record
for the routed block stays r26.
