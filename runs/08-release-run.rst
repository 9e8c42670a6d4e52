Run 12: stage one's fence holds its buffers, and the release run
================================================================

Run 11 stopped at the west end of the pass-through corridor. Each
``pass_in`` bit needs a port buffer and two or three hold buffers there,
because in shift the clk_core tree arrives about 35 ps after scan_clk's mean
at the fast corner (with OCV), and the tester's inputs count from that mean.
Stage one's fence was 8.1 um wide and its 272 flops filled it, so the
buffers went just east of it. Every input then ran from its pin east out of
the fence to its buffers and back to its flop, beside the flop's own output
to the east. In run 11's global route 962 of the 1,084 buffers on these
inputs stood outside the fence, in the 10 um east of its edge where global
routing overflowed.

Stage one's fence is now 16.2 um wide (300 sites), about twice the area of
the flops and their buffers, and stage two's stays at 8.1 um. Global routing
again keeps the platform's quarter of each layer. Nothing else changed from
run 11's flow. Run 12 is the release run: ``make signoff
SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit ace022d (RTL
4a6dce4), with ``build/`` linked to an empty folder. It took 3 h 4 min.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 11
     - run 12
   * - buffers on ``pass_in`` at global route, inside stage one's fence
     - 122 of 1,084
     - 612 of 1,025, and 139 more on its edge
   * - global route after repair, a quarter reserved
     - 26 cells one track over (GRT-0232)
     - no overflow
   * - detailed route
     - 1 marker at iteration 46 after two hours (a fifth reserved), stopped
     - 0 markers after 7 iterations (2,116 s)
   * - hold buffers after the tree and at global route
     - 1,359 and 620
     - 1,294 and 612

Stage times were 228 s for synthesis, 71 s for the floorplan, 454 s for
placement, 675 s for the tree step, 1,200 s for global routing, 2,116 s for
detailed routing, 2,370 s for the ECO and 282 s for the final report and
GDS. Sign-off ran for 3,260 s beside the project's own checks.

The ECO
-------

This is the first run whose ECO repaired and routed again. On the routed
database it timed the functional constraints with extracted parasitics::

    before the ECO: setup WNS -34.3 ps, hold WNS 0.7 ps
    [INFO FLW-0924] 63 slew and load limits exceeded
    [INFO RSZ-0034] Found 1 slew violations.
    ...
    after the ECO: setup WNS -13.3 ps, hold WNS 4.4 ps

Setup repair took 44 endpoints to +5.7 ps with 17 resized cells and one
buffer, and hold repair put 3 buffers on a phase table's ``wd_in``. The
wires of all 99,578 signal nets were then removed and routed again from the
global route's guides: 26,035 markers in iteration 0 and none after
iteration 7, in 30.5 minutes. With the new wires the worst setup slack fell
back to -13.3 ps, 19 ps below what the repair had reached. The worst path
runs through an HB1xp67 delay cell that the repair put in as a split
buffer, which runs 13 and 14 traced (``09-eco-on-run-12.rst``). ``repair_design``
read wire load models with the extracted parasitics in (EST-0027) and found
one net over its slew limit. Its one buffer was the one that mattered,
because sign-off's slew items all pass.

Sign-off
--------

``SIGNOFF FAIL``: 23 checks pass, gatesim and ir fail, and rtl, slack and
electrical are open.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Run 12
   * - slack
     - setup -13.3 ps at SS in func and capture, 8 endpoints (TNS -51.5 ps),
       five in the IFFT's twiddle multipliers and three at the correlator's
       ``in_re``, the worst from
       ``u_ifft.stage_pair[0].lane_second.lane_ii[1].u_butterfly.out_re[15]``
       to the twiddle multiplier's ``sum_re[30]``; hold -2.3 ps at SS in shift
       on ``scan_in[15]``; every other mode and corner passes
   * - electrical
     - fails only on port buffers: ``scan_in[3]`` and ``scan_in[15]`` meet
       their first flop's SI pin directly. No pin is over its slew,
       capacitance or fanout limit
   * - ir
     - VDD 1.52% (10.62 mV) at the occasion buffer's slice 0 macro, VSS
       1.82% (12.77 mV) at slice 3, against 2.5%. The check fails only on
       the pending row of run 10's 3.00% and 3.30%, which this run made stale
   * - gatesim
     - 21 of 24 items. The reset tests ``rst_rx`` and ``rst_cfg`` on the
       final netlist gave no verdict within the command's 20 minutes, and
       ``occ`` was then not run
   * - rtl
     - 1,214 of 15,654 registers differ or have no partner, as in run 10's
       whole run (listed as a fault of the command)
   * - everything else
     - passes: bench, coverage, mutants, equivalence, crossings, routing,
       the kit's DRC deck, LVS, power (97.9 mW), clocks and the rest

The final-netlist reset tests are long. In run 10 they took 1,047 to 1,125
s of their 1,200 s, on a machine that ran nothing else. Run 12's sign-off
shared the machine throughout with the ECO of a second build of the same
routed database (8 threads, later 12), so these runs got less of a core and
ran past their time. The sign-off configuration now gives every tool six times
its usual time in place of four.

The two scan inputs without a port buffer come from the order of the flow.
The placer buffers the ports when global placement starts, but the scan
inputs have no load until the chains are stitched after it, so they only had
a buffer where hold repair happened to put one. ``scan_in[15]``'s miss of
2.3 ps in shift is the same cause.

The project's own checks all pass on run 12's database. ``make
clocks-final`` reads clk_core at 254.3 to 290.6 ps at SS (skew 36.2 ps),
clk_rx at 213.5 to 240.6 ps, clk_cfg at 175.7 to 184.5 ps, macro clock pins
up to 295.7 ps, and scan_clk in shift over all three trees at 260.0 to 296.7
ps (skew 36.7 ps). Port registers lie within 10.9 ps of their means in func
and 18.4 ps in shift. No clock pin is over 60 ps at TT, with the worst at
56.6 ps on ``core_clock_tree_1_10/A``, so the clock slew miss of runs 9 and
10 is closed, with no change to clk_core's second level. The scan shift
through all 16 chains (1,113 shift cycles), the OCC simulation on the final
netlist with SDF at SS and FF, the four-state check, the formal checks of
the surviving mutants, the SLVT share and the floorplan rules pass too.

What failed or was not checked
------------------------------

* Setup misses by 13.3 ps after the ECO's reroute, and hold by 2.3 ps on a
  scan input without a port buffer.
* Two final-netlist gate simulations ran past their time while another run
  shared the machine, so gatesim has no verdict on ``rst_rx``, ``rst_cfg``
  and ``occ`` from this run.
* The register comparison fails in the whole run again. Run alone on run
  12's database (``signoff run signoff/prach.toml --only rtl`` with its own
  ``--out``) it passes all 7 items in 630 s, with 15,648 of 15,653
  registers proved and 5 compare points on 20,000 random cycles, as it did
  on run 10's. It stays listed as a fault of the command.
* ``signoff run signoff/prach.toml --release`` was not run, because the run
  did not give SIGNOFF PASS.
