Release 1.4: the sign-off of record on the kit's cell views
===========================================================

This run hands over release 1.4, commit ``508ce90``. Its five layouts are those
of releases 1.2 and 1.3, unchanged: the base, the loop clamp (ECO 1), the
lost-fringe flag (ECO 2), the step path checks (ECO 3) and the compact
derivative. The release changes how they are judged and written:

* Every sign-off configuration of the project includes
  ``signoff/atrium_pm.kit_views.toml`` and times the standard cells with the
  kit's own Liberty at the three corners, in place of the flow platform's older
  copy: the five release configurations, the two feed-point and the two
  extra-rule configurations (``runs/timing_correlation.rst``, section "The
  sign-off of record on the kit's views").
* ``flow/gds.py`` writes the GDS without time stamps, so a rebuild gives the
  same bytes.
* The figures of record in ``runs/signoff.csv`` are those of the kit's views.

How it ran
----------

A fresh clone of commit ``8d60872`` inside the workspace, with an empty
``build/`` (a link to a new folder under ``/var/cache``), ran the flow part of
``make signoff``: ``make final gds route-timing views eco1 eco2 eco3
eco1-views eco2-views eco3-views eco1-equiv eco2-equiv eco3-equiv compact``.
It took 17.0 minutes, its processes at 3.9 GiB. While it ran, the clone was
moved on with ``git pull`` to ``ef68b9d``, which changes only the text of the
tool item in ``signoff/pending``; no flow stage reads that file. ``make
release`` then ran the five sign-off configurations with the release bars at
``ef68b9d``, and the other checks of this release ran beside it in the same
clone.

Two earlier starts did not count. The first, at ``af16c29``, was stopped before
the sign-off runs ended, because the kit's views move power by 2.1 to 2.2% and
the derivative's setup by 0.198 ns, beyond what the ``record`` check allows
against ``runs/signoff.csv`` (2% of a figure, and 2% of the period, 0.15 ns,
for a slack). Commit ``8d60872`` recorded the kit-view figures first (``--only
timing,power --record``, two jobs each, the five side by side, about 20
minutes). The second start, at ``8d60872``, ended when its machine was shut
down, and its build folder was lost with it. This run began again from an empty
folder on the new machine.

Release 1.3 rebuilds exactly
----------------------------

================================== ==================== ====================
Result                             release 1.3          this run
================================== ==================== ====================
synthesized netlist of the base    ``c9458f62cfe2...``  ``c9458f62cfe2...``
final DEF, base                    ``0d0a1590330c...``  ``0d0a1590330c...``
final DEF, ECO 1                   ``f83556595dd9...``  ``f83556595dd9...``
final DEF, ECO 2                   ``df8fd394e8f1...``  ``df8fd394e8f1...``
final DEF, ECO 3                   ``5ce3b0cce669...``  ``5ce3b0cce669...``
synthesized netlist, derivative    ``c7872e129657...``  ``c7872e129657...``
final DEF, derivative              ``10f419d69988...``  ``10f419d69988...``
================================== ==================== ====================

The GDS without time stamps
---------------------------

========== ==================== ================================================================
Layout     GDS                  SHA-256 in full
========== ==================== ================================================================
base       ``531b5a1964d8...``  ``531b5a1964d8985e7d2a868b455c449a652811041351eecddffdb493baff8338``
ECO 1      ``ecb71a3ab88b...``  ``ecb71a3ab88b3da938a9c51b0d2a44cec1df6ee1520fc46abfac68dfa616f06d``
ECO 2      ``50dbf1e799fa...``  ``50dbf1e799fa7cf43495ab65f06f4145a924e062df82a4d374da0bdb03b4c543``
ECO 3      ``46f16dadf3b0...``  ``46f16dadf3b0e676c93412d4b9ca90340449ec7c2e9640b860d9c5d76e5f0b38``
derivative ``2cd1dcaf152c...``  ``2cd1dcaf152cbd4c5022261e6617ebd706e8d88de9874170890cc5cc3aebf379``
========== ==================== ================================================================

The working checkout's build at ``af16c29``, on the earlier machine, gave the
same five hashes, and so did the first start's clean clone there; this run's
clone gave them again on the new machine. ``make gds-repeat`` wrote the base's
GDS a second time from the same DEF and ``cmp`` found the two files equal.

To show what changed, release 1.3's GDS of each layout was written again with
release 1.3's ``flow/gds.py`` (``git show 8703313:flow/gds.py``) from this
run's final DEFs, which equal release 1.3's by hash, with the arguments of the
flow's GDS rule. ``make gds-records OLD_GDS_BUILD=FOLDER`` then compared each
pair record by record (``scripts/gds_records.py``):

========== ============ ==================================================
Layout     records      differing records
========== ============ ==================================================
base       8,875,918    1 BGNLIB and 347 BGNSTR, their time stamps only
ECO 1      8,892,565    1 BGNLIB and 347 BGNSTR, their time stamps only
ECO 2      8,902,471    1 BGNLIB and 347 BGNSTR, their time stamps only
ECO 3      8,941,163    1 BGNLIB and 347 BGNSTR, their time stamps only
derivative 8,475,912    1 BGNLIB and 344 BGNSTR, their time stamps only
========== ============ ==================================================

Every other record is equal, and the new files carry zero dates. On the earlier
machine the same comparison against the GDS files of release 1.3's own release
run, still in its clone's build folder then, gave the same counts, and the
derivative's new GDS against ``build/compact/extra_rules/atrium_pm.gds``
(``766eb53b1624...``), the very file that the extra-rule DRC of
``runs/compact_extra_rules.rst`` ran on, passed too. ECO 3's extra-rule DRC ran
on release 1.1's GDS (``runs/eco3_extra_rules.rst``), which no longer exists;
it came from the same DEF (``5ce3b0cce669...``) through the same
``flow/gds.py``, unchanged from ``19f09c9`` until this release. The extra-rule
runs therefore hold for both layouts and were not repeated. ``make
gds-records-bad`` gives the comparison a file with one byte changed in its
middle and one cut short, and it rejects both.

The layouts
-----------

.. image:: ../doc/images/atrium_pm_routed_small.png
   :alt: routed layout of the base

.. image:: images/compact_routed.png
   :alt: routed layout of the derivative

The base (top) and the derivative, as the flow's picture step draws them from
the final DEFs (``flow/picture.tcl``, 640 pixels wide). This run's clone drew
both again, and each equals the committed picture byte for byte.

Sign-off
--------

``make release`` started the sign-off runs of the base, ECO 1, ECO 3 and the
derivative together, at two jobs each, and ECO 2's when the first of them
ended. Each ended so:

.. code-block:: text

   SIGNOFF PASS atrium_pm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2: 31 passed; not applicable: rebuilt, levels, faults

=================================== ========= ========= ========= ========= ==========
Figure (release bars)               base      ECO 1     ECO 2     ECO 3     derivative
=================================== ========= ========= ========= ========= ==========
setup, func, slow                   +0.118    +0.118    +0.117    +0.072    +0.168
setup, shift, slow                  +0.282    +0.282    +0.134    +0.134    +0.347
hold, worst mode and corner         +0.081    +0.081    +0.085    +0.084    +0.074
static drop, pins fed               0.097%    0.099%    0.099%    0.099%    0.112%
power on the workload               96.26 mW  96.32 mW  96.30 mW  96.76 mW  94.45 mW
run time                            59 min    56 min    47 min    61 min    62 min
=================================== ========= ========= ========= ========= ==========

Against release 1.3's release run (``runs/release_1_3.rst``), on the same
layouts:

=================================== ========= ========= ========= ========= ==========
Move from release 1.3               base      ECO 1     ECO 2     ECO 3     derivative
=================================== ========= ========= ========= ========= ==========
setup, func, slow (ns)              -0.029    -0.029    -0.029    -0.029    -0.198
setup, shift, slow (ns)             -0.089    -0.089    -0.090    -0.090    -0.056
hold (ns)                           -0.023    -0.023    -0.018    -0.018    -0.014
static drop, pins fed (% points)    +0.002    +0.003    +0.003    +0.003    +0.001
power on the workload (mW)          +2.03     +2.03     +2.03     +2.04     +1.98
=================================== ========= ========= ========= ========= ==========

Power rose by 2.1 to 2.2% in each layout. Every move comes from the cell views,
since layouts, constraints and the workload are unchanged;
``runs/timing_correlation.rst`` traces the timing part. The worst functional
path of the base and the late changes is the capture SRAM's read, where the
kit's views reach only the clock tree, so they lose 29 ps; the derivative's
worst paths are logic paths, where the views' capacitance ranges weigh fully.
Each figure that ``runs/signoff.csv`` holds equals the report's within 0.01%,
but for one: ECO 1's ``synth_cells`` row (61,482) dates from the record of its
first revision, and its synthesized netlist now gives 61,854 (0.6% more, within
the 2% of ``record``, which passed in each run with no figure missing). The row
was left as it is for this release. ``lock`` passed in each. The runs note what
release 1.3's noted: the kit's extra DRC rules are left out at this size, the
SRAMs are black boxes in DRC and LVS, and the capture SRAM's inverted clock is
the one surviving mutant. The ``rtl`` check rests 316 to 325 of about 24,000
compare points on random cycles in the four runs of release 1.1's layouts, as
in release 1.3, and 302 in the derivative's, where release 1.3's run left
1,627. Why the derivative's count moved was not examined; the check passed in
every run.

Own checks
----------

The own checks of the five layouts (``make signoff-base-checks``,
``eco1-checks`` to ``eco3-checks`` and ``compact-checks``) ran beside the
release bars and took 6.1 minutes. Each passed, and each rejected its bad
input: clock leaves and skew, utilization (48.16%, 48.19%, 48.21%, 48.35% and
59.79%), spare sites, floorplan and pin sides, scan shift through all 8
chains and the four-state reset check. These figures equal release 1.3's, as
the layouts do.

Beside the release bars
-----------------------

=================================== =================================================================
Target                              Result
=================================== =================================================================
``make feed-points``                ``PASS feed drop: 0.285% (3.42 mV), within the block's share of
                                    0.5%`` (ECO 3), ``PASS feed drop: 0.351% (4.21 mV), within the
                                    block's share of 0.5%`` (derivative), and the check rejects the
                                    three bad reports (21.7 minutes, 2.1 GiB)
``make eco3-feed-wide``             the check fails at 0.673% (8.07 mV), over the share, as it must
``make compact-feed-wide``          the check fails at 0.827% (9.92 mV), over the share, as it must
                                    (the two side by side, 11.3 minutes, 4.1 GiB)
``make routed-slack``               no negative slack in any scene of the five routed reports
                                    (setup +0.113, +0.113, +0.112, +0.072 and +0.061 ns, hold
                                    +0.091, +0.091, +0.091, +0.089 and +0.080 ns); the bad reports
                                    are rejected
``make sram-views``                 the platform's single-port SRAM Liberty equals the kit's at the
                                    three corners but for one ``max_capacitance`` line of the same
                                    value; ``make sram-views-bad`` rejects a copy with ten times the
                                    capacitance and one with a line taken out
``make gds-records``                each GDS differs from release 1.3's in time stamps alone (above)
``make gds-records-bad``            rejects a file with one byte changed and one cut short
``make gds-repeat``                 the base's GDS written twice gives the same bytes
``make compact-power-parts``        the derivative's 94.45 mW by part, equal to the run's total; the
                                    table of ``doc/plan.rst`` and ``doc/integration.rst``
=================================== =================================================================

The drop at the chip's feed rose from release 1.3's 0.278% (3.34 mV) to
0.285% (3.42 mV) in ECO 3 and from 0.342% (4.11 mV) to 0.351% (4.21 mV) in
the derivative, with the power. The busiest feed points take 2.23 mA (ECO 3)
and 2.70 mA (derivative), against 2.18 and 2.64 mA. ``runs/feed_points.rst``
gives the whole table on the kit's views.

Memory and time
---------------

``scripts/sample_memory.py`` sampled ``make release`` every 20 s. Its processes
peaked at 33.3 GiB with the four runs side by side, and the machine at 35.0 GiB
of 47.2, with no swap at any sample; the machine's figure includes the
feed-point runs and CI, which went beside it. ``make release`` exited 0 after
103.8 minutes; release 1.3's took 149.4, with the kit-view and feed-point runs
of the working checkout beside it. The whole release run, from the flow part's
start at 11:12 to the end of ``make release`` at 13:13 UTC, took 2 hours 1
minute.

CI
--

``bash .ci/run`` in a clean clone of commit ``ef68b9d``, with an empty
``HOME``, passed all 12 steps in 510 s, beside this run's ``make release``.
The documents that came after it change no file that CI reads.

Not checked or open
-------------------

* The single-port SRAM's Liberty still comes from the flow platform's copy, a
  tool item in ``signoff/pending``; ``make sram-views`` holds that copy to the
  kit's file.
* The kit's extra DRC rules are left out, as the release bars allow at this
  size; their runs on ECO 3 and the derivative hold, as shown above.
* Which part of the kit's views raises the power by 2.1 to 2.2% was not split
  (``runs/timing_correlation.rst``).
* ECO 1's ``synth_cells`` row in ``runs/signoff.csv`` (61,482) predates its
  synthesized netlist (61,854), as above; it was not recorded again.
* The open items of release 1.3 stay open but for the GDS time stamps, which
  this release closes.
