First routed layouts and their timing at sign-off
=================================================

Four layouts were routed in turn with the banded clock trees and the layer
adjustments of 0.15, 0.1 and 0, each checked with the sign-off's timing groups
(``signoff run signoff/atrium_pm.toml --only ...``) before the next change.
Detailed routing ended with no router violation every time, and the flow's
antenna and wiring checks found nothing.

The first layout had no repair after detailed routing. The flow's own routed
report (``make route-timing``) showed the reference channel's phase recurrence
at 1.80 ns, under the 2.2 ns reserve, because the reference phase feeds all
three axes and its routed wires came out longer than their global routes:

.. code-block:: text

   Startpoint: u_ref.u_nco.phase[26]$_DFF_PP0_
   Endpoint: u_ref.u_nco.phase[31]$_DFF_PP0_
        6    0.24    1.50    1.41    3.08 ^ u_ref.u_nco.phase[26]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        5    0.20    1.24    1.68    4.76 v rebuffer2702/Y (sg13g2_inv_1)
                                     1.80   slack (MET)

The sign-off failed three checks on it. ``parasitics``: the 29 nets that the
clock banding had made carried the name of their own buffer, and the
extraction left them out. ``electrical``: 27 pins over the slew limit and 39
over the 300 fF capacitance limit at the slow corner, on long routes between
the bands, and 57 ports (AHB-Lite inputs, the strobe, the scan ports and some
stream outputs) with no buffer. Setup met by only 0.008 ns.

The fixes, one after the other: the banding's nets and buffers follow the tree
builder's names (``clknet_band_*``, ``clkbuf_band_*``), every switching port
gets a buffer before the trees are built, and the detailed routing stage
repairs setup, hold and limits on extracted wires, with the loop reserve
bounded as in the earlier repairs. That left setup at -0.106 ns at sign-off,
on ``ahb_haddr[5]`` to ``u_ahb.ahb_hrdata[2]``, and 21 pins over 300 fF at the
slow corner, where the sign-off reads 12% more capacitance than the platform's
nominal rules that the flow extracts with. The repairs then got margins of
15% on capacitance, 10% on slew and 0.15 ns on routed setup. The last two slew
misses (2.64 ns against 2.507) sat in the ``scan_en`` buffer tree, which case
analysis hides from the repair in both modes. The routed repair now lets
``scan_en`` switch in the functional mode of its own session.

========================================= ============ ============ ============ ============ =================
Layout                                    own setup ns own hold ns  sign-off     sign-off     sign-off
                                                                    setup ns     hold ns      electrical
========================================= ============ ============ ============ ============ =================
1, no routed repair                       +0.187       +0.057       +0.008       (not read)   66 pins, 57 ports
2, port buffers, routed repair            +0.317       +0.104       -0.106       +0.096       21 pins
3, repair margins                         +0.164       +0.102       +0.020       +0.106       2 pins
4, scan_en repaired too                   +0.161       +0.102       +0.021       +0.101       pass
========================================= ============ ============ ============ ============ =================

The own figures come from ``build/final/timing.rpt`` (nominal extraction, the
worst of both modes, slow corner for setup and fast for hold). The slowest
loop recurrence of the fourth layout is 2.609 ns (axis 2 integrator), and the
arctangent rings keep 0.250 to 0.324 ns.

The register arrivals of ``core_clk`` spread by 0.321 ns at the slow corner on
the fourth routed layout, against 0.218 ns after its tree stage. The repairs on
global routes and on extracted wires move clock pins of late registers, and
the sign-off's ``clocks`` check passed on the second layout with that spread.
