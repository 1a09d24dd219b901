First placements
================

Runs P1 and P2 take the synthesized netlist through floorplan, macro and pin
placement, power grid, taps, global placement, scan stitching, repair and
detailed placement (``make place``), and end with a global-route estimate of
congestion on the saved placement.

Two lanes (P1)
--------------

P1 placed the first two-lane netlist in an outline of 2,224.10 x 1,403.52 um
of core. The settings were judged over five runs on that netlist, at
placement densities of 0.58 and 0.60 and with the AHB-Lite pins regrouped.
One run at a density of 0.58 failed by 0.714 ns on the path from the
``hwdata`` pins to ``hresp``, which was then combinational. Putting those
pins together over the west column mended it, and the register file later
gave every response from a flop. Seeds moved WNS between -0.34 and -0.03 ns,
more than the settings did.

.. list-table::
   :header-rows: 1

   * - run of P1
     - change
     - WNS (ns)
     - TNS (ns)
     - overflow
   * - 1
     - density 0.60
     - -0.153
     - -0.389
     - 11,125
   * - 2
     - density 0.58
     - -0.621
     - -2.37
     - 11,151
   * - 3
     - density 0.58, new netlist
     - -0.714
     - -10.32
     - 10,658
   * - 4
     - AHB-Lite pins regrouped
     - -0.045
     - -0.045
     - 11,642
   * - 5
     - density 0.60, second repair pass
     - +0.026
     - 0
     - 11,287

A trial detailed route of run 5, without a clock tree, on a copy of the
placement, finished with no violation and no wire on met5, so the estimate
reads pessimistic. The channel below the spine was planned at 107% of its
free area, because the two solver lanes (about 154,000 um2) do not fit there,
and the placer moved part of them into the west region.

Three lanes (P2)
----------------

After the lane count moved to three, the outline is 2,305.06 x 1,430.72 um of
core (die 2,316.10 x 1,441.60 um), from 411,371 um2 of cells after scan
replacement::

    outline: core area = 2373194 + 411371 / 0.445 = 3297623 um2
    outline: height sqrt(3297623 / 1.60) = 1435.6 um, 528 rows nominal, 526 rows (bank top edges on the sram grid)
    outline: core 2305.06 x 1430.72 um (5011 sites x 526 rows), aspect 1.611
    outline: utilization 44.49% of 924701 um2 free core

Placed setup timing is -0.606 ns WNS and -2.184 ns TNS, within the 0.63 ns
allowed before the clock tree. The worst paths are all inside a solver lane,
from the third multiply's partial product to its sum register::

    core_clk -0.606 g_lane[2].u_lane/tk_stage4[8] -> g_lane[2].u_lane/right_high[24]
    core_clk -0.512 g_lane[2].u_lane/tk_stage4[8] -> g_lane[2].u_lane/right_high[23]
    core_clk -0.081 u_accum_3/result_sample[2] -> u_adder_tree/lane_sum[17]

.. list-table::
   :header-rows: 1

   * - region
     - free area (um2)
     - cells (um2)
     - density
   * - west columns
     - 109,767
     - 77,004
     - 70.2%
   * - west region
     - 319,177
     - 217,266
     - 68.1%
   * - channel above the spine
     - 83,712
     - 41,828
     - 50.0%
   * - channel below the spine
     - 211,068
     - 133,686
     - 63.3%
   * - gaps between spine macros
     - 59,718
     - 20,696
     - 34.7%
   * - gaps between banks
     - 86,640
     - 19,375
     - 22.4%

The global-route estimate overflows by 8,128 tracks (met1 3,543, met2 555,
met3 3,806, met4 224), almost all horizontal. The congested gcells lie in
the two spine channels, about 1,400 of them at y 950 to 1,050 um (the
channel above the spine macros, 53 um high) and about 1,100 at y 400 to 550
um (the channel below, 128 um high), between x 400 and 1,600 um::

    met1  203617  89246  43.83%  6 / 0 / 3543
    met3  145331  93199  64.13%  4 / 0 / 3806
    Total 677669 344076  50.77% 10 / 6 / 8128
    Tightest area (993.6, 1007.4) (1021.2, 1035.0) um: 150% of what detailed routing can fill

The channel heights were sized from the cell area of their units, 53 um above
and 128 um below, but the congested nets are the bank write data from the
gather loader in the west and the banks' read data, which run along the
channels. Detailed routing waits until the estimate shows no overflow.

Not run: detailed routing, the clock tree, hold repair and extraction.
