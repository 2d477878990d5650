Integration notes
=================

Atrium-PM is delivered as one hardened block, ``atrium_pm``, for the receiver
chip. This page lists what the chip needs to know to place, connect, time and
power the block. The ports and registers are in :doc:`interface`, and the
floorplan and clocking in :doc:`plan`.

Placement and pins
------------------

The block is a 3:2 rectangle. The ADC inputs and ``core_clk`` are on the west
edge, facing the ADC bank. The position streams are on the east edge, facing
the link serializer. AHB-Lite, ``strobe``, ``irq``, ``fab_clk`` and both resets
are on the north edge. The test ports are on the south edge. Signal pins are on
Metal3 (west and east) and Metal4 (north and south). The block routes signals
on Metal1 to Metal5 and draws nothing on TopMetal2, which belongs to the chip.

Revisions
---------

Every revision has the same outline, pins, clock tree and power grid. Release
1.0 hands over two of them. The base is the frozen design. The revision with the late
changes adds the loop clamp and the lost-fringe flag as patches of the base's
routed layout (``eco/``), with 148 added cells and 3 of them flops (run record
``runs/release_1_0.rst``). Nothing changes at the ports. In the registers,
``INTEGRATOR`` of every channel reads within -452,984,832 and 452,984,831 (the
clamp at 2.2254 m/s), and ``AXIS_STATUS`` gains the sticky bit 4, LOST_FRINGE,
which raises no interrupt (:doc:`interface`, section "Revision with the late
changes").

Release 1.1 adds a third revision, which puts parity and twin checks on the
step path of every axis as a patch of the flag revision's routed layout
(:doc:`plan`, section "Step path checks (third late change)"). Nothing changes
at the ports or in the register map. A check error sets MISMATCH, which raises
``irq`` where it is enabled, and INVALID, which only a preset clears, so
software must home the axis again after one. ``INJECT.BIT`` code 63, which
flips nothing in release 1.0, flips the step parity check for one cycle.

The views of each revision are built by ``make`` in ``build/views`` (base),
``build/eco1/views`` (loop clamp alone), ``build/eco2/views`` (both changes of
release 1.0) and ``build/eco3/views`` (release 1.1).

Every revision and the compact derivative then take the position wrap, a patch
of 69 cells of their routed layout, so that a position that passes an end of
its 40-bit range keeps its beats on the path modulo 2^40 (:doc:`plan`, "Output
filter"). Nothing changes at the ports, in the registers, the clock tree or
the pins. The views of the wrapped layouts are in ``build/wrap_base/views``,
``build/wrap_eco1/views``, ``build/wrap_eco2/views``, ``build/wrap_eco3/views``
and ``build/wrap_compact/views``, and these are the layouts that the chip takes.

Compact derivative
------------------

Release 1.2 adds the compact derivative, ``atrium_pm_compact``, for a later
tapeout of the chip. Its function, ports and registers are those of release
1.1's revision with all three changes, and its views, in
``build/compact/views``, carry the same module name, ``atrium_pm``. It is laid
out anew on a smaller outline, so its pins, grid and timing views differ from
those of the four other revisions, and a chip takes one or the other.

======================== ================================ ================================
Figure                   release 1.1 (ECO 3)              compact derivative
======================== ================================ ================================
die                      2,216.97 x 1,477.98 um           1,984.50 x 1,323.00 um
core                     2,201.76 x 1,462.86 um           1,968.96 x 1,307.88 um
utilization              48.35%                           59.79%
ADC pins, west, Metal3   channel 0 at y 756.00 to 802.20,  channel 0 at y 678.30 to 724.50,
                         1 at 228.48 to 274.68,            1 at 202.02 to 248.22,
                         2 at 675.78 to 721.98,            2 at 598.50 to 644.70,
                         3 at 1,203.72 to 1,249.92         3 at 1,073.10 to 1,119.30
``core_clk``, west       y 739.20                          y 661.50
streams, east, Metal3    axis 0 at y 57.12 to 278.88,      axis 0 at y 30.66 to 252.42,
                         1 at 544.74 to 766.50,            1 at 465.36 to 687.12,
                         2 at 1,032.36 to 1,254.12         2 at 901.74 to 1,123.50
north pins, Metal4       x 27.36 to 516.96, 4.8 um pitch   x 27.84 to 517.44, 4.8 um pitch
scan pins, south, Metal4 x 27.36 to 2,080.80               x 27.84 to 1,863.36
supply straps            TopMetal1, 2.2 um at 75.6 um      the same
======================== ================================ ================================

Pins are listed by their centres, in um from the die's lower-left corner. Every
pin keeps its edge, layer and order. The grid has 26 supply straps a net
instead of 29, at the same pitch and width. In release 1.4's sign-off, on the kit's cell
views, the derivative keeps +0.168 ns of setup and +0.074 ns of hold, draws
94.5 mW on the workload and drops 0.112% from its TopMetal1 pins, so the
chip's share of the 3% is as stated below (``runs/release_1_4.rst``). The port budgets are those of the
other revisions, and its Liberty views time each port from the derivative's
own clock tree.


Power
-----

The supply pins are the vertical TopMetal1 straps of the block's grid
(``VDD`` and ``VSS``), 2.2 um wide, each net at a pitch of 75.6 um, across the
whole height of the block: 29 a net in the base and its late changes, 26 in
the derivative. The chip feeds them from horizontal straps of its own on
TopMetal2, with vias wherever a TopMetal2 strap crosses a block strap of its
net. Of the specification's 3% per rail we take 0.5% for the block, from those
crossings to the cells, and leave 2.5% to the chip's grid, bumps and vias
down to the crossings. The block's share holds when the chip meets these
rules:

=============================================== ==========================================================
Rule                                            Value
=============================================== ==========================================================
TopMetal2 straps of each net over the block     at most 450 um apart, at any alignment with the block
vias at each crossing with a strap of that net  a TopVia2 array of at least five cuts, one column in the
                                                2.2 um strap (a TopMetal2 strap of 9.74 um or wider)
=============================================== ==========================================================

The sign-off's power and drop checks confirm this with the block fed only at
those crossings (``make feed-points``, ``runs/feed_points.rst``). The chip's
straps were put where they hurt most, the lowest 1 um short of a pitch above
the block's south edge, so that the south end of every block strap hangs
unfed for a whole pitch over the logic that draws the most current. At
450 um the figures are those of the layouts with the position wrap (``make
feed-points``, ``runs/position_wrap.rst``), equal to release 1.4's, and at
750 um release 1.4's (a clean checkout of ``ef68b9d``,
``runs/release_1_4.rst``), all on the kit's cell views:

=================== ============================ ============================ ==========================
Revision            VDD at 450 um                VSS at 450 um                VDD at 750 um
=================== ============================ ============================ ==========================
ECO 3 (96.8 mW)     0.285% (3.42 mV)             0.280% (3.36 mV)             0.673% (8.07 mV)
compact derivative  0.351% (4.21 mV)             0.317% (3.81 mV)             0.827% (9.92 mV)
=================== ============================ ============================ ==========================

ECO 3 draws the most power of the four revisions of release 1.1 on the same
grid, so the base, ECO 1 and ECO 2 drop less. The sign-off takes each
crossing as an ideal source on the TopMetal1 strap, so the TopVia2 array is
outside its model and must be counted in the chip's analysis. At 450 um the
busiest crossing takes 2.70 mA in the derivative and 2.23 mA in ECO 3, which
drop 1.19 mV and 0.98 mV (about 0.1%) across five cuts of 2.2 ohm each. With
every TopMetal1 pin shape fed along its whole length, as in the sign-off runs
of the releases, the block drops 0.097% to 0.112% (release 1.4).

Power on the workload
---------------------

The compact derivative draws 94.45 mW on the testbench's sustained workload at
the typical corner on the kit's cell views, in release 1.4's release run
(``make release`` in a clean checkout of ``ef68b9d``,
``build/compact/signoff_release``), split by part with
``scripts/power_by_part.py`` (``make compact-power-parts``):

==================================================== ========= =======
Part                                                 Instances mW
==================================================== ========= =======
flops                                                7,488     46.95
logic from synthesis                                 50,391    22.62
logic rebuilt by repair (``remap``)                  1,295     0.52
scan-in and scan-out gates                           16        0.00
clock tree: buffers, inverters, clock gates          2,052     17.56
repair buffers named ``rebuffer``                    6,186     3.84
other repair buffers: hold, fanout, slew, cap, ports 1,864     1.12
SRAM macros                                          6         1.85
fill, antenna and tie cells                          68,252    0.00
total                                                137,550   94.45
==================================================== ========= =======

ECO 3, the revision with all three changes, draws 96.76 mW in the same run.
With the position wrap both figures stay within 0.01 mW (94.45 and 96.76 mW,
``runs/position_wrap.rst``).
Release 1.3's sign-off, on an older copy of the cell views, gave 92.47 mW and
94.72 mW; the kit's views give 2.1 to 2.2% more in every layout
(``runs/timing_correlation.rst``). Leakage is 0.015 mW of the derivative's
figure. The clock tree and the clock pins of the flops on ungated leaves draw
whenever ``core_clk`` runs, whatever the ADC data, so the chip should budget
the whole figure for as long as the core clock runs. The sign-off gives power
only at the typical corner and on this workload, and the chip adds its own
margin for corner and activity. No later layout of the block is planned to
lower it (:doc:`plan`, section "Power" of the compact derivative).

Fill
----

The block is handed over with filler cells in every gap of its rows and
without metal fill. The chip's fill step fills the block's area with the rest
of the die, and density is checked on the chip's GDS, not in the block's
sign-off (whose DRC runs without the density rules).

Clocks and resets
-----------------

``core_clk`` is the ADC sample clock, 133.33 MHz, and the ADC data and the
strobe must be launched by it. ``fab_clk`` is the 50 MHz fabric clock and may
have any phase to the core clock. In scan shift both clocks run at 25 MHz.

Both resets are active low and asynchronous at the pins. Each is released
inside the block through its own two-flop synchronizer.

At power-on both resets must be asserted together, for at least two cycles of
each clock. The held configuration registers and the clock-domain crossings
are cleared only while both pins are low, and they start unknown until then.

After power-on either reset can be asserted alone:

* A core reset restarts tracking and the stream and returns the core to its
  reset configuration. The register file keeps its contents, and software
  applies its configuration again and presets each axis. Commands that land
  during the reset are dropped. ``core_rst_n`` is the streams' reset
  (ARESETn). The link serializer must take it too, because the beat registers
  clear asynchronously when it is asserted and a beat that meets the assertion
  is lost.
* A fabric reset returns the AHB-Lite slave, ``IRQ_ENABLE``, ``READ_HI`` and
  ``irq`` to their defaults and leaves tracking, the stream, the applied
  configuration and the held registers as they are. A master that shares
  ``fab_rst_n`` must stay idle for two fabric cycles after the reset rises, and
  core-side accesses and ``COMMAND`` end with ERROR for two more.

The exact outcomes are given in :doc:`interface`, section "Resets".

Timing budgets
--------------

The hand-off constraints (``atrium_pm.func.sdc`` and ``atrium_pm.shift.sdc``
among the views) stand alone: every port budget below is a plain number,
counted from the clock pin of one register of the routed layout whose clock
arrives at the mean of the block's registers (``-reference_pin``), and the
file sources nothing else.

Every budget counts from the mean arrival of the clock at the block's
registers, so the chip's clock tree must balance the block's clock pins with
the launching and capturing registers outside.

The block's Liberty views are written from the kit's own cell views, and the
sign-off times the same views at every corner from release 1.4 on. Its margins
at sign-off and in the flow's routed report (both from the sign-off of the
wrapped layouts, ``runs/position_wrap.rst``) differ mainly by extraction, which
gives short nets a little more capacitance in the flow
(``runs/timing_correlation.rst``):

=================== ============================== ==============================
Layout              sign-off                       flow's routed report
=================== ============================== ==============================
base                setup +0.119, hold +0.081 ns   setup +0.113, hold +0.091 ns
ECO 3               setup +0.073, hold +0.084 ns   setup +0.073, hold +0.089 ns
derivative          setup +0.168, hold +0.074 ns   setup +0.061, hold +0.080 ns
=================== ============================== ==============================

=============================== ================== ===========================================
Ports                           Clock              Budget inside the block
=============================== ================== ===========================================
``adc_data``                    ``core_clk``       input arrives 2.7 ns after the clock
``strobe``                      ``core_clk``       input arrives 4.1 ns after the clock
``pos_*``                       ``core_clk``       output valid 3.4 ns before the next clock
``ahb_*``, ``irq``              ``fab_clk``        9 ns in, 9 ns out
scan ports (shift)              both               10 ns each way
=============================== ================== ===========================================

Inputs are driven by ``sg13g2_buf_4`` (clock ports by ``sg13g2_buf_8``), and
every output drives 20 fF.

The kit has one fast model of each SRAM macro, characterized at 1.32 V and
-55 C. The block's repair, its sign-off and its fast Liberty view
(``atrium_pm_fast_1p32V_m40C.lib``) use it for the -40 C fast corner, so the
SRAM figures at that corner rest on a model 15 C colder than the corner. The
SRAM inputs need more hold at the slow corner than at the fast one, and the
sign-off checks hold at every corner.

Test
----

Scan shift needs ``scan_en`` and ``test_mode`` at 1 and both resets inactive.
The eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``core_clk`` and chain 7 on ``fab_clk``. In functional mode ``scan_out`` is held
at 0. ``test_mode`` also bypasses the reset synchronizers, so that the tester
drives reset directly.
