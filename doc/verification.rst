Verification
============

Atrium-PM is checked against two references. The plan's section "Datapath
arithmetic" (:doc:`plan`) defines every core register bit for bit, and the
interface (:doc:`interface`) defines what the ports and registers show,
including the outcome of requests that meet on one resource. A reference model
in ``model/`` implements the arithmetic, and we use it twice: once to show what
the arithmetic achieves against the true stage position, and once to write the
vectors against which the testbench compares the RTL bit for bit. The
testbench judges everything else at the ports from the interface alone, without
looking inside the design. Gate netlists get two checks of their own, a scan
shift through every chain and a four-state reset check. The sign-off command
adds line and branch coverage and mutant runs on top of the same testbench.

Reference model
---------------

The model (:doc:`model`) holds every register of the core clock domain and
steps them one cycle at a time, so each of its registers can be compared with
the RTL's. Its studies measure the position error of the arithmetic against the
optical phase of synthetic stage motions with ADC noise. These are the figures
that the design review asked for:

* zero drift over 10^6 samples at 1 m/s (finding DR-1), in :doc:`model`,
  section "Zero drift (DR-1)",
* the peak position error at -2.2, 0 and +2.2 m/s and over the speed sweep, and
  the image attenuation of the I and Q path (DR-2), section "Speed sweep and
  image (DR-2)",
* the data-age extrapolation at every value of ``d``, at both top speeds and
  under acceleration (DR-14), section "Data age",
* the split frequency away from 20 MHz (DR-4), section "Reference offset
  (DR-4)",
* a cyclic error of 3 nm with correction off and on, before and after the
  correction moved ahead of the output filter (DR-15), section "Cyclic error
  correction",
* the settling of the output filter after a preset (DR-16), section "Preset",
* phase jumps of the input against a per-sample and a windowed step test
  (DR-19), section "Phase jumps",
* lock from reset and the open-loop margins of the reset gains, section "Loop
  gains".

The model and the RTL follow the same definition, so a comparison between them
shows that the RTL does the plan's arithmetic. It cannot show that the
arithmetic is right. That is the job of the studies above, and the remaining
error that they found is stated in :doc:`model`, section "Remaining error".

Test cases
----------

``python3 model/gen_cases.py`` writes the eight cases of :doc:`model`, section
"Test cases", into ``tests/cases/``. Each has a stimulus file (ADC words and
strobe of every cycle), a beats file (every beat of every axis) and an info
file. The info file holds ``INTEGRATOR`` and ``PHASE`` of every channel in the
first cycle after the case, and the case's APPLY commands with their ``FREQ``,
``LOOP`` and ``AXIS_CTRL``. The case ``cyclic`` also has a table file with the
256 entries of every axis.

Every case ends with 64 cycles of zero ADC words. In all eight cases the first
ten of them drain every loop, after which the loop error and the proportional
term stay 0.
From the end of the case on, each integrator therefore holds the value in the
info file, and each phase advances by ``FREQ`` plus that integrator in every
cycle. The testbench drives zero words after the case too, so it can compare
both registers with the model at any later time. The generator refuses a case
whose loops still hold a sample at its end (seen to fail with a tail of 4
cycles) or whose tracked axes leave the optical position by more than 0.02
fringe.

Testbench
---------

The testbench is ``tb/atrium_pm_tb.sv`` with four include files.

=========================== =================================================================================
File                        Content
=========================== =================================================================================
``tb/atrium_pm_tb.sv``      top, options, clocks, failure reporting
``tb/bench_core.svh``       case files, ADC and strobe drive, core reset tracking, stream checks
``tb/bench_ahb.svh``        AHB-Lite master with a second slave on the bus, protocol monitor
``tb/bench_registers.svh``  register map, read-back checks against the stream, capture, table and preset checks
``tb/bench_runs.svh``       the runs, chosen by ``+test=NAME``
=========================== =================================================================================

The core clock runs at the period that ``+period_ns`` gives (7.5 ns in
sign-off). The fabric clock runs 0.05 to 0.35% slow, by seed, from a seeded
start phase, so its edges sweep across the core cycle during a run. Cycle 0 is
the cycle that starts at the second rising core edge after ``core_rst_n``
rises, and the bench plays sample ``n`` of the case in cycle ``n``. ADC words
and the strobe are random while the core is in reset.

Every run applies these checks throughout:

* ``pos_tvalid`` is high exactly in the cycles with ``n mod 4 = 2`` from cycle
  2 on and low during a core reset, and no stream bit is ever unknown.
* Every beat of every axis is compared with the model's beat. The velocity and
  ``tuser[0]`` must be equal always, and every strobe beat of the model must be
  explained by the strobe column of the stimulus. The position must be equal,
  or, after a preset or while correction runs over a table of one word, differ
  by one constant that the bench learns and then holds exactly (see below).
* ``tuser[1]`` follows the model, or the run's expectation after a preset, an
  injection or a short reset. After a preset it must be set on every beat up to
  511 cycles after the earliest landing that the bus allows, and clear (unless
  a mismatch is expected) from 511 cycles after the latest. Only the beats in
  between may carry either value.
* A ``POSITION_LO`` and ``READ_HI`` pair must equal a regular beat of the read's
  window. A read whose window holds only strobe beats is counted as open.
* The AHB-Lite monitor checks the two-cycle ERROR response, an idle OKAY
  whenever no transfer of the block is in its data phase, the idle response
  during a fabric reset and known values on every fabric output.
* After the case, ``INTEGRATOR`` of every channel must equal the info file,
  the velocity of the last beat must equal bits 31:8 of the difference of the
  integrators read, and each of two ``PHASE`` reads of every channel must equal
  the model's phase in one cycle of the read's window. The read-back takes its
  value in the cycle in which the request arrives, which the interface leaves
  open, so the window runs from the start to the end of the transfer, about 15
  core cycles.

A run fails when it compares no beat, matches no position read or matches
fewer than 12 loop register reads. The workload run prints ``FIGURE
position_interval_cycles N``, the longest gap between two beats of any axis,
and fails unless it is 4.

Runs
~~~~

The sign-off command allows twelve runs, so ``cases`` plays five cases one
after the other, each from its own power-on and with the same checks as a run
of its own. The beat counts are those of the run named in "Results" below,
summed over the three axes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 8 10

   * - Run
     - Case
     - Drives and checks
     - Beats
     - Finding
   * - ``workload``
     - ``workload``
     - ID, BUILD, status and position reads, INTEGRATOR and PHASE reads, table
       writes read back with one wait state, freezes with capture read-back,
       APPLY of the reset values, and the beat interval. After the case, the
       arrival cycle of 48 PHASE reads against the fabric edge that sent them
     - 15,048
     - DR-1, DR-2
   * - ``cases``
     - ``speed_neg``, ``speed_zero``, ``speed_pos``, ``ref_offset``,
       ``full_scale``
     - position and status reads while the axes ramp to -2.2 m/s, at rest, to
       +2.2 m/s and with a 20.1 MHz split, and one integrator that must end at
       full scale. In ``speed_neg`` and ``speed_pos`` every axis must have at
       least one strobe beat of each ``d`` compared while it moves at 95% of
       full speed or more, and the run prints the counts
     - 33,990
     - DR-2, DR-4, DR-7, DR-14
   * - ``resets``
     - ``workload``
     - Fabric resets during a core-side read after one and after two transfers,
       and while a held write waits behind a COMMAND, with held registers read
       back afterwards and accesses on the first three edges after each. The
       table rule after a fabric reset alone. Core resets at eight times into
       a position read, and during a held write and a COMMAND write that wait
       behind a COMMAND that has not landed, with accesses during them and in
       the first fabric cycle after. A 0.3-cycle core reset after a preset.
       Core resets in test mode, one of them between two core edges after a
       PRESET, and 24 power-on reset pulses in test mode. Core resets right
       after the address phase of a position read, with ``XSTATUS.READ_BUSY``
       read through the reset
     - 35,793
     - DR-5, DR-8, DR-17, DR-18
   * - ``inject``
     - ``workload``
     - INJECT of bits 5, 39, 0, 50 and 17 with and without a preset, status,
       ``irq``, IRQ_ENABLE and CLEAR, and INJECT with PRESET in one write,
       while the position runs on
     - 15,048
     - DR-3
   * - ``preset``
     - ``workload``, then ``speed_pos`` and ``speed_neg`` with the position wrap
     - INVALID on the stream and in ``AXIS_STATUS`` around presets at speed:
       one after a core reset, two about 415 cycles apart (the second while
       INVALID is still set), and one with INVALID clear. In the revisions
       with the position wrap, presets that carry every axis across the top
       and the bottom end of the range
     - 15,048; 27,144 with the wrap
     - DR-16, DR-37
   * - ``config`` seed 1
     - ``speed_zero``
     - back-to-back writes with changing held data around APPLY of the reset
       values, COMMAND writes that must wait, FREEZE with RUN, and a preset
       followed at once by other writes
     - 6,048
     - DR-6
   * - ``config`` seed 2
     - ``workload``
     - the same at another phase and rate of the fabric clock
     - 15,048
     - DR-6
   * - ``fabric_resets`` seeds 3 and 4
     - ``workload``, twice
     - Fabric reset pulses at swept times around the commit edge of a COMMAND
       that carries an APPLY and a PRESET, while tracking at speed, and of an
       APPLY of a new ``FREQ`` after the case
     - 30,096 each
     - DR-17
   * - ``table_capture``
     - ``workload``
     - the register map (errors, sizes, read-only registers, IDLE and BUSY, a
       stalled bus), the table rule, correction on axes 0, 1 and 2 over tables
       of one word, and the capture rule and read-back
     - 15,048
     - none
   * - ``freq_apply``
     - ``freq_apply``
     - two APPLY commands landed in the case's cycles, each met by a fabric
       reset after its commit edge, a ``FREQ`` other than the reset value, a
       step of the split frequency, and gains that drive every integrator and
       proportional term into both limits. After the case, capture reads
       against FREEZE and RUN, and INVALID after a preset, both in known cycles
     - 6,858
     - DR-7, DR-17
   * - ``cyclic``
     - ``cyclic``
     - tables written while the core is held in reset, correction applied on
       every axis in the case's cycle, and the corrected stream compared bit
       for bit
     - 4,965
     - DR-15

The arctangent ring (DR-9) is compared with the model through the residual in
every beat of every run.

How ``freq_apply`` and ``cyclic`` land an APPLY in a given cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model needs the landing cycle of each APPLY, and the configuration crossing
decides it. We measure it instead of assuming it. In these runs the fabric
clock is exactly 20 ns, so the two clocks repeat their alignment every 60 ns.
The ADC words of both cases are 0 until cycle 600, so every loop runs free and
``PHASE`` steps by the reset ``FREQ`` up to the landing cycle and by the new
``FREQ`` after it. One ``PHASE`` read then fits exactly one landing cycle, and
the bench fails unless it does. The bench resets the core, places the new cycle
0 so that a write at the same clock alignment lands in cycle 64, writes again,
and (in ``freq_apply``) reads ``PHASE`` once more to confirm cycle 64. The
second APPLY is written a multiple of three fabric cycles later and lands 8k
core cycles later, in cycle 7,000. Every beat after it must still equal the
model's. With the second landing moved by 8 cycles in the info file, the run
failed at the first beat that followed it.

In ``freq_apply`` a fabric reset pulse starts 2 ns after the commit edge of
the first APPLY of the second start and 6.5 ns after that of the second APPLY.
Both transfers must still land in their cycles, so ``PHASE`` and every beat
after them stay the model's, and the held ``FREQ`` must read back on the first
edge that is served after the reset.

The APPLY of ``cyclic`` keeps ``FREQ`` and only turns correction on, so
``PHASE`` cannot show where it lands. The calibration start therefore applies
``FREQ`` 0x275C_28F6 instead, and the second start writes the 768 table
entries, the case's ``FREQ``, ``LOOP`` and ``AXIS_CTRL`` while the core is in
reset. In the dark cycles the fringe phase is 0, so the filter input steps by
entry 0 of each table at the landing, and a landing one cycle off changes the
beats that follow.

INVALID around a preset
~~~~~~~~~~~~~~~~~~~~~~~

The run ``preset`` checks the rule of :doc:`interface`, section "Errors", on
every beat. If a preset loads the copies at the end of cycle L, the beat of
cycle b carries INVALID of cycle b - 1, so the first flagged beat after INVALID
was clear lies in cycle L + 2 to L + 5, and the last one in cycle L + 509 to
L + 512. The interface leaves the landing cycle open, so the bench bounds L in
two more ways. The bus gives the cycles of the commit edge and of the
acknowledge. The first beat that leaves the old position gives L + 20 to
L + 23, because the new accumulator reaches ``z4`` in cycle L + 8 and ``z4`` of a
cycle with ``cnt = 2`` leaves in the beat 12 cycles later. A strobe beat carries
a position latched earlier, so only a regular beat that still shows the old
position bounds L from below. Every ``AXIS_STATUS`` read, issued back to back
from the preset to 700 cycles after it, must show INVALID of one cycle of its
window for a landing within these bounds.

On the RTL of the run in "Results", the three parts gave the following.

============================== ==================== =============================== =============
Part                           L from the bounds    Flagged beats (cycles)          Beats flagged
============================== ==================== =============================== =============
after a core reset             4,239 to 4,242       from the reset to 4,754
two presets                    4,993 to 4,994,      4,998 to 5,918                  231
                               5,407 to 5,410
one preset, INVALID clear      6,161 to 6,162       6,166 to 6,670                  127
============================== ==================== =============================== =============

With the base RTL, which cleared INVALID in cycle L + 1, the run fails in all
three parts.

Position across the ends of the range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the revisions with the position wrap the run ``preset`` goes on with
``run_position_wrap`` (``+test=position_wrap`` runs it alone). In case
``speed_pos``, with every axis at +2.2 m/s from about cycle 4,200, the bench
presets each axis to the position, taken from the model's beats, that reaches
+2^39 - 1 about 800 cycles after the load, and in ``speed_neg`` to the one that
reaches -2^39. It learns the offset between the stream and the model's beats
after the preset, checks it against the preset value, and from then on compares
every beat bit for bit with the model's beat plus that offset, modulo 2^40, so
every beat is held to the optical position moved by the preset. It fails unless
each axis's stream crosses the end with INVALID clear and the offset learned.

On the wrapped base and ECO 3 the copies loaded in cycle 4,239 to 4,246 and the
stream crossed the end in the beat of cycle 5,038, 280 cycles after INVALID
cleared, on every axis in both cases. On the base's own RTL the run fails at
the crossing (``make wrap-bench-old``): the first misplaced beat, in cycle
5,006, reads 7ffbfcf6f4 where 7ffffcf6f4 is due, and the bench stops after 20
errors in ``speed_pos``.

Landing and arrival cycles after the case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everywhere else the bench knows the landing cycle of a command and the arrival
cycle of a read only within the window of the transfer. After the case of
``freq_apply`` it finds both to the cycle, with the clocks at the alignment
described above. The loops are quiet then, so an APPLY of a new ``FREQ`` shows
its landing cycle in ``PHASE``, and every other bit of the same ``COMMAND``
lands in that cycle. A ``PHASE`` read shows its own arrival cycle. A read sent
three fabric cycles after another at the same alignment arrives exactly eight
core cycles later, so the bench repeats each read as a ``PHASE`` read a
multiple of three fabric cycles later and takes the arrival cycle from it.
This assumes that every read of the read-back crossing arrives the same number
of cycles after it is sent, whatever it reads. The interface has one crossing
for all of them and does not say otherwise.

The run makes two checks with these cycles.

* For each axis, a ``COMMAND`` carries an APPLY and a FREEZE of the axis, and
  a read of one of the eight newest capture entries follows one or two fabric
  cycles later, at each of the three alignments. A RUN follows in the same
  way. A read that arrives after a FREEZE has landed must return the entry,
  which must be the beat written 256 - i beats before the freeze, and a read
  that arrives after a RUN has landed must end with ERROR. A read that arrives
  in the landing cycle itself may get either answer. The run fails unless
  every axis has a read of each kind that arrives one or two cycles after the
  landing.
* A ``COMMAND`` carries an APPLY and a PRESET of every axis. INVALID is then
  set up to cycle D + 512, where D is the landing cycle, and only when D mod 4
  = 1 does a beat (that of cycle D + 513) carry the last set cycle. The bench
  tries the three alignments until one lands the preset in such a cycle, and
  fails if none does. Every beat from cycle D + 3 to D + 600 must then carry
  ``tuser[1]`` set up to the beat of cycle D + 513 and clear from D + 517.

On the RTL of the run in "Results", every axis had, for FREEZE and RUN alike,
three reads that arrived in the landing cycle, one two cycles after it and two
three cycles after it. The preset landed in cycle 12,541 on the first try. In
both simulators the figures were the same.

Arrival cycle against the fabric edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the case, ``workload`` checks the arrival window of the read-back
crossing as :doc:`interface` states it in "Clock domain crossings". The fabric
clock of that run is 20.07 ns, so its edges drift across the core cycle by
0.07 ns per fabric cycle. We split the core period into 24 bins of 0.3125 ns by
the time from a fabric edge to the next rising core edge. Each read is a single
``PHASE`` read whose address phase is placed on the next fabric edge that falls
in a bin still short of reads, first until every bin has one and then two. The
crossing is idle at each of them, so the edge that takes the address phase
launches the request. The value read gives the arrival cycle, as in the checks
above, and the bench counts core edges from the launching edge to the start of
that cycle. It must be the second, or the third when the fabric edge came less
than 2 ns before the first. Edges within 0.1 ns of a core edge are left out,
because their order in a zero-delay simulation is a race between the two
clocks. The run also fails when no fabric edge for a bin that lacks a read
comes within 400 fabric cycles, when the sweep runs out of the quiet tail, or
when a read fits no cycle or more than one.

On the RTL of the run in "Results", the 48 reads had their fabric edge 0.166 to
7.306 ns before the next core edge, and every one arrived at the second core
edge. Both simulators gave the same figures. A zero-delay simulation cannot
miss an edge, so the branch of the window that allows the third edge is never
exercised.

Fabric resets against the configuration crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step of ``fabric_resets`` writes ``PRESET_LO``, ``PRESET_HI``, ``AXIS_CTRL``
and ``INJECT`` of one axis and ``FREQ`` and ``LOOP`` of its channel, then a
``COMMAND`` with APPLY and the axis's PRESET, and asserts ``fab_rst_n`` from
19 ns before to 49 ns after the edge that commits that write, spread by the
golden ratio over the steps. Over a run the assertions fall in every quarter of
the core cycle, 10 to 33 times each. The tables hold zeros and the APPLY toggles the
axis's CORR_EN, so the stream stays the model's while ``CORR_STOPPED`` shows
the applied value. With INVALID clear before the step, INVALID shows whether
the preset loaded. After the reset the bench requires:

* the access on the first served edge (a held ``PRESET_LO`` read) and every
  held register read back as written, and ``IRQ_ENABLE`` at its reset value,
* CORR_EN applied as written exactly when INVALID is set, never one without the
  other,
* the transfer landed when the reset came more than 0.5 ns after the commit
  edge, and not when it came more than 0.5 ns before,
* when nothing landed, every beat since the COMMAND at the old position with
  ``tuser[1]`` clear, and when it landed, INVALID for 512 cycles and a new
  constant offset that the preset value explains,
* the other two axes compared exactly throughout.

After the case each step writes a random ``FREQ`` and ``LOOP`` of one channel
and meets an APPLY with a reset in the same way. Two ``PHASE`` reads must fit
exactly the old ``FREQ`` or a landing of the new one within the transfer, and a
plain APPLY afterwards must land the written ``FREQ`` if the first did not.
Each run has two passes with different pulse times, the second after a core
reset.

Core resets during accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``resets`` a core reset meets a ``POSITION_LO`` read 2 to 100 ns after its
address phase, eight times. The read must end with ERROR, or with OKAY and a
word that equals one of the last eight beats before the reset or the regular
beat that was about to leave, never the cleared word. A held-data write and a
``COMMAND`` write that wait behind a ``COMMAND`` that has not landed meet a core
reset 4 ns after the edge that commits the first ``COMMAND``, and the ``COMMAND``
write again 24 and 44 ns after it.
The held write must end with OKAY, the ``COMMAND`` write with ERROR or OKAY. The
commands of both (a FREEZE and a PRESET each) must be dropped, so no axis
freezes and INVALID of both preset axes is still set 700 cycles after the
reset.

Up to eight more core resets come 1 ns after the address phase of a
``POSITION_LO`` read. When no rising core edge lies between the two, the core
cannot have answered the read before the reset, and the interface has it
answered once the core runs. ``XSTATUS.READ_BUSY`` must then read 1 in twelve
reads during the reset and once more just before it ends, and must clear
within 20 reads after the core leaves reset. The run stops after three such
resets and fails with fewer. In the run of "Results" the first three
qualified.

Gate-level checks
-----------------

``flow/checks.mk`` runs two scripts on the placed netlist, each with a run on a
broken input that must fail.

========================= ======================================================================================
Target                    Check
========================= ======================================================================================
``scan-shift``            ``scripts/scan_shift.py`` shifts two patterns through each of the eight chains in shift
                          mode and compares every bit at ``scan_out``
``scan-shift-bad``        the same on a copy with chain 3 cut, which must fail on chain 3 alone
``reset-xcheck``          ``scripts/reset_xcheck.py`` resets the RTL and the netlist from an unknown state with the
                          resets together, the core first and the fabric first, and requires known values on
                          ``pos_tvalid``, ``pos_tuser``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` once they act
``reset-xcheck-bad``      the same on an RTL copy without the reset of the frame counter, which must fail on
                          ``pos_tvalid`` in all three scenarios
========================= ======================================================================================

On the placed netlist of 2026-12-20 00:53 UTC, all eight chains (7,311 flops)
shifted without a mismatch or an unknown bit, the cut chain 3 failed with 1,014
mismatches while the other seven passed, all six reset runs passed, and the RTL
without the counter reset failed on ``pos_tvalid`` in every scenario
(``make BUILD=build/vb/gl CHECK_NETLIST=build/place/place.v
SCAN_CHAINS=build/place/scan_chains.txt scan-shift scan-shift-bad reset-xcheck
reset-xcheck-bad``, 17 s).

Results
-------

The figures below come from ``signoff run signoff/atrium_pm.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/mutants_latency``, run on
2026-12-20 at 09:38 UTC on the working tree of that time, 4 minutes 21 s in all.

====================== ============================================ ===================
Check                  Result                                       Bar
====================== ============================================ ===================
bench                  12 of 12 runs pass, 4.8 s of simulation      under 40 s
beat interval          4 cycles                                     4
====================== ============================================ ===================

The other counts of that run were these.

============================================================ =========================================
Count                                                        Result
============================================================ =========================================
strobe beats at full speed, ``speed_neg``, ``d`` = 0 to 3    8, 4, 5, 3 (axes 0, 1), 8, 4, 4, 3 (axis 2)
strobe beats at full speed, ``speed_pos``, ``d`` = 0 to 3    5, 7, 2, 4 (axis 0), 4, 7, 2, 4 (axis 1),
                                                             4, 7, 2, 3 (axis 2)
fabric resets against APPLY and PRESET, seed 3               162: 42 more than 0.5 ns before the commit
                                                             edge (none landed), 2 within 0.5 ns (none
                                                             landed), 118 after (all landed)
fabric resets against APPLY and PRESET, seed 4               162: 36 before (none landed), 3 within
                                                             0.5 ns (2 landed), 123 after (all landed)
fabric resets against an APPLY of ``FREQ``, both seeds       96: 25 before (none landed), 2 within
                                                             0.5 ns (1 landed), 69 after (all landed)
position reads that met a core reset                         3 ended with ERROR, 5 with OKAY
``COMMAND`` writes that waited at a core reset               1 of 3 ended with OKAY
core resets before the first core edge after a read          3 of 3 attempts
============================================================ =========================================

All twelve runs also pass in the four-state simulator of ``tools/sim.mk`` on
the same RTL and bench (with the SRAM models that the sign-off command builds
and ``+period_ns=7.5``), with the same beat and read counts and no warning.

The bench as it stood before the checks of "Landing and arrival cycles after
the case" and the ``READ_BUSY`` resets were added, on the base RTL as frozen
before the changes of the second design review, passes
``workload``, ``cases`` and ``table_capture`` and fails the other nine runs.
``resets`` and ``freq_apply`` fail on held registers that a fabric reset
returned to their defaults, and ``freq_apply`` also on an APPLY that a fabric
reset after its commit edge dropped. ``inject``, ``config``, ``preset`` and
``fabric_resets`` fail on INVALID, which cleared at the preset, and
``fabric_resets`` then also on dropped commands. ``cyclic`` fails on the
correction added after the output filter. That comparison was not repeated
with the present bench.

Coverage and mutants come from the same run.

====================== ============================================ ===================
Check                  Result                                       Bar
====================== ============================================ ===================
line coverage          985 of 985 lines (100%)                      90%
branch coverage        542 of 542 branches (100%)                   90%
mutants, all modules   29 of 30 caught (96.7%), 1 set aside         85%
mutants, control       20 of 20 caught (100%)                       70%
====================== ============================================ ===================

Mutant survivors
~~~~~~~~~~~~~~~~

The first mutant run on the RTL of the second design review left six survivors. Two of
them were ``sync_meta`` and ``sync_out`` of the configuration request
synchronizer left out of the power-on reset. In functional mode the power-on
reset lasts two cycles of each clock, which flushes both flops, so only a
power-on reset in test mode, where the reset synchronizers are bypassed, can
leave the old toggle in one of them. The core then sees a request that nobody
sent, and its acknowledge makes ``XSTATUS.CFG_BUSY`` read 1 for a moment. The
``resets`` run now ends with 24 power-on reset pulses of 2 ns in test mode,
each one transfer after the last, and reads ``XSTATUS`` on the twelve fabric
edges after each pulse. Both mutants are caught in the run above. (In the base
RTL a core reset cleared the same flops, and a core reset in test mode caught
them.)

An earlier run (``signoff run signoff/atrium_pm.toml --only
lock,design,bench,mutants -j 4 --out build/mutants_try``, 08:47 UTC on the
same RTL) left four survivors of three kinds, 28 of 30 and 18 of 20 caught.
The sign-off command refuses a bench that reaches inside the design, so none
of them can be answered by an assertion on an internal signal, and every new
check works at the ports. The capture read of axis 1 that decided in the two
cycles before its arrival is now caught by the capture reads of
``freq_apply`` (see "Landing and arrival cycles after the case"). The two
mutants that invert ``core_seen`` of the read-back crossing, at its flop and
at its use in ``core_arrive``, make every request arrive one cycle later. They
survived the next run as well (``--out build/mutants_after``, 09:12 UTC, 28 of
30 and 19 of 20 caught), because the interface then fixed no arrival cycle
against the bus. It now states the arrival window, and the arrival sweep of
``workload`` (see "Arrival cycle against the fabric edge") catches both in the
run above. One survivor remains. The present bench was also run on hand-made
copies of the RTL with these changes, and only the copy with the SRAM clock
inverted passed every run.

================================================ =======================================================================
Mutant                                           What was tried, and why it cannot see it
================================================ =======================================================================
clock of axis 0's capture SRAM inverted          The SRAM then latches on the falling edge, half a cycle earlier, with
                                                 inputs that flops set at the rising edge, so it makes the same writes
                                                 and reads in the same order. The capture reads of ``freq_apply`` put a
                                                 read two cycles after a FREEZE and a RUN in known cycles, and pass with
                                                 the clock of every capture SRAM inverted. The order changes only when
                                                 a core reset falls between a falling and the next rising edge, and the
                                                 extra write then lands in an entry that the interface leaves undefined
                                                 after the reset.
================================================ =======================================================================

Seen to fail on purpose
~~~~~~~~~~~~~~~~~~~~~~~

Each new check was run once on an input that must fail it, in a scratch copy
of the RTL or the bench outside the repository. The last five rows are
copies of the RTL that passed every run of the bench as it stood before the
checks of "Landing and arrival cycles after the case", the ``READ_BUSY``
resets and the arrival sweep were added. The first four of them now fail.

============================================================= ====================================================
Input                                                         Result
============================================================= ====================================================
``speed_zero`` counted as a full-speed case                   no strobe beat of any ``d``, 12 failures
the fabric's CORR_STOPPED synchronizer on the power-on reset  ``resets`` fails, a table write in the first cycle
                                                              after a fabric reset ends with OKAY
the fabric half of the configuration crossing also cleared    ``resets`` and ``fabric_resets`` fail
by the fabric reset
either stage of the configuration request synchronizer        ``resets`` fails, ``XSTATUS.CFG_BUSY`` reads 1 two
left out of the power-on reset                                fabric cycles after a power-on reset in test mode
the frozen base RTL                                           nine runs fail, as listed under "Results"
the APPLY of ``cyclic`` landed one cycle early                ``cyclic`` fails from the beat of cycle 86
INVALID cleared one cycle early (at ``settle`` = 2)           ``freq_apply`` fails, ``tuser[1]`` of the beat of
                                                              cycle 13,054 is 0 on every axis
the read-back answering while the core is in reset            ``resets`` fails, ``XSTATUS.READ_BUSY`` reads 0 in
(``core_run`` set by the core reset)                          the first read into each of the three resets
axis 1's capture read request on ``~arrive`` (the drawn       ``freq_apply`` fails, a read two cycles after a
mutant)                                                       FREEZE ends with ERROR and one after a RUN with OKAY
``core_seen`` inverted at its flop, and ``core_seen`` in      ``workload`` fails in each copy, where 20 sweep reads
place of ``~core_seen`` in ``core_arrive`` (two copies)       with the fabric edge 2.056 to 7.366 ns before the
                                                              next core edge arrive at the third core edge, and
                                                              the other eleven runs pass
the clock of every capture SRAM inverted                      every run passes (see "Mutant survivors")
============================================================= ====================================================

Not verified
------------

* The arrival cycle of a read against its fabric edge is checked only in the
  arrival sweep of ``workload``, for ``PHASE`` reads with the crossing idle, at
  one fabric clock rate. Other core registers and capture reads are taken to
  arrive in the same cycle, since they share the crossing. A zero-delay
  simulation never misses a core edge, so arrivals at the third edge are
  allowed but never seen. The 2 ns bound is not checked against the delays of
  the routed design. A request that waits for an earlier one to be answered
  is not timed.
* The landing cycle of a command is fixed only against the arrival cycle of a
  read, in "Landing and arrival cycles after the case", at the clock
  alignments of ``freq_apply``. Elsewhere it is bounded by the window of the
  transfer.
* The end of INVALID is checked to the cycle only after the case of
  ``freq_apply``, for one preset of every axis. In ``preset`` and the other
  runs it is checked to a beat. The start of INVALID is checked to the cycle
  nowhere, because INVALID is still set from the core reset when that preset
  lands.
* A read-back that answers while the core is in reset would return a cleared
  word with OKAY. The fabric's view of the reset ends the read with ERROR
  before such an answer can cross back, so no run sees the word itself. The
  ``resets`` run sees the early answer only through ``XSTATUS.READ_BUSY``, for
  three reads whose request went out less than one core cycle before the
  reset.
* The ``INTEGRATOR`` and ``PHASE`` reads during the workload are checked for an
  OKAY response and known bits only. The model's values are compared after the
  case, in every run.
* Gains and ``FREQ`` values other than the reset values appear in
  ``freq_apply`` alone: ``FREQ`` 0x275C_28F6 with the reset gains, and
  KP_SHIFT 15 with KI_SHIFT 10. Other gain settings are not compared with the
  model. In ``fabric_resets`` the APPLY during the case carries the reset
  gains, and the gains applied after the case act on a loop with no input, so
  a gain applied in part would go unseen there. Only the two APPLY commands of
  ``freq_apply``, each met by a fabric reset after its commit edge, show the
  applied gains.
* The preset value that lands is checked against the learned offset within the
  spread of the model positions around the preset plus 2^17 LSB, so a preset
  that lost only its low bits would pass.
* The table index is checked only in ``cyclic``. In ``table_capture`` and
  ``fabric_resets`` every entry of a table holds one word, so the settled
  stream moves by that word wherever the table is read.
* The design review asks for the integrator at full scale after a loss of
  signal (DR-7). The quiet tail of every case is a loss of signal, and in it
  the integrators hold, as the arithmetic says. Full scale is reached by the
  sweep of ``full_scale`` and by the gains of ``freq_apply`` instead.
* Capture checks read between 16 and 64 entries of a freeze, and the bench
  never reads all 256.
* Only ``AXES`` = 3 is simulated.
* The bench on the synthesized and final netlists (the sign-off gate
  simulation) was not part of the run above.

Test plan for the lost-fringe flag
----------------------------------

We wrote this plan before the flag was built. The revision with the late
changes builds the flag as the second change specifies it, on the per-cycle
step, and section "Late changes" below gives what its runs found against
this table.

================================================ =======================================================
Stimulus                                         Required
================================================ =======================================================
a jump of 0.3 fringe at rest                     the axis's sticky bit set, and only that axis's
a jump of -0.3 fringe at +2.2 m/s                the sticky bit set
steady motion at +2.2 and -2.2 m/s, ramps of     the bit never set
``workload``
a jump of 0.2 fringe                             the bit not set
================================================ =======================================================

A test of one sample's step against a quarter fringe would miss the jumps of
the first two rows, because the output filter spreads a one-sample jump over
about 24 frames (:doc:`plan`, section "Datapath arithmetic").

Late changes
------------

Each late change is checked on its own copy of the RTL, the model and the
testbench, which ``make eco1-src`` and ``make eco2-src`` build in
``build/eco1/src`` and ``build/eco2/src`` from the patches in ``eco/eco1`` and
``eco/eco2`` (the second on top of the first). The copy's test cases are
written again by its own model, and the build fails unless the cases that the
change must leave alone come out bit for bit as before it: ``workload``,
``speed_neg``, ``speed_zero``, ``speed_pos``, ``ref_offset`` and ``cyclic`` for
the clamp, and ``full_scale``, ``clamp_motion`` and ``signal_loss`` as well for
the flag. ``make eco1-bench`` and ``make eco2-bench`` run each bench as the
sign-off does, with ``signoff/atrium_pm_eco1.toml`` and
``signoff/atrium_pm_eco2.toml``. The sign-off command allows twelve runs, so
the new cases play in ``cases`` after the five of the base. The model studies
behind the cases are in ``runs/model_eco1_clamp.rst`` and
``runs/model_eco2_flag.rst``.

================ ============================================================ ==============================================
Run              Loop clamp                                                   Lost-fringe flag, on top
================ ============================================================ ==============================================
every run        each ``INTEGRATOR`` read of the final checks (and of the     every ``AXIS_STATUS`` read: bits 31:5 read 0,
                 case in ``workload`` and ``cases``) lies within the clamp    and LOST_FRINGE is the model's flag in one
                 and moves from the last read of its channel by no more       cycle of the read's window
                 than ``524,287 << KI_SHIFT`` per cycle, so a wrap of the
                 sign shows even inside the clamp
``cases``        adds ``clamp_motion`` and ``signal_loss``, reads one         adds ``phase_jumps``. Each case ends with a
                 ``INTEGRATOR`` every round. ``full_scale`` now sweeps        read of every flag
                 channel 3 to 0.002 cycle per sample above the clamp and
                 must end with ``INTEGRATOR`` at 0x1AFF_FFFF
``freq_apply``   the same stimulus. From cycle 5,102 the split step puts      a third APPLY, back to the reset gains, carries
                 channel 3's integrator on the clamp, and the limit gains     a CLEAR of every axis and lands in cycle
                 end the case with integrators at 0x1AFF_FFFF, 0x1AFF_FFFF    8,592, where axis 2 sets its flag and never
                 and 0xE500_0000, which the final reads must show             again. Its flag must read 1 after the case,
                                                                              axis 0's flag 0, ``irq`` low and
                                                                              ``IRQ_STATUS`` without a mismatch
================ ============================================================ ==============================================

The new cases run 8,064 cycles each.

================ ==========================================================================================
Case             Content
================ ==========================================================================================
``clamp_motion`` phase jumps of +0.45 fringe at +2.2 m/s and -0.45 fringe at -2.2 m/s, which put the
                 integrators of channels 1 and 2 on the clamp for 46 and 36 cycles, and a reversal from
                 -2.2 to +2.2 m/s in 1,000 cycles (587 km/s2), the fastest that the loop follows
``signal_loss``  the three measurement channels without signal (ADC noise only) for 500 cycles from cycle
                 5,000, at +2.2, -2.2 and 0 m/s. The integrators of channels 1 and 2 stay on the clamp
                 for 74 and 68 cycles, and every loop locks again
``phase_jumps``  jumps of 0.3 fringe at cycle 4,500 and 0.6 fringe at cycle 6,000 on every axis, at rest,
                 at +2.2 and at -2.2 m/s
================ ==========================================================================================

The generator refuses ``full_scale``, ``clamp_motion`` and ``signal_loss`` if
the channels named above never reach the clamp, and ``freq_apply`` if its
CLEAR does not meet a set that alone keeps one flag and does not clear
another.

Results of the late changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/atrium_pm_eco1.toml --only lock,design,bench -j 4 --out
build/eco1/signoff_bench`` and the same for ``atrium_pm_eco2`` passed all
twelve runs of each on 2026-12-20 at 09:21 UTC on the working tree of that
time (5.1 s and 5.4 s of simulation, beat interval 4 cycles). In ``cases``
410 ``INTEGRATOR`` reads (ECO1) and 369 LOST_FRINGE reads (ECO2) were judged. The base RTL of ``pm_nco`` on the ECO1
bench fails ``full_scale``, ``clamp_motion``, ``signal_loss`` and
``freq_apply`` on the velocity of the axis whose integrator meets the clamp,
and passes ``speed_pos``.

No run sees the flag set except ``freq_apply``. With the reset gains the loop
cannot make a step of a quarter fringe (:doc:`interface`, section "Revision
with the late changes"), so in ``phase_jumps``, ``signal_loss`` and the speed
cases the flag stays 0, as the model says. Against the test plan above, the
first two rows are therefore not met by the flag as specified, and the last
two are. The largest steps in the cases were 0.122 fringe.

Each new check was run once on an input that must fail it, in a scratch copy
outside the repository.

=================================================================== ==================================================
Input                                                               Result
=================================================================== ==================================================
the base ``pm_nco`` in the ECO1 copy                                ``full_scale``, ``clamp_motion``, ``signal_loss``
                                                                    and ``freq_apply`` fail
the clamp compare of the integrator at ``>= 7'h1C``                 the same four runs fail
the bench's clamp set to 400,000,000                                ``speed_pos`` fails, ``INTEGRATOR`` outside the
                                                                    clamp
the bench's slew bound built on an error limit of 1,000             ``speed_pos`` fails on the slew
a clear that wins over a set in the same cycle                      ``freq_apply`` fails on the final read of axis 2
a flag that is never set                                            ``freq_apply`` fails
a model clamp of 0x1AAF_FFFF in ``make eco1-src``                   the build fails, ``workload`` differs
a flag that also sets at exactly a quarter fringe                   every run passes (see below)
=================================================================== ==================================================

Not verified in the late changes:

* A step of exactly 16,384 occurs in ``freq_apply`` only while the flag is
  already set, so the boundary of the quarter-fringe compare is not checked.
* LOST_FRINGE is compared with the model only while the channels hold the
  case's configuration. Once the bench writes a ``FREQ`` or ``LOOP`` that the
  case does not apply, the check stops until the next core reset, and a
  CLEAR of the bench that the case does not carry stops it for an axis whose
  model flag is ever set. Outside ``freq_apply`` the model's flags are 0.
* No case shows the clamp keeping the loop out of false lock, because the
  model study found no motion in which the clamp changes the outcome.
* Only the RTL is simulated. Coverage, mutants and the gate-level runs of the
  two revisions were not run.

Step path checks (third change)
-------------------------------

The third change is checked on its own copy too, which ``make eco3-src`` builds
in ``build/eco3/src`` from ``eco/eco3`` on top of the second. Its model gives
every case bit for bit as before, since no case injects, so ``make eco3-src``
compares all eleven. ``make eco3-bench`` runs the bench with
``signoff/atrium_pm_eco3.toml``. The new checks stand in the existing runs
``inject`` and ``cases``, as the bench has its twelve runs already.

================ ==========================================================================================
Run              Third change
================ ==========================================================================================
``cases``        every axis is preset at cycle 300 of ``speed_pos`` and ``speed_neg``. Once INVALID has
                 cleared, ``AXIS_STATUS`` must read 0x8 and ``tuser[1]`` be clear on every beat, with
                 ``irq`` low and ``IRQ_STATUS`` 0, so normal traffic at +-2.2 m/s raises no checker error
``inject``       while axis 1 tracks: ``INJECT.BIT`` 63 sets MISMATCH and INVALID, ``IRQ_STATUS`` reads
                 0x202 and ``irq`` rises, the first flagged beat fits cycle L + 3 for the transfer's
                 landing L, and the position stays the model's plus its offset. CLEAR then clears MISMATCH
                 and ``irq`` while INVALID and ``tuser[1]`` stay set for 600 cycles, and a PRESET clears
                 INVALID 512 cycles later. Code 63 in one write with a PRESET, and code 63 200 cycles into a
                 preset's count, both leave INVALID set 700 cycles on
``inject``       after the case, with the loops idle: each command carries an APPLY of a new ``FREQ``, so a
(cycle checks)   ``PHASE`` read gives its landing cycle exactly. The bench replays MISMATCH and INVALID of
                 every axis from the landings and holds every beat and every ``AXIS_STATUS`` read to them,
                 for an injection alone, with a PRESET, into a running count, then CLEAR and PRESET.
                 Landings are steered into all four phases of the beat frame, and the run fails if a phase
                 is missed in six rounds
``inject``       nine core resets through the reset synchronizer and nine short pulses in test mode, in
(resets)         cycles where every phase has bit 31 set and at random times while the axes move. After
                 each, ``AXIS_STATUS`` must read 0xA, ``IRQ_STATUS`` 0x700 and ``irq`` be low
================ ==========================================================================================

On the patched RTL ``signoff run signoff/atrium_pm_eco3.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/eco3/signoff_function``
passed on 2026-12-20: all twelve runs, 100% of lines (1,010) and branches
(549), and 29 of 30 mutants with 20 of 20 in control logic. The survivor is the
capture SRAM's inverted clock, as in the base. One mutant, ``pr_top_twin``
without its reset, survived a first run, since synthesis clocks such a flop
through a reset and only a reset that spans no clock edge shows it; the short
test-mode pulses above catch it now. Scratch copies of the RTL with an error
that does not set INVALID, a count that is not zeroed, an error one cycle late
or early, an error that does not set MISMATCH, a wrong twin bit, each new flop
without its reset, and the RTL of ECO 2 each failed the bench.

Not verified at the port:

* An error in the same cycle as a preset load, or in the two cycles before it,
  cannot be made from the ports, because commands of two writes never land so
  close. A copy whose preset wins in that cycle passes the bench. The upset
  injection below covers the case with upsets.
* While the axes track, the landing cycle is known only within the bus
  transfer, so the exact-cycle checks run with the loops idle.
* ``IRQ_STATUS`` and ``irq`` are checked as settled levels, not to the cycle.
* The model's code-63 behaviour is not compared with the bench, since no case
  injects. It was checked once by a script of the same flags.

Upset injection
~~~~~~~~~~~~~~~

The self-checking testbench never reaches inside the design, and an upset of
the step path cannot be made at the ports. ``make eco2-upsets`` and ``make
eco3-upsets`` run a simulation of our own that does reach inside
(``tests/upset/upset_tb.sv``, ``scripts/upset_injection.py``). It plays one of
the cases ``speed_zero``, ``speed_neg`` and ``speed_pos`` from power-on,
presets axis 0 through the AHB-Lite port and waits for INVALID to clear. From
then on every beat of axis 0 must carry the model's velocity and the model's
position plus the constant that the preset set. Axis 0 is at full speed from
cycle 3,800. In one of four cycles in a row, one in each phase of the beat
frame, the testbench inverts one bit of one flop 0.5 ns after the clock edge
with a force and a release, so the flop holds the wrong value for that cycle
and loads normally at the next edge, and it checks that the flop took the
flip. The tables name these cycles 4,800 to 4,803, the count at which the
testbench waits; in the numbering of the beats the flop holds the flipped bit
in cycles 4,801 to 4,804. The flops are every bit of ``pm`` and ``pr`` in ``pm_axis`` and of
``rel``, ``rel_prev``, ``step``, ``acc_a`` and ``acc_b`` in ``pm_unwrap``, and
on ECO 3 also the parity bits, the twins and the error history. A single cycle
would not do: at rest, whether a sign-bit upset shifts a fringe depends on the
noise steps of that cycle, and in the first of the four cycles alone every
sign-bit upset at rest was harmless.

The script copies the revision's RTL and cases into its output folder, runs
each case once without an upset and then every upset, three at a time. The
offset of an upset is its position minus that of the run without one, and it
must be constant over the last 100 beats before cycle 8,000, or the run fails
as not settled. An upset is detected when MISMATCH or INVALID is raised, and
harmless when neither is and the offset is zero. Any other upset is lasting and
undetected and fails the run, as does a simulation that fails, times out or
cannot be parsed. The lost-fringe flag is listed but not counted, since it
raises no interrupt. The script was seen to fail on a simulator that always
fails, on one run forced to exit 3, on one that printed garbage, and on ECO 3's
sources run without its checker flops named.

The simulation covers axis 0 on the RTL only, one upset at a time, and neither
the registers after ``acc_a`` nor the tracking loops. The results are in
``runs/eco3_step_checks.rst``.

Upsets just before a preset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco3-upsets-preset`` and ``make eco2-upsets-preset`` run the same
simulation with a second preset of axis 0. Its command is written from cycle
4,780, and at every speed the copies load it at the end of cycle 4,790, the
cycle in which ``preset_load`` is high. The testbench finds that cycle in a run
without an upset, and every upset run must load in the same cycle. Each bit of
``pm``, ``pr``, ``rel``, ``rel_prev`` and ``step``, and on ECO 3 each checker
flop, is upset in the load cycle or in one of the four cycles before it, at
rest and at both top speeds. After the preset both copies hold the preset plus
the later steps, so the offset is taken against the run without an upset, over
the last 100 beats before cycle 8,000, and INVALID is read 600 cycles after the
load, when that of an undisturbed preset has cleared.

Here an upset is detected when it leaves MISMATCH set, which is sticky and
raises the interrupt, or INVALID still set. A lasting offset must also keep
INVALID set, because once INVALID has cleared the position reads valid and
software cannot tell whether a MISMATCH came before its preset or after it.
Such a run fails, as does any offset that no flag shows, except on the bits
that no check covers (``rel`` bits 0 to 14, ``pm`` and ``pr`` bits 0 to 30),
where an offset of up to a quarter fringe is listed as the expected gap.

========= ====== ======== ======== ============ ============ ==================
Revision  Upsets Detected Harmless Expected gap Marked valid Lasting undetected
========= ====== ======== ======== ============ ============ ==================
ECO 3     1,785  609      1,036    140          0            0
ECO 2     1,680  0        1,470    140          0            70
========= ====== ======== ======== ============ ============ ==================

On ECO 3 all 70 lasting offsets from checked registers kept INVALID set, up to
a whole fringe. The gap shows only where the preset falls between the two
cancelling steps: for ``rel`` bits 0 to 14 one cycle before the load, and for
``pm`` and ``pr`` bits 14 to 30 two cycles before it (bits 14 and 15 through
the borrow into bit 16). The largest is a quarter fringe (``pm[30]`` at rest,
16,384 LSB, 39.6 nm). ECO 2 leaves 70 offsets of up to a whole fringe that no
flag shows, in ``rel[15]``, ``pm[31]``, ``pr[31]`` and every bit of
``rel_prev``. A scratch copy of ECO 3's RTL with the error history held at zero
failed with 15 upsets of ``rel[15]``, ``pm[31]`` and ``pr[31]`` that set
MISMATCH but let INVALID clear on an offset of half a fringe or a fringe, and
ECO 3 run without the gap list failed on the gap's bits. No upset after the
load, and none on axes 1 and 2, was run.

Compact derivative
------------------

The derivative has no RTL, model, testbench or cases of its own: its
configuration, ``signoff/atrium_pm_compact.toml``, names ECO 3's copy
(``build/eco3/src/design.json``), so the sign-off runs ECO 3's bench on that
RTL and on the derivative's own synthesized and routed netlists. In its
sign-off the bench, gate-level simulation, coverage (100% of lines and
branches) and mutants (29 of 30 and 20 of 20, the capture SRAM's inverted
clock surviving as in every revision) passed (``runs/compact_signoff.rst``).
``make compact-checks`` runs the scan shift through its eight chains and the
four-state reset check on its routed netlist, each with its bad run, and CI
proves its placed netlist equal to ECO 3's RTL.
