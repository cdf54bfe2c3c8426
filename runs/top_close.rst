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

Run T9: the top on slice S4
---------------------------

Run T9 is the top of commit 0898e72, built on the slice of run S4 with the
SLVT register trees. ``signoff run --only slack,electrical`` on it passed
electrical and hold (+0.6 ps at the fast corner, lookup5_req_addr[30] into
slice 5) and missed setup by 12.9 ps on 33 endpoints, all of them lookup
inputs of the south slices.

A timing script of the same session read each slice's clock pin and its worst
lookup-port paths from the sign-off check's database and parasitics:

.. list-table::
   :header-rows: 1

   * - slice
     - clock pin, slow (ps)
     - clock pin, fast (ps)
     - setup, slow (ps)
     - hold, fast (ps)
     - sum (ps)
   * - 4
     - 463.7
     - 363.0
     - -11.6
     - +11.8
     - +0.2
   * - 5
     - 475.8
     - 374.1
     - -0.9
     - +0.6
     - -0.3
   * - 6
     - 466.0
     - 365.2
     - -9.8
     - +9.5
     - -0.3
   * - 7
     - 462.5
     - 362.1
     - -12.9
     - +12.6
     - -0.3

Slice 5 reaches its clock 12 ps later than slices 4 and 7 at the slow corner
and 11 ps later at the fast one, and it gains 11 ps of setup and loses 11 ps
of hold for it. The SLVT clock buffers scale almost alike between the
corners, so moving a slice's clock only moves its slack from one side to the
other. Setup plus hold stays between -0.3 and +0.2 ps on every south slice,
so no clock arrival closes both. The north slices, at 380 ps, keep 81 to
93 ps of setup.

The window is set by the slice's port-to-SRAM path, whose hold buffers take
about twice as long at the slow corner as at the fast one, and by the top's
port buffer on each lookup input (17 ps slow, about half that fast). Taking
that buffer out would widen the window by about 8 ps, but slice 5 would then
need its clock about 9 ps earlier than now, and the H-tree's routed arrivals
differ by 12 ps where the placement estimate gave 1 ps. Neither is in this
layout. The row in signoff/pending now carries the T9 figure, and the hold
rows are gone.

Runs T10 and T11: skew bound and the hold ECO
---------------------------------------------

The flat clock report of T9 (``make checks``) missed three limits at the slow
corner: insertion 686 ps against 650, skew across both levels 132.7 ps
against 120, and 131.3 ps among the top's registers against 45. Sign-off's
clocks check failed on the port skew of ``u_reset.core_out`` (85 ps against
47.6 ps). The tree builder's log showed why: below the taps of slices 0 and
4 the registers reached their clock up to 298 ps after the tap, against 168
to 205 ps elsewhere. With no skew bound the builder delays registers on
purpose where it helps a path.

T10 passes ``-max_skew 30`` to the tree builder. The tree below every tap
then ends between 176 and 196 ps, and the lookup ports gain as well, because
the reference register of the port budgets moved with the mean:

.. list-table::
   :header-rows: 1

   * - figure
     - T9
     - T10
     - limit
   * - flat insertion, slow corner
     - 686.0 ps
     - 580.4 ps
     - 650 ps
   * - skew across both levels, slow corner
     - 132.7 ps
     - 39.6 ps
     - 120 ps
   * - skew among the top's registers, slow corner
     - 131.3 ps
     - 32.9 ps
     - 45 ps
   * - sign-off setup
     - -12.9 ps
     - +7.4 ps
     - 0
   * - sign-off hold
     - +0.6 ps
     - -2.2 ps (one endpoint)
     - 0
   * - global-route overflow
     - 8
     - 2
     - listed

Setup plus hold at the south lookup ports is now between +11.4 and +12.4 ps
on every slice, so the remaining hold miss (lookup5_req_addr[30] into
slice 5, whose clock pin arrives about 5 ps after the others') has room.
The flow's own timing put that path at +8.5 ps of hold, about 11 ps more
optimistic than sign-off, so its repair never saw it.

T11 adds the hold ECO of ``flow/lpm_top/hold_eco.tcl`` after the final
stage. It times the 331 lookup port buffers with sign-off's parasitics of
the final layout and gives each buffer short of 1 ps of hold the fastest
threshold flavor of its size that keeps 2 ps of setup. On T11 it changed one
cell:

::

  hold_eco: input288 (lookup5_req_addr[30]) BUFx3_ASAP7_75t_SL to BUFx3_ASAP7_75t_R, hold -2.1 to 1.1 ps, setup 7.5 ps
  hold_eco: 1 buffers swapped
