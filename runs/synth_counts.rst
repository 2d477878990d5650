Cell counts at the first synthesis
==================================

The size of the block is set by ``AXES``, which the specification accepts at 3
or 4 and asks to be set to the value whose cell count lies nearest the planned
32,000. We synthesized the full RTL with the module hierarchy kept (``make
synth-counts``, which runs the project's synthesis script with
``hierarchical`` as its form), once at ``AXES`` = 3 and once at 4 (the same
script with ``AXES=4`` in the environment), and counted with
``flow/cell_counts.py``. Logic excludes buffers and ties. Scan replacement,
the clock trees and repair come later and are not in these counts.

======================= ========= ========= ======== ============ ========
Level                   AXES = 3  AXES = 4  flops    clock gates  macros
                        cells     cells     (3 / 4)  (3 / 4)      (3 / 4)
======================= ========= ========= ======== ============ ========
whole block             60,257    77,559    7,311 /  43 / 55      6 / 8
                                            9,390
one axis (``pm_axis``)  15,896    16,069    1,939    8            2
reference channel       9,839     10,084    792      1            0
register file           1,264     1,528     353 /    16 / 20      0
                                            446
read-back select        667       754       0        0            0
core configuration      333       418       163 /    1            0
                                            204
======================= ========= ========= ======== ============ ========

One axis at ``AXES`` = 3, by unit:

====================== ======== ======== =======================================
Unit                   cells    flops    estimate in the plan (cells)
====================== ======== ======== =======================================
``pm_channel``         9,839    792      8,000
 of it ``pm_atan``     3,213    140      2,200
 ``pm_lowpass`` (I, Q) 2,910    386      1,100
 ``pm_nco``            1,421    96       1,000
 ``pm_mixer``          1,199    60       1,800
 ``pm_sincos``         956      66       1,500
 ``pm_phase_detect``   64       20       400
``pm_unwrap``          3,786    512      1,300
``pm_nonlin_corr``     795      266      300
``pm_data_age``        884      65       500
``pm_stream``          220      67       250
``pm_capture``         143      77       400
====================== ======== ======== =======================================

Both counts lie far above the planned 32,000, so ``AXES`` stays at 3, the value
nearest to it, and within the limit of 64,000 cells. The largest departures
from the estimates are the filters: the arctangent's I and Q filter has four
24-bit one-pole stages in each of I and Q, and the position path's output
filter four 43-bit stages and a sum of four 40-bit values. They are what the
image attenuation of 53 dB at 12.2 MHz and the ripple cancellation of the
design review's finding DR-2 cost. The plan's estimates were made before that
filter was chosen.
