Second review: RTL changes and the layout that carries them
===========================================================

The cases of the second review (``doc/design_review.rst``, DR-14 to DR-19)
changed the RTL after the freeze in three places: the cyclic correction now
enters the output filter's input and is read from the table in every cycle
(DR-15), every preset holds INVALID for 512 cycles (DR-16), and the crossings,
the held registers and the read-back holding register are reset only at
power-on, with a synchronous view of the core reset in the fabric (DR-17). The
injected bit number is now loaded on its command, so the last crossing that
was listed with scheme "other" is a qualified one.

Function
--------

The model's seven earlier cases came out byte-identical under the new
arithmetic, because with correction off and no preset the filter's input and
its sampling move by the same two cycles. The testbench was reworked to 12
runs: the five single-case runs became ``cases``, which left room for
``preset``, two seeds of ``fabric_resets`` and ``cyclic``. On the frozen base
RTL 9 of the 12 runs fail, each on a rule that this round changed; on the new
RTL all 12 pass (3.8 s of simulation). The sweep of fabric resets around the
commit edge of an APPLY with a PRESET (162 steps per seed) found every outcome
exactly old or exactly new.

=================================== ================== ==================
Model study (``model/studies.py``)  before             after
=================================== ================== ==================
``cyclic``, 3 nm error, +0.5 m/s    1,168 LSB peak     41 LSB peak
``cyclic``, 3 nm error, +2.2 m/s    1,254 LSB peak     21 LSB peak
``preset``, first valid beat        at the preset      514 cycles later, 0 LSB off
=================================== ================== ==================

The study ``jump`` backs the lost-fringe rule (DR-19): with any ADC phase jump
the per-cycle step of the measured phase stays at or below 0.194 fringe, while
a 24-frame window against the velocity at its start reads jumps of 0.2 to 0.4
fringe as 93 to 101% of their size and quiet tracking at most 0.013 fringe.

The correction still leaves two errors that the study shows: a bias of 65 LSB
(0.16 nm) at +-0.2 m/s, where the loop follows part of the cyclic error and the
table is read at a phase that carries it, and a 0.54 nm rms ripple at -2.2 m/s
from the beat of the cyclic error with the mixer image, which the correction
does not change.

Synthesis and outline
---------------------

The first placement of this round showed that ``flow/size_outline.py`` sized
the core anew from each netlist, which would have grown the die to 2,228.31 x
1,485.54 um. The outline is fixed at the freeze, so the settings now carry its
387 rows and the script only reports the planned utilization.

Two builds were made. The first, in the working checkout, synthesized 60,521
cells (60,141 at the freeze) with 7,462 flops to become scan flops. The
second, ``make signoff`` in a fresh clone, synthesized 60,677 from the same
input hash (``tools/README.rst``). Its layout is the one signed off below; the
first served to judge timing and routing before that run.

Layout
------

``make final gds route-timing views`` took 5 min 11 s from the netlist in the
working checkout and 8 min 3 s from the clean checkout, on 8 threads. Both
detailed routes ended with no violation and no antenna fault. The flow's
routed report (its own extraction) gave:

===================================== ================= =================
Figure (flow extraction, slow corner)  working build     clean build
===================================== ================= =================
setup, func                           +0.218 ns         +0.190 ns
setup, shift                          +0.637 ns         +1.345 ns
hold, fast                            +0.105 ns         +0.108 ns
loop recurrences, worst               2.650 ns          2.624 ns
arctangent rings, worst               0.350 ns          0.270 ns
global route overflow, before repair  12 tracks         24 tracks
global route overflow, after repair   99 tracks (85)    153 tracks (119)
===================================== ================= =================

The loop recurrences keep more than the 2.2 ns reserve for the loop clamp. The
repair's incremental routes raise the overflow, all at the strips' west ends
where the register file's wires run down to the three bands (48 tracks on 31
edges at the freeze). Each edge is one or two tracks over and none is short of
physical tracks, so detailed routing was started and found no violation. The
row in ``signoff/pending`` carries the clean build's figure.

.. image:: images/review2_routed.png
   :alt: routed layout of the clean build

Sign-off
--------

A recording run on each build (every check but mutants, gatesim, rtl, drc and
lvs, ``--record``, 12 min) passed 24 checks. The clean build's figures went
into ``runs/signoff.csv``, and ``make signoff`` then ran the whole sign-off
and the own checks on that build.

The first ``make signoff`` passed the whole sign-off run but stopped in the
own floorplan check, which found no scan chain on the final DEF: the routed
repair had built part of the ``scan_en`` tree from inverter pairs, and the
check only followed buffers back from each scan input's AND gate. The check
now follows buffers and inverter pairs, and ``make signoff`` was run again from
the start in the same clone (67 min 55 s, the flow's stages found unchanged):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 494 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  routing      6 of 6 items passed, 863 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  lvs          11 of 11 items passed, 1136 s
   PASS  rtl          7 of 7 items passed, 1137 s
           note: not a full proof: 314 of 24014 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3998 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks then passed on the same layout, and each rejected its bad
input:

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
``check_clocks.py``             PASS: clock nets of at most 8 pins, 397 reserved leaves of at most 6 sinks, worst slew 0.059 ns at typical
``check_utilization.py``        PASS, 47.64% (1,082,228 um2 of cells, 452,103 um2 of macros, 3,220,867 um2 of core)
``check_floorplan.py``          PASS: outline, strips, halos, pin sides, layers, 8 chains (1,004 to 995 and 463 flops), copies 40.8 um apart
``scan_shift.py``               PASS on all 8 chains of the routed netlist
``reset_xcheck.py``             PASS on the RTL and the routed netlist, three release orders after power-on
=============================== ===================================================================

The rtl check of the first run left 1,625 compare points to random cycles,
the second 314, on the same files, so that check's proof depth varies between
runs.

=================================== ============== ==============
Figure                              at the freeze  this layout
=================================== ============== ==============
cells after synthesis               60,141         60,679
utilization                         47.91%         47.64%
setup slack, slow, func             +0.085 ns      +0.087 ns
setup slack, slow, shift            +0.593 ns      +0.940 ns
hold slack, fast                    +0.095 ns      +0.095 ns
loop recurrences (flow extraction)  2.675 ns       2.624 ns
power on the workload, typical      95.9 mW        95.0 mW
static drop (TopMetal1 pins fed)    0.10%          0.10%
global route overflow after repair  48 tracks      153 tracks
=================================== ============== ==============

The working build read 99.1 mW and the clean one 95.0 mW, with 1.6% less cell
area (1,082,200 against 1,100,377 um2). The workload runs with correction off,
so neither figure includes the table reads that correction now makes in every
cycle.
