Checker at the 1.6:1 outline
============================

The checker now spans two slices of 97.2 um and the channel of 10.8 um, so it is 205.2 um tall, and its area at 52% makes it 49.68 um wide, 3 um narrower than in the first round.
Run outline-c1 kept the first round's macro placement and did not route. Run outline-c2 moved the check-bit macro and routes.

Cause
-----

The low data macro stands against the west edge in the north, and the check-bit macro stands north of the high data macro.
Their heights overlap by about 12 um (y = 118.8 to 130.6), and the check-bit macro was held 6.48 um off the east edge for a strip of rows.
With the narrower core, the column between the two macros shrank from 8.4 um in the first round to 5.4 um.
The low half's 128-bit load data and the check-bit macro's own pins all pass through that column on the way to the west pins, and it closed up:

::

   outline-c1   routable   no, 173% at worst, 5% of die over 100%, 1608 trial violations, 122 crowded places

The three worst places were the column itself (x = 18.5 to 25.4 um, y = 118 to 132 um) and the south-west corner of the check-bit macro, where the high data macro's upper pins turn west under it.

Fix
---

The check-bit macro is now held off the east edge by its halo alone (2.16 um), which widens the column to 9.7 um.
The result register no longer has a strip east of the macro and is placed north of it, next to the result pins.
The result pins stay within the middle half of the east edge (y = 87.3 to 148.4 um), and the east edge keeps 118 um free above the high data macro.
Trial placements of the same netlist without the scan stitch gave the choice:

================================================= ============ ==============
Check-bit macro                                   Worst demand Crowded places
================================================= ============ ==============
6.48 um off the east edge (first round)           168%         68, not routable
3.24 um off the east edge                         136%         69
2.16 um off the east edge                         116%         0
2.16 um off the east edge, raised by 2.16 um      132%         65
================================================= ============ ==============

Results
-------

=========================== ============================= ==================================
Figure                      outline-c1                    outline-c2
=========================== ============================= ==================================
Outline (um)                49.68 x 205.2                 49.68 x 205.2
Column beside the low half  5.4 um                        9.7 um
Starting utilization        52.1%                         52.1%
WNS func / all (ps)         +34.6 / +10.6                 +78.9 / +56.1
Routability                 no, 173% at worst             yes, 119% at worst, 2% over 100%
Cells                       6,730                         6,765
Scan flops, chains, longest 2,404, 8, 301                 2,404, 8, 301
=========================== ============================= ==================================

The layout check passes (pins on their edges, macros facing the compare logic, taps within 12.5 um, 8 chains on ``clk``).
The placed netlist was proved equal to the RTL with ``scan_en`` held at 0, and the early sign-off run on the placed DEF passed.

Unchecked
---------

The routability figure is a trial global route. Detailed routing, hold and the shift mode were not run.
The macros are timed by their typical views, derated by 10%, so the slack at the scratchpad is an estimate.
