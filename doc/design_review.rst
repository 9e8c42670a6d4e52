Design review
=============

The plan was reviewed before any RTL was written, by readers who had only the
requirements and the plan and who worked concrete cases through it. A second
reading of the plan added four cases (S1 to S4). Every finding that held is
listed below with the fix now in the specification and the bench run or flow
run that covers it. Bench runs are named by their plusargs (``test=NAME``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One occasion with one root, then an idle line. The detector read a
       ping-pong macro only on the next root's write pass, so no report left.
     - high
     - The read pass starts as soon as the write pass ends. The time from a
       root's first transform output to its summary is a fixed number of
       cycles.
     - ``test=single_root`` checks every report and the summary latency.
   * - R2
     - Stream enabled before its root list, eleven occasions sent. Ten blocks
       were never returned and every later section was dropped.
     - high
     - An occasion whose stream has no roots returns its block at once and is
       counted. A root list is latched at occasion start.
     - ``test=no_roots`` sends that sequence, then loads the roots and checks
       that occasions flow again.
   * - R3
     - ``rpt_ready`` toggling with the queue at 15 or 16 entries. A root's
       summary was dropped and its detections were read as the next root's.
     - medium
     - Every report carries stream, occasion sequence number and root index.
       A root reserves one queue entry for its summary from its start (see S2).
     - ``test=backpressure`` checks every tag and every drop count.
   * - R4
     - Sixteen roots per stream cannot cover 64 preambles. N_CS = 69 needs 32
       roots and N_CS = 0 needs 64 (TS 38.211, Table 6.3.3.1-7).
     - medium
     - A shared 64-entry root table, with a start and a count per stream.
     - ``test=ncs`` runs N_CS = 0 with 64 roots and N_CS = 69 with 32.
   * - R5
     - A setup shortfall at ``pass_out`` was computed from the clock pin.
     - none
     - No fault. Port budgets count from the mean clock arrival at the
       registers, so insertion cancels. The real constraint is R14.
     - Sign-off timing in every mode.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - ``test_mode`` rises with clk_cfg running and scan_clk starts 14.5 ns
       later. The last clk_cfg pulse overlaps scan_clk and the chain shifts
       one bit too many.
     - high
     - The test protocol holds scan_clk low for at least 64 ns around every
       change of ``test_mode`` or ``scan_en``.
     - The OCC netlist simulation, with clk_cfg's phase swept across that
       window.
   * - R7
     - ``rst_rx_n`` just after the last root of block B has read it. B is
       freed, given to a new occasion, and freed again by the old return.
     - high
     - A block is returned at its last read. After any reset of clk_rx or
       clk_core both sides of the occasion buffer are held clear until each
       has seen the other clear (see S1). A root cut short sends an aborted
       summary and no detections.
     - ``test=rst_rx`` pulses ``rst_rx_n`` at minimum length in each cycle of
       the last root's read and its pipeline tail, then checks full traffic.
   * - R8
     - A phase-table write lands while a root reads the table, which mixes two
       tables with no error.
     - high
     - The write is decided in clk_core on arrival. It is refused with
       ``cfg_err`` while any job lies between its start and its last table
       read. An accepted write holds the next start.
     - ``test=rst_cfg`` writes the table at each cycle offset around a start
       and around a run-bit clear.
   * - R9
     - ``rst_cfg_n`` between the two clk_core samples of a request cleared the
       held address and data, so a corrupt write was applied.
     - medium
     - The address and data hold registers are not reset. A clk_cfg reset only
       withdraws the request, so a write is applied whole or not at all.
     - ``test=rst_cfg`` resets clk_cfg in each clk_core cycle of a write to a
       clk_core and to a clk_rx register.
   * - R10
     - As R3, reached from a full queue.
     - medium
     - As R3 and S2.
     - ``test=backpressure``.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - An ideal LVT tree for 9,000 flops behind the OCC is about 328 ps with
       the late derate, and the kit's measured LVT tree is about 387 ps,
       against the 350 ps insertion limit.
     - high
     - SLVT OCC cells, clock gates and clock buffers, clock nets on M5 to M7,
       inferred gates at the leaf level, and a build target of 330 ps.
     - The project's skew and insertion script on every routed run, per
       corner and mode.
   * - R12
     - Occasion band, a 40 um corridor and two stacked phase tables make a
       157.6 um west column in a 154 um core.
     - high
     - The phase tables form a facing pair around one channel (about
       27 x 42 um).
     - The floorplan check of macro placement against the outline.
   * - R13
     - A 40 um empty corridor took 26% of the core and left the rest at 69 to
       80% before hold buffers.
     - high
     - A 22 um routing corridor with M6 kept for the bus and cells allowed
       beneath at reduced density. Hold buffers are carried in the area plan.
     - Utilization at the floorplan and the global-route congestion map of the
       corridor. In run 11 the corridor's west end overflowed, where the
       ``pass_in`` buffers stood outside a full stage-one fence. The fence
       was widened to hold them, and the global routes of runs 12 and 15
       have no overflow.
   * - R14
     - clk_core port registers on three edges. Within the 80 ps skew limit a
       group 80 ps late is 71 ps from the mean, against 45 ps allowed.
     - medium
     - Port registers within 25 ps of their domain's mean at SS and FF, on
       matched leaf buffers per edge group.
     - Sign-off's clocks check and the project's skew script from the clock
       tree onward.
   * - R15
     - scan_clk skew across the three trees was about 135 ps in shift, with
       functional paths between trees still timed.
     - medium
     - scan_clk is one domain in shift, with delay on its branch into the
       clk_rx OCC and the clk_cfg switch to match the clk_core tree.
     - The skew script in shift over all scan_clk flops, and shift-mode hold
       at FF.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_core_n`` releases and ``rst_rx_n`` asserts 1 ns later. The core
       side sees two resets and the rx side one merged reset, so toggled epoch
       bits differ and every later descriptor is dropped.
     - high
     - The epoch bit is replaced by a clear handshake. After a reset of either
       domain both sides stay clear until each has seen the other clear, then
       both leave with empty FIFOs.
     - ``test=rst_rx``, ``test=rst_core`` and ``test=rst_all``, each followed
       by full traffic checked against the model.
   * - S2
     - Twenty detections of one root fill an empty queue while ``rpt_ready`` is
       low. The summaries of that root and two later roots find no entry and
       are lost.
     - high
     - Each root reserves one entry from its start until its summary is
       queued. A detection is dropped and counted when only reserved entries
       are free.
     - ``test=backpressure``.
   * - S3
     - A repeated PRB arrives while its completed block is being read. It
       overwrites the block and queues the block a second time.
     - high
     - A block's key keeps matching until the block is returned. A PRB whose
       arrival bit is already set is dropped and counted, and the descriptor
       is pushed only when the last missing bit is set.
     - ``test=overflow`` (case ``duplicates_range``) checks the duplicate
       counter and the reports.
   * - S4
     - ``rst_cfg_n`` falls just before a clk_cfg edge while a write is being
       accepted. The asynchronously asserted reset reaches the request flop and
       the hold registers at different times, so a mixed address and data can
       be applied.
     - medium
     - Every reset synchronizer synchronizes the assertion as well as the
       release. The specified minimum reset lengths include those cycles.
     - Sign-off's crossing check (the raw reset reaches only synchronizer
       chains) and ``test=rst_cfg``. A zero-delay simulation cannot show the
       original race, so the structural check is the one that matters.

Faults shown by the routed runs
-------------------------------

These came from reading run 9's reports, not from a review round. The plan
and the flow are fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The return FIFO's write pointer launches on clk_core and was bounded at
       clk_rx's 1241.2 ps, so one code step's bits could arrive after the
       next step had launched and the synchronizer could take a code two
       steps apart.
     - medium
     - Both pointers that cross into clk_rx are bounded at 904.2 ps in func
       and capture, and in the flow's constraints. Handshake data keeps the
       capturing period.
     - Sign-off's slack on those paths (runs 10 and 15), and the pointer
       check of ``scripts/check_placed.tcl`` in CI, which fails on a copy of
       the constraints with the old bound.
   * - R17
     - Double-width clock trunks break the kit's width rules: run 9 has 24
       router markers and 31 deck markers on them. The width table of M4 to
       M7 allows only 1, 5 and 9 times the minimum, so three times is not
       allowed either.
     - medium
     - Trunk and distribution nets keep the minimum width with double
       spacing.
     - Detailed routing and sign-off's routing and DRC checks. The detailed
       routes of runs 10, 12 and 15 ended with no marker, and sign-off
       routing and the deck's judged items passed in each.
   * - R18
     - The builder's balancing put seven BUFx12 (147 ps) on the ungated flops
       to match the gated ones, and run 9 reached 412.9 ps on clk_core and
       457.9 ps for scan_clk in shift.
     - high
     - A tree built stage by stage with the same stages to every sink (the
       specification's clock trees), with the clock pins and the scan_clk
       entry placed for it.
     - ``make check-clocks`` at the tree step and ``make clocks-final`` on
       the routed database. Run 15: clk_core 254.7 to 288.3 ps at SS,
       scan_clk 262.4 to 303.8 ps over all trees in shift (run 12: 254.3 to
       290.6 and 260.0 to 296.7).
   * - R19
     - The grid's M5 to M8 via stacks put 1.5 um tall M6 pads under every
       M8 strap (239 M6.W.2 markers against a 0.64 um maximum), and their V6
       and V7 arrays differed by a row, leaving end cuts without M7
       enclosure (50 V7.M7.EN.1).
     - medium
     - Each stack is held to 8 rows of cuts, so the pads are 0.60 um and the
       arrays match.
     - Sign-off's DRC (M6 and V7 items) and static IR drop. Run 10 raised
       the drop from 2.13% and 2.21% to 3.00% and 3.30%, over the 2.5%
       limit, all of it at the SRAM macros, which met only one or two of
       the 5.4 um straps. Each macro now has its own M5 straps, a pair every
       1.08 um, stacked to M8 with the same 8-row stacks. Runs 12 and 15,
       routed with them, drop 1.52% and 1.50% on VDD and 1.82% on VSS, and
       the deck's M6 and V7 items pass.

Clock plan review
-----------------

The stage-by-stage clock plan changed the architecture, so it was read again
by a reviewer who had no part in it and had only the requirements and the
plan. These are the faults shown, with the fix now in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - clk_core insertion at SS. Three BUFx12 every 45 um take 87 ps from
       the pin to the OCC against 60 planned, and the distribution takes
       163 ps against 110, so a late flop lands near 365 ps.
     - high
     - Trunks of BUFx24 at most 100 um apart, near the best repeater spacing
       on M5. The buffers below the root sit halfway between it and their
       groups. The stage budget is taken from the tree step's measured
       delays.
     - ``make check-clocks`` at the tree step (run 10).
   * - C2
     - scan_clk in shift. The trunk to the clk_rx OCC had six stages and
       170 ps, and every tree's mean was raised to the latest one, so the
       late flops of all three trees passed 350 ps.
     - high
     - The same trunk rule (three buffers to the clk_rx OCC), and a tree
       gets delay only when its mean is more than 13 ps ahead of the latest.
     - ``make check-clocks`` in shift (run 10).
   * - C3
     - The OCC control flops hang on the trunk ahead of the OCC, about 240 ps
       ahead of the domain's other flops, against the 80 ps skew limit.
     - medium
     - They are held to the insertion limit but not to the skew limit, with
       the reason written in the specification and the check: they clock
       only the OCC's own pulse logic and synchronizers, and no data path
       joins them to the domain's flops.
     - ``scripts/check_clocks.tcl``.
   * - C4
     - The plan allowed three times the minimum width, which the kit's
       width table does not.
     - low
     - Minimum width with double spacing (R17).
     - As R17.
   * - C5
     - The clock check listed macro clock pins apart with no limit, while the
       plan holds every macro clock pin to 350 ps.
     - low
     - The check fails on a macro clock pin over 350 ps.
     - ``scripts/check_clocks.tcl``, seen to fail on a trial tree-step
       database whose macro clock pins reached 394 ps in shift.

Review of release 1.1
---------------------

Release 1.1 was read again from its committed files, with one rebuild from
a clean checkout that gave SIGNOFF PASS and the README's figures. These
findings are fixed for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The OCC target is no phase shorter than half a functional period at a
       mode change, but ``make occ-sim`` judged each phase against the clean
       pulse at the same output, whose low phase at SS is 442.45 ps against
       452.1 ps. No run showed the target as written.
     - medium
     - The same bench runs on the final netlist without delays and holds
       every phase to half the period, beside the SDF runs. The duty-cycle
       distortion at the OCC outputs and the sinks is given in the
       integration notes.
     - ``make occ-sim`` (zero-delay pass), seen to fail on two broken cuts.
   * - F2
     - The hand-over lists timing and IR reports, and no committed file
       showed a worst path of the signed-off run.
     - medium
     - ``make report-excerpts`` writes the worst setup and hold path of each
       mode at its worst corner and the worst IR instances per rail from the
       sign-off reports into the integration notes.
     - ``scripts/report_excerpts.py``, seen to fail on six broken copies of
       the reports.
   * - F3
     - ``make clocks-final`` read hold in shift at FF as -0.5 ps where
       sign-off reads +0.4 ps, because it loaded both corners in one session.
     - low
     - One corner a session, and the script refuses more than one.
     - ``make clocks-final`` on run 17's database (+0.4 ps).
   * - F4
     - The tree step's hold buffers fell from 1,294 (run 12) to 307 (run 15)
       with no cause named.
     - low
     - Traced in the run record of run 15: the 307 counts only the repair's
       second pass, the tree step added 1,388, and the real fall is at
       global routing, from run 12's stale Gray pointer bound.
     - Run record of runs 15 to 17, section on hold buffers.
   * - F5
     - The ECO stage routed every signal net again when it repaired, and its
       incremental route stopped with DRT-1231 on untouched pins (runs 10
       and 16).
     - medium
     - The functional ECO of release 1.2 routes only the nets whose pins
       changed and the nets that cross a new cell. Read back from the routed
       database, the clock nets' non-default rule made spacing markers at
       clock wires all over the die, and the router ripped up untouched
       nets around them. With the rule off during routing, and the four
       pins that had stopped it routed anew, the route ends with no marker.
     - The ECO's run record (runs 18 to 23).
