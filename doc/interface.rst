Frostburg-PRACH interface
=========================

This is what an integrator and a testbench see of ``prach``: its ports, its
registers, and what happens when two requests meet on one address or
resource. The function behind them is in the specification. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to load
4 fF.

Ports
-----

Stream input (north, clk_rx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_rx``
     - in
     - 1
     - 805.664 MHz from the fronthaul MAC
   * - ``rst_rx_n``
     - in
     - 1
     - clk_rx domain reset, active low, asynchronous to everything
   * - ``rx_axis_tdata``
     - in
     - 128
     - byte i in bits 8i+7:8i, byte 0 first on the wire
   * - ``rx_axis_tkeep``
     - in
     - 16
     - all ones except on the last beat, where it is contiguous from bit 0,
       with at least bit 0 set
   * - ``rx_axis_tvalid``
     - in
     - 1
     - the beat is valid
   * - ``rx_axis_tlast``
     - in
     - 1
     - last beat of a frame

There is no ready signal. Every valid beat is taken in the cycle it is
presented, and ``tvalid`` may drop anywhere inside a frame. The external input
delay is 40 ps minimum and 560 ps maximum, and every input is registered at
the port.

Reports (south, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 1105.92 MHz from the chip PLL
   * - ``rst_core_n``
     - in
     - 1
     - clk_core domain reset, active low
   * - ``rpt_valid``
     - out
     - 1
     - ``rpt_data`` holds a report
   * - ``rpt_data``
     - out
     - 64
     - report, in the layout of the specification, section Report format
   * - ``rpt_ready``
     - in
     - 1
     - the receiver takes the report

A report moves in every cycle in which ``rpt_valid`` and ``rpt_ready`` are
both high. While ``rpt_valid`` is high and ``rpt_ready`` is low, ``rpt_data``
holds. ``rpt_valid`` never waits for ``rpt_ready``. While ``rpt_ready`` stays
high, no report is dropped. ``rpt_ready`` may stay low for any time, and
reports are then dropped only as the reservation rule below allows. Both
directions have 360 ps of external delay.

Register port (south, clk_cfg)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_cfg``
     - in
     - 1
     - 125 MHz from the control fabric
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg domain reset, active low
   * - ``cfg_req``
     - in
     - 1
     - request, held high until ``cfg_ack`` rises
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - the access is done
   * - ``cfg_err``
     - out
     - 1
     - the access was refused or the address is not mapped
   * - ``cfg_rdata``
     - out
     - 32
     - read data, 0 after a write

An access is a four-phase handshake:

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The block raises ``cfg_ack``, with ``cfg_err`` and ``cfg_rdata`` valid
   while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The next ``cfg_req`` may rise only after
   this.

Accesses are handled one at a time and in order, so a write is in effect
before the next access starts. The time to ``cfg_ack`` is not fixed because
clk_rx and clk_core registers are reached through synchronizers. Both
directions have 4.0 ns of external delay.

Between accesses ``cfg_rdata`` and ``cfg_err`` keep the last result. Each
access changes them at most once, to its own result, and a clk_cfg reset sets
both to 0.

Pass-through (west and east, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pass_in``
     - in
     - 272
     - neighbor's bus, west edge, 450 ps input delay
   * - ``pass_out``
     - out
     - 272
     - east edge, 450 ps output delay

``pass_out`` equals ``pass_in`` of exactly two clk_core cycles earlier. The
two stages have no reset, so the bus keeps flowing while ``rst_core_n`` is
low. Its flops join the scan chains and the clk_core capture in test modes.

Test (south, scan_clk)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz tester clock
   * - ``test_mode``
     - in
     - 1
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - 1 in shift, 0 in capture
   * - ``occ_core_en``
     - in
     - 1
     - the clk_core OCC gives a pulse pair in this capture pattern
   * - ``occ_rx_en``
     - in
     - 1
     - the clk_rx OCC gives a pulse pair in this capture pattern
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 0 in the RTL until the flow stitches the chains

In functional mode ``test_mode`` and ``scan_en`` must be 0. The tester holds
scan_clk low for at least 64 ns around every change of ``test_mode`` or
``scan_en``, and sets exactly one of ``occ_core_en`` and ``occ_rx_en`` in a
capture pattern.

Registers
---------

Addresses are word addresses. Every register is 32 bits wide. Access RO is
read only, RW read and write, WO write only, and RC read, with a write that
clears the register. Bits outside
the listed fields are ignored on write and read as 0. Every read-write
register resets to 0 with its own domain's reset, and is not touched by the
occasion-buffer clear or by a reset of another domain.

Counters are 16 bits and are not cleared by reading. From release 1.2 a
counter stops at 0xFFFF and stays there until it is cleared, and a write to
its address clears it to 0. The write is accepted with ``cfg_err`` at 0 and its
data is ignored. An event in the same cycle as the clear is counted, so the
counter then reads 1. Release 1.1 wrapped from 0xFFFF to 0 and refused a
counter write with ``cfg_err`` at 1, leaving the counter unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 14 40

   * - Address
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - clk_cfg
     - 31:0 = 0x50524143
   * - 0x001
     - ``SCRATCH``
     - RW
     - clk_cfg
     - 31:0, no function
   * - 0x100 + 2s
     - ``STREAM_ID[s]``
     - RW
     - clk_rx
     - 15:0 eAxC ID, 16 enable (s = 0 .. 7)
   * - 0x101 + 2s
     - ``STREAM_PRB[s]``
     - RW
     - clk_rx
     - 9:0 prb_base, the startPrbu of PRB 0 of the occasion
   * - 0x110
     - ``AGE_LIMIT``
     - RW
     - clk_rx
     - 7:0 age in ticks of 256 clk_rx cycles, 0 turns ageing off
   * - 0x120 .. 0x129
     - rx counters
     - RC
     - clk_rx
     - 15:0, see the counter table
   * - 0x200
     - ``CONTROL``
     - RW
     - clk_core
     - 0 run: descriptors are taken and jobs started only while it is 1
   * - 0x201
     - ``STATUS``
     - RO
     - clk_core
     - 0 a job is between its start and its summary entering the queue, 1
       the core side of the buffer is in clear
   * - 0x210 + 4s
     - ``STREAM_ROOTS[s]``
     - RW
     - clk_core
     - 5:0 root_start, 14:8 root_count (0 .. 64, a larger value is stored
       as 64)
   * - 0x211 + 4s
     - ``STREAM_WINDOW[s]``
     - RW
     - clk_core
     - 6:0 K (1 .. 64), 24:16 len (1 .. 256)
   * - 0x212 + 4s
     - ``STREAM_STEP[s]``
     - RW
     - clk_core
     - 15:0 window step in Q8.8 bins
   * - 0x213 + 4s
     - ``STREAM_THRESHOLD[s]``
     - RW
     - clk_core
     - 11:0 thr in Q8.4, detection when a peak exceeds (F thr) >> 4
   * - 0x240 + i
     - ``ROOT[i]``
     - RW
     - clk_core
     - 7:0 u', the inverse of the root u modulo 139 (i = 0 .. 63)
   * - 0x280 .. 0x286
     - core counters
     - RC
     - clk_core
     - 15:0, see the counter table
   * - 0x400 + p
     - ``PHASE[p]``
     - WO
     - clk_core
     - 31:16 cos, 15:0 sin, written into both lanes' tables (p = 0 .. 255).
       Both values must lie within -32767 .. 32767.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Address
     - Counter
     - Counts one for each
   * - 0x120
     - frames
     - frame, that is each valid beat with ``tlast``
   * - 0x121
     - not eCPRI
     - frame whose EtherType is not 0xAEFE
   * - 0x122
     - unknown stream
     - frame whose eAxC ID no enabled stream holds
   * - 0x123
     - bad header
     - frame with a bad or truncated header, a truncated PRB or a bad
       ``tkeep``
   * - 0x124
     - PRBs written
     - PRB written into the buffer
   * - 0x125
     - duplicate PRBs
     - PRB whose arrival bit was already set
   * - 0x126
     - out-of-range PRBs
     - PRB whose index falls outside 0 .. 11
   * - 0x127
     - overflow PRBs
     - PRB in range that found no block, or arrived while the rx side was in
       clear
   * - 0x128
     - occasions complete
     - occasion whose twelfth PRB arrived
   * - 0x129
     - occasions aged
     - block freed by ageing
   * - 0x280
     - occasions taken
     - descriptor taken by the scheduler
   * - 0x281
     - occasions without roots
     - occasion taken while its stream's root_count was 0
   * - 0x282
     - roots completed
     - summary of kind 10 queued
   * - 0x283
     - roots aborted
     - aborted summary queued
   * - 0x284
     - detections sent
     - detection queued
   * - 0x285
     - detections dropped
     - detection dropped for want of a queue entry
   * - 0x286
     - phase-table refusals
     - refused ``PHASE`` write

An access ends in one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Access
     - ``cfg_err``
     - Effect
   * - read or write of a mapped RW register
     - 0
     - as listed
   * - read of an RO register
     - 0
     - value returned
   * - write of ``ID`` or ``STATUS`` (RO)
     - 1
     - none
   * - write of a counter (RC)
     - 0
     - counter cleared, data ignored, ``cfg_rdata`` = 0 (release 1.1:
       ``cfg_err`` = 1 and no effect)
   * - read of ``PHASE``
     - 1
     - none, ``cfg_rdata`` = 0
   * - accepted ``PHASE`` write
     - 0
     - both tables written, next job start held until done
   * - refused ``PHASE`` write
     - 1
     - none, counted at 0x286
   * - any other address (0x002 .. 0x0FF, 0x111 .. 0x11F, 0x12A .. 0x1FF,
       0x202 .. 0x20F, 0x230 .. 0x23F, 0x287 .. 0x3FF, 0x500 .. 0xFFF)
     - 1
     - none, ``cfg_rdata`` = 0

Software sets up a stream in this order: the phase table, the root table
entries, the stream's core settings, then ``STREAM_PRB`` and ``STREAM_ID`` with
the enable bit, and finally ``CONTROL.run``. The settings must follow the
window rules of the specification (len <= step >> 8 for K > 1, K step <= 65536).
Values outside those rules give undefined detections but no other effect.

When requests meet
------------------

The table gives the outcome wherever two requests can reach one address or
resource at once. Where it says the order is free, either outcome is correct
and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - ``PHASE`` write while a job is between its start and its last table
       read
     - Refused with ``cfg_err`` and counted. The table is unchanged, so the
       root reads one table throughout.
   * - ``PHASE`` write at any other time, also with ``run`` at 1 and
       occasions waiting
     - Accepted. The next job start waits until the write is done, at most
       two clk_core cycles after the write arrives.
   * - ``PHASE`` write in the same clk_core cycle as a job would start
     - The write is decided first and holds the start, so it is accepted.
   * - ``CONTROL.run`` cleared while jobs are in flight
     - Started jobs finish and report. No further descriptor is taken and no
       further job starts. A ``PHASE`` write is still refused until the last
       started job has made its last table read. Once ``STATUS`` bit 0 reads
       0, a ``PHASE`` write is always accepted.
   * - New occasion when all ten blocks are allocated
     - Its PRBs are dropped and counted as overflow until a block is freed.
       Occasions already in the buffer are not affected.
   * - PRB whose arrival bit is already set
     - Dropped, counted as duplicate, never written. This also holds after
       the occasion is complete, until its block is returned.
   * - PRB of an occasion whose block has been returned or aged
     - Opens a new occasion with the same key, which needs all twelve PRBs
       again. Whether a PRB arriving close to the return or the ageing finds
       the old block is free.
   * - Filling occasion with an age of at least ``AGE_LIMIT``
     - Freed and counted as aged. Its PRBs are lost. The time is fixed only
       within one tick (256 clk_rx cycles).
   * - Occasion of a stream whose root_count is 0
     - Taken, given a sequence number, block returned at once, counted at
       0x281. No report is sent.
   * - Core stream settings or root_count written while an occasion of that
       stream is waiting or running
     - An occasion uses the settings latched when it is taken. For an
       occasion that is complete when the write is made, the order is free.
   * - ``ROOT[i]`` written while an occasion that uses entry i is running
     - Each job reads its entry at its start. For the job of entry i the
       order is free.
   * - ``STREAM_ID`` or ``STREAM_PRB`` written while a frame of that stream
       is arriving
     - The frame uses the table as it is at the eAxC lookup, and each PRB
       the prb_base at its acceptance. The order with the write is free.
   * - Two enabled streams with the same eAxC ID
     - The lower stream number takes the frame.
   * - Detection while every free queue entry is reserved
     - Dropped and counted in its root's summary and at 0x285.
   * - Summary of a root
     - Always queued, into the entry its job reserved at start.
   * - Job start while no queue entry is free and unreserved
     - Waits. Blocks are then not returned, so a long stop of ``rpt_ready``
       ends in overflow at the stream input.
   * - Counter read in the cycle the counter increments
     - Either value is returned. The order is free.
   * - Counter clear in the same cycle as the counter's event
     - The event is kept and the counter reads 1 afterwards.
   * - Event of a counter at 0xFFFF
     - Not counted. The counter stays at 0xFFFF until it is cleared.

Resets
~~~~~~

No port accepts a transfer while the logic behind it is in reset. The logic
behind a port is cleared on the fourth edge of its clock after the pin falls
(the fifth if the fall meets an edge), and a transfer on an edge before that
completes normally. ``rpt_valid`` and ``cfg_ack`` are low after the clearing
edge. A report that ``rpt_valid`` still shows at that edge moves if
``rpt_ready`` is high. The minimum lengths are 16 clk_rx cycles for
``rst_rx_n``, 16 clk_core cycles for ``rst_core_n`` and 4 clk_cfg cycles for
``rst_cfg_n``. At power-up ``rst_cfg_n`` must be held for 6 clk_cfg cycles,
because the clk_cfg switch passes its first edge by the third edge of its
source at the latest.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Beats during ``rst_rx_n``
     - Ignored and not counted. A frame cut by the reset is lost.
   * - First beat after ``rst_rx_n`` ends
     - Taken as the start of a frame. If it is the middle of a frame, that
       remnant is dropped by the header checks and counted.
   * - ``rst_rx_n`` or ``rst_core_n`` with occasions in the buffer
     - Both sides clear. Every filling and waiting occasion is lost and
       nothing is counted for it. The roots of the running occasion that have
       not started send nothing. On ``rst_rx_n``, a root still reading the
       buffer sends an aborted summary (kind 11) and no detections, and a root
       that had finished reading completes normally.
   * - PRBs during ``rst_core_n``
     - The rx side is in clear for the whole reset. Every PRB in range is
       dropped and counted as overflow, nothing is written and no block ages.
   * - Reports during ``rst_core_n``
     - ``rpt_valid`` is low and the queue is emptied, so queued reports are
       lost. ``rpt_ready`` is ignored.
   * - First cycle after ``rst_core_n`` ends
     - ``rpt_valid`` is low. ``run`` is 0, so no job starts until software
       sets it, and the next occasion gets sequence number 0.
   * - Register access to a domain in reset
     - The access waits, with ``cfg_ack`` low, until that domain's reset has
       ended, and is then performed on the registers after reset. ``ID`` and
       ``SCRATCH`` and the other domain's registers answer as usual.
   * - Register write in flight when its domain's reset asserts
     - The host still gets ``cfg_ack``. The register ends with either its
       reset value or the written value. The order is free, so software
       repeats its writes after a domain reset.
   * - Register access in the first cycle after a domain reset ends
     - Performed normally.
   * - ``rst_cfg_n`` during a write to a clk_rx or clk_core register
     - The request is withdrawn and the host gets no ``cfg_ack`` for it. If
       the domain had already taken the request, the write is applied once
       and whole. Otherwise it is not applied. A partial or mixed write
       never happens, and configuration already applied stays. A host that
       keeps ``cfg_req`` high through the reset has it taken again as a new
       request afterwards. A domain whose own reset ends while ``rst_cfg_n``
       is low does not take the withdrawn request either.
   * - Power-up
     - Neither domain takes a register request while ``rst_cfg_n`` is low, so
       every read-write register reads 0 until the host writes it, whatever
       the order in which the three clocks start.
   * - ``cfg_req`` in the first cycle after ``rst_cfg_n`` ends
     - Accepted as soon as both domains' acknowledges are seen low, which is
       at once if no domain was answering when the reset came.
   * - ``rst_cfg_n`` alone
     - ``SCRATCH`` returns to 0. Stream input, reports and the rest of the
       registers are not affected.

After a reset of clk_rx or clk_core, software rewrites that domain's
registers. The phase table keeps its contents through ``rst_core_n``, because
it is held in the macros, and needs rewriting only after power-up.
