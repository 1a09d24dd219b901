Figures of the specifications (runs A1 to A3)
=============================================

Two figures of the specifications come from runs of their own rather than
from a layout: the accuracy of the ray arithmetic (specification, Ray
arithmetic; runs A1 and A3) and the delay from the drain's start to the first beat of its
packet (interface specification, Abort).

Run A1: accuracy of the ray arithmetic
--------------------------------------

``model/accuracy_grid.py`` evaluates the specified arithmetic, vectorized,
for every integer probe height from 96 to 640 LU (3 to 20 mm at 1/32 mm),
every voxel depth from 32 to 1,600 LU (1 to 50 mm) and every lateral offset
from 0 to 960 LU (30 mm) along one axis, and compares each time with a
floating-point Fermat solution at the true velocities (wedge 2.33 mm/us,
steel 5.9 or 3.24 mm/us). The slowness registers are rounded for a sample
period of 25 ns (40 MS/s) and of 20 ns (50 MS/s), as software would write
them. Before the grid the script compares its arithmetic with the reference
model's ``ray_time`` on 500 random points of each of the four settings and
stops on any difference. Saturated times are left out. The run took 26
minutes on three processes (``python3 model/accuracy_grid.py --jobs 3``)::

  accuracy: 545 heights x 1569 depths x 961 offsets (LU 1/32 mm), wedge 2.33 mm/us
  steel   rate     rays         most early (h, d, offset, hs)        latest     most early, offset <= depth (h, d, offset)
  5.9     40 MS/s   656699426  -0.3830 at (107, 1499, 952, 3)    +0.0068    -0.3830 at (107, 1499, 952)
  5.9     50 MS/s   419942600  -0.4784 at (107, 1357, 863, 3)    +0.0006    -0.4784 at (107, 1357, 863)
  3.24    40 MS/s   319303677  -0.3851 at (107, 1049, 339, 3)    +0.0020    -0.3851 at (107, 1049, 339)
  3.24    50 MS/s   165396099  -0.2366 at (573, 35, 51, 2)       +0.0000    -0.1963 at (587, 43, 43)

Errors are in samples, negative when the arithmetic is early. The earlier
figure of at most 0.35 samples early came from 10,000 random rays of
``model/cross_check.py`` and missed the worst points, which lie at ``hs =
3`` with the probe 107 LU above the interface. The late errors, up to
0.0068 samples, lie at offset 0, where the path is straight: there the
rounded slowness register, slightly above the true slowness, makes the time
late. Offsets off an axis give other values of ``D2``; run A3 searches them.

Run A3: accuracy of the ray arithmetic in every direction
---------------------------------------------------------

The arithmetic depends on the lateral offset only through ``D2 = dx^2 +
dy^2``, and off an axis it meets values of ``D2`` that no point on an axis
has. ``model/accuracy_plane.py`` searches every integer ``D2`` up to 960^2
(30 mm) that is a sum of two squares (200,066 values), every voxel depth
from 32 to 1,600 LU and every probe height from 96 to 640 LU, with the
settings, registers and Fermat solution of run A1. Its kernel
``model/accuracy_plane.c`` uses two facts: for one height and depth the
arithmetic's time depends on ``D2`` only through ``e`` and ``D2 >> e``,
which all values with the same ``D2 >> e`` share, and the Fermat time
rises with ``D2``. So in each such group the most early ray is the group's
largest sum of two squares and the latest its smallest, and every ray of
the group is counted. Before the search the script checks:

* the kernel's time against the reference model's ``ray_time`` on 500
  random voxels in every direction for each of the four settings, and its
  Fermat error against a bisection in Python (within 1e-6 samples);
* the grouped search against a ray-by-ray search of every ``D2`` at height
  107 LU, for both steels: the two print the same lines.

A kernel built with a bisection of 11 steps (``--broken``) fails the first
check at once. The run (``python3 model/accuracy_plane.py --jobs 6``, at
a lower priority beside a layout) took 3,109 s::

  accuracy: heights 96 to 640 x depths 32 to 1600 x every D2 up to 960^2 that is a sum of two squares (LU 1/32 mm), wedge 2.33 mm/us
  steel   rate     rays          most early (h, d, x, y, hs)            latest (h, d, x, y)            most early, offset <= depth (h, d, x, y)
  5.9     40 MS/s 132381816551  -0.3895 at (107, 1497, 951, 45, 3)    +0.0068 at (312, 1536, 0, 0)    -0.3895 at (107, 1497, 951, 45)
  5.9     50 MS/s  78954073222  -0.4884 at (107, 1355, 618, 603, 3)    +0.0006 at (128, 1536, 0, 0)    -0.4884 at (107, 1355, 618, 603)
  3.24    40 MS/s  57085106963  -0.3924 at (107, 1067, 315, 138, 3)    +0.0020 at (624, 384, 0, 0)    -0.3924 at (107, 1067, 315, 138)
  3.24    50 MS/s  24466912629  -0.2393 at (523, 35, 45, 14, 2)    -0.0004 at (128, 744, 0, 0)    -0.2019 at (555, 43, 37, 18)

Each point is printed as one ``(x, y)`` with its ``D2``. In every direction
the time is at most 0.3924 samples early at 40 MS/s (shear, 3.24 mm/us)
and 0.4884 at 50 MS/s (5.9 mm/us), both off an axis, at ``hs = 3`` and
with the probe 107 LU above the interface; along an axis (run A1) the
figures were 0.3851 and 0.4784. The late errors are those of run A1, at
offset 0.

Run A2: first beat of a packet
------------------------------

``tests/throughput/drain_monitor.sv`` prints, for each packet of the
workload, the cycles from ``drain_start`` to the first cycle with
``voxel_tvalid`` high. The workload runs of ``tests/throughput/
check_throughput.py --monitor tests/throughput/drain_monitor.sv`` on the
base, cw and cw100 sources of the gather loader's change gave the same
count for every packet:

.. list-table::
   :header-rows: 1

   * - revision
     - cycles in the workload
     - bound
   * - base (and m1, whose drain is the base's)
     - 5
     - 6
   * - cw
     - 21
     - 25
   * - cw100
     - 25
     - 29

The count varies only with the partial-sum port, which the accumulation's
read-modify-write takes first. In the base the accumulation reads one word a
voxel and voxels are at least three cycles apart, so the drain's one read
waits at most one cycle. In cw and cw100 it reads two words a voxel, in two
following cycles, and the drain needs two reads before the weight unit
starts. With the pattern of two busy cycles and one free, the two reads wait
at most four cycles together. The weight unit and the output register take a
fixed number of cycles, so the bound is the workload's count plus one (base)
or four (cw, cw100). The workload did not show the worst alignment; the
bounds rest on that reading of the RTL.
