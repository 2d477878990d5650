Model run: loop gains and the Nyquist crossing
==============================================

We checked whether the reset gains (KP_SHIFT 7, KI_SHIFT 1) give a stable loop
that acquires from rest and follows the test cases, with
``python3 model/studies.py loop`` (4 s). They do, so the reset value of ``LOOP``
stays 0x0000_0107.

.. code-block:: text

     amplitude  KP KI  crossover MHz  phase margin  gain margin  closed-loop peak
        25%      7  1       0.357        38.7 deg      22.6 dB        4.87 dB
        75%      7  1       0.844        48.2 deg      13.0 dB        2.82 dB
       100%      7  1       1.094        46.7 deg      10.5 dB        2.57 dB
   Acquisition from rest, 64 seeded optical phases, 75% of full scale: ...
     median 146, largest 178 cycles
     workload    ch0 0.001 cycle, 0 slips; ch1 0.099 cycle, 0 slips; ch2 0.072 cycle, 0 slips; ch3 0.087 cycle, 0 slips
     full_scale  ch0 0.001 cycle, 0 slips; ch1 0.022 cycle, 0 slips; ch2 0.001 cycle, 0 slips; ch3 0.306 cycle, 0 slips integrator at full scale

The margins are those of the linearized register chain. Acquisition was tried
at 75% of full scale only.

``python3 model/studies.py nyquist`` (11 s) swept one channel from 0.15 to 0.652
cycle per sample and scanned the envelope phase at the Nyquist crossing over
the half cycle, three noise seeds per phase. All three runs ended with the
integrator at full scale from 0.25 to 0.31 cycle, two at 0.32, and none
elsewhere. The ``full_scale`` case uses 0.285.

.. code-block:: text

     0.20: 0  0.21: 0  0.22: 0  0.23: 0  0.24: 0  0.25: 3  0.26: 3  0.27: 3  0.28: 3  0.29: 3
     0.30: 3  0.31: 3  0.32: 2  0.33: 0  0.34: 0  0.35: 0  0.36: 0  0.37: 0  0.38: 0  0.39: 0
     at 0.28, seed 0: phase error during the sweep 0.092 cycle mean, held at 0.652: 0.056 cycle mean
