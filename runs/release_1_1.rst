Release 1.1: the base and the three late changes from a clean checkout
======================================================================

This run hands over release 1.1. A fresh clone of commit ``041308a``, with an
empty ``build/`` (a link to a new folder under ``/var/cache``), ran ``make
signoff`` and then ``make release``. ``make signoff`` built the base from RTL
to GDS and views, applied the three layout patches in turn (the loop clamp on
the base, the lost-fringe flag on the clamp, the step path checks on the
flag), built each revision's views, proved each patched netlist equal to its
patched RTL, ran the four sign-off configurations side by side, and then the
own checks of each revision. ``make release`` ran the four configurations
again with the release bars.

What the release holds
----------------------

Release 1.1 (commit ``041308a``) adds a third revision to the two of release
1.0. The base is the frozen design. The loop clamp (ECO 1) and the lost-fringe
flag (ECO 2) of release 1.0 are patches of the base's routed layout, each a
scripted stage on the routed database before it. The third late change (ECO 3)
puts the step path of every axis under the duplicate-and-compare, with parity
on ``rel_prev`` and ``step`` and twins of the sign bits of ``rel``, ``pm`` and
``pr``, as a patch of ECO 2's routed database (``eco/eco3``). The base, ECO 1
and ECO 2 rebuild exactly as in release 1.0: the same synthesized netlist and
the same final DEFs, byte for byte. ECO 3 adds 271 instances (the limit is
300) and moves or resizes none. Commits after ``041308a`` change only
documents, run records and the upset-injection simulation, none of which the
build reads.

It closed:

* The step path is checked. The upset injection of ``make eco2-upsets`` finds
  413 of 2,304 single-bit upsets that shift the position unseen on the ECO 2
  revision, up to a whole fringe, and ``make eco3-upsets`` finds none of 2,388
  on ECO 3 (``runs/eco3_step_checks.rst``). Every checker error sets MISMATCH
  and INVALID, and ``INJECT.BIT`` 63 reaches the checks from the register file.
* The review findings DR-20 to DR-27 (``doc/design_review.rst``), the SRAMs'
  hold figures and fast model in the plan and the integration notes among
  them.
* The three sign-off configurations of release 1.0 and ECO 3's share one file
  of modes, inserted ports, unread inputs and crossings, and one of decks.
* The kit's extra DRC rules, which the release bars leave out at this size,
  ran once on ECO 3's final GDS: 862 rules, no marker
  (``runs/eco3_extra_rules.rst``).

Release 1.0 rebuilds exactly
----------------------------

Synthesis gave the netlist of release 1.0 (``c9458f62cfe2...``), and the final
DEFs of the base, the loop clamp and the lost-fringe flag are byte for byte
those of release 1.0's run (sha256 ``0d0a1590330c...``, ``f83556595dd9...``
and ``df8fd394e8f1...``), compared with the kept build of that run. Their
sign-off figures below are those of ``runs/release_1_0.rst``.

Late changes
------------

=================================== ================ ================ ================
Figure                              loop clamp       lost-fringe flag step path checks
=================================== ================ ================ ================
cells added (patch / sign-off)      99 / 99          49 / 49          271 / 271
cells moved, resized, removed       0                0                0
flops added                         0                3                21
fill cells taken out / put in       175 / 99         102 / 77         621 / 396
nets routed again (sign-off count)  265              140              648
router violations after the patch   0                0                0
equivalence with the patched RTL    EQUIVALENT       EQUIVALENT       EQUIVALENT
=================================== ================ ================ ================

Sign-off
--------

``make signoff`` took 83 min 29 s (5,009 s) on the clean clone, with CI
running in a second clone for its first 7 minutes. The four sign-off runs went
side by side at 4 jobs each. Their memory went past the machine's 47 GB, and a
16 GB swap file, set up on the machine for this run, held up to about 8 GB;
no process was stopped. Each run ended so:

.. code-block:: text

   SIGNOFF PASS atrium_pm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the workspace that holds the locked limits, so
``lock`` had nothing to compare with (not applicable). For ``make release`` the
clone was moved into the workspace, and there ``lock`` ran (below).

The notes that the runs printed are those of release 1.0: the kit's extra DRC
rules were not run (``extra_rules = false``, as a release of this size does;
``runs/eco3_extra_rules.rst`` has their run of its own on ECO 3); the SRAMs are
the kit's black boxes in DRC and LVS; the ``rtl`` check is no full proof, with
1,597, 1,578, 1,583 and 1,630 of about 24,000 compare points resting on 20,000
random cycles (``equiv`` against each synthesized netlist is a full proof); one
of 30 mutants survives in each run, the capture SRAM's inverted clock (29 of
30 and 20 of 20 in control logic); static drop with every TopMetal1 pin shape
fed.

Own checks
----------

Every own check passed on each revision, and each rejected its bad input.
Those of the base and the first two changes give release 1.0's figures.

=============================== ===========================================================
Check                           step path checks (ECO 3)
=============================== ===========================================================
clock leaves and nets           reserved leaves at most 7 sinks (none added by this change),
                                clock nets at most 8 pins, reserved-leaf slew 0.050 ns
utilization                     48.35%
floorplan, pins, register file  pass
scan shift                      8 chains, 7,488 flops: 1,001, 1,003, 1,003, 1,016, 1,006,
                                1,001, 995 and 463
four-state reset check          RTL and netlist
=============================== ===========================================================

Release bars
------------

``make release`` ran ``signoff run --release`` on the four configurations side
by side in the same clone, moved into the workspace (56 min 42 s). ``lock``
passed in each, and nothing was open; the pending list is empty:

.. code-block:: text

   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal those of ``make signoff``.

CI (``bash .ci/run`` in a third clean clone of the same commit, with an empty
``HOME``) passed all ten steps in 7 min 19 s, with the bench of ECO 3 among
them, during the first minutes of ``make signoff``.

Figures
-------

=================================== ============ ============ ============ ============
Figure (sign-off)                   base         loop clamp   flag         step checks
=================================== ============ ============ ============ ============
setup, func, slow                   +0.147 ns    +0.147 ns    +0.146 ns    +0.101 ns
setup, shift, slow                  +0.371 ns    +0.371 ns    +0.224 ns    +0.224 ns
hold, worst mode and corner         +0.104 ns    +0.104 ns    +0.103 ns    +0.102 ns
clock skew                          0.270 ns     0.271 ns     0.271 ns     0.271 ns
power on the workload               94.2 mW      94.3 mW      94.3 mW      94.7 mW
static drop                         0.095%       0.096%       0.096%       0.096%
                                    (1.14 mV)    (1.15 mV)    (1.15 mV)    (1.15 mV)
utilization                         48.16%       48.19%       48.21%       48.35%
cells after synthesis               60,807       61,854       61,611       62,069
wire length                         4.028 m      4.036 m      4.048 m      4.077 m
router violations, DRC markers      0, 0         0, 0         0, 0         0, 0
=================================== ============ ============ ============ ============

The step path checks cost 45 ps of setup on the worst path, the band 0
capture SRAM's read into its data register, whose wire keeps its route and
gains coupling from the patch's new wires beside it
(``runs/eco3_step_checks.rst``).

Not checked or open
-------------------

* The kit's extra DRC rules are not in these runs, as the release bars leave
  them out at this size. They ran once on ECO 3's GDS, with no marker
  (``runs/eco3_extra_rules.rst``).
* An upset of a lower bit of ``rel``, ``pm`` or ``pr`` whose two cancelling
  steps straddle a preset load stays unflagged, up to a quarter fringe
  (``make eco3-upsets-preset``). The loops and the registers after the copies
  stay outside the scheme.
* DR-19 stays open: the flag is built as the specification states it, and at
  the reset gains it never sets (``runs/model_eco2_flag.rst``).
* The loop clamp's model found no acceleration profile that the base loop
  loses and the clamped loop holds (``runs/model_eco1_clamp.rst``).
* The static drop rests on an ideal feed at every TopMetal1 pin shape.
