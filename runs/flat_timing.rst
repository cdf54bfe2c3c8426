Flat timing of the top on sign-off's parasitics
===============================================

The project's flat checks (``make checks``) time the top with both levels'
netlists read flat. Until commit 8233754 they read the flow's own extraction
of the top (``6_final.spef``). Runs F1 to F4 below were made on layout T13
and its ECO revision E13, before the clean rebuild, to see what sign-off's
own extraction of the top (``signoff run --only parasitics``, the file that
the lookup-port ECO also reads) changes. The slices are read with their own
routed SPEF in every run.

Clock insertion
---------------

Sign-off's extraction reads the clock trunk and H-tree much slower than the
flow's. On the trunk nets it gives about 3.9 times the resistance and 0.57
times the capacitance (``clk_trunk_1_out``: 2,475 ohm and 17.7 fF against
640 ohm and 31.4 fF). The cause of that difference in the extraction was not
looked into further. Skew is the same in both.

.. list-table::
   :header-rows: 1

   * - run
     - top parasitics
     - insertion slow
     - insertion fast
     - skew slow
     - skew fast
   * - F1 (T13)
     - flow
     - 574.8 ps
     - 399.2 ps
     - 33.8 ps
     - 31.5 ps
   * - F2 (T13)
     - sign-off
     - 648.2 ps
     - 489.1 ps
     - 32.8 ps
     - 32.8 ps
   * - F2 (E13)
     - sign-off
     - 648.4 ps
     - 489.3 ps
     - 32.8 ps
     - 32.8 ps

The insertion limit of the project's clock report is 650 ps, so on sign-off's
parasitics the slow corner is 1.8 ps inside it. Sign-off's own clocks check
passed on T13.

Port budgets in flat timing
---------------------------

On sign-off's parasitics, flat timing at the fast corner found eight hold
misses (F2, worst -7.0 ps, total -37.9 ps), all on lookup inputs of slices
2 to 7: six at ``u_table.read_macro[0]``, reached from
``lookupN_req_addr[30]``, and two at ``u_ingress.input_tag[8]``.
The top's sign-off, which times the slices by their views, gives these ports
+0.2 ps.

The difference is the reference of the port budgets. The constraints count
them from the register clock pin nearest the mean clock arrival
(``at_mean_arrival``). With the slices read flat, the mean takes in about
51,400 slice registers, and the reference became
``u_slice_2/u_contexts.stored_row[336]`` at 408.4 ps (fast corner). The top's
sign-off sees only the top's 2,930 registers and took
``u_update_core.update_wdata[23]`` at 416.1 ps. The external input delays
therefore started 7.7 ps earlier in flat timing, which is the whole miss::

  408.4   v input external delay             (F2, flat, all registers)
  416.1   v input external delay             (sign-off, views)

Flat timing now takes its reference from the top's own registers
(``scripts/top_mean_arrival.tcl``, read with the constraints by
``scripts/flat_timing.tcl``), and reads the parasitics ahead of the
constraints so that the mean counts the wires (runs F3 and F4).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - top parasitics
     - reference
     - setup, slow
     - hold, fast
   * - F1
     - T13
     - flow
     - all registers
     - +11.1 ps
     - +6.4 ps
   * - F2
     - T13
     - sign-off
     - all registers
     - +13.1 ps
     - -7.0 ps
   * - F3
     - T13
     - sign-off
     - top registers
     - +4.2 ps
     - +0.3 ps
   * - F4
     - E13
     - sign-off
     - top registers
     - +4.6 ps
     - +0.2 ps
   * - sign-off
     - T13
     - sign-off
     - top registers, slices by views
     - +3.4 ps
     - +0.2 ps

Shift mode gives the same hold in each run, and its setup has several ns to
spare. F3 and F4 agree with the top's sign-off within 1 ps, so the lookup
ports' margins are not an artefact of the slices' views. They are thin in
both, which :doc:`port_window` explains.

The clean rebuild (:doc:`rebuild`) runs the flat checks of both revisions
this way.
