Spare cells in both revisions (runs K1 to K12)
==============================================

Both revisions were laid out again with the spare cell clusters of the
specification (Floorplan, Spare cells) and the ID register's revision field
from one tie cell a bit. The clusters are placed in the place stage, after
the reset tree is legalized, by ``flow/spares.tcl``, and held to the plan by
the floorplan and scan check (``make check-floorplan``). The rule for where
the clusters stand took four layouts to settle, and the last misses of the
base were mended by steps of the ECO stage.

Placement rule
--------------

.. list-table::
   :header-rows: 1

   * - run
     - rule
     - clusters
     - outcome
   * - K1
     - one cluster a 20,000 um2 share of each 200 um window, at the cell
       nearest its centre
     - 64
     - base routed, but the routed repair stopped at -0.566 ns, and the ECO
       stage's repeater round, now shared by both revisions, put three
       repeaters on the core clock tree (-0.761 ns, hold -0.084 ns); cw
       stopped at 1,098 router violations in the channel above the delay
       table
   * - K2
     - the channel above the spine counted with the window row of its lower
       edge (it had two clusters in every window column, 14 in all)
     - 58
     - cw 658 router violations, around the two clusters above the delay
       table
   * - K3
     - no cluster above the delay table; those shares at the nearest cell
       outside it
     - 58
     - they stood at the mouths of the gaps beside it; cw 631 violations
   * - K4
     - those shares dropped
     - 55
     - base routed, ECO stage -0.264 ns on the partial sums' write data,
       whose adder lay under cluster 50; cw 535 violations
   * - K5
     - clusters in the channel above the spine in its top rows, against the
       north banks' keep-out
     - 55
     - base -0.143 ns after the ECO stage; the sign-off read -0.074 ns and a
       transmit table output at 28.97 fF (limit 27.56); cw 548 violations,
       where the repairs had filled the stretch above the delay table to
       54.7% (48.6% in W9)

The repeater round skips clock nets since K1. The floorplan check of K4 and
later reads 55 clusters, 880 cells, 6,469 um2 (1.58% of the cell area after
scan, 0.70% of the free core), every cluster with the full mix and within
30 um of its centre, and the farthest logic cell 306 um from a free cluster
(bound 441 um). Its test fails on a layout with cluster 5 removed.

Closing the base
----------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - K6
     - ECO stage: SRAM outputs held 15% under their capacitance limit (the
       stage had read 25.7 fF where the sign-off read 28.97); the routed
       repair takes up to five calls while each gains setup
     - electrical passes at sign-off; setup -0.072 ns, the same path
   * - K7
     - ECO stage: an SRAM whose data inputs miss setup, with 2 ns to spare
       on its outputs and 0.2 ns of hold at ff, gets a ``clkbuf_2`` ahead of
       its clock pin (the partial sums: write data 0.135 ns late, read data
       4.8 ns early, input hold 0.38 ns)
     - setup +0.090 ns at sign-off; whole run 28 passed, failing clocks
       (165.8 ps of clock slew at tt on nine flops of the configuration
       copy, limit 150) and record (the figures differ from R7's row)
   * - K8
     - ECO stage: clock leaves over 0.21 ns of slew at ss split
     - eight leaves split, 272 cells gave way, setup -0.696 ns; the limit
       was then set at 0.23 ns, the sign-off's 150 ps at tt scaled by the
       ratio of the two readings of the one failing leaf
   * - K9
     - the same at 0.23 ns: only the configuration copy's leaf
     - see the table below

Revision cw
-----------

cw's detailed routing failed in K1 to K5 in the channel above the delay
table, with no cluster in it from K3 on, because the repairs of the tree and
route stages filled that 52.8 um high stretch beyond what W9's had. A scratch
layout with the stretch held to 35% during global placement routed clean but
spread the lanes' wires (69 long wires over the slew target, 123 repeaters);
at 45% it routed clean and the ECO stage read +0.171 ns of setup. cw's pdn
stage adds that partial blockage after its comparison with the base, so the
base is unchanged. The whole sign-off of cw on that layout (K7) passed every
check but record, whose figures were W9's, and K9 repeated it after the ECO
stage's last change.

Results
-------

Both layouts of K9 were signed off with ``--record``:

::

  SIGNOFF PASS harpy_tfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harpy_tfm-cw: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base R7
     - base K9
     - cw W9
     - cw K9
   * - cells after scan
     - 34,659, 408,578 um2
     - 34,700, 408,268 um2 (44.40%)
     - 35,689, 417,648 um2
     - 36,050, 419,215 um2 (45.59%)
   * - spare cells
     - none
     - 880 in 55 clusters, 6,469 um2
     - none
     - 880 in 55 clusters, 6,469 um2
   * - routed cells, area
     - 53,744, 548,047 um2
     - 53,282, 542,629 um2
     - 55,008, 546,841 um2
     - 57,543, 566,540 um2
   * - setup func, ss / ff (ns)
     - +0.228 / +3.675
     - +0.090 / +3.725
     - +0.269 / +3.768
     - +0.365 / +3.656
   * - setup shift, ss / ff (ns)
     - +0.123 / n/a
     - +0.129 / +7.848
     - +0.282 / +8.027
     - +0.292 / +8.032
   * - hold func, ss / ff (ns)
     - +0.357 / +0.079
     - +0.407 / +0.062
     - +0.431 / +0.086
     - +0.422 / +0.111
   * - hold shift, ss / ff (ns)
     - as func
     - +0.407 / +0.062
     - as func
     - +0.422 / +0.111
   * - global-route overflow at the route stage
     - 19,971
     - 20,386
     - 11,045
     - 11,071
   * - power at tt
     - 132.1 mW
     - 130.8 mW
     - 129.7 mW
     - 130.7 mW

R7's shift setup at ff was not kept in its record. The spare cells count in
the routed cells and area. The floorplan check of K9 reads the farthest
logic cell 320 um (base) and 307 um (cw) from a free cluster. cw's routed
area rose by 19,700 um2 against W9, mostly repair buffers round the
channel above the delay table, which its placement now holds lighter. The
own checks of both ran after the sign-off (``make own-checks``); their
results are in the README.

Clusters beside the register banks (runs K10 to K12)
----------------------------------------------------

The first change in metal (revision m1, runs E1 and E2 in the record of the
metal change) could not read the sequencer's counter within the slew
target: bits 9, 11 and 15 come from one-drive scan flops, 75 to 95 um from
the nearest cluster. The specification (Floorplan, Spare cells) therefore
adds one cluster for each eight flops of the registers that firmware reads
for a run's outcome, the gather-error counters and the interrupt bits:
three clusters, 55 to 57, whose mix has a second ``buf_2`` in place of the
``nor4_1``.

.. list-table::
   :header-rows: 1

   * - run
     - where the bank clusters went
     - outcome
   * - K10
     - the place stage, at the logic cell nearest the centre of each eight
       flops, with the window clusters (``flow/spares.tcl``)
     - every later stage changed: the base's ECO stage ended at -0.002 ns
       with 10 pins over the slew target, a router violation and 21
       antenna nets, cw's at -1.41 ns with 117 pins over and 155
       repeaters; not signed off, the place stage left as it was
   * - K11
     - the ECO stage after the routed repair, in place of decap and fill
       (``flow/bank_spares.tcl``), the rest of the layout as in K9
     - sign-off DRC failed 12 ``nwell.2a`` (nwell spacing) markers, at the
       decap cells cut through at the clusters' edges, whose gaps were
       left empty
   * - K12
     - as K11, with the fill placed again in those gaps
     - SIGNOFF PASS in both revisions

In K12 the clusters of the base stand beside the lower and upper eight of
the counter flops (centres 45.0, 1131.5 and 45.8, 1216.2 um, cells up to
14 and 21 um from there) and beside the interrupt flops (centre 38.9,
1327.9 um; the fill there is thin, so the cluster's centre moved out and its
cells lie up to 36 um from the flops' centre). In cw the same banks lie
further east, and the cells lie up to 50 um from their flops' centres. The
routed check passes with 58 clusters planned and placed, the mix of each
kind, every cell within 30 um of its cluster's centre, and a farthest logic
cell 316 um (base) and 307 um (cw) from a free cluster. Both layouts were
signed off with ``--record``:

::

  SIGNOFF PASS harpy_tfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harpy_tfm-cw: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base K9
     - base K12
     - cw K9
     - cw K12
   * - cells after scan
     - 34,700
     - 34,700 (44.40%)
     - 36,050
     - 36,050 (45.59%)
   * - spare cells
     - 880 in 55 clusters, 6,469 um2
     - 928 in 58 clusters, 6,818 um2, 0.74% of the free core
     - 880 in 55 clusters, 6,469 um2
     - 928 in 58 clusters, 6,818 um2
   * - routed cells, area
     - 53,282, 542,629 um2
     - 53,330, 542,978 um2
     - 57,543, 566,540 um2
     - 57,591, 566,889 um2
   * - setup func, ss / tt / ff (ns)
     - +0.090 / +2.752 / +3.725
     - +0.090 / +2.752 / +3.725
     - +0.365 / +2.763 / +3.656
     - +0.365 / +2.763 / +3.656
   * - setup shift, ss / ff (ns)
     - +0.129 / +7.848
     - +0.129 / +7.848
     - +0.292 / +8.032
     - +0.292 / +8.032
   * - hold, ss / tt / ff (ns)
     - +0.407 / +0.140 / +0.062
     - +0.407 / +0.140 / +0.062
     - +0.422 / +0.216 / +0.111
     - +0.422 / +0.216 / +0.111
   * - global-route overflow at the route stage
     - 20,386
     - 20,386
     - 11,071
     - 11,071
   * - power at tt
     - 130.8 mW
     - 130.8 mW
     - 130.7 mW
     - 130.7 mW

The route stage is K9's in both revisions, so its overflow is unchanged. The
clean clone of the release rebuilt the base's final DEF and GDS of K12 byte
for byte (record of release 1.2).
