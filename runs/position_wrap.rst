Position wrap: the output filter across the ends of the range
================================================================

The position is a 40-bit value taken modulo 2^40, and nothing limits a preset
or the travel after it. The output filter took the wrapped accumulator as a
plain number: where ``acc_a`` passed +2^39 - 1 and went on from -2^39, the sum
of four stepped by 2^40 and the stages swept the whole range while they settled.
For about 230 cycles every beat left with ``tuser[1]`` clear and lay up to 1.3 m
from the stage. This record covers the mend, a late change patched into the
routed database of all five layouts of release 1.4, and its sign-off.

The failure
-----------

The testbench's wrap run (``doc/verification.rst``, section "Position across
the ends of the range") presets every axis at +2.2 m/s so that it reaches the
top end about 800 cycles after the load. On the base's own RTL it fails at the
crossing (``make wrap-bench-old``):

.. code-block:: text

   position wrap run: FAIL with 0 of 6 crossings reported and 20 misplaced beats, 0.5 s
     BENCH FAIL: case speed_pos axis 2 beat 1251 (cycle 5006): position 7ffbfcf6f4, expected 7ffffcf6f4
     BENCH FAIL: case speed_pos axis 0 beat 1252 (cycle 5010): position 7f53255737, expected 7ffffd5737
     BENCH FAIL: case speed_pos axis 1 beat 1252 (cycle 5010): position 7f5325571d, expected 7ffffd571d

The first misplaced beats come about 32 cycles before the stream itself crosses,
because the accumulator reaches the end first and the filter already mixes
samples from both sides. The model's study ``wrap`` shows the same: without the
mend, valid beats lie up to 5.06 x 10^11 LSB off at every speed from 0.0001 to
0.1043 fringe per cycle either way and with the ADC signals at +-2.2 m/s.

The mend
--------

A value lies next to an end where its top two bits are 01 or 10. Where ``u1``
does, the sum of four inverts bit 39 of each sample and bit 41 of the sum.
Where a stage's own register does, the stage inverts bit 42 of its input and
its register and of its result. That takes the values half a range round, so
that the end falls on zero, and back (``doc/plan.rst``, "Output filter").
Away from an end both ways give the same bits, so every case file stays bit for
bit as it was, and at an end the filter is linear modulo 2^40. With the mend
the model's study gives 0 LSB of error in all eight runs, and the wrap run
passes on every wrapped copy: the stream crosses the end in the beat of cycle
5,038 on every axis, 280 cycles after INVALID cleared, and every beat equals
the model's beat plus the preset's offset.

A design review of the mend drove the model with 112 crossings at 14 speeds,
60 runs standing at an end with dithered phase, the ADC signals with strobes
and correction, and 60,736 runs of presets, and compared ``pm_unwrap`` alone and
with the back end against the model in simulation. It found no functional
fault, and one low finding (DR-38): the settling figure that INVALID covers was
given from 2^39 jumps alone, where a sweep of presets reaches 297 cycles. The
comment and the plan now give under 300 cycles.

The layout patch
----------------

The first form added a correction of -1, 0 or +1 to the top three bits behind
each adder, as a select of the late sum bits. It routed cleanly, but the
adder outputs then drove selects and an XOR, and the flow's routed report of
the base read -0.466 ns of setup (``g_axis[1].u_axis.u_unwrap.z3[42]``) and
the derivative's -1.720 ns, where the sum of four's newest sample, already
late, drove three selects over a long wire. A second form, with the decisions
taken from all four samples and from both operands of each stage, still read
-1.947 ns in the base, because the newest sample then decided the operands.

The form laid out inverts the top bit of early operands instead: the register
outputs of ``u1``, ``u2``, ``u3``, ``s4`` and ``z1`` to ``z4``, and the newest
sample ``u``, each only for the loads that lead to the turned adder.
The decisions come from one register each. The result's top bit is inverted
back in the input of its last XOR gate with more slack, or at the D pin of
``s4[41]``, whose last gate is no XOR gate. ``eco/wrap/layout.tcl`` does this on
each routed database, 23 cells an axis:

========================= ====== ====== ====== ====== ==========
Figure                    base   ECO 1  ECO 2  ECO 3  derivative
========================= ====== ====== ====== ====== ==========
cells added               69     69     69     69     69
cells moved or resized    0      0      0      0      0
nets routed again         129    129    129    129    129
router DRC violations     0      0      0      0      0
========================= ====== ====== ====== ====== ==========

Of the 69 cells, 66 are XOR gates and 3 are inverters that split an inverter
shared by two stages. The flow's routed reports at the slow corner,
before and after the patch:

========== ================ ================ ================
Layout     setup, func      hold, fast       setup, shift
========== ================ ================ ================
base       +0.113 / +0.113  +0.091 / +0.091  +0.314 / +0.314
ECO 1      +0.113 / +0.113  +0.091 / +0.091  +0.314 / +0.314
ECO 2      +0.112 / +0.112  +0.091 / +0.091  +0.165 / +0.165
ECO 3      +0.072 / +0.073  +0.089 / +0.089  +0.165 / +0.165
derivative +0.061 / +0.061  +0.080 / +0.080  +0.356 / +0.356
========== ================ ================ ================

The figures before the patch come from the same reports of release 1.4's
layouts, rebuilt byte for byte in the same build folder. Of the patched
endpoints, the worst keeps 0.118 ns in the base (``z2[42]`` of axis 1) and
0.128 ns in the derivative (``z4[42]`` of axis 0), so the worst paths stay where
they were.

.. image:: images/position_wrap_patch.png
   :alt: the wrap's cells among the units of the base

The wrap's 69 cells (black) in the base, in the back end of each axis's band,
beside the output filter (``make build/wrap_base/final/atrium_pm_patch.png``).

Equivalence
-----------

``make wrap-equiv`` proves each patched netlist equal to its wrapped RTL. All
five gave EQUIVALENT (exit 0), in two to three minutes each.

Sign-off
--------

The five sign-off configurations (``signoff/atrium_pm_wrap.toml``,
``atrium_pm_eco1_wrap``, ``atrium_pm_eco2_wrap``, ``atrium_pm_eco3_wrap`` and
``atrium_pm_compact_wrap``) include the same locked limits as release 1.4's,
the kit's cell views, a ``[frozen]`` table whose start is the revision's own
final DEF of release 1.4, and the goal of at most 300 added, moved or resized
instances. Each ran whole with ``--record``, at two jobs, four side by side
and the fifth when the first ended. Each ended so:

.. code-block:: text

   SIGNOFF PASS atrium_pm_wrap: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS atrium_pm_eco1_wrap: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS atrium_pm_eco3_wrap: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS atrium_pm_compact_wrap: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS atrium_pm_eco2_wrap: 30 passed; not applicable: rebuilt, levels, faults, record

=================================== ========= ========= ========= ========= ==========
Figure (sign-off, kit's cell views) base      ECO 1     ECO 2     ECO 3     derivative
=================================== ========= ========= ========= ========= ==========
setup, func, slow                   +0.119    +0.119    +0.118    +0.073    +0.168
setup, shift, slow                  +0.282    +0.282    +0.134    +0.134    +0.347
hold, worst mode and corner         +0.081    +0.081    +0.085    +0.084    +0.074
static drop, pins fed               0.097%    0.099%    0.099%    0.099%    0.112%
power on the workload               96.26 mW  96.32 mW  96.30 mW  96.76 mW  94.45 mW
added instances (goal at most 300)  69        69        69        69        69
synthesized cells                   60,993    61,522    61,665    62,159    60,382
=================================== ========= ========= ========= ========= ==========

Against release 1.4's release run, setup moved by +0.001 ns at most, hold
and the drop not at all, and power by less than 0.01 mW. The ``frozen`` check
found the clock tree, the pins, their order and the outline as they were. The
``rtl`` check proved every register's reset and clock and left 303 to 321 of
about 24,000 compare points to 20,000 random cycles, with no difference. The
mutant runs caught 29 of 30 and 20 of 20 in control logic in every
configuration; the survivor is the capture SRAM's inverted clock, as before.
Coverage reached 100% of lines and branches.

The same five configurations then ran with the release bars (``make
release``'s command, two jobs each, three and then two side by side), which
also hold each figure to the record just written:

.. code-block:: text

   SIGNOFF PASS atrium_pm_compact_wrap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_wrap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3_wrap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1_wrap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2_wrap: 31 passed; not applicable: rebuilt, levels, faults

The runs with the record took 59 to 75 minutes each, the release runs 73 to
79 minutes, and the machine's memory in use peaked at 39.2 GiB (40,167 MiB) of 47 GiB, with
no swap. CI (``bash .ci/run``) in a clean clone with an empty ``HOME`` passed
14 of 14 steps, at ``b4be8b2`` in 612 s and at ``971ab5e`` in 608 s, the wrap
runs of the four wrapped copies and ``make wrap-bench-old`` among them.

``make feed-points`` fed ECO 3 and the derivative with the wrap where the
chip's TopMetal2 straps cross the block's TopMetal1 straps every 450 um. Both
passed the block's share of 0.5%, with the figures of release 1.4:

.. code-block:: text

   ECO 3       drop/VDD: 0.28525 % (at most 3), 3.42 mV   PASS feed drop: 0.285% (3.42 mV), within the block's share of 0.5%
   derivative  drop/VDD: 0.351 % (at most 3), 4.21 mV     PASS feed drop: 0.351% (4.21 mV), within the block's share of 0.5%

The drop check rejected its three bad reports.

The own checks (``make wrap-checks``) passed on all five: utilization 48.19%,
48.22%, 48.24% and 48.38% against 48% and the derivative's 59.83% against 60%,
the clock leaves at their limits, the spare sites, the floorplan and pin
sides, scan shift through all 8 chains, and the four-state reset check, each
with its bad input rejected. ``make routed-slack`` passed on the five routed
reports.

What was not run
----------------

* The feed runs at 750 um, which must fail the block's share, were not run
  again; release 1.4's hold for the layouts before the wrap.
* The kit's extra DRC rules, which the sign-off leaves out at this size, were
  not run again on the wrapped GDS. Release 1.4's extra-rule runs hold for its
  layouts, not for these.
* The loop clamp stays at 452,984,831 in ECO 1 to ECO 3 and the derivative,
  a listed miss of the specification's 2.2 m/s (``signoff/pending``).
