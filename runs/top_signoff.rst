The top's second pass and its first whole sign-off run
======================================================

Run T5 took the top to GDS twice on the slice's routed views of run S3, with
the bumps of the plan as the static drop's sources (``scripts/bumps.py``
writes ``signoff/lpm_top_power.toml``: VDD and VSS bumps every 50 um,
staggered by 25 um, each fed at the M9 strap points under its 16 um pad,
2,203 VDD and 2,106 VSS points). Layout F1 is the one that the whole
sign-off run checked. Layout S adds the scan enable's buffer tree, which the
repair after the clock tree had skipped because the functional constraints
hold it constant.

.. list-table::
   :header-rows: 1

   * - stage
     - F1: WNS, TNS, hold (ps)
     - S: WNS, TNS, hold (ps)
   * - placed
     - +49.4, 0, +20.2
     - the same placement
   * - clock tree, after repair
     - -8.8, -56.9, +15.0
     - -9.2, -53.9, +15.0
   * - global route, no overflow
     - -26.5, -568.8, +15.0
     - -28.7, -565.9, +15.0
   * - detailed route
     - no violations
     - no violations
   * - final, through the slice's views
     - -12.2, -53.0, +7.8
     - +0.7, 0, +6.6

Flat, on both levels' routed netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - S
     - limit
   * - insertion, slow and fast
     - 564, 385 ps
     - 564, 376 ps
     - 650 ps
   * - skew across both levels
     - 51.5, 39.2 ps
     - 50.7, 30.3 ps
     - 120 ps
   * - skew of the top's registers
     - 33.9, 26.8 ps
     - 34.9, 23.7 ps
     - 45 ps
   * - func setup and hold, slow
     - +8.0, +40.0 ps
     - +8.0, +38.4 ps
     -
   * - func setup and hold, fast
     - +209, -6.9 ps
     - +213, +2.3 ps
     -

Whole sign-off run of F1
------------------------

``signoff run`` with ``patience = 3`` passed bench, gate-level simulation,
equivalence, the RTL comparison, power (0.999 W, each slice at the 123.2 mW
of its own run), routing, grid, clocks, corners, constraints, exceptions and
the constraint check. It failed:

::

    fail setup/func/SS: -0.024672 ns (at least 0), lookup7_req_addr[22] to
         u_slice_7/lookup_req_addr[22]; 25 of 11010 endpoints miss
    fail hold/func/FF: -0.010694 ns (at least 0), lookup5_req_valid to
         u_slice_5/lookup_req_valid; 50 of 11005 endpoints miss
    fail wells: 1128 n-wells reach no tap (fill every row): 776.196,651.78 um ...
    fail drop/VDD: 4.751 % (at most 2), 33.3 mV at u_slice_1 (336.132, 471.031)
    fail drop/VSS: 4.734 % (at most 2), 33.1 mV at u_slice_6 (556.164, 191.256)

The lookup port paths are timed through the slice's views, against the mean
clock arrival of the top's registers, which arrive 25 to 40 ps after the
slices' own. Sign-off reads them 12 to 19 ps worse than the flow. The static
drop puts each slice's power at one point, and the top's own cells alone
reach 3.06%, so the top's grid needs more metal or more feeds toward the
slices. The wells failure lies in the middle of mirrored slice 3, whose own
run passes the check, and its cause was not found. The scan enable's slew
(376 ps against 320 ps at 107 pins) is mended in layout S. The run also
listed 290 crossings without an entry and the unread ``apb_penable``. Both
now have entries in ``signoff/lpm_top.toml``, and the crossings and
structure checks then passed. Its DRC had checked 76 of 1,206 windows at the
last report, so no DRC verdict is recorded.

On layout S, ``signoff run --only slack,electrical`` passed the electrical
check, so the scan enable's slew is mended, and still missed on the lookup
ports:

::

    fail setup/func/SS: -0.021165 ns (at least 0), lookup7_req_addr[22] to
         u_slice_7/lookup_req_addr[22]; 26 of 11010 endpoints miss
    fail hold/func/FF: -0.009641 ns (at least 0), lookup5_req_valid to
         u_slice_5/lookup_req_valid; 39 of 11005 endpoints miss

The next step is the slice's lookup budget against its view, or a port
register at the top, since flat timing of the same layout meets both.
