The flow's final timing against sign-off's, on layouts S4 and T13
=================================================================

The flow's final report gave -0.9 ps of setup slack on the slice of layout
S4, where sign-off's whole run gave +6.3 ps, and -1.7 ps on the top of T13
before the lookup-port ECO, where sign-off gave +3.4 ps after it. Both
levels' worst endpoints are the same in both reports. The flow now times
each final layout again as sign-off reads it, and ``scripts/check_flow.py``
takes the setup, TNS and hold figures from that report.

The differences were measured in the router's timer on the final databases
of S4 and T13, one input changed at a time, in the order of the tables. The
last row is sign-off's own figure (``build/signoff/lpm_<level>/report.json``).

Slice, layout S4
----------------

The worst endpoint is ``u_table.u_sram_0.u_macro/wd_in[4]``, reached from
``update_wdata[4]``, at the slow corner in functional mode.

.. list-table::
   :header-rows: 1

   * - step
     - setup slack
     - change
     - where on the path
   * - the flow's final report, slow and fast corners together
     - -0.91 ps
     -
     -
   * - sign-off's parasitics
     - +4.88 ps
     - +5.79 ps
     - port's reference register +2.48, data -1.54, SRAM clock +4.85
   * - the slow corner alone
     - +4.88 ps
     - 0
     -
   * - the committed SDC read on the built tree
     - +6.20 ps
     - +1.32 ps
     - port's reference register
   * - sign-off
     - +6.29 ps
     - +0.09 ps
     - port's reference register

Parasitics are most of the difference. The router's extraction gives the
slice's nets 125.9 pF against sign-off's 118.4 pF (6.3% more) at about the
same resistance (1.3% less), which slows both the clock tree and the data.
Sign-off's extraction run without its via resistances read +15.1 ps, so its
capacitance alone is worth +16.0 ps and the vias take 10.2 ps of it back.

The flow's report reads the SDC that the flow wrote after clock tree
synthesis. Its port delays count from ``u_contexts.stored_row[305]``, the
register nearest the mean arrival of that tree. Read again on the routed
tree and the extracted wires, ``at_mean_arrival`` picks a register that the
clock reaches 1.3 ps sooner. The written SDC also leaves ``scan_en`` free,
as both levels' flows free it for repair, and it names the slow library for
the port drivers at every corner. Neither touches this path. The remaining 0.09 ps is the choice of
that register: the router picks ``u_contexts.tag[91]``, 0.08 ps off the
mean, and sign-off picks ``u_contexts.tag[136]``.

The other candidates gave nothing. Both reports derate the SRAM by 10% and
the rest by 5%, propagate the clock and remove reconvergence pessimism,
which is 0 on this path. Sign-off's SPEF files of the three corners are
identical, since ASAP7 has one set of extraction rules.

Top, layout T13
---------------

The worst endpoint is ``u_alloc_5.range_row[2]$_SDFFE_PP0P_/D``, launched
inside ``u_slice_6`` from ``bank_req_bank[2]``.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - worst endpoint
     - u_alloc_5.range_row[2]
   * - the flow's final report, before the port ECO
     - -1.75 ps
     - u_alloc_5.range_row[2]
     - -1.75 ps
   * - sign-off's parasitics
     - -9.83 ps
     - u_slice_4/lookup_req_addr[23]
     - +3.35 ps
   * - the slow corner alone
     - -9.83 ps
     - u_slice_4/lookup_req_addr[23]
     - +3.35 ps
   * - the committed SDC read on the built tree
     - -7.63 ps
     - u_slice_4/lookup_req_addr[23]
     - +3.35 ps
   * - the database after the port ECO
     - +3.35 ps
     - u_alloc_5.range_row[2]
     - +3.35 ps
   * - sign-off
     - +3.36 ps
     - u_alloc_5.range_row[2]
     - +3.36 ps

On the worst endpoint, all of the 5.1 ps comes from the parasitics:

.. list-table::
   :header-rows: 1

   * - part of the path
     - flow
     - sign-off's parasitics
     - change in slack
   * - clock to ``u_slice_6/clk``
     - 379.83 ps
     - 454.57 ps
     - -74.74 ps
   * - slice view, ``clk`` to ``bank_req_bank[2]``
     - 301.59 ps
     - 301.39 ps
     - +0.20 ps
   * - top logic to the register's D pin
     - 747.68 ps
     - 738.11 ps
     - +9.57 ps
   * - clock to the register, next edge
     - 500.00 ps
     - 562.84 ps
     - +62.84 ps
   * - clock reconvergence pessimism
     - 25.24 ps
     - 32.92 ps
     - +7.68 ps
   * - library setup time
     - 19.88 ps
     - 20.33 ps
     - -0.45 ps

The clock trunk and H-tree run on 160 nm wires of M6 and M7
(``clock_trunk`` rule). Sign-off's extraction gives them about 3.8 times
the resistance and half the capacitance that the router's does
(``clk_trunk_0_out`` 2511 ohm and 17.8 fF against 660 ohm and 32.6 fF), so the
clock reaches both ends of the path 63 to 75 ps later and the shared part
of the tree earns 7.7 ps more credit. Over all nets the router's extraction
reads 5.8% more capacitance.

The flow's -1.7 ps therefore did not describe the layout before the ECO.
With sign-off's parasitics that layout missed by 7.6 ps at the lookup
inputs of slices 4 and 5 (sign-off's run of T12, whose ECO left these
buffers alone, gave -7.7 ps there), and the port ECO, which reads sign-off's
parasitics, mended them.

Final timing
------------

``make layout`` now ends with a final timing of each level
(``lpm_slice-sta`` after the views, ``top-sta`` after the port ECO and the
GDS). It changes no layout step, and the stage keys of S4 are the same as
before. Each mode and corner is a session of
``scripts/final_timing.tcl`` with that corner's libraries, sign-off's SPEF
of the final DEF and the committed SDC, read after the parasitics with the
tree marked as built. The reports are in ``build/<level>/sta/``, and
``tools/README.rst`` lists the steps.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report
     - final timing
     - sign-off
   * - slice setup WNS
     - -0.91 ps
     - +6.20 ps (func, slow)
     - +6.29 ps (func, SS)
   * - slice setup TNS
     - -0.91 ps
     - 0
     - 0
   * - slice hold
     - +15.30 ps
     - +15.38 ps (fast)
     - +15.30 ps (FF)
   * - top setup WNS
     - -1.75 ps, before the ECO
     - +3.35 ps (func, slow)
     - +3.36 ps (func, SS)
   * - top setup TNS
     - -1.96 ps, before the ECO
     - 0
     - 0
   * - top hold
     - +10.38 ps, before the ECO
     - +0.46 ps (fast)
     - +0.23 ps (FF)

Every endpoint of all twelve sessions was compared with sign-off's slack
check. Inside the design the two agree within -0.8 and +0.7 ps, from the
two timers' delay calculation and, on paths from input ports, from the
choice of the ports' reference register. At output ports the final timing
reads up to 46 ps less slack than sign-off, because the router times an
output delay against the capture side of the reference register's clock.
That decides the slice's worst setup at the typical and fast corners
(+50.5 against +66.1 ps at typical), never the figures above. Because the
final timing can read up to 0.7 ps more than sign-off at an endpoint, as it
does for the top's hold, a figure within 1 ps of zero still needs sign-off.

With these figures ``flow_lpm_slice_setup``, ``flow_lpm_slice_setup_total``,
``flow_lpm_top_setup`` and ``flow_lpm_top_setup_total`` are met, and
``make check-flow`` says that their rows can leave ``signoff/pending``.

Not run here: ``make layout`` itself and CI. The final timing ran on copies
of the final databases, views and logs of S4 and T13. The slice's
parasitics came from ``signoff run signoff/lpm_slice.toml --only
parasitics``, and the top's were the port ECO's, from the same command.
``make check-flow-fault`` broke a copy of each level's reports in five ways,
and the check failed on every one.
