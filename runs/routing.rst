First routes
============

Runs R1 and R2 take the three-lane placement through the clock tree, repair
at both corners, global and detailed routing, antenna repair, fill, the final
database and the GDS (``make layout``). The global router overflows in the
channel above the spine in both runs, so the route stage takes the congested
global routes and fails on any violation that detailed routing leaves (the
exception is written in the flow settings).

R1: AHB-Lite pins over the first bank gap
-----------------------------------------

Detailed routing stopped after eight rounds with 1,190 violations and 435
antenna nets, and the router judged that it would not close::

    Violations left: 516 Short on met2, 149 Metal Spacing on met2, 128 Short on met1, 125 Short on met4, ...
      72 at ( 816.60 1006.84 ) - ( 828.30 1019.90 ): more nets than tracks
      61 at ( 816.14 979.26 ) - ( 829.31 992.78 ): more nets than tracks
    [WARNING DRT-9910] 1190 violations are left after 7 rounds; this call does not close the route.

The crowded places are the mouth of the 60 um gap between banks 0 and 1,
where it meets the 53 um channel above the spine. 53 of the AHB-Lite pins
(address, read data and the inputs that are ignored) stood over that gap, so
their wires came down the gap and turned west along the channel, which the
bank, fetch and adder buses already fill. The register file lies in the west
region.

R2: every AHB-Lite pin over the west column
-------------------------------------------

At three lanes the west column is 137 um wide, enough for all 97 north-edge
pins of the fabric side at a 1.30 um pitch on met2. With them there, the
placement estimate fell from 11,249 to 8,202 tracks of overflow (tightest
gcell from 201% to 137%), and the route closed::

    route: 0 router violations, 0 antenna nets
    timing: routed ss setup wns 0.058 tns 0.000 hold wns 0.272 tns 0.000
    timing: routed ff setup wns 1.393 tns 0.000 hold wns 0.027 tns 0.000

.. list-table::
   :header-rows: 1

   * - point of R2 (flow timing)
     - ss setup WNS (ns)
     - ss hold WNS (ns)
     - ff setup WNS (ns)
     - ff hold WNS (ns)
   * - placed (ideal clocks)
     - -0.647
     - 
     - 
     - 
   * - after the tree
     - -0.869
     - -0.254
     - 1.633
     - -0.152
   * - after repair
     - 0.001
     - 0.412
     - 1.359
     - 0.100
   * - on global routes
     - -0.811
     - 0.106
     - 1.363
     - -0.046
   * - after repair on global routes
     - -0.150
     - 0.313
     - 1.321
     - 0.031
   * - routed
     - 0.058
     - 0.272
     - 1.393
     - 0.027

The core clock trunk has 11 buffers from the north pin to a tap at (787.6,
540.3) um, above 5,741 sinks. The routed design holds 52,464 cells besides
taps and fill (34,764 after synthesis and scan), with 115 antenna diodes and
29 jumpers. The flow extracts with its own rules, not the kit's, so these
figures are the flow's; the sign-off command extracts afresh.

Tried and dropped: a channel above the spine of 80 or 95 um (channel floor in
the macro script), which raised the placement estimate to 14,613 and 17,516
tracks and the placed WNS to -1.95 and -2.05 ns, because the solver lanes
were pushed into the west region.
