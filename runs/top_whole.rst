The top's whole sign-off runs on layouts T11 to T13
===================================================

Each run is ``signoff run signoff/lpm_top.toml -j 11 --record`` on the
layout that ``make layout LEVEL=lpm_top`` builds at the commit named, after
the slice's whole run of S4 had passed.

Layout T11
----------

Every check but DRC passed, the levels check included, with setup +7.4 ps
and hold +1.1 ps over all modes and corners, the static drop under its
limit and LVS clean. DRC found a rule that stock blocks do not break:

::

  FAIL  drc          3 of 4 items passed, 3917 s
          fail rule/M6.W.2: 3887 of 'Max. vertical width of M6 : 640nm' at (421.69, 307.10) in lpm_top, ...
          note: the deck ran on 1206 of the die's 6030 windows; --seed draws others
  SIGNOFF FAIL lpm_top (not signed off): 28 passed; failed: drc

The markers stand at the crossings of the M5 and M8 supply straps. pdngen
built each M5-to-M8 via stack as tall as the 1.6 um M8 strap, so its M6 pad
was 1.54 um tall, against the deck's 0.64 um. The connect now has at most
four rows of cuts, and the tallest M6 pad in the layout's via definitions is
0.40 um (commit 347f1c9).

Layout T12
----------

The grid change moved the placement. The run was stopped during DRC, after
461 of 1,206 windows, once the slack check had failed:

::

  FAIL  slack        35 of 36 items passed, 405 s
          fail setup/func/SS: -0.007691 ns (at least 0), lookup4_req_addr[23] to u_slice_4/lookup_req_addr[23]; 15 of 11010 endpoints miss, by 0.06513 ns in all

Every other check that had finished passed, among them LVS, the static drop
and routing. The 15 endpoints are lookup inputs of slices 4 and 5 whose port
buffers the flow had left RVT (input237 is a BUFx4_ASAP7_75t_R taking 42 ps).
The lookup-port ECO chose only slower flavors for hold, so it could not
mend them.

Layout T13
----------

The ECO now looks at setup as well. A buffer short of either margin takes
the flavor that leaves the most of the smaller margin, timed with
sign-off's parasitics at each corner. On T13 it changed 22 buffers:
19 RVT buffers into slices 4 and 5 became SLVT (setup from as low as
-7.6 ps to at least +5.7 ps, hold staying above +13 ps), and three became
slower for hold (lookup2_req_addr[30], lookup5_req_addr[30] and
lookup6_req_addr[30], the last at +0.5 ps).

The whole run of T13 passed every check, DRC and the levels check included:

::

  PASS  slack        36 of 36 items passed, 447 s
  PASS  lvs          7 of 7 items passed, 1508 s
  PASS  ir           2 of 2 items passed, 2288 s
  PASS  drc          3 of 3 items passed, 3937 s
          note: the deck ran on 1206 of the die's 6030 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T11
     - T13
     - limit
   * - setup, all modes and corners
     - +7.4 ps
     - +3.4 ps
     - 0
   * - hold, all modes and corners
     - +1.1 ps
     - +0.2 ps
     - 0
   * - static drop, an estimate on the typical-only SRAM model
     - under the limit
     - 0.96%
     - 2%
   * - DRC rules that stock blocks do not break
     - M6.W.2, 3,887 markers
     - none
     - none

The figures are recorded in runs/signoff.csv. The DRC deck checks a draw of
1,206 of the die's 6,030 windows, so windows outside the draw were not
checked by this run.
