Runs 18 to 23: the counter ECO of release 1.2
=============================================

Release 1.2 makes the 17 event counters saturate at 0xFFFF and clear on a
write, as a functional ECO on release 1.1's final routed database. The RTL
change is the patch ``eco/counters/rtl.patch``, applied with the bench,
model and case changes to a copy of the sources (``make eco-source``). The
ECO stage (``make eco-counters``) then runs in four steps:

1. ``eco-synth`` synthesizes the patched RTL with release 1.1's own
   synthesis script, into ``build/eco/counters/flow``.
2. ``eco-generic`` writes both designs once more up to technology mapping,
   and ``eco-plan`` (``flow/eco_cones.py``) compares them endpoint by
   endpoint and plans the copy of each changed cone from the patched
   netlist into the database.
3. ``eco-route`` (``flow/eco_functional.tcl``) applies the plan, places the
   new cells with every start cell locked, routes the nets whose pins
   changed, and puts the fill back.
4. ``eco-finish`` writes the final database, netlist, SPEF and GDS with the
   flow's own final report step.

Finding the changed cones
-------------------------

The first plan compared the two synthesized netlists directly and found no
unchanged cone at all: ABC maps the whole flat design for delay, so the
patch moved buffers and threshold-voltage choices everywhere. Before
technology mapping the unchanged logic has the same structure in both
netlists, apart from a few places where Yosys' own passes came out
differently. The plan therefore compares those netlists. Of 16,986
endpoints (register inputs, clock gate enables and macro inputs), 16,073
have the same cone structure. The other 913 were simulated with 65,536
random patterns, which told 41 apart, and ABC's ``cec`` took the rest. Its
counterexamples, simulated on every endpoint still undecided, told 251 more
apart in a few rounds, and it proved the last 621 equal.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure of the plan
     - Value
   * - changed endpoints
     - 292
   * - of which counter bits (10 rx and 7 core counters)
     - 272
   * - of which error flags (``u_rx_regs.err``, ``u_core_regs.err``)
     - 2
   * - of which clock gate enables (on 25 gate copies after the tree step)
     - 18
   * - cells of the changed cones in the patched netlist (added)
     - 1,188
   * - old cone cells left without a load (removed)
     - 784
   * - nets whose pins change
     - 1,628

The 136 register inputs of the detector's root record array
(``u_detector.info_entries``) were left out of the comparison, because
synthesis numbered that array's 68 widened registers differently in the two
runs and their cones cannot be paired. Nothing of the patch reaches them,
no changed cone reads them, and the sign-off command's equivalence and
register comparison judge the final netlist against the patched netlist,
these registers included.

Routing only the changed nets
-----------------------------

Every try in the table stopped with DRT-1231 in the router's second
iteration, on a pin of an untouched cell that the router had ripped up:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ifft.stage_pair\[1\].lane_second.twiddle.lane_twiddle\[0\].u_twiddle.sine_two\[2\]$_DFFE_PP_/SE does not have access point

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Try
     - What it routed
     - Markers, iteration 0
     - iteration 1
     - Stopped at
   * - 18a
     - the 1,628 nets whose pins change, new cells at the centre of all
       their pins
     - 2,328
     - 610
     - SE of two IFFT flops
   * - 18b
     - the same and the nets of those two pins
     - 2,347
     - 631
     - SE of ``u_ingress.event_bytes[184]``
   * - 18c
     - and the 993 routed nets that cross a new cell on M1 or M2 (2,621)
     - 5,212
     - 646
     - the same two IFFT SE pins as 18a
   * - 18d
     - and every scan enable net (3,003)
     - 11,515
     - 1,314
     - D of an IFFT twiddle flop
   * - 19a
     - new cells at the centre of their loads, beside the counters; 632
       crossing nets (2,260)
     - 3,682
     - 539
     - the same two IFFT SE pins
   * - 19b to 19d
     - and the nets of each stop before
     - 3,703
     - 538
     - SE of ``u_ingress.event_bytes[184]``, then of
       ``u_report_queue.ring[7][49]``, then SI of a synchronizer flop

The stops moved from pin to pin, and no one change of what was routed
ended them. The report of try 19d's first iteration (``-drc_report_iter_step
1``) showed why the router worked far from the new cells at all: 346 of its
538 markers were M2 spacing markers between clock tree wires and their
neighbours (rails, untouched signal nets), all over the die, at the clock
nets' non-default rule of double spacing. The database passed the sign-off
deck in release 1.1, and ``drt::check_drc`` on it finds 3 spacing markers
at clock wires, not 346. With the rule, the router read its own clock wires
as faulty, ripped up everything around them, and then met pins of untouched
nets without access points.

Run 21 routes the clock nets without their non-default rule and puts the
rule back once routing is done. The clock wires themselves are not touched.

Run 21: the first routed ECO and its sign-off
---------------------------------------------

With the rule off, and the nets of the four pins that had stopped the
earlier tries routed anew, the router's first iteration ended with 206
markers in place of 538, and routing ended with no marker in its seventh
iteration, 665 s for the whole route stage. The placer's fill step then
overlapped the fill that had been put back (it did not see it), so the
fill of the gaps beside the new cells is now placed by the ECO's own script.

Sign-off of run 21 (``signoff run signoff/prach_counters.toml --record -j
8``) passed bench, coverage, placement, routing, grid, crossings, clocks,
power, IR and the rest, and failed four checks:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Run 21
     - Cause and fix
   * - electrical
     - 31 pins over the slew limit at SS, worst 393 ps against 320
       (``eco_counters_1036/A``, ``u_regport.hold_addr[2]`` among them)
     - The new cones stand beside the counters and hung straight on start
       nets from far away. Each start net that a cone reads now drives the
       cone through a BUFx4 at its driver (389 buffers).
   * - slack
     - setup -82.9 ps at SS in func and capture,
       ``u_regport.hold_addr[2]`` to ``u_core_regs.rdata[7]``
     - The same new loads on the address bits. Fixed by the same buffers.
   * - lvs, drc
     - 20 n-wells reach no tap, 77 deck markers on well width
     - The sites of the 784 removed cells stayed empty. They are filled now.
   * - equiv
     - 136 registers differ, 68 without a partner, all in
       ``u_detector.info_entries``
     - The patched RTL's own synthesis packs the detector's record array
       into other registers than release 1.1's. The plan now also writes
       the patched netlist, release 1.1's synthesized netlist with the new
       cones, and sign-off takes it as the synthesized netlist.
   * - frozen
     - ``FILLER_*`` in the except list matched no change
     - Fill is no start cell for the check. The list now holds the removed
       logic cells alone.

Run 22: the ECO with input buffers
----------------------------------

Run 22 is the ECO of flow commit a691419 on run 17's build of release 1.1,
signed off with ``signoff run signoff/prach_counters.toml --record -j 12``,
beside the own checks of release 1.2 (``make eco-own-checks``). The route
ran once, with the four known pins' nets routed anew from the start, and
ended with no marker. Its lines:

.. code-block:: text

   [INFO FLW-0946] 389 start nets read by the new cones, each through a buffer at its driver
   [INFO FLW-0940] 927 routed nets cross a new cell on M1 or M2
   [INFO FLW-0943] 221 nets routed without their non-default rule
   [INFO FLW-0936] 1516 fill cells gave way to new cells, 2085 new fill cells close the gaps, 784 cells removed
   route: 665 s, exit 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (run 17)
     - release 1.2 (run 22)
   * - setup, SS, func and capture
     - +19.7 ps
     - +19.6 ps
   * - setup, SS, shift
     - +109.7 ps
     - +106.4 ps
   * - hold, FF, func and capture
     - +0.7 ps
     - +0.4 ps
   * - hold, FF, shift
     - +0.4 ps
     - -0.9 ps
   * - clk_core insertion and skew at SS
     - 254.7 to 288.3 ps, 33.7 ps
     - 255.1 to 288.6 ps, 33.5 ps
   * - static IR drop, worst rail
     - 1.82%
     - 1.82%
   * - cells after routing
     - 98,330
     - 99,123
   * - power at TT
     - 97.5 mW
     - 97.4 mW

Sign-off passed 27 checks, among them bench, gatesim (24 of 24 on the
patched and final netlists), coverage, mutants, equiv against the patched
netlist, frozen, crossings, electrical, routing, drc, lvs and ir. It failed
three:

* slack: hold -0.9 ps at FF in shift, ``scan_in[2]`` to the SI pin of
  ``u_detector.floor_sum[10]``. Release 1.1 had +0.4 ps on the same path.
  Its data path is the port buffer and one net, which the ECO did not touch;
  the clock arrival at the launching reference fell by 0.8 ps and at the
  capturing flop rose by 0.5 ps.
* goals: 3,876 nets rerouted against the bound of 3,256. The ECO's own list
  holds 2,948 nets, so the router changed the wires of about 930 more while
  it repaired its markers.
* rtl: an error, "nothing behind [[retimed]] changed in the random cycles"
  for 238 registers of the detector. Release 1.1's whole runs 15 and 17
  passed this check. It was not run again alone, and the cause was not
  traced.

The own checks all passed: scan shift (16 chains, 1,113 cycles), the OCC
simulation without delays and with SDF at SS and FF, the four-state check
of the patched RTL, the counter proof, clocks (insertion, skew, port
registers and clock slew in every mode and corner), cells (SLVT 11.0%) and
the floorplan rules.

The goals and their derivation
------------------------------

Both goals were set from the plan before run 22, as the plan's figures and
an allowance:

* Cells added, at most 3,564: the 1,188 cells of the changed cones in the
  patched synthesis, with at most two fill cells each for the gaps beside
  them. The frozen check does not count fill, and it counts the 389 input
  buffers, so run 22 added 1,577.
* Nets rerouted, at most 3,256: the 1,628 nets whose pins change in the
  plan, and as many again for the routed nets that cross a new cell and for
  the router's own repairs. Run 22 rerouted 3,876. The bound stays as it was
  derived, and the miss is listed.

Run 23: the scan input buffers in RVT
-------------------------------------

The hold miss of run 22 lies on a path that the ECO did not route, so its
fix must not reroute anything either. Run 23 is run 22's ECO with every
scan input's port buffer swapped to the RVT cell of the same size, after
routing (``FLW-0947 12 scan input buffers swapped to RVT``). The cells keep
footprint and pins, so the route is run 22's: the frozen check counts the
same 1,577 cells added and 3,876 nets rerouted, and 12 cells resized. The
scan inputs have over 100 ps of setup slack in shift.

Only ``signoff run signoff/prach_counters.toml --only
slack,electrical,frozen,lvs,goals`` was run on run 23's database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 22
     - run 23
   * - hold, FF, shift
     - -0.9 ps
     - +0.4 ps
   * - ``scan_in_buffer_2`` delay at FF
     - 16.1 ps (LVT)
     - 19.5 ps (RVT)
   * - hold, FF, func and capture
     - +0.4 ps
     - +0.4 ps
   * - setup, SS, every mode
     - unchanged
     - unchanged

Slack, electrical, frozen and LVS pass on it. The goal on nets rerouted
still fails, as in run 22.

Release 1.1 once more from an empty build (run 20)
--------------------------------------------------

Run 20 built flow commit ba1a364 in a clean clone into an empty build
folder with ``make finish views``. Its placed, tree, routed and final
databases and its final netlist are byte for byte run 17's, so release 1.1's
RTL and scripts still rebuild it, and the ECO's start database is the same
from any build.

Runs 24a to 24c: the register comparison
----------------------------------------

Run 24a is ``signoff run signoff/prach_counters.toml --only rtl`` alone on
run 22's database. It ends with the same error as run 22, in 497 s:

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 497 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (u_detector.emit_aborted[0], u_detector.emit_aborted[1],
           u_detector.level_high_part[0] and 235 more); check the design's
           clocks and each reset's level

Run 24b is the same check of release 1.1 (``signoff/prach.toml``) on run
17's database, with the same tool (signoff 1.6d) and the same ``[[retimed]]``
entry. It passes 7 of 7 items in 533 s, with 0 differences in 64 random
runs of 20,000 cycles. Run 24c is release 1.2's check with the entry left
out of a scratch copy of the configuration: it fails on the 136 flops of
the array, which synthesis renames, as release 1.1's had before the entry
was written.

So the check needs its random runs to move the registers behind the
detector's record array, and they do so on release 1.1 and not on release
1.2. The detector is the same in both. The patch changes only
``prach_rx_regs.sv`` and ``prach_core_regs.sv``, and of release 1.1's
cells that release 1.2 keeps, only the 299 that the plan reconnects (274
counter flops and 25 clock gates) have other connections in its final
netlist. The outcome
therefore rests on the random stimulus that the check draws, which reaches
the detector only through a whole occasion and a configured root. The
item stays in ``signoff/pending`` as a fault of the command. Release 1.2's
``make eco-scope`` (``scripts/check_eco_scope.py``) stands in for it beside
release 1.1's passing comparison: it fails if the patch touches any file
but the two register blocks, or if any cell of the final netlist differs
from release 1.1's outside the plan's edits, the input buffers, threshold
voltage swaps and fill. It passed on run 22's netlists, and failed as it
should on a copy of run 22's final netlist with one pin of one gate moved
to another net, and with one of the two register files left off its list.

Runs 25a and 25b: fewer rerouted nets
-------------------------------------

Sign-off's figure of rerouted nets counts every net whose wires differ from
the start database, with the nets that the ECO adds and removes. A
comparison of the NETS sections of run 22's start and final DEF, written by
the frozen check, splits its 3,876 nets so:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Nets of run 22
     - Count
   * - new nets (1,188 cone outputs, 389 input buffer outputs)
     - 1,577
   * - nets of removed cells
     - 784
   * - start nets whose pins change
     - 440
   * - nets routed anew because they crossed a new cell, or by an access pin
     - 847
   * - clock nets with the same shapes, written with TAPER
     - 213
   * - others that the router ripped up
     - 15

The first three are the plan's and cannot shrink. The clock nets had kept
every shape: the router reads them without their non-default rule and
writes them back without it, so every path of theirs comes out as TAPER.
The ECO now holds a copy of each such net's wire before routing, and puts
it back with its rule when the routed wire has the same layers, points and
vias. The 847 crossing nets were routed anew so that the router would not
rip them up itself, which had led it to pins without access (DRT-1231) in
runs 18 and 19, when the clock rule was still on.

Runs 25a and 25b are run 22's ECO with the held clock wires, on 6 threads,
without the list of four access pins, and with the crossing nets left to
the router (25a) or only those that cross a new cell on M1 routed anew
(25b). Both routed with no marker and no DRT-1231, in one try. Their nets,
counted from the DEF as above:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - Figure
     - run 22
     - run 25b
     - run 25a
   * - nets in the ECO's list
     - 2,948
     - 2,538
     - 2,017
   * - markers after iteration 0
     - not kept
     - 2,696
     - 1,797
   * - clock nets rerouted
     - 221 (213 unchanged in shape)
     - 7
     - 0
   * - start nets changed beyond the plan's 440
     - 1,075
     - 478
     - 66
   * - nets rerouted (goal at most 3,256)
     - 3,876
     - 3,279
     - 2,867

Run 25a's way is the ECO's from flow commit 3508dce on. A run killed at the
router's fifth minute, when three routes side by side ran out of memory,
is not counted.

Run 26: both releases from an empty build
------------------------------------------

A clean clone of commit e344c12 built release 1.1 into an empty build
folder with ``make finish views`` (71 minutes on 15 cores, beside runs 24
and 25). Its placed, tree, routed and final databases and its final netlist
are byte for byte run 17's. The clone was then brought to commit 5b1fe18,
and ``make signoff SIGNOFF_ARGS="--release -j 12"`` took 64 minutes. Release
1.1's stages were not redone, because the content of their inputs had not
changed. The ECO's stages took 19 minutes:

.. code-block:: text

   synth: 208 s, exit 0
   generic: 42 s, exit 0
   plan: 91 s, exit 0
   route: 559 s, exit 0
   finish: 220 s, exit 0

The route on 12 threads gave run 25a's markers in every iteration (1,797,
243, 181, 0), and the same 2,867 rerouted nets:

.. code-block:: text

   [INFO FLW-0937] 2017 nets to route
   [INFO FLW-0943] 221 nets routed without their non-default rule
   [INFO FLW-0948] 221 nets keep their wire with the rule, 0 were rerouted:
   [INFO FLW-0947] 12 scan input buffers swapped to RVT

Release 1.1's sign-off gave SIGNOFF PASS with 29 checks, every figure equal
to run 17's but one simulation time. Every own check of both releases
passed, ``make eco-scope`` among them. Release 1.2's sign-off did not end:
with both sign-off runs of 12 jobs and the own checks side by side on the
47 GB machine, the kernel killed its main process at 11 GB.

.. code-block:: text

   Out of memory: Killed process 22046 (python3) total-vm:17101504kB, anon-rss:11097808kB

``make eco-signoff-run SIGNOFF_ARGS="--release -j 12"`` then ran it alone
on the same build in 31 minutes:

.. code-block:: text

   SIGNOFF FAIL prach_counters (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

Every check but the register comparison passes, the goals and the record
check among them. ``make signoff`` now runs the two sign-off
configurations one after the other.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.1 (run 26)
     - release 1.2 (run 22)
     - release 1.2 (run 26)
   * - setup, SS, func and capture
     - +19.7 ps
     - +19.6 ps
     - +19.7 ps
   * - setup, SS, shift
     - +109.7 ps
     - +106.4 ps
     - +108.2 ps
   * - hold, FF, func and capture
     - +0.7 ps
     - +0.4 ps
     - +0.2 ps
   * - hold, FF, shift
     - +0.4 ps
     - -0.9 ps
     - +0.2 ps
   * - clk_core insertion and skew at SS
     - 254.7 to 288.3 ps, 33.7 ps
     - 255.1 to 288.6 ps, 33.5 ps
     - 254.9 to 288.4 ps, 33.5 ps
   * - static IR drop, worst rail
     - 1.82%
     - 1.82%
     - 1.82%
   * - cells after routing
     - 98,330
     - 99,123
     - 99,123
   * - nets rerouted
     - none
     - 3,876
     - 2,867
   * - power at TT
     - 97.5 mW
     - 97.4 mW
     - 97.4 mW

The worst hold path of release 1.2 is now
``u_occasion_buffer.u_table.write_data[174]`` into the slice 2 macro, a
clk_rx path at FF, at +0.2 ps in every mode. In run 23, which routed the
crossing nets anew, the same path read +0.4 ps. It was not traced which of
the 66 nets that the router ripped up, or which wire left in place, moves
it.

Run 27: make signoff whole
--------------------------

With the sign-off runs one after the other, ``make signoff
SIGNOFF_ARGS="--release -j 12"`` ran whole on run 26's build at commit
dcf371c in 70 minutes, and no stage was redone. Release 1.1 gave SIGNOFF
PASS (29 checks), release 1.2 SIGNOFF FAIL with 30 checks passing and the
register comparison's error, and every own check of both releases passed.
Release 1.2's figures equal run 26's (setup +19.7 ps, hold +0.2 ps, 2,867
nets rerouted, IR 1.82%, 97.4 mW).

What was not done
-----------------

The cause of the register comparison's error is not known beyond what runs
24a to 24c show, since the check's random runs are not ours to read.
Release 1.2 is not signed off.
