ECO 3: the step path joins the duplicate-and-compare
====================================================

The two position copies of each axis add the same step, and the registers that
form it (``pm`` and ``pr`` at the band entry, ``rel``, ``rel_prev`` and
``step`` in ``pm_unwrap``) were shared in release 1.0. This record shows the
hole first, on the ECO 2 revision, then the third late change that closes it
as a patch of ECO 2's routed database, and the same simulation on it.

The hole on ECO 2
-----------------

``make eco2-upsets`` flips every bit of those registers and of both copies of
axis 0 for one cycle, in each of cycles 4,800 to 4,803 (one per phase of the
beat frame, named 4,800 to 4,803 in the tables), at rest and at +-2.2 m/s, and measures the position's offset
against a run without the upset once the output filter has settled
(``doc/verification.rst``, section "Upset injection"). It failed, as it must:

.. code-block:: text

   2304 upsets of 7 registers at 3 speeds in cycles 4800,4801,4802,4803, offset over the last 100 beats
   to cycle 8000: detected 960, harmless 931, LASTING UNDETECTED 413, NOT SETTLED 0, FAILED RUN 0
   largest undetected offset -65536 LSB (-1.0000 fringe, -158.25 nm), pm[31] at 0 in cycle 4801
   FAIL: upset injection of build/eco2/src, 623 s

By register (12 upsets a bit: three speeds, four cycles):

============ ======= ========= ========== ==================== ====================================
Register     Upsets  Detected  Harmless   Lasting, undetected  Largest undetected offset
============ ======= ========= ========== ==================== ====================================
``pm``       384     0         374        10 (bit 31)          1 fringe (65,536 LSB, 158.25 nm)
``pr``       384     0         374        10 (bit 31)          1 fringe
``rel``      192     0         183        9 (bit 15)           1 fringe
``rel_prev`` 192     0         0          192 (every bit)      0.5 fringe at bit 15, 0.25 at bit 14
``step``     192     0         0          192 (every bit)      0.5 fringe at bit 15, 0.25 at bit 14
``acc_a``    480     480       0          0                    (MISMATCH and ``irq`` every time)
``acc_b``    480     480       0          0                    (MISMATCH and ``irq`` every time)
============ ======= ========= ========== ==================== ====================================

Bit k of ``rel_prev`` or ``step`` moves both copies by 2^k LSB. The sign bits
shift a whole fringe at both top speeds in all four cycles, and at rest in the
cycles whose two true steps had the same sign (two of four for ``pm`` and
``pr``, one for ``rel``); in the others the upset is a glitch of up to 975 LSB.
The lost-fringe flag rose only for bits 14 and 15 and raises no interrupt. The
full table is ``build/eco2/upsets/upset_table.rst``, one row per register,
bit, speed and cycle.

Scheme and count
----------------

Full duplication of ``rel``, ``rel_prev`` and ``step`` for copy B needs 144
flops and a 16-bit subtractor of at least 46 cells in each axis (the kit has no
full adder), 282 instances before the buffers for 144 more scan-enable and
reset loads, some 340 to 400 in all, and would still leave ``pm`` and ``pr``
shared. We took parity on ``rel_prev`` and ``step`` (formed from each
register's D nets and checked at its Q nets) and twins of ``rel[15]``,
``pm[31]`` and ``pr[31]``: five flops and 75 cells an axis. One parity over
both registers would take the same 64 XORs and save one OR gate an axis. The
error also reaches MISMATCH, INVALID and the nine settle flops, and two history
flops hold the count at zero for the error's cycle and the two after, since a
twin error shows up to two cycles before its wrong steps reach the copies and
a preset in those cycles would otherwise start the count (a case found while
the patch was written, not by the simulation). That is 15 cells more an axis.

The patch's own count (``build/eco3/final/patch.txt``):

================== ======= ==============================================================
Cell               Count   Use
================== ======= ==============================================================
``xor2_1``         198     four parity trees and three twin compares an axis (66)
``sdfrbpq_1``      21      two parity bits, three twins and two history flops an axis
``nor2b_1``        30      INVALID and the nine settle inputs, an axis
``and4_1``         6       ``INJECT.BIT`` 63 decode
``or4_1``, ``or2_1`` 3, 6  error OR, MISMATCH input
``or3_1``          3       count stop
``buf_1``          4       a settle fan-out buffer an axis, and one tap where a tree was full
total              271     none moved, resized or removed; 621 fill cells out, 396 in
================== ======= ==============================================================

The new flops went onto 18 leaves of the ungated core clock, none of them a
leaf that the clock check reserves, from 4 or 5 sinks to 5 or 6. Each follows
a neighbour on its leaf in that neighbour's chain; chains 0 to 6 now hold
1,001, 1,003, 1,003, 1,016, 1,006, 1,001 and 995 flops.

Layout runs
-----------

The first patch (262 cells, before the error history was added) built
balanced XOR trees. Its routed timing missed by 0.785 ns at the slow corner,
into ``step_parity``: ``rel - rel_prev`` is a ripple
subtraction whose bit 15 settles about 7.0 ns after the clock edge, and five
XOR levels and a long wire followed it.

.. code-block:: text

     2    0.03    0.57    0.48    7.04 ^ _089430_/Y (sg13g2_xnor2_1)
     1    0.01    0.17    0.36    7.40 ^ eco3_axis0_step_gen_x23/X (sg13g2_xor2_1)
     ...
     1    0.02    0.34    0.45    8.90 ^ eco3_axis0_step_gen_x31/X (sg13g2_xor2_1)
                                 -0.78   slack (VIOLATED)

The trees now join their inputs earliest first, with the subtractor's bits
taken to settle in order 0.27 ns apart, so that bit 15 passes one gate, and the
parity flop sits by ``step[15]``. The same path then had +0.10 ns. The second
patch routed clean, but the sign-off's netlist reader refused its netlist: the
patch had given some cells the names of their output nets, and 211 nets had no
parasitics. Cells and nets now have different names, and the script fails on a
clash. The third patch is the one signed off. Equivalence of its routed
netlist with the patched RTL (``make eco3-equiv``): EQUIVALENT (exit 0).

Sign-off
--------

``signoff run signoff/atrium_pm_eco3.toml --only logic,timing,layout -j 6``
passed every check that it ran, ``frozen`` included (clock tree, pins, pin
order and outline of ECO 2, with the 21 new flops excepted). Worst slack by
corner, against ECO 2's release run:

============================== ============== ==============
Figure                         ECO 2          ECO 3
============================== ============== ==============
setup, func, slow              +0.146 ns      +0.101 ns
setup, shift, slow             +0.224 ns      +0.224 ns
hold, func, fast               +0.103 ns      +0.102 ns
hold, func, slow               +0.334 ns      +0.334 ns
static drop, each rail         0.096%         0.096%
power, typical                 94.3 mW        94.7 mW
instances added (sign-off)     49             271
nets routed again (sign-off)   140            648
utilization                    48.21%         48.35%
============================== ============== ==============

.. code-block:: text

   Startpoint: g_axis[0].u_axis.u_capture_ram.u_macro
   Endpoint: g_axis[0].u_axis.u_capture.cap_rd_data[56]$_DFF_PP0_
                                           0.1007   slack (MET)
   ir: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal1; VSS over its 87 pin shapes on TopMetal1

The worst path is still the band 0 capture SRAM's read into its data
register, as in the base. It lost 45 ps. The wire from ``rebuffer1950`` to
the register keeps its route exactly, and its capacitance in the flow's slow
extraction rose from 0.282 to 0.294 pF, from the patch's new wires beside it.
The step parity paths are not among the worst ten.

The own checks (``make eco3-checks``) passed: reserved leaves at most 7 sinks
(none added), every clock net at most 8, reserved-leaf slew 0.050 ns at
typical; utilization 48.35%; floorplan, pin sides and register file region;
scan shift through all eight chains with the lengths above; the four-state
reset check on RTL and netlist. Each rejected its bad input.

The checks at work
------------------

``make eco3-upsets`` ran the same upsets on ECO 3, with its seven checker
flops added:

.. code-block:: text

   2388 upsets of 13 registers at 3 speeds in cycles 4800,4801,4802,4803, offset over the last 100 beats
   to cycle 8000: detected 1440, harmless 948, LASTING UNDETECTED 0, NOT SETTLED 0, FAILED RUN 0
   largest undetected offset: none
   PASS: upset injection of build/eco3/src, 661 s

======================= ======= ========= ========== ====================
Register                Upsets  Detected  Harmless   Lasting, undetected
======================= ======= ========= ========== ====================
``pm``, ``pr``          768     24        744        0
``rel``                 192     12        180        0
``rel_prev``, ``step``  384     384       0          0
``acc_a``, ``acc_b``    960     960       0          0
parity bits and twins   60      60        0          0
``check_history``       24      0         24         0
======================= ======= ========= ========== ====================

Every step path upset that ECO 2 missed now sets MISMATCH, ``irq`` and
INVALID; the copies' own upsets set MISMATCH and ``irq`` as before. An upset
of a parity bit or twin reports an error with the position intact. An upset of
a history flop, with the count already at zero, changes nothing.

.. image:: images/eco3_patch.png
   :alt: placed cells by unit, the cells of the third change in black

Not checked here
----------------

* The simulation covers axis 0 on the RTL, one upset at a time, and not the
  tracking loops or the registers after the copies, which the change leaves
  outside the scheme.
* An upset of a lower bit of ``rel``, ``pm`` or ``pr`` whose two cancelling
  steps straddle a preset load leaves the second step alone, unflagged. The
  plan lists this gap. ``make eco3-upsets-preset`` upsets every bit from four
  cycles before a preset's load to its load cycle: it finds the gap in 140 of
  1,785 upsets, at most a quarter fringe (``pm[30]`` at rest, two cycles
  before the load), and every lasting offset of a checked register keeps
  INVALID set; on ECO 2, 70 offsets of up to a fringe show no flag
  (``doc/verification.rst``, section "Upsets just before a preset").
* The kit's extra DRC rules on this revision's GDS are in
  ``runs/eco3_extra_rules.rst``.
