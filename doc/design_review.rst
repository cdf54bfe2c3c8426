Design review findings
======================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each
finding below has its failing case, its severity, the fix now in the
specification, the test or run that covers it, and that test or run on the
final netlists of both revisions in the clean rebuild R1 (runs/rebuild.rst).
Runs are those of :doc:`verification`, and their results are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 25 16 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - final netlists of both revisions
   * - DR1
     - high
     - The issue scheduler re-issued the context it was showing. One depth-2
       lookup in an idle slice won bank 3 at E2 and again at E3, compared its
       root line twice and returned two results with one tag. An empty
       request register also never loaded.
     - A context leaves its ready vector when it is loaded, and the register
       keeps it until it wins. An empty or granted register loads the next
       ready context.
     - Run ``depths`` (one result for each tag, checked by the testbench) and
       the model's assertion that no context is in a vector and in the
       register at once.
     - Gate-level ``depths`` on the final netlists in R1 ``lpm_top`` and R1
       ``lpm_top_eco``: pass.
   * - DR2
     - high
     - DRAINED could read 1 while old lookups ran. The APB copy kept the
       previous drain's 1 for 20 to 30 ns after a table command,
       ``drain_busy`` came back through registers that still held the value
       from before the write, and a lookup at W-1 that waited for a hot bank
       then read a line that software had already rewritten.
     - A table write stays busy until its drain ends. The core side samples
       the drain only from W+3, the return depth of ``drain_busy``, and only
       contexts still in use after W are marked old.
     - Run ``drain``: a table write at peak load, a STATUS read in the next
       transfer and an immediate rewrite of an old line, with every hop
       checked.
     - Gate-level ``drain`` on the final netlists in R1 ``lpm_top`` and R1
       ``lpm_top_eco``: pass.
   * - DR3
     - medium
     - Throughput depended on where software put chunks. Roots aligned to 16
       lines all fell in bank 0 and capped the block at 0.87 lookups per
       cycle.
     - The bank is g[2:0] folded with the higher line bits.
     - Run ``workload``, whose chunk roots are aligned to 16 lines.
     - Gate-level ``workload`` on the final netlists in R1 ``lpm_top`` and R1
       ``lpm_top_eco``: pass, 3.772 lookups per cycle on both.
   * - DR4
     - high
     - An APB reset alone during a command taken by the core let the update
       bus carry the reset values and then newly staged data into the line,
       and the old write's completion answered the next command.
     - The core side copies the staged address and data when it takes a
       command. After an APB reset, BUSY follows the synchronized hold level.
     - Run ``apb_reset``: an APB reset while a line write waits on a hot
       bank, then new staging and a command, checking the written line and
       each BUSY read.
     - Gate-level ``apb_reset`` on the final netlists in R1 ``lpm_top`` and
       R1 ``lpm_top_eco``: pass.
   * - DR5
     - high
     - Each reset was synchronized only in its own domain, yet reached the
       other. An APB write in the first cycle after ``presetn`` rose completed
       OKAY while its register was still in reset, so it was lost.
     - Both resets are synchronized in both domains, and ``apb_pready`` is
       low from the cycle before the first edge of APB reset state until
       the APB logic is out of reset, so that no transfer completes at that
       edge and a transfer in progress waits through the reset.
     - The sign-off crossing check, runs ``apb_reset`` and ``core_reset``
       with an access in the first cycle after each reset, and run
       ``gated_reset``, whose staging writes run back to back into APB
       resets.
     - The crossings check and gate-level ``apb_reset`` and ``core_reset`` on
       the final netlists in R1 ``lpm_top`` and R1 ``lpm_top_eco``: pass.
       ``gated_reset`` on the RTL of both revisions in R7: pass.
   * - DR6
     - medium
     - The core reset asserted asynchronously into nine synchronous
       pipelines, so slices could enter reset one edge apart and split a
       table write between the copies.
     - The core reset is synchronized on assertion too and reaches every
       core register through pipelines of equal depth.
     - Run ``table_reset``: a core reset during a table write, then lookups
       of that /12 from all eight pipelines.
     - Gate-level ``table_reset`` on the final netlists in R1 ``lpm_top`` and
       R1 ``lpm_top_eco``: pass.
   * - DR7
     - high
     - The bank read missed its cycle. From slice 0's farthest range pair to
       the crossbar register at the middle of the spine is 650 to 690 um, so
       SRAM, wire and two 8:1 muxes took 700 to 840 ps. The bank register to
       SRAM address path had no budget.
     - The slice registers its read data after the pair mux. The direct load
       into the request register and the result register keeps the idle
       two-line latency at 12. Both paths have budget lines.
     - Placed timing at the slow corner on slice 0's farthest pair and the
       spine, recorded in runs/.
     - The slack checks of R1 ``lpm_slice``, ``lpm_top`` and ``lpm_top_eco``
       and R1's flat timing of both revisions: pass.
   * - DR8
     - high
     - Clock insertion had no margin. A split of 280, 170 and 170 ps came to
       651 ps after the 5% derate, and slice 3's farthest flop to about
       700 ps.
     - A trunk and H-tree on double-width M7 and M6, a split of 240, 150 and
       200 ps, and a trial clock tree on the slice before the top's tree.
     - The project's insertion-delay script on the flat clock network at
       the slow corner, from the first clock tree on.
     - R1's flat clock report of both revisions on sign-off's parasitics:
       648.2 and 648.4 ps at the slow corner, against 650.
   * - DR9
     - medium
     - Skew drifted between corners. Top registers took 340 ps of matching
       delay from cells at the H-tree root while slices took wire and their
       own tree, a 53 ps gap at the fast corner.
     - Top registers hang from the H-tree's ends through branches like a
       slice's own tree. Each level holds 45 ps at both corners.
     - The project's skew script at the slow and fast corners, across both
       levels.
     - R1's flat clock report of both revisions at the slow and fast corners:
       32.8 ps across both levels, top registers at most 32.3 ps.
   * - DR10
     - medium
     - The testbench would overrun its 40 s on netlists. Loading all 1,024
       table words over APB takes 129,000 to 183,000 core cycles before the
       first lookup, and the testbench may not reach inside the design.
     - Small tables of shared chunks that cover every bank evenly. Only the
       workload run and the APB runs keep ``pclk`` at 10 ns.
     - Run times on RTL and on both netlists, kept in runs/.
     - Gate-level runs of all ten tests on the synthesized and final netlists
       in R1 ``lpm_top`` and R1 ``lpm_top_eco``, with their times in each
       run's report.
   * - SR1
     - high
     - A table write reported as aborted may already have switched the table.
       A core reset that arrives during the drain, after edge W, ends the
       command as aborted while the new entry is live. Software that reads
       "aborted" as "nothing changed" frees the new chunk's lines and later
       rewrites them, and lookups return wrong next hops.
     - The interface states that an aborted table write may have taken
       effect. Software keeps the lines of both chunks and repeats the table
       write until it ends normally before freeing either.
     - Run ``table_reset``: a core reset after W ends the command as aborted,
       lookups then return the new chunk's hops, and the repeated write ends
       normally.
     - Gate-level ``table_reset`` on the final netlists in R1 ``lpm_top`` and
       R1 ``lpm_top_eco``: pass.

The review also found sound: the data formats and address arithmetic, line
16,383 and the modulo-16,384 wrap, key 0xFFFFF, table word 1023, the ready
drop before a table write, repeated table writes, the result queue's size,
CONTEXTS 16 and 96, the ECO's size and its one gate on the allocation loop,
the slice's area and pin counts, the top's outline and channels, the spine's
track count, routing over the macros, the lookup port paths, the IR split and
the SLVT share.

Release 1.1
-----------

The release 1.1 plan (clock gating and the 236-bit returned line, see
:doc:`spec`, Clock gating) was reviewed twice against the requirements: once
with release 1.0's sign-off figures (PR1 to PR4), and once more on the plan
and specification alone (RR1 to RR11). Each finding has its failing case,
its fix and the test or run that covers it. Results on the 1.1 layouts are in
runs/clock_gating.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 25 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - PR1
     - high
     - Gating the request register put ``bank_grant`` on a gate's enable. A
       grant at the end of the 650 to 790 ps allocation loop then meets the
       gate's enable setup (29 to 50 ps at SS) one cell ahead of the flops,
       in place of a 20 to 25 ps select and flop setup, and costs the loop 30
       to 45 ps.
     - No enable depends on ``bank_grant`` or another late input. The
       request register and every group that a grant loads or clears stay
       ungated.
     - Setup of the allocation loop in the 1.1 slice and top against 1.0's,
       in runs/clock_gating.rst.
   * - PR2
     - high
     - The SLVT share rose over 32%. The slice had 14,236 SLVT cells of
       44,908 (31.7%), and the hold multiplexers that gating removes are
       mostly LVT and RVT.
     - SLVT cells with slack go back to LVT after the placement's repair and
       after global routing's.
     - The SLVT share of the synthesized, placed and final netlists of both
       levels.
   * - PR3
     - medium
     - With each enable only the load term, a synchronous reset never
       reaches a gated register. A staging register written with
       0x12345678, then ``presetn`` alone, then a read in the first access
       after it, returns 0x12345678. Equivalence cannot see it.
     - Each enable is the load term or its domain's synchronous reset.
     - Run ``gated_reset`` (fails on an RTL copy without the reset terms),
       the locked reset runs, and the four-state gate enable check.
   * - PR4
     - low
     - The dropped bits remove 20 read data flops in each slice and 160
       crossbar flops at the top, so a chain length from 1.0 is wrong in the
       scan flush, the floorplan and scan check and the ECO's splice.
     - Chain lengths are read from the 1.1 stitched layout.
     - The scan flush of every chain of both 1.1 revisions.
   * - RR1
     - high
     - An ``ICGx2`` driving a 46-flop group sees about 22 fF of clock pins,
       61 to 65 ps at SS and over the 60 ps clock slew limit at TT; the
       wide groups (236 to 282 flops) exceed the cell's 92 fF limit.
     - The wrapper holds ``ICGx8DC``, and the tree builder buffers below a
       gate where its load needs it. Trial G2 compared five gate sizes on one
       placement.
     - Sign-off's electrical and clocks checks on the 1.1 layouts.
   * - RR2
     - high
     - Insertion stood at 648.2 ps against 650 ps, and a gate that adds a
       level to every gated branch breaks it.
     - The gate takes a level's place, at the largest drive; insertion is
       measured flat at SS and FF against 1.0 and kept listed if gating
       cannot meet it.
     - The flat clock report on sign-off's parasitics.
   * - RR3
     - high
     - An ECO flop hung on a gated leaf ticks only when that gate opens. On
       the update engine's copy leaf the wait counter never reaches 16, and
       a starved line write waits without bound.
     - The ECO script only takes leaves with no clock gate on their way to
       ``clk``.
     - The ECO's layout log, its equivalence proof and its ``hot_bank`` run
       on the final netlist.
   * - RR4
     - medium
     - A child row and a queue push are written one edge after they arrive;
       without a bypass the next request reads the old row and the head an
       old hop.
     - Both bypasses have been in the RTL since 1.0, and gating keeps them.
     - Runs ``depths``, ``mixed``, ``hot_bank`` and ``workload``.
   * - RR5
     - medium
     - The SLVT budget left out the gates themselves and the tree's SLVT
       buffers.
     - The recovery counts every standard cell, gates and tree included, and
       aims at 29% at placement and 31% after global routing.
     - As PR2.
   * - RR6
     - medium
     - The locked cases leave no room for a run that reads the gated
       registers after each reset.
     - New runs come from the case generator; the ten locked runs stay.
     - Run ``gated_reset``.
   * - RR7
     - medium
     - A staging write now lands one ``pclk`` edge later, so its data stand
       one period less before a command can be accepted.
     - The crossing is bounded to one core period in the constraints, and
       the data stand at least 10 ns before the command's accept edge and two
       core edges more before the copy.
     - Sign-off's crossing and timing checks; every line and table write in
       the runs stages its last register in the transfer before its command.
   * - RR8
     - medium
     - ``apb_pwdata`` is taken at the edge that ends the access phase, after
       which the master may change it, so hold into the staging registers
       matters.
     - The APB inputs keep a minimum input delay of 0, so hold is checked and
       repaired at that edge; the testbench drives the APB inputs half a
       period away from the rising edge.
     - Hold at FF in sign-off's timing; every APB run on RTL and netlists.
   * - RR9
     - medium
     - An ECO laid into a 1.0 top would differ in thousands of cells.
     - The ECO's patches apply to the 1.1 sources, and its layout starts from
       the routed 1.1 top.
     - The ECO's cell count and frozen check.
   * - RR10
     - low
     - The SRAM model's power dominates the block, so a saving in registers
       and the tree can vanish in the total.
     - Power is compared by kind (SRAMs, registers, clock tree, other) for
       the block, a slice and the top's own cells; SRAM figures are estimates.
     - The before-and-after record in runs/.
   * - RR11
     - low
     - Three groups of eight flops or more were in neither list, and the
       text on the gate's place in the tree disagreed.
     - The specification lists every group left ungated with its reason.
     - This document and :doc:`spec`.

Release 1.2
-----------

The release 1.2 plan (the clock structure of :doc:`spec`, Clock gating and
Clocking, and the pin contract of :doc:`integration`) was reviewed twice
against the requirements: once with release 1.1's figures (R12-1 to R12-5),
and once more, after the specification took the plan, on the requirements
and the plan alone (R12-6 to R12-11). Results on the 1.2 layouts are in
runs/release12.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 25 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12-1
     - high
     - The insertion budget did not add up: it gave the stage above the taps
       60 ps and named no change there, while in T27 the slice clock pins
       came up to 462.8 ps, 73 ps after the columns, and the slices' latest
       register at 646.9 ps.
     - Each slice clock pin hangs on its column's net, outside every tap net.
       Budget 390 + 60 + 185 = 635 ps.
     - The flat clock report on sign-off's extraction of both revisions,
       split at the columns, the slice pins and taps, and below.
   * - R12-2
     - medium
     - Every clone broke the four-state gate check, which expected exactly
       181 gates a slice and 19 at the top.
     - The check takes every count from the package parameters.
     - ``make check-reset`` on both revisions, and its fault target with a
       slice netlist that holds one gate more than the parameters give.
   * - R12-3
     - high
     - The allocation loop and the ECO lose the late capture clock that gave
       them margin: the top's allocators capture 16 to 22 ps earlier once
       their tap is no longer held back.
     - The slice's request output budget is 790 ps (770 in 1.1), and the
       ECO revision is timed flat on 1.2's clock.
     - Worst setup on the loop at both levels and in the ECO revision,
       against R2's.
   * - R12-4
     - medium
     - The flow's clock extraction reads the top's clock much faster than
       sign-off's, so a 10 ps reserve is smaller than what the flow cannot
       see.
     - Reserve 15 ps. The tap trees are estimated on M5's RC, and the
       flow's and sign-off's insertion of the same layout are compared.
     - The side-by-side figures in runs/release12.rst.
   * - R12-5
     - low
     - Trial O11 narrows the macro channels, a floorplan change, and cost
       19.5 ps in the slice and 44.9 ps at the top.
     - Only trial O8 is laid out again.
     - The overflow items restated from the 1.2 layouts.
   * - R12-6
     - high
     - Tightening the request budget by 20 ps changes no path if the slice
       still has slack against it; the loop then keeps 1.1's slice side and
       loses the capture shift at the top.
     - The request registers and their path to ``bank_req_*`` are taken to
       SLVT in the slice. A budget of 825 ps, which forces the ECO's share,
       missed by 10.4 ps even in SLVT, and 790 ps met or missed by 2 ps
       between layouts; the request registers' own leaf buffer is sized up
       after the tree so that they launch about 10 ps earlier, the budget is
       790 ps, and the loop is judged by flat timing of both revisions.
     - Flat setup of the loop at SS on both revisions, against R2's.
   * - R12-7
     - medium
     - Moving the top's registers against the slices shifts every interface
       between the levels, not only the allocation ports. The south lookup
       inputs, whose window was 42 ps in 1.1, are the tightest.
     - Each tap is padded to its slice's mean register arrival from the
       slice's own view, and the lookup windows are measured again. The
       hold-hop ECO buffers a slice input short of hold only while its setup
       at SS keeps 7 ps.
     - Flat setup at SS and hold at FF in both modes on every interface,
       and the south lookup windows, on both revisions.
   * - R12-8
     - medium
     - Padding only by whole 30 ps buffers leaves taps up to 30 ps apart,
       which with a slice tree's spread breaks the 45 ps top skew limit.
     - Whole pads to within half a pad, then the tap buffer's threshold
       flavor that ends nearest, within about 5 ps in the flow's estimate.
     - Top register skew at SS and FF in the flat clock report.
   * - R12-9
     - medium
     - The reserve of 15 ps is less than the ECO's leaves (3.7 ps) and the
       extraction swing (13.7 ps) added together.
     - The ECO revision's insertion is measured, not assumed, and both
       revisions are judged against 650 ps.
     - The flat clock report of the ECO revision.
   * - R12-10
     - medium
     - Hanging the slice pins on the columns moves every slice register
       earlier against the top's mean, which the lookup port delays count
       from.
     - The taps are padded to the slices' mean, so the top's mean follows
       the slices.
     - The south lookup windows and flat lookup timing at both corners.
   * - R12-11
     - low
     - The stated rule (every group over 30 flops split) did not match the
       gate counts, and nothing checked the levels below a gate after the
       tree was built.
     - The specification states which groups are split and gives the counts
       as formulas. The flat clock report fails a gate with more than one
       buffer level below it.
     - The flat clock report of both revisions, and its fault case with a
       buffer level added below one gate.
