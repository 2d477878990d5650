Whole sign-off of the base design
=================================

The second whole run (``signoff run signoff/atrium_pm.toml --out
build/signoff_full``, 62 min, most of it DRC) read the synthesized netlist and
the final DEF and GDS of the sixth routed layout: the outline sized with an 11%
allowance for trees and repair, and a tie cell of its own for every tied SRAM
input. Its figures were first written to ``runs/signoff.csv`` by a run of every
check but mutants, gatesim, rtl, drc and lvs with ``--record`` (``--out
build/signoff_record``, 10 min), on the same files. The whole run then gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  crossings    11 of 11 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  gatesim      24 of 24 items passed, 320 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  routing      6 of 6 items passed, 755 s
   PASS  ir           2 of 2 items passed, 779 s
           note: static, with ideal supplies: VDD over its 87 pin shapes on TopMetal1; VSS over its 87 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 997 s
   PASS  rtl          7 of 7 items passed, 1001 s
           note: not a full proof: 308 of 23555 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3666 s
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS atrium_pm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks ran on the same final DEF and netlist, with the
commands of ``make signoff`` but by hand, since the sign-off run was still
reading the build folder:

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
``check_utilization.py``        PASS, 47.91% (1,090,926 um2 of cells, 452,103 um2 of macros, 3,220,867 um2 of core)
``check_floorplan.py``          40 items PASS: outline 3:2, strips, halos, pin sides, layers, 8 chains, copies 40.8 um apart
``check_clocks.py``             PASS: leaves of at most 6 sinks (452 reserved leaves, worst slew 0.064 ns at typical), clock nets of at most 8
``scan_shift.py``               PASS on all 8 chains (981, 977, 979, 979, 979, 979, 978 and 459 flops)
``reset_xcheck.py``             PASS on the RTL and the routed netlist
=============================== ===================================================================

============================================ ============= =============
Figure                                       first run     this run
============================================ ============= =============
die                                          3.361 mm2     3.277 mm2
utilization                                  46.51%        47.91%
setup slack, slow, func                      +0.021 ns     +0.085 ns
setup slack, slow, shift                                   +0.593 ns
hold slack, fast                             +0.101 ns     +0.095 ns
core_clk skew at registers, slow                           0.255 ns
clock latency                                              1.65 ns
power on the workload, typical               96.2 mW       95.9 mW
static drop (all TopMetal1 pins fed)         0.10%         0.10%
router violations                            0             0
global route overflow                        39 tracks     48 tracks
============================================ ============= =============

Not covered by this run: the drop figure feeds both supplies over every
TopMetal1 pin shape, because the chip's feed points above the block are not
known, so it says little about how the 3% budget is shared with the chip. The
global route keeps 48 tracks of overflow against the adjusted capacity, all
within the physical tracks, which detailed routing cleared; it stands in
``signoff/pending``. ``make signoff`` as one command from a clean checkout has
not been run end to end: the stages were built one by one in the working build
folder. The routed picture is ``runs/images/signoff_final_routed.png``.
