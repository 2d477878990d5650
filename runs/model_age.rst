Model run: data age
===================

``python3 model/studies.py age`` (6 s) strobed one axis every 30 to 60 cycles and
compared each strobe beat with the optical position in the strobe pin cycle.

.. code-block:: text

   constant +2.2 m/s   1064 events  mean  5.44  peak 51.4 LSB (0.124 nm)  mean by d d=0: 3.5  d=1: 6.9  d=2: 7.1  d=3: 4.1
   constant -2.2 m/s   1064 events  mean -109.74  peak 575.5 LSB (1.390 nm)
   constant 0 m/s      1064 events  mean -6.68  peak 50.2 LSB (0.121 nm)
   100 m/s2 from +1 m/s   1064 events  mean -24.71  peak 114.7 LSB (0.277 nm)
   -100 m/s2 from +1 m/s  1064 events  mean -17.68  peak 107.0 LSB (0.258 nm)
   1000 m/s2 from -1 m/s  1064 events  mean -61.51  peak 159.9 LSB (0.386 nm)
   97778 m/s2 from -2.2 m/s, events in cycles 9500 to 14000: 98 events  mean -4835.86  peak 5179.5 LSB (12.507 nm)

The flat mean over ``d`` at +2.2 m/s shows that the age of 50.5 + d cycles is
right, since one cycle of error would be 6,833 LSB there. The 1.39 nm peak at
-2.2 m/s comes from the image ripple in the unfiltered integrators, which the
extrapolation multiplies by about 50 cycles. The 12.5 nm at the test cases'
ramps is the integrator's lag behind a frequency ramp. Not run: accelerations
between 1,000 and 97,778 m/s2.
