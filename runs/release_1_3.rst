Release 1.3: release 1.2's five layouts and the hand-off for chip integration
=============================================================================

This run hands over release 1.3, commit ``7a5b2be``. Its five layouts are those of release 1.2:
the base, the loop clamp (ECO 1), the lost-fringe flag (ECO 2), the step path
checks (ECO 3) and the compact derivative. The release adds the chip's rules
for feeding the supply straps (``runs/feed_points.rst``), the trace of the
flow's timing against the sign-off's (``runs/timing_correlation.rst``), the
derivative's power by part and the review of a power plan that was not
pursued (DR-33 to DR-36), and a shorter README.

How it ran
----------

A fresh clone of commit ``3ff13a1``, release 1.2's last record, inside the
workspace and with an empty ``build/`` (a link to a new folder under
``/var/cache``), ran the flow part of ``make signoff``: every target that the
sign-off runs need, the base from RTL to GDS and views, the three layout
patches with their views and proofs of equivalence, and the derivative from
RTL to GDS and views. It took 21.3 minutes, its processes at 3.9 GiB. ``make
release`` then ran the five sign-off configurations with the release bars, and
the own checks of the five layouts ran beside it. Since the layouts are
release 1.2's, ``make release`` stands for the five sign-off runs of ``make
signoff`` in this release. In release 1.2's clone the two gave the same figures
on all five layouts, but for the seconds that the RTL simulation took.

After ``make release`` the clone was moved on with ``git pull`` to commit
``791cc42``, which adds the feed-point, kit-view and slack targets with their
scripts and sign-off configurations, the tool item in ``signoff/pending``, and
documents. Of the files that the flow's stages, ``make release`` and the five
release configurations read, only ``signoff/pending`` changed, and no flow
stage ran again. The clone then ran the checks of this release ("After the
release bars" below). A release-bar run of the derivative in the working
checkout at ``791cc42``, with the tool item in ``signoff/pending``, passed as
well (``SIGNOFF PASS atrium_pm_compact: 30 passed``, 28.3 minutes at six jobs,
17.0 GiB), so a project row of that list does not stop the release bars.

Release 1.2 rebuilds exactly
----------------------------

================================== ==================== ====================
Result                             release 1.2          this run
================================== ==================== ====================
synthesized netlist of the base    ``c9458f62cfe2...``  ``c9458f62cfe2...``
final DEF, base                    ``0d0a1590330c...``  ``0d0a1590330c...``
final DEF, ECO 1                   ``f83556595dd9...``  ``f83556595dd9...``
final DEF, ECO 2                   ``df8fd394e8f1...``  ``df8fd394e8f1...``
final DEF, ECO 3                   ``5ce3b0cce669...``  ``5ce3b0cce669...``
synthesized netlist, derivative    ``c7872e129657...``  ``c7872e129657...``
final DEF, derivative              ``10f419d69988...``  ``10f419d69988...``
================================== ==================== ====================

Sign-off
--------

``make release`` started the derivative's run and those of the base, ECO 1
and ECO 2 together, at two jobs each, and ECO 3's when the first of them
ended. Each ended so:

.. code-block:: text

   SIGNOFF PASS atrium_pm_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3: 31 passed; not applicable: rebuilt, levels, faults

=================================== ========= ========= ========= ========= ==========
Figure (release bars)               base      ECO 1     ECO 2     ECO 3     derivative
=================================== ========= ========= ========= ========= ==========
setup, func, slow                   +0.147    +0.147    +0.146    +0.101    +0.366
setup, shift, slow                  +0.371    +0.371    +0.224    +0.224    +0.403
hold, worst mode and corner         +0.104    +0.104    +0.103    +0.102    +0.088
static drop, pins fed               0.095%    0.096%    0.096%    0.096%    0.111%
power on the workload               94.23 mW  94.29 mW  94.27 mW  94.72 mW  92.47 mW
cells added by the late change      (none)    99        49        271       (new)
run time                            78 min    82 min    76 min    73 min    84 min
=================================== ========= ========= ========= ========= ==========

Each of the 87 to 93 figures of the five reports equals that of release 1.2's
release run, but for the seconds that the RTL simulation took. ``lock`` and
``record`` passed in each, the latter against the rows of
``runs/signoff.csv``. The runs note what release 1.2's noted: the kit's extra
DRC rules are left out at this size, the SRAMs are black boxes in DRC and LVS,
and the capture SRAM's inverted clock is the one surviving mutant. The ``rtl``
check rests 316 to 325 of about 24,000 compare points on random cycles in the
four runs of release 1.1's layouts, where release 1.2's run left 1,578 to
1,630, and 1,627 in the derivative's, as before. Why the count moved was not
examined; the check passed in every run.

Own checks
----------

The own checks of the five layouts (``make signoff-base-checks``,
``eco1-checks`` to ``eco3-checks`` and ``compact-checks``) ran beside the
release bars, on the clone at ``3ff13a1``, and took 10.4 minutes. Each passed,
and each rejected its bad input: clock leaves and skew, utilization (48.16%,
48.19%, 48.21%, 48.35% and 59.79%), spare sites, floorplan and pin sides, scan
shift through all 8 chains and the four-state reset check.

After the release bars
----------------------

In the clone at ``791cc42``, with the layouts of this run:

=================================== =================================================================
Target                              Result
=================================== =================================================================
``make eco3-feed``                  ``PASS feed drop: 0.278% (3.34 mV), within the block's share of
                                    0.5%`` (14.2 minutes, 2.1 GiB)
``make compact-feed``               ``PASS feed drop: 0.342% (4.11 mV), within the block's share of
                                    0.5%`` (13.0 minutes, 2.0 GiB)
``make feed-check-bad``             the check rejects the three bad reports
``make kit-views-timing``           8 timing checks pass on each: setup +0.118, +0.072 and +0.168 ns,
                                    hold +0.081, +0.084 and +0.074 ns (base, ECO 3, derivative; the
                                    three side by side, 17 minutes and 2.6 to 2.8 GiB each)
``make routed-slack``               no negative slack in any scene of the five routed reports; the
                                    bad reports are rejected
``make compact-power-parts``        the split of ``doc/plan.rst`` to the last digit, from this run's
                                    ``power/instances.tsv``
=================================== =================================================================

The feed runs give the figures of the working checkout's runs
(``runs/feed_points.rst``) to the last digit, and the busiest feed points take
2.18 mA (ECO 3) and 2.64 mA (derivative).

Memory and time
---------------

``scripts/sample_memory.py`` sampled ``make release`` every 20 s. Its
processes peaked at 37.1 GiB with the four runs side by side, an hour in, and
the machine at 38.1 GiB of 47.2, with no swap at any sample. The machine's
figure includes the feed-point and kit-view runs in the working checkout,
which went beside it (2 to 3 GiB each). ``make release`` exited 0 after
149.4 minutes, and the whole release run, flow part included, took
2 hours 51 minutes.

CI
--

``bash .ci/run`` in a clean clone of commit ``791cc42`` (the build inputs and
CI steps of the release commit), with an empty ``HOME``, passed all 12 steps in
8 min 9 s.

Not checked or open
-------------------

* The GDS files are not rebuilt byte for byte, since the writer stamps their
  headers with the time. The exact rebuild rests on the netlists and DEFs.
* The kit's extra DRC rules are left out, as the release bars allow at this
  size. They ran once on ECO 3's and the derivative's GDS in earlier releases
  (``runs/eco3_extra_rules.rst``, ``runs/compact_extra_rules.rst``), and the
  layouts have not changed since.
* The sign-off's default cell views are older than the kit's, a tool item in
  ``signoff/pending`` (``runs/timing_correlation.rst``). The release
  configurations keep them, so this run's figures are comparable with release
  1.2's.
* The open items of release 1.2 stay open but for the static drop with every
  pin fed, which ``runs/feed_points.rst`` closes, and the untraced timing
  difference, which ``runs/timing_correlation.rst`` closes.
