First pass of the top to GDS
============================

Run T4 took the top from synthesis to GDS on the slice's routed views, with
the flow of commit a141def: ``make -f tools/flow.mk LEVEL=lpm_top
MACRO_LIBS=build/lpm_slice/views/lpm_slice_slow.lib lpm_top-synth
lpm_top-place``, then ``make -f tools/top_backend.mk top-cts top-route
top-final top-gds top-clock-report-flat top-flat-timing``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placed
     - WNS +40.8 ps, hold +20.5 ps
   * - clock tree
     - WNS -27.6 ps, TNS -0.45 ns, hold +1.2 ps, 248 hold buffers
   * - global route
     - no overflow, WNS -41.9 ps, hold +0.8 ps, 776 hold buffers
   * - detailed route
     - no violations
   * - final, flow report
     - WNS -20.1 ps, TNS -0.22 ns
   * - GDS
     - the eight slices merged from the slice's GDS

The clock network was measured flat, on both levels' routed netlists and
parasitics, by ``scripts/clock_tree_report.tcl``:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ps
     - skew across both levels, ps
     - top registers
     - slice clock pins
     - worst slice
   * - slow
     - 592.2
     - 67.0
     - 43.5
     - 23.3
     - 40.7
   * - fast
     - 405.8
     - 53.6
     - 30.8
     - 21.1
     - 33.8

Both corners meet the limits of 650 ps insertion, 120 ps skew across the
hierarchy and 45 ps at each level. The trunk from ``clk`` to the root of the
H-tree took 172 ps of its 240 ps budget and the H-tree about 230 ps of its
150 ps. The kit's width table cannot draw a double-width M6 or M7 wire, so the
trunk and the H-tree route at 0.16 um. The top's registers at the slow corner
have only 1.5 ps of skew margin.

In an earlier try on the placed slice views (run A), each slice's clock pin
carried about 3.6 pF and no tree, so its figures are not listed. Its global
route overflowed by 208 tracks in the allocator fence with a layer adjustment
of 0.25, and by 52 with 0.05.

Flat timing of T4, by ``scripts/flat_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS, ps
     - hold WNS, ps
   * - func, slow
     - -535.9
     - +28.5
   * - func, fast
     - +158.0
     - -8.4
   * - shift, slow
     - +3,861.8
     - +28.5
   * - shift, fast
     - +4,442.3
     - -8.4

The setup miss was the update bus's two-cycle exception, which named the
slice pins as endpoints and so matched no path on the flat netlist. Naming
them as a point of the path fixes it, and the same session then gave -1.2 ps
of setup from a lookup port to slice 4's table SRAM enable. The hold miss ran
from a lookup port to slice 6's table SRAM address. The slice had been built
with a 20 ps minimum input delay on the lookup ports, which the top's ports
do not have, and its budget is now 0 to 540 ps.

Not checked in this run: DRC and LVS of the GDS, antennas, and the static
drop. The flow's final report warned that metal of the slices' supply pins
has no via to a source (PSM-9101).
