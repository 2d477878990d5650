Atrium-PM implementation plan
=============================

Atrium-PM measures stage position for one receiver chip of a lithography
scanner. A reference channel and three measurement channels each sample a 12-bit
ADC at 133.33 MHz. Every channel runs its own Doppler-tracking loop. Each axis
turns the phase of its channel against the reference into a 40-bit position,
corrects the cyclic nonlinearity of the optics from a table, extrapolates to the
stage controller's strobe and sends one position every four cycles on its own
stream. A register file on the 50 MHz fabric clock configures the block and reads
back captured samples. The block is one hardened level, ``atrium_pm``, in IHP
SG13G2. The ports and registers are in :doc:`interface`.

Numbers the design rests on
---------------------------

====================== ==============================================================
Quantity               Value
====================== ==============================================================
core cycle             7.5 ns (133.33 MHz, the ADC sample clock)
fabric cycle           20 ns (50 MHz), asynchronous to the core
scan shift cycle       40 ns (25 MHz) on both clock ports
fringe                 158.248 nm of stage travel (632.991 nm HeNe, plane-mirror double pass)
split frequency        20 MHz, frequency word 644,245,094 (0x2666_6666)
Doppler at 2.2 m/s     13.902 MHz, word 447,822,862, 0.104 fringe per sample
mixer image            twice the carrier, 12.2 to 67.8 MHz over the speed range
phase                  32-bit unsigned fraction of a cycle
position               40-bit signed, 16 fractional bits (2.415 pm), about 1.33 m either way
velocity               24-bit signed, bits 31:8 of the measurement integrator minus the reference integrator
====================== ==============================================================

Datapath arithmetic
-------------------

This section defines every stream value exactly. The reference model in
``model/`` and the RTL both follow it register by register, and the testbench
compares them bit for bit. Every register below is clocked by ``core_clk`` and
reset to 0 by the core reset unless a different value is named. ``r <= e`` means
that ``r`` takes the value of ``e`` at the rising edge that ends the current
cycle, ``e`` being computed from register values of the current cycle. Widths
are two's complement unless stated, ``>>>`` is an arithmetic shift (floor
division), and every sum is taken exactly and then wrapped to the width of its
register. ``cnt`` is a 2-bit free-running counter, 0 in cycle 0.

Channel ``c`` (``pm_channel``, one for the reference and one for each axis)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The channel's configuration is ``freq`` (32 bits), ``kp`` and ``ki`` (4 bits each),
the applied ``FREQ`` and ``LOOP`` fields.

Input and alignment (12 bits)::

    x0 <= adc sample of channel c
    x1 <= x0

Tracking loop. The loop runs from ``phase`` back to ``phase`` through eight
registers (stages L0 to L7), so a change of ``phase`` in cycle ``n`` first moves
``phase`` again in cycle ``n + 8``.

========= =================================================================================
Stage     Registers
========= =================================================================================
L0        ``p = phase[31:22]``, ``k = p[7:0]``, ``q = p[9:8]``:
          ``sidx <= q[0] ? ~k : k``, ``cidx <= q[0] ? k : ~k``,
          ``sneg <= q[1]``, ``cneg <= q[1] ^ q[0]``
L1        ``smag <= T[sidx]``, ``cmag <= T[cidx]`` (11 bits), ``sneg1 <= sneg``, ``cneg1 <= cneg``
L2        ``sin2 <= sneg1 ? -smag : smag``, ``cos2 <= cneg1 ? -cmag : cmag`` (12 bits), ``x2 <= x1``
L3        ``ip <= x2 * cos2``, ``qp <= -(x2 * sin2)`` (24 bits)
L4        ``ip1 <= ip``, ``ip2 <= ip1``, ``ip3 <= ip2``, ``isum <= ip + ip1 + ip2 + ip3`` (26 bits),
          and the same for ``qp``, ``qsum``
L5        ``e <= isum >= 0 ? qsum >>> 5 : (qsum >= 0 ? 524287 : -524287)`` (20 bits)
L6        ``prop <= sat(e << kp)``, ``integ <= sat(integ + (e << ki))`` (32 bits)
L7        ``phase <= phase + freq + integ + prop`` (32 bits, unsigned, modulo 2^32)
========= =================================================================================

``T[k] = floor(2047 * sin(2 * pi * (k + 0.5) / 1024) + 0.5)`` for ``k`` = 0 to 255, so
``sin2`` and ``cos2`` are the sine and cosine of ``2 * pi * (p + 0.5) / 1024``.
``sat(v)`` limits ``v`` to the range -2,147,483,647 to +2,147,483,647. The sums
inside ``sat`` are taken exactly. ``x2`` meets ``sin2`` and ``cos2`` of the same cycle,
so sample ``s(n)`` is mixed with ``phase`` of cycle ``n``.

Arctangent input filter (``pm_lowpass``, 24 bits each, for ``I`` and alike for ``Q``)::

    y1 <= y1 + (((isum >>> 1) - y1) >>> 3)
    y2 <= y2 + ((y1 - y2) >>> 3)
    y3 <= y3 + ((y2 - y3) >>> 3)
    y4 <= y4 + ((y3 - y4) >>> 3)

Each stage is a one-pole low-pass with a gain of 1 at DC and a group delay of 7
samples. Together with the in-loop sum of four, the four stages attenuate the
mixer image by 53 dB at 12.2 MHz and by more above it.

Arctangent (``pm_atan``). In every cycle with ``cnt = 0`` the ring takes
``xi = yi4 >>> 4`` and ``yi = yq4 >>> 4`` (20 bits), where ``yi4`` and ``yq4`` are the
last stages of the two filters. It first folds the vector into the right half
plane: if ``xi < 0`` then ``x = -xi``, ``y = -yi``, ``z = 0x8000``, else ``x = xi``,
``y = yi``, ``z = 0``. Then, for ``i`` = 0 to 15, with ``x`` and ``y`` of 22 bits and ``z`` of
16 bits (modulo 2^16)::

    if y < 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    else:      x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``
(``floor(65536 * atan(2^-i) / (2 * pi) + 0.5)``). The channel's residual register
``res`` (16 bits, a signed fraction of a cycle) takes the final ``z`` eight cycles
after the sample is taken: a sample taken in cycle ``t`` is visible in ``res`` from
cycle ``t + 8`` to ``t + 11``. ``res`` holds its value in between.

The channel passes ``phase``, ``integ`` and ``res`` to the axes.

Axis ``k`` (``pm_axis``, measurement channel ``m = k + 1``, reference channel 0)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Band entry. The reference's values and the axis's own values pass one register
stage each, so that both sides stay aligned::

    pr <= phase_0    pm <= phase_m    ir <= integ_0    im <= integ_m
    rr <= res_0      rm <= res_m

Unwrap and duplicate position (``pm_unwrap``)::

    rel      <= (pm - pr)[31:16]                      16 bits, unsigned
    rel_prev <= rel
    step     <= sign-extend to 40 bits of (rel - rel_prev) modulo 2^16
    acc_a    <= preset_load ? preset : acc_a + step   40 bits
    acc_b    <= preset_load ? preset : acc_b + step   40 bits, own adder

The relative phase is truncated before the difference is taken, so the steps sum
exactly and the accumulator never drifts from the phase. ``preset_load`` is 1 in
the cycle after a PRESET command has loaded ``preset``. ``inject_bit`` (6 bits)
loads ``INJECT.BIT`` in the landing cycle of an INJECT command and holds it
otherwise. Copy B's compare input is ``acc_b ^ mask``, where ``mask`` is
``1 << inject_bit`` in the one cycle after an INJECT command lands and 0
otherwise. ``mismatch <= mismatch | (acc_a != (acc_b ^ mask))`` with CLEAR acting
as described in :doc:`interface`.

Position validity. Every preset marks the position invalid until the output
filter has settled on the new value::

    settle  <= preset_load ? 511 : (settle != 0 ? settle - 1 : 0)    9 bits
    invalid <= preset_load ? 1 : (settle = 1 ? 0 : invalid)          set asynchronously by the core reset

With ``preset_load`` in cycle L, ``invalid`` is 1 from L + 1 to L + 511 and 0
from L + 512 on. A preset in that time starts the count again, and after a core
reset ``invalid`` stays 1 until 512 cycles after a preset. The filter works in
floor arithmetic and settles into a dead band of 4 LSB, not onto the exact
value. In the model ``pos_out`` stays within 4 LSB of its settled path from at
most 292 cycles after ``preset_load`` for the jumps of the model's preset study,
at rest and at 0.104 fringe per cycle either way, and under 300 cycles for any
preset of the design review's sweep (:doc:`model`, section "Preset"), so 512
cycles leave a wide margin.

Nonlinearity correction (``pm_nonlin_corr``). While the applied CORR_EN is 1,
port B of the axis's correction table is read in every cycle at address
``acc_a[15:8]``, the fringe phase of copy A. ``table_dout`` is the read data of
the read clocked at the edge that began the current cycle::

    ce           <= corr_en
    corr         <= ce ? table_dout : 0                  16 bits
    corr_stopped <= !corr_en                             reset value 1

So ``corr`` in cycle n + 2 holds the entry at ``acc_a(n)[15:8]`` when ``corr_en``
was 1 in cycle n, and 0 otherwise. ``ce`` keeps the macro's output out of the
filter while port B is idle, because that output holds the last read and is
undefined after power-on. An entry is the correction to add, in position LSBs
(2^-16 fringe), signed. The table is indexed by the fringe phase of the
accumulator, that is the unfiltered position without the residual. A preset
moves that phase against the optical phase, so the table must be measured after
the preset that homes the axis.

Output filter. The corrected accumulator passes the same response as the
arctangent's I and Q path (the sum of four followed by the four one-pole
stages), so the ripple of the loop phase cancels between the two terms of the
output::

    a1 <= acc_a    a2 <= a1
    u = a2 + sign-extend(corr)                              40 bits, not a register
    u1 <= u    u2 <= u1    u3 <= u2
    s4 <= u + u1 + u2 + u3                                  42 bits, turned where u1 lies next to an end
    z1 <= z1 + (((s4 << 1) - z1) >>> 3)                     43 bits, 3 fractional bits, turned where z1 does
    z2 <= z2 + ((z1 - z2) >>> 3)                            turned where z2 lies next to an end
    z3 <= z3 + ((z2 - z3) >>> 3)                            turned where z3 does
    z4 <= z4 + ((z3 - z4) >>> 3)                            turned where z4 does

The position wraps at the ends of its 40-bit range, and the filter follows it
there. A value lies next to an end where its top two bits are 01 or 10. A turned
adder takes each operand half a range round by inverting its top bit (bit 39 of
the samples, bit 42 of a stage's input and own register), so that the end falls
on zero, and inverts the top bit of its result (bit 41 of ``s4``, bit 42 of the
stage). That changes the frame and not the value. Where no sample crosses an end,
both ways give the same bits, and where one does, the filter is linear modulo
2^40. For example, at +2.2 m/s the samples pass from 0x7F_FFFF_xxxx to
0x80_0000_xxxx, ``u1`` lies next to the top end, and the four are added as values
near zero. The choice rests on one register, and the samples of one sum or stage
lie far closer together than a quarter of the range, so the choice is wrong only
across a jump of more than a quarter range, which only a preset makes. INVALID covers
the filter's settling after it. The wrap is a late change patched into the
routed database of every revision, and the base's own RTL adds without turning.

``corr`` of cycle n + 2 meets ``a2 = acc_a(n)``, so every sample gets the entry
of its own fringe phase. Because the correction enters ahead of the filter, the
filter removes it at speed together with the cyclic error that it cancels.
``s4`` covers the same samples as ``isum`` of the channels, three cycles later in
the pipe, so ``z4`` of cycle t + 2 and ``yi4`` of cycle t belong together.

Residual add, sampled every fourth cycle::

    when cnt = 2:  zs0 <= z4 >>> 3, zs1 <= zs0                  40 bits
    when cnt = 1:  pos_raw <= zs1 + sign-extend(rm - rr modulo 2^16)
                   vel_raw <= (im - ir)[31:8]                  24 bits
    when cnt = 0:  pos_out <= pos_raw, vel_out <= vel_raw

Lost-fringe flag (second late change). The second late change builds the flag
on the oscillators' per-cycle ``step``, as :doc:`interface` gives it. The rule
that the requirement asks for, on the measured phase step with the residual
included, is not built (DR-19). That rule's flag is to test the
measured phase step, which includes the residual, not the oscillator's step. An
ADC phase jump above a quarter fringe must set it, and steady motion at 2.2 m/s
must not. The model shows that a per-sample test cannot do this. The loop and
the output filter spread a one-sample jump over about 24 frames, so the largest
per-cycle step of ``rel + (rm - rr)`` is 0.194 fringe at most for jumps of up to
0.6 fringe, while steady motion at 2.2 m/s alone gives 0.11 fringe. A window
test does separate them. The change of the output position over 24 frames, less
the velocity at the window's start times its length, measures jumps of 0.2 to
0.4 fringe to within 7% and stays below 0.014 fringe in quiet tracking at
-2.2, 0 and +2.2 m/s. A jump of 0.6 fringe reads as -0.37 to -0.39 fringe,
because the loop takes the shorter way round, and still exceeds a quarter
fringe (:doc:`model`, section "Phase jumps"). That window needs about 200 flops
of history per axis, which the 300 instances of the change cannot hold, so the
rule stays open.

Strobe and data age (``pm_data_age``). ``d = (cnt - 1) mod 4`` counts the cycles
since ``pos_out`` last changed::

    strobe_r <= strobe    strobe_d <= strobe_r
    event = strobe_r & !strobe_d
    when event:  ext_pos <= pos_out + ((vel_out * (101 + 2 * d)) >>> 9)
                 ext_vel <= vel_out
                 pend <= 1
    else when cnt = 1:  pend <= 0

Stream (``pm_stream``)::

    tvalid <= (cnt = 1)
    when cnt = 1:  tdata <= pend ? {ext_vel, ext_pos} : {vel_out, pos_out}
                   tuser <= {mismatch | invalid, pend}

Capture (``pm_capture``). While not frozen, the cycle with ``tvalid`` = 1 writes
``tdata`` at the write pointer of the capture SRAM, and the pointer then steps.
Capture entry ``i`` is read at pointer + ``i``.

Data age
^^^^^^^^

A sample taken at the ADC pin in cycle ``n`` is mixed with ``phase`` of cycle ``n``
and reaches ``isum`` in cycle ``n + 5`` as one of four summed samples, whose centre
lies 1.5 samples back. Each one-pole stage delays by 8 cycles at low frequency
(its register and a group delay of 7). The I and Q filter outputs of cycle ``t``
therefore stand for the signal of cycle ``t - 38.5``. The accumulator passes two
more registers (``a1`` and ``a2``) on its way to the output filter, so ``z4`` of
cycle ``t + 2`` stands for the same cycle and is the value that the frame samples
at ``cnt = 2``. The position computed from them is visible in ``pos_out`` from
cycle ``t + 13`` to ``t + 16``. A strobe at the pin in
cycle ``c - 1`` is seen as an event in cycle ``c = t + 13 + d``, so the value that it
latches is ``50.5 + d`` cycles old. The extrapolation multiplies the velocity by
exactly that age, in half cycles. A velocity LSB is 2^-8 of a position LSB per
cycle, hence the shift by 9. Every value of ``d`` occurs, since the strobe is not
tied to the frame, and each gets its own age. The model measures the remaining
error at constant speed, for each ``d``, and under acceleration, and the
verification results state it.

Step path checks (third late change)
------------------------------------

Copies A and B have their own adders and registers, but both add the same
``step``. The registers that form it are shared by the copies in release 1.0:
``pm`` and ``pr`` at the band entry of ``pm_axis``, and ``rel``, ``rel_prev``
and ``step`` in ``pm_unwrap``. An upset there moves both copies alike, and the
comparator cannot see it. The third late change (ECO 3) adds checks to these
registers and reports an error in them as a mismatch and as an invalid
position. Release 1.1 is the revision with all three late changes. The base,
ECO 1 and ECO 2 revisions of release 1.0 rebuild unchanged.

Upsets in the step path
^^^^^^^^^^^^^^^^^^^^^^^

``rel_prev`` and ``step`` each reach the accumulators once. An upset of bit
``k`` of either, for ``k`` up to 14, leaves both copies 2^(k-16) fringe off for
good, up to 0.25 fringe (40 nm) for bit 14. The lost-fringe flag stays clear for
all of them at rest, and for bits 0 to 13 at any speed up to 2.2 m/s. Bit 15
gives half a fringe and sets the flag, but the flag raises no interrupt.

``rel`` reaches the accumulators twice, as the new value in one step and as the
previous value in the next. An upset of one of its bits 0 to 14 therefore gives
two steps that cancel, a one-sample glitch with no lasting offset. Bit 15 is
different because the step is taken modulo one fringe. The flip adds half a
fringe to the first step and takes it from the second, and unless the two true
steps have opposite signs, both results wrap the same way. Both copies then end
a whole fringe off, the silent shift that the duplicate-and-compare exists to
catch. At +2.2 m/s, for example, two steps of +0.104 fringe become two of
-0.396 fringe, and the position moves by -158 nm with MISMATCH clear.

``pm`` and ``pr`` reach the accumulators through ``rel``, one cycle later.
Their bit 31 acts as bit 15 of ``rel``. Their lower bits act as lower bits of
``rel``, or as a borrow into it, and cancel in the same way.

Checks
^^^^^^

Each axis gets seven flops. The two registers whose upsets last carry parity,
formed from the register's input and checked at its output. Each sign bit that
can wrap a step gets a twin, loaded from the same input and compared with it.
Two more flops hold the error for two cycles, for the preset rule below.

==================== ====================== ============================================
Register             Added flop             Check
==================== ====================== ============================================
``pm``               ``pm_top_twin``        twin of bit 31
``pr``               ``pr_top_twin``        twin of bit 31
``rel``              ``rel_top_twin``       twin of bit 15
``rel_prev``         ``rel_prev_parity``    parity of its input ``rel``
``step``             ``step_parity``        parity of its input ``rel - rel_prev``
(any error)          ``check_history[1:0]`` the error of the two cycles before
==================== ====================== ============================================

In the notation of "Datapath arithmetic", with ``^x`` the XOR of all bits of
``x``::

    pm_top_twin     <= phase_m[31]        pr_top_twin <= phase_0[31]
    rel_top_twin    <= (pm - pr)[31]
    rel_prev_parity <= ^rel
    step_parity     <= ^((rel - rel_prev) modulo 2^16) ^ check_inject
    check_error = (^rel_prev ^ rel_prev_parity) | (^step ^ step_parity)
                | (rel[15] ^ rel_top_twin) | (pm[31] ^ pm_top_twin) | (pr[31] ^ pr_top_twin)
    check_history <= {check_history[0], check_error}
    count_stop = check_error | check_history[0] | check_history[1]
    mismatch <= mismatch | (acc_a != (acc_b ^ mask)) | check_error
    settle   <= count_stop ? 0 : (preset_load ? 511 : (settle != 0 ? settle - 1 : 0))
    invalid  <= (preset_load | check_error) ? 1 : (settle = 1 ? 0 : invalid)

``check_error`` is not a register, and CLEAR acts on ``mismatch`` as before.
The checks only read the step path, so the position, its timing and the data
age stay as released.

A check error lasts one cycle, while the wrong step stays in both copies. Had
it set MISMATCH alone, software could clear MISMATCH and read a clean status
with the stage up to a fringe off and ``tuser[1]`` low. A check error therefore
also sets INVALID and zeroes the settle count. INVALID then stays set until
512 cycles after the next preset, and CLEAR leaves it set, so the axis must be
homed again.

A twin error shows one or two cycles before its wrong steps reach the copies.
An upset of ``pm[31]`` in cycle n, for example, is compared in cycle n, and its
two wrong steps are added at the ends of cycles n + 2 and n + 3. A preset that
loads the copies in cycle n + 1 or n + 2 keeps one or both of them. The settle
count therefore stays at zero for the error's cycle and the two after it, and a
preset in those cycles loads the copies without starting the count. Software
must then preset again. An upset of a checker
flop itself gives the same report with the position intact. It costs a
needless homing, which is the safe side.

Field test
^^^^^^^^^^

``INJECT.BIT`` codes 40 to 63 flip nothing in release 1.0. In this revision
code 63 flips the step parity flop for one cycle, so that the field test
reaches the new checks as it reaches the comparator. ``check_inject`` is 1 in
the cycle after an INJECT command with code 63 lands, the cycle in which
``mask`` acts for the other codes. ``mask`` stays 0 for code 63, since that bit
lies outside the 40 bits of the copies. With the command landing in cycle L,
the parity flop holds the wrong value in cycle L + 2, and MISMATCH and INVALID
are set from cycle L + 3. The position itself is not touched.

Size
^^^^

We first counted full duplication of the three registers of ``pm_unwrap``. It
takes 144 flops and, for copy B's own step, one 16-bit subtractor of at least
46 cells in each axis, because the kit has no full adder. That makes 282
instances before the buffers for 144 more scan-enable and reset loads at the
fanout limit of 8, some 340 to 400 in all, over the 300 that a late change may add. The
parity and twin checks take five flops and 75 cells an axis. Their errors then
reach MISMATCH, INVALID and the nine settle flops, and the two history flops
stop the count, which takes 15 cells more. The layout patch counted 271 cells
for the three axes, 90 an axis and one buffer where a full tree had no room for
a tap (``runs/eco3_step_checks.rst``), and the sign-off holds the count to 300.
Most of it is the four parity trees of 16 and 17 inputs, 66 two-input XORs an
axis, since the kit has no wider XOR. One parity over both registers would take
as many XORs and save one OR gate an axis, and we keep one bit each so that an
error names its register in simulation.

What the checks leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

* The channels are outside the scheme, as the specification duplicates the
  position accumulator alone. An upset in a loop, its phase accumulator or
  anything before it changes the phase that the axis measures, and both copies
  follow it. If the loop slips a cycle after such an upset, the position moves
  by a whole fringe and nothing is flagged.
* The output filter, the correction, the residual add and the stream come after
  the accumulators. An upset there disturbs the streamed position until the
  filter has settled, and leaves the copies alone.
* An upset of the lower bits of ``rel``, ``pm`` and ``pr`` gives two steps
  that cancel, and nothing checks those bits. When the copies load a preset
  between the two steps, the second stands alone, and the position stays off by
  up to a quarter fringe with no error. The exposure is one cycle in each
  preset.
* MISMATCH, INVALID and the settle count are not checked themselves.

Layout
^^^^^^

ECO 3 is a scripted patch of ECO 2's routed database and follows the rules of
the other two late changes. It adds, moves or resizes at most 300 instances and
leaves the clock tree as built. The new flops join existing scan chains and
existing leaves of the clock of the registers that they check, the ungated
core clock. A flop on the leaf of a clock gate would stop or run apart from
its neighbours and report a false error. ECO 3 has its own sign-off
configuration with the same limits, whose frozen start is ECO 2's final DEF,
and its netlist must be proved equivalent to its patched RTL.

Units
-----

The RTL has one module per file. Every channel is ``pm_channel`` and every axis
is ``pm_axis``. The top parameter ``AXES`` sets the size.

==================== ===================================================================
Unit                 Job
==================== ===================================================================
``pm_nco``           phase accumulator, proportional term and integrator (L6, L7)
``pm_sincos``        quadrant fold, quarter-wave table, sign restore (L0 to L2)
``pm_sine_rom``      the quarter-wave table, generated by ``scripts/gen_sine_rom.py``
``pm_mixer``         sample alignment and the two signed 12 x 12 products (L2, L3)
``pm_lowpass``       in-loop sum of four (L4) and the arctangent's input filter
``pm_phase_detect``  loop error from the filtered I and Q (L5)
``pm_atan``          residual arctangent, a two-stage CORDIC ring
``pm_channel``       the units above for one ADC channel
``pm_unwrap``        relative phase, step, copies A and B, comparator, INVALID, output filter
``pm_nonlin_corr``   table read data, frame samples of the filter, residual add
``pm_data_age``      strobe latch with the age extrapolation
``pm_capture``       256-beat ring in the capture SRAM, freeze and read
``pm_stream``        the beat register
``pm_axis``          one measurement channel and the back-end units above
``pm_regs``          register file on the fabric clock
``pm_ahb_slave``     AHB-Lite slave
``pm_cdc_*``         synchronizer, configuration crossing, read-back crossing
``pm_core_config``   the applied configuration and the command pulses in the core
``pm_reset_sync``    reset synchronizer with the test bypass
``pm_clock_gate``    wrapper of the kit's ``sg13g2_slgcp_1``
``pm_sram_*``        wrappers of the kit's SRAM macros
==================== ===================================================================

Memories
--------

================================== =============================== =================================== ================================
Instance                           Macro                           Clock                               Use
================================== =============================== =================================== ================================
``g_axis[k].u_axis.u_corr_ram``    RM_IHPSG13_2P_256x16_c2_bm_bist A on ``fab_clk``, B on ``core_clk`` periodic-error table of the axis
``g_axis[k].u_axis.u_capture_ram`` RM_IHPSG13_1P_256x64_c2_bm_bist ``core_clk``                        last 256 beats of the axis
================================== =============================== =================================== ================================

The wrappers tie every BIST input inactive, the bit masks to ones, and
``A_DLY`` and ``B_DLY`` to 1. A read takes 5.1 to 5.3 ns from the clock at the
slow corner, so every SRAM output goes straight into a flop. The correction
table has no collision logic: the table rule in :doc:`interface` keeps port A and
port B apart in time.

Clocks, resets and crossings
----------------------------

================ ============ ============ ===========================================================
Clock            func period  shift period Domain
================ ============ ============ ===========================================================
``core_clk``     7.5 ns       40 ns        channels, axes, SRAM port B and the capture SRAM
``fab_clk``      20 ns        40 ns        AHB-Lite slave, register file, SRAM port A
================ ============ ============ ===========================================================

The two clocks are asynchronous. Every crossing is one of the schemes listed in
:doc:`interface`, and each is bounded in the constraints by a maximum delay of
one destination period, so that the held data is stable when its qualifier
arrives. Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. A reset of one domain alone never touches the
crossings. Their toggles, the held data and the read-back holding register are
reset only at power-on, when both resets are asserted together, through a
power-on synchronizer in each domain. A fabric reset alone is not seen by the
core at all, and the fabric sees a core reset only through a synchronous view,
the core reset's own synchronizer on ``fab_clk`` followed by two flops. Every
register that the far domain samples therefore changes only at its own clock
edge, never at the assertion of the other domain's reset (:doc:`interface`,
section "Resets").

Floorplan
---------

The data flows from west to east, and the core is cut into one horizontal band
for each axis, axis 0 to the south. Each band holds its axis from the ADC input
registers near the west edge to its stream pins on the east edge. The band's
correction and capture SRAMs form one strip along its north side, flush with the
east core edge, the two-port macro west of the single-port one, both in R0 so
that their pins on the south edge face the back end below them. The top band's
strip is flush with the north edge. A strip is 1,223 um wide and 137 um tall.

The SRAMs block Metal1 to Metal4 over their whole area. North-south routes
pass the macro-free column west of the strips, or the 19.2 um channel between
the two macros of a strip (40 tracks each of Metal2 and Metal4), which carries
the capture words of the band above to the read-back logic below. The column
holds the reference channel at mid height, the register file and the AHB-Lite
slave in its north-west corner, under their pins, and the strobe register near
its pin. A region of 420 x 190 um in that corner holds the register file's
registers, and their logic follows them. The channels beside and under the
strips congest first, so their placement density is limited from the first
placement (see ``flow/README.rst``).

.. figure:: images/placed_units.png
   :width: 100%

   Cells of the routed base by unit (``make route-pictures``, run record
   ``runs/review3_layout.rst``): each band's channel front end (green),
   loop (yellow), arctangent (purple) and back end (orange), axis 0 darkest,
   position copies A (red) and B (blue), the reference channel (cyan), the
   register file (magenta), the crossings (slate) and the SRAMs (grey). A gate
   takes the unit of the cells that it drives.

The picture shows what placement made of the bands. Each band's back end lies
under its strip, with its two position copies side by side beneath the
correction table. The loops of axes 0 and 1 are drawn towards the middle of
the column, where each axis's phase meets the reference's, so each loop spans
more of the column than its band; the one-cycle recurrences still keep 2.5 ns
at the slow corner.

Outline
^^^^^^^

The outline is sized from the synthesized netlist with
``flow/size_outline.py``, which prints its arithmetic for every run. The first
layout used an allowance of 15% for the clock trees and repair. The routed
design needed 10.8%, so its utilization came to 46.5%, and the allowance is now
11% (``runs/signoff_full.rst``). With it the netlist gives:

================================================ ==================
Quantity                                         Value
================================================ ==================
standard cells after synthesis                   60,139 (872,906 um2)
flops that become scan flops                     7,309 (+106,092 um2)
allowance for the clock trees and repair         11%
standard-cell area to plan for                   1,086,687 um2
six SRAM macros                                  452,103 um2
core area at 48% utilization                     3,205,814 um2
core                                             2,201.76 x 1,462.86 um
die (3:2)                                        2,216.97 x 1,477.98 um
================================================ ==================

The routed design holds 1,090,926 um2 of standard cells without fill and
decap, so its utilization is (1,090,926 + 452,103) / 3,220,867 = 47.9%, the
core being 3,220,867 um2 once it is rounded to whole rows and sites.

The outline was frozen with the RTL at these values. The RTL changes that
followed the second review (DR-15 to DR-17 in :doc:`design_review`) added
about 540 cells and 153 flops, and the settings keep the 387 rows
(``outline_rows``), so the script now only reports the planned utilization,
48.3% for 60,677 cells. The routed design holds 1,082,228 um2 of standard
cells, which gives (1,082,228 + 452,103) / 3,220,867 = 47.6%
(``runs/review2_layout.rst``).

Utilization is the placed standard-cell area without fill and decap, plus the
macro area, over the core area, measured on the routed design
(``scripts/check_utilization.py``). The macro-free west column is about
978 um wide, wider than the 700 to 800 um first planned, because the design
synthesizes to about 60,000 cells rather than the 43,000 estimated.

Power grid
^^^^^^^^^^

Metal1 and Metal5 both run east-west in this kit, so Metal5 straps could only
feed the rails right under them. The Metal1 rails therefore join vertical
TopMetal1 straps (2.2 um wide at a 75.6 um pitch) through via stacks, and those
straps are the block's supply pins. Metal5 straps (2 um at a 20 um pitch) run
only over the SRAM strips, where they cross the macros' Metal4 supply pins and
meet the TopMetal1 straps. The static drop budget is 3% of the supply on each
rail, measured from the TopMetal1 pins.

Timing budgets
--------------

Loop stages
^^^^^^^^^^^

The loop has one stage per register of the table in "Datapath arithmetic", and
each stage is short. The two one-cycle recurrences are the phase accumulator
(a carry-save stage of four operands and one 32-bit adder) and the integrator
(a 36-bit adder beside its two limit compares, ending in the load select). The
loop clamp of the first late change only moves the integrator's and the
proportional term's limits, so both recurrences keep at least 2.2 ns of setup
slack at the slow corner for the compare and select that the clamp may add.
Synthesis and repair bound the paths into these registers 2.2 ns inside the
clock to keep that reserve. The constraints for sign-off hold the full period.

SRAM read path
^^^^^^^^^^^^^^

A read of either macro takes 5.1 to 5.3 ns from the clock at the slow corner.
With 0.25 ns of uncertainty, 5% derate on the access and about 0.1 ns of setup,
a flop right beside the output pins keeps about 1.5 ns for the wire, so every
SRAM output is registered next to the macro.

The SRAM inputs need their largest hold at the slow corner, not at the fast
one. At the sharpest edges that the kit's Liberty tabulates, the single-port
macro's data inputs need 1.05 ns and the two-port macro's address 0.85 ns at
the slow corner, against about 0.4 ns at the fast corner. The need grows with
the slew at the macro's clock pin. The paths into the macros are slower at the
slow corner by more than the difference, so the fast corner still gives the
smaller hold slack on them. Hold repair meets the need with delay cells along
the pin edges, 60 to 100 um below each strip (298 of the base's 386 delay
cells), and the sign-off checks hold at every corner. In the sign-off of release 1.0 the worst
hold slack was +0.334 ns at the slow corner and +0.104 ns at the fast one
(``runs/release_1_0.rst``).

The kit has one fast model of each SRAM, characterized at 1.32 V and -55 C.
It stands in for the -40 C fast corner in repair, in sign-off and in the
block's fast Liberty view, and every SRAM figure at the fast corner rests on
it.

Port budgets
^^^^^^^^^^^^

The ADC inputs arrive 2.7 ns after the core clock and go straight into the
channel's input register ``x0``, placed near the west edge. The streams leave
from the beat registers of ``pm_stream`` and must be valid 3.4 ns before the
next edge. The AHB-Lite ports and ``irq`` have 9 ns each way on the fabric
clock, and every output is driven from a flop.

Compact derivative
------------------

The compact derivative, ``atrium_pm_compact`` in sign-off, is the block for a
later tapeout of the receiver chip at a lower die cost. It is release 1.1's
newest revision, the base with the loop clamp, the lost-fringe flag and the
step path checks, on a 3:2 outline at 60% utilization instead of 48%. The die
is 2.625 mm2 instead of 3.277 mm2, 19.9% less block area in every receiver
chip. The top module and every port are ``atrium_pm``'s, and every other target
of the specification stays as it is.

Its sources are the copy that the three late changes' patches make
(``build/eco3/src``), with no edit. Unlike the late changes it is not a patch:
the whole flow builds it from that RTL (``make compact``), with its own
settings file, ``flow/settings_compact.tcl``, in its own build folder,
``build/compact``. The stage scripts are the base's and read whichever settings
file make names. ``flow/settings.tcl`` and the base's synthesis script are the
released ones, so the base and the three late changes rebuild byte for byte.

Outline
^^^^^^^

``flow/size_outline.py`` sizes the derivative from its own netlist with the
base's allowance of 11% for the clock trees and repair:

================================================ ==================
Quantity                                         Value
================================================ ==================
standard cells after synthesis                   60,317 (882,326 um2)
flops that become scan flops                     7,486 (+108,661 um2)
standard-cell area to plan for                   1,099,996 um2
six SRAM macros                                  452,103 um2
core area at 60% utilization                     2,586,832 um2 (348 rows)
core as frozen (346 rows of 4,102 sites)         1,968.96 x 1,307.88 um
die (3:2)                                        1,984.50 x 1,323.00 um
================================================ ==================

The first trial used the 348 rows that the script gave. Its routed cells took
1,090,926 um2, an allowance of 10.1%, so the utilization came to 59.23%,
which rounds to 59% and fails the check. With two rows fewer the same cells
give 59.9%, so the settings freeze the outline at 346 rows
(``outline_rows``). The routed derivative holds 1,087,662 um2 of standard
cells, (1,087,662 + 452,103) / 2,575,163 = 59.79%. The die of 2,625,494 um2 is
under the 2,690,000 um2 that the limits allow, which leave about 1% for the
derivative's own later changes.

Density
^^^^^^^

The floorplan keeps the base's halos, strip gap and bands, so the room that
they take is nearly the same, while the rows between them shrink:

================================================ ==================
Area of the core                                 um2
================================================ ==================
core                                             2,575,163
macros                                           452,103
halos and strip gaps beyond the macros           about 208,000
bands below the macros and beside the strips     about 152,000
rows without a limit                             about 1,763,000
================================================ ==================

The router's detailed placement and fill take the two kinds of band as full
keep-outs (``flow/README.rst``), so the cells fill the free rows to 61.7%,
against 45.7% in the base (both measured on the routed layouts). The base's global placement density of 0.62
left no room to spread: in a trial at 0.62 the read-back crossing missed by
0.88 ns after the repair at global route. The derivative places at 0.70,
which met it with 0.13 ns.

Floorplan
^^^^^^^^^

The bands, strips, pins and the register file's region are the base's, scaled
to the smaller core by the same scripts. A band is 434.7 um tall, and the
macro-free column west of the strips is 745 um wide. The first trial showed
what changes at this size (``runs/compact_trial.rst``). Band 0 could no longer
hold its axis: its channel front end and arctangent took the rows under strip
0, and half of its back end, its capture data registers among them, went over
the strip into band 1 and 2, drawn there by the read-back holding register,
which placement had put under strip 2. The capture SRAM's read then reached
its register over 300 to 600 um of wire, and the capture words of axes 0 and 1
crossed strips 0 and 1 through the gaps between their macros, the two places
where the global route congested.

Two regions fix that. Each capture SRAM's 64 data registers are held in a band
of four rows, 784 um long, just below the keep-outs under the macro, so the
read reaches a register beside the pins and the word leaves westwards under
its own strip. The read-back holding register (64 data bits and the error bit)
is held in a region of 120 x 60 um in the column, west of the middle strip's
channel, so that no capture word crosses a strip on its way there
(``flow/readback_regions.tcl``). Placed setup rose from +0.36 to +0.63 ns (with the
two rows fewer of the frozen outline). About 350 of axis 0's 1,025 back-end
registers, its correction output, data age and stream, still lie over strip 0
in band 1, and its stream reaches its pins through strip 0's gap.

The rest was judged from the same trials and kept:

* Strip order and gap. The 2P macro stays west of the 1P, and the gap stays
  19.2 um. The congestion left after the regions lies at the gap mouths, so a
  narrower gap would overflow there, and a wider one comes out of the column,
  which has 45 um to spare over the 700 um that the floorplan check holds.
* Halos. The SRAMs have every pin on their south edge, and the rows are cut
  30 um around each macro. Their inputs' hold cells sit 60 to 100 um below
  the macros, 257 of the derivative's 350 delay cells. Neither the congestion
  map nor the worst paths point at the halos, so they stay 30 um.
* Bands below and beside the strips. A trial with bands of 15 and 30 um gave
  67 ps more setup after the repair at global route, but 23 gcell edges over
  the adjusted capacity after repair against 1, at the gap mouths and the
  strips' west ends, where routes crowd. They stay 30 and 60 um.

Power grid
^^^^^^^^^^

The grid is the base's: TopMetal1 straps of 2.2 um at a 75.6 um pitch, the
block's supply pins, fed through via stacks from the Metal1 rails, and Metal5
straps only over the strips. It has 26 TopMetal1 straps a net instead of 29,
and nearly the same current flows on 20% less area, so each strap and each
rail between two straps carries about a fifth more current. The static drop
rose from 0.096% in ECO 3 to 0.111% (1.33 mV) in release 1.2's sign-off
(``runs/compact_signoff.rst``), and from 0.099% to 0.112% (1.35 mV) on the
kit's cell views in release 1.4's release run (``runs/release_1_4.rst``), far
inside the 3% of the specification.

Power
^^^^^

On the testbench's sustained workload the derivative draws 94.45 mW at the
typical corner on the kit's cell views, in release 1.4's release run (``make
release`` in a clean checkout of ``ef68b9d``,
``build/compact/signoff_release``; release 1.2's sign-off gave 92.47 mW on the
older views). ``scripts/power_by_part.py`` splits that run's per-instance power
report by part (``make compact-power-parts``), taking the flops and the clock
tree from the final layout's clock report, the logic from the synthesized
netlist and the repair cells from the names that repair gives them:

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

The flops and the logic are the function's own cost. 5,389 of the flops sit
on core clock leaves with no gate above them, so their clock pins switch in
every cycle, and they draw 44.19 mW. One whose output never changes still
draws 5.70 uW or more. The channels, the tracking loops and the position
accumulators take a new value in every cycle, so their logic switches in every
cycle too.

A later layout on this outline can recover little. Utilization must stay at
59.5% or more to round to the 60% of the utilization check, so at most
7,543 um2 of the 1,539,765 um2 of cells and macros can go. The clock buffers
save the most power per area. By the mean own power of each size in the tree,
a buf_16 made a buf_8 saves about 9.9 uW on 21.8 um2 (an estimate, since a
cell's own power depends on its load and slew), and the tree's 176 buf_16 give
about 1.75 mW on 3,832 um2. The next size down saves far less (4.33 uW for a
buf_8 against 4.01 uW for a buf_4). The rebuffer cells draw 3.84 mW, but
3.17 mW of that charges the nets that they drive, which the cell ahead of each
would still charge. Only their own 0.67 mW would go, and without their
45,146 um2 utilization falls to 58.04%. A plan to reach 85.0 mW was dropped
for these reasons (DR-33 to DR-36 in :doc:`design_review`).

Loop reserve
^^^^^^^^^^^^

In the base, synthesis bounded the paths into the phase and integrator
registers at 4.4 ns and every repair held them 2.2 ns inside the clock, to keep
room for the loop clamp. The derivative has the clamp in its RTL, so that bound
would fall on the clamp itself. A first synthesis without a bound of its own
ran the loops to the clock's edge: 7.77 ns into an integrator, from the applied
``KI_SHIFT`` through the shifter, the adder, the clamp's compare and the load
select. Against 60,210 cells with no bound of its own, bounds of 6.75, 6.25, 5.75 and
5.25 ns gave 42 more, 214 fewer, 115 more and 216 more cells, 4.9 ns 457 more,
and the base's 4.4 ns 1,865 more.
Synthesis therefore bounds the loops at 5.75 ns, where they came out at
5.83 ns, and every repair holds them 1.0 ns inside the clock
(``loop_reserve`` in the settings). In the derivative's sign-off the
recurrences keep 1.67 to 2.05 ns at the slow corner, the least on axis 0's
integrator (``runs/compact_signoff.rst``). A later loop change of the derivative can count on 1.0 ns of setup slack at
the slow corner on both recurrences of every channel.

Hand-off for chip integration
-----------------------------

Feed of the supply straps
^^^^^^^^^^^^^^^^^^^^^^^^^

The chip reaches the block's TopMetal1 straps only where its own TopMetal2
straps cross them, so each block strap carries its current along its length
to the nearest crossing. The block keeps 0.5% of the supply (6.0 mV at the
typical corner's 1.20 V), and the rails already take 1.15 mV in ECO 3 and
1.33 mV in the derivative with every strap fed along its whole length. That
leaves about 4.8 and 4.7 mV for the straps.

A TopMetal1 strap of 2.2 um at 0.021 ohm a square has 9.55 mohm/um. In the
sign-off runs of release 1.2 the busiest strap takes 4.86 mA in both layouts,
spread over the whole 1,478 um in ECO 3 (3.3 uA/um) and mostly over the
southern 1,100 um in the derivative (4.4 uA/um). The chip's straps can lie
anywhere against the block, so the worst case is a strap end that hangs
unfed for a whole pitch p, which drops r i p^2 / 2 at its tip (a span between
two crossings drops only a quarter of that). With the budgets above this gives
p of about 555 um for ECO 3 and 470 um for the derivative. We ask the chip for
450 um.

The sign-off confirms it with sources at the crossings only, at the worst
alignment: 0.285% in ECO 3 and 0.351% in the derivative at 450 um, on the kit's
cell views in release 1.4's run of ``make feed-points`` (a clean checkout of
``ef68b9d``), where the estimate gave 0.36% and 0.47%. The estimate leaves out
the current that the Metal1 rails and the Metal5 straps over the SRAM strips
share between neighbouring straps, and adds the rails' drop to the strap's
although the two are worst at different places. At 750 um the drop exceeds the
share, 0.673% in ECO 3 and 0.827% in the derivative, so the largest pitch lies
between the two runs. Scaled by the square of the pitch from either run, it is
about 550 to 570 um for the derivative and 630 to 660 um for ECO 3. The TopVia2
array at each crossing is the chip's (:doc:`integration`).

Timing of a later layout
^^^^^^^^^^^^^^^^^^^^^^^^

Up to release 1.3 the flow's routed report read about 0.3 ns less setup than
the sign-off on logic paths, in the derivative (+0.061 against +0.366 ns) and
in the base alike, where the base's worst path, the capture SRAM's read, hid
most of it (``runs/timing_correlation.rst``). About 0.2 ns came from the cell
views. The flow reads the kit's own Liberty, whose input capacitance ranges the
timer takes at their upper end on late paths, and the sign-off read an older
copy with one capacitance a pin. Since release 1.4 every sign-off
configuration includes ``signoff/atrium_pm.kit_views.toml`` and times the
kit's views, and the derivative's sign-off reads +0.168 ns
(``runs/release_1_4.rst``). The rest, about 0.1 ns on the derivative's worst
logic paths, is the flow's extraction, which gives short nets a little more
capacitance. We take the flow's figure as the nearer one, so the derivative
keeps about 0.06 ns on its worst paths, and a later layout must not count on
the difference. The routed repair works on nominal capacitance and aims at
0.3 ns, and the slow corner's 12% more wire capacitance takes about 0.25 ns of
that aim. A later change therefore keeps the 0.3 ns aim and is judged by the
flow's report as well as by the sign-off. Only a repair that reads the slow
corner's capacitance itself would let the aim come down.
