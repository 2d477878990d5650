Model run: zero drift at 1 m/s
==============================

One axis ran 10^6 samples with ``python3 model/studies.py dr1``, ramping from rest
in 3,000 cycles to the Doppler word 0x0C21F8B9 and then holding it. The model
took 17.3 s on one core.

.. code-block:: text

   fringe offset from reset: 0
   start, cycles 10000 to 20000:        mean   -21.76  peak    30.4 LSB (0.073 nm)
   end, last 10000 cycles:              mean   -21.84  peak    32.1 LSB (0.077 nm)
   whole constant part, cycles >= 10000: mean   -21.81  peak    34.9 LSB (0.084 nm)
   slope of a fitted line: -0.165 LSB per 10^6 samples
   mean error of each block of 10^5 samples: -21.70 -21.64 -21.79 -21.83 -21.83 -21.92 -21.82 -21.93 -21.77 -21.82

================================ ===================
Unwrap                           Drift over the run
================================ ===================
truncate after the difference    about 970,000 LSB (design review, finding DR-1)
truncate before the difference   none, block means within 0.3 LSB
================================ ===================

The first row is the review's figure of 0.97 LSB a cycle, not a model run. The
constant bias of -21.8 LSB is the speed-dependent residue described in the
model results, not drift.
