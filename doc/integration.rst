Bundoran-LPM integration notes
==============================

``lpm_top`` is a hard block of 892.242 x 662.04 um with its origin at the
southwest corner. It holds eight placed copies of ``lpm_slice``, four in a
north row for pipelines 0 to 3 and four in a south row for pipelines 4 to 7,
with the crossbar spine between them. You place it where the eight ingress
pipelines meet it on its north and south edges, the APB master and the
resets on its west edge, and the chip's clock generator at its southwest
corner.

Each figure on this page names the run that made it. This page describes
the current layout: release 1.2's design with no lookup transferred at the
first edge of a core reset, no APB transfer completed at the first edge of
an APB reset, and 11.976 um channels between slices. Its layouts are S15
(slice), T41 (top) and E41 (the ECO revision on T41), and R7 is the whole
sign-off run of each level and revision on them (runs/apb_reset_edge.rst).
Figures of release 1.2 come from its clean rebuild R5 (runs/release12.rst,
layouts S14, T38 and E38) and W6, the timing run of the south lookup ports
on that layout. Figures of release 1.1 come from its clean rebuild R2
(runs/rebuild11.rst, layouts S10, T27 and E27) and W4
(runs/port_window.rst); figures of release 1.0 from its layouts S4, T13 and
E13, its clean rebuild R1 (runs/rebuild.rst), W1, F2 (the flat clock report
of T13 on sign-off's extraction, runs/flat_timing.rst) and N1 (the workload
bench on the ECO revision). The records of these runs are in runs/. The
outline, pin positions, constraints at the top's ports and register map are
those of 1.0; the top's supply grid takes two rows of cuts in its M5-to-M8
via stacks since 1.2.

Placement
---------

Place the block unrotated (R0). Each interface has its pins on one edge, so
a rotation or a mirror moves the clock off the southwest corner and turns
the pipelines' ports away from their pipelines. The slices stand 6.21 um
from the north and south edges, 12.144 um from the west edge and 12.138 um
from the east edge, with 11.976 um between neighbours, and the
block's cells reach its edges, so keep your own cells outside the outline.
The block's signals use M2 to M7 and its supply straps fill most of M8 and
M9 over the whole outline, so route nothing of the chip across it.

.. list-table:: Slices inside the block (T41)
   :header-rows: 1

   * - slice
     - pipeline edge
     - origin, um
     - orientation
   * - ``u_slice_0``, ``u_slice_1``
     - north
     - (12.144, 400.95), (232.128, 400.95)
     - R0
   * - ``u_slice_2``, ``u_slice_3``
     - north
     - (452.112, 400.95), (672.096, 400.95)
     - MY
   * - ``u_slice_4``, ``u_slice_5``
     - south
     - (12.144, 6.21), (232.128, 6.21)
     - MX
   * - ``u_slice_6``, ``u_slice_7``
     - south
     - (452.112, 6.21), (672.096, 6.21)
     - R180

Pins
----

Every signal pin of ``lpm_top`` stands where release 1.0's hand-off abstract
(layout T13) put it, on the same layer, and every later release keeps it
there. This is the block's pin contract: you can floorplan and route against
1.0's abstract, and a new release does not make you route a pin again.
``flow/lpm_top/pin_table.csv`` holds the 661 pins' layers and rectangles. It
was made once from 1.0's abstract by ``scripts/pin_table.py`` (``make
pin-table``), and the pin script places and fixes each pin from it. The
hand-off read-back (``make handoff-check``) fails when a pin of a delivered
abstract is missing, moved or on another layer. Release 1.1 had moved 87 west
pins (81 APB pins, ``pclk``, ``rst_n``, ``presetn`` and three ``scan_out``)
by up to 19 um within the west edge; release 1.2 puts them back. The slice's
own pins are inside the block and may move with its layout.

.. list-table:: Signal pins, from 1.0 on
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - position, um
     - pitch, um
   * - ``lookup0_*``, ``lookup4_*``
     - 67 each
     - north, south
     - M5
     - x 109.644 to 122.316
     - 0.192, a few at 0.096
   * - ``lookup1_*``, ``lookup5_*``
     - 67 each
     - north, south
     - M5
     - x 329.868 to 342.348
     - as above
   * - ``lookup2_*``, ``lookup6_*``
     - 67 each
     - north, south
     - M5
     - x 549.900 to 562.572
     - as above
   * - ``lookup3_*``, ``lookup7_*``
     - 67 each
     - north, south
     - M5
     - x 769.932 to 782.604
     - as above
   * - ``clk``
     - 1
     - west
     - M4
     - y 4.908
     -
   * - ``apb_*``
     - 82
     - west
     - M4
     - y 311.244 to 392.844
     - 0.096 and more
   * - ``pclk``, ``rst_n``, ``presetn``, ``scan_en``
     - 4
     - west
     - M4
     - y 312.300, 332.172, 335.244, 392.460
     -
   * - ``scan_in``, ``scan_out``
     - 19 each
     - west
     - M4
     - y 261.132 to 400.908
     - 0.096 and more

Lookup pins are 0.024 um wide and 0.084 um deep, and west pins 0.084 um deep
and 0.024 um wide. Each lookup input passes one port buffer of the top and
goes straight into its slice, and each lookup output comes from a slice
register through a port buffer. The supply pins are described under
`Power`_.

Clock
-----

``clk`` enters on M4 at the west edge, 4.908 um above the southwest corner.
A trunk of SLVT buffers runs from there to the middle of the spine, where an
H-tree reaches the eight slices' clock pins and the branches of the top's
registers. ``pclk`` has its own small tree at the west end of the spine.

The insertion and skew below are those of the current layout, from the
flat clock report of run R7 (``make checks`` and ``make eco-checks``, both
levels' netlists read flat, the top on sign-off's extraction and each slice
on its own SPEF), with the 5% derate, early arrivals at 0.95 and late ones
at 1.05. Release 1.2's figures (R5, on the same extraction) stand beside
them. Each slice clock pin hangs on its H-tree column's net, and the top's
registers on a tap beside it, padded to the slices' mean.

.. list-table:: ``clk`` to every register of both levels (flat, sign-off's extraction)
   :header-rows: 1

   * - figure
     - base, SS
     - base, FF
     - ECO, SS
     - ECO, FF
     - 1.2 base, SS / FF (R5)
   * - latest register, against a limit of 650 ps
     - 639.2 ps
     - 477.7 ps
     - 639.1 ps
     - 477.7 ps
     - 633.8 / 478.2 ps
   * - skew across both levels, against 120 ps
     - 53.4 ps
     - 40.9 ps
     - 53.4 ps
     - 40.9 ps
     - 52.7 / 47.6 ps
   * - skew of the top's registers, against 45 ps
     - 39.6 ps
     - 38.0 ps
     - 39.6 ps
     - 38.0 ps
     - 37.5 / 32.1 ps
   * - skew of the slices' clock pins, against 45 ps
     - 6.5 ps
     - 5.7 ps
     - 6.4 ps
     - 5.7 ps
     - 8.6 / 7.7 ps
   * - slices' clock pins, latest
     - 445.6 ps
     - 349.1 ps
     - 445.6 ps
     - 349.1 ps
     - 448.8 / 351.0 ps

The layout meets the 650 ps insertion limit at both corners and in both
revisions, with 10.8 ps to spare at SS (1.2: 16.2 ps). The latest registers
are the slices' (``u_bank.range_rdata[91]`` of slice 4, 193.6 ps below its
clock pin at 445.6 ps, where the plan gives the slice's tree 185 ps); the
top's latest is ``u_update_core.copy_line[8]`` at 625.4 ps. Skew at every
level and across both levels is within its limit at both corners. The FF
figures include the same derate.

In R7's sign-off run of the base revision, the top register nearest the
mean clock arrival of the top's registers, the port budgets' reference, is
clocked at 568.5 ps at SS, 473.6 ps at TT and 423.2 ps at FF (1.2: 564.2,
470.4 and 420.7 ps in R5), and for ``pclk`` at 108.1, 81.8 and 67.4 ps
(1.2: 98.7, 75.5 and 63.7 ps). The port budgets below count from
that reference, so balance your pipelines' registers against it.

Port budgets
------------

Every port budget counts from the mean clock arrival of the top's registers
on the port's clock. The constraints take the top register nearest that
mean as the reference pin of every input and output delay. An input delay
is the time from the reference register's clock edge to the moment the
input settles at the pin. An output delay is the time that your logic takes
from the pin, its setup included. Inputs are timed with a
``BUFx4_ASAP7_75t_L`` driving them, outputs with 10 fF of load, with 30 ps of
setup and 8 ps of hold uncertainty and the 5% derate.

.. list-table:: Functional mode budgets and sign-off slack of R7's base revision (1.2's R5 in brackets)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - setup slack, SS
     - hold slack, FF
   * - lookup inputs, pipelines 0 to 3
     - ``clk``
     - 380, 0 ps
     -
     - +69.1 ps (+68.1)
     - +8.3 ps (+7.7)
   * - lookup outputs, pipelines 0 to 3
     - ``clk``
     -
     - 380, 0 ps
     - +167.2 ps (+154.9)
     - +121.7 ps (+109.7)
   * - lookup inputs, pipelines 4 to 7
     - ``clk``
     - 475, 0 ps
     -
     - +7.1 ps (+3.3)
     - +4.7 ps (+3.5)
   * - lookup outputs, pipelines 4 to 7
     - ``clk``
     -
     - 475, 0 ps
     - +84.7 ps (+77.3)
     - +120.3 ps (+109.6)
   * - APB inputs
     - ``pclk``
     - 5,000, 0 ps
     -
     - +3,925.3 ps (+3,957.8)
     - +15.9 ps (+13.7)
   * - APB outputs
     - ``pclk``
     -
     - 5,000, 0 ps
     - +4,730.3 ps (+4,729.4)
     - +68.4 ps (+70.3)
   * - ``scan_in``, ``scan_out``, held in this mode
     - own chain's clock
     - 100, 0 ps
     - 100, 0 ps
     - +150.5 ps (+185.5)
     - +9.3 ps (+10.1)

The figures are the worst slack of each group in the per-endpoint tables of
R7's ``lpm_top`` run (``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``).
The lookup input slacks end at the direct-table SRAMs' pins, whose timing
comes from the typical-only SRAM model, so they are estimates. In the shift
mode both clocks run at 10 ns and every scan port has 5,000 ps outside. The resets have no budget of this kind and are described under
`Resets`_.

The minimum delay of 0 means that the block holds its own paths only up to
the reference register's clock edge. An input must not change before that
edge at the fast corner. If your launching register's clock arrives earlier
than the block's reference, its clock-to-output delay and wire must cover
the difference, because the lookup inputs keep only 4.7 ps (south) and
8.3 ps (north) of hold slack in R7. An output changes at the earliest 8 ps
plus its hold slack after the reference edge at the fast corner, about
128 ps for the lookup outputs. Your capturing register's hold time, and any lateness of its clock
against the reference, must fit inside that.

South lookup inputs
-------------------

The lookup inputs of pipelines 4 to 7 use the whole of the 475 ps budget
and the 0 ps minimum. R7 signs them off with +7.1 ps of setup
(``lookup7_req_valid``) and +4.7 ps of hold (``lookup4_req_addr[30]``)
(1.2: +3.3 and +3.5 ps in R5; 1.1: +17.9 and +10.3 ps in R2). The setup
side ends at the SRAMs, so these margins and the windows below are
estimates on the typical-only SRAM model. Meet both bounds as stated at
both corners. Any extra variation between your pipelines' clock and the
block's, beyond the uncertainty and derate above, has to come out of your
side of the budget, the 475 ps for setup and your launch delay for hold.

Setup at the slow corner and hold at the fast one add up to the window of
an input. The narrowest input of each south slice:

.. list-table:: Window of the narrowest south input, ps
   :header-rows: 1

   * - slice
     - input
     - setup, SS (R7)
     - hold, FF (R7)
     - window, R7 sign-off
     - window, 1.2 (R5 sign-off)
     - window, 1.1 (R2 sign-off)
   * - 4
     - ``addr[31]``
     - +8.0
     - +5.6
     - 13.6
     - 18.1
     - 41.7
   * - 5
     - ``addr[31]``
     - +9.9
     - +5.6
     - 15.4
     - 9.8
     - 42.2
   * - 6
     - ``addr[30]``
     - +9.3
     - +8.6
     - 17.9
     - 23.3
     - 41.8
   * - 7
     - ``addr[30]``
     - +7.9
     - +10.3
     - 18.2
     - 17.9
     - 41.8

The sign-off windows come from the per-endpoint tables of each run's
``lpm_top`` sign-off. 1.2's windows are 18 to 32 ps narrower than 1.1's:
the slices' table SRAMs are clocked 11 to 30 ps after the top's reference,
where in 1.1 they came before it, and the hold buffers that make up for it
at FF cost setup at SS (runs/release12.rst, W5 and W6). The port ECO on the
routed top buffers a south input for hold only while its setup at SS stays
above 7 ps, or above 2 ps where its hold is under 2 ps.
Three things set the window (run W1). The top's port buffer stands on both
the setup and the hold path, and its slow delay exceeds its fast one. The
check takes the reference register's clock late and the capturing SRAM's
or register's clock early at the slow corner, and the reverse at the fast
one. Inside the slice, hold buffers on the port-to-SRAM branch meet the
SRAM's 50 ps hold at the fast corner and take about twice as long at the
slow one. The north lookup inputs have 380 ps outside and keep 69.1 ps of
setup, and 8.3 ps of hold. Laid out anew, the slice and top have moved
these windows by 10 to 30 ps (trial T15 and run W4, runs/port_window.rst),
so any new layout of either level has its lookup windows checked again
before sign-off.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous. Each enters a
two-flop synchronizer in both clock domains, and every register behind them
resets synchronously. Hold each reset low for at least four periods of both
clocks, which is 40 ns with ``pclk`` at 10 ns, and keep both clocks running
while either reset is low. Outside resets either clock may stop; transfers
and commands then wait for it. A shorter pulse can be seen by one domain and
missed by the other. Drive each reset from a glitch-free source. The wire
from each reset pin to its first synchronizer stages is bounded to one core
period (952 ps), with no hold check, and R7 meets it with +888.7 ps
(``rst_n``) and +884.7 ps (``presetn``) at SS (1.2: +887.0 and +879.4 ps in
R5).

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - lookups
     - APB side and update engine
     - after release
   * - ``rst_n`` low
     - Every ``lookupP_req_ready`` falls at the fourth ``clk`` edge after
       the first edge e that samples the reset, so that no lookup is
       transferred at e+5, the first edge of reset state. Lookups in flight
       are dropped without a result. The tables in the SRAMs are kept.
     - STATUS.CORE_RESET rises. A command in progress ends as aborted
       (STATUS.ABORTED and DONE). A COMMAND write fails with
       ``apb_pslverr`` while STATUS.CORE_RESET is high. A table write that
       had already switched the tables stays switched, and a line write
       that had already been granted its bank has written its line.
     - ``lookupP_req_ready`` stays low for five ``clk`` edges after the
       release is first sampled.
   * - ``presetn`` low
     - Lookups continue.
     - ``apb_pready`` falls at the second ``pclk`` edge after the first
       edge e that samples the reset, so that no transfer completes at e+3,
       the first edge of reset state, and stays low. The APB registers
       return to their reset values. A command that the core side had already taken still
       completes, without DONE, and BUSY reads 1 until it ends; one that it
       had not yet taken is dropped. No new command can appear from the
       reset.
     - The third ``pclk`` edge after the release is first sampled is the
       first that accepts a transfer.

After an aborted table write, keep the lines of both chunks and repeat the
write until it ends normally, as :doc:`interface` explains under "When
requests meet".

APB port
--------

The update engine's registers sit behind a 32-bit APB port on ``pclk``
(100 MHz, asynchronous to ``clk``). The register map is in
:doc:`interface`. Once out of reset the port takes exactly two ``pclk``
cycles for every transfer and never inserts a wait state.

The block accepts a transfer at the first ``pclk`` edge that samples
``apb_psel`` high while ``apb_pready`` is low and the next edge is out of
reset. ``apb_penable`` is not read.
The address, direction and write data are therefore taken in the setup
cycle, where APB requires them to be valid already. ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are registers that are high or valid in
the access cycle only, and ``apb_prdata`` is 0 outside a read's access
cycle. ``apb_irq`` is a level, a register that follows IRQ_STATUS.DONE
and IRQ_ENABLE.DONE, and stays high until software clears DONE.

Because the enable is not read, the block does not check the protocol. A
master that holds ``apb_psel`` high after a transfer completes starts a new
transfer at the next edge. From the cycle before an APB reset's first
edge of reset state until the reset ends ``apb_pready`` stays low, so no
transfer completes at that edge, and a transfer in progress or arriving then
waits in its access cycle. It is accepted at the third ``pclk`` edge after
the release is first sampled and completes at the next, and its write
lands. Your APB fabric must allow that wait without a timeout.

Power
-----

The block's supply pins are VDD and VSS straps on M9, 1.6 um wide, running
the whole height of the die (T13). VDD straps stand at x = 5.125 + 6.25k um (142
straps) and VSS straps at x = 2.0 + 6.25k um (143 straps). Below them, M8
carries 1.6 um straps of each net every 5.4 um, M7 straps join the slices'
M6 supply straps, and M5, M2 and M1 reach the cells. The hand-off LEF gives
the M8 straps as supply pins too, and covers M1 to M7 with obstructions.

The drop figures assume the bumps that ``scripts/bumps.py`` placed over the
T13 layout, which R2's, R5's and R7's runs read too (``signoff/lpm_top_power.toml``). VDD and VSS bumps each repeat
every 50 um. Their rows alternate every 25 um, and each bump is a 16 um pad
that feeds the M9 straps under it at points 2 um apart. Over the block that
is 234 VDD bumps at x = 11.375 + 50i, y = 18.52 + 50j um and 234 VSS bumps
at x = 8.25 + 50i, y = 43.52 + 50j um (i = 0 to 17, j = 0 to 12), with 6,318
feed points on each net. The bumps are ideal sources at 0.7 V, so your
package and bump resistance are not included. If your bump map differs,
write the sources again and run the sign-off drop check before you rely on
the figures.

.. list-table:: Static IR drop against its shares of 3%, R7 (release 1.2's R5 in brackets)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - slice
     - 1.0%
     - 0.40% (0.34%)
     - 0.39% (0.36%)
     - R7 ``lpm_slice`` (1.2: R5)
   * - top, each slice as its own run's power
     - 2.0%
     - 0.88% (0.88%)
     - 0.91%, 6.39 mV (0.91%)
     - R7 ``lpm_top`` (1.2: R5)
   * - both levels, added
     - 3.0%
     - 1.28% (1.22%)
     - 1.30% (1.27%)
     -

Every power and drop figure here is an estimate, because the SRAMs have
only a typical model. Sign-off's power check, run on the workload at TT,
gives 949.4 mW for the block in R7 (``lpm_top``; 1.2: 947.7 mW in R5,
1.1: 949.0 mW in R2, 1.0: 1,000.5 mW in T13), of which each slice takes
117.2 mW (R7 ``lpm_slice``; 1.2: 117.0 mW) and the top's own cells 11.7 mW
(1.2: 11.6 mW). The twenty SRAMs of a slice take 109.2 mW of its 117.2 mW,
5.46 mW each on average, as in 1.0 and 1.1. That is the 2.5 mW that the slice's limits set for every macro
plus 2.96 mW from the SRAM model at the workload's activity. The 160 SRAMs
of the block thus take about 873 mW. At 0.7 V the block draws about 1.36 A
on each net in the workload, about 5.8 mA for each bump above. The bump
map is the one written over T13; the current top has the same outline and
supply straps.

Physical checks
---------------

R7's whole sign-off runs passed DRC and LVS on the slice and on both
revisions of the top. The DRC deck checks a random draw of windows: the
default draw covered 1,206 of the top's 6,030 windows, so about four fifths
of the block were not checked by it. It found no violation in the judged
rules, and 523,217 markers in the base revision (524,996 in the ECO
revision) in rules that stock ASAP7 blocks also break, which sign-off does
not judge. Your chip-level DRC will report those markers too. The slice's
run checked 110 of its 546 windows, with 45,197 such markers. A second draw with another seed on each
revision (run D4) brought the windows checked to 2,025 (base) and 2,028
(ECO) of the 6,030, and found no violation in the judged rules either. The
rest of the die has not been through the deck; run your chip-level DRC
on all of it.

Revisions
---------

Both revisions ship. They have the same outline, pins, slices, placement,
clock tree, constraints and register map, and sign-off's frozen check on
the ECO revision (R7) confirms that the ports, pins, pin order, outline,
placement and clock tree of the base are kept. The ECO revision adds 97
cells to the top and moves none (E41; 90 in 1.2's E38).

The ECO revision changes one rule at the ports. In the base revision a line
write takes its bank only in a cycle in which no pipeline requests it, so
under a hot bank it can wait without bound. In the ECO revision a line
write that has waited 16 cycles withholds its bank from the lookups for one
cycle and takes it. A lookup that needs that bank in that cycle waits one
cycle more, and lookups on the other seven banks are not affected. A line
write is then done at most 19 ``clk`` edges after the core side takes it.
:doc:`eco` gives the cycle rule.

The cost in lookup slots is at most one bank cycle for each line write that
finds no free cycle in its first 16. In the workload it is nothing:

.. list-table:: Workload on both revisions
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - sustained lookups per cycle, at least 2.5
     - 3.772
     - 3.772
   * - two-line search latency, at most 15 cycles
     - 12
     - 12
   * - run
     - R7 ``lpm_top``
     - R7 ``lpm_top_eco``

No line write in the workload waits 16 cycles, which is why both revisions
give the same figures. The ECO revision's ``hot_bank`` run, which hammers
each bank in turn while writing its lines, passed in R7's ``lpm_top_eco``
run, as it did in 1.0's run N1.

Both revisions of the current layout are signed off. R7 (runs/apb_reset_edge.rst)
gave SIGNOFF PASS at ``lpm_slice``, ``lpm_top`` and ``lpm_top_eco`` on S15,
T41 and E41. The ECO revision signs off with +8.7 ps of setup and +5.1 ps
of hold, a static drop of 0.91%, an estimate, and 97 cells added and none
moved against a limit of 300. On sign-off's extraction its clock reaches
the latest register at 639.1 ps (slow) and 477.7 ps (fast), with 53.4 ps of
skew across both levels (R7's own checks).

You select a revision by the files that you take:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO
   * - RTL
     - ``rtl/``
     - ``build/eco/tree/rtl/`` from ``make eco-tree``
   * - layout
     - ``build/lpm_top/`` from ``make top``
     - ``build/eco/layout/`` from ``make eco-layout``, on the base layout
   * - GDS
     - ``lpm_top.gds``
     - ``lpm_top_eco.gds``
   * - netlist
     - ``6_final.v``
     - ``lpm_top_eco_final.v``
   * - sign-off configuration
     - ``signoff/lpm_top.toml``
     - ``signoff/lpm_top_eco.toml``

Both use the slice's files in ``build/lpm_slice/`` and the same
constraints. ``make handoff`` writes a set for each revision, in
``build/handoff/lpm_top/`` and ``build/handoff/lpm_top_eco/``, so you select a
revision by the folder that you take. Each set holds the routed database,
the GDS, a LEF abstract, Liberty views and SPEF at the slow, typical and fast
corners from sign-off's extraction, the netlist, the SDC of both modes, the
sign-off configuration and a MANIFEST with the SHA-256 of every source. The
files have the same names in both sets, and ``make handoff-check`` reads
each set back. The Liberty views rest on the typical-only SRAM model, so
their timing is an estimate.

The ID register reads 0x4C504D01 in both revisions, so software cannot tell
them apart from the block, and the chip must record which one it carries.

Not run
-------

Neither revision was timed at the chip level with your pipelines, and the
abstract was not tried in a chip placement. The Liberty views leave out the
exceptions given with ``-through`` or ``-to`` (the reset pins' maximum
delays and false paths and the update bus's multicycle path), so those arcs
are tighter in the views than in the block's own sign-off. Of the changes that could widen the south lookup
window, listed in runs/port_window.rst, only a delay on the slice's
read-macro branch was tried (trial T15), and it was not adopted.
