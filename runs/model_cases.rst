Model run: test cases
=====================

The six bit-exact test cases were written with ``python3 model/gen_cases.py``
from the top of the repository. The whole run took 3.8 s and wrote 1,756,782
bytes into ``tests/cases/``. Its printout:

.. code-block:: text

   workload: 20000 cycles, 5000 beats, integrators -21218 162795680 45422 447821358, position error up to 503 LSB, 0.7 s
   speed_neg: 8000 cycles, 2000 beats, integrators 44166 -448130692 -448092980 -447929588, position error up to 456 LSB, 0.3 s
   speed_zero: 8000 cycles, 2000 beats, integrators -19094 -21878 42754 -25862, position error up to 21 LSB, 0.4 s
   speed_pos: 8000 cycles, 2000 beats, integrators 34116 447818822 447819058 447827404, position error up to 289 LSB, 0.3 s
   ref_offset: 8000 cycles, 2000 beats, integrators 3258968 308574624 -139251778 451038378, position error up to 284 LSB, 0.3 s
   full_scale: 13000 cycles, 3250 beats, integrators 44866 101823476 -27098 2147483647, position error up to 120 LSB, 0.5 s

A second run gave files with the same MD5 sums as the first.

The generator's own check was seen to fail on bad input. With the Nyquist
crossing phase of ``full_scale`` moved to 0.2 cycle, and ``speed_pos`` replaced by
a ramp to 12 m/s (more than half a fringe per sample), the run printed the
lines below, wrote neither case and exited with 1.

.. code-block:: text

   full_scale: FAIL channel 3 integrator ends at 850417268, not 2147483647
   speed_pos: FAIL axis 0 position error reaches 65923690 LSB

The cases were then run through the testbench (``+test=NAME``) in the
simulator, on the RTL of the same working tree. No beat of any case differed
from its beats file in velocity, position or ``tuser``. Every run still failed,
on register checks outside the beats files. The bench's INTEGRATOR checks read
the registers 80 to 125 cycles after the last stimulus cycle, while the loops
run on, and the info file holds the values right after the last cycle. The
``workload`` run stopped at the bench's limit of 20 errors, near the end of the
case, on POSITION reads and capture checks.

The position of axis 2 in ``full_scale`` is not checked against the optical
position, because the unwrap cannot follow more than half a fringe per sample.
