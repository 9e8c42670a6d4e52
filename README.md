# Frostburg-PRACH

Frostburg-PRACH is a multi-stream PRACH preamble analyzer for one 100G O-RAN
split-7.2x fronthaul port. It parses eCPRI U-plane traffic for up to eight
streams, buffers each PRACH occasion until all twelve PRBs have arrived,
correlates it against every configured length-139 Zadoff-Chu root with a
256-point IFFT, and reports each preamble above the noise floor with its
timing offset and power. The block runs clk_core at 1105.92 MHz, clk_rx at
805.664 MHz and clk_cfg at 125 MHz, has two OCCs and nine SRAM macros, and is
implemented flat in ASAP7 with OpenROAD-flow-scripts.

**Status: not signed off.** Release 1.0 was built by run 12, the release
run: `make signoff SIGNOFF_ARGS="--record -j 12"` on a clean clone of
commit ace022d into an empty build folder (RTL 4a6dce4). It went from RTL to
GDS in 3 h 4 min, with no router marker after detailed routing or after the
ECO's reroute, and gave SIGNOFF FAIL: 23 checks pass, and every miss was
in 1.0's `signoff/pending` with its figure and cause:

- Setup misses by 13.3 ps at SS in func and capture on 8 endpoints, five
  in the IFFT's twiddle multipliers and three at the correlator's `in_re`.
  The ECO's repair had them at +5.7 ps before it routed every signal net
  again, and the worst of them runs through a delay cell that the repair
  put in as a split buffer (see below).
- `scan_in[3]` and `scan_in[15]` have no port buffer, which the electrical
  check refuses, and `scan_in[15]` misses hold in shift by 2.3 ps. The
  placer buffers the ports before the scan chains are stitched, when these
  inputs have no load yet.
- Two reset tests on the final netlist gave no verdict within the command's
  20 minutes, because another run shared the machine (each needs about 18
  minutes alone).
- The register comparison with the RTL fails in the whole run and passes
  when run alone, which is listed as a fault of the command.
- The IR check failed only on a pending row that the run made stale: the
  drop is 1.52% on VDD and 1.82% on VSS against 2.5%.

Since 1.0, run 13 took run 12's routed database through the ECO and
sign-off again with the fixes for these misses (commit 1a60c82). Its only
miss is setup, by 15.0 ps on 5 endpoints: port buffers, hold, gatesim (with
six times the tools' usual time) and, for the first time in a whole run,
the register comparison pass. Both runs' worst path runs through an
HB1xp67 delay cell that the ECO's setup repair used as a split buffer, on a
net that had no wire while it judged the split. The ECO now frees the HB
cells for hold repair only (commit b7d4ba0). Run 14 ran that ECO alone on
run 12's routed database: by the ECO's own timing on extracted wires,
which matched sign-off's worst setup figure in runs 12 and 13, one
endpoint (`u_correlator.in_re[30]`) misses by 10.2 ps and every other one
has +2.5 ps or more. Run 14 has had no sign-off. The pending list holds run
13's setup miss.

Layout figures below are the release run's, run 12 (record in
`runs/08-release-run.rst`; runs 13 and 14 in `runs/09-eco-on-run-12.rst`), and RTL
figures come from commit 4a6dce4 or 4adce20 as a row says.

**RTL freeze:** the RTL is frozen at commit 4a6dce4, the last commit that
changed `rtl/`. From here on an RTL change needs a reason from a report, a
review finding or a failing test, given in its commit message. None of run
12's misses calls for one. The die is 164.7 x 197.1 um (32,462 um2, against
the 32,500 um2 limit) and the core 162.54 x 194.94 um (31,686 um2).

![Final database](doc/images/final.png)

*Flops of the final routed database of run 12, coloured by unit: ingress red,
rx registers pink, occasion buffer orange, pass-through black, correlator
green, IFFT blue, detector brown, report queue yellow, core registers light
blue; macros dark grey. Wires are not drawn. The picture of the global
placement of commit 833d829 is `doc/images/placed.png`.*

## Targets

Layout figures are from run 12, the release run. "Sign-off" means the
sign-off command's whole run in `make signoff` of run 12; "own" means the
project's check in the same `make signoff`, on the same database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Function (self-checking bench, 12 runs) | all pass | 18 of 18 items pass | sign-off bench, run 12 (RTL 4a6dce4) |
| Function on the netlists | every bench run passes | 21 of 24 items pass; on the final netlist `rst_rx` and `rst_cfg` gave no verdict within 20 minutes and `occ` was then not run | sign-off gatesim, run 12: **fails** (time-out) |
| Sustained rate | at most 128 clk_core cycles per root | 128 | sign-off bench, run 12 |
| Coverage | 90% of lines and branches | 98.4% lines, 95.5% branches (in CI) | sign-off coverage, run 12 |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% (28 of 30), 85% in control (17 of 20); of the five survivors one is proved and one checked for 320 cycles, three stay listed as misses | sign-off mutants and own `make proofs`, run 12 |
| OCC pulses | exactly two full-period pulses per capture trigger, no phase under half a period | 192 of 192 pairs per OCC at SS and FF, no phase at a mode change shorter than a clean pulse at the same output; the clean pulse's own low phase at SS is 442.05 ps on clk_core and 610.74 ps on clk_rx, 10.1 and 9.9 ps under half the period, from the clock path's rise and fall delays | own `make occ-sim` on the final netlist with SDF, run 12: passes against the clean pulse, not against half the period |
| No unknown control output after reset | none | none in 4 seeds | own `make xcheck`, run 12 |
| Scan shift through every chain, final netlist | every bit of 16 chains | 16 chains, 1,113 shift cycles, no wrong bit | own `make scan-final`, run 12 |
| Setup at SS, FF and TT, every mode | WNS >= 0 | -13.3 ps at SS in func and capture, 8 endpoints (`u_ifft.stage_pair[0].lane_second.twiddle.lane_twiddle[1].u_twiddle.sum_re[30]`); shift +128.0 ps | sign-off slack, run 12: **fails** |
| Hold at SS, FF and TT, every mode | WNS >= 0 | -2.3 ps at SS in shift on `scan_in[15]`; func and capture +4.4 ps at FF | sign-off slack, run 12: **fails** |
| Insertion, pin to every flop and macro clock pin, SS late | at most 350 ps | clk_core 254.3 to 290.6 ps, clk_rx 213.5 to 240.6, clk_cfg 175.7 to 184.5, macro clock pins up to 295.7; scan_clk in shift 260.0 to 296.7 | own `make clocks-final`, run 12 |
| Skew per domain, every mode | at most 80 ps | clk_core 36.2 ps at SS; clk_rx 27.1; clk_cfg 8.8; scan_clk over all trees in shift 36.7 | own `make clocks-final`, run 12 |
| Port registers from their domain's mean (R14) | within 25 ps | clk_core -10.7 ps at SS and +10.9 at FF; clk_rx -5.3; clk_cfg +4.2; scan_clk in shift -18.4 | own `make clocks-final`, run 12 |
| Clock slew at TT | at most 60 ps | none of 19,356 clock pins over, worst 56.6 ps at `core_clock_tree_1_10/A` | own `make clocks-final`, run 12 |
| Slew, capacitance, fanout (Liberty and SDC) | none over | none over; port buffers missing on `scan_in[3]` and `scan_in[15]` | sign-off electrical, run 12: **fails** on the port buffers |
| Routing on M1 to M7, M8 and M9 power | no router marker, no open or short | no marker after detailed routing or after the ECO's reroute; sign-off routing passes | detailed route, ECO and sign-off routing, run 12 |
| GDS equal to the database | all shapes | passes | sign-off lvs, run 12 |
| Final netlist equal to the synthesized one | proved | passes (compared with scan_en at 0) | sign-off equiv, run 12 |
| RTL against the final netlist | every register | in the whole run, 1,214 registers differ or have no partner, as in run 10; run alone on the same database (`signoff run --only rtl`) every item passes, with 5 of 47,984 compare points on random cycles | sign-off rtl, run 12: **fails** in the whole run, listed as a fault of the command |
| Clock-domain crossings | every crossing listed and structured | 13 of 13 items pass | sign-off crossings, run 12 |
| SLVT share | at most 28% of cells | 11.4% (11,252 of 98,620 cells) | own `make cells-final`, run 12 |
| Aspect ratio | about 1.2:1, long side north-south | 164.7 x 197.1 um die, 1.20:1 | own `make floorplan-final`, run 12 |
| Starting utilization | 53% | 53.0% at the floorplan; 56.0% of the core in cells and macros after routing | own `make floorplan-final` and `make cells-final`, run 12 |
| Die area | at most 32,500 um2 | 32,462 um2 | sign-off goals, run 12 |
| Placed instances | planned 100,000 cells (the first estimate of 50,000 did not hold at two lanes) | 98,620 cells after routing, fill, taps and decaps aside | sign-off placement, run 12 |
| Power at the workload | recorded | 97.9 mW, of which SRAM macros 54.5 mW (an estimate) and clock 10.8 mW; sign-off power passes | sign-off power, run 12 |
| Static IR drop per rail, bump feed points | at most 2.5% | VDD 1.52% (10.62 mV) at the occasion buffer's slice 0 macro, VSS 1.82% (12.77 mV) at slice 3 (the macros' power is an estimate) | sign-off ir, run 12 (the check failed only on a stale pending row) |
| DRC (the kit's deck) | clean | every judged item passes; the deck ran on 68 of the die's 340 windows, and 30,150 markers lie in 15 rules that stock blocks break too, which are not judged | sign-off drc, run 12 |
| Whole sign-off run | completes in all three modes | completed in func, shift and capture at SS, TT and FF: SIGNOFF FAIL, 23 checks pass, gatesim and ir fail, rtl, slack and electrical are open | `make signoff`, run 12 |

The planned size is 100,000 cells, twice the specification's first
estimate, because the IFFT needs about 4,000 delay-line flops and six
complex twiddle multipliers at two lanes. `LANES = 1` would halve the
sustained rate below the specification's one root per 128 cycles (runs 1
to 3).

## Closed and open

Closed: specification and interface description, bit-exact reference model,
RTL of every unit (frozen), the self-checking bench with coverage (in CI),
mutants and formal checks of the survivors, SDC for func, shift and capture,
the flow from RTL to GDS with scan chains, clock trees built stage by stage,
routing on M2 to M7 with no marker, a power grid to M9 with bump feed points,
the ECO stage with its reroute, the hand-off views (`make views`), the OCC
simulation on the final netlist, and the whole sign-off run in `make
signoff` with the project's own checks beside it. Run 12 closed static IR
drop (R19), clock slew at TT, the west end of the pass-through corridor, and
every slew, capacitance and fanout limit, beside run 10's closure of clock
insertion and skew in every mode (R18), the trunks' width rule (R17) and the
FIFO pointer bound (R16).

Changes since 1.0, each for a miss of run 12:

- The ECO buffers inputs that meet logic directly, splits nets whose
  extracted slew is over the limit, keeps 20 ps of setup margin, and frees
  the HB delay cells for hold repair only.
- Scan stitching gives every scan input a buffer of its own.
- The scan swap no longer leaves the Gray pointer bound without its `-to`
  list in the flow's written constraints.
- Sign-off gives each tool six times its usual time.

Run 13 shows the first three ECO changes and the sign-off change on run 12's
database, and run 14 the HB cell change without sign-off. The scan
stitching and scan swap changes act before placement and have been through
CI only.

Open, in the order the next run should take them:

1. Setup: 15.0 ps on 5 endpoints in run 13, through an HB1xp67 split buffer
   of the ECO's setup repair. Without it (run 14) one correlator endpoint
   is left at -10.2 ps: its launch flop's output could not be buffered, its
   capture flop is clocked 48.6 ps earlier, and the reroute of every net
   took 30 ps from what the repair had reached. Three ECO attempts (runs 12,
   13 and 14) have missed it. The next is a second repair round on the
   rerouted database with an incremental route of the touched nets, or
   useful skew on that capture flop's leaf.
2. A whole run from an empty build with every change since 1.0, then
   `signoff run signoff/prach.toml --release` if it passes.

Three of the five surviving mutants have no test or proof and stay listed as
misses in `doc/verification.rst`; one is proved and one is checked for 320
cycles.

## Building and testing

The test command is:

    .ci/run

It calls `make ci`, which runs the sign-off command's lock, design, bench,
coverage and mutant checks beside the flow, takes the design through global
placement, then checks the placed database for unconstrained endpoints,
unmatched constraints, illegal macros, unconnected supplies and the FIFO
pointer bounds, runs `signoff run signoff/prach.toml --early` on it, and
holds it to the floorplan and scan targets. It took 834 s on a clean clone
of commit bee6bea. Coverage (90% of lines and branches) is part of it.

The whole sign-off is a separate command, too long for CI (about three hours
on 8 to 12 threads):

    make signoff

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
worst static IR drop per rail with its instances. Each stage is redone only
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
`make check-clocks` (the clock check on the built tree), `make picture` and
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

Release 1.0 is commit 74ebd24. Its RTL, constraints, flow and sign-off
configuration are those of commit ace022d, which run 12, the release run,
built from a clean clone into an empty build folder (`make signoff
SIGNOFF_ARGS="--record -j 12"`, record in `runs/08-release-run.rst`, figures
in `runs/signoff.csv`). The commits between the two add only the run's
records and documents and change the run that `make scan-doc` names by
default. Run 12 gave SIGNOFF FAIL, so 1.0 is not signed off, and `signoff
run signoff/prach.toml --release` was not run on it. Its misses are listed
in its README and in its `signoff/pending`. The hand-off views of 1.0 are
those that `make views` writes from run 12's final database.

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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
