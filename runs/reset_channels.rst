Ready at core reset and the slice channels, runs B1, S15, T39, T40, E40 and R6
==============================================================================

Two faults of release 1.2 needed a change to a laid-out design: a lookup
transferred at the first edge of core reset state got no result, and the
channels between the top's slices were wider than the requirements' 12 um.
Both went into one new layout of the slice (S15) and of both top revisions
(T40 and E40), and every level was signed off again (R6). The RTL change is
commit 69c73e5, the floorplan change e9eb1dd, the port ECO change 1c6fc08
and the test change a78a0f8.

A lookup at the first edge of reset state
-----------------------------------------

The requirements say that no port accepts a transfer while the logic behind
it is in reset, and the interface gives one result for each transfer. With
``rst_n`` first sampled low at edge e, every slice register takes its reset
state at e+5. ``lookup_req_ready`` was loaded at e+4 from ``reset_n``, the
slice's own register of its ``rst_n`` port, which first reads low in cycle
e+4 and so could not lower ready before e+5: a lookup offered in cycle e+4
was transferred at e+5 and dropped, since the input register's valid loads
0 at that edge. The ingress now forms both ready terms with the ``rst_n``
port as well, the spine's reset register, which is low one cycle earlier,
so ready is low in cycle e+4. The release is unchanged: ready first loads 1
at e'+5. ``rst_n`` was already under the slice's input budget of 650 ps
(max) and 20 ps (min), the same as ``table_we``, which enters the same
terms.

The model makes every slice's ready 0 when the last stage of the reset
pipeline, after the edge's shift, is 0, and the generator fails when a
lookup is transferred at the first edge of reset state. ``core_reset``,
``table_reset`` and ``apb_errors`` are the cases of the locked testbench
regenerated with that model, and ``gated_reset`` was regenerated with six
more core resets under lookups held on all eight pipelines.

Run B1 is the testbench on the RTL before and after the change (Verilator,
two threads, ``make -f tools/sim.mk bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - before (release 1.2's, as at adcee94)
     - ``core_reset``
     - fails at core line 2798: ``lookup0_req_ready expected 0 got 1``
   * - before
     - ``gated_reset``
     - fails at core line 4700: ``lookup2_req_ready expected 0 got 1``
   * - after
     - all twelve
     - pass; ``gated_reset`` sees a lookup offered on all eight pipelines at
       each of its six held resets' first edges
   * - ECO revision's RTL and cases (``make eco-bench``)
     - all twelve
     - pass
   * - ``make eco-cross``
     - twelve each way
     - ``hot_bank``, ``drain``, ``apb_reset`` and ``apb_errors`` fail both
       ways, the other eight pass

The first form of the test was a thirteenth run, ``reset_edge``, with the
same six resets. The whole sign-off of S15 failed its design check on it
(``bench/runs: 13 runs (at most 12)``), so the resets joined
``gated_reset``, whose subject is resets of one domain in mid-traffic.

The channels between slices
---------------------------

The slice is 208.008 um wide. ``flow/lpm_top/floorplan.py`` set the slice
pitch to snap_up(208.008 + 12.0, 0.054) = 220.050 um, and ``place_macro``
puts a block's origin on a 0.048 um grid, so the slices stood at x =
12.048, 232.128, 452.160 and 672.192 um with 12.072, 12.024 and 12.024 um
between neighbours in both rows. The floorplan check measured no channel
between slices: ``CHECK_CHANNEL`` pairs only the slice's macro pin edges.

The top keeps its outline, 892.242 um across, so no pin moves. The slices
stand on the 0.048 um grid at the widest pitch that leaves at most 12 um
between neighbours, 219.984 um, centred: x = 12.144, 232.128, 452.112 and
672.096 um, 11.976 um between neighbours, 12.144 um to the west edge and
12.138 um to the east edge. ``CHECK_MACRO_GAP = lpm_slice 12`` makes
``scripts/check_floorplan.py`` measure every channel between neighbouring
slices as placed (T39: widest 11.976 um, pass), and ``make
check-floorplan-fault-top`` moves the east-most slice of the south row
0.1 um east and requires the channel check itself to fail (12.076 um
between ``u_slice_6`` and ``u_slice_7``); with the check turned off it
reported the fault as missed.

Slice S15
---------

S15 is the slice of the mended ingress, laid out by ``make slice`` (4
threads) from an empty build folder: 25,406 cells synthesized (S14:
25,418), 38,480 placed (37,552), 1 track of global-route overflow on M3,
no router violations; its final timing on sign-off's extraction gives
+15.66 ps of setup at SS and +13.85 ps of hold at FF. A first ``make
slice`` in the same folder ran before the RTL was committed, and since the
flow synthesizes the RTL as committed it laid out 1.2's RTL again; it is
not counted.

Tops T39 and T40, ECO revision E40
----------------------------------

T39 is the top with the new floorplan around S15, by ``make layout
LEVEL=lpm_top`` (4 threads). Its final timing on sign-off's extraction
read -0.55 ps of hold at FF on ``u_slice_5/lookup_req_addr[30]``: the
hold-hop ECO had left that pin without a buffer at +0.6 ps, since no
flavor kept 7 ps of setup (R -6.5, L 1.6, SL 6.2 ps), and the extraction
after the ECO's 104 buffers moved it by 1.2 ps. The ECO now takes the
fastest flavor that keeps its 2 ps setup floor below a 2 ps hold floor,
not only below zero. T40 is T39 again from its routed database (``make -f
tools/top_backend.mk top-final top-hold-eco top-gds top-sta``), with 106
buffers: ``u_slice_5`` and ``u_slice_4`` ``lookup_req_addr[30]`` took an
SLVT buffer, and the final timing reads +2.34 ps of setup at SS (on
``u_slice_4/lookup_req_addr[30]``) and +2.21 ps of hold at FF (on
``u_slice_4/lookup_req_addr[31]``). Both have 1 track of global-route
overflow on M6 and no router violations.

E40 is the ECO revision laid into T40 by ``eco/eco.tcl``: 95 cells added,
0 base cells moved.

Sign-off run R6
---------------

R6 is the whole sign-off of S15, T40 and E40 at commit a78a0f8, in this
checkout's build folder, which started empty: the slice and the top were
laid out from the committed files as above, and each level's ``signoff
run`` was started by hand (``make signoff-run-lpm_slice``,
``signoff-run-lpm_top`` with ``TOP_SIGNOFF_THREADS=15``, and
``signoff-run-lpm_top_eco``), not by one ``make signoff``. The top's run
came after the slice's; the ECO revision's was started once the top's run
had finished its routing and drop checks and had only DRC windows left,
with its process group paused whenever free memory fell under 5 GB
(twice, 03:39 to 03:41 and 03:42 to 03:46, while the top's last DRC windows ran).

.. list-table::
   :header-rows: 1

   * - level
     - started
     - ended
     - verdict
   * - ``lpm_slice``
     - 00:36
     - 00:56
     - SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``lpm_top``
     - 02:46
     - 03:47
     - SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``lpm_top_eco``
     - 03:32
     - 04:37
     - SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Earlier whole runs that do not count:

- S15, 00:12 to 00:29: the design check failed on the thirteenth testbench
  run, as told above. A run before it was stopped when its process group
  was killed together with the first ECO layout.
- T40, 00:36 to 01:59: every check passed but ``levels`` (``lpm_slice: no
  run of its own has judged this GDS``). It had started one second after
  the slice's run, which empties its folder first, so it found no slice
  verdict; ``make signoff`` runs the slice's sign-off before the top's for
  this reason. A second run, started at 02:02 beside the ECO revision's,
  was stopped seven minutes in, when the two left 2 GB of memory free.
- E40, 01:36 to 02:44: the design check failed on 13 testbench runs, since
  ``build/eco/tree`` still held the ECO revision's sources from before the
  held-lookup resets joined ``gated_reset``; ``make eco-design`` wrote
  them again (12 runs) before the counted run. Every other check passed,
  with +2.1 ps of setup and +2.0 ps of hold.

.. list-table:: Sign-off figures, R6 against R5 (release 1.2)
   :header-rows: 1

   * - figure
     - R6
     - R5
   * - slice setup at SS / hold at FF
     - +15.4 / +13.2 ps
     - +21.2 / +13.2 ps
   * - top setup at SS / hold at FF
     - +2.3 / +1.6 ps
     - +3.3 / +3.5 ps
   * - ECO revision setup at SS / hold at FF
     - +2.1 / +2.0 ps
     - +3.4 / +4.0 ps
   * - port budgets' reference at SS, TT, FF (``clk``)
     - 573.0, 477.1, 426.0 ps
     - 564.2, 470.4, 420.7 ps
   * - south lookup window, narrowest (slice 5)
     - 10.8 ps
     - 9.8 ps
   * - static IR drop, slice / top / ECO
     - 0.40% / 0.91% / 0.91%
     - 0.36% / 0.91% / 0.91%
   * - power, slice / block / ECO block (TT, workload)
     - 117.2 / 949.4 / 949.4 mW
     - 117.0 / 947.7 / 947.7 mW
   * - ECO cells added / moved
     - 95 / 0
     - 90 / 0
   * - DRC windows of the top, judged violations
     - 1,206 of 6,030, 0
     - 1,206 of 6,030, 0

.. list-table:: ``make checks`` and ``make eco-checks`` on R6's layouts, both exit 0
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan flush
     - slice (2 chains) and top (19 chains): pass
     - 19 chains: pass
   * - flat clock report, SS
     - insertion 643.9 ps, skew 58.2 ps across both levels, top registers
       39.4 ps, slice clock pins 7.0 ps: pass
     - insertion 643.9 ps, skew 58.2 ps, top registers 40.9 ps, slice pins
       7.0 ps: pass
   * - flat clock report, FF
     - insertion 481.5 ps, skew 39.5 ps, top registers 28.6 ps: pass
     - insertion 481.5 ps, skew 39.5 ps, top registers 28.6 ps: pass
   * - flat timing, func and shift
     - setup +3.1 ps (SS), hold +1.0 ps (FF): pass
     - setup +4.1 ps (SS), hold +1.7 ps (FF): pass
   * - four-state reset check, RTL and netlist
     - 646 core and 58 APB samples, 0 errors; 1,588 gate enables
       (8 x 188 + 84), none unknown after each reset;
       fails as it must on a slice netlist with one gate more: pass
     - the same: pass
   * - SLVT share, final netlists
     - slice 29.9%, top 13.6%: pass
     - top 13.8%: pass
   * - slice utilization at the floorplan
     - 62.0%: pass
     - the same slice
   * - cells added and moved
     -
     - 95 added, 0 moved, at most 300: pass

The flat clock report at SS puts the H-tree columns' inputs at 383.8 to
389.4 ps (budget 390 ps), the latest slice clock pin, ``u_slice_1/clk``,
at 450.4 ps, 61.0 ps after its column's input (389.4 ps; budget 60 ps),
and the slices' latest
registers (``u_bank.range_rdata[91]``) 193.5 ps below their pin (budget
185 ps); the top's latest register is ``u_crossbar.line_data[15]`` at
625.0 ps. The insertion, 643.9 ps, leaves 6.1 ps of the 650 ps limit.

Hand-off H6
-----------

``make handoff HANDOFF_RUN=H6`` wrote the hand-off sets of S15, T40 and E40
from R6's build, and ``make handoff-check`` read them back: 3 sets passed,
each top abstract with all 661 signal pins where ``flow/lpm_top/pin_table.csv``
puts them.
