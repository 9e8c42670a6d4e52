OCC pulse description
=====================

Each fast clock domain of ``prach`` has its own on-chip clock controller
(``prach_occ``), one for clk_core and one for clk_rx, and clk_cfg passes
through a clock switch (``prach_clk_switch``). All three are built the same
way. The functional clock goes through a kit ICG, scan_clk goes through a
second ICG, and an OR cell joins the two branches into the domain clock. Both
ICGs are latch based, so a branch opens and closes only while its own clock is
low. The tester rules below make sure that the two branches are never open at
the same time.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Pin
     - Functional
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``occ_core_en``
     - 0
     - set for the next capture
     - 1 in a clk_core pattern, else 0
   * - ``occ_rx_en``
     - 0
     - set for the next capture
     - 1 in a clk_rx pattern, else 0
   * - ``scan_clk``
     - low
     - 100 MHz
     - low, except one pulse for the clk_cfg flops
   * - ``rst_core_n``, ``rst_rx_n``
     - as needed
     - high
     - high
   * - ``clk_core``, ``clk_rx``
     - running
     - running
     - running

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Output
     - Functional
     - Shift
     - Capture
   * - clk_core OCC
     - clk_core
     - scan_clk
     - two clk_core pulses after the fall of ``scan_en`` if ``occ_core_en``
       is set, otherwise none
   * - clk_rx OCC
     - clk_rx
     - scan_clk
     - two clk_rx pulses after the fall of ``scan_en`` if ``occ_rx_en`` is
       set, otherwise none
   * - clk_cfg switch
     - clk_cfg
     - scan_clk
     - scan_clk

In shift every output carries scan_clk pulse for pulse, 5 ns high and 5 ns
low. The OCC control flops and the reset synchronizer flops are not on the
scan chains, and the ICGs inside the OCCs keep their SE pins tied low, so
shifting cannot open a functional branch.

A capture pattern
-----------------

A pattern tests one fast domain. It is shifted in, captured with one pulse
pair of that domain's OCC, and shifted out while the next pattern goes in. The
pins follow this sequence, with scan_clk held low from the last shift pulse to
the first shift pulse of the next load:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Pins
     - Timing
   * - 1
     - Last shift pulse of the load (``test_mode = 1``, ``scan_en = 1``)
     - scan_clk at 100 MHz, then held low
   * - 2
     - ``occ_core_en`` or ``occ_rx_en`` set, the other kept clear
     - at least 64 ns before step 3
   * - 3
     - ``scan_en`` falls
     - at least 64 ns after the last scan_clk fall. The OCC gives its pair
       within 7 periods of its clock (6.3 ns for clk_core, 8.7 ns for clk_rx)
   * - 4
     - one scan_clk pulse, optional, for the clk_cfg flops
     - at least 64 ns after step 3, 5 ns high
   * - 5
     - ``scan_en`` rises and the enable of step 2 is cleared
     - at least 64 ns after the scan_clk fall of step 4, or after step 3 if
       there is no step 4
   * - 6
     - first shift pulse of the unload
     - at least 64 ns after step 5

Test mode is entered and left with ``scan_en`` low. ``test_mode`` rises, and
64 ns later ``scan_en`` rises for the first load, whose first shift pulse comes
64 ns after that. After the last unload ``scan_en`` falls 64 ns after the last
shift pulse, and ``test_mode`` falls 64 ns after ``scan_en``.

The tester must follow these rules in every pattern:

1. scan_clk is held low for at least 64 ns before and after every change of
   ``test_mode`` or ``scan_en``. This covers the enable synchronizer of the
   slowest domain (three clk_cfg periods, 24 ns) with margin.
2. Exactly one of ``occ_core_en`` and ``occ_rx_en`` is set per capture
   pattern, so each pattern captures one domain. The enable is changed only
   while ``scan_en`` is high and scan_clk is held low, no later than the start
   of the 64 ns window before the fall of ``scan_en``, and it is held until
   ``scan_en`` rises again.
3. ``rst_core_n`` and ``rst_rx_n`` are held high in shift and capture. In test
   mode the reset pins drive the domains directly, and that includes the OCC's
   own pulse logic, so a low reset pin at the fall of ``scan_en`` suppresses
   the pair. ``rst_cfg_n`` is not used by the clk_cfg switch.
4. clk_core and clk_rx run in every mode, because each OCC sees the fall of
   ``scan_en`` on its own functional clock.

The clk_cfg flops in capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_cfg switch has no pulse logic. Its scan branch is enabled by
``test_mode`` alone, so the clk_cfg flops shift and capture on scan_clk and
``scan_en`` does not matter to the switch. The scan_clk pulse of step 4 is
their capture pulse. It reaches no other flop, because the scan branches of
both OCCs are closed while ``scan_en`` is low. A pattern without step 4 leaves
the clk_cfg flops holding the loaded values. The register handshakes between
clk_cfg and the fast domains pass through synchronizers as in functional mode,
and the pulse of step 4 comes at least 64 ns after the pair, so the two
captures do not interact.

Capture pulses
--------------

We count the rising edges of the functional clock at its pin from the fall of
``scan_en``, so edge 1 is the first rising edge after the fall. The OCC
synchronizes ``scan_en`` in two flops, sets the first pulse flag one edge
later, and its ICG takes that flag in the low phase that follows, so the pair
comes on the third and fourth edge after the edge at which the first
synchronizer flop sees the fall. The OCC's control flops are clocked within
1.4 ps of its ICG (static timing of run 15 at SS), and the ``scan_en`` input
has its own buffer delay, so on the pins the launch edge is edge 4 or 5
depending on the corner and on where in the cycle ``scan_en`` falls. A
synchronizer flop that resolves late moves the pair one more edge later.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * -
     - clk_core OCC
     - clk_rx OCC
   * - launch edge after the fall of ``scan_en``, seen in simulation
     - 4 or 5
     - 4 or 5
   * - launch edge, at most, with a late synchronizer
     - 6
     - 6
   * - launch to capture
     - 904.2 ps
     - 1241.2 ps
   * - capture edge after the fall of ``scan_en``, at most
     - 6.3 ns
     - 8.7 ns
   * - output edge after the pin edge, rise and fall, SS
     - 100.7 ps, 110.4 ps
     - 90.5 ps, 100.1 ps
   * - output edge after the pin edge, rise and fall, FF
     - 63.0 ps, 64.8 ps
     - 55.9 ps, 57.1 ps

The output delays are the static-timing latency from the clock pin through
the trunk, the ICG and the OR cell of each OCC on the final database of run 15
(flow commit 72a7c2b), without the variation derate, late at SS and early at
FF as the simulation below uses them. Because the rise and fall delays
differ, a clean functional pulse leaves the OCC with its high phase 9.7 ps
longer and its low phase 9.7 ps shorter than half a period at SS (clk_core,
9.6 ps on clk_rx). Every pulse of the clock, in any mode, carries this
duty-cycle distortion of its path, and the tree below the OCC adds to it. The
integration notes give the figures at the flops and macros (section Clocks).

Mode changes
------------

When ``test_mode`` rises, the functional branch passes two or three more full
pulses, depending on where in the cycle ``test_mode`` changes (one more if the
synchronizer resolves late), and then stays low. When ``test_mode`` falls,
the functional clock returns on the third or fourth edge. The clk_cfg switch
does the same in clk_cfg cycles, so it stops and restarts within 32 ns.
These edges are counted on the clock pin from the change of ``test_mode``.
The scan branch follows ``test_mode`` and ``scan_en`` without a synchronizer,
which is safe because scan_clk is low whenever they change.

Netlist simulation
------------------

``verify/occ/run.sh`` checks all of this on the final, scan-inserted and
routed netlist, once without delays and once with the delays of its
extracted parasitics at each of SS and FF. ``make occ-sim`` runs it on the
current build's final database, after ``finish``, and ``make signoff`` runs
it among the project's own checks. Another final database, such as the
ECO's, is simulated with ``OCC_RESULTS`` set to its results folder and
``OCC_OUT`` to a folder of its own (``build/verify/occ_final`` by default).
The run has three steps:

1. ``verify/occ/final_sdf.tcl`` opens the final database at one corner per
   session (SS and FF Liberty, the extracted SPEF and the final SDC) and
   writes the SDF of the whole block. It lists every instance under
   ``u_occ_core``, ``u_occ_rx`` and ``u_switch_cfg`` with its whole fan-in back
   to the ports, which is 130 cells in run 15: the 41 OCC and switch cells,
   the clock trees from the three clock pins to the ICGs and to the control
   flops (with three delay buffers ahead of the switch's scan_clk gate), and the
   buffers of the mode inputs. It also writes the latency of every clock at
   every output pin of these cells and at every flop and macro clock pin of
   the block, without the variation derate, because SDF carries none.
2. ``verify/occ/cut_netlist.py`` cuts these cells out of the final netlist and
   both SDF files. Icarus reads no escaped identifiers in SDF, so each instance
   gets a plain name in the cut netlist and in its SDF alike, with each
   character outside letters, digits and ``_`` replaced by ``_``
   (``names.txt`` in the build folder maps them back). The kit ships Verilog
   models for RVT cells only, so LVT and SLVT cells are simulated with the RVT
   model of the same function, with their own SDF delays.
3. Icarus simulates the cut with the kit's cell models in three passes of 64
   runs. The zero-delay pass reads no SDF, so every cell keeps the zero
   delays of its model's specify block. The SS pass runs on the late and the
   FF pass on the early delays of its SDF. Each run gives
   clk_core and clk_rx random phases and steps the clk_cfg phase by 125 ps
   across one period. A run goes from functional mode into shift, through six
   captures that alternate between the two OCCs with shift in between, and
   back through shift to functional mode, with a random quiet time of 64 ns
   to 80 ns around every pin change.

Every cell model used has a specify block, and every IOPATH and
INTERCONNECT entry of the cut SDF was annotated without an SDF message. The
six TIELO cells have no timing arcs. Icarus cannot read the kit's COND
expressions, so the cut drops them, and the six ICGs and two AO21 cells keep
only the unconditional delay of each arc. The AO21 cells sit in the pulse
logic, not on a clock path. At the ICGs the state-dependent falling delay
differs from the unconditional one by up to 0.09 ps at SS and 0.08 ps at FF
in run 15, so the phases at their outputs are taken from static timing of the
same database:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ICG output (GCLK), clock
     - SS high
     - SS low
     - FF high
     - FF low
   * - clk_core OCC functional gate, clk_core
     - 459.00 ps
     - 445.20 ps
     - 453.25 ps
     - 450.95 ps
   * - clk_rx OCC functional gate, clk_rx
     - 627.43 ps
     - 613.77 ps
     - 621.14 ps
     - 620.06 ps
   * - clk_cfg switch functional gate, clk_cfg
     - 4007.57 ps
     - 3992.43 ps
     - 4001.64 ps
     - 3998.36 ps
   * - scan gates, scan_clk
     - 4978.90 ps or more
     - 4978.90 ps or more
     - 4995.30 ps or more
     - 4995.30 ps or more

The bench expects each output to be a copy of its source clock delayed by the
static-timing latency at that output, edge for edge. Without delays that
latency is 0, so every output edge must come in the time step of its source
edge, and a clean functional pulse is exactly half the functional period.
Each OCC's control flops and functional ICG hang on one trunk net, so in the
zero-delay pass they all see a clock edge before any of them changes its
output. Icarus applies SDF values
in the time unit of the cell models (1 ns, with 10 ps precision) and ignores
the file's TIMESCALE, so the bench runs on a 1 ns unit that stands for 1 ps
and the SDF is written in ps. Each delay then keeps 0.01 ps. A run fails
when:

* an OCC gives other than two pulses after a fall of ``scan_en`` with its
  enable set, or any pulse with its enable clear, or a pass counts other
  than three pairs and four empty captures per run at an OCC,
* an output edge is more than the tolerance from the expected edge of its
  source, which also catches a pulse that is cut short, stretched or comes
  from neither clock,
* a high or low phase of an output is shorter than half the functional
  period in the zero-delay pass, or shorter than that of a clean functional
  pulse at that output (half the functional period, widened or narrowed by
  the difference of the fall and rise latency) in the SDF passes, by more
  than the tolerance,
* a scan_clk pulse goes missing in shift or one passes outside shift,
* the functional clock misses a pulse in functional mode, or an output is
  unknown,
* the SDF annotation reports any error or warning, a run of the zero-delay
  pass reads an SDF file or a run of an SDF pass reads none, a run does not
  finish, or a file of the earlier steps is missing or has a line that the
  script cannot read.

With SDF the tolerance is 0.25 ps, which covers the rounding of each delay to
0.01 ps and the ICG's state-dependent falling delay above. Without delays it
is 0.005 ps, half the time step, so a phase one step short of half a period
fails. The zero-delay pass checks the specification's target as it is
written. The SDF passes cannot, because a clean pulse already leaves each OCC
with a low phase shorter than half a period, so they hold every phase to the
clean pulse at the same output and check what a zero-delay run cannot show,
that the cut's real delays cut no pulse either. The script prints the duty
cycle at the clock sinks, then one line per output and pass, and exits with a
non-zero status on any failure. ``RUNS`` sets the number of runs, and
``KEEP_CUT=1`` simulates a cut netlist and SDF already in the build folder,
for example a hand-edited copy.

The RTL-synthesized netlist that this simulation used before is no longer
simulated. The final netlist contains the same cells, and the bench's OCC test
covers the RTL.

Results
~~~~~~~

The figures come from ``make occ-sim`` on the build of run 17, whose final
database is byte for byte that of run 15 (flow commit 72a7c2b), with 64 runs
per pass. The zero-delay pass is held to half the functional period:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Zero delay
     - clk_core OCC
     - clk_rx OCC
     - clk_cfg switch
   * - captures with the enable set, two pulses
     - 192 of 192
     - 192 of 192
     -
   * - captures with the enable clear, no pulse
     - 256 of 256
     - 256 of 256
     -
   * - launch edge after the fall of ``scan_en``
     - 4
     - 4
     -
   * - launch to capture (ps)
     - 904.2
     - 1241.2
     -
   * - scan_clk pulses passed
     - 5362
     - 5362
     - 5746
   * - functional pulses after ``test_mode`` rises
     - 2
     - 2
     - 2
   * - functional clock returns on edge
     - 3
     - 3
     - 3
   * - half a functional period, the limit (ps)
     - 452.10
     - 620.60
     - 4000.00
   * - shortest high phase (ps)
     - 452.10
     - 620.60
     - 4000.00
   * - shortest low phase (ps)
     - 452.10
     - 620.60
     - 4000.00

Every zero-delay run passed. Each OCC gave exactly two full-period pulses per
capture trigger, and no high or low phase at any mode change was shorter
than half the functional period. Without delays the synchronizers and the
outputs act at the pin edge itself, so the point in the cycle where
``test_mode`` changes makes no difference, and the functional branch always
stops after two pulses and returns on the third edge. With delays it does,
as described under Mode changes, and the SDF passes below see two or three
pulses and the third or fourth edge.

The SDF passes are held to the clean pulse at each output. Their figures
equal those of run 15's sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * -
     - core SS
     - core FF
     - rx SS
     - rx FF
     - cfg SS
     - cfg FF
   * - captures with the enable set, two pulses
     - 192 of 192
     - 192 of 192
     - 192 of 192
     - 192 of 192
     -
     -
   * - captures with the enable clear, no pulse
     - 256 of 256
     - 256 of 256
     - 256 of 256
     - 256 of 256
     -
     -
   * - launch edge after the fall of ``scan_en``
     - 4 or 5
     - 4 or 5
     - 4 or 5
     - 4 or 5
     -
     -
   * - launch to capture (ps)
     - 904.2
     - 904.2
     - 1241.2
     - 1241.2
     -
     -
   * - scan_clk pulses passed
     - 5362
     - 5362
     - 5362
     - 5362
     - 5746
     - 5746
   * - functional pulses after ``test_mode`` rises
     - 2 or 3
     - 2 or 3
     - 2 or 3
     - 2 or 3
     - 2 or 3
     - 2 or 3
   * - functional clock returns on edge
     - 3 or 4
     - 3 or 4
     - 3 or 4
     - 3 or 4
     - 3 or 4
     - 3 or 4
   * - half a functional period (ps)
     - 452.1
     - 452.1
     - 620.6
     - 620.6
     - 4000
     - 4000
   * - shortest high phase (ps)
     - 461.75
     - 453.92
     - 630.16
     - 621.78
     - 4010.41
     - 4002.24
   * - high phase of a clean pulse (ps)
     - 461.82
     - 453.90
     - 630.23
     - 621.78
     - 4010.48
     - 4002.25
   * - shortest low phase (ps)
     - 442.45
     - 450.28
     - 611.04
     - 619.42
     - 3989.59
     - 3997.76
   * - low phase of a clean pulse (ps)
     - 442.38
     - 450.30
     - 610.97
     - 619.42
     - 3989.52
     - 3997.75
   * - largest offset from the expected edge (ps)
     - 0.08
     - 0.01
     - 0.07
     - 0.01
     - 0.07
     - 0.01

Every SDF run passed. No mode change made a phase shorter than a clean
functional pulse at the same output, within the 0.25 ps tolerance. The
shortest phases fall below half a period only by the duty-cycle distortion
of the clock path, 9.7 ps at most on the OCCs (clk_core low phase at SS) and
10.4 ps on the clk_cfg switch, and every functional pulse carries the same
distortion. The clk_cfg switch passes 384 more scan_clk pulses than the
OCCs, one per capture. On run 17's build ``make occ-sim`` took about 2 min 10 s:
about 50 s for each timing session on two threads, then 25 s for the cut,
the compilations and the 192 simulations.

The zero-delay pass was seen to fail on two broken copies of run 17's cut,
each simulated with ``KEEP_CUT=1`` on two threads in about 17 s:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Copy
     - Zero-delay pass
   * - clk_core functional ICG replaced by an AND2 cell of its enable and
       clock, without the latch
     - ``high phase of 0.00 ps, shorter than 452.10 ps`` and ``functional
       pulse cut short or stretched`` where the functional clock stops after
       ``test_mode`` rises, and ``capture pulse 3 after the scan_en fall`` at
       the end of every pair, so no clk_core pair passed (704 errors)
   * - the three-input NAND of the clk_core functional enable replaced by a
       two-input NAND without the second pulse flag
     - ``1 pulses after the scan_en fall, expected 2`` on all 192 clk_core
       captures

In both copies the SDF passes failed as well, on the annotation (``is not a
ICGx3_ASAP7_75t_R``, ``is not a NAND3x1_ASAP7_75t_R``) and on the same
clk_core pulses, and the clk_rx OCC and the clk_cfg switch passed. The duty
cycle summary failed on a copy of the sink latency file without the clk_rx
flops (``no flop clock pins of some clock``) and on one with a short line
(``unparsed line``).

On run 12 the same script failed on two broken copies of that run's cut,
each simulated with ``KEEP_CUT=1`` on two threads in about 20 s. With 20 ps
added to the rise delay of the clk_core functional ICG in both SDF files it
reported ``rising edge from neither clock``, ``functional pulse missing``
and ``high phase of 442.15 ps, shorter than 462.22 ps`` at SS (434.20 ps
against 454.19 ps at FF), and no clk_core pair passed. With the three-input NAND that
forms the clk_core functional enable swapped for a two-input NAND without the
second pulse flag it reported ``1 pulses after the scan_en fall, expected 2``
on all 192 clk_core captures at each corner, and the SDF annotation failed
with ``Could not find intermodpath`` for the removed input and ``is not a
NAND3x1_ASAP7_75t_R`` for the cell. The clk_rx OCC and the clk_cfg switch
passed in both copies, and the unchanged cut passed on the same setup. The
copy with the added SDF delay has not been made again since.

Waveforms
~~~~~~~~~

The tables below follow one clk_core and one clk_rx capture pattern of the
first run at both corners. The pins are driven the same at SS and FF, and only
the outputs move. In this run both pairs come on pin edges 4 and 5 at both
corners. The scan_clk pulse for the clk_cfg flops reaches only the switch
output.

.. Waveform tables start

Generated by ``verify/occ/waveform_table.py`` from the traced run (seed 1) of
``verify/occ/run.sh`` on the final database of run 15 (flow commit 72a7c2b).
Times are from the fall of ``scan_en``, pins at the block's ports and outputs
at the OR cell of each OCC and of the switch.

.. list-table:: clk_core capture pattern
   :header-rows: 1
   :widths: 34 22 22 22

   * - Signal
     - Event
     - SS (ns)
     - FF (ns)
   * - occ_core_en
     - rises
     - -72.237
     - -72.237
   * - scan_en
     - falls
     - 0.000
     - 0.000
   * - clk_core port
     - rising edge 1
     - 0.626
     - 0.626
   * - clk_core port
     - rising edge 2
     - 1.530
     - 1.530
   * - clk_core port
     - rising edge 3
     - 2.434
     - 2.434
   * - clk_core port
     - rising edge 4
     - 3.339
     - 3.339
   * - clk_core OCC output
     - rises
     - 3.439
     - 3.402
   * - clk_core OCC output
     - falls
     - 3.901
     - 3.855
   * - clk_core port
     - rising edge 5
     - 4.243
     - 4.243
   * - clk_core OCC output
     - rises
     - 4.343
     - 4.306
   * - clk_core OCC output
     - falls
     - 4.805
     - 4.760
   * - clk_core port
     - rising edge 6
     - 5.147
     - 5.147
   * - scan_clk
     - rises
     - 79.886
     - 79.886
   * - clk_cfg switch output
     - rises
     - 80.095
     - 80.010
   * - scan_clk
     - falls
     - 84.886
     - 84.886
   * - clk_cfg switch output
     - falls
     - 85.119
     - 85.016
   * - occ_core_en
     - falls
     - 164.228
     - 164.228
   * - scan_en
     - rises
     - 164.228
     - 164.228
   * - scan_clk
     - rises
     - 242.553
     - 242.553
   * - clk_core OCC output
     - rises
     - 242.661
     - 242.624
   * - clk_cfg switch output
     - rises
     - 242.761
     - 242.677
   * - scan_clk
     - falls
     - 247.553
     - 247.553
   * - clk_core OCC output
     - falls
     - 247.673
     - 247.628
   * - clk_cfg switch output
     - falls
     - 247.786
     - 247.683

.. list-table:: clk_rx capture pattern
   :header-rows: 1
   :widths: 34 22 22 22

   * - Signal
     - Event
     - SS (ns)
     - FF (ns)
   * - occ_rx_en
     - rises
     - -68.826
     - -68.826
   * - scan_en
     - falls
     - 0.000
     - 0.000
   * - clk_rx port
     - rising edge 1
     - 0.411
     - 0.411
   * - clk_rx port
     - rising edge 2
     - 1.652
     - 1.652
   * - clk_rx port
     - rising edge 3
     - 2.893
     - 2.893
   * - clk_rx port
     - rising edge 4
     - 4.134
     - 4.134
   * - clk_rx OCC output
     - rises
     - 4.225
     - 4.190
   * - clk_rx OCC output
     - falls
     - 4.855
     - 4.812
   * - clk_rx port
     - rising edge 5
     - 5.376
     - 5.376
   * - clk_rx OCC output
     - rises
     - 5.466
     - 5.431
   * - clk_rx OCC output
     - falls
     - 6.096
     - 6.053
   * - clk_rx port
     - rising edge 6
     - 6.617
     - 6.617
   * - scan_clk
     - rises
     - 73.249
     - 73.249
   * - clk_cfg switch output
     - rises
     - 73.458
     - 73.373
   * - scan_clk
     - falls
     - 78.249
     - 78.249
   * - clk_cfg switch output
     - falls
     - 78.483
     - 78.379
   * - occ_rx_en
     - falls
     - 162.317
     - 162.317
   * - scan_en
     - rises
     - 162.317
     - 162.317
   * - scan_clk
     - rises
     - 233.960
     - 233.960
   * - clk_rx OCC output
     - rises
     - 234.105
     - 234.058
   * - clk_cfg switch output
     - rises
     - 234.169
     - 234.084
   * - scan_clk
     - falls
     - 238.960
     - 238.960
   * - clk_rx OCC output
     - falls
     - 239.120
     - 239.063
   * - clk_cfg switch output
     - falls
     - 239.193
     - 239.090

.. Waveform tables end

What is not covered
~~~~~~~~~~~~~~~~~~~

The simulation cannot show a synchronizer resolving late, and Icarus runs no
timing checks, so setup and hold of the OCC flops and the ICG enables rest on
static timing of the same database. The zero-delay pass orders every edge by
the netlist alone, so it shows no race that real delays make, which is what
the SDF passes are for. The clock tree from each OCC output to its flops is
not simulated. Its duty-cycle distortion is taken from static timing of the
same sessions, and minimum pulse width is left to static timing. The delays
are nominal at each corner, without the 5% variation derate of sign-off. Run
15's extraction wrote the same parasitics for SS and FF, so the two SDF files
differ only in the cell libraries.
