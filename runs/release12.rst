Release 1.2: clock insertion and pins, runs S11, S12, T28 to T30 and R3
========================================================================

Release 1.2 is release 1.1 with two things put right: the flat clock
insertion at the slow corner, 662.2 ps in 1.1 against the limit of 650 ps,
and the 87 west pins that 1.1 had moved away from 1.0's positions. The RTL
function, the port traces, the floorplan, the outlines and the ECO's function
are those of 1.1. The cause of 1.1's insertion is in runs/clock_gating.rst
(Top T27): the top's gated groups had a depth-3 tree below one gate each, and
the tree builder held the top's ungated registers back to that latency.

What changed
------------

- RTL (ff42ab6): the bank read data register of each slice, each slice's
  crossbar line register and the update engine's copy of the line data are
  split over clones of their gates, 29 or 30 bits a clone, 188 gates a slice
  and 84 at the top.
- Clock tree: at most one level of clock buffers below any gate; each slice
  clock pin on its H-tree column's net, outside every tap net; each tap padded
  to its slice's mean register arrival and given the threshold flavor that
  ends nearest; the slice's tree built in clusters of 40 sinks within 40 um.
- Slice budget: the allocation request output budget is 790 ps (770 in 1.1),
  with the request path in SLVT.
- Pins: every signal pin of the top from a table made once from 1.0's
  abstract, placed after the power grid as in 1.0.
- Top supply vias: trial O8, two rows of cuts in the M5-to-M8 stacks.

Slice S11 and the seventh tree level
------------------------------------

S11 was the first slice of the 1.2 RTL, with 1.1's slice flow. The tree
builder gave it seven levels, 202.1 to 238.1 ps in the flow (S7 of 1.1:
178.4 to 210.7 ps), and on sign-off's extraction its request path to
``bank_req_row[10]`` missed the 790 ps budget by 7.0 ps: its register, a
``SDFHx2`` in LVT, was clocked 30 ps after the mean. Four trial slices from
the same RTL, each laid out to its final timing on sign-off's extraction,
set the two changes:

.. list-table::
   :header-rows: 1

   * - trial
     - change against S11
     - tree in the flow, ps
     - levels
     - setup, ps
   * - budget
     - request budget 825 ps
     -
     -
     - -10.4 (``bank_req_valid``, after repair to ``SDFHx4`` SLVT)
   * - request path
     - budget 770 ps, request path in SLVT
     - 195.3 to 226.7
     -
     -
   * - clusters 40/40 (S12)
     - request path in SLVT, clusters of 40 sinks within 40 um
     - 180.6 to 207.6
     - 6
     - +2.2 (``bank_req_row[3]``), hold +14.2
   * - clusters 40/30
     - as above, within 30 um
     - 188.3 to 213.9
     - 7
     -

The 825 ps budget cannot be met while the request registers' leaves sit
after the tree's mean, so the budget stays at 790 ps, 20 ps tighter than
1.1's. S12 is the 1.2 slice: 422 clock buffers, 393 of them leaves, 2 tracks
of global-route overflow that detailed routing cleared.

Top T28: slice pins on the columns
----------------------------------

T28 laid out the top with the slice pins on the column nets and the taps
padded by whole 26 ps buffers to within 15 ps, on S11. Flat clock report on
sign-off's extraction::

  insertion 672.3 ps (limit 650), skew across both levels 88.4 ps (limit 120)
  top register skew 59.9 ps (limit 45)
  slice clock pin skew 10.5 ps (limit 45)

The columns' inputs came at 381.5 to 389.8 ps and the slice pins at up to
450.0 ps, 61 ps after them, but S11's tree put its latest pins (the bank's
SRAM clocks) 222 ps below its pin. The top's registers spread from 584 to
644 ps: the crossbar clones of the outer slices reached registers over up
to 470 um, 50 to 85 ps below their gates, and the taps ended up to 30 ps
apart. Flat timing missed by -20.5 ps of setup on the lookup inputs of
slices 5 and 6 (the wire from the pin to the port buffer took 59 to 71 ps,
against 19 to 31 ps in slices 4 and 7) and by -3.5 ps of hold at FF on
those of slices 0 and 4. The pins had been placed before the power grid,
which trimmed the grid's stubs near the lookup pins; from T29 they are placed
after it, as in 1.0.

Top T29 and T30
---------------

T29 took S12, placed the pins after the grid, padded the taps to within
13 ps and then chose each tap's flavor, and split every gate whose registers
spread over more than 50 um into copies by location. With T29's placement
only the update engine's command gate (26 registers over 58 um) was split.
The equivalence check could not pair that copy, which the RTL does not have
(``registers without partner (clock gates)``), so T30 drops the split and
keeps only the RTL's clones.

Flat clock report of T29 on sign-off's extraction (``make check-clock-flat``)::

  group            pins  earliest    latest    skew
  top              2770     512.2     606.3    21.2
  u_slice_1        6429     526.7     632.1    27.9
  u_slice_7        6429     514.1     618.1    27.9
  pins                8     380.1     445.6    13.7

  insertion 632.1 ps (limit 650), skew across both levels 45.1 ps (limit 120)
  insertion 476.5 ps at FF, skew 40.4 ps

The flat timing of T29 passed in both modes (setup +17.0 ps at SS, hold
+2.8 ps at FF), and global routing ended with no overflow.

T30 is T29 without the split. Taps 1 and 5 then ended 16 and 20 ps after
their slices' mean in the flow's estimate, since their own trees, with the
crossbar and allocator registers, are deeper than a slice's; no pad can take
time out. Its flat clock report gave 630.4 ps of insertion at SS and
475.2 ps at FF, 41.8 ps of skew across both levels and 31.5 ps at the top's
registers. Flat timing missed hold at FF by up to 6.9 ps on inputs of slices
0, 1, 4 and 5 that come straight from ports (``scan_in[0]`` and
``scan_in[8]`` into the slices' first scan flops, ``lookup_req_tag[0]``)
with +32.7 ps of setup or more on every path. The hold-hop ECO on the
routed top, which had left slice pins alone, now puts delay buffers in
front of a slice input below 8 ps of hold (a flat path into a slice reads 4
to 6 ps less than through the view): 51 buffers, after which the flow's
final timing gave +3.6 ps of setup and +5.7 ps of hold.

The slice's whole sign-off of S12 (``signoff run signoff/lpm_slice.toml -j
8``, not a clean rebuild) passed every check but ``electrical``: repair after
the tree had taken out the port buffer of ``lookup_req_addr[25]``
(``port_buffers: 1 ports meet logic with no buffer or pad between``). From
96bbc17 the slice holds its input port buffers while repair runs.

The flow's extraction and sign-off's
------------------------------------

The flow's final extraction reads the top's clock much faster than
sign-off's, mostly on the trunk and the H-tree (R12-4). The same layouts,
flat, one report with each top SPEF:

.. list-table::
   :header-rows: 1

   * - layout
     - extraction
     - columns' inputs
     - slice pins, latest
     - insertion SS / FF
   * - T28
     - flow
     - 320.6 to 325.0
     - 380.2
     - 600.8 / 411.4
   * - T28
     - sign-off
     - 381.5 to 389.8
     - 450.0
     - 672.3 / 498.9
   * - T29
     - flow
     - up to 324.2
     - 377.7
     - 562.9 / 391.1
   * - T29
     - sign-off
     - 377.8 to 389.1
     - 445.6
     - 632.1 / 476.5

The difference, 69 to 72 ps at SS, is almost all above the slice pins and
the taps, on the wide trunk and H-tree wires; below them the two agree
within a few ps. The flow's tap balance compares a tap's registers with its
own slice, both below the same column, so the difference cancels there, and
every insertion figure of this record is judged on sign-off's extraction.
The flow's estimate of clock wires is taken on M5 from 1.2 on (the
platform's value is 2.7 times as resistive); the flow's own extraction of the
trunk was not changed.

Clean rebuild R3
----------------

Two first attempts at the clean rebuild were stopped once their layouts
showed a miss, each before any sign-off verdict:

- At 96bbc17 the slice's final timing on sign-off's extraction missed the
  790 ps request budget by 1.5 ps (``bank_req_row[3]``; S12 had met it by
  2.2 ps). From febd11b the budget is 780 ps, and that attempt's slice met
  every path (setup +9.5 ps, hold +14.7 ps; tree 201.8 to 221.5 ps in the
  flow, seven levels).
- At febd11b the hold-hop ECO put 58 buffers in front of slice pins, blind
  to setup, and the top's final timing missed setup on the south lookup
  inputs by up to 25.5 ps (``u_slice_6/lookup_req_addr[29]``; 11 endpoints).
  At 1d32569 a slice pin behind a lookup port got only as many buffers as
  the port's setup slack in the flavor ECO's table left 5 ps of, but that
  table holds only the ports that the flavor ECO weighs, and the third
  attempt's top missed in the same way. From 0baa26e the hold-hop ECO times
  both corners in one session and takes a buffer out again where it would
  leave less than 7 ps of setup at SS. On T30 it added 51 buffers; its own
  estimate put the tightest pin at +5.2 ps, and the final timing on
  sign-off's extraction gave +3.6 ps of setup and +5.7 ps of hold.

R3 is the clean rebuild of 0baa26e.

R3 started at 02:42 UTC. Its slice is that of the second attempt again
(setup +9.5 ps, hold +14.7 ps on sign-off's extraction). On its top the
hold-hop ECO left two south lookup inputs short, because one more buffer
would have left less than 7 ps of setup::

  hop_eco: u_slice_6/lookup_req_valid, buffer 1 would leave 7.0 ps of setup, left out; hold -10.0 ps
  hop_eco: u_slice_7/lookup_req_valid, buffer 1 would leave 4.7 ps of setup, left out; hold -7.3 ps

Those inputs' window, setup at SS and hold at FF added, is about 17 to
20 ps in this layout, against about 42 ps for the narrowest south input of
each slice in 1.1 (W4), so R3's top cannot meet both, and release 1.2 is not
marked on it. Why the valid inputs of slices 6 and 7 lost their window was
not found in this session. R3's final timing at FF gives their path
(``lookup6_req_valid``) as the port buffer and two SLVT hold buffers into the
slice pin, 25 ps after the top's mean clock (405.3 ps), against a slice pin
clocked at 347.3 ps and a hold requirement of the slice's view at that pin
of 82.0 ps, which is set by the table SRAMs' enable inside the slice. The
top's final timing of R3 is -9.5 ps of hold and +2.4 ps of setup. The
port-window tables of R3 (as in W4), with the table SRAMs' clock against the
slice's mean in S13, are the next step.


Run W5 on R3
------------

W5 is W4 (runs/port_window.rst) on R3's layouts: ``scripts/port_window.tcl``
in OpenSTA, one ``sta -threads 2`` session a corner, on R3's top netlist and
sign-off's extraction with the slice S13 read flat. R3's build folder had
written the top's final netlist again after the hold-hop ECO, so the netlist
lacks the ECO's buffers while the extraction has them: the script's
parasitics check named ``hold23123/Y`` and was turned into a warning in a
copy of the script for this run only. The per-input windows of W5 therefore
leave the ECO's buffers out and are not used; its clock figures do not
depend on them.

.. list-table:: R3's table SRAM clocks against the mean of the top's 2,770
   registers, W5
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top registers' mean arrival
     - 581.8 ps
     - 430.1 ps
   * - table SRAM clocks of slices 4 to 7, from that mean
     - +9.6 to +18.6 ps
     - +17.0 to +25.6 ps
   * - W4 (1.1), the same figure
     - -11 to -22 ps
     - -3 to -11 ps

In 1.1 the top's registers came after the table SRAMs; in R3 they come 10
to 26 ps before them. The lookup inputs' budget counts from the top's mean,
so their hold at FF starts that much shorter, and the top's repair and the
hold-hop ECO buy it back with buffers that cost about twice their fast delay
in setup. A slice view at R3's ``lookup_req_valid`` shows the same shift:
its setup requirement at SS is 139.9 ps and its hold requirement at FF
78.1 ps, against 165.2 and 52.3 ps in S12 at the same index, with the same
sum.

Trials T31 and T32
------------------

T31 is R3 from the top's clock tree on, in a worktree of bb15d14 whose
build folder was a copy of R3's, with two changes to the tap balance in
``flow/lpm_top/post_cts.tcl``: each tap's target is its slice's mean plus
15 ps, and the pads are ``BUFx16f_ASAP7_75t_SL`` within 10 ps in place of
RVT ones within 13 ps (an RVT pad took 30.7 ps late at SS and 13.9 ps early
at FF in R3's final timing). ``make layout LEVEL=lpm_top`` then ran from the
tree on. T32 is T31 with the hold-hop ECO of 90f5e77, which tries each
buffer as RVT, LVT and SLVT, slowest first, and keeps the first that leaves
7 ps of setup, or, where none does and hold still misses, the fastest that
leaves 2 ps; it ran from the top's final stage on
(``top-final top-hold-eco top-sta``).

.. list-table:: R3, T31 and T32 on sign-off's extraction, ps
   :header-rows: 1

   * - figure
     - R3
     - T31
     - T32
   * - taps padded, pads
     - 4 taps, RVT
     - 5 taps, 11 SLVT pads
     - as T31
   * - top registers' mean, SS / FF, no derate
     - 581.8 / 430.1 (W5)
     - 596.2 / 443.2
     - as T31
   * - worst hold before the hold-hop ECO
     - -10.0 (``u_slice_6/lookup_req_valid``)
     - -4.5 (``u_slice_7/lookup_req_valid``)
     - as T31
   * - final timing, setup at SS
     - +2.4
     - +2.5
     - +2.5
   * - final timing, hold at FF
     - -9.5, 4 endpoints
     - -3.0, 2 endpoints
     - +2.0
   * - flat timing, func mode (``make check-flat-timing``)
     -
     -
     - +3.7 setup, +0.8 hold: pass
   * - flat clock report, SS (``make check-clock-flat``)
     -
     -
     - insertion 650.1, top registers' skew 51.5: fail
   * - flat clock report, FF
     -
     -
     - insertion 488.8, skew 46.8, top 41.0: pass

T32's hold-hop ECO took the two valid inputs with an SLVT buffer each::

  hop_eco: u_slice_7/lookup_req_valid, 1 buffers, the last BUFx2_ASAP7_75t_SL, hold 3.5 ps, setup 8.9 ps
  hop_eco: u_slice_6/lookup_req_valid, 1 buffers, the last BUFx2_ASAP7_75t_SL, hold 4.1 ps, setup 8.3 ps

The 15 ps moved the top's mean 14.4 ps later at SS and 13.1 ps later at FF
on sign-off's extraction; the flow's own estimate had put the taps' means
1.6 to 5.4 ps from their targets, yet on sign-off's extraction, with no
derate, the top's mean came 176.6 ps after the slices' clock pins at SS and
116.2 ps at FF, where the slices' own mean comes 188.5 and 122.8 ps after
them (S13's extraction): 12 ps before the slices at SS and 7 ps at FF. The top's register skew rose
to 51.5 ps: the latest top registers are now a response crossbar clone
group on the tap with four pads (640.5 ps late at SS) and the earliest an
update copy group (589.1 ps).

T32's flat insertion, 650.1 ps, is set by the slices, not by the top: the
slices' latest registers come at 646.1 to 650.1 ps, their clock pins at up
to 451.0 ps, and S13's tree takes the rest (165.5 to 190.0 ps at SS with no
derate on its own extraction). In T29, on S12, the pins came at up to
445.6 ps and the slices' latest at 632.1 ps. S13's clock pin loads its
column with 13.1 fF against S12's 9.6 fF, since S13's root buffer stands
75 um from the pin against 58 um. Fifteen settings of the slice's tree
builder on S13's placement (cluster sizes and diameters from 20 to 60,
level balance, buffer lists, a BUFx24 root, a skew bound of 40, a buffer
distance of 80 um), each judged on the flow's estimate right after the
tree, gave no shallower tree than the committed one (197.7 to 222.8 ps).

Trial T33: SLVT pads on the slices' mean
----------------------------------------

T33 is T32 with the taps' target back on the slices' mean, the SLVT pads
and the three-flavor hold-hop ECO kept (``make layout LEVEL=lpm_top`` in the
same worktree, which placed the top again from its synthesis). Two taps took
two pads each and two took one. The hold-hop ECO then left every south
input at +1.2 ps of hold or more, most with an RVT or LVT buffer::

  hop_eco: u_slice_6/lookup_req_valid, 1 buffers, the last BUFx2_ASAP7_75t_R, hold 4.1 ps, setup 7.8 ps
  hop_eco: u_slice_7/lookup_req_valid, 1 buffers, the last BUFx2_ASAP7_75t_L, hold 5.5 ps, setup 12.1 ps

.. list-table:: T33 on sign-off's extraction
   :header-rows: 1

   * - check
     - result
   * - final timing, setup at SS and hold at FF
     - +6.1 ps and +1.9 ps
   * - flat timing, func and shift (``make check-flat-timing``)
     - +7.6 ps of setup, +2.2 ps of hold: pass
   * - flat clock report, SS (``make check-clock-flat``)
     - insertion 653.1 ps, top registers' skew 46.0 ps: fail
   * - flat clock report, FF
     - insertion 491.4 ps, skew 50.0 ps, top registers 31.6 ps: pass

With RVT pads (R3) the top's hold missed by 9.5 ps on this slice; with SLVT
pads and no other change to the tree it holds. The insertion is the
slices' (S13, seven levels) and the top's register skew is set by two gated
groups: an update copy group at 583.6 ps and a response crossbar group at
629.6 ps, late at SS.

Trial T34 and slice S14: the request budget at 790 ps
-----------------------------------------------------

S13's tree of seven levels is what the tree builder made from the
placement of the slice at a request budget of 780 ps; at 790 ps (S12, and
the first rebuild attempt at 96bbc17) it made six. T34 is the slice of
90f5e77 with the budget at 790 ps in both slice modes, built by
``make slice`` in a worktree of its own. Its tree reproduced S12's (180.6 to
207.6 ps in the flow, six levels, 422 buffers), and on sign-off's extraction
only ``bank_req_row[3]`` missed, by 1.48 ps. The path starts at the request
register, whose leaf buffer (``clkbuf_leaf_94_clk``, BUFx4f, sixteen sinks,
fifteen of them the request registers) clocks it at 189.2 ps against the
mean register's 152.6 ps; the paths into those fifteen registers had
34.5 ps of setup and 36.9 ps of hold left at SS.

S14 is T34 with that leaf buffer sized to BUFx12f after the tree
(``request_leaves_up`` in ``flow/lpm_slice/request_path.tcl``, called from
the slice's ``post_cts.tcl`` before repair), built by ``make slice`` from
the placement on; the tree builder's tree is the same.

.. list-table:: S13, T34 and S14, the slice's final timing on sign-off's
   extraction
   :header-rows: 1

   * - figure
     - S13 (R3)
     - T34
     - S14
   * - request budget
     - 780 ps
     - 790 ps
     - 790 ps
   * - tree in the flow, levels
     - 201.8 to 221.5 ps, 7
     - 180.6 to 207.6 ps, 6
     - 180.6 to 207.6 ps, 6
   * - global-route overflow
     - 1 track
     - 3 tracks
     - none
   * - setup, func at SS
     - +9.5 ps
     - -1.48 ps (``bank_req_row[3]``)
     - +14.5 ps
   * - hold, func at FF
     - +14.7 ps
     - +14.2 ps
     - +13.3 ps

Trial T36 and the rebuild attempt at 1b80899
--------------------------------------------

T36 is T33 with each clock gate on ``clk`` given the threshold flavor that
brings its registers' mean nearest the slices' mean (``post_cts.tcl`` of
1b80899, run from the top's tree on R3's slice). The gates' registers then
came within -3.4 to +14.6 ps of the slices' mean in the flow's estimate
(26 of 74 gates changed flavor), and on sign-off's extraction the top's
register skew at SS fell from 46.0 to 39.6 ps (33.3 ps at FF). The new
tree moved the south windows again: ``u_slice_5/lookup_req_valid`` kept
-1.3 ps of hold, since no flavor of a hold-hop buffer left 2 ps of setup,
and the final timing gave -1.4 ps of hold (flat -1.6 ps). Insertion on S13
stayed over the limit (651.4 ps).

A clean rebuild of 1b80899 (S14 and the top with SLVT pads and flavored
gates) started at 06:25 UTC. Its slice signed off (``SIGNOFF PASS
lpm_slice: 28 passed``, setup +21.2 ps, hold +13.2 ps, 117.01 mW), and the
hold-hop ECO left every slice input at +8.6 ps of hold or more. But the
top's final timing on sign-off's extraction missed setup by 10.4 ps on
``lookup5_req_addr[31]``, whose path carries two hold buffers and the port
buffer, all RVT. The lookup-port flavor ECO had weighed each of the two
hold buffers alone::

  hold_eco: hold24615 SL hold 9.6 ps, setup 1.0 ps
  hold_eco: hold24615 R hold 12.3 ps, setup -10.4 ps
  hold_eco: hold24615 (@) hold 12.3 ps, setup -10.4 ps, no flavor holds both margins

Neither flavor alone held its 2 ps setup margin, so both stayed RVT, where
SLVT for both would have held both margins. From e609d86 the ECO takes the
flavor that leaves the most of the smaller margin even where that is below
zero, as its own description said, and the hold-hop ECO, which had stopped
at the first 50 endpoints short of hold (exactly 50 in that attempt), reads
every one. The attempt was stopped during the top's sign-off.

Trial T38: the port ECOs of e609d86 on that attempt's top
---------------------------------------------------------

T38 ran the top's final stage, the lookup-port flavor ECO, the hold-hop ECO
and the final timing of e609d86 on a copy of the stopped attempt's build
folder, whose slice and routed top are those that a clean rebuild of
e609d86 makes again, since the two commits differ only in these two ECO
scripts. The flavor ECO took both hold buffers of ``lookup5_req_addr[31]``
to SLVT::

  hold_eco: hold24615 (@) no flavor holds both margins, the closest is SL
  hold_eco: hold22817 (@) no flavor holds both margins, the closest is SL
  hold_eco: 13 buffers swapped
  hop_eco: 127 register and slice pins short of 3.0 ps of hold (8.0 ps at a slice)
  hop_eco: 122 buffers added, 251 nets routed again

.. list-table:: T38 on sign-off's extraction
   :header-rows: 1

   * - check
     - result
   * - final timing, setup at SS and hold at FF
     - +3.4 ps and +4.1 ps
   * - flat timing, func and shift
     - +5.2 ps of setup, +3.7 ps of hold: pass
   * - flat clock report, SS
     - insertion 633.8 ps, skew 52.7 ps across both levels, 37.5 ps at the
       top's registers, 8.6 ps at the slice pins: pass
   * - flat clock report, FF
     - insertion 478.2 ps, skew 47.6 ps, top registers 32.1 ps: pass

Clean rebuild R5 and release 1.2
================================

R5 rebuilt both levels and both revisions of commit e609d86 from a fresh
clone of main, with ``build`` pointing at an empty folder, by one ``make
signoff`` with the thread counts pinned in the Makefile. It started at 07:09
UTC. Its slice repeats S14 and its top T38 line for line (``md5sum`` of
each final DEF without its ``#`` and date lines); its ECO revision, laid
into T38 by ``eco/eco.tcl``, is called E38 here.

.. list-table::
   :header-rows: 1

   * - stage
     - what ran side by side
     - start
     - end
   * - 1
     - the slice to GDS, its views and its final timing (4 threads)
     - 07:09
     - 07:22
   * - 2
     - the slice's sign-off (8) beside the top's layout, port ECOs and final
       timing, then the ECO revision's synthesis and layout (4)
     - 07:22
     - 07:53
   * - 3
     - the top's sign-off (11) beside the own checks of both revisions (4)
     - 07:53
     - 09:50
   * - 4
     - the ECO revision's sign-off (15)
     - 09:50
     - 11:42

The top's sign-off took 117 minutes and the ECO revision's 112, against R2's 61 and 51: beside it ran, by
hand, the end of the south window run W6 on T38, the layout
pictures and the hand-off H5, and its DRC alone took 7,024 s.

Verdicts
--------

::

  lpm_slice: SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  lpm_top: SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  lpm_top_eco: SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each run was started with ``--record`` (the Makefile's default) and wrote
its figures into the checkout's ``runs/signoff.csv``, whose rows were copied
into this repository.

Own checks
----------

.. list-table:: ``make checks`` and ``make eco-checks`` in R5, both exit 0
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan flush
     - slice (2 chains) and top (19 chains): pass
     - 19 chains: pass
   * - flat clock report, SS
     - insertion 633.8 ps, skew 52.7 ps across both levels, top registers
       37.5 ps, slice clock pins 8.6 ps: pass
     - insertion 634.1 ps, skew 52.9 ps, top registers 37.6 ps, slice
       pins 8.8 ps: pass
   * - flat clock report, FF
     - insertion 478.2 ps, skew 47.6 ps, top registers 32.1 ps: pass
     - insertion 478.3 ps, skew 47.8 ps, top registers 32.3 ps: pass
   * - flat timing, func and shift
     - setup +5.2 ps (SS), hold +3.7 ps (FF): pass
     - setup +3.7 ps (SS), hold +3.3 ps (FF): pass
   * - four-state reset check, RTL and netlist
     - 646 core and 58 APB samples, 0 errors; 1,588 gate enables
       (8 x 188 + 84), none unknown after each reset; fails as it must on
       a slice netlist with one gate more: pass
     - the same: pass
   * - SLVT share, final netlists
     - slice 30.1%, top 14.4%: pass
     - top 14.6%: pass
   * - slice utilization at the floorplan
     - 62.0%: pass
     - the same slice
   * - cells added and moved
     -
     - 90 added, 0 moved, at most 300: pass

The insertion budget of doc/spec.rst against R5 at SS, late with derate on
sign-off's extraction: the columns' inputs come at 384.7 to 391.7 ps
(budget 390 ps), the slices' clock pins at up to 448.8 ps, 57.1 ps after
their column's input (budget 60 ps), and the slices' latest registers
(``u_ingress.input_key[0]``) 185.0 ps below their pin (budget 185 ps); the
top's latest register is ``u_crossbar.line_data[138]`` at 618.6 ps. The
insertion, 633.8 ps, leaves 16.2 ps of the 650 ps limit, and the ECO
revision's leaves took 0.3 ps of it.

Run W6, the south lookup window
-------------------------------

W6 is W4 on R5's layouts (``scripts/port_window.tcl``, one ``sta -threads
2`` session a corner, on the top netlist and sign-off's extraction of T38
and the slice S14 read flat, in the trial worktree whose layouts R5
repeats). The top registers' mean came at 563.9 ps at SS and 420.4 ps at
FF; the table SRAMs of the south slices came 11.3 to 29.6 ps after it at SS
and 11.3 to 27.2 ps at FF, now alike at both corners (R3: 10 to 19 and 17
to 26 ps).

.. list-table:: Narrowest south input of each slice, W6 against W4 (1.1), ps
   :header-rows: 1

   * - slice
     - input
     - setup
     - hold
     - window
     - window, W4
   * - 4
     - ``addr[30]``
     - +11.3
     - +9.5
     - 20.8
     - 42.2
   * - 5
     - ``addr[30]``
     - +5.2
     - +7.4
     - 12.6
     - 42.6
   * - 6
     - ``valid``
     - +10.4
     - +15.0
     - 25.4
     - 42.3
   * - 7
     - ``addr[30]``
     - +9.3
     - +11.4
     - 20.7
     - 42.3

The window is narrower than 1.1's by 17 to 30 ps. 1.2's slice clock pins
hang on the columns and the top's registers behind the taps, so the shared
clock path up to the columns, whose derate the port budget's reference
register earns no credit for, is the same length, but the table SRAMs come
11 to 30 ps after the top's mean where in 1.1 they came 11 to 22 ps before
it, so the inputs start each cycle shorter of hold, and the buffers that buy
it back cost about 1.7 to 2 times their fast delay in setup. Sign-off's own
timing of R5's top gives the south lookup inputs +3.3 ps of setup at SS and
+3.5 ps of hold at FF.

Before and after, 1.1 (R2) against 1.2 (R5)
-------------------------------------------

Both columns come from the clean rebuilds: R2 for 1.1 (runs/rebuild11.rst,
layouts S10, T27 and E27) and R5 for 1.2 (layouts S14, T38 and E38). Clock
figures are the own checks' flat clock reports on sign-off's extraction,
with derate; power is sign-off's power check on the workload run at TT,
split by ``scripts/power_split.py`` as in runs/clock_gating.rst, the SRAM
row being the rest of the slice's figure; cells are ``runs/cells.rst``
(1.1) and ``runs/cells12.rst`` (1.2). Power and every figure of a path
through an SRAM rest on the SRAMs' typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R2)
     - 1.2 (R5)
   * - H-tree columns' inputs, SS
     - 389.4 to 389.7 ps
     - 384.7 to 391.7 ps
   * - slice clock pins, latest, SS
     - 462.8 ps, behind the taps
     - 448.8 ps, on the columns
   * - below a slice pin / the top's latest register, SS
     - 184.1 ps / 662.2 ps (``u_alloc_4.after_pointer[3]``)
     - 185.0 ps / 618.6 ps (``u_crossbar.line_data[138]``)
   * - insertion, base SS / FF (limit 650 ps)
     - 662.2 / 497.5 ps
     - 633.8 / 478.2 ps
   * - insertion, ECO SS / FF
     - 665.9 / 497.4 ps
     - 634.1 / 478.3 ps
   * - skew across both levels, SS / FF (limit 120 ps)
     - 50.6 / 46.7 ps
     - 52.7 / 47.6 ps
   * - skew of the top's registers, SS / FF (limit 45 ps)
     - 36.2 / 28.9 ps
     - 37.5 / 32.1 ps
   * - clock buffers, slice / top
     - 351 / 316
     - 422 / 359
   * - clock gates, slice / top
     - 181 / 19
     - 188 / 84
   * - hold buffers, slice / top
     - 3,933 / 993
     - 4,262 / 538
   * - power, block
     - 949.0 mW
     - 947.7 mW
   * - power, one slice: SRAMs, registers, clock tree, other logic
     - 117.2 mW: 109.2, 2.88, 3.11, 2.06
     - 117.0 mW: 109.2, 2.90, 2.93, 2.00
   * - power, the top's own cells: registers, clock tree, other logic
     - 11.10 mW: 2.72, 2.72, 5.67
     - 11.56 mW: 2.72, 3.39, 5.45
   * - slice cells synthesized / placed
     - 25,642 / 37,755
     - 25,418 / 37,552
   * - slice placed: logic, repeaters, hold, clock, taps
     - 25,780 / 5,975 / 3,933 / 351 / 1,716
     - 25,564 / 5,588 / 4,262 / 422 / 1,716
   * - top cells synthesized / placed
     - 15,572 / 62,842
     - 15,638 / 62,563
   * - top placed: logic, repeaters, hold, clock, taps
     - 15,596 / 16,258 / 993 / 316 / 29,679
     - 15,676 / 16,311 / 538 / 359 / 29,679
   * - ECO revision cells synthesized / placed
     - 15,731 / 62,937
     - 15,866 / 62,653
   * - slice setup / hold (sign-off)
     - +21.0 / +10.9 ps
     - +21.2 / +13.2 ps
   * - top setup / hold (sign-off)
     - +17.9 / +10.3 ps
     - +3.3 / +3.5 ps
   * - ECO revision setup / hold (sign-off)
     - +8.1 / +10.2 ps
     - +3.4 / +4.0 ps
   * - south lookup window, narrowest input of a slice
     - 42.2 to 42.6 ps (W4)
     - 12.6 to 25.4 ps (W6)
   * - allocation loop at the top, worst setup (sign-off, SS)
     - +19.9 ps (``u_alloc_1.range_row[10]`` from slice 3)
     - +81.3 ps (``u_alloc_4.range_row[9]`` from slice 6)
   * - allocation loop in the ECO revision
     - +8.1 ps
     - +74.9 ps (``u_alloc_4.range_row[9]`` from slice 5)
   * - slice request to ``bank_req_*`` against its budget
     - +37.7 ps at 770 ps
     - +34.1 ps at 790 ps (``bank_req_row[3]``)
   * - SLVT share, slice / top / ECO top (limit 32%)
     - 29.8% / 10.5% / 10.7%
     - 30.1% / 14.4% / 14.6%
   * - lookups per cycle, two-line latency
     - 3.772, 12 cycles
     - 3.772, 12 cycles

The block's power in the workload run is 947.7 mW against 949.0 mW in 1.1:
1.1's power recovery is kept. The slices give back 0.2 mW each; the top's
own cells take 0.46 mW more, its clock tree 0.67 mW more with 65 more gates
and the SLVT tap pads, and its other logic 0.22 mW less.

The allocation loop gained at the top, not lost as the plan expected
(R12-3): the slice's request registers, on their own leaf sized up after
the tree, launch earlier than in 1.1, while the top's allocators capture on
the taps; how much each side gave was not split. The slice carries 329 more
hold buffers than in 1.1, against the plan's hope of fewer; its tree is one
level shallower and spreads over 25.9 ps at SS, and the cause of the extra
buffers was not looked into. The top carries 455 fewer, most of them on the south lookup
inputs, which the flavor and hold-hop ECOs now time on sign-off's
extraction. The top's SLVT share rose from 10.5% to 14.4% with the SLVT
pads and flavors and the ECOs' SLVT buffers.
