Placement of both levels
========================

Both levels were placed at full size with scan flops, at the slow corner
with 5% derate on cells and nets, 10% on the SRAMs and 30 ps of setup
uncertainty, with ideal clocks. The placed timing reports are
``build/<level>/timing_slow.rpt`` from ``make place``.

Slice
-----

Run S1 missed by 178 ps on the allocation loop. The late ``bank_grant``
selected the request register, both pointer masks, the 512 bits of the ready
vectors and the held child, 670 flops in all, and its buffer tree alone took
five inverters:

::

    770.0  770.0 ^ input external delay
     11.9  781.9 ^ bank_grant (in)
     ...   874.6 v rebuffer8399/Y (INVx8_ASAP7_75t_SL)
     29.7  904.3 v _45636_/Y (AND2x4_ASAP7_75t_SL)
     ...  1079.6 v u_issue.bank_req_row[6]$_SDFFE_PP0P_/D
         -177.7   slack (VIOLATED)

The issue scheduler now applies each load to the vectors and pointers one
edge later, through a registered copy of the load, and masks the loaded
context out of the pick in the meantime. The grant reaches 23 flops instead
of 670, and the grant path fell from 7 cells and 197 ps to 4 cells and 119 ps
in synthesis. Keeping only the request register at the southeast corner
beside the allocation pins took the placed WNS from -81 to -64 ps (run S2).

In S2 the worst paths were:

.. list-table::
   :header-rows: 1

   * - path
     - slack, ps
   * - ``lookup_req_valid`` to the context in-use flags
     - -63.7
   * - returned line to the request register
     - -52.7
   * - ``line_data`` to the held child's bank
     - -42.3
   * - ``bank_grant`` to the request register
     - -38.8
   * - lookup address to the direct-table enable
     - -19.8
   * - request register out
     - +22.7
   * - own bank port to the SRAM
     - +7.8
   * - update bus to the SRAM
     - +26
   * - range bank read to the read data register
     - +131

The first row is a budget fault, not a design fault. The lookup input delay
was 720 ps, which left 200 ps for a path that crosses 180 um of the slice from
the north edge to the logic band. The pipeline takes 475 ps and the top's
port buffer and wire about 45 ps, so the budget is now 520 ps. The returned
line's pins moved to the end of the south edge that faces the middle of the
spine, about 100 um nearer the crossbar registers for the outer slices, and
its budget follows the top's placed path at 420 ps. A buffer strip of 6.72 um
between the macro rows took the update bus to the SRAM from -154 to +30 ps.
Placement density between 0.62 and 0.75 moved the slack by less than 12 ps
on one netlist.

Top
---

Run T1 placed the allocators freely and missed by 128 ps. Fencing the
allocators, the grant logic and the registers that feed every slice in a
40 um band at the middle of the spine gave -109 ps (T2). Other fences were
worse on the same views:

.. list-table::
   :header-rows: 1

   * - fence at the middle of the spine
     - WNS, ps
   * - none
     - -134
   * - west end only
     - -145
   * - crossbar and logic
     - -185
   * - everything in one fence
     - -195
   * - registers only
     - -177
   * - allocators, grant logic and registers, 40 um high
     - -109
   * - the same, 25 um high
     - -121
   * - the same, 70 um high
     - -129

The top's slack follows the slice's timing views. With the slice views of
S2, run T3 missed by 79 ps on the allocation loop between the outer slices:

.. list-table::
   :header-rows: 1

   * - part of the loop, slice 0 to slice 4
     - ps
   * - slice clock to ``bank_req_*``
     - 160
   * - wire to the allocator
     - 181
   * - allocator, 7 cells
     - 220
   * - wire back
     - 193
   * - slice ``bank_grant`` setup
     - 247

The slice takes 407 ps of the loop. The allocator is being rebuilt to
compute each slice's grant directly from the other requests of its bank, in
parallel with the pointer select. Slice 0's farthest range pair to the
crossbar register (DR7) had +136 ps, and the bank register to ``range_*``
+98 ps. ``update_wdata`` missed by up to 42 ps across 880 um, and is stable
for at least two edges before any write uses it.

What was not checked: hold with a real clock tree, routing, and the top's
utilization target, which the requirements do not set.
