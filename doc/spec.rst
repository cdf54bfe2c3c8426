Bundoran-LPM specification
==========================

Bundoran-LPM is the IPv4 route lookup engine of the forwarding ASIC. It
serves the chip's eight ingress pipelines, one lookup slice each, and runs at
1.05 GHz on the ASAP7 kit. The block is built at two levels. ``lpm_slice`` is
hardened once and placed eight times, each copy with its twenty SRAMs.
``lpm_top`` holds the eight slices, the bank allocators, the request and
response crossbars, the update engine and the control registers.

This document is the specification of both levels: the data structures, the
ports, the cycle-level behaviour that the reference model implements, the
clocks and resets, the floorplan and the budgets. What software and the
pipelines see at the ports is in :doc:`interface`.

Data structures
---------------

A lookup key is a 32-bit destination address. Its top twelve bits index the
4,096-entry direct table, of which every slice keeps a full copy. A table
entry is 32 bits wide.

.. list-table:: Direct table entry
   :header-rows: 1

   * - bits
     - next hop (bit 31 = 0)
     - chunk (bit 31 = 1)
   * - 11:0
     - next-hop index
     -
   * - 13:0
     -
     - root line, a global line number
   * - 15:14
     -
     - depth minus one (1 to 4 lines)

Bits of an entry that the table does not name are ignored.

A range line is 256 bits and holds eight 32-bit fields. Field j occupies line
bits 32j+31 to 32j, with its 20-bit lower bound in field bits 31:12 and a
12-bit value in bits 11:0. The search key is the low 20 bits of the
destination. In each line the slot is the highest-numbered field among 1 to 7
whose lower bound is at most the key, or 0 when there is none, so field 0's
bound is never compared. Software keeps the bounds of a line in
non-decreasing order, and the slot is then the number of fields 1 to 7 whose
bound is at most the key. The hardware picks the highest field rather than
counting, which saves about five gate levels on the compare path. In an inner line the value of
the slot is a child offset, and the next line is the root line plus that
offset, modulo 16,384. In the last line of the search the value is the next
hop. A search reads as many lines as the chunk's depth.

There are 16,384 lines, 2,048 in each slice's range bank. Global line g is
stored at row g[13:3] of bank

   bank(g) = g[2:0] ^ g[5:3] ^ g[8:6] ^ g[11:9] ^ {1'b0, g[13:12]}

The fold keeps any eight aligned lines in eight different banks, and spreads
chunk roots over the banks wherever software places them. Bank b is the range
bank of slice b. In a bank, row bits 10:8 select one of eight macro pairs and
row bits 7:0 the word. The even macro of a pair holds line bits 127:0 and the
odd one bits 255:128.

In the direct table, entry i is held in macro i[11:10], word i[9:2], 32-bit
lane i[1:0] (lane k is word bits 32k+31 to 32k). The table is written a whole
128-bit word, four entries, at a time. A table word index w (0 to 1023)
selects macro w[9:8] and word w[7:0].

Memories
--------

Every SRAM is the kit's single-port 256 x 128 macro ``fakeram_256x128``
behind the wrapper ``lpm_sram_256x128``. A read at a rising edge with chip
enable high presents the word during the next cycle. Its output is not defined
in a cycle after an edge at which it was not enabled, so the design selects
only the outputs of macros that were read. A write at an edge replaces the
word, and no read of the same macro happens at that edge.

.. list-table:: Memories of one slice
   :header-rows: 1

   * - use
     - macros
     - instances
   * - direct table
     - 4
     - ``u_table.u_sram_0`` to ``u_sram_3``
   * - range bank, pair p (p = 0 to 7), even and odd
     - 16
     - ``u_bank.u_sram_<2p>``, ``u_bank.u_sram_<2p+1>``

The macros' timing rests on a typical-only model, so every SRAM figure in
this document and in runs/ is an estimate.

Ports
-----

Top level, ``lpm_top``
~~~~~~~~~~~~~~~~~~~~~~

P is the pipeline number, 0 to 7.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``clk``
     - in
     - 1
     -
     - west, at the southwest corner
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
   * - ``pclk``
     - in
     - 1
     -
     - west
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - west
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - west
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
   * - ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - 1 each
     - ``pclk``
     - west
   * - ``lookupP_req_valid``
     - in
     - 1
     - ``clk``
     - north for P 0-3, south for P 4-7
   * - ``lookupP_req_addr``
     - in
     - 32
     - ``clk``
     - as above
   * - ``lookupP_req_tag``
     - in
     - 10
     - ``clk``
     - as above
   * - ``lookupP_req_ready``
     - out
     - 1
     - ``clk``
     - as above
   * - ``lookupP_rsp_valid``
     - out
     - 1
     - ``clk``
     - as above
   * - ``lookupP_rsp_hop``
     - out
     - 12
     - ``clk``
     - as above
   * - ``lookupP_rsp_tag``
     - out
     - 10
     - ``clk``
     - as above
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - west
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19 each
     - ``clk`` or ``pclk`` in ``shift``
     - west

Scan chain k of slice s uses ``scan_in[2s+k]`` and ``scan_out[2s+k]`` (k = 0
or 1). Bits 17:16 are the top's two core chains and bit 18 its APB chain.

Slice, ``lpm_slice``
~~~~~~~~~~~~~~~~~~~~

The places are drawn with the slice unmirrored. The lookup ports are the
top's without the pipeline number.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - place
   * - ``lookup_req_valid``, ``lookup_req_addr``, ``lookup_req_tag``
     - in
     - 1, 32, 10
     - north edge, middle
   * - ``lookup_req_ready``
     - out
     - 1
     - north edge, middle
   * - ``lookup_rsp_valid``, ``lookup_rsp_hop``, ``lookup_rsp_tag``
     - out
     - 1, 12, 10
     - north edge, middle
   * - ``bank_req_valid``, ``bank_req_bank``, ``bank_req_row``
     - out
     - 1, 3, 11
     - south edge, east end
   * - ``bank_grant``
     - in
     - 1
     - south edge, east end
   * - ``range_en``, ``range_we``, ``range_row``
     - in
     - 1, 1, 11
     - south edge
   * - ``range_rdata``
     - out
     - 236
     - south edge
   * - ``line_data``
     - in
     - 236
     - south edge
   * - ``update_wdata``
     - in
     - 256
     - south edge
   * - ``table_we``, ``table_word``
     - in
     - 1, 10
     - south edge
   * - ``drain_busy``
     - out
     - 1
     - south edge
   * - ``clk``
     - in
     - 1
     - middle of the south edge
   * - ``rst_n``
     - in
     - 1
     - south edge; synchronous, from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - south edge
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - south edge

Every slice output is driven by a register, except ``scan_out`` before the
chains are stitched (tied low in the RTL).

Cycle-level behaviour
---------------------

Edges are rising edges of ``clk``. A register "loaded at edge t" holds its new
value during cycle t, the time from edge t to edge t+1, and a signal "sampled
at edge t" is the value it has during cycle t-1. S(t) is the state after edge
t. Edges of a lookup are counted from E0, at which ``lookup_req_valid`` and
``lookup_req_ready`` are both sampled high.

.. list-table:: Two-line search in an idle block
   :header-rows: 1

   * - edge
     - what happens
   * - E0
     - The transfer. The direct-table macro captures the address from the
       port, the input register takes the key and tag, and the lowest-numbered
       free context is assigned.
   * - E1
     - The entry is decoded. A next hop loads the result path. A chunk's root
       request is loaded into the request register, and the allocator sees it
       during cycle E1.
   * - E2
     - The grant came back during cycle E1. The bank register at the middle of
       the spine captures the winning row.
   * - E3
     - The bank's SRAM pair captures the row.
   * - E4
     - The bank's slice registers the read data after its pair mux.
   * - E5
     - The response crossbar register at the middle of the spine captures the
       line.
   * - E6
     - The requesting slice compares the line with the key. The child request
       is loaded into the request register.
   * - E7 to E10
     - The second line's grant, row, read and crossbar transfer, as E2 to E5.
   * - E11
     - The last line's compare loads the result register.
   * - E12
     - ``lookup_rsp_valid`` is sampled high with the lookup's tag.

Latency is the number of edges from E0 to the first edge at which
``lookup_rsp_valid`` is sampled high with that lookup's tag. In an otherwise
idle block it is 2 for a next hop from the table and 2 + 5d for a chunk of
depth d, so 12 for a two-line search, against the limit of 15. A line round
trip is five cycles, from one load of the request register to the compare
that loads it again. Lines return exactly four edges after their grant, so
neither crossbar ever stalls, and each slice receives at most one line a
cycle.

Contexts and ready
~~~~~~~~~~~~~~~~~~

Each slice owns ``CONTEXTS`` contexts, numbered from 0. ``CONTEXTS`` is a
constant of the package ``lpm_pkg`` and may be set from 16 to 96; it is 60
in both revisions. A context
holds the key (address bits 19:0), the tag, the root line, the depth, the
level (lines already compared), the current line and an old flag. A context
is in use from its transfer edge up to the edge at which its result loads the
result register, where it is freed. The transfer at edge t takes the
lowest-numbered context that is free in S(t-1).

``lookup_req_ready`` is a register. At edge t it is loaded with 1 exactly when
the slice is out of reset at t and at t+1 (its ``rst_n`` port is sampled high
at t), at least one context is free in S(t), and ``table_we`` is not sampled
high at t (a table write falls on edge t+1).

Direct table
~~~~~~~~~~~~

At a transfer edge the macro ``addr[31:30]`` captures word ``addr[29:22]``,
and the lane ``addr[21:20]`` is kept. During the next cycle the entry is
decoded. At that next edge a next-hop entry gives a table result with hop
``entry[11:0]``, and a chunk entry makes the context ready for its root line,
with level 0, depth ``entry[15:14] + 1`` and current line ``entry[13:0]``.

A table write reaches the slice as ``table_we`` high for one cycle with
``table_word``. At the edge W-1 at which ``table_we`` is sampled high, the
slice registers the word index. At edge W the macro ``table_word[9:8]`` writes
word ``table_word[7:0]`` with ``update_wdata[127:0]``, and no transfer happens
at W because ``lookup_req_ready`` is low during cycle W-1. A transfer at W-1 or
earlier reads the old entry, and one at W+1 or later reads the new one.

At W every context that is in use in S(W) gets its old flag. A context's old
flag is cleared when it is freed. ``drain_busy`` is a register loaded at every
edge with the OR of the old flags before that edge, so that at edge t it holds
the OR of the flags in S(t-1).

Issue scheduler
~~~~~~~~~~~~~~~

A context becomes ready for a line when its entry is decoded (the table's
ready) or when a compare yields a child (the comparator's ready). The slice
keeps one ready vector of contexts for each bank and one request register. The
request register drives ``bank_req_valid``, ``bank_req_bank`` (the bank of the
current line) and ``bank_req_row`` (line bits 13:3).

At edge t the register may load when it was empty in S(t-1), or when it held a
request and ``bank_grant`` is sampled high at t. When it may load:

1. If any ready vector holds a context in S(t-1), it loads the next one: banks
   are taken in order from the bank after the last bank loaded, and within
   that bank contexts in order from the one after the last context loaded for
   that bank. The context leaves its vector.
2. Otherwise, if the comparator's ready arrives at t, that context is loaded
   directly.
3. Otherwise, if the table's ready arrives at t, that context is loaded
   directly.
4. Otherwise the register becomes empty.

Every ready that arrives at t and is not loaded directly enters its bank's
vector at t. When the register cannot load, it keeps its request. The last
bank, and the last context of the bank loaded, change at every load, from any
source. After reset the last bank is 7 and every bank's last context is
``CONTEXTS - 1``, so the first pick starts at bank 0, context 0. A pointer for
each bank bounds the wait of a context behind the others of its bank. With one
pointer shared by all banks, the workload's longest latency was 1,700 cycles
at saturation. With one for each bank it is 745. A context is never in a vector and in the request
register at once (DR1), and at most one request of a slice is in flight at a
time per context.

The successor in step 1 depends only on S(t-1), so it is computed during the
cycle before the edge and the grant only selects.

Bank allocation and the bank read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a round-robin allocator over the eight slices at the middle of
the spine. During a cycle it sees the request registers of every slice whose
``bank_req_bank`` names it. The winner is the first requesting slice in order
from the slice after the bank's pointer, and ``bank_grant`` of that slice is
high in the same cycle. At the grant edge the pointer moves to the winner, so
the next search starts at the slice after it; pointers reset to slice 7. A
pending line write of the update engine is granted the bank only in a cycle in
which no slice requests it.

At the grant edge G the bank register captures the row, the winner and
whether it is a write. During cycle G the bank register drives ``range_en``,
``range_we`` and ``range_row`` of the bank's slice, whose pair
``range_row[10:8]`` captures word ``range_row[7:0]`` at G+1, writing
``update_wdata`` for a line write. At G+2 that slice's read data register
takes the pair's 256 bits. At G+3 the response crossbar register of the winner
captures the line, and at G+4 the winner compares it.

Compare
~~~~~~~

At a compare edge the context's level is one less than its depth for the last
line. The slot and the value are taken from the line as in the data
structures. The last line gives a line result with the value as the hop.
Otherwise the current line becomes the root plus the value, modulo 16,384,
the level rises by one, and the context is the comparator's ready for that
line's bank.

Results
~~~~~~~

Results leave through a queue with two write ports and one read port, and the
result register drives ``lookup_rsp_valid``, ``lookup_rsp_hop`` and
``lookup_rsp_tag``. At edge t the result register loads the head of the queue
if the queue holds a result in S(t-1), else the line result of edge t, else the
table result of edge t, else nothing, in which case valid, hop and tag are 0.
The results of edge t that it does not load are queued, the line result ahead
of the table result. The context of the result that it loads is freed at t.
Results carry no backpressure, and the queue needs no more entries than there
are contexts.

Top level
---------

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` is sampled by a two-flop synchronizer on ``clk`` and leaves it
through one more flop. A register at the middle of the spine carries it to the
eight slices, each of which registers it once at its port, and to the top's
core logic through two registers of its own. An edge e at which the first
synchronizer flop samples ``rst_n`` low is followed by reset state in every
core register from edge e+5, and likewise on release: the first edge of normal
operation is e+5 after the edge e that first samples ``rst_n`` high. The
registers use this reset synchronously.

``presetn`` is sampled by a two-flop synchronizer on ``pclk`` and leaves it
through one more flop, whose low output resets the APB registers at every
``pclk`` edge: reset state from edge e+3 after the first sampling edge e. Each
raw reset is also synchronized into the other domain by two flops: ``rst_n``
into ``pclk`` (the APB side's view of the core reset) and ``presetn`` into
``clk`` (which clears the core side's command synchronizer). Synchronizer
flops have no reset and stay out of the scan chains.

Each reset must be held low for at least four periods of each clock, so that
both domains see it.

Request and response crossbars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request crossbar is the eight allocators with their bank registers. The
bank register of bank b feeds the ``range_*`` inputs of slice b. The top delays
the winner and a valid read bit of each bank register by two more edges, to
G+2, to select for each slice the bank whose read data returns to it. At G+3
the response crossbar register of slice s captures ``range_rdata`` of that
bank and drives ``line_data`` of slice s. A response crossbar register that
has no line to capture keeps its value.

A returned line leaves out field 0's lower bound, which no compare reads.
The bank's pair mux drops line bits 31:12, so the read data register,
``range_rdata``, the response crossbar and ``line_data`` carry 236 bits: line
bits 255:32 in bits 235:12 and line bits 11:0 in bits 11:0. The SRAM words,
line writes and the update bus keep all 256 bits.

Update engine
~~~~~~~~~~~~~

The update engine has an APB side on ``pclk`` and a core side on ``clk``.
Software stages a line (eight data registers and a line address) or a table
word (four data registers and a word index) and then writes a command. The
APB side raises its request level, which the core side synchronizes with two
flops. At the edge T at which the synchronized request is high, the core side
is idle and has not taken this request yet, it takes the command and copies
the operation, the staged address and the eight data registers. The staged
registers cannot change while the command is pending, because writes to them
fail while BUSY is high, so the copy is a qualified crossing.

The copy drives a register at the middle of the spine at T+1, and that
register is ``update_wdata`` of every slice for as long as the command lasts.
It loads a new value only at T+1, and every SRAM write that uses it comes at
T+3 or later, so the path from it to the slices' pins is timed over two
cycles. An assertion in the core side fails any run in which the register
loads a new value at an edge that a write edge follows. Inside the slice the
bus keeps a one-cycle budget of 520 ps, so the slice's timing view holds an
ordinary setup arc and the top does not count the second cycle twice.

A line write to line g loads the line-write request at T+1. The allocator of
bank(g) sees it from cycle T+1 and grants it at the first edge G at or after
T+2 that follows a cycle in which no slice requests that bank. At G the bank
register captures row g[13:3] as a write, the request is cleared, and the
pair writes at G+1. The command is done at G+1.

A table write of word w loads a register with ``w`` and a valid bit at T+1,
and a register at the middle of the spine at T+2, which drives ``table_we``
and ``table_word`` of all eight slices during cycle T+2. Every slice samples
it at T+3, so every copy changes at the same edge W = T+4. The core side then
samples the spine's drain register, which holds the OR of the eight
``drain_busy`` outputs of the cycle before, at every edge from W+3 on, the
first of which reflects the old flags in S(W). The command is done at the
first such edge at which the drain register was 0. A table write therefore
stays busy until its drain ends.

The copy holds the operation, the address (LINE_ADDR for a line write,
TABLE_WORD for a table write) and DATA0 to DATA7. A line-write grant leaves
the bank's round-robin pointer where it was.

The core side keeps a busy flag, set at T and cleared at the done edge, and a
taken flag, which is loaded at every edge with the synchronized request AND
(taken OR take), so it clears at the first edge that samples the synchronized
request low. The hold level is busy OR (taken AND the synchronized request).
It is synchronized into ``pclk`` by two flops. At every ``clk`` edge at which
the synchronized APB reset is active, both request synchronizer flops load 0.
The core reset clears busy and taken but not the request synchronizer.

The APB side lowers its request at an edge that samples both the request and
the synchronized hold level high. BUSY is the request OR the synchronized hold
level. BUSY falls once the command is done and the request has been lowered.
The fall of BUSY is the command's completion and, for a table write, the drain
report.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone drops every lookup in flight. Every
``lookup_req_ready`` is low from cycle e+4, so that no lookup is transferred
at e+5, the first edge of reset state, and loads 1 again at the earliest at
edge e'+5, where e' is the first edge that samples ``rst_n`` high. Results
sampled up to and including edge e+5 are presented normally. From e+5 the
reset clears the allocators and crossbar pipelines and the core side of the
update engine, and leaves the SRAM contents as they were.
STATUS.CORE_RESET is the inverted second flop of the ``rst_n`` synchronizer on
``pclk``. At a ``pclk`` edge that samples CORE_RESET high while BUSY is high,
or while the end of a command accepted since the last APB reset is detected at
that edge, the APB side lowers its request and sets STATUS.ABORTED. The second
case exists because the core reset clears the hold level five ``clk`` edges
after ``rst_n`` falls, which can reach the APB side at the same ``pclk`` edge
as CORE_RESET. BUSY then falls with the interrupt. A
table write whose edge W is at or before e+5 has switched all eight copies of
the table although it ends as aborted. A line write granted before e+5, so
that its SRAM write at G+1 is at or before e+5, has written its line; one not
yet granted has not. Command writes while the APB side sees the core reset
fail with ``apb_pslverr``.

An APB reset alone returns the APB registers to their reset values and leaves
lookups running. ``apb_pready`` is low from cycle e+2, so that no transfer
completes at e+3, the first edge of reset state, and stays low until the APB
logic is out of reset. A transfer then in progress waits in its access cycle
and is accepted at edge e'+3, where e' is the first edge that samples
``presetn`` high.
The synchronized APB reset clears the core side's request synchronizer, so no
command appears from a reset. A command that the core side has already taken
still completes, without setting the interrupt. After an APB reset, BUSY
follows the synchronized hold level until it falls.

APB side
~~~~~~~~

The APB side completes every transfer in two cycles and never inserts wait
states once it is out of reset. At the ``pclk`` edge that samples
``apb_psel`` high with ``apb_pready`` low, the APB logic out of reset and the
second flop of the ``presetn`` synchronizer high, so that the next edge is
out of reset too (the accept edge), it registers the read data and the
error, applies a write that has no error, and raises ``apb_pready`` for the
access cycle. A write to a
staging register (DATA0 to DATA7, LINE_ADDR, TABLE_WORD) lands one edge later,
at the end of the access cycle (see Clock gating). At the next edge
the transfer completes and ``apb_pready``, ``apb_prdata`` and ``apb_pslverr``
return to 0. Reads see the state before the accept edge. The address decode is
exact on all twelve bits. The register map and the errors are in
:doc:`interface`.

Each accepted command sets an owned flag, which an APB reset clears.
IRQ_STATUS.DONE is set, and the owned flag cleared, at the first ``pclk`` edge
that samples BUSY low with the owned flag set, one edge after BUSY falls. A
command accepted at that edge sets the flag again. A set of DONE wins over a write-one-to-clear at the same edge. ``apb_irq`` is a
register loaded with DONE AND IRQ_ENABLE.DONE from before the edge.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``clk``
     - 0.952 ns in ``func``, 10 ns in ``shift``
     - slices, allocators, crossbars, update engine core side
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - APB registers, update engine APB side

The clocks are asynchronous, and ``clk``'s period must not exceed
``pclk``'s. Every crossing goes through a synchronizer or carries data
qualified by one, with a bounded delay in the constraints. The modes are
``func`` and ``shift``. In ``func``, ``scan_en`` is 0 and ``scan_in`` is
ignored. In ``shift`` both clocks run at 100 MHz, ``scan_en`` is 1 and both
resets are held inactive.

Registers outside the synchronizers use synchronous resets, because no ASAP7
scan flop has an asynchronous one. Scan chains are per clock domain and
stitched by location after global placement. Reset and crossing synchronizers
stay out of the chains, and no chain ends on a synchronizer's first stage.
The RTL declares the scan ports at both levels and ties ``scan_out`` low.

Clock gating
------------

Register groups of eight flops or more that load together are clock gated.
Every gate is an instance of ``lpm_clock_gate``, which holds one
``ICGx8DC_ASAP7_75t_SL``, the kit's latch-based integrated clock gate at its
largest drive, in SLVT like the clock tree's buffers. A 46-flop group puts
about 22 fF of clock pins on its gate, which is more than the smaller gates
drive within the clock slew limit, so the tree builder adds a buffer level
below them. With the largest drive the slice's tree reached its registers in
188 to 209 ps, against 192 to 216 ps with ``ICGx2`` and 197 to 235 ps with
``ICGx4``, ``ICGx5`` and ``ICGx6p67DC`` (runs/clock_gating.rst, trial G2). Its test enable is ``scan_en``, so in
``shift`` every gate is open and the chains shift through gated flops as
through the others. Synthesis may not infer a gate, so every gate in a
netlist comes from the wrapper.

A gate's enable is the group's load term, or that term or the domain's
synchronous reset where the group has a reset. It is a register output or one
level of logic from registers. No enable depends on ``bank_grant`` or on
another input that arrives late in the cycle, so the request register in the
issue scheduler and every group that a grant loads stay ungated. For the same
reason the context fields open on every fill, because the table's chunk flag
comes out of an SRAM late in the cycle: a fill that the table answers writes
the root, depth and row too, which no compare then reads.

.. list-table:: Gated groups; duty is the share of edges with the gate open in
   the workload run (run G1)
   :header-rows: 1

   * - group
     - flops
     - gates
     - enable
     - duty
   * - context key, tag, root and depth
     - 46
     - 60 a slice
     - fill of the context from the input register
     - 0.50%
   * - context row
     - 11
     - 60 a slice
     - fill of the context, or its held child row
     - 1.00%
   * - result queue entry
     - 18
     - 60 a slice
     - either held push to the entry
     - 0%
   * - bank read data register
     - 236
     - 8 a slice, one for each 29 or 30 bits
     - ``read_valid``
     - 60.3%
   * - response crossbar register of a slice
     - 236
     - 8 a slice, 64 in all, one for each 29 or 30 bits
     - a valid select of that slice, or reset
     - 60.3%
   * - update engine's copy of the staging registers
     - 282
     - 10: the 26 command bits, and one for each 28 or 29 data bits
     - the take of a command, or reset
     - 0.14%
   * - APB staging registers (DATA0 to DATA7, LINE_ADDR, TABLE_WORD)
     - 32, 14, 10
     - 10
     - the write's strobe registered at the accept edge, or reset
     - 1.16%

The result queue only fills when results of one slice collide, which the
workload run never does; its gates open in ``depths`` and ``mixed``.

An APB staging write is registered at the accept edge as one strobe per
register, and the register takes ``apb_pwdata`` at the next edge, which ends
the access phase. The master holds the data until that edge, and no other
transfer can read the register in between.

Left ungated, with the reason:

- Valid bits, pointers, counters, the reset pipelines, the synchronizers and
  the ECO's wait counter, which are small.
- Registers that load on every edge: the compare register and the contexts
  in flight, the held child row and the held result pushes, the result
  register, the table's write address, the update engine's table word pipe
  and update bus register, and the APB read data register. The update bus
  register loads its copy on every edge, because its assertion
  ``update_wdata_settled``, under which the bus has two cycles to every SRAM,
  holds from any start state only while the bus follows the copy.
- The request register, the allocators' bank registers and the update
  engine's line request with its bank and row, which a grant loads or clears
  (PR1 in :doc:`design_review`).
- The lookup input register, whose load term is the port's
  ``lookup_req_valid``.
- The context level (2 bits).

Gating removes the hold multiplexer of each gated flop. Below a gate there is
at most one level of clock buffers, at both levels, so a gate's clock pin
sits at the depth of an ungated leaf buffer and its registers arrive with the
ungated ones. The stage above the gates is sized for their clock pins
(5.9 fF each).

The three groups of 236 flops or more (the bank read data register, each
slice's crossbar register and the update engine's copy) are split over clones
of their gates, one clone for each run of at most ``GATE_CLONE_BITS`` (30)
flops. Every other group keeps one gate, since the tree builder reaches 46
flops or fewer from one gate with one buffer. A slice thus has
3 x ``CONTEXTS`` + ``RETURN_CLONES`` gates (188) and the top
``SLICES`` x ``RETURN_CLONES`` + 1 + ``COPY_DATA_CLONES`` + 10 (84). Each clone is an instance of ``lpm_clock_gate`` with the group's
enable and ``scan_en``, and clocks one contiguous run of 28 to 30 bits. The clones are written in the RTL
(``RETURN_CLONES`` and ``COPY_DATA_CLONES`` in ``lpm_pkg``), not made in the
netlist from the placement, because then the simulations, the four-state
reset check and the equivalence of every netlist with its RTL see each clone
by name, and the flow needs no netlist edit. A run of bits is also a run of
places: the read data register of a slice and each slice's crossbar register
drive their bits to pins in bit order, and the placer puts each clone among
the registers of its run, because its output net ties it to them. The read
data clones stand along the slice's south logic band under the
``range_rdata`` pins, the crossbar clones in the fence at the middle of the
spine, and the copy clones with the update engine's core side. The enable of
the clones of one group is one net from one register or one level of logic,
as for a single gate.

A run of bits is mostly a run of places at the top as well. In the first 1.2
layout (T28) the crossbar clones of the outer slices reached registers over
up to 470 um, because the pins were placed before the power grid and the
lookup buffers moved; with the pins placed after the grid (T29) the widest
clone's registers span 58 um. Copies of a gate made in the netlist by
location (tried in T29) have no partner in the RTL, and the equivalence
check cannot pair them, so every clone is written in the RTL. Where the tree
builder still puts two levels below a gate, the flow takes out the first
level's buffers, so that their loads hang on the gate.

1.1 had one gate for each of these groups. The tree builder gave each a
depth-3 tree below the gate (114 to 117 ps at the top, runs/clock_gating.rst,
Top T27), and then held the top's ungated registers back to that latency,
which set the insertion at 662.2 ps.

The SLVT share is counted over cells. Gating and the dropped bits remove
mostly LVT and RVT cells, so the share rises unless SLVT cells with slack are
moved back to LVT. The share is checked on the synthesized, placed and final
netlists of both levels against 32%.

Floorplan
---------

Slice
~~~~~

The slice is 208.008 x 254.88 um, with its core inset 1.08 um from the north
and south edges. The width holds ten 16.72 um macros and five 8 um channels,
207.2 um, rounded up to the 0.054 um site grid. The macros sit in two rows of
ten across the north part. Each row holds five facing pairs, the left macro
MY and the right one R0, so the pin edges of both face the 8 um channel
between them. The four direct-table macros are the second and third pairs
from the west in the upper row, nearest the lookup pins. The range bank's
eight pairs fill the other slots, each bank pair in one pair of macros. The height holds the two macro rows
(168 um), a 6.72 um strip between them where buffers can reach the upper
row's pins, a 7.8 um strip along the north edge for the lookup pins' buffers,
and a logic band of 70.2 um along the south edge, on the 0.27 um row grid.

The macros take 28,090 um2. About 33,000 cells at an average of 0.14 um2 take
about 4,600 um2, so the core of 52,568 um2 starts at 62% utilization.

The lookup pins are in the middle of the north edge. The allocation pins
(``bank_req_*``, ``bank_grant``) are at the east end of the south edge, beside
the issue scheduler, and ``clk`` is in the middle of the south edge. Every
other pin is on the south edge, facing the spine. The slice routes on M1 to M6
and its supply grid ends in M6 straps, which are its supply pins.

Top
~~~

The top is 892.242 x 662.04 um, an aspect of 1.35. Slices 0 to 3 form the
north row from west to east and slices 4 to 7 the south row, at a pitch of
219.984 um, the widest on the 0.048 um grid of block origins that leaves at
most 12 um between neighbours: the channels between slices are 11.976 um
wide, and the slices stand 12.144 um from the west edge and 12.138 um from
the east edge. The floorplan check measures the channels between slices as
placed and fails on one wider than 12 um.
Slices 0 and 1 are placed R0, 2 and 3 MY, 4 and 5 MX, and 6 and 7 R180, so
every slice faces its pipeline's edge, its south edge faces the spine, and its
allocation corner faces the middle of the spine.

The spine between the rows is 139.86 um high. It must carry about 2,700
horizontal wires where the crossbars converge: eight 256-bit read buses in,
eight 256-bit line buses out, and the update bus. M4 and M6 give 36.46
horizontal tracks per um, and at 53% use that is 139.86 um on the row grid.
6.21 um margins at the north and south edges hold the lookup pins' buffers.

The allocators, the bank registers and the response crossbar registers are
fenced at the middle of the spine, 40 um high, with room beside the
allocators for the functional ECO. The APB side and the reset synchronizers
are fenced at the west end of the spine, next to the APB pins. The core side
of the update engine is left to the placer, which puts it between the west
end and the middle. The top routes signals up to M7. M8 and M9 carry a power
mesh that lands on the slices' M6 supply pins and the spine's cell rails.

Clocking
--------

``clk`` enters at the southwest corner, next to the chip's clock generator. A
trunk of large buffers on double-width M7 and M6 wires runs to the middle of
the spine. An H-tree there, with a repeater halfway along each half of its
root span, reaches four column buffers at equal length. Each column net
drives the clock pins of the two slices of its column directly, outside any
tap net, and one tap buffer beside each slice clock pin. A tap drives only the
top's registers and gates around it, through a tree that the tree builder
makes from the placement. Each tap is then padded with SLVT buffers of about
17 ps while the mean arrival at its registers is more than 10 ps before the
mean arrival at its slice's registers, which the slice's timing view gives
below its pin, and the tap buffer then takes the threshold flavor (SLVT, LVT
or RVT) that brings the two nearest. The top's trees thus match the slices'
own trees, not the gated groups. ``pclk`` has an ordinary tree over the west
end of the spine.

The pads are SLVT, as the trees on both sides are, so that a pad scales
alike at SS and FF. The clean rebuild R3 padded the taps with RVT buffers,
which take about twice as long at SS as at FF. Balanced at SS, its top
registers then came further ahead of the slices' table SRAMs at FF than at
SS (10 to 19 ps at SS, 17 to 26 ps at FF, run W5), so the south lookup
inputs, whose budget counts from the top's mean and which end at those
SRAMs, started short of hold, and two of them stayed 7 to 10 ps short with
no setup left for a buffer. With SLVT pads on the same slice the top closed
at +6.1 ps of setup and +1.9 ps of hold (T33). A target 15 ps later than the
slices' mean was tried as well (T31, T32): it bought the same hold but
raised the top registers' skew to 51.5 ps, and is not kept. The last
picoseconds of hold on these inputs are the hold-hop ECO's, which tries each
buffer as RVT, LVT and SLVT.

Behind the taps the gated groups spread more than the ungated registers: in
T33 the top's registers spread over 46.0 ps at SS, from an update copy group
at 583.6 ps to a response crossbar group at 629.6 ps, against the limit of
45 ps at each level. After the taps, each clock gate on ``clk`` therefore
takes the threshold flavor (SLVT, LVT or RVT) that brings the mean arrival
at its registers nearest the slices' mean, as the tap buffers do.

In 1.1 each slice pin hung on its tap's net, behind the tap buffer, and came
up to 73 ps after its column's input (T27). On the column net it loses the
tap's stage and cannot be held back by the tree builder.

.. list-table:: Clock budget at the slow corner, with derate, on sign-off's
   extraction
   :header-rows: 1

   * - part
     - budget
     - 1.1 (T27)
   * - trunk and H-tree to the columns' inputs
     - 390 ps
     - 389.4 to 389.7 ps
   * - column input to every slice clock pin and tap output
     - at most 60 ps
     - up to 73 ps
   * - below a slice clock pin or a tap, at either level
     - at most 185 ps
     - 184.1 ps in the slices, up to 206.4 ps at the top
   * - insertion to every flop, budget
     - 635 ps
     - 662.2 ps
   * - left for the ECO revision's leaves and the extraction swing
     - 15 ps
     -
   * - insertion to every flop, limit
     - 650 ps
     -
   * - skew across both levels, limit
     - 120 ps, 45 ps at each level
     - 50.6 ps

The 15 ps reserve covers the ECO revision's added leaves (3.7 ps in 1.1) and
the difference between the flow's extraction and sign-off's, which put two
taps 13.7 ps apart that the flow read within 3 ps (T26). Each top tree is
therefore judged on sign-off's extraction before the rest of the top is
routed, and the flow's and sign-off's insertion of the same layout are
compared in runs/.
Budgets
-------

Times are of 922 ps, the period less the setup uncertainty, before the 5%
derate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - allocation loop, request register to request register, outer slices
     - 650 to 790 ps
   * - bank register to SRAM address, hold buffers included
     - 700 ps
   * - SRAM (218 ps typical plus 10% derate), pair mux and read data register
     - 400 ps, an estimate
   * - read data register to the crossbar register, up to 700 um
     - 700 ps
   * - crossbar register to the comparator and the request register
     - 600 ps
   * - lookup port to the direct-table address
     - 380 or 475 ps outside, then 200 ps inside

The slice's port budgets follow from these. Each is the time that the top
takes outside the slice, measured from the mean clock arrival at the slice's
registers.

.. list-table:: Slice port budgets, ``func`` mode
   :header-rows: 1

   * - ports
     - input delay, min and max
     - output delay, min and max
   * - ``lookup_req_*``
     - 0, 540 ps
     -
   * - ``lookup_req_ready``, ``lookup_rsp_*``
     -
     - 0, 520 ps
   * - ``bank_req_*``
     -
     - 0, 790 ps
   * - ``bank_grant``
     - 20, 700 ps
     -
   * - ``range_en``, ``range_we``, ``range_row``
     - 20, 600 ps
     -
   * - ``range_rdata``
     -
     - 0, 760 ps
   * - ``line_data``
     - 20, 420 ps
     -
   * - ``update_wdata``
     - 20, 520 ps
     -
   * - ``table_we``, ``table_word``, ``rst_n``
     - 20, 650 ps
     -
   * - ``drain_busy``
     -
     - 0, 750 ps

The lookup ports take the top's budget of 475 ps on the south edge and 65 ps
for the top's port buffer and the short wire to the slice, which stands 6 um
from the die edge, and no minimum delay, as at the top's ports. The flat
timing of the first routed top missed by 1 ps of setup and 8 ps of hold on
these paths with a budget of 20 to 520 ps. The allocation loop's budgets at both ends of the slice add up to more than
the period on purpose: each end is held to a short internal share, and the
top's flat timing of the loop decides.

The top's allocators are ungated and capture on a tap tree. In 1.1 that tree
was held back to the gated groups' latency, and the allocators captured 16 to
22 ps later than 1.2's tree lets them, which gave the loop +19.9 ps at the
top. 1.2 takes part of those picoseconds from the slice's side of the loop,
the request register to ``bank_req_*``, which had +37.7 ps against its output
budget in 1.1. Its registers and their path to the pins are SLVT, and the
budget is 790 ps, 20 ps tighter than 1.1's 770 ps, the full shift. The tree
builder puts the fifteen request registers on one leaf of their own, which
with a BUFx4f came 36 ps after the slice's mean and left the request to
``bank_req_row[3]`` 1.5 ps short (T34); after the tree the flow sizes that
leaf buffer up to a BUFx12f, so that they launch about 10 ps earlier with
34.5 ps of setup left on the paths into them. At 780 ps the slice's tree
builder made a tree of seven levels from the placement, whose latest
register came 12 ps later than the six-level tree at 790 ps (R3 against
T34). The top's flat timing of the loop, in both revisions, decides the
rest.

The static IR drop of 3% is shared as 1.0% inside the slice and 2.0% in the
top's grid. The top is fed from VDD and VSS bumps that each repeat every 50 um
over the die, taken as the M9 strap segments under a 16 um pad. For IR
analysis every SRAM draws 2.5 mW.

Sizing
------

``CONTEXTS`` is set to come nearest the estimate of 33,000 cells a slice at
the first synthesis. The count and the setting are recorded in runs/.

RTL freeze
----------

The RTL of release 1.0 is frozen at commit 3c2f7d6, and that of release 1.1
at commit 49e28e9. From there on an RTL change needs a reason from a report,
a review or a failing test, named in its commit. At
the freeze the outlines that 62% starting utilization of the slice gives are:

.. list-table::
   :header-rows: 1

   * - level
     - die, um
     - die area, um2
     - core area, um2
   * - ``lpm_slice``
     - 208.008 x 254.88
     - 53,017
     - 52,568
   * - ``lpm_top``
     - 892.242 x 662.04
     - 590,701
     - 590,701

