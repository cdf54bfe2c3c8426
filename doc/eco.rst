Bundoran-LPM ECO revision
=========================

The ECO revision bounds the wait of a line write. In the base revision a
pending line write takes its bank only in a cycle in which no slice requests
it, so under a hot bank it can wait without bound. The ECO revision adds a wait
counter to the core side of the update engine. Once a line write has waited 16
cycles, its bank is withheld from the lookups for one cycle and the write takes
it. The slices are unchanged, and so are the APB registers and every port.

Both revisions ship. The frozen sources in ``rtl/``, ``model/``, ``tb/`` and
``tests/cases/`` remain the base revision. The ECO revision is the base with
the two patches in ``eco/`` applied, and make builds and checks it in a copy
of the tree under ``build/eco/tree``.

What changes at the ports
-------------------------

Lookups and line writes meet on a bank as before, except that a line write
which has waited 16 cycles wins its bank for one cycle. In that cycle no slice
is granted the bank, and every slice that asks for it keeps its request and
can win it one cycle later. A line write therefore costs the lookups at most
one bank cycle, and only when it found no free cycle in its first 16. Lookups
on the other seven banks are not affected, and a line write that finds a free
cycle costs nothing, as in the base revision.

With T the edge at which the core side takes the command, the line-write
request is loaded at T+1, the grant edge G is at most T+18 and the command is
done at G+1, at most T+19. BUSY then falls as :doc:`interface` describes. Table
writes are unchanged, and a table write still waits for its drain.

The outcome for the case "a line write and lookups need one bank" becomes:
lookups win until the write has waited 16 cycles, and the write then takes the
bank in the next cycle.

Cycle rule
----------

``wait_count`` counts the cycles in which ``line_request`` is high and the
line grant is low. At the edge that ends the sixteenth such cycle,
``withhold`` is loaded with 1 and ``wait_count`` wraps to 0. During the cycle
in which ``withhold`` is high, the bank named by ``line_request_bank`` is
withheld:

* ``bank_grant`` is low for every slice whose ``bank_req_bank`` names that
  bank.
* The bank's allocator sees no request, so its pointer, its bank register
  and its winner behave as if no slice had asked.
* The line write is granted in that cycle, so at the next edge the bank
  register captures the write, ``line_request`` falls and ``withhold`` is
  loaded with 0.

``wait_count`` clears at every edge that follows a cycle without a waiting
line write, which includes the grant. Both registers clear at a core reset,
which is the only way a line write ends without its grant. The reference
model, the RTL and the cases follow this rule cycle for cycle, and the
assertion ``withheld_write_granted`` in the core side fails any run in which
a withhold cycle passes without the line grant.

Registers and nets
------------------

.. list-table:: Registers added
   :header-rows: 1

   * - register
     - width
     - reset
     - meaning
   * - ``u_update_core.wait_count``
     - 4
     - 0
     - cycles the pending line write has waited, modulo 16
   * - ``u_update_core.withhold``
     - 1
     - 0
     - the line write's bank is withheld in this cycle

Both are clocked by ``clk`` and reset by the core reset, like the rest of the
core side. The combinational changes are all in the top's core logic:

.. list-table:: Nets added or changed
   :header-rows: 1

   * - net
     - change
   * - ``withheld_bank[7:0]``
     - new, ``withhold`` decoded with ``line_request_bank``
   * - ``slice_request[s]``
     - now ``bank_req_valid[s]`` masked by the ``withheld_bank`` bit that
       ``bank_req_bank[s]`` selects, and read only by the grant logic
   * - ``u_alloc_b.withheld``
     - new allocator input, ``withheld_bank[b]``
   * - ``u_alloc_b.any_request``
     - masked by ``withheld``
   * - ``u_alloc_b.slice_request``
     - ``bank_req_valid``, the net that ``slice_request`` was in the base
       revision

The allocators keep taking the unmasked requests, so their request decode
stays as it was and only ``any_request`` gains a term. In the grant loop the
withheld bit is selected by ``bank_req_bank`` beside the existing compares.

Building and testing
--------------------

Every step is a make target. Each names its result after the contents of
the sources, the patches and ``tools/sim.mk``, so a second call does nothing.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-tree``
     - copies ``rtl/``, ``model/``, ``tb/`` and ``design.json`` to
       ``build/eco/tree`` and applies ``eco/rtl.patch`` and
       ``eco/model.patch`` with ``patch -p1``, without fuzz, and fails on
       any hunk that does not apply
   * - ``eco-cases``
     - generates the ECO revision's cases into ``build/eco/tree/tests/cases``
       and checks them with ``--check``
   * - ``eco-bench``
     - runs all twelve testbench runs on the patched RTL against those cases,
       through the targets of ``tools/sim.mk`` started in the tree
   * - ``eco-design``
     - writes ``build/eco/tree/design.json`` and
       ``build/eco/tree/designs/lpm_slice.json`` for the sign-off
       configurations of the ECO revision
   * - ``eco-cross``
     - runs each revision's cases on the other revision's RTL and fails
       unless ``hot_bank`` fails both ways
   * - ``eco-diff``
     - writes both patches again after you have edited the sources in
       ``build/eco/tree``

``eco/rtl.patch`` changes ``lpm_update_core.sv``, ``lpm_bank_allocator.sv``
and ``lpm_top.sv``. ``eco/model.patch`` changes the model, the case
generator and one part of the testbench. The sign-off command runs each
testbench run from the project's root, where ``tests/cases`` holds the base
revision's cases, so the patched testbench takes its case folder from
``+cases`` and ``eco-design`` adds ``+cases=build/eco/tree/tests/cases`` to
every run. Without ``+cases`` the folder is ``tests/cases``, as before.

The patched model applies the withhold by default. ``gen_cases.py
--base-revision`` turns it off and gives the base revision's expected
traces. It reproduces the committed cases of eleven runs exactly, and
``hot_bank`` with the added write storm.

Cases of the ECO revision
-------------------------

Seven runs are identical in both revisions, because no line write in them waits
16 cycles. Four change:

* ``hot_bank``: the first line write, made while all pipelines hammer bank
  5, ends through a withhold. A write storm follows the free-context walk.
  All eight pipelines hammer one bank after another while two new lines of
  that bank are written, and every storm line is then looked up through a
  depth-1 chunk. The generator fails unless each of the 16 storm writes is
  granted in a withhold of its own bank while that bank is hammered, and
  unless all eight banks are withheld. The run has 17 withholds on 8 banks.
* ``drain``: two line writes wait 16 cycles, 2 withholds on one bank.
* ``apb_reset``: the line write on the hot bank ends through a withhold
  within a few ``pclk`` cycles, so the command that is held across the APB
  reset is a table write of the entries that the word already holds. Its
  drain under the hot bank keeps BUSY high, and no route changes.
* ``apb_errors``: the errors while BUSY and the core reset that aborts a
  command use the same table rewrite, and the run uses a 2,856 ps ``pclk`` so
  that every busy error falls inside the drain.

Evidence
--------

.. list-table::
   :header-rows: 1

   * - check
     - RTL
     - cases
     - result
   * - ``make eco-bench``
     - ECO
     - ECO
     - all twelve runs pass
   * - whole sign-off of the ECO revision, ``lpm_top_eco`` in R7
     - ECO
     - ECO
     - pass, 16 of 16 bench items
   * - whole sign-off of the slice, ``lpm_slice`` in R7; the slice is the
       same in both revisions
     - base
     - base
     - pass, 15 of 15 bench items
   * - ``make eco-cross``
     - ECO
     - base
     - ``hot_bank``, ``drain``, ``apb_reset`` and ``apb_errors`` fail, the
       other eight pass
   * - ``make eco-cross``
     - base
     - ECO
     - ``hot_bank``, ``drain``, ``apb_reset`` and ``apb_errors`` fail, the
       other eight pass

The runs see the change in both directions. On the patched RTL the base
revision's ``hot_bank`` fails at core line 836 with
``lookup7_req_ready expected 1 got 0``, some cycles after the first
withhold of its first line write. The committed base cases fail at the same
line. On the base RTL the ECO revision's cases fail at the
same line with the opposite values. ``eco-cross`` was seen to fail when both
sides held the ECO revision, since ``hot_bank`` then passes.

The sign-off configurations used here are copies of the level configurations
with ``design`` set to the descriptions that ``eco-design`` writes. Physical
figures of the ECO revision come from its layout and are recorded in
runs/eco.rst.
