Static drop at the chip's feed points
=====================================

Every sign-off so far fed each TopMetal1 pin shape of the block along its
whole length, which gave 0.095% to 0.111%. The chip will feed those straps
only where its horizontal TopMetal2 straps cross them. These runs model that
feed on the two layouts that matter, ECO 3 (the highest power of release 1.1's
four revisions, 94.7 mW) and the compact derivative (92.5 mW on 26 straps a
net instead of 29), and find the TopMetal2 pitch at which the block's own drop
stays within its 0.5% share of the specification's 3%. The layouts are those
of release 1.2 (final DEFs ``5ce3b0cce669...`` and ``10f419d69988...``).

Estimate
--------

The derivation is in the plan, section "Feed of the supply straps". In short,
a TopMetal1 strap has 9.55 mohm/um, the busiest strap takes 4.86 mA in both
layouts (ECO 3 over its whole 1,478 um, the derivative mostly over its
southern 1,100 um), and a strap end that hangs unfed for a pitch p drops
r i p^2 / 2 at its tip. Against 6.0 mV less the rails' 1.15 mV (ECO 3) and
1.33 mV (derivative) this gives about 555 um and 470 um. We chose 450 um, and
750 um as a run that should break the share.

How it ran
----------

``scripts/feed_points.py`` reads the final DEF's TopMetal1 stripes of each
supply net and writes a source at every crossing with a TopMetal2 row. The
rows lie 1 um short of a pitch above the south edge and every pitch above
that, so each strap's south end hangs unfed for a whole pitch, the worst that
any alignment can give (449 and 899 um in the derivative, 449, 899 and
1,349 um in ECO 3; at 750 um a single row at 749 um). Each configuration
(``signoff/atrium_pm_eco3_feed.toml``, ``signoff/atrium_pm_compact_feed.toml``)
includes the locked limits and takes its sources from that file, and ran
``signoff run ... --only power,ir -j 2`` with its own ``--out``
(``make eco3-feed compact-feed eco3-feed-wide compact-feed-wide``), in the
working checkout on release 1.2's build. Each run took 13 to 15 minutes and
2.1 GiB. ``scripts/check_feed_drop.py`` then holds ``ir_drop_pct`` of the run
to 0.5%, after making sure that the run judged power and drop and says that
it fed each net at exactly the given points.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 861 s
           note: static, with ideal supplies: VDD at the 87 points of power.sources; VSS at the 87 points of power.sources
     drop/VDD: 0.2785 % (at most 3), 3.34 mV at clkbuf_4_3_0_clknet_band_0_core_clk (559.92, 34.527)
     drop/VSS: 0.27358 % (at most 3), 3.28 mV at _077527_ (590.435, 37.955)
   PASS feed drop: 0.278% (3.34 mV), within the block's share of 0.5%

   PASS  ir           2 of 2 items passed, 787 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 52 points of power.sources
     drop/VDD: 0.34233 % (at most 3), 4.11 mV at _058169_ (710.03, 56.368)
     drop/VSS: 0.30958 % (at most 3), 3.71 mV at _060438_ (679.146, 60.15)
   PASS feed drop: 0.342% (4.11 mV), within the block's share of 0.5%

At 750 um both layouts break the share, so ``make eco3-feed-wide`` and ``make
compact-feed-wide`` print the check's failure and go on:

.. code-block:: text

     drop/VDD: 0.65617 % (at most 3), 7.87 mV at clkbuf_4_3_0_clknet_band_0_core_clk (559.92, 34.527)
     drop/VSS: 0.63133 % (at most 3), 7.58 mV at _077523_ (584.49, 38.071)
   FAIL feed drop: 0.656% (7.87 mV) is over the block's share of 0.5%

     drop/VDD: 0.80667 % (at most 3), 9.68 mV at _078907_ (201.6, 71.326)
     drop/VSS: 0.75742 % (at most 3), 9.09 mV at g_axis[1].u_axis.u_channel.u_lowpass_i.y1[8]$_DFF_PP0_ (214.503, 75.297)
   FAIL feed drop: 0.807% (9.68 mV) is over the block's share of 0.5%

Results
-------

========================= =============== =============== =============== ===============
Pitch of TopMetal2        ECO 3, VDD      ECO 3, VSS      derivative, VDD derivative, VSS
========================= =============== =============== =============== ===============
every pin shape fed       0.096%          0.092%          0.111%          0.107%
450 um                    0.278%          0.274%          0.342%          0.310%
750 um                    0.656%          0.631%          0.807%          0.757%
========================= =============== =============== =============== ===============

The worst cells sit at the south edge, 35 to 75 um above it, at the tip of the
unfed strap ends, as the estimate assumed. The strap part of the drop grows
with the square of the pitch, as the estimate has it: from 450 to 750 um it
grows 3.0 times in ECO 3 and in the derivative, against 2.8. Scaled so from
either run, the largest pitch is about 560 to 580 um for the derivative and
640 to 670 um for ECO 3. The chip is asked for 450 um, which keeps 0.16% of
the share in reserve on the derivative. The estimate is on the safe side
(0.36% and 0.47% at 450 um), since it adds the rails' drop to the strap's and
leaves out the current that the Metal5 straps over the SRAM strips and the
Metal1 rails carry between neighbouring straps.

.. image:: images/feed_compact_450_vdd.png
   :alt: drop on VDD of the derivative fed at 450 um

The picture shows the derivative's VDD drop at each cell, dark blue at none and
red at 6.0 mV, with the feed points in white (``make feed-picture``, which runs
``scripts/drop_picture.py`` on the run's ``ir/VDD.voltage.csv``). It is the
one drawn from release 1.4's run on the kit's views (worst 4.21 mV; see the
section on those views below). The SRAM strips are grey.

The sign-off takes each crossing as an ideal source on the strap, so the
TopVia2 array between the chip's strap and the block's is outside its model.
The check reads the busiest crossing's current from the run's
``ir/NET.current.csv``: 2.64 mA in the derivative (VDD, the westmost strap,
row 449 um) and 2.18 mA in ECO 3, which drop 1.16 mV and 0.96 mV across five
cuts of 2.2 ohm. The integration notes ask the chip for at least five cuts and
to count them in its own share.

``make feed-check-bad`` gives the check three bad copies of the derivative's
report, the drop raised over the share, the drop check removed, and the note
turned back to a feed over the block's pins, and the check rejects each:

.. code-block:: text

   FAIL feed drop: 0.510% (4.11 mV) is over the block's share of 0.5%
   FAIL feed drop: the sign-off check ir did not pass (absent)
   FAIL feed drop: the run does not say that VDD was fed at its 52 points: 'static, with ideal supplies: VDD over its 52 pin shapes on TopMetal1; VSS over its 52 pin shapes on TopMetal1'

On the kit's cell views (release 1.4)
-------------------------------------

From release 1.4 the feed-point configurations include the kit's cell views, as
every sign-off configuration does (``runs/timing_correlation.rst``), and power
rises by 2.1 to 2.2%. Release 1.4's run (``runs/release_1_4.rst``, a clean
checkout of ``ef68b9d``) repeated ``make feed-points`` (21.7 minutes, 2.1 GiB)
and the two runs at 750 um (``make -j2 eco3-feed-wide compact-feed-wide``, 11.3
minutes, 4.1 GiB):

.. code-block:: text

     drop/VDD: 0.28525 % (at most 3), 3.42 mV at clkbuf_4_3_0_clknet_band_0_core_clk (559.92, 34.527)
     drop/VSS: 0.28042 % (at most 3), 3.36 mV at _088308_ (595.732, 37.62)
     VDD: busiest feed point (587.8, 449) takes 2.23 mA, 0.98 mV across 0.44 ohm of TopVia2 (outside the run's model)
   PASS feed drop: 0.285% (3.42 mV), within the block's share of 0.5%
     drop/VDD: 0.351 % (at most 3), 4.21 mV at _058169_ (710.03, 56.368)
     drop/VSS: 0.31733 % (at most 3), 3.81 mV at _060438_ (679.146, 60.15)
     VDD: busiest feed point (59.08, 449) takes 2.70 mA, 1.19 mV across 0.44 ohm of TopVia2 (outside the run's model)
   PASS feed drop: 0.351% (4.21 mV), within the block's share of 0.5%

========================= =============== =============== =============== ===============
Pitch of TopMetal2        ECO 3, VDD      ECO 3, VSS      derivative, VDD derivative, VSS
========================= =============== =============== =============== ===============
every pin shape fed       0.099%          0.093%          0.112%          0.109%
450 um                    0.285%          0.280%          0.351%          0.317%
750 um                    0.673%          0.647%          0.827%          0.776%
========================= =============== =============== =============== ===============

The pins-fed row is the release run's. The worst VDD cells are those of the
earlier runs, and each figure rose by 1 to 3%. From 450 to 750 um the strap
part grows 3.1 times in ECO 3 and 3.0 times in the derivative. Scaled by the
square of the pitch from either run, the largest pitch is now about 550 to 570
um for the derivative and 630 to 660 um for ECO 3, and 450 um keeps 0.15% of
the share in reserve on the derivative. ``make feed-check-bad`` rejected its
three bad reports again.

Not checked
-----------

* Only the south alignment was run. The north ends hang unfed for at most
  424 um (derivative) and 129 um (ECO 3) at 450 um, and draw less current.
* The base, ECO 1 and ECO 2 were not run. They have ECO 3's grid and draw
  94.2 to 94.3 mW against its 94.7 mW (96.26 to 96.32 mW against 96.76 mW on
  the kit's views).
* The drop across the TopVia2 arrays and in the chip's TopMetal2 straps is
  the chip's, and is not in these figures.
