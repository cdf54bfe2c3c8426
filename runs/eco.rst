ECO layout of the top
=====================

The ECO revision (doc/eco.rst) is laid into the routed top by ``make
eco-layout``, which runs ``eco/eco.tcl`` on ``build/lpm_top/lpm_top_final.odb``.
The slices, the pins, the outline and every base cell stay where they are.
Runs E1 to E3 were made on the top of commit 0898e72, E4 to E7 on layout
T11 of commit 721512c, which adds the skew bound and the hold ECO, and E8 to
E12 on layout T12 of commit 347f1c9, whose new power-grid vias moved the
placement and routing. E7 was the layout checked on T11, and E12 is the one
checked on T12.

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - E7
     - T12
     - E12
   * - cells added
     -
     - 91
     -
     - 93
   * - base cells moved or removed
     -
     - 0
     -
     - 0
   * - nets rerouted, by the script
     -
     - 143
     -
     - 146
   * - nets rerouted, by the sign-off's frozen check
     -
     - 257
     -
     - 257
   * - router violations at the end
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, slow corner, script's extraction
     - +5.2 ps
     - +8.9 ps
     - -1.7 ps
     - -2.3 ps
   * - setup TNS, slow corner, script's extraction
     - 0
     - 0
     - -2.0 ps
     - -2.3 ps
   * - sign-off setup WNS, all modes and corners
     - +7.4 ps
     - +6.6 ps
     - +3.4 ps
     - +3.0 ps
   * - sign-off hold WNS, all modes and corners
     - +1.1 ps
     - +1.1 ps
     - +0.2 ps
     - +0.4 ps

Each layout adds 5 flops, and E12 adds 88 gates to them. The worst setup and
hold paths of E7 run from lookup ports into slices 5 and 6, as in the base,
and the rerouted neighbours moved them by under 1 ps. No path through the
ECO's cells is among the worst. On T12 the base's own worst setup path runs
from slice 6's ``bank_req_bank[2]`` through its grant into
``u_alloc_5.range_row[2]``, and E12 keeps it there, 0.4 ps later at sign-off
and 0.6 ps later by the script. The ECO's own worst path, through the mask of
slice 3's second grant copy, has +16.8 ps by the script.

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
behind the driver of each ``any_request``. Each grant is masked on the input
pin with the most setup slack among the pins that force it. The search runs
back from the grant's driver through AND, OR, NAND, NOR, inverters and
buffers, up to four gates deep, and passes a net only where the next gate is
its single load, so the masked pin masks the grant and nothing else. The
mask gate is placed on that pin. From E12::

    eco.tcl: masked _05931_ by eco_selected_n_2 on _19703_/C, 237.5 ps of slack
    eco.tcl: masked _05655_ by eco_selected_n_6 on _19450_/A, 278.7 ps of slack

The withheld bank is compared with each slice's ``bank_req_bank`` in three
XOR2 or XNOR2 and an OR4 beside the existing compares. ``eco_points.py``
offers up to four copies of each bank bit, the most loaded first, and the
slice's own output last. The script takes the first copy with at least 15 ps
of setup slack, so that the compare's load cannot slow a grant. If no copy
has that slack, it takes the slice's output through an HB1xp67 placed at
the slice's pin, which adds the least load to the critical net. Each
``line_request_bank`` bit is taken by one inverter placed at its register. The counter's enable is taken from the line grant point, and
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

Runs on T12
-----------

E8 ran the script of E7 unchanged on T12 and missed by 37.7 ps, with
-492.7 ps of TNS over the allocators. Every failing path ran from slice 2's
``bank_req_bank[2]`` through the mask of slice 2's inverted grant. Its
driver ``_19727_``, an OR3x2, had -0.2 ps of slack on A, 14.7 ps on B and
10.0 ps on C in the base, so the best input of the driver was still near the
limit, and the OR2 on B with its wires cost 52 ps::

    1    2.8   40.0   71.7 1089.1 v _19713_/Y (OA332x1_ASAP7_75t_L)
    1    3.1   20.3   30.8 1120.9 v eco_grant_mask_4/Y (OR2x2_ASAP7_75t_SL)
    1    0.6   15.2   31.9 1153.5 v _19727_/Y (OR3x2_ASAP7_75t_SL)
    u_alloc_0.range_row[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1415.15 1452.84  -37.69 (VIOLATED)

Slice 6's grant mask, on ``_19451_/B`` with 20.9 ps in the base, ended at
-12.8 ps. The legalizer moved 71 new cells by up to 14.5 um (DPL-9537),
because the allocator area has no free sites near the pins. This added wire
but did not cause the miss.

E9 searches the grant's fan-in for the masked pin, as described above. The
mask of slice 2 moved to ``_19703_/C`` (237.5 ps) and that of slice 6 to
``_19450_/A`` (278.7 ps), and every path through a mask then met. The
remaining misses were base paths slowed by the compares' loads. Slice 6's
bank bit 2 was taken from ``_05567_``, an INVx1 on the base's worst path,
which went from 12 loads and 9.0 fF to 13 loads and 10.6 fF::

    13   10.6   94.2   56.0  808.8 v _19363_/Y (INVx1_ASAP7_75t_SL)

E10 takes the first copy of each bank bit with setup slack to spare. The
three copies of slice 6's bit 2 all lie on the worst path, and a BUFx2 at the
copy's driver still cost 4.3 ps there. E11 takes such a bit from the slice's
output pin instead, behind the hold buffer and the inverter, and lowered the
margin to 15 ps, so that slice 2's bit 2 is taken from ``_05464_`` at 19.0 ps
without a buffer. E12 uses an HB1xp67 in place of the BUFx2, whose input is
0.32 fF against 0.53 fF. The tap drives 9.3 fF to its compare at 120 ps of
slew and has 176 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - setup WNS, script
     - setup TNS, script
     - worst path
   * - E8
     - 92
     - -37.7 ps
     - -492.7 ps
     - slice 2's grant mask into ``u_alloc_0.range_row[6]``
   * - E9
     - 92
     - -8.1 ps
     - -17.0 ps
     - base path, slice 6 into ``u_alloc_5.range_row[2]``
   * - E10
     - 94
     - -6.0 ps
     - -9.8 ps
     - base path, slice 6 into ``u_alloc_5.range_row[2]``
   * - E11
     - 93
     - -2.9 ps
     - -2.9 ps
     - base path, slice 6 into ``u_alloc_5.range_row[2]``
   * - E12
     - 93
     - -2.3 ps
     - -2.3 ps
     - base path, slice 6 into ``u_alloc_5.range_row[2]``

E11 passed the four sign-off checks with +2.5 ps of setup and +0.2 ps of
hold slack. The aim of +5 ps by the script cannot be met on T12, because the
base itself has -1.7 ps by the script on a path that the ECO may not change,
and E12 leaves that path 0.6 ps slower. The slack of the ECO's own cells is
+16.8 ps at the least, at the mask of slice 3's second grant copy on
``remap24132/C``, whose driver had no input with more slack.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result on E7
     - result on E12
   * - ``make eco-equivalence``
     - EQUIVALENT in 4.2 s, with ``scan_en`` at 0
     - EQUIVALENT in 4.7 s, with ``scan_en`` at 0
   * - ``make eco-equivalence-fault``
     - NOT EQUIVALENT against the base RTL in 38.2 s, at
       ``u_slice_6.bank_grant``, as it must
     - NOT EQUIVALENT against the base RTL in 55.7 s, as it must
   * - ``make eco-points-fault``
     - 2 inputs differ with slice 0's grant left unmasked, as they must
     - 1 input differs with slice 0's grant left unmasked, as it must
   * - ``make eco-scan-flush``
     - PASS on 19 chains, chain 16 with 1,467 flops (1,462 in the base)
     - PASS on 19 chains, chain 16 with 1,467 flops
   * - sign-off ``frozen``
     - pass, 7 of 7 items, with the five flops as added clock sinks
     - pass, 7 of 7 items, as on E7
   * - sign-off ``equiv``
     - pass, 6 of 6 items, against the synthesized ECO RTL
     - pass, 6 of 6 items
   * - sign-off ``electrical``
     - pass, 13 of 13 items
     - pass, 13 of 13 items, worst slew 0.209 ns on a base pin
   * - sign-off ``slack``
     - pass, 36 of 36 items
     - pass, 36 of 36 items
   * - sign-off goal ``eco_cells_changed``
     - 91, at most 300
     - 93, at most 300

The sign-off runs were ``signoff run signoff/lpm_top_eco.toml --only
frozen,equiv,slack,electrical -j 4``, on T12 with ``-D base=`` set to the
folder of the base layout. E7::

    PASS  equiv        6 of 6 items passed, 50 s
    PASS  frozen       7 of 7 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  slack        36 of 36 items passed, 306 s
    figures: period_ns=0.952 setup_slack_ns=0.006649 hold_slack_ns=0.001132
    SIGNOFF PARTIAL lpm_top_eco (not signed off): 4 passed

E12, in ``build/signoff/eco-t12``::

    PASS  equiv        6 of 6 items passed, 57 s
    PASS  frozen       7 of 7 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 326 s
    PASS  slack        36 of 36 items passed, 326 s
    figures: period_ns=0.952 setup_slack_ns=0.003042 hold_slack_ns=0.000366
    SIGNOFF PARTIAL lpm_top_eco (not signed off): 4 passed

The base figures of T11 in the first table come from ``signoff run
signoff/lpm_top.toml --only slack`` on the same base layout, and those of
T12 from the timing reports of the base's whole sign-off run. The goal
``eco_cells_changed`` (``cells_added + cells_moved``, at most 300) was
checked by a run with ``--only frozen,goals``, where the two bench goals of
the locked limits have no figure without the bench. On E7 it failed as it
must with its bound set to 50. The run of E12 is in
``build/signoff/eco-t12-goals``::

    PASS  frozen       7 of 7 items passed, 138 s
    ERROR goals        1 of 3 items passed, 0 s
    figures: eco_cells_changed=93

Run E13 on T13
--------------

Layout T13 (commit eef94a6) differs from T12 only in the threshold flavors
of 22 lookup port buffers, which the ECO does not touch. ``make eco-layout``
on it, with the script of E12, gave the same 93 cells, 0 base cells moved,
146 nets rerouted and -2.3 ps by the script's extraction. Its sign-off
checks, in ``build/signoff/eco-e13``::

    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        36 of 36 items passed, 373 s
    figures: period_ns=0.952 setup_slack_ns=0.003042 hold_slack_ns=0.000366
    SIGNOFF PARTIAL lpm_top_eco (not signed off): 4 passed

Frozen and equiv passed as well. Because main's build was rebuilt as T13
while E11 and E12 ran, their base may have been T13 and not T12; their
figures equal E13's.

Not run
-------

DRC and LVS of the ECO's GDS, the routing, antenna, grid, drop and power
checks, the bench and gate-level runs on the ECO netlist, the clock check and
a whole sign-off run of ``signoff/lpm_top_eco.toml``, on T11 and on T12. The
script times the slow corner only, and hold was judged by the sign-off runs
alone. On T12 the script's aim of +5 ps is not met, for the base's reason
given above, and E12's +3.0 ps at sign-off is 0.4 ps under the base's.
