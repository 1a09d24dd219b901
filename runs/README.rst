Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner (ss_100C_1v60) in functional mode unless a column says
otherwise. Before the clock tree the clocks are ideal, so hold figures
before routing only show what hold repair will have to mend. Overflow is the
total of the global-route estimate at the end of the place stage (tracks over
capacity, summed over all gcell edges). Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - two lanes, 27,543 cells
     - synthesis
     - +0.05 (estimate)
     -
     -
     -
     -
     - 298,797
     - first_synthesis
   * - P1
     - two lanes, 27,552 cells
     - placement
     - +0.026
     - 0
     - +0.214
     - 11,287
     - not run
     - 332,923 after scan
     - placement
   * - S2
     - three lanes, 35,004 cells
     - synthesis
     - +0.04 (estimate)
     -
     -
     -
     -
     - 370,000 before scan
     - first_synthesis
   * - P2
     - three lanes, 35,004 cells
     - placement
     - -0.606
     - -2.184
     - -0.187
     - 8,128
     - not run
     - 411,371 after scan
     - placement
   * - P3
     - three lanes, pairs at the banks, 34,764 cells
     - placement
     - -0.336
     - -1.306
     - +0.001
     - 11,249
     - not run
     - 409,169 after scan
     - placement
   * - R1
     - as P3
     - detailed routing
     - 
     - 
     - 
     - 
     - 1,190, and 435 antenna nets
     - 
     - routing
   * - R2
     - as P3, AHB-Lite pins over the west column
     - GDS
     - +0.058 (flow)
     - 0
     - +0.027 (ff, flow)
     - 8,202 at placement
     - 0
     - 409,169 after scan, 52,464 cells routed
     - routing

