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
     - 1,388 and 132 (the tree step's log says 307)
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
(1,380 against 1,426) and added about as many buffers, although its log
gives 307. The section on hold buffers below explains the count and the
real difference, which lies at global routing.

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

Hold buffers of runs 12 and 15
------------------------------

Run 15's tree step closes with ``Inserted 307 hold buffers``, against 1,294
in run 12, which read as a fall by three quarters. There was no such fall.
In run 15 the hold repair reached +5.6 ps, short of its 10 ps margin, and
went over the endpoints a second time. The buffer column of its log starts
again from zero at that pass while the area keeps growing, and the closing
line, like the flow's metric ``cts__design__instance__count__hold_buffer``,
counts that last pass only::

         1050 |       0 |    1078 |            0 |    +0.6% |   5.594 |   0.000 | u_occasion_buffer.u_table.write_data[141]$_DFF_P_/D
         1060 |       0 |       7 |            0 |    +0.6% |   5.712 |   0.000 | u_occasion_buffer.u_table.lookup_word[213]$_DFF_P_/D
        final |       0 |     307 |            0 |    +0.8% |  10.002 |   0.000 | u_occasion_buffer.u_table.lookup_word[60]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 307 hold buffers.

We counted the repair's own cells (``hold`` followed by a number, all
HB4xp67 after the tree step) in each run's databases:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Database
     - run 12
     - run 15
   * - tree, before repair (``4_1_cts_unrepaired.odb``)
     - 0
     - 0
   * - tree, after repair (``4_1_cts.odb``)
     - 1,294
     - 1,388
   * - after global routing (``5_1_grt.odb``)
     - 1,906
     - 1,520
   * - final netlist
     - 1,909
     - 1,520

So run 15's tree step added 94 buffers more than run 12's, and the real
difference is at global routing, 612 against 132. Run 12's tree step had
made one pass and stopped on a ``pass_in`` endpoint, after its setup repair
had also stopped short (-49.8 ps at ``u_report_queue.committed[4]``, where
run 15's closed at +2.2 ps)::

        final |       0 |    1294 |            0 |    +0.7% | -24.496 | -1592.994 | u_passthrough.stage_west[14]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing's repair in run 12 then found 345 hold endpoints, worst
-20.5 ps at the same flop, and added 612 buffers. In run 15 it found 133,
all already above zero (worst +1.9 ps), and added 132.

The stall comes from the Gray pointer bound that commit 21058d5 fixed. Run
12's written constraints keep the bound without its ``-to`` list past the
tree step, because reading the flow's SDC again there adds exceptions and
removes none. Its ``4_cts.sdc``, ``5_1_grt.sdc`` and ``6_final.sdc`` all
hold::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk_core}] 904.2000

Run 15's have no such line. The bound takes the place of the setup check on
every path that clk_core launches, inputs with a clk_core input delay
included, and it leaves out the capture clock's latency while the input
delay still counts from the mean arrival at the port registers. We timed
run 12's tree database before repair at SS, with the tree step's written
constraints and with a copy that lacks only this exception:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run 12, tree before repair, SS
     - with the bound
     - without it
   * - setup at ``u_report_queue.committed[4]``
     - -199.3 ps, from ``rpt_ready``
     - +51.3 ps
   * - setup at ``u_report_queue.rpt_data[44]``
     - -223.2 ps, from ``rpt_ready``
     - +296.0 ps
   * - hold endpoints below zero
     - 809, worst -78.6 ps
     - 809, worst -78.6 ps

Under the bound the path from ``pass_in[14]`` to ``stage_west[14]`` also
had only +52.1 ps of setup. The bound made no hold miss itself. It made the
``rpt_ready`` and ``pass_in`` paths look short of setup, so the tree step's
setup repair
chased misses that sign-off never sees, and its hold repair, which adds no
delay where setup has no room left, stopped on the ``pass_in`` flops with
hundreds of endpoints still under the margin. Global routing's repair
mended those with 612 buffers, so run 12 ended with about 390 more hold
buffers than run 15. The scan input buffers of commit cf3b2aa touch the 16
scan inputs only and cannot account for hundreds.

Two things were not checked. Our timing session is not the flow's own view:
with either set of constraints it also shows an IFFT path at -1,409 ps that
the flow's repair did not report, so only the differences between the two
sets are used above. Why global routing's repair could add the buffers that
the tree step refused was not traced.

The clock check on run 17's database
------------------------------------

``make clocks-final`` used to open the slow and fast corners in one session.
With both loaded, OpenSTA timed the fast corner's hold on slow delays, and
the informational slack table read -0.5 ps in shift at FF where sign-off
reads +0.4 ps. The target now opens one session per mode and corner, nine in
all, and the script refuses a session with more than one corner. On run
17's final database it took 564 s on 3 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - two corners a session
     - one corner a session
     - sign-off
   * - hold, scan_clk, shift, FF
     - -0.5 ps (1 endpoint)
     - +0.4 ps
     - +0.4 ps
   * - hold, scan_clk, capture, FF
     - +7.0 ps
     - +6.9 ps
     -
   * - setup, clk_core, func and capture, SS
     - +19.7 ps
     - +19.7 ps
     - +19.7 ps

The other 223 rows of insertion, skew, macro clock pins, port registers and
slack read the same as before, and the check passes in every session. Clock
slew is now listed per corner (56.7 ps worst at SS, 57.0 at FF), and it is
held to 60 ps at TT only, as before (55.4 ps).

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
* The tree step's log undercounts hold buffers when the repair makes a
  second pass, as in run 15 (see the section on hold buffers).
