Model run: loop clamp
=====================

``python3 model/studies.py clamp`` (76 s), run in the ECO1 copy
(``build/eco1/src``, built by ``make eco1-src``), compares the loop with the
clamp at 452,984,831 and -452,984,832 (0x1AFF_FFFF and its complement) against
the base loop, which saturates only at full scale. The RTL was written after
this run, with the limit as given and without the fallback of 0x1BFF_FFFF.

Margin at full speed
--------------------

Each speed is reached by a ramp of 4,000 cycles and held to cycle 60,000,
with five noise seeds. The integrator never reached the clamp.

.. code-block:: text

   +2.2 m/s: largest 447964712, margin 5020119 (1.12% of the 2.2 m/s word, 24.7 mm/s)
   -2.2 m/s: largest 448486912, margin 4497920 (1.00% of the 2.2 m/s word, 22.1 mm/s)

=============== =============== =================== =============== ====================
Speed           Word            Peak, held          Peak, in ramp   Margin to the clamp
=============== =============== =================== =============== ====================
+2.2 m/s        447,822,862     +16,618             +141,850        5,020,119 (1.12%)
-2.2 m/s        -447,822,862    -551,858            -664,050        4,497,920 (1.00%)
=============== =============== =================== =============== ====================

At -2.2 m/s the mixer image makes the integrator ripple about 33 times more
than at +2.2 m/s, and that ripple with the ramp's overshoot uses 13% of the
headroom. We judged the
margin sufficient and kept the limit. The test cases without an APPLY give
bit for bit the same beats with and without the clamp, and none of their
integrators reaches it. The closest is ``ref_offset``, whose 20.1 MHz split
adds 3.2 million to the integrator of its axis at +2.2 m/s (451,223,930,
1,760,901 below the clamp). ``workload`` reaches 448,572,420.

``make eco1-src`` regenerates every case with the patched model and compares
it with the base's: ``speed_neg``, ``speed_pos``, ``speed_zero``,
``workload``, ``ref_offset`` and ``cyclic`` are unchanged. ``freq_apply``
changes from cycle 5,102, where its split steps 0.2 MHz above ``FREQ`` and
puts channel 3 (axis at +2.2 m/s) on the clamp, and again under the limit
gains from cycle 7,000. ``full_scale`` swept past the Nyquist frequency to
full scale, which the clamp no longer allows, so it now sweeps to 0.002 cycle
per sample above the clamp and ends there.

Hard motion
-----------

We looked for a motion that makes the base loop lose lock or settle a fringe
away while the clamped loop holds. One axis, 16,000 cycles, the event at cycle
6,000. The slip is the whole number of fringes by which the last 2,000 cycles
differ from the start, the range that of the integrator after the event, in
cycles per sample.

========================================= ======================= =======================
Motion                                    Base                    Clamp
========================================= ======================= =======================
0 to ±2.2 m/s in 1 to 300 cycles          lock lost, 802 to 910   the same
0 to +2.2 m/s in 420 cycles (698 km/s2)   holds, up to +0.1045    the same
0 to -2.2 m/s in 420 cycles               +20 slipped, relocks    the same
-2.2 to +2.2 m/s in 1 to 500 cycles       lock lost               the same
-2.2 to +2.2 m/s in 1,000 cycles          holds                   the same
+2.2 to -2.2 m/s in 1 to 500 cycles       lock lost               the same
+0.45 fringe jump at +2.2 m/s             holds, up to +0.1102    holds, up to +0.1055
-0.45 fringe jump at -2.2 m/s             holds, down to -0.1103  holds, down to -0.1055
+0.55 fringe jump at either speed         slips 1 (short way)     the same
========================================= ======================= =======================

Of 30 motions, only 5 give beats that differ with the clamp, and in none does
the outcome differ. We found no motion in which the clamp saves the lock. The
integrator can slew by at most ``524,287 << KI_SHIFT`` per cycle, which with
the reset gains follows about 690 km/s2. Beyond that the oscillator stays near
its old frequency, the beat falls outside the I and Q filters, and the
integrator never runs towards the clamp. A phase jump drives the base
integrator to 0.110 cycle per sample (2.33 m/s), and the clamp stops it at
0.1055, but the loop recovers either way.

Loss of signal
--------------

The measurement channel carries only the ADC noise (1 LSB rms) from cycle
6,000, then its signal again. Cells: cycles at +clamp / -clamp, integrator
range in the dark, fringes slipped with the clamp (and without).

.. code-block:: text

   +2.2 m/s,  500 cycles: 0/0 +0.0928..+0.1045 slip -3 (base -3); 10/0 +0.0986..+0.1055 slip -1 (base -1); 12/0 +0.0994..+0.1055 slip -1 (base -1); 4/0 +0.0907..+0.1055 slip -3 (base -2)
   -2.2 m/s,  500 cycles: 0/101 -0.1055..-0.1018 slip -1 (base -1); 0/29 -0.1055..-0.0969 slip +1 (base -2); 0/107 -0.1055..-0.1031 slip -1 (base -1); 0/13 -0.1055..-0.0977 slip +1 (base -1)
   -2.2 m/s, 3000 cycles: 0/153 -0.1055..-0.0925 slip +6 (base -42); 0/123 -0.1055..-0.0959 slip +7 (base -4); 0/235 -0.1055..-0.0974 slip +3 (base -27); 0/100 -0.1055..-0.0918 slip +10 (base -1)

At full speed the noise walks the integrator onto the clamp on the side of the
motion, in 6 of 8 runs of 300 cycles and 7 of 8 of 500, at +2.2 m/s to 452,984,831 and at
-2.2 m/s to -452,984,832, and it stays within the clamp without a wrap. At
rest it wanders by at most 0.025 cycle per sample in 3,000 cycles and never
reaches it. The fringe count is lost in the dark in both loops, because the
stage moves on, and the clamp changes by how much, in either direction.
After losses of 10,000 and 40,000 cycles at ±2.2 m/s (three seeds each), the
base loop locked again in 7 of 12 runs and the clamped loop in 9 of 12.

Bench cases
-----------

The model wrote two new cases for the bench. ``clamp_motion`` holds the
jumps of ±0.45 fringe at ±2.2 m/s (integrators of channels 1 and 2 on the
clamp for 46 and 36 cycles) and the reversal in 1,000 cycles.
``signal_loss`` darkens all three measurement channels for 500 cycles at
+2.2, -2.2 and 0 m/s (channels 1 and 2 on the clamp for 74 and 68 cycles).

What failed or went unchecked
-----------------------------

* The search for a motion that the clamp rescues found none. The change
  still bounds the integrator, as the late change asks, but the model does
  not show it preventing a false lock.
* The clamp acts on the integrator, which includes the offset of the split
  frequency from ``FREQ``, so a split 0.16 MHz high (0.14 MHz low at
  -2.2 m/s) puts an axis at full speed on the clamp.
* Apart from this study, the RTL of ``pm_nco`` was driven for 4,000,000
  cycles with random and boundary values of the error and both shifts in a
  scratch bench outside the repository and matched the clamp arithmetic in
  every cycle. With the compare at ``>= 7'h1C`` it failed. That bench is not
  part of the project.
