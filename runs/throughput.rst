Tile period
===========

The workload run of the top-level testbench (``+test=workload``, three tiles
in one START, the gather stream always valid and the voxel stream always
ready) prints the steady-state core cycles between two tile completions.

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - cycles a gather
     - ``tile_cycles``
     - limit
     - result
   * - load and accumulation in turn
     - 2
     - 513 + 199
     - 18,133
     - 18,100
     - miss
   * - load and accumulation in turn
     - 3
     - 513 + 199
     - 17,088
     - 17,065
     - miss
   * - overlapped hand-overs
     - 3
     - 703
     - 16,872
     - 17,065
     - pass

At two lanes the solver sets the period. The schedule of its jobs has no
slack at the receive job of group 5, which waits for the delay half of group
3, so the ray-to-ready latency of the solver (147 cycles) and eight cycles a
gather of hand-over came on top of 17,920.

At three lanes the gather path sets the period, and each gather lost nine
cycles to hand-overs: the next load started only after the last partial-sum
write, and the delay fetch started only after the last bank write. The
overlap starts the next load two cycles before the last lane request, so its
first word is written one cycle after that request, and reads voxel 0's delay
words during the load. The rules that no bank read meets a write of a load
still to come, and no write meets a read still to come, are assertions in
the RTL, each seen to fire on a deliberately broken copy.

The sign-off bench check gives the same figure::

    PASS  bench        15 of 15 items passed, 34 s
    figures: bench_tile_cycles=16872
