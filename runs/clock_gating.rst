Release 1.1: clock gating and the 236-bit line, runs G1, G2, S5 to S7 and T19 to T21
======================================================================================

Release 1.1 gates the wide register groups and drops field 0's lower bound
after the pair mux (:doc:`../doc/spec`, Clock gating). These runs take the
1.1 RTL through both levels of the flow, in the order that decided the flow's
settings. None of them is a clean rebuild, and none ran the whole sign-off.

Enable duty, run G1
-------------------

``make gate-duty`` runs ``tb/gate_duty_tb.sv`` around the testbench on the
RTL of ed2d9f9 and counts, at each ``clk`` or ``pclk`` edge out of reset, the
gates whose enable is high. In the workload run (16,572 ``clk`` and 1,575
``pclk`` edges)::

  duty context fields                480 gates   0.5024 %
  duty context rows                  480 gates   1.0048 %
  duty result queue entries          480 gates   0.0000 %
  duty bank read data                  8 gates  60.2854 %
  duty crossbar line registers         8 gates  60.2854 %
  duty update copy                     1 gates   0.1448 %
  duty update bus                      1 gates   0.1448 %
  duty APB staging                    10 gates   1.1619 %

The result queue only fills when two results of one slice meet, which the
workload never does. In ``hot_bank`` its duty is 0 as well, and the bank and
crossbar gates open on 17.6% of edges.

First slice, run S5
-------------------

S5 is the slice of ed2d9f9 with the flow of 1.0 (gates ``ICGx2``). Synthesis
gave 25,311 cells against 32,846 for 1.0, with 6,409 registers against
6,429. Sign-off's parasitics in the flow's final timing gave -2.78 ps of
setup and +14.1 ps of hold. Two figures ruled it out:

- SLVT stood at 36.8% of 37,894 cells (limit 32%). Gating removed mostly LVT
  and RVT cells, and the global route's repair took 3,181 more cells to SLVT.
- The tree builder put a buffer below almost every gate: 592 SLVT clock
  buffers against 309 in 1.0, latency 191.5 to 215.5 ps against 185.6 to
  209.5 ps.

SLVT recovery, run S6
---------------------

``flow/common/vt_recover.tcl`` takes SLVT cells with more than a margin of
setup slack back to LVT, the cells with the most slack first, and puts back
every swapped cell on a path that falls under half the margin. The slice
runs it after the placement's repair (target 29%, margin 30 ps) and after
global routing (31%, 20 ps)::

  recover_slvt: round 0, SLVT 11484 of 32665 cells (35.16%)
  recover_slvt: 2012 cells to LVT, 0 put back, worst setup -2.7
  recover_slvt: round 1, SLVT 9472 of 32665 cells (29.00%)

After global routing it moved 1,839 more cells (14 put back). The final share
was 31.0%, but setup fell to -6.69 ps on ``update_wdata[55]`` into the write
data of ``u_bank.u_sram_8``: a hold buffer, the port buffer and seven
repeaters take 320 ps from the west end of the south edge, and the SRAM's
clock arrives 36 ps before the registers' mean, from which the port budget
counts. Global routing left 10 tracks of overflow, which detailed routing
cleared.

The top gives the update bus two cycles to every SRAM (its multicycle under
the assertion ``update_wdata_settled``), so the slice's own constraints now
give it the same two cycles.

Gate size, run G2
-----------------

On S6's placement, the tree was built five times with every gate swapped to
one size, in laypnr with the slice's tree settings:

.. list-table::
   :header-rows: 1

   * - gate
     - latency, ps
     - skew, ps
     - clock buffers
   * - ``ICGx2``
     - 191.5 to 215.5
     - 23.9
     - 592
   * - ``ICGx4``
     - 201.2 to 232.7
     - 31.5
     - 353
   * - ``ICGx4DC``
     - 213.0 to 231.0
     - 18.0
     - 347
   * - ``ICGx5``
     - 197.3 to 227.7
     - 30.4
     - 319
   * - ``ICGx6p67DC``
     - 200.1 to 235.1
     - 35.0
     - 313
   * - ``ICGx8DC``
     - 188.1 to 209.1
     - 21.1
     - 447

Only ``ICGx8DC`` keeps the tree within 1.0's latency (185.6 to 209.5 ps), so
the wrapper holds it from ba1c37b on.

Slice, run S7
-------------

S7 is the slice of ba1c37b with the flow of 258625a: gates ``ICGx8DC``, the
SLVT recovery and two cycles for the update bus.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (S4, R1)
     - S5
     - S7
   * - cells synthesized
     - 32,846
     - 25,311
     - 25,642
   * - cells placed, final
     - 44,908
     - 37,894
     - 36,039
   * - SLVT share, synthesized / placed / final
     - 15.7% / - / 31.7%
     - 16.7% / 35.2% / 36.8%
     - 16.5% / 23.9% / 29.7%
   * - clock buffers (SLVT)
     - 309
     - 592
     - 351
   * - tree latency in the flow, ps
     - 185.6 to 209.5
     - 191.5 to 215.5
     - 178.4 to 210.7
   * - global-route overflow, tracks
     - 4
     - 5
     - 1
   * - setup, flow's final timing on sign-off's parasitics, ps
     - +6.3 (sign-off)
     - -2.78
     - +16.73
   * - hold at FF, same, ps
     - +15.3 (sign-off)
     - +14.1
     - +15.81

The placement's share (23.9%) needed no recovery, since the update bus no
longer drives the repair. Detailed routing ended with no violations.

Top, runs T19 to T21
--------------------

T19 laid out the top of 6e7a664 (gates ``ICGx2``) on S6's views, with the
gated nets added to the tree builder's list, but S7 rewrote the slice's views
and netlist while T19's final timing read them, so its timing is not used. Its clock tree stands: with the gated nets added to the tree
builder's list, the tap trees reached their registers at up to 232 ps
against 185 to 204 ps in 1.0.

T20 is the top of 258625a on S7. The tap trees reached 200 ps again, but the
final timing on sign-off's parasitics missed setup by 127.6 ps on
``lookup7_req_valid`` and held +94 ps there. The south lookup window (run W2,
``scripts/port_window.tcl`` at the slow corner on T20) showed the cause::

  port_window: 2770 top registers, mean arrival 703.3 ps, reference u_update_core.copy_data[20]$_SDFF_PP0_/CLK (early 665.6, late 760.1 ps)
  port_window: top registers from 562.1 ps early to 831.1 ps late

The mean was 595.8 ps in 1.0. Built in one call, the tap trees took each
gate's clock pin as a register, and the gated registers came another 60 to
110 ps later, behind their gate and its own tree. From 8ba11da the top builds
the gated nets' trees first, and the tap trees then count the time behind
each gate.

T21 is the top of 8ba11da on S7.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (T13, R1)
     - T20
     - T21
   * - cells synthesized
     - 17,061
     - 15,605
     - 15,605
   * - SLVT share, final
     - 13.7%
     -
     - 7.8%
   * - global-route overflow, tracks
     - 2
     -
     - 1
   * - setup, flow's final timing on sign-off's parasitics, ps
     - +3.4 (sign-off)
     - -127.6
     - -3.25 (``lookup7_req_valid``)
   * - hold at FF, same, ps
     - +0.2 (sign-off)
     - +12.0
     - +11.06

Detailed routing ended with no violations at both levels. The lookup-port ECO
of the flow found no buffer flavor for ``lookup7_req_valid`` that keeps both
margins (hold +27.7 ps there), so that miss stands in ``signoff/pending``.

Own checks on S7 and T21
------------------------

``make checks`` on S7 and T21, with the scan flush run again after 94661c2
taught its tracer the clock gates:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0 (R1)
     - S7 and T21
   * - insertion, flat, SS / FF, ps (limit 650)
     - 648.2 / 489.1
     - 647.4 / 487.9
   * - skew across both levels, SS / FF, ps (limit 120)
     - 32.8 / -
     - 51.6 / 46.4
   * - top register skew, SS / FF, ps (limit 45)
     - 32.3 / -
     - 37.5 / 29.1
   * - slice clock pin skew, SS / FF, ps (limit 45)
     - -
     - 17.9 / 16.0
   * - flat timing, func, SS setup / FF hold, ps
     - pass
     - -1.5 (``u_slice_7`` table SRAM ``ce_in``) / +11.1
   * - scan flush
     - pass
     - pass, 2 and 19 chains
   * - four-state reset check, outputs and gate enables
     - outputs pass
     - pass on RTL and synthesized netlists
   * - SLVT share, final, slice / top (limit 32%)
     - 31.7% / 13.7%
     - 29.7% / 7.8%
   * - starting utilization of the slice
     - 62%
     - 62.0%

The ECO revision laid into T21 by ``make eco-layout`` added 90 cells and
moved none (1.0: 93 and 0), with its five flops on leaves of the tap tree of
``clk_tap_1``, free of any gate.

Not run on these layouts
------------------------

The whole sign-off of either level or revision, the power check and with it
the before-and-after power figures, the DRC draws, the hand-off sets and a
clean rebuild. Every figure above is from the flow and the project's own
checks; those that rest on the SRAMs' timing are estimates.
