Bundoran-LPM verification
=========================

The design is checked against a cycle-accurate reference model in Python
(``model/``). The model gives every port of ``lpm_top`` in every cycle of both
clocks, with each synchronizer modelled as its flops. It writes the stimulus
and the expected outputs of each testbench run to ``tests/cases/<run>/``. The
self-checking testbench (``tb/lpm_top_tb.sv``) replays a run, compares every
output in every cycle in which the model marks it as defined, and checks each
returned hop against the run's route table on its own. The slice is tested
where it stands, inside the top.

Timing of a run
---------------

Times are whole picoseconds. Rising edge k of ``clk`` is at C0 + k Tc, and
rising edge m of ``pclk`` at P0 + m Tp. Line k of a core file holds the inputs
that rising edge k samples and the outputs that it samples. The testbench
compares the outputs of line k and then drives its inputs at C0 + k Tc - Tc/2,
the falling edge before rising edge k, and likewise for the APB file on
``pclk``. C0 is at least Tc/2. The model chooses C0 and P0 so that no edge of
one clock, rising or falling, ever coincides with an edge of the other. A run
ends after the last line of both files.

Case files
----------

Each file is read with ``$readmemh``, one hexadecimal word per line, without
comments. Bits not named are 0.

``header.mem``, 32-bit words:

.. list-table::
   :header-rows: 1

   * - word
     - meaning
   * - 0
     - Tc, ``clk`` period in ps
   * - 1
     - C0, time of ``clk`` rising edge 0 in ps
   * - 2
     - Tp, ``pclk`` period in ps
   * - 3
     - P0, time of ``pclk`` rising edge 0 in ps
   * - 4
     - number of lines of ``core_in.mem`` and ``core_out.mem``
   * - 5
     - number of lines of ``apb.mem``
   * - 6
     - number of lines of ``route.mem``
   * - 7
     - bit 0: print ``FIGURE lookups_per_cycle``; bit 1: print
       ``FIGURE two_line_latency_cycles``
   * - 8, 9
     - first and last core line of the throughput window
   * - 10, 11
     - pipeline and tag of the lookup whose latency is printed

``core_in.mem``, 544-bit words. Pipeline P occupies bits 64P+63 to 64P:
``req_addr`` in bits 31:0, ``req_tag`` in 41:32 and ``req_valid`` in 48. Bit
512 is ``rst_n``, and bit 513 enables the comparison of the outputs in this
line.

``core_out.mem``, 256-bit words. Pipeline P occupies bits 32P+31 to 32P:
``rsp_hop`` in 11:0, ``rsp_tag`` in 21:12, ``rsp_valid`` in 22 and
``req_ready`` in 23.

``apb.mem``, 128-bit words: ``apb_pwdata`` in 31:0, ``apb_paddr`` in 43:32,
``apb_pwrite`` 44, ``apb_penable`` 45, ``apb_psel`` 46, ``presetn`` 47, the
comparison enable 48, and the expected ``apb_prdata`` in 95:64,
``apb_pready`` 96, ``apb_pslverr`` 97 and ``apb_irq`` 98.

``route.mem``, 128-bit words, one route each: the lowest address in 31:0, the
highest in 63:32, the hop in 75:64, and the first and last core line at which
a lookup of that range may be transferred and return that hop in 99:80 and
119:100. A returned hop passes when some route holds the lookup's address and
transfer line. Around an update the old and the new route overlap.

``scan_en`` is 0 and ``scan_in`` all zeros in every run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - sustained lookups on all eight pipelines, two line reads each, chunk
       roots aligned to 16 lines (DR3), ``pclk`` at 10 ns; prints
       ``FIGURE lookups_per_cycle``
   * - ``latency``
     - one two-line search in an idle block; the only run that prints
       ``FIGURE two_line_latency_cycles``
   * - ``depths``
     - single lookups of depths 1 to 4 and table next hops, one result for
       each tag (DR1), line 16,383 and the wrap of the child line, key
       0xFFFFF, table word 1023
   * - ``hot_bank``
     - all pipelines on one bank while a line write waits for it. Then each
       bank is written with lines of pairs 1 to 7 and then pair 0 at one
       word, and of pair 0 and then pair 1 at another, and each line that a
       later write to another pair followed is looked up and must return its
       own hop. Next, two pipelines at a time hammer each bank, every
       pipeline visiting every bank in turn, so that nearly every context of
       a slice waits in one bank's ready vector and the round-robin order
       within the bank shows in the order of the results. Last, all
       pipelines hammer one bank while each slice refills every freed
       context at once and then walks one free context up through the file,
       so that transfers find exactly one and exactly two free contexts
       under every node of the ingress tree that tells whether two or more
       are free
   * - ``drain``
     - table writes under traffic, a STATUS read in the next transfer, and an
       immediate rewrite of an old line after BUSY falls (DR2)
   * - ``apb_reset``
     - an APB reset alone while a line write waits on a hot bank, then new
       staging and a command, and an access in the first cycle after the reset
       (DR4, DR5)
   * - ``core_reset``
     - a core reset alone in mid-traffic and a lookup in the first cycle after
       it (DR5)
   * - ``table_reset``
     - a core reset during a table write, then lookups of that /12 from all
       eight pipelines (DR6), and a core reset after the switch edge that ends
       the command as aborted with the new entry live
   * - ``apb_errors``
     - every error of the register map, and reads of every register
   * - ``mixed``
     - random lookups of every depth with line and table updates, then every
       compared bound bit and hop bit of lines from every bank on every
       slice, in bursts of one-line searches and table next hops whose
       results meet and back up each slice's result queue. Last come
       two-line searches on every field, from every slice, of root lines
       whose child sums carry out of, propagate through and kill a carry in
       the comparator's 3-bit groups in every combination that its lookahead
       decides, and every line that a wrong group carry would read is loaded
       with a hop of its own
   * - ``gated_reset``
     - the clock-gated staging registers (DATA0 to DATA7, LINE_ADDR and
       TABLE_WORD) across resets of one domain in mid-traffic. Each register
       is written with a nonzero value and read in the next transfer, and
       after an APB reset alone every register must read 0. Each register is
       the first access after one of these resets. A write whose setup is
       sampled at e+1 of an APB reset lands at e+2 and is cleared by the
       reset; one whose setup is sampled at e+2 waits through the reset and
       lands after it. In four APB resets the staging registers are written
       back to back with no idle cycle, two with a setup sampled at e+2 and
       two with a write accepted at e+1, and every register is read after
       each: no transfer may complete at e+3, the first edge of reset state,
       and the generator fails on a model that accepts one at e+2. In five
       more APB resets alone the first access is a write
       held across the reset's end, to IRQ_ENABLE, LINE_ADDR, TABLE_WORD,
       DATA0 or DATA7, of a value with bit 0 set, and every other staging
       register must still read 0, which shows that no staging strobe leaves
       reset set. After a core reset alone the registers keep their values,
       both in the first access while STATUS.CORE_RESET is high and in the
       first after it clears. Last, lookups are held on all eight pipelines
       across six more core resets alone of 12 to 40 cycles, each begun at
       another point of the traffic: each ``lookupP_req_ready`` must be low
       in the cycle before the first edge of reset state, so that no lookup
       is transferred at that edge, and every lookup transferred earlier
       that the reset does not drop returns its result. The generator fails
       on a model that transfers a lookup at that edge
   * - ``dense_keys``
     - all eight pipelines on depth-1 chunks of one bank, so that each slice
       is granted one line in eight cycles and fills every context. The
       bounds of each leaf line rise by one, and every key looked up lies at
       one bound and below the next, so a single wrong key bit selects
       another field and another hop. The generator fails unless every
       context of every slice has, for each of the 20 key bits, a compare
       whose hop that bit inverted in the stored key would change

Other checks
------------

A four-state simulation (``tb/reset_x_tb.sv``, ``make -f tools/reset_check.mk
reset-x``) starts the top from unknown values everywhere, applies both resets,
reads ID and STATUS, applies a core reset alone, and fails when any output is
unknown at a sample after the reset has taken effect (core outputs from edge
e+5, APB outputs from e+3). Given ``NETLIST``, it runs the synthesized
netlists of both levels with the kit's cell models.

The same target runs a second four-state bench (``tb/reset_gate_x_tb.sv``,
``reset-gate-rtl``), which samples the enable of every clock gate cell at each
falling edge of its clock after both resets from power-up, a core reset alone
and an APB reset alone. Each phase is checked from the margins above, counted
from the reset's last low sample, to its end. The bench fails unless it has
checked exactly the design's gates, which it computes from the parameters of
``lpm_pkg`` (in a slice ``3 * CONTEXTS + RETURN_CLONES``, at the top
``SLICES * RETURN_CLONES + 1 + COPY_DATA_CLONES + 2 + LINE_WIDTH / 32``, 32
being the APB data width: 188 and 84, 1,588 in all at 1.2), and, on a
netlist, as many as the netlist text holds. ``reset-gate-netlist`` runs the
top's RTL around the slice netlists when you give no ``NETLIST``.
``reset-gate-fault`` opens the update engine's copy gates on an unreset flag
and must fail on every copy gate and no other, and
``reset-gate-extra-fault`` adds one gate to a copy of the slice netlist and
must fail on the count alone.

A scan flush (``tb/scan_flush_tb.sv``, ``make -f tools/scan_flush.mk
scan-flush``) shifts a pattern through every chain of a level's stitched
netlist in ``shift`` mode and fails on any chain that does not return it,
with the chain's length and inversion measured from what returns.

