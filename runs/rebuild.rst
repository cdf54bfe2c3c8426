Clean rebuild R1 and release 1.0
================================

Run R1 rebuilt both levels and both revisions of commit f54d3bb from a fresh
checkout with an empty build folder, by one ``make signoff``, and gave
SIGNOFF PASS at ``lpm_slice``, ``lpm_top`` and ``lpm_top_eco``. The project's
own checks passed on both revisions. Release 1.0 is this layout.

How it ran
----------

``make signoff`` ran four stages, with the thread counts pinned in the
Makefile:

.. list-table::
   :header-rows: 1

   * - stage
     - what ran side by side
     - start
     - end
   * - 1
     - the slice to GDS, its views and its final timing (4 threads)
     - 23:26
     - 23:32
   * - 2
     - the slice's sign-off (8) beside the top's layout, port ECO and final
       timing (4), then the ECO revision's synthesis and layout (4)
     - 23:32
     - 23:47
   * - 3
     - the top's sign-off (11) beside the own checks of both revisions (4)
     - 23:47
     - 01:05
   * - 4
     - the ECO revision's sign-off (15)
     - 01:05
     - 02:04

Times are UTC on 22 and 23 December. The top layout took 9 minutes and the
ECO layout 1, and the sign-offs 14 minutes (slice), 79 minutes (top) and 59 minutes
(ECO revision). The whole run took 157 minutes.

Two earlier attempts did not finish. The first, at commit 018977b, was
stopped by hand after 20 minutes, once flat timing on sign-off's parasitics
had shown that the flat checks took their port reference from the slice
registers (runs/flat_timing.rst); commit 8233754 fixed that. The second, at
8233754, ran the top's and the ECO's sign-offs side by side with two DRC
draws and the own checks beside them, and the machine's 47 GB ran out four
minutes into the sign-offs, which were killed. Commit f54d3bb runs the two
top sign-offs one after the other, and it also fixes the ECO's cell-count
check, which had read the word ``base`` for the number of moved cells and so
could not fail on them.

Verdicts
--------

::

  lpm_slice: SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lpm_top: SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  lpm_top_eco: SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  rebuild ended Wed Dec 23 02:04:00 UTC 2026 rc=0 after 157 min

Figures
-------

.. list-table:: Sign-off figures of R1 (runs/signoff.csv)
   :header-rows: 1

   * - figure
     - ``lpm_slice``
     - ``lpm_top``
     - ``lpm_top_eco``
   * - setup slack, worst mode and corner
     - +6.3 ps
     - +3.4 ps
     - +3.0 ps
   * - hold slack, worst mode and corner
     - +15.3 ps
     - +0.2 ps
     - +0.4 ps
   * - clock skew
     - 29.7 ps
     - 30.7 ps
     - 30.6 ps
   * - static drop, an estimate
     - 0.26%
     - 0.96%
     - 0.96%
   * - power, workload at TT, an estimate
     - 123.4 mW
     - 1,000.5 mW
     - 1,000.5 mW
   * - die area
     - 53,017 um2
     - 590,700 um2
     - 590,700 um2
   * - cells synthesized
     - 32,846
     - 17,053
     - 17,171
   * - cells placed, without fill and taps
     - 43,192
     - 37,324
     - 37,417
   * - wire length
     - 700,023 um
     - 1,706,710 um
     - 1,708,501 um
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - DRC windows checked
     - 110 of 546
     - 1,206 of 6,030
     - 1,206 of 6,030
   * - line coverage, mutants killed
     - 100%, 96.7%
     - 100%, 100%
     - 100%, 100%
   * - ECO cells added and moved
     -
     -
     - 93

Power and the static drop rest on the SRAMs' typical-only model, so they are
estimates, and so is every timing figure of a path through an SRAM.

Own checks
----------

.. list-table:: ``make checks`` and ``make eco-checks`` in R1
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan flush
     - slice and top, every chain: pass
     - 19 chains, the five new flops in chain 16: pass
   * - flat clock report, slow corner
     - insertion 648.2 ps, skew 32.8 ps, top registers 32.3 ps
     - insertion 648.4 ps, skew 32.8 ps, top registers 32.3 ps
   * - flat clock report, fast corner
     - insertion 489.1 ps, skew 32.8 ps, top registers 19.9 ps
     - insertion 489.3 ps, skew 32.8 ps, top registers 19.8 ps
   * - flat timing, func mode
     - setup +4.2 ps (slow), hold +0.3 ps (fast)
     - setup +4.6 ps (slow), hold +0.2 ps (fast)
   * - flat timing, shift mode
     - hold +0.3 ps (fast)
     - hold +0.2 ps (fast)
   * - four-state reset check, RTL and netlist
     - 646 core and 58 APB samples, 0 errors
     - 646 core and 58 APB samples, 0 errors
   * - SLVT share
     - slice 31.7%, top 13.7%
     - top 13.9%
   * - slice utilization at the floorplan
     - 62.9%, within 2 points of 62%
     - the same slice
   * - cells added and moved
     -
     - 93 added, 0 moved, at most 300

The flat checks read sign-off's extraction of the top and the slices' own
SPEF, and count the port budgets from the top's own registers, as the top's
sign-off does. Insertion on sign-off's extraction is 1.6 ps inside the
project's limit of 650 ps at the slow corner; the flow's extraction read
574.8 ps on the same layout (runs/flat_timing.rst).

Layouts
-------

R1's layouts are those of runs S4, T13 and E13. The final DEFs of all three
are the same byte for byte as those of the earlier runs, and
``scripts/gds_same.py`` found the GDS files the same record for record but
for their dates. So every earlier check of S4, T13 and E13 holds for R1, and
the DRC draws below, made on the earlier build of T13 and E13, cover R1's
layouts.

DRC draws
---------

Each whole sign-off run checked the DRC deck on 1,206 of the top's 6,030
windows (the default draw). Run D2 is a second draw with ``--seed 2`` on each
revision, ``make drc-draw-lpm_top DRC_THREADS=14`` and then ``make
drc-draw-lpm_top_eco DRC_THREADS=14``, one after the other on an otherwise
quiet machine, on the main build of T13 and E13, whose layouts R1 repeats.
Each writes its own folder, ``build/signoff/lpm_top-drc-seed2`` and
``build/signoff/lpm_top_eco-drc-seed2``, and its log in
``build/signoff-logs/``.
Earlier starts of the same draws, beside R1's runs, were stopped before
they ended (memory, a watchdog guarding R1's sign-off runs, a full disk, and
time) and are not counted. A draw needs about 8 GB of disk for its folder.

.. list-table:: DRC draws on the top, R1's layouts
   :header-rows: 1

   * - draw
     - revision
     - windows
     - judged violations
     - markers in unjudged stock rules
     - time
   * - default, in R1's whole run
     - base
     - 1,206
     - 0
     - 542,144 in 15 rules
     - 79 min, beside the ECO layout and own checks
   * - default, in R1's whole run
     - ECO
     - 1,206
     - 0
     - 542,382 in 15 rules
     - 58 min, alone
   * - D2, ``--seed 2``
     - base
     - 1,206
     - 0
     - 538,811 in 16 rules
     - 51 min
   * - D2, ``--seed 2``
     - ECO
     - 1,206
     - 0
     - 539,049 in 16 rules
     - 48 min

The draws' verdict lines::

  PASS  drc          3 of 3 items passed, 3081 s
  SIGNOFF PARTIAL lpm_top (not signed off): 1 passed; not run: lock, ...
  PASS  drc          3 of 3 items passed, 2851 s
  SIGNOFF PARTIAL lpm_top_eco (not signed off): 1 passed; not run: lock, ...

The three items of each draw are the GDS against the database (no wire,
via, pin or cell missing or different) and the deck's 258 rules. The
sixteenth unjudged rule of the base draw, GATE.ACTIVE.S.4, has 4 markers,
all inside ``AO211x2_ASAP7_75t_SL`` cells of slices 1, 4 and 7, the same
stock cell that gives the slice's own draw its 2 markers of that rule; the
ECO revision's draw has the same 4. PARTIAL is the verdict of any run with
``--only``; the draws judge DRC alone, and every other check of R1's
layouts stands in R1's whole runs.

``scripts/drc_windows.py`` tells the windows of two draws apart by the
bounding boxes of every layer in each window's clip, and fails on an empty
folder or on a draw that holds the same window twice (both seen). Run with
``$PYTHON_EXE`` on the default draw's folder of R1's whole run
(``build/signoff/lpm_top/drc`` and ``lpm_top_eco/drc`` in R1's build folder)
and D2's folder of each revision, it gives::

  drc_windows: first draw 1206, second draw 1206, in both 369, together 2043 windows

for the base and the same line for the ECO revision (logs
``build/notes/drc_windows_base.log`` and ``drc_windows_eco.log``). So 2,043
of the 6,030 windows, 34% of the die, have been through the deck on each
revision, and the rest have not.

Hand-off
--------

Run H3 wrote the hand-off sets from R1's build folder with ``make handoff
HANDOFF_RUN=H3`` in R1's checkout, so each MANIFEST names commit f54d3bb with
a clean tree. The sets of both top revisions carry Liberty and SPEF at the
slow, typical and fast corners from sign-off's extraction of the final
layout: the port ECO's extraction of the base and the ECO checks' extraction
of the ECO revision. ``make handoff-check`` then read every set back:

::

  handoff_check: lpm_slice lef: lpm_slice is a block of 208.008 x 254.88 um
  handoff_check: lpm_slice lef: 883 signal pins, the same as the Liberty's
  handoff_check: lpm_slice slow: Liberty lpm_slice: clocks {clk}, 563 of 584 inputs checked, 298 outputs with arcs
  handoff_check: lpm_slice slow: netlist linked, 43212 instances, 46399 nets
  handoff_check: lpm_slice slow: SPEF annotates every loaded net (242 drivers without a load need none, such as _36891_/CON, _45440_/CON, u_table.u_sram_0.u_macro/rd_out[112])
  handoff-check: lpm_slice passed
  handoff_check: lpm_top lef: lpm_top is a block of 892.242 x 662.04 um
  handoff_check: lpm_top lef: 661 signal pins, the same as the Liberty's
  handoff_check: lpm_top slow: Liberty lpm_top: clocks {clk pclk}, 411 of 413 inputs checked, 246 outputs with arcs
  handoff_check: lpm_top slow: netlist linked, 37332 instances, 40131 nets
  handoff_check: lpm_top slow: SPEF annotates every loaded net (6 drivers without a load need none, such as apb_penable, _32837_/CON, _32838_/CON)
  handoff-check: lpm_top passed
  handoff_check: lpm_top_eco lef: lpm_top is a block of 892.242 x 662.04 um
  handoff_check: lpm_top_eco lef: 661 signal pins, the same as the Liberty's
  handoff_check: lpm_top_eco slow: Liberty lpm_top: clocks {clk pclk}, 411 of 413 inputs checked, 246 outputs with arcs
  handoff_check: lpm_top_eco slow: netlist linked, 37425 instances, 40224 nets
  handoff_check: lpm_top_eco slow: SPEF annotates every loaded net (6 drivers without a load need none, such as apb_penable, _32837_/CON, _32838_/CON)
  handoff-check: lpm_top_eco passed
  handoff-check: 3 sets passed

Pending at the release
----------------------

``signoff/pending`` at commit f54d3bb held two rows, both the project's own
and both read by CI's check of the flow's figures:

::

  flow_lpm_slice_overflow 4 tracks of global-route overflow in run S4, which detailed routing then finished with no violations
  flow_lpm_top_overflow 2 tracks of global-route overflow in runs T12 and T13, which detailed routing then finished with no violations

Later commits rewrite both rows with their causes (runs/overflow.rst) and
change no layout step.

Not run
-------

- Neither revision was timed at the chip level with its pipelines, and the
  hand-off abstract was not tried in a chip placement.
- The hand-off Liberty views leave out the exceptions given with
  ``-through`` or ``-to`` (the reset pins' maximum delays and false paths
  and the update bus's multicycle path), which the view writer cannot carry,
  so those arcs are tighter in the views than in the layout's own sign-off.
- Trial O8, which removes the top's global-route overflow, was not laid out
  or signed off (runs/overflow.rst).
- None of the changes that could widen the south lookup ports' window was
  tried (runs/port_window.rst).

CI (``.ci/run``) ran on a clean checkout of commit ce06d5c, which builds the
same layouts, beside R1's top sign-off: 23 steps passed, none failed, in
22.4 minutes of wall time.
