Reference model
===============

The reference model is a Python description of the core clock domain at
register level. It holds every register that the plan names in its section
"Datapath arithmetic" (:doc:`plan`) for the reference channel, the three
measurement channels and the three axis back ends, and it steps them one core
cycle at a time. Each register takes, at the edge that ends a cycle, the value
that the plan gives it from register values of that cycle, so the model and the
RTL can be compared bit for bit. The testbench does that comparison with the
test cases that the model writes, and the studies below use the model to
measure what the arithmetic achieves against the true stage position.

The model needs Python 3.11 and NumPy, and nothing else.

Structure
---------

================================ ==========================================================================
File                             Content
================================ ==========================================================================
``model/datapath.py``            ``Channel``, ``Axis`` and ``Core``, the commands and the configuration
``model/signals.py``             stage motion and the ADC words of the four channels
``model/measure.py``             stream decoding and position errors against the optical phase
``model/gen_cases.py``           writes the test cases into ``tests/cases/``
``model/studies.py``             the studies of this page, ``python3 model/studies.py NAME``
================================ ==========================================================================

The axes only read the channels, so ``Core.run`` first runs each channel over a
block of cycles and records its ``phase``, ``integ`` and ``res`` in every cycle,
and then runs each axis over those records. Inside a unit the registers are
updated from the end of the pipe backwards, so that every register is read
before it changes. The frame counter ``cnt`` is the cycle count since the end of
the core reset, modulo 4.

A block of 10^6 cycles of one channel pair and one axis runs in about 17 s on
one core of the project machine (``python3 model/studies.py dr1`` prints the
time). ``python3 model/gen_cases.py`` writes all seven test cases in under 4 s.

Using the model
---------------

A test builds a ``Core`` (``AXES`` from 1 to 4, 3 by default) and calls
``run(adc, strobe, commands)`` with one row of signed 12-bit samples and one
strobe level for every cycle. The call continues from where the last one ended,
and returns the beats that the streams sent. After a run the registers can be
read directly (``core.channels[c].integ``, ``core.axes[k].status()``,
``core.axes[k].output_word()`` and ``core.axes[k].capture_entry(i)``).
``Core.reset()`` is a core reset. Each axis has its own correction table,
``core.axes[k].table``, of 256 signed 16-bit entries.

A command is a ``Command`` with its landing cycle, the core cycle in which all
the bits of one ``COMMAND`` write act (:doc:`interface`, section "COMMAND"). An
APPLY carries a ``Config`` with the held ``FREQ``, ``LOOP`` and ``AXIS_CTRL`` words. With
landing cycle L the model gives the following timing.

=========== ===================================================================================
Command     Effect
=========== ===================================================================================
APPLY       channels and axes use the new words from cycle L + 1
PRESET      ``preset`` holds the value and ``preset_load`` is 1 in L + 1, both copies hold the value and INVALID is 0 from L + 2
INJECT      the compare mask is set in L + 1 only, so MISMATCH reads 1 from L + 2
CLEAR       MISMATCH reads 0 from L + 1, unless the copies differ in L
FREEZE      no capture write from L + 1 on, so a beat sent in L is still written
RUN         capture writes again from L + 1 on, unless FREEZE is in the same write
=========== ===================================================================================

Three details are not fixed by the plan, and the model takes them as follows.
The arctangent ring is held as two angles in flight, since the plan defines only
when ``res`` loads. The correction SRAM's read data holds the last entry read,
and is 0 after a reset, so ``corr`` is taken from the last read even in a frame
in which CORR_EN has just turned on. Capture entries that were never written
read 0. None of these touch the test cases, which run with correction off and
read no capture entry.

Signal generator
----------------

``signals.Signal`` turns one motion per axis into ADC words. The reference
channel carries the split frequency (20 MHz unless stated) and measurement
channel m the same phase plus one cycle per fringe (158.24775 nm) of the
position of axis m - 1, so a positive speed raises its frequency. Every channel
starts at its own seeded optical phase. The amplitude is 75% of full scale
(1,536), Gaussian noise of 1 LSB rms is added from a seeded generator, and the
sum is rounded and clipped to 12 bits. A motion is a chain of segments of
constant acceleration, given in core cycles.

Position errors are taken against the optical phase difference. A regular beat
in cycle n carries ``pos_out`` of cycle n - 1, which stands for the ADC sample of
cycle n - 52.5 (:doc:`plan`, section "Data age"). The position starts from zero
at reset, so it differs from the optical phase difference by a whole number of
fringes. That number is taken once from the first settled beat and kept, so a
slip would show as an error of 65,536 LSB.

Test cases
----------

``python3 model/gen_cases.py`` writes three files per case into ``tests/cases/``,
in the formats that the testbench reads. The stimulus file has one line per
cycle from cycle 0, the beats file one line per beat from the beat in cycle 2,
and the info file the cycle and beat counts, each channel's ``INTEGRATOR`` and
``PHASE`` in the first cycle after the case, and the case's APPLY commands with
their landing cycles, ``FREQ`` and ``LOOP``. Every case except ``freq_apply``
runs in the reset configuration (no APPLY, no preset, correction off).

Every case ends with a quiet tail of 64 cycles, in which the ADC words are 0 and
the strobe is low. Ten such cycles drain every loop, so that e and the
proportional term stay 0 from then on. Each integrator then holds, and each
phase advances by ``FREQ`` plus its integrator in every cycle, which lets the
testbench compare both registers with the info file at any time after the
case. The generator checks at the end of the tail that no sample is left in
any loop. It also checks that every tracked axis stays within 0.02 fringe
(1,311 LSB) of the optical position from cycle 2,000 until the tail (in
``freq_apply`` until its second APPLY), and for ``full_scale`` that the swept
integrator ends at full scale. A case that fails is not written and the script
exits with 1. Seeds are fixed, so the files are the same on every run.

============== ======= ==================================================================================
Case           Cycles  Content
============== ======= ==================================================================================
``workload``   20,064  all three axes ramp between speeds up to 2.2 m/s in both directions, at up to
                       133,000 m/s2, with 188 strobe events at random times, among them bursts of three
                       events two cycles apart, and events at every value of ``cnt``
``speed_neg``  8,064   every axis ramps from rest to -2.2 m/s in 3,000 cycles and holds
``speed_zero`` 8,064   every axis at rest
``speed_pos``  8,064   every axis ramps from rest to +2.2 m/s in 3,000 cycles and holds
``ref_offset`` 8,064   split frequency 20.1 MHz, axes ramp to +1.5, -0.7 and +2.2 m/s
``full_scale`` 13,064  channel 3 is swept past the Nyquist frequency until its integrator is at full scale
``freq_apply`` 9,064   the ADC words are 0 until cycle 600, and an APPLY in cycle 64 sets ``FREQ`` of every
                       channel to 0x275C_28F6 (20.5 MHz). The split frequency is 20.5 MHz and steps to
                       20.7 MHz in one cycle at cycle 5,000, and the axes ramp to -1.0, +0.5 and +2.2 m/s.
                       An APPLY in cycle 7,000 sets KP_SHIFT 15 and KI_SHIFT 10, which drive every
                       proportional term and integrator into both of their limits
============== ======= ==================================================================================

Every case has strobe events at random times. The largest
position error of a tracked axis is 503 LSB (1.2 nm) in ``workload``, during its
hardest ramp, and 21 LSB in ``speed_zero`` (``python3 model/gen_cases.py``).

How ``full_scale`` works
~~~~~~~~~~~~~~~~~~~~~~~~

The loop's frequency is ``freq + integ + prop``. With ``freq`` at 0.15 cycle per
sample and ``integ`` at 2,147,483,647 it is 0.65, above the Nyquist frequency.
We drive axis 2 at a "speed" of 10.6 m/s, so that channel 3 is swept linearly
from 0.15 to 0.652 cycle per sample over 10,000 cycles (from cycle 1,000) and
then held. The loop follows the sweep with a mean phase error of 0.092 cycle.
At 0.652 it holds lock with the integrator pinned at full scale and the
proportional term supplying the remaining 0.002 cycle per sample, at a mean
phase error of 0.056 cycle.

The Nyquist crossing is the delicate part. Near 0.5 the two components of the
real input lie close together and the mixer image is near DC, so the loop may
turn back onto the falling alias instead, and then ends at 0.348. Whether it
carries on upward depends on the envelope phase of the input at the crossing.
We scanned that phase over the whole half cycle in steps of 0.01 cycle, with
three noise seeds each (``python3 model/studies.py nyquist``). All three runs
carried on from 0.25 to 0.31 cycle, two of three at 0.32, and none at any other
phase. The case sets the channel's optical phase so that the crossing falls at
0.285. In the info file ``INTEGRATOR`` of channel 3 reads ``7fffffff``.
Above 0.5 fringe per sample the unwrap can no longer tell the direction, so the
position of axis 2 in this case is not meaningful, but it is still exact
against the plan's arithmetic.

Loop gains
----------

The reset values KP_SHIFT 7 and KI_SHIFT 1 are kept. From the register chain
(eight cycles from ``phase`` to ``phase``, the sum of four, and the detector gain at
the given amplitude) we get the following open-loop figures
(``python3 model/studies.py loop``).

========== ======== ========= ============ =========== ================
Amplitude  KP, KI   Crossover Phase margin Gain margin Closed-loop peak
========== ======== ========= ============ =========== ================
25%        7, 1     0.357 MHz 38.7 deg     22.6 dB     4.87 dB
75%        7, 1     0.844 MHz 48.2 deg     13.0 dB     2.82 dB
100%       7, 1     1.094 MHz 46.7 deg     10.5 dB     2.57 dB
75%        7, 2     0.958 MHz 32.4 deg     12.2 dB     5.60 dB
75%        8, 1     1.572 MHz 45.8 deg     7.3 dB      2.35 dB
75%        6, 1     0.591 MHz 27.8 deg     18.2 dB     7.05 dB
========== ======== ========= ============ =========== ================

In the model, a channel at rest locks from reset within 178 cycles for all of
64 seeded optical phases (median 146), to within 0.02 cycle. In every test case
the loops follow without a slip. The largest oscillator phase error after
cycle 1,000 is 0.099 cycle, in ``workload``, except for the swept channel of
``full_scale``, which reaches 0.306 cycle at the Nyquist crossing.

Results
-------

Every figure below comes from ``python3 model/studies.py NAME``, whose printout
the run records keep. Errors are those of one axis against the optical phase
difference, with ADC noise of 1 LSB rms unless stated.

Zero drift (DR-1)
~~~~~~~~~~~~~~~~~

The axis runs 10^6 samples, ramping in 3,000 cycles from rest to the Doppler
word 0x0C21F8B9 (0.999986 m/s with a fringe of 158.24775 nm) and then holding
it. The fringe offset from reset is 0 (``python3 model/studies.py dr1``).

=============================== ============= ==========
Window                          Mean error    Peak error
=============================== ============= ==========
cycles 10,000 to 20,000         -21.76 LSB    30.4 LSB
last 10,000 cycles              -21.84 LSB    32.1 LSB
cycles 10,000 to 1,000,000      -21.81 LSB    34.9 LSB
=============================== ============= ==========

The means of ten blocks of 10^5 samples lie between -21.93 and -21.64 LSB and
rise and fall without a trend. A straight line fitted to all errors has a slope
of -0.165 LSB per 10^6 samples. The unwrap that the design review rejected
(finding DR-1) would have drifted by about 970,000 LSB over the same run.

Speed sweep and image (DR-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each speed is reached by a ramp of 4,000 cycles and held to cycle 60,000, and
the errors are taken from cycle 12,000 on (``python3 model/studies.py dr2``).

========= ============ ============ ============ ==================
Speed     Mean error   Peak error   Peak error   Peak velocity error
                                    (no noise)
========= ============ ============ ============ ==================
-2.2 m/s  -107.4 LSB   0.345 nm     0.338 nm     2,292 LSB (2.88 mm/s)
0         -2.2 LSB     0.028 nm     0.021 nm     55 LSB (0.07 mm/s)
+2.2 m/s  11.2 LSB     0.053 nm     0.048 nm     237 LSB (0.30 mm/s)
========= ============ ============ ============ ==================

The same study sweeps the speed from -2.2 to +2.2 m/s in steps of 0.1 m/s, with
30,000 cycles per speed. The largest peak error is 217.4 LSB (0.525 nm) at
-2.0 m/s, larger than at either end of the range. The error is mostly a bias
that changes with speed, from -196 LSB at -2.0 m/s to +96 LSB at -1.5 m/s, and
stays within ±36 LSB above -1.1 m/s.

The attenuation of the mixer image by the I and Q path (sum of four and four
one-pole stages), relative to DC, was computed from the filter's response and
measured in the model as the ratio of the image in ``yi4, yq4`` to that in ``ip, qp``.

================= ========= ========== ==========
Speed             Image     Computed   Measured
================= ========= ========== ==========
-2.2 m/s          12.2 MHz  53.0 dB    53.0 dB
0                 40.0 MHz  101.6 dB   101.6 dB
+2.2 m/s          67.8 MHz  125.5 dB   125.5 dB
================= ========= ========== ==========

Data age
~~~~~~~~

Strobes come every 30 to 60 cycles at random, so events fall on every value of
``d``. Each strobe beat is compared with the optical position in the strobe pin
cycle, for events from cycle 12,000 on (``python3 model/studies.py age``).

=========================================== ======= ============ =====================
Motion                                      Events  Mean error   Peak error
=========================================== ======= ============ =====================
constant +2.2 m/s                           1,064   5.4 LSB      51.4 LSB (0.124 nm)
constant 0                                  1,064   -6.7 LSB     50.2 LSB (0.121 nm)
constant -2.2 m/s                           1,064   -109.7 LSB   575.5 LSB (1.390 nm)
+100 m/s2 from +1 m/s                       1,064   -24.7 LSB    114.7 LSB (0.277 nm)
-100 m/s2 from +1 m/s                       1,064   -17.7 LSB    107.0 LSB (0.258 nm)
+1,000 m/s2 from -1 m/s                     1,064   -61.5 LSB    159.9 LSB (0.386 nm)
+97,778 m/s2 from -2.2 m/s (test case ramp) 98      -4,836 LSB   5,180 LSB (12.5 nm)
=========================================== ======= ============ =====================

At constant speed the mean error differs by less than 4 LSB between the four
values of ``d`` at +2.2 m/s, so the age of 50.5 + d cycles matches the pipe. A
wrong age of one cycle would show as 6,833 LSB at that speed. Under acceleration
the extrapolation uses a velocity that lags, because the integrator follows a
frequency ramp about 2^(KP_SHIFT - KI_SHIFT) = 64 cycles late. At 100 m/s2 the
mean error stays below 0.1 nm.

Reference offset (DR-4)
~~~~~~~~~~~~~~~~~~~~~~~

The same optical phases and noise are run with the split frequency at 20, 20.1,
19.9 and 21 MHz, from cycle 10,000 to 40,000 (``python3 model/studies.py dr4``).

============= ==================== ======================
Split         Mean error, at rest  Mean error, +1.5 m/s
============= ==================== ======================
20.00 MHz     -9.21 LSB            13.82 LSB
20.10 MHz     -2.67 LSB            19.24 LSB
19.90 MHz     -2.76 LSB            21.30 LSB
21.00 MHz     -2.85 LSB            -4.71 LSB
============= ==================== ======================

Peak errors stay between 14.7 and 34.4 LSB in all eight runs, and the mean
velocity error between -0.46 and -0.53 LSB. A one-cycle misalignment of the band
entry would move the position by +49 LSB at 20.1 MHz and by -49 LSB at 19.9 MHz.
At rest the three offset frequencies agree within 0.2 LSB. The value at exactly
20 MHz stands apart because a 20-sample period repeats the same ADC rounding
errors, and it moved from -9.21 to +2.92 LSB when we changed only the seed of the
optical phases. The bias described next depends on the carrier frequency, which
the split frequency moves just as a speed does. At +1.5 m/s the mean moves by
+5.4 LSB at 20.1 MHz and by +7.5 LSB at 19.9 MHz, in the same direction for both
signs of the offset, which an alignment error would not do.

Remaining error
---------------

The remaining position error is mostly a bias that depends on speed. It is
largest at negative speeds, where the carrier is low and the sum of four passes
most of the image (0.80 of it at 12.2 MHz), and it reaches -196 LSB (0.47 nm) at
-2.0 m/s with the default gains. It grows with the loop gain. With zero noise at
-2.0 m/s the mean error was -102.7 LSB with KP_SHIFT 6 and KI_SHIFT 0, -195.7 LSB
with the defaults, and -381.2 LSB with KP_SHIFT 8 and KI_SHIFT 2
(``python3 model/studies.py dr2``). We attribute it to the loop's phase ripple at
twice the carrier, which the output filter cancels to first order only. The
product of that ripple and the image leaves a small DC term in the
arctangent's I and Q that has no counterpart in the accumulator. The correction
table cannot remove it, because it depends on speed and not on fringe phase.

The velocity is taken from the integrators without a filter, so the image
ripple reaches it too. At -2.2 m/s its peak error is 2,292 LSB (2.88 mm/s), and
the data-age extrapolation turns it into the 1.39 nm peak above. A short
low-pass on the velocity before the extrapolation should remove most of this
at the cost of some lag under acceleration. We have not tried it in the model,
which follows the plan as written.
