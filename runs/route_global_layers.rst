Global routing: layer adjustments and repair on routed estimates
================================================================

We began global routing with the shares of tracks held back that suit IHP
blocks of this size elsewhere: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5. On the first clock tree that left 6,352 tracks over the
adjusted capacity on 4,079 routing-cell edges, none over the physical tracks.
The overflow sat at the west ends of the strips, where every route between the
bands passes, in the 10 um slot between the two macros of each strip and in
the 8 um between the single-port macros and the east die edge. Setup read
-1.40 ns at the slow corner before repair, much of it on AHB-Lite read data
whose wires go round the strips.

The runs below were all made from the database of the banded clock tree (see
the record on clock trees), each with repair of limits, setup and hold on the
global routes and a final incremental route. Overflow is counted against the
adjusted capacity. Closing the two slots to the router moved their routes to
the strips' west ends and made both overflow and timing worse, so they stay
open.

=============================================== ================= ================= ==============
Shares held back, Metal2 / Metal3 / Metal4-5    overflow, tracks  setup after repair hold after repair
=============================================== ================= ================= ==============
0.5 / 0.3 / 0.15                                1,019             +0.053 ns         +0.101 ns
0.3 / 0.2 / 0.1                                 461               +0.177 ns         +0.100 ns
0.3 / 0.2 / 0.1, slots closed                   1,061             -1.087 ns         +0.100 ns
0.2 / 0.1 / 0.05                                64                +0.271 ns         +0.101 ns
0.15 / 0.1 / 0                                  24                +0.213 ns         +0.101 ns
0.15 / 0.1 / 0, full second route               6                 -0.006 ns         +0.062 ns
=============================================== ================= ================= ==============

The flow keeps 0.15, 0.1 and 0. A full second route after repair took the
overflow to 6 tracks but undid part of the repair, so it is not used. Detailed
routing of that database took 2 min 14 s on 8 threads and ended with no
violation, so the small shares cost no routing time here.

The residual overflow is not zero. On the first outline the flow run that fed
the first whole sign-off ended its global route with 8 tracks over on 8 edges
before repair and 39 tracks on 35 edges after it. On the final outline, whose
core is 2.5% smaller, the figures are 22 tracks on 22 edges and 48 tracks on
31 edges. They are one or two tracks each, all within the physical tracks: 18
edges in the 8 um between the strips and the east die edge, 10 at the strips'
west ends and 3 in the slot between the two macros of a strip. We judged that
close enough to start detailed routing, which found no violation in either
run. The overflow is listed as open in the sign-off's pending list.
