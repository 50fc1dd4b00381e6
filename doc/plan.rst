Tranent-VPU specification
=========================

Tranent-VPU is a dual-lockstep vector unit for a radar processor, built in ASAP7 for a 943 ps core clock (1.06 GHz).
A sequencer at the west edge takes decoded 64-bit operations and a 256-bit data-in stream on credit links.
It issues every operation to the main copy at once and to the shadow copy exactly two cycles later.
Each copy is two lane slices of eight int16 lanes, so a copy is 16 lanes (256 bits) wide.
The checker compares every write of the two copies, commits it, or flushes and replays from the sequencer.
It also owns the 8 KB scratchpad and drives the checked 256-bit result stream at the east edge.

From the reference documents the plan takes the 16-bit lane and the 32-entry register file of the wide SIMD pipeline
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
Speed grades                                 the base (943 ps) and ``1150`` (869 ps, 1.15 GHz; see "Speed grade of 1.15 GHz")
Resets                                       ``rst_n`` (core), ``presetn`` (APB), active low
Modes                                        ``func``, ``shift`` (scan shift, 100 MHz on both clocks, ``scan_en`` = 1)
Lanes per slice                              ``LANES``, 8
============================================ =========================================================================

The top is built with ``LANES`` at 8, the value that trial synthesis chose, because it passes ``LANES`` to none of its partitions.
The range of 6 to 8 (even) applies to the slice partition alone.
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
A source field that an operation does not use is never read: ra of NOP, VACCR, VIN and VLD, and rb of those and of the shifts, VST and VOUT.
Such a field causes no wait, no error flag and no count in ``CORRECTED``.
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
0     top                west input register
1     top                parity of each 32-bit word, input FIFO bypass or read, hazard check, store distance, issue register
2     top to slice       slice input register; load request registered in the checker
3     slice              decode, register bank read address (sampled by the macro at the end); store-buffer lookup and scratchpad line sampled in the checker
4     slice              macro read, syndrome, forwarding select; scratchpad macro read in the checker
5     slice              correction, operand select, operand register; load data registered in the slice
6     slice              execute 1 (ALU, shifter, load decode and correction, multiplier first stage)
7     slice              execute 2 (multiplier second stage, accumulate, rounding, saturation)
8     slice to checker   write stage: commit-buffer entry, and the record from the execute 2 registers into the checker input register
9     checker            main records' delay stage
10    checker            shadow records from their execute 2 registers, compare and commit enable, result register, store-buffer entry
11    east port          ``res_valid``; ``fault_mismatch`` for a failing operation
===== ================== ===================================================================

An operation that does not wait has its checked result at the east port 11 cycles after it arrived.
The checked result of any operation is its commit: a VOUT committed in cycle P has its word on ``res_`` in cycle P + 1, and the latency of every operation is counted to P + 1 from its own arrival, a VIN's too.
The bound of 16 cycles holds for every operation, waits included, at one operation and 16 MACs a cycle.

A mismatch is the one exception.
The failing operation and every operation flushed and replayed behind it are bounded by ``fault_mismatch`` rising within 16 cycles of the failing operation's arrival.
It rises in cycle 11 of a failing operation that did not wait.
The replay also delays the operations that arrive while it runs, which were never issued and so are not replayed: an operation that arrives in the cycle of the failing compare issues after the replay and takes 21 cycles.
Where the replay fails again (a record injection with ``COUNT`` 2), the operations behind it are replayed once more, and each further failing compare delays them again, so they have no bound in cycles.
They are bounded too by ``fault_mismatch``, which is high from the failing operation's cycle 11 (it is sticky, so a second mismatch before a clear shows no new rise).
This widens the exception to every operation issued between a flush and the end of its replay, a departure from the requirement's bound that the customer must accept.
The bound also rests on the interface's rule that a VIN's data-in word reaches the west port no later than the VIN itself.
A sender that breaks the rule gets no bound, because a late word holds the VIN in issue and every operation queued behind it.

The first design took 13 cycles. Two registers were taken out of the path of the shadow records, which set the latency:

* The slice has no write-stream register. The record leaves the execute 2 registers in the write stage, the cycle in which the commit buffer takes the same values.
* The checker has no input register on the shadow records. The compare takes them straight from the shadow slices, whose column stands against the checker, and the main records wait in the checker's input register and one delay stage.

"Port budgets of the partitions" gives the budgets that this sets on those ports.

Forwarding
~~~~~~~~~~

Forwarding covers every producer-to-consumer distance:

* distance 1: the execute 1 register feeds execute 1. It holds the results of ALU operations, shifts, VIN and VLD, but not those of VMUL and VACCR, which come at the end of execute 2;
* distance 2: the execute 2 register feeds execute 1;
* distance 3: the execute 2 register feeds the operand stage;
* distances 4 to 9 (4 to 7 in the shadow copy): the commit buffer feeds the operand stage, distance 4 from the entry that the write stage fills at the same edge;
* distance 10 and beyond (8 in the shadow copy): the register bank.

Each operand's select is one-hot. It is decoded in the forwarding select stage (cycle 4) from the decode register and the younger stages and registered, so the lane's operand path has one AND-OR level in front of the ALU and the multiplier, with the operand register, the execute 1 register and the execute 2 register as its inputs.
The only register wait left is for an operation that reads the destination of a VMUL or VACCR issued in the previous cycle. It waits one cycle.
VMAC, VMACZ and VACCR read and write the working accumulator in execute 2, so the accumulator needs no wait.

Store to load
~~~~~~~~~~~~~

A VLD of a line with an older VST in flight takes the store's data from its own copy's pipeline and does not read the scratchpad.
The sequencer takes the decision once, at issue, and carries it to both copies with the issue bundle as the store distance (``iss_store_distance``).
It is the number of cycles ``d`` from the issue of the youngest VST of the same line to the issue of the VLD, for ``d`` from 1 to 7, and 0 for a VLD that reads the line.
Both copies get the same distance and each takes the data from its own pipeline, so they forward alike, although the shadow copy runs two cycles behind.
A slice finds the store by its position, because nothing stalls after issue:

===== ==============================================================
d     Source of the VLD's data
===== ==============================================================
1     the store's execute 1 register, in the VLD's execute 1
2     the store's execute 2 register, in the VLD's execute 1
3     the store's execute 2 register, in the VLD's operand stage
4     the commit-buffer entry that the write stage fills at that edge
5 - 7 the commit-buffer entry written ``d`` - 4 cycles before the VLD's forwarding select
===== ==============================================================

A VST takes a commit-buffer entry like any operation and keeps its data there until the slot is written again, eight writes later.
The VLD reads the entry by cycle 12 of the store, so the data is still there in both copies.
From ``d`` = 8 the store has entered the store buffer (at the end of its cycle 10) before the VLD's lookup (cycle 3 of the VLD), so the raw line carries the data.
A forwarded VLD sends no load request to the checker, and its record carries no load error flags.
The sequencer keeps the line of each VST issued in the last seven cycles and forgets them at a flush, because the replay issues every uncommitted VST again ahead of the younger VLDs.
The operation issued in the cycle of ``sq_flush``, the first of the replay, gets distance 0: every store older than it has committed, and the stores in the history are younger.
A fault in the decision itself reaches both copies alike and is not seen by the compare, as for any fault in the sequencer's issue logic.

Hazards and arrival patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Issue is in order, so an operation that waits also delays every operation queued behind it.
Each row gives the worst latency, arrival to checked result, including the waits of the operations ahead in the queue that the credits allow (below).

============================================================== =========== ===============================
Case                                                           Wait        Worst latency
============================================================== =========== ===============================
No hazard                                                      0           11 cycles
Producer in the previous cycle: ALU operation, shift, VIN, VLD 0           11 cycles
Producer in the previous cycle: VMUL or VACCR                  1 cycle     12 cycles alone, 16 behind
                                                                           the waits of a full queue
Accumulator read after a MAC, at any distance                  0           11 cycles
VLD of a line with a VST in flight, at any distance            0           11 cycles
VLD with stores in the store buffer                            0           11 cycles (the buffer never fills)
VIN, its word sent no later than the VIN                       0           11 cycles
Replay ring full                                               never       issue to commit is 10 cycles
Any operation queued behind waiting operations                 up to 5     16 cycles
Mismatch                                                       replay      ``fault_mismatch`` by cycle 16 of the
                                                                           failing operation
============================================================== =========== ===============================

With an idle latency L = 11, C credits, a credit loop of R cycles and one cycle of wait for each dependent multiply, three arrival patterns set the worst case:

* A sender that holds all its credits and then sends a burst of C dependent multiplies makes the last one wait C - 1 cycles.
* A sender that keeps a chain of dependent multiplies going at the rate that its credits allow keeps the queue full, while issue runs at one operation in two cycles. Each operation then waits about 2C - R cycles, or 2(C - 1) - R with one credit held back while an operation waits.
* A stream of independent operations at full rate that turns into a chain of dependent multiplies makes the C-th multiply of the chain wait C cycles. The held-back credit does not help here, because the credits of the last independent operations have gone back before any operation waits.

The third pattern gives L + C <= 16, so C = 5.
The loop R is four cycles for a sender that drives valid two cycles after a credit (credit register, sender, west input register, FIFO bypass and issue), and three for a sender that drives it in the next cycle.
Five credits therefore keep one cycle of margin in the loop at full rate, and two with the faster sender.
The patterns give 15, 15 and 16 cycles for R = 4, and 15, 16 and 16 for R = 3.
The pipeline model searches every arrival pattern that the credits allow and finds the same worst case of 16 cycles (see "Pipeline model").

Credits
~~~~~~~

Each link has five credits and a five-entry input FIFO.
An operation credit returns in the cycle after its operation is issued from the FIFO, with one exception.
An operation waits when it is at the head of the FIFO (in the output register or in the bypass) and is not issued.
When an operation is issued in the cycle after the head waited, the FIFO still holds an operation after this cycle (one written in this cycle counts), and no credit is held, that credit is held back.
The held credit joins the owed credits in the first cycle with no operation at the head, neither in the output register nor in the bypass, and can leave in the next cycle.
Owed credits leave one a cycle, so none is lost when two fall due together.
At most one credit is held, so the sender has four credits from a wait until the FIFO is next empty, and five otherwise.
A data-in credit returns in the cycle after a VIN moves its word into the replay ring. Data-in credits are never held, because a word waits for nothing but its VIN.

Commit buffer depth
~~~~~~~~~~~~~~~~~~~

An entry is written in the write stage (cycle 8 in the main copy).
Its commit reaches the slice as a registered ``cm_commit`` in cycle 11, the bank write port takes it in cycle 12, and the macro samples the write at the end of cycle 12.
The fakeregfile returns the old word when a read and a write meet at one edge, so a read address sampled at the end of cycle 12 still sees the old value in cycle 13, and that reader's operand stage is cycle 14.
The entry must therefore forward until cycle 14, which is six cycles (8 to 13) of occupancy beyond its write cycle at one operation a cycle.
The main copy needs six entries and the shadow copy, whose entries are two cycles younger at commit, four.
The buffer keeps its eight entries, which also leave a VST's data in place for a VLD at distance 7 (see "Store to load").

The sequencer
-------------

The sequencer holds a five-entry input FIFO on each link and returns credits as "Credits" states.
Issued operations enter a 16-entry replay ring and leave it at commit.
A VIN takes the oldest data-in word at issue and keeps it in its ring entry, so that a replay can read it again.
A VIN waits in issue while the data-in FIFO is empty.
The issue-to-commit window is 11 cycles including the commit notice, so the ring never fills at one operation a cycle.

The scoreboard holds an operation in issue when:

* a source register (ra, rb for two-operand operations, ra for VSLL, VSRL, VSRA, VST and VOUT) is the rd of a VMUL or VACCR issued in the previous cycle,
* it is a VIN and the data-in FIFO is empty,
* the replay ring is full, or ``fault_fatal`` is set.

No load waits. A VLD of a line with a VST in flight is forwarded, and the store buffer never fills.
For every candidate the sequencer also forms the store distance from the lines of the VSTs of the last seven cycles, and sends a load request to the checker only for a VLD whose distance is 0.
A two-stage delay line carries the issue bundle, the store distance included, to the shadow slices.

Scratchpad and store buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratchpad has one port.
A VLD's request reaches the checker with the issue bundle (cycle 2). The store buffer is searched in cycle 3, the macros sample the line at the end of cycle 3, and the raw data and check bits leave the checker registered at the end of cycle 4.
The main slices register them at the end of cycle 5. The top delays them two cycles for the shadow slices, and each slice decodes its own half.

A VST is encoded at commit and waits in an eight-entry store buffer, which writes its oldest entry in any cycle in which no load reads.
A load whose line is in the store buffer takes the newest buffered data for that line instead of the macro's.
A store enters the buffer 9 cycles after its issue and a load reads 2 cycles after its issue, so a store and a load share a cycle only when the store was issued 7 cycles before the load.
At most seven cycles in a row can therefore each bring a store and take the port for a load, and an entry drains no earlier than the cycle after it was written, so the buffer holds at most eight stores.
A search over every sequence of VST, VLD and other operations at one a cycle gives the same eight, and no push ever meets eight held entries, with or without a drain in its cycle (``make store-buffer-search``).
The buffer never fills, so no load waits for it.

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
* The checker counts mismatches since the last commit. When a mismatch brings the count to the retry limit (APB, default 3) or above, ``fault_fatal`` rises.
  Issue stops and no credit returns until ``rst_n``. ``fault_mismatch`` stays set until it is cleared over APB.

A replay starts from the oldest uncommitted operation, two cycles after the flush leaves the checker, and its result reaches the east port about 12 cycles after the failed one would have.

Protection
----------

* Each 32-bit word of an operation and of a data-in word gets an even parity bit, computed from the west input register's output and carried with the word from then on. Each slice checks the parity of the operation and, for a VIN, of its half of the data-in word. A parity error sets the record's parity flag.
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
Each kind of safety mechanism can therefore be exercised from the ports, but not every copy of it.
The record injection reaches only slice 0's compare, the bank injection only ``u_slice_main0``, and the scratchpad injection only data word 0 and its check bits, so slice 1's compare, a correction in the shadow copy alone and corrections in scratchpad words 1 to 7 can't be exercised from the ports of the block.

The testbench reaches some of them through the macro models instead, which take permanent faults in bit cells as plusargs (``+upset_a`` to ``+upset_g``: the instances, the first address, the inverted bits and a count of addresses).
The run ``spad_errors`` has seven such faults, which the case generator models and lists:

* data bit 0 of register 30 in both read copies of ``u_slice_shadow0``, and ``c[6]`` of register 31 in read copy B of ``u_slice_shadow1``: corrections in the shadow copy alone, counted in ``CORRECTED``;
* data bits 0, 1 and 3 of register 29 in ``u_slice_main1``, which the code reads as an error in ``c[0]``: slice 1's main data differ from the shadow's with no error flag, so slice 1's compare must end in ``fault_fatal``;
* every bit of scratchpad data word 1's stored word, on lines 200 to 238: a single error at each, corrected;
* data bit 9 and ``c[2]`` and ``c[3]`` of register 25 in lane pair 1 of ``u_slice_main0``, which the code reads as an error in ``c[1]``: bit 41 of slice 0's main record differs from the shadow's with only the correction flag set, so a record injection at bit 41 restores it and the VOUT commits;
* data bits 0, 1 and 3 of register 24 in read copy A of both copies of slice 1, which the code reads as an error in ``c[0]`` in both: slice 1's two copies differ only where the main copy forwards the register and the shadow copy reads the bank, as in the flush behind a commit.

Scratchpad words 2 to 7 and the other shadow read paths have no such fault yet.

Resets
------

Both resets are asserted asynchronously and released through a two-stage synchronizer in the top.
The synchronized core reset therefore falls at once with ``rst_n`` and rises at the second ``clk`` edge after ``rst_n`` rises.
The sequencer and the core side of the APB registers take it together with a copy registered one edge later, so they stay in reset one edge longer.
The partitions take it through a register in the top and another at their port, so their reset acts from the third ``clk`` edge after ``rst_n`` falls and lasts at least two edges.
The sequencer is therefore still in reset at the first edge of the partitions' reset, and never takes a commit, flush, fault or count that the checker formed from records of before the reset.
This holds for every pulse width, including pulses with no ``clk`` edge inside them.
``make proof-reset_pulse`` proves that the partitions' reset lasts at least two edges, that the sequencer is in reset at every edge at which the checker's outputs may still hold values from before the reset, and that both credit outputs are low whenever ``rst_n`` is low.

* A core reset alone clears the pipeline, the FIFOs, the ring, the store buffer, the working and committed accumulators, the credits, both fault outputs and the counters ``MISMATCHES``, ``CORRECTED`` and ``COMMITS``.
  The APB-domain registers keep their values, and the core keeps its copy of ``RETRY_LIMIT``.
* Every core reset, the power-up reset included, is followed by a memory clear, so that both copies start from equal, validly encoded state.
  Three cycles after it leaves reset, the sequencer pushes 288 operations of its own into the operation FIFO, one a cycle: VACCR with a shift of 0 to r0 to r31 (the accumulators are zero), then VST of r0 to lines 32 to 255 and 0 to 31.
  They issue, commit and replay like operations from the west link, so every register bank copy and every scratchpad line holds an encoded zero afterwards, whatever the arrays held at power-up or before the reset.
  Their commits do not count in ``COMMITS``. An injection armed over APB during the clear acts on the clear's operations.
* Neither link returns a credit until the last clear operation has left the FIFO.
  Both credit outputs go high first in the cycle that begins with the 295th rising ``clk`` edge after ``rst_n`` is released, wherever in the cycle the release falls, so a sender samples the first credit at the 296th edge.
  Every sender must therefore have left reset within 290 cycles of the release, which the interface specification states; senders that share ``rst_n`` through their own synchronizers differ by a few cycles.
* An APB reset alone returns the APB-domain registers to their defaults and the core's copy of ``RETRY_LIMIT`` to 3. The core keeps running, and an armed injection stays armed.
* No link accepts a transfer while its domain is in reset. Both credit outputs are low from the assertion of ``rst_n``.
  The checker runs on for two ``clk`` edges after it, so ``res_valid`` and both fault outputs are low from the third. An APB access whose request meets the core reset is answered with ``pslverr``.
* When the memory clear is done, the sequencer returns one credit for each free FIFO entry, five on each link, one a cycle.

Model checking
--------------

The commit and replay protocol and the slice pipeline that reads and writes its state are checked in two Murphi models, model/protocol.m and model/pipeline.m.
``make model`` generates a verifier for each with the Rumur model checker, compiles it into build/model/ and runs it on four threads.
The pipeline model runs in three configurations, and once more without the held-back credit, a run that must fail.
The models are run by hand and are not part of CI.
Every reachable state is explored, so a pass covers every sequence the model allows, not a sample of them.

============================== ========= =========== ====== ====== ==========================================
Run                            States    Rules       Time   Memory Result
============================== ========= =========== ====== ====== ==========================================
Protocol                       223,423   1,079,268   3 s    24 MB  no error, liveness proved
Pipeline, registers            2,095,824 8,152,464   91 s   352 MB no error
Pipeline, stores               5,456,232 22,885,956  204 s  849 MB no error
Pipeline, credits              315,437   800,903     4 s    52 MB  no error
Pipeline, no held-back credit  < 60,000  < 100,000   < 1 s  8 MB   latency bound missed, as required
============================== ========= =========== ====== ====== ==========================================

Compiling the generated verifiers takes about 1.5 minutes in all, so ``make model`` takes about 7 minutes.
The state count at which the failing run stops depends on how the threads share the search.

Protocol model
~~~~~~~~~~~~~~

The sender, the sequencer, the main copy, the shadow copy and the checker are processes that exchange messages.
Every path between them is an in-order queue, and each process may take its next message at any point.
The model therefore covers every interleaving of the units, not only the one that the cycle table gives, and the few orderings that the design gets from its timing are stated as assumptions below.

The messages are the operation and its credit on the west link, the issue bundle with its epoch (to the main copy at once and to the shadow copy through a two-stage delay line), the write record, ``cm_commit`` and ``cm_flush`` to both copies, and ``sq_commit``, ``sq_flush`` and ``sq_fatal`` to the sequencer.
The sequencer keeps the input FIFO, the replay ring and the epoch, returns a credit when an operation leaves the FIFO, and after a flush issues again from the oldest uncommitted operation.
The checker compares the oldest record of its own epoch from each copy, commits or flushes, and counts mismatches since the last commit up to the retry limit.
A core reset clears everything but the count of committed operations, and the sender and the sequencer leave it separately.

The model uses the smallest sizes at which requests collide: the ring fills before the sender is done, a credit can be in flight at a reset, and two faults can hit one operation or two.

=============================== ====== ======
Parameter                       Model  Design
=============================== ====== ======
Operations delivered            3
Credits and input FIFO entries  2      5
Replay ring entries             2      16
Retry limit                     2      3
Transient faults in one run     2
Core resets in one run          1
=============================== ====== ======

A fault is one of three kinds: wrong data in one copy's record, a parity or double-error flag in one copy's record, or a double error in the shared scratchpad read, which gives both copies the same wrong data with the flag set.

The model checks these properties:

* Every operation commits exactly once, in issue order, and nothing issued before a flush commits after it. A generation count kept beside the one-bit epoch detects an old bundle or record that carries the current epoch value.
* A committed value equals the golden value.
* From every state, either every operation can still commit or ``fault_fatal`` has risen, and no state is left without a next step.
* While both sides are out of reset, the sender's count, the credits in flight, the operations on the link, the FIFO entries and the credits still to be granted add up to the link depth. While either side is in reset, there are none.
* A message that the receiving state does not expect is an error: ``sq_commit`` or ``sq_flush`` with an empty ring, ``sq_commit`` or ``cm_commit`` for an operation that is not the oldest, ``cm_commit`` with an empty commit buffer, an operation that arrives without a credit, a credit beyond the link depth, a bundle or record of a newer epoch, and records of two different operations at the compare.

Pipeline model
~~~~~~~~~~~~~~

This model steps both copies one clock edge at a time, as the table in "Pipeline and latency" gives it.
The main copy has the issue register (cycle 1), the slice input register (2), decode with the bank address sampled at its end (3), the macro read (4), the operand stage (5), execute 1 (6), execute 2 (7) and the write stage (8).
In the write stage the execute 2 register fills a commit-buffer entry and the checker input register at one edge.
The main record passes the checker input register (9) and the delay stage to the compare (10).
The shadow copy takes the same bundle from a two-stage delay line and runs the same stages two cycles later, and the compare takes its record straight from its execute 2 register in the same cycle 10.
A commit reaches both copies as a registered ``cm_commit`` in cycle 11, loads the bank write register at the end of cycle 11, and the macro samples the write at the end of cycle 12.
A read sampled at the same edge as a write returns the old word.

The whole did not fit in five minutes, so the model has three configurations, set by constants at its top.

============= ================================================ ================================================ ======
Configuration Operations                                       Issue                                            Faults
============= ================================================ ================================================ ======
registers     a VMUL that reads the register that the previous any operation or none in each cycle, with the    any compare
              operation wrote, or an ALU operation that reads  scoreboard wait
              the other register and writes the same one
stores        VST and VLD of one scratchpad line               any operation or none in each cycle, with the    any compare
                                                               store distance
credits       the same two kinds as registers                  a sender on the credit link, the input FIFO and  none
                                                               the held-back credit
============= ================================================ ================================================ ======

The register file has two registers, and each operation reads one and writes the other.
Between them the two kinds give reads of both registers at every distance, a read of an ALU result at distance 1 and a dependent VMUL chain.
A value is kept as its age, the number of writes to the same register issued after the one that produced it.
A read wants age 0 when it issues, and each later write to its register raises the wanted age and every age in flight together.
A stale value can never equal the wanted one, however many writes it missed, and the ages add no states of their own.

Forwarding is as specified: the execute 1 register feeds execute 1 unless it holds a VMUL, the execute 2 register feeds execute 1 and the operand stage, the commit buffer feeds the operand stage, and the youngest source wins.
The sequencer holds an operation for one cycle when it reads the destination of a VMUL issued in the previous cycle.
Any compare may fail, which flushes both copies and the checker, and the sequencer issues again in the cycle in which ``sq_flush`` arrives.
After a flush the model issues any operations, which include the replay.

In the stores configuration a VST stores a value of its own, kept as an age of the line in the same way, and a VLD wants the youngest older store.
The sequencer keeps the line of each VST issued in the last seven cycles, forgets them at a flush, and gives each VLD its store distance.
Each copy takes the data at the position that the distance names (the table in "Store to load"), without comparing lines, and a position that holds anything but a store of the line gives a value that no load wants.
A VLD of distance 0 reads the line once, in cycle 3 of the main copy, and both copies get that one value.
A committed VST changes the line at the end of its cycle 10, which stands for its store-buffer entry.

The credits configuration keeps the sender's count, the credit register, the west input register, the five-entry FIFO with its bypass and the held-back credit, as "Credits" gives them.
The sender may send in any cycle in which its count is above zero, and its count rises at the end of each cycle with the credit register high, so the search covers every turnaround of one cycle or more and every arrival pattern that the credits allow.
Each operation has a latency counter that starts at its arrival and runs up to the issue register.
Nothing stalls after issue, so an operation in the issue register in cycle c has its result in cycle c + 9, and the bound is checked there as counter + 9 <= 16.
This configuration leaves out the data of both copies and the faults.

The model checks these properties in both copies:

* Every read gets the value of the youngest older write, checked in execute 1. Cover counts show reads served at every distance from 1 to 9 in the main copy and 1 to 7 in the shadow copy, reads served by the bank, and loads at every store distance from 0 to 7.
* The commit buffer never overflows. The main copy never holds more than six entries and the shadow copy never more than four, and both reach those counts.
* No entry is freed while a read that sampled the bank before the entry's write landed still needs it.
* Every commit arrives in cycle 11 of its operation and retires that operation's entry, and the main and shadow records of one operation meet at the compare.
* After a flush no operation of the old epoch is left in either slice, and a dropped write can never be forwarded, because its value is given an age that no read wants.
* Every operation has its result within 16 cycles of its arrival, and some operations take exactly 16 (credits).
* The sender's count, the credit register, the west input register, the FIFO entries and the held credit add up to five (credits).
* The replay ring never holds more than its 16 operations.

Findings
~~~~~~~~

All runs pass at the design's settings, and the run without the held-back credit fails as it must.
Some findings come from those runs and their cover counts.
The others come from runs with one constant changed at the top of a model (``CB_DEPTH``, ``CB_HOLD``, ``SCOREBOARD`` and ``HOLD_CREDIT`` in the pipeline model, ``SYNC_RELEASE`` and ``FLUSH_FIRST`` in the protocol model) or with one line changed, and each of those ended in the counterexample given.

* The reader at distance 9 takes its operand from the commit buffer in cycle 14 of the writer. Forwarding therefore serves distances 1 to 9 in the main copy and 1 to 7 in the shadow copy, and the bank serves the rest, as "Forwarding" lists.
* Six entries are enough in the main copy and four in the shadow copy, as "Commit buffer depth" derives. With five entries the main buffer overflows when the sixth of a run of operations reaches its write stage.
* An entry freed at the end of cycle 13 loses a reader. The first counterexample is a main-copy reader at distance 9, which samples the bank at the end of cycle 12 of the writer, the edge at which the macro takes the write, and reaches its operand stage in cycle 14. An entry must forward until the end of cycle 14.
* Without the scoreboard wait a VMUL that reads the destination of a VMUL issued in the previous cycle takes a stale operand in execute 1, because the producer's result reaches the execute 2 register only at the end of that cycle.
* In a first version of the credits configuration an operation that the west input register writes into the FIFO at the same edge did not count as one that the FIFO still holds, and the bound failed. A sender with all five credits sends seven dependent VMULs in cycles 0 to 6. The second is issued in cycle 3, after the head waited, while the third is still in the west input register, so its credit returns. The sender spends that credit and the first one's on the sixth and seventh operations, and the seventh is issued in cycle 13 and has its result in cycle 23, 17 cycles after its arrival. Counting the operation in the west input register holds the second credit back, and the configuration passes.
* Without the held-back credit a sender with a one-cycle turnaround sends an ALU operation in cycle 0, dependent VMULs in cycles 1 to 3 and again in cycles 5 to 9, and the last one is issued in cycle 16 and has its result in cycle 26, 17 cycles after its arrival. Every credit goes back in the cycle after its issue, so the queue stays full while issue runs at one operation in two cycles.
* With the held credit some operations take exactly 16 cycles, so the bound has no margin.
* A sequencer that kept its store lines across a flush gave a replayed VLD the distance of a VST that the flush had dropped. In the counterexample a VST of the line is issued in the cycle in which the compare of an older VLD fails, and the VLD issued in the cycle after takes its data from an empty execute 1 register in both copies.
* ``cm_flush`` of an operation arrives one cycle after ``cm_commit`` of the operation before it, when the bank write register still holds that commit. A flush that cleared the register lost the write. An early version of the model took its golden values after a flush from the bank itself and could not see this loss, so the golden count of uncommitted writes replaced it.
* The epoch check at the slice input register matters in the shadow copy. The bundles issued in cycles 9 and 10 of the failing operation leave the delay line after ``cm_flush`` and must be dropped.
* A credit granted while the sender is still in reset is lost. The two-stage reset synchronizer, which releases the sequencer after the sender, is what keeps every credit.
* A replayed bundle that reached a slice before its ``cm_flush`` carried an epoch that the slice did not yet have, so the slice dropped it and the compare later met records of two operations. The replay issues in cycle 11 of the failing operation and reaches the main slice input register at the end of cycle 12, one cycle after the flush has acted.
* With the error flags left out of the match, a double error in the shared scratchpad read commits wrong data (design review E3).
* A sequencer that did not rewind on a flush presented the next operation to the compare out of issue order.
* One epoch bit is enough. Every path is in order, and a second flush needs a record pair of the new epoch at the compare, which can come only after every older record.
* In the message model a slice can take a new bundle before an earlier ``cm_commit``, so its commit buffer can hold more operations than the ring. The buffer depth is set by timing and is checked in the pipeline model.

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not state the following, and the models fix them as listed.
The RTL must follow them, or the models must be rerun with the change.

* A commit-buffer slot freed at a clock edge takes the write stage's new entry at the same edge.
* An entry is freed at the end of cycle 14 of its operation in both copies, three cycles after the cycle of its ``cm_commit``.
* A flush drops the pipeline and every commit-buffer entry, including committed entries that are still forwarding, and lets the bank write register finish. This is safe because the first replayed read samples the bank at the end of cycle 13 of the failing operation, and the last committed write lands at the end of cycle 11.
* The sequencer issues the oldest uncommitted operation in the cycle in which ``sq_flush`` arrives, without a scoreboard check against the bundle in the issue register, which is of the old epoch.
* The slice input register takes a bundle only when its epoch is the slice's, the checker drops its delay stage at a mismatch, and the shadow record is ignored in the cycle of ``cm_flush``.
* The replay's first bundle reaches each slice after that slice has acted on ``cm_flush``.
* An operation that the west input register writes into the FIFO at the edge of an issue counts as one that the FIFO still holds, for the held-back credit.
* The held credit goes back in the cycle after one at whose end the FIFO is empty. When an issue returns its own credit in that cycle, the held one waits for the next such cycle, since the credit output carries one credit a cycle.
* For a store distance of 4 to 7 a slice takes the entry that its write stage filled in the named cycle, and not the entry that many writes back, because a cycle without an operation fills no entry.
* ``sq_fatal`` arrives with the flush of the last permitted mismatch, and after it the checker compares nothing.
* After a core reset the sender starts again from the oldest operation without a committed result, and the sequencer leaves reset after the sender.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The data-in link and the VIN words kept in the ring, the store buffer's entries and drain, the accumulators, the result stream and the APB registers (retry limit changes, ``FAULT_CLEAR`` and the arming of injections).
* More than one core reset, more than two faults in the protocol model and the design's sizes. The protocol model was also run once with the retry limit of 3 and three faults, for 741,080 states in 18 s with no error.
* Fairness. The liveness check proves that completion or ``fault_fatal`` stays reachable from every state, not that every run reaches it.
* The exact cycle timing in the protocol model, which the pipeline model covers.
* In the registers configuration, operations that write no register (NOP, VOUT, VST) and the second operand. Their entries match no read, as writes to the other register already do.
* In the registers configuration, VACCR, which waits like a VMUL, and an ALU operation that reads the result of the operation just before it. A VMUL reads an ALU result at distance 1 from the same execute 1 register.
* In the stores configuration, a second line, the register that a VST reads and the register that a VLD writes. The line holds the newest committed store, which is what a load sees while the store buffer never fills.
* In the credits configuration, the data of both copies and the faults. No configuration combines the credit link with a flush, so operations that wait in the FIFO behind a replay are not checked against the bound, and the specification bounds them by ``fault_mismatch`` alone.
* The load data path, the ECC correction and the accumulator forwarding.
* The replay of exactly the same operations. After a flush the model issues any operations, which include the replay.
* The memory clear after a core reset and the delay of the first credit behind it. Its operations are ordinary operations to the protocol, and the bench runs ``core_reset`` and ``apb_regs`` cover the clear itself.

Bench tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a case for the top-level testbench.
Cycles count from the first operation's arrival at the west port, as in the cycle table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 22 18

   * - Case
     - Sequence
     - Check
     - Bench run
   * - Reader at every distance
     - A register write, then readers of it at distances 1 to 12 under full-rate traffic. At distance 8 and 9 the main copy forwards from the commit buffer while the shadow copy reads the bank, and from 10 on both read the bank.
     - Every result right, ``fault_mismatch`` low (a stale read in one copy only would mismatch)
     - ``dependent``
   * - Full commit buffer
     - Operations back to back with no stall, so that every main-copy entry is in use, and a reader at distance 9.
     - No mismatch and the right results
     - ``dependent`` (every operation takes an entry at full rate)
   * - Distance 1
     - ``VADD r0, r1, r1`` directly followed by ``VOUT r0``, and the same behind a VMUL and a VACCR.
     - No wait behind the VADD (11 cycles to the east port), one cycle behind the VMUL and the VACCR (12 cycles), the new r0
     - ``hazards``, ``dependent``
   * - Waits behind dependent multiplies
     - The three arrival patterns of "Hazards and arrival patterns": a burst of five dependent multiplies after an idle time, a chain kept going as the credits allow, and a full-rate stream that turns into the chain (review case L1), with a credit-to-valid turnaround of one and of two cycles. The ports time an operation other than VOUT only by the next VOUT's result, so the chain that the credits keep going has a VOUT after every second multiply.
     - Every operation within 16 cycles, the VOUT behind the burst and behind L1 in exactly 16
     - ``hazards``
   * - Held credit after a wait in the bypass
     - A VMUL, then five VMULs each reading the one before and a VADD of the last, sent as the credits allow with a turnaround of one and of two cycles (review case R5), and chains of up to eight dependent VMULs from a sender with all five credits, the pipeline model's case in which the operation in the west input register did not count. Shorter copies of each chain end in a VOUT, which times each place in it.
     - The VADD and every VOUT within 16 cycles, each VMUL within the model's bound and, in a copy of the chain cut after it with a VOUT of another register behind it, exactly the model's latency
     - ``hazards``
   * - Queue kept full without the held credit
     - An ALU operation, dependent VMULs in the next three cycles and, after one idle cycle, five more, the pipeline model's case that misses the bound when every credit goes back at once.
     - The VOUT behind the chain within 16 cycles, each VMUL within the model's bound and exactly the model's latency in a copy cut after it
     - ``hazards``
   * - Two credits due in one cycle
     - VMUL r1, VADD r2 of r1 and a VOUT of r2 in consecutive cycles, eight times, then 40 independent operations (review case R6).
     - The 40 operations at one a cycle, and five credits at the sender when idle
     - ``hazards``
   * - Replayed load after a younger store
     - A VLD of line 20 with a record injection, four NOPs and a VST of line 20 (review case R7).
     - One mismatch, and the replayed VLD reads the old line
     - ``mismatch_one``
   * - Operations behind a replay
     - A record injection in a stream at full rate, with every operation timed (review case R8).
     - ``fault_mismatch`` within 16 cycles of the failing operation, and only the operations replayed or queued while the replay runs past 16
     - ``mismatch_one``
   * - Store and load in both copies
     - VST and then VLD of the same line at every distance from 1 to 14, with a VOUT of the loaded register (review case L3).
     - The stored data at every distance and no mismatch, 11 cycles for each VOUT
     - ``loadstore``
   * - Forwarded load of a line with an error
     - A stored single or double error (``INJECT`` SPAD, or the bit-cell faults of scratchpad word 1), then VLD of the line at distance 1 to 7 and later at 8 or more.
     - The forwarded loads count no correction and raise no mismatch, the later ones do
     - ``spad_errors``
   * - Flush behind a commit
     - A, B and C one a cycle (C outputs A's result), with a mismatch on B's compare alone, so that B's ``cm_flush`` arrives at the edge at which the macro takes A's bank write. The record injection cannot be aimed at B alone, so B reads r24 at distance 8 under a bit-cell fault in read copy A of both copies of slice 1. The main copy forwards and the shadow copy reads the miscorrected word, and the replay reads it in both.
     - One mismatch, B and C replayed and committed once each, C outputs A's value
     - ``spad_errors`` (cell faults)
   * - Old bundles after a flush
     - Operations in every cycle with a record injection on one of them. The operations still in the shadow delay line when the flush leaves the checker reach the shadow slice input registers after ``cm_flush``.
     - Each result exactly once, in issue order
     - ``mismatch_one``
   * - Replay ordering
     - A record injection with ``COUNT`` 1 in a stream at full rate.
     - The replay commits without a second mismatch, the stream stays in issue order, and ``fault_mismatch`` rises within 16 cycles of the failing operation's arrival
     - ``mismatch_one``
   * - Credits across a core reset
     - ``rst_n`` asserted with operations in the FIFO and a credit in flight, then released.
     - No credit in reset, exactly five after release, full rate again
     - ``core_reset`` (the senders leave reset six cycles after the core; the variant in which a sender leaves reset early is not a test yet)
   * - Record injection at the selected bit
     - The cell fault of register 25 in ``u_slice_main0``, then ``INJECT`` REC with ``COUNT`` 1 at bit 41 and a VOUT of r25.
     - The VOUT commits the true data with one correction and no mismatch. An injection at any other bit leaves two bits different and ends in ``fault_fatal``.
     - ``spad_errors``
   * - Shared double error
     - ``INJECT`` SPAD with DOUBLE, then VLD of that line and a VOUT.
     - ``fault_mismatch``, no commit of the load, ``fault_fatal`` after the retry limit
     - ``spad_errors``
   * - Commit ahead of a flush in every buffer entry
     - VMACs back to back after a core reset, with an ``INJECT`` REC write launched while they run, so that the VMAC ahead of the failing one commits in the cycle before the flush. Eight tries, each starting the stream one cycle earlier against the write, put that commit in each commit-buffer entry once.
     - One mismatch a try, no ``fault_fatal``, the right accumulator after the replay
     - ``mismatch_one``
   * - RETRY_LIMIT after a short core reset
     - ``RETRY_LIMIT`` at 1, a core reset too short for the APB side to see under a STATUS read, then a miscorrected register (bit-cell fault) read with no APB write in between.
     - ``pslverr`` on the read, then ``fault_fatal`` at the first mismatch (MISMATCHES 1)
     - ``spad_errors``
   * - One RETRY_LIMIT copy after a core reset
     - A core reset long enough for the APB side, then a STATUS read set up after the sixth ``pclk`` edge from the synchronized release.
     - The wait states of an idle handshake
     - ``apb_regs``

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

The first estimate came from the flop counts (5,200 scan flops in a slice at 0.36 um2 each, 7,300 in the top). The outlines derived from synthesis are in "Layout through placement" below.

============= ============================== ==========================
Level         Estimate                       Outline
============= ============================== ==========================
vpu_slice     26,000 cells, 53% start        about 95 x 90 um
vpu_checker   19,000 cells, 52% start        about 55 x 192 um
top strip     9,000 to 13,000 cells          about 36 um wide
tranent_vpu                                  about 315 x 202 um (1.56:1)
============= ============================== ==========================

Trial synthesis sets the final sizes at 53% (slice) and 52% (checker) starting utilization, and the outline is fixed at RTL freeze.

In the checker, the two 256x128 data macros are staggered, one on each side of the compare logic with their pins facing it, and the 256x64 check-bit macro sits beside the one further south.
Each edge of the checker keeps more than 100 um free for pins.

Partitions route on M1 to M5 with supply pins on M5.
The top routes on M1 to M7, joins the partitions' M5 straps from M6, and is fed on its M7 straps.
Static IR drop is shared as 2% at the top and 1% in each partition.
Per-macro power for IR analysis is 0.8 mW (32x46), 4 mW (256x128) and 2.5 mW (256x64).

Layout through placement
------------------------

Each level is floorplanned from its synthesized netlist, with every flop counted at the size of its scan twin, because the scan swap follows the floorplan.
The outlines below come from the current netlists and follow the RTL until it is frozen.
The figures are from global placement at SS with ideal clocks, and the macros are timed by their typical views.

Outlines
~~~~~~~~

The top is built from the partitions up, so its aspect ratio is set by one choice, the height of the slice.
The rows are 0.27 um and the M4 pitch is 0.048 um, so heights are whole multiples of 2.16 um and block origins lie on a 0.432 um grid.
Every level keeps a core margin of 2.16 um on all four sides.

The areas at the starting utilization give the cores:

=========== =============== ================ ========== =============== ================= ===========
Level       Cells (um2)     Macros (um2)     Target     Core (um2)      Outline (um)      Measured
=========== =============== ================ ========== =============== ================= ===========
vpu_slice   4,419.8         817.2 (8 macros) 53%        9,881           110.592 x 97.200  53.06%
vpu_checker 1,231.8         3,511.2 (3)      52%        9,121           49.680 x 205.200  52.05%
top strip   4,526.0 (own)                    53%        8,540           41.688 x 205.200
tranent_vpu                 53,192 (blocks)                             343.008 x 209.520 1.64:1
=========== =============== ================ ========== =============== ================= ===========

For a slice of height h and a channel c of 10.8 um, with margin m and a block halo of 1.08 um:

* the checker and the top's core are 2h + c tall, and the die is 2m taller,
* the slice is 9,881 / (h - 2m) + 2m wide, the checker 9,121 / (2h + c - 2m) + 2m and the strip 8,540 / (2h + c),
* the top is m + strip + 1.08 + 2 slices + 2c + checker + 1.08 + 2.376 + m wide, where the last 3.456 um east of the checker is its halo and a column of rows for the buffers of the east pins.

A slice of 97.2 um (45 steps of 2.16 um) gives 343.01 x 209.52 um, or 1.64:1.
The next step, 99.36 um, gives a narrower slice (108.3 um) and 1.55:1, so the slice takes 97.2 um.
The slice is then 8.2 um narrower and 6.5 um taller than in the first round (118.8 x 90.7 um).

The sequencer strip is sized from the top's own cells, which are mostly its 9,811 scan flops (3,576 um2 as SDFH twins).
The plan's first estimate of 36 um was for 7,300 flops, and the strip was 41.7 um wide at the first freeze, one grid step more since the memory clear went into the sequencer.

The latency change moved 7.344 um from the strip to the checker, inside the same die.
Its eight-entry store buffer took the checker's cells to 2,037 um2, 60.9% of the old core, and the checker then placed at 132% routing demand with 157 crowded places, and its detailed route grew from 1,433 to 1,701 violations instead of converging (run latency-c1).
At 57.024 um the checker starts at 52.4%, its starting utilization of 52%, and routes clean (at 56.16 um it started at 53.3% and routed clean as well, run latency-c2).
The top's own cells fell to 9,465 flops, and its hold buffers from 18,607 to 2,588 (run record "Hold buffers"), so the strip of 34.3 um still holds them, with the channels beside it:

=========== =============== ================ =============== ================= ===========
Level       Cells (um2)     Macros (um2)     Core (um2)      Outline (um)      Start
=========== =============== ================ =============== ================= ===========
vpu_checker 2,037.4         3,511.2 (3)      10,587          57.024 x 205.200  52.4%
top strip   4,296.7 (own)                    7,047           34.344 x 205.200
tranent_vpu                 54,699 (blocks)                  343.008 x 209.520 1.64:1
=========== =============== ================ =============== ================= ===========

Lane slice
~~~~~~~~~~

The eight bank macros are split into four lane-pair columns, each a quarter of the core wide.
The two read copies of a pair are written with the same word, so the floorplan pairs them by the net on their first write-data pin.
Copy A stands against the north edge of the core and copy B against the south edge, each centred in its quarter and mirrored (MY), so that its pins face east into the lanes between the two rows of macros.
The halo is 2.16 um in x and 1.08 um in y. Rows are cut under it and a placement blockage covers it.
Taps stand every 25 um along the rows, and the farthest cell is 12.5 um from a tap, rows beside the macros included.

Checker
~~~~~~~

The data macro of the low half stands against the west edge in the north, and the data macro of the high half against the east edge in the south, each with its pins towards the compare logic in the middle (MY and R0).
The check-bit macro stands just north of the high half with its pins facing west, held off the east edge by its halo alone (2.16 um).
The column between it and the low half is then 9.7 um wide where the two overlap in height (y = 118.8 to 130.6 um), and the low half's load data passes through it to the west pins.
With the check-bit macro 6.48 um off the edge, as in the first round, that column was 5.4 um wide on the narrower checker and the checker did not route.
The result register is placed north of the check-bit macro, beside the result pins.
Each data macro takes 84 um of its edge, so the west and east edges keep about 118 um free for pins.

Top
~~~

From west to east the top holds the sequencer strip (34.344 um), the main column, the shadow column and the checker, with channels of 10.8 um between the columns and between the two rows of slices.
The checker and the slice columns fill the core from its south edge to its north edge.
Lanes 0 to 7 (slice 0 of each copy) take the north row, which is also where the checker keeps the low half of the scratchpad.
The partitions are placed R0 as hard blocks, from the abstracts and Liberty views of their placed databases (one Liberty view per corner).
East of the checker, beyond its halo, a column of rows 2.376 um wide runs the height of the core.
It holds the buffer of each east pin, which sign-off requires at every port that switches, right beside its pin.
Without the column the nearest free rows lay in the channel west of the checker, so each result net ran about 100 um over the checker to its buffer and back, with 370 ps slews and 105 ps of east output slack, below the ECO's margin of 120 ps.
The result nets carry no buffer other than that one.

A DEF holds no core area, and reading one back takes the extent of the rows, which at the top ends west of the checker.
The flow sets the core back to the die less the margin after every DEF it reads, so that the power grid and the macro checks see the whole core.

Pins
~~~~

================================================== ======= ======= =======================================
Ports                                              Level   Edge    Placement
================================================== ======= ======= =======================================
``iss_*``                                          slice   west    between the macro rows
``wr_*``, ``ld_*``, ``cm_*``                       slice   east    between the macro rows
``scan_*``, ``clk``, ``rst_n``                     slice   south   gap between the middle macros
``m0_wr_*`` to ``s1_wr_*``, ``ld_*``, ``cm_*``,    checker west    below the low data macro
``sq_*``
``res_*``                                          checker east    above the high data macro, middle half
``fault_*``                                        checker north
``scan_*``, ``clk``, ``rst_n``                     checker south
``op_*``, ``din_*``                                top     west
``res_*``                                          top     east    middle half, facing the checker's pins
APB ports                                          top     north   over the strip
``fault_*``                                        top     north   over the checker
``scan_*``, ``clk``, ``rst_n``                     top     south   clock in the main-to-shadow channel
================================================== ======= ======= =======================================

Signal pins are on M4 (west and east) and M5 (north and south), two tracks apart.

Power grid
~~~~~~~~~~

The partitions route on M1 to M5.
Their rails on M1 and M2 follow the rows, and straps on M5 (0.12 um wide, 5.4 um pitch) cross them and form the partition's supply pins.
The macros' supply pins are M4 bars across their whole width, and the M5 straps that pass over a macro drop onto them.
The top adds M6 straps (0.288 um, 5.4 um pitch) that join the partitions' M5 pins, and M7 straps (0.544 um, 5.4 um pitch) that feed them and are the top's supply pins.
Vias between M6 and M7 are spaced at 0.078 um to meet the V6 spacing rule.

The sign-off drop analysis takes a partition as its power alone, attached at the middle of each of its M5 supply pins.
From there the current runs along the 0.12 um pin to the nearest M6 strap, and that short length of pin carried most of the top's drop:

* with the VDD strap 0.9 um from the partitions' centre lines, 2.55% at a 10.8 um M7 pitch and 2.03% at 5.4 um (runs signoff-t6 and signoff-t7);
* with 0.544 um M6 straps, whose VDD strap lay 1.3 um from those lines, 2.25% (run ir-t1), worse although the straps were wider.

The partitions' centre lines all lie at 2.16 um modulo 5.4 um, so the top's grid script places each M6 pair (VSS, then VDD, 0.384 um apart between centres) to straddle them, and stops if a partition leaves that grid.
In silicon a partition's current enters its pins along their whole length, so the figure that sign-off gives the top rests on that simplification and is a bound for the grid near the centre lines only.

Scan
~~~~

Every plain flop becomes its scan twin (SDFH, of the same drive and threshold voltage) after the floorplan.
After a first timing-driven placement, the flops of each clock domain are split into strips from west to east, in the order of their clock gates' centres, so that a gate's flops share a strip unless the strip is full.
Each strip forms one chain, ordered by a walk from its south-west to its south-east corner in which a step between two clock gates costs 20 um of wire on top of its length, so that both ends lie near the south edge and neighbours share a gate.
A shift path has no logic, so skew between two gated branches goes straight into its hold check, and chains ordered by location alone had needed about 16,000 hold buffers at the top (run record "Hold buffers by cause").
The chains take the scan ports that the netlist leaves free, so their number follows the width of the scan ports.
The clock with the most flops takes the lowest free ports, so the top's chains on ``clk`` take ports 56 to 78 and its chain on ``pclk`` takes port 79.
A synchronizer's first stage is always followed in its chain by its second stage, so it never ends a chain.
Every scan flop and clock gate takes its test enable from ``scan_en`` through a buffer tree built by location, with 24 loads on the last level and 8 above it.
A second placement then makes room for the chains and the tree.

=========== ========== ====== ============== ========================
Level       Scan flops Chains Longest chain  Test-enable tree levels
=========== ========== ====== ============== ========================
vpu_slice   5,709      12     476            4
vpu_checker 2,404      8      301            4
tranent_vpu 9,811      24     423            5
=========== ========== ====== ============== ========================

The top's four other flops are the stages of the two reset synchronizers, which have no scan twin.

Placement results
~~~~~~~~~~~~~~~~~

=========== ============== ============== =========== ======= ===== ===================================
Level       Functional WNS WNS with       Utilization Cells   Flops Routability estimate
            (ps)           scan_en (ps)
=========== ============== ============== =========== ======= ===== ===================================
vpu_slice   +17.8          +17.8          54.36%      26,381  5,709 126% at worst, 3% of die over 100%
vpu_checker +78.9          +56.1          52.52%      6,765   2,404 119% at worst, 2% of die over 100%
tranent_vpu -37.3          -212.7         84.03%      24,061  9,913 147% at worst, 1% of die over 100%
=========== ============== ============== =========== ======= ===== ===================================

The partitions meet timing in functional mode, with ``scan_en`` held at 0 as in the sign-off functional mode, and no TNS.
The top misses by 37.3 ps at placement since the memory clear went into the sequencer (it had +55.1 ps before), and the repair after the clock tree closes it (+30.5 ps after routing, +39.3 ps in sign-off).
The flow SDC leaves ``scan_en`` free, so its paths are timed at the core period although they shift at 10 ns.
The utilization of the top counts the partitions as macros.

* In the slice the reset register at the port removed every path from ``rst_n``. The worst path now runs from the commit buffer's retire pointer through the write-data select and the SEC-DED encoder to a bank macro's write data.
* The worst path of the top runs inside the sequencer, from the memory clear's FIFO entry through the FIFO bypass, the hazard check and the pop into the clear's hold register, whose next value counts the clear operations still in the FIFO. Releasing the hold on the clear's commits instead would take the pop off that path and delay the first credit by about 13 cycles; the RTL was frozen without that change, since sign-off closes with 39.3 ps.
* At the top the failing scan_en paths reach the far end of the test-enable tree, where one upper branch takes 266 ps. They are closed after the clock tree.
* Each level takes under a minute through placement, in under 0.6 GB.

Clocking and scan
-----------------

Each partition has one clock tree, and the top's tree balances the sequencer's registers against the partitions' insertion delay.
Port budgets count from the mean clock arrival at the registers, so the west input registers in the top and the result registers in the checker must arrive within the port-register window of that mean.
Each partition's insertion delay is budgeted at about 200 ps at SS, and the top drives its clock pins early by that amount.

The budget is an estimate from the slice, the larger partition.
Its 5,700 flops, 8 macros and 71 clock gates lie within 110 x 97 um, so a tree of strong buffers with a fan-out of about 20 needs four levels below the clock pin (20 to the fourth power is 160,000 sinks at most, 8,000 at three levels, so three full levels and a partial fourth).
At SS a level takes about 35 to 45 ps with its wire on M5, the run from the pin at the south edge to the centre of the block about 20 ps, and a clock gate on a gated branch about 30 ps.
That gives 160 to 230 ps, so the budget is 200 ps for both partitions, and the tree builder's own figure after the clock tree replaces it.
The SRAM clock pins hang on the register tree.

Every register bank and pipeline stage with an enable uses an ICG (``vpu_clock_gate``), whose test enable is ``scan_en``.
Full scan uses ASAP7's SDFH flops, which have no reset, so all resets are synchronous apart from the synchronizers.
Chains are stitched by location, at most 500 flops each, with the clock domains on separate chains, and all are brought out on the south edge.
A synchronizer's first stage stands in its chain right ahead of its second stage, so that it drives nothing else and never ends a chain.
The top has four such pairs: the APB request and acknowledge toggles, and the two reset-done levels that each domain reads from the other.

=========== ======== ===================================
Level       Chains   Top-level bits
=========== ======== ===================================
vpu_slice   12 each  0 to 47
vpu_checker 8        48 to 55
top         24       56 to 78 on ``clk``, 79 on ``pclk``
=========== ======== ===================================

The plan first counted 7,300 flops in the top and gave it 16 chains.
Synthesis gave 9,815 (the ring alone holds 5,376), so the top has 24 chains and the scan ports are 80 bits wide.

LVT is the base Vt and SLVT is held to 35% of cells.

Port budgets of the partitions
------------------------------

Every partition input goes to a register with little logic before it, and every output leaves a register with little logic after it.
The slice's write records leave the execute 2 registers, which stand in the lanes and not at the pins.
A path between two partitions, or between a partition and a top-level register, is split 40% : 20% : 40% of the period: the driving side's clock-to-output and output buffering, the top's wire and repeaters, and the receiving side's input buffering and setup.
In a partition's SDC that is an input delay and an output delay of 60% of the period (566 ps) on each of its ports, counted from the mean clock arrival.

The shadow records are the exception.
The checker compares them in the cycle in which they arrive, so its ``s0_wr_`` and ``s1_wr_`` inputs have 50% of the period outside (472 ps): the slice's 40% and a tenth of the period for the one channel between the shadow column and the checker.
That leaves the checker 471 ps, less the setup uncertainty, for the compare and the commit enable behind it.
The top's own port budgets are the specification's: 380 ps on the west and east links and 4.5 ns on APB.

ECO readiness
-------------

The base closes the west input and east output paths with at least 120 ps of setup slack at SS, measured from the mean clock arrival.
The result bus spans no more than the middle half of the east edge.
Sign-off requires a buffer at every port that switches, so each result net has exactly one buffer at the top, placed at its pin, and no other.
The tightened budgets of 470 ps and the move of the result pins 40 um south can then close by rerouting, sizing and moving those 257 buffers with their pins, within the 2% and 1% instance limits and with the clock tree untouched.
``make eco-trial`` times the west inputs and east outputs of the routed top at SS, at the base budget and with 470 ps applied as a trial (see the run record "ECO readiness trial").

The result pins are on M4, whose tracks lie at 12 + 48k nm in the die, and the chip's router continues that grid into the block.
M4 is drawn right way on its tracks only, so a pin between two tracks cannot be reached.
40 um is 833.33 tracks, so the revision moves each result pin 833 tracks (39.984 um), 16 nm short of the 40 um asked for.
M6, the other horizontal pin layer, has its tracks at 16 + 64m nm, and 40 um is 625 of them.
A pin 40 um south of a base pin would lie on an M6 track only if the base pin did, but 12 + 48k never equals 16 + 64m, because 48k and 64m are multiples of 16 and 4 is not.
Exactly 40 um therefore needs the neighbour's pins at 833 tracks on the shared M4 grid, or a decision on the distance, and it is listed as open until then.

Clock trees, routing and sign-off
---------------------------------

Every level is built through clock tree, global and detailed routing, fillers, extraction and GDS by ``make final-LEVEL``, and each partition's abstract and one timing view per corner, each written in a session of its own, stand in for it at the top.
The table gives the routed databases behind the sign-off run reset-1 on the RTL frozen at b3d3b4d, which the run table in runs/ names.

=========== ============= ============ ========= ======= ======= ======== ====== ===================
Level       Die (um)      Insertion at Port-reg. Setup   Hold    Cells    Router Verdict
                          SS (ps)      skew (ps) SS (ps) FF (ps) (placed) viol.
=========== ============= ============ ========= ======= ======= ======== ====== ===================
vpu_slice   110.6 x 97.2  188.8        9.3       +36.7   +8.2    30,242   0      PASS
vpu_checker 57.0 x 205.2  164.8        10.2      +34.5   +7.4    13,897   0      PASS
tranent_vpu 343.0 x 209.5 304.6 (1)    13.9      +97.0   +6.6    29,942   0      PASS
=========== ============= ============ ========= ======= ======= ======== ====== ===================

(1) The mean clock arrival at the top's own registers. The tree drives the partitions' clock pins early by their own insertion delay.

Both partitions' insertion delays stay within the 200 ps budget, and the top's tree drives their clock pins early by that amount.
The top holds 2,366 hold buffers, against 18,607 before the scan chains kept to their clock gates (run record "Hold buffers by cause"), most of them on port paths.
Each port that switches has a buffer of its own, as sign-off requires, and the east pins' buffers stand in a column of rows beside the pins (see "Top").

RTL freeze
----------

The RTL is frozen at commit b3d3b4d, after the core-reset fixes of review cases C1 to C4.
Before them it was frozen at ac9add1, after the latency change for review case R2, whose RTL last changed at 265edde and whose outlines ac9add1 fixed. The reset fixes changed no outline.
The die is the one frozen first (343.008 x 209.520 um, the locked goal on ``die_area_um2``), and the checker took 7.344 um of the strip for the eight-entry store buffer (see "Outlines"):

=========== ================= ============ ============
Level       Die (um)          Area (um2)   Aspect ratio
=========== ================= ============ ============
vpu_slice   110.592 x 97.200  10,749.5     1.14:1
vpu_checker 57.024 x 205.200  11,701.3     0.28:1
tranent_vpu 343.008 x 209.520 71,867.0     1.64:1
=========== ================= ============ ============

Coverage is 100% of lines and branches in both partitions, and 100% of lines and 99.2% of branches at the top, where the two branches left are a flush that meets a replay still reading the ring. No test reaches them, and none is believed to, because a replay is never slower than the first issue, but that is not proved.
Mutants meet their bars at every level: slice 100% and 100%, checker 90% and 100%, top 96.7% and 95%.
The survivors are listed in the run record "Mutant survivors".

The first freeze was at commit d73c847, after the memory clear and the second review's cases, with the checker 49.68 um wide.
Coverage was then 100% of lines and branches at every level, and bench changes alone took the top's mutants to 96.7% and 80% (runs mutants-t1 and mutants-t2).
Later RTL changes need a reason from a report, a review or a failing test, as the latency change had.

Speed grade of 1.15 GHz
-----------------------

The same block is also built for a core period of 869 ps (1.15 GHz, rounded down as 943 ps was), to drop into the same place on the chip.
The grade uses the same frozen RTL, so every cycle count stays as specified above (idle latency 11, worst 16, copy skew 2).
The die, the partition outlines, every pin place of both revisions, the pin order on each edge and the channels are those of the base.
So are the top's port budgets (380 ps west and east in the base, 470 ps in the ECO revision, 4.5 ns on APB, 3 ns in shift mode), the uncertainty, the derates, the corners, the IR-drop bars, the layers and the SLVT bound of 35%.

The grade lays out the base's synthesized netlists.
The checker starts at 52.41% against its 52% and the tolerance of 0.5 points, so a netlist synthesized for the shorter period would not fit its fixed outline.
Speed comes from Vt choice and sizing after placement, and no level has been synthesized again.

Constraints
~~~~~~~~~~~

Every SDC takes the core period from one variable, ``core_period``, which defaults to the base's 943 ps.
The grade's SDC files set it to 869 and read the base's files, so the two grades differ only where the period enters: the clock, the partitions' port budgets, and the reset and crossing bounds of ``set_max_delay`` in both modes.

The partitions' budgets are split again at 869 ps.
The plan's shares give 60% of the period outside each partition port (521 ps).
Two shares of the checker are set from the grade's own figures at the top:

=============================== ====== ====== =========================================================
Checker ports                   Base   Grade  Reason
=============================== ====== ====== =========================================================
``s0_wr_*``, ``s1_wr_*``        50%    45%    latest arrival at the checker's pins in the grade's top is 41% of the period
``res_valid``, ``res_data*``    60%    70%    leaves the top room for the east path that the I/O ECO moves
every other port                60%    60%    the plan's split
=============================== ====== ====== =========================================================

The shadow records' 50% was the slice's 40% and one channel.
In the grade's first top (run g1), the latest shadow record reached the checker 360 ps after the mean clock arrival at SS, against 435 ps that 50% allows, so 45% (391 ps) keeps 31 ps of that.
In the signed-off top of the grade the latest one arrives 354 ps after the mean (41%), 37 ps inside the budget, and the crossing keeps +77.4 ps at SS. The top's own timing and the flat timing of the whole top check the crossing as built.

With 470 ps outside in the ECO revision, result outputs at 60% would leave the top 869 - 470 - 28 - 320 = 51 ps for the route that the ECO moves.
At 70% the checker has 233 ps from its mean clock arrival to its pins, which it meets with 33 ps to spare in the grade's flow (run g5), and the top keeps 138 ps.

The sign-off configurations and design descriptions of the grade are written from the base's by scripts/grade_configs.py, which reads the period and the shares from the grade's SDC.

Flow settings
~~~~~~~~~~~~~

The grade's flow settings stand in flow/grade_1150.tcl, and every stage takes the base's value where it sets none.

=============================== ============ ============ ==========================================================
Setting                         Base         Grade        Reason
=============================== ============ ============ ==========================================================
Setup margin after the tree     10 ps        25 ps        partitions only
Setup margin on global routes   15 ps        40 ps        partitions only; the slice's global routes read 25 ps
                                                          better than detailed routing
Checker's clock gates           LVT          SLVT         the eight store-buffer gates and the result gate end the
                                                          compare paths; same footprint, enable setup 8 ps shorter
=============================== ============ ============ ==========================================================

Every grade setting defaults to the base's value, so a grade change cannot move the base's layout.
The run record "Speed grade of 1.15 GHz" gives the report behind each setting.
