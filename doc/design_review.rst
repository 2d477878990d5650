Design review
=============

Before any design work the plan was reviewed against the requirements alone, by
working concrete cases through it: ordinary operation, limits and errors, mode
changes, and the budgets. Each finding below came with a failing case, and the
plan was changed as stated. A finding stays open until the test or run that
covers it has landed and passed. The status column names that run, and which
part still waits for the two late changes. The work after release 1.0 was
reviewed in the same way, and its findings are in the last table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - Truncating the phase difference to 16 fractional bits after each step
       lost the low bits of every step. At 1 m/s (word 0x0C21F8B9) that is 0.97 LSB
       a cycle, 312 um/s of drift, equal in both copies, so the comparator sees
       nothing.
     - The relative phase is truncated first and the steps are differences of
       truncated values, so they sum exactly.
     - Model run of 10^6 samples at 1 m/s with zero drift; bit-exact stream
       comparison in every bench run.
     - closed: ``runs/model_dr1.rst``, bench runs
   * - DR-2
     - high
     - The mixer image at twice the carrier passes the in-loop sum of four (gain
       0.80 at 12.2 MHz) and makes the loop phase ripple by 0.0126 fringe, 2.0 nm
       peak, which went straight into the stream.
     - The accumulator passes the same filter as the arctangent's I and Q before
       the residuals are added, so the ripple cancels. The filter stops 12.2 to
       66.7 MHz by at least 40 dB, and its delay is part of the data age.
     - Model sweep at -2.2, 0 and +2.2 m/s with the peak position error; bench runs
       at those speeds, bit-exact with the model.
     - closed: ``runs/model_dr2.rst``, bench speed runs
   * - DR-3
     - medium
     - An injected bit in copy A moved the streamed position by whole fringes, and
       one in copy B left the copies apart for good, so the interrupt could not be
       cleared without re-homing.
     - Injection flips one bit of copy B's compare input for one cycle and leaves
       both registers alone.
     - Bench run that injects while tracking, sees status, interrupt and
       ``tuser[1]``, clears them and sees the position run on unchanged.
     - closed: bench run ``inject``
   * - DR-4
     - low
     - The reference reached each band through a register and the axis's own phase
       did not, so every axis measured against the reference one sample late, an
       offset of 0.150 fringe that moves with the split frequency.
     - The axis's phase, integrator and residual pass an equal register stage.
     - Bit-exact bench run with the reference offset from 20 MHz.
     - closed: case ``ref_offset`` of bench run ``cases``
   * - DR-5
     - high
     - After an odd number of applies, a fabric reset alone flipped the
       configuration toggle and the core loaded the defaults. A core reset during
       a read-back cleared the acknowledge, the fabric saw a match and returned
       cleared data with OKAY.
     - Both halves of every handshake are reset by either reset, the far one
       through a synchronizer of the near domain. A waiting access ends with ERROR
       taken from the synchronized reset, never from an acknowledge match.
     - Bench runs of each reset alone in mid-traffic after one and after two
       applies, a core reset during a read-back, and an access in the first cycle
       after each reset.
     - closed: bench run ``resets``; the fix is replaced by that of DR-17
   * - DR-6
     - high
     - The configuration crossing had no acknowledge. The core loads held data 15
       to 22.5 ns after the fabric edge, and a zero-wait write 20 ns later changes
       it, so a preset took bits of the next write in a third of phase alignments.
     - An acknowledge toggle is added. Held-data and command writes wait while a
       transfer is unacknowledged, and a preset is captured in one core register
       that loads both copies.
     - Bench runs of back-to-back writes and commands at several clock phases and
       seeds, and a preset followed at once by another write.
     - closed: bench runs ``config``
   * - DR-7
     - medium
     - A load enable with no function in the base design is constant and removed by
       synthesis, and the kit has no enable flop, so the loop clamp would need about
       64 select cells a loop, over the change limit of 300 instances.
     - The integrator and the proportional term saturate at full scale in the base
       design, and the clamp only moves the threshold.
     - Bench run that drives an integrator to full scale without a wrap; the
       instance count of the loop clamp change.
     - closed: bench part by case ``full_scale`` of run ``cases`` and run ``freq_apply``; the loop clamp's layout patch adds 99 cells and moves and resizes none (``runs/release_1_0.rst``)
   * - DR-8
     - high
     - A 2 ns core reset cleared both copies together, so no mismatch showed and the
       stream restarted from zero unmarked. The fabric's sticky bit sampled a pulse
       shorter than a fabric cycle and could miss it.
     - A core flop set asynchronously by the core reset and cleared only by a preset
       marks the position invalid in ``tuser[1]`` and in status.
     - Bench run with a core reset shorter than a cycle in mid-traffic, checking
       ``tuser[1]`` and status until the preset.
     - closed: bench run ``resets``
   * - DR-9
     - high
     - Sixteen micro-rotations in four cycles meant four dependent rotations a
       cycle, 10.3 ns with derate at the slow corner, against 6.4 ns available.
     - The arctangent is a ring of two stages, two rotations each per cycle,
       holding two samples and giving one result every four cycles.
     - Placed and routed slack of the arctangent paths at the slow corner in the
       run records; bit-exact bench comparison.
     - closed: ``runs/route_first_layouts.rst``
   * - DR-10
     - high
     - The kit's fanout limit of 8 holds on clock nets too. A clamp flop would be a
       ninth sink on a full leaf, and a gate driving eight pins gives 167 ps of
       slew against a limit of 150 ps.
     - Leaves at every loop's registers and every axis's status registers keep at
       most six sinks with slew margin.
     - The clock check script's list of those leaves after the tree; the
       electrical check of both change runs.
     - closed: ``make check-clocks`` on the base; the lost-fringe flag's three flops join the mismatch flops' leaves (7 sinks), and both change runs pass the clock check and the sign-off ``electrical`` check (``runs/release_1_0.rst``)
   * - DR-11
     - medium
     - The planned core gave 16.9 um2 a cell, but 4,500 to 6,000 scan flops at
       63.5 um2 need 725,000 to 890,000 um2 of cells, 51 to 58% utilization.
     - The outline is set from a trial placement after scan and the tree.
     - The utilization script on the routed design at RTL freeze.
     - closed on the routed design: ``runs/signoff_full.rst``
   * - DR-12
     - medium
     - Metal1 and Metal5 both run east-west, so Metal5 straps join only the rails
       right under them and the other rows float.
     - The rails join TopMetal1 straps through via stacks, and Metal5 is used only
       over the SRAM strips.
     - The flow's check for unconnected supplies; the sign-off grid and drop checks.
     - closed: flow checks, sign-off grid and ir
   * - DR-13
     - medium
     - A clamp compare after the adder, its gate, the enable fan-out and the select
       add about 1.9 ns with derate, over the 1.5 ns reserved.
     - The compare is computed beside the adder from registered operands, and the
       reserve is 2.2 ns.
     - Routed slack of both recurrences at the slow corner in the run records; the
       timing of the loop clamp change.
     - closed: with the loop clamp the integrator recurrence keeps 0.789 ns (2.522 ns in the base) and the phase recurrence 2.840 ns (2.857 ns), worst of the four loops at the slow corner (``runs/release_1_0.rst``)

Second review
-------------

After the base design was signed off, the plan was read again against the
requirements, and six more cases were worked through it. Each was checked on
the design as it then stood with a directed test or a model study. Four of them
held for the design too and were fixed in the RTL; one (DR-14) held for the
plan but not for the design, which already had the fix; the last concerns the
lost-fringe flag of the second late change, which is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-14
     - high
     - At 2.2 m/s the stage moves 16.5 nm a cycle. A strobe in the first and one
       in the last cycle of a four-cycle frame latch the same position, so with a
       fixed age their values would differ from the truth by up to 49.5 nm,
       which the stage controller sees as jitter.
     - None needed in the design: the age counts the cycles ``d`` since the
       position was formed, 101 + 2d half cycles. The plan now says so.
     - Model study ``age`` per strobe phase at +2.2 and -2.2 m/s; the bench
       counts and compares strobe beats of all four phases in the cases
       ``speed_pos`` and ``speed_neg`` of run ``cases``.
     - closed
   * - DR-15
     - high
     - A cyclic error of 3 nm once per fringe varies at 13.9 MHz at 2.2 m/s,
       where the output filter already removes it by at least 40 dB. The table
       correction was added after that filter and still applied the full 3 nm,
       so the output was about 3 nm wrong, and partly over-corrected at middle
       speeds.
     - The table is read in every cycle at the accumulator's fringe phase, and
       the correction is added to the output filter's input, so it passes the
       same filter as the error it cancels.
     - Model study ``cyclic`` at six speeds, before and after; bit-exact bench
       case ``cyclic``.
     - closed
   * - DR-16
     - high
     - A preset cleared INVALID at once while the output filter still held
       positions from before it. Half settled, the filter gave about half the
       preset value, tens of millimetres off, on beats with ``tuser[1]`` = 0.
     - Every preset sets INVALID, and it clears 512 cycles after the copies load.
       The output position settles to within the filter's 4 LSB dead band at
       most 288 cycles after a full-scale jump.
     - Model study ``preset``; bench run ``preset`` checks every beat around a
       preset, at speed, after a core reset and with a second preset.
     - closed
   * - DR-17
     - high
     - A fabric reset cleared the core half of the handshakes and returned held
       data to defaults asynchronously, while the core could be in a landing
       cycle, so a destination register could take some new bits and keep some
       old ones. A core reset did the same to the AHB-Lite side.
     - Held registers and the state of both crossings are reset only at power-on,
       when both resets are asserted together. A reset of one domain alone
       leaves the crossings as they are, the fabric sees the core reset through a
       synchronous view, and the core acknowledges a read-back one cycle after
       holding the answer, and only if still out of reset. This replaces the fix
       of DR-5.
     - Bench runs of fabric reset pulses swept against the core clock during an
       APPLY and a PRESET, core resets during a read-back and a waiting write,
       and an access in the first cycle after each reset.
     - closed
   * - DR-18
     - medium
     - After a fabric reset alone the register file shows correction off while
       the core still reads the table. Had table writes been allowed on an idle
       handshake, they would have been accepted and could collide with port B
       reads in a macro without collision logic.
     - Already in the design: acceptance needs the core's own CORR_STOPPED level,
       synchronized and reset to "not stopped" in the fabric. The interface now
       states that software must apply correction off again after a reset.
     - Bench run ``resets``: ERROR after the fabric reset, writes accepted
       after correction is applied off.
     - closed
   * - DR-19
     - medium
     - With the loop clamp, each loop term is held to 0.104 fringe, so the
       oscillator step stays below 0.209 fringe and a flag on that step can never
       fire. A 0.6 fringe jump of the input settles one fringe away, 158 nm off,
       unflagged.
     - The flag is to test the measured phase, residual included, and is specified
       in the plan. The output filter spreads a one-sample jump over about 24
       frames, so the flag needs a windowed measure and its history, which the
       300 instances of that change cannot hold.
     - Model study ``jump``; test-plan entry for the flag.
     - open: the flag is built as the specification states it, on the per-cycle step, and within the clamp that step cannot pass a quarter fringe at the reset gains (at most 15,872 of 16,384 with KP_SHIFT 7); no tested event set it (``runs/model_eco2_flag.rst``)

Review after release 1.0
------------------------

After release 1.0 the plans for further work were reviewed against the
requirements, the whole plan and the released RTL, and each finding was
checked on the RTL and the kit. A four-axis derivative came first and was
dropped on DR-20. The review of the released design then found that the
duplicate-and-compare leaves the step path shared by both copies (DR-22), and
the third late change closes it (:doc:`plan`, section "Step path checks (third
late change)"). DR-23 corrects the plan's figures for the hold need of the
SRAMs. A finding stays open until its run has landed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-20
     - high
     - A four-axis derivative needs a fifth ADC, and the receiver chip has four
       (one reference, three measurement). Each chip serves one stage through
       its one strobe and one reference, so the twelve axes of the wafer and
       reticle stages never fill chips of four, and three chips of four axes
       cannot replace four chips of three.
     - The derivative is dropped. AXES stays 3, and the trial synthesis at
       AXES = 4 stays the sizing record.
     - None needed.
     - closed (not built)
   * - DR-21
     - medium
     - Moving the testbench and its cases to four axes would have broken the
       rebuild of the three-axis release and the test hunks of the late
       changes' patches.
     - Moot with DR-20.
     - None needed.
     - closed (not built)
   * - DR-22
     - high
     - ``pm_unwrap`` shares ``rel``, ``rel_prev`` and ``step`` between copies A
       and B. An upset of bit k (up to 14) of ``rel_prev`` or ``step`` moves
       both accumulators by 2^(k-16) fringe for good, up to 40 nm, with
       MISMATCH clear and the lost-fringe flag clear at rest. An upset of
       ``rel[15]`` with two true steps of the same sign moves both by a whole
       fringe.
     - The third late change puts parity on ``rel_prev`` and ``step`` and a
       twin on ``rel[15]``. DR-24 to DR-27 shape it.
     - The upset-injection simulation: ``make eco2-upsets``, which fails on
       the ECO 2 revision with lasting undetected offsets, and ``make
       eco3-upsets``, which must find none on ECO 3. Record
       ``runs/eco3_step_checks.rst``.
     - closed: on ECO 2, 413 of 2,304 upsets leave a lasting offset unseen,
       up to a whole fringe; on ECO 3 none of 2,388 does
   * - DR-23
     - low
     - The plan put the SRAM inputs' largest hold need, 0.35 ns, at the fast
       corner. The kit's Liberty gives 1.05 ns (single-port data inputs) and
       0.85 ns (two-port address) at the slow corner and about 0.4 ns at the
       fast one. Its only fast SRAM model is characterized at -55 C, not at
       the -40 C corner.
     - The plan's text is corrected. The plan and the integration notes state
       that the SRAMs' fast-corner figures come from the -55 C model.
     - Hold at every corner in each sign-off run (in the sign-off of release
       1.0, +0.334 ns at slow and +0.104 ns at fast), and the documents.
     - closed: the plan, section "SRAM read path", and the integration notes,
       section "Timing budgets"
   * - DR-24
     - high
     - The first form of the change (copy B's own ``rel``, ``rel_prev`` and
       ``step``) left the band-entry registers ``pm`` and ``pr`` shared. At
       +2.2 m/s a one-cycle upset of ``pr[31]`` flips bit 15 of the difference
       for one sample. Both copies take two steps of -0.396 fringe instead of
       +0.104 and move by -1 fringe (-158 nm) with MISMATCH clear.
     - Twins of ``pm[31]`` and ``pr[31]`` in each axis, each compared with its
       original. Lower bits need nothing, since their one-sample errors cancel
       over the next two steps.
     - The upset-injection simulation (``make eco2-upsets``, ``make
       eco3-upsets``), with ``pm`` and ``pr`` among its registers.
     - closed: on ECO 2, ``pm[31]`` and ``pr[31]`` shift the position by a
       whole fringe unseen in 10 of 12 upsets each; on ECO 3 all 12 of each
       set MISMATCH, ``irq`` and INVALID
   * - DR-25
     - high
     - Duplicating the three registers costs 144 flops and three 16-bit
       subtractors of at least 46 cells each (the kit has no full adder or
       majority cell), 282 instances before the buffers for 144 more
       scan-enable and reset loads at the fanout limit of 8. That is 340 to 400
       in all, over the 300 allowed.
     - Parity on ``rel_prev`` and ``step``, and twins of ``rel[15]``,
       ``pm[31]`` and ``pr[31]``: five flops and 75 cells an axis. With the
       paths into MISMATCH, INVALID and the settle count and a two-cycle error
       history, 90 cells an axis.
     - The instance count that the layout patch ``eco/eco3/layout.tcl``
       reports, and the sign-off goal ``eco_instances`` (at most 300) in
       ``signoff/atrium_pm_eco3.toml``.
     - closed: 271 cells added, none moved or resized, and the sign-off's
       count of 271 passes its goal (``runs/eco3_step_checks.rst``)
   * - DR-26
     - low
     - New flops on the leaf of another clock gate would stop or run apart
       from their neighbours and give a false mismatch. The case does not
       arise as shown, because the step registers and the band-entry
       registers run on the ungated core clock.
     - New flops go on existing leaves of the same ungated core clock as their
       neighbours.
     - The clock check of the ECO 3 revision (``make eco3-checks``), and the
       bench's runs with no MISMATCH in normal traffic.
     - closed: the 21 new flops sit on 18 unreserved leaves of the ungated
       core clock with at most 6 sinks, ``make eco3-checks`` passes, and
       ``cases`` holds every axis clear at +-2.2 m/s
       (``runs/eco3_step_checks.rst``)
   * - DR-27
     - medium
     - A parity or twin error lasts one cycle while the wrong step stays in
       both copies. At rest a flip of ``step[14]`` moves both accumulators by
       0.25 fringe (39.6 nm). MISMATCH sets once, software clears it, the
       status reads clean and the stage runs 40 nm off with ``tuser[1]`` low.
       The inject command reaches only the comparator.
     - Any checker error also sets INVALID and holds the settle count at zero
       for its cycle and the two after, so INVALID stays until 512 cycles
       after the next preset that comes later. ``INJECT.BIT``
       code 63 flips the step parity flop for one cycle.
     - Bench run ``inject``, in which code 63 is seen in MISMATCH, ``irq``,
       INVALID and ``tuser[1]`` until the preset and CLEAR leaves INVALID set,
       and the upset-injection simulation.
     - closed: the ``inject`` run passes on the ECO 3 RTL, and every detected
       step path upset on ECO 3 also sets INVALID

Review of the compact derivative
--------------------------------

The plan for a derivative on a smaller outline (:doc:`plan`, section "Compact
derivative") was reviewed in the same way, against the requirements, the whole
plan, the release records and the flow's settings. The findings concern the
sizing of the outline, the density that it leaves, the memory of the release
runs, the inputs of the released stages and the loop reserve.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-28
     - high
     - Sizing the die from ECO 3's routed layout, the base's netlist with 419
       patch cells, misses the cells that a synthesis of ECO 3's RTL adds.
       That synthesis gave 62,069 cells, 1,262 more than the base, about
       1,120,000 um2 once routed. Under a cap of 2.65 mm2 that is 60.7%, which
       the utilization check, rounding to whole percent, fails.
     - The outline is sized from the derivative's own netlist with
       ``flow/size_outline.py`` and frozen only after a trial to global route.
       The locked cap is 2,690,000 um2, and the utilization check holds the
       routed design to 60%.
     - The outline script's printout on the derivative's netlist, the trial's
       global route, ``make compact-checks`` (utilization) and the die area
       goal of ``atrium_pm_compact``.
     - closed: the script gave 348 rows at 60%, trial 1 routed at 59.23%,
       and the outline frozen at 346 rows routes at 59.79% on a die of
       2,625,494 um2; ``make compact-checks`` and the sign-off's goals pass
       (``runs/compact_trial.rst``, ``runs/compact_signoff.rst``)
   * - DR-29
     - high
     - A density of 53% leaves out the 30 um halos and the gap of each strip
       (about 209,000 um2) and the reduced-density bands along the pin edges
       and beside the strips (about 156,000 um2). The free rows must then hold
       about 58% against a global placement target of 0.62, about 4 points of
       room where the base had 20, at the strips' west ends where the base
       congested first.
     - The derivative has its own settings file with its own placement density
       (0.70), limits and regions, set from the trial's congestion map,
       placement picture and worst paths. The outline is frozen only after a
       trial with no global-route overflow after repair.
     - The trial record (``runs/compact_trial.rst``) with its congestion and
       placement pictures, and the routing checks of the derivative's
       sign-off.
     - closed: placement density 0.70 (0.62 missed by 0.88 ns at global
       route), regions for the capture and read-back registers, one gcell
       edge over the adjusted capacity after repair with free tracks, and
       the routing checks pass (``runs/compact_trial.rst``)
   * - DR-30
     - medium
     - Release 1.1's four sign-off runs at four jobs each needed about 55 GB
       on the 47 GB machine, 8 GB of it in a swap file set up for the run. A
       fifth configuration and a whole flow on top need about 68 GB, and a
       check that is stopped for memory fails the run.
     - ``make signoff`` and ``make release`` run the five configurations at two
       jobs each, at most four at once, so that the peak stays inside the
       machine's memory with no swap.
     - The release 1.2 run record, with the peak of one sign-off run at two
       jobs and the peak and time of the release run.
     - closed: one run at two jobs peaked at 10.3 GiB, and the release
       run's ``make signoff`` at 36.3 GiB of 47.2 with no swap, in 192.8
       minutes after a flow part of 20.7; its ``make release`` peaked at
       36.2 GiB with no swap, in 174.1 minutes (``runs/release_1_2.rst``)
   * - DR-31
     - medium
     - ``flow/settings.tcl`` holds the base's 48% target, its 387 rows and
       every density, every stage of the base hashes it, and the utilization
       check reads its target from it. Editing it for the derivative rebuilds
       the base from the floorplan with another DEF and fails the utilization
       check of all four released revisions.
     - The derivative has its own settings file (``flow/settings_compact.tcl``)
       and build folder (``build/compact``), fed to the same scripts through
       ``FLOW_SETTINGS``. ``flow/settings.tcl`` and the synthesis script stay
       as released.
     - Release 1.2's comparison of the netlist hash and the four final DEFs
       with release 1.1's.
     - closed: a clean clone of ``5730d3c`` rebuilt the netlist
       ``c9458f62cfe2...`` and the final DEFs ``0d0a1590330c...``,
       ``f83556595dd9...``, ``df8fd394e8f1...`` and ``5ce3b0cce669...`` of
       release 1.1
   * - DR-32
     - medium
     - The base bounds the paths into the integrators 2.2 ns inside the clock
       as a reserve for the loop clamp. In the derivative the clamp is in the
       RTL, its compares reading the integrator sum after the adder, so the
       bound falls on the clamp itself. The base kept 2.52 ns, so the clamp
       would have to cost under 0.3 ns, or all four loops are upsized for a
       bound that sign-off does not hold.
     - The derivative takes its bound from its first synthesis: 5.75 ns in
       synthesis and a reserve of 1.0 ns in every repair
       (``loop_reserve``), and the plan states the reserve that a later loop
       change can count on.
     - The derivative's placed and routed slack on both recurrences of every
       channel, in the trial and sign-off records.
     - closed: the recurrences keep 1.67 to 2.05 ns in the sign-off, and
       the plan states a reserve of 1.0 ns (``runs/compact_signoff.rst``)

Review of the power plan for the derivative
-------------------------------------------

After release 1.2 a plan to lower the derivative's power on the workload by
8%, to 85.0 mW, within the released outline was reviewed in the same way. It
would have removed repair buffers, rebuilt the clock tree for power and
brought the flow's timing into line with the sign-off's. Its figures were
checked against release 1.2's sign-off power report of the derivative, split
by part with ``scripts/power_by_part.py``. The plan was not pursued because
of DR-33 and DR-34, and the power and its split are stated instead
(:doc:`plan`, section "Power" of the compact derivative, and
:doc:`integration`).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-33
     - high
     - Cells and macros take 1,539,765 um2 of the 2,575,163 um2 core
       (59.79%). With the outline kept, utilization must stay at 59.5% or more
       to round to 60%, so at most 7,543 um2 of cells can go. The tree's
       buf_16 save the most per area: by the mean own power of each size, one
       made a buf_8 saves about 9.9 uW on 21.8 um2. There are only 176 of
       them, about 1.75 mW in all, so the derivative stays near 90.7 mW.
       85.0 mW would take some 750 such swaps, and a new outline would move
       the pins that the integration notes give.
     - None. The power plan is dropped, and the plan and the integration
       notes give the power and its split by part.
     - ``scripts/power_by_part.py`` on the derivative's sign-off run of
       release 1.2.
     - closed (not built): 92.47 mW, split in :doc:`plan` and
       :doc:`integration`
   * - DR-34
     - medium
     - The 6,186 rebuffer cells draw 3.67 mW. 3.00 mW of it is the switching
       of the nets that they drive, which the cell ahead of each would still
       charge, and 0.67 mW is their own. Removing them saves little more than
       that 0.67 mW and takes their 45,146 um2 away, leaving 58.04%, which the
       utilization check fails. The derivative's wider repair margins did not
       put them in: trial 3 with those margins routed at 59.79%, trial 2 with
       the base's margins at 59.87%.
     - None, dropped with DR-33. The gap between the flow's routed setup and
       the sign-off's is traced on its own, with no layout change.
     - The timing correlation of the derivative and the base,
       ``runs/timing_correlation.rst``.
     - closed (not built): 0.20 ns of the 0.30 ns was the sign-off's older
       cell views, which it replaces with the kit's from release 1.4 on, and
       0.08 ns the flow's extraction
   * - DR-35
     - medium
     - A clock gate whose registers share one band already sits at their
       median. The six that serve several bands (the sample and beat gates of
       axis 0, the preset gates of axes 0 and 1, the apply gate and the
       reference's arctangent gate) stand beside the band buffers, and the 13
       band buffers behind them draw 51.8 uW in all. Moved to their
       registers, each gated net would cross a strip. In the base's first
       tree, nets that crossed the strips, most of them behind clock gates,
       spread the core clock over 1.2 ns and left hold into a capture SRAM at
       -0.99 ns at the fast corner.
     - None, dropped with DR-33. Gates that serve several bands stay beside
       the band buffers (``flow/clock_bands.tcl``).
     - None needed.
     - closed (not built): ``runs/route_clock_bands.rst``
   * - DR-36
     - low
     - Of the unwrap, the derivative's reserved leaves name only
       ``mismatch`` and ``invalid``. A later change like the third, which
       adds flops beside the step path (``rel``, ``rel_prev``, ``step``) and
       the band-entry registers ``pm`` and ``pr``, finds those on ordinary
       leaves, which the clock check lets fill to the fanout limit of 8. A
       later tree that filled them would leave such a change no leaf. In
       release 1.2 the 1,503 leaves hold 4.98 sinks on average and none more
       than 6, so the released layout is not affected.
     - A later tree of the derivative also reserves the step-path and
       band-entry registers.
     - The clock check (``make compact-checks``) of a later layout of the
       derivative.
     - open until a later layout. Release 1.2 passes the clock check with
       at most 6 sinks on any leaf

Review of the position wrap
---------------------------

A preset near an end of the 40-bit range, followed by travel across the end,
sent valid beats up to 1.3 m off for about 230 cycles, because the output
filter took the wrapped accumulator as a plain number. The mend (:doc:`plan`,
"Output filter") was given with the requirements, the plan, the model and the
wrapped RTL of ``pm_unwrap`` to a reviewer who had no part in it. The reviewer
drove the model with crossings at 14 speeds either way, with and without
correction, 60 runs standing at an end with dithered phase, the ADC signals
at -2.2 to +2.2 m/s with strobes, and 60,736 runs of single presets, pairs
and trains of presets, and compared ``pm_unwrap`` alone and with the back end
in simulation against the model. Every valid beat lay within 4 LSB of the
position modulo 2^40, and the RTL matched the model bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-37
     - high
     - A preset to 0x7F_FFB4_FFFF with the relative phase rising 4,096 LSB a
       cycle: about 1,200 cycles later the accumulator passes +2^39 - 1, the
       sum of four steps by 2^40, and beats with ``tuser[1]`` clear lie up to
       5.06 x 10^11 LSB off for about 230 cycles.
     - The sum of four and each stage take their operands half a range round
       where the samples lie next to an end, so the filter is linear modulo
       2^40. A layout patch of every revision.
     - The wrap run of the testbench at the end of the preset run (both ends,
       every axis, at +-2.2 m/s), which fails on the unwrapped RTL
       (``make wrap-bench-old``); the model's study ``wrap``; the equivalence
       of each patched layout.
     - closed: :doc:`verification`, ``runs/position_wrap.rst``
   * - DR-38
     - low
     - The settling time that INVALID covers was given as 277 cycles (RTL
       comment) and 288 cycles (plan), from jumps of 2^39 alone. A preset from
       -2^36 to 2^39 - 1 at rest settles in 292 cycles, and the review's sweep
       of 20,736 presets at nine speeds in 297.
     - The plan and the comment give under 300 cycles, still within the 512
       cycles of INVALID. The model's preset study includes the 292-cycle case.
     - ``python3 model/studies.py preset`` on a wrapped copy.
     - closed
