ECO layout of the top
=====================

The ECO revision (doc/eco.rst) is laid into the routed top by ``make
eco-layout``, which runs ``eco/eco.tcl`` on ``build/lpm_top/lpm_top_final.odb``.
The slices, the pins, the outline and every base cell stay where they are.
Runs E1 to E3 were made on the top of commit 0898e72, and E4 to E7 on layout
T11 of commit 721512c, which adds the skew bound and the hold ECO. E7 is the
layout that was checked.

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - E7
   * - cells added (5 flops, 86 gates)
     -
     - 91
   * - base cells moved or removed
     -
     - 0
   * - nets rerouted, by the script
     -
     - 143
   * - nets rerouted, by the sign-off's frozen check
     -
     - 257
   * - router violations at the end
     - 0
     - 0
   * - setup WNS, slow corner, script's extraction
     - +5.2 ps
     - +8.9 ps
   * - setup TNS, slow corner, script's extraction
     - 0
     - 0
   * - sign-off setup WNS, all modes and corners
     - +7.4 ps
     - +6.6 ps
   * - sign-off hold WNS, all modes and corners
     - +1.1 ps
     - +1.1 ps

The worst setup and hold paths of E7 run from lookup ports into slices 5 and
6, as in the base, and the rerouted neighbours moved them by under 1 ps. No
path through the ECO's cells is among the worst.

How the ECO is found and built
------------------------------

Synthesis flattened the allocators, so ``any_request`` has no name in the
base netlist. ``eco/eco_points.py`` simulates the base netlist with 1,024
random vectors and takes, for each bank, the net that carries
``any_request`` or its complement and is not driven from another such net.
It does the same for each slice's grant and for the line grant. It then
checks that masks at these points give every register and slice input the
value that the request masked at the slice's output gives, which is the
ECO's function. For E7::

    eco_points.py: slice 3 bank_grant at net15523, net20022
    eco_points.py: slice 7 bank_grant at _08280_ (inverted)
    eco_points.py: line grant at _19173_ (inverted)
    eco_points.py: 14433 register and block inputs compared, 202 change with the ECO, 0 differ from the masked requests

The repair had copied the grant drivers of slices 3 and 4, so both copies
are masked. ``eco/eco.tcl`` puts an SLVT AND2 (an OR2 at an inverted point)
behind the driver of each ``any_request``. A grant whose driver is a plain
AND, OR, NAND or NOR is masked on the driver's input with the most setup
slack, so its late inputs pass no added gate::

    eco.tcl: masked _05575_ by eco_selected_n_0 on remap23833/C
    eco.tcl: masked _08280_ by eco_selected_n_7 on remap26963/E

The withheld bank is compared with each slice's ``bank_req_bank`` in three
XOR2 or XNOR2 and an OR4 beside the existing compares. Each bank bit is
taken from the base's copy of it with the most loads, which lies among the
allocators, and each ``line_request_bank`` bit from one inverter placed at
its register. The counter's enable is taken from the line grant point, and
the five flops are SDFHx1 on the clock leaves of their nearest core flops,
spliced into chain 16 ahead of ``u_update_core.update_wdata[68]``.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - base
     - cells added
     - setup WNS, script
     - worst ECO path
   * - E1
     - 0898e72, -7.8 ps
     - 78
     - -286.4 ps
     - ``line_request_bank[2]`` to ``withhold``
   * - E2
     - 0898e72, -7.8 ps
     - 83
     - -23.1 ps
     - line grant to ``withhold``
   * - E3
     - 0898e72, -7.8 ps
     - 84
     - -7.7 ps
     - none among the worst
   * - E4
     - T11, +5.2 ps
     - 86
     - -90.5 ps
     - ``line_request_bank[2]`` to ``u_alloc_3.range_row[5]``
   * - E5
     - T11, +5.2 ps
     - 90
     - +0.2 ps
     - slice 0's grant to ``u_alloc_3.range_row[5]``
   * - E6
     - T11, +5.2 ps
     - 115
     - +8.9 ps
     - none among the worst, 5 pins over the slew limit
   * - E7
     - T11, +5.2 ps
     - 91
     - +8.9 ps
     - none among the worst

In E1 the bank decodes and slice compares hung on the ``line_request_bank``
flops' outputs, and the masks were RVT AND2x2. A flop output drove 42.6 fF
at 675 ps slew, and ``withhold`` missed by 286.4 ps with 24 ns of TNS over
the allocators. E2 gave the withhold and each line-bank bit a buffer or an
inverter pair and made the masks SLVT x4 and x6. The grants then met, and
the counter missed by 23.1 ps, because its enable was taken from
``line_written``'s D pin, two gates behind the line grant. E3 took the
enable from the line grant itself and reached the base's slack. Its sign-off
slack gave -8.6 ps at the lookup port of slice 7 where its base gave
-12.9 ps.

E4 ran the script of E3 on T11 and missed by 90.5 ps on the mask of an
inverted grant, into a bank register whose path carries two hold buffers.
The compares fed the mask through 12 loads of one inverter, an RVT XNOR2x1
and OR4x1, and an INVx1. E5 gave the compares drivers of their own, XOR2 and
OR4 in SLVT x2, and met at sign-off with +2.7 ps setup and +1.1 ps hold, on
slice 0's grant, whose mask added 31.5 ps.

E6 tapped each bank bit by an inverter at the slice's pin, so that the
compare added no wire to the slice's output, and moved each grant mask to
the driver's quietest input. Sign-off then passed slack with +6.7 ps and
failed the electrical check: the taps of slice 7, 335 um from their
compares, gave 0.431 ns of slew against 0.32 ns, and a BUFx4f there still
gave 0.345 ns in the script's report. E7 takes each bank bit from the base's
own copy among the allocators, so no tap is needed. A first try of it hung
both line-bank drivers on ``line_request_bank[2]``'s output at 361 ps slew,
so each line-bank bit is now taken by one inverter placed at its register.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result on E7
   * - ``make eco-equivalence``
     - EQUIVALENT in 4.2 s, with ``scan_en`` at 0
   * - ``make eco-equivalence-fault``
     - NOT EQUIVALENT against the base RTL in 38.2 s, at
       ``u_slice_6.bank_grant``, as it must
   * - ``make eco-points-fault``
     - 2 inputs differ with slice 0's grant left unmasked, as they must
   * - ``make eco-scan-flush``
     - PASS on 19 chains, chain 16 with 1,467 flops (1,462 in the base)
   * - sign-off ``frozen``
     - pass, 7 of 7 items, with the five flops as added clock sinks
   * - sign-off ``equiv``
     - pass, 6 of 6 items, against the synthesized ECO RTL
   * - sign-off ``electrical``
     - pass, 13 of 13 items
   * - sign-off ``slack``
     - pass, 36 of 36 items
   * - sign-off goal ``eco_cells_changed``
     - 91, at most 300

The sign-off run was ``signoff run signoff/lpm_top_eco.toml --only
frozen,equiv,slack,electrical -j 4``::

    PASS  equiv        6 of 6 items passed, 50 s
    PASS  frozen       7 of 7 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  slack        36 of 36 items passed, 306 s
    figures: period_ns=0.952 setup_slack_ns=0.006649 hold_slack_ns=0.001132
    SIGNOFF PARTIAL lpm_top_eco (not signed off): 4 passed

The base figures in the first table come from ``signoff run
signoff/lpm_top.toml --only slack`` on the same base layout. The goal
``eco_cells_changed`` (``cells_added + cells_moved``, at most 300) was
checked by a run with ``--only frozen,goals``, where the two bench goals of
the locked limits have no figure without the bench, and it failed as it
must with its bound set to 50.

Not run
-------

DRC and LVS of the ECO's GDS, the routing, antenna, grid, drop and power
checks, the bench and gate-level runs on the ECO netlist, the clock check and
a whole sign-off run of ``signoff/lpm_top_eco.toml``. The script times the
slow corner only, and hold was judged by the sign-off run alone.
