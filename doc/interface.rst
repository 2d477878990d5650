Atrium-PM interface
===================

Atrium-PM has four ADC inputs (one reference channel and one channel for each of
the three axes), one position stream for each axis, a strobe from the stage
controller, an AHB-Lite register port and an interrupt. Everything behind the ADC
inputs and the streams runs on ``core_clk``. The register port runs on ``fab_clk``,
which is asynchronous to the core. This page gives what can be seen at the ports
and registers, in enough detail to verify the block from it. The arithmetic that
produces each stream value is defined in the plan (:doc:`plan`, section
"Datapath arithmetic").

The top parameter ``AXES`` is 3 in this design. Sizes below are written for
general ``AXES`` where that helps.

Ports
-----

======================== ===== ================ =========================================================
Port                     Dir   Clock            Use
======================== ===== ================ =========================================================
``core_clk``             in                     core clock, 133.33 MHz (the ADC sample clock)
``core_rst_n``           in    async            core reset, active low
``adc_data[47:0]``       in    ``core_clk``     channel ``c`` on bits ``12c+11:12c``, two's complement; channel 0 is the reference
``strobe``               in    ``core_clk``     sample strobe of the stage controller, active high
``pos_tvalid[2:0]``      out   ``core_clk``     one beat of axis ``k`` on bit ``k``
``pos_tdata[191:0]``     out   ``core_clk``     axis ``k`` on bits ``64k+63:64k``
``pos_tuser[5:0]``       out   ``core_clk``     axis ``k`` on bits ``2k+1:2k``
``fab_clk``              in                     fabric clock, 50 MHz
``fab_rst_n``            in    async            fabric reset, active low
``ahb_hsel``             in    ``fab_clk``      AHB-Lite slave select
``ahb_haddr[15:0]``      in    ``fab_clk``      byte address
``ahb_htrans[1:0]``      in    ``fab_clk``      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``           in    ``fab_clk``
``ahb_hsize[2:0]``       in    ``fab_clk``      only 2 (word) is accepted
``ahb_hburst[2:0]``      in    ``fab_clk``      not used, any burst is taken beat by beat
``ahb_hprot[3:0]``       in    ``fab_clk``      not used
``ahb_hmastlock``        in    ``fab_clk``      not used
``ahb_hready``           in    ``fab_clk``      bus ready
``ahb_hwdata[31:0]``     in    ``fab_clk``
``ahb_hrdata[31:0]``     out   ``fab_clk``
``ahb_hreadyout``        out   ``fab_clk``
``ahb_hresp``            out   ``fab_clk``      0 OKAY, 1 ERROR
``irq``                  out   ``fab_clk``      interrupt, active high, level
``scan_en``              in    both             scan shift enable, 0 in functional mode
``test_mode``            in    both             1 in scan modes: bypasses the reset synchronizers
``scan_in[7:0]``         in    both             scan chain inputs
``scan_out[7:0]``        out   both             scan chain outputs
======================== ===== ================ =========================================================

The RTL declares the scan ports. ``scan_out`` is driven low until the chains
are stitched in the layout.

Resets
------

The block has a reset pin for each domain, ``core_rst_n`` and ``fab_rst_n``, and
a power-on reset that is asserted only while both pins are low. Each reset is
asserted asynchronously and released through a two-flop synchronizer of the
domain that it acts on, so the power-on reset has one synchronizer on each
clock.

================ ======================== =====================================================================
Reset            Asserted while           Returns to the reset values
================ ======================== =====================================================================
core reset       ``core_rst_n`` is low    every tracking loop, both position copies, the capture pointer and
                                          FROZEN, the stream, and the applied configuration (the reset values
                                          of ``FREQ``, ``LOOP`` and ``AXIS_CTRL``); it sets INVALID of every axis
fabric reset     ``fab_rst_n`` is low     the AHB-Lite slave, ``IRQ_ENABLE``, ``READ_HI``, ``irq`` and the
                                          fabric's synchronized copies of the status levels
power-on reset   both pins are low        the held registers (``FREQ``, ``LOOP``, ``AXIS_CTRL``, ``PRESET_LO``,
                                          ``PRESET_HI``, ``INJECT`` and the held ``COMMAND`` bits) and both
                                          crossings
================ ======================== =====================================================================

Both pins must be low together at power-on (see :doc:`integration`). A reset
of one domain alone never changes the held registers or the state of a
crossing.

The core leaves reset at the second rising edge of ``core_clk`` after
``core_rst_n`` rises. We call the cycle that starts at that edge cycle 0. When
``test_mode`` is 1, cycle 0 is the core cycle in which ``core_rst_n`` rises. The
ADC word presented during cycle ``n`` is sample ``s(n)``. The fabric logic leaves
reset at the second rising edge of ``fab_clk`` after ``fab_rst_n`` rises. ADC
data and the strobe are not sampled into any state while the core is in reset,
and ``pos_tvalid`` stays low.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset changes no fabric register. The core keeps acknowledging the
configuration crossing while it is in reset, so a held-data or ``COMMAND``
write never waits on a core in reset. A command that lands while the core is
in reset is dropped, and none of its bits acts, then or later. A command whose
transfer is in flight when ``core_rst_n`` falls, or that is accepted before the
fabric's view of the reset is asserted, lands during the reset and is dropped
if the reset lasts at least 16 core cycles (120 ns). After a shorter reset such
a command may land after the reset and act.

After a core reset the core runs with the reset configuration, correction off,
until software applies again. The held registers still hold what software
last wrote, so an ``APPLY`` restores it. Every axis reports INVALID until 512
cycles after its next preset.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset does not disturb tracking, the position, the stream, the
capture or the applied configuration, and the core never sees it. The held
registers keep their values and read back what was last written, so an
``APPLY`` after a fabric reset reloads the configuration that software last
wrote. A transfer of the configuration crossing that started before the fabric
reset lands normally with its held data. A write to a held register or to
``COMMAND`` whose data phase meets the assertion of ``fab_rst_n`` can leave that
register undefined, and a ``COMMAND`` write can then start a transfer with
undefined bits. After such a reset software writes the held registers again
before it applies.

The synchronized status levels (``IRQ_STATUS`` and the CORR_STOPPED that the
table rule uses) restart from 0 and show the core's levels again two fabric
cycles after the fabric logic leaves reset.

A fabric reset that is asserted during an accepted correction table access can
leave the table contents undefined, because it changes the inputs of the table's
fabric port while that port is being clocked. Software reloads the table after
such a reset. A refused access never reaches the table.

Fabric's view of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric sees the core reset only through its own view, which
``XSTATUS.CORE_RESET`` shows and which makes every ERROR decision below. The
view is ``core_rst_n`` through a reset synchronizer on ``fab_clk``, which asserts
at once and stretches a pulse shorter than a fabric cycle, followed by a
two-flop synchronizer. A decision taken at a rising edge of ``fab_clk`` therefore
sees the view as follows.

=================================== ===================================================
Event                               Rising edges of ``fab_clk`` whose decisions see it
=================================== ===================================================
``core_rst_n`` falls                from the third edge after the fall
``core_rst_n`` rises                from the fifth edge after the rise
``fab_rst_n`` rises, core running   from the fifth edge after the rise
=================================== ===================================================

The counts hold for pins that change clear of the clock edges. Otherwise a
synchronizer can take one edge more. A fabric reset sets the view to "core in
reset", and the view needs two fabric cycles after the fabric logic leaves
reset to show a running core. When ``test_mode`` is 1 the reset synchronizer is
bypassed, and decisions from the third edge after a rise of ``core_rst_n`` see
a running core.

Accesses during and after resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* During a fabric reset ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, as
  AHB-Lite requires, and transfers are ignored. A transfer whose address phase
  falls on the first or second rising edge after ``fab_rst_n`` rises is also
  ignored. A write has no effect and a read returns 0, both with OKAY and no
  wait state. A master that shares the reset must therefore stay idle for two
  cycles.
* While the view is asserted, every access to a core-side register, a capture
  entry or ``COMMAND`` ends with ERROR and has no effect. With the table above,
  such an access ends with ERROR when its address phase falls on the third or
  fourth edge after ``fab_rst_n`` rises, or on one of the first four edges after
  ``core_rst_n`` rises. The first access whose address phase comes after those
  edges is served normally.
* Fabric-local registers, held registers and the correction table (under its
  rule) are served during a core reset and in the first cycle after it, and
  from the third edge after ``fab_rst_n`` rises.
* A core-side read that waits when the core enters reset ends with ERROR, or
  with OKAY and a value that the core had formed before the reset. It never
  returns a value formed during or after the reset. A core-side read whose
  address phase falls after ``core_rst_n`` falls and before the view is asserted
  ends with ERROR, or with OKAY and a value that the core formed after the
  reset.
* A ``COMMAND`` write that waits when the core enters reset ends with ERROR, or
  with OKAY if the previous transfer is acknowledged before the view is
  asserted. Its command then lands in the reset and is dropped as described
  above. A held-data write that waits when the core enters reset completes with
  OKAY.
* The read-back crossing carries one request at a time. A request whose access
  ended early, with ERROR at a core reset or at a fabric reset, is still
  answered by the core once the core runs, and nobody takes that answer. A
  core-side read waits until the crossing is idle and only then sends its
  request, so it always gets its own answer.

Position stream
---------------

Each axis sends one beat every four core cycles. There is no ``tready`` and a beat
is never delayed. ``pos_tvalid[k]`` is high for exactly one cycle in every four,
in the cycles whose index ``n`` satisfies ``n mod 4 = 2`` (counted from cycle 0
above), from cycle 2 on. All axes send in the same cycle.

================ =============================================================
Bits of a beat   Content
================ =============================================================
``tdata[39:0]``  position, signed, 16 fractional bits, in fringes (1 fringe = 158.248 nm, LSB 2.415 pm)
``tdata[63:40]`` velocity, signed, the measurement integrator minus the reference integrator, bits 31:8
``tuser[0]``     this beat carries the values latched on a strobe
``tuser[1]``     position error: a copy mismatch, or the position is invalid
================ =============================================================

A velocity LSB is 2^-24 of a cycle per sample, that is 7.947 Hz of Doppler or
1.2576 um/s. A velocity of 2.2 m/s reads 1,749,308.

The position is taken modulo 2^40. Travel past +2^39 - 1 goes on from -2^39 and
the other way, and a beat with ``tuser[1]`` clear carries the position modulo
2^40 there as anywhere else. The base's own RTL lacks this; every delivered
layout has it (:doc:`plan`, "Output filter").

The beats of cycles 2, 6 and 10 carry the pipeline's reset values. The velocity
is measured from the beat of cycle 14 and the position from the beat of cycle 26.

Strobe and data age
~~~~~~~~~~~~~~~~~~~

``strobe`` is registered on ``core_clk``. A strobe event is a rising edge of the
registered level, so a strobe must be low for at least one cycle between events.
On an event each axis latches its latest output position extrapolated by
velocity times the data age, and the velocity. The next beat carries the latched
pair with ``tuser[0]`` set, in place of the regular values. If a second event
comes before that beat, the later one wins. An event in the same cycle that a
beat leaves is carried by the beat after it.

The data age is the time from the ADC sample that a position stands for to the
strobe at the pin. It is 50.5 cycles plus the number of cycles ``d`` (0 to 3) since
the latest position was formed. The extrapolated position is
``position + floor(velocity * (101 + 2 * d) / 512)``, modulo 2^40. The plan
derives the age.

Errors
~~~~~~

``tuser[1]`` of the beat in cycle ``n`` is set when the axis's MISMATCH or INVALID
flag (``AXIS_STATUS``) is set in cycle ``n - 1``.

INVALID is set by a core reset, even one shorter than a clock cycle, and by
every preset, because the output filter still holds positions from before the
preset. If a preset loads the position copies at the end of cycle ``L`` (the
cycle after its landing), INVALID is 1 in cycles ``L + 1`` to ``L + 511`` and 0
from cycle ``L + 512`` on. A preset during those cycles starts the count again.
After a core reset INVALID stays set until 512 cycles after the next preset.

Register map
------------

The register port is AHB-Lite with 32-bit data. Only word transfers are taken
(``ahb_hsize`` = 2, address bits 1:0 are ignored); any other size ends with
ERROR. An address that is not in the map ends with ERROR. A write to a read-only
register ends with ERROR and changes nothing. Reads of ``COMMAND`` return 0.
A write to a core-side register or a capture entry ends with ERROR too. Bits
outside the fields of a register read 0 and ignore writes. IDLE and BUSY
transfers get a zero-wait OKAY. ``ahb_hreadyout`` is 1 with OKAY whenever no
transfer to the block is in its data phase, also while ``ahb_hsel`` is low. An
ERROR response takes two cycles, the first with ``ahb_hreadyout`` low, as
AHB-Lite requires.

Fabric-local registers answer with no wait state. Writes to held registers and
to ``COMMAND`` wait while the configuration crossing is busy. Reads of them never
wait. Core-side registers and capture entries always wait for the read-back
crossing, which must be idle before a read can start. Correction table accesses
take one wait state. An access refused at its address phase, by the map, its
size, its register's kind, the table rule or the fabric's view of the core
reset, ends with ERROR without a wait state.

Global registers
~~~~~~~~~~~~~~~~

============ ================ ====== ============================ =============================================
Address      Name             Kind   Reset                        Fields
============ ================ ====== ============================ =============================================
0x0000       ``ID``           RO     0x4150_4D31                  identification
0x0004       ``BUILD``        RO     0x0000_6503                  [3:0] AXES, [15:8] base data age in half cycles (101)
0x0008       ``COMMAND``      WO     0                            commands, see below
0x000C       ``XSTATUS``      RO     see fields                   [0] CFG_BUSY, [1] CORE_RESET (fabric's view), [2] READ_BUSY
0x0010       ``IRQ_STATUS``   RO     0                            [k] MISMATCH of axis k, [8+k] INVALID of axis k (synchronized levels)
0x0014       ``IRQ_ENABLE``   RW     0x0000_0007                  [k] enables MISMATCH of axis k onto ``irq``
0x0018       ``READ_HI``      RO     0                            upper word of the last 64-bit read (``POSITION_LO`` or a capture entry) that ended with OKAY
============ ================ ====== ============================ =============================================

``irq`` is the OR of ``IRQ_STATUS[k] & IRQ_ENABLE[k]`` over the axes, registered on
``fab_clk``. It stays high until software clears the mismatch flag with
``COMMAND.CLEAR`` and the cleared level has crossed back (about four fabric
cycles).

A change of a core level reaches the fabric at the third rising edge of
``fab_clk`` after it, or the fourth when the first of those edges follows the
change by less than 2 ns. A read or table access whose address phase falls on
that edge or later sees it, and ``irq`` changes at that edge.

``XSTATUS.CFG_BUSY`` is 1 while a transfer of the configuration crossing is
unacknowledged. ``XSTATUS.READ_BUSY`` is 1 while the read-back crossing holds a
request that the core has not answered. That can outlast the access that sent
the request, when the access ended with ERROR at a core reset or was cut off by
a fabric reset.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 3, 0 the reference) sits at ``0x0100 + 0x10*c``.

====== ================ ======= ============== ================================================================
Offset Name             Kind    Reset          Fields
====== ================ ======= ============== ================================================================
0x0    ``FREQ``         held    0x2666_6666    [31:0] nominal frequency word, 2^32 per sample (20 MHz)
0x4    ``LOOP``         held    0x0000_0107    [3:0] KP_SHIFT, [11:8] KI_SHIFT
0x8    ``INTEGRATOR``   core    0              [31:0] loop integrator, signed
0xC    ``PHASE``        core    0              [31:0] phase accumulator
====== ================ ======= ============== ================================================================

Every channel should carry the same ``FREQ``, since velocity is taken from the
integrators alone.

Axis registers
~~~~~~~~~~~~~~

Axis ``k`` (0 to 2) sits at ``0x0200 + 0x40*k``.

====== ================= ====== =========== ===============================================================
Offset Name              Kind   Reset       Fields
====== ================= ====== =========== ===============================================================
0x00   ``AXIS_CTRL``     held   0           [0] CORR_EN, cyclic nonlinearity correction on
0x04   ``PRESET_LO``     held   0           [31:0] preset position bits 31:0
0x08   ``PRESET_HI``     held   0           [7:0] preset position bits 39:32
0x0C   ``INJECT``        held   0           [5:0] BIT, the bit of copy B's compare input that INJECT flips (40 to 63 flip nothing)
0x10   ``AXIS_STATUS``   core   0x0000_000A [0] MISMATCH, [1] INVALID, [2] FROZEN, [3] CORR_STOPPED, [31:4] reserved, read 0
0x14   ``POSITION_LO``   core   0           [31:0] low word of the axis's current output word; the upper word goes to ``READ_HI``
====== ================= ====== =========== ===============================================================

The output word is ``{vel_out, pos_out}`` of the plan in the core cycle in which
the request arrives.

Capture and correction windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ====== ====================================================================
Address                          Kind   Content
================================ ====== ====================================================================
``0x1000 + 0x400*k + 4*i``       core   capture entry ``i`` of axis ``k`` (0 oldest, 255 newest), low word; upper word to ``READ_HI``
``0x2000 + 0x400*k + 4*j``       table  correction table entry ``j`` of axis ``k``, [15:0] signed, read back sign-extended
================================ ====== ====================================================================

Kinds: RO and RW are fabric-local. Held registers are fabric registers that the
core copies on ``COMMAND.APPLY`` or reads on a command, and they read back what
was written. Only the power-on reset returns them to the values in the Reset
column. Core registers are read through the read-back crossing. Table entries
live in the correction SRAM.

COMMAND
~~~~~~~

A write to ``COMMAND`` with any bit set, in a field or not, starts one transfer
of the configuration crossing. All the bits of one write act in the same core
cycle, the landing cycle. A command lands in the core cycle that begins at the
second rising edge of ``core_clk`` after the fabric edge that ends the write's
data phase, or at the third when the first follows that edge by less than 2 ns
at the pins.

========= =========== ===================================================================================
Bits      Name        Action in the core
========= =========== ===================================================================================
[0]       APPLY       copies every held ``FREQ``, ``LOOP`` and ``AXIS_CTRL`` into the core configuration
[4+k]     PRESET      copies ``PRESET_HI:PRESET_LO`` into the axis's preset register, which loads both position copies one cycle later and sets INVALID, which clears 512 cycles later
[8+k]     INJECT      flips bit ``INJECT.BIT`` of copy B's compare input for exactly one cycle
[12+k]    CLEAR       clears the axis's MISMATCH flag
[16+k]    FREEZE      stops capture writes
[20+k]    RUN         restarts capture writes; FREEZE wins when both are set
========= =========== ===================================================================================

Ordering and contention
-----------------------

Configuration writes against a busy crossing
   A write to any held register or to ``COMMAND`` waits (``ahb_hreadyout`` low) while
   the previous transfer of the configuration crossing is unacknowledged, so the
   core never samples held data that is changing. A transfer takes about two core
   and three fabric cycles. The outcome of a write that waits when the core enters
   reset, or that meets a fabric reset, is given under Resets.

Injection against preset
   In one write, INJECT acts in the landing cycle and PRESET loads the copies one
   cycle later, so the injected difference is seen and MISMATCH is set. In separate
   writes they act in write order. Neither changes the other's outcome, and the
   position is never changed by an injection.

Mismatch against CLEAR
   When a mismatch is seen in the same cycle in which CLEAR acts, the flag stays set.

Correction table against core reads
   The core reads the table in every cycle while its applied CORR_EN is 1, and
   reports CORR_STOPPED = 1 from the cycle after correction is applied off, when
   it makes no more reads. A table read or write is accepted only while the held
   ``AXIS_CTRL.CORR_EN`` of that axis is 0 and the synchronized CORR_STOPPED of
   that axis is 1. Otherwise it ends with ERROR and the table is unchanged.
   Software turns correction off, applies, and waits until
   ``AXIS_STATUS.CORR_STOPPED`` reads 1 before writing the table.

   CORR_STOPPED comes from the core's applied state, never from a handshake. A
   fabric reset restarts the fabric's copy of it at 0, so after a fabric reset
   alone table accesses end with ERROR until the level has crossed again. If the
   core still applies correction on, they end with ERROR until software applies
   correction off. A core reset returns the applied CORR_EN to 0, so the core
   makes no reads and CORR_STOPPED is 1.

Capture reads against writes and freeze
   A capture entry is read only while the axis is frozen. A capture read while the
   axis is not frozen, in the core cycle in which the request arrives, ends with
   ERROR. While frozen, entry ``i`` is the beat written ``256 - i`` beats before the
   freeze. Entries older than the beats written since the last core reset are
   undefined. Each regular or strobe beat is written, as it was sent. Software
   reads capture entries once ``AXIS_STATUS.FROZEN`` reads 1.

Accesses around resets
   The outcome of every access that meets a reset, or that follows one, is given
   under Resets, in "Accesses during and after resets".

Clock domain crossings
----------------------

================================ ==========================================================================
Crossing                         Scheme
================================ ==========================================================================
configuration and commands       held data, request and acknowledge toggles, two-flop synchronizers
read-back of core registers      request and acknowledge toggles, core-side holding register
interrupt and status levels      two-flop synchronizers of sticky levels
core reset into the fabric       reset synchronizer on ``fab_clk`` followed by a two-flop synchronizer
resets                           reset synchronizers, bypassed only when ``test_mode`` is 1
correction table                 the two-port SRAM, quasi-static by the table rule above
================================ ==========================================================================

The toggles of both handshakes, their synchronizers, the held data and the
core's holding register are cleared only by the power-on reset, so both
halves of a handshake stay in step through a reset of either domain alone. A
fabric reset alone never reaches the core.

A read of a core register or a capture entry sends its request at the fabric
edge that takes its address phase. When an earlier request is still unanswered
(``XSTATUS.READ_BUSY`` = 1), the request goes out instead at the first edge of
the wait at which the crossing is idle. The request toggle passes a two-flop
synchronizer on ``core_clk``, so the request arrives in the core cycle that
begins at the second rising edge of ``core_clk`` after that fabric edge. When
the first of those core edges follows the fabric edge by less than 2 ns at the
pins, the synchronizer may miss it, and the request then arrives at the third
edge. The 2 ns cover the flight of the toggle, the setup time of the first flop
and the skew between the two clock trees. For example, a read whose address
phase is taken 3 ns before a rising edge of ``core_clk`` arrives in the cycle
that begins 10.5 ns after the fabric edge, and one taken 1 ns before a core
edge arrives in the cycle that begins 8.5 ns or 16 ns after it.

The strobe and the ADC data are synchronous to ``core_clk``.

Test modes
----------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both resets are held
inactive. Both clocks run at 25 MHz. Eight chains connect ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``fab_clk`` flops. Every clock gate is open while ``scan_en`` is 1.

Revision with the late changes
------------------------------

The three late changes are delivered as revisions of the block, each built
from patches (``eco/``) on top of the one before. The first adds the loop
clamp, the second the lost-fringe flag, and the third puts the step path under
the duplicate-and-compare. Release 1.0 holds the base and the first two, and
release 1.1 all three. Everything above holds for these revisions too, except
for what this section states.

Loop clamp
~~~~~~~~~~

The integrator and the proportional term of every channel, the reference
included, saturate at 452,984,831 (0x1AFF_FFFF) upward and at -452,984,832
(0xE500_0000) downward, in place of the full scale of the base. That is
2.2254 m/s of Doppler either way, 1.15% above the word of 2.2 m/s, so
``INTEGRATOR`` always reads within that range and a loss of signal can push
an integrator to the clamp but never past it.

Note that the integrator holds the Doppler frequency plus the offset of the
split frequency from ``FREQ``. A split 0.1 MHz above ``FREQ`` takes 3,221,225
of the 5,161,969 integrator LSB between the 2.2 m/s word and the clamp (the
same as 15.8 mm/s). A split more than about 0.16 MHz above ``FREQ`` moves the
integrator of an axis at +2.2 m/s onto the clamp, and one more than about
0.14 MHz below it that of an axis at -2.2 m/s, where the mixer image makes
the integrator ripple more. The loop then still follows, with the
proportional term making up the rest at a static phase error, as in the case
``full_scale`` at 0.002 cycle per sample above the clamp.

Lost-fringe flag
~~~~~~~~~~~~~~~~

``AXIS_STATUS`` gains bit 4, LOST_FRINGE. Its reset value stays 0x0000_000A.

====== ================= ====== =========== ===============================================================
Offset Name              Kind   Reset       Fields
====== ================= ====== =========== ===============================================================
0x10   ``AXIS_STATUS``   core   0x0000_000A [0] MISMATCH, [1] INVALID, [2] FROZEN, [3] CORR_STOPPED, [4] LOST_FRINGE, [31:5] reserved, read 0
====== ================= ====== =========== ===============================================================

LOST_FRINGE is sticky, like MISMATCH.

* It is set from cycle n + 1 on when the axis's per-cycle step of the relative
  phase (``step`` in :doc:`plan`, section "Datapath arithmetic") lies above
  +16,384 or below -16,384 in cycle n, that is more than a quarter fringe
  either way.
* ``COMMAND.CLEAR`` of the axis (bit 12 + k) clears it together with
  MISMATCH. With the landing cycle L, LOST_FRINGE reads 0 from L + 1 unless
  the step of cycle L itself exceeds a quarter fringe. A set in the same
  cycle as a clear wins.
* A core reset clears it, and a fabric reset leaves it alone.
* It is read only in ``AXIS_STATUS``, through the read-back crossing, taken
  in the core cycle in which the request arrives. It is not synchronized into
  the fabric, so it is not in ``IRQ_STATUS``, never raises ``irq`` and does
  not reach ``tuser[1]`` of the stream.

The step is that of the two oscillator phases and leaves out the residual.
Within the clamp, two loops can move their relative phase by at most
905,969,663 plus twice 524,287 << KP_SHIFT per cycle, which is a step of
15,872 with KP_SHIFT 7. So with the reset gains (and any KP_SHIFT of 7 or
less) the flag is never set, whatever the input does. It can be set with
KP_SHIFT 8 or more, and a phase jump of the input sets it only if the loop
gains make the oscillators themselves jump that far.

Step path checks
~~~~~~~~~~~~~~~~

The third change checks the registers that form the step which both position
copies add, since an upset there moves both copies alike and the comparator
cannot see it. In each axis these are the band entry registers of the phases
(``pm`` and ``pr``), the relative phase ``rel``, its previous value
``rel_prev`` and the ``step`` itself (:doc:`plan`, section "Datapath
arithmetic"). ``rel_prev`` and ``step`` carry a parity bit each. The sign bits
of ``rel``, ``pm`` and ``pr``, which can turn a step by a whole fringe, each
have a twin that is compared with them. A difference in any of these is a
checker error. The register map does not change, except for one code of
``INJECT.BIT``.

====== ================= ====== =========== ===============================================================
Offset Name              Kind   Reset       Fields
====== ================= ====== =========== ===============================================================
0x0C   ``INJECT``        held   0           [5:0] BIT: 0 to 39 flip that bit of copy B's compare input, 63 flips the step parity check, 40 to 62 flip nothing
====== ================= ====== =========== ===============================================================

A checker error has no status bit of its own. It reads as MISMATCH and
INVALID together, while a difference between the copies sets MISMATCH alone.
The rules, for a checker error seen in cycle E:

* MISMATCH is set from cycle E + 1 on, as for a difference of the copies. It
  raises ``IRQ_STATUS[k]`` and ``irq`` under ``IRQ_ENABLE`` as before, and a
  CLEAR that acts in cycle E leaves it set.
* INVALID is set from cycle E + 1 on, and the count of an earlier preset
  stops. INVALID stays 1 until a preset loads the copies at the end of a cycle
  after E + 2, and then clears 512 cycles after that load, as after any
  preset. A load at the end of cycle E, E + 1 or E + 2, or earlier, does not
  count. A twin error shows up to two cycles before its wrong steps reach the
  copies, so a preset in those cycles could keep them.
* CLEAR clears MISMATCH alone, so ``irq`` falls but INVALID and ``tuser[1]``
  stay set.
* ``tuser[1]`` follows the two flags as before. It is set from the beat in
  cycle E + 2 or the first beat after it.
* The stream's positions and velocities, the data age and every other
  register stay as without the error.
* A core reset clears the parity bits and twins together with the registers
  that they check, so it never leaves a checker error behind.

An INJECT command with BIT 63 that lands in cycle L flips the step's parity
flop as it is loaded at the end of cycle L + 1. The flop holds the wrong
parity in cycle L + 2 alone, where the check sees it, so E = L + 2:

================================================ ===========================================
Event (INJECT with BIT 63 landing in cycle L)    Outcome
================================================ ===========================================
MISMATCH and INVALID (``AXIS_STATUS``)           read 1 from cycle L + 3
``tuser[1]``                                     set on every beat from the first beat in a cycle n >= L + 4
``IRQ_STATUS[k]`` and ``IRQ_STATUS[8+k]``        1 once the levels have crossed, as for a mismatch
``irq``                                          raised through ``IRQ_ENABLE[k]``, as for a mismatch
CLEAR of the axis landing in a later cycle C     MISMATCH reads 0 from C + 1, INVALID stays 1
PRESET of the axis landing in a later cycle P    INVALID reads 1 up to P + 512 and 0 from P + 513
PRESET in the same write                         the copies load in L + 1, before the error, so INVALID stays 1 until the next preset
================================================ ===========================================

The position is never changed by the injection. For example, with a valid
axis and an INJECT of BIT 63 landing in cycle 1001, MISMATCH and INVALID read
1 from cycle 1004. The beat of cycle 1002 shows ``tuser[1]`` clear and the
beat of cycle 1006 shows it set. If MISMATCH is cleared and a PRESET lands in
cycle 1400, INVALID reads 1 up to cycle 1912. The beat of cycle 1910 is then
the last with ``tuser[1]`` set, and the beat of cycle 1914 the first with it
clear.

A code-63 injection that lands while the count of an earlier preset runs
keeps INVALID set past the end of that count, until 512 cycles after the next
preset. Commands of two writes land at least one crossing transfer apart, so
only an upset, never a pair of commands, can bring a preset load into the
error's cycle or the two after it.

What stays outside the scheme
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The checks cover the step path from the band entry registers to the
accumulators. The following are not checked, and an upset there is not
flagged.

* The tracking loops and their phase accumulators, and everything before the
  band entry registers. Both copies follow the phase that the axis measures,
  so a loop that slips a cycle after an upset moves the position by a whole
  fringe, as the duplicate-and-compare covers the position accumulator alone.
* The output filter after the accumulators, with the correction, the residual
  add and the stream. An upset there disturbs the streamed position until the
  filter has settled, and leaves the copies alone.
* The lower bits of ``rel``, ``pm`` and ``pr``. Each reaches the copies twice,
  and the two wrong steps cancel over the next two cycles, a one-sample
  glitch with no lasting offset. An upset in the last cycle or two before a
  preset loads the copies can leave one of those steps standing, and stays
  unflagged.
* MISMATCH, INVALID and the count themselves.

An upset of a checker flop itself (a parity bit or a twin) is reported as a
checker error with the position intact. It costs a needless homing of the
axis, which is the safe side.
