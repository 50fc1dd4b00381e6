Hand-off of the base revision
=============================

Run handoff-b1 is ``make handoff`` on commit 5833819, from a build folder in which every level had first been rebuilt with ``make final-LEVEL`` (7.6 minutes for the three levels, one after the other).
The rebuilt GDS, DEF, netlists and SPEF of all three levels have the same SHA-256 sums as the build that signoff-s10, signoff-c7 and signoff-t8 judged, which their reports record among their inputs.
The eco revision was left out, because its top's database does not exist yet.

Results
-------

The hand-off took 39 s from an empty ``build/handoff``, including its check, and holds 389 MB in 28 files.
Every router session stayed under 0.8 GB.

::

   views_SS 6.00 s 669500 kB
   sdc_func 2.55 s 741772 kB
   handoff check build/handoff/base: 34 passed, 0 failed
   handoff: eco revision not written, build/tranent_vpu_eco/final.odb does not exist

``make handoff-check-bad`` failed as it must, on each of its four damages:

::

   FAIL vpu_checker/vpu_checker_FF.lib: empty
   FAIL vpu_slice/vpu_slice_shift.sdc: line 1 sources /opt/signoff/sdc.tcl
   FAIL vpu_checker/vpu_checker_func.sdc: line 3004 names library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120, which one corner alone has
   FAIL tranent_vpu/tranent_vpu_func.sdc: get_ports res_ready matches nothing
   handoff-check-bad: failed as expected

No port of any level has a timing arc that reaches an SRAM through logic alone, so the estimates list of every level is empty.

Driver library in the written SDC
---------------------------------

The first hand-off SDCs named the port driver with its library, ``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``, as the timer writes it.
That library exists only at SS, so a reader that loads the FF libraries would not find the driver.
The check passed them, because it reads every SDC with the SS libraries.
The hand-off now drops ``-library`` from those lines, and the check fails on any SDC that names a library.
Run with the new check on the old files, it failed on 2,896 lines, and on the new files it passes.
Every hand-off SDC was also read against the FF cell libraries and in OpenSTA (46 s), and both passed.

================================== =============== ===============
Check                              Before          After
================================== =============== ===============
``-library`` in the six SDCs       2,896 lines     none
Check on the files                 34 passed       34 passed
Check on the files, new rule       2,896 failures  34 passed
================================== =============== ===============

What the models hold
--------------------

The slice's SS model was written once more from its flow SDC without the derates.
Its input setup checks moved by 8.6 to 17.3 ps and its hold checks by 11.3 to 17.7 ps, while its 312 clock-to-output arcs and both clock tree arcs stayed the same to the last digit.
The derates therefore reach the input checks only, which the integration notes state.

A top model written from an SDC with 470 ps on the west inputs and the east outputs was the same file as the base's, so the port budgets do not enter the models, and the eco top's views can come from the base flow SDC.

The eco rules were exercised by pointing the eco revision at the base top (``HANDOFF_SRC_eco_tranent_vpu=build/tranent_vpu`` and the base func SDC), in a separate hand-off folder.
Both revisions were written and passed the check, and every eco file other than the SDCs and the README was the same as the base's.

Not checked
-----------

* The eco revision, whose top does not exist yet.
* The GDS beyond its header record. The layout itself was judged by sign-off's DRC and LVS on the same bytes.
* The hand-off SDCs and models in a chip-level timing run. The top's SDC was read against its netlist with the partitions as their models, and no timing was compared.

Both revisions after the latency change
---------------------------------------

Run handoff-b2 wrote both revisions from the layouts of commit ac9add1 (the sign-off runs signoff-s12, signoff-c9 and signoff-t10) and from the eco revision of run eco-r4. The check passed 34 of 34 items for each. The eco revision's functional SDC is ``eco/tranent_vpu_func.sdc``, which the ECO stage names, and its budgets read 470 ps on the west inputs and the result outputs.
