Timing correlation: the flow's routed report against sign-off
=============================================================

On the derivative's frozen layout the flow's routed report
(``build/compact/final/timing.rpt``) reads +0.061 ns of setup in the
functional mode at the slow corner, and sign-off (``build/compact/signoff_full``)
reads +0.366 ns. ``runs/compact_signoff.rst`` traced 0.08 to 0.14 ns of that to
the parasitics and left about 0.2 ns open. Both timers read the same DEF and
netlist, so we timed that DEF in openroad with
``scripts/timing_correlation.tcl`` and swapped one input at a time between the
flow's and sign-off's. With the flow's inputs it gives +0.062 ns, the
router's three printed core_clk paths (0.06, 0.07 and 0.08 ns) as 0.0622,
0.0725 and 0.0765 ns, and its read-back crossing (0.40 ns) as 0.3986 ns. With
sign-off's inputs it gives every sign-off figure below to 0.1 ps.

The cause
---------

The remaining 0.2 ns is the standard cells' Liberty. The flow reads the kit's
own views (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision
0.1.4). Sign-off reads the older copy in the platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), as its script in
``timing/func/slow_1p08V_125C/sta.tcl`` names it:

.. code-block:: text

   set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...

Their delay and check tables agree to the fourth digit. What differs is the
input capacitance. Revision 0.1.4 gives every input pin a range around its
nominal value, and the timer takes the top of the range on late paths and the
bottom on early ones. Revision 0.1.3 writes the nominal value as both ends.
Pin A1 of ``sg13g2_a21o_1``, slow corner:

.. code-block:: text

   kit 0.1.4        rise_capacitance : 0.00255682;  rise_capacitance_range (0.00238449, 0.00269146);
   platform 0.1.3   rise_capacitance : 0.00255682;  rise_capacitance_range (0.00255682, 0.00255682);

The kit's views with the range lines deleted (``TIMING_VIEWS=flat``) time
within 0.1 ps of the platform's on every path below, so the ranges alone carry
the difference. On the worst sign-off path they move the slack as follows:

.. code-block:: text

                                     kit views   one capacitance   change
   launch clock at vel_out[16]/CLK   1.6019      1.5831            -0.0188
   capture clock at ext_pos[39]/CLK  1.4213      1.4413            +0.0200
   clock reconvergence pessimism     0.0487      0.0398            -0.0089
   library setup time                0.3619      0.3605            -0.0014
   data path, CLK to D               6.6647      6.4998            -0.1649
   slack                             0.0916      0.2877            +0.1961

Each of the 25 cells of the data path is 1 to 5% slower with the kit's views,
and the upper pin capacitance also makes the launch clock later and the lower
one the capture clock earlier. The larger early-late spread on the shared clock
buffers gets 9 ps of that back from pessimism removal.

The other 0.078 ns is the extraction. Both timers use the platform's pattern
rules (``rcx_patterns.rules``, the same file as the kit's
``IHP_rcx_patterns.rules``), the technology LEF's via resistances and 12% more
capacitance at the slow corner, written as ``*C_UNIT 1.12 PF``. Neither scales
resistance (``*R_UNIT 1 OHM``), and both SPEFs are read with coupling
capacitance grounded. The flow's extraction gives 2.4% more capacitance over
all nets, 11% more on nets under 5 fF and 4% more on nets of 5 to 20 fF (0.2 to
0.4 fF a net), and 1% less on nets over 50 fF, with resistance within 0.4%.
On the worst path that makes each cell 1 to 7 ps slower (data path 0.071 ns,
launch clock 8.5 ps later).

The rest is the same in both timers, as far as we compared it. Both read
``constraints/atrium_pm.func.sdc`` with its 5% derates on cells and nets early
and late, 0.25 ns of setup uncertainty, the 20 fF loads and driving cells, and
propagate every clock. Sign-off's ``effective.sdc`` holds
``set_timing_derate -early 0.950000`` and ``-late 1.050000``. Without the
derates our run gives +0.520 ns on the worst path instead of +0.092, so a timer
that dropped them could not reproduce either figure. Pessimism removal is on in
both, and turning it off in sign-off's set-up takes exactly its 0.0398 ns
credit. The SRAM views are the same. Sign-off's copy of the 1P macro's Liberty
differs from the kit's only in how one max_capacitance is written. The slews
at the start follow the views and the wires (0.086 against 0.084 ns at the
core_clk port, 0.045 against 0.043 ns at the launching clock pin). The
procedure that counts the port budgets from the mean clock arrival picks its
reference register from the timing it finds, so it takes ``u_unwrap.z1[20]``
of axis 2 with sign-off's inputs and ``pr[24]`` of axis 2 with the flow's.
That moves port paths only (``pos_tdata[27]`` reads +0.688 and +0.604 ns). The router times both corners and both modes in one
session, sign-off one corner per session. Our single-corner run with the flow's
inputs matches the router within 1 ps on the derivative, so the session layout
is not part of the gap.

Step by step
------------

Slack in ns, functional mode, slow corner. Each row changes one input of the row
above it.

========================================== ========= ========== ========= ========= ========
Timing of the derivative                   worst     crossing   ext_pos   ext_pos   design
                                           path      hold_data  [34]      [21]      WNS
========================================== ========= ========== ========= ========= ========
flow's routed report (router)              not shown +0.40      not shown not shown +0.061
openroad, kit views, flow's SPEF           +0.0916   +0.3986    +0.0876   +0.0890   +0.0622
kit views without capacitance ranges       +0.2877   +0.4536    +0.2985   +0.3411   +0.2877
platform's views, as sign-off              +0.2878   +0.4542    +0.2985   +0.3410   +0.2878
sign-off's SPEF                            +0.3659   +0.4027    +0.4068   +0.4422   +0.3659
sign-off run                               +0.366    +0.403     +0.407    +0.442    +0.366
========================================== ========= ========== ========= ========= ========

The columns are sign-off's three worst paths (``vel_out[16]`` of axis 1 to
``ext_pos[39]``, the read-back crossing ``fab_sel_held[6]`` to
``hold_data[2]`` and ``vel_out[16]`` to ``ext_pos[34]``), its third core_clk
path (``cnt[0]`` to ``ext_pos[21]``) and the design. In the other order, the
kit's views with sign-off's SPEF give +0.1679 ns on the worst path, so the
parasitics are worth 0.076 to 0.078 ns and the views 0.196 to 0.198 ns,
whichever goes first. The crossing is timed without clock latency, and there
the two causes nearly cancel. The ranges cost it 0.055 ns, and sign-off's
extraction, which gives nets over 50 fF about 1% more, costs it 0.051 ns.

The flow's SPEF at nominal capacitance (``atrium_pm.spef``) gives +0.3087 ns
with the kit's views, and the repair at detailed route ended at 0.308 ns by its
own log. The repair works on nominal capacitance, so the slow corner's 12%
takes 0.25 ns of its 0.3 ns aim before the routed report reads +0.061 ns.

Hold at the fast corner moves the same way. It is +0.0793 ns with the flow's
inputs (the router reads +0.080), +0.0741 with the kit's views and sign-off's
SPEF, and +0.0877 with sign-off's views, as sign-off reads.

Which timer is right
--------------------

The flow's. It times the kit's own views, whose capacitance ranges bound what
an input presents while it switches, and a late path must take the top of that
range. Sign-off's copy drops the ranges and reads each cell 1 to 5% fast.
The 0.078 ns of extraction is not settled here. Both extractions use the same
rules, the flow's gives short nets a little more, and no third extraction was
run to tell which is nearer. Both timers keep wire resistance at the rules'
values at the slow corner, where the kit's maximum-corner Magic rules
(``ihp-sg13g2.max.magic.rules``) give Metal1 23% and Metal2 17% more sheet
resistance than its nominal rules. 20% more resistance on sign-off's SPEF
costs the worst path 4 ps and the crossing and ``ext_pos[21]`` 12 and 16 ps,
small beside the rest. On the kit's views sign-off's own parasitics give
+0.168 ns of setup and +0.074 ns of hold, so the layout still meets both.

The base
--------

On the base (``build/final`` against ``build/signoff_full``) the worst path is
the capture SRAM's read, 5.47 ns of macro delay and one buffer, and the two
timers part by 34 ps of setup and 13 ps of hold. The same two causes apply, but
the ranges reach only the clock tree and one stage here:

========================================== =============== =============== ===============
Timing of the base                         SRAM read to    SRAM read to    axis 2
                                           cap_rd_data[56] cap_rd_data[60] ext_pos[39]
========================================== =============== =============== ===============
flow's routed report (router)              +0.11 (WNS      +0.13           +0.22
                                           +0.113)
openroad, kit views, flow's SPEF           +0.1193         +0.1367         +0.2177
kit views without capacitance ranges       +0.1476         +0.1651         +0.4330
sign-off's SPEF and views                  +0.1466         +0.1638         +0.4920
sign-off run                               +0.147          +0.164          +0.492
========================================== =============== =============== ===============

The ranges are worth 28 ps on the SRAM read (14 ps in the launch clock and
17 ps in the capture clock, less 4 ps of pessimism credit), and the extraction
nothing (-1 ps). A logic path of the base (``vel_out[9]`` to ``ext_pos[39]`` of
axis 2) parts by 0.274 ns, as in the derivative (views 0.215 ns, extraction
0.059 ns). The base
only looked close because its worst path is the SRAM's. Hold at the fast corner
is +0.0836 ns with the flow's inputs, +0.0810 with the kit's views and
sign-off's SPEF, and +0.1036 with sign-off's views, as sign-off reads. The
router itself reads +0.091 ns there.

The sign-off with the kit's views
---------------------------------

The sign-off can be given other cell views for each corner (``lib`` of a
``[[corner]]`` entry in the project's file). ``signoff/atrium_pm.kit_views.toml``
names the kit's own views at the three corners. In release 1.3, ``make
kit-views-timing`` (since removed) ran the sign-off's timing group with it on
the base, ECO 3 and the derivative (``--only timing``, two jobs, about 14
minutes and 3 GiB each). All eight timing checks passed on each:

.. code-block:: text

   figures: period_ns=7.5 setup_slack_ns=0.11795 hold_slack_ns=0.081024 ...
   SIGNOFF PARTIAL atrium_pm_kit_views (not signed off): 8 passed; not run: ...
   figures: period_ns=7.5 setup_slack_ns=0.072053 hold_slack_ns=0.08437 ...
   SIGNOFF PARTIAL atrium_pm_eco3_kit_views (not signed off): 8 passed; not run: ...
   figures: period_ns=7.5 setup_slack_ns=0.16787 hold_slack_ns=0.074078 ...
   SIGNOFF PARTIAL atrium_pm_compact_kit_views (not signed off): 8 passed; not run: ...

=================== ==================== ==================== ====================
Slack (ns)          base                 ECO 3                derivative
=================== ==================== ==================== ====================
setup, func         +0.147, kit +0.118   +0.101, kit +0.072   +0.366, kit +0.168
setup, shift        +0.371, kit +0.282   +0.224, kit +0.134   +0.403, kit +0.347
hold                +0.104, kit +0.081   +0.102, kit +0.084   +0.088, kit +0.074
flow's report       +0.113, hold +0.091  +0.072, hold +0.089  +0.061, hold +0.080
=================== ==================== ==================== ====================

The first figure of each cell is the release sign-off's with its default
views, the second the same checks with the kit's views. The derivative's
figures equal the replay above (+0.1679 and +0.0741 ns). ECO 3's worst path is
the capture SRAM's read, where the kit's views reach only the clock tree, so
it loses 29 ps, as the base does. What is left between the flow's report and
the kit-view sign-off is the extraction: 0.107 ns of worst slack on the
derivative, whose flow report ends on ``ext_pos[21]``, where the extraction
weighs more than the 0.076 ns on the sign-off's worst path, and 0 to 5 ps on
the SRAM reads of the base and ECO 3.

The sign-off of record on the kit's views
-----------------------------------------

From release 1.4 on, every sign-off configuration of the project includes
``signoff/atrium_pm.kit_views.toml``: the five release configurations, the two
feed-point and the two extra-rule configurations. The separate kit-view
configurations and ``make kit-views-timing`` were removed with that change.
The runs that recorded the new figures (``--only timing,power --record``, two
jobs each, all five side by side, about 20 minutes) gave:

.. code-block:: text

   figures: power_mw=96.258 period_ns=7.5 setup_slack_ns=0.11795 hold_slack_ns=0.081024 ...   (base)
   figures: power_mw=96.317 period_ns=7.5 setup_slack_ns=0.11794 hold_slack_ns=0.081024 ...   (ECO 1)
   figures: power_mw=96.296 period_ns=7.5 setup_slack_ns=0.11734 hold_slack_ns=0.085116 ...   (ECO 2)
   figures: power_mw=96.758 period_ns=7.5 setup_slack_ns=0.072053 hold_slack_ns=0.08437 ...   (ECO 3)
   figures: power_mw=94.451 period_ns=7.5 setup_slack_ns=0.16787 hold_slack_ns=0.074078 ...   (derivative)

The timing figures of the base, ECO 3 and the derivative equal those of the
kit-view runs above. Power rises by 2.1 to 2.2% in every layout (94.23 to 96.26
mW in the base, 92.47 to 94.45 mW in the derivative). At the typical corner the
two copies differ in 394 capacitance ranges, 58 other capacitances, 6 leakage
figures and about 1,900 lines of tables (a ``diff`` of the two files), and
which of them raises the power was not split. Both moves exceed the 2% that the
sign-off's ``record`` check allows, so the figures were recorded in
``runs/signoff.csv`` before the release run (``runs/release_1_4.rst``).

The run folders show where each view comes from. Every timing and power
script names the kit's standard-cell Liberty at its corner and the kit's file
of the two-port SRAM. The single-port SRAM's Liberty is still the flow
platform's copy: the locked ``[[macro]]`` entry gives only the macro's name,
the sign-off reads the platform's folder for it, and it writes a repaired copy
into the run folder (``liberty/``) in which the quoted ``max_capacitance :
"6.4e-14"`` of ``A_DOUT`` becomes ``0.064``. That copy equalled the kit's file
byte for byte. A trial with a ``[[macro]]`` entry of the project's naming the
kit's files added them as a second ``read_liberty`` of the same library rather
than replacing the first, so it was not kept. The same trial with signoff 1.6d,
on the base's final layout in release 1.4's session, gave the same script: the
repaired copy is read first and the kit's file after it, and the timing group
read the recorded +0.117947 ns of setup and +0.081024 ns of hold. The item stays in
``signoff/pending`` with this finding, and ``make sram-views`` holds the
platform's copy to the kit's file line by line.

Commands
--------

From the repository's root, one run for each row (``TIMING_VIEWS`` kit, flat
or platform; ``TIMING_CORNER`` slow or fast; ``TIMING_PATHS`` compact or
base), 4 threads, about 1.5 minutes and 0.8 GB each. The folder of
``TIMING_OUT`` must exist, and the ``flat`` views are written there:

.. code-block:: text

   TIMING_DEF=build/compact/final/atrium_pm.def TIMING_SPEF=build/compact/final/atrium_pm_slow.spef \
     TIMING_VIEWS=kit TIMING_PATHS=compact TIMING_OUT=/tmp/corr/kit_flow \
     openroad -no_splash -no_init -threads 4 -exit scripts/timing_correlation.tcl

Sign-off's SPEFs are ``build/compact/signoff_full/parasitics/slow_1p08V_125C.spef``
and ``fast_1p32V_m40C.spef`` (``build/signoff_full/parasitics`` for the base).
``TIMING_NO_CRPR=1`` turns pessimism removal off. The run without derates
added ``set_timing_derate -early 1.0`` and ``-late 1.0`` after the SDC in a
scratch copy of the same session, and the resistance run read a copy of
sign-off's SPEF with ``*R_UNIT 1.2 OHM``. The capacitance and resistance of
every net were summed from the ``*D_NET`` and ``*RES`` records of both SPEFs
by a short scratch script.

Open
----

- The router was not run. Its figures are those of its own report, which prints
  paths to two digits, so it gives no slack for sign-off's worst path. Our
  replay of its inputs matches it within 1 ps on the derivative but reads 6 ps
  more setup and 7 ps less hold on the base. That residue is the router's own
  delay calculation or its four-scene session, and was not split.
- Which extraction is nearer to silicon on short nets (0.2 to 0.4 fF a net) is
  not decided.
- Neither timer raises wire resistance at the slow corner. Only a 20% step was
  measured (4 to 16 ps).
- The shift mode, the typical corner and hold paths were compared by their
  worst figure only, not path by path.
- The single-port SRAM's view comes from the flow platform's copy, as above,
  a tool item in ``signoff/pending``.
