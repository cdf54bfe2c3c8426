Bundoran-LPM interface
======================

This page describes what you see at the ports of ``lpm_top``: the lookup
ports of the eight pipelines, the APB registers of the update engine, and
what happens when requests meet on one address or resource. Cycle numbers and
edges are those of :doc:`spec`.

Lookup ports
------------

Each pipeline P has its own request and response port on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``lookupP_req_valid``
     - a lookup is offered
   * - ``lookupP_req_addr[31:0]``
     - destination address
   * - ``lookupP_req_tag[9:0]``
     - tag, returned with the result
   * - ``lookupP_req_ready``
     - the slice accepts a lookup at the next edge
   * - ``lookupP_rsp_valid``
     - a result is presented for one cycle
   * - ``lookupP_rsp_hop[11:0]``
     - next-hop index, 0 when ``rsp_valid`` is low
   * - ``lookupP_rsp_tag[9:0]``
     - the lookup's tag, 0 when ``rsp_valid`` is low

A lookup is transferred at an edge at which ``req_valid`` and ``req_ready``
are both high. ``req_ready`` is a register and does not depend on
``req_valid`` in the same cycle, so you may raise ``req_valid`` at any time and
hold it until the transfer. You may also lower ``req_valid``, or change the
address and tag, before the transfer. ``req_ready`` is low while the slice is
in reset and in the cycle before its first edge of reset state, while all its
60 contexts are in use, and in the cycle before a table write changes the
slice's copy of the direct table.

Results carry no backpressure. Each result is presented for exactly one cycle
and there is exactly one result for each transfer. Results of one pipeline
may return in any order, and the tag tells them apart. The slice does not
check tags, so two lookups in flight with one tag both return it.

Latency in an otherwise idle block is 2 cycles for a next hop from the direct
table and 2 + 5d cycles for a chunk of depth d (12 for a two-line search).
Lookups of different pipelines that need the same bank in the same cycle wait
for it in round-robin order.

Update registers
----------------

The registers are 32 bits wide at word addresses on ``apb_paddr[11:0]``. Bits
that a register does not name read as 0 and are ignored on write. Every
transfer takes two ``pclk`` cycles (setup and access) without wait states
once the APB logic is out of reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C504D01
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] ABORTED, [2] CORE_RESET
   * - 0x008
     - COMMAND
     - WO, reads 0
     - 0
     - [1:0] OP: 1 line write, 2 table write; other bits ignored
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE
   * - 0x014
     - LINE_ADDR
     - RW
     - 0
     - [13:0] global line number
   * - 0x018
     - TABLE_WORD
     - RW
     - 0
     - [9:0] table word index
   * - 0x020 to 0x03C
     - DATA0 to DATA7
     - RW
     - 0
     - DATAk holds line bits 32k+31 to 32k; a table word uses DATA0 to DATA3

STATUS.BUSY is high from the transfer that accepts a command until the command
has ended. STATUS.ABORTED is set when a command ends because of a core reset
and cleared by the next accepted command. STATUS.CORE_RESET is the core reset
as the APB side sees it, synchronized into ``pclk``. IRQ_STATUS.DONE is set
one ``pclk`` cycle after BUSY falls at the end of a command accepted since the
last APB reset, normally or aborted, and a set wins over a clear at the same
edge. ``apb_irq`` is a register that follows DONE and
IRQ_ENABLE.DONE one ``pclk`` cycle later.

A transfer completes with ``apb_pslverr`` and has no effect when:

- the address is not in the table above;
- it writes ID or STATUS;
- it writes COMMAND with an OP other than 1 or 2, while BUSY is high, or while
  STATUS.CORE_RESET is high;
- it writes LINE_ADDR, TABLE_WORD or a DATA register while BUSY is high.

``apb_prdata`` is 0 outside the access cycle of a read and in every write.

Commands
~~~~~~~~

A line write writes DATA0 to DATA7 into global line LINE_ADDR. A table write
writes DATA0 to DATA3 into table word TABLE_WORD of all eight copies of the
direct table at one edge, entries 4w to 4w+3 in lanes 0 to 3. The command ends
when the line is written, or, for a table write, when every lookup that could
still use the old entries has presented its result (the drain). BUSY falling
after a table write is the drain report: from then on no lookup in flight
uses the lines that the old entries pointed to, and you may rewrite them.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two slices request one bank in one cycle
     - the first in round-robin order from the slice after the last winner
       wins; the other keeps its request
   * - a line write and lookups need one bank
     - lookups win; the write takes the bank in the first cycle in which no
       slice requests it, and may wait without bound under load
   * - a line write and a read of that line
     - the read sees the new line only if its grant edge follows the write's
       grant edge; software must not rewrite a line that a live entry can
       reach
   * - a lookup at the edge of a table write
     - no transfer happens at W; a lookup transferred at W-1 or earlier uses
       the old entry, and one at W+1 or later the new one
   * - two results in one slice in one cycle
     - the last-line result is presented first, the table result in a later
       cycle; results already queued go first
   * - two lookups with one tag
     - both are served and both results carry the tag; their order is free
   * - a command while STATUS.CORE_RESET is high
     - the write completes with ``apb_pslverr`` and has no effect; a command
       accepted before that ends as aborted
   * - a command while BUSY
     - the write completes with ``apb_pslverr`` and has no effect
   * - a core reset while a command is held
     - the command ends as aborted (STATUS.ABORTED, DONE); a table write may
       already have switched the tables, so you must keep the lines of both
       the old and the new chunk and repeat the table write until it ends
       normally before freeing either; an aborted line write may or may not
       have written its line
   * - an APB reset while a command is held
     - a command that the core side has taken completes without setting DONE,
       and BUSY reads 1 until it has ended; one that it has not yet taken is
       dropped
   * - an APB access during an APB reset
     - ``apb_pready`` is low from the cycle before the first edge of reset
       state, so no transfer completes at that edge; a transfer in progress
       waits in its access cycle, is accepted at the third ``pclk`` edge
       after the release is first sampled and completes normally at the next
   * - a lookup during a core reset
     - ``req_ready`` is low from the cycle before the first edge of reset
       state, so nothing is transferred at that edge or after it; lookups
       transferred earlier and still in flight are dropped without a result

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous. Hold each low for
at least four periods of both clocks. A core reset alone drops every lookup in
flight. It holds ``req_ready`` low from the cycle before its first edge of
reset state, the fifth ``clk`` edge after the fall of ``rst_n`` is first
sampled, until the fifth ``clk`` edge after the release is first sampled, at
which ``req_ready`` can load 1 again. The SRAM contents, and so the tables,
stay as they were. An APB reset alone returns the registers above to their
reset values and leaves lookups running. It holds ``apb_pready`` low from the
cycle before its first edge of reset state, the third ``pclk`` edge after
the fall of ``presetn`` is first sampled, so no transfer completes at that
edge or during the reset. The first ``pclk`` edge at which a transfer can be
accepted is the third after the release of ``presetn`` is first sampled.

The staging registers (LINE_ADDR, TABLE_WORD and DATA0 to DATA7) are clock
gated. A write to one of them lands at the end of its access cycle, so a read
in the next transfer returns the new value. The gates open during an APB
reset, and each register returns to its reset value like the others.

.. list-table:: Reads of the gated registers in the first access after one reset
   :header-rows: 1

   * - register
     - after an APB reset alone
     - after a core reset alone
   * - LINE_ADDR
     - 0
     - the last value written
   * - TABLE_WORD
     - 0
     - the last value written
   * - DATA0 to DATA7
     - 0
     - the last value written

A staging write that completes before an APB reset has landed, and the
reset clears it with the other registers; one still in progress waits
through the reset and lands after it. The other registers software can read
are not gated.
