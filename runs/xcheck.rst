Four-state reset check
======================

``make xcheck`` runs the top level from an unknown state and checks that no control output is unknown once the resets have acted.
The netlist is the top's ``place.v`` with the partitions' own placed netlists linked below it (``vpu_slice`` for each of the four instances, ``vpu_checker``).
It runs in the project's simulator in four states with the kit's Verilog cell models (the same run-time copies as the scan shift), the macro models of ``tb/macros`` and the clock gate of ``tb/cells``.
Every flop and every macro word starts unknown.
``make xcheck-rtl`` runs the same testbench (``tb/xcheck_tb.sv``) on the RTL of the design description.

The testbench runs ``clk`` at 943 ps and ``pclk`` at 10 ns, offset by 3.217 ns.
Both resets start unknown and fall at 0.1 ns, so that the asynchronous assertion sees an edge.
They are held for 128 ``clk`` cycles and then released, ``rst_n`` at a falling edge of ``clk`` and ``presetn`` at the next falling edge of ``pclk``.
All other inputs are idle, with ``scan_en`` at 0.
After 400 idle cycles an APB read of ``ID`` is made, and the run ends 64 cycles later.

The control outputs are ``op_credit``, ``din_credit``, ``res_valid``, ``fault_mismatch``, ``fault_fatal``, ``pready`` and ``pslverr``.
Each is sampled at every falling edge of ``clk`` and must be 0 or 1 from cycle 64 to the end.
``res_data``, and ``prdata`` outside the read, are not judged.

Judged cycle
------------

The synchronizers assert at once, so while ``rst_n`` is low a core output needs at most three ``clk`` edges: the partitions' reset register in the top, their own port register, and the output register.
An APB output needs one ``pclk`` edge, and the first comes at 8.2 ns (cycle 9).
At the release, the reset passes two synchronizer stages and the partitions' two registers, and the outputs must stay known throughout.
The check judges from cycle 64 (60 ns, six ``pclk`` periods), which leaves ample margin on both clocks.

Results
-------

Both runs pass, and the read returns ``0x54500100`` at cycle 548 with no wait state.

=============== ================ ==================== ===========================
Output          First known, RTL First known, netlist Unknown cycles from 64
=============== ================ ==================== ===========================
op_credit       1                1                    0 (RTL), 0 (netlist)
din_credit      1                1                    0, 0
res_valid       3                3                    0, 0
fault_mismatch  3                3                    0, 0
fault_fatal     3                3                    0, 0
pready          9                9                    0, 0
pslverr         9                9                    0, 0
=============== ================ ==================== ===========================

The netlist run took 5.3 s and 0.63 GB, and the RTL run under a second.
The netlists were the copies in ``build/checks/snapshot`` (``LAYOUT_DIR=build/checks/snapshot``), the same ones that the scan shift used.

Routed netlists
---------------

With the memory clear in the sequencer, the macro models start with random words in the testbench runs, and the check passes ``+macro_x`` so that they still start unknown here.
``make xcheck CHECK_STAGE=final`` ran on the routed netlists of all three levels (route-t8, commit d73c847, the build behind sign-off runs signoff-s8, signoff-c5 and signoff-t5) and ``make xcheck-rtl`` ran on commit 3d78a1f.
Both pass with the first-known cycles of the table above, and the judged window (cycles 64 to 618) covers the whole clear, whose credits follow 296 cycles after the release.
The ``ID`` read returns ``0x54500100`` at cycle 548 with no wait state.
``make xcheck CHECK_STAGE=final`` passes again on the routed netlists of commit 214d7b4 (route-t11, the build behind sign-off run signoff-t8), with the cell-fault plusargs absent, as in every run of this check.

Damaged copy
------------

``make xcheck-bad`` copies the RTL with the reset of ``fault_fatal`` in ``vpu_checker`` removed.
The register holds itself once set, so it stays unknown, and the target requires that output to fail:

::

   OUTPUT fault_fatal     never known: FAIL
   xcheck-bad: failed as expected

The other six outputs pass in that run.
A separate trial ran the netlist with ``rst_n`` held high throughout.
The five core outputs then stayed unknown in all 555 judged cycles, and ``pready`` and ``pslverr`` passed on their own reset, so the netlist run does carry unknowns through the cells.

Not checked
-----------

* Only the placed netlists were run. The routed ones need ``CHECK_STAGE=final``.
* Internal registers and data outputs are not judged, and no traffic runs, so an unknown that only a transfer exposes goes unseen.
* Only ``ID`` is read. A read of a core register through the handshake is not part of the check.
* The cell models' own handling of unknowns (for example at a clock gate) decides how pessimistic the netlist run is, and it was not compared with another set of models.

On the routed netlists of commit ac9add1, ``make xcheck CHECK_STAGE=final`` passes, and ``make xcheck-rtl`` passes on its RTL.
