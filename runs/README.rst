Runs
====

One line per run that decided something. Slack figures are at the slow
corner, aged (``func``), in ns, as the flow's timer reports them. Before the
clock tree they use ideal clocks and placement parasitics. Cells are counted by
synthesis, and area is the placed standard-cell area, tap cells included. A
record of each run follows the table.

===  ========  ==============  =====  =======  =======  =====  =============  =====  =======  =========
Run  Commit    Stage           Lanes  WNS      TNS      Hold   Overflow       DRC    Cells    Area (um2)
===  ========  ==============  =====  =======  =======  =====  =============  =====  =======  =========
1    603fdeb   placement       6      -2.05    -313     n/a    n/a            n/a    116,869  1,488,000
2    24dbeb7   placement       6      -0.41    -0.57    n/a    n/a            n/a    114,244  1,814,190
3    24dbeb7   detailed route  6      +0.78    0        +0.25  2,337 tracks   0      114,244  1,957,450
===  ========  ==============  =====  =======  =======  =====  =============  =====  =======  =========

Runs 2 and 3 are one run of ``make layout-picture`` on a clean build folder,
with four threads. The overflow of run 3 is what global routing left, and the
DRC count is the router's own after detailed routing. No sign-off was run on
the routed layout of run 3.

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
