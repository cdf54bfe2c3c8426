Placed cells of layouts S15, T41 and E41
========================================

This record counts the cells of the slice's layout S15, the top's layout T41
and the ECO revision's layout E41, as synthesized and as placed. It was
written by::

    python3 scripts/cell_breakdown.py --out runs/cells14.rst --faults build/pictures/cells --slice-run S15 --top-run T41 --eco-run E41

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
     - S15
     - 25,406
     - 38,480
     - 25,791
     - 6,071
     - 4,464
     - 438
     - 1,716
     - 58,806
   * - lpm_top
     - T41
     - 15,649
     - 65,433
     - 15,688
     - 19,072
     - 718
     - 276
     - 29,679
     - 521,375
   * - lpm_top, ECO
     - E41
     - 15,683
     - 65,530
     - 15,785
     - 19,072
     - 718
     - 276
     - 29,679
     - 521,355

Placed is the sum of logic, repeaters, hold buffers, clock buffers and taps.
Fill and decap cells are not counted in it. Taps are the tap cells and the
endcaps at the ends of the rows, which at the top also line the halo of every
slice. Logic holds the synthesized cells under their own names, the cells that
timing repair remapped, tie cells and, in E41, the gates and registers of the
ECO. Clock holds the tree builder's buffers and, at the top, the trunk, H-tree
and tap buffers that the flow places by script.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - class
     - S15
     - T41
     - E41
   * - synthesized
     - logic
     - 23,516
     - 15,541
     - 15,541
   * - ECO netlist
     - logic
     - 0
     - 0
     - 5
   * - fill and decap
     - fill
     - 58,806
     - 521,375
     - 521,355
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
     - 4,464
     - 718
     - 718
   * - clock tree buffer
     - clock
     - 438
     - 245
     - 245
   * - clock trunk
     - clock
     - 0
     - 31
     - 31
   * - repair buffer
     - repeaters
     - 5,306
     - 18,425
     - 18,425
   * - port buffer
     - repeaters
     - 763
     - 644
     - 644
   * - scan-out buffer
     - repeaters
     - 2
     - 3
     - 3
   * - remapped by repair
     - logic
     - 2,274
     - 147
     - 147
   * - ECO gate
     - logic
     - 0
     - 0
     - 92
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

E41 holds 97 cells that the ECO added, 92 gates named eco_* and 5 registers
named as in the ECO's synthesized netlist. Of the top's synthesized cells,
15,541 of 15,649 are placed under their own names in T41, and of the slice's
23,516 of 25,406 in S15. Repair removed or remapped the others.

Chip
----

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - base (S15, T41)
     - ECO (S15, E41)
   * - slice, placed
     - 33,000
     - 38,480
     - 38,480
   * - slice, placed without taps
     - 33,000
     - 36,764
     - 36,764
   * - top, placed
     - 36,000
     - 65,433
     - 65,530
   * - top, placed without taps
     - 36,000
     - 35,754
     - 35,851
   * - 8 slices and the top, placed
     - 300,000
     - 373,273
     - 373,370
   * - 8 slices and the top, placed without taps
     - 300,000
     - 329,866
     - 329,963
   * - 8 slices and the top, synthesized
     -
     - 218,897
     - 218,931
   * - 8 slices and the top, fill and decap
     -
     - 991,823
     - 991,803

The base chip places 373,273 cells, +24.4% against the estimate of 300,000,
and 329,866 without taps (+10.0%). The estimate of 33,000 cells a slice is a
synthesized size, and S15's netlist holds 25,406 (-23.0%). Placed, the slice
holds 36,764 cells without taps (+11.4%), since repair added 10,535 repeaters
and hold buffers. The top's 35,754 placed cells without taps are -0.7% against
its estimate of 36,000, and its 29,679 taps and endcaps come on top of that.

Fault targets
-------------

The same command writes bad copies of the slice's DEF to its scratch folder,
reads them, and stops if any of them passes. Each failed as it must:

* a DEF cut in the middle of its components (``build/pictures/cells/truncated.def``)::

    build/pictures/cells/truncated.def: truncated in its components section, no END DESIGN

* a repair buffer renamed mystery* (``build/pictures/cells/renamed.def``)::

    build/pictures/cells/renamed.def: 1 of 97306 instances fit no rule: mystery1000 (INVx1_ASAP7_75t_SL)

* a DEF that does not exist (``build/pictures/cells/missing.def``)::

    cannot read build/pictures/cells/missing.def: No such file or directory

Not checked: the final databases themselves, which are read through their
DEFs. The eight slices are one hardened block, so the chip's figures take
S15's counts eight times.
