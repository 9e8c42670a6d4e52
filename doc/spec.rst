Frostburg-PRACH specification
=============================

Frostburg-PRACH finds PRACH preambles in the uplink samples of one 100G O-RAN
split-7.2x fronthaul port. It takes the fronthaul MAC's AXI4-Stream, keeps the
PRACH PRBs of up to eight streams until every PRB of an occasion has arrived,
and then correlates the occasion against each Zadoff-Chu root configured for
its stream. Every root gives a 256-bin delay profile. The detector looks for a
peak in each cyclic-shift window of the profile and reports the preambles whose
peak stands above a multiple of the noise floor. The block sits in the analysis
ASIC of a radio test instrument, one per fronthaul port and two per chip, and
it is hardened flat in ASAP7 as one level named ``prach``.

The sustained rate is one root every 128 clk_core cycles, or 8.64 million roots
per second at 1105.92 MHz. This holds at the built size ``LANES = 2``, where
every clk_core stage handles two samples per cycle. At ``LANES = 1`` a root
takes 256 cycles. Everything below is written for ``LANES = 2``.

The reference model in ``model/prach_model.py`` is bit-exact and defines every
width and rounding given here. ``model/check_model.py`` checks the model itself
against floating point and against the physics of the preamble.

Data path
---------

Data flows from the north edge to the south edge. The table lists the units in
that order.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Unit
     - Clock
     - Function
   * - ``prach_ingress``
     - clk_rx
     - Parses Ethernet (with or without one VLAN tag), eCPRI and U-plane
       headers at line rate, maps the eAxC ID to a stream, realigns the
       28-byte PRBs out of the 16-byte beats, and writes one PRB per cycle.
   * - ``prach_occasion_buffer``
     - both
     - Four two-clock 128x64 macros side by side hold one 256-bit PRB word
       per address. The rx side sorts PRBs into ten blocks of 12 and tracks
       their arrival. Complete occasions cross to clk_core through a
       descriptor FIFO, and blocks come back through a return FIFO.
   * - ``prach_scheduler``
     - clk_core
     - Takes complete occasions in arrival order and starts one job per root
       of the occasion's stream.
   * - ``prach_root_gen``
     - clk_core
     - Steps the phase index of the root's frequency-domain sequence and
       reads cos and sin from a 256x32 phase-table macro, one per lane.
   * - ``prach_correlator``
     - clk_core
     - Decompresses the occasion's samples to a common exponent and
       multiplies them by the conjugate sequence.
   * - ``prach_ifft``
     - clk_core
     - 256-point pipelined IFFT. Its first delay line is a two-clock 64x64
       macro with both ports on clk_core.
   * - ``prach_detector``
     - clk_core
     - Squares each bin into one of two 128x64 ping-pong macros, sums the
       noise floor, then reads the macro back to find the peak of each
       window while the next root writes the other macro.
   * - ``prach_report_queue``
     - clk_core
     - 16-entry FIFO behind ``rpt_valid``, ``rpt_ready`` and ``rpt_data``.
   * - ``prach_regport``
     - clk_cfg
     - Register port, with a four-phase handshake into clk_rx and clk_core.
   * - ``prach_passthrough``
     - clk_core
     - Two 272-bit register stages for the neighboring capture engine, one
       at the west edge and one at the east edge.

Each stage after the scheduler takes exactly 128 cycles per root, so no stage
stalls in steady state. A root's report latency, from its start to its summary
entering the queue, is a fixed number of cycles that depends only on pipeline
depth. The testbench checks that it is the same for every root.

At ``LANES = 2`` the pipeline depths are as follows. The correlator's first
sample reaches the IFFT 8 cycles after a job starts, the IFFT's first output
follows 145 cycles later, and the detector pushes the summary 266 cycles after
that, so the summary enters the queue 419 cycles after its job starts. The
last occasion-buffer read of a root is 68 cycles after its start (133 at
``LANES = 1``), and the block goes back two cycles after the last root's last
read. At ``LANES = 1`` the IFFT takes 273 cycles and the detector 521.

Arithmetic
----------

Sequence and phase table
~~~~~~~~~~~~~~~~~~~~~~~~

The short preamble uses the length-139 Zadoff-Chu sequence of 3GPP TS 38.211
(NR, Physical channels and modulation), clause 6.3.3.1, with
x_u(i) = exp(-j pi u i (i+1) / 139). It is mapped to 139 subcarriers starting
at RE 2 of a 12-PRB allocation (clause 6.3.3.2, k-bar = 2). The DFT of x_u is
X_u(0) times the conjugate of x_u(u' k), where u' is the inverse of u modulo
139. So we never build x_u in time. Software writes u' into the root table,
and the root generator produces X_u(k) / X_u(0) directly as a phase:

    psi(k) = ((u' k^2 + k) * 70) mod 139,   k = 0 .. 138

Here 70 is the inverse of 2 modulo 139. Because u u' k (u' k + 1) is always
even, exp(j 2 pi psi(k) / 139) is exactly that ratio. The lanes step psi with
modular adds only. Lane l starts at psi(l), and psi(k + 2) - psi(k) =
(2 u' (k + 1) + 1) mod 139, which itself grows by 4 u' mod 139 per step.

The phase table holds one word per index p = 0 .. 138, with cos in bits 31:16
and sin in bits 15:0:

    cos[p] = floor(32767 cos(2 pi p / 139) + 0.5)
    sin[p] = floor(32767 sin(2 pi p / 139) + 0.5)

Software loads these 139 words through the register port. Both lanes' macros
receive every write. Entries 139 to 255 are never read.

Widths at each stage
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - Stage
     - Operation
     - Format
     - Range reached
   * - BFP sample
     - mantissa m, PRB exponent e
     - 9-bit signed, 4-bit
     - -256 .. 255, 0 .. 15
   * - Decompressed
     - x = (m << 6) >>> (e_max - e)
     - 15-bit signed
     - -16384 .. 16320
   * - Table value
     - c, s as above
     - 16-bit signed
     - -32767 .. 32767
   * - Conjugate product
     - z_re = (x_re c + x_im s + 2^14) >>> 15,
       z_im = (x_im c - x_re s + 2^14) >>> 15
     - 16-bit signed
     - magnitude <= 23171
   * - IFFT node
     - eight butterfly stages, each halving
     - 16-bit signed
     - magnitude <= 23179
   * - IFFT output
     - bin b
     - 16-bit signed
     - magnitude <= 12590
   * - Power
     - P(b) = (re^2 + im^2) >> 1
     - 31-bit unsigned
     - < 2^27
   * - Floor
     - F = (sum of P over 256 bins) >> 8
     - 31-bit unsigned
     - < 2^27
   * - Level
     - T = (F thr) >> 4, thr in Q8.4
     - 39-bit unsigned
     - compared with P

The operator ``>>>`` is an arithmetic shift, which rounds toward minus
infinity. A decompression shift of 15 or more leaves 0 or -1. e_max is the
largest exponent among the occasion's 12 PRBs, so every sample is brought to
one scale before the transform and the six spare bits above the 9-bit mantissa
keep the largest PRB at full precision.

The transform and the detector cannot overflow. The decompressed sample has a
magnitude of at most 16384 times the square root of 2, or 23170.5. The table
value has a magnitude of at most 32767, so the product after the shift by 15 is
at most 23171 with rounding. From there on every operation keeps the complex
magnitude or lowers it. A butterfly output (a + b) / 2 is no larger than the
larger input, multiplication by +j is exact, and a twiddle has a magnitude of
at most 32767 / 32768. Each rounding adds at most 0.71 to the magnitude, and a
root passes eleven of them (eight butterfly stages and three twiddle stages),
so no real part ever exceeds 23179. At the output only 139 of the 256 inputs
are nonzero and the transform divides by 256, so a bin is at most
139 x 23171 / 256 plus the rounding, about 12590. The saturation in the twiddle multiplier
and in the +j step therefore never acts on data that the correlator can
produce. We keep it because it costs little and bounds the result of a
corrupted word. The model counts saturations, and its self-check finds none at
full-scale input.

Transform
~~~~~~~~~

The IFFT is defined by its flow graph. Any architecture that computes exactly
these nodes is correct. Input X is z in natural order, 256 complex values with
16-bit parts, X[k] = z(k) for k = 0 .. 138 and 0 for k = 139 .. 255. For each
pair of stages p = 0 .. 3, with M = 256 >> 2p, every block of M consecutive
elements goes through four steps:

1. BF-I. For n = 0 .. M/2 - 1, with a = X[n] and b = X[n + M/2], set
   X[n] = hv(a + b) and X[n + M/2] = hv(a - b).
2. Trivial rotation. For n = M/4 .. M/2 - 1, multiply X[n + M/2] by +j, so
   a + jb becomes -b + ja. The value -(-32768) saturates to 32767.
3. BF-II. In each half h in {0, M/2}, for n = 0 .. M/4 - 1, with
   a = X[h + n] and b = X[h + n + M/4], set X[h + n] = hv(a + b) and
   X[h + n + M/4] = hv(a - b).
4. Twiddle, for p < 3 only. The element at block position
   k1 M/2 + k2 M/4 + n3 (k1 and k2 in {0, 1}, n3 = 0 .. M/4 - 1) is
   multiplied by W(e) with e = (n3 (k1 + 2 k2) (256 / M)) mod 256.

Here hv(v) = min((v + 1) >>> 1, 32767) on each part (only 32767 - (-32768)
reaches 32768, and it is clipped), and W(e) = C[e] + j S[e] with
C[e] = floor(32767 cos(2 pi e / 256) + 0.5) and S[e] = floor(32767
sin(2 pi e / 256) + 0.5). The complex product (a + jb)(C + jS) has the parts
a C - b S and a S + b C, each rounded as (v + 2^14) >>> 15 and saturated to 16
bits. After the last stage, position q holds bin bitrev8(q). The eight halving
stages give the 1/256 of an inverse DFT, and the model agrees with
``numpy.fft.ifft`` within 3 LSB.

Detector and windows
~~~~~~~~~~~~~~~~~~~~

A preamble with cyclic shift C_v (TS 38.211, clause 6.3.3.1) and a delay of d
bins appears in the profile at bin d - C_v 256 / 139, modulo 256. Each stream
has K windows. Window v (v = 0 .. K-1) starts at

    t_v = (v step + 128) >> 8,   s_v = (256 - t_v) mod 256

and covers bins s_v to s_v + len - 1, modulo 256. The step is in Q8.8 bins.
Software sets it to round(N_CS 65536 / 139), so that t_v tracks
v N_CS 256 / 139. For N_CS = 69 (K = 2), step = 32533 and window 1 starts at
bin 129, which is where a preamble of shift 69 and delay 0 peaks (128.92).

The peak of window v is its largest P, and a tie goes to the lowest offset. A
peak above T is a detection of preamble index (r K + v) mod 64, where r is the
root's ordinal in the stream's root list. The reported timing offset is the
peak bin minus s_v, from 0 to len - 1.

The half-bin offset rounds t_v to the nearest bin. With plain truncation a
window would start one bin late wherever v N_CS 256 / 139 has a fraction of
one half or more (for N_CS = 13, window 1 would start at bin 233 while the
zero-delay peak lies at 232.06), and a preamble with no delay would fall
outside every window. The model's self-check holds every tried shift position
to the nearest bin.

Software must keep the windows apart. For K > 1 it must set len <= step >> 8, and
for K = 1 len may be up to 256. It must also keep K step <= 65536. Under these
rules no bin lies in two windows. K must be 1 to 64 and len 1 to 256.

Fronthaul format
----------------

Frames follow the O-RAN Control, User and Synchronization Plane Specification
(O-RAN.WG4.CUS), clauses on the eCPRI transport header and the U-plane message
format, carried directly over Ethernet. Byte i of a beat is
``rx_axis_tdata[8i+7:8i]``. Fields of more than one byte are in network byte
order, most significant byte first. Every beat but the last has ``tkeep`` all
ones, and the last beat's ``tkeep`` is contiguous from bit 0, with at least
bit 0 set. ``tvalid`` can drop inside a frame, and ``tlast`` ends it. There
is no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Field
     - Position
     - Rule
   * - MAC addresses
     - bytes 0 .. 11
     - ignored
   * - EtherType
     - bytes 12 .. 13
     - 0x8100 means a VLAN tag. The TCI in bytes 14 .. 15 is ignored and the
       EtherType follows in bytes 16 .. 17. The EtherType must be 0xAEFE.
   * - eCPRI common header
     - E .. E+3
     - revision (byte E, bits 7:4) must be 1, concatenation (bit 0) must be 0,
       message type (byte E+1) must be 0. Bits 3:1 of byte E and the payload
       size are ignored.
   * - eAxC ID
     - E+4 .. E+5
     - selects the lowest enabled stream whose ``STREAM_ID`` matches
   * - Sequence ID
     - E+6 .. E+7
     - ignored
   * - Application header
     - E+8 .. E+11
     - dataDirection (bit 7 of E+8) must be 0 and payloadVersion (bits 6:4)
       must be 1. frameId, subframeId, slotId and startSymbolId are kept.
   * - Section header
     - 6 bytes
     - sectionId (12 bits, ignored), rb, symInc, startPrbu (10 bits),
       numPrbu, udCompHdr, reserved. rb must be 0, numPrbu must not be 0, and
       udCompHdr must be 0x91 (9-bit block floating point). symInc = 1 adds one
       to the symbol, modulo 64, for this section and the ones after it.
   * - PRB
     - 28 bytes
     - udCompParam (exponent in bits 3:0, bits 7:4 ignored), then 216 bits,
       most significant first: I and Q of RE 0, then RE 1, up to RE 11, 9
       bits each

E is 14 without a VLAN tag and 18 with one. Sections follow from E+12 until
the end of the frame. Block floating point follows the annex on compression
methods of the same O-RAN specification.

The ingress drops what it cannot use and counts the reason once per frame.
The first reason found in byte order decides the counter, and a bad ``tkeep``
counts as found at the first byte of its beat.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Condition
     - Counter
     - Dropped
   * - EtherType (after any VLAN tag) other than 0xAEFE
     - not eCPRI
     - the frame
   * - eCPRI revision, concatenation or message type wrong
     - bad header
     - the frame
   * - No enabled stream has the eAxC ID
     - unknown stream
     - the frame
   * - dataDirection or payloadVersion wrong
     - bad header
     - the frame
   * - rb = 1, numPrbu = 0 or udCompHdr other than 0x91
     - bad header
     - this section and the rest of the frame
   * - Frame ends inside a header, inside a PRB, or before the last section's
       PRBs are all in. A frame may end right after the application header (no
       section) or right after a section's last PRB. A field cut by the end of
       the frame counts as truncated, even where the bytes that did arrive
       already break another rule.
     - bad header
     - the partial item
   * - A beat with a ``tkeep`` pattern other than above
     - bad header
     - the frame from that beat on

PRBs that were complete before the point of the drop are kept. The ingress
starts a new frame with the first valid beat after ``tlast``, and also with the
first valid beat after a clk_rx reset ends.

Occasion buffer
---------------

The buffer has 128 PRB slots, of which 120 form ten blocks of twelve. Address
12 b + p holds PRB p of block b. The word layout puts the I mantissa of RE j in
bits 18j+8:18j, its Q mantissa in bits 18j+17:18j+9, and the exponent in bits
219:216. An occasion is identified by its key (stream, frameId, subframeId,
slotId, symbol).

The rx side handles every PRB with these steps, in order:

1. The PRB index is p = startPrbu + i - prb_base of the stream, for the i-th
   PRB of the section, computed without wrap. If p is not 0 .. 11 the PRB is
   dropped and counted out of range.
2. The key is matched against every allocated block, whether filling or
   complete. A block keeps matching until the core side returns it.
3. If no block matches, the lowest free block is allocated with no arrivals,
   age 0 and e_max 0. If none is free, the PRB is dropped and counted as
   overflow.
4. If the PRB's arrival bit is already set, the PRB is a duplicate. It is
   dropped and counted, and never written, also after the block is complete.
5. Otherwise the word is written, the bit set and e_max raised to the PRB's
   exponent if that is larger. When the last bit is set the block is complete
   and its descriptor (block, stream, e_max) is pushed to the core side.

Blocks that never complete are freed by ageing. A prescaler ticks every 256
clk_rx cycles, and every filling block's 8-bit age counts the ticks, saturating.
When the age is at least ``AGE_LIMIT`` the block is freed and counted as aged.
So a block ages between (AGE_LIMIT - 1) 256 + 2 and AGE_LIMIT 256 + 1 cycles
after it was allocated, depending on the prescaler's phase. The free can come
one cycle later for each lower-numbered block that expires in the same cycle
and for each PRB written into the block in that cycle, so tests should not
place a PRB within a few cycles of the expiry. ``AGE_LIMIT = 0`` turns ageing
off. Complete blocks never age.

The core side returns a block through the return FIFO as soon as its last root
has made its last read, not when that root's reports leave. Both FIFOs are 16
deep with Gray-coded pointers, and neither can overflow because there are only
ten blocks. A block's descriptor always reaches the core side after its last
write, which orders the macro read after the write across the two clocks.

Clear after a reset
~~~~~~~~~~~~~~~~~~~

A reset of clk_rx or of clk_core clears the whole buffer state on both sides,
including both FIFOs, and both sides stay clear until each side has seen the
other in clear. Only then do both leave clear, with empty FIFOs. While the rx
side is clear, every PRB in range is dropped and counted as overflow. While
the core side is clear, the scheduler takes no descriptor, a root that has not finished
reading the buffer is aborted, and a root that has finished reading completes
normally. ``STATUS`` bit 1 shows the core side in clear.

The two sides show each other a two-bit phase through ``prach_sync``, Gray
coded so that every step changes one bit and the far side only ever samples a
real phase.

.. list-table::
   :header-rows: 1

   * - Code
     - Core side
     - rx side
   * - 00
     - RUN
     - RUN
   * - 01
     - HOLD
     - HOLD
   * - 11
     - REQUEST
     - READY
   * - 10
     - RELEASE
     - ACK

The core side leads. A core reset, or any rx phase other than RUN, takes the
core to HOLD. An rx side at RUN that sees HOLD goes to HOLD too, and from there
to READY, so the rx side is in clear for the whole of a core reset and drops
and counts every PRB that arrives during it. From HOLD the core raises REQUEST
once the rx side shows READY or RUN, and it moves to RELEASE when it sees ACK.
The rx side answers REQUEST with ACK
and clears its FIFO pointers on that edge. The core side clears its own
pointers on the edge that shows RELEASE. The rx side leaves clear after two
successive samples of RELEASE, which covers the skew between the phase and
pointer synchronizers, and the core side leaves when it then sees the rx side
at RUN. An rx reset takes the rx side to HOLD, and a core in REQUEST or
RELEASE answers it by starting over. Every phase that the other side waits on
is held until it has been answered, so none can be missed.

Neither side can leave with a pointer, a block state or a FIFO entry from
before the reset, because each side clears its pointers only while the other
is in clear and a side in clear neither pushes nor pops. We chose phases over
plain clear levels because two levels that rise close together can each be
seen high and then low by only one side, which deadlocks. The handshake needs
no software and, in simulation, finished about 15 ns after the last reset
ended.

Scheduling and reports
----------------------

Jobs
~~~~

While ``CONTROL.run`` is 1 the scheduler pops descriptors in arrival order.
Each popped occasion gets the next 8-bit sequence number, counting every
occasion including those without roots, and latches its stream's root start,
root count, K, step, len and threshold. A root list therefore changes only
between occasions. With a root count of 0 the block goes back at once and the
occasion is counted as without roots.

Otherwise the occasion gives one job per root r = 0 .. count - 1, using root
table entry (start + r) mod 64. A job starts only when all of these hold:

* the previous job started at least 128 cycles earlier,
* the report queue has an entry that is neither occupied nor reserved,
* no phase-table write is pending.

With the pipeline idle and ``run`` at 1, an occasion's first job starts within
20 clk_core cycles of its last beat at the port.

A phase-table write is refused, with ``cfg_err``, while any job is between its
start and its last phase-table read. An accepted write holds off the next job
start until it is done, so a root never reads a mixture of two tables.

Report queue reservation
~~~~~~~~~~~~~~~~~~~~~~~~

A job reserves one queue entry at its start and keeps it until its summary is
queued. A detection is queued only if an entry is neither occupied nor
reserved. Otherwise it is dropped and counted in its root's summary. A summary
always finds its reserved entry, so every root ends with exactly one summary
even when ``rpt_ready`` is held low. When the receiver stops, detections fill
the unreserved entries first, and then job starts wait for a free entry.

All reports of a root leave before any report of a later root, and the summary
is the last report of its root. The order of a root's detections among
themselves is free.

Report format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - kind
     - 01 detection, 10 summary, 11 aborted summary
   * - 61:59
     - stream
     - 0 .. 7
   * - 58:51
     - sequence number
     - of the occasion
   * - 50:45
     - root index
     - root table entry
   * - 44:39
     - preamble index
     - detection only, (r K + v) mod 64
   * - 38:31
     - timing offset
     - detection only, bins from the window start
   * - 30:0
     - peak power
     - detection only, P at the peak
   * - 44:14
     - noise floor
     - summary only, F
   * - 13:7
     - detections sent
     - summary only, saturates at 127
   * - 6:0
     - detections dropped
     - summary only, saturates at 127

An aborted summary has the summary layout with F and both counts set to 0, and
the aborted root sends no detections.

Registers
---------

The register port takes word addresses. The table gives the map. Fields,
reset values and the outcome of every access are in the interface
description, section Registers.

Release 1.2 changes the 17 event counters. Each one stops at 0xFFFF instead of
wrapping, so software that reads them at long intervals sees at least how
many events there were, and a write to a counter's address clears it. An
event in the clearing cycle is counted, so no event is lost. In release 1.1
the counters wrapped at 16 bits and a counter write was refused with
``cfg_err``. Every other register, the reset values and the read path are the
same in both releases. Release 1.2 is made as a change to the routed layout of
1.1, so the RTL of this description is the 1.1 RTL with the patch of
``eco/counters`` applied.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Address
     - Domain
     - Contents
   * - 0x000, 0x001
     - clk_cfg
     - ``ID`` (0x50524143) and ``SCRATCH``
   * - 0x100 .. 0x10F
     - clk_rx
     - ``STREAM_ID`` and ``STREAM_PRB`` of streams 0 to 7
   * - 0x110
     - clk_rx
     - ``AGE_LIMIT``
   * - 0x120 .. 0x129
     - clk_rx
     - ingress and buffer counters, cleared by a write
   * - 0x200, 0x201
     - clk_core
     - ``CONTROL`` and ``STATUS``
   * - 0x210 .. 0x22F
     - clk_core
     - ``STREAM_ROOTS``, ``STREAM_WINDOW``, ``STREAM_STEP`` and
       ``STREAM_THRESHOLD`` of streams 0 to 7
   * - 0x240 .. 0x27F
     - clk_core
     - root table, u' of entries 0 to 63
   * - 0x280 .. 0x286
     - clk_core
     - scheduler and detector counters, cleared by a write
   * - 0x400 .. 0x4FF
     - clk_core
     - phase table, write only

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Frequency
     - Period
     - Source
   * - clk_core
     - 1105.92 MHz
     - 904.2 ps
     - chip PLL (36 times 30.72 Msps), through its own OCC
   * - clk_rx
     - 805.664 MHz
     - 1241.2 ps
     - fronthaul MAC (103.125 Gb/s over 128 bits), through its own OCC
   * - clk_cfg
     - 125 MHz
     - 8.0 ns
     - control fabric, through a clock switch
   * - scan_clk
     - 100 MHz
     - 10.0 ns
     - tester, used in shift and for clk_cfg flops in capture

The three functional clocks are asynchronous to each other. Every crossing is
either a Gray-pointer FIFO, a four-phase handshake with data held stable, a
reset or clear level through ``prach_sync``, or the occasion buffer macros,
whose reads are ordered after their writes by the descriptor FIFO.

Resets
~~~~~~

Each domain has its own active-low reset pin. ``prach_reset_sync`` takes three
cycles of its clock to pass both the assertion and the release, and the logic
uses the synchronized reset synchronously. The logic behind a port is cleared
on the fourth edge of its clock after the pin falls (the fifth if the fall
meets an edge), and a transfer on an edge before that completes normally. No
port accepts a transfer while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``rst_rx_n``
     - 16 clk_rx cycles (19.9 ns)
     - Ingress state, rx registers and rx counters go to 0, and beats are
       ignored. The occasion buffer clears on both sides as described above.
   * - ``rst_core_n``
     - 16 clk_core cycles (14.5 ns)
     - Scheduler, pipeline control, report queue, core registers and core
       counters go to 0. ``run`` is 0, the sequence number restarts at 0 and
       ``rpt_valid`` is low. The phase table keeps its contents. The occasion
       buffer clears on both sides. The pass-through stages have no reset
       and keep running.
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles (32 ns)
     - The register port's handshake state and ``SCRATCH`` go to 0 and
       ``cfg_ack`` is low. Its address and data hold registers are not reset,
       so a write that a domain has already seen is applied whole, and the
       applied configuration stays. Each domain also takes ``rst_cfg_n``
       through a three-flop synchronizer of its own and starts no register
       access while it is low, so a request that the reset withdraws is not
       taken afterwards.

A reset needs three cycles for the synchronized assertion and one more cycle
in which every flop behind the synchronizer is cleared, so four cycles are
enough in every domain. The fast domains are specified at 16 cycles, which
leaves twelve cycles of margin. Nothing else needs the reset held. The buffer clear and the register handshakes finish
by themselves after the release, and the testbench applies every reset at
exactly these minimum lengths.

At power-up the clocks behind the OCCs and the clk_cfg switch start by the
third edge of their source at the latest, because each gate's mode
synchronizer starts in its power-up state and can hold the gate shut for two
edges. The power-up reset must therefore be held for the minimum length
counted from the third clock edge, which is 6 clk_cfg cycles (48 ns) for
``rst_cfg_n`` from the first clk_cfg edge. The four-state simulation checks
the outputs from the synchronized release on.

Until the port's reset has acted, its request flops and hold registers keep
their power-up values. The clk_rx and clk_core domains can leave reset long
before that, for example when clk_cfg starts late, and they take no request
while they see ``rst_cfg_n`` low. ``rst_cfg_n`` is low from power-up, and the
port clears its requests on a clk_cfg edge before the pin rises. The domain's
synchronizer of the pin has one stage more than its request synchronizer, so
the request is seen low before the pin is seen high. This holds whatever the
order in which the three clocks start, and no register is written at power-up
unless the host writes it.

Test modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Pins
     - Clocks
   * - func
     - ``test_mode = 0``, ``scan_en = 0``
     - clk_core, clk_rx and clk_cfg
   * - shift
     - ``test_mode = 1``, ``scan_en = 1``
     - scan_clk through both OCCs and the clk_cfg switch, as one domain
   * - capture
     - ``test_mode = 1``, ``scan_en = 0``
     - one OCC pulse pair at its functional period, and scan_clk at the
       clk_cfg flops

Each OCC gates its functional clock with an ICG enabled by the synchronized
inverse of ``test_mode`` or by the capture pulse, gates scan_clk with a second
ICG enabled by ``test_mode`` and ``scan_en``, and joins the branches with an OR
cell. In capture it waits for the synchronized fall of ``scan_en`` and, if its
``occ_*_en`` is set, opens for exactly two cycles. Another pair needs
``scan_en`` to rise and fall again. The clk_cfg switch works the same way
without the pulse logic.

The tester must follow two rules. It holds scan_clk low for at least 64 ns
around every change of ``test_mode`` or ``scan_en``, which covers the three
clk_cfg periods (24 ns) that the slowest enable synchronizer needs, with
margin. And it sets exactly one of ``occ_core_en`` and ``occ_rx_en`` per
pattern. With one OCC pulsing, the paths between clk_core and clk_rx cannot
launch and capture in the same pattern, so they are untimed in capture.
``scan_en`` is quasi-static because the OCC pulses only after its synchronized
fall. The launch comes on the third edge after the one that samples the fall,
so the fall must reach every scan enable of the domain within three periods of
that edge. ``make scan-enable-final`` measures this on the final database at
SS. The 16 scan chains each stay within one clock tree and cover every flop
except the OCC control and reset synchronizer flops, which must keep their
clocks and resets under the tester's control.

Floorplan and clocking
----------------------

Outline
~~~~~~~

The first estimate is 50,000 cells of about 0.15 um2 each, or 7,500 um2, plus
2,782 um2 of macros. At 53% utilization the core needs 19,400 um2. A rectangle
of 1.2:1 with the long side north to south then measures 127 x 153 um, and we
round it to 128 x 154 um. The first synthesis sets the final outline. The macro
areas come from the kit's abstract views, so every figure in this section that
rests on them is an estimate.

The synthesized block is about twice that estimate, so the planned size is
100,000 cells, and the die area of the outline below (32,462 um2) stands
against a limit of 32,500 um2. With the reworked IFFT
multipliers it has 96,390 cells and 13,115 um2 of standard cells, so at 53%
utilization with the macros and taps the core is 162.5 x 194.9 um inside a
164.7 x 197.1 um die (1.20:1). Most of the excess is the IFFT, whose
flip-flop delay lines alone hold 4,032 flops at two lanes. One lane would
halve the arithmetic, but it also halves the sustained rate, which the
specification does not allow.

.. list-table::
   :header-rows: 1
   :widths: 34 20 14 32

   * - Role
     - Macro
     - Count
     - Size (um), area (um2)
   * - occasion buffer
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6, 1124
   * - phase table
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0, 702
   * - IFFT delay line
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0, 234
   * - ping-pong profile
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6, 722

Bands
~~~~~

The floorplan follows the data from north to south.

1. North band, with the ``rx_axis`` pins on M5, the ingress and the rx OCC.
2. The four occasion buffer macros, in two facing pairs that share one pin
   channel each. The ingress writes from above and the correlator reads from
   below. The band is 33.6 um high.
3. The pass-through corridor, 22 um high, with ``pass_in`` on the west edge,
   ``pass_out`` on the east edge at the same height, stage one fenced at the
   west edge and stage two at the east edge. The 272 nets need 17.4 um of M6
   at a 64 nm pitch, which leaves 4.6 um of the corridor for clock and power.
   No macro sits in the corridor, and standard cells may be placed under it
   at reduced density. Stage one's fence is 16.2 um wide and stage two's 8.1
   um, because stage one also holds each bit's input buffer and its two or
   three hold buffers (the ``pass_in`` hold check in shift, where the
   clk_core tree arrives later than scan_clk's mean).
4. The two phase tables as a facing pair around a 10 um channel (26.7 x 42 um)
   on the west side, the correlator at the channel's south end, and the IFFT
   with its delay-line macro near its first stage. The west column is then
   33.6 + 22 + 42 = 97.6 um, well inside 154 um.
5. South, the ping-pong macros, the detector and report queue by the ``rpt_*``
   pins, and the register port by the ``cfg_*`` pins in the south-east.

Macros sit at the core edges or keep channels of at least 10 um. Every macro
input needs about 55 ps of hold at every corner (50 ps from the abstract view
plus the 10% derate for a typical-only model), so the area plan carries about
five hold buffers per driven macro input. Both figures are estimates from the
abstract models. Signals route on M1 to M7. M8 and
M9 carry the power mesh.

Power grid and bump sites
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has rails on M1 and M2, M5 straps 0.12 um wide at a 5.4 um pitch
(also over the macros, joining their M4 supply pins), and a mesh of 1.6 um
straps on M8 (horizontal) at a 10.8 um pitch with VSS and VDD 3.8 um apart,
and M9 (vertical) at a 5.4 um pitch with 1.1 um between them. The block's
supply comes from flip-chip bumps above the core: a checkerboard of sites at a
25 um pitch, centred on the die, VDD and VSS alternating, so that each rail's
bumps stand 50 um apart along a row or column and 35 um apart on the diagonal.
Each pad is 16 um wide and lands on the rail's M9 straps beneath it. These
sites are the only feed points for the static IR drop, which must stay within
2.5% of the supply on each rail at TT with the workload's power and the macro
powers of the memory table.

Clock trees
~~~~~~~~~~~

Insertion is measured at SS with the late derate, in every mode, from the
clock pin to every flop and macro clock pin, and must stay within 350 ps.
Skew stays within 80 ps per domain in every mode, and clock slew within 60 ps
at TT at every pin of every tree. We build for 330 ps at SS, which leaves
20 ps for the step from placement parasitics to extracted ones. Each tree is
built stage by stage, with the same number of stages from the pin to every
sink of a domain, so that no branch needs delay to match another. Runs 5 to 9 left the tree to the
builder, which put seven BUFx12 (147 ps) on the ungated flops to match the
gated ones and reached 413 ps.

Every tree has five parts. The figures are the latest clk_core flop and a
typical clk_rx flop at the tree step of run 10 (SS, late derate, placement
parasitics with clock wires on M5):

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Stage
     - Cells
     - clk_core
     - clk_rx
   * - pin and trunk
     - a BUFx24 at the pin, then one at least every 100 um to the controller
     - 67 ps
     - 30 ps
   * - controller
     - functional or scan ICG (ICGx3), then the OR join
     - 35 ps
     - 33 ps
   * - distribution
     - a root BUFx24 beside the join, then levels of at most 12, 8 and 4
       loads from the leaf cells up on clk_core, and 12, 4 and 2 on clk_rx,
       the root's loads BUFx24 and the rest BUFx16f
     - 4 stages, 142 ps
     - 3 stages, 79 ps
   * - leaf
     - the flop's clock gate (ICGx5) or, for an ungated flop, a leaf buffer
       (BUFx5), at most 16 flops within 20 um
     - 32 ps
     - 30 ps
   * - total
     -
     - 323 ps
     - 224 ps

The leaf cells are the only place where gated and ungated flops differ, and
ICGx5 and BUFx5 have the same delay within 1.5 ps from 12 to 24 fF at SS.
Each SRAM clock pin has its own leaf buffer at the pin (BUFx12, because the
macro's pin is a larger load). The distribution groups the leaf cells by
location from the bottom up, so a leaf cell in a corner has the same stages
as one beside the OCC and differs only in wire: the clk_core flops span 43
ps at SS. The buffers that the root drives sit halfway between it and their
groups, so that the longest wires are split between two strong drivers.
Both domains have four distribution stages. In run 10 clk_rx had three, with
8 loads on each of its four top buffers, and the first level's inputs
slewed at up to 66.5 ps at TT on routed wires, so clk_rx now takes 4 loads at
its second level and 2 at its third. At the tree step of run 11 this gave
clk_core 277.1 to 322.6 ps and clk_rx 221.4 to 260.7 ps at SS, with the port
registers within 15.5 ps of their means.

Release 1.3 departs from the equal stage count at a few leaf cells. The
correlator's lane sums are 27 SLVT gates deep and can come out of routing
short of setup with no cell left to size. The ECO then puts one to three
BUFx2 delay buffers (about 20 to 25 ps each at SS) ahead
of each leaf cell whose flops end a setup path under 5 ps, provided every
flop on that leaf still launches with at least 10 ps to spare after the
delay. Hold repair and the mode delay chains then cover the paths into
those flops. Insertion and skew stay within their limits, and ``make
clocks-final`` measures them on every final database.

The OCC control flops are clocked from the trunk's last buffer, ahead of the
OCC (78 ps at SS). They are held to the insertion limit but not to the skew
limit, because they clock only the OCC's own pulse logic and synchronizers
and no data path joins them to the domain's other flops.

Each OCC and the clk_cfg switch sit at their domain's centroid, where the
distribution is shortest. The clock pins sit on their edges nearest to it:
clk_core on the west edge at 45% of the core height, clk_rx on the north edge
at 60% of the core width, clk_cfg on the south edge at 86%. The clk_cfg
switch clocks only 126 flops, and the builder makes its distribution.

scan_clk is one domain in shift and reaches all three trees through the
controllers' scan gates. It enters the south edge just east of the ping-pong
macros, and from a buffer at the pin one trunk runs to each controller. The
longest trunk, to the clk_rx OCC in the north band, is about 185 um, or two
buffers after the one at the pin. The clk_core trunk is about 90 um and needs
only the buffer at the controller. At the tree step of run 10 the latest
flop over all three trees was at 329.5 ps in shift. After the
tree is built, delay buffers at the scan gates of the early trees bring each
tree's mean scan_clk arrival to that of the latest, so that the three trees
form one domain within the 80 ps skew limit.

Clock nets are routed on M5 to M7. The trunk and distribution nets have
double spacing at the minimum width. The width tables of M4 to M7 allow only
1, 5 or 9 times the minimum, so a double-width rule breaks the deck's width
rules, as run 9 showed, and a triple-width one would too. OCC cells, clock gates and clock
buffers are SLVT, about 2,000 cells. Port registers sit within 25 ps of their
domain's mean arrival at SS and FF, because every port budget counts from
that mean. Their leaf cells are ordinary leaves, placed among them.

Port budgets
~~~~~~~~~~~~

A port path gets the period less the setup uncertainty and the external delay.
The 25 ps allowed between a port register and the mean arrival comes out of
what is left.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Port group
     - Budget
     - Left for the path
   * - ``pass_in`` to stage one
     - 904.2 - 27 - 450 ps
     - 427 ps
   * - stage two to ``pass_out``
     - 904.2 - 27 - 450 ps
     - 427 ps
   * - ``rpt_*`` in and out
     - 904.2 - 27 - 360 ps
     - 517 ps
   * - ``rx_axis_*`` to port registers
     - 1241.2 - 37 - 560 ps
     - 644 ps
   * - ``cfg_*`` in and out
     - 8000 - 240 - 4000 ps
     - 3760 ps

For hold on ``rx_axis_*``, the 40 ps minimum input delay has to cover the
8 ps hold uncertainty and a port register up to 25 ps late.

Verification
------------

The reference model runs a case from its register writes and its beats and
produces the reports and counters in the order they leave a receiver that is
always ready. The testbench drives the same files into the RTL and compares
every report, taking each root's detections as a set. Cases whose outcome
would depend on RTL latency (whether a block has come back or aged by the time
a PRB arrives) are rejected by the model, which holds bounds on those
latencies.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Content
   * - ``workload``
     - 30 occasions on three streams, 8 roots each, sent so that roots run
       back to back. About 30% of windows hold a preamble. Measures the
       cycles per root.
   * - ``interleaved``
     - Eight streams with interleaved sections, PRBs out of order, two
       occasions in one frame through symInc, gaps in ``tvalid`` and one
       PRB at exponent 15.
   * - ``single_root``
     - One occasion, one root, then an idle line.
   * - ``no_roots``
     - Eleven occasions of a stream without roots, then the root list is
       written and four more occasions must give reports.
   * - ``backpressure``
     - 34 windows per root and a low threshold, so nearly every window
       detects. Drops from a slow receiver are checked through the
       summaries.
   * - ``ncs0_64roots``
     - N_CS = 0, K = 1, 64 roots per occasion.
   * - ``ncs69_32roots``
     - N_CS = 69, K = 2, 32 roots whose list wraps round the root table.
   * - ``overflow_ageing``
     - Twelve open occasions against ten blocks, ageing with
       ``AGE_LIMIT = 4``, and a late half that reopens an aged occasion.
   * - ``duplicates_range``
     - Duplicates before and after completion, PRBs out of range, every bad
       header, unknown and disabled eAxC IDs, a shared eAxC ID, non-eCPRI
       frames, VLAN tags and truncated frames.
   * - ``reset_traffic``
     - Identical, well-spaced occasions that the reset runs resynchronize on.

The model's self-check compares the transform with ``numpy.fft.ifft``, the
phase recurrence with the direct formula and the table with the DFT of x_u,
runs full-scale input through the correlator and transform without
saturation, finds injected preambles in window v at offset d, round-trips the
frame, word and report formats, and confirms that every stored case still
matches the model.
