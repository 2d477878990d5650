Model run: reference offset
===========================

``python3 model/studies.py dr4`` (6 s) ran the same optical phases and noise with
the split frequency at 20, 20.1, 19.9 and 21 MHz, once at rest and once at
+1.5 m/s, 40,000 cycles each.

.. code-block:: text

   Axis at rest:
     split  20.00 MHz: mean    -9.21  peak    17.7 LSB (0.043 nm)  offset 0  mean velocity error -0.49 LSB
     split  20.10 MHz: mean    -2.67  peak    16.7 LSB (0.040 nm)  offset 0  mean velocity error -0.46 LSB
     split  19.90 MHz: mean    -2.76  peak    14.7 LSB (0.036 nm)  offset 0  mean velocity error -0.51 LSB
     split  21.00 MHz: mean    -2.85  peak    15.7 LSB (0.038 nm)  offset 0  mean velocity error -0.53 LSB
     split  20.00 MHz, optical phases of seed 14: mean     2.92  peak    11.3 LSB (0.027 nm)
   Axis +1.5 m/s after a ramp:
     split  20.00 MHz: mean    13.82  peak    31.3 LSB (0.076 nm)
     split  20.10 MHz: mean    19.24  peak    33.6 LSB (0.081 nm)
     split  19.90 MHz: mean    21.30  peak    34.4 LSB (0.083 nm)
     split  21.00 MHz: mean    -4.71  peak    17.8 LSB (0.043 nm)

================= ========================= ==============================
Split             Band entry as planned     One cycle of misalignment
================= ========================= ==============================
20.1 MHz          +6.54 LSB (at rest)       +49 LSB, plus 0.15 fringe overall
19.9 MHz          +6.45 LSB (at rest)       -49 LSB, plus 0.15 fringe overall
================= ========================= ==============================

The right-hand column is computed from the offset, not run. The shift at rest
has the same sign for both offsets and comes from the 20 MHz run, whose mean
depends on the optical phase because of coherent sampling (compare seed 14).
