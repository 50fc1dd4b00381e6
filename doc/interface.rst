Tranent-VPU interface
=====================

This is what a user of Tranent-VPU sees at its ports and APB registers.
All core ports are sampled and driven on the rising edge of ``clk``, and all APB ports on the rising edge of ``pclk``.
The behaviour behind them is in the specification (doc/plan.rst).

Top-level ports
---------------

=================== ===== ====== ===== ===========================================================
Port                Dir   Width  Edge  Meaning
=================== ===== ====== ===== ===========================================================
``clk``             in    1      south core clock, 943 ps
``rst_n``           in    1      south core reset, active low, asynchronous assertion
``op_valid``        in    1      west  an operation is on ``op_data`` this cycle
``op_data``         in    64     west  the operation (encoding in the specification)
``op_credit``       out   1      west  one operation credit returned this cycle
``din_valid``       in    1      west  a data-in word is on ``din_data`` this cycle
``din_data``        in    256    west  data-in word, lane ``i`` in bits ``16*i+15:16*i``
``din_credit``      out   1      west  one data-in credit returned this cycle
``res_valid``       out   1      east  a checked result is on ``res_data`` this cycle
``res_data``        out   256    east  result of a committed VOUT
``pclk``            in    1      north APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in    1      north APB reset, active low, asynchronous assertion
``psel``            in    1      north APB select
``penable``         in    1      north APB access phase
``pwrite``          in    1      north APB write
``paddr``           in    12     north APB byte address
``pwdata``          in    32     north APB write data
``prdata``          out   32     north APB read data
``pready``          out   1      north APB ready
``pslverr``         out   1      north APB error
``fault_mismatch``  out   1      north a mismatch was seen (sticky), registered on ``clk``
``fault_fatal``     out   1      north retry limit reached (sticky until ``rst_n``), registered on ``clk``
``scan_en``         in    1      south scan shift enable, also the clock gates' test enable
``scan_in``         in    80     south scan chain inputs
``scan_out``        out   80     south scan chain outputs
=================== ===== ====== ===== ===========================================================

Input delays are 380 ps on the west ports and output delays 380 ps on the east and fault ports, both after the ``clk`` edge.
APB inputs and outputs have 4.5 ns.
In the ECO revision of the top, the west inputs and the result outputs have 470 ps, the credit outputs keep 380 ps, and the result pins stand 833 M4 tracks (39.984 um) further south on the east edge, on the same track grid (see the run record "I/O ECO of the top"). The function is the same in both revisions.
In the RTL, ``scan_out`` is driven low and ``scan_in`` is unused. The chains exist only in the netlist after layout.

Credit links
~~~~~~~~~~~~

``op_`` and ``din_`` are independent credit links with five credits each.
The sender's count is zero while ``rst_n`` is asserted, rises by one for each cycle with the credit output high, and falls by one for each cycle in which it drives valid.
The sender may drive valid only with a count above zero, and at the earliest in the cycle after the credit that raised its count above zero (a credit-to-valid turnaround of one cycle or more).
After the core leaves reset, the sequencer first clears the register banks and the scratchpad (see "Resets" in the specification).
Each credit output then goes high for five cycles (not necessarily adjacent), one for each free FIFO entry, and afterwards once for each entry that the sequencer frees.
Both credit outputs go high first in the cycle that begins with the 295th rising ``clk`` edge after ``rst_n`` is released, wherever in the cycle the release falls, so a sender samples the first credit at the 296th edge.
Every sender of either link must have left reset, with its count at zero, no later than 290 cycles after ``rst_n`` is released; a credit that reaches a sender still in reset is lost, and the link then runs with fewer credits until the next core reset.
Both credit outputs are low from the moment ``rst_n`` is asserted until the link returns its credits, and from the cycle after ``fault_fatal`` rises until the next core reset.
A valid input while the core is in reset is ignored, and so is a valid input that arrives without a credit, which is a protocol error of the sender.

An operation credit returns in the cycle after the operation is issued, with one exception.
An operation waits in a cycle in which it is at the head of the FIFO, in its output register or in the bypass, and is not issued.
When an operation is issued in the cycle after the head waited, the FIFO still holds an operation after this cycle (one written in this cycle counts), and no credit is held, the sequencer holds that operation's credit back.
The held credit joins the credits owed in the first cycle with no operation at the head, neither in the output register nor in the bypass, and can leave in the next cycle.
Owed credits leave one a cycle, so a held credit that falls due together with another leaves a cycle later, and none is lost.
At most one credit is held at a time, so the sender has four credits from a wait until the FIFO is next empty, and five otherwise.
A data-in credit returns in the cycle after its word is taken by a VIN, and is never held back.

The data-in word of a VIN must be valid on ``din_`` no later than the cycle in which the VIN is valid on ``op_``.
The data-in credits let a sender send words ahead of their VINs.
A VIN that finds no data-in word waits in issue, and every operation behind it waits too, until a word arrives. A sender that breaks the rule gets no latency bound.

With a turnaround of two cycles the credit loop is four cycles, so five credits keep the link at one transfer a cycle with a cycle to spare. A turnaround of one cycle leaves two to spare.

Result stream
~~~~~~~~~~~~~

``res_valid`` is high for one cycle for each committed VOUT, in issue order, with the VOUT's 256-bit register value on ``res_data``.
There is no back-pressure: the receiver takes one word in every cycle in which ``res_valid`` is high.
``res_data`` holds its last value while ``res_valid`` is low, through a core reset too.
An operation that does not wait has its result on ``res_`` exactly 11 cycles after its ``op_valid`` cycle.
Every operation, waits included, has its checked result within 16 cycles of its ``op_valid`` cycle. For an operation other than VOUT that is the cycle after its commit, in which a VOUT's word would be on ``res_``.
A failing operation raises ``fault_mismatch`` within 16 cycles of its arrival instead.
It and every operation issued between its flush and the end of the replay are bounded only by that, including the operations that arrive while the replay runs and are not replayed (21 cycles for one that arrives in the cycle of the failing compare).

The checker runs on for two ``clk`` edges after ``rst_n`` falls, because a result or a failing compare may still be in flight.
In the two cycles after the assertion, ``res_valid`` can therefore still deliver a result word and a fault output can still rise, and from the third ``clk`` edge ``res_valid`` and both fault outputs are low.

Fault outputs
~~~~~~~~~~~~~

``fault_mismatch`` rises in the cycle after a failing compare, 11 cycles after the failing operation's arrival when it did not wait, and within 16 when it waited.
It stays high until a write of 1 to ``FAULT_CLEAR`` or a core reset.
``fault_fatal`` rises with the mismatch that reaches the retry limit on one operation and stays high until a core reset.
A clear and a new mismatch in the same ``clk`` cycle leave ``fault_mismatch`` high.

APB registers
-------------

APB follows the AMBA 3 protocol. Addresses are byte addresses, and ``paddr[1:0]`` is ignored.
Registers held in the APB domain answer with no wait states, apart from a ``RETRY_LIMIT`` write while the core runs.
Core registers, and that write, are reached through a handshake with the core domain: ``pready`` stays low until the core has taken the write or returned a snapshot.
The access phase of such a transfer lasts 4 ``pclk`` cycles, up to 6 when it meets a ``RETRY_LIMIT`` copy still in flight, and never more than 8.
An unmapped address is answered with no wait states and ``pslverr`` high, reads 0 and writes nothing.

An access to a core register during a core reset completes with ``pslverr`` high, reads 0 and writes nothing.
It is answered with no wait states when the APB side already sees the core in reset as the access starts, and after the handshake when its request reaches the core during the reset.
An access whose request reached the core before ``rst_n`` fell completes without error and with the value read then, even if ``rst_n`` is low by the time it completes.
Any other write to a read-only register completes without ``pslverr`` and changes nothing.
Bits outside a register's listed fields read 0 and ignore writes.

======= ============= ====== ========= ==================================================================
Offset  Name          Access Domain    Fields
======= ============= ====== ========= ==================================================================
0x000   ID            RO     APB       ``0x5450_0100``
0x004   SCRATCH       RW     APB       [31:0] free for software, reset 0
0x008   RETRY_LIMIT   RW     APB       [2:0] mismatches on one operation that raise ``fault_fatal``, reset 3, 0 acts as 1
0x00C   INJECT        WO     core      arms injections, see below; reads 0
0x010   FAULT_CLEAR   WO     core      [0] write 1 to clear ``fault_mismatch``; reads 0
0x014   STATUS        RO     core      [0] ``fault_mismatch``, [1] ``fault_fatal``
0x018   MISMATCHES    RO     core      [15:0] mismatches since the core reset, saturating
0x01C   CORRECTED     RO     core      [15:0] committed operations with a corrected single error since the core reset, saturating
0x020   COMMITS       RO     core      [31:0] committed operations from the west link since the core reset, wrapping; the memory clear's own operations are not counted
======= ============= ====== ========= ==================================================================

``RETRY_LIMIT`` is held in the APB domain, and every handshake request carries a copy of it, which the core takes also during a core reset.
The core keeps its copy through a core reset and returns it to 3 with an APB reset.
A ``RETRY_LIMIT`` write never sets ``pslverr``. It completes once the core has the value, or at once while the APB side sees the core in reset.
The APB side also sends a copy when it sees the core leave reset, so that a write answered during a core reset reaches the core, and after every request that met a core reset. An access set up at once behind such a copy waits for it.
``fault_fatal`` rises at a mismatch that brings the count of one operation to the limit or above, so a limit lowered below the count of an operation that is still failing acts at its next mismatch.

``pclk`` may stop between transfers, and the core then uses the ``RETRY_LIMIT`` that it last took.
After a ``RETRY_LIMIT`` write answered during a core reset, ``pclk`` must run on for eight cycles after ``rst_n`` is released, so that the copy reaches the core.

``INJECT`` fields:

======= ========= ===========================================================================================
Bits    Name      Meaning
======= ========= ===========================================================================================
0       REC       invert bit ``BIT`` (0 to 127) of ``u_slice_main0``'s record data in the next ``COUNT`` compares whose record kind is not NONE
1       BANK      invert bit ``BIT`` (0 to 38) of the stored word of lanes 0 and 1, in both read copies, in the next register bank write of ``u_slice_main0``
2       SPAD      invert bit ``BIT`` (0 to 38) of the stored word of data word 0 in the next scratchpad store
3       DOUBLE    with BANK or SPAD: invert bits ``BIT`` and ``BIT+1``
6:4     COUNT     number of compares for REC, 0 acts as 1
14:8    BIT       bit position
======= ========= ===========================================================================================

An armed injection waits until it is used, across flushes and APB resets, and a core reset disarms it.
Arming a kind again while it is armed or in use replaces it: REC replaces what is left of its count with the new ``COUNT``, and BANK and SPAD take the new ``BIT`` and ``DOUBLE`` and still act once.
``BIT`` above 38 with BANK or SPAD, and ``BIT`` 38 with ``DOUBLE``, are forbidden.
With ``COUNT`` at the retry limit, REC makes one operation fail that many times and raises ``fault_fatal``.

Where requests meet
-------------------

================================================================= ==============================================================
Case                                                              Outcome
================================================================= ==============================================================
A VLD issued after a VST to the same line                          The VLD reads the VST's data at once, committed or not
A VLD issued before a VST to the same line                         The VLD reads the old data
Two VSTs to one line, then a VLD                                   The VLD reads the younger VST's data
A VLD whose line is in the store buffer                            Data comes from the newest buffered store of that line
A register written and read by adjacent operations                 The reader reads the new value, after one cycle of wait if the writer is a VMUL or VACCR
A VMAC and a VACCR at any distance                                 The VACCR reads the accumulator including that VMAC
A VIN with an empty data-in FIFO                                   The VIN and everything behind it wait for a word
A VOUT of a register whose producer is still uncommitted           The VOUT reads the producer's value, by forwarding
An APB access during a core reset, to a core register              ``pslverr``, no effect; APB-domain registers work normally
An APB write of RETRY_LIMIT during a core reset                    Completes without error, the core holds the value after the reset
A counter event in the cycle of a snapshot                        The order is free: the event may be in this read or the next
A mismatch in the cycle of a FAULT_CLEAR write                     ``fault_mismatch`` stays high
The first cycle after ``rst_n`` is released (synchronized)         No credit yet, inputs ignored; the memory clear runs, and a sender samples the first credit at the 296th ``clk`` edge
A read of a register or scratchpad line not written since reset   Zero, with valid check bits, in both copies
The first APB access after ``presetn`` is released                 Completes normally, APB-domain registers at their defaults
================================================================= ==============================================================

Partition ports
---------------

These ports join the partitions inside ``tranent_vpu``.
``W`` is ``16*LANES`` (128) and ``C`` is ``7*W/32`` (28).
Every input goes to a register near its pin, except the checker's shadow records, and every output leaves a register.
The slice's ``wr_`` outputs leave its execute 2 registers.
``wr_valid`` still shows the record of the cycle in which ``cm_flush`` is at the slice's port, with the old epoch, and no record of the old epoch after it.
Partition resets are synchronous, active low, and registered in the top.

``vpu_slice``:

====================== ===== ======= ===============================================================
Port                   Dir   Width   Meaning
====================== ===== ======= ===============================================================
``clk``                in    1       core clock
``rst_n``              in    1       synchronous reset
``scan_en``            in    1       scan enable and clock-gate test enable
``scan_in``            in    12      chain inputs
``scan_out``           out   12      chain outputs
``iss_valid``          in    1       an operation is issued this cycle
``iss_op``             in    64      the operation
``iss_op_par``         in    2       even parity of ``iss_op[31:0]`` and ``iss_op[63:32]``
``iss_din``            in    W       this slice's half of the data-in word (VIN only)
``iss_din_par``        in    W/32    even parity of each 32-bit word of ``iss_din``, checked for VIN only
``iss_epoch``          in    1       epoch of the operation
``iss_inject_arm``     in    1       one-cycle pulse: arm the bank injection for the first bank write after this cycle (``u_slice_main0`` only, else 0)
``iss_inject_double``  in    1       with ``iss_inject_arm``
``iss_inject_bit``     in    6       with ``iss_inject_arm``
``iss_store_distance`` in    3       VLD only: cycles since the youngest VST of its line (1 to 7), or 0 to take ``ld_data``
``ld_data``            in    W       raw scratchpad data, 3 cycles after the VLD's ``iss_valid``
``ld_check``           in    C       raw check bits with ``ld_data``, ``c[6:0]`` of ``ld_data[32w+31:32w]`` in bits ``7w+6:7w``
``cm_commit``          in    1       commit the oldest commit-buffer entry
``cm_flush``           in    1       drop everything uncommitted and toggle the epoch
``wr_valid``           out   1       a record, 6 cycles after its ``iss_valid``
``wr_kind``            out   3       0 NONE, 1 REG, 2 ACC, 3 STORE, 4 OUT
``wr_addr``            out   8       rd (REG), line (STORE), else 0
``wr_data``            out   W       result, accumulator folds, store or output data; 0 for NONE
``wr_flags``           out   3       [0] corrected, [1] double error, [2] parity error
``wr_epoch``           out   1       epoch of the operation
====================== ===== ======= ===============================================================

``vpu_checker``:

============================ ===== ======= =========================================================
Port                         Dir   Width   Meaning
============================ ===== ======= =========================================================
``clk``, ``rst_n``           in    1       core clock, synchronous reset
``scan_en``                  in    1
``scan_in``                  in    8
``scan_out``                 out   8
``m0_wr_*``, ``m1_wr_*``     in            main slices' records, as ``wr_*`` above
``s0_wr_*``, ``s1_wr_*``     in            shadow slices' records, compared in the cycle they arrive
``cm_commit``, ``cm_flush``  out   1       to all four slices
``sq_commit``, ``sq_flush``  out   1       to the sequencer, in the same cycle as ``cm_``
``sq_fatal``                 out   1       ``fault_fatal`` for the sequencer
``sq_mismatch``              out   1       one-cycle pulse for each mismatch
``sq_corrected``             out   1       one-cycle pulse for each commit with a corrected flag
``sq_ld_valid``              in    1       a VLD with store distance 0 is issued this cycle (main issue register)
``sq_ld_line``               in    8       its line
``sq_retry_limit``           in    3       from ``RETRY_LIMIT``, changes only through the handshake
``sq_fault_clear``           in    1       one-cycle pulse from ``FAULT_CLEAR``
``sq_inject_arm``            in    2       one-cycle pulses: [0] REC, [1] SPAD
``sq_inject_double``         in    1       with ``sq_inject_arm[1]``
``sq_inject_count``          in    3       with ``sq_inject_arm[0]``
``sq_inject_bit``            in    7       with ``sq_inject_arm``
``ld_data``                  out   2W      raw line, three cycles after ``sq_ld_valid``, bits ``W-1:0`` for slice 0
``ld_check``                 out   2C      raw check bits, ``C-1:0`` for slice 0
``res_valid``, ``res_data``  out   1, 2W   top-level ports, from the result register
``fault_mismatch``           out   1       top-level port
``fault_fatal``              out   1       top-level port
============================ ===== ======= =========================================================

The top delays ``ld_data`` and ``ld_check`` by two cycles for the shadow slices, and drives ``iss_``, ``iss_store_distance`` included, to the shadow slices from the sequencer's two-stage delay line.
