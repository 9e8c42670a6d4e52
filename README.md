# Frostburg-PRACH

Frostburg-PRACH is a multi-stream PRACH preamble analyzer for one 100G O-RAN
split-7.2x fronthaul port. It parses eCPRI U-plane traffic for up to eight
streams, buffers each PRACH occasion until all twelve PRBs have arrived,
correlates it against every configured length-139 Zadoff-Chu root with a
256-point IFFT, and reports each preamble above the noise floor with its
timing offset and power. The block runs clk_core at 1105.92 MHz, clk_rx at
805.664 MHz and clk_cfg at 125 MHz, has two OCCs and nine SRAM macros, and is
implemented flat in ASAP7 with OpenROAD-flow-scripts.

**Release 1.3** mends four RTL defects of release 1.2 and adds a check on
the laid-out design, in a new layout from RTL. Its RTL is release 1.1's
with two patches applied to a copy of the sources: release 1.2's counter
patch (`eco/counters`) and the mends (`eco/fixes`). The copy runs through
the frozen design's own flow in a build folder of its own (`make
fixes-finish`). Release 1.1's RTL is unchanged, its ECO takes none of the
steps added for release 1.3, and `make` still rebuilds its final database
and netlist byte for byte (runs 29 and 31). Release 1.3's layout runs the
patch through routing, then the ECO with late capture clocks for the
correlator's lane sums, delay cells for hold in shift and capture, and every
net routed again on its kept global route, then the SLVT stage (section
Release 1.3). **Release 1.3 passes sign-off**: run 37 built it from an empty
build folder at commit d259743, to the same final database, netlist and DEF
as run 34, and gave SIGNOFF PASS with `--release` (29 checks) with every own
check passing.

![Release 1.3](doc/images/final_fixes.png)

*Flops of release 1.3's final database (run 34, the same bytes as run 37's), coloured by unit: ingress
red, rx registers pink, occasion buffer orange, pass-through black,
correlator green, IFFT blue, detector brown, report queue yellow, core
registers light blue; macros dark grey. Wires are not drawn.*

## Release 1.3

### The change

| Defect in release 1.2 | Release 1.3 |
|---|---|
| At power-up, or when a domain leaves reset while `rst_cfg_n` is low, the clk_rx or clk_core target can perform a request that the register port has not yet cleared, with whatever its hold registers hold (a register write that no host made) | each domain takes `rst_cfg_n` through its own three-flop synchronizer and starts no register access while it is low; the port clears its requests before the pin rises, and the extra stage lets the request be seen low first |
| `rst_core_n` alone leaves the rx side of the occasion buffer running: PRBs are written, occasions complete and blocks age, and the clear after the release drops them uncounted | an rx side at RUN that sees the core side's HOLD goes to HOLD, so it is in clear for the whole core reset and counts every PRB in range as overflow |
| 0x282 and 0x283 count a root when its record goes to the detector, about 350 cycles before its summary is queued | the detector pulses both counters when it queues the summary (kind 10 or 11) |
| `STATUS` bit 0 falls once a job's last sample has left the correlator, while the job is still in the transform and detector | bit 0 also shows a summary reservation in the report queue, so it stays 1 until the summary is queued |

The patch `eco/fixes/rtl.patch` changes `prach`, `prach_cfg_target`,
`prach_occasion_rx_clear`, `prach_occasion_buffer` (its description),
`prach_scheduler`, `prach_detector`, `prach_report_queue` and
`prach_core_regs`. `eco/fixes/bench.patch` adds a test of each mend to the
bench, inside its twelve runs. Every new check but the power-up check fails
on release 1.2's RTL, and all pass on release 1.3's (Verification, section
Mends of release 1.3). The power-up defect itself shows in the four-state
check of the final netlist (`make xcheck-netlist`): every seed fails on
release 1.1's netlist and passes on release 1.3's (run 28). The patch also
keeps the scheduler's state register in its written encoding
(`fsm_encoding = "none"`), because the sign-off command's register
comparison found no partner for the flops of its one-hot recoding. The
specification and the interface description describe release 1.3.

The quasi-static `scan_en` of capture mode rests on the fall reaching every
scan enable before the OCC's launch pulse. `make scan-enable-final` now
measures it on each final database at SS with the extracted parasitics, as
an own check of every layout.

Release 1.3's ECO (`ECO_MODES=1`) also times shift and capture, one mode and
corner a session as sign-off does, and puts HB delay cells ahead of every
endpoint under 5 ps of hold before it routes (`flow/mode_hold.tcl`,
`flow/mode_timing.tcl`). On run 28's database these sessions read the
sign-off figures to 0.1 ps. With `ECO_SKEW=1` it first puts delay buffers
ahead of the leaf cells whose flops end logic-bound setup paths (the
correlator's lane sums), where the flops they clock have room on the paths
that they launch (`flow/useful_skew.tcl`), and its setup repair swaps no
pins. With `ECO_ROUTE=guides` it routes every net again on the global route
that it was first routed on, with new ones for the changed nets only. The
SLVT stage then times shift and capture again after its swaps. Release
1.1's ECO finds nothing to repair and takes none of these steps.

### Targets of release 1.3

Figures are run 37's: `make fixes-finish` in a clean clone of commit
d259743 with an empty build folder, then `make fixes-signoff-run
SIGNOFF_ARGS="--release -j 12"` and `make fixes-own-checks` on its final
database (record in `runs/15-release-1-3-run-37.rst`). Its final database
has the same bytes as run 34's, whose sign-off with `--record` wrote the
figures of `runs/signoff.csv` (record in
`runs/14-release-1-3-runs-32-to-34.rst`), and run 37's record check holds
them.

| Target | Limit | Measured (run 37) | Source |
|---|---|---|---|
| Function, patched RTL | all 12 runs pass | 18 of 18 items pass, 128 cycles per root | sign-off bench |
| Tests of the four mends | fail on release 1.2's RTL, pass on 1.3's | 9 checks fail on 1.2 and pass on 1.3; the power-up check passes on both from the bench's starts | bench on both RTL trees (run 28) |
| Function on the netlists | every run passes | 24 of 24 items, synthesized and final netlists | sign-off gatesim |
| Coverage | 90% of lines and branches | passes (3 of 3) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | sign-off mutants |
| Final netlist equal to the synthesized one | proved | passes (6 of 6) | sign-off equiv |
| RTL against the final netlist | every register | passes (7 of 7 items): the next states of 48,009 of 48,014 compare points proved, 5 rest on 20,000 random cycles, compared with `scan_en` at 0 | sign-off rtl |
| Clock-domain crossings | every crossing listed and structured | 13 of 13 pass | sign-off crossings |
| Setup, every mode, SS, TT, FF | WNS >= 0 | +5.3 ps at SS in func and capture (`u_detector.floor_sum[9]` to `u_detector.level_low_part[29]`); shift +229.4 ps | sign-off slack |
| Hold, every mode, SS, TT, FF | WNS >= 0 | +1.7 ps at FF in func, shift and capture (`u_detector.level_high_part[30]` to `u_detector.level_high_part[21]`) | sign-off slack |
| Insertion, SS late | at most 350 ps | clk_core 258.3 to 330.7 ps, clk_rx 215.5 to 240.0, clk_cfg 177.8 to 188.4, macro clock pins up to 295.7; scan_clk in shift 263.2 to 335.6 | own `make clocks-final` |
| Skew per domain | at most 80 ps | clk_core 72.4 ps at SS (the late capture clocks; 42.1 at FF), clk_rx 24.5, clk_cfg 10.6, scan_clk over all trees in shift 72.4 | own `make clocks-final` |
| Port registers from the mean | within 25 ps | clk_core -12.5 ps at SS, +9.3 at FF; clk_rx +7.3; clk_cfg -4.7; scan_clk in shift -13.7 | own `make clocks-final` |
| Clock slew at TT | at most 60 ps | none of 19,508 clock pins over, worst 52.3 ps | own `make clocks-final` |
| `scan_en` fall before the OCC's launch | every scan enable in time | clk_core +2,281.3 ps (13,337 pins), clk_rx +3,477.4 (3,243), clk_cfg on `scan_clk` +63,230.8 (130) | own `make scan-enable-final` |
| Slew, capacitance, fanout | none over | none over (19 of 19) | sign-off electrical |
| Routing, DRC, LVS | clean | no router marker after the ECO's reroute; routing (5 of 5) and lvs (7 of 7) pass; drc passes (3 of 3 items; the deck ran on 68 of 340 windows, and 29,586 markers in 16 rules that stock blocks break too are not judged) | sign-off |
| Static IR drop | at most 2.5% | VDD 1.50% (10.49 mV), VSS 1.82% (12.75 mV), macro power an estimate | sign-off ir |
| SLVT share | at most 28% | 7.9% (8,115 of 102,298 cells) | own `make cells-final` |
| Floorplan, utilization | as release 1.1 | passes; 52.8% at the floorplan, 56.9% of the core in cells and macros after routing | own `make floorplan-final`, `make cells-final` |
| Scan shift, final netlist | every chain | 16 chains, 1,113 shift cycles | own `make scan-final` |
| OCC pulses | two full-period pulses, no phase under half a period | without delays 192 of 192 pairs per OCC, every phase at least half the period; with SDF at SS and FF 192 of 192, no phase under the clean pulse | own `make occ-sim` |
| No unknown control output after reset | none | none in 4 seeds | own `make xcheck` |
| No unknown port output after power-up, final netlist | none | none in 6 seeds with clk_cfg 10 to 200 ns late; release 1.1's netlist fails in all 6 (Verification, section Mends of release 1.3) | own `make xcheck-netlist` |
| Formal checks | pass | counter rules, correlator reset and the detector's pending buffer (k-induction) proved | own `make proofs`, `make counter-proofs` |
| Power at the workload | recorded | 98.2 mW at TT (SRAM macros an estimate) | sign-off power |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS** with `--release` (29 checks pass, the record check among them, and the rest have nothing to judge), and every own check passes | `make fixes-signoff-run` |

### Closed and open in release 1.3

**Release 1.3 passes sign-off** (run 37, from an empty build folder). Closed: the four RTL defects, with tests that fail on
release 1.2's RTL (the bench's power-up check aside, whose defect the
netlist four-state check shows), the check of `scan_en` against the OCCs'
launch on every layout, the register comparison on the final netlist (the
scheduler's encoding kept), the detector's proof, hold in shift and capture
(the ECO's mode delay cells), and setup on the correlator's lane sums (late
capture clocks).

Open or thin:

- The ECO's setup repair judges the nets that it creates or rewires
  without their wires. Pin swaps are now off, but in run 34 one of its gate
  clones drove 16 loads at 100 ps once routed and took setup to -41.0 ps,
  which the SLVT stage mended (223 cells). Buffering and cloning are still
  on.
- The late capture clocks break the plan's rule of equal stage counts at
  10 leaf cells (specification, section Clock trees). clk_core skew is
  72.4 ps at SS against the 80 ps limit, where run 28 had 38.2 ps, and the
  choice of delays rests on timing without the new nets' wires, which the
  SLVT stage corrects only by Vt.
- The timing ECO does not route the changed nets alone, as release 1.2's
  functional ECO did: on release 1.3's database that stopped on DRT-1231
  in run 30. Every net is routed again on its kept global route instead,
  with no stop in runs 32 to 34.
- The bench's power-up check cannot show the power-up defect from the
  bench's own starts (Verification, section Mends of release 1.3). The
  netlist four-state check shows it.
- The four-state check on the RTL (`make xcheck`) takes the else branch of
  an `if` whose condition is unknown. The netlist run covers the power-up
  case; the RTL run is unchanged.
- `make signoff` has not been run whole since release 1.3's flow changed.
  Run 37 ran its release 1.3 half from an empty build folder. Release 1.1's
  half was last rebuilt by `make finish` in run 35, to the same final
  database and netlist as its signed-off runs, and was not signed off again.

## Release 1.2

Release 1.2 made the 17 event counters saturate at 0xFFFF and clear on a
write, as a functional ECO on release 1.1's final routed database (commit
5b1fe18, run 26). It was not signed off: the sign-off command's register
comparison ended with an error, listed then as a fault of the command, and
every other check passed (hold +0.2 ps, setup +19.7 ps). Run 36 rebuilt it
at commit aab6278 and ran the comparison again with the same command
(signoff 1.6d), and it ended with the same error. Release 1.3 carries
its counter patch (`eco/counters/rtl.patch` and `bench.patch`) into a new
layout, so the ECO's own scripts (`flow/eco_cones.py`, `flow/eco_generic.tcl`,
`flow/eco_functional.tcl`, `flow/eco_route.sh`, `scripts/check_eco_scope.py`,
`signoff/prach_counters.toml` and `signoff/prach_counters.removed.toml`)
stay in the tree outside the build and CI. They run at commit aab6278
(`make eco-counters`, `make eco-signoff-run`, `make eco-own-checks`), whose
README gives release 1.2's targets table. The record of the ECO is
`runs/11-eco-counters.rst`, and the integration notes keep run 26's worst
paths of release 1.2.

## Release 1.1

**Release 1.1 is signed off.** Run 17 took commit 9eb1b61 (release 1.1, RTL
4a6dce4) from a clean clone into an empty build folder with `make signoff
SIGNOFF_ARGS="--release -j 12"` and gave SIGNOFF PASS (29 checks pass, the
rest have nothing to judge) in 1 h 32 min, with every one of the project's
own checks passing. Setup and hold close in func, shift and capture at SS,
TT and FF with extracted parasitics and 5% OCV (setup +19.7 ps, hold +0.4
ps). Its routed database and final netlist are byte for byte those of run
15, the first whole run of this design (commit 72a7c2b), whose sign-off
failed only because nothing failed any more under the last pending row.
That row was removed in commit 3f20952. Every sign-off figure of run 17
equals run 15's but one simulation time, and the figures below are run
15's. Run 26 built release 1.1 once more from an empty build
folder, at commit e344c12 and then 5b1fe18 (section Release 1.2), and gave
SIGNOFF PASS with `--release` (29 checks) and every own check, on placed,
routed and final databases and a final netlist byte for byte run 17's.

Run 15 is the first whole run with every change made for release 1.0's
misses (run 12): a buffer on every scan input, the Gray pointer bound kept
whole through the scan swap, the ECO's port buffers, load splitting, setup
margin and HB cell rule, and six times the tools' usual time at sign-off.
Its ECO found nothing to repair on the routed database, so no net was
routed a second time.

Layout figures below are run 15's (record in `runs/10-whole-run-15.rst`;
release 1.0's run 12 in `runs/08-release-run.rst`, runs 13 and 14 in
`runs/09-eco-on-run-12.rst`), and RTL figures come from commit 4a6dce4 or
4adce20 as a row says.

**RTL freeze:** the RTL is frozen at commit 4a6dce4, the last commit that
changed `rtl/`. From here on an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit message. The die is
164.7 x 197.1 um (32,462 um2, against the 32,500 um2 limit) and the core
162.54 x 194.94 um (31,686 um2).

![Final database](doc/images/final.png)

*Flops of the final routed database of run 15, coloured by unit: ingress red,
rx registers pink, occasion buffer orange, pass-through black, correlator
green, IFFT blue, detector brown, report queue yellow, core registers light
blue; macros dark grey. Wires are not drawn. The picture of the global
placement of commit 833d829 is `doc/images/placed.png`.*

### Targets of release 1.1

Layout figures are from run 15. "Sign-off" means the sign-off command's
whole run in `make signoff` of run 15; "own" means the project's check in
the same `make signoff`, on the same database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function (self-checking bench, 12 runs) | all pass | 18 of 18 items pass | sign-off bench, run 15 (RTL 4a6dce4) |
| Function on the netlists | every bench run passes | 24 of 24 items pass, synthesized and final netlists | sign-off gatesim, run 15 |
| Sustained rate | at most 128 clk_core cycles per root | 128 | sign-off bench, run 15 |
| Coverage | 90% of lines and branches | 98.4% lines, 95.5% branches (in CI too) | sign-off coverage, run 15 |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% (28 of 30), 85% in control (17 of 20); of the five survivors one is proved and one checked for 320 cycles, three stay listed as misses | sign-off mutants and own `make proofs`, run 15 |
| OCC pulses | exactly two full-period pulses per capture trigger, no phase under half a period | 192 of 192 pairs per OCC at SS and FF, no phase at a mode change shorter than a clean pulse at the same output; the clean pulse's own shortest low phase at SS is 442.45 ps on clk_core and 611.04 ps on clk_rx, 9.7 and 9.6 ps under half the period, from the clock path's rise and fall delays | own `make occ-sim` on the final netlist with SDF, run 15: passes against the clean pulse, not against half the period |
| No unknown control output after reset | none | none in 4 seeds | own `make xcheck`, run 15 |
| Scan shift through every chain, final netlist | every bit of 16 chains | 16 chains, 1,113 shift cycles, no wrong bit | own `make scan-final`, run 15 |
| Setup at SS, FF and TT, every mode | WNS >= 0 | +19.7 ps at SS in func and capture (`u_ifft.stage_pair[0].ram_delay.u_delay.two_lanes.held_in[29]`); shift +109.7 ps | sign-off slack, run 15 |
| Hold at SS, FF and TT, every mode | WNS >= 0 | +0.4 ps at FF in shift (`scan_in[2]` to `u_detector.floor_sum[10]`); func and capture +0.7 ps at FF | sign-off slack, run 15 |
| Insertion, pin to every flop and macro clock pin, SS late | at most 350 ps | clk_core 254.7 to 288.3 ps, clk_rx 218.2 to 243.7, clk_cfg 177.8 to 186.2, macro clock pins up to 295.9; scan_clk in shift 262.4 to 303.8 | own `make clocks-final`, run 15 |
| Skew per domain, every mode | at most 80 ps | clk_core 33.7 ps at SS; clk_rx 25.5; clk_cfg 8.4; scan_clk over all trees in shift 41.3 | own `make clocks-final`, run 15 |
| Port registers from their domain's mean (R14) | within 25 ps | clk_core -9.4 ps at SS and +8.0 at FF; clk_rx -5.4; clk_cfg +4.7; scan_clk in shift +21.4 | own `make clocks-final`, run 15 |
| Clock slew at TT | at most 60 ps | none of 19,376 clock pins over, worst 55.4 ps at `core_clock_tree_1_11/A` | own `make clocks-final`, run 15 |
| Slew, capacitance, fanout (Liberty and SDC) | none over | none over, every input with its port buffer | sign-off electrical, run 15 |
| Routing on M1 to M7, M8 and M9 power | no router marker, no open or short | no marker after detailed routing; sign-off routing passes (0 of 99,333 signal nets open) | detailed route and sign-off routing, run 15 |
| GDS equal to the database | all shapes | passes | sign-off lvs, run 15 |
| Final netlist equal to the synthesized one | proved | passes (compared with scan_en at 0) | sign-off equiv, run 15 |
| RTL against the final netlist | every register | passes: 15,648 of 15,653 registers' next states proved, the rest with no difference in 64 random runs of 20,000 cycles | sign-off rtl, run 15 |
| Clock-domain crossings | every crossing listed and structured | 13 of 13 items pass | sign-off crossings, run 15 |
| SLVT share | at most 28% of cells | 10.9% (10,767 of 98,330 cells) | own `make cells-final`, run 15 |
| Aspect ratio | about 1.2:1, long side north-south | 164.7 x 197.1 um die, 1.20:1 | own `make floorplan-final`, run 15 |
| Starting utilization | 53% | 53.0% at the floorplan; 55.9% of the core in cells and macros after routing | own `make floorplan-final` and `make cells-final`, run 15 |
| Die area | at most 32,500 um2 | 32,462 um2 | sign-off goals, run 15 |
| Placed instances | planned 100,000 cells (the first estimate of 50,000 did not hold at two lanes) | 98,330 cells after routing, fill, taps and decaps aside | sign-off placement, run 15 |
| Power at the workload | recorded | 97.5 mW at TT, of which SRAM macros 54.5 mW (an estimate) and clock 10.9 mW; sign-off power passes | sign-off power, run 15 |
| Static IR drop per rail, bump feed points | at most 2.5% | VDD 1.50% (10.49 mV) at the occasion buffer's slice 0 macro, VSS 1.82% (12.76 mV) at slice 3 (the macros' power is an estimate) | sign-off ir, run 15 |
| DRC (the kit's deck) | clean | every judged item passes; the deck ran on 68 of the die's 340 windows, and 29,355 markers lie in 16 rules that stock blocks break too, which are not judged | sign-off drc, run 15 |
| Whole sign-off run | SIGNOFF PASS in all three modes | run 17, from an empty build of 9eb1b61 with `--release`: SIGNOFF PASS (29 checks), own checks pass; run 15: completed in func, shift and capture at SS, TT and FF, 27 checks pass and slack failed only on its stale pending row; after that row was removed, the release run on run 15's build gave SIGNOFF PASS (29 checks) | `make signoff SIGNOFF_ARGS="--release -j 12"`, run 17; `make signoff`, run 15 |

The planned size is 100,000 cells, twice the specification's first
estimate, because the IFFT needs about 4,000 delay-line flops and six
complex twiddle multipliers at two lanes. `LANES = 1` would halve the
sustained rate below the specification's one root per 128 cycles (runs 1
to 3).

### Closed and open in release 1.1

Closed: specification and interface description, bit-exact reference model,
RTL of every unit (frozen), the self-checking bench with coverage (in CI),
mutants and formal checks of the survivors, SDC for func, shift and capture,
the flow from RTL to GDS with scan chains, clock trees built stage by stage,
routing on M2 to M7 with no marker, a power grid to M9 with bump feed points,
the ECO stage, the hand-off views (`make views`), the OCC simulation on the
final netlist, and the whole sign-off run in `make signoff` with the
project's own checks beside it. Run 15 closed setup and hold in every mode
and corner, and the port buffers of the scan inputs, beside run 12's closure
of static IR drop (R19), clock slew at TT and the pass-through corridor's
west end, and run 10's closure of clock insertion and skew in every mode
(R18), the trunks' width rule (R17) and the FIFO pointer bound (R16).
`signoff/pending` is empty and has been removed.

Still open or thin:

- Hold in shift has +0.4 ps at FF on `scan_in[2]`, the smallest margin of
  the run. A new placement can take it below zero.
- When the ECO has to repair, it routes every signal net again, and its
  setup repair judges the nets it changes on estimates. In runs 12 to 14
  that left setup misses of 10 to 15 ps. A second round that routes only
  the touched nets stopped with DRT-1231 on run 14's database (run 16), as
  an incremental route had on run 10's. Runs 15 and 17 needed no repair.
- Three of the five surviving mutants have no test or proof and stay listed
  as misses in `doc/verification.rst`; one is proved and one is checked for
  320 cycles.
- The OCC's clean pulses have low phases 9.7 ps (clk_core) and 9.6 ps
  (clk_rx) under half the period at SS, from the clock path's rise and fall
  delays. Since release 1.2, `make occ-sim` also runs the bench on the final
  netlist without delays, where every phase is held to half the period, and
  the integration notes give the duty-cycle distortion.

## Building and testing

The test command is:

    .ci/run

It calls `make ci`, which runs the sign-off command's lock, design, bench,
coverage and mutant checks beside the flow, takes the design through global
placement, then checks the placed database for unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies and the FIFO
pointer bounds, runs `signoff run signoff/prach.toml --early` on it, and
holds it to the floorplan and scan targets. Coverage (90% of lines and
branches) is part of it.

CI does the same for release 1.3 beside it: `make fixes-bench` runs the
sign-off command's bench, coverage and mutants on the patched copy with
`signoff/prach_fixes.toml`, `make fixes-place` takes that copy through
global placement in `build/fixes/flow`, and `make fixes-placed-checks`
runs the same checks on its placed database. With both releases, `make ci`
took 1,311 s on a clean clone of commit 65ee2c6 on an idle machine, and
3,077 s on a clean clone of b0fe767 at low priority beside run 30's ECO on
twelve threads.

The whole sign-off is a separate command, too long for CI (three to four
hours on 8 to 12 threads):

    make signoff

It builds and signs off both releases from RTL, release 1.1 in
`build/flow` and release 1.3 in `build/fixes/flow`, runs `signoff run
signoff/prach.toml` with the own checks of both releases, and then `signoff
run signoff/prach_fixes.toml` with release 1.3's hand-off views (`make
fixes-views`, into `build/fixes/flow/views/`). Release 1.3's own checks
(`make fixes-own-checks`) are release 1.1's, run on its build, with the
counter proof of the patched register blocks (`make counter-proofs`) and
the four-state power-up check of its final netlist (`make xcheck-netlist`),
which release 1.1's netlist fails (section Release 1.3).

For each release, it takes the design from RTL through the clock tree
(`make cts`), global routing with repair (`make grt`), detailed routing
(`make route`), the post-route ECO (`make eco`; `ECO_REPAIR=0` measures
only; release 1.3 also sets `ECO_MODES=1`, which mends hold in shift and
capture, `ECO_SKEW=1`, which delays the clocks of flops that end
logic-bound setup paths, and `ECO_ROUTE=guides`, which routes every net
again on its kept global route) and its SLVT swaps on paths still short of setup (`make eco-vt`), the
final report and GDS (`make finish`) and the hand-off views (`make
views`). It then runs
`signoff run signoff/prach.toml` beside the project's own checks on the
routed design: the scan shift simulation on the final netlist
(`make scan-final`), the OCC simulation on the final netlist with SDF at SS
and FF (`make occ-sim`), the four-state check (`make xcheck`), the formal
checks of the surviving mutants (`make proofs`), insertion, skew,
port-register offsets, clock slew and slack from the extracted parasitics
in every mode (`make clocks-final`), the SLVT share (`make cells-final`) and
the floorplan rules (`make floorplan-final`) and the fall of `scan_en` at
every scan enable against each OCC's launch (`make scan-enable-final`). It
fails if any of them fails.
The sign-off command writes its timing reports per mode and corner under
`build/signoff/prach/timing/`, and `build/signoff/ir_worst.txt` lists the
worst static IR drop per rail with its instances. `make report-excerpts`
takes the worst path of each mode and check and the worst IR drop per rail
from those reports into `doc/signoff_reports.inc`, which the integration
notes include (`SIGNOFF_OUT` names the sign-off output folder, by default
`build/signoff/prach`, and `REPORT_RUN` the run). Each stage is redone only
when the content of its inputs changes (`flow/stage.py`).

The block is flat, so its timing at sign-off is flat timing of the whole
design by the sign-off command itself; there is no timing model of a
partition in the way.

### Hand-off views

`make views` writes them from the final database into `build/flow/views/`.
None of them is committed.

| View | File | Written by |
|---|---|---|
| GDS | `prach.gds` | the flow's GDS step, copied |
| LEF abstract, pins on the floorplan's layers and positions | `prach.lef` | `flow/write_views.tcl` (`write_abstract_lef`) |
| Liberty at SS, TT and FF, one session a corner | `prach_slow.lib`, `prach_typical.lib`, `prach_fast.lib` | `flow/write_views.tcl` (`write_timing_model`) |
| Scan-inserted netlist | `prach.v` | the flow's final report step, copied |
| SPEF for SS, TT and FF | `prach_SS.spef`, `prach_TT.spef`, `prach_FF.spef` | the flow's extraction, copied; the kit has one set of extraction rules, so the three are the same |
| SDC of each mode, plain, with the port budgets resolved | `prach_func.sdc`, `prach_shift.sdc`, `prach_capture.sdc` | `flow/write_views.tcl` (`write_sdc`) |

The Liberty models' figures rest partly on the abstract, typical-only SRAM
models and are estimates. The notes for the chip team are in
`doc/integration.rst`, the OCC pulse description in `doc/occ_pulses.rst` and
the scan description in `doc/scan.rst`.

Other targets: `make synth`, `make floorplan`, `make place`,
`make timing-place` (worst paths per mode after placement repair),
`make check-clocks` (the clock check on the built tree; `make clocks-final`
and `make check-clocks` take another build's results folder as
`CLOCKS_RESULTS` and write to `CLOCKS_REPORT` and `CHECK_CLOCKS_REPORT`),
`make picture` and
`make picture-final` (the placed and final pictures), `make bumps` (the IR
feed points, from the floorplan), `make scan-doc` (the scan chain table,
traced again and compared). `python3 tests/gen_cases.py` regenerates the
bench's cases from the model, `python3 model/check_model.py` checks the
model, and `python3 scripts/pin_map.py` regenerates the pin map of the
integration notes.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-
scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, SBY with Z3 (the formal checks), Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`) and Python 3 with NumPy.

## Release

Release 1.3 **passes sign-off**. Its sign-off configuration,
`signoff/prach_fixes.toml`, includes the same locked limits as release 1.1
and judges the build of the patched copy in `build/fixes/flow`. The release
run, run 37, built commit d259743 in a clean clone with an empty build
folder (`make fixes-finish`, 2 h 46 min) and gave SIGNOFF PASS with
`--release` (29 checks pass, among them the record check against run 34's
figures; frozen, antenna, rebuilt, levels and faults have nothing to judge),
and every own check of `make fixes-own-checks` passed on the same
database. Release 1.3 is commit d259743. Its final
database, netlist and DEF have the same bytes as run 34's. `signoff/pending`
holds only release 1.2's `tool:` row. The hand-off views of 1.3 are those
that `make fixes-views` wrote from run 37's database.

Release 1.2 was made from commit 5b1fe18 and was not signed off (section
Release 1.2). Its ECO runs at commit aab6278.

Release 1.1 is commit 9eb1b61. It holds the RTL, constraints, flow and
sign-off configuration of commit 3f20952, which differs from run 15's commit
72a7c2b only by the removed pending row and run 15's figures in
`runs/signoff.csv`. The release run, `make signoff SIGNOFF_ARGS="--release
-j 12"` on run 15's build at commit 3f20952, gave SIGNOFF PASS in 41 minutes
(29 checks pass, among them the record check against run 15's figures;
frozen, antenna, rebuilt, levels and faults have nothing to judge), and the
project's own checks passed beside it. Run 17 then built 9eb1b61 itself from
an empty build folder with the same command and gave SIGNOFF PASS again, on
a routed database identical to run 15's (record in
`runs/10-whole-run-15.rst`). The hand-off views of 1.1 are those that `make
views` writes from that database.

Release 1.0 was commit 74ebd24, with the design of commit ace022d and run
12's records. Run 12 gave SIGNOFF FAIL, so 1.0 was not signed off.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification, OCC pulse description, scan description, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` is the compile order |
| `model/` | bit-exact reference model and its self-check |
| `tb/` | the top-level bench and the behavioural SRAM models |
| `tests/` | the case generator and the generated cases |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, Tcl hooks and the floorplan generator |
| `scripts/` | checks on the placed design, the layout picture, and the generators of the pin map and scan chain tables |
| `verify/` | OCC netlist simulation and four-state check |
| `signoff/` | sign-off configurations of release 1.1 (`prach.toml`), 1.3 (`prach_fixes.toml`) and 1.2 (`prach_counters.toml`, outside the build), and the locked limits |
| `eco/` | the patches of releases 1.2 (`counters`) and 1.3 (`fixes`) and their design descriptions for sign-off |
| `runs/` | table of runs and a record of each run that decided something |
