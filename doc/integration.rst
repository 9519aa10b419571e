Sea-spike blanker: integration
==============================

``sea_spike`` is placed in the chip as one hardened block between the
pulse-compression block on its west side and the plot extractor on its east
side, with the register ring on its south edge. The function and the
floorplan are given in the specification (*Sea-spike blanker and excision
filter: specification*), and the ports and registers in the interface
(*Sea-spike blanker: interface*).

The block has two releases. Release 1.1 (commit 86e8cdd) is release 1.0
(commit 6cec3da) with one change on its signed-off layout: register 0x12
counts every pulse that the test finds spiked, with excision on or off, and
ID reads 0x53534B32 (interface, section "Register map"). The outline, the
pins, their order and the abstract are the same in both releases, so a chip
floorplan made for release 1.0 takes release 1.1 as it is. Only the timing
models change, by a few picoseconds: take release 1.1's from
``views/release_1_1/``.

The figures below come from run 16 in the run records (*Runs*), which is
``make signoff`` on a clean checkout of commit 6cec3da and release 1.0 of the
block, unless a figure names another run. Run 19 is ``make signoff`` of
release 1.1, and its figures differ from run 16's by at most 3 ps of slack.
The abstract and pin orders committed in ``views/`` were written by ``make
handoff`` in run 15 from its routed database and its sign-off extraction, and
runs 16 and 19 wrote the same files. The timing models of release 1.0 in
``views/`` come from run 15 too, and those of release 1.1 in
``views/release_1_1/`` from the same hand-off of release 1.1 in run 18, which
run 19 wrote again. The outline and the north pins are the same as in run 7,
but the west, east and south pins have moved. Take the figures from the
hand-off that you receive rather than from this guide.

Hand-off
--------

``make handoff`` writes the hand-off of release 1.0 to ``build/handoff/``
from the final layout and from the parasitics that sign-off extracted for
each corner, and ``make eco-handoff`` that of release 1.1 to
``build/eco/handoff/`` from the changed layout, with the same files and
checks. It
stops if an input is missing, a session fails or times out, a view comes out
empty, or the timing models disagree with the block's own timing
(``make check-timing-model``). ``make handoff-fails`` and
``make check-timing-model-fails`` show each check failing on a damaged copy.

==================================  ==================================  ================  ==========================================
File                                Content                             Corner and mode   How it is made
==================================  ==================================  ================  ==========================================
``sea_spike.gds``                   layout, SRAMs merged                                  copy of the flow's GDS
``sea_spike.lef``                   abstract: outline, signal pins      all               written by the router from its final
                                    with antenna data, supply pins                        database
                                    on TopMetal1, obstructions over
                                    the die on Metal1 to Metal5
``sea_spike_slow_func.lib``         timing model                        slow, aged        one router session, mode ``func``
``sea_spike_slow_func_fresh.lib``   timing model                        slow, fresh       one router session, mode ``func_fresh``
``sea_spike_fast_func.lib``         timing model                        fast, aged        one router session, mode ``func``
``sea_spike_fast_func_fresh.lib``   timing model                        fast, fresh       one router session, mode ``func_fresh``
``sea_spike.v``                     routed netlist                      all               copy of the flow's netlist
``sea_spike_slow.spef``             parasitics                          slow, 1.08 V,     sign-off's extraction of the final
                                                                        125 C             layout
``sea_spike_fast.spef``             parasitics                          fast, 1.32 V,     sign-off's extraction of the final
                                                                        -40 C             layout
``sea_spike_MODE.sdc``              constraints of the modes            one mode each     the block's constraints, resolved by the
                                    ``func``, ``func_fresh``,                             timer with both corners loaded
                                    ``shift`` and ``shift_fresh``
``sea_spike_EDGE_pins.csv``         pin orders of the ``west`` and      all               ``scripts/pin_order.py`` from the final
                                    ``east`` edges                                        DEF, held to the DEF and the LEF
``MANIFEST``                        size and SHA-256 of every file
==================================  ==================================  ================  ==========================================

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell ``sea_spike`` with the setup and hold checks of
its inputs, the clock-to-output arcs of its outputs and the latency of both
clock trees (``min_clock_tree_path`` and ``max_clock_tree_path``). Each is
written in a session of its own with only its corner loaded, because a model
written with both corners loaded takes the slow corner's clock-to-output at the
fast corner too. The constraints drive every input with ``sg13g2_buf_1`` and
load every output with 20 fF, and the models are written without those
drivers, so that your own drivers are not counted twice. ``scan_en`` and
``test_mode`` are held at 0 and have no arcs.

Every arc of a model carries the mode's derates, its late arcs (the setup
checks, the late clock-to-output and ``max_clock_tree_path``) the late ones
and its early arcs (the hold checks, the early clock-to-output and
``min_clock_tree_path``) the early ones. The library's ``comment`` names them.

=================================  ==========  ==========  ==========  ==========
Model                              Late cell   Late net    Early cell  Early net
=================================  ==========  ==========  ==========  ==========
``sea_spike_slow_func.lib``        1.092       1.05        0.95        0.95
``sea_spike_slow_func_fresh.lib``  1.05        1.05        0.95        0.95
``sea_spike_fast_func.lib``        1.092       1.05        0.95        0.95
``sea_spike_fast_func_fresh.lib``  1.05        1.05        0.95        0.95
=================================  ==========  ==========  ==========  ==========

Time the block's cell with no further derate. A chip-wide
``set_timing_derate -cell_delay`` reaches the model's arcs too, so set the
derates on the ``sea_spike`` cell back to 1.0, for example with
``set_timing_derate -late -cell_delay 1.0 [get_lib_cells sea_spike_*/sea_spike]``
and the same with ``-early``.

The model writer of the router sums the delays of its arcs without the
session's derates, and takes only the input checks from the derated timing.
The derates are therefore folded into run-time copies of the corner's
libraries and parasitics (``tools/derated_model.py``): the delay tables of the
kit's cells and of the SRAMs are scaled by the cell derate, and the resistance
of the extraction by the net derate, once with the late and once with the
early derates. The session reads the late copies for max timing and the early
copies for min timing, and keeps no derate of its own.

The timer derates the share of a driver's delay that the wire's resistance
adds as a net delay, where the scaled tables scale it with the cell. The late
arcs therefore come out later than the block's own timing, the early arcs
earlier and the checks longer, so every difference lies on the safe side.
``make check-timing-model`` times the clock latencies, five east outputs and
five west inputs of each model against the routed block on the same
extraction and derates, and fails on a difference of more than 25 ps or 1% of
the figure, whichever is larger. In run 16 the late arcs came out up to 1.0%
later (9.3 ps), the early arcs up to 5.0 ps earlier and the checks up to
14.9 ps longer. The largest difference of each model was:

=================================  ==============  ======================================
Model                              Largest         Where
                                   difference
=================================  ==============  ======================================
``sea_spike_slow_func.lib``        +14.9 ps        ``in_valid``, hold (1.038 ns)
``sea_spike_slow_func_fresh.lib``  +8.2 ps         ``in_valid``, hold (0.972 ns)
``sea_spike_fast_func.lib``        +9.3 ps         ``clk``, late latency (0.925 ns)
``sea_spike_fast_func_fresh.lib``  +5.8 ps         ``in_valid``, hold (0.448 ns)
=================================  ==============  ======================================

Views written before the derates were folded in, such as those of run 7,
carried the derate only on their input checks, and at the slow corner, aged,
their late clock-to-output arcs came up to 0.36 ns earlier than the block's
own timing. Replace any such views with those of release 1.0.

Note that the models leave out the exceptions between ``clk`` and
``ring_clk``, which apply only to paths inside the block.

Outline and pins
----------------

The die is 3033.60 x 2029.86 um with its origin at the lower left corner.
Every signal pin is 0.2 um wide and 0.72 um deep. Pins stand at a pitch of
0.84 um on the west and east edges and at least 0.96 um apart on the north and
south edges.

======  ==============  ========  ======================================================
Edge    Pin centres     Layer     Pins
        (um)
======  ==============  ========  ======================================================
west    1036.14 to      Metal3    west port
        1064.70
east    530.46 to       Metal3    east port
        568.26
north   804.96 to       Metal2    ``clk`` (1427.04), ``rst_n``, ``scan_en``,
        1439.52                   ``test_mode``, ``scan_in``, ``scan_out``
south   1674.72 to      Metal2    ``ring_clk`` (1950.24), ``ring_rst_n``, ``ring_in``,
        1986.72                   ``ring_out``
======  ==============  ========  ======================================================

West and east positions are measured from the south edge, and north and south
positions from the west edge. The abstract blocks Metal1 to Metal5 over the
whole die and leaves TopMetal1 open between the supply straps, with only the
straps' ends beyond the pins as obstructions. It has nothing on TopMetal2.

Pin orders
~~~~~~~~~~

``make handoff`` writes the pin order of the west edge, which faces the
pulse-compression block, to ``build/handoff/sea_spike_west_pins.csv``, and that
of the east edge, which faces the plot extractor, to
``build/handoff/sea_spike_east_pins.csv``. Each lists the pins from south to
north with name, side, direction, layer, centre along the edge and width, and
begins with a line that names the script that wrote it. The script reads each
file back and holds every row to the pins of the DEF, and each pin to its
shape in the abstract. Take the order for your neighbours' pins from these
files. In run 16 they read as follows, with a bus given from its first to its
last bit:

=====  ==========================  =========  ==================
Order  West pins                   Direction  Centres (um)
=====  ==========================  =========  ==================
1-32   ``in_data[31]`` to          input      1036.14 to 1062.18
       ``in_data[0]``
33     ``in_valid``                input      1063.02
34     ``in_sweep``                input      1063.86
35     ``in_ready``                output     1064.70
=====  ==========================  =========  ==================

=====  ==========================  =========  ==================
Order  East pins                   Direction  Centres (um)
=====  ==========================  =========  ==================
1-32   ``out_data[31]`` to         output     530.46 to 556.50
       ``out_data[0]``
33-35  ``out_filter[2]`` to        output     557.34 to 559.02
       ``out_filter[0]``
36-44  ``out_cell[8]`` to          output     559.86 to 566.58
       ``out_cell[0]``
45     ``out_valid``               output     567.42
46     ``out_ready``               input      568.26
=====  ==========================  =========  ==================

Supply
------

The block's supply pins are its TopMetal1 straps: 40 ``VDD`` and 40 ``VSS``
straps, 2.2 um wide, running north to south from 11.12 to 2018.74 um. The
``VDD`` straps are centred at 61.48 to 3009.88 um and the ``VSS`` straps at
23.68 to 2972.08 um, each set at a pitch of 75.6 um. TopMetal2 belongs to the
chip. Run your TopMetal2 straps east to west across the block: the chip feeds
the block through vias where they cross its TopMetal1 straps. Every SRAM's
supply joins the core supply inside the block.

The static IR-drop limit is 2.5% of the supply on each rail, 27 mV at the slow
corner's 1.08 V, for the chip and the block together, because the drop in the
chip's grid down to the block's straps adds to the block's own. The
specification gives the block 1.5% (16.2 mV) of it on each rail and the chip's
grid and package the other 1.0% (10.8 mV), in section *Power grid and IR
drop*. Plan your grid and package to drop no more than 1.0% on each rail down
to the block's TopMetal1 straps.

With the straps fed only at their north and south ends, ``make grid-ir``
gives the drops below on the routed layouts, at the slow corner with
sign-off's slow-corner wires. The flow's default activity (0.1 a clock period
at every input) draws about 111 mW and the workload's activity, as sign-off
simulated it, about 41 mW in the router's own power analysis.

=============  ==================  ==========  =========  =========
Layout         Activity            Feeds       VDD        VSS
=============  ==================  ==========  =========  =========
release 1.0    default             ends        1.35%      1.51%
release 1.0    workload            ends        0.74%      0.69%
release 1.0    default             1000 um     0.78%      0.77%
release 1.0    workload            1000 um     0.45%      0.40%
release 1.1    default             ends        1.35%      1.51%
release 1.1    workload            ends        0.74%      0.69%
release 1.1    default             1000 um     0.78%      0.77%
=============  ==================  ==========  =========  =========

Release 1.0 is run 16 and release 1.1 run 18 of the run records. At the
default activity the block exceeds its share of 1.5% on ``VSS`` when it is
fed only at the strap ends, so you must not rely on the edge feeds alone. Run
your TopMetal2 straps east to west across the block at a pitch of 1000 um or
less, with a via array at every crossing of a TopMetal1 strap: at 1000 um the
drop is at most 0.78% on each rail at either activity, and a pitch under
500 um gains less than 0.1 point. The run records quote 2.58% and 2.36% for
run 7 and 2.59% and 2.27% for run 9. Those were placed databases with
estimated wires, before the clock tree, where the clock drives its register
pins directly with slews of tens of nanoseconds and the registers' internal
power is about 3.5 times its routed value, so they overstate the drop. The
1.44% and 1.47% quoted before for run 7 rested on the routed layout with
wires estimated from the placement. Sign-off of release 1.1, with ideal
supplies on all 40 TopMetal1 pins of each rail and the workload's activity,
found 0.07% (0.84 mV) on ``VDD`` and 0.06% (0.71 mV) on ``VSS`` in run 18. These figures are estimates, because they rest on the
power of the SRAMs as their Liberty gives it and on their abstract supply
pins, not on their layout. The router's power analysis also reads about a
quarter less sequential power than OpenROAD's on the same inputs (50 mW
against 72 mW at the typical corner), while the drops of the two differ by
less than 0.05 point. Agree any other division with the block's owners before
you plan the chip's grid.

Clocks
------

``clk`` runs at 120 MHz (8.333 ns) and enters on the north edge. ``ring_clk``
runs at 20 MHz (50 ns) and enters on the south edge in the gap between the
south SRAM banks. The two are asynchronous. In scan shift both run at 40 ns.

The west neighbour's budget assumes a clock insertion delay of at most 3.0 ns
inside the block and a skew of at most 0.6 ns. Run 16 measured, on sign-off's
slow-corner wires, aged:

============  ================  ==============  ==========  =====================
Clock         Sinks             Insertion       Skew        Limit
============  ================  ==============  ==========  =====================
``clk``       10,120, SRAM      1.723 to        0.429 ns    3.0 ns, skew 0.6 ns
              clock pins        2.152 ns
              included
``ring_clk``  494               1.120 to        0.049 ns    3.0 ns, skew 0.6 ns
                                1.169 ns
============  ================  ==============  ==========  =====================

The models give each tree's latency from the clock pin, without a port
driver, as their clock tree paths. ``min_clock_tree_path`` is the earliest
sink at the early derates and ``max_clock_tree_path`` the latest at the late
ones, so their difference is not the skew. At the smallest input slew they
read:

=================================  ===================  ===================
Model                              ``clk`` (ns)         ``ring_clk`` (ns)
=================================  ===================  ===================
``sea_spike_slow_func.lib``        1.375 to 2.070       0.876 to 1.083
``sea_spike_slow_func_fresh.lib``  1.375 to 1.992       0.876 to 1.044
``sea_spike_fast_func.lib``        0.580 to 0.891       0.415 to 0.508
``sea_spike_fast_func_fresh.lib``  0.580 to 0.862       0.415 to 0.492
=================================  ===================  ===================

Balance the neighbours' clocks against these latencies.

Port budgets
------------

Every port delay counts from the clock edge at a register of the block whose
latency is nearest the tree's mean, which the constraint files name with
``-reference_pin``. A neighbour therefore meets its budget only if its clock
reaches its own registers at about that latency. Minimum delays are 0 ns on
every port.

==============  =========================================  ================  ===============
Interface       Ports                                      Clock             Delay, each way
==============  =========================================  ================  ===============
west            ``in_data``, ``in_valid``, ``in_sweep``,   ``clk``           5.4 ns
                ``in_ready``
east            ``out_ready``, ``out_data``,               ``clk``           3.75 ns
                ``out_filter``, ``out_cell``,
                ``out_valid``
register ring   ``ring_in``, ``ring_out``                  ``ring_clk``      20 ns
scan shift      every port                                 either, at 40 ns  10 ns
==============  =========================================  ================  ===============

The budgets left inside the block are derived in the specification (section
*Timing budgets*). Read from the models against the edge at the ``clk`` pin
instead, with 0.1 ns slews at the pins and 20 fF on the outputs, the block
needs the following at its worst port:

=================================  ===========================  =========================  ============================
Model                              Setup (``out_ready``)        Hold (``in_valid``)        Clock to output, late, early
=================================  ===========================  =========================  ============================
``sea_spike_slow_func.lib``        1.761 ns                     1.053 ns                   3.482 ns, 2.783 ns
``sea_spike_slow_func_fresh.lib``  1.638 ns                     0.980 ns                   3.354 ns, 2.783 ns
``sea_spike_fast_func.lib``        0.678 ns                     0.482 ns                   1.503 ns, 1.165 ns
``sea_spike_fast_func_fresh.lib``  0.629 ns                     0.453 ns                   1.453 ns, 1.165 ns
=================================  ===========================  =========================  ============================

The models match the block's own timing within the differences given above,
each on the safe side. The latest output at both corners is ``in_ready``, and
the earliest is ``out_data[16]``.

Reset and test pins
-------------------

``rst_n`` and ``ring_rst_n`` may be asserted at any time and are released
inside the block through reset synchronizers. Their paths are bounded to one
``clk`` period (8.333 ns) from the pin and have no hold check. What a reset of
each domain does is given in the interface (section *Resets*).

The south port is one node of the chip's daisy-chained register ring: bytes
arrive on ``ring_in`` from the node before it and leave on ``ring_out`` to the
node after it one ``ring_clk`` cycle later. A frame for this node leaves the
ring's master with a hop count equal to the number of nodes ahead of this one,
so the block's address in the ring is its place in the chain as the chip wires
it. Release the resets in this order:

1. Assert both resets, with ``clk`` and ``ring_clk`` running.
2. Release ``ring_rst_n``, and send at least six idle bytes (0x00) through
   the ring before the first frame, because the node takes no frame until it
   has received six idle bytes in a row.
3. Release ``rst_n``. ``in_ready`` rises once the configuration copy has
   crossed from the ring domain, which needs the ring domain out of reset.
4. Load the coefficients and the configuration over the ring before the first
   warm sweep.

While ``ring_rst_n`` is low, ``ring_out`` is 0x00, so the nodes after this
one see idle bytes.

Hold ``scan_en`` and ``test_mode`` low in functional operation. The timing
models hold them at 0 and carry no timing for them. In scan shift both are
high, and ``test_mode`` bypasses the reset synchronizers. Each chain runs
from ``scan_in`` to the ``scan_out`` pin of the same index:

=======  ==============  =========
Chain    Clock           Registers
=======  ==============  =========
0 to 2   ``clk``         1,444 each
3        ``clk``         1,445
4 and 5  ``clk``         1,444 each
6        ``clk``         1,445
7        ``ring_clk``    494
=======  ==============  =========

No chain crosses a clock or ends on a synchronizer's first stage. The shift
constraints are in ``sea_spike_shift.sdc`` and ``sea_spike_shift_fresh.sdc``,
and no timing model is made for shift.
