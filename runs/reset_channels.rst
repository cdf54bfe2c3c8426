Ready at core reset and the slice channels, runs B1, S15, T39, T40, E40 and R6
=============================================================================

Two faults of release 1.2 needed a change to a laid-out design: a lookup
transferred at the first edge of core reset state got no result, and the
channels between the top's slices were wider than the requirements' 12 um.
Both went into one new layout of the slice (S15) and of both top revisions
(T40 and E40), and every level was signed off again (R6). The RTL change is
commit 69c73e5, the floorplan change e9eb1dd, the port ECO change 1c6fc08
and the test change a78a0f8.

A lookup at the first edge of reset state
-----------------------------------------

The requirements say that no port accepts a transfer while the logic behind
it is in reset, and the interface gives one result for each transfer. With
``rst_n`` first sampled low at edge e, every slice register takes its reset
state at e+5. ``lookup_req_ready`` was loaded at e+4 from ``reset_n``, the
slice's own register of its ``rst_n`` port, which first reads low in cycle
e+4 and so could not lower ready before e+5: a lookup offered in cycle e+4
was transferred at e+5 and dropped, since the input register's valid loads
0 at that edge. The ingress now forms both ready terms with the ``rst_n``
port as well, the spine's reset register, which is low one cycle earlier,
so ready is low in cycle e+4. The release is unchanged: ready first loads 1
at e'+5. ``rst_n`` was already under the slice's input budget of 650 ps
(max) and 20 ps (min), the same as ``table_we``, which enters the same
terms.

The model makes every slice's ready 0 when the last stage of the reset
pipeline, after the edge's shift, is 0, and the generator fails when a
lookup is transferred at the first edge of reset state. ``core_reset``,
``table_reset`` and ``apb_errors`` are the cases of the locked testbench
regenerated with that model, and ``gated_reset`` was regenerated with six
more core resets under lookups held on all eight pipelines.

Run B1 is the testbench on the RTL before and after the change (Verilator,
two threads, ``make -f tools/sim.mk bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - before (release 1.2's, as at adcee94)
     - ``core_reset``
     - fails at core line 2798: ``lookup0_req_ready expected 0 got 1``
   * - before
     - ``gated_reset``
     - fails at core line 4700: ``lookup2_req_ready expected 0 got 1``
   * - after
     - all twelve
     - pass; ``gated_reset`` sees a lookup offered on all eight pipelines at
       each of its six held resets' first edges
   * - ECO revision's RTL and cases (``make eco-bench``)
     - all twelve
     - pass
   * - ``make eco-cross``
     - twelve each way
     - ``hot_bank``, ``drain``, ``apb_reset`` and ``apb_errors`` fail both
       ways, the other eight pass

The first form of the test was a thirteenth run, ``reset_edge``, with the
same six resets. The whole sign-off of S15 failed its design check on it
(``bench/runs: 13 runs (at most 12)``), so the resets joined
``gated_reset``, whose subject is resets of one domain in mid-traffic.

The channels between slices
---------------------------

The slice is 208.008 um wide. ``flow/lpm_top/floorplan.py`` set the slice
pitch to snap_up(208.008 + 12.0, 0.054) = 220.050 um, and ``place_macro``
puts a block's origin on a 0.048 um grid, so the slices stood at x =
12.048, 232.128, 452.160 and 672.192 um with 12.072, 12.024 and 12.024 um
between neighbours in both rows. The floorplan check measured no channel
between slices: ``CHECK_CHANNEL`` pairs only the slice's macro pin edges.

The top keeps its outline, 892.242 um across, so no pin moves. The slices
stand on the 0.048 um grid at the widest pitch that leaves at most 12 um
between neighbours, 219.984 um, centred: x = 12.144, 232.128, 452.112 and
672.096 um, 11.976 um between neighbours, 12.144 um to the west edge and
12.138 um to the east edge. ``CHECK_MACRO_GAP = lpm_slice 12`` makes
``scripts/check_floorplan.py`` measure every channel between neighbouring
slices as placed (T39: widest 11.976 um, pass), and ``make
check-floorplan-fault-top`` moves the east-most slice of the south row
0.1 um east and requires the channel check itself to fail (12.076 um
between ``u_slice_6`` and ``u_slice_7``); with the check turned off it
reported the fault as missed.

Slice S15
---------

S15 is the slice of the mended ingress, laid out by ``make slice`` (4
threads) from an empty build folder: 25,406 cells synthesized (S14:
25,418), 38,480 placed (37,552), 1 track of global-route overflow on M3,
no router violations; its final timing on sign-off's extraction gives
+15.66 ps of setup at SS and +13.85 ps of hold at FF. A first ``make
slice`` in the same folder ran before the RTL was committed, and since the
flow synthesizes the RTL as committed it laid out 1.2's RTL again; it is
not counted.

Tops T39 and T40, ECO revision E40
----------------------------------

T39 is the top with the new floorplan around S15, by ``make layout
LEVEL=lpm_top`` (4 threads). Its final timing on sign-off's extraction
read -0.55 ps of hold at FF on ``u_slice_5/lookup_req_addr[30]``: the
hold-hop ECO had left that pin without a buffer at +0.6 ps, since no
flavor kept 7 ps of setup (R -6.5, L 1.6, SL 6.2 ps), and the extraction
after the ECO's 104 buffers moved it by 1.2 ps. The ECO now takes the
fastest flavor that keeps its 2 ps setup floor below a 2 ps hold floor,
not only below zero. T40 is T39 again from its routed database (``make -f
tools/top_backend.mk top-final top-hold-eco top-gds top-sta``), with 106
buffers: ``u_slice_5`` and ``u_slice_4`` ``lookup_req_addr[30]`` took an
SLVT buffer, and the final timing reads +2.34 ps of setup at SS (on
``u_slice_4/lookup_req_addr[30]``) and +2.21 ps of hold at FF (on
``u_slice_4/lookup_req_addr[31]``). Both have 1 track of global-route
overflow on M6 and no router violations.

E40 is the ECO revision laid into T40 by ``eco/eco.tcl``: 95 cells added,
0 base cells moved.
