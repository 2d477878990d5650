Clock trees across the SRAM strips
==================================

The first clock tree was built in one call of the tree builder on the placed
database, with six sinks a leaf and a skew limit of 0.15 ns, followed by setup
and hold repair. On placement estimates it looked sound: 0.131 ns of spread of
the register arrivals of ``core_clk`` at the slow corner. We then global-routed
that database and timed the clocks on the global routes with
``flow/report_clocks.tcl`` and ``scripts/check_clocks.py``:

.. code-block:: text

   clock      corner registers  first ns   mean ns   last ns  skew ns  slew ns  SRAM clock pins from the mean, ns
   core_clk   slow        6852     1.679     1.842     2.875    1.196    0.161  -0.140 to +1.006
   fab_clk    slow         459     1.204     1.361     1.761    0.557    0.094  -0.186 to +0.085

Hold into the capture SRAM of axis 1 went to -0.99 ns at the fast corner, and
one buffer of the tree (``clkbuf_6_46__f_core_clk``) took 1.2 ns at the slow
corner behind a 0.49 pF trunk net.

The cause is the floorplan. The SRAMs block Metal1 to Metal4 over their whole
height, so a wire cannot cross a strip from north to south, and the tree
builder's wire model does not know it. A small script over the database found
29 clock nets with loads on both sides of a strip east of its west end, each of
which the router must take round that end, up to 1.9 mm further (23.8 mm in
all). Most were nets behind clock gates whose registers the placer had spread
over two bands, and some were trunk nets of the top levels.

We first built each band's net with its own call, listing the nets. Each came
out well balanced, but the nets were not balanced against each other, and the
spread grew to 1.32 ns. The fix that stood is in ``flow/clock_bands.tcl``: one
buffer per clock and band just west of the strips, gates moved to their
registers or, when they serve several bands, beside those buffers, and the
trees built from the registers up in four calls, so that each level sees the
insertion delay of the one below. A last pass of the tree repair evens the
whole tree out. That pass moved sinks up to the fanout limit of 8, which broke
the six-sink leaves (seven leaves of 7 and 8 sinks among the loop registers),
so the session now holds the fanout limit at six while it runs.

=========================================== ============= ============= ==========
Tree                                        crossing nets skew, slow ns leaf sinks
=========================================== ============= ============= ==========
one call, placement estimate                29            0.131         at most 6
one call, global routes                     29            1.196         at most 6
one call for each listed net                0             1.323         at most 6
from the registers up                       0             0.242         at most 6
from the registers up, evened out           0             0.143         up to 8
same, fanout held at six while evening out  0             0.156         at most 6
=========================================== ============= ============= ==========

Skew here is the spread of the midpoints of early and late arrival at the
registers of ``core_clk`` at the slow corner, on placement estimates unless
the row says otherwise. These rows come from trial runs on the placed database
of the first outline, before the port buffers were added. In the flow run on
the final outline (11% allowance, port buffers and SRAM ties placed first) the
tree builder made more and smaller leaves (1,594 leaves, 324 of them with six
sinks). After the final pass the spread was 0.196 ns at the slow corner and
0.112 ns at the fast one, with the SRAM clock pins between -0.069 and +0.028 ns
of the mean arrival of the registers (``make check-clocks
CLOCK_DB=build/cts/cts.odb CLOCK_SPEF=``). Six rounds of that pass in place of
two took the tree's own skew figure from 258 to 192 ps in a trial on the first
outline, which the flow does not use yet.
