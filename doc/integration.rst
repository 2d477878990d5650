Integration notes
=================

Atrium-PM is delivered as one hardened block, ``atrium_pm``, for the receiver
chip. This page lists what the chip needs to know to place, connect, time and
power the block. The ports and registers are in :doc:`interface`, and the
floorplan and clocking in :doc:`plan`.

Placement and pins
------------------

The block is a 3:2 rectangle. The ADC inputs and ``core_clk`` are on the west
edge, facing the ADC bank. The position streams are on the east edge, facing
the link serializer. AHB-Lite, ``strobe``, ``irq``, ``fab_clk`` and both resets
are on the north edge. The test ports are on the south edge. Signal pins are on
Metal3 (west and east) and Metal4 (north and south). The block routes signals
on Metal1 to Metal5 and draws nothing on TopMetal2, which belongs to the chip.

Power
-----

The supply pins are the vertical TopMetal1 straps of the block's grid
(``VDD`` and ``VSS``), across the whole height of the block. The chip joins them
from TopMetal2. The block's static drop is measured from those pins and is held
to the specification's 3% per rail. The chip's own grid drop comes on top of
it, so the chip must budget its grid to the block's pins separately.

Clocks and resets
-----------------

``core_clk`` is the ADC sample clock, 133.33 MHz, and the ADC data and the
strobe must be launched by it. ``fab_clk`` is the 50 MHz fabric clock and may
have any phase to the core clock. In scan shift both clocks run at 25 MHz.

Both resets are active low and asynchronous at the pins. Each is released
inside the block through its own two-flop synchronizer.

At power-on both resets must be asserted together, for at least two cycles of
each clock. The held configuration registers and the clock-domain crossings
are cleared only while both pins are low, and they start unknown until then.

After power-on either reset can be asserted alone:

* A core reset restarts tracking and the stream and returns the core to its
  reset configuration. The register file keeps its contents, and software
  applies its configuration again and presets each axis. Commands that land
  during the reset are dropped.
* A fabric reset returns the AHB-Lite slave, ``IRQ_ENABLE``, ``READ_HI`` and
  ``irq`` to their defaults and leaves tracking, the stream, the applied
  configuration and the held registers as they are. A master that shares
  ``fab_rst_n`` must stay idle for two fabric cycles after the reset rises, and
  core-side accesses and ``COMMAND`` end with ERROR for two more.

The exact outcomes are given in :doc:`interface`, section "Resets".

Timing budgets
--------------

Every budget counts from the mean arrival of the clock at the block's
registers, so the chip's clock tree must balance the block's clock pins with
the launching and capturing registers outside.

=============================== ================== ===========================================
Ports                           Clock              Budget inside the block
=============================== ================== ===========================================
``adc_data``                    ``core_clk``       input arrives 2.7 ns after the clock
``strobe``                      ``core_clk``       input arrives 4.1 ns after the clock
``pos_*``                       ``core_clk``       output valid 3.4 ns before the next clock
``ahb_*``, ``irq``              ``fab_clk``        9 ns in, 9 ns out
scan ports (shift)              both               10 ns each way
=============================== ================== ===========================================

Inputs are driven by ``sg13g2_buf_4`` (clock ports by ``sg13g2_buf_8``), and
every output drives 20 fF.

Test
----

Scan shift needs ``scan_en`` and ``test_mode`` at 1 and both resets inactive.
The eight chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``core_clk`` and chain 7 on ``fab_clk``. In functional mode ``scan_out`` is held
at 0. ``test_mode`` also bypasses the reset synchronizers, so that the tester
drives reset directly.
