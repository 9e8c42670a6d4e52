Runs
====

Every flow run that decided something is listed here, failed ones too. Timing
is at the SS corner with the locked uncertainty and 5% OCV. Until the clock
tree exists, clocks are ideal and wires are estimated from placement, so the
slacks are estimates. Macro timing rests on the abstract, typical-only SRAM
Liberty and is an estimate throughout.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 10 9 9 8 12

   * - Run
     - RTL
     - Stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - clk_rx WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - 1
     - d96c41d
     - global placement
     - -281
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 113,719 synth, 17,517 um2
   * - 2
     - 4a6dce4
     - global placement and repair
     - -37.8
     - -56.5
     - +160.4
     - not run
     - 0 (trial global route)
     - not run
     - 96,390 synth, 99,948 placed, 15,897 um2
   * - 3
     - 4a6dce4, ``LANES = 1``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 71,616 synth, 12,280 um2
   * - 4
     - 4a6dce4, flow 833d829
     - global placement and repair (CI run on a clean clone)
     - +23.1
     - 0
     - +206.8
     - not run
     - not run
     - not run
     - 96,390 synth, 94,753 placed, 15,897 um2
   * - 5
     - 4a6dce4, flow of run 4 plus the clock tree hooks
     - clock tree and post-tree repair (four tries, best shown)
     - +1.4
     - not kept
     - +174.9
     - FF: -0.8 func, -69.5 shift
     - not run
     - not run
     - 3,394 hold buffers; clk_core insertion 374 to 456 ps, skew 82.7 ps

   * - 6
     - 4a6dce4, flow 8de639e with the trunk and root nets alone given to the tree builder
     - clock tree, before repair (rejected)
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - clk_core insertion 326 to 428 ps, skew 101.8 ps; 2,788 clock pins over 60 ps
   * - 7
     - 4a6dce4, flow 8de639e to 8644f71
     - global route with repair (four tries; 7d kept)
     - +1.3 after the tree
     - 0 after the tree
     - +174.9 after the tree
     - 7a 8,051, 7d 2,819 hold buffers after the tree
     - 7a 4,514, 7c 1,046, 7d 0
     - not run
     - clk_core insertion 374 to 456 ps, skew 82.7 ps (7d)
   * - 8
     - 4a6dce4, flow of the README's commit
     - detailed route, GDS and the whole sign-off run
     - see ``04-routing.rst``
     - see ``04-routing.rst``
     - see ``04-routing.rst``
     - see ``04-routing.rst``
     - 0
     - see ``04-routing.rst``
     - see ``04-routing.rst``
   * - 9
     - 4a6dce4, flow ce19509, from an empty build
     - detailed route, GDS and the whole sign-off run
     - -0.2 (extracted)
     - -0.2 (extracted)
     - +122.8 (extracted)
     - 5,436 buffers after the tree, 549 at global route; -6.5 ps at FF (extracted)
     - 0
     - 24 router markers; deck: see ``05-second-routing.rst``
     - 106,148 cells, 59.3% of the core
   * - 10
     - 4a6dce4, flow 7af59f1, every stage rebuilt from synthesis
     - detailed route, GDS and the whole sign-off run (ECO measure only)
     - -31.6 (extracted)
     - -192.6 (extracted)
     - +121.4 (extracted)
     - 2,779 buffers after the tree, 622 at global route; -0.7 ps at FF (extracted)
     - 0
     - 0 router markers; deck: no judged item fails
     - 100,175 cells, 56.5% of the core
   * - 11
     - 4a6dce4, flow ca53446 to the tree step from an empty build, 192d7f3
       from global routing
     - detailed route, stopped at iteration 46 for time
     - -56.0 (global route, the flow's written constraints)
     - -5,315.4 (same)
     - not kept
     - 1,359 buffers after the tree, 620 at global route
     - 26 cells at a quarter reserved (stopped); 0 at a fifth
     - 1 router marker when stopped
     - 98,189 cells at global route
   * - 12
     - 4a6dce4, flow ace022d from an empty build (the release run)
     - detailed route, ECO, GDS and the whole sign-off run
     - -13.3 (extracted)
     - -51.5 (extracted)
     - +140.0 (extracted)
     - 1,294 buffers after the tree, 612 at global route; -2.3 ps at SS in
       shift on ``scan_in[15]`` (extracted)
     - 0
     - 0 router markers; deck: no judged item fails
     - 98,620 cells, 56.4% of the core
   * - 13
     - 4a6dce4, flow 1a60c82: run 12's build through detailed routing, the
       ECO and everything after it again
     - ECO, GDS and the whole sign-off run
     - -15.0 (extracted)
     - -42.8 (extracted)
     - +148.0 (extracted)
     - +4.8 ps at FF (extracted)
     - 0
     - 0 router markers; deck: no judged item fails
     - 98,636 cells, 56.4% of the core
   * - 14
     - 4a6dce4, flow 1a60c82 with b7d4ba0: run 12's build through detailed
       routing, the ECO alone
     - ECO (no sign-off)
     - -10.2 (the ECO's extraction), one endpoint
     - -10.2 (same)
     - not kept
     - +5.0 ps (the ECO's extraction)
     - 0
     - 0 router markers
     - not kept
   * - 15
     - 4a6dce4, flow 72a7c2b from an empty build
     - detailed route, ECO (nothing to repair), GDS and the whole sign-off
       run
     - +19.7 (extracted)
     - 0
     - +157.3 (extracted)
     - 1,388 buffers after the tree (the log's 307 counts the second pass
       only), 132 at global route; +0.4 ps at FF in shift (extracted)
     - 0
     - 0 router markers; deck: no judged item fails
     - 98,330 cells, 56.3% of the core
   * - 16
     - 4a6dce4, flow of run 14 with a second ECO round (not merged): run
       14's ECO database
     - second ECO round, stopped in the incremental detailed route
       (DRT-1231)
     - -10.2 before the round, +15.2 by the repair's estimate
     - not kept
     - not kept
     - +5.0 ps (run 14's extraction)
     - 0
     - 377 markers in iteration 0, 374 in iteration 1
     - not kept

   * - 17
     - 4a6dce4, flow 9eb1b61 (release 1.1) from an empty build, with
       ``--release``
     - detailed route, ECO (nothing to repair), GDS and the whole sign-off
       run: SIGNOFF PASS
     - +19.7 (extracted)
     - 0
     - +157.3 (extracted)
     - 1,388 buffers after the tree (the log's 307 counts the second pass
       only), 132 at global route; +0.4 ps at FF in shift (extracted)
     - 0
     - 0 router markers; deck: no judged item fails
     - 98,330 cells, 56.3% of the core (databases identical to run 15's)

   * - 18
     - 4a6dce4 with the counter patch (release 1.2), ECO on run 17's final
       database
     - ECO route, four tries, each stopped in the router's second
       iteration (DRT-1231)
     - not run
     - not run
     - not run
     - not run
     - 0
     - 2,328 to 11,515 markers in iteration 0, 610 to 1,314 in iteration 1
     - 1,188 cells planned, 784 removed
   * - 19
     - as run 18, new cells beside the counters
     - ECO route, four tries, stopped as run 18; 346 of iteration 1's 538
       markers at clock wires under their non-default rule
     - not run
     - not run
     - not run
     - not run
     - 0
     - 3,682 in iteration 0, 538 in iteration 1
     - as run 18
   * - 20
     - 4a6dce4, flow ba1a364, from an empty build in a clean clone
     - release 1.1's stages through the hand-off views
     - as run 17
     - as run 17
     - as run 17
     - as run 17
     - 0
     - 0 router markers
     - databases and final netlist identical to run 17's
   * - 21
     - as run 19, the clock nets routed without their non-default rule
     - ECO to GDS and sign-off (``prach_counters``): 4 checks fail
     - -82.9 (extracted)
     - not kept
     - not kept
     - not kept
     - 0
     - 0 router markers; deck: well width (77 markers)
     - 1,188 cells added, 784 removed
   * - 22
     - as run 21, with a buffer at the driver of each start net that a
       cone reads and the removed cells' sites filled (flow a691419)
     - ECO to GDS and sign-off (``prach_counters``): 27 checks pass; hold,
       nets rerouted and the register comparison fail
     - +19.6 (extracted)
     - 0
     - +157.4 (extracted)
     - -0.9 ps at FF in shift (extracted)
     - 0
     - 0 router markers; deck: no judged item fails
     - 99,123 cells, 56.5% of the core; 1,577 added, 784 removed, 3,876
       nets rerouted
   * - 23
     - as run 22, with the scan input buffers in RVT
     - ECO to GDS; slack, electrical, frozen, LVS and goals only
     - +19.6 (extracted)
     - not kept
     - not kept
     - +0.4 ps at FF in every mode (extracted)
     - 0
     - 0 router markers; deck not run
     - as run 22
   * - 24
     - as run 22; release 1.1 on run 17's database
     - register comparison alone: error on release 1.2 (24a), pass on
       release 1.1 (24b), fail on 1.2 without the ``[[retimed]]`` entry
       (24c)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - as runs 22 and 17
   * - 25
     - as run 22, clock wires held through routing; crossing nets left to
       the router (25a) or routed anew where they cross on M1 (25b)
     - ECO route on 6 threads, no access-pin list; no sign-off
     - not run
     - not run
     - not run
     - not run
     - 0
     - 0 router markers in both; nets rerouted (from the DEF) 2,867 (25a)
       and 3,279 (25b)
     - as run 22
   * - 26
     - release 1.1 from an empty build (e344c12), then release 1.2's ECO
       at flow 5b1fe18 as run 25a, on 12 threads
     - both releases to GDS, views and sign-off with ``--release``: 1.1
       SIGNOFF PASS; 1.2 30 checks pass, rtl error (tool row)
     - +19.7 (extracted)
     - 0
     - +157.3 (extracted)
     - +0.2 ps at FF in every mode (1.2); +0.4 ps (1.1)
     - 0
     - 0 router markers; deck: no judged item fails
     - 99,123 cells; 1,577 added, 784 removed, 12 resized, 2,867 nets
       rerouted (1.2); 1.1's databases identical to run 17's
   * - 27
     - as run 26, at dcf371c
     - ``make signoff`` whole on run 26's build, sign-off runs one after the
       other: 1.1 SIGNOFF PASS; 1.2 30 checks pass, rtl error
     - +19.7 (extracted)
     - 0
     - +157.3 (extracted)
     - +0.2 ps at FF (1.2); +0.4 ps (1.1)
     - 0
     - as run 26
     - as run 26
   * - 28
     - release 1.3 (1.1 with ``eco/counters`` and ``eco/fixes``), flow 7ad0a8d
     - whole flow into an empty build folder, the ECO with its fallbacks
       and the SLVT stage, ``make fixes-signoff-run`` and own checks
     - +1.5 (extracted; -30.4 at global route, -7.6 after the ECO's
       reroute)
     - 0
     - +147.8 (extracted)
     - -11.7 ps in shift at FF (``scan_in[7]``), -2.9 ps in capture at FF
       (``cfg_wdata[18]``); func +5.1 ps
     - 0
     - 0 router markers
     - 99,676 cells
   * - 29
     - 4a6dce4 (release 1.1), flow 7ad0a8d
     - ``make finish`` into an empty build folder beside run 28, then the
       ECO stages again after their change
     - +19.7 (extracted, the ECO's reading)
     - 0
     - not read
     - +0.7 ps (the ECO's reading)
     - 0
     - 0 router markers
     - final database and netlist the same bytes before and after the ECO
       change
   * - 30
     - release 1.3 with the scheduler's encoding kept, flow d800033 to
       a92b606 and the changed-net routing after it
     - whole flow, the ECO with the mode hold cells; first with its full
       reroute, then routing the changed nets alone (stopped five times on
       DRT-1231, stopped during the sixth start); the register comparison alone on the
       placed netlist
     - -45.5 at global route, -25.5 routed (extracted), +2.8 after the
       ECO's repair on the old wires, -32.2 after its full reroute, -20.9
       after the SLVT stage; no final database
     - not kept
     - not read
     - after the full reroute -3.0 ps at FF in func, shift and capture
       (shift -7.1 ps before the delay cells)
     - 0
     - 0 router markers after the full reroute
     - register comparison on the placed netlist: 7 of 7 items pass
   * - 31
     - 4a6dce4 (release 1.1), flow a92b606
     - ``make finish`` on run 29's build after the ECO's mode hold change
     - +19.7 (the ECO's reading)
     - 0
     - not read
     - +0.7 ps (the ECO's reading)
     - 0
     - 0 router markers
     - final database and netlist the same bytes as run 29's
   * - 32
     - release 1.3 as run 30, flow e69cff8 with ``ECO_SKEW`` unset
     - the ECO stages on run 30's routed database, every net routed again
       on its kept global route
     - -25.5 before the ECO, -35.5 after it, -23.8 after the SLVT stage;
       no final database
     - not kept
     - not read
     - +7.0 ps at FF (func)
     - 0
     - 0 router markers, no DRT-1231 stop
     - 259 cells new, moved or resized
   * - 33
     - release 1.3 as run 30, flow 09a59b0
     - the ECO stages with the late capture clocks (``ECO_SKEW=1``), then
       ``make fixes-signoff-run`` until its lvs result
     - +4.4 after the clock delays (before routing); after the SLVT stage
       +8.6 read with six nets open, not used
     - not kept
     - not read
     - +2.5 ps at FF in every mode, read with six nets open
     - 0
     - 0 router markers; six delay buffer nets without guides left open
       (sign-off lvs)
     - 12 delay buffers ahead of 10 leaf cells
   * - 34
     - release 1.3 as run 30, ECO at flow 11607eb, SLVT stage and final
       report at 3e59888
     - the ECO stages on run 30's routed database, ``make
       fixes-signoff-run SIGNOFF_ARGS="--record -j 12"`` and ``make
       fixes-own-checks``
     - +5.3 (sign-off; -25.5 before the ECO, -41.0 after its reroute)
     - 0
     - not read
     - +1.7 ps at FF in func, shift and capture
     - 0
     - 0 router markers; sign-off routing, drc and lvs pass; SIGNOFF PASS (28 checks), own checks pass
     - 102,298 cells (own count), 12 delay buffers ahead of 10 leaf cells
   * - 35
     - 4a6dce4 (release 1.1), flow 3e59888
     - ``make finish`` on run 29's build after the ECO and SLVT stage
       changes
     - +19.7 (the ECO's reading)
     - 0
     - not read
     - +0.7 ps (the ECO's reading)
     - 0
     - 0 router markers
     - final database and netlist the same bytes as run 29's; GDS and SPEF
       differ in their sums (each carries the time it was written) and
       were not compared further
   * - 36
     - release 1.2 at aab6278
     - ``make eco-finish`` on a copy of release 1.1's build, then the
       register comparison alone
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - the comparison's error of runs 22 and 24a again (865 s)
   * - 37
     - release 1.3 at d259743
     - ``make fixes-finish`` from an empty build folder in a clean clone,
       ``make fixes-signoff-run SIGNOFF_ARGS="--release -j 12"`` and
       ``make fixes-own-checks``
     - +5.3 (sign-off)
     - 0
     - not read
     - +1.7 ps at FF in func, shift and capture
     - 0
     - 0 router markers; SIGNOFF PASS with ``--release`` (29 checks), own
       checks pass
     - final database, netlist and DEF the same bytes as run 34's

Records
-------

* ``01-first-synthesis.rst``: the first full-size synthesis and placement,
  the cell count against the plan, and the IFFT twiddle paths.
* ``02-placement.rst``: the reworked IFFT multipliers, the placed design and
  the worst paths that remain (runs 2 to 4).
* ``03-clock-tree.rst``: the first clock tree, its insertion and skew against
  the plan, and what is left to do (run 5).
* ``04-routing.rst``: the clock tree trials, the global route tries and the
  congestion they showed, detailed routing, and the first whole sign-off run
  (runs 6 to 8).
* ``05-second-routing.rst``: the second routed run from an empty build, the
  fixes for run 8's misses and the whole sign-off run (run 9).
* ``06-stage-tree.rst``: the register comparison, the clock trees built
  stage by stage and their trials, routing with no marker, the stopped ECO
  repair and the whole sign-off run (run 10).
* ``07-macro-straps.rst``: the IR drop at the macros and their own M5
  straps, the ECO on sign-off's constraints and its router stops, the
  clk_rx distribution, the chains stitched by leaf cell, the global route
  that stopped at the corridor's west end, and the whole sign-off run
  (run 11).
* ``08-release-run.rst``: stage one's fence sized for its buffers, the ECO's
  repair and reroute, and the release run's sign-off (run 12).
* ``09-eco-on-run-12.rst``: the ECO again on run 12's routed database with
  port buffers, load splitting and more setup margin, the HB delay cell
  that setup repair put on the worst path in runs 12 and 13, and the ECO
  without it (runs 13 and 14).
* ``10-whole-run-15.rst``: the fixes since 1.0 from an empty build, the ECO
  with nothing to repair, the sign-off (run 15), and a second ECO round on
  run 14's database with what it showed about the ECO's repair (run 16),
  and release 1.1 from an empty build to SIGNOFF PASS (run 17).
* ``11-eco-counters.rst``: release 1.2's counter ECO on release 1.1's final
  database, the plan of its changed cones, the router's stops on pins
  without access points and their cause, and the ECO's sign-off (runs 18
  to 23), with release 1.1 rebuilt once more from an empty build (run 20),
  the register comparison's error (run 24), fewer rerouted nets (run 25)
  and both releases from an empty build (runs 26 and 27).
* ``12-release-1-3.rst``: release 1.3 from RTL, the correlator path short
  after global routing, the ECO's stops on broken global routes and its
  fallbacks, the SLVT stage, and the sign-off with its hold misses in shift
  and capture (run 28), with release 1.1 rebuilt beside it (run 29).
* ``13-release-1-3-run-30.rst``: the cause of the register comparison's
  failure, the timing of shift and capture one mode and corner a session,
  the ECO's delay cells and its reroute, routing only the changed nets
  (run 30), and release 1.1 rebuilt after the change (run 31).
* ``14-release-1-3-runs-32-to-34.rst``: the ECO's reroute on kept global
  routes and the pin swaps behind its setup loss (run 32), late capture
  clocks for the correlator's lane sums and the delay buffer nets left open
  (run 33), the sign-off of run 34, and release 1.1 rebuilt after the
  change (run 35).
* ``15-release-1-3-run-37.rst``: release 1.2's register comparison again
  (run 36), and release 1.3 from an empty build folder to the same final
  database as run 34 and SIGNOFF PASS with ``--release`` (run 37).
