Whole sign-off on the routed layout
===================================

The first whole run (``make signoff-full``, 65 min) read the synthesized
netlist, the final DEF and the GDS of the fourth routed layout (see the record
of the first routed layouts), on the outline sized with a 15% allowance for
trees and repair. Every check that could judge it passed but ``record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 470 s
   PASS  ir           2 of 2 items passed, 867 s
           note: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal1; VSS over its 90 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 3904 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for atrium_pm: run once with --record, and commit it
   SIGNOFF FAIL atrium_pm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` holds a run to the figures of an earlier recorded run, and none had
been recorded then. The drop figure rests on feeding both supplies over every
one of their TopMetal1 pin shapes, because the feed points of the chip's grid
above the block are not known here, so it says little about the 3% budget.
Metal density was not checked, since the block carries no metal fill.

The project's own checks on the same layout: ``make check-clocks`` passed
(leaves of at most six sinks, 0.064 ns worst reserved-leaf slew at the typical
corner, 0.321 ns spread of the ``core_clk`` register arrivals at the slow
corner), and ``make check-utilization`` failed at 46.51% against 48%. The
outline's 15% allowance had been met with 10.8% (1,084,933 um2 of routed cells
against 978,998 um2 of scan netlist), so the core was 3% larger than the
target asks for. The allowance is now 11%, which makes the core
2,201.76 x 1,462.86 um and the die 2,216.97 x 1,477.98 um.

The first layout on that outline met timing at sign-off, but ``electrical``
failed on two BIST inputs of the capture SRAM of axis 1 (0.680 ns against the
SRAM's 0.595 ns limit at the slow corner). Placement repair had passed their
constant through two inverters over 200 um, and no repair sees the slew of a
constant net. Four SRAM inputs now get a tie cell of their own below the pin
(``flow/sram_ties.tcl``), and that whole run was stopped. The first try named
the new tie's net like the tie itself, which the sign-off's netlist reader
refused (``structure`` and ``equiv``), so the nets now have names of their own.

The second whole run (61 min, 50 of them in DRC) read that layout, with
``runs/signoff.csv`` recorded from the same layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 208 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  lvs          11 of 11 items passed, 997 s
   PASS  drc          3 of 3 items passed, 3666 s
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_position_interval_cycles=4 synth_cells=60141 die_area_um2=3.2766e+06 core_area_um2=3.2209e+06
   cell_area_um2=1.0909e+06 wire_length_um=4.1832e+06 power_mw=95.924 period_ns=7.5 setup_slack_ns=0.08456
   hold_slack_ns=0.095333 timed_endpoints=37775 exceptions=16 excepted_endpoints=2032 max_delays_ns=7.5
   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same notes as in the first run apply to the drop and to density. The
mutation check passed with three survivors noted (an inverted SRAM clock pin
in the capture wrapper, the read-back select's arrive term and the read-back
crossing's ``core_seen``), which the bench should be made to catch. The
project's own checks on this layout: ``make check-clocks`` passed (0.255 ns
spread of the ``core_clk`` register arrivals at the slow corner, 0.109 ns at
the fast one, worst reserved-leaf slew 0.064 ns at typical), and ``make
check-utilization`` passed at 47.91%. The global route's overflow of 48 tracks
stays in the pending list.

================================ ================= =================
Figure                           15% allowance     11% allowance
================================ ================= =================
die                              3.361 mm2         3.277 mm2
utilization                      46.51%            47.91%
setup, sign-off, slow            +0.021 ns         +0.085 ns
hold, sign-off, fast             +0.101 ns         +0.095 ns
setup, flow, slow                +0.161 ns         +0.183 ns
hold, flow, fast                 +0.102 ns         +0.104 ns
slowest loop recurrence          2.609 ns          2.675 ns
slowest arctangent ring          0.250 ns          0.183 ns
global route overflow, tracks    39                48
router violations, DRC markers   0, 0              0, 0
power, workload                  96.2 mW           95.9 mW
drop, both supplies              0.10% (ideal)     0.10% (ideal)
sign-off verdict                 FAIL (record)     PASS
================================ ================= =================
