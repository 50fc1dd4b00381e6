Slice at the 1.6:1 outline
==========================

Run outline-s placed the slice with its reset registered at the port and with an outline taken from the top's aspect ratio.

Cause and fix
-------------

The first outline fixed the slice at 90.72 um tall and let the width follow from the area, which made the slice 118.8 um wide and the top 1.81:1.
The slice height is now fixed at 97.2 um (45 times 2.16 um, the common pitch of rows and M4 tracks).
Two slices and a channel of 10.8 um then give the checker and the top's core a height of 205.2 um.
The widths follow from the areas at the starting utilizations, and the top lands at 1.62:1 (outline_top.rst).
The next step of 2.16 um, a slice of 99.36 um, would give 1.55:1.

The slice keeps its floorplan otherwise: four lane-pair columns of bank macros with copy A against the north edge and copy B against the south edge, all facing east, and the pins on their edges.

Results
-------

=========================== ============================= ==================================
Figure                      first-s                       outline-s
=========================== ============================= ==================================
Outline (um)                118.8 x 90.7                  110.6 x 97.2
Starting utilization        52.9%                         53.1%
Placed utilization          54.2%                         54.4%
WNS func / all (ps)         -88.8 / -88.8                 +17.8 / +17.8
TNS (ns)                    -11.13                        0
Routability                 114% at worst, 2% over 100%   126% at worst, 3% over 100%
Cells                       26,414                        26,381
Scan flops, chains, longest 5,708, 12, 476                5,709, 12, 476
=========================== ============================= ==================================

The paths from ``rst_n`` are gone. The worst path now runs from the commit buffer's retire pointer through the write-data select and the SEC-DED encoder to the write data of a bank macro:

::

   Startpoint: u_commit_buffer.retire_pointer[0]$_SDFFE_PP0P_
   Endpoint: u_regbank.u_copy_a.g_pair[3].u_regfile.u_macro
      47   41.3   48.7   11.1  199.7 v rebuffer143/Y (INVx8_ASAP7_75t_SL)
       2   23.2   99.2   73.9  826.6 v _29644_/Y (XNOR2x2_ASAP7_75t_SL)
                 85.3   20.6  847.2 v u_regbank.u_copy_a.g_pair[3].u_regfile.u_macro/wdata_in[38] (fakeregfile_32x46)
                      -50.0  865.0   library setup time
                               17.8   slack (MET)

The macro's setup time comes from its typical view, derated by 10%, so this margin is an estimate.
The scan_en paths are no worse than the functional ones in the slice.

The part of CI that places the slice (``make place-vpu_slice check-vpu_slice check-vpu_slice-bad eq-vpu_slice``) ran from a fresh clone in 103 s, synthesis and the equivalence proof included, and the placed netlist was proved equal to the RTL.
The early sign-off run on the placed DEF passed all five of its checks (lock, taps, exceptions, constrained, sdc), which is a partial verdict by design.

Unchecked
---------

Hold, routing, IR drop and the shift mode were not run.
