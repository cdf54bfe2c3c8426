The last global-route overflow of both levels
=============================================

Global routing of run S4 left 4 tracks of overflow in the slice, and runs T12
and T13 left 2 in the top. Detailed routing cleared both. This record finds
what stands at each overflowed gcell edge and judges trial fixes at global
route only. Every overflowed edge keeps free tracks. The routes fill what
the 5% layer adjustment leaves of a gcell whose tracks something else has
already cut. At the top that is the M6 pad of a supply via stack. In the
slice it is mostly the column of gcells that straddles an SRAM pin edge at a
channel mouth.

How the trials were run
-----------------------

Trials O1 to O10 ran in a work tree at commit 59c6a63 with the trial's change
on top, at 3 threads, in a build folder apart from the main one. Each trial's
results were kept before the next one ran. Slice trials started from run
S4's synthesized netlist and ran ``make -f tools/flow.mk LEVEL=lpm_slice
THREADS=3 lpm_slice-grt``, from the floorplan on. Trial O4
ran the flow's global-route stage alone on S4's clock-tree database. Top
trials started from T13's netlist and ran ``make -f tools/flow.mk
LEVEL=lpm_top THREADS=3 MACRO_LIBS=build/lpm_slice/views/lpm_slice_slow.lib
lpm_top-place`` and then ``make -f tools/top_backend.mk THREADS=3 top-cts
top-grt``. Trials O6 and O9 ran ``top-grt`` alone on T13's clock-tree
database, O9 with ``BACKEND_ARGS=PRE_GLOBAL_ROUTE_TCL=`` naming its route
setup. O1, O6 and O7 repeat S4 and T13 edge for edge and figure for figure,
so the thread count does not move these results.

Overflow counts the tracks over the adjusted capacity at the end of the first
global route, as ``tools/stage_report.py`` reads it. The count after the
repairs is the one the last incremental route leaves. The tightest window is
the router's fullest 2.3 um square, given as demand in percent of the tracks
that detailed routing can use. Timing is the flow's WNS, TNS and worst hold
slack after the repairs at global route, in ps.

Slice: pin access at the channel mouths
---------------------------------------

The five 8 um channels run between facing SRAMs, whose pins sit on M4 along
the channel edges. The SRAMs block M1 to M4, so every wire to a pin leaves
through the channel and one of its two mouths. Channel 3 lies between
``u_bank.u_sram_4`` (x 83.284 to 100.004 um, pins on its east edge) and
``u_bank.u_sram_5`` (108.004 to 124.724 um). Channel 4 lies between
``u_bank.u_sram_6`` and ``u_bank.u_sram_7`` (141.444 to 149.444 um). The
lower row spans y 71.28 to 155.28 um and the upper row 162.0 to 246.0 um.

.. list-table:: Overflowed edges and the tightest window of S4 (O1)
   :header-rows: 1

   * - gcell, um
     - layer
     - what is there
     - nets through it
   * - (99.75, 70.68) (100.32, 71.25), edge to the gcell above
     - M3
     - south mouth of channel 3. The gcell above straddles sram_4's pin edge
       at 100.004, so only its 0.32 um in the channel carries M3, about 8 of
       16 tracks. 9% cell area within 3 um.
     - read data of sram_4 (``rd_out[33]``, ``[66]``, ``[82]``) and of
       sram_2 and sram_3 from channel 2 (``rd_out[105]`` to ``[125]``) to read
       muxes at x 83 to 99 under sram_4, and two buffer chains from the strip
       between the rows (y 158.6 and 159.4) down to y 68.5
   * - (102.60, 70.68) (103.17, 71.25), edge to the gcell above
     - M5
     - south mouth of channel 3, where the VSS and VDD M5 straps (x 102.84 to
       103.15) take about half of the column's 12 M5 tracks. 4% cell area
       within 3 um.
     - read data of sram_4 and sram_5 on the way to the logic band
   * - (107.16, 155.04) (107.73, 155.61), edge to the east
     - M4 (M2 in O2 and O3)
     - north mouth of channel 3 at sram_5's pin edge (108.004), 13% cell
       area within 3 um
     - write data and an address bit of sram_5 (``wd_in[12]`` to ``[125]``,
       ``addr_in[4]``) from buffers at y 157.5 to 159.2, and buffer chains
       from the logic band (y 57 to 69) up to the strip at x 107 to 121
   * - (140.22, 159.03) (140.79, 159.60), edge to the east
     - M4
     - strip between the rows under sram_12's pin edge (141.444), with the
       upper row's read muxes (25% cell area within 3 um) and a VSS M5 strap
       whose via stacks stand at every rail
     - read data of sram_12 and sram_14 into ``AO32x1`` muxes at y 159
   * - (143.6, 70.7) (145.9, 73.0), tightest, 121%
     - all
     - south mouth of channel 4, under the M6 supply straps at y 71.65 to
       72.32. 2% cell area within 3 um.
     - 92 nets on M3, 69 on M5 and 54 on M4: read data of sram_6 and sram_7,
       and of sram_8, sram_9 and sram_11, which pass through

The mouths of the three middle channels carry most of the slice's read and
write data. Across the south mouth line (y 71.25 um) S4 routes these nets,
counted over the channel and the pin column on each side:

.. list-table:: Nets across the south mouths in S4 (O1)
   :header-rows: 1

   * - channel
     - 1
     - 2
     - 3
     - 4
     - 5
   * - M3, of about 220 tracks
     - 75
     - 178
     - 178
     - 192
     - 37
   * - M5, of about 180 tracks
     - 76
     - 138
     - 137
     - 158
     - 37

Channels 2 to 4 fill 76 to 88% of their raw tracks across the mouth, so the
columns that have lost tracks to a pin edge or a strap fill first.

.. figure:: img/overflow_slice_south.png

   South mouth of channel 3 in the routed slice of S4, x 96 to 112 um and
   y 65 to 76 um, M3 to M5 without supply wires. The two outlined gcells
   are the M3 and M5 edges of the table, and the gap in the channel at
   x 103 um is the M5 strap pair.

.. figure:: img/overflow_slice_north.png

   North mouth of channel 3, x 100 to 116 um and y 151 to 162 um, M2 to M4.
   The outlined gcell is the M4 edge of the table.

Top: M6 pads of the supply via stacks
-------------------------------------

Every crossing of an M5 strap with an M8 strap of the same net holds a via
stack from M5 to M8, 10,115 of them on a 5.4 um grid. With four rows of cuts
each stack has an M6 pad 0.054 um wide and 0.396 um tall. An M6 track within
0.048 um of the pad (half the wire width plus the spacing) cannot pass it.
Where a pad falls wholly inside one 0.57 um gcell row, it takes six or seven
of the row's nine M6 tracks.

.. list-table:: Overflowed M6 edges of T13 (O6, O7)
   :header-rows: 1

   * - gcell, um
     - supply shapes there
     - M6 tracks free, and after the 5% adjustment
     - M6 nets in the saved routes
   * - (421.23, 317.49) (421.80, 318.06)
     - VDD M5 strap at x 421.632 to 421.752 crosses the VDD M8 strap at
       y 317.1 to 318.7. Pad at y 317.702 to 318.098.
     - 3 of 9 (y 317.520, 317.584, 317.648), 2
     - ``update_wdata[114]`` and ``[142]`` into their registers at x 434.5 to
       436.6 in the middle fence, driven from x 345.3 and 338.6, and
       ``_06521_`` from x 433.8 west to 397.5
   * - (421.23, 328.32) (421.80, 328.89)
     - the same M5 strap crosses the VDD M8 strap at y 327.9 to 329.5. Pad at
       y 328.502 to 328.898.
     - 2 of 9, 1
     - ``net12527`` through the fence from x 458.6 to 410.0, and
       ``net17063`` from a buffer at (419.9, 315.2) north to crossbar inputs
       at y 373

Both edges are 12.4 um west of the middle fence (x 434.074), on the way of
the update data and the crossbar nets that run east along M6 into the fence.
Other pad gcells in T13's spine carry up to six M6 nets, because most pads
straddle two gcell rows and cost each row fewer tracks. Trial O9 changed
capacity far from here (M6 in the east spine, 1,931 tracks rounded away) and
left the same two edges, so they do not move with small changes.

The tightest window, (413.8, 332.9) (416.1, 335.2) at 117%, holds no
overflow. It is crossbar logic that the placer puts around the middle fence.
There 356 cells (102 ``AO332x1``) fill 33% of a 12 um square, and 40 M6 and
117 M3 nets pass through the window.

.. figure:: img/overflow_top_pad.png

   M6 of the routed top of T13 with supply wires, x 418.5 to 424.5 um and
   y 315.5 to 320 um. The outlined gcell holds the pad, the vertical bar,
   and the M6 wires stop or turn before it.

Trials
------

.. list-table:: Trials at global route
   :header-rows: 1

   * - run
     - change, and the stage it ran from
     - overflow, first route / after repairs
     - overflowed edges
     - tightest window
     - WNS / TNS / hold
   * - O1
     - slice, none (S4), from the floorplan
     - 4 / 2
     - channel 3 north and south, strip at channel 4
     - channel 4 south, 121%
     - -1.5 / -1.5 / +20.0
   * - O2
     - slice, soft blockage at the lower mouths 8 um deep instead of 4
     - 2 / 1
     - channel 3 north, sram_4 pin column
     - channel 3 south, 120%
     - -7.0 / -7.0 / +20.0
   * - O3
     - slice, the 4 um mouth blockage 4 um wider on each side
     - 2 / 2
     - channel 3 north, sram_4 pin column
     - channel 3 south, 120%
     - -0.4 / -0.4 / +20.0
   * - O4
     - slice, M3 region adjustment of 0 over channel 3, from S4's clock tree
     - 1 / 4
     - sram_4 pin column
     - strip at (135.7, 152.8), 121%
     - -1.3 / -1.3 / +20.0
   * - O5
     - slice, soft blockage in the strip in front of each lower channel
     - 3 / 2
     - channel 4 south, sram_7 pin column
     - channel 3 south, 120%
     - -29.4 / -159.8 / +20.0
   * - O10
     - slice, no mouth blockage
     - 3 / 4
     - sram_4 and sram_7 pin columns, upper channel 4 south
     - channel 4 south, 120%
     - -27.9 / -58.4 / +20.0
   * - O6
     - top, none (T13), from the clock tree
     - 2 / 2
     - the two pads at x 421.7
     - (413.8, 332.9), 117%
     - +5.5 / 0 / -1.5
   * - O7
     - top, none (T13), from the floorplan
     - 2 / 2
     - the two pads at x 421.7
     - (413.8, 332.9), 117%
     - +5.5 / 0 / -1.5
   * - O9
     - top, M6 region adjustment of 0 over (700, 270) (800, 390), from the
       clock tree
     - 2 / 2
     - the two pads at x 421.7
     - (413.8, 332.9), 117%
     - +5.5 / 0 / -1.5
   * - O8
     - top, two rows of cuts in the M5-to-M8 stacks, from the floorplan
     - 0 / 0
     - none
     - (472.0, 302.1), 118%
     - +6.6 / 0 / +6.3

In the slice every placement change moved the overflow between the mouths of
channels 3 and 4 and kept it at 1 to 4 tracks. The pin column of sram_4
overflowed in five of the six slice runs and channel 3's north mouth in
three. O4 was meant to change nothing. Its region adjustment of 0 still
rounded 217 M3 tracks away, and that alone took the first route from 4 tracks
to 1. A region adjustment only removes capacity, so it cannot give a mouth
back its reserve. O5 cleared
channel 3 but moved the overflow to channel 4, and its write-data buffers,
pushed aside, cost 28 ps of WNS. Without the mouth blockage (O10) the
overflow was no lower and WNS at global route was 26 ps worse. That is one
sample, but it argues for keeping the blockage.

O8 is the fix at the top's cause. Two rows of cuts make the pad 0.168 um tall
(the via definitions ``via6_7_120_1600_2_1_114_114`` and
``via7_8_120_1600_2_1_114_114``), and each of the two gcells above then keeps
5 of its 9 M6 tracks. The top's M6 resources grow by 1.0%:

.. list-table:: Top before and after the pad change, at global route
   :header-rows: 1

   * - figure
     - O7 (T13)
     - O8
   * - M6 tracks, raw and adjusted
     - 4,427,219 and 3,919,867
     - 4,473,112 and 3,961,152
   * - overflow, first route and after repairs
     - 2 and 2 tracks
     - none
   * - most M6 nets in a gcell with a pad
     - 6
     - 9
   * - tightest window
     - 117%, 0.2% of the die over 100%
     - 118%, 0.2% of the die over 100%
   * - WNS, TNS, hold
     - +5.5, 0, -1.5 ps
     - +6.6, 0, +6.3 ps
   * - cells, cell area
     - 67,003, 5,827.8 um2
     - 67,398, 5,680.1 um2

The placement moved too, since the routability-driven placer sees the new
M6 capacity. WNS after placement went from +78.1 to +55.5 ps and after the
clock tree from -38.3 to 0 ps. Part of the timing change at global route is
therefore the new placement, not the pads.

Verdict and what was not checked
--------------------------------

The top's change, ``-max_rows 2`` on the M5-to-M8 connection in
``flow/lpm_top/pdn.tcl``, removes the overflow at global route. It is ready
for a full re-layout of the top. At global route, detailed routing, the
final timing, the hold ECO, DRC and LVS of the new via definitions, and the
static drop were not run; run T14 below took it through the final timing. The drop needs care, because each of the 10,115 stacks keeps half
its V5, V6 and V7 cuts. T13's drop, an estimate on the typical-only SRAM
model, was 0.96% against a 2% limit, and the slices draw their current
through the M7 straps, not through these stacks.

No slice change is proposed. The slice keeps 1 to 4 tracks of overflow on
edges with free tracks, which detailed routing cleared in S3 and S4. The row
for it stays in ``signoff/pending``. Placing each SRAM pin edge on a gcell
boundary would give the column beside the pins all its M3 tracks, but it
ties the floorplan to the router's gcell size. It was tried after release
1.0 as O11, below.

The pictures come from ``scripts/hotspot_picture.tcl`` under ``openroad
-gui`` with ``QT_QPA_PLATFORM=offscreen``, on the routed DEFs of S4 and T13,
with ``AREA``, ``LAYERS``, ``MARKS`` and, for the top, ``SUPPLY`` set to the
window, layers and gcells in each caption (``RESOLUTION`` 0.018 um per pixel
for the slice and 0.006 for the top). For example::

  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
  BLOCK_LEFS=build/lpm_slice/views/lpm_slice.lef \
  DEF=build/lpm_top/lpm_top_routed.def \
  RESOLUTION=0.006 SUPPLY=1 LAYERS=M6 AREA="418.5 315.5 424.5 320" \
  MARKS="{421.23 317.49 421.80 318.06}" PNG=runs/img/overflow_top_pad.png \
  openroad -gui -no_init -exit scripts/hotspot_picture.tcl

Trial O8 laid out, run T14
--------------------------

After release 1.0 the top's change was laid out in full. Run T14 ran in a
work tree at commit 25568d5 with ``-max_rows 2`` in
``flow/lpm_top/pdn.tcl``, in a build folder apart from the main one that
started from copies of the main build's slice (S4) and top folders. The
slice's stages were current and were not redone; the top ran from its
floorplan by ``make top THREADS=4``, through the clock tree, routing, the
lookup-port ECO and the final timing on sign-off's parasitics. Sign-off was
not run on it.

.. list-table:: T14 against T13, flow figures
   :header-rows: 1

   * - figure
     - T13
     - T14
   * - cells after placement
     - 64,903
     - 64,852
   * - WNS after placement
     - +67.4 ps
     - +55.5 ps
   * - overflow, first route and after repairs
     - 2 and 2 tracks
     - none
   * - router DRC violations
     - 0
     - 0
   * - final timing, setup at SS
     - +3.35 ps
     - +2.10 ps
   * - final timing, hold at FF
     - +0.46 ps
     - -4.01 ps, ``lookup6_req_addr[30]``

The overflow is gone, as O8 showed at global route. The new routing,
however, leaves the narrowest south lookup input outside its window: the
port buffer ``input331`` (BUFx6f) gives, by flavor, hold -4.0, -3.1 and
-1.4 ps at FF with setup +22.3, +18.8 and +12.2 ps at SS, so no flavor
that the port ECO may choose holds both margins, and the ECO left it as it
was. The path has 18 ps of window, but a flavor moves its fast delay by
only a quarter of what it costs at the slow corner. T14 is therefore not
adopted, and the top stays at T13 with its 2 tracks of overflow. The pad
change is sound on its own; it waits for the lookup window to be widened
inside the slice (runs/port_window.rst), after which the top can take it
with a full re-layout and sign-off of both revisions. Trial T15, which added
a delay inside the slice as well, is recorded in runs/port_window.rst.

Trial O11: SRAM pin edges on gcell boundaries, and run T17
----------------------------------------------------------

O11 tries the slice fix named above. The global router's gcells are 0.57 um
wide from the die's origin, and in S4 every channel's pin edges fall inside
a gcell (sram_4's east edge at 100.004 um lies 0.254 um into its gcell).
O11 ran after release 1.0 in a work tree at commit 41ad8d8, with a build
folder seeded from the main build's slice folder, by ``make -f tools/flow.mk
LEVEL=lpm_slice THREADS=3 lpm_slice-grt`` from the floorplan on. Its
``flow/lpm_slice/macros.tcl`` puts the pairs on a pitch of 72 gcells
(41.04 um) with a channel of 13 gcells (7.41 um, ``LPM_MACRO_CHANNEL``, in
place of 8 um) and 0.19 um between neighbouring pairs, shifts the first pair
to 1.52 um so that all ten pin edges lie on gcell boundaries, and stops with
an error if one does not. Run T17 then took that slice and T14's top change
through ``make top THREADS=4``.

.. list-table:: O11 and T17 against S4 and T13, flow figures
   :header-rows: 1

   * - figure
     - S4 and T13
     - O11 and T17
   * - slice M3 tracks, raw
     - 1,165,374
     - 1,163,295
   * - slice overflow at global route
     - 4 tracks
     - none, at the 23rd of 30 extra iterations, after 2 to 15 tracks in
       each of the 22 before
   * - slice tightest window
     - (143.6, 70.7), 121%
     - (103.7, 70.7), 120%, the south mouth of channel 3
   * - slice cells at global route
     - 44,908
     - 46,623
   * - slice final timing, setup and hold
     - +6.2 and +15.4 ps
     - -13.3 ps (TNS -57.2 ps) and +18.1 ps
   * - top overflow at global route
     - 2 tracks
     - none
   * - top final timing, setup at SS
     - +3.35 ps
     - -41.5 ps, ``lookup4_req_addr[30]``

The alignment ended the slice's global route without overflow, but only
just: the mouths stay the fullest windows at 120%, and the router needed
nearly all its iterations. The narrower channels cost setup on the paths
that run through them, the update write data into the bank SRAMs
(``u_bank.u_sram_1.u_macro/wd_in[116]`` -13.3 ps) and the lookup into the
table SRAMs' chip enables (-8.6 ps), and at the top the south lookup inputs
then missed setup by up to 41.5 ps. O11 is not adopted. Aligning the pin
edges with channels of 14 gcells (7.98 um) would need 208.24 um of core
width (the first pin edge on a boundary puts the first pair at 0.38 um, and
five pairs on a 41.61 um pitch span 207.86 um), 0.23 um more than the
locked outline's 208.008 um, so the slice's overflow row stays.

O11's and T17's changes, on commit 41ad8d8, are ``runs/trials/t17.diff``,
written by ``git diff`` in the trial's work tree; T14's one line is part of
``runs/trials/t16.diff`` (runs/port_window.rst).
