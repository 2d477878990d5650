Compact derivative: sign-off of the frozen layout
=================================================

The frozen derivative of ``runs/compact_trial.rst`` (trial 3, commit
``ac50551``, 8 threads) went through the whole sign-off,
``signoff run signoff/atrium_pm_compact.toml``, in the working checkout. A clean
clone of commit ``5730d3c`` rebuilt the same layout byte for byte (final DEF
sha256 ``10f419d69988...``, netlist ``c7872e129657...``).

.. image:: images/compact_routed.png
   :alt: routed layout of the compact derivative

Verdict
-------

The first run, at two jobs, passed every check but one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for atrium_pm_compact: run once with --record, and commit it
   SIGNOFF FAIL atrium_pm_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A new configuration needs its row of main figures in ``runs/signoff.csv``
before ``record`` can hold later runs to them. A second run with ``--record``, at
ten jobs alone on the machine, wrote its 14 figures (the same as the first
run's) and ended ``SIGNOFF PASS atrium_pm_compact: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` in 23.7 minutes, its processes
peaking at 17.6 GiB. The rows are committed in ``runs/signoff.csv``.

Its notes are those of the other revisions: the SRAMs are the kit's black boxes
in DRC and LVS, the kit's extra DRC rules are left out as at the other levels
(``extra_rules = false``), the ``rtl`` check is no full proof (1,627 of 24,086
compare points rest on 20,000 random cycles; ``equiv`` against the synthesized
netlist is a full proof), one of 30 mutants survives (the capture SRAM's
inverted clock, as in every revision; 29 of 30 and 20 of 20 in control logic),
and the static drop is computed with every TopMetal1 pin shape fed.

Timing
------

The worst paths of the sign-off's own timing (``scripts/worst_paths.py`` on
``build/compact/signoff_full/timing``):

.. code-block:: text

   Setup, func, slow corner
      0.366 core_clk     g_axis[1].u_axis.u_nonlin_corr.vel_out[16]/Q   g_axis[1].u_axis.u_data_age.ext_pos[39]/D
      0.403 path delay   u_readback_cdc.fab_sel_held[6]/Q               u_readback_cdc.hold_data[2]/D
      0.407 core_clk     g_axis[1].u_axis.u_nonlin_corr.vel_out[16]/Q   g_axis[1].u_axis.u_data_age.ext_pos[34]/D
   Hold, func, fast corner
      0.088 core_clk     g_axis[2].u_axis.u_stream.tdata[61]/Q          g_axis[2].u_axis.u_capture_ram.u_macro/A_DIN[61]
      0.100 core_clk     g_axis[1].u_axis.u_stream.tdata[0]/Q           g_axis[1].u_axis.u_capture_ram.u_macro/A_DIN[0]
   Setup, shift, slow corner
      0.403 path delay   u_readback_cdc.fab_sel_held[6]/Q               u_readback_cdc.hold_data[2]/D

The capture SRAM's read, the worst path of every released revision (+0.101 ns
in ECO 3), keeps 1.008 ns here, since each data register now sits beside its
macro. The worst output is ``pos_tdata[27]`` of axis 0 with 0.688 ns of its
3.4 ns budget left (0.750 ns in ECO 3), whose stream registers lie over strip
0. The flow's own routed report read +0.061 ns of setup on this layout, 0.30 ns
below the sign-off, where it had read 13 to 34 ps below on the base; the flow's
report stays the more cautious of the two.

Part of that difference was traced afterwards. The routed netlist was timed in
the timer alone, with the slow corner's views, ``constraints/atrium_pm.func.sdc``
and propagated clocks, once on the flow's parasitics
(``build/compact/final/atrium_pm_slow.spef``) and once on the sign-off's
(``parasitics/slow_1p08V_125C.spef`` of the recorded run). The port budgets
were left out of these two runs, so only register paths count:

=============================================== ============ ============ ============
Path                                            flow's SPEF  sign-off's   sign-off
                                                             SPEF         run
=============================================== ============ ============ ============
``vel_out[16]`` to ``ext_pos[39]``, axis 1      +0.092 ns    +0.168 ns    +0.366 ns
``vel_out[12]`` to ``ext_pos[21]``, axis 1      +0.062 ns    +0.199 ns    +0.442 ns or more
=============================================== ============ ============ ============

With one timer and one set of constraints, the flow's parasitics give the same
wire capacitance on the longest net of the second path (92.4 against 91.8 fF)
but every stage a few picoseconds slower, 0.08 to 0.14 ns over the path. The
rest of the difference, about 0.2 ns, lies in how the sign-off times the
layout, which was not examined.

Both loop recurrences of every channel, worst setup slack at the slow corner
in the sign-off's timing:

===================== ============ ============
Channel               integrator   phase
===================== ============ ============
reference             1.783 ns     1.891 ns
axis 0                1.671 ns     2.054 ns
axis 1                1.976 ns     2.035 ns
axis 2                1.839 ns     1.873 ns
===================== ============ ============

Every repair held them 1.0 ns inside the clock (``loop_reserve``), so a later
loop change can count on 1.0 ns; the layout leaves 1.67 ns. In ECO 3's
sign-off the worst of them kept 1.059 ns, the integrator of axis 2, whose clamp
the first late change patched in.

Static drop
-----------

.. code-block:: text

   VDD  Worstcase IR drop: 1.33e-03 V   Percentage drop  : 0.11 %
   VSS  Worstcase IR drop: 1.28e-03 V   Percentage drop  : 0.11 %

The drop is 0.111% (1.33 mV) against 0.096% in ECO 3. The grid has the same
pitch and 26 TopMetal1 straps a net instead of 29, and nearly the same current
(92.5 mW against 94.7 mW) flows on 20% less area, so each strap and each rail
between two straps carries about a fifth more current. The specification
allows 3%.

The derivative beside ECO 3
---------------------------

=================================== ===================== =====================
Figure (sign-off)                   ECO 3 (release 1.1)   compact derivative
=================================== ===================== =====================
die                                 2,216.97 x 1,477.98   1,984.50 x 1,323.00
                                    um, 3,276,637 um2     um, 2,625,494 um2
core                                3,220,867 um2         2,575,163 um2
utilization                         48.35%                59.79%
cells after synthesis               62,069                60,319
placed cells without fill           71,700                70,353
cell area                           1,105,331 um2         1,087,662 um2
wire length                         4.077 m               3.828 m
setup, func, slow                   +0.101 ns             +0.366 ns
setup, shift, slow                  +0.224 ns             +0.403 ns
hold, worst mode and corner         +0.102 ns             +0.088 ns
clock skew                          0.271 ns              0.261 ns
port skew                           0.088 ns              0.148 ns
power on the workload               94.7 mW               92.5 mW
  of it the clock                   19.2 mW               17.2 mW
static drop                         0.096% (1.15 mV)      0.111% (1.33 mV)
loop recurrences, worst             1.059 ns              1.671 ns
router violations, DRC markers      0, 0                  0, 0
=================================== ===================== =====================

The derivative has 1,750 fewer cells after synthesis than ECO 3's RTL gives
with the base's script, because its loops are bounded at 5.75 ns instead of
4.4 ns; ECO 3 itself is the base's netlist with 419 patch cells. Power falls by
2.2 mW, most of it in the clock, whose wires are shorter.

Own checks
----------

``make compact-checks`` passed every check on the routed derivative and each
rejected its bad input:

=============================== ==========================================================
Check                           compact derivative
=============================== ==========================================================
clock leaves and nets           reserved leaves at most 6 sinks, clock nets at most 8 pins,
                                reserved-leaf slew 0.066 ns at typical
utilization                     59.79% against 60%
spare sites                     14,290 to 33,399 um2 of fill beside each loop and unwrap
floorplan, pins, register file  pass, die aspect 1.5000, column 745.3 um
scan shift                      8 chains, 7,488 flops: 1,004 six times, 1,001 and 463
four-state reset check          RTL and netlist
=============================== ==========================================================

Memory
------

The run at two jobs took 82.5 minutes beside other work (two trial variants,
CI in a clean clone, and for its last 40 minutes the start of a release run),
and its own processes peaked at 10.3 GiB, sampled every 5 s by
``scripts/sample_memory.py``, 4 to 10 GiB through the run with the highest
near its 30th minute. Four such runs side by side, those of ``make signoff``
in the release run, peaked at 35.8 GiB (``runs/release_1_2.rst``).
