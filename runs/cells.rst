Placed cells of layouts S10, T27 and E27
========================================

This record counts the cells of the slice's layout S10, the top's layout T27
and the ECO revision's layout E27, as synthesized and as placed. It was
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
     - S10
     - 25,642
     - 37,755
     - 25,780
     - 5,975
     - 3,933
     - 351
     - 1,716
     - 59,051
   * - lpm_top
     - T27
     - 15,572
     - 62,842
     - 15,596
     - 16,258
     - 993
     - 316
     - 29,679
     - 516,353
   * - lpm_top, ECO
     - E27
     - 15,731
     - 62,937
     - 15,691
     - 16,258
     - 993
     - 316
     - 29,679
     - 516,322

Placed is the sum of logic, repeaters, hold buffers, clock buffers and taps.
Fill and decap cells are not counted in it. Taps are the tap cells and the
endcaps at the ends of the rows, which at the top also line the halo of every
slice. Logic holds the synthesized cells under their own names, the cells that
timing repair remapped, tie cells and, in E27, the gates and registers of the
ECO. Clock holds the tree builder's buffers and, at the top, the trunk, H-tree
and tap buffers that the flow places by script.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - class
     - S10
     - T27
     - E27
   * - synthesized
     - logic
     - 23,961
     - 15,499
     - 15,499
   * - ECO netlist
     - logic
     - 0
     - 0
     - 5
   * - fill and decap
     - fill
     - 59,051
     - 516,353
     - 516,322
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
     - 3,933
     - 993
     - 993
   * - clock tree buffer
     - clock
     - 351
     - 295
     - 295
   * - clock trunk
     - clock
     - 0
     - 21
     - 21
   * - repair buffer
     - repeaters
     - 5,197
     - 15,610
     - 15,610
   * - port buffer
     - repeaters
     - 777
     - 645
     - 645
   * - scan-out buffer
     - repeaters
     - 1
     - 3
     - 3
   * - remapped by repair
     - logic
     - 1,818
     - 97
     - 97
   * - ECO gate
     - logic
     - 0
     - 0
     - 90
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

E27 holds 95 cells that the ECO added, 90 gates named eco_* and 5 registers
named as in the ECO's synthesized netlist. Of the top's synthesized cells,
15,499 of 15,572 are placed under their own names in T27, and of the slice's
23,961 of 25,642 in S10. Repair removed or remapped the others.

Chip
----

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - base (S10, T27)
     - ECO (S10, E27)
   * - slice, placed
     - 33,000
     - 37,755
     - 37,755
   * - slice, placed without taps
     - 33,000
     - 36,039
     - 36,039
   * - top, placed
     - 36,000
     - 62,842
     - 62,937
   * - top, placed without taps
     - 36,000
     - 33,163
     - 33,258
   * - 8 slices and the top, placed
     - 300,000
     - 364,882
     - 364,977
   * - 8 slices and the top, placed without taps
     - 300,000
     - 321,475
     - 321,570
   * - 8 slices and the top, synthesized
     -
     - 220,708
     - 220,867
   * - 8 slices and the top, fill and decap
     -
     - 988,761
     - 988,730

The base chip places 364,882 cells, +21.6% against the estimate of 300,000,
and 321,475 without taps (+7.2%). The estimate of 33,000 cells a slice is a
synthesized size, and S10's netlist holds 25,642 (-22.3%). Placed, the slice
holds 36,039 cells without taps (+9.2%), since repair added 9,908 repeaters
and hold buffers. The top's 33,163 placed cells without taps are -7.9% against
its estimate of 36,000, and its 29,679 taps and endcaps come on top of that.

Fault targets
-------------

The same command writes bad copies of the slice's DEF to its scratch folder,
reads them, and stops if any of them passes. Each failed as it must:

* a DEF cut in the middle of its components (``build/pictures/cells/truncated.def``)::

    build/pictures/cells/truncated.def: truncated in its components section, no END DESIGN

* a repair buffer renamed mystery* (``build/pictures/cells/renamed.def``)::

    build/pictures/cells/renamed.def: 1 of 96826 instances fit no rule: mystery1000 (INVx4_ASAP7_75t_R)

* a DEF that does not exist (``build/pictures/cells/missing.def``)::

    cannot read build/pictures/cells/missing.def: No such file or directory

Not checked: the final databases themselves, which are read through their
DEFs. The eight slices are one hardened block, so the chip's figures take
S10's counts eight times.
