Model run: speed sweep and image attenuation
============================================

``python3 model/studies.py dr2`` (32 s) held one axis at -2.2, 0 and +2.2 m/s for
60,000 cycles each, swept the speed in steps of 0.1 m/s for 30,000 cycles each,
compared the bias at three loop gains, and measured the image attenuation of
the I and Q path.

.. code-block:: text

   ADC noise 1.0 LSB rms:
     -2.2 m/s: mean  -107.36  peak   142.8 LSB (0.345 nm)  rms 108.6 LSB (0.262 nm)  offset 0  velocity peak error 2292 LSB (2.88 mm/s)
     +0.0 m/s: mean    -2.21  peak    11.5 LSB (0.028 nm)  rms 3.5 LSB (0.008 nm)  offset 0  velocity peak error 55 LSB (0.07 mm/s)
     +2.2 m/s: mean    11.16  peak    21.7 LSB (0.053 nm)  rms 11.5 LSB (0.028 nm)  offset 0  velocity peak error 237 LSB (0.30 mm/s)
     -2.1: -183.9 / 212.3   -2.0: -196.4 / 217.4   -1.9: -151.0 / 170.1   -1.8:  -69.6 /  89.4
     largest peak 217.4 LSB (0.525 nm) at -2.0 m/s
   Bias against loop gain at -2.0 m/s, no ADC noise, 30000 cycles:
     KP_SHIFT 6, KI_SHIFT 0: mean  -102.70  peak   120.0 LSB (0.290 nm)
     KP_SHIFT 7, KI_SHIFT 1: mean  -195.68  peak   217.6 LSB (0.526 nm)
     KP_SHIFT 8, KI_SHIFT 2: mean  -381.20  peak   400.0 LSB (0.966 nm)
     -2.2 m/s, image 12.195 MHz: computed 53.0 dB, measured in the model 53.0 dB

The image attenuation confirms the plan's 53 dB at 12.2 MHz. The peak error is
not largest at the ends of the speed range but at -2.0 m/s. The error there is
mostly a bias that doubles with each step of KP_SHIFT, which points at the
product of the loop's phase ripple and the image in the arctangent's input.
The arithmetic was left as the plan defines it. Three speeds alone would have
reported 0.345 nm as the worst case.
