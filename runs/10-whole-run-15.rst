Run 15: the fixes since 1.0 from an empty build, and a second ECO round
=======================================================================

Run 15 took flow commit 72a7c2b (RTL 4a6dce4) from an empty build folder
to GDS and through the whole sign-off. It holds every change made for run
12's misses since release 1.0:

* Scan stitching gives every scan input a buffer of its own.
* The scan swap takes the exceptions from clk_core out before it replaces
  the flops and reads the flow's constraints again after it, so the Gray
  pointer bound no longer stands without its ``-to`` list until the tree
  step.
* The ECO buffers inputs that meet logic directly, splits nets over the
  slew limit, keeps 20 ps of setup margin, and frees the HB delay cells for
  hold repair only.
* Sign-off gives every tool six times its usual time.

The run was made in a clean clone of 72a7c2b with ``build/`` linked to an
empty folder, as ``make route`` and then ``make signoff SIGNOFF_ARGS="--record
-j 12"`` in the same clone. The second command found every stage through
detailed routing current and went on from the ECO. Nothing else ran on the
machine during the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 12
     - run 15
   * - hold buffers after the tree and at global route
     - 1,294 and 612
     - 307 and 132
   * - global route after repair
     - no overflow
     - no overflow
   * - detailed route
     - 0 markers after 7 iterations (2,116 s)
     - 0 markers after 7 iterations (1,681 s)
   * - ECO
     - repair and a reroute of every net (2,370 s)
     - nothing to repair (107 s)
   * - setup, SS, worst of func and capture
     - -13.3 ps
     - +19.7 ps
   * - hold, worst of all modes and corners
     - -2.3 ps at SS in shift
     - +0.4 ps at FF in shift
   * - cells after routing
     - 98,620
     - 98,330

Stage times were 260 s for synthesis, 68 s for the floorplan, 352 s for
placement, 500 s for the tree step, 525 s for global routing, 1,681 s for
detailed routing, 107 s for the ECO and 261 s for the final report and GDS.
The tree step's hold repair found about as many endpoints as in run 12
(1,380 against 1,426) and mended them with 307 buffers in place of 1,294.
The cause of that difference was not traced.

The ECO
-------

The ECO timed the routed database with extracted parasitics and sign-off's
functional constraints, and found nothing to change::

    before the ECO: setup WNS 19.7 ps, hold WNS 0.7 ps
    [INFO FLW-0924] 0 slew and load limits exceeded
    [INFO FLW-0920] no setup, hold, slew or load miss at either corner: nothing to change

Run 15's final database is therefore its detailed route with the clock nets
renamed apart from their driving instances. No net was routed a second
time, so none of the reroute losses of runs 12 to 14 apply.

Sign-off
--------

The sign-off command gave ``SIGNOFF FAIL`` with 27 checks passing. slack
passed 54 of its 55 items, and failed only because nothing failed any more
under the pending row of run 13's setup miss. The project's own checks all
passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Run 15
   * - slack
     - setup +19.7 ps at SS in func and capture, from
       ``u_ifft.input_im[0][2]`` to the IFFT delay line's ``held_in[29]``;
       hold +0.4 ps at FF in shift, from ``scan_in[2]`` to
       ``u_detector.floor_sum[10]``; every mode and corner passes
   * - electrical
     - 19 of 19 items, every scan input with its port buffer
   * - gatesim
     - 24 of 24 items (2,154 s)
   * - rtl
     - 7 of 7 items (1,891 s)
   * - ir
     - VDD 1.50% (10.49 mV) at the occasion buffer's slice 0 macro, VSS
       1.82% (12.76 mV), against 2.5%
   * - drc
     - no judged item fails; 29,355 markers in 16 rules that stock blocks
       break too, on 68 of the die's 340 windows
   * - everything else
     - passes: bench, coverage, mutants, equivalence, crossings, routing,
       LVS, power (97.5 mW), clocks and the rest

``make clocks-final`` reads clk_core at 254.7 to 288.3 ps at SS (skew 33.7
ps), clk_rx at 218.2 to 243.7 ps, clk_cfg at 177.8 to 186.2 ps, macro clock
pins up to 295.9 ps, and scan_clk in shift over all three trees at 262.4 to
303.8 ps (skew 41.3 ps). Port registers lie within 9.4 ps of their means in
func and 21.4 ps in shift, against 25 ps. No clock pin is over 60 ps at TT
(worst 55.4 ps on ``core_clock_tree_1_11/A``). The SLVT share is 10.9%
(10,767 of 98,330 cells). The scan shift through all 16 chains (1,113 shift
cycles), the OCC simulation on the final netlist with SDF at SS and FF, the
four-state check, the formal checks of the surviving mutants and the
floorplan rules pass too.

The pending row was then removed (commit 3f20952, which changes nothing
else that a stage reads), and sign-off ran again on run 15's build as
``make signoff SIGNOFF_ARGS="--release -j 12"``. Every stage was current, so
only the views, the sign-off command and the project's own checks ran. It
took 41 minutes and gave::

    PASS  slack        54 of 54 items passed, 439 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 15's (setup +19.7 ps, hold +0.4 ps), and the
project's own checks passed again beside it.

Run 17: release 1.1 from an empty build
---------------------------------------

Run 17 took commit 9eb1b61, release 1.1, from a clean clone into an empty
build folder in one command, ``make signoff SIGNOFF_ARGS="--release -j 12"``,
in 1 h 32 min. Every stage ran on its pinned thread count, and the placed,
tree, routed and final databases and the final netlist are byte for byte
those of run 15. The two GDS files differ as files, which was not looked
into further, and sign-off's lvs check passes on each. The ECO again found
nothing to repair. Sign-off gave::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals run 15's except the register
comparison's simulation time, and the project's own checks all passed.
Stage times were 225 s for synthesis, 61 s for the floorplan, 331 s for
placement, 462 s for the tree step, 502 s for global routing, 1,605 s for
detailed routing, 109 s for the ECO and 224 s for the final report and GDS.

Run 16: a second ECO round on run 14's database
-------------------------------------------------

Before run 15's ECO showed that it had nothing to repair, a second repair
round was tried on run 14's ECO output, where one endpoint
(``u_correlator.in_re[30]``) missed by 10.2 ps. The round read run 14's
final ECO database and its extracted parasitics, repaired setup at 10 ps of
margin and hold at 5, and routed again only the nets whose pins changed. It
ran from a branch that was not merged, on 4 threads.

Setup repair swapped the pins of three gates on the correlator path and
took the endpoint to +15.2 ps by its own figure. The incremental detailed
route then saw 377 markers in iteration 0 on a database that had none, 373
of them M2 spacing, and 374 after iteration 1. It stopped in iteration 2 as
the incremental route on run 10's database had::

    [ERROR DRT-1231] Pin u_ifft.stage_pair\[1\].flop_delay.lane_line\[1\].u_delay.line\[332\]$_DFFE_PP_/SE does not have access point

The pin belongs to an untouched IFFT flop, as in run 10. The second round
was not taken further, and the ECO stage keeps its one round.

The same run 14 data also corrects the diagnosis in ``09-eco-on-run-12.rst``.
Timed on run 14's routed database, extracted as the ECO extracts it (clock
nets renamed first), the correlator endpoint was at -12.4 ps before the ECO. After the ECO's repair and its
reroute of every net it was at -10.2 ps, with both clock arrivals within
0.5 ps of their values before and the data arrival 2.3 ps earlier. The
repair's +20.4 ps was its own estimate on the nets that it had changed,
whose extracted parasitics no longer applied, and not a figure that the
reroute then lost. The second round's +15.2 ps rests on the same kind of
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``u_correlator.in_re[30]``, SS
     - before the ECO
     - the repair's figure
     - after the reroute
   * - slack
     - -12.4 ps
     - +20.4 ps
     - -10.2 ps
   * - launch clock at ``real_words[70]``
     - 272.5 ps
     - not kept
     - 272.2 ps
   * - data arrival
     - 1,111.7 ps
     - not kept
     - 1,109.4 ps

What failed or was not checked
------------------------------

* Run 15's first sign-off failed only on the stale pending row, and the
  release run passed. The hold margin is small, +0.4 ps at FF in shift on
  a scan input.
* The second ECO round (run 16) stopped with DRT-1231 and is not part of
  the flow. An ECO that has to repair a routed database still routes every
  signal net again, and its setup repair still judges the nets that it
  changes on estimates.
* The cause of the smaller hold buffer count in run 15 was not traced.
* The slack table that ``make clocks-final`` prints for information reads
  hold in shift at -0.5 ps at FF on one endpoint, where sign-off reads
  +0.4 ps. That script loads the slow and fast corners in one session. With
  the fast corner alone, the same database and constraints give +0.39 ps on
  ``u_detector.floor_sum[10]/SI``, as sign-off does. The script does not
  judge slack, which is sign-off's check.
