Closing the top: power grid, wells and the lookup ports
=======================================================

Run T6 rebuilt the top on the slice of run S3 with a new power grid and the
slice's tap cell. ``signoff run --only slack,electrical,ir,lvs,placement``
on its layout gave:

.. list-table::
   :header-rows: 1

   * - check
     - layout S (T5)
     - layout T6
     - limit
   * - static drop, VDD
     - 4.75%
     - 0.93%
     - 2%
   * - static drop, VSS
     - 4.73%
     - 0.96%
     - 2%
   * - n-wells without a tap
     - 1,128
     - 0
     - 0
   * - setup at the lookup ports, slow corner
     - -21.2 ps
     - -15.2 ps
     - 0
   * - hold at the lookup ports, fast corner
     - -9.6 ps
     - -21.1 ps
     - 0

Power grid
----------

The slices reached M9 only where an M9 strap crossed one of their M6 supply
straps, every 25 um, and M8 ran parallel to M6 with no way down. Each slice
draws 176 mA. M7 straps over the slices (0.544 um every 10.8 um) now join
their M6 straps to M8 and M9, M8 and M9 carry 1.6 um straps every 5.4 and
6.25 um, and M5 every 5.4 um. The drop was first tried on the routed layout
with the grid replaced, using the same sources and instance powers. The M7
straps alone took the worst slice from 3.2% to 0.67%.

Wells
-----

The slice is built with TAPCELL_ASAP7_75t_R and the top took
TAPCELL_ASAP7_75t_L from its first threshold voltage. Sign-off knows a tap
by the masters of the top's database, so every well of the slices read as
untied. The top now takes the slice's tap master.

Lookup ports
------------

A lookup port drives the direct-table SRAM address in the same cycle. The
SRAM pin needs 50 ps of hold and 50 ps of setup, the port gives 475 ps at
the south edge and no minimum, and the top counts the port from the mean
arrival of its own registers, which reach their clock about 85 ps after the
slice's registers at the slow corner with the 5% derate on both clock
paths. The hold buffers on these paths were RVT, which are about 2.4 times
slower at the slow corner than at the fast one, so the window closed on
neither side. Trials, each run from synthesis to GDS:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - S4a
     - slice lookup inputs 575 ps max, -40 ps min
     - global route: setup -20.0 ps, hold -27.9 ps
   * - S4b
     - as S4a, no RVT buffers
     - global route: setup +0.8 ps, hold -44.8 ps
   * - S4c
     - 560 ps, -20 ps
     - final: setup -10.2 ps (slice misses its own budget)
   * - S4d, S4e
     - 575 ps, -40 or -10 ps, SLVT on the table SRAM input cones
     - global route: setup -17.9 and -13.4 ps
   * - S4f
     - 560 ps, 0 ps, SLVT on those cones
     - slice sign-off slack: setup +10.8 ps, hold +16.5 ps
   * - T7
     - top register trees from SLVT buffers, on S3
     - lookup ports: setup -21.9 ps, hold +3.5 ps
   * - T7 on S4f
     - both
     - setup -16.3 ps (slice 7), hold +6.2 ps
   * - T8
     - one or two extra buffers ahead of slices 6 and 7
     - setup -67.9 ps, since the new buffers were faster than the loaded tap

With T7 on S4f every south slice has a positive window (setup plus hold
between +4 and +7 ps), but slices 4, 6 and 7 still miss setup by 3 to 16 ps.
S4f and the SLVT trees are committed. The top has not yet been rebuilt and
signed off on them, so the pending rows keep the figures of T6.
