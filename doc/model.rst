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
``model/signals.py``             stage motion, cyclic error, phase jumps and the ADC words of the four channels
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
time). ``python3 model/gen_cases.py`` writes all eight test cases in about 4 s.

Using the model
---------------

A test builds a ``Core`` (``AXES`` from 1 to 4, 3 by default) and calls
``run(adc, strobe, commands)`` with one row of signed 12-bit samples and one
strobe level for every cycle. The call continues from where the last one ended,
and returns the beats that the streams sent. After a run the registers can be
read directly (``core.channels[c].integ``, ``core.axes[k].status()``,
``core.axes[k].output_word()`` and ``core.axes[k].capture_entry(i)``).
``Core.reset()`` is a core reset. Each axis has its own correction table,
``core.axes[k].table``, of 256 signed 16-bit entries, which a test fills before
the run. Software writes the table only while correction is off, so the model
holds it fixed.

A command is a ``Command`` with its landing cycle, the core cycle in which all
the bits of one ``COMMAND`` write act (:doc:`interface`, section "COMMAND"). An
APPLY carries a ``Config`` with the held ``FREQ``, ``LOOP`` and ``AXIS_CTRL`` words. With
landing cycle L the model gives the following timing.

=========== ===================================================================================
Command     Effect
=========== ===================================================================================
APPLY       channels and axes use the new words from cycle L + 1. With CORR_EN 1 the table is read from L + 1 on,
            CORR_STOPPED reads 0 from L + 2, and the first entry reaches the filter input in L + 3
PRESET      ``preset`` holds the value and ``preset_load`` is 1 in L + 1, both copies hold the value from L + 2,
            and INVALID is 1 from L + 2 to L + 512 and 0 from L + 513 unless another preset lands
INJECT      the compare mask is set in L + 1 only, so MISMATCH reads 1 from L + 2
CLEAR       MISMATCH reads 0 from L + 1, unless the copies differ in L
FREEZE      no capture write from L + 1 on, so a beat sent in L is still written
RUN         capture writes again from L + 1 on, unless FREEZE is in the same write
=========== ===================================================================================

Three details are not fixed by the plan, and the model takes them as follows.
The arctangent ring is held as two angles in flight, since the plan defines only
when ``res`` loads. The correction SRAM's read data is 0 after a reset and then
holds the last entry read. ``ce`` keeps it out of the filter until a read has
been made, so that start value never reaches a beat. Capture entries that were
never written read 0. None of these touch the test cases, which read no capture
entry.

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

A cyclic error of the optics is added as a phase error
``A * sin(2 * pi * phi + theta)`` of each measurement channel, where ``phi`` is the
relative phase of the axis in fringes and ``theta`` is chosen per axis. The
error is not part of the true position. ``Signal.correction_table`` gives the
table that cancels it. The table is indexed by the accumulator's fringe phase,
which carries the error, so entry ``j`` holds minus the error at the true phase
whose measured phase is the entry's centre, ``(j + 0.5) / 256``, rounded to
position LSBs. Taking the error at the centre itself would leave, at rest, the
error's slope times the error, up to ``pi * A^2`` (74 LSB at 3 nm). A phase jump
moves a measurement channel's optical phase by a given number of fringes from
one sample on.

Position errors are taken against the optical phase difference. A regular beat
in cycle n carries ``pos_out`` of cycle n - 1, which stands for the ADC sample of
cycle n - 52.5 (:doc:`plan`, section "Data age"). The position starts from zero
at reset, so it differs from the optical phase difference by a whole number of
fringes. That number is taken once from the first settled beat and kept, so a
slip would show as an error of 65,536 LSB.

Test cases
----------

``python3 model/gen_cases.py`` writes three files per case into ``tests/cases/``,
in the formats that the testbench reads, and a fourth for a case with
correction. Every file starts with one comment line that names the generator.

=================== ===================================================================================
File                Lines
=================== ===================================================================================
``NAME.stim.hex``   one per cycle from cycle 0: the strobe in bit 48 and the ADC word of channel ``c`` in
                    bits ``12c+11:12c``
``NAME.beats.hex``  one per beat from the beat in cycle 2: axis ``k`` in bits ``68k+67:68k``, ``tuser``
                    above ``tdata``
``NAME.info.hex``   64-bit words: the cycle count (upper half) and beat count, every channel's
                    ``INTEGRATOR`` and then every channel's ``PHASE`` in the first cycle after the case, the
                    number of APPLY commands, and two words for each APPLY: its landing cycle (upper
                    half) and ``FREQ``, then ``AXIS_CTRL`` (upper half) and ``LOOP``
``NAME.table.hex``  the correction tables, entries 0 to 255 of axis 0, then of axis 1 and axis 2, one
                    16-bit word each
=================== ===================================================================================

Each APPLY carries one ``FREQ``, one ``LOOP`` and one ``AXIS_CTRL`` word, which the
testbench writes to every channel or axis. The generator refuses an APPLY whose
words differ between channels or axes. Every case except ``freq_apply`` and
``cyclic`` runs in the reset configuration (no APPLY, no preset, correction off).

Every case ends with a quiet tail of 64 cycles, in which the ADC words are 0 and
the strobe is low. Ten such cycles drain every loop, so that e and the
proportional term stay 0 from then on. Each integrator then holds, and each
phase advances by ``FREQ`` plus its integrator in every cycle, which lets the
testbench compare both registers with the info file at any time after the
case. The generator checks at the end of the tail that no sample is left in
any loop. It also checks that every tracked axis stays within 0.02 fringe
(1,311 LSB) of the optical position from cycle 2,000 until the tail (in
``freq_apply`` until its second APPLY), and for ``full_scale`` that the swept
integrator ends at full scale. In ``cyclic`` the limit is 500 LSB (1.2 nm), well
below the 1,242 LSB of its cyclic error, so that the case fails without working
correction. In ``speed_pos`` and ``speed_neg`` the generator counts the strobe
beats whose event falls while every axis holds its final speed, for each value
of ``d``, and needs at least one of each. A case that fails is not written and the
script exits with 1. Seeds are fixed, so the files are the same on every run.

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
``cyclic``     6,564   every measurement channel carries a cyclic error of 3 nm, theta 0.4, 2.1 and 4.0 rad,
                       and the tables hold its correction. The ADC words are 0 until cycle 600, and an
                       APPLY in cycle 64 sets CORR_EN on every axis, with ``FREQ`` and ``LOOP`` at their reset
                       values. The axes ramp to +2.2, -0.5 and +0.2 m/s
============== ======= ==================================================================================

Every case has strobe events at random times. The largest
position error of a tracked axis is 503 LSB (1.2 nm) in ``workload``, during its
hardest ramp, and 21 LSB in ``speed_zero`` (``python3 model/gen_cases.py``). At
full speed ``speed_pos`` has 4, 7, 2 and 3 strobe beats for ``d`` = 0 to 3, and
``speed_neg`` 8, 4, 4 and 3.

The testbench writes the three tables of ``cyclic`` over AHB-Lite while the core
is held in reset, where CORR_STOPPED is 1, and lands the APPLY in cycle 64 as in
``freq_apply``. Note that this APPLY keeps ``FREQ`` at its reset value, so its
landing does not show in ``PHASE``. It shows in the position instead, which
leaves 0 when entry 0 of the table reaches the filter, three cycles after the
landing. Against the true position without the cyclic error, ``cyclic`` tracks
as follows (``python3 model/studies.py cyclic``).

=========================== ==================== ==================== ====================
Peak / rms error (LSB)      Axis 0, +2.2 m/s     Axis 1, -0.5 m/s     Axis 2, +0.2 m/s
=========================== ==================== ==================== ====================
correction off, from 2,000  306.8 / 172.9        734.5 / 202.3        1,135.2 / 620.3
correction on, from 2,000   287.4 / 170.7        289.8 / 56.7         316.7 / 103.8
correction off, from 4,500  20.5 / 10.3          254.2 / 174.4        897.2 / 613.3
correction on, from 4,500   22.6 / 13.0          13.2 / 4.4           131.4 / 93.9
=========================== ==================== ==================== ====================

The peaks from cycle 2,000 fall in the ramps, where the error without any cyclic
error is of the same size. Axis 0 needs no correction at full speed, because the
filters remove a cyclic error at 13.9 MHz. Axis 2 keeps a bias at 0.2 m/s, which
is explained under "Cyclic error correction" below.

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

The strobe beats fall on every value of ``d``, and each is extrapolated by its
own age. At ±2.2 m/s the same run gives, for each value:

==== ================================= =================================
d    +2.2 m/s: events, mean, peak      -2.2 m/s: events, mean, peak
==== ================================= =================================
0    253, 3.5 LSB, 51.4 LSB            253, -125.8 LSB, 541.4 LSB
1    270, 6.9 LSB, 46.0 LSB            270, -105.6 LSB, 550.2 LSB
2    272, 7.1 LSB, 49.1 LSB            272, -81.3 LSB, 566.0 LSB
3    269, 4.1 LSB, 47.3 LSB            269, -127.5 LSB, 575.5 LSB
==== ================================= =================================

At +2.2 m/s the means differ by less than 4 LSB between the four values of
``d``, so the age of 50.5 + d cycles matches the pipe. A wrong age of one cycle
would show as 6,833 LSB at that speed. At -2.2 m/s the means of the four values
lie between -81 and -128 LSB (0.20 to 0.31 nm) and follow the position bias at
that speed (see "Remaining error"), not the age. Under acceleration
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

Cyclic error correction
~~~~~~~~~~~~~~~~~~~~~~~

The measurement channel carries a cyclic error of 3 nm (1,242 LSB) once per
fringe, theta 1.0 rad, and the table holds its correction. Each speed is
reached by a ramp of 4,000 cycles and held to cycle 40,000, and the errors of
regular beats are taken from cycle 12,000 on. A stage at rest sees only one
phase of the error, so the rest row gathers eight runs at positions spread over
one fringe. The last column shows the arithmetic that the correction replaced,
with the table read at the fringe phase of ``pos_raw`` and its entry added after
the output filter. It is formed from the beats of the run without correction,
whose ``pos_out`` equals ``pos_raw`` (``python3 model/studies.py cyclic``).

========= ============== ================ =============== ===================
Speed     No cyclic      Correction off   Correction on   Entry added after
          error                                           the filter
========= ============== ================ =============== ===================
0         15.7 / 5.0     1,241.7 / 877.5  20.7 / 7.4      32.7 / 12.3
+0.2 m/s  31.2 / 20.6    895.9 / 612.9    131.2 / 89.1    413.4 / 278.9
+0.5 m/s  33.5 / 22.6    275.5 / 174.7    41.0 / 25.8     1,168.1 / 815.0
+1.0 m/s  33.7 / 23.8    66.9 / 32.7      45.8 / 31.6     1,283.8 / 887.7
+2.2 m/s  17.4 / 5.1     18.3 / 5.8       21.3 / 8.3      1,254.1 / 878.6
-0.2 m/s  23.7 / 13.9    889.0 / 611.0    129.6 / 83.2    408.2 / 280.1
-0.5 m/s  10.8 / 3.3     257.2 / 173.9    20.1 / 5.7      1,193.1 / 815.6
-1.0 m/s  28.1 / 18.3    62.4 / 29.6      24.5 / 10.4     1,284.2 / 887.8
-2.2 m/s  147.6 / 115.5  463.5 / 256.0    451.5 / 248.2   1,662.2 / 914.4
========= ============== ================ =============== ===================

All figures are peak / rms in LSB. From 0.5 m/s on the filters remove most of
the cyclic error by themselves, because it lies at the Doppler frequency
(13.9 MHz at 2.2 m/s). An entry added after the filter then brings the whole
error back with the opposite sign, about 3 nm at 1 m/s and above. With the
entry added ahead of the filter, the filter removes the entry too, and the
peak error stays within 13 LSB of the peak without a cyclic error at every
speed but ±0.2 and -2.2 m/s.

At ±0.2 m/s the cyclic error lies at 1.26 MHz, near the loop's crossover, where
the oscillator follows part of it with a phase lag. The accumulator then
carries that part, the table is read at a phase that is off by it, and the
product of the two leaves a constant term. The mean error with correction on
is 65 LSB above the mean without a cyclic error at +0.2 m/s and 66 LSB below it
at -0.2 m/s (0.16 nm). It grows with the square of the amplitude: +15.9, +65.5
and +257.5 LSB for 1.5, 3 and 6 nm at +0.2 m/s.

At -2.2 m/s the cyclic error adds 222 LSB rms with correction on, and the total
is about the same without it (248 against 256 LSB rms). The added error is
strongest at 1.705 MHz, the difference between the cyclic error at 13.9 MHz and
the mixer image at 12.2 MHz. At that speed the sum of four passes both in part,
and the table cannot reach their product.

Preset
~~~~~~

Each preset sets INVALID, which clears 512 cycles later. We first drove one
axis with channel records whose relative phase advances by a fixed word, with
no residual, and preset it by 2^39 either way, once to and once from the ends
of the range, and from -2^36 to 2^39 - 1. ``pos_out`` then came within 4 LSB of
its settled path, and stayed there, at most 292 cycles after ``preset_load``
(the settled path is the same run without the second preset, moved by the
jump). The slowest case was the preset from -2^36 at rest, and at 0.104 fringe
per cycle either way the jumps took 276 to 280 cycles (``python3
model/studies.py preset`` on a copy with the position wrap). The design review's
sweep of 20,736 presets found at most 297 cycles (DR-38).

With the ADC signals, a preset from near 0 to -481,036,337,152 LSB (-2^39 +
2^36) landing in cycle 8,000 gives the following, at rest and at +2.2 m/s.

=============================================== ============ ============
Quantity                                        At rest      +2.2 m/s
=============================================== ============ ============
beats with ``tuser[1]`` = 1 after the landing   128          128
first beat with ``tuser[1]`` = 0                cycle 8,514  cycle 8,514
its error against the settled path              0 LSB        0 LSB
largest error from there to cycle 12,000        0 LSB        0 LSB
last beat more than 4 LSB off                   cycle 8,274  cycle 8,278
=============================================== ============ ============

A preset landing in cycle 2,000 clears INVALID in cycle 2,513. Two more landing
in cycles 5,000 and 5,200 set it in cycle 5,002 and clear it in cycle 5,713,
512 cycles after the second one's ``preset_load``.

Position wrap
~~~~~~~~~~~~~

The position wraps at the ends of its 40-bit range, and the output filter
follows it there (:doc:`plan`, "Output filter"). We preset one axis so that it
passes an end about 1,000 cycles after the landing and compared every beat with
``tuser[1]`` = 0 against a run preset half a range lower, which never reaches an
end, moved by half a range (``python3 model/studies.py wrap`` on a copy with the
position wrap).

======================================================== ============ =============
Run                                                      Valid beats  Largest error
======================================================== ============ =============
fixed word of 0.1043, 0.01 and 0.0001 fringe a cycle, up 1,247 each   0 LSB
the same, down                                           1,247 each   0 LSB
ADC signals at +2.2 and -2.2 m/s                         1,372 each   0 LSB
======================================================== ============ =============

The model without the wrap gives up to 5.06 x 10^11 LSB in the same runs. Every
case file written by the model with the wrap equals the one without it, since
no case reaches an end.

Phase jumps
~~~~~~~~~~~

The measurement channel's optical phase jumps by J fringes at sample 12,000,
after the axis has reached its speed. For each run the study prints the largest
per-cycle step of ``rel + (rm - rr)`` from cycle 8,000 on, and the innovation over
24 frames, that is the change of ``pos_out`` over the window less the velocity at
its start times its length, for the windows that begin before the jump
(``python3 model/studies.py jump``). All figures are in fringes.

========= ======================= ======================= =======================
J         -2.2 m/s: step, window  0: step, window         +2.2 m/s: step, window
========= ======================= ======================= =======================
none      0.1099, +0.0132         0.0007, +0.0008         0.1055, +0.0013
+0.20     0.1249, +0.2014         0.0306, +0.1959         0.1327, +0.1956
+0.25     0.1276, +0.2473         0.0359, +0.2428         0.1399, +0.2428
+0.30     0.1348, +0.2912         0.0419, +0.2885         0.1468, +0.2873
+0.40     0.1530, +0.3778         0.0668, +0.3753         0.1935, +0.3710
+0.60     0.1934, -0.3888         0.0876, -0.3714         0.1425, -0.3734
-0.30     0.1484, -0.2925         0.0424, -0.2869         0.1296, -0.2873
========= ======================= ======================= =======================

Without a jump the window figure is the largest innovation of any window.

The per-cycle step never reaches a quarter fringe, and at ±2.2 m/s steady
motion alone gives 0.11 fringe of it, so a test of one step cannot tell a jump
from motion. The window measures jumps of 0.2 to 0.4 fringe to within 7%. A
jump of 0.6 fringe reads as -0.37 to -0.39, because the loop takes the shorter
way round to the new phase and the position slips by one fringe. Windows that
begin just after a jump can show an innovation of the opposite sign and about
the same size, because the velocity there is disturbed by the jump.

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

A cyclic error of the optics leaves two terms that correction does not remove
(see "Cyclic error correction"). Near the loop's crossover, at about ±0.2 m/s,
the table is read at a phase that carries part of the error, which leaves a
bias of 0.16 nm at 3 nm amplitude, growing with the square of the amplitude. At
-2.2 m/s the cyclic error and the mixer image mix to a ripple at their
difference frequency, 0.54 nm rms at 3 nm amplitude.

The velocity is taken from the integrators without a filter, so the image
ripple reaches it too. At -2.2 m/s its peak error is 2,292 LSB (2.88 mm/s), and
the data-age extrapolation turns it into the 1.39 nm peak above. A short
low-pass on the velocity before the extrapolation should remove most of this
at the cost of some lag under acceleration. We have not tried it in the model,
which follows the plan as written.

Late changes
------------

The model of each late change is a patch in ``eco/`` that ``make eco1-src`` and
``make eco2-src`` apply to a copy under ``build/``, and the cases of the
patched copy are generated there. Every case that a change leaves alone must
come out byte-identical to the base's, and the copy's build fails otherwise.
The loop clamp adds the cases ``clamp_motion`` (a phase jump at full speed
that drives the integrators into the clamp) and ``signal_loss`` (the ADC
amplitude at zero for some hundred samples, then back), and changes
``full_scale`` and ``freq_apply``, whose integrators now end on the clamp. The
studies ``clamp`` and ``flag`` of the patched ``model/studies.py`` give the
figures in ``runs/model_eco1_clamp.rst`` and ``runs/model_eco2_flag.rst``. Of
30 motions tried, none made the base loop lose lock while the clamped loop
held, and with the reset gains the per-cycle step never reaches a quarter
fringe, so the flag stays clear in every event tried.

The third change's patch models the step path checks only as far as the ports
can reach them. An INJECT with ``BIT`` 63 flips the step parity, which sets
MISMATCH and INVALID from L + 3, and the settle count stays at zero in the
error's cycle and the two after it, against any preset. The model keeps no
parity bits or twins, since without an upset they never differ. It adds no
case, and all eleven cases come out as in the second change.
