Model run: lost-fringe flag
===========================

The second late change sets a sticky flag per axis when the per-cycle step of
the relative phase (``step``, 16 bits in 2^-16 fringe) lies above +16,384 or
below -16,384. We modelled it on top of the loop clamp and ran
``python3 model/studies.py flag`` (9 s) and ``python3 model/gen_cases.py``
(which prints the peak step and the flagged cycles of every case) in the
ECO2 copy (``build/eco2/src``, built by ``make eco2-src``).

The step cannot reach a quarter fringe
--------------------------------------

``step`` is the change of the difference of two oscillator phases, so it
holds the difference of the two loops' integrator and proportional terms and
nothing of the residual. Within the clamp the integrators differ by at most
905,969,663, and each proportional term is at most ``524,287 << KP_SHIFT``.

.. code-block:: text

   KP_SHIFT  6: 973078399 per cycle, a step of at most 14848 (0.2266 fringe)
   KP_SHIFT  7: 1040187135 per cycle, a step of at most 15872 (0.2422 fringe)
   KP_SHIFT  8: 1174404607 per cycle, a step of at most 17920 (0.2734 fringe)  can set the flag
   KP_SHIFT  9: 1442839551 per cycle, a step of at most 22016 (0.3359 fringe)  can set the flag
   KP_SHIFT 10: 1811939325 per cycle, a step of at most 27648 (0.4219 fringe)  can set the flag

With the reset gains (KP_SHIFT 7) the flag can therefore never be set, for any
input. This is the same finding as the base's review, which saw the filtered
step stay below 0.194 fringe, now in the stricter form that the loop
arithmetic itself bounds it.

Events
------

One axis, the event at cycle 8,000 after a ramp of 3,000 cycles. The table
gives the largest size of the step, in fringes, from the event on. Before
the events the largest was the steady figure. No event set the flag at any
of the three gains.

======================== ================= ================= =================
Event (reset gains)      At rest           +2.2 m/s          -2.2 m/s
======================== ================= ================= =================
steady motion            0.0006            0.1055            0.1099
jump of 0.3 fringe       0.0190            0.1222            0.1106
jump of 0.6 fringe       0.0206            0.1072            0.1222
loss of signal, 500      0.0228            0.1222            0.1220
======================== ================= ================= =================

With KP_SHIFT 8 the largest step was 0.1389 fringe and with KP_SHIFT 9
0.1723 fringe, both after a jump or a loss at full speed. The 0.3 and 0.6
fringe jumps are taken by the oscillators over many cycles, so none of them
comes near a quarter fringe in one.

In the bench cases the peaks were 0.1106 fringe in ``workload``, 0.1105 in
``speed_neg``, 0.1063 in ``speed_pos``, 0.1222 in ``signal_loss``, 0.1221 in
``clamp_motion`` and in ``phase_jumps``, and no flag was set in any of them.
Only ``freq_apply`` sets flags. Under its limit gains (KP_SHIFT 15 and
KI_SHIFT 10, from cycle 7,000) the proportional terms swing between the
clamps and every axis reaches the bound of 27,648 (0.4219 fringe), with the
flags set in 1,586, 2,041 and 2,056 cycles of the case.

CLEAR against a set in the same cycle
-------------------------------------

We searched the landing cycles 7,408 to 8,696, in steps of 8 so that the
bench can land the write, for a third APPLY (back to the reset gains, with
CLEAR of every axis) where one axis steps by more than a quarter fringe in
the landing cycle and never after, and another axis had its flag set and
steps no more. Only cycle 8,592 fits: axis 2 sets in that cycle and keeps its
flag only because a set wins, axis 0 is cleared, and axis 1 sets again within
five cycles after the landing, while the old proportional terms drain. The
case ``freq_apply`` of the ECO2 copy carries that APPLY, and the generator
refuses the case if the CLEAR stops meeting such a set.

What failed or went unchecked
-----------------------------

* The flag as specified does not do what the verification document's test
  plan asked of it (section "Test plan for the lost-fringe flag"): a jump of
  0.3 fringe at rest or at full speed does not set it, and with the reset
  gains nothing can. The window test of the plan would detect those jumps,
  but it does not fit the change's 300 instances.
* In ``freq_apply`` a step of exactly 16,384 occurs only while the flag is
  already set, so no run tells the compare from one that also sets at
  exactly a quarter fringe. A scratch copy with ``>=`` passed every run.
