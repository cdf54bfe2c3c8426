The south lookup ports' window, run W1
======================================

The lookup inputs of pipelines 4 to 7 have only a few picoseconds between
setup at the slow corner and hold at the fast one. Run W1 measures that
window on layout T13 and splits it into its parts. It is a timing run only
and changes nothing in the layout.

Run W1
------

``scripts/port_window.tcl`` ran in OpenSTA (``sta -threads 2``), one session
for each corner, the slow one first, because the fast session joins both
corners' tables. Each session reads both levels flat:

* the top's netlist of T13 after the lookup-port ECO
  (``build/lpm_top/6_final.v``) with sign-off's extraction of the final
  layout (``build/signoff/lpm_top-eco-rc/parasitics/SS.spef`` and
  ``FF.spef``, the files that the lookup-port ECO reads, whose RC equals that
  of T13's whole sign-off run),
* the slice's final netlist of S4 with its own SPEF of each corner
  (``build/lpm_slice/views/lpm_slice_slow.spef`` and ``_fast.spef``), once
  for each of the eight copies,
* the cell libraries of the corner and the SRAM model, as the flat timing
  reads them, and ``constraints/lpm_top_func.sdc``.

Flat, the constraints would count the port budget from the mean over the
slices' registers as well. The script therefore takes the top register
nearest the mean clock arrival of the top's own 2,930 registers, as
sign-off does with the slices as views, and sets the south budget of 475 ps
maximum and 0 minimum against it. It then times the worst path from each of
the 172 south inputs, setup at the slow corner and hold at the fast one, and
writes each path's parts to ``build/notes/w1.slow.tsv`` and ``w1.fast.tsv``.
Each session took about 8 minutes. Logs are ``build/notes/w1_slow.log`` and
``w1_fast.log``. The slow session was started as follows, with the 15 slow
cell libraries of the flat timing in place of ``$SLOW_LIBS``:

::

  CORNER_NAME=slow SDC=constraints/lpm_top_func.sdc \
    LIBS="$SLOW_LIBS $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
    TOP_NETLIST=build/lpm_top/6_final.v TOP_SPEF=build/signoff/lpm_top-eco-rc/parasitics/SS.spef \
    SLICE_NETLIST=build/lpm_slice/lpm_slice_final.v SLICE_SPEF=build/lpm_slice/views/lpm_slice_slow.spef \
    TABLE=build/notes/w1 sta -threads 2 -no_splash -exit scripts/port_window.tcl

::

  port_window: 2930 top registers, mean arrival 595.8 ps, reference u_update_core.update_wdata[17]$_SDFF_PP0_/CLK (early 556.4, late 635.1 ps)
  port_window: 2930 top registers, mean arrival 444.2 ps, reference u_update_core.update_wdata[23]$_SDFF_PP0_/CLK (early 415.5, late 472.8 ps)
  port_window: u_slice_5 table SRAM clocks at 605.9 to 608.3 ps, +10.2 to +12.5 ps from the mean
  port_window: PASS, every south slice has a window

The first line is the slow session and the second the fast one. T13's
sign-off run took the same reference registers at SS and FF, with means of
596.5 and 444.8 ps.

Result
------

In every south slice the narrowest input is ``addr[30]``. The flat figures
of W1 come within 0.4 ps of sign-off's through the slice's views:

.. list-table:: Narrowest south input of each slice, ps
   :header-rows: 1

   * - slice
     - port buffer
     - buffer, slow and fast
     - setup, W1
     - hold, W1
     - window, W1
     - window, T13 sign-off
   * - 4
     - BUFx3_ASAP7_75t_SL
     - 19.3, 9.3
     - +15.5
     - +2.7
     - 18.3
     - 17.9
   * - 5
     - BUFx3_ASAP7_75t_R
     - 30.2, 12.4
     - +7.2
     - +2.6
     - 9.8
     - 9.4
   * - 6
     - BUFx6f_ASAP7_75t_R
     - 27.0, 11.2
     - +11.5
     - +0.1
     - 11.6
     - 11.2
   * - 7
     - BUFx6f_ASAP7_75t_SL
     - 17.3, 8.5
     - +18.1
     - +1.0
     - 19.1
     - 18.7

The window is setup plus hold on one input. The worst slack over all south
inputs is +4.3 ps of setup (``lookup5_req_addr[25]``) and +0.1 ps of hold
(``lookup6_req_addr[30]``) in W1, against +3.7 and +0.2 ps in T13's
sign-off. The sign-off column comes from the per-endpoint tables of T13's
whole run (``build/signoff/lpm_top/timing/func/{SS,FF}/sta.tsv``).

What sets it
------------

``addr[30]`` and ``addr[31]`` select the direct-table macro, so each fans
out inside the slice to the SRAMs' ``ce_in`` and to ``u_table.read_macro``,
the register that later steers the table's read mux. Their setup path runs
through the SRAM branch and their hold path through the register branch.
The worst setup path of slice 5 shows the SRAM branch with its hold buffers,
and the worst hold path of slice 6 the register branch:

::

                      475.0 1110.1 v input external delay
     1    0.9   13.2    1.5 1111.6 v lookup5_req_addr[25] (in)
     1    1.6   16.0   32.5 1144.1 v input282/Y (BUFx2_ASAP7_75t_R)
     1    0.9    9.8   20.4 1164.5 v u_slice_5/input311/Y (BUFx2_ASAP7_75t_SL)
     1    0.7    8.7   17.7 1182.3 v u_slice_5/hold20639/Y (BUFx2_ASAP7_75t_SL)
    ...
     1    0.7   11.2   29.5 1379.8 v u_slice_5/hold29128/Y (BUFx2_ASAP7_75t_R)
     4   26.9   77.7   43.9 1423.7 v u_slice_5/rebuffer4424/Y (BUFx3_ASAP7_75t_SL)
                62.3   11.4 1435.2 v u_slice_5/u_table.u_sram_2.u_macro/addr_in[3] (fakeram_256x128)
    ...
                24.6    3.5 1519.5 ^ u_slice_5/u_table.u_sram_2.u_macro/clk (fakeram_256x128)
                      -30.0 1489.5   clock uncertainty
                      -50.0 1439.5   library setup time
                               4.3   slack (MET)

                        0.0  415.5 v input external delay
     1    1.4    7.0    1.2  416.7 v lookup6_req_addr[30] (in)
     1    2.0    5.1   11.2  427.9 v input331/Y (BUFx6f_ASAP7_75t_R)
     2    2.9    5.4    8.8  436.7 v u_slice_6/input317/Y (BUFx6f_ASAP7_75t_SL)
    ...
     1    0.9    7.0   31.6  479.5 v u_slice_6/hold22947/Y (BUFx2_ASAP7_75t_R)
                 7.0    0.1  479.6 v u_slice_6/u_table.read_macro[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
    ...
                 7.5    0.2  469.6 ^ u_slice_6/u_table.read_macro[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                        8.0  477.6   clock uncertainty
                        2.0  479.5   library hold time
                               0.1   slack (MET)

The table gives the parts of ``lookup5_req_addr[30]``, the narrowest input,
and of ``lookup5_req_addr[25]``, whose paths end at an SRAM address pin at
both corners. Times are with the 5% derate, the SRAMs' arcs with 10%.

.. list-table:: Parts of two slice 5 inputs, ps
   :header-rows: 1

   * - part
     - addr[30], slow
     - addr[30], fast
     - addr[25], slow
     - addr[25], fast
   * - reference register's clock, late at slow and early at fast
     - 635.1
     - 415.5
     - 635.1
     - 415.5
   * - input delay
     - 475.0
     - 0
     - 475.0
     - 0
   * - top port buffer with its wires
     - 32.4
     - 13.7
     - 34.5
     - 13.8
   * - slice path
     - 291.8
     - 51.7
     - 290.6
     - 133.6
   * - of which hold buffers
     - 246.1 (9)
     - 20.9 (1)
     - 184.4 (8)
     - 85.3 (8)
   * - endpoint
     - SRAM ``ce_in``
     - ``read_macro[0]``
     - SRAM ``addr_in[3]``
     - SRAM ``addr_in[3]``
   * - endpoint clock, early at slow and late at fast
     - 569.6
     - 468.3
     - 567.5
     - 487.9
   * - library setup or hold time
     - 50.0
     - 2.0
     - 50.0
     - 50.0
   * - slack
     - +7.2
     - +2.6
     - +4.3
     - +17.0

For ``addr[30]`` the 9.8 ps are what is left of 439 ps, the period less both
uncertainties (30 and 8 ps) and the 475 ps budget, after these parts:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - SRAM setup and register hold
     - 52.0
   * - clocks, reference to SRAM at slow (65.5) and register to reference at
       fast (52.8)
     - 118.3
   * - top port buffer and wires, slow less fast
     - 18.7
   * - slice paths, the SRAM branch at slow less the register branch at fast
     - 240.2

Three things set the window.

The top's port buffer stands on both paths, so its slow delay less its fast
delay comes straight off the window. Over the 172 south inputs that ratio is
1.8 to 2.1 for SLVT port buffers and 2.0 to 3.1 for RVT ones. On
``addr[30]`` an RVT buffer costs 16 to 18 ps and an SLVT buffer 9 to 10 ps.
Slices 4 and 7 carry SLVT buffers there and have 7 to 9 ps more window than
slices 5 and 6, whose buffers the lookup-port ECO made RVT for hold.

The clocks take the largest fixed share. The table SRAMs of the south slices
reach their clock 6.5 to 13.5 ps after the top registers' mean at the slow
corner and 9.3 to 15.9 ps after it at the fast one. The offset grows by 2 to
3 ps toward the fast corner, which an input whose paths both end at an SRAM
loses from its window. Most of the 118.3 ps is derate. The budget counts
from a register pin, so the check takes the reference late and the capture
early at the slow corner, and the reverse at the fast one, with no credit
for the clock path that both share. On slice 5's setup path the shared part
from ``clk`` to ``clk_tap_5`` reads 451.4 ps late against 398.5 ps early.

The slice's hold buffers meet the SRAM's 50 ps hold at the fast corner. On
the SRAM branch they take 2.2 times as long at the slow corner (184.4 against
85.3 ps on ``addr[25]``), so every picosecond of hold that they add at the
fast corner costs 2.2 ps of setup. On ``addr[30]`` the hold side is the short
register branch, and the long SRAM branch sets only the setup side.

What could widen it
-------------------

Only the second was tried, in trials T15, T16 and T18 below, after release 1.0. The figures are
estimates from the parts above and from the lookup-port ECO's own table of
T13 (``build/lpm_top/hold_eco_fast.log``).

* An SLVT port buffer on ``addr[30]`` of slices 5 and 6. The ECO's table
  gives ``lookup5_req_addr[30]`` +18.6 ps of setup and -0.2 ps of hold with
  an SLVT buffer, against +6.7 and +3.0 ps with the RVT one, so the window
  would grow by about 8 ps, but hold needs a few picoseconds from elsewhere.
* A delay on the slice's branch into ``u_table.read_macro``. That branch sets
  the hold side of ``addr[30]`` and ``addr[31]`` alone and has setup to
  spare, so each picosecond added there widens the window by one. It changes
  the slice's layout, not its RTL, and needs the slice signed off again.
* Hold delay on the SRAM branch with a lower slow-to-fast ratio than the
  present buffers, for example wire, whose RC is the same at both corners in
  these extractions. The 2.2 ratio of today's buffers costs about 99 ps of
  setup on ``addr[25]``.
* A later table SRAM clock inside the slice. The SRAM branch would gain
  setup one for one while the hold of ``addr[30]`` stays at the register.
  The SRAM branches' own hold bounds the shift. It is +11 to +17 ps on
  ``addr[25]`` at the fast corner, and W1 does not report the chip-enable
  branch of ``addr[30]`` on its own. This too is a slice rebuild.

Moving a whole slice's clock does not help, because the SLVT clock tree
scales almost alike at both corners (run T9 in runs/top_close.rst).

Trial T15: a delay on the read-macro branch
-------------------------------------------

T15 ran after release 1.0 in the same work tree and build folder as run T14
(runs/overflow.rst), so the top also carried T14's supply via change. The
slice's ``flow/lpm_slice/post_cts.tcl`` gained, ahead of its timing repair,
one ``BUFx2_ASAP7_75t_R`` in front of the D pin of each of the two
``u_table.read_macro`` registers (``insert_buffer -load_pins``), with a check
that it found exactly two. ``make top THREADS=4`` then rebuilt the slice from
its clock tree on and the top from synthesis on, through the lookup-port ECO
and the final timing on sign-off's parasitics. Sign-off was not run.

.. list-table:: T15 against release 1.0, flow figures
   :header-rows: 1

   * - figure
     - S4 and T13
     - T15
   * - slice cells at global route
     - 44,908
     - 45,574
   * - slice overflow at global route
     - 4 tracks
     - 2 tracks
   * - slice final timing, setup and hold
     - +6.2 and +15.4 ps
     - +9.2 and +11.3 ps
   * - top overflow at global route
     - 2 tracks
     - none
   * - top final timing, setup at SS
     - +3.35 ps
     - -7.78 ps, ``lookup7_req_addr[22]``, 8 endpoints failing
   * - top final timing, hold at FF
     - +0.46 ps
     - +1.27 ps, ``lookup4_req_addr[9]``
   * - ``lookup7_req_addr[30]``, hold and setup with the chosen flavor
     - +1.1 and +17.6 ps (T13 sign-off)
     - +22.5 and 0.0 ps

The delay did what was meant on the hold side: ``addr[30]`` and ``addr[31]``
no longer bound hold, and on slice 7 the hold of ``addr[30]`` grew by
21.4 ps. But the whole slice was placed and routed anew, and the top with
it, and the setup side of the south inputs fell by more than that. The lookup-port ECO found no flavor
that holds both margins on 13 inputs and swapped none. Two causes add up,
in sign-off's own terms for ``lookup7_req_addr[22]``:

* In the slice, the new layout's SRAM branch of ``addr[22]`` has 13.8 ps of
  setup against the slice's own 560 ps budget, where S4 had 26.6 ps, a loss
  of 12.8 ps from the re-placed hold buffers. These slice figures come from
  an OpenSTA session on each slice's final netlist and slow-corner SPEF with
  ``constraints/lpm_slice_func.sdc``, at the slow corner.
* At the top, the same input lost another 16 ps beyond that: T13's sign-off
  gives +21.0 ps of setup on it and T15's final timing -7.8 ps. Of this, the
  reference register's late clock at the slow corner came 9.9 ps later
  (645.0 ps against 635.1 ps), after the top's clock tree was built anew.
  The slow slice views' clock tree tables are the same within 0.1 ps, so the
  rest lies in the top's tree and wires; it was not split further.

So the south window moves by 10 to 20 ps between layouts that each close the
slice's own budget, which is wider than the window itself. The slice's
560 ps budget for the lookup inputs does not bind the top's real arrival
closely enough: on S4 and T13 the top read 5.6 ps less setup on
``addr[22]`` than the slice did, and on T15 21.6 ps less. A budget that
holds the top's spread, about 20 ps tighter, would make the slice's own
flow close these paths for the top, at the cost of slice setup on the SRAM
branches. That, with the delay on the read-macro branch, is the change to
try next. T15 is not adopted.

Trial T16: a tighter slice budget for the lookup inputs
-------------------------------------------------------

T16 is T15 with the slice's maximum input delay on ``lookup_req_valid``,
``lookup_req_addr`` and ``lookup_req_tag`` raised from 560 to 585 ps in both
slice modes (``constraints/lpm_slice_func.sdc`` and ``_shift.sdc``), 25 ps,
a little over the largest gap between the slice's and the top's setup that
T13 and T15 showed (21.6 ps). The slice then ran from synthesis on, in the
same work tree.

.. list-table:: T16 against T13 and T15, flow figures
   :header-rows: 1

   * - figure
     - S4 and T13
     - T15
     - T16
   * - slice overflow at global route
     - 4 tracks
     - 2 tracks
     - 4 tracks
   * - slice final timing, setup and hold
     - +6.2 and +15.4 ps
     - +9.2 and +11.3 ps
     - +16.7 and -0.9 ps, ``u_table.u_sram_3.u_macro/ce_in``
   * - top final timing, setup at SS
     - +3.35 ps
     - -7.78 ps
     - +11.67 ps, ``lookup7_req_addr[30]``
   * - top final timing, hold at FF
     - +0.46 ps
     - +1.27 ps
     - -2.99 ps, ``lookup5_req_addr[30]``, 2 endpoints failing
   * - ``lookup5_req_addr[30]`` window with an SLVT port buffer
     - 9.4 ps (T13 sign-off, RVT buffer)
     -
     - 31.3 ps (setup +37.6, hold -6.3)

The budget did what it was meant to do on the setup side: the slice's own
flow closed the lookup paths for the top, whose worst setup rose to
+11.7 ps, and the south windows grew to about 31 ps. Their hold side is now
set by the table SRAMs' chip-enable branch, whose hold the slice's repair
left 0.9 ps short, and the top reads it 3.0 ps short on
``lookup5_req_addr[30]`` even with the RVT buffer. A flavor moves that
input by at most 3.3 ps of hold for 16.5 ps of setup, so the port ECO could
not close it, although the window has room for both margins. Two ways
follow, neither tried: a hold margin for the slice's chip-enable branch
that holds at the top, or a port ECO that may also put a delay cell in
front of a port buffer, with an incremental route of that net, where the
window is wide enough. T16 is not adopted.

The changes of T14, T15 and T16 together, on commit 25568d5, are
``runs/trials/t16.diff``, written by ``git diff`` in the trial's work tree;
``git apply runs/trials/t16.diff`` on that commit applies them; a run of
the trial from a clean build folder was not made.

Trial T18: a slice budget of 575 ps
-----------------------------------

T16's top had 11.7 ps of setup to spare and its slice 0.9 ps too little
hold, so T18 gives back 10 ps of the budget: T16 with 575 ps in place of
585 ps, in the same work tree and build folder, rebuilt by ``make top
THREADS=4``. Its changes on commit 25568d5 are ``runs/trials/t18.diff``.

.. list-table:: T18 against T13 and T16, flow figures
   :header-rows: 1

   * - figure
     - S4 and T13
     - T16
     - T18
   * - slice overflow at global route
     - 4 tracks
     - 4 tracks
     - none
   * - slice final timing, setup
     - +6.2 ps
     - +16.7 ps
     - -2.41 ps, ``u_issue.bank_req_row[9]``, 3 endpoints failing
   * - slice final timing, hold
     - +15.4 ps
     - -0.9 ps
     - +2.1 ps
   * - top overflow at global route
     - 2 tracks
     - none
     - none
   * - top final timing, setup at SS
     - +3.35 ps
     - +11.67 ps
     - -0.72 ps, ``lookup7_req_valid``, 1 endpoint failing
   * - top final timing, hold at FF
     - +0.46 ps
     - -2.99 ps
     - +6.89 ps, ``lookup5_req_addr[31]``

T18 comes closest. The top's hold on the lookup inputs is at +6.9 ps,
against +0.46 ps in T13's final timing, and what misses is setup by 0.7 ps
on one input at the top and by 2.4 ps in the slice on the path from the
returned line (``line_data[67]``) to the request row register, which the
budget does not constrain but the new layout slowed. The port ECO found no
flavor for ``lookup4_req_valid`` and ``lookup7_req_valid``, whose ports
have 14 to 16 ps of hold.

Misses this small are often mended by a scripted timing ECO on the routed
database, but not here. A probe in the place-and-route tool on T18's routed
slice and sign-off's SS parasitics, which swaps the R and L cells of each
failing path to SLVT, found none to swap: every cell from ``line_data[67]``
to the register is SLVT already, and so is the top's port buffer of
``lookup7_req_valid``, whose SLVT flavor gives the -0.7 ps. A second probe
ran the tool's setup repair with sizing alone on the same routed slice and
parasitics, legalized the 4 resized cells with the rest locked, rerouted
their 13 nets (no router violations) and refilled; sign-off's extraction of
that layout then gave -2.58 ps, worse than before. The slice's miss
therefore needs its placement or logic changed, and adopting T18 would take
that, a whole sign-off of both levels and both revisions, and both DRC
draws. The probes are ``tools/trials/slice_vt_probe.tcl`` and
``slice_resize_probe.tcl``, run by hand from the trial's work tree; neither
is part of the flow. The slice's overflow of none here is one sample: T16,
which differs only in the budget, had 4 tracks.

Run W4 on release 1.1 (S10 and T27)
-----------------------------------

W4 is W1 again on slice S10 and top T27 (commit bf6fa47): the same script
and inputs, one ``sta -threads 2`` session a corner, tables in
``build/notes/w4.slow.tsv`` and ``w4.fast.tsv``. The reference is the top
register nearest the mean of the top's 2,770 registers, 605.5 ps at SS and
450.1 ps at FF (W1: 595.8 and 444.2); the south slices' table SRAMs are
clocked 11 to 22 ps ahead of it at SS and 3 to 11 ps ahead at FF.

.. list-table:: Narrowest south input of each slice, W4, ps
   :header-rows: 1

   * - slice
     - input
     - setup
     - hold
     - window
     - window, W1
   * - 4
     - ``addr[29]``
     - +21.0
     - +21.2
     - 42.2
     - 18.3
   * - 5
     - ``addr[29]``
     - +22.5
     - +20.2
     - 42.6
     - 9.8
   * - 6
     - ``addr[29]``
     - +21.8
     - +20.5
     - 42.3
     - 11.6
   * - 7
     - ``addr[29]``
     - +18.3
     - +23.9
     - 42.3
     - 19.1

Over all 172 south inputs the worst setup is +18.3 ps
(``lookup7_req_addr[29]``) and the worst hold +10.3 ps
(``lookup5_req_addr[28]``), the hold figure of T27's own final timing. The
window is now about 42 ps in every south slice. The slices' own budget is
that of 1.0, so what moved is the 1.1 layout on both sides of the port
(the table SRAM input cones in SLVT again after global routing from
fb02745, and T27's H-tree, which reaches the four south taps within 3.2 ps
at SS); the tables give each path's parts, which were not compared with
W1's part by part. Trial O8 (the top's supply via change, runs/overflow.rst) had
waited for a wider window; it has not been laid out on 1.1.

Checks of the script
--------------------

The script stops on a missing input, a path without a top buffer into a
slice, an endpoint without one clock pin or a driver on the paths without
parasitics, and fails when a south slice has no window. It was seen to fail
twice:

::

  FAIL: missing input build/notes/no_such.spef
  port_window: FAIL, 4 south slices have no window

The first is ``build/notes/w1_missing.log``. The second is
``build/notes/w1_fault_fast.log``, a fast session joined with a copy of the
slow table whose setup slacks were lowered by 25 ps
(``build/notes/w1_fault.slow.tsv``).

Not checked
-----------

W1 timed the functional mode at the slow and fast corners only, and inputs
only. The SRAM's setup and hold of 50 ps and its clock arcs come from the
typical-only SRAM model, so the window is an estimate. The slice's parasitics
are the layout flow's extraction of S4, not sign-off's.
