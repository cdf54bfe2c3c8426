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
survivors. Each gets a better test in the ``mixed`` run:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
   * - ``lpm_result_queue.sv:93``, constant bit 2 inverted
     - the queue entry that a held result fills
   * - ``lpm_result_queue.sv:93``, condition stuck at 1
     - the same, for every entry
   * - ``lpm_result_queue.sv:93``, condition inverted
     - the same
   * - ``lpm_response_crossbar.sv:48``, bit 81 stuck at 0
     - bound bit 1 of field 2 in every returned line
   * - ``lpm_context_file.sv:103``, ``fill_chunk`` stuck at 1
     - the last level of a table next hop

Testbench run times
-------------------

The ten runs took 4.35 s together on the RTL in the sign-off command's bench
check, against 40 s allowed (DR10).
