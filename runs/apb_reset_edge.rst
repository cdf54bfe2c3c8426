APB transfers at the edge of APB reset state, runs B2, T41, E41 and R7
======================================================================

An APB transfer could complete at the first edge of APB reset state, where a
staging write that the port reported done was lost. The mend changes the
top's RTL, so both top revisions were laid out anew (T41 and E41) around the
unchanged slice S15, and every level was signed off again (R7). The test
change is commit 5c720fd (with the generator's fix 4e2d21c), the RTL change
84115bb.

A transfer at the first edge of reset state
-------------------------------------------

The requirements say that no port accepts a transfer while the logic behind
it is in reset, and an APB transfer completes at the edge at which
``apb_psel``, ``apb_penable`` and ``apb_pready`` are high. With ``presetn``
first sampled low at edge e, every APB register takes its reset state at
e+3. ``lpm_update_apb`` formed its accept term from ``apb_psel`` and
``apb_pready`` alone, and its ``reset_n``, the flop after the ``presetn``
synchronizer, first reads low in cycle e+2, the same value that puts the
APB logic into reset at e+3. A transfer whose setup was sampled at e+2 was
accepted there, completed at e+3 with ``apb_pslverr`` low, and its staging
register took its reset value at that edge instead of ``apb_pwdata``; a
COMMAND write accepted at e+2 was likewise reported done and dropped.

``lpm_reset_pipeline`` now also gives ``apb_reset_next_n``, the second flop
of the ``presetn`` synchronizer, which is the value that ``apb_reset_n``
takes at the next edge, and the accept term requires it. ``apb_pready`` is
low in cycle e+2, the transfer waits in its access cycle through the reset,
is accepted at e'+3, where e' is the first edge that samples ``presetn``
high, and lands. The first edge that accepts a transfer after the release
does not move. The synchronizer's second flop already fed ``apb_reset_n``;
it now also feeds the accept logic in the same domain, and the sign-off
crossing check passes with it.

The model accepts a transfer only when the reset synchronizer's last stage,
after the edge's shift, is 1. Of the cases, only ``gated_reset`` changes,
and the locked cases are equal to those that the model now generates. In
``gated_reset`` the write whose setup is sampled two lines after ``presetn``
falls now waits through the reset and lands, and four more APB resets fall
while the ten staging registers are written back to back with no idle line:
two with a setup sampled at e+2 and two with a write accepted at e+1, each
followed by a read of every staging register. The generator fails on a
write accepted from e+2 until the third edge after the release, and unless
exactly one write waits through each of these resets; with the model's old
accept term it stops with ``write 0x02c accepted at pclk line 1219, 2 lines
after presetn fell instead of 8``, and with that step left out with ``write
0x02c accepted at pclk line 1251, 2 lines after presetn fell``.

Run B2 is the testbench on the RTL before and after the change (Verilator,
four threads, ``make -f tools/sim.mk bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - before (as at 574daaa)
     - ``gated_reset``
     - fails at APB line 1220: ``apb_pready expected 0 got 1``, and again at
       APB lines 1302 and 1400, two of the back-to-back resets
   * - after
     - all twelve
     - pass
   * - ECO revision's RTL and cases (``make eco-bench``)
     - all twelve
     - pass
   * - ``make eco-cross``
     - twelve each way
     - ``hot_bank``, ``drain``, ``apb_reset`` and ``apb_errors`` fail both
       ways, the other eight pass

Top T41 and ECO revision E41
----------------------------

T41 is the top of commit 84115bb around S15, by ``make layout
LEVEL=lpm_top`` (4 threads) from the slice's build of R6, whose stages all
matched their keys: 15,649 cells synthesized (T40: 15,666), 65,433 placed
(64,253), no global-route overflow (T40: 1 track on M6), no router
violations. The port ECO added 344 hold-hop buffers (T40: 106), and the
final timing on sign-off's extraction reads +6.94 ps of setup at SS and
+4.30 ps of hold at FF. ``make check-flow LEVEL=lpm_top`` passes and notes
that ``flow_lpm_top_overflow`` can leave ``signoff/pending``, which it has.

E41 is the ECO revision laid into T41 by ``eco/eco.tcl``: 97 cells added,
0 base cells moved, 146 nets routed again, no router violations.

The placed cells are in runs/cells14.rst: against T40 the top has 1,153
more repeaters and 52 more hold buffers, and 16 fewer clock buffers; the
cause of the spread between layouts of nearly the same netlist was not
looked into.

Sign-off run R7
---------------

R7 is the whole sign-off of S15, T41 and E41 at commit 4e2d21c, in the
build folder of R6, where the slice's stages and views matched their keys
and so were not run again. Each level's ``signoff run`` was started by hand
(``make signoff-run-lpm_slice``, ``signoff-run-lpm_top`` with
``TOP_SIGNOFF_THREADS=15``, and ``signoff-run-lpm_top_eco`` with
``ECO_SIGNOFF_THREADS=6``), not by one ``make signoff``; the top's run
started after the slice's had ended, and the ECO revision's once the top's
had only its DRC windows left, with its processes to be paused whenever free
memory fell under 8 GB.

.. list-table::
   :header-rows: 1

   * - level
     - started
     - ended
     - verdict
   * - ``lpm_slice``
     - 06:08
     - 06:23
     - SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``lpm_top``
     - 06:54
     - 07:45
     - SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lpm_top_eco``
     - 07:45
     - 09:26
     - SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Earlier whole runs that do not count:

- T41, 06:26 to 06:51: the kernel ended the sign-off process for lack of
  memory (21.7 GB resident) during its drop and DRC checks, while the ECO
  revision's run, started at 06:43 at four threads, ran its early checks
  beside it. Every check that had finished had passed. The ECO revision's
  run was then stopped and started again after the top's.

.. list-table:: Sign-off figures, R7 against R6
   :header-rows: 1

   * - figure
     - R7
     - R6
   * - slice setup at SS / hold at FF
     - +15.4 / +13.2 ps
     - +15.4 / +13.2 ps
   * - top setup at SS / hold at FF
     - +7.1 / +4.7 ps
     - +2.3 / +1.6 ps
   * - ECO revision setup at SS / hold at FF
     - +8.7 / +5.1 ps
     - +2.1 / +2.0 ps
   * - worst setup and hold endpoints of the top
     - ``u_slice_7/lookup_req_valid``, ``u_slice_4/lookup_req_addr[30]``
     - ``u_slice_4/lookup_req_addr[30]``, ``[31]``
   * - port budgets' reference at SS, TT, FF (``clk``)
     - 568.5, 473.6, 423.2 ps
     - 573.0, 477.1, 426.0 ps
   * - south lookup window, narrowest (slice 4)
     - 13.6 ps
     - 10.8 ps (slice 5)
   * - static IR drop, slice / top / ECO
     - 0.40% / 0.91% / 0.91%
     - 0.40% / 0.91% / 0.91%
   * - power, slice / block / ECO block (TT, workload)
     - 117.2 / 949.4 / 949.4 mW
     - 117.2 / 949.4 / 949.4 mW
   * - ECO cells added / moved
     - 97 / 0
     - 95 / 0
   * - DRC windows of the top, judged violations
     - 1,206 of 6,030, 0
     - 1,206 of 6,030, 0
   * - DRC markers in unjudged stock rules, base / ECO
     - 523,217 / 524,996
     - 525,534 / 528,427

.. list-table:: ``make checks`` and ``make eco-checks`` on R7's layouts, both exit 0
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan flush
     - slice (2 chains) and top (19 chains): pass
     - 19 chains: pass
   * - flat clock report, SS
     - insertion 639.2 ps, skew 53.4 ps across both levels, top registers
       39.6 ps, slice clock pins 6.5 ps: pass
     - insertion 639.1 ps, skew 53.4 ps, top registers 39.6 ps, slice pins
       6.4 ps: pass
   * - flat clock report, FF
     - insertion 477.7 ps, skew 40.9 ps, top registers 38.0 ps: pass
     - insertion 477.7 ps, skew 40.9 ps, top registers 38.0 ps: pass
   * - flat timing, func and shift
     - setup +7.8 ps (SS), hold +3.2 ps (FF): pass
     - setup +9.0 ps (SS), hold +3.3 ps (FF): pass
   * - four-state reset check, RTL and netlist
     - 646 core and 58 APB samples, 0 errors; 1,588 gate enables
       (8 x 188 + 84), none unknown after each reset;
       fails as it must on a slice netlist with one gate more: pass
     - the same: pass
   * - SLVT share, final netlists
     - slice 29.9%, top 11.2%: pass
     - top 11.4%: pass
   * - slice utilization at the floorplan
     - 62.0%: pass
     - the same slice
   * - cells added and moved
     -
     - 97 added, 0 moved, at most 300: pass

The flat clock report at SS puts the H-tree columns' inputs at 380.0 to
384.9 ps (budget 390 ps), the latest slice clock pin, ``u_slice_4/clk``,
at 445.6 ps, 60.7 ps after its column's input (384.9 ps; budget 60 ps),
and the slices' latest registers (``u_bank.range_rdata[91]``) 193.6 ps
below their pin (budget 185 ps); the top's latest register is
``u_update_core.copy_line[8]`` at 625.4 ps. The insertion, 639.2 ps, leaves
10.8 ps of the 650 ps limit.

Hand-off H7
-----------

``make handoff HANDOFF_RUN=H7`` wrote the hand-off sets of S15, T41 and E41
from R7's build, and ``make handoff-check`` read them back: 3 sets passed,
each top abstract with all 661 signal pins where ``flow/lpm_top/pin_table.csv``
puts them.

DRC draws D4
------------

Run D4 is a second draw with ``--seed 2`` on each revision: ``make
drc-draw-lpm_top DRC_SEED=2 DRC_THREADS=7`` on T41, from 08:26 to 09:55
beside R7's ECO revision run, and ``make drc-draw-lpm_top_eco DRC_SEED=2
DRC_THREADS=8`` on E41, from 09:34 to 10:56. Each writes its own folder,
``build/signoff/lpm_top-drc-seed2`` and ``lpm_top_eco-drc-seed2``, and its
log in ``build/signoff-logs/``. The verdict lines::

  PASS  drc          3 of 3 items passed, 5307 s
  SIGNOFF PARTIAL lpm_top (not signed off): 1 passed; not run: lock, ...
  PASS  drc          3 of 3 items passed, 4945 s
  SIGNOFF PARTIAL lpm_top_eco (not signed off): 1 passed; not run: lock, ...

Each checked 1,206 windows with no violation in the judged rules, and
518,590 (base) and 519,017 (ECO) markers in 16 unjudged stock rules.
``scripts/drc_windows.py``, run with ``$PYTHON_EXE`` on the folders of R7's
default draw and D4 of each revision, gives::

  drc_windows: first draw 1206, second draw 1206, in both 387, together 2025 windows
  drc_windows: first draw 1206, second draw 1206, in both 384, together 2028 windows

so 2,025 (base) and 2,028 (ECO) of the 6,030 windows, 34% of the die, have
been through the deck, and the rest have not.

CI suite
--------

``.ci/run`` on a clean clone of 30f79e7 in ``/var/cache``, with an empty
home folder and its own empty build folder, passed its self-test and all 24
steps in 25.6 minutes of wall time, beside both draws of D4; its
top's final netlist is the same file as T41's (equal md5 sums), and its
final timing reads the same +6.94 and +4.30 ps.
