# Frostburg-PRACH

Frostburg-PRACH is a multi-stream PRACH preamble analyzer for one 100G O-RAN
split-7.2x fronthaul port. It parses eCPRI U-plane traffic for up to eight
streams, buffers each PRACH occasion until all twelve PRBs have arrived,
correlates it against every configured length-139 Zadoff-Chu root with a
256-point IFFT, and reports each preamble above the noise floor with its
timing offset and power. The block runs clk_core at 1105.92 MHz, clk_rx at
805.664 MHz and clk_cfg at 125 MHz, has two OCCs and nine SRAM macros, and is
implemented flat in ASAP7 with OpenROAD-flow-scripts.

**Release 1.2** makes the 17 event counters saturate at 0xFFFF and clear on
a write, as a functional ECO on release 1.1's final routed database. Its RTL
change is a patch in `eco/counters`, applied to a copy of the sources, and
`make eco-counters` synthesizes the patched copy, plans the copy of each
changed cone into the database, places and routes the new cells with every
start cell in place, and writes the final database and GDS. Release 1.1's
RTL and scripts are unchanged, and `make` still rebuilds its database
byte for byte (runs 20 and 26). Run 26 built both releases from an empty
build folder: release 1.1 gave SIGNOFF PASS again, and release 1.2 passes
30 sign-off checks and every own check, but is **not signed off**, because
the sign-off command's register comparison ends with an error that
`signoff/pending` lists as a fault of the command (section Release 1.2).

![Release 1.2](doc/images/final_counters.png)

*Flops of release 1.2's final database (run 26), coloured by unit as
below, with the ECO's new cells in magenta beside the rx counters (pink,
north-east) and the core counters (light blue, east).*

## Release 1.2

### The change

| Counter behaviour | Release 1.1 | Release 1.2 |
|---|---|---|
| event at 0xFFFF | wraps to 0 | stays at 0xFFFF |
| write to a counter's address | refused, `cfg_err` high, no effect | accepted, clears the counter, data ignored |
| event and clear in one cycle | (no clear) | counter reads 1 |
| writes to `ID` and `STATUS` | refused | refused |

The specification (section Registers) and the interface description
(section Registers) describe 1.2 and say what 1.1 did. The patch
`eco/counters/rtl.patch` changes `prach_rx_regs` and `prach_core_regs`, and
`eco/counters/bench.patch` the bench, model, case generator and cases. The
bench keeps its 12 runs and all of 1.1's items, and the new checks ride in
them (counters driven to 0xFFFF in both domains, clears of saturated and
counting counters beside neighbours, clears right after each reset, and
refused writes to `ID` and `STATUS`). What the ports cannot show (an event
in the clearing cycle is kept) is proved on the RTL by `make eco-proofs`.

### How the ECO is made

`make eco-counters` runs on an existing build of release 1.1 and leaves its
stages alone:

1. `eco-synth` synthesizes the patched copy with 1.1's own script.
2. `eco-generic` and `eco-plan` (`flow/eco_cones.py`) compare both designs
   endpoint by endpoint before technology mapping, by structure, random
   simulation and ABC's `cec`, and plan the copy of every changed cone from
   the patched netlist into the database: 292 changed endpoints (272 counter
   bits, 2 error flags, 18 clock gate enables), 1,188 new cells, 784 old cone
   cells removed. The plan also writes the patched netlist (1.1's
   synthesized netlist with the new cones), which sign-off takes as the
   synthesized netlist.
3. `eco-route` (`flow/eco_functional.tcl`) applies the plan, buffers each of
   the 389 start nets that the cones read at its driver, places the new
   cells beside the counters with every start cell locked, routes the nets
   whose pins changed, swaps the scan input buffers to RVT, and puts the
   fill back.
4. `eco-finish` writes the final database, netlist, SPEF and GDS, and
   `make eco-views` the hand-off views into `build/eco/counters/views/`,
   as for release 1.1.

In run 26 the five steps took 19 minutes (route 559 s).

Routing only the changed nets first stopped eight times on pins of
untouched cells without access points (DRT-1231), as 1.1's ECO had on runs
10 and 16. Read back from the routed database, the clock nets' non-default
rule made 346 spacing markers at clock wires all over the die, and the
router ripped up untouched nets around them. The ECO now routes with that
rule off, and puts it back after. Each clock net keeps its own wire with
the rule where the router left its shapes alone, which was every one in run
26. Nets that only cross a new cell keep their wires too, and the router
rips up the few that conflict with a new pin (66 in run 26). Routing ends
with no marker in its fourth iteration, and the ECO reroutes 2,867 nets
(record in `runs/11-eco-counters.rst`).

### Targets of release 1.2

Figures are run 26's. A clean clone of commit e344c12 built release 1.1
into an empty build folder (`make finish views`, 71 minutes). The clone was
then brought to commit 5b1fe18, whose changes touch only the ECO's scripts,
the Makefile's view, ECO and sign-off targets, the pending list and
documents, and `make signoff SIGNOFF_ARGS="--release -j 12"` wrote both
releases' views, made the ECO and ran both sign-off configurations with
every own check (64 minutes). Release 1.1's stages were not redone, since
the content of their inputs is unchanged. In that run
the kernel killed release 1.2's sign-off for memory, beside 1.1's and the own
checks, so `make eco-signoff-run SIGNOFF_ARGS="--release -j 12"` ran it again
alone on the same build (31 minutes). `make signoff` now runs the two
sign-off configurations one after the other, and run 27 ran it whole on the
same build at commit dcf371c in 70 minutes: release 1.1 SIGNOFF PASS,
release 1.2 SIGNOFF FAIL on the register comparison alone with the same
figures as run 26, and every own check passing.

| Target | Limit | Measured (run 26) | Source |
|---|---|---|---|
| Function, patched RTL | all 12 runs pass | 18 of 18 items pass, 128 cycles per root | sign-off bench |
| Function on the netlists | every run passes | 24 of 24 items, patched and final netlists | sign-off gatesim |
| Coverage | 90% of lines and branches | 98.4% lines, 95.5% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| Counter rules (event in a clearing cycle kept, saturation, neighbours) | proved | proved unbounded (abc pdr) | own `make eco-proofs` |
| Final netlist equal to the patched netlist | proved | passes (6 of 6) | sign-off equiv |
| RTL against the final netlist | every register | **error**: the random runs change nothing behind `[[retimed]]` (238 registers of the detector), listed as a fault of the command; stand-in passes: the patch touches only the two register blocks, and of release 1.1's cells 97,244 are unchanged, 299 reconnected by the plan, 12 swapped to RVT and 784 removed, with 1,577 added | sign-off rtl; own `make eco-scope` with release 1.1's rtl |
| Setup, every mode, SS, FF, TT | WNS >= 0 | +19.7 ps at SS in func and capture; shift +108.2 ps | sign-off slack |
| Hold, every mode, SS, FF, TT | WNS >= 0 | +0.2 ps at FF in every mode (`u_occasion_buffer.u_table.write_data[174]` to the slice 2 macro) | sign-off slack |
| Insertion, SS late | at most 350 ps | clk_core 254.9 to 288.4 ps, clk_rx 218.3 to 244.5, clk_cfg 178.2 to 186.5, scan_clk in shift 262.6 to 304.4 | own `make eco-clocks-final` |
| Skew per domain | at most 80 ps | clk_core 33.5 ps, clk_rx 26.3, clk_cfg 8.3, scan_clk in shift 41.7 | own `make eco-clocks-final` |
| Port registers from the mean | within 25 ps | clk_core -9.0 ps at SS, +8.1 at FF; clk_rx -5.6; clk_cfg +4.8; scan_clk in shift +21.8 | own `make eco-clocks-final` |
| Clock slew at TT | at most 60 ps | worst 55.4 ps, none over | own `make eco-clocks-final` |
| Slew, capacitance, fanout | none over | none over | sign-off electrical |
| Routing, DRC, LVS | clean | no router marker; routing, drc and lvs pass | sign-off |
| Static IR drop | at most 2.5% | VDD 1.50%, VSS 1.82% (12.76 mV) | sign-off ir |
| SLVT share | at most 28% | 11.0% (10,884 of 99,123 cells) | own `make eco-cells-final` |
| Floorplan, utilization at the floorplan | as 1.1 | passes, 53.0% | own `make eco-floorplan-final` |
| Scan shift, final netlist | every chain | 16 chains, 1,113 shift cycles | own `make eco-scan-final` |
| OCC pulses | two full-period pulses, no phase under half a period | without delays: 192 of 192 pairs per OCC, every phase at least half the period; with SDF at SS and FF: 192 of 192, no phase under the clean pulse | own `make eco-occ-sim` |
| No unknown control output after reset | none | none in 4 seeds | own `make eco-xcheck` |
| Frozen start | pins, pin order, outline, clock tree, placement | all kept; 784 old cone cells removed, as listed; 12 resized | sign-off frozen |
| Cells added (goal) | at most 3,564 | 1,577 (1,188 cone cells, 389 input buffers) | sign-off goals |
| Nets rerouted (goal) | at most 3,256 | 2,867 | sign-off goals |
| Power at the workload | recorded | 97.4 mW at TT (SRAM macros 54.5 mW, an estimate) | sign-off power |
| Whole sign-off run, `--release` | SIGNOFF PASS | **SIGNOFF FAIL**: 30 checks pass, rtl ends with an error under its pending row | `make eco-signoff-run`, run 26; `make signoff`, run 27 |

The worst path of each mode and the worst IR drop per rail of run 26 are
excerpted in the integration notes (section Worst paths and IR drop).

### Closed and open in release 1.2

Release 1.2 is **not signed off**. Closed since run 22: the hold miss in
shift (the scan input buffers in RVT), and the goal on rerouted nets (3,876
in run 22, 2,867 in run 26, against 3,256), by holding the clock wires
through routing and leaving nets that only cross a new cell to the router
(runs 25a and 25b).

Open:

- The register comparison ends with an error on release 1.2 (runs 22, 24a,
  26 and 27). Its random runs must move the registers behind the detector's
  record array, which synthesis renames and `[[retimed]]` lists. They do on
  release 1.1 (run 24b, same tool), and not on release 1.2, whose detector
  RTL and cells are the same. The row in `signoff/pending` is a fault of the
  command (`tool:`), and `make eco-scope` stands in beside release 1.1's
  passing comparison. It is no proof that the new counter cones equal the
  patched RTL: that rests on the patched netlist, which the equivalence
  check, the bench and the gate simulation judge, and on the plan's
  comparison of the two designs before mapping.
- Hold has +0.2 ps at FF in every mode, on a clk_rx path into an occasion
  buffer macro, the smallest margin of the block.

Release 1.2 is commit 5b1fe18's design, with the records of the commits
after it.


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
holds it to the floorplan and scan targets. It took 718 s on a clean clone
of commit 9eb1b61, 2,146 s on a clean clone of a691419 while two sign-off
runs and an ECO route ran beside it, 681 s on a clean clone of 311d587
with the 1.2 bench, on an idle machine, and 732 s on a clean clone of
dcf371c beside a sign-off run. Coverage
(90% of lines and branches) is part of it.

CI also builds the patched copy of release 1.2 (`make eco-bench`) and runs
the sign-off command's bench and coverage on it with
`signoff/prach_counters.toml`.

The whole sign-off is a separate command, too long for CI (two to three
hours on 8 to 12 threads; run 15 took 1 h 52 min):

    make signoff

It builds and signs off both releases: release 1.1 from RTL, then the
counter ECO of release 1.2 on its final database (`make eco-counters`,
which runs alone on an existing 1.1 build) with its hand-off views (`make
eco-views`), and runs `signoff run signoff/prach.toml` with the own checks
of both releases, then `signoff run signoff/prach_counters.toml`. The own
checks of release 1.2 (`make eco-own-checks`) are the scope of the ECO
against its plan, scan shift, OCC simulation, the four-state check of the
patched RTL, the counter proof, clocks, cells and floorplan.

It takes the design from RTL through the clock tree (`make cts`), global
routing with repair (`make grt`), detailed routing (`make route`), the
post-route ECO (`make eco`; `ECO_REPAIR=0` measures only), the final report
and GDS (`make finish`) and the hand-off views (`make views`). It then runs
`signoff run signoff/prach.toml` beside the project's own checks on the
routed design: the scan shift simulation on the final netlist
(`make scan-final`), the OCC simulation on the final netlist with SDF at SS
and FF (`make occ-sim`), the four-state check (`make xcheck`), the formal
checks of the surviving mutants (`make proofs`), insertion, skew,
port-register offsets, clock slew and slack from the extracted parasitics
in every mode (`make clocks-final`), the SLVT share (`make cells-final`) and
the floorplan rules (`make floorplan-final`). It fails if any of them fails.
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

Release 1.2 is made from commit 5b1fe18 and is **not signed off**. Its
sign-off configuration, `signoff/prach_counters.toml`, includes the same
locked limits as 1.1, freezes pins, pin order, outline, clock tree and the
placement of every start cell of 1.1's final database, and bounds the cells
added and nets rerouted from the plan of the patched synthesis. Run 26
(section Release 1.2) gave SIGNOFF FAIL with `--release` only on the
register comparison, whose error is listed in `signoff/pending` as a fault
of the sign-off command. The hand-off views of 1.2 are those that `make
eco-views` writes from run 26's database.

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
| `signoff/` | sign-off configurations of release 1.1 (`prach.toml`) and 1.2 (`prach_counters.toml`), and the locked limits |
| `eco/` | release 1.2's patches and its design description for sign-off |
| `runs/` | table of runs and a record of each run that decided something |
