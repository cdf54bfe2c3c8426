Placed cells of layouts S14, T38 and E38
========================================

This record counts the cells of the slice's layout S14, the top's layout T38
and the ECO revision's layout E38, as synthesized and as placed. It was
written by::

    python3 scripts/cell_breakdown.py --out runs/cells12.rst --faults build/pictures/cells --slice-run S14 --top-run T38 --eco-run E38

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
     - S14
     - 25,418
     - 37,552
     - 25,564
     - 5,588
     - 4,262
     - 422
     - 1,716
     - 58,793
   * - lpm_top
     - T38
     - 15,638
     - 62,563
     - 15,676
     - 16,311
     - 538
     - 359
     - 29,679
     - 516,643
   * - lpm_top, ECO
     - E38
     - 15,866
     - 62,653
     - 15,766
     - 16,311
     - 538
     - 359
     - 29,679
     - 516,619

Placed is the sum of logic, repeaters, hold buffers, clock buffers and taps.
Fill and decap cells are not counted in it. Taps are the tap cells and the
endcaps at the ends of the rows, which at the top also line the halo of every
slice. Logic holds the synthesized cells under their own names, the cells that
timing repair remapped, tie cells and, in E38, the gates and registers of the
ECO. Clock holds the tree builder's buffers and, at the top, the trunk, H-tree
and tap buffers that the flow places by script.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - class
     - S14
     - T38
     - E38
   * - synthesized
     - logic
     - 23,878
     - 15,501
     - 15,501
   * - ECO netlist
     - logic
     - 0
     - 0
     - 5
   * - fill and decap
     - fill
     - 58,793
     - 516,643
     - 516,619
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
     - 4,262
     - 538
     - 538
   * - clock tree buffer
     - clock
     - 422
     - 333
     - 333
   * - clock trunk
     - clock
     - 0
     - 26
     - 26
   * - repair buffer
     - repeaters
     - 4,791
     - 15,664
     - 15,664
   * - port buffer
     - repeaters
     - 795
     - 644
     - 644
   * - scan-out buffer
     - repeaters
     - 2
     - 3
     - 3
   * - remapped by repair
     - logic
     - 1,685
     - 175
     - 175
   * - ECO gate
     - logic
     - 0
     - 0
     - 85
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

E38 holds 90 cells that the ECO added, 85 gates named eco_* and 5 registers
named as in the ECO's synthesized netlist. Of the top's synthesized cells,
15,501 of 15,638 are placed under their own names in T38, and of the slice's
23,878 of 25,418 in S14. Repair removed or remapped the others.

Chip
----

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - base (S14, T38)
     - ECO (S14, E38)
   * - slice, placed
     - 33,000
     - 37,552
     - 37,552
   * - slice, placed without taps
     - 33,000
     - 35,836
     - 35,836
   * - top, placed
     - 36,000
     - 62,563
     - 62,653
   * - top, placed without taps
     - 36,000
     - 32,884
     - 32,974
   * - 8 slices and the top, placed
     - 300,000
     - 362,979
     - 363,069
   * - 8 slices and the top, placed without taps
     - 300,000
     - 319,572
     - 319,662
   * - 8 slices and the top, synthesized
     -
     - 218,982
     - 219,210
   * - 8 slices and the top, fill and decap
     -
     - 986,987
     - 986,963

The base chip places 362,979 cells, +21.0% against the estimate of 300,000,
and 319,572 without taps (+6.5%). The estimate of 33,000 cells a slice is a
synthesized size, and S14's netlist holds 25,418 (-23.0%). Placed, the slice
holds 35,836 cells without taps (+8.6%), since repair added 9,850 repeaters
and hold buffers. The top's 32,884 placed cells without taps are -8.7% against
its estimate of 36,000, and its 29,679 taps and endcaps come on top of that.

Fault targets
-------------

The same command writes bad copies of the slice's DEF to its scratch folder,
reads them, and stops if any of them passes. Each failed as it must:

* a DEF cut in the middle of its components (``/tmp/cf12/truncated.def``)::

    /tmp/cf12/truncated.def: truncated in its components section, no END DESIGN

* a repair buffer renamed mystery* (``/tmp/cf12/renamed.def``)::

    /tmp/cf12/renamed.def: 1 of 96365 instances fit no rule: mystery10000 (BUFx3_ASAP7_75t_R)

* a DEF that does not exist (``/tmp/cf12/missing.def``)::

    cannot read /tmp/cf12/missing.def: No such file or directory

Not checked: the final databases themselves, which are read through their
DEFs. The eight slices are one hardened block, so the chip's figures take
S14's counts eight times.
