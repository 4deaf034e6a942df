r28 Clock trunk spacing repaired by ECO on run r27's routed database
===================================================================

Run r28 is run r27's layout (record *r27 Layout with every register's flops
kept apart*) with one more scripted ECO stage on its routed database. The
stage repairs the two M7 Metal Spacing markers on which r27's whole
sign-off run failed. The RTL is that of commit 25402c6 and the synthesis that
of commit 7623058, as in r27.

It is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a copy of r27's
build clone, pulled to 7ae52b4::

   cp -a rel27 rel28 && cd rel28
   git pull                                         # 7ae52b4
   make signoff THREADS=12 SIGNOFF_ARGS=--record

Commit 7ae52b4 adds the stages ``trunk`` and ``trunk_route`` after
``eco3_route`` and makes ``finish`` read their database. Every stage from
synthesis to ``eco3_route`` has the same input files and command lines as
in r27, so the stage runner reported each of them up to date and r28 keeps
r27's databases up to the third ECO round. The new stages, ``finish``,
``gds``, the views, the own checks and the whole sign-off run ran. The
build equals ``make signoff THREADS=12`` from a clean checkout of 7ae52b4
or of this record's commit, whose flow files are the same.

Cause of r27's markers
----------------------

r27's routing group failed on two Metal Spacing markers on M7, at one x and
11 nm apart in y, between ``clk_det_channel4_run1_0_net`` and
``clk_det_detector1_level1_4_net``. The first net carries the
``clock_trunk`` rule of ``flow/cts.tcl``: three minimum widths (96 nm) and
double spacing (64 nm) on M6 and M7. Its M7 wire runs at x = 231.248 um
from y = 139.344 to 215.504 um, and an M7 wire of the second net (32 nm)
runs at x = 231.120 um from y = 149.136 to 155.088 um, 64 nm from it. The
technology LEF's M7 spacing table asks 72 nm beside a wire wider than
33 nm. The sign-off check holds nets with a non-default rule to the LEF's
spacing.

The router's checker (``drt::check_drc``) was run on a 10 by 10 um box
around the markers, each time in a fresh OpenROAD session:

.. list-table:: The router's check of the gap
   :header-rows: 1

   * - database and change
     - Metal Spacing markers found
   * - r27's ``7_5_eco3.odb`` or ``final.odb`` as routed
     - none
   * - the rule's M6 and M7 spacing set to 72 nm, or to 200 nm
     - none
   * - the rule taken off every net
     - none
   * - every wire destroyed and read again from the sign-off run's
       ``routing/nets.def``, which gives each rule segment a rectangle of its
       full width
     - the two markers of sign-off
   * - ``7_6_trunk_placed.odb``, with the patches of the ``trunk`` stage
     - the two markers of sign-off

(Each session also found three end-of-line keep-out markers on M3 at the
edge of its box, which the sign-off routing group describes as false
markers at a check's tile edges.)

The database stores each trunk segment as a path with the rule's width. The
router's check acts as if it read such a segment at the layer's own width:
in a session that starts from a routed database, as every ECO route does, a
96 nm trunk wire counts as a 32 nm one and a 64 nm gap beside it is legal.
(This is read from the checks above; the router's source was not read.)

The same patches were added to r27's earlier databases and the box was
checked again. The gap is in the second round's routed database
(``7_4_eco2.odb``) and in neither the first ECO route's (``7_3_eco.odb``,
only the three edge markers) nor the detailed route's (``7_2_route_1.odb``,
no marker at all). So the second round's route, which routes only the nets
that it changes and their neighbours, put the wire of
``clk_det_detector1_level1_4_net`` beside the trunk.

Fix
---

Commit 7ae52b4 adds two stages on the third round's routed database:

* ``trunk`` (``flow/trunk.tcl``) raises the rule's spacing on each layer
  where the rule widens the wire to the LEF's spacing beside the rule's width
  (M6 and M7: 64 to 72 nm), and adds to each rule net a patch of full width
  over every wide segment. Each patch lies on its wire, so no metal is
  added. On r27's database it added 225 patches on 38 of the 54 rule nets
  (the other 16 have no wide segment) in 7 s.
* ``trunk_route`` (``flow/trunk_route.tcl``, the second round's route
  script with the stage's file names) runs the router in fresh processes as
  the second and third rounds do, keeps every wire that breaks no rule, and
  repairs what the router now sees.

The route needed one attempt. Its first pass found two M7 Metal Spacing
markers and nothing else, as many as r27's sign-off run, and its passes
read 2, 1, 1, 1 and 0 markers::

   trunk: route attempt 1 leaves 0 router markers on 0 nets
   trunk: 0 router markers, 0 nets without wires, 0 antenna nets
   eco: trunk_routed 158988 instances, 4094 delay cells, 6 hold buffers, slow hold 27.5 ps on 0, setup 16.9 ps, fast hold 10.0 ps on 0, setup 276.7 ps, 0 slew, 0 capacitance, 0 fanout violations

``trunk_route`` took 1,674 s, ``finish`` 252 s and ``gds`` 39 s. The total
signal wire length stays at 1,482,741 um after the route. The finishing
stage placed 320,218 filler cells, and its own timing report reads clk_det
setup +16.9 ps and hold +27.5 ps at SS, as in r27.

The rule's spacing in ``flow/cts.tcl`` stays at 64 nm. A change there would
run the layout again from the clock tree stage, and it would not prevent
the fault, because the ECO rounds after it would still read the trunk at
the layer's width. The ECO routes before the trunk stage still read the
trunk narrow and can leave such gaps. The trunk stage patches every rule net
before its router session, so that session checks the whole block with the
trunk as drawn, wherever an earlier route left a gap.

.. image:: r28_route.png

The picture is the finished block (``final.png`` of the finishing stage).

Own checks
----------

The own checks of ``make signoff`` ran on the finished database beside the
sign-off run. Every figure equals r27's:

.. list-table:: Own checks of r28
   :header-rows: 1

   * - check
     - r28
   * - clk_det insertion delay, limit 350 ps (``make clock-report``)
     - 422.3 ps (open); trunk 259.7 ps against its 155 ps budget
   * - clk_det skew, limit 80 ps
     - 59.1 ps
   * - clk_smp insertion delay and skew
     - 244.6 ps, 24.3 ps
   * - clock pins over 60 ps at TT (``make clock-slew``)
     - 45 of 38,154, worst 71.2 ps (open)
   * - OCC pulses (``make occ-pulse``)
     - FF passes; SS: four clk_det registers at 547 to 551 ps against 553 ps (open)
   * - scan shift, reset, SLVT share, idle ratio
     - pass: 80 of 80 chains (longest 465 flops), 10 of 10 control outputs
       known, SLVT 2.2% of 146,139 instances, idle 11.6% (5.749 of
       49.609 mW)
   * - floorplan check, capture exceptions
     - pass

In the finished DEF, 39 nets differ from r27's: the 38 patched trunk nets
and ``clk_det_detector1_level1_4_net``, whose wire the route moved. No cell
moved, and none of the figures above changed from r27's at its printed
precision.

The hand-off views were written again. The pin order
(``faial_det_pins.csv``) equals r27's pin for pin. The latency file gives
clk_det 388.2 ps at SS and 256.2 ps at FF, clk_smp 233.1 and 147.9 ps, and
pclk 144.6 and 87.6 ps.

Whole sign-off run
------------------

The sign-off command of ``make signoff`` (``signoff run
signoff/faial_det.toml -D flow_dir=build/faial_det -j 12 --out
build/signoff/faial_det --record``) ran on the finished database beside the
own checks and the views, and took 8,572 s::

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        18 of 18 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  lvs          7 of 7 items passed, 1534 s
   PASS  gatesim      24 of 24 items passed, 1562 s
   PASS  grid         7 of 7 items passed, 1666 s
   PASS  placement    4 of 4 items passed, 1697 s
   PASS  crossings    19 of 19 items passed, 1842 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  rtl          7 of 7 items passed, 2748 s
           note: not a full proof: 40 of 110607 compare points rest on 20000 random cycles
   PASS  macros       7 of 7 items passed, 3138 s
   PASS  power        5 of 5 items passed, 3680 s
   PASS  parasitics   3 of 3 items passed, 4219 s
   PASS  electrical   19 of 19 items passed, 4220 s
   PASS  slack        63 of 63 items passed, 4228 s
   PASS  corners      14 of 14 items passed, 4228 s
   PASS  exceptions   3 of 3 items passed, 7881 s
   PASS  clocks       27 of 27 items passed, 7882 s
   PASS  constrained  26 of 26 items passed, 7882 s
   PASS  sdc          32 of 32 items passed, 7882 s
   PASS  ir           2 of 2 items passed, 8139 s
   PASS  routing      5 of 5 items passed, 8572 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS faial_det: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group does not apply in the build clone, where the locked limits
have no original to compare with. ``signoff run signoff/faial_det.toml
--only lock`` passes (2 of 2) on the checkout of this record's commit.
The mutants group draws the three survivors of ``signoff/pending`` again.
Every figure that the run wrote to ``runs/signoff.csv`` equals r27's:
setup slack +16.9 ps and hold slack +1.5 ps over the three modes and two
corners, 139,594 synthesized cells, 26,817 um2 of cells, 1.483 m of signal
wire and 103.2 mW in the workload at TT (an estimate, since the SRAM power
is assumed). The static IR drop is 1.00% (6.99 mV) on VDD and 1.04%
(7.31 mV) on VSS, also estimates.

Lockstep and gate-level bench on the routed netlist
---------------------------------------------------

``make lockstep`` ran on r28's ``final.v`` with three jobs, beside the
sign-off run, in 75 minutes::

   PASS lockstep: 16 runs, outputs and 2022 registers equal to the RTL's on final.v

``make gate-bench`` ran on the same netlist in instances of one to three
bench runs each (``GATE_RUNS``, and ``GATE_SEEDS`` for the workload), side
by side, with its default limit of 3,600 s a run unless stated:

.. list-table:: Gate-level bench on r28's routed netlist
   :header-rows: 1

   * - runs
     - result
   * - ingress, apb, reset_det, idle, backpressure, testmode, reset_apb,
       reset_smp, later, detect, evict, each from seed 1, seed 2 and closed
       gates (33 runs)
     - all pass; the longest, evict, took 1,622 to 1,708 s
   * - workload from seed 1, default limit
     - FAIL: stopped on the 3,600 s time-out, beside other bench runs, the
       end of the sign-off run and a CI dry run
   * - workload from seed 1, ``GATE_RUN_LIMIT=7200``
     - passes in 3,513 s
   * - workload from seed 2, ``GATE_RUN_LIMIT=7200``
     - passes in 3,470 s
   * - workload from closed gates
     - not finished: it started after seed 2, and was still running when
       this record was written

On r24's routed netlist the workload runs took 3,126 to 3,434 s alone, so
the time-out is the bench's limit against a run slowed by the load beside
it. It stays a listed miss: no run of it at the default limit has passed on
r28's netlist.

Weaknesses
----------

* The ECO routes before the trunk stage read the trunk at the layer's width.
  A route in a later ECO round that does not run the trunk stage after it
  could leave such a gap again.
* The first ECO round's route (``flow/eco_route.tcl``) still calls the
  router again in the same process after a stop on a pin without an access
  point. Since record *r27 Layout with every register's flops kept apart*,
  the second and third rounds and the trunk stage call it once per process.
  It did not stop on r27.
* The trunk stage reads only the router's way of writing a segment (a path
  with its rule and two points). It stops on any other form in a wide path
  rather than leave a segment unpatched.
