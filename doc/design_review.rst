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
     - Both resets are synchronized in both domains, and ``apb_pready`` stays
       low until the APB logic is out of reset.
     - The sign-off crossing check, and runs ``apb_reset`` and
       ``core_reset`` with an access in the first cycle after each reset.
     - The crossings check and gate-level ``apb_reset`` and ``core_reset`` on
       the final netlists in R1 ``lpm_top`` and R1 ``lpm_top_eco``: pass.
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
