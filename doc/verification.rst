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
* the data-age extrapolation at every value of ``d`` and under acceleration,
  section "Data age",
* the split frequency away from 20 MHz (DR-4), section "Reference offset
  (DR-4)",
* lock from reset and the open-loop margins of the reset gains, section "Loop
  gains".

The model and the RTL follow the same definition, so a comparison between them
shows that the RTL does the plan's arithmetic. It cannot show that the
arithmetic is right. That is the job of the studies above, and the remaining
error that they found is stated in :doc:`model`, section "Remaining error".

Test cases
----------

``python3 model/gen_cases.py`` writes the seven cases of :doc:`model`, section
"Test cases", into ``tests/cases/``. Each has a stimulus file (ADC words and
strobe of every cycle), a beats file (every beat of every axis) and an info
file. The info file holds ``INTEGRATOR`` and ``PHASE`` of every channel in the
first cycle after the case, and the case's APPLY commands.

Every case ends with 64 cycles of zero ADC words. In all seven cases the first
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
  ``tuser[0]`` must be equal always. The position must be equal, or, after a
  preset, differ by one constant that the bench learns and holds against the
  preset value. While correction is on, the bench adds the entry of its own
  copy of the table at the fringe phase of the uncorrected position.
  ``tuser[1]`` follows the model, or the run's expectation after a preset, an
  injection or a short reset.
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

The beat counts are those of the run named in "Results" below, summed over the
three axes.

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
       APPLY of the reset values, and the beat interval
     - 15,048
     - DR-1, DR-2
   * - ``speed_neg``
     - ``speed_neg``
     - position and status reads while the axes ramp to -2.2 m/s
     - 6,048
     - DR-2
   * - ``speed_zero``
     - ``speed_zero``
     - the same at rest
     - 6,048
     - DR-2
   * - ``speed_pos``
     - ``speed_pos``
     - the same at +2.2 m/s
     - 6,048
     - DR-2
   * - ``ref_offset``
     - ``ref_offset``
     - the same with a 20.1 MHz split
     - 6,048
     - DR-4
   * - ``full_scale``
     - ``full_scale``
     - the same, and one integrator must end at full scale
     - 9,798
     - DR-7
   * - ``resets``
     - ``workload``
     - Fabric resets during a core-side read after one and after two transfers,
       and while a held write waits behind a COMMAND, with accesses on the
       first three edges after each. Core resets that meet a read, a held write
       and a COMMAND, with accesses during them and in the first fabric cycle
       after. A 0.3-cycle core reset after a preset, with INVALID and
       ``tuser[1]`` until the next preset. Core resets in test mode, one of
       them between two core edges after a PRESET.
     - 25,290
     - DR-5, DR-8
   * - ``inject``
     - ``workload``
     - INJECT of bits 5, 39, 0, 50 and 17 with and without a preset, status,
       ``irq``, IRQ_ENABLE and CLEAR, and INJECT with PRESET in one write,
       while the position runs on
     - 15,048
     - DR-3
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
   * - ``table_capture``
     - ``workload``
     - the register map (errors, sizes, read-only registers, IDLE and BUSY, a
       stalled bus), the table rule, correction on axes 0, 1 and 2 with random
       tables, and the capture rule and read-back
     - 15,048
     - none
   * - ``freq_apply``
     - ``freq_apply``
     - two APPLY commands landed in the case's cycles, a ``FREQ`` other than
       the reset value, a step of the split frequency, and gains that drive
       every integrator and proportional term into both limits
     - 6,858
     - DR-7

The arctangent ring (DR-9) is compared with the model through the residual in
every beat of every run.

How ``freq_apply`` lands an APPLY in a given cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model needs the landing cycle of each APPLY, and the configuration crossing
decides it. We measure it instead of assuming it. In this run the fabric clock
is exactly 20 ns, so the two clocks repeat their alignment every 60 ns. The ADC
words of the case are 0 until cycle 600, so every loop runs free and ``PHASE``
steps by the reset ``FREQ`` up to the landing cycle and by the new ``FREQ``
after it. One ``PHASE`` read then fits exactly one landing cycle, and the bench
fails unless it does. The bench resets the core, places the new cycle 0 so that
a write at the same clock alignment lands in cycle 64, writes again, and reads
``PHASE`` once more to confirm cycle 64. The second APPLY is written a multiple
of three fabric cycles later and lands 8k core cycles later, in cycle 7,000.
Every beat after it must still equal the model's. With the second landing
moved by 8 cycles in the info file, the run failed at the first beat that
followed it.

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
lock,design,bench,coverage,mutants -j 4 --out build/vb_signoff_final``, run on
2026-12-20 from 01:04 UTC on the working tree of that time.

====================== ============================================ ===================
Check                  Result                                       Bar
====================== ============================================ ===================
bench                  12 of 12 runs pass, 2.7 s of simulation      under 40 s
beat interval          4 cycles                                     4
line coverage          962 of 962 lines (100%)                      90%
branch coverage        533 of 533 branches (100%)                   90%
mutants, all modules   29 of 30 caught (96.7%)                      85%
mutants, control       18 of 20 caught (90%)                        70%
====================== ============================================ ===================

All twelve runs also pass in the four-state simulator on the RTL, with the same
beat and read counts. The simulator prints hold warnings from the timing checks
of the kit's SRAM models there, because the RTL has no delays. The bench does
not read them.

Mutant survivors
~~~~~~~~~~~~~~~~

An earlier run of the same draw, ``signoff run signoff/atrium_pm.toml --only
mutants -j 4 --out build/vb_signoff_mut`` on 2026-12-20 at 00:40 UTC, before
the quiet tail and ``freq_apply``, left six survivors. Three of them are now
caught:

* ``prop[17]`` stuck at 0 in ``integ & prop`` in the carry-save stage of the
  reference channel's phase add. That carry term is the majority of ``freq``,
  ``integ`` and ``prop``, so dropping ``integ & prop`` changes nothing while
  ``freq[17]`` is 1, which it is in the reset value 0x2666_6666. No case in
  the reset configuration could reach it. ``freq_apply`` applies 0x275C_28F6,
  whose bit 17 is 0. In a trace of the model run that writes the case,
  ``integ[17]`` and ``prop[17]`` of the reference channel are both 1 in 1,831
  cycles before the second APPLY.
* ``sync_meta`` and ``sync_out`` of the configuration request synchronizer left
  out of reset. In functional mode the fabric holds the request toggle at 0 for
  at least 20 ns after a core reset ends, which flushes both flops before the
  core leaves reset. In test mode the reset synchronizers are bypassed, and a
  core reset between two core edges leaves the old toggle in the flop, so the
  last command acts again. The ``resets`` run now issues one PRESET and then
  such a reset, and requires INVALID to stay set.

Three survivors remain. We found no input at the ports that tells them from the
design.

================================================ =======================================================================
Mutant                                           Why no port-level test sees it
================================================ =======================================================================
clock of axis 0's capture SRAM inverted          The SRAM then latches on the falling edge, half a cycle earlier, with
                                                 inputs that flops set at the rising edge. Writes land at the same
                                                 address with the same data. A read result is taken one cycle after the
                                                 request, and the SRAM output holds between reads, so it is the same
                                                 word. Two accesses in consecutive cycles would tell them apart, but
                                                 beats are four cycles apart, reads come one per read-back transfer, and
                                                 reads need the axis frozen while writes need it running.
``arrive`` inverted in axis 1's capture read     The axis then reads the entry, and decides between data and ERROR, in
request                                          the two cycles before the request arrives instead of in the arrival
                                                 cycle. The answer differs only when a FREEZE or RUN lands within those
                                                 two cycles. The interface leaves both the landing cycle and the
                                                 arrival cycle open, so either answer conforms.
``core_seen`` of the read-back crossing inverted Every register read-back then samples its value one cycle after the
                                                 arrival, and capture reads as in the row above. A crossing one cycle
                                                 slower conforms to the interface just as well, so no check written
                                                 from it can fail.
================================================ =======================================================================

Not verified
------------

* The cycle in which a read-back samples its register, and the landing cycle of
  a command, are only bounded by the window of the transfer. A design that
  samples one or two cycles off within that window passes, which is why two of
  the survivors remain.
* The ``INTEGRATOR`` and ``PHASE`` reads during the workload are checked for an
  OKAY response and known bits only. The model's values are compared after the
  case, in every run.
* Gains and ``FREQ`` values other than the reset values appear in
  ``freq_apply`` alone: ``FREQ`` 0x275C_28F6 with the reset gains, and
  KP_SHIFT 15 with KI_SHIFT 10. Other gain settings are not compared with the
  model.
* The model has never run with correction on. The testbench forms the expected
  corrected position from the model's uncorrected one and its own copy of the
  table.
* The design review asks for the integrator at full scale after a loss of
  signal (DR-7). The quiet tail of every case is a loss of signal, and in it
  the integrators hold, as the arithmetic says. Full scale is reached by the
  sweep of ``full_scale`` and by the gains of ``freq_apply`` instead.
* Capture checks read between 16 and 64 entries of a freeze, and the bench
  never reads all 256.
* Only ``AXES`` = 3 is simulated.
* The bench on the synthesized and final netlists (the sign-off gate
  simulation) was not part of the run above.
