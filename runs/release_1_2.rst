Release 1.2: the four revisions of release 1.1 and the compact derivative
=========================================================================

This run hands over release 1.2, commit ``74a1cd8``. ``make signoff`` builds
the base from RTL to GDS and views, applies the three layout patches in turn,
builds each revision's views, proves each patched netlist equal to its patched
RTL, builds the compact derivative from ECO 3's RTL by the whole flow, runs the
five sign-off configurations and then the own checks of each. ``make release``
runs the five configurations again with the release bars.

What the release holds
----------------------

Release 1.2 (commit ``74a1cd8``) adds the compact derivative,
``atrium_pm_compact``: release 1.1's newest revision, the base with all three
late changes, built anew from its RTL by the whole flow on a 3:2 outline at 60%
utilization instead of 48%. Its die is 1,984.50 x 1,323.00 um (2.625 mm2
against 3.277 mm2, 19.9% less), with every other target of the specification
unchanged. The same scripts build it from its own settings
(``flow/settings_compact.tcl``) in its own build folder (``make compact``). The
floorplan holds each capture SRAM's data registers beside its pins and the
read-back holding register in the macro-free column, so that no capture word
crosses a strip (``doc/plan.rst``, section "Compact derivative"). The four
revisions of release 1.1 rebuild byte for byte: the netlist ``c9458f62cfe2``
and the final DEFs of the base, ECO 1, ECO 2 and ECO 3 (``0d0a1590330c``,
``f83556595dd9``, ``df8fd394e8f1`` and ``5ce3b0cce669``).

It closed:

* The compact derivative, sized from its own netlist and frozen at 346 rows
  after a trial to global route (``runs/compact_trial.rst``), routed at 59.79%
  and signed off (``runs/compact_signoff.rst``). Its own checks pass, with a new
  one of the spare sites beside every loop and unwrap (``make
  check-spare-sites``), which every revision passes too.
* The review findings DR-28 to DR-32 (``doc/design_review.rst``).
* The kit's extra DRC rules, which the release bars leave out at this size,
  ran once on the derivative's final GDS: 862 rule categories, no marker
  (``runs/compact_extra_rules.rst``).
* ``make signoff`` runs five configurations at two jobs each, at most four at
  once, and stayed inside the machine's memory with no swap in the release run
  (peak 36.3 GiB of 47.2, "Memory and time" below). ``make release`` uses the
  same schedule, and its own processes peaked at 36.2 GiB with no swap.

How it ran
----------

A fresh clone of commit ``5730d3c``, inside the workspace and with an empty
``build/`` (a link to a new folder under ``/var/cache``), ran ``make signoff``.
Its flow part, everything before the sign-off runs, took 20.7 minutes. The
sign-off runs had started when the derivative's first sign-off, in the
working checkout, failed ``record``: a new configuration has no row in
``runs/signoff.csv`` until a run with ``--record`` writes it
(``runs/compact_signoff.rst``). That run was stopped, the row was recorded and
committed (``74a1cd8``, which changes ``runs/signoff.csv`` and documents, no
input of the build), the clone was moved on to it with ``git pull``, and
``make signoff`` ran there to the end. The flow's results of the first call
stood, since none of their inputs had changed. ``make release`` ran in the same
clone afterwards ("Release bars" below).

Release 1.1 rebuilds exactly
----------------------------

================================== ==================== ====================
Result                             release 1.1          this run
================================== ==================== ====================
synthesized netlist of the base    ``c9458f62cfe2...``  ``c9458f62cfe2...``
final DEF, base                    ``0d0a1590330c...``  ``0d0a1590330c...``
final DEF, ECO 1                   ``f83556595dd9...``  ``f83556595dd9...``
final DEF, ECO 2                   ``df8fd394e8f1...``  ``df8fd394e8f1...``
final DEF, ECO 3                   ``5ce3b0cce669...``  ``5ce3b0cce669...``
================================== ==================== ====================

The derivative's netlist is ``c7872e129657...`` and its final DEF
``10f419d69988...``, the same as in the working checkout's build at 8 threads.

Sign-off
--------

The four runs of release 1.1's revisions went side by side, at two jobs each,
and the derivative's started when the first of them ended. Each ended so:

.. code-block:: text

   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` passed in each (the derivative's against its row of
``74a1cd8``). The figures of release 1.1's revisions are those of its run:
setup +0.147, +0.147, +0.146 and +0.101 ns, hold +0.104, +0.104, +0.103 and
+0.102 ns, drop 0.095% to 0.096%. The derivative's are those of
``runs/compact_signoff.rst``: setup +0.366 ns (shift +0.403 ns), hold
+0.088 ns, drop 0.111%, 92.5 mW, 59.79%.

Own checks
----------

Every own check passed on each of the five revisions, and each rejected its
bad input (five times each for the clock, utilization, spare-site,
floorplan, scan-shift and reset checks):

=============================== ============ ============ ============ ============ ============
Check                           base         ECO 1        ECO 2        ECO 3        compact
=============================== ============ ============ ============ ============ ============
utilization                     48.16%       48.19%       48.21%       48.35%       59.79%
reserved leaves, largest        6 sinks      6 sinks      7 sinks      7 sinks      6 sinks
reserved-leaf slew (typical)    0.047 ns     0.047 ns     0.050 ns     0.050 ns     0.066 ns
largest clock net               8 pins       8 pins       8 pins       8 pins       8 pins
spare sites                     pass         pass         pass         pass         pass
floorplan, pins, register file  pass         pass         pass         pass         pass
scan shift, 8 chains            pass         pass         pass         pass         pass
four-state reset check          pass         pass         pass         pass         pass
=============================== ============ ============ ============ ============ ============

ECO 2 added a flop to reserved leaves, which its check and ECO 3's allow for
(one added sink).

Release bars
------------

A first pass at the release bars was started by hand in the same clone while
``make signoff`` was ending. The derivative's, the base's and ECO 3's passed,
and ECO 1's and ECO 2's had not ended when that session stopped. ``make
release`` then ran whole, in the same clone and on the same build folder, after
``git pull`` to commit ``c44eb02``, which changes only documents after
``74a1cd8``. Every stage before the sign-off runs found its inputs unchanged,
so the five runs judged the layouts above. The Makefile's schedule started the
four runs of release 1.1's revisions together, at two jobs each, and the
derivative's when the base's ended:

.. code-block:: text

   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS atrium_pm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` exited 0 after 174.1 minutes. The four runs of release 1.1's
revisions took 91 to 96 minutes side by side, and the derivative's 83 minutes
after them. The derivative's ``record`` passed against its row, with the same
figures as its sign-off (setup +0.366 ns, hold +0.088 ns, 92.47 mW, 60,319
cells). The release bars skip the kit's extra DRC rules at this size, as every
run notes.

Memory and time
---------------

``scripts/sample_memory.py`` sampled the machine every 20 s through the second
call of ``make signoff``, which took 192.8 minutes for the five sign-off runs
and the own checks. The machine's memory in use peaked at 36.3 GiB of 47.2,
with no swap at any sample: 35.8 GiB while the four runs of release 1.1's
revisions went side by side, and 36.3 GiB while the derivative's run went
beside three release runs. One run at two jobs, the derivative's in the
working checkout, peaked at 10.3 GiB (``runs/compact_signoff.rst``), and its
release run here at 10.5 GiB. The flow part of the first call took 20.7
minutes and about 4 GiB.

The whole of ``make signoff`` thus took about 3 hours 34 minutes of wall time,
most of it in four runs of 93 to 103 minutes side by side and then the
derivative's run of about 100 minutes. Release 1.1's four runs at four jobs
took 83 minutes with a swap file; the two-job schedule stays inside the
machine's memory at the cost of time.

The same script sampled ``make release``. Its processes peaked at 36.2 GiB
with the four runs side by side, and the machine at 41.7 GiB of 47.2, with
no swap at any sample. The machine's figure includes a run of the kit's extra
DRC rules on the derivative, which went beside it
(``runs/compact_extra_rules.rst``), and short timing runs of the routed
derivative in its first twenty minutes.

CI
--

``bash .ci/run`` in a clean clone of commit ``126a6af`` (the same build
inputs and CI steps as the release commit), with an empty ``HOME``, passed all
12 steps in 9 min 50 s: the ten of release 1.1, the derivative's lock and
design file (``compact-lock``) and its flow through placement with the flow
checks, equivalence with ECO 3's RTL (EQUIVALENT) and the early sign-off run
(``compact-flow``).
After the release bars, the same in a clean clone of commit ``1735aad`` passed
all 12 steps in 9 min 12 s.

Not checked or open
-------------------

* The kit's extra DRC rules are left out of every sign-off and release run, as
  the release bars allow at this size. They ran once on the derivative's GDS
  after this run, with no marker (``runs/compact_extra_rules.rst``), as on
  ECO 3's in release 1.1.
* The open items of release 1.1 stay open: upsets that straddle a preset,
  DR-19, the clamp profile, the static drop with an ideal feed, the surviving
  mutant and the ``rtl`` check's random compare points.
* About 350 of axis 0's back-end registers lie over strip 0 in the derivative.
* The GDS files are not rebuilt byte for byte, since the writer stamps the
  library and cell headers with the time. The derivative's GDS of the working
  checkout and of this run differ only in those records, with the same digest
  once they are left out. The release's exact rebuild rests on the netlists and
  the final DEFs above.
