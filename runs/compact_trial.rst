Compact derivative: trials to global route and the frozen outline
==================================================================

The derivative (``make compact``) was synthesized from the RTL of ECO 3's
copy, sized at 60% by the outline script and laid out by the base's scripts
from its own settings. Three trials went through routing, and two variants of
the third stopped at global route. Each decided something, so each is listed
with its figures. All ran in the working checkout; the thread count is given
for each, since results repeat only at a fixed count.

Synthesis and the loop bound
----------------------------

A synthesis without any bound of its own on the loops (only the clock) gave
60,210 cells and ran the paths into the integrators to the clock's edge:
7.77 ns against 7.04 ns required in synthesis's own report, from the applied
``KI_SHIFT`` through the shifter, the integrator adder, the clamp's compare
(``integ_over``) and the load select. The base's bound of 4.4 ns on the same
RTL gives 62,075 cells. In between:

=============== ========= =========================
Loop bound      cells     worst loop arrival
=============== ========= =========================
none            60,210    7.77 ns
6.75 ns         60,252    6.74 ns
6.25 ns         59,996    6.29 ns
5.75 ns         60,325    5.83 ns
5.25 ns         60,426    5.30 ns
4.9 ns          60,667    4.77 ns
4.4 ns (base)   62,075    as in ECO 3's synthesis
=============== ========= =========================

The derivative's synthesis bounds the loops at 5.75 ns
(``tools/synth_compact.tcl``), and its repairs hold them 1.0 ns inside the
clock (``loop_reserve``).

Trials
------

========================================== ========= ========= ============== ============== ========= ========= ===========
Trial (threads)                            rows      placed    global route   global route   routed    routed    utilization
                                                     setup     before repair  after repair   setup     hold
========================================== ========= ========= ============== ============== ========= ========= ===========
1: base floorplan, density 0.70 (6)        348       +0.359    -0.320, 11 e.  -0.077, 2 e.   -0.013    +0.099    59.23%
2: capture and read-back regions (8)       346       +0.633    -0.208, 8 e.   +0.081, 8 e.   -0.112    +0.059    59.87%
3: and wider repair margins (8), frozen    346       +0.633    -0.208, 8 e.   +0.108, 1 e.   +0.061    +0.080    59.79%
3a: placement density 0.62 (5)             346       +0.663    -0.683, 7 e.   -0.882, 8 e.
3b: bands of 15 and 30 um (5)              346       +0.446    +0.039, 14 e.  +0.175, 23 e.
========================================== ========= ========= ============== ============== ========= ========= ===========

Setup is at the slow corner in the functional mode and hold at the fast
corner, both in ns, from the flow's reports (``build/compact/place/timing.rpt``,
the global-route stage's log and ``build/compact/final/timing.rpt``). "e." counts
the gcell edges over the router's adjusted capacity; every one of them had free
tracks, so none overflowed. Every routed trial had no router DRC violation, no
antenna violation and no wiring fault.

Trial 1
-------

With the base's floorplan at 60% the design routed, and the global route had
11 edges over the adjusted capacity before repair and 2 after, at the mouths of
the gaps between the macros of strips 0 and 1 and at the west end of strip 1:

.. image:: images/compact_trial1_congestion.png
   :alt: congestion before repair in trial 1, at the strip gaps

The placement picture shows the cause. Band 0 held the channel front end and
arctangent of axis 0 under strip 0, the reference channel took the column's
south-west, and half of axis 0's back end went over strip 0 into band 1. The
read-back holding register sat under strip 2 (y 1,002 to 1,179 um), and the
capture data registers of axis 0 lay at y 601 to 934 um, 300 to 600 um from
their SRAM, so the capture words of axes 0 and 1 crossed the strips through
the gaps:

.. image:: images/compact_trial1_units.png
   :alt: cells by unit in trial 1

The worst paths at global route after repair were the same two that fell short
after routing:

.. code-block:: text

   g_axis[0].u_axis.u_unwrap.z3[2] -> z4[42]                 -0.08 ns  (a 0.29 pF wire through inv_4 cells, over strip 0)
   g_axis[0].u_axis.u_capture_ram.u_macro -> cap_rd_data[62]  -0.03 ns  (a 0.36 pF wire behind the SRAM's output)

The routed design held 1,090,926 um2 of standard cells, 10.1% over the
netlist's scan area against the 11% planned, so 348 rows gave 59.23%, which
rounds to 59% and fails the utilization check. 346 rows give 59.9%, and the
settings freeze them.

Trial 2
-------

Two regions went in (``flow/readback_regions.tcl``). The capture data registers
of each axis are held in four rows just below the keep-outs under their
macro, and the read-back holding register in a 120 x 60 um region of the
column, west of strip 1's channel. With the regions first placed inside the
50% band under each macro, detailed placement failed on all 192 capture
registers (DPL-0036) at 4, 5 and 8 rows, because the router's detailed
placement keeps partial blockages free of cells altogether
(``tools/README.rst``); just below the band they placed. Placed setup rose to
+0.633 ns and global route after repair to +0.081 ns.

Routed, the design missed by 0.112 ns (TNS -0.300 ns) although the routed
repair had ended at +0.166 ns on its own parasitics:

.. code-block:: text

   g_axis[1].u_axis.u_nonlin_corr.vel_out[12] -> u_data_age.ext_pos[39]   -0.11 ns  (inv_1 into 0.13 pF, 0.67 ns slew)
   cnt[0] -> g_axis[2].u_axis.u_data_age.ext_pos[34]                       -0.07 ns
   u_readback_cdc.fab_sel_held[7] -> hold_data[44] (path delay)            -0.06 ns  (nand2_1 into 0.27 pF, 2.45 ns slew)

The repair extracts with nominal capacitance and the report reads 12% more at
the slow corner. On these weak cells driving long wires that difference came
to 0.28 ns, against 0.07 ns in the base.

Trial 3 (the frozen derivative)
-------------------------------

The derivative's settings raise the repair's margins: 25% on capacitance, 30%
on slew and 0.3 ns of setup aim after routing (0.15 in the base). The routed
repair ended at +0.308 ns and the routed report read +0.061 ns of setup and
+0.080 ns of hold. The global route had one edge over the adjusted capacity
after repair:

.. image:: images/compact_trial3_congestion.png
   :alt: congestion before repair in trial 3

.. image:: images/compact_trial3_units.png
   :alt: cells by unit in trial 3

Each capture register now sits beside its SRAM and the read-back holding
register in the column. The reference channel moved to the middle of the
column, and axis 1's channel front end to its south-west. About 350 registers
of axis 0's back end (its correction output, data age and stream registers)
still lie over strip 0 in band 1, as in trial 1, so its stream reaches its
pins through strip 0's gap. Timing is met with them there, and the narrower
bands of variant 3b left them there too.

Variants 3a and 3b
------------------

At the base's placement density of 0.62 (variant 3a) the read-back crossing,
whose select runs from the fabric's register across the column to the
capture words, missed by 0.88 ns after the repair at global route. The free
rows hold cells at 61.7%, since the bands keep no cells at all, so 0.62 leaves
the placer no room. The derivative places at 0.70.

With the bands below the macros cut from 30 to 15 um and those beside the
strips from 60 to 30 um (variant 3b), setup at global route was 67 ps better
after repair, but 23 edges stood over the adjusted capacity after repair
against 1, at the gap mouths and the strips' west ends, and axis 0's back end
stayed where it was. The bands stay as in the base.

Commands
--------

The pictures were drawn from each trial's placed DEF and its global route's
congestion report before repair:

.. code-block:: text

   python3 scripts/placement_picture.py build/compact/place/place.def units.png --lef ... --legend units.txt
   cd scripts && python3 congestion_picture.py ../build/compact/route/congestion.rpt ../build/compact/place/place.def congestion.png --lef ...

The variants ran the same make targets with ``BUILD`` and ``FLOW_SETTINGS``
pointing at a scratch folder and a copy of the settings with the one change.
