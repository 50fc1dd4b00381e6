Tranent-VPU specification
=========================

Tranent-VPU is a dual-lockstep vector unit for a radar processor, built in ASAP7 for a 943 ps core clock (1.06 GHz).
A sequencer at the west edge takes decoded 64-bit operations and a 256-bit data-in stream on credit links.
It issues every operation to the main copy at once and to the shadow copy exactly two cycles later.
Each copy is two lane slices of eight int16 lanes, so a copy is 16 lanes (256 bits) wide.
The checker compares every write of the two copies, commits it, or flushes and replays from the sequencer.
It also owns the 8 KB scratchpad and drives the checked 256-bit result stream at the east edge.

From the reference documents we take the 16-bit lane and the 32-entry register file of the wide SIMD pipeline
("Process Variation in Near-Threshold Wide SIMD Architectures", Appendix B), the banked local memory beside the
lanes (the same appendix, and "Synctium: a Near-Threshold Stream Processor", Section 2), and the observation that
a wide SIMD datapath repeats each critical path once per lane (the former paper, Section 1).
A slow path in one lane is a slow path in all 32, so lane paths get their margin in RTL and not by repair.
Near-threshold operation and spare lanes do not apply.

The ports and APB registers are specified in the interface document (doc/interface.rst).
This document gives the behaviour, the pipeline, the protection scheme, the floorplan and the clocking.

Names
-----

============================================ =========================================================================
Item                                         Name
============================================ =========================================================================
Top level                                    ``tranent_vpu``
Lane slice partition, placed four times      ``vpu_slice`` (``u_slice_main0``, ``u_slice_main1``, ``u_slice_shadow0``, ``u_slice_shadow1``)
Checker partition                            ``vpu_checker`` (``u_checker``)
Top-level units                              ``vpu_sequencer`` (``u_sequencer``), ``vpu_regs`` (``u_regs``)
Clocks                                       ``clk`` (core, 943 ps), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
Resets                                       ``rst_n`` (core), ``presetn`` (APB), active low
Modes                                        ``func``, ``shift`` (scan shift, 100 MHz on both clocks, ``scan_en`` = 1)
Lanes per slice                              ``LANES``, 8, allowed 6 to 8 (even)
============================================ =========================================================================

Slice 0 of a copy (``u_slice_main0``, ``u_slice_shadow0``) holds lanes 0 to 7, and slice 1 holds lanes 8 to 15.
Lane ``i`` of a 256-bit vector is bits ``16*i+15:16*i``.

Operation set
-------------

Every operation is one 64-bit word on ``op_data``.
All lanes execute the same operation on their own 16-bit elements, as signed two's complement numbers.

=========== ======= =============================================================
Bits        Field   Use
=========== ======= =============================================================
5:0         opcode  see below
10:6        rd      destination register
15:11       ra      first source register
20:16       rb      second source register
25:21       shamt   shift amount, 0 to 31
33:26       line    scratchpad line, 0 to 255
63:34       --      reserved, ignored, covered by parity
=========== ======= =============================================================

Results are per lane. ``sat(x)`` clamps ``x`` to -32768..32767.
``rnd(x, s)`` is ``x`` arithmetically shifted right by ``s`` after adding ``2**(s-1)`` when ``s`` > 0, computed without overflow.
Shifts of 16 or more give 0 for VSLL and VSRL and the sign for VSRA.

====== ======== ===================================== ==========
Code   Name     Result                                Record
====== ======== ===================================== ==========
0x00   NOP      none                                  NONE
0x01   VADD     rd = ra + rb, wrapped                 REG
0x02   VSUB     rd = ra - rb, wrapped                 REG
0x03   VADDS    rd = sat(ra + rb)                     REG
0x04   VSUBS    rd = sat(ra - rb)                     REG
0x05   VAND     rd = ra & rb                          REG
0x06   VOR      rd = ra | rb                          REG
0x07   VXOR     rd = ra ^ rb                          REG
0x08   VMIN     rd = min(ra, rb)                      REG
0x09   VMAX     rd = max(ra, rb)                      REG
0x0A   VSLL     rd = ra << shamt                      REG
0x0B   VSRL     rd = ra >> shamt, zero fill           REG
0x0C   VSRA     rd = ra >> shamt, sign fill           REG
0x10   VMUL     rd = sat(rnd(ra * rb, shamt))         REG
0x11   VMAC     acc = acc + ra * rb, modulo 2**40     ACC
0x12   VMACZ    acc = ra * rb                         ACC
0x13   VACCR    rd = sat(rnd(acc, shamt))             REG
0x18   VIN      rd = next data-in word                REG
0x19   VLD      rd = scratchpad[line]                 REG
0x1A   VST      scratchpad[line] = ra                 STORE
0x1B   VOUT     result stream = ra                    OUT
====== ======== ===================================== ==========

Every other opcode executes as NOP.
Each lane has one 40-bit accumulator ``acc``, which is zero after a core reset.
VACCR reads the working accumulator, which includes every older MAC that is in flight.
Lane ``i`` of VIN takes bits ``16*i+15:16*i`` of the data-in word.

Every operation, NOP included, produces exactly one write record in each slice, and every record is committed or dropped in issue order.
The record's kind is NONE, REG (register write, address ``rd``), ACC (accumulator update, address 0), STORE (address ``line``) or OUT.
An ACC record carries a 16-bit fold of each lane's new 40-bit accumulator, ``a[15:0] ^ a[31:16] ^ {8'h00, a[39:32]}``, so that the checker compares accumulators too.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which an operation is valid at the west port.
The table is the main copy's timing. The shadow copy runs the same stages two cycles later.

===== ================== ===================================================================
Cycle Where              Stage
===== ================== ===================================================================
0     top                west input register, parity of each 32-bit word
1     top                input FIFO bypass or read, hazard check, issue register
2     top to slice       slice input register; load request registered in the checker
3     slice              decode, register bank read address (sampled by the macro at the end)
4     slice              macro read, syndrome; scratchpad macro read in the checker
5     slice              correction, commit-buffer forwarding, operand register; load data registered in the slice
6     slice              execute 1 (multiplier first stage, ALU, shifter, load decode and correction)
7     slice              execute 2 (multiplier second stage, accumulate, saturation, accumulator read)
8     slice              write stage: commit-buffer entry, write-stream register
9     slice to checker   checker input register (the main record then waits two stages)
11                       the shadow's record reaches the same register
12    checker            compare and commit enable, result register, store-buffer entry
13    east port          ``res_valid``; ``fault_mismatch`` for a failing operation
===== ================== ===================================================================

An operation that does not wait has its checked result at the east port 13 cycles after it arrived, within the bound of 16.
The bound applies to the pipeline without mismatch, as the throughput figure does.
Issue is in order, so an operation that waits also delays every operation behind it.

Hazards and their worst cases (arrival to result, for a VOUT of the waiting operation's result or for the waiting VOUT itself):

============================================================== =========== ===============================
Case                                                           Wait        Worst latency
============================================================== =========== ===============================
No hazard                                                      0           13 cycles
Source register written by the operation issued just before    1 cycle     14 cycles
Accumulator read after a MAC, at any distance                  0           13 cycles
VIN with an empty data-in FIFO                                 until a     13 cycles after the word arrives
                                                               word
VLD of a line with an uncommitted VST                          13 cycles   26 cycles (VST then VLD then VOUT)
VLD whose read would find the store buffer full                1 to 2      15 cycles
Replay ring full                                               until a     not reached at one operation a
                                                               commit      cycle (window of 13)
Mismatch (each replay attempt)                                 12 cycles   25 cycles for one replay
============================================================== =========== ===============================

Forwarding covers every producer-to-consumer distance of two or more:

* the second execute register feeds the first execute stage (distance 2),
* the second execute register and the commit buffer feed the operand stage (distances 3 to 10),
* the register bank feeds reads that sample it after the committed write.

A consumer at distance 1 therefore waits one cycle in the sequencer.
The accumulator needs no wait, because VMAC, VMACZ and VACCR all read and write the working accumulator in execute 2.

Commit buffer depth
~~~~~~~~~~~~~~~~~~~

An entry is written in the write stage (cycle 8 in the main copy).
Its commit reaches the slice as a registered ``cm_commit`` in cycle 13, the bank write port takes it in cycle 14, and the macro samples the write at the end of cycle 14.
The fakeregfile returns the old word when a read and a write meet at one edge, so a read address sampled at the end of cycle 14 still sees the old value in cycle 15, and that reader's operand stage is cycle 16.
The entry must therefore forward until cycle 16, which is eight cycles (8 to 15) of occupancy beyond its write cycle at one operation a cycle.
The main copy needs eight entries. The shadow copy, whose entries are two cycles younger at commit, needs six, and uses the same eight-entry design.

The sequencer
-------------

The sequencer holds a 6-entry input FIFO on each link.
A credit returns when an entry is issued (operations) or moved into the replay ring (data-in words).
The credit loop is four cycles (credit register, sender, west input register, FIFO), so six entries leave two of margin at one operation a cycle, and one more cycle anywhere in the loop still keeps full rate.

Issued operations enter a 16-entry replay ring and leave it at commit.
A VIN takes the oldest data-in word at issue and keeps it in its ring entry, so that a replay can read it again.
A VIN waits in issue while the data-in FIFO is empty.
The issue-to-commit window is 13 cycles including the commit notice, so the ring never fills at one operation a cycle.

The scoreboard holds an operation in issue when:

* a source register (ra, rb for two-operand operations, ra for VSLL, VSRL, VSRA, VST and VOUT) is the rd of a REG operation issued in the previous cycle,
* it is a VLD and an uncommitted VST in the ring has the same line,
* it is a VLD and the store-buffer model (below) says that the buffer would overflow at the load's read,
* it is a VIN and the data-in FIFO is empty,
* the replay ring is full, or ``fault_fatal`` is set.

A two-stage delay line carries the issue bundle to the shadow slices.

Scratchpad and store buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratchpad has one port.
A VLD's request reaches the checker with the issue bundle (cycle 2), the macros sample its line at the end of cycle 3, and the raw data and check bits leave the checker registered at the end of cycle 4.
The main slices register them at the end of cycle 5. The top delays them two cycles for the shadow slices, and each slice decodes its own half.

A VST is encoded at commit and waits in a 2-entry store buffer, which writes in any cycle in which no load reads.
A load whose line is in the store buffer takes the newest buffered data for that line instead of the macro's.
The sequencer keeps a copy of the buffer's occupancy in which each VST commits at its planned cycle (issue plus 11).
A flush only removes commits, so the copy is never lower than the real occupancy.
A VLD is held while its read cycle would find the copy full with another VST committing in that cycle.
With alternating VST and VLD the buffer never holds more than one entry, so both run at one operation a cycle.

Commit, flush and replay
------------------------

Architectural state (register bank, committed accumulators, scratchpad, result stream) changes only at commit, in issue order.

* The checker takes the main record after its two delay stages and the shadow record of the same operation in the same cycle.
  They match when kind, address, data and both error flags are equal and no error flag is set. The corrected flag is not compared.
* A match commits: the checker sends ``cm_commit`` to all four slices and ``sq_commit`` to the sequencer, loads the result register for OUT and the store buffer for STORE.
  Each slice then retires its oldest commit-buffer entry: REG writes the register bank, ACC copies the entry's 40-bit values into the committed accumulators.
* A mismatch commits nothing. The checker raises ``fault_mismatch``, counts the mismatch and sends ``cm_flush`` and ``sq_flush``.
  Every slice drops its pipeline and its commit buffer, restores the working accumulators from the committed ones and toggles its epoch.
  The checker drops its delay stages and toggles its epoch. The sequencer rewinds issue to the oldest uncommitted operation and toggles its epoch.
* Every issue bundle and record carries the epoch. A slice or the checker drops anything whose epoch is not its own, so nothing from before a flush can commit after it.
* The checker counts mismatches since the last commit. When the count reaches the retry limit (APB, default 3), ``fault_fatal`` rises.
  Issue stops and no credit returns until ``rst_n``. ``fault_mismatch`` stays set until it is cleared over APB.

A replay starts from the oldest uncommitted operation, two cycles after the flush leaves the checker, and its result reaches the east port about 12 cycles after the failed one.

Protection
----------

* Each 32-bit word of an operation and of a data-in word gets an even parity bit in the west input register. Each slice checks the parity of the operation and of its half of the data-in word. A parity error sets the record's parity flag.
* Each register bank macro holds a pair of lanes (32 bits) and 7 SEC-DED check bits, 39 of its 46 bits.
  The check bits cover the 5-bit register address as well, so a read of the wrong entry shows as an error.
* The scratchpad line is 256 data bits and 56 check bits (SEC-DED on each 32-bit word), whose check bits cover the 8-bit line address.
* A single error is corrected and flagged as corrected. A double error sets the record's double-error flag.
* A record with the parity or double-error flag never commits. It counts as a mismatch, so a transient error clears on replay and a persistent one ends in ``fault_fatal``.
* The corrected flags of committed records are counted (APB ``CORRECTED``). Corrected data is not written back.

The code is a Hamming code extended with an overall parity bit.
Its payload is the 32-bit word followed by the address (payload bit ``j`` is data bit ``j`` for ``j`` < 32, then address bit ``j-32``), 37 bits in the register bank and 40 in the scratchpad.
Payload bits take the codeword positions 3, 5, 6, 7, 9, ... in order, skipping the powers of two.
Check bit ``c[k]`` (``k`` = 0 to 5) is the XOR of the payload bits whose position has bit ``k`` set, and ``c[6]`` is the XOR of all payload bits and ``c[5:0]``.
The stored word is ``{c[6:0], data[31:0]}`` (39 bits), and the address is not stored.
On a read, the syndrome is the recomputed ``c[5:0]`` XOR the stored one, and the overall check is the XOR of all recomputed and stored bits.

================ ================ ==========================================================
Syndrome         Overall check    Outcome
================ ================ ==========================================================
0                0                no error
0                1                error in ``c[6]``, data good, flagged as corrected
data position    1                that data bit inverted, flagged as corrected
power of two     1                error in that check bit, data good, flagged as corrected
other non-zero   1                address or unused position: double error
non-zero         0                double error
================ ================ ==========================================================

An error whose position is an address bit means that the wrong entry was read, so it is never corrected.
In a stored word of 39 bits, bit ``b`` < 32 is data bit ``b`` and bit 32 + ``k`` is ``c[k]``.

APB can arm three injections (register ``INJECT``): an inverted bit in the main copy's record at the next compares, an inverted bit or two in the next register bank write of ``u_slice_main0``, and in the next scratchpad store.
Each safety mechanism can therefore be exercised from the ports.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer in the top.
The partitions get a registered synchronous copy of the core reset.

* A core reset alone clears the pipeline, the FIFOs, the ring, the store buffer, the accumulators, the credits and both fault outputs.
  The register bank and the scratchpad are not cleared, and their contents are undefined after a reset in mid-traffic.
  The APB registers keep their values, and the core takes them again when its reset ends.
* An APB reset alone returns the APB registers to their defaults. The core keeps running, and takes the defaults when the APB reset ends.
* No link accepts a transfer while its domain is in reset: the credits are zero, ``res_valid`` is low, and an APB access to a core register is answered with ``pslverr``.
* When the core leaves reset, the sequencer returns one credit for each free FIFO entry, six on each link, one a cycle.

Floorplan
---------

The outline is a rectangle of about 1.6:1, long from west to east, and follows the data flow.

::

             north: APB, fault outputs
      +------+-----------+-----------+----------------+
      |      | main0     | shadow0   |                |
      | seq  +-----------+-----------+    checker     |  east:
    w | and  |  channel  |  channel  | (scratchpad    |  res_data
    e | regs +-----------+-----------+  macros)       |
    s |      | main1     | shadow1   |                |
    t +------+-----------+-----------+----------------+
             south: scan, clk, rst_n

The main copy is issued first, so it sits beside the sequencer.
The shadow's records are the late ones at the checker, so the shadow column sits against it.
The main records absorb their two cycles of delay in the checker and cross the shadow column on M6 and M7.
Channels between partitions are at most 12 um wide and hold the top's repeaters and the shadow's load delay.

First estimate, from the flop counts (5,200 scan flops in a slice at 0.36 um2 each, 7,300 in the top):

========== ============================ =========================
Level      Estimate                     Outline
========== ============================ =========================
vpu_slice  26,000 cells, 53% start      about 95 x 90 um
vpu_checker 19,000 cells, 52% start     about 55 x 192 um
top strip  9,000 to 13,000 cells        about 36 um wide
tranent_vpu                             about 315 x 202 um (1.56:1)
========== ============================ =========================

Trial synthesis sets the final sizes at 53% (slice) and 52% (checker) starting utilization, and the outline is fixed at RTL freeze.

In the checker, the two 256x128 data macros are staggered, one on each side of the compare logic with their pins facing it, and the 256x64 check-bit macro sits beside the one further south.
Each edge of the checker keeps more than 100 um free for pins.

Partitions route on M1 to M5 with supply pins on M5.
The top routes on M1 to M7, joins the partitions' M5 straps from M6, and is fed on its M7 straps.
Static IR drop is shared as 2% at the top and 1% in each partition.
Per-macro power for IR analysis is 0.8 mW (32x46), 4 mW (256x128) and 2.5 mW (256x64).

Clocking and scan
-----------------

Each partition has one clock tree, and the top's tree balances the sequencer's registers against the partitions' insertion delay.
Port budgets count from the mean clock arrival at the registers, so the west input registers in the top and the result registers in the checker must arrive within the port-register window of that mean.
Each partition's insertion delay is budgeted at about 200 ps at SS, and the top drives its clock pins early by that amount.
The SRAM clock pins hang on the register tree.

Every register bank and pipeline stage with an enable uses an ICG (``vpu_clock_gate``), whose test enable is ``scan_en``.
Full scan uses ASAP7's SDFH flops, which have no reset, so all resets are synchronous apart from the synchronizers.
Chains are stitched by location, at most 500 flops each, with the clock domains on separate chains, and all are brought out on the south edge:

=========== ======== ===================================
Level       Chains   Top-level bits
=========== ======== ===================================
vpu_slice   12 each  48 in all
vpu_checker 8        8
top         16       16 (15 on ``clk``, 1 on ``pclk``)
=========== ======== ===================================

LVT is the base Vt and SLVT is held to 35% of cells.

Port budgets of the partitions
------------------------------

Every partition input goes to a register with little logic before it, and every output leaves a register.
A path between two partitions, or between a partition and a top-level register, is split 40% : 20% : 40% of the period: the driving side's clock-to-output and output buffering, the top's wire and repeaters, and the receiving side's input buffering and setup.
In a partition's SDC that is an input delay and an output delay of 60% of the period (566 ps) on each of its ports, counted from the mean clock arrival.
The top's own port budgets are the specification's: 380 ps on the west and east links and 4.5 ns on APB.

ECO readiness
-------------

The base closes the west input and east output paths with at least 120 ps of setup slack at SS, measured from the mean clock arrival.
The result bus spans no more than the middle half of the east edge, and its nets have no buffers at the top.
The tightened budgets of 470 ps and the move of the result pins 40 um south can then close by rerouting and sizing within the 2% and 1% instance limits, with the clock tree untouched.
