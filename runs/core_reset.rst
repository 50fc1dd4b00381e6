Core reset fixes
================

Four faults around the core reset showed with legal input on the RTL of release 1.1 (design review C1 to C4).
We fixed them in the RTL, froze it again at b3d3b4d, and laid out and signed off every level, both revisions and the 1.15 GHz grade again.

Causes and fixes
----------------

* The sequencer and the core side of the APB registers took ``core_rst_n`` straight from the synchronizer, while each partition took it through a register in the top and one at its port. For a pulse between two ``clk`` edges E0 and E1 the sequencer was in reset at E1 and E2 and the checker at E3 and E4, so at E3 the sequencer took the commit, flush or ``fault_fatal`` that the checker had formed at E2 from records of before the reset. Both now take ``core_rst_n`` and a copy one edge later, which holds them in reset through E3. The memory clear's start register is one stage shorter, so the first credit still leaves at the 295th rising edge after the release.
* The credit registers were cleared only at the first edge after the assertion. Both credit outputs are now gated by ``core_rst_n``, which falls with ``rst_n``.
* The core's copy of ``RETRY_LIMIT`` returned to 3 with every core reset, and ``pclk`` can miss a reset of 1 to 2 ns. The copy now returns to 3 only with an APB reset and is kept through a core reset. The read snapshot and the response flag now change only in the cycle of a request, which their crossing entry states.
* The result register's clock gate followed ``commit_out``, which the checker's reset did not qualify. The reset now holds off every compare.

The path from ``rst_n`` to the credit outputs runs through the synchronizer's asynchronous clear. Sign-off's timer does not trace a clear arc: an entry ``set_max_delay -from rst_n -to {op_credit din_credit}`` failed its exceptions check as matching no path (``signoff run --early`` on the top), so the SDC states the reason in a comment instead, and the bench checks both credits 50 ps after every fall of ``rst_n``.

Tests
-----

The bench may hold twelve runs (sign-off's design check failed with "16 runs (at most 12)" when they stood alone), so the tests play inside three existing runs, each after a core reset with the default ``RETRY_LIMIT``.
Their segments draw from generators of their own, so no earlier case file changed.
On the RTL of 42eef16 they fail:

::

   vin_credit   BENCH FAIL cycle 2233: op_credit 1 and din_credit 1 50 ps after rst_n fell
                BENCH FAIL cycle 2533: operation credits above five
   spad_errors  BENCH FAIL cycle 14966: APB read 018: 00000003, expected 00000001
                BENCH FAIL cycle 15029: retry_reset_short: fault_mismatch rose 1 times, fault_fatal 1 in cycle 14747 against 14727, expected both at the first mismatch
   core_reset   BENCH FAIL cycle 2558: first credit -2223 cycles after rst_n release, expected 296
                BENCH FAIL cycle 4542: APB read 020: 00000001, expected 00000000
                BENCH FAIL cycle 5656: short_reset_after result 9: expected 0000...354c0000 got 0000...0000
                BENCH FAIL cycle 6324: res_data changed while res_valid was low, to 5fb90000...

On the fixed RTL all twelve runs pass in the simulator and in Verilator.
``make proof-reset_pulse`` now also proves the order of the resets and the credits low while ``rst_n`` is low, and its two new bad tasks, on damaged copies of the top, fail on their own assertions.

The top's mutant 92 (the error-answer term of the ``RETRY_LIMIT`` copy condition) survived the first sign-off of the fixed RTL, because the core now keeps the value that this copy resends.
``apb_regs`` now reads STATUS at once after an access that met a short core reset: it waits 5 states behind the copy against 3 idle, and with the mutant it gets 3 and fails.

Layout
------

The slice's RTL did not change, and its layout and the grade's are byte for byte those of release 1.1.
The checker and the top were synthesized again and laid out with the release's flow and settings, with no change of floorplan, and the ECO revision was made from the new base by the same script.
Figures are the flow's, functional, setup at SS and hold at FF.

=================== =========== ============== ================ ===============
Level               Grade       Setup (ps)     Hold at FF (ps)  Cells (placed)
=================== =========== ============== ================ ===============
``vpu_checker``     943 ps      +33.6          +7.8             13,897
``tranent_vpu``     943 ps      +87.4          +6.0             29,942
``vpu_checker``     869 ps      +27.8          +9.3             14,088
``tranent_vpu``     869 ps      +81.0          +5.8             29,908
=================== =========== ============== ================ ===============

Synthesis gave the checker 9,597 cells (9,599 before) and the top 17,161 (17,275).
The top's hold buffers fell from 4,287 to 2,366 at 943 ps and from 3,369 to 2,391 at 869 ps (``make hold-tranent_vpu``), most of them still on port paths (1,231 at 943 ps).
The router left no violation at any level.

Sign-off
--------

Runs reset-1 and reset-1g were ``make signoff`` and ``make signoff-1150`` in the working build with ``SIGNOFF_FLAGS=--record``, so the ``record`` check reads "not applicable" there and the figures went to runs/signoff.csv.
Both passed every step (0 of 20 failed in each), and every configuration gave SIGNOFF PASS:

::

   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu_1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco_1150: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================== ================= ================= ================= =================
Figure                      Release 1.1       reset-1           Release 1.1 grade reset-1g
=========================== ================= ================= ================= =================
Setup at SS, checker        +37.6 ps          +34.5 ps          +39.3 ps          +38.0 ps
Setup at SS, top            +65.3 ps          +97.0 ps          +77.7 ps          +89.8 ps
Hold at FF, checker         +7.9 ps           +7.4 ps           +7.9 ps           +8.8 ps
Hold at FF, top             +6.5 ps           +6.6 ps           +6.1 ps           +6.5 ps
IR drop, checker            0.50%             0.39%             0.30%             0.45%
IR drop, top                0.96%             0.96%             1.04%             1.04%
Power, top (TT, workload)   287.5 mW          287.4 mW          312.2 mW          312.0 mW
Mutants, checker            86.7%, 95%        90%, 100%         the same          the same
Mutants, top                96.7%, 95%        96.7%, 90% (1)    the same          the same
Flat timing, setup / hold   +36.35 / +6.42 ps +36.35 / +6.59 ps +11.92 / +5.00 ps +11.92 / +5.00 ps
West, east at 380 ps        +194.6, +187.9 ps +225.7, +183.9 ps +171.0, +173.5 ps +122.7, +163.7 ps
Revision at 470 ps          +104.6, +81.5 ps  +135.7, +76.5 ps  +81.0, +67.6 ps   +44.8, +59.8 ps
ECO instances moved         257 of 32,192     257 of 29,947     257 of 30,804     257 of 29,913
=========================== ================= ================= ================= =================

(1) Before the test for top mutant 92; the ECO revision's sign-off, which ran after it, caught it.

The slice's figures are those of release 1.1 to the last digit at both grades.
Scan shift passed on every chain of every level, the four-state reset check, the ECO checks with their damaged twins, the latency bound, the bench's twins and the own proofs passed, and the hand-off of both revisions gave 34 of 34 items at both grades.

The grade's west inputs keep +122.7 ps at 380 ps, 2.7 ps over the 120 ps that ECO readiness needs, against +171.0 ps in release 1.1: the new top's west paths came out longer, and no setting was changed for them.
The top's functional setup rose by 31.7 ps at 943 ps. We did not trace which path class gave it.

Not run or not checked
----------------------

* The timing of the path from ``rst_n`` through the synchronizer's clear to the credit outputs, which sign-off does not trace (see above).
* Sign-off's DRC ran on its sample of each die's windows, as before.

The release runs release-4 and release-4g, from clean clones of a3b5f16, rebuilt every layout byte for byte and gave SIGNOFF PASS for all eight configurations with the figures compared (run record "Releases").
