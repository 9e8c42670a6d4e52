Verification
============

The block is verified against the specification by a self-checking top-level
testbench (``tb/prach_tb.sv``) that was written from the specification without
reading the RTL. Its expected reports come from the bit-exact reference model
(``model/prach_model.py``) through the case generator (``tests/gen_cases.py``),
which writes the stimulus and expected results into ``tests/cases/``. The
sign-off command runs the bench on the RTL, measures coverage and draws
mutants. A few scripts of our own cover what the command does not.

Bench runs
----------

Each run is selected by a plusarg. Every run also checks the pass-through
(``pass_out`` equals ``pass_in`` two clk_core edges later), the register
handshake order, that ``cfg_rdata`` holds between accesses, and that no port
accepts a transfer while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``test=workload``
     - 240 roots over 30 occasions back to back, every report and counter.
       Prints ``FIGURE cycles_per_root`` measured between summaries at the
       report port, and gives the power activity.
   * - ``test=interleaved``
     - Eight streams with sections of different occasions interleaved and PRBs
       out of order.
   * - ``test=single_root``
     - One occasion, one root and an idle line (R1). The summary latency is
       measured and must be the same on three passes.
   * - ``test=no_roots``
     - Eleven occasions on a stream without roots, then the root list is
       loaded and occasions must flow again (R2).
   * - ``test=backpressure``
     - Slow and irregular ``rpt_ready`` (R3, S2). Tags and floors exact,
       detections a subset of the expected set, sent plus dropped equal to the
       expected count in every summary.
   * - ``test=ncs``
     - N_CS = 0 with 64 roots and N_CS = 69 with 32 roots (R4).
   * - ``test=overflow``
     - More than ten open occasions, ageing, duplicate and out-of-range PRBs,
       bad headers, unknown streams, VLAN and truncated frames (S3). Reports
       and counters.
   * - ``test=rst_rx``
     - ``rst_rx_n`` at minimum length at each clk_core offset across the last
       root's read and its pipeline tail (R7, S1), then 20 occasions exact.
   * - ``test=rst_cfg``
     - ``rst_cfg_n`` in each clk_core cycle of a write to a clk_core and a
       clk_rx register (R9), and phase-table writes at each offset around a
       start and a run-bit clear (R8).
   * - ``test=rst_core``
     - ``rst_core_n`` alone in mid-traffic and across a job's table reads,
       with an access and a frame in the first cycle after it.
   * - ``test=rst_all``
     - All resets together at minimum length from random points.
   * - ``test=occ``
     - OCC capture in RTL: exactly two clk_core edges move the pass-through,
       and a clk_rx capture takes one held beat twice.

Sign-off results
----------------

These figures come from ``signoff run signoff/prach.toml --only bench``,
``--only coverage`` and ``--only mutants`` on commit 65df5fc. The bench and
the RTL are the same on the later commits that add the formal checks below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - 18 of 18 items, 12 runs in 11.0 s of simulation, 128 clk_core cycles
       per root
   * - coverage
     - lines 98.4% (1,332 of 1,354), branches 95.5% (592 of 620), bar 90%
   * - mutants
     - 28 of 30 over all modules (93.3%, bar 85%) and 17 of 20 in control
       logic (85.0%, bar 70%) caught, with 2 more of the draw proved
       equivalent by the command

Surviving mutants
-----------------

Five mutants of the default draw survive, the same five as in the previous
whole run (numbers as in ``mutants.csv``). None of them can be shown at a
port by a legal input, so no bench run can catch them, and each is answered
below by a formal check or by the reason that it is missed. The checks are in
``verify/proofs/`` and ``verify/proofs/run.sh`` runs them with SBY. Where a
check compares the design with its mutant, the script copies the mutated
module from the RTL with the one change of the mutant. It fails on any result
but a pass, including a time-out.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Mutant
     - Status
     - Check or reason
   * - 93, correlator valid reset (``prach_correlator``, ``scaled_valid`` not
       reset)
     - proved
     - ``correlator_reset``: the correlator against its mutated copy, all
       inputs free, both copies from the same all-zero state, engine abc pdr
       after signal correspondence. ``in_valid``, ``in_first``, ``in_re`` and
       ``in_im`` are equal in every cycle, and ``busy`` is equal whenever
       ``rst_n`` is high. The one assumption is that a synchronized core
       reset lasts at least two cycles (the pin minimum of 16 clk_core cycles
       gives 15 or more). ``busy`` only reaches a port through ``STATUS``,
       whose access is held off by the same reset. Passes in about 10 s.
   * - 92, pending-buffer free test (``prach_detector_pending``, ``free !=
       0`` stuck at 1)
     - proved
     - ``detector_pending``: on the detector as written, the mutant's
       condition (an arrival with no free entry while its root still has
       room) never occurs, so the mutated buffer takes exactly the same
       steps. The transform output is framed as the transform sends it
       (roots of 128 valid cycles, the next one at the earliest right after),
       and profile reads, window closings, threshold compares and aborts are
       free. The check is proved for every cycle by k-induction (smtbmc with
       z3, depth 16, about 15 s on either source tree). The checker keeps,
       for each bank, the cycles since its root's last output, and nine
       helper assertions tie the read pass, ``emit_bank`` and each bank's
       entry count to it: a root's entries are held only 10 to 138 cycles
       after its last output, and its summary leaves at 139. The check skips
       a reset's first cycle, in which the mutant can only write an entry's
       data that the reset leaves uncounted. A copy of the detector with
       ``store_room`` raised from 2 to 4 fails it (``run.sh`` exits 1 with an
       undecided induction), and a bounded run of that copy with the helpers
       removed (bmc3, 270 cycles) breaks the main assertion at cycle 267. The
       helpers name the detector's internal timing at ``LANES = 2``, so a
       change of that timing fails the check until they are updated. The
       earlier form, bounded at 320 cycles with bmc3, ran out of its 1,200 s
       on release 1.3's sources.
   * - 29, delay-line hold value, pair 3 (``prach_ifft_delay``, bit 17 of
       the held word stuck at 0)
     - miss
     - The held word is used only when the pipeline restarts after standing
       still, and it then circulates in the span-1 delay line until the next
       root's marker reaches pair 3, where it leaves as the sample just before
       the root's first output, with ``out_valid`` low. We tried a miter of
       the transform against its mutated copy, first with the delay RAM's
       read data free and shared, then with the pair-2 outputs free and
       shared. A bounded run needs about 420 cycles (a root, its drain of
       145 cycles and the next root's latency). With the free RAM, pdr
       reached 6 frames in 3 minutes. With the free pair-2 outputs, bmc3
       reached 150 cycles in 2 minutes with each further cycle taking over
       10 s, and pdr on the 464 flops left after signal correspondence
       stalled near frame 155 for 10 minutes. None came near a result.
   * - 2, twiddle saturation bound, pair 2 (``prach_ifft_twiddle``, constant
       of ``rounded_re < -32768`` changed to -32766)
     - miss
     - The mutated bound differs only at -32767. A pair-2 twiddle input is
       1/64 of a sum of the 64 inputs of one residue modulo 4, of which at
       most 35 are nonzero (samples 0 to 138), each of magnitude 46,341 or
       less. Its output therefore stays below about 25,400 and never
       saturates. This is a range bound over 64 samples, which a bit-level
       miter cannot decide, so no tool check was made.
   * - 98, withdrawn flag reset value (``prach_cfg_target``, clk_rx target)
     - miss
     - After an rx reset the first clk_rx access completes silently and then
       runs a second time, which answers. Register reads and writes of the rx
       block have no side effect and a repeated write stores the same value,
       so only the ``cfg_ack`` time moves, by two clk_rx cycles. The
       interface leaves that time open, so neither a bench check nor an
       equivalence proof applies.

The correlator check was seen to fail when its reset-length assumption was
taken out: ``run.sh`` exits 1, and the counterexample shows the two
``busy`` outputs differing at step 3, outside reset. The detector check was
seen to fail on a copy of the detector whose room at a root's last store
(``store_room``) was raised from 2 to 4. There bmc3 hits the assertion at
cycle 267, as the first root's summary falls due with entries still held.
SBY then stops with an error instead of a failure, because its conversion of
that counterexample breaks, and ``run.sh`` exits 1 all the same.

Counters of release 1.2
-----------------------

In release 1.2 the 17 event counters stop at 0xFFFF and a write clears them.
The testbench, model and case changes of 1.2 are a patch on the 1.1 sources
(``eco/counters/bench.patch``), so ``make bench`` still runs the 1.1 bench on
the 1.1 RTL. Release 1.3 builds on them (section Mends of release 1.3).

The patched model counts up to 0xFFFF and clears a counter on a write. The
case files get four new kinds of line. In ``rx.txt``, ``R`` reads a register
with rx traffic stopped and compares it with the model's value, ``C`` clears
a counter while the beats after it keep coming, ``RESET`` applies one
domain's reset at its minimum length, and ``REPEAT`` sends one beat many
times. In ``expect.txt``, ``REPEAT`` stands for the occasion above it again
with the next sequence numbers, which keeps the 66,722 reports of the no_roots
case to 4,328 lines.

Most of the new checks run in the no_roots case, after its own traffic and a
read of all 17 counters. There a stream with 64 roots, 64 windows of three
bins (N_CS = 2) and a zero threshold gets 16 occasions, and a second stream
with 2 roots gets one, so 1,026 roots send 64 detections each. A root can
send no more than 64 detections, so this is the shortest way to 0xFFFF in the
core, and at 128 cycles per root it takes 119 us. 65,600 one-beat frames with
EtherType 0x0800 run among these occasions and so cost no extra time.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Check
     - Run
     - How
   * - clk_rx counter held at 0xFFFF
     - ``test=no_roots``
     - Frames (0x120) and not eCPRI (0x121) read 0xFFFF, 101 and 65 frames
       after they reached it.
   * - clk_core counter held at 0xFFFF
     - ``test=no_roots``
     - Detections sent (0x284) reads 0xFFFF, 149 detections after it reached
       it.
   * - Clear of a saturated counter
     - ``test=no_roots``
     - 0x120 is cleared and then counts 200 frames from 0. 0x284 is cleared
       after the last root, and 0x121 amid frames (see below).
   * - Neighbours unchanged
     - ``test=no_roots``
     - 0x281 (11 occasions without roots) is cleared while the 64-root stream
       runs, and 0x280, 0x282 and 0x284 are exact after its last root. 0x121
       stays at 0xFFFF beside the clear of 0x120, and 0x120 counts all 300
       frames across the clear of 0x121.
   * - Clear as an event arrives
     - ``test=no_roots``
     - 0x121 is cleared while a one-beat frame arrives in every clk_rx cycle.
   * - Clear as the first access after a reset
     - ``test=no_roots``
     - A clear of 0x124 is raised inside ``rst_rx_n`` and one of 0x282 inside
       ``rst_core_n``, so each domain performs it in its first cycle after
       the reset. The clear of the saturated 0x120 is raised in the first
       clk_cfg cycle after ``rst_cfg_n``. After ``rst_rx_n``, 40 frames count
       from 0.
   * - Each counter clears alone
     - ``test=overflow``, ``test=backpressure``, ``test=rst_rx``,
       ``test=rst_cfg``
     - At the end of the run (in overflow after each case) every counter that
       holds a count still reads that count just before its own clear, and 0
       after it. The four runs clear all ten rx counters and 0x280 and 0x282
       to 0x286 while they hold counts. 0x281 is cleared in no_roots.
   * - Counter write accepted
     - every clear
     - ``cfg_err`` at 0 and ``cfg_rdata`` at 0, with random write data.
   * - Writes to ``ID`` and ``STATUS`` refused
     - every run
     - ``cfg_err`` at 1 and ``cfg_rdata`` at 0, and both read back unchanged.

The ports do not show the cycle in which a clear takes effect. A design that
keeps an event of the clearing cycle looks the same at the ports as one that
clears a cycle later and drops that event, so no port check can tell the rule
of the interface description from that fault. The bench clears 0x121 while a
frame arrives in every cycle, so that the clear always meets an event, and
the model takes the clear to land within 64 clk_rx cycles of its ``C`` line.
For the 300 frames after the line it then accepts 236 to 300. This catches a
clear that traffic holds off (the counter would stay at 0xFFFF) and a clear
that hits the neighbour. The event in the clearing cycle is covered by a
proof on the RTL of the two register blocks instead (see below), not at the
ports. A mutant that drops that event would still pass the bench, but not
the proof.

These figures come from ``signoff run signoff/prach_counters.toml --only
lock,design,bench,coverage,mutants`` on commit 52edba9. ``make bench`` on the
same commit, the 1.1 bench on the 1.1 RTL, still passes with the figures of
the section above (18 of 18 items, lines 98.4% and branches 95.5%, 28 of 30
and 17 of 20 mutants caught).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - 18 of 18 items, 12 runs in 9.9 s of simulation, 128 clk_core cycles
       per root
   * - coverage
     - lines 98.4% (1,342 of 1,364), branches 95.5% (594 of 622), bar 90%.
       Both clear branches are reached, which the 1.1 bench does not do.
   * - mutants
     - 28 of 30 over all modules (93.3%, bar 85%) and 17 of 20 in control
       logic (85.0%, bar 70%) caught, with 2 more proved equivalent. The
       survivors are the five of release 1.1 above.

In the first draw mutant 0, a stuck clear of one core counter, survived,
because only two core counters had been cleared while they held a count.
The clears of every counter at the ends of four runs were added for it, and
the backpressure run now catches it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Simulated time, 1.1 (us)
     - Simulated time, 1.2 (us)
   * - ``test=workload``
     - 46
     - 46
   * - ``test=interleaved``
     - 25
     - 25
   * - ``test=single_root``
     - 19
     - 19
   * - ``test=no_roots``
     - 18
     - 146
   * - ``test=backpressure``
     - 25
     - 29
   * - ``test=ncs``
     - 63
     - 63
   * - ``test=overflow``
     - 37
     - 45
   * - ``test=rst_rx``
     - 480
     - 485
   * - ``test=rst_cfg``
     - 451
     - 454
   * - ``test=rst_core``
     - 56
     - 57
   * - ``test=rst_all``
     - 37
     - 37
   * - ``test=occ``
     - 17
     - 17

The 1.2 bench was also built on the unpatched 1.1 RTL, and 5 of its 18 items
fail there: the no_roots, overflow, backpressure, rst_rx and rst_cfg runs.
Every counter write is refused with ``cfg_err``, 0x120 reads 0x0064, 0x121
0x0040 and 0x284 0x0094 where the model gives 0xFFFF, and no counter clears.
The other seven runs pass, since the refused writes to ``ID`` and ``STATUS``
are the same in both releases. The checks that the 1.1 RTL cannot break were
seen to fail on broken copies of the bench: the check on clears raised inside
a reset when the bench waited for the reset to end, and the check on writes
to ``ID`` and ``STATUS`` when it wrote ``SCRATCH`` in place of ``STATUS``. The
model's self-check (``python3 model/check_model.py`` in the copy) failed on
an ``R`` line whose value was changed by one.

The sign-off command's gate-level simulation ran every 1.2 run on the
patched netlist and on the ECO's final netlist of run 22, from three random
starts and from all ones, and all 24 items passed. At about 0.55 us of
simulated time per second on a netlist, the no_roots run needs about 4.5
minutes per start, and rst_rx stays the longest run at about 15 minutes.

Proof of the counter rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

We prove the counter rules of the interface description (section Registers
and the table of section When requests meet) with SBY on the RTL of
``prach_rx_regs`` and ``prach_core_regs``. The checker
(``verify/proofs/counters.sv``) places both blocks on one clock and leaves
every input free, the write data and the event pulses included. Both resets
are low in the first cycle and free after it, which covers every reset
length and the test-mode bypass of the synchronizers. The checker reads each
counter inside its block and compares it with its value one cycle earlier.
After every cycle out of reset it asserts the following for each of the 17
counters.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Previous cycle
     - Counter now
   * - Write to the counter's address and its event
     - 1
   * - Write to the counter's address, no event
     - 0
   * - Event, no write to its address
     - one more, or 0xFFFF if it was 0xFFFF
   * - Neither, including a write to another counter
     - unchanged

A counter write must also end with ``err`` and ``rdata`` at 0 in either
block, and a write of ``STATUS`` with ``err`` at 1. The event of 0x286 is a
refused ``PHASE`` write, which needs the same access port as the clear, so
for that counter the first row never applies.

``verify/proofs/run.sh counters`` runs the proof on the patched copy that
``make fixes-source`` writes, or on the two files that ``COUNTER_RTL`` lists
(paths from the top of the checkout). It is not part of ``make proofs``, and
``make counter-proofs`` runs it among release 1.3's own checks.
Like the other proofs it fails on any result but a pass. abc pdr proves
every assertion unbounded in 25 s on one thread.

The proof was seen to fail on release 1.1 and on two copies of the patched
RTL in which a clear that meets an event leaves the counter at 0 (the clear
assigns ``16'd0`` in place of the event bit), one copy per block, made with
``verify/proofs/mutate.py``. pdr reports the first failing assertion only.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - RTL
     - Result
     - Time
     - Counterexample
   * - Release 1.2 (patched copy)
     - PASS
     - 25 s
     - none
   * - Release 1.1
     - FAIL
     - 5 s
     - 0x125 counts in the first cycle after reset and is cleared as it
       counts again. It reads 2 where 1 is due, and ``err`` is 1.
   * - 1.2, clk_rx block clears to 0
     - FAIL
     - 7 s
     - 0x120 is cleared as a frame arrives in the first cycle after reset
       and reads 0.
   * - 1.2, clk_core block clears to 0
     - FAIL
     - 8 s
     - 0x280 is cleared as an occasion is taken and reads 0.

The saturation rule is not seen to fail this way, because a counter needs
65,535 events from reset to reach 0xFFFF. pdr was still at frame 59 after
5 minutes on a clk_rx copy that wraps, and that run was stopped. With the
reset assumption of the first cycle taken out of a copy of the checker,
every state is a start state. That copy passes on the patched RTL in 19 s
and fails on the wrapping copy in 3 s, at step 1 on the 0xFFFF row.

The proof covers the two register blocks alone. Whether each event pulse and
each register access reaches its block is left to the bench, as before.

Mends of release 1.3
--------------------

Release 1.3 mends four defects of release 1.2. Its bench is release 1.2's
with ``eco/fixes/bench.patch`` on top, and ``make fixes-source`` applies
both releases' patches to a copy in ``build/fixes/``, from which the bench
reads its cases. ``make fixes-bench`` runs ``signoff run
signoff/prach_fixes.toml`` with the bench, coverage and mutants on the
patched RTL. The new checks ride in the existing twelve runs. The model and
the cases are unchanged, because the model never reads a core counter while
jobs run. Each check below failed on release 1.2's RTL with the line shown
and passes on release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Check
     - On release 1.2's RTL
   * - ``rst_cfg``
     - With ``rst_core_n`` held, the host writes ``CONTROL`` = 1, so the
       write waits. ``rst_cfg_n`` is then pulsed for its minimum length, and
       ``rst_core_n`` rises two clk_core cycles after ``rst_cfg_n`` falls.
       The request is withdrawn, so no ``cfg_ack`` comes and ``CONTROL``
       reads 0, and an occasion sent afterwards starts no job until
       software sets ``run``. The same with ``rst_rx_n`` and a write of
       0x0001abcd to ``STREAM_ID[3]``, after which a frame with eAxC ID
       0xABCD counts as an unknown stream.
     - ``0x200 reads 00000001``, 4 reports; ``0x106 reads 0001abcd``, 12
       PRBs written
   * - ``rst_cfg``
     - The run begins with a power-up at the minimum reset lengths, with
       clk_cfg starting 190 ns after the other clocks, and reads all 115
       read-write registers as 0.
     - passes: from a zero, all-ones or random start the register port's
       request flops do not hold the defect's state (see below)
   * - ``rst_core``
     - ``rst_core_n`` is held while three complete occasions arrive, from
       200 ns after the fall. During the reset 0x124, 0x127, 0x128 and
       0x129 read 0, 36, 0 and 0, and after the release only the two new
       occasions are reported, with sequence numbers 0 and 1.
     - ``124=36 127=0 128=3``
   * - ``single_root``
     - ``STATUS`` is read back to back through a job. Every read that lies
       between the job's start and its summary reads bit 0 as 1, and reads
       after the summary read 0.
     - 3 of 4 reads in the job show no job
   * - ``single_root``
     - An extra pass runs four roots. 0x282 reads 1 right after the first
       summary leaves the port, and 2 after a clear right after the second
       summary.
     - 3 at the first summary; 0 after the clear
   * - ``rst_rx``
     - Every fourth offset of the reset sweep reads 0x283 before the aborted
       summary has left the port, and its count never leads the aborted
       summaries seen.
     - 33 of 144 reads ahead

The power-up check cannot fail from the bench's starts: the defect needs
the register port's request flop at 1 and its hold registers holding a
write, and the bench reaches no flop inside the design. With that state
forced into release 1.2's register port in a scratch copy of the bench, the
check read ``CONTROL`` as 1 after power-up. The withdrawn-write checks reach
the same cause from the ports: a domain that leaves reset before the port's
reset has cleared the request.

The four-state check of the final netlist (``make xcheck-netlist``, in
release 1.3's own checks) shows the power-up defect itself, because there an
unknown request flop stays unknown instead of taking the else branch of an
``if``. It powers up from all-X with the minimum reset lengths, clk_cfg
starting 10 to 200 ns after the other clocks in six seeds, and ``cfg_req``
low until ``rst_cfg_n`` rises, then reads ``CONTROL``, writes and reads back
two registers and reads ``ID``. On release 1.1's final netlist every seed
fails: the clk_core target starts an access from its unknown request flop
as soon as its domain leaves reset (18.4 ns in the first seed), its
``busy`` flop stays unknown after the port's reset clears the request, and
``cfg_err`` and then ``cfg_ack`` go unknown one clk_cfg cycle apart once the
first access arrives (312 and 320 ns with clk_cfg 200 ns late). On release
1.3's netlist every seed passes, since the target holds accesses off until
its own synchronizer shows ``rst_cfg_n`` high. ``rpt_valid`` stayed known on
release 1.1, because no traffic is sent, so no job starts from the unknown
``CONTROL.run``. The ageing count of the ``rst_core`` check
also passes on release 1.2, because no block is left filling during the
reset.

Scope of the ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's ECO and its checks are outside the build since release 1.3,
which lays the same function out afresh. They run at commit aab6278. The
sign-off command's register comparison of release 1.2 ends with an error
(release 1.2's pending list gave the reason). It needs its random runs to move the
registers behind the detector's record array, which synthesis renames, and
they do on release 1.1 but not on release 1.2, whose detector is the same.
``make eco-scope`` (``scripts/check_eco_scope.py``) stands in for it, beside
release 1.1's comparison, which passes. It fails if the patch touches any
file but ``prach_rx_regs.sv`` and ``prach_core_regs.sv``, or if a cell of
release 1.2's final netlist differs from release 1.1's in cell type or in
the net on any pin, unless the plan reconnects it, adds it (its name begins
with the ECO's prefix) or removes it, or it is fill, or only its threshold
voltage changed. On run 22's netlists it reads 229,276 cells the same, 299
reconnected (274 counter flops and 25 clock gates), 1,577 added and 784
removed. It was seen to fail on a copy of that final netlist with one pin
of one gate moved to another net, and with ``prach_core_regs.sv`` left off
its list of files.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it checks
   * - ``python3 model/check_model.py``
     - The model's IFFT against numpy, the phase recurrence against the
       direct formula, window placement of injected preambles, format round
       trips, and that every stored case still agrees with the model.
   * - ``verify/occ/run.sh`` (``make occ-sim``)
     - Icarus simulation of both OCCs and the clk_cfg switch, cut with their
       clock trees from the final routed netlist (130 cells), in 64 runs
       per pass with the clk_cfg phase swept. Without delays, exactly two
       full-period pulses per capture trigger and no phase at any mode
       change shorter than half the functional period. With SDF from the
       extracted parasitics at SS and FF, the same pulses, every output
       edge within 0.25 ps of its static-timing latency, and no phase at any
       mode change shorter than a clean functional pulse at that output.
       It also prints the duty cycle at every flop and macro clock pin from
       static timing. On run 17's cut the zero-delay pass failed with the
       clk_core functional ICG replaced by an AND2 without the latch (a high
       phase of 0.00 ps against 452.10 ps where the clock stops after
       ``test_mode`` rises) and with the NAND3 of the clk_core enable
       swapped for a NAND2 without the second pulse flag (one pulse per
       capture). On run 9 the SDF passes failed with 20 ps added to the rise
       delay of the clk_core functional ICG in the SDF (a high phase of
       436.09 ps against 456.19 ps).
   * - ``verify/scan/run.sh`` (``make scan-sim``)
     - Gate-level Icarus simulation of the placed, scan-stitched netlist in
       shift mode: traces all 16 chains from ``scan_out`` back to ``scan_in``,
       then shifts a random pattern through every chain and checks each bit
       after exactly the chain's length, with its polarity.
   * - ``verify/xcheck/run.sh``
     - Four-state Icarus run of the whole RTL from all-X with minimum resets:
       no unknown control output. Icarus takes the else branch of an ``if``
       whose condition is unknown, so an unknown flop that only steers
       control can pass here unseen.
   * - ``verify/xcheck/run_netlist.sh`` (``make xcheck-netlist``, release
       1.3)
     - The same power-up on the final netlist with the kit's RVT cell models,
       clk_cfg starting up to 200 ns late, then register accesses:
       ``cfg_ack``, ``cfg_err`` and ``rpt_valid`` are never unknown after
       their domain's reset, nor ``cfg_rdata`` with an acknowledge (about 4
       minutes on three threads). It fails on release 1.1's netlist, as
       described in section Mends of release 1.3, and on a missing or empty
       netlist, a compile error or a run without its pass line.
   * - ``verify/proofs/run.sh`` (``make proofs``, part of ``make signoff``)
     - SBY checks of the surviving mutants, described in the section above
       (about 25 s on one thread).
   * - ``verify/proofs/run.sh counters`` (``make counter-proofs``)
     - SBY proof of the counter rules of releases 1.2 and 1.3 on the patched
       register blocks, described in section Counters of release 1.2 (25 s).
   * - ``scripts/check_clocks.tcl`` (``make check-clocks`` after the tree,
       ``make clocks-final`` on the routed design)
     - Per mode and corner, one corner a session: insertion from the clock
       pin to every flop, macro clock pin and OCC control flop (at most
       350 ps at SS, late derate), skew per tree (at most 80 ps; the OCC control flops, which
       share no data path with their domain, are reported apart), the port
       registers' offset from their domain's mean arrival (at most 25 ps),
       clock-pin slew at TT (at most 60 ps), and for information the worst
       setup at SS and hold at FF per clock. On a routed design it reads the
       extracted SPEF. It refuses a session with more than one corner,
       because OpenSTA then times the fast corner on slow delays.
   * - ``scripts/check_scan_enable.tcl`` (``make scan-enable-final``)
     - On a final database with its extracted SPEF, at SS with the capture
       constraints' derates and uncertainties, the fall of ``scan_en`` at
       every pin it reaches: the SE pin of every scan flop and clock gate, and
       the enables of the OCCs' scan gates. The walk from the port passes
       buffers and logic, and any other load fails the check. The OCC takes
       the fall through its two-flop synchronizer and launches on the third
       edge after the one that samples it, so every pin of that domain must
       see the fall settled (setup included) three periods after the
       earliest sampling edge, less the setup uncertainty. That edge is the
       earliest fall at the synchronizer less its hold time, at the latest
       clock arrival there, against the earliest clock arrival at the pin.
       It is timed as a setup check with a multicycle of 3 from an input
       delay that puts the sampling edge there. The clk_cfg flops capture on
       ``scan_clk``, which the tester holds low for 64 ns around every
       change of ``scan_en`` (specification, section Test modes), so their
       pins are timed against the first ``scan_clk`` edge 64 ns after the
       fall. Every pin must be timed and every net of the tree annotated. It
       failed on a copy of release 1.1's SPEF with the resistance of one
       ``scan_en`` branch net (16 leaf clock gates) multiplied by 400
       (-2,428.6 ps).
   * - ``scripts/check_placed.tcl`` (``make check-constraints``, in CI)
     - Per SDC on the placed design: constraints that match nothing,
       unconstrained endpoints, macros that are not fixed or leave the die,
       unconnected supplies, and that every Gray pointer synchronizer of
       both FIFOs carries the 904.2 ps bound outside shift. The pointer check
       failed on every one of its 20 flops on a copy of the functional
       constraints with the old 1241.2 ps bound.
   * - ``scripts/ir_summary.py`` (in ``make signoff``)
     - Lists the worst static IR drop per rail and its instances from the
       sign-off run's voltage maps, and fails on a missing map (seen on an
       empty folder).
   * - ``scripts/report_excerpts.py`` (``make report-excerpts``)
     - Writes the worst setup and hold path of each mode at its worst corner
       and the worst IR drop per rail into the integration notes, from a
       sign-off run's timing reports and voltage maps. It reads every line of
       the 18 path reports and fails on a missing report or map, a line that
       it cannot read, a path without its endpoint or slack, and a worst
       slack or drop that differs from the figure in ``report.json``.
   * - ``scripts/check_cells.tcl`` (``make cells-final``)
     - SLVT share of the cells (at most 28%; fill, taps and decaps aside) and
       the cell and macro area against the core.
   * - ``scripts/check_floorplan.py`` (``make check-floorplan``,
       ``make floorplan-final``)
     - Starting utilization (53%), aspect ratio, macro slots and channels,
       rows beside macros, and pin edges and layers.

Each of these was seen to fail on a deliberately broken copy: a broken
model (three ways), an OCC with a three-cycle capture pulse, a clk_cfg switch
gated by raw ``test_mode``, a report queue and register port with a missing
reset, and netlists with two scan inputs swapped, a chain cut, and one clock
gate's test enable tied low. The clock check failed on every tree built so
far (run 5 and later, see ``runs/``), and the cell check failed when run with
its SLVT limit set to 5% on the tree of run 5 (10.9% SLVT), and on a missing
database.

The excerpt script was seen to fail on copies of run 17's sign-off output,
each with one fault in the shift FF hold report or the IR folder, and it
wrote nothing in each case (exit 1):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Message
   * - report removed
     - ``FAIL no report .../timing/shift/FF/hold.rpt``
   * - one point line garbled
     - ``FAIL .../hold.rpt:450: cannot read line: ...``
   * - report cut inside the ``scan_in[2]`` path
     - ``FAIL .../hold.rpt: path from scan_in[2] (input port clocked by
       scan_clk) has no slack``
   * - report empty
     - ``FAIL no path in .../hold.rpt``
   * - the ``scan_in[2]`` path taken out
     - ``FAIL shift/FF/hold.rpt: worst path 0.7 ps, sign-off's figure 0.4 ps``
   * - voltage maps removed
     - ``FAIL no voltage map .../ir/VDD.voltage.csv``

The scan shift simulation on the placed database of commit 833d829 passed:
all 15,429 scan flops lie on the 16 chains (twelve of 1,007 to 1,022 flops on
clk_core, three of 1,036 to 1,049 on clk_rx, one of 123 on clk_cfg), and
every shifted bit came out right. It covers shift only, in zero delay and
before the clock tree, so capture, hold between trees and timing are not
covered by it.

The sign-off command's gate simulation ran all twelve bench runs on the
synthesized netlist of commit 833d829 from three random starts and from all
ones, and every one passed. Its final-netlist half could not run, because
there is no routed database yet.

Not yet run: the bench on the final netlist, and everything after
placement.
