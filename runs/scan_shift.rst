Scan shift through every chain
==============================

Sign-off does not trace the scan chains, so ``make scan-LEVEL`` shifts them in simulation.
With ``scan_en`` at 1 and ``clk`` and ``pclk`` running in phase at 10 ns, every ``scan_in`` bit takes its own pseudo-random stream, and all chains shift together for 200 cycles beyond the longest one.
At the falling edge of each cycle, ``scan_out`` must show the bit that entered exactly the chain's length earlier.
SDFH has only QN, so a chain inverts once per flop, and once more for each inverter that the netlist holds between the ports and the chain's ends (two on ``scan_out[0]`` of the checker).
At the top the partitions' own placed netlists are linked below the black boxes, once for each slice instance, so all 80 chains run through the top's ports.

The netlist runs in the project's simulator in four states, from an unknown start.
The cells are the kit's Verilog models, copied into ``build/checks`` and renamed to the LVT and SLVT cells, with the clock gate from ``tb/cells`` and the macros from ``tb/macros``.
The copies drop the specify blocks and give every flop output 10 ps of delay.
The clock tree and the clock gates have no delay, so without it a flop behind a gate could sample data launched at the same edge.

The script also compares the netlist's ends of every chain with the chain list.
``scan_in`` must reach the first listed flop's SI through repeaters, and ``scan_out`` must be driven by the last one's QN, or the chain fails even if it shifts.

Results
-------

Other layout runs were rewriting ``build/`` at the time, so the placed netlists (``place.v``) and chain lists of all three levels were copied into ``build/checks/snapshot`` at one moment, and ``make scan-LEVEL LAYOUT_DIR=build/checks/snapshot`` ran on the copy.

=========== ====== ========== ============= ============ ====== ================
Level       Chains Scan flops Lengths       Shift cycles Result Time
=========== ====== ========== ============= ============ ====== ================
vpu_slice   12     5,709      475 to 476    676          pass   3.6 s, 0.25 GB
vpu_checker 8      2,404      300 to 301    501          pass   1.3 s, 0.12 GB
tranent_vpu 80     35,051     99 to 476     676          pass   13.3 s, 0.94 GB
=========== ====== ========== ============= ============ ====== ================

At the top, ports 0 to 47 reach the four slices (``u_slice_main0`` first), ports 48 to 55 the checker, 56 to 78 the top's chains on ``clk`` and 79 its chain of 99 flops on ``pclk``.
That chain is compared 577 times, the longest ones 200 times.

::

   chain 48  u_checker         length  301  pass  375 bits, inverting
   chain 79  tranent_vpu       length   99  pass  577 bits, inverting
   tranent_vpu: 80 of 80 chains pass, 35051 scan flops: PASS

Damaged copies
--------------

``make scan-LEVEL-bad`` ties the scan input of the middle flop of one chain low in a copy of the netlist.
The target passes only if that chain fails and every other chain passes.

=========== ===== ================================================== ================================
Level       Chain Flop tied low                                      Result
=========== ===== ================================================== ================================
vpu_slice   5     ``u_commit_buffer.g_slot[2].high_q[105]``          93 of 200 bits wrong, from 476
vpu_checker 3     ``main_delay1[69]``                                99 of 201 bits wrong, from 304
tranent_vpu 60    ``u_sequencer.u_din_fifo.g_entry[1].stored[13]``   140 of 254 bits wrong, from 423
=========== ===== ================================================== ================================

About half the bits are wrong, as expected for a random stream against a constant.
A separate trial lengthened one chain of the checker's chain list by a flop and shortened another.
Both failed from their first compared cycle, so an error of one in the length does not pass.

Routed netlists
---------------

After the memory clear went into the sequencer, every level was run again on its routed netlist (``final.v``) with ``make scan-LEVEL CHECK_STAGE=final``, last on commit d73c847 (route-t8, the build behind sign-off runs signoff-s8, signoff-c5 and signoff-t5), where the stitch puts all four of the top's synchronizer pairs in chain order and the pclk chain ends on ``u_regs.u_core_ready_sync.stage2``.
The chain lists of placement still match: the tree and the hold repair add buffers on the chains but change no order.
On commit 214d7b4 (route-t11, the build behind sign-off run signoff-t8) the top's routed netlist, with the partitions' below it, passes again: ``tranent_vpu: 80 of 80 chains pass, 35149 scan flops: PASS``.

=========== ====== ========== ============= ====== ==============================================
Level       Chains Scan flops Lengths       Result Damaged copy (``-bad``)
=========== ====== ========== ============= ====== ==============================================
vpu_slice   12     5,709      475 to 476    pass   chain 5 fails, 93 of 200 bits, as required
vpu_checker 8      2,404      300 to 301    pass   chain 3 fails, 99 of 201 bits, as required
tranent_vpu 80     35,149     99 to 476     pass   chain 60 fails, 138 of 250 bits, as required
=========== ====== ========== ============= ====== ==============================================

::

   tranent_vpu: 80 of 80 chains pass, 35149 scan flops: PASS
   chain 60  tranent_vpu       length  426  FAIL  138 of 250 bits wrong, 0 unknown, first at cycle 427
   scan-tranent_vpu-bad: failed as expected

Not checked
-----------

* The simulation has no delays, so shift timing at 100 MHz is left to the shift-mode timing runs.
* Capture with ``scan_en`` at 0 and the clock gates' test enable in capture are not exercised.
* The simulator keeps a pool of worker threads. The top's run took about 2.5 cores on average, and ``SIM`` sets no thread limit.

On the routed netlists of commit ac9add1 (the layouts of signoff-s12, signoff-c9 and signoff-t10), with the chains kept to their clock gates, ``make scan-tranent_vpu CHECK_STAGE=final`` passes all 80 chains (35,864 scan flops).
