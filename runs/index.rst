Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% derate and 30 ps setup uncertainty, in ps. Hold is the worst
hold slack at the fast corner unless noted. Area is the standard-cell and
macro area of the level. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - S1
     - 5c3469a
     - slice
     - placed
     - -177.7
     - -93,407
     - +20.9 (slow)
     -
     -
     - 33,996
     - :doc:`place`
   * - S2
     - c24e83f
     - slice
     - placed
     - -63.7
     - -2,930
     - +1.0
     -
     -
     - 33,875
     - :doc:`place`
   * - T1
     - 3a38898
     - top
     - placed
     - -127.8
     - -7,884
     - positive
     - GRT trial -89 ps
     -
     -
     - :doc:`place`
   * - T2
     - 4bcbc4e
     - top
     - placed
     - -108.8
     - -3,231
     - positive
     -
     -
     -
     - :doc:`place`
   * - T3
     - a52d23f
     - top
     - placed
     - -79.3
     - -1,305
     - positive
     - GRT trial -25 ps
     -
     - 429,623
     - :doc:`place`
   * - T4
     - a141def
     - top
     - GDS
     - -20.1 (flow), -535.9 (flat)
     - -220
     - -8.4 (flat)
     - 0
     - 0
     -
     - :doc:`top_route`
   * - S3
     - 3c2f7d6, 0c9d448
     - slice
     - GDS, sign-off
     - +8.0 (flow), +19.2 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 1
     - 0
     - 33,836
     - :doc:`slice_route`
   * - T5
     - 14fdfa1
     - top
     - GDS, sign-off
     - +0.7 (flow, S), -21.2 (sign-off, S)
     - 0 (S)
     - -9.6 (sign-off, S)
     - 0
     - 0
     - 5,599 cells
     - :doc:`top_signoff`
   * - T6
     - e45246c
     - top
     - GDS, sign-off checks
     - +2.7 (flow), -15.2 (sign-off)
     - 0
     - -21.1 (sign-off)
     - 2
     - 0
     - 69,743 cells
     - :doc:`top_close`
   * - S4
     - 0d9eefc
     - slice
     - GDS
     - -0.9 (flow), +10.8 (sign-off, trial S4f)
     - -0.9
     - +15.3 (flow)
     - 4
     - 0
     - 44,908 cells
     - :doc:`top_close`
   * - S4 (whole)
     - 0d9eefc
     - slice
     - sign-off, whole
     - +6.3 (sign-off)
     - 0
     - +15.3 (sign-off)
     - 4
     - 0
     - 44,908 cells
     - :doc:`top_close`
   * - T9
     - 0898e72
     - top
     - GDS, sign-off checks
     - +7.3 (flow), -12.9 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 8
     - 0
     - 67,721 cells
     - :doc:`top_close`
   * - T10
     - eab7a04
     - top
     - GDS, sign-off checks
     - +29.8 (flow), +7.4 (sign-off)
     - 0
     - -2.2 (sign-off)
     - 2
     - 0
     - 67,449 cells
     - :doc:`top_close`
   * - T11
     - 721512c
     - top
     - GDS, whole sign-off
     - +29.8 (flow), +7.4 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 2
     - 0
     - 67,449 cells
     - :doc:`top_close`
   * - E7
     - 721512c
     - top, ECO on T11
     - GDS, sign-off checks
     - +8.9 (script), +6.6 (sign-off)
     - 0
     - +1.1 (sign-off)
     -
     - 0
     - 91 cells added
     - :doc:`eco`
   * - T12
     - 347f1c9
     - top
     - GDS, whole sign-off (stopped in DRC)
     - -1.7 (flow), -7.7 (sign-off)
     - -2.0 (flow)
     - +0.5 (ECO timing)
     - 2
     - 0
     - 67,003 cells
     - :doc:`top_whole`
   * - T13
     - eef94a6
     - top
     - GDS, whole sign-off
     - -1.7 (flow, before the port ECO), +3.4 (sign-off)
     - -2.0 (flow)
     - +0.2 (sign-off)
     - 2
     - 0
     - 67,003 cells
     - :doc:`top_whole`
   * - S4 (final timing)
     - ee7a313
     - slice
     - final timing on sign-off's parasitics
     - +6.2
     - 0
     - +15.4
     -
     -
     - 44,908 cells
     - :doc:`final_timing`
   * - T13 (final timing)
     - ee7a313
     - top
     - final timing on sign-off's parasitics, after the port ECO
     - +3.4
     - 0
     - +0.5
     -
     -
     - 67,003 cells
     - :doc:`final_timing`
   * - F2
     - ff62915
     - top, T13 and E13
     - flat timing on sign-off's parasitics, reference from all registers
     - +13.1
     - 0
     - -7.0
     -
     -
     -
     - :doc:`flat_timing`
   * - F3
     - 8233754
     - top, T13
     - flat timing on sign-off's parasitics, reference from the top's registers
     - +4.2
     - 0
     - +0.3
     -
     -
     -
     - :doc:`flat_timing`
   * - F4
     - 8233754
     - top, E13
     - flat timing as F3
     - +4.6
     - 0
     - +0.2
     -
     -
     -
     - :doc:`flat_timing`
   * - W1
     - ce06d5c
     - top, T13
     - south lookup port windows, by corner
     -
     -
     -
     -
     -
     -
     - :doc:`port_window`
   * - O8
     - 59c6a63 and trial
     - top
     - global route, trial
     - +6.6 (flow)
     - 0
     - +6.3 (flow)
     - 0
     -
     - 67,398 cells
     - :doc:`overflow`
   * - O10
     - 59c6a63 and trial
     - slice
     - global route, trial
     - -27.9 (flow)
     - -58.4
     - +20.0 (flow)
     - 3
     -
     - 45,675 cells
     - :doc:`overflow`
   * - R1 (S4)
     - f54d3bb
     - slice
     - clean rebuild, whole sign-off
     - +6.3 (sign-off)
     - 0
     - +15.3 (sign-off)
     - 4
     - 0
     - 43,192 cells
     - :doc:`rebuild`
   * - R1 (T13)
     - f54d3bb
     - top
     - clean rebuild, whole sign-off
     - +3.4 (sign-off)
     - 0
     - +0.2 (sign-off)
     - 2
     - 0
     - 37,324 cells
     - :doc:`rebuild`
   * - R1 (E13)
     - f54d3bb
     - top, ECO
     - clean rebuild, whole sign-off
     - +3.0 (sign-off)
     - 0
     - +0.4 (sign-off)
     -
     - 0
     - 93 cells added
     - :doc:`rebuild`
   * - H3
     - f54d3bb
     - both
     - hand-off sets from R1, read back
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`
   * - D2 (T13)
     - layout of f54d3bb
     - top
     - DRC, second draw (``--seed 2``), 1,206 windows
     -
     -
     -
     -
     - 0
     -
     - :doc:`rebuild`
   * - D2 (E13)
     - layout of f54d3bb
     - top, ECO
     - DRC, second draw (``--seed 2``), 1,206 windows
     -
     -
     -
     -
     - 0
     -
     - :doc:`rebuild`
   * - T14
     - 25568d5 and trial
     - top
     - full layout of O8, final timing, trial
     - +2.1 (flow)
     - 0
     - -4.0 (flow)
     - 0
     - 0
     - 64,852 cells placed
     - :doc:`overflow`
   * - T15
     - 25568d5 and trial
     - both
     - T14 with a delay on the slice's read-macro branch, trial
     - -7.8 (flow)
     - -17.2
     - +1.3 (flow)
     - 0 (slice 2)
     - 0
     - 45,574 slice cells
     - :doc:`port_window`
   * - T16
     - 25568d5 and trial
     - both
     - T15 with a 585 ps slice budget on the lookup inputs, trial
     - +11.7 (flow)
     - 0
     - -3.0 (flow)
     - 0 (slice 4)
     - 0
     - 45,073 slice cells
     - :doc:`port_window`
   * - O11
     - 41ad8d8 and trial
     - slice
     - global route, SRAM pin edges on gcell boundaries, trial
     - -9.2 (flow)
     - -10.5
     - +20.0 (flow)
     - 0
     -
     - 46,623 cells
     - :doc:`overflow`
   * - T17
     - 41ad8d8 and trial
     - both
     - O11's slice with T14's top, trial
     - -41.5 (flow)
     - -705.2
     - +13.8 (flow)
     - 0
     - 0
     - 68,800 top cells placed
     - :doc:`overflow`
   * - T18
     - 25568d5 and trial
     - both
     - T16 with a 575 ps slice budget, trial
     - -0.7 (flow)
     - -0.7
     - +6.9 (flow)
     - 0 (slice 0)
     - 0
     - 46,452 slice cells
     - :doc:`port_window`
   * - S5
     - ed2d9f9
     - slice
     - release 1.1 RTL, final timing on sign-off's parasitics
     - -2.78
     - -2.78
     - +14.1
     - 5
     - 0
     - 37,894 cells, SLVT 36.8%
     - :doc:`clock_gating`
   * - S6
     - ed2d9f9 and trial
     - slice
     - S5 with SLVT recovery, same
     - -6.69
     - -12.31
     - +13.7
     - 10
     - 0
     - 38,142 cells, SLVT 31.0%
     - :doc:`clock_gating`
   * - S7
     - 258625a
     - slice
     - ICGx8DC, SLVT recovery, two cycles for the update bus, same
     - +16.73
     - 0
     - +15.81
     - 1
     - 0
     - 36,039 cells, SLVT 29.7%
     - :doc:`clock_gating`
   * - T20
     - 258625a
     - top
     - S7's views, one tree call, same
     - -127.6
     - -8,544
     - +12.0
     -
     - 0
     - 60,632 cells placed
     - :doc:`clock_gating`
   * - T21
     - 8ba11da
     - top
     - gated trees built first, same
     - -3.25
     - -3.25
     - +11.06
     - 1
     - 0
     - 34,283 cells without taps, SLVT 7.8%
     - :doc:`clock_gating`
   * - S8, T22
     - fb02745's parent and trial
     - both
     - a buffer on each table SRAM's clock, trial
     - -17.41 (top)
     -
     - +4.75 (slice)
     -
     - 0
     -
     - :doc:`clock_gating`
   * - S10
     - fb02745
     - slice
     - table SRAM cones back to SLVT after global routing, final timing on sign-off's parasitics
     - +12.66
     - 0
     - +11.11
     - 1
     - 0
     - 37,755 cells placed, SLVT 29.8%
     - :doc:`clock_gating`
   * - T24
     - 49e28e9 and fb02745
     - top
     - on S10, same
     - -7.75
     - -12.80
     - -9.97
     - 1
     - 0
     - 64,279 cells placed, SLVT 13.5%
     - :doc:`clock_gating`
   * - T25
     - c3a89de
     - top
     - T24 with the hold buffer flavor ECO, same
     - +3.35
     - 0
     - -9.97
     - 0
     - 0
     - 64,279 cells placed
     - :doc:`clock_gating`
   * - T26
     - 811f7de
     - top
     - T25 with hold buffers on the routed top, same
     - +3.35
     - 0
     - +0.94
     - 0
     - 0
     - 64,281 cells placed
     - :doc:`clock_gating`
   * - T27
     - bf6fa47
     - top
     - T26 with a repeater on each half of the H-tree root's span, on S10
     - +17.90
     - 0
     - +10.29
     - 1
     - 0
     - 62,842 cells placed, SLVT 10.5%, insertion 662.2 ps flat
     - :doc:`clock_gating`
   * - W4
     - bf6fa47
     - both
     - south lookup window, flat timing on S10 and T27
     - +18.3 (flat)
     -
     - +10.3 (flat)
     -
     -
     - about 42 ps in every south slice
     - :doc:`port_window`
   * - R2 (S10)
     - bf6fa47
     - slice
     - clean rebuild, whole sign-off
     - +21.0 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 1
     - 0
     - 36,039 cells
     - :doc:`rebuild11`
   * - R2 (T27)
     - bf6fa47
     - top
     - clean rebuild, whole sign-off
     - +17.9 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 1
     - 0
     - 33,163 cells
     - :doc:`rebuild11`
   * - R2 (E27)
     - bf6fa47
     - top, ECO
     - clean rebuild, whole sign-off
     - +8.1 (sign-off)
     - 0
     - +10.2 (sign-off)
     -
     - 0
     - 95 cells added
     - :doc:`rebuild11`
   * - H4
     - bf6fa47
     - both
     - hand-off sets from R2, read back
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild11`
   * - D3 (T27)
     - bf6fa47
     - top
     - DRC, second draw (``--seed 2``), 1,206 windows
     -
     -
     -
     -
     - 0
     - 2,051 windows with the default draw
     - :doc:`rebuild11`
   * - D3 (E27)
     - bf6fa47
     - top, ECO
     - DRC, second draw (``--seed 2``), 1,206 windows
     -
     -
     -
     -
     - 0
     - 2,056 windows with the default draw
     - :doc:`rebuild11`
   * - S11
     - 21f3609
     - slice
     - 1.2 RTL, 1.1's slice flow, final timing on sign-off's parasitics
     - -7.0
     - -12.8
     - +16.5
     - 2
     - 0
     - tree 202 to 238 ps, 7 levels
     - :doc:`release12`
   * - S12
     - e14d145
     - slice
     - clusters of 40 within 40 um, request path SLVT; whole sign-off
       (not a clean rebuild): electrical failed on one port buffer
     - +2.2
     - 0
     - +14.2
     - 2
     - 0
     - tree 181 to 208 ps, 6 levels
     - :doc:`release12`
   * - T28
     - 21f3609
     - top
     - slice pins on the columns, on S11; flat clock and timing on
       sign-off's extraction
     - -20.5 (flat)
     - -565.9 (flat)
     - -3.5 (flat)
     -
     - 0
     - insertion 672.3 ps
     - :doc:`release12`
   * - T29
     - e14d145
     - top
     - on S12, pins after the grid, taps padded and flavored, gates split
       by location
     - +17.0 (flat)
     - 0
     - +2.8 (flat)
     - 0
     - 0
     - insertion 632.1 ps
     - :doc:`release12`
   * - T30
     - 8368c21
     - top
     - T29 without the split; hold-hop ECO at slice pins
     - +3.6
     - 0
     - +5.7
     -
     - 0
     - insertion 630.4 ps before the hop ECO
     - :doc:`release12`
   * - R3 slice (S13)
     - 0baa26e
     - slice
     - clean rebuild of 0baa26e, request budget 780 ps; final timing on sign-off's extraction
     - +9.5
     - 0
     - +14.7
     - 1
     - 0
     - tree 202 to 222 ps, 7 levels
     - :doc:`release12`
   * - R3 top
     - 0baa26e
     - top
     - clean rebuild of 0baa26e, RVT tap pads; final timing on sign-off's extraction; two south valid inputs short of hold
     - +2.4
     - 0
     - -9.5
     -
     - 0
     - not released
     - :doc:`release12`
   * - T31
     - bb15d14
     - top
     - R3 from the tree on, taps 15 ps after the slices' mean, SLVT pads
     - +2.5
     - 0
     - -3.0
     -
     - 0
     - top registers' mean +14.4 ps at SS
     - :doc:`release12`
   * - T32
     - 90f5e77
     - top
     - T31 with the three-flavor hold-hop ECO; flat checks
     - +2.5
     - 0
     - +2.0
     -
     - 0
     - insertion 650.1 ps, top skew 51.5 ps
     - :doc:`release12`
   * - T33
     - 90f5e77
     - top
     - T32 with the taps on the slices' mean; flat checks
     - +6.1
     - 0
     - +1.9
     -
     - 0
     - insertion 653.1 ps, top skew 46.0 ps
     - :doc:`release12`
   * - T34
     - 90f5e77
     - slice
     - request budget 790 ps; final timing on sign-off's extraction
     - -1.5
     - -1.5
     - +14.2
     - 3
     - 0
     - tree 181 to 208 ps, 6 levels
     - :doc:`release12`
   * - S14
     - 1b80899
     - slice
     - T34 with the request registers' leaf buffer sized up
     - +14.5
     - 0
     - +13.3
     - 0
     - 0
     - tree 181 to 208 ps, 6 levels
     - :doc:`release12`
   * - T36
     - 1b80899
     - top
     - T33 with each clock gate flavored to the slices' mean; flat checks
     - +8.1
     - 0
     - -1.4
     -
     - 0
     - insertion 651.4 ps, top skew 39.6 ps
     - :doc:`release12`
   * - T38
     - e609d86
     - top
     - the port ECOs of e609d86 on the 1b80899 attempt's top; flat checks
     - +3.4
     - 0
     - +4.1
     - 1
     - 0
     - insertion 633.8 ps, top skew 37.5 ps
     - :doc:`release12`
   * - R5 slice (S14)
     - e609d86
     - slice
     - clean rebuild of e609d86; whole sign-off PASS
     - +21.2
     - 0
     - +13.2
     - 0
     - 0
     - 5,312.5 (cells); release 1.2
     - :doc:`release12`
   * - R5 top (T38)
     - e609d86
     - top
     - clean rebuild of e609d86; whole sign-off PASS
     - +3.3
     - 0
     - +3.5
     - 1
     - 0
     - 4,154.5 (cells); release 1.2
     - :doc:`release12`
   * - B1
     - a78a0f8
     - both
     - the testbench on 1.2's RTL and on the mended ingress
     -
     -
     -
     -
     -
     - 1.2's RTL fails ``core_reset`` and ``gated_reset``; all twelve pass after
     - :doc:`reset_channels`
   * - S15
     - 48b78dc
     - slice
     - the mended ingress; final timing on sign-off's extraction
     - +15.7
     - 0
     - +13.9
     - 1
     - 0
     - 38,480 cells placed
     - :doc:`reset_channels`
   * - T39
     - e9eb1dd
     - top
     - 11.976 um channels around S15; final timing on sign-off's extraction
     - +4.4
     - 0
     - -0.55
     - 1
     - 0
     - hold miss on ``u_slice_5/lookup_req_addr[30]``
     - :doc:`reset_channels`
   * - T40
     - 1c6fc08
     - top
     - T39 from its routed database, the port ECO with a 2 ps hold floor
     - +2.3
     - 0
     - +2.2
     - 1
     - 0
     - 64,253 cells placed
     - :doc:`reset_channels`
   * - R6 slice (S15)
     - a78a0f8
     - slice
     - whole sign-off of S15; PASS
     - +15.4
     - 0
     - +13.2
     - 1
     - 0
     - 5,376.8 (cells)
     - :doc:`reset_channels`
   * - R6 top (T40)
     - a78a0f8
     - top
     - whole sign-off of T40; PASS
     - +2.3
     - 0
     - +1.6
     - 1
     - 0
     - 4,349.1 (cells)
     - :doc:`reset_channels`
   * - R6 ECO (E40)
     - a78a0f8
     - top, ECO
     - whole sign-off of E40; PASS
     - +2.1
     - 0
     - +2.0
     - 1
     - 0
     - 4,361.7 (cells); 95 cells added, 0 moved
     - :doc:`reset_channels`
   * - B2
     - 4e2d21c
     - top
     - the testbench on the RTL before and after the APB accept mend
     -
     -
     -
     -
     -
     - the RTL before fails ``gated_reset``; all twelve pass after
     - :doc:`apb_reset_edge`
   * - T41
     - 84115bb
     - top
     - the APB accept mend around S15; final timing on sign-off's extraction
     - +6.9
     - 0
     - +4.3
     - 0
     - 0
     - 65,433 cells placed
     - :doc:`apb_reset_edge`
   * - R7 slice (S15)
     - 4e2d21c
     - slice
     - whole sign-off of S15; PASS
     - +15.4
     - 0
     - +13.2
     - 1
     - 0
     - 5,376.8 (cells)
     - :doc:`apb_reset_edge`
   * - R7 top (T41)
     - 4e2d21c
     - top
     - whole sign-off of T41; PASS
     - +7.1
     - 0
     - +4.7
     - 0
     - 0
     - 4,466.4 (cells)
     - :doc:`apb_reset_edge`
   * - R7 ECO (E41)
     - 4e2d21c
     - top, ECO
     - whole sign-off of E41; PASS
     - +8.7
     - 0
     - +5.1
     - 0
     - 0
     - 4,479.1 (cells); 97 cells added, 0 moved
     - :doc:`apb_reset_edge`
