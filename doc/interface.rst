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

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. The core leaves reset at the second rising
edge of ``core_clk`` after ``core_rst_n`` rises. We call the cycle that starts at
that edge cycle 0. The ADC word presented during cycle ``n`` is sample ``s(n)``.
The fabric logic leaves reset at the second rising edge of ``fab_clk`` after
``fab_rst_n`` rises.

A core reset clears every tracking loop, both position copies, the capture
pointer and the stream (``pos_tvalid`` low). It sets the invalid-position flag
of every axis, which only a preset clears, and returns the core configuration
to the defaults of the register table. It does not change any fabric register.

A fabric reset returns the fabric registers to their defaults. It does not
disturb tracking, the position, the stream, the capture's freeze state or the
applied configuration. The core keeps its last applied
configuration until software applies a new one.

Either reset clears both halves of every handshake between the domains, so a
reset on one side never leaves a crossing half done. While a reset is asserted,
and until its synchronizer releases, the logic behind it accepts no transfer:

* During a fabric reset ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY, as
  AHB-Lite requires, and transfers are ignored. A transfer whose address phase
  falls on the first or second rising edge after ``fab_rst_n`` rises is also
  ignored: a write has no effect and a read returns 0, both with OKAY and no
  wait state. A master that shares the reset must therefore stay idle for two
  cycles.
* The fabric keeps its own view of the core reset, ``core_rst_n`` through a
  two-flop synchronizer on ``fab_clk`` (``XSTATUS.CORE_RESET``). While that view
  is asserted, every access to a core-side register, a capture entry or the
  ``COMMAND`` register ends with an ERROR response. An access issued in the first
  fabric cycle after ``core_rst_n`` rises therefore ends with ERROR. An access
  that is waiting for the core when the core enters reset also ends with ERROR,
  taken from that view and never from a handshake.
* ADC data and the strobe are not sampled into any state while the core is in
  reset, and ``pos_tvalid`` stays low.

Fabric-local registers, held data and the correction table remain accessible
during a core reset. When ``test_mode`` is 1 the synchronizers are bypassed, and
``XSTATUS.CORE_RESET`` follows ``core_rst_n`` at the next fabric edge.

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

The beats of the first 14 cycles after a reset carry the pipeline's reset values.
The first beat that carries a measured position is the one in cycle 14.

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

``tuser[1]`` is set on every beat while the axis's mismatch flag or invalid flag
is set (``AXIS_STATUS``). The invalid flag is set by a core reset, even one
shorter than a clock cycle, and cleared only by a preset.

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

Fabric-local registers answer with no wait state. Held data and ``COMMAND``
wait while the configuration crossing is busy. Core-side registers and capture
entries always wait for the read-back crossing. Correction table accesses take
one wait state.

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
0x0018       ``READ_HI``      RO     0                            upper word of the last 64-bit read (``POSITION_LO`` or a capture entry)
============ ================ ====== ============================ =============================================

``irq`` is the OR of ``IRQ_STATUS[k] & IRQ_ENABLE[k]`` over the axes, registered on
``fab_clk``. It stays high until software clears the mismatch flag with
``COMMAND.CLEAR`` and the cleared level has crossed back (about four fabric
cycles).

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

====== ================= ====== ========= ===============================================================
Offset Name              Kind   Reset     Fields
====== ================= ====== ========= ===============================================================
0x00   ``AXIS_CTRL``     held   0         [0] CORR_EN, cyclic nonlinearity correction on
0x04   ``PRESET_LO``     held   0         [31:0] preset position bits 31:0
0x08   ``PRESET_HI``     held   0         [7:0] preset position bits 39:32
0x0C   ``INJECT``        held   0         [5:0] BIT, the bit of copy B's compare input that INJECT flips (40 to 63 flip nothing)
0x10   ``AXIS_STATUS``   core   0x0000_000A [0] MISMATCH, [1] INVALID, [2] FROZEN, [3] CORR_STOPPED, [31:4] reserved, read 0
0x14   ``POSITION_LO``   core   0         [31:0] low word of the axis's current output word; the upper word goes to ``READ_HI``
====== ================= ====== ========= ===============================================================

The output word is ``{velocity, position}`` as in a regular beat, taken in the core
cycle in which the request arrives.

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
was written. Core registers are read through the read-back crossing. Table
entries live in the correction SRAM.

COMMAND
~~~~~~~

A write to ``COMMAND`` with any bit set starts one transfer of the configuration
crossing. All the bits of one write act in the same core cycle, the landing cycle.

========= =========== ===================================================================================
Bits      Name        Action in the core
========= =========== ===================================================================================
[0]       APPLY       copies every held ``FREQ``, ``LOOP`` and ``AXIS_CTRL`` into the core configuration
[4+k]     PRESET      copies ``PRESET_HI:PRESET_LO`` into the axis's preset register, which loads both position copies one cycle later and clears INVALID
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
   and three fabric cycles. If the core enters reset while a write waits, a held-data
   write then completes with OKAY and a ``COMMAND`` write with ERROR.

Injection against preset
   In one write, INJECT acts in the landing cycle and PRESET loads the copies one
   cycle later, so the injected difference is seen and MISMATCH is set. In separate
   writes they act in write order. Neither changes the other's outcome, and the
   position is never changed by an injection.

Mismatch against CLEAR
   When a mismatch is seen in the same cycle in which CLEAR acts, the flag stays set.

Correction table against core reads
   The core reads the table once per beat while its applied CORR_EN is 1, and
   reports CORR_STOPPED = 1 from the cycle after it stops. A table read or write
   is accepted only while the held ``AXIS_CTRL.CORR_EN`` of that axis is 0 and the
   synchronized CORR_STOPPED of that axis is 1. Otherwise it ends with ERROR and
   the table is unchanged. Software turns correction off, applies, and waits
   until ``AXIS_STATUS.CORR_STOPPED`` reads 1 before writing the table.

Capture reads against writes and freeze
   A capture entry is read only while the axis is frozen. A capture read while the
   axis is not frozen, in the core cycle in which the request arrives, ends with
   ERROR. While frozen, entry ``i`` is the beat written ``256 - i`` beats before the
   freeze. Entries older than the beats written since the last core reset are
   undefined. Each regular or strobe beat is written, as it was sent.

Accesses around resets
   As given under Resets. In short: during and just after a fabric reset,
   transfers are ignored. While the fabric's view of the core reset is asserted,
   every access to the core side ends with ERROR. An access in the first cycle after
   either view is released is served normally.

Clock domain crossings
----------------------

================================ ==========================================================
Crossing                         Scheme
================================ ==========================================================
configuration and commands       held data, request and acknowledge toggles, two-flop synchronizers
read-back of core registers      request and acknowledge toggles, core-side holding register
interrupt and status levels      two-flop synchronizers of sticky levels
resets                           reset synchronizers, bypassed only when ``test_mode`` is 1
correction table                 the two-port SRAM, quasi-static by the table rule above
================================ ==========================================================

The strobe and the ADC data are synchronous to ``core_clk``.

Test modes
----------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both resets are held
inactive. Both clocks run at 25 MHz. Eight chains connect ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 6 hold the ``core_clk`` flops and chain 7 the
``fab_clk`` flops. Every clock gate is open while ``scan_en`` is 1.
