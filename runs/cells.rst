Placed cells of layouts S4, T13 and E13
=======================================

This record counts the cells of the slice's layout S4, the top's layout T13
and the ECO revision's layout E13, as synthesized and as placed. It was
written by::

    python3 scripts/cell_breakdown.py --out runs/cells.rst --faults build/pictures/cells

The script reads each level's synthesized netlist and the DEF that the flow
writes from the level's final database, and stops if the DEF is older than the
database. The synthesized size leaves out the SRAM macros and the slices.
Every placed instance must fit a rule, by its name in a synthesized netlist,
by the name that the flow or a repair step gives it, or by its master, or the
script stops.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - synthesized
     - placed
     - logic
     - repeaters
     - hold
     - clock
     - taps
     - fill and decap
   * - lpm_slice
     - S4
     - 32,846
     - 44,908
     - 33,317
     - 7,385
     - 2,181
     - 309
     - 1,716
     - 61,368
   * - lpm_top
     - T13
     - 17,053
     - 67,003
     - 17,055
     - 18,659
     - 1,383
     - 227
     - 29,679
     - 518,379
   * - lpm_top, ECO
     - E13
     - 17,171
     - 67,096
     - 17,148
     - 18,659
     - 1,383
     - 227
     - 29,679
     - 518,367

Placed is the sum of logic, repeaters, hold buffers, clock buffers and taps.
Fill and decap cells are not counted in it. Taps are the tap cells and the
endcaps at the ends of the rows, which at the top also line the halo of every
slice. Logic holds the synthesized cells under their own names, the cells that
timing repair remapped, tie cells and, in E13, the gates and registers of the
ECO. Clock holds the tree builder's buffers and, at the top, the trunk, H-tree
and tap buffers that the flow places by script.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - class
     - S4
     - T13
     - E13
   * - synthesized
     - logic
     - 30,985
     - 17,024
     - 17,024
   * - ECO netlist
     - logic
     - 0
     - 0
     - 5
   * - fill and decap
     - fill
     - 61,368
     - 518,379
     - 518,367
   * - tap
     - taps
     - 1,152
     - 9,415
     - 9,415
   * - endcap
     - taps
     - 564
     - 20,264
     - 20,264
   * - hold buffer
     - hold
     - 2,181
     - 1,383
     - 1,383
   * - clock tree buffer
     - clock
     - 309
     - 208
     - 208
   * - clock trunk
     - clock
     - 0
     - 19
     - 19
   * - repair buffer
     - repeaters
     - 6,638
     - 18,012
     - 18,012
   * - port buffer
     - repeaters
     - 745
     - 644
     - 644
   * - scan-out buffer
     - repeaters
     - 2
     - 3
     - 3
   * - remapped by repair
     - logic
     - 2,331
     - 31
     - 31
   * - ECO gate
     - logic
     - 0
     - 0
     - 88
   * - tie cell
     - logic
     - 1
     - 0
     - 0
   * - macros (not counted)
     - macros
     - 20 fakeram_256x128
     - 8 lpm_slice
     - 8 lpm_slice

E13 holds 93 cells that the ECO added, 88 gates named eco_* and 5 registers
named as in the ECO's synthesized netlist. Of the top's synthesized cells,
17,024 of 17,053 are placed under their own names in T13, and of the slice's
30,985 of 32,846 in S4. Repair removed or remapped the others.

Chip
----

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - base (S4, T13)
     - ECO (S4, E13)
   * - slice, placed
     - 33,000
     - 44,908
     - 44,908
   * - slice, placed without taps
     - 33,000
     - 43,192
     - 43,192
   * - top, placed
     - 36,000
     - 67,003
     - 67,096
   * - top, placed without taps
     - 36,000
     - 37,324
     - 37,417
   * - 8 slices and the top, placed
     - 300,000
     - 426,267
     - 426,360
   * - 8 slices and the top, placed without taps
     - 300,000
     - 382,860
     - 382,953
   * - 8 slices and the top, synthesized
     -
     - 279,821
     - 279,939
   * - 8 slices and the top, fill and decap
     -
     - 1,009,323
     - 1,009,311

The base chip places 426,267 cells, +42.1% against the estimate of 300,000,
and 382,860 without taps (+27.6%). The estimate of 33,000 cells a slice is a
synthesized size, and S4's netlist holds 32,846 (-0.5%). Placed, the slice
holds 43,192 cells without taps (+30.9%), since repair added 9,566 repeaters
and hold buffers. The top's 37,324 placed cells without taps are +3.7% against
its estimate of 36,000, and its 29,679 taps and endcaps come on top of that.

Fault targets
-------------

The same command writes bad copies of the slice's DEF to its scratch folder,
reads them, and stops if any of them passes. Each failed as it must:

* a DEF cut in the middle of its components (``build/pictures/cells/truncated.def``)::

    build/pictures/cells/truncated.def: truncated in its components section, no END DESIGN

* a repair buffer renamed mystery* (``build/pictures/cells/renamed.def``)::

    build/pictures/cells/renamed.def: 1 of 106296 instances fit no rule: mystery10001 (BUFx3_ASAP7_75t_R)

* a DEF that does not exist (``build/pictures/cells/missing.def``)::

    cannot read build/pictures/cells/missing.def: No such file or directory

Not checked: the final databases themselves, which are read through their
DEFs. The eight slices are one hardened block, so the chip's figures take S4's
counts eight times.
