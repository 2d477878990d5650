Closure of the base: global route, register file, extraction and worst paths
===========================================================================

The base of the second review signed off with 153 tracks of global-route
overflow after repair, a register file in the middle of the die rather than in
the plan's north-west corner, and a flow whose last routed report (+0.190 ns of
setup) read 0.10 ns better than sign-off (+0.087 ns). This round fixed each at
its cause, froze the result as the base for the two late changes, and added
keep attributes on the nets that those changes tap. The figures below are from
the working checkout at 8 threads; the release run (``runs/release_1_0.rst``)
rebuilt the same layout from a clean checkout.

RTL
---

The only RTL change keeps, as nets of their own, the loops' four limit selects,
the unlimited integrator sum and proportional term, and each axis's sticky
clear (commit ``5dab238``), so that the late changes' layout patches find them
by name in any rebuild (review cases DR-7 and DR-13). Synthesis then gave
60,813 cells (60,685 before) and 0.20 ns of estimated slack (0.12 ns). Four
syntheses of that RTL, two of them in fresh clones beside other jobs, gave the
same netlist hash (``tools/README.rst``). Repair at global route had rebuilt one
of the kept nets (``integ_sum[31]`` of axis 0), so the floorplan stage now holds
the 83 tapped nets against repair.

Global-route overflow
---------------------

The congestion report of the second-review base listed 119 edges after repair,
all at the west ends of strips 0 and 1, and the nets on them were the register
file's held configuration and presets (``u_regs.g_axis[*].preset_lo``,
``preset_hi``, ``g_channel[*].freq``), the capture words and the positions
going to the read-back logic. The placement picture put the register file under
the west end of strip 1, so every route from it to bands 0 and 2 squeezed past
a strip's corner. Trial runs to global route, each from the same netlist:

===================================================== =============== =============== =============
Trial                                                  before repair   after repair    setup (est.)
===================================================== =============== =============== =============
second-review base (register file mid-die)             24 tracks       153 tracks      +0.213 ns
same floorplan, this RTL (8 threads)                   27              182             -0.035
register file in a north-west region (6 threads)       3               0               -0.423
  and the read-back holding register in band 1         4               17              +0.127
north-west region, 8 threads, strip gap 10 um          4               1               +0.127
north-west region, strip gap 19.2 um (this base)       5               0               +0.251
===================================================== =============== =============== =============

With the register file in its corner the crowding at the strips' west ends
went away. The one track left at 8 threads lay in the 10 um gap between strip
1's two macros, which the router used for the capture words of band 2 on their
way to the read-back logic; the gap is now 19.2 um, 40 tracks of Metal2 and
Metal4. A region for the read-back holding register in band 1 made things worse
and was dropped. The layer adjustments stay at 0.15, 0.1, 0 and 0.

.. image:: images/review3_congestion_before.png
   :alt: congestion report of the second-review base after repair

.. image:: images/review3_congestion_after.png
   :alt: congestion report of this base after repair

Red marks an edge over the adjusted capacity, orange one at it and yellow one
just below (``scripts/congestion_picture.py``). Before: the report lists 119
edges at the west ends of strips 0 and 1 and in the gaps. After: 5 edges at
capacity, none over.

The register file's placement
-----------------------------

The plan puts the register file and the AHB-Lite slave in the north-west corner
of the macro-free column, and the layout now has them there: a region of 420 x
190 um holds their 438 registers, and the floorplan check holds every one of
them inside it (its bad layout moves one out, which it rejects).

.. image:: images/review3_units.png
   :alt: placed cells of the base by unit

Flow against sign-off
---------------------

On one layout (commit ``1eda40d``) the flow's routed report read +0.205 ns of
setup (func, slow) and sign-off +0.077 ns. Sign-off's extraction takes every
cut layer's resistance from the technology LEF (20 ohm a via, 22 the contact)
and reads the slow corner with 12% more capacitance and the fast corner with
12% less. The flow had sourced the platform's wire values, which give the vias
2 ohm, before its extraction, and read one SPEF for every corner, so long wires
through many vias came out too fast. With both fixed (commit ``1e23203``) the
flow read +0.052 ns on the same layout, 25 ps under sign-off, and its repair at
detailed route now sees the vias' real resistance as well.

=============================== =============== =============== ===============
Layout                          flow, before    flow, after     sign-off
=============================== =============== =============== ===============
commit 1eda40d, setup func slow +0.205 ns       +0.052 ns       +0.077 ns
commit 1eda40d, hold func fast  +0.099 ns       +0.083 ns       +0.097 ns
this base, setup func slow                      +0.113 ns       +0.147 ns
this base, hold func fast                       +0.091 ns       +0.104 ns
=============================== =============== =============== ===============

The flow now reads 13 to 34 ps worse than sign-off, so its figures can be
taken as a bound for the late changes.

The lost-fringe flag's first patch took 0.07 ns off the selector's path into
the read-back holding register, which had kept only 0.06 ns of its 7.5 ns
crossing bound. The repairs at global and detailed route now bound those
paths 0.3 ns tighter, which left them +0.371 ns at sign-off.

Worst paths of this base
------------------------

From the sign-off run that recorded ``runs/signoff.csv``
(``scripts/worst_paths.py``). The capture SRAM's read of band 0 binds setup, its
64 data pins each feeding a flop under the strip; hold binds at the correction
table's read address and the ADC inputs, which hold repair has padded to
0.1 ns.

.. code-block:: text

   Setup, func, slow corner
      slack group        start                                              end
      0.147 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[56]  g_axis[0].u_axis.u_capture.cap_rd_data[56]/D
      0.164 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[60]  g_axis[0].u_axis.u_capture.cap_rd_data[60]/D
      0.272 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[16]  g_axis[0].u_axis.u_capture.cap_rd_data[16]/D
      0.337 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[23]  g_axis[0].u_axis.u_capture.cap_rd_data[23]/D
      0.341 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[25]  g_axis[0].u_axis.u_capture.cap_rd_data[25]/D
      0.349 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[12]  g_axis[0].u_axis.u_capture.cap_rd_data[12]/D
      0.350 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[30]  g_axis[0].u_axis.u_capture.cap_rd_data[30]/D
      0.350 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[29]  g_axis[0].u_axis.u_capture.cap_rd_data[29]/D
      0.358 core_clk     g_axis[0].u_axis.u_capture_ram.u_macro/A_DOUT[15]  g_axis[0].u_axis.u_capture.cap_rd_data[15]/D
      0.371 path delay   u_readback_cdc.fab_sel_held[6]/Q                   u_readback_cdc.hold_data[23]/D

   Hold, func, fast corner
      0.104 core_clk     g_axis[0].u_axis.u_unwrap.acc_a[13]/Q              g_axis[0].u_axis.u_corr_ram.u_macro/B_ADDR[5]
      0.104 core_clk     g_axis[1].u_axis.u_unwrap.acc_a[12]/Q              g_axis[1].u_axis.u_corr_ram.u_macro/B_ADDR[4]
      0.107 core_clk     g_axis[0].u_axis.u_unwrap.acc_a[12]/Q              g_axis[0].u_axis.u_corr_ram.u_macro/B_ADDR[4]
      0.108 core_clk     adc_data[18]                                       g_axis[0].u_axis.u_channel.x0[6]/D
      0.109 core_clk     adc_data[17]                                       g_axis[0].u_axis.u_channel.x0[5]/D
      0.110 fab_clk      ahb_hwdata[4]                                      u_regs.g_axis[1].preset_lo[4]/D
      0.112 core_clk     adc_data[31]                                       g_axis[1].u_axis.u_channel.x0[7]/D
      0.113 core_clk     g_axis[2].u_axis.u_capture.wp[4]/Q                 g_axis[2].u_axis.u_capture_ram.u_macro/A_ADDR[4]
      0.114 core_clk     adc_data[21]                                       g_axis[0].u_axis.u_channel.x0[9]/D
      0.115 fab_clk      ahb_hwdata[5]                                      u_regs.held_preset[1]/D

   Shift, worst setup (slow)   0.371 path delay  u_readback_cdc.fab_sel_held[6]/Q -> u_readback_cdc.hold_data[23]/D
   Shift, worst hold (fast)    0.104 core_clk    g_axis[0].u_axis.u_unwrap.acc_a[13]/Q -> g_axis[0].u_axis.u_corr_ram.u_macro/B_ADDR[5]

Before and after
----------------

=================================== ======================= =======================
Figure                              second-review base      this base
=================================== ======================= =======================
cells after synthesis               60,679                  60,813
global route overflow, after repair 153 tracks (119 edges)  0
register file                       mid-die                 north-west corner
setup, func slow (sign-off)         +0.087 ns               +0.147 ns
hold, fast (sign-off)               +0.095 ns               +0.104 ns
setup, func slow (flow)             +0.190 ns               +0.113 ns
loop recurrences, worst (flow)      2.624 ns                2.522 ns
arctangent rings, worst (flow)      0.270 ns                0.290 ns
utilization                         47.64%                  48.1%
=================================== ======================= =======================

Not done in this round: the rings of the arctangent keep 0.29 ns, the least of
any one-cycle path, and nothing reserves more for them; the drop of 0.10% is
still computed with every TopMetal1 pin fed (``doc/integration.rst``).
