Release 1.1: clock gating and the 236-bit line, runs G1, G2, S5 to S10 and T19 to T27
=====================================================================================

Release 1.1 gates the wide register groups and drops field 0's lower bound
after the pair mux (:doc:`../doc/spec`, Clock gating). These runs take the
1.1 RTL through both levels of the flow, in the order that decided the flow's
settings. None of them is a clean rebuild; the slice S10 ran a whole sign-off,
and the clean rebuild R2 (runs/rebuild11.rst) repeats S10, T27 and E27.

Enable duty, run G1
-------------------

``make gate-duty`` runs ``tb/gate_duty_tb.sv`` around the testbench on the
RTL of ed2d9f9 and counts, at each ``clk`` or ``pclk`` edge out of reset, the
gates whose enable is high. In the workload run (16,572 ``clk`` and 1,575
``pclk`` edges)::

  duty context fields                480 gates   0.5024 %
  duty context rows                  480 gates   1.0048 %
  duty result queue entries          480 gates   0.0000 %
  duty bank read data                  8 gates  60.2854 %
  duty crossbar line registers         8 gates  60.2854 %
  duty update copy                     1 gates   0.1448 %
  duty update bus                      1 gates   0.1448 %
  duty APB staging                    10 gates   1.1619 %

The result queue only fills when two results of one slice meet, which the
workload never does. In ``hot_bank`` its duty is 0 as well, and the bank and
crossbar gates open on 17.6% of edges.

First slice, run S5
-------------------

S5 is the slice of ed2d9f9 with the flow of 1.0 (gates ``ICGx2``). Synthesis
gave 25,311 cells against 32,846 for 1.0, with 6,409 registers against
6,429. Sign-off's parasitics in the flow's final timing gave -2.78 ps of
setup and +14.1 ps of hold. Two figures ruled it out:

- SLVT stood at 36.8% of 37,894 cells (limit 32%). Gating removed mostly LVT
  and RVT cells, and the global route's repair took 3,181 more cells to SLVT.
- The tree builder put a buffer below almost every gate: 592 SLVT clock
  buffers against 309 in 1.0, latency 191.5 to 215.5 ps against 185.6 to
  209.5 ps.

SLVT recovery, run S6
---------------------

``flow/common/vt_recover.tcl`` takes SLVT cells with more than a margin of
setup slack back to LVT, the cells with the most slack first, and puts back
every swapped cell on a path that falls under half the margin. The slice
runs it after the placement's repair (target 29%, margin 30 ps) and after
global routing (31%, 20 ps)::

  recover_slvt: round 0, SLVT 11484 of 32665 cells (35.16%)
  recover_slvt: 2012 cells to LVT, 0 put back, worst setup -2.7
  recover_slvt: round 1, SLVT 9472 of 32665 cells (29.00%)

After global routing it moved 1,839 more cells (14 put back). The final share
was 31.0%, but setup fell to -6.69 ps on ``update_wdata[55]`` into the write
data of ``u_bank.u_sram_8``: a hold buffer, the port buffer and seven
repeaters take 320 ps from the west end of the south edge, and the SRAM's
clock arrives 36 ps before the registers' mean, from which the port budget
counts. Global routing left 10 tracks of overflow, which detailed routing
cleared.

The top gives the update bus two cycles to every SRAM (its multicycle under
the assertion ``update_wdata_settled``), so the slice's own constraints now
give it the same two cycles.

Gate size, run G2
-----------------

On S6's placement, the tree was built five times with every gate swapped to
one size, in laypnr with the slice's tree settings:

.. list-table::
   :header-rows: 1

   * - gate
     - latency, ps
     - skew, ps
     - clock buffers
   * - ``ICGx2``
     - 191.5 to 215.5
     - 23.9
     - 592
   * - ``ICGx4``
     - 201.2 to 232.7
     - 31.5
     - 353
   * - ``ICGx4DC``
     - 213.0 to 231.0
     - 18.0
     - 347
   * - ``ICGx5``
     - 197.3 to 227.7
     - 30.4
     - 319
   * - ``ICGx6p67DC``
     - 200.1 to 235.1
     - 35.0
     - 313
   * - ``ICGx8DC``
     - 188.1 to 209.1
     - 21.1
     - 447

Only ``ICGx8DC`` keeps the tree within 1.0's latency (185.6 to 209.5 ps), so
the wrapper holds it from ba1c37b on.

Slice, run S7
-------------

S7 is the slice of ba1c37b with the flow of 258625a: gates ``ICGx8DC``, the
SLVT recovery and two cycles for the update bus.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (S4, R1)
     - S5
     - S7
   * - cells synthesized
     - 32,846
     - 25,311
     - 25,642
   * - cells placed, final
     - 44,908
     - 37,894
     - 36,039
   * - SLVT share, synthesized / placed / final
     - 15.7% / - / 31.7%
     - 16.7% / 35.2% / 36.8%
     - 16.5% / 23.9% / 29.7%
   * - clock buffers (SLVT)
     - 309
     - 592
     - 351
   * - tree latency in the flow, ps
     - 185.6 to 209.5
     - 191.5 to 215.5
     - 178.4 to 210.7
   * - global-route overflow, tracks
     - 4
     - 5
     - 1
   * - setup, flow's final timing on sign-off's parasitics, ps
     - +6.3 (sign-off)
     - -2.78
     - +16.73
   * - hold at FF, same, ps
     - +15.3 (sign-off)
     - +14.1
     - +15.81

The placement's share (23.9%) needed no recovery, since the update bus no
longer drives the repair. Detailed routing ended with no violations.

Top, runs T19 to T21
--------------------

T19 laid out the top of 6e7a664 (gates ``ICGx2``) on S6's views, with the
gated nets added to the tree builder's list, but S7 rewrote the slice's views
and netlist while T19's final timing read them, so its timing is not used. Its clock tree stands: with the gated nets added to the tree
builder's list, the tap trees reached their registers at up to 232 ps
against 185 to 204 ps in 1.0.

T20 is the top of 258625a on S7. The tap trees reached 200 ps again, but the
final timing on sign-off's parasitics missed setup by 127.6 ps on
``lookup7_req_valid`` and held +94 ps there. The south lookup window (run W2,
``scripts/port_window.tcl`` at the slow corner on T20) showed the cause::

  port_window: 2770 top registers, mean arrival 703.3 ps, reference u_update_core.copy_data[20]$_SDFF_PP0_/CLK (early 665.6, late 760.1 ps)
  port_window: top registers from 562.1 ps early to 831.1 ps late

The mean was 595.8 ps in 1.0. Built in one call, the tap trees took each
gate's clock pin as a register, and the gated registers came another 60 to
110 ps later, behind their gate and its own tree. From 8ba11da the top builds
the gated nets' trees first, and the tap trees then count the time behind
each gate.

T21 is the top of 8ba11da on S7.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (T13, R1)
     - T20
     - T21
   * - cells synthesized
     - 17,061
     - 15,605
     - 15,605
   * - SLVT share, final
     - 13.7%
     -
     - 7.8%
   * - global-route overflow, tracks
     - 2
     -
     - 1
   * - setup, flow's final timing on sign-off's parasitics, ps
     - +3.4 (sign-off)
     - -127.6
     - -3.25 (``lookup7_req_valid``)
   * - hold at FF, same, ps
     - +0.2 (sign-off)
     - +12.0
     - +11.06

Detailed routing ended with no violations at both levels. The lookup-port ECO
of the flow found no buffer flavor for ``lookup7_req_valid`` that keeps both
margins (hold +27.7 ps there), so that miss stands in ``signoff/pending``.

Own checks on S7 and T21
------------------------

``make checks`` on S7 and T21, with the scan flush run again after 94661c2
taught its tracer the clock gates:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 (R1)
     - S7 and T21
   * - insertion, flat, SS / FF, ps (limit 650)
     - 648.2 / 489.1
     - 647.4 / 487.9
   * - skew across both levels, SS / FF, ps (limit 120)
     - 32.8 / -
     - 51.6 / 46.4
   * - top register skew, SS / FF, ps (limit 45)
     - 32.3 / -
     - 37.5 / 29.1
   * - slice clock pin skew, SS / FF, ps (limit 45)
     - -
     - 17.9 / 16.0
   * - flat timing, func, SS setup / FF hold, ps
     - pass
     - -1.5 (``u_slice_7`` table SRAM ``ce_in``) / +11.1
   * - scan flush
     - pass
     - pass, 2 and 19 chains
   * - four-state reset check, outputs and gate enables
     - outputs pass
     - pass on RTL and synthesized netlists
   * - SLVT share, final, slice / top (limit 32%)
     - 31.7% / 13.7%
     - 29.7% / 7.8%
   * - starting utilization of the slice
     - 62%
     - 62.0%

The ECO revision laid into T21 by ``make eco-layout`` added 90 cells and
moved none (1.0: 93 and 0), with its five flops on leaves of the tap tree of
``clk_tap_1``, free of any gate.

Sign-off of S7
--------------

A whole ``signoff run signoff/lpm_slice.toml -j 4`` on S7 (RTL of
ba1c37b with the tests of 5e1a891) passed 27 checks,
among them slack (setup +17.4 ps, hold +16.0 ps), clocks, electrical, sdc,
exceptions (the update bus's new multicycle included), power (117.2 mW),
ir, drc and mutants, and failed two::

  FAIL  gatesim      0 of 24 items passed, 995 s
        fail synth/test=dense_keys: fails from seed2: %Error: lpm_update_core.sv:120: Assertion failed in lpm_top_tb.dut.u_update_core.update_wdata_settled: update_wdata changes at the edge before an SRAM write
  FAIL  record       9 of 16 items passed, 0 s

Every run failed from the random start seed2, 2 ns in. The update bus
register was gated to open one edge after a take, so from a random start it
differed from the copy until the reset acted, and the assertion, which the
update bus's two-cycle path rests on, fired before the reset had reached the
update engine. From 49e28e9 the bus register loads its copy on every edge
again, as in 1.0, and the top has 19 gates. ``record`` only compares with
the figures of 1.0 in runs/signoff.csv, which a run with ``--record``
rewrites.

South lookup window, runs W3 and S8 with T22
--------------------------------------------

``scripts/port_window.tcl`` on T21, as in run W1::

  port_window: 2770 top registers, mean arrival 594.1 ps, reference u_update_core.update_wdata[104]$_SDFF_PP0_/CLK (early 553.3, late 634.8 ps)
  port_window: u_slice_7 table SRAM clocks at 568.1 to 573.6 ps, -26.0 to -20.5 ps from the mean
  port_window: 2770 top registers, mean arrival 443.9 ps, reference u_update_core.copy_data[126]$_SDFF_PP0_/CLK (early 414.9, late 472.9 ps)
  port_window: u_slice_7 table SRAM clocks at 430.1 to 434.3 ps, -13.8 to -9.6 ps from the mean

The top's mean is that of 1.0 (595.8 and 444.2 ps), but the slices' table
SRAMs are now clocked 10 to 26 ps ahead of it, where 1.0 had them 10 to 12 ps
behind. Trial S8 put one SLVT buffer on each table SRAM's clock leaf. Its own
timing passed (+15.05 ps setup, +4.75 ps hold), but the slice's repair added
hold buffers on the lookup inputs for the later SRAM clocks, and its top T22
missed by 17.4 ps on ``lookup7_req_addr[27]``. It was not kept.

The flat path of T21's miss shows where its time goes instead: two RVT hold
buffers (``BUFx4_ASAP7_75t_R``, 44.8 ps, and ``BUFx2_ASAP7_75t_R``, 42.6 ps)
in front of the table SRAM's ``ce_in``, which global routing's hold repair
had put into a cone that the tree stage keeps in SLVT. From fb02745 the slice
takes those cones to SLVT again after global routing.

Slice S9 and S10, top T23 and T24
---------------------------------

S9 is the slice of fb02745: the global route's hold repair had put RVT
buffers into the table SRAM cones again, and 28 of them went back to SLVT.
Setup +12.66 ps and hold +11.11 ps in the flow's final timing on sign-off's
parasitics, SLVT 29.8%. S10, the same flow at the default four threads, gave
the same figures.

The top on S9 (T23, ten threads) and on S10 (T24, four threads) came out the
same. The south lookup inputs now pass (worst hold +0.94 ps on
``u_slice_6/lookup_req_addr[30]``), but three other endpoints miss::

  u_alloc_1.range_row[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1488.93 1496.68   -7.75 (VIOLATED)
  u_crossbar.line_data[151]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1477.98 1480.72   -2.74 (VIOLATED)
  u_alloc_5.range_row[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1508.80 1511.11   -2.31 (VIOLATED)
  u_crossbar.line_data[1535]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  478.35  468.38   -9.97 (VIOLATED)

The first is the allocation loop (PR1): slice 3's ``bank_req_bank`` through
the allocator to the bank register, whose last 84 ps are two RVT hold
buffers (``BUFx4_ASAP7_75t_R``) at the register's input. The grant drives no
gate enable. In 1.0 the loop's worst endpoint was ``u_alloc_5.range_row[2]``
at +3.35 ps (R1), so on this layout it stands 11.1 ps worse, all of it in the
padding. In the slice the loop's share, request register to
``bank_req_row``, is the slice's worst path at +12.66 ps (S10). The hold miss
is a scan hop in the crossbar's line registers between a flop clocked through
the H-tree's west branch (slice 7's gate on tap 5) and one through its east
branch (slice 6's gate on tap 6), with no cell between them.

Top T25: the flavor ECO on hold buffers
---------------------------------------

The two RVT hold buffers on the allocation loop sit behind paths with 80 ps
and more of hold through them. From c3a89de the top's port ECO also takes
every hold buffer other than SLVT on a path short of setup at the slow
corner, and keeps a new flavor only where both margins hold, as for the
lookup port buffers. T25 is T24 with that ECO::

  hold_eco: hold23378 (@) BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, hold 149.0 to 140.0 ps, setup -11.8 to 23.5 ps
  hold_eco: hold23301 (@) BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, hold 87.3 to 83.7 ps, setup -7.8 to 8.4 ps
  hold_eco: hold24139 (@) BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, hold 83.7 to 79.8 ps, setup -7.8 to 8.1 ps
  hold_eco: hold23196 (@) BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, hold 98.5 to 94.9 ps, setup -2.3 to 13.9 ps
  hold_eco: hold23386 (@) BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_SL, hold 94.9 to 91.0 ps, setup -2.3 to 13.4 ps

Setup of the top went from -7.75 to +3.35 ps. Its worst endpoint is the
allocation loop again (``u_alloc_5.range_row[10]``), at the figure that
1.0's loop had (+3.35 ps at ``u_alloc_5.range_row[2]``, R1), so PR1's
comparison comes out even. The south lookup inputs keep +12.17 ps of setup
(``u_slice_4/lookup_req_addr[29]``) and +0.94 ps of hold
(``u_slice_6/lookup_req_addr[30]``), against +3.4 and +0.2 ps in 1.0. The scan hop's hold miss (-9.97 ps) remains: no cell
lies on it, so only a buffer added on the routed top or a better placed
chain can mend it. It stands in ``signoff/pending``.

Top T26: hold buffers on the routed top
---------------------------------------

From afe2e5b and 811f7de the top's ECO stage ends with ``flow/lpm_top/hop_eco.tcl``: a
register pin that sign-off's parasitics leave short of 3 ps of hold at FF
gets ``BUFx2_ASAP7_75t_R`` buffers beside it, every other cell held, and only
the touched nets are routed again, after which sign-off's extraction runs
again for the final timing. On T26 (T25's steps with it)::

  hop_eco: u_crossbar.line_data[1535]$_SDFF_PP0_/SI, 1 buffers, hold 2.4 ps
  hop_eco: u_crossbar.line_data[1535]$_SDFF_PP0_/SI, 2 buffers, hold 13.6 ps
  hop_eco: 2 buffers added, 5 nets routed again

The router finished with no violation in 21 s. The flow's final timing on
the new extraction: setup +3.35 ps (the allocation loop), hold +0.94 ps
(``u_slice_6/lookup_req_addr[30]``), no endpoint short in either mode. Flat
timing across both levels on sign-off's parasitics passed in both modes
(setup +13.4 ps at SS, hold +0.2 ps at FF).

The flat clock report on S10 and T26 gives 658.4 ps of insertion at SS
(limit 650), 501.5 ps at FF, skew 49.5 ps across both levels, 33.7 ps at the
top's registers and 26.0 ps at the slices' clock pins::

  group            pins  earliest    latest    skew
  top              2770     547.6     658.4    33.7
  u_slice_0        6429     529.6     637.2    31.0
  u_slice_2        6429     547.9     657.4    31.0
  u_slice_6        6429     545.9     655.2    31.0

The slices and registers below the H-tree's east branch (slices 2, 3, 6 and
7) come 10 to 20 ps after those below the west branch. The H-tree's buffers
stand as in 1.0, symmetric about the root, and the flow's own balance of the
taps read them within 3 ps of each other::

  Tap balance, round 0: 0:343 1:344 2:345 3:342 4:343 5:345 6:343 7:342 ps, 0 taps padded

so the difference arises between the flow's estimate and sign-off's
extraction of the routed tree. Timed on T26 at SS with sign-off's
extraction, it starts on the H-tree root's own net, whose east half arrives
later and slower than its west half, and the east side keeps that lead down
to the taps::

  clk_htree_west/A       arrival 325.2 slew 146.0
  clk_htree_east/A       arrival 338.1 slew 180.2
  clk_htree_column_1/A   arrival 385.0 slew 56.4
  clk_htree_column_2/A   arrival 399.9 slew 58.2
  clk_tap_5/Y            arrival 452.2 slew 19.8
  clk_tap_6/Y            arrival 465.9 slew 15.5

Why the root net's east half extracts slower than its west half, with the
buffers placed symmetrically, was not looked into. S7 with T21 measured
647.4 ps. The miss stands in ``signoff/pending`` as ``clock_insertion``.

Sign-off of S10
---------------

``signoff run signoff/lpm_slice.toml -j 3`` on S10 (flow of 811f7de, RTL of
49e28e9), not a clean rebuild::

  figures: ... power_mw=117.24 period_ns=0.952 setup_slack_ns=0.021044 hold_slack_ns=0.010929 timed_endpoints=32071 exceptions=5 excepted_endpoints=5120 multicycles=3
  SIGNOFF FAIL lpm_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The gate-level runs passed from every start. ``record`` compares the figures
with 1.0's in runs/signoff.csv and names ``multicycles`` as a new figure; a
run with ``--record`` rewrites them, as the clean rebuild does.

Top T27: a repeater on each half of the H-tree root's span
-----------------------------------------------------------

Sign-off's extraction of T26 (``build/signoff/lpm_top/parasitics/SS.spef``)
gives the root's net ``clk_htree_root_out`` about 2,600 ohm on each half.
The west half is routed in five M6 pieces joined on M7, each its own node;
the east half is one straight M6 piece of 218 um, a single resistor of 2,596
ohm with 0.0135 pF of coupling capacitance written at its far node. The
east branch's input thus sees all of its wire's load behind all of its
resistance, and arrives 12.9 ps after the west's. The root also drove
440 um of trunk wire on its own, twice a trunk stage (193 um), and both
branch inputs slewed far more than any other trunk or H-tree input (146 and
180 ps against 54 to 99 ps).

From bf6fa47 the H-tree puts a ``BUFx24_ASAP7_75t_SL`` halfway along each
half (``clk_htree_west_half``, ``clk_htree_east_half``), with the trunk's
wide rule and layers. T27 is T26's flow with that change, from the same
placement, slice S10 unchanged. The hold-hop ECO found no register pin
short of 3 ps and stopped on a bare ``return`` at the top level of its
script, which the same commit replaces by a clean exit. Flat clock report
on S10 and T27 (``make check-clock-flat``)::

  group            pins  earliest    latest    skew
  top              2770     548.5     662.2    36.2
  u_slice_2        6429     537.9     646.9    31.0
  u_slice_3        6429     531.8     639.8    31.0
  pins                8     397.0     462.8    12.8

  clk_htree_west         342.7   302.0  slew  46.9
  clk_htree_east         342.3   301.8  slew  42.3
  clk_htree_column_0     389.4   343.3  slew  49.1
  clk_htree_column_2     389.7   343.5  slew  52.3

  insertion 662.2 ps (limit 650), skew across both levels 50.6 ps (limit 120)
  insertion 497.5 ps at FF, skew 46.7 ps

The halves now arrive within 0.4 ps and the four columns within 2.1 ps; the
slices' clock pins spread 12.8 ps (26.0 in T26) and their latest register
comes at 646.9 ps (657.4). The added stage costs the west side 14.5 ps up
to its branch, so the columns arrive at 389.5 ps on average, against 384
(west) and 400 (east) in T26.

The latest register of the whole clock is now one of the top's own,
``u_alloc_4.after_pointer[3]`` at 662.2 ps. Its capture clock at SS::

  clk_tap_5/Y                        455.8
  clkbuf_0_clk_tap_5_out/Y           478.9   BUFx12f
  clkbuf_1_0__f_clk_tap_5_out/Y      519.6   BUFx8
  clkbuf_2_0__f_clk_tap_5_out/Y      547.4   BUFx8, fanout 1
  clkbuf_leaf_3_clk_tap_5_out/Y      569.5   BUFx12f
  clkbuf_3_1_0_clk_tap_5_out/Y       602.4   BUFx8, fanout 1
  clkbuf_4_0__f_clk_tap_5_out/Y      628.9   BUFx6f
  clkbuf_leaf_7_clk_tap_5_out/Y      659.2   BUFx6f
  u_alloc_4.after_pointer[3]/CLK     662.9

Seven stages, two of them single-fanout delay stages, hold the tap's
ungated registers back to the latency of the gated groups on the same tap:
the tree builder hangs each gate on the tap net and gives the 236 registers
behind a crossbar gate a tree of depth 3 with 114 to 117 ps of latency
(CTS-0901), to which the gate's own delay adds. The tap trees of
``clk_tap_1``, ``clk_tap_2`` and ``clk_tap_5`` reach their gates 129 to
145 ps before their last register (CTS-0927). What remains over 650 ps is
thus set by the depth of the top's gated trees, not by the H-tree. Ways to
lower it, untried: the gates of the crossbar groups on their own buffers
from the column nets, ahead of the taps, or each crossbar group split
over two gates.

Other figures of T27: the flow's final timing on sign-off's parasitics
+17.9 ps setup and +10.29 ps hold (T26 +3.35 and +0.94); flat timing
across both levels passes in both modes at both corners (setup +18.3 ps at
SS, hold +10.2 ps at FF); 62,842 cells placed (T26 64,281), SLVT 10.5%
(13.5%); global routing ends with 1 track of overflow on 1 gcell edge,
as in T21 to T26, and detailed routing with none. The ECO revision laid
into T27 (E27) added 95 cells and moved none.

Insertion attempts of 1.1, each with its cause and figure: the gate size
(G2, ``ICGx8DC``), the gated trees built first and the tree from the
repaired placement (T21, 647.4 ps; T26, 658.4 ps with the H-tree's east
half later), and the halves' repeaters (T27, 662.2 ps, the top's gated
trees). The item stays in ``signoff/pending`` with T27's figure and
this cause.

Before and after
----------------

Both columns come from the clean rebuilds: R1 for 1.0 (runs/rebuild.rst)
and R2 for 1.1 (runs/rebuild11.rst), which repeats S10, T27 and E27. Power
is sign-off's power check on the workload run at TT. The top's run counts
each slice at the power of the slice's own run, and the top's own cells are
the top's figure less eight slices. Every SRAM figure rests on the
typical-only SRAM model and is an estimate; ``scripts/power_split.py`` splits
each run's ``power/instances.tsv`` by kind, and the SRAM row is the rest of
the slice's figure.

.. list-table:: Power in the workload run, mW
   :header-rows: 1

   * - part
     - 1.0 (R1)
     - 1.1 (R2)
   * - block
     - 1,000.5
     - 949.0
   * - one slice
     - 123.4
     - 117.2
   * - slice SRAMs
     - 109.2
     - 109.2
   * - slice registers
     - 8.16
     - 2.88
   * - slice clock tree (gates included)
     - 4.08
     - 3.11
   * - slice other logic
     - 1.96
     - 2.06
   * - top's own cells
     - 13.43
     - 11.10
   * - top registers
     - 4.15
     - 2.72
   * - top clock tree (gates included)
     - 3.02
     - 2.72
   * - top other logic
     - 6.25
     - 5.67

.. list-table:: Cells, area and timing
   :header-rows: 1

   * - figure
     - 1.0 (R1: S4, T13, E13)
     - 1.1 (R2: S10, T27, E27)
   * - slice cells synthesized / placed
     - 32,846 / 44,908
     - 25,642 / 37,755
   * - slice placed: logic, repeaters, hold, clock, taps
     - 33,317 / 7,385 / 2,181 / 309 / 1,716
     - 25,780 / 5,975 / 3,933 / 351 / 1,716
   * - top cells synthesized / placed
     - 17,053 / 67,003
     - 15,572 / 62,842
   * - top placed: logic, repeaters, hold, clock, taps
     - 17,055 / 18,659 / 1,383 / 227 / 29,679
     - 15,596 / 16,258 / 993 / 316 / 29,679
   * - standard-cell area, slice / top
     - 5,864.9 / 4,962.4 um2
     - 5,307.3 / 4,178.8 um2
   * - utilization in sign-off's placement check, slice / top
     - 64.7% / 72.8%
     - 63.6% / 72.7%
   * - slice setup / hold, ps (sign-off)
     - +6.3 / +15.3
     - +21.0 / +10.9
   * - top setup / hold, ps (sign-off)
     - +3.4 / +0.2
     - +17.9 / +10.3
   * - ECO revision setup / hold, ps (sign-off)
     - +3.0 / +0.4
     - +8.1 / +10.2
   * - allocation loop, worst setup at the top, ps (PR1)
     - +3.35 (``u_alloc_5.range_row[2]``)
     - +19.9 (``u_alloc_1.range_row[10]`` from slice 3)
   * - clock insertion SS / FF, flat, ps (limit 650)
     - 648.2 / 489.1
     - 662.2 / 497.5 (ECO 665.9 / 497.4)
   * - skew across both levels SS / FF, ps (limit 120)
     - 32.8 / 32.8
     - 50.6 / 46.7
   * - SLVT share, slice / top (limit 32%)
     - 31.7% / 13.7%
     - 29.8% / 10.5%
   * - lookups per cycle, two-line latency
     - 3.772, 12 cycles
     - 3.772, 12 cycles

In the slice, the allocation loop's two parts in R2's sign-off are the
request register to ``bank_req_row`` (+37.7 ps) and ``bank_grant`` to the
issue registers (+52.9 ps); R1's per-endpoint tables, which would give
1.0's, were not kept, so the slice's side of PR1 is compared only through
the top's figure above.

The slice's starting utilization stays 62% of the locked outline, since the
outline does not change. The slice carries 1,752 more hold buffers than in
1.0: its tree with the gates spreads 32 ps against 24 ps (CTS-0901 of S7),
and its clock skew in sign-off is 42.4 ps against 29.7 ps.

Whole sign-off of T26
---------------------

A whole sign-off of T26 (``-j 4``, not a clean rebuild) had passed lock,
size, structure, design, equiv, crossings, placement, parasitics,
electrical, slack, corners, rtl, coverage, bench, power, gatesim, clocks,
constrained, exceptions, sdc, grid, macros, lvs, ir, routing and mutants,
and was still in drc when the session that ran it ended; it never gave a
verdict. T27 replaced T26, and the clean rebuild R2 (runs/rebuild11.rst)
signed S10, T27 and E27 off whole.
