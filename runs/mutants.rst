Mutant survivors
================

Sign-off draws 30 mutants over all logic and 20 more in control logic at each level, and the bench must catch 26 of 30 and 14 of 20.
Release 1.0 passed both bars at every level, with eleven survivors at the checker and the top.
Each survivor was then answered with a test that kills it, a proof that it changes nothing at the ports, or a written reason why neither was found.
The design and the mutant draw did not change.

Scores
------

========================== ==================== ====================
Level and draw             release-1            release-2
========================== ==================== ====================
``vpu_slice``, all logic   100% (30 of 30)      100% (30 of 30)
``vpu_slice``, control     100% (20 of 20)      100% (20 of 20)
``vpu_checker``, all logic 86.7% (26 of 30)     86.7% (26 of 30)
``vpu_checker``, control   90% (18 of 20)       95% (19 of 20)
``tranent_vpu``, all logic 96.7% (29 of 30)     96.7% (29 of 30)
``tranent_vpu``, control   80% (16 of 20)       95% (19 of 20)
========================== ==================== ====================

The branches that made the tests were checked on their own first (runs mut-c1 to mut-c3 and mut-t1 to mut-t4), the merged bench again at the checker (int-c1), and the release-2 figures come from the release run. At the top, one further mutant of the draw is replaced by sign-off's own proof of equivalence, as at release-1.
A mutant that a project proof shows equivalent still counts as a survivor in the sign-off score, because sign-off reads only its own proofs, which did not finish on these two.

Each survivor
-------------

=========== ============================================================ ================ ==================================================
Mutant      Change                                                       Outcome          Answer
=========== ============================================================ ================ ==================================================
checker 98  ``sq_inject_arm[0]`` stuck at 0 as the condition of          killed           ``spad_errors_restore``
            ``rec_bit <= sq_inject_bit``
checker 15  ``main_delay_injected`` held in reset                        proved           ``make proof-checker_reset``,
                                                                         equivalent       ``make proof-reset_pulse``
checker 101 ``!reset_n`` stuck at 0 in the same register                 proved           the same two proofs
                                                                         equivalent
checker 4   store-buffer entry 4 clocked on the falling edge             listed           needs a push into a full buffer, which
                                                                                          ``make store-buffer-search`` rules out
checker 12  ``read_valid`` set out of reset                              listed           changes ``ld_data`` only while nothing reads it
checker 5   shadow slice 0's parity flag left out of the compare         listed           no port can raise a parity error
top 92      the error-answer term of the APB copy condition              killed           ``spad_errors_limit``
top 95      the reset-release term of the APB copy condition             killed           ``apb_regs``, STATUS read after a core reset
top 108     a shadow commit-buffer clock-gate enable held at 1           killed           ``mismatch_one_stream``
top 101     the slice's ``opcode == VLD`` held at 1 in ``store_forward`` proved           ``make mutant-proofs``
                                                                         equivalent
top 7       the carry into bit 24 of ``COMMITS`` stuck at 0              listed           16.8 M commits, far over the bench's time
=========== ============================================================ ================ ==================================================

Tests
-----

* Checker 98 never loads ``rec_bit``, which shows only when one flipped bit decides between a match and a mismatch. A cell fault (``+upset_f``) inverts data bit 9 and ``c[2]`` and ``c[3]`` of register 25 in lane pair 1 of ``u_slice_main0``, which the code reads as an error in ``c[1]``, so bit 41 of slice 0's main record differs with only the correction flag set. ``INJECT`` REC with ``COUNT`` 1 at bit 41 inverts it back, and the VOUT commits. With the mutant the run fails with "fault_mismatch rose", and without the cell fault it fails as well.
* Top 92 removes the error answer from the APB copy condition. After a core reset too short for the APB side to see, with ``RETRY_LIMIT`` at 1, only the access that the APB side answers with an error can send the limit again. Segment ``spad_errors_limit`` then reads the faulty register 29 of ``u_slice_main1`` with no APB write in between, and must end in ``fault_fatal`` at the first mismatch. The mutant fails with "APB read 018: 00000003, expected 00000001".
* Top 95 sends the copy on the core's reset release one cycle early and then a second one. ``apb_regs`` ends with a 40-cycle core reset and a STATUS read placed after the sixth ``pclk`` edge from the release, which must take the wait states of an idle handshake (3). The mutant gives 5. This check depends on the depth of the synchronizers.
* Top 108 is not a power-only change. It shows when a VMAC commits in entry 7 while the next VMAC has changed the working accumulator and then fails. An injection armed while the unit is idle always fails the first recorded operation, so ``mismatch_one_stream`` launches the ``INJECT`` write under 32 VMACs back to back, eight times after a core reset, each one cycle earlier, so that the commit ahead of the flush lands in entries 4, 5, 6, 7, 0, 1, 2 and 3. Each try must fail its own VMAC (the 8th to the 15th), which the bench checks from the rise of ``fault_mismatch`` 11 cycles after that VMAC's arrival. The mutant ends in ``fault_fatal``.

Proofs and searches
-------------------

The proofs run with sby (Yosys, with Yices and ABC), each with a ``-bad`` twin that weakens an assumption or names another opcode and must end in a counterexample. All of them run in CI.

* ``proof-checker_reset``: under a core reset that is never one cycle long, a copy of the checker's record count driven without the reset term of ``main_delay_injected`` always equals the design's count. That register is read only through the count, so checker mutants 15 and 101 change no output. The twin allows a one-cycle reset.
* ``proof-reset_pulse``: the top's synchronizer and the partitions' registered copy give the checker at least two cycles of reset, however short the pulse on ``rst_n``, the sequencer is in reset at every edge at which the checker's outputs may hold values from before the reset, and both credit outputs are low whenever ``rst_n`` is. One twin asserts three cycles, and two more read damaged copies of the top (the sequencer on ``core_rst_n`` alone, ``op_credit`` ungated), each of which must fail on its own assertion.
* ``mutant-proofs``: over ``vpu_sequencer``, a non-zero store distance is issued only with a VLD, on the main and the shadow issue ports, from a start of zeros with the checker's commit and flush inputs free. The slice loads opcode and store distance on the same gated clock and decodes them only for a valid operation, so the VLD term of ``store_forward`` is redundant (top 101). That last step is an argument on the slice's RTL, not part of the proof. The twin checks the same invariants against VACCR.
* ``store-buffer-search``: every sequence of VST, VLD and other operations at a store-to-load distance of 7 fills at most eight entries, and no push meets eight held entries, with or without a drain in its cycle. This is a search over the specification's timing ("Scratchpad and store buffer"), not a proof on the RTL. The twin at a distance of 8 finds a push into a full buffer.

What stays
----------

* Checker 4 (entry 4 clocked on the falling edge) needs a push into a full store buffer, which the search rules out. It is not proved on the RTL.
* Checker 12 (``read_valid`` set out of reset) changes ``ld_data`` only during reset and until the next read. No slice and no shadow delay stage takes ``ld_data`` except for its own load, and the memory clear after every reset has no VLD. This is reasoning only.
* Checker 5 (shadow slice 0's parity flag left out of the compare) cannot be reached: parity is made and carried in flops, and neither ``INJECT`` nor the cell faults of the macro models reach it. The test that a single-bit error in a shadow register-bank macro reaches the compare exists (``spad_errors_shadow``, register 30 in ``u_slice_shadow0``), but it drives the correction flag, and a double error drives ``shadow_errors[0]``. The bench therefore never raises a parity flag in any slice, and the parity path is untested.
* Top 7 needs 2^24 = 16,777,216 counted commits, at most one a cycle after the 296-cycle memory clear: 15.8 ms of simulated time at 0.943 ns. The bench simulates 20 to 66 us a second, so one run would take 240 to 790 s against the 40 s that all runs together may take, and the sender would need a looping stream.
* The checks of top 95 and 108 depend on exact cycle timing. Gate-level simulation in sign-off ran the new segments on the routed netlists of every level in run release-2 and passed.

Release 1.2
-----------

The reset fixes changed the RTL of the checker and the top, and with it sign-off's draw of mutants there. The slice's draw is the same.
The first sign-off of the fixed RTL (run reset-1) left these survivors:

=========== ============================================================ ================ ==================================================
Mutant      Change                                                       Outcome          Answer
=========== ============================================================ ================ ==================================================
checker 4   store-buffer entry 4 clocked on the falling edge             listed           as checker 4 above
checker 12  ``read_valid`` set out of reset                              listed           as checker 12 above
checker 5   shadow slice 0's parity flag left out of the compare         listed           as checker 5 above
top 92      the error-answer term of the ``RETRY_LIMIT`` copy condition  killed           ``apb_regs``, STATUS read at once after an access
                                                                                          that met a short core reset
top 102     the slice's ``opcode == VLD`` held at 1 in ``store_forward`` proved           ``make mutant-proofs``, as top 101 above
                                                                         equivalent
top 7       the carry into bit 24 of ``COMMITS`` stuck at 0              listed           as top 7 above
=========== ============================================================ ================ ==================================================

The two reset mutants of ``main_delay_injected`` are no longer drawn.
Top 92 survived because the core now keeps the ``RETRY_LIMIT`` value that the copy after an error answer sends again, so ``spad_errors_limit`` no longer shows the copy.
The copy still delays the next access: ``apb_regs`` reads STATUS at once after an access that met a short core reset and must take more wait states than an idle handshake (5 against 3).
With the term removed the read takes 3 and the run fails. The check depends on the depth of the synchronizers, as that of top 95 does.

==================================== ===================== =====================
Level and draw                       reset-1               release-4
==================================== ===================== =====================
``vpu_slice``, all logic, control    100%, 100%            100%, 100%
``vpu_checker``, all logic, control  90% (27), 100% (20)   90% (27), 100% (20)
``tranent_vpu``, all logic, control  96.7% (29), 90% (18)  96.7% (29), 95% (19)
==================================== ===================== =====================

