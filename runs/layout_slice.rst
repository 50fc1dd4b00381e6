Lane slice from placement to sign-off
=====================================

Runs tree-s1 to signoff-s5 took ``vpu_slice`` from its placed database through the clock tree, routing, fillers and GDS to the full sign-off.
Each level of the flow after placement is one make stage (``cts-``, ``route-`` and ``final-vpu_slice``), and every session from the clock tree on times SS and FF together.
Timing below is functional (``scan_en`` held at 0), setup at SS and hold at FF, with OCV and uncertainty.
The flow figures of the clock tree and of global routing use estimated wires, and those of the routed block use extracted ones.

Clock tree
----------

The first tree took the eight bank macros off the clock net before it was built, as the kit's closing notes advise, and hung each clock pin on the leaf net of the nearest register that the tree clocks without a gate.
Only 140 registers of the slice are clocked without a gate, and none stands near the north macros, so their pins landed on leaves up to 79 um away.
The macros were then clocked 100 to 290 ps after the registers, and hold repair stopped at its cap of a fifth of the cells:

::

   Corner SS
     511.2 source latency u_regbank.u_copy_a.g_pair[2].u_regfile.u_macro/rclk ^
    -206.5 target latency u_regbank.u_copy_a.g_pair[2].syndrome_q[0]$_DFF_P_/CLK ^
   hold_wns_ff_ps         -36.2
   repeaters              11666

A second tree left the macros on the clock net.
The tree builder then gave each macro clock pin a leaf buffer of its own at the registers' latency (224 to 273 ps at SS against a mean of 249 ps), which puts the macros on the register tree without the detour.
That stays, and the detach and attach steps are not in the flow.

SLVT buffers brought the mean arrival at SS from 249 ps (LVT) to 185 ps with 443 instead of 644 buffers, close to the budget of 200 ps.
The kit's HB delay cells, freed for hold repair alone, saved 737 of 3,041 hold buffers but cost 18 ps of setup, so hold repair keeps to plain buffers.

Routing
-------

The first detailed route stopped at once: no pin of the four north bank macros (330 pins) had an access point.
The floorplan placed those macros on the row grid at y = 78.03 um, which is off the M4 track pitch of 0.048 um on which their pins lie, while the south macros at y = 2.16 um are on it.
The floorplan now puts the north macros flush with the top of the core (y = 78.24 um, on the pitch), as the south ones are flush with its bottom.
This is the one change to the floorplan, and the layout check of the placed block still passes.

Global routing was judged at several layer adjustments (M2, M3, M4, M5):

=============================== ================== ========================= ==========================
Adjustment                      Overflow (edges)   Functional WNS at GR (ps) Tightest place
=============================== ================== ========================= ==========================
0.5, 0.3, 0.2, 0.2              5                  -18.6                     east pins of a bank macro
0.3, 0.25, 0.25, 0.25           3                  -24.1                     east pins of a bank macro
0.15 on all                     2                  -20.9                     east pins of a bank macro
0.1, 0.1, 0.05, 0.1             0                  -16.3                     none over
=============================== ================== ========================= ==========================

These figures are before the repair on global routes, which the flow makes next.
With the last setting the detailed route closed with no violation in one call of 12 s.
The route stage now stops when the global routes still overflow after that repair.

Sign-off
--------

The first full run (signoff-s1) passed timing, clocks, DRC, LVS and routing, and failed on ports and on the testbench:

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 12 ports meet logic with no buffer or pad between: cm_commit, cm_flush, iss_inject_bit[1], ...
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 16: scan_out is not held low, ...
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed

Every port now gets an LVT buffer before the tree.
Those buffers took 8 ps of setup from the routed block, so the repair on global routes aims 15 ps beyond zero instead of 5.

The testbench checked that ``scan_out`` stays low, which holds for the RTL and not for the final netlist, whose chains drive ``scan_out`` from their last flops.
Every gate-level test stopped at cycle 16 on that check, and the workload behind power and IR drop with it.
The check has since been taken out of the testbench, and the first run of power and IR drop on the final netlist (power-s1) then failed on drop:

::

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.9537 % (at most 1), 13.7 mV at u_regbank.u_copy_a.g_pair[0].u_regfile.u_macro (15.406, 86.784)
           fail drop/VSS: 2.0741 % (at most 1), 14.5 mV at u_regbank.u_copy_a.g_pair[0].u_regfile.u_macro (15.406, 86.016)
   figures: power_mw=65.864

Away from the bank macros the drop stayed under 4 mV.
Sign-off draws each macro's 0.8 mW at the middle of its supply pins, which are M4 bars 0.096 um wide, and the only M5 straps over a macro crossed it 0.7 to 2.0 um from its middle.
The drop grew with that distance, from 8.0 mV at the macro with the nearest strap (0.66 um) to 13.7 mV (1.95 um).
Extra M5 straps of a macro grid over each macro were cut off from the core grid, and the grid check failed.
The offset of the core straps was then chosen so that a strap pair passes within 0.65 um of the middle of every bank macro, and the straps end at the core, as in the checker.
That run (signoff-s4) passed everything else and still missed on drop:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.1986 % (at most 1), 8.39 mV at u_regbank.u_copy_a.g_pair[3].u_regfile.u_macro (95.11, 86.784)
           fail drop/VSS: 1.1937 % (at most 1), 8.36 mV at u_regbank.u_copy_a.g_pair[0].u_regfile.u_macro (15.406, 86.016)

Its current map shows why: sign-off draws 0.87 mA from the middle of each of a macro's eleven M4 bars, and with one strap crossing a bar, the via there (11.8 ohm a cut) takes about 5 mV before the bar adds 4.4 mV for every um.
No offset can bring that under 7 mV for all eight macros, so the straps are now at half the pitch (2.7 um), and two pairs cross every macro.

With the denser straps the next run (signoff-s5) passed every check, at 0.74% of drop:

::

   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS vpu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The straps take 9% of M5 instead of 4%, and the routed block still has no overflow and no router violation.

Results
-------

======================== ========== ========== ============ ============ ============ ============
Figure                   Tree-s1    Tree-s2    signoff-s1   signoff-s2   signoff-s4   signoff-s5
======================== ========== ========== ============ ============ ============ ============
Setup WNS, flow (ps)     +0.2       +21.6      +12.5        +29.5        +17.2        +20.8
Hold WNS at FF, flow     -36.2      +5.7       +4.5         +4.9         +3.5         +5.2
Setup WNS, sign-off                            +20.4        +43.0        +28.0        +29.4
Hold WNS, sign-off                             +4.0         +4.9         +3.8         +5.7
Static IR drop                                 not run      not run      1.20%        0.74%
Hold buffers             5,928      3,051      not kept     3,458        not kept     3,040
Cells                    33,376     30,262     31,086       31,278       31,438       30,884
Utilization              61.0%      58.0%      58.8%        58.9%        59.0%        58.5%
Router violations                              0            0            0            0
Verdict                                        FAIL         FAIL         FAIL         PASS
======================== ========== ========== ============ ============ ============ ============

Signoff-s3 repeated signoff-s2 on the same layout with the flow's check for overflow in place, and recorded its figures.

Sign-off of the final build (signoff-s5, recorded):

=================== ======================= ===================================
Figure              Value                   Limit
=================== ======================= ===================================
Setup slack         +29.4 ps (SS)           0
Hold slack          +5.7 ps (FF)            0
Mean clock arrival  176.0 ps at SS          budget about 200 ps
Clock skew          23.7 ps
Port-register skew  12.5 ps                 47 ps (5% of the period)
Clock-pin slew      31.9 ps at TT           60 ps
Wire length         225,313 um on M2 to M5
Power               65.8 mW (workload)
Static IR drop      0.74% (5.2 mV)          1%
DRC                 0 markers beyond stock
=================== ======================= ===================================

The tree has 476 SLVT buffers, with 179 to 197 ps of insertion and 17 ps of skew by the tree builder's own count.
The worst functional paths run from the first execute stage's accumulate flag into the lanes' result registers, with 20.8 ps to spare in the flow.
Each stage takes about a minute on four threads on a loaded machine: clock tree 73 s and 0.68 GB, routing 74 s and 1.0 GB, fillers and extraction 15 s, GDS 36 s, each timing view about 7 s.

Unchecked
---------

The bank macros are timed by their typical views only, with 10% derates, and their power is what their Liberty and the limits give.
The slice was not timed flat inside the top.
