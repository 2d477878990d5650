Design review
=============

Before any design work the plan was reviewed against the requirements alone, by
working concrete cases through it: ordinary operation, limits and errors, mode
changes, and the budgets. Each finding below came with a failing case, and the
plan was changed as stated. A finding stays open until the test or run that
covers it has landed and passed. The status column names that run, and which
part still waits for the two late changes.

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
     - closed: bench run ``ref_offset``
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
     - closed: bench run ``resets``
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
     - bench part closed (``full_scale``, ``freq_apply``); instance count open until the loop clamp change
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
     - tree part closed: ``make check-clocks``; change runs open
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
     - base closed: routed slack in ``runs/route_first_layouts.rst``; loop clamp change open
