Runs 28 and 29: release 1.3 from RTL
====================================

Release 1.3 mends four RTL defects of release 1.2 (the README lists them)
and is laid out afresh, since two of the mends add flops (the two
synchronizers of ``rst_cfg_n``), which release 1.2's ECO cannot place. The
patched copy (release 1.1's RTL with ``eco/counters`` and ``eco/fixes``)
runs through release 1.1's own flow in ``build/fixes/flow`` (``make
fixes-finish``). Run 29 built release 1.1 beside it from an empty build
folder.

Run 28: the flow up to routing
------------------------------

Synthesis, floorplan, placement and the tree step ran as for release 1.1.
Timing after global routing was short on one path, which release 1.1 meets
there:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step (SS, flow constraints)
     - Release 1.1 (run 29)
     - Release 1.3 (run 28)
   * - repair after the tree, worst setup
     - +2.2 ps
     - -25.4 ps
   * - repair after global routing, worst setup
     - +0.6 ps
     - -30.4 ps (2 endpoints, TNS -47.4 ps)
   * - after detailed routing, sign-off constraints, extracted
     - +19.7 ps, hold +0.7 ps
     - -8.0 ps, hold -1.9 ps

The path runs from ``u_correlator.g_lane[0].u_multiply.real_words[39]``
through 26 levels of the lane's product sum to ``u_correlator.in_re[14]``,
in logic that the mends do not touch. It is the block's longest path, and
earlier runs met it with a few picoseconds to spare (run 14 left
``in_re[30]`` at -10.2 ps). The patched netlist places otherwise, and the repair could not buffer
the launch flop's QN net.

Run 28: the ECO
---------------

The ECO's first three tries on the routed database stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_correlator.g_lane\[0\].u_multiply.real_words\[39\]$_DFFE_PP_/QN' and
   net '_012052_' at grid (50445, 195225): found route to 1 pins, expected 4

   [ERROR GRT-0116] Global routing finished with congestion.

The incremental global route that the ECO opens on the routed database
takes every net with a wire as routed, and the routes that it reads back
from the guides reach only some pins of some nets. A buffering move on such
a net stops setup repair (RSZ-0074). With that net kept as it was, the next
try stopped on another net. Routing globally from scratch before the repair,
with the wires removed first, routed no net while they stood and then took
the timer's extracted parasitics away (setup repair found no violation at
all). Without any global route loaded, the buffering move crashed the tool
(signal 11 in ``getPinGridPositions``).

The ECO now repairs setup in two steps. The usual repair runs first, and if
it stops with RSZ-0074 it runs again with sizing, Vt swaps and pin swaps
alone. Hold repair follows as before. The incremental route then ends with
congestion allowed, every wire is removed, and every net is routed globally
from scratch with the route stage's settings, then in detail. Release 1.1
is untouched by this, because its ECO finds nothing to repair and stops
before it (run 29's final database and netlist are the same bytes after the
change; the GDS and SPEF differ only in their dates).

In the run that completed, setup repair stopped with RSZ-0074 once more and
ran again without buffering. It resized 69 cells (61 Vt swaps, 8 larger
sizes) and swapped pins on 7, which took the worst setup from -8.0 ps to
+8.8 ps on the old wires, and hold repair added 6 buffers (-1.9 ps to
+5.1 ps). After every net was routed again (no marker left after the
fourth iteration), the extracted design read -7.6 ps and +5.0 ps: the new
wires took back what the repair had gained on the old ones.

A last ECO stage (``flow/eco_vt.tcl``, ``make eco-vt``) now swaps every cell
of a path still failing setup to its SLVT twin, which has the same
footprint and pins, so no wire changes and the extracted parasitics stay
valid. The resizer's own Vt-swap move leaves flops alone and crashed in a
pin swap without a global route (signal 11 in ``addDirtyNet``), so the
stage makes the swaps itself. On run 28 it swapped the path's two flops,
``u_correlator.g_lane[0].u_multiply.real_words[39]`` and
``u_correlator.in_re[14]``, from LVT to SLVT:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step (sign-off constraints, func, SS, extracted)
     - Setup WNS
     - Hold WNS
   * - routed (5_route)
     - -8.0 ps
     - -1.9 ps
   * - ECO repair, old wires
     - +8.8 ps
     - +5.1 ps
   * - ECO reroute
     - -7.6 ps
     - +5.0 ps
   * - SLVT stage
     - +1.5 ps
     - +4.8 ps


Run 29: release 1.1 from an empty build
---------------------------------------

Run 29 built release 1.1 with ``make finish`` from an empty build folder
beside run 28, on six of the fifteen cores, in about 100 minutes. Its ECO
found nothing to repair (setup +19.7 ps, hold +0.7 ps, as in runs 15, 17
and 26), and ``make scan-enable-final`` passed on its final database with
+2,291.8 ps on clk_core and +3,502.1 ps on clk_rx. It was not signed off
again in this run.

Run 28: sign-off
----------------

``make fixes-signoff-run SIGNOFF_ARGS="--record -j 12"`` and ``make
fixes-own-checks`` ran side by side on the final database (the sign-off
took 58 minutes, beside a CI run on a clean clone). The verdict was SIGNOFF
FAIL with 26 checks passing:

.. code-block:: text

   FAIL  slack        50 of 54 items passed, 976 s
     fail hold/shift/FF: -0.011726 ns (at least 0), scan_in[7] to
       u_ifft.stage_pair[0].lane_second.lane_ii[0].u_delay.line[72]$_DFFE_PP_/SI
     fail hold/capture/FF: -0.002895 ns (at least 0), cfg_wdata[18] to
       u_regport.hold_wdata[18]$_DFFE_PP_/D
   FAIL  rtl          5 of 6 items passed, 3444 s
     fail registers: 1214 of 15662 registers' next states differ from the RTL:
       u_core_regs.counter[0][0], ... and 1209 more
   PASS  gatesim      24 of 24 items passed, 3498 s

Setup met at +1.5 ps. The hold misses are in the modes that the ECO does not
time. The scan input ``scan_in[7]`` meets the SI pin of its chain's first
flop through its LVT port buffer, and that flop's leaf clock arrives 28 ps
after the register that the input delay refers to, so shift misses at every
corner (-7.5 ps at SS). Release 1.1 met the same kind of path by 0.4 ps. On
run 28's database, the port buffer in RVT gave -8.2 ps and the flop in RVT
as well -4.9 ps at FF, so the fix needs a delay cell on that pin and a
routed ECO that repairs hold in shift and capture. The capture miss on
``cfg_wdata[18]`` closed to +0.6 ps with its port buffer in RVT. Neither
swap was applied.

The register comparison's points file lists 56 registers that differ, 1,158
that find no partner and 20 undecided. The unmatched ones are mostly the
core counters 1 to 6 and the detector's report counts, which the final
netlist holds under their RTL names. The scheduler's state machine is
recoded to five flops, as in release 1.1, where the check passed. The cause
was not traced in this run, and the miss is listed.

The own checks passed: clocks (insertion 254.9 to 293.2 ps on clk_core,
skew 38.2 ps, port registers within 16.8 ps, clock slew at TT 54.6 ps),
``scan_en`` against the OCCs' launch (+2,556.7 ps on clk_core, +3,570.8 ps
on clk_rx), scan shift through 16 chains, the OCC simulation with and
without SDF, the four-state check, cells (SLVT 8.0%), the floorplan, the
counter proof and the correlator proof. The detector's pending-buffer check
(a bounded check of 320 cycles) ran out of its 1,200 s while the sign-off
and CI loaded the machine to 22 processes on 15 cores. Run again alone on
one core, it stopped at cycle 316 of 320 when its time ran out. It had
passed once on the same sources before the flow started, so it now sits at
the edge of its limit, and it is listed as a miss.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 15)
     - Release 1.3 (run 28)
   * - setup WNS (SS)
     - +19.7 ps
     - +1.5 ps
   * - hold WNS (FF)
     - +0.4 ps (shift)
     - -11.7 ps (shift)
   * - cells after routing
     - 98,330
     - 99,676
   * - SLVT share
     - 10.9%
     - 8.0%
   * - IR drop VDD / VSS
     - 1.50% / 1.82%
     - 1.50% / 1.82%
   * - power at the workload (TT)
     - 97.5 mW
     - 97.4 mW

