Release 1.0: the base and both late changes from a clean checkout
================================================================

This run hands over release 1.0. A fresh clone of commit ``0881f44``, with an
empty ``build/``, ran ``make signoff`` and then ``make release``. ``make
signoff`` built the base from RTL to GDS and views, applied the loop clamp's
layout patch to the base's routed database and the lost-fringe flag's patch to
the clamp's, built both revisions' views and proved both patched netlists
equal to their patched RTL. It then ran the three sign-off configurations side
by side and the own checks of each revision. ``make release`` ran the three
configurations again with the release bars.

Build
-----

Synthesis gave the same netlist hash as the working checkout's four syntheses
(``c9458f62cfe2...``, 60,813 cells), and the base's final DEF came out byte
for byte the same as the working build's (``runs/review3_layout.rst``). The
global route left 5 tracks over the adjusted capacity before repair and none
after it; detailed routing and both patches ended with no router violation.

Late changes
------------

=================================== ====================== ======================
Figure                              loop clamp (ECO 1)     lost-fringe flag (ECO 2)
=================================== ====================== ======================
cells added (patch / sign-off)      99 / 99                49 / 49
cells moved, resized, removed       0                      0
flops added                         0                      3
fill cells taken out / put in       175 / 99               102 / 77
nets routed again (sign-off count)  265                    140
router violations after the patch   0                      0
equivalence with the patched RTL    EQUIVALENT (exit 0)    EQUIVALENT (exit 0)
=================================== ====================== ======================

The clamp's cells are two compares of the unlimited values' top bits and the
widened selects for each of the eight limited registers (four loops), a gate
on bit 0 of each, and two inverters that keep the select trees within the
fanout limit. The flag's cells are the step compare, the sticky flop and its
gates for each axis, the status bit's decode and select at the read-back
holding register, and buffers that take the selector bits and the sticky
clears without loading their own paths. Each flop sits on the clock leaf of the
axis's mismatch flop, which now has 7 sinks, and follows it in its scan chain.

Recurrences of the loops at the slow corner (flow extraction), the review case
DR-13:

=========== ==================== ==================== ==================== ====================
Loop        integrator, base     integrator, clamp    phase, base          phase, clamp
=========== ==================== ==================== ==================== ====================
axis 0      2.522 ns             1.223 ns             3.023 ns             3.027 ns
axis 1      2.875 ns             1.321 ns             2.980 ns             2.980 ns
axis 2      2.585 ns             0.789 ns             3.068 ns             3.067 ns
reference   2.584 ns             1.260 ns             2.857 ns             2.840 ns
=========== ==================== ==================== ==================== ====================

The clamp's compares follow the integrator's adder, so they take up to 1.8 ns
of the 2.2 ns reserve, in the loop of axis 2; the phase recurrence does not
change. With the flag the integrator of axis 2 keeps 0.784 ns.

.. image:: images/release_1_0_patches.png
   :alt: placed cells by unit, the cells of both patches in black

Sign-off
--------

``make signoff`` took 55 min 10 s on the clean clone: the base's flow, both
patches, views and equivalence, then the three sign-off runs side by side at 5
jobs each (the machine showed up to 36 GB of its 47 in use), then the own checks. Its
last lines of each run:

.. code-block:: text

   base                                      loop clamp                                lost-fringe flag
   PASS  mutants  2 of 2 items, 2212 s       PASS  mutants  2 of 2 items, 2267 s       PASS  mutants  2 of 2 items, 2222 s
   PASS  gatesim  2045 s                     PASS  gatesim  2117 s                     PASS  gatesim  2059 s
   PASS  rtl      2125 s                     PASS  rtl      2223 s                     PASS  rtl      2420 s
   PASS  drc      2274 s                     PASS  drc      2213 s                     PASS  drc      1938 s
   PASS  lvs      1667 s                     PASS  lvs      1658 s                     PASS  lvs      2032 s
   N/A   frozen                              PASS  frozen   715 s                      PASS  frozen   714 s
   PASS  goals, record                       PASS  goals, record                       PASS  goals, record
   SIGNOFF PASS atrium_pm: 30 passed         SIGNOFF PASS atrium_pm_eco1: 31 passed    SIGNOFF PASS atrium_pm_eco2: 31 passed

The notes that the runs printed: the kit's extra DRC rules were not run
(``extra_rules = false``, as a release of this size does); the SRAMs are the
kit's black boxes in DRC and LVS; the ``rtl`` check is no full proof, with
1,597, 1,578 and 1,583 of about 24,000 compare points resting on 20,000 random
cycles (``equiv`` against each synthesized netlist is a full proof); one of 30
mutants survives in each run, the capture SRAM's inverted clock (29 of 30 and
20 of 20 in control logic); static drop with every TopMetal1 pin shape fed.

Own checks
----------

Every own check passed on each revision, and each rejected its bad input:

=============================== ======================= ======================= =======================
Check                           base                    loop clamp              lost-fringe flag
=============================== ======================= ======================= =======================
clock leaves and nets           reserved leaves at most reserved leaves at most reserved leaves at most
                                6 sinks, clock nets at  6, nets at most 8       7 (one new flop), nets
                                most 8 pins, slew 0.047                         at most 8, slew 0.050 ns
                                ns at typical
utilization                     48.16%                  48.19%                  48.21%
floorplan, pins, register file  pass                    pass                    pass
scan shift                      8 chains, 7,464 flops   8 chains, 7,464 flops   8 chains, 7,467 flops
                                                                                (chain 4: 1,004)
four-state reset check          RTL and netlist         RTL and netlist         RTL and netlist
=============================== ======================= ======================= =======================

Release bars
------------

``make release`` then ran ``signoff run --release`` on the three
configurations side by side in the same clone (39 min 26 s). Nothing was open:
the pending list is empty, and each run ended so:

.. code-block:: text

   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal those of ``make signoff``. Their DRC notes say that the
kit's extra rules are left out for a release of over 10,000 cells and that
density was not checked, since the block goes without metal fill
(``doc/integration.rst``).

Figures
-------

=================================== ==================== ==================== ====================
Figure (sign-off)                   base                 loop clamp           lost-fringe flag
=================================== ==================== ==================== ====================
setup, func, slow                   +0.147 ns            +0.147 ns            +0.146 ns
setup, shift, slow                  +0.371 ns            +0.371 ns            +0.224 ns
hold, worst mode and corner         +0.104 ns            +0.104 ns            +0.103 ns
clock skew                          0.270 ns             0.271 ns             0.271 ns
power on the workload               94.2 mW              94.3 mW              94.3 mW
static drop                         0.095% (1.14 mV)     0.096% (1.15 mV)     0.096% (1.15 mV)
utilization                         48.16%               48.19%               48.21%
cells after synthesis               60,807               61,854               61,611
wire length                         4.028 m              4.036 m              4.048 m
router violations, DRC markers      0, 0                 0, 0                 0, 0
=================================== ==================== ==================== ====================

The flag's revision loses 0.15 ns of shift setup against the others on the
selector's path into the read-back holding register, which shift also bounds by
the crossing's 7.5 ns; the 0.3 ns reserve of the base left it +0.224 ns.

Not checked or open
-------------------

* DR-19 stays open: the flag is built as the specification states it, and at
  the reset gains it never sets (``runs/model_eco2_flag.rst``).
* The loop clamp's model found no acceleration profile that the base loop
  loses and the clamped loop holds (``runs/model_eco1_clamp.rst``).
* The static drop rests on an ideal feed at every TopMetal1 pin shape.
* The late changes' syntheses, the references of their equivalence, were not
  repeatable at 8 threads; synthesis runs on one thread since commit
  ``4c0d3c4``, which gives exactly this run's three netlists
  (``tools/README.rst``).
