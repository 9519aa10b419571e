Runs
====

One line per run that decided something. Slack figures are at the slow
corner, aged (``func``), in ns, as the flow's timer reports them. Before the
clock tree they use ideal clocks and placement parasitics. Cells are counted by
the synthesis log, the ten SRAMs included (the sign-off command's figure
``synth_cells`` counts the standard cells alone, 117,368 for release 1.0), and
area is the placed standard-cell area, tap cells included. A
record of each run follows the table.

===  ========  ==============  =====  =======  =======  =====  =============  =====  =======  =========
Run  Commit    Stage           Lanes  WNS      TNS      Hold   Overflow       DRC    Cells    Area (um2)
===  ========  ==============  =====  =======  =======  =====  =============  =====  =======  =========
1    603fdeb   placement       6      -2.05    -313     n/a    n/a            n/a    116,869  1,488,000
2    24dbeb7   placement       6      -0.41    -0.57    n/a    n/a            n/a    114,244  1,814,190
3    24dbeb7   detailed route  6      +0.78    0        +0.25  2,337 tracks   0      114,244  1,957,450
4    0d559b7+  sign-off        6      +0.51    0        +0.25  2,335 tracks   0      114,244  1,959,389
5    0d559b7+  detailed route  6      +0.83    0        +0.28  1,472 tracks   0      114,244  1,948,657
6    0d559b7+  global route    6      n/a      n/a      n/a    3,479 tracks   n/a    114,244  n/a
7    edddd84   sign-off        6      +0.58    0        +0.25  1,472 tracks   0      114,244  1,948,660
8    10ae72d+  global route    6      n/a      n/a      n/a    13,060 tracks  n/a    114,244  n/a
9    10ae72d+  global route    6      n/a      n/a      n/a    1,574 tracks   n/a    114,244  n/a
10   10ae72d+  global route    6      n/a      n/a      n/a    3,971 tracks   n/a    114,244  n/a
11   10ae72d+  global route    6      n/a      n/a      n/a    1,063 tracks   n/a    114,244  n/a
12   10ae72d+  detailed route  6      n/a      n/a      +0.25  1,121 tracks   1,604  114,244  n/a
13   10ae72d+  floorplan       6      n/a      n/a      n/a    n/a            n/a    114,244  n/a
14   10ae72d+  global route    6      n/a      n/a      n/a    2,849 tracks   n/a    114,244  n/a
15   628d6f0   sign-off        6      +0.54    0        +0.25  2,616 tracks   0      117,378  2,033,521
16   6cec3da   sign-off        6      +0.54    0        +0.25  2,616 tracks   0      117,378  2,033,521
17   6cec3da   release         6      +0.54    0        +0.25  2,616 tracks   0      117,378  2,033,521
18   da5d85e-  change, trial   6      +0.54    0        +0.24  2,616 tracks   0      117,714  2,033,794
19   86e8cdd   sign-off        6      +0.54    0        +0.24  2,616 tracks   0      117,714  2,033,794
20   86e8cdd   release         6      +0.54    0        +0.24  2,616 tracks   0      117,714  2,033,794
===  ========  ==============  =====  =======  =======  =====  =============  =====  =======  =========

Runs 2 and 3 are one run of ``make layout-picture`` on a clean build folder,
with four threads. The overflow is what global routing left, and the DRC
count is the router's own after detailed routing. In the rows whose stage is
sign-off, slack and area are the sign-off command's figures (setup at the
slow corner, aged; hold the worst of all modes and corners; standard-cell
area of the routed design). Runs 4 to 6 ran from commit 0d559b7 with the
floorplan settings of the next commit in the working tree, as their records
say. Runs 7, 15 and 16 are ``make signoff`` on clean checkouts of commits
edddd84, 628d6f0 and 6cec3da, and run 17 is the sign-off command's release
run on run 16's build folder. Runs 18 to 20 are release 1.1, the change on
release 1.0's routed layout: run 18 a trial in a working tree, run 19
``make signoff`` on a clean checkout of commit 86e8cdd, and run 20 the
sign-off command's release run on run 19's build folder. Their overflow is
run 16's, because the change keeps release 1.0's global routes, and their
cell count is the synthesis log's of the patched copy. ``runs/signoff.csv``
holds run 16's figures under ``sea_spike`` and run 19's under
``sea_spike_eco``, written by the sign-off command's ``--record`` option in
those runs.

Run 1: first placement
----------------------

The first full-size synthesis counted 116,869 cells at six lanes. Synthesis
then counted the block at each lane setting that the slot schedule allows:

=======  ========  ==========
Lanes    Cells     Registers
=======  ========  ==========
5        105,262   10,098
6        114,244   10,496
7        122,961   10,894
8        131,376   11,292
=======  ========  ==========

These counts are from the RTL of run 2, after the pipelining below. Five
lanes come nearest the estimate of 32,000 instances but give a slot of 192
cycles, longer than the 160 cycles a cell may take, so the block keeps six
lanes. No lane count comes near the estimate, and the miss is listed as open
in the sign-off list of open items.

Placement at 120 MHz missed by 2.05 ns, with 313 ns of total negative slack.
The worst paths set the RTL work:

==================  ==========  ==========================================================
Unit                Placed WNS  Path
==================  ==========  ==========================================================
AR interpolator     -2.05       lane products through wide carry chains into the
                                accumulators, and the divider's trial subtractions
spectrum            -1.05       drain bank select with about 700 loads into the bin adders
re-filter           -0.57       16 x 16 product and accumulation in one cycle
==================  ==========  ==========================================================

Stage B now forms each lane's four products as radix-4 Booth products reduced
in carry-save form, adds its updates in two registered halves and resolves the
accumulators a cycle later, and its divider is radix-4 with the three trial
subtractions in parallel. Stage A registers its slot selects, twiddle products
and bin sums ahead of their adders and has one drain register set. Stage C
splits each product over two cycles. The specification gives the new
schedules.

Run 2: placement of the retimed RTL
-----------------------------------

==================  ===========  ============
Unit                Run 1 WNS    Run 2 WNS
==================  ===========  ============
AR interpolator     -2.05        +0.12
spectrum            -1.05        +0.18
re-filter           -0.57        about -0.09
==================  ===========  ============

The block places with a worst slack of -0.41 ns and 0.57 ns of total negative
slack, within the aim of 5% of the period (-0.42 ns). The floorplan step
reported::

    Outline: 10 macros of 1331028 um2, 1800000 um2 of cells at 52%: core 3005.28 x 2003.40 um, die 3025.44 x 2026.08 um

and detailed placement left 130,722 standard cells of 1,814,190 um2 at 52.2%
utilization of the core, standard cells and macros together. The worst path
runs from ``out_ready``, with its input delay of 3.75 ns, through the output
FIFO's pop logic into its count register::

    3.75    3.75 v input external delay
    ...
    8.14   data arrival time
    7.74   data required time
   -0.41   slack (VIOLATED)

The next RTL change should take ``out_ready`` straight into a register, as
the west inputs are. Sign-off's constraint checks on the placed DEF
(``make early``) give the verdict quoted in the README.

Run 3: clock tree and routing
-----------------------------

The same run went on through the clock tree, routing and GDS. The tree of
``clk`` has 10,012 sinks at 1.93 to 2.35 ns insertion and 0.42 ns skew at the
slow corner, and each SRAM clock pin arrives before its earliest capture
register (bank 7 at 1.944 ns against 2.320 ns). ``ring_clk`` has 494 sinks at
1.39 to 1.42 ns. The flow's skew figure, 1.77 ns for setup, counts the clock
gates, which the clock reaches up to 1.28 ns before the last register.

Global routing ended with 2,337 tracks of overflow on 1,193 gcell edges,
tightest near (0, 950) um, which is the west ingress channel between banks 6
and 7. To relieve it the router dropped the double-width rule on clock nets
above the leaf buffers, among them ``clknet_0_clk`` and the memory clock
branches of banks 6 and 7. Detailed routing still ended with no violations::

    [INFO DRT-0199]   Number of violations = 0.

After the routed repair the flow reports setup slack +0.78 ns and hold slack
+0.25 ns with no negative slack. The flow's static IR analysis at the slow
corner found a worst drop of 11.9 mV on VDD and 12.9 mV on VSS, against the
budget of 2.5%, and a power of 414 mW at its default activity.

What this run leaves open: the ingress channel needs more room, so that the
clock trunks keep their rule; the skew over every sink, SRAM clock pins and
clock gates included, is not yet measured by the project's own script; and
the full sign-off has not been run on this layout.

Run 4: a 120 um ingress channel, and the first full sign-off
------------------------------------------------------------

The overflow of run 3 sat at the east mouth of the ingress channel, where
every net of banks 6 and 7 and of the west port leaves it. The congestion
report gave about 32 tracks wanted against 21 in each 7.2 um cell across the
mouth, so the channel went from 60 to 120 um. ``FLOORPLAN_CELL_AREA`` became
the area that run 2 measured, 1,814,190 um2.

=====================  ================  ================
Global routing         Run 3 (60 um)     Run 4 (120 um)
=====================  ================  ================
overflow, Metal2       1,020             1,792
overflow, Metal3       2,628             177
overflow, Metal4       142               323
overflow, Metal5       639               43
overflow, all layers   4,429             2,335
trunks without rule    about 30          0
=====================  ================  ================

No trunk lost its double-width rule, and detailed routing ended with no
violations. The tightest cells moved to the west die edge beside bank 7 and to
the strip between bank 6 and the statistics memory. Global routing named the
tightest area (0.0, 921.6) to (28.8, 950.4) um, at 135% of what detailed
routing can fill, with 0.1% of the die above 100%.

Placement measured 1,816,619 um2 of standard cells, which is the area that the
RTL freeze takes. The flow then reported setup slack +0.80 ns, no negative
slack and hold slack +0.28 ns. The worst placed path, with ideal clocks, ran
from the west port FIFO's read pointer through eleven slew buffers to the far
side of bank 7 (-1.15 ns); the tree and its repair closed it.

The full sign-off of this layout (``signoff run`` without ``--only``) passed
every timing check in all four modes at both corners and failed only on three
pins of slew::

    PASS  slack        84 of 84 items passed, 2130 s
    FAIL  electrical   33 of 37 items passed, 2115 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew17172/A 0.8107 ns (at most 0.8), u_ingress_history.u_ingress.u_west_port.port_data[26]$_DFF_P_/D 0.8105 ns (at most 0.8)

The net runs from ``in_data[26]`` round bank 7. Sign-off reads the slow
corner's wires 12% heavier than the flow's extraction, and the routed repair
kept only 15% of slew in hand, so the margin is now 25%. The project's own
transition check, run on sign-off's slow-corner parasitics, found the same
three pins, and the clock network at 0.318 ns at most against 0.4 ns.

Runs 5 and 6: the west corridor and the statistics memory
---------------------------------------------------------

Run 5 stands banks 6 and 7 10 um in from the west core edge, so that nets
between the channel and the fields above and below can pass round the pair's
west ends, and moves the statistics memory from 120 to 200 um east of bank 6.
Run 6 widened the corridor to 30 um.

==========================  ==========  ==========  ==========
Global routing              Run 4       Run 5       Run 6
==========================  ==========  ==========  ==========
west corridor               0           10 um       30 um
overflow, all layers        2,335       1,472       3,479
Metal4 capacity (tracks)    1,230,262   1,230,968   1,033,700
==========================  ==========  ==========  ==========

Run 5 routed with no violations, setup slack +0.83 ns and hold slack
+0.28 ns at the flow's view. Run 6 lost a sixth of the Metal4 capacity for a
reason that was not found, and was stopped after global routing. The
floorplan keeps the settings of run 5. The 30 tracks that still pass the
west end of bank 7 want about 31 tracks where 18 fit, in a strip 7 um wide.

Run 7: make signoff on a clean checkout
---------------------------------------

Run 7 is ``make signoff`` on a clean checkout of commit edddd84, at four
threads for the flow and eight for the sign-off command. It rebuilt the
floorplan of run 5 exactly (1,472 tracks of overflow, no violations after
detailed routing) and took 1 h 27 min in all, of which the sign-off command
took 62 min. Placement measured 1,813,195 um2 of standard cells, 51.98% of the
core with the macros. The sign-off verdict::

    PASS  slack        84 of 84 items passed, 2053 s
    FAIL  electrical   33 of 37 items passed, 2031 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst load_slew18998/A 0.8127 ns (at most 0.8), load_slew18997/X 0.8091 ns (at most 0.8)
    PASS  drc          3 of 3 items passed, 3244 s
    PASS  lvs          12 of 12 items passed, 3654 s
    PASS  ir           2 of 2 items passed, 2912 s
    PASS  routing      6 of 6 items passed, 3693 s
    SIGNOFF FAIL sea_spike (not signed off): 26 passed; failed: electrical; open: size; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.580 ns at the slow corner, aged, and hold slack +0.246 ns,
the worst of all modes and both corners. The four pins over the slew limit lie
on two nets, each driven by an ``sg13g2_buf_1`` that the repair inserted
(``load_slew18997`` and ``load_slew19043``) across about 600 um of the centre
field. The routed repair's margin of 25% did not reach them, for a reason
not yet found. Sizing up the two drivers by
an ECO on the routed database is the next step. The IR drop was 0.06% on each
rail with ideal supplies on all 40 TopMetal1 pins of each rail, and the power
66.5 mW from the workload's activity.

The project's own checks, on the sign-off run's slow-corner wires:

==================================  ===============================================  ======
Check                               Figure                                           Result
==================================  ===============================================  ======
``clk`` insertion and skew          1.669 to 2.190 ns over 10,012 sinks, 0.522 ns    PASS
``ring_clk`` insertion and skew     1.090 to 1.141 ns over 494 sinks, 0.050 ns       PASS
memory clocks, capture registers    each SRAM before its first capture register      PASS
clock trunks on Metal4 and Metal5   1,088 um in pieces of up to 5.6 um off rule      FAIL
hold buffers                        136,187 of 1,948,651 um2, 6.99%                  PASS
data transitions                    0.813 ns, 4 of 457,595 pins over 0.8 ns          FAIL
clock transitions                   0.253 ns, 0 of 13,880 pins over 0.4 ns           PASS
utilization                         51.98% placed, 54.22% routed                     PASS
constraints of the four modes       derates, limits, periods, uncertainties          PASS
scan shift                          8 chains, 494 to 1,429 registers                 PASS
reset state, RTL and netlist        no control output unknown                        PASS
==================================  ===============================================  ======

Every check also failed on its damaged copy, as it must. The utilization
check first failed in this run because ``make signoff`` had not written the
placed DEF; the script now builds it, and the check passed when run by hand on
the same checkout. The trunk pieces are tapers that the router draws at a
layer's own width where a double-width trunk meets a pin; the longest is a
5.4 um jog on Metal5. The hand-off views were written from this run.

Runs 8 to 14: global routing overflow and the core grid
-------------------------------------------------------

Runs 8 to 14 ran in scratch build folders from commit 10ae72d with the
changes below in the working tree, at four threads, and each was judged at
global routing. Run 7's congestion map puts 1,000 of its 1,472 tracks of
overflow in the three columns of global-routing cells west of bank 7 (x below
21.6 um, y 750 to 950 um), all vertical, at 31 tracks wanted where 18 fit.
The nets there are the west inputs and their buffers. The ingress channel
between banks 6 and 7 is almost empty (16,000 filler cells): placement put the
west port's 341 cells south of bank 7 (median at x 117 um, y 684 um), so each
input runs from its pin in the channel down the corridor west of bank 7 to its
hold buffers and registers there.

========  =======================================================  ==========  =================================
Run       Change against run 7                                     Overflow    Tightest place
========  =======================================================  ==========  =================================
8         west port fenced into the channel, Metal5 core straps    13,060      east end of the fence, 152%
9         Metal5 core straps, 2.0 um at a 75.6 um pitch            1,574       west of bank 7, 134%
10        only the port's pin registers fenced into the channel    3,971       mouth of the channel, 128%
11        full Metal2 capacity in the corridor west of banks 6, 7  1,063       west of bank 7, 134%
12        west pins below bank 7, Metal5 core straps               1,121       centre field, 107%
14        west pins below bank 7                                   2,849       west of bank 7, 112%
========  =======================================================  ==========  =================================

A fence moves the congestion rather than removing it: the west port writes
every bank, and from the channel its nets must leave through the channel's
east mouth or round bank 7. Full Metal2 capacity in the corridor (run 11,
where no cell stands and no pin needs room) raised it from 18 to 25 tracks a
column against 31 wanted. Pins below bank 7 (runs 12 and 14) took the inputs
out of the corridor, but the nets between the west port and the pins of banks
6 and 7, which face the channel, still pass there. Run to run the overflow
also moves by several hundred tracks with small placement changes, and the
Metal4 capacity that global routing reports changed by a sixth between runs
12 and 14 and run 7 with the same Metal4 obstructions. None of the three
changes removed the overflow, run 7 and run 5 routed with no violation after
detailed routing, and the floorplan keeps run 7's settings. The overflow stays
open in the sign-off list with this record.

The plan's grid has Metal5 straps across the core. Run 9 added them under the
TopMetal1 straps, 2.0 um wide at the TopMetal1 pitch of 75.6 um, joined to
TopMetal1 where they cross. They cost 5.4% of the Metal5 capacity and 102
tracks of overflow, but detailed routing of run 12 left 1,604 Metal5 spacing
violations, each between a strap and the Metal5 pad of a rail's via stack to
TopMetal1, which no router can move. Run 13 centred the straps between two
rails, clear of the pads, and the grid generator stopped with PDN-0179
("Unable to repair all channels"): it keeps every stack of the other supply
away from a strap by the wide-metal spacing, so the rails next to each strap
lost their only connection upward, and the stretches of Metal1 left without
one (PDN-0178, 15.5 um high beside every strap) cannot be mended. The earlier
PDN-0179 had the same cause. Metal5 runs parallel to the rails, so a strap
joins only TopMetal1 and carries almost no current. With the supply fed only
at both ends of each TopMetal1 strap (the chip's TopMetal2 absent) and the
flow's default activity, the placed design of run 9 dropped 2.59% on VDD and
2.27% on VSS, against 2.58% and 2.36% on run 7's placement without them
(flow/grid_ir.tcl). The core Metal5 straps therefore cost routing and gain no
drop, and the specification keeps the grid without them.


Run 15: make signoff after the two-spike change and the closure fixes
---------------------------------------------------------------------

Run 15 is ``make signoff`` on a clean checkout of commit 628d6f0, at four
threads for the flow and eight for the sign-off command. Against run 7 it
carries the two-spike change of the spike test (117,378 cells at synthesis,
3,134 more), the routed repair with data transitions held to 0.6 ns, the
widening of the trunk tapers after routing, and sign-off's extraction ahead
of the hand-off views. The floorplan settings and the outline are run 7's. It
took 1 h 26 min in all: 17 min to GDS, 20 min for the extraction, 2 min for the
views and 52 min for the sign-off command, beside the own checks. The sign-off verdict::

    PASS  slack        84 of 84 items passed, 1740 s
    FAIL  electrical   37 of 38 items passed, 1727 s
            fail pending/*: nothing fails under the pending row sea_spike:electrical: remove the row
    FAIL  size         2 of 3 items passed, 57 s
            fail pending/*: nothing fails under the pending row sea_spike:size: remove the row
    FAIL  mutants      1 of 2 items passed, 1590 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
    PASS  ir           2 of 2 items passed, 2630 s
    PASS  drc          3 of 3 items passed, 2790 s
    PASS  lvs          12 of 12 items passed, 3063 s
    PASS  routing      6 of 6 items passed, 3076 s
    SIGNOFF FAIL sea_spike (not signed off): 25 passed; failed: mutants, size, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.539 ns at the slow corner, aged, and hold slack +0.247 ns,
the worst of all modes and both corners. The IR drop is 0.07% (0.84 mV) with
ideal supplies on the TopMetal1 pins, at 68.0 mW from the workload's activity.
The standard cells take 2,033,521 um2, and the routed layout 55.63% of the
core with the macros. The worst path of each mode, from the sign-off
command's timing reports (setup at the slow corner, hold at the fast one):

===========  =====  =======  ===================================  ================================================
Mode         Check  Slack    Startpoint                           Endpoint
===========  =====  =======  ===================================  ================================================
func         setup  +0.539   ``in_data[19]``                      ``u_west_port.port_data[19]``
func         hold   +0.247   ``u_ar_interpolator``                ``u_ar_interpolator.accumulate_active[3]``
                             ``.multiply_active[3]``
func_fresh   setup  +0.662   ``in_data[19]``                      ``u_west_port.port_data[19]``
func_fresh   hold   +0.247   ``u_ingress.width_scale[0]``         ``u_ingress.width_scale[0]``
shift        setup  +23.557  ``rst_n``                            ``u_output_fifo.out_cell[1]``
shift        hold   +0.247   ``u_ar_interpolator``                ``u_ar_interpolator.accumulate_active[3]``
                             ``.multiply_active[3]``
shift_fresh  setup  +23.831  ``ring_rst_n``                       ``u_ring_node.idle_run[1]``
shift_fresh  hold   +0.247   ``u_ingress.width_scale[0]``         ``u_ingress.width_scale[0]``
===========  =====  =======  ===================================  ================================================

The binding setup path is the west port's input budget (2.68 ns inside the
block), and the binding hold paths are register to register at the fast
corner, all with the 0.25 ns that the routed repair aims for.

The routed repair now finds the pins that sign-off would read over the limit.
Its own extraction counted 235 pins over the 0.6 ns that it holds for the
repair, and 84 slew violations were repaired in the first round. On sign-off's
slow-corner wires the worst data pin reads 0.654 ns, against 0.813 ns in run
7, and no pin is over 0.8 ns. The electrical check passed every item but its
pending row, which the commit still held from run 7: a row under which
nothing fails counts as a failure. The size check failed the same way,
because 117,378 cells now lie within the corrected planned size. Both rows
are removed.

The mutant draw changed with the new RTL and caught 24 of 30 against 26. Two
new survivors came with the new flag logic. A quiet-cell case written after
the run catches one of them (mutant 19), which gives 25 of 30, and the miss
stays in the open items with the reason for each survivor.

The taper script widened 267 pieces (286 um) on 332 trunks. The widening
broke spacing in eight places: moves of 12 pieces toward their free side
cleared seven, and at the eighth the neighbouring signal net was routed
again. After that route three pieces
(1.5 um, the longest 0.7 um on ``memory_clock_8``) stay narrow, where the
router wrote them at the layer's own width and widening them again breaks
spacing. Global routing left 2,616 tracks of overflow, detailed routing none.

The project's own checks, on sign-off's slow-corner wires:

==================================  ===============================================  ======
Check                               Figure                                           Result
==================================  ===============================================  ======
``clk`` insertion and skew          1.723 to 2.152 ns over 10,120 sinks, 0.429 ns    PASS
``ring_clk`` insertion and skew     1.120 to 1.169 ns over 494 sinks, 0.049 ns       PASS
memory clocks, capture registers    each SRAM before its first capture register      PASS
trunk width on Metal4 and Metal5    3 pieces, 1.5 um, at single width                FAIL
trunk pin access below Metal4       at most 1.32 um against 3.78 um                  PASS
hold buffers                        136,982 of 2,033,521 um2, 6.74%                  PASS
data transitions                    0.654 ns, 0 of 473,205 pins over 0.8 ns          PASS
clock transitions                   0.260 ns, 0 of 14,282 pins over 0.4 ns           PASS
utilization                         52.57% placed                                    PASS
constraints of the four modes       derates, limits, periods, uncertainties          PASS
scan shift                          8 chains, 494 to 1,445 registers                 PASS
reset state, RTL and netlist        no control output unknown                        PASS
timing models                       each within 25 ps or 1% of the block             PASS
==================================  ===============================================  ======

Every own check also failed on its damaged copy, as it must, and the hand-off
views were written before the sign-off command started.

The hand-off views of this run are committed in ``views/``, without the
writer's stamp line, which ``make handoff`` now drops too. The sign-off
configuration then got ``[[rebuilt]]`` entries for them, and sign-off's
``rebuilt`` check, run alone on this run's build folder, passed 5 of 5 items.
The release run was not made.

Run 16: make signoff with every trunk piece wide and the ring held in reset
---------------------------------------------------------------------------

Run 16 is ``make signoff`` on a clean checkout of commit 6cec3da, at four
threads for the flow and eight for the sign-off command, and it is the build
of release 1.0. Against run 15 it carries two changes. The trunk taper script
goes through a second time where the router left narrow pieces, and the
``ring_reset`` case holds the ring in reset across six warm sweeps. The RTL,
the floorplan and the settings of every other stage are run 15's. It took
1 h 33 min in all. The sign-off verdict::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 1637 s
    PASS  electrical   37 of 37 items passed, 1842 s
    PASS  slack        84 of 84 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 2620 s
    PASS  drc          3 of 3 items passed, 2895 s
    PASS  lvs          12 of 12 items passed, 3023 s
    PASS  routing      6 of 6 items passed, 3279 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sea_spike: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check is not applicable in a clean checkout, which has no lock
folder beside it to compare with; the limits file in ``signoff/`` is the
locked one, unedited. ``make signoff`` summed up its
own steps as ``19 passed, 0 open, 0 failed``.

The first pass of the taper script ran as in run 15 and left the same three
pieces narrow (1.5 um). In the second pass the moves that the first pass tries
only before its route cleared all three: two pieces of ``memory_clock_8`` on
Metal5 and one of ``clknet_5_2_0_clk`` on Metal4 each moved by 0.1 um or kept
their old ends, and the rule check found no violation. The same second pass,
run first on run 15's routed database alone, gave the same result before the
change was committed.

========================  ==================  ==================
Figure                    Run 15              Run 16
========================  ==================  ==================
narrow trunk pieces       3 (1.5 um)          0
trunk wire at double      112,917 um          112,919 um
width
setup slack, slow, aged   +0.539 ns           +0.540 ns
hold slack, all modes     +0.247 ns           +0.247 ns
mutants, all modules      24 of 30            26 of 30
mutants, control          18 of 20            18 of 20
========================  ==================  ==================

The mutant draw caught mutant 7 in ``ring_reset``: at the holds of phases 3 to
5 the mutant lets the ``clk`` domain take the reset window while the ring is
in reset, so the held sweep's results are missing. Mutant 19 is caught by
``power_range``. The four survivors are given in the cases' README.

The worst path of each mode, from the sign-off command's timing reports
(setup at the slow corner, hold at the fast one):

===========  =====  =======  ===================================  ================================================
Mode         Check  Slack    Startpoint                           Endpoint
===========  =====  =======  ===================================  ================================================
func         setup  +0.540   ``in_data[19]``                      ``u_west_port.port_data[19]``
func         hold   +0.247   ``u_ar_interpolator``                ``u_ar_interpolator.accumulate_active[3]``
                             ``.multiply_active[3]``
func_fresh   setup  +0.662   ``in_data[19]``                      ``u_west_port.port_data[19]``
func_fresh   hold   +0.247   ``u_ingress.width_scale[0]``         ``u_ingress.width_scale[0]``
shift        setup  +24.052  ``ring_in[4]``                       ``u_coefficient_crossing.entries[2][12]``
shift        hold   +0.247   ``u_ar_interpolator``                ``u_ar_interpolator.accumulate_active[3]``
                             ``.multiply_active[3]``
shift_fresh  setup  +24.286  ``ring_in[4]``                       ``u_coefficient_crossing.entries[2][12]``
shift_fresh  hold   +0.247   ``u_ingress.width_scale[0]``         ``u_ingress.width_scale[0]``
===========  =====  =======  ===================================  ================================================

The IR drop is 0.07% (0.84 mV) on VDD and 0.06% (0.71 mV) on VSS with ideal
supplies on the TopMetal1 pins, at 68.0 mW from the workload's activity. The
worst data pin reads 0.654 ns on sign-off's slow-corner wires and the worst
clock pin 0.260 ns. The standard cells take 2,033,521 um2, and the routed
layout 55.63% of the core with the macros. The hand-off views that run 16
built equal those committed from run 15.

The project's own checks, on sign-off's slow-corner wires:

==================================  ===============================================  ======
Check                               Figure                                           Result
==================================  ===============================================  ======
``clk`` insertion and skew          1.723 to 2.152 ns over 10,120 sinks, 0.429 ns    PASS
``ring_clk`` insertion and skew     1.120 to 1.169 ns over 494 sinks, 0.049 ns       PASS
memory clocks, capture registers    each SRAM before its first capture register      PASS
trunk width on Metal4 and Metal5    112,919 um, no piece at single width             PASS
trunk pin access below Metal4       at most 1.32 um against 3.78 um                  PASS
hold buffers                        136,982 of 2,033,521 um2, 6.74%                  PASS
data transitions                    0.654 ns, 0 of 473,205 pins over 0.8 ns          PASS
clock transitions                   0.260 ns, 0 of 14,282 pins over 0.4 ns           PASS
utilization                         52.57% placed, 55.63% routed                     PASS
constraints of the four modes       derates, limits, periods, uncertainties          PASS
scan shift                          8 chains                                         PASS
reset state, RTL and netlist        no control output unknown                        PASS
timing models                       each within 25 ps or 1% of the block             PASS
==================================  ===============================================  ======

The routed-database report of exit criterion 2, from ``make check-layout``
and ``make check-transitions`` of this run::

    PASS  trunks routed                358 nets above the leaf buffers, 0 without wire
    PASS  trunk width                  112919 um on Metal4 and Metal5 at double width, 0 pieces there at single width
    PASS  trunk pin access             897 um below Metal4 in pieces of at most 1.32 um (memory_clock_0 on Metal2), limit 3.78 um, one row
    PASS  func data transitions        worst 0.654 ns at load_slew17626/A, 0 of 473205 pins over 0.8 ns
    PASS  func clock transitions       worst 0.260 ns at clkbuf_4_2__f_clk/A, 0 of 14282 pins over 0.4 ns

Every own check also failed on its damaged copy, as it must.

Global routing again left 2,616 tracks of overflow on 957 gcell edges, and
detailed routing none. The global router's report counts 870 gcell edges over
their adjusted capacity, by 2,536 tracks, and says that each of them still has
free tracks. The corridor west of banks 6 and 7 (x below 21.6 um) holds 1,933
of the 2,616 tracks. Its three columns of gcells carry 30 to 31, 31 to 32 and
24 to 25 wires against an adjusted capacity of 18, 19 and 15. Counted by the
track pitches alone, Metal2 and Metal4 give them about 30, 30 and 24 tracks,
so removing the adjustment there would still leave a few tracks short. The
wires are the west inputs, the ingress write data to the banks and the
repair's buffers on them. No fourth attempt on the overflow was made, and it
stays open.

Run 17: release 1.0
-------------------

Run 17 is ``signoff run signoff/sea_spike.toml --release`` on the build
folder of run 16, in the same clean checkout of commit 6cec3da, at eight
threads, with its reports in a folder of their own so that run 16's stay. It
took 54 min. The release run repeats every check and holds the main figures
to ``runs/signoff.csv`` as run 16 recorded them::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1609 s
    PASS  slack        84 of 84 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 2349 s
    PASS  drc          3 of 3 items passed, 2960 s
    PASS  routing      6 of 6 items passed, 3032 s
    PASS  lvs          12 of 12 items passed, 3104 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sea_spike: 30 passed; not applicable: lock, frozen, levels, faults

Its figures equal run 16's: setup slack +0.540 ns, hold slack +0.247 ns,
68.0 mW, 2,033,521 um2 of standard cells and 8,923,030 um of wire. The only
open item, the overflow of global routing, lies outside what sign-off judges.

Run 18: trial of the release 1.1 change
---------------------------------------

Run 18 is ``make signoff`` of release 1.1 in a working tree whose change
stage equals commit 404e34a's, on a build folder that held a copy of run 16's
release 1.0 layout, so that the flow did not run again. It tried the change
and its sign-off before a clean run, and its hand-off views of release 1.1
became ``views/release_1_1/``. A first trial of the stage, before the design
review of the change, hung the two new registers on the clock leaves of their
neighbours and repaired only slew and fanout. The review showed that both
leaves then drove nine sinks against the kit's limit of eight, and that the
new scan order left 0.15 ns of hold where the full flow keeps 0.25 ns (design
review, findings 21 and 22). The stage of run 18 moves each register to a
leaf with room and pads hold on every register input of a changed net::

    eco: u_spike_test.spiked$_DFFE_PP0P_ moves from clknet_leaf_34_clk to clknet_leaf_55_clk, 8 sinks, its buffer 188.5 um away
    eco: u_spike_test.spiked_decision$_DFFE_PP0P_ moves from clknet_leaf_48__000658_ to clknet_leaf_47__000658_, 8 sinks, its buffer 150.8 um away
    eco: round 1, hold slack 0.145 ns at u_spike_test.spiked$_DFFE_PP0P_/SCD, padded with sg13g2_dlygate4sd1_1
    eco: 2 registers moved to another leaf, 5 hold pads
    eco: cells added 18, removed 2, resized 0, moved 0; nets rerouted 72

The router took the new netlist in 30 s: of 55,906 inputs of registers,
macros and output ports, 13 got another signal, and it proved 7,123 nets of
the two netlists equal. The changed routed netlist is equal to the patched
RTL (``make eco-equivalence``, 110 s), and a copy with one gate inverted is
not. The added cells are the two registers, eight gates and a tie cell of the
new logic, two buffers that mend a fanout and a slew limit on the new loads,
and the five delay cells. The two removed buffers padded scan paths that the
new chain order replaces.

All 20 own steps passed, among them every own check on the changed layout
and on its damaged copies. The sign-off command passed every check that it
reached: frozen, bench, coverage, mutants (26 of 30 and 18 of 20), equiv,
gatesim, crossings, electrical, slack (84 of 84), power, ir and the timing
groups. Its ``rebuilt`` check stopped on the release 1.1 timing views, which
were not committed yet, and the run was stopped before DRC, LVS and routing
so that run 19 could have the memory. The change stage of run 19 reported
the same changes.

The end-fed drop of the changed layout, from ``make grid-ir`` with sign-off's
slow-corner wires: 1.35% on VDD and 1.51% on VSS at the flow's default
activity (110.9 mW), 0.74% and 0.69% at the workload's (40.9 mW), and 0.78%
and 0.77% at the default activity with feeds every 1000 um. These equal
release 1.0's, measured on run 16 in the same way.

Run 19: release 1.1
-------------------

Run 19 is ``make signoff`` on a clean checkout of commit 86e8cdd, at four
threads for the flow and eight for the sign-off command. It rebuilt release
1.0's layout to GDS, changed it into release 1.1 and signed that off with
``signoff/sea_spike_eco.toml``. It took 47 min: 5 min for release 1.0's
layout, 1 min for the change, 2.5 min for the proof and its damaged copy,
9 min for sign-off's extraction, 1.5 min for the hand-off views and 28 min
for the sign-off command, beside which the own checks ran. For its first
ten minutes a CI run of the same commit shared the machine. The change stage
reported the same changes as in run 18, line for line. The verdict::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  bench        16 of 16 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  frozen       7 of 7 items passed, 487 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  electrical   37 of 37 items passed, 825 s
    PASS  slack        84 of 84 items passed, 837 s
    PASS  ir           2 of 2 items passed, 1246 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1426 s
    PASS  lvs          12 of 12 items passed, 1505 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... cells_added=18 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=120 ...
    SIGNOFF PASS sea_spike_eco: 30 passed; not applicable: lock, levels, faults, record

``make signoff`` summed up its own steps as ``21 passed, 0 open, 0 failed``.
The ``rebuilt`` check held the LEF and the pin orders that run 19 built to
release 1.0's in ``views/``, and its four timing models to those in
``views/release_1_1/``. The ``frozen`` check found the ports, pins, pin order
and outline unchanged, no release 1.0 cell moved or resized, and only the
listed changes in the placement (the two removed buffers) and the clock tree
(the two new registers).

The cells that the change added and removed, from the stage's report
``5_eco_changes.rpt`` (the names that synthesis and the router gave them):

=================================================  =====================  =========================================
Cell                                               Kind                   Serves
=================================================  =====================  =========================================
``u_spike_test.spiked_decision$_DFFE_PP0P_``       ``sdfrbpq_1``          new register, gated spike test clock
``u_spike_test.spiked$_DFFE_PP0P_``                ``sdfrbpq_1``          new register, free ``clk``
``_120691_``, ``_213681__eco49762``                nand2b, o21ai          next state of ``spiked_decision``
``eco49763``, ``_195291__eco49764``                inv, o21ai             reduced window's test without
                                                                          EXCISE_ENABLE
``_166908__eco49765``, ``eco49761``                a22oi, inv             hold of ``spiked`` until the next slot
``_150587__eco49766``                              and2                   the count's input
``eco49760``, ``eco49767``                         tielo, or2             ID bits 0 and 1
``fanout49768``, ``load_slew49769``                buf_1                  fanout and slew of the new loads
``eco_hold49770`` to ``eco_hold49774``             dlygate4sd1_1          hold pads
``hold49428`` (removed)                            buf_1                  scan path ``excise`` to ``replace[2]``
``load_slew19265`` (removed)                       buf_2                  scan path after ``decision``
=================================================  =====================  =========================================

The stage counts 72 nets whose wire length or segment count changed, and
sign-off 120 by their geometry, against the bound of 150. Among them are four
clock trunk nets that the detailed router moved aside (``memory_clock_4``,
``memory_clock_7`` and two branches of the spike test's clock), whose pieces
the taper pass widened again.

The change, against release 1.0 (run 16):

==================================  =====================  =====================
Figure                              Release 1.0 (run 16)   Release 1.1 (run 19)
==================================  =====================  =====================
setup slack, slow, aged (func)      +0.540 ns              +0.539 ns
setup slack, slow, fresh            +0.662 ns              +0.661 ns
hold slack, worst of all modes      +0.247 ns              +0.244 ns
hold slack, fast, aged (func)       +0.247 ns              +0.244 ns
hold slack, fast, fresh             +0.247 ns              +0.247 ns
setup slack, shift, slow, aged      +23.557 ns             +23.556 ns
worst data transition               0.654 ns               0.654 ns
worst clock transition              0.260 ns               0.260 ns
router DRC, sign-off DRC            0, PASS                0, PASS
hold buffers                        136,982 um2, 6.74%     137,047 um2, 6.74%
standard-cell area                  2,033,521 um2          2,033,794 um2
IR drop, ideal supplies             0.07% and 0.06%        0.07% and 0.06%
end-fed drop, default activity      1.35% and 1.51%        1.35% and 1.51%
power, workload                     68.0 mW                68.0 mW
``clk`` insertion, skew             1.723 to 2.152 ns,     1.723 to 2.152 ns,
                                    0.429 ns               0.429 ns
==================================  =====================  =====================

The worst hold path of the design is now one that the change made: from
``spiked_decision`` on the spike test's gated clock to the data input of
``spiked`` on the free clock, +0.244 ns at the fast corner, aged, in ``func``
and ``shift``. The stage held it to 0.25 ns on its own extraction, and
sign-off's lighter fast-corner wires read 6 ps less. The worst paths through
the changed logic, timed in OpenROAD on sign-off's wires of run 19 with the
constraints of ``func``:

=======  =====  =======  ==========================================  ===========================================
Corner   Check  Slack    Startpoint                                  Endpoint
=======  =====  =======  ==========================================  ===========================================
slow     setup  +1.64    ``u_figures.power_total[1][23]``            ``u_spike_test.spiked_decision`` (D)
slow     setup  +5.04    (through the hold of ``spiked``)            ``u_spike_test.spiked`` (D)
fast     hold   +0.24    ``u_spike_test.spiked_decision``            ``u_spike_test.spiked`` (D)
fast     hold   +0.26    (through a hold pad)                        ``u_spike_test.spiked_decision`` (SCD)
fast     hold   +0.27    (through the count's gate)                  ``u_slot_sequencer.count_excised`` (D)
=======  =====  =======  ==========================================  ===========================================

The record of run 16 above gives +24.052 ns of setup in shift mode, from
``ring_in[4]``. That was the first path of a timing report, not the worst:
the sign-off command's figure for run 16 is +23.557 ns, on the path from
``rst_n`` to ``u_output_fifo.out_cell[1]``, which the change did not touch.

What went unchecked: the equivalence proof and sign-off's ``equiv`` compare
with ``scan_en`` low, so the new scan connections rest on the scan shift
simulation, which passed on all eight chains (chains 3 and 4 now 1,446 and
1,445 long). The survivors of the mutant draw are those of release 1.0.
Control-draw survivor 110 stays unproved after three proofs without an
answer (cases' README). Global routing was not run again, and its overflow
is run 16's.

Run 20: release 1.1
-------------------

Run 20 is ``signoff run signoff/sea_spike_eco.toml --release`` on the build
folder of run 19, in the same clean checkout of commit 86e8cdd, at eight
threads, with its reports in a folder of their own. It took 27 min. The
release run repeats every check and holds the main figures to
``runs/signoff.csv`` as run 19 recorded them under ``sea_spike_eco``::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 725 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  routing      6 of 6 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  lvs          12 of 12 items passed, 1388 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sea_spike_eco: 31 passed; not applicable: lock, levels, faults

Its figures equal run 19's: setup slack +0.539 ns, hold slack +0.244 ns,
68.0 mW, 2,033,794 um2 of standard cells and 8,924,863 um of wire. The open
items, the end-fed drop at the default activity and the overflow of global
routing, lie outside what sign-off judges.
