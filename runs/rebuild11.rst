Clean rebuild R2 and release 1.1
================================

Run R2 rebuilt both levels and both revisions of commit bf6fa47 from a fresh
checkout with an empty build folder, by ``make signoff``, and gave SIGNOFF
PASS at ``lpm_slice``, ``lpm_top`` and ``lpm_top_eco``. Of the project's own
checks, every one passed on both revisions but the flat clock insertion,
which misses its limit of 650 ps at the slow corner (662.2 ps base, 665.9 ps
ECO) and stays listed in ``signoff/pending`` as ``clock_insertion``
(runs/clock_gating.rst, Top T27). Release 1.1 is this layout.

How it ran
----------

The checkout was a clone of main at bf6fa47 in a folder beside the
project's own, with ``build`` pointing at an empty folder. ``make signoff``
ran with the thread counts pinned in the Makefile:

.. list-table::
   :header-rows: 1

   * - stage
     - what ran side by side
     - start
     - end
   * - 1
     - the slice to GDS, its views and its final timing (4 threads)
     - 15:51
     - 15:58
   * - 2
     - the slice's sign-off (8) beside the top's layout, port ECO and final
       timing (4), then the ECO revision's synthesis and layout (4)
     - 15:58
     - 16:15
   * - 3
     - the top's sign-off (11) beside the own checks of both revisions (4)
     - 16:15
     - 17:16
   * - 4
     - the ECO revision's sign-off (15)
     - 17:16
     - 18:07

Times are UTC on 23 December; the sign-offs took 17 minutes (slice), 61
minutes (top) and 51 minutes (ECO revision), the whole run 136 minutes. At
bf6fa47 a failed own check stopped ``make
signoff`` after stage 3 (``rebuild ended ... rc=2 after 84 min``), so stage
4 and the verdicts were started in the same checkout, two seconds later, by a
command that waited for that end: ``make signoff-run-lpm_top_eco`` and then ``make
signoff-verdicts``. Commit 1511f19 changes ``make signoff`` so that the ECO
revision's sign-off runs after a failed own check and the verdicts fail on
it; it changes no layout step.

Verdicts
--------

::

  lpm_slice: SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lpm_top: SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  lpm_top_eco: SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each run was started with ``--record`` and wrote its figures into
``runs/signoff.csv``, which was copied from R2's checkout into this
repository.

Figures
-------

.. list-table:: Sign-off figures of R2, with R1's (release 1.0) in brackets
   :header-rows: 1

   * - figure
     - ``lpm_slice``
     - ``lpm_top``
     - ``lpm_top_eco``
   * - setup slack, worst mode and corner
     - +21.0 ps (+6.3)
     - +17.9 ps (+3.4)
     - +8.1 ps (+3.0)
   * - hold slack, worst mode and corner
     - +10.9 ps (+15.3)
     - +10.3 ps (+0.2)
     - +10.2 ps (+0.4)
   * - clock skew
     - 42.4 ps (29.7)
     - 33.2 ps (30.7)
     - 36.6 ps (30.6)
   * - static drop, an estimate
     - 0.40% (0.26%)
     - 0.91% (0.96%)
     - 0.91% (0.96%)
   * - power, workload at TT, an estimate
     - 117.2 mW (123.4)
     - 949.0 mW (1,000.5)
     - 949.1 mW (1,000.5)
   * - die area
     - 53,017 um2
     - 590,700 um2
     - 590,700 um2
   * - cells synthesized
     - 25,642 (32,846)
     - 15,572 (17,053)
     - 15,731 (17,171)
   * - cells placed, without fill and taps
     - 36,039 (43,192)
     - 33,163 (37,324)
     - 33,258 (37,417)
   * - standard-cell area
     - 5,307.3 um2 (5,864.9)
     - 4,178.8 um2 (4,962.4)
     - 4,191.4 um2 (4,975.0)
   * - wire length
     - 640,729 um (700,023)
     - 1,604,592 um (1,706,710)
     - 1,605,896 um (1,708,501)
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - DRC windows checked, unjudged stock markers
     - 110 of 546, 46,106
     - 1,206 of 6,030, 540,648 in 16 rules
     - 1,206 of 6,030, 543,901 in 16 rules
   * - line coverage, mutants killed
     - 100%, 96.7%
     - 100%, 100%
     - 100%, 100%
   * - lookups per cycle, two-line latency
     - 3.772, 12 cycles
     - 3.772, 12 cycles
     - 3.772, 12 cycles

Power and the static drop rest on the SRAMs' typical-only model, so they are
estimates, and so is every timing figure of a path through an SRAM. The top's
power counts each slice at the 117.24 mW of the slice's own run; its own
cells take 11.10 mW (``scripts/power_split.py`` on R2's
``power/instances.tsv``: registers 2.72, clock tree 2.72, other logic 5.67).

Own checks
----------

.. list-table:: ``make checks`` and ``make eco-checks`` in R2
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan flush
     - slice (2 chains, 3,204 and 3,205 flops) and top (19 chains): pass
     - 19 chains: pass
   * - flat clock report, slow corner
     - fail: insertion 662.2 ps over 650; skew 50.6 ps, top registers
       36.2 ps, slice clock pins 12.8 ps
     - fail: insertion 665.9 ps over 650; skew 54.2 ps, top registers
       40.0 ps, slice clock pins 12.8 ps
   * - flat clock report, fast corner
     - insertion 497.5 ps, skew 46.7 ps, top registers 28.9 ps: pass
     - insertion 497.4 ps, skew 46.5 ps, top registers 28.7 ps: pass
   * - flat timing, func mode
     - setup +18.3 ps (slow), hold +10.2 ps (fast): pass
     - setup +18.6 ps (slow), hold +10.2 ps (fast): pass
   * - flat timing, shift mode
     - hold +10.2 ps (fast): pass
     - hold +10.2 ps (fast): pass
   * - four-state reset check, RTL and netlist
     - 646 core and 58 APB samples, 0 errors; 1,467 gate enables, none
       unknown after each reset: pass
     - the same: pass
   * - SLVT share, final netlists
     - slice 29.8%, top 10.5%: pass
     - top 10.7%: pass
   * - slice utilization at the floorplan
     - 62.0%, within 2 points of 62%: pass
     - the same slice
   * - cells added and moved
     -
     - 95 added, 0 moved, at most 300: pass

R1's own checks, for comparison: insertion 648.2 ps (base) and 648.4 ps
(ECO) at SS, skew 32.8 ps, flat timing +4.2 / +0.3 ps, SLVT slice 31.7% and
top 13.7%.

Layouts
-------

R2's layouts are those of runs S10, T27 and E27 made in the project's own
build folder: the final DEFs and netlists of the slice, the top and the ECO
revision are the same, line for line, once their header lines with the
date are left out (``md5sum`` of each file without its ``#`` and date
lines). So the DRC draws below, made on that build, cover R2's layouts.

DRC draws
---------

Run D3 is a second draw with ``--seed 2`` on each revision, ``make
drc-draw-lpm_top DRC_THREADS=14`` and then ``make drc-draw-lpm_top_eco
DRC_THREADS=14`` in R2's checkout, after R2, beside the hand-off and a CI
run. Each writes its own folder, ``build/signoff/lpm_top-drc-seed2`` and
``lpm_top_eco-drc-seed2``, and its log in ``build/signoff-logs/``.

.. list-table:: DRC draws on the top, R2's layouts
   :header-rows: 1

   * - draw
     - revision
     - windows
     - judged violations
     - markers in unjudged stock rules
     - time
   * - default, in R2's whole run
     - base
     - 1,206
     - 0
     - 540,648 in 16 rules
     - 61 min, in the whole run
   * - default, in R2's whole run
     - ECO
     - 1,206
     - 0
     - 543,901 in 16 rules
     - in the whole run
   * - D3, ``--seed 2``
     - base
     - 1,206
     - 0
     - 540,017 in 15 rules
     - 54 min
   * - D3, ``--seed 2``
     - ECO
     - 1,206
     - 0
     - 541,461 in 15 rules
     - 48 min

The draws' verdict lines::

  PASS  drc          3 of 3 items passed, 3249 s
  SIGNOFF PARTIAL lpm_top (not signed off): 1 passed; not run: lock, ...
  PASS  drc          3 of 3 items passed, 2869 s
  SIGNOFF PARTIAL lpm_top_eco (not signed off): 1 passed; not run: lock, ...

PARTIAL is the verdict of any run with ``--only``; the draws judge DRC
alone. ``scripts/drc_windows.py``, run with ``$PYTHON_EXE`` on the default
draw's folder of each whole run and D3's folder, gives::

  drc_windows: first draw 1206, second draw 1206, in both 361, together 2051 windows
  drc_windows: first draw 1206, second draw 1206, in both 356, together 2056 windows

for the base and the ECO revision. So 2,051 and 2,056 of the 6,030 windows,
34% of the die, have been through the deck on each revision of 1.1, and the
rest have not.

Hand-off
--------

Run H4 wrote the hand-off sets from R2's build folder with ``make handoff
HANDOFF_RUN=H4`` in R2's checkout, with its tree clean again after
``runs/signoff.csv`` had been copied out, so each MANIFEST names commit
bf6fa47 with a clean tree. The read-back of bf6fa47 failed twice, each time
on the read-back's own expectation, not on a set: the slice view's inputs
without setup and hold were still 1.0's list (``scan_en`` and
``line_data[31:12]``, which 1.1 no longer has unread), and four slice output
pins that no net reaches made the check look up a net named NULL, whose
warnings fail the session. Commits cf6d75e and 60e42ed mend the read-back;
``make handoff-check`` with those two files, run on H4's sets, passed::

  handoff_check: lpm_slice lef: lpm_slice is a block of 208.008 x 254.88 um
  handoff_check: lpm_slice lef: 843 signal pins, the same as the Liberty's
  handoff_check: lpm_slice slow: Liberty lpm_slice: clocks {clk}, 563 of 564 inputs checked, 278 outputs with arcs
  handoff_check: lpm_slice slow: netlist linked, 36059 instances, 39251 nets
  handoff_check: lpm_slice slow: SPEF annotates every loaded net (427 drivers without a load need none, such as _34275_/CON, _34482_/SN, _34559_/SN)
  handoff-check: lpm_slice passed
  handoff_check: lpm_top lef: lpm_top is a block of 892.242 x 662.04 um
  handoff_check: lpm_top lef: 661 signal pins, the same as the Liberty's
  handoff_check: lpm_top slow: Liberty lpm_top: clocks {clk pclk}, 411 of 413 inputs checked, 246 outputs with arcs
  handoff_check: lpm_top slow: netlist linked, 33171 instances, 35810 nets
  handoff-check: lpm_top passed
  handoff_check: lpm_top_eco slow: netlist linked, 33266 instances, 35905 nets
  handoff-check: lpm_top_eco passed
  handoff-check: 3 sets passed

The typical and fast views and both modes' SDC of each set read back the
same way (log in R2's build folder, ``build/handoff/work/check``). The
top's abstract keeps 1.0's outline and 661 signal pins; 87 west pins (81 of
the 82 APB pins, ``pclk``, ``rst_n``, ``presetn`` and three ``scan_out``)
stand up to 19 um from where they stood in 1.0, inside the same region of
the west edge (doc/integration.rst, Pins).

Pending at the release
----------------------

``signoff/pending`` at bf6fa47 held three rows. Commit cb16d72 restated two
of them with T27's figures (R2's) and changed no layout step:

::

  flow_lpm_slice_overflow  1 track of global-route overflow (S7 to S10), cleared by detailed routing
  flow_lpm_top_overflow    1 track of global-route overflow (T21 to T27), cleared by detailed routing
  clock_insertion          662.2 ps flat at SS against 650 ps (S10 and T27)

Not run
-------

- Neither revision was timed at the chip level with its pipelines, and the
  hand-off abstract was not tried in a chip placement.
- The hand-off Liberty views leave out the exceptions given with
  ``-through`` or ``-to``, as in 1.0.
- Trial O8, which removes the top's global-route overflow and had waited for
  a wider south lookup window, was not laid out on 1.1, although W4 now
  measures that window at about 42 ps (runs/port_window.rst).
- No fourth attempt at the insertion: hanging the crossbar groups' gates on
  buffers of their own ahead of the taps, or splitting each crossbar group
  over two gates, was not tried (runs/clock_gating.rst, Top T27).
