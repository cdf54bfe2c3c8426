Function checks on the RTL
==========================

Yosys front end and the staging write
-------------------------------------

The first mutant run of the top failed before it drew a mutant. With no
mutant on, every run failed on the RTL as Yosys reads it, while Verilator's
reading of the same files passed:

::

    error run: with no mutant on, run test=workload of lpm_top_tb does not
    pass on the RTL as Yosys reads it: ... core line 5957 at 5671588 ps:
    lookup1_rsp_valid expected 0 got 1

Replacing one module at a time with its Yosys reading showed the APB side of
the update engine as the cause. The variable indexed part-select write
``staged_data[32*data_index +: 32] <= apb_pwdata`` was mis-sized, so the
staging registers held the wrong words and every table entry read as 0. An
explicit decode of the eight words reads the same in both simulators, and
every run passed again.

Context pointers of the issue scheduler
---------------------------------------

With one context pointer shared by all banks, a context could wait behind
the others of its bank without bound. In the workload at saturation the
longest latency was 1,700 cycles. One pointer for each bank took it to 745
cycles, with the mean unchanged at 135 cycles and the rate at 3.764 lookups
per cycle against 3.768 before.

Mutants
-------

The first run that drew mutants caught enough of both draws, with five
survivors. Four needed a better test. The result queue's three only show when
an entry is read from its storage rather than through the bypass of the last
push, which needs a line result and a table result in one cycle while the
queue already holds one. The crossbar's bit 81 is bound bit 5 of field 2,
which shows only for a key just below that bound with the bit set, returned
from another bank. The ``mixed`` run now sends bursts of one-line searches and
table next hops whose results meet, and probes every compared bound bit and
hop bit of lines from every bank on every slice. The generator fails unless
every entry of every slice's queue is read from storage at least once.

.. list-table::
   :header-rows: 1

   * - survivor
     - what exposes it
     - now
   * - ``lpm_result_queue.sv:93``, constant bit 2 inverted
     - queued results read from storage
     - caught
   * - ``lpm_result_queue.sv:93``, condition stuck at 1
     - the same
     - caught
   * - ``lpm_result_queue.sv:93``, condition inverted
     - the same
     - caught
   * - ``lpm_response_crossbar.sv:48``, bit 81 stuck at 0
     - keys just below field 2's bound
     - caught
   * - ``lpm_context_file.sv:103``, ``fill_chunk`` stuck at 1
     - none
     - survives

The last one makes a next-hop decode also write the context's root, level and
last level. Nothing reads them before the context's next chunk decode writes
all three again, so no input changes an output. Its sibling in the same
expression was proved to change no output. It stays a survivor, within the
bars. The run after the new tests caught 30 of 30 in the draw over all modules
(one more proved equivalent) and 19 of 20 in control logic, in 963 s.
Coverage reached all 567 lines and 178 branches.

The slice's own draw
--------------------

The slice's configuration draws its mutants from the slice's RTL alone.
After the RTL changes of commit 3c2f7d6 it left three survivors: a pair
enable of the range bank stuck at 1, which also writes that pair at the word
of every line write, bit 0 of a context position inverted in one bank's
round-robin pointer, and one node of the ingress tree that tells whether two
or more contexts are free stuck at 0. The ``hot_bank`` run now writes lines of
every pair at a shared word of every bank, hammers every bank from two
pipelines at a time, and walks a free context through every slice's file. The
generator checks each of these and was seen to fail when each was cut short.
Two survivors are now caught. The third inverts bit 0 of the operand of a
comparison against 44, whose result never depends on that bit, so it changes
no output. Its proof stopped at a frame limit, so it counts as a survivor.
Inverting bit 0 at an odd position of the same comparator was caught in a
trial copy.

.. list-table::
   :header-rows: 1

   * - level
     - draw over all modules
     - control draw
   * - slice
     - 29 of 30 caught, 1 set aside
     - 20 of 20
   * - top
     - 30 of 30 caught, 1 proved equivalent
     - 19 of 20

A later change of the compare stage's adder to 3-bit groups with a carry
lookahead left one survivor at the top, an inverted propagate term. The
``mixed`` run now ends with searches whose child sums carry out of, propagate
through and kill a carry in every combination of groups that the lookahead
decides, on every field of every slice, and it is caught.

Testbench run times
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL, s
     - synthesized netlists, s
   * - workload
     - 2.60
     - 7.00
   * - latency
     - 0.15
     - 1.08
   * - depths
     - 0.51
     - 3.22
   * - hot_bank
     - 0.44
     - 2.03
   * - drain
     - 0.54
     - 2.31
   * - apb_reset
     - 0.35
     - 1.41
   * - core_reset
     - 0.61
     - 1.82
   * - table_reset
     - 0.45
     - 1.43
   * - apb_errors
     - 0.86
     - 5.10
   * - mixed
     - 1.58
     - 5.74
   * - total
     - 8.1
     - 31.1

Both totals are within the 40 s of DR10. The table is from the cases of
commit 1c00546. The ``mixed`` and ``hot_bank`` runs have grown since, and the
ten runs took about 10.5 s together on the RTL at commit 2d9600a. The
netlists have not been timed again. The netlists are those of the top
and the slice after synthesis at 02:47, with the kit's cell models, in
Verilator from a random start. Their build took 16 minutes at three jobs. The
sign-off command's gate-level check, which simulates the slices as RTL at the
top, passed every run on the synthesized and the placed netlist from three
random starts and from all ones in 174 s.
