Sea-spike blanker: integration
==============================

``sea_spike`` is placed in the chip as one hardened block between the
pulse-compression block on its west side and the plot extractor on its east
side, with the register ring on its south edge. The function and the
floorplan are given in the specification (*Sea-spike blanker and excision
filter: specification*), and the ports and registers in the interface
(*Sea-spike blanker: interface*).

The block has five releases. Release 1.0 (commit 6cec3da) is the first
signed-off layout. Release 1.1 (commit 86e8cdd) changes that layout in place:
register 0x12 counts every pulse that the test finds spiked, with excision on
or off, and ID reads 0x53534B32 (interface, section "Register map"). Release
2.0 lays release 1.1's function out again from synthesis to GDS, from the same
RTL, so it behaves as release 1.1 and its ID also reads 0x53534B32. It is
built from commit 67ec943, and its plan is in the specification, section
"Release 2.0". Release 2.1 changes release 2.0's routed layout in its metal
and via layers alone: SHORT_SWEEPS, OVERRUNS and COEFFICIENTS_DROPPED
saturate at all ones, and ID reads 0x53534B33 (specification, section
"Release 2.1"). Section "Release 2.1" below says what the chip gets from it.
Release 3.0 (commit 9d5ee0a) is the 133 MHz grade: release 2.1's function
with ``clk`` at 7.5 ns, laid out again from synthesis to GDS. Section
"Release 3.0" below says what the chip gets from it. Release 3.1 (commit
5763706) repairs release 3.0's clock crossings under a reset of one domain
and the pairing of SWEEPS with FILL, and is laid out again; section "Release
3.1" says what changes for the chip. Release 3.2 (commit e64c08c) repairs
release 3.1's crossings under a reset of the sending domain and is laid out
again; section "Release 3.2" says what changes for the chip.

The die, the place, layer and shape of every signal pin, and the pin order on
each edge are the same in every release. A chip floorplan made for
release 1.1 takes release 2.0 with two changes, both on TopMetal1: the supply
straps are 10.0 um wide instead of 2.2 um, at the same centres, and the
TopMetal1 obstructions of the abstract widen with them (sections "Outline and
pins" and "Supply" below). Release 2.1 keeps release 2.0's abstract as it is.

The figures below come from run 43 of the run records (*Runs*), which is
``make signoff`` on a clean checkout of commit 67ec943, unless a figure names
another release. The abstract and the pin orders in ``views/release_2_1/``
are release 2.0's and 2.1's, identical to the ones that run 43's ``make
handoff`` and run 53's ``make eco-handoff`` wrote, and the timing models
there are release 2.1's. Release 2.0's timing models are kept in
``views/release_2_0/`` and release 1.1's timing models and abstract in
``views/release_1_1/``, and release 1.0's views are in commit 6cec3da. Take
the figures from the hand-off that you receive rather than from this guide.

Hand-off
--------

``make handoff`` writes the hand-off to ``build/handoff/`` from the final
layout and from the parasitics that sign-off extracted for each corner. It
stops if an input is missing, a session fails or times out, a view comes out
empty, or the timing models disagree with the block's own timing
(``make check-timing-model``). ``make handoff-fails`` and
``make check-timing-model-fails`` show each check failing on a damaged copy.
In a checkout of commit 3e06c46, ``make eco-handoff`` writes release 2.1's
hand-off to ``build/eco/handoff/`` from the changed layout with the same files
and checks, and ``make signoff`` builds it (``make release-build RELEASE=2.1``
runs it from the head). In a checkout of commit 86e8cdd the same target writes
release 1.1's.

==================================  ==================================  ================  ==========================================
File                                Content                             Corner and mode   How it is made
==================================  ==================================  ================  ==========================================
``sea_spike.gds``                   layout, SRAMs merged                                  copy of the flow's GDS
``sea_spike.lef``                   abstract: outline, signal pins      all               written by the router from its final
                                    with antenna data, supply pins                        database
                                    on TopMetal1, obstructions over
                                    the die on Metal1 to Metal5 and
                                    over the straps on TopMetal1
``sea_spike_slow_func.lib``         timing model                        slow, aged        one router session, mode ``func``
``sea_spike_slow_func_fresh.lib``   timing model                        slow, fresh       one router session, mode ``func_fresh``
``sea_spike_fast_func.lib``         timing model                        fast, aged        one router session, mode ``func``
``sea_spike_fast_func_fresh.lib``   timing model                        fast, fresh       one router session, mode ``func_fresh``
``sea_spike.v``                     routed netlist, spare cells         all               copy of the flow's netlist
                                    included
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

From release 2.0 the netlist contains 112 groups of spare gates and
flip-flops, whose cells and nets are all named ``spare_*``, for a later change
in the metal layers alone (specification, section "Spare cells"). Their inputs
are tied and their outputs are open, and the flip-flops are clocked but sit on
no scan chain. Keep them when you flatten or check the netlist.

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
the figure, whichever is larger. In run 43 the late arcs came out up to 0.9%
later (12.8 ps at most), the early arcs up to 6.4 ps earlier and the checks
up to 13.9 ps longer. The largest difference of each model was:

=================================  ==============  ======================================
Model                              Largest         Where (block's own figure)
                                   difference
=================================  ==============  ======================================
``sea_spike_slow_func.lib``        +13.9 ps        ``in_data[15]``, hold (1.242 ns)
``sea_spike_slow_func_fresh.lib``  +6.6 ps         ``in_data[15]``, hold (1.179 ns)
``sea_spike_fast_func.lib``        +9.2 ps         ``in_valid``, hold (0.588 ns)
``sea_spike_fast_func_fresh.lib``  +5.6 ps         ``in_valid``, hold (0.563 ns)
=================================  ==============  ======================================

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
whole die. On TopMetal1 it blocks the span of the supply straps, from x 18.68
to 3014.88 um and y 11.12 to 2018.74 um, and adds a small obstruction at each
of the 18 strap ends that reach 0.41 um beyond that span (nine ``VDD`` straps
at the north end and nine ``VSS`` straps at the south end). The straps are
therefore reached from TopMetal2, and TopMetal1 is open to the chip only in the
margin round that span. The abstract has nothing on TopMetal2.

Release 2.0's abstract differs from release 1.1's in the following alone:

===============================================  ========================  ========================
Item                                             Release 1.1               Release 2.0
===============================================  ========================  ========================
``VDD`` and ``VSS`` pins, 40 rectangles each     2.2 um wide               10.0 um wide
TopMetal1 obstruction over the straps            x 22.58 to 3010.98 um     x 18.68 to 3014.88 um
TopMetal1 obstructions at 18 strap ends          2.2 um wide               10.0 um wide
antenna data of the 119 signal pins              from release 1.1's wires  from release 2.0's wires
===============================================  ========================  ========================

The supply pins keep their centres and their north and south ends. The antenna
data (gate, diffusion, partial metal and cut areas and the cumulative ratios)
is new on every signal pin, because the wires behind the pins are new, so run
the chip's antenna check with release 2.0's abstract. The outline, the
rectangles and layers of the signal pins and the Metal1 to Metal5
obstructions are unchanged, and
``python3 scripts/check_pins.py views/release_1_1/sea_spike.lef views/release_2_1/sea_spike.lef``
reports the signal pins equal.

Inside the block, banks 6 and 7 and the statistics memory stand elsewhere
than in release 1.x (specification, section "Release 2.0"). The chip sees this
only in the timing models, because the abstract blocks Metal1 to Metal5 over
the whole die in every release.

Release 2.1
~~~~~~~~~~~

Release 2.1 is a metal-only change. It adds, removes, moves and resizes no
cell, filler cells included, and reuses 44 of the spare cells already placed
in release 2.0 (specification, section "Release 2.1"). A layer-by-layer
comparison of the two GDS files (``make eco-compare-layers`` at commit
3e06c46, run 53) finds
these drawing layers changed, and only these:

=========================  ======  ================================================
Layer                      Number  Change
=========================  ======  ================================================
Metal1                     8/0     via pads of new vias, no top-level wire
Via1                       19/0    new and removed vias
Metal2                     10/0    295 wire shapes removed, 382 added
Via2                       29/0    new and removed vias
Metal3                     30/0    171 wire shapes removed, 327 added
Via3                       49/0    new and removed vias
Metal4                     50/0    174 wire shapes removed, 238 added
Via4                       66/0    new and removed vias
Metal5                     67/0    8 wire shapes removed, 65 added
=========================  ======  ================================================

Every other layer of the file is unchanged: Activ, GatPoly, Cont, pSD,
NWell and every other layer drawn inside the cells, the pin and text layers
of Metal1 to Metal4 and TopMetal1, TopVia1 and TopMetal1 (the grid), and the
boundary. The nine masks of Metal1 to Metal5 and Via1 to Via4 change, and the
base masks and the upper metal masks stay release 2.0's.

The chip keeps release 2.0's abstract: ``sea_spike.lef`` and both pin orders
are byte for byte the same, and sign-off's ``rebuilt`` check holds release
2.1's built views to them. Replace the four timing models with release 2.1's,
because the change extends the paths from ``ring_in`` to the register read and
reroutes a few nets: the ``ring_in`` setup arcs move by up to 0.127 ns
(``ring_in[7]``, slow corner, aged), ``ring_out[1]`` by 0.107 ns at the fast
corner, aged, and every other figure by 15 ps at most, against the ring ports'
budget of 20 ns. A chip that has already timed release 2.0 sees no other port
change.

Release 3.0
~~~~~~~~~~~

Release 3.0 is a new layout, so every mask changes, base layers included.
Its function and registers are release 2.1's, and its ID reads 0x53534B33.
The chip must clock ``clk`` at 7.5 ns (133.33 MHz) with the same budgets at
the ports as before: 5.4 ns for the west neighbour, 3.75 ns for the east one
and 20 ns for the ring (interface, section "Port timing"). The die, every
signal pin and both pin orders are release 2.1's: ``make check-pins`` holds the
new ``views/sea_spike.lef`` to release 2.1's abstract, and the pin order files
are byte for byte the same. Replace the abstract, the four timing models, the
GDS, the netlist and the SPEF with release 3.0's from ``views/`` and ``make
handoff`` (run 60). Release 2.1's views are kept in ``views/release_2_1/``.
The timing models carry the aging derate in the aged views and are written
one corner at a time. Inside the block, the reads of the history banks and
the statistics memory are two-cycle paths with a matching hold multicycle, in
every mode's SDC. ``clk`` reaches the block's sinks 1.732 to 2.167 ns after its
pin at the slow corner, with 0.435 ns of skew, and the power at the
workload's activity is 78.4 mW, 1.12 times release 2.1's.

Release 3.1
~~~~~~~~~~~

Release 3.1 is a new layout, so every mask changes again. Its registers, ID
(0x53534B33), port timing, die, signal pins and pin orders are release 3.0's.
What a host sees changes in three places, given in the interface document:
a SWEEP_STATUS word always holds a sweep count with that sweep's fill count,
and after a reset of one domain the other domain takes it on its own clock,
so the configuration copy and a coefficient write come out whole (a status
read could still tear when ``rst_n`` fell during a status transfer, which
release 3.2 repairs); the ring side drops and counts coefficient writes from at most 5
``ring_clk`` cycles after ``rst_n`` falls (section "Resets"). Send at least
eight idle bytes after ``ring_rst_n`` rises, as step 2 below says. Replace
the abstract, the four timing models, the GDS, the netlist and the SPEF with
release 3.1's from ``views/`` and ``make handoff`` (run 65). Release 3.0's
views are kept in ``views/release_3_0/``. ``clk`` reaches the block's sinks
1.641 to 2.111 ns after its pin at the slow corner, with 0.469 ns of skew,
and the power at the workload's activity is 77.8 mW.

Release 3.2
~~~~~~~~~~~

Release 3.2 is a new layout, so every mask changes again. Its registers, ID
(0x53534B33), port timing, die, signal pins and pin orders are release 3.1's.
A transfer across the clock crossings now stays whole also when the sending
domain's reset falls while it is in flight, so a status read returns either a
whole snapshot or 0, and the ring side sees every pulse on ``rst_n``, however
short (interface document, section "Resets"). After either reset the
coefficient FIFO drops and counts writes until a write that was crossing
when the reset fell has been taken or dropped, which at the rated clocks ends
before the node takes its first frame. These figures and the wholeness of
every transfer hold at the rated clocks; with the two clocks within about
five times of each other, or a ``clk`` period longer than about two
``ring_clk`` periods, two cases remain open (specification, section "Clocks,
resets and modes"). Replace the abstract, the four timing
models, the GDS, the netlist and the SPEF with release 3.2's from ``views/``
and ``make handoff`` (run 69). Release 3.1's views are kept in
``views/release_3_1/``. ``clk`` reaches the block's sinks 2.028 to 2.441 ns
after its pin at the slow corner, with 0.414 ns of skew, and the power at the
workload's activity is 77.0 mW.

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
files. They are the same in every release, and in run 43 they read as follows,
with a bus given from its first to its last bit:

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
straps, 10.0 um wide, running north to south from 11.12 to 2018.74 um. The
``VDD`` straps are centred at 61.48 to 3009.88 um and the ``VSS`` straps at
23.68 to 2972.08 um, each set at a pitch of 75.6 um. Release 1.x had 2.2 um
straps at the same centres. The straps cover 26.08% of the die with
TopMetal1, within the 25% to 70% that the kit's rules TM1.c and TM1.d ask, as
``make check-density`` measures it on the GDS. Every SRAM's supply joins the
core supply inside the block.

TopMetal2 belongs to the chip. Run your TopMetal2 straps east to west across
the block, with a via array at every crossing of a TopMetal1 strap, because
the chip feeds the block through these vias.

The static IR-drop limit is 2.5% of the supply on each rail, 27 mV at the slow
corner's 1.08 V, for the chip and the block together, because the drop in the
chip's grid down to the block's straps adds to the block's own. The
specification gives the block 1.5% (16.2 mV) of it on each rail and the chip's
grid and package the other 1.0% (10.8 mV), in section "Power grid and IR
drop". Plan your grid and package to drop no more than 1.0% on each rail down
to the block's TopMetal1 straps.

With the straps fed only at their north and south ends, ``make grid-ir``
gives the drops below on the routed layout, at the slow corner with
sign-off's slow-corner wires. The flow's default activity is 0.1 a clock
period at every input, with ``scan_en`` and ``test_mode`` held low as in
every functional mode. Release 1.x's first figures left ``scan_en`` at the
timer's default duty of one half, which the power analysis applies in spite of
the constraints' case analysis, so every scan flip-flop took its chain
neighbour's value half the time and the power depended on the chain order that
placement sets (last row below). The workload's activity comes from sign-off's
simulation of the sustained workload. The scan shift activity comes from a
simulation of the final netlist that shifts random data through all eight
chains at once at 25 MHz on both clocks, in which the flip-flops toggle at
0.50 of the shifts (``make grid-ir-shift``).

=============  ===================================  ==========  =========  =========
Layout         Activity                             Power       VDD        VSS
=============  ===================================  ==========  =========  =========
release 3.2    default                              88.8 mW     1.07%      1.16%
release 3.2    workload                             46.1 mW     0.42%      0.46%
release 3.2    scan shift, 25 MHz                   42.4 mW     0.16%      0.16%
release 2.0    default                              74.3 mW     0.84%      0.97%
release 2.0    workload                             42.1 mW     0.41%      0.53%
release 2.0    scan shift, 25 MHz                   41.6 mW     0.14%      0.15%
release 1.1    default                              70.5 mW     1.11%      1.22%
release 1.1    workload                             41 mW       0.74%      0.69%
release 1.1    default, ``scan_en`` toggling        110.9 mW    1.35%      1.51%
=============  ===================================  ==========  =========  =========

Release 3.2's figures are from run 69 and release 1.1's from its routed
layout of runs 18 and 19. Fed at the strap ends alone, releases 2.0 and 3.2
stay within the block's share of 1.5% on both
rails, so you need not rely on your TopMetal2 pitch for the block's share. The
TopMetal2 straps remain the way the chip feeds the block, and a closer pitch
only lowers the drop. On release 1.1, for example, straps every 1000 um took
the drop at the old default activity from 1.35% and 1.51% to 0.78% and 0.77%.

Sign-off of release 2.0, with ideal supplies on all 40 TopMetal1 pins of each
rail and the workload's activity, found 0.07% (0.83 mV) on ``VDD`` and 0.08%
(0.92 mV) on ``VSS`` in run 43.

These figures are estimates, because they rest on the power of the SRAMs as
their Liberty gives it and on their abstract supply pins, not on their
layout. On release 1.x the router's power analysis also read about a quarter
less sequential power than OpenROAD's on the same inputs (50 mW against 72 mW
at the typical corner), while the drops of the two differed by less than
0.05 point. Any other division of the limit must be agreed before you plan
the chip's grid.

Clocks
------

``clk`` runs at 120 MHz (8.333 ns) and enters on the north edge. ``ring_clk``
runs at 20 MHz (50 ns) and enters on the south edge in the gap between the
south SRAM banks. The two are asynchronous. In scan shift both run at 40 ns.

The west neighbour's budget assumes a clock insertion delay of at most 3.0 ns
inside the block and a skew of at most 0.6 ns. Run 41 measured, on sign-off's
slow-corner wires, aged:

============  ==================  ==============  ==========  =====================
Clock         Sinks               Insertion       Skew        Limit
============  ==================  ==============  ==========  =====================
``clk``       10,332, with 10     1.718 to        0.520 ns    3.0 ns, skew 0.6 ns
              SRAM clock pins     2.238 ns
              and 210 spare
              flip-flops
``ring_clk``  508, with 14        1.579 to        0.059 ns    3.0 ns, skew 0.6 ns
              spare flip-flops    1.638 ns
============  ==================  ==============  ==========  =====================

The models give each tree's latency from the clock pin, without a port
driver, as their clock tree paths. ``min_clock_tree_path`` is the earliest
sink at the early derates and ``max_clock_tree_path`` the latest at the late
ones, so their difference is not the skew. At the smallest input slew they
read:

=================================  ===================  ===================
Model                              ``clk`` (ns)         ``ring_clk`` (ns)
=================================  ===================  ===================
``sea_spike_slow_func.lib``        1.317 to 2.131       1.143 to 1.469
``sea_spike_slow_func_fresh.lib``  1.317 to 2.052       1.143 to 1.414
``sea_spike_fast_func.lib``        0.587 to 0.943       0.504 to 0.647
``sea_spike_fast_func_fresh.lib``  0.587 to 0.912       0.504 to 0.625
=================================  ===================  ===================

Balance the neighbours' clocks against these latencies. The ``ring_clk``
tree reaches its sinks 0.3 to 0.4 ns later at the slow corner than in release
1.x, and about 0.1 ns later at the fast corner.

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
"Timing budgets"). Read from the models against the edge at the ``clk`` pin
instead, with 0.1 ns slews at the pins and 20 fF on the outputs, the block
needs the following at its worst port of the west and east interfaces:

=================================  ===========================  ==============================  ============================
Model                              Setup (``out_ready``)        Hold                            Clock to output, late, early
=================================  ===========================  ==============================  ============================
``sea_spike_slow_func.lib``        0.886 ns                     1.321 ns (``out_ready``)        3.268 ns, 2.637 ns
``sea_spike_slow_func_fresh.lib``  0.798 ns                     1.248 ns (``out_ready``)        3.143 ns, 2.637 ns
``sea_spike_fast_func.lib``        0.305 ns                     0.599 ns (``in_data[31]``)      1.394 ns, 1.123 ns
``sea_spike_fast_func_fresh.lib``  0.269 ns                     0.570 ns (``in_data[5]``)       1.344 ns, 1.123 ns
=================================  ===========================  ==============================  ============================

The models match the block's own timing within the differences given above,
each on the safe side. The latest output at both corners is ``out_data[3]``,
and the earliest is ``out_data[31]`` at the slow corner and ``out_data[1]`` at
the fast corner. At the fast corner ``in_valid`` needs 0.597 ns of hold aged
and 0.568 ns fresh, within 3 ps of the worst port.

Recheck the neighbours' hold if you come from release 1.1. In its models
``out_ready`` needed 0.856 ns of hold at the slow corner, aged, against
1.321 ns now, and the earliest output came at 2.783 ns, against 2.637 ns now
(1.165 ns against 1.123 ns at the fast corner). The setup that ``out_ready``
needs fell from 1.761 ns to 0.886 ns at the slow corner, aged, and the latest
output from 3.482 ns to 3.268 ns.

Reset and test pins
-------------------

``rst_n`` and ``ring_rst_n`` may be asserted at any time and are released
inside the block through reset synchronizers. Their paths are bounded to one
``clk`` period (7.5 ns) from the pin and have no hold check. What a reset of
each domain does is given in the interface (section "Resets").

The south port is one node of the chip's daisy-chained register ring: bytes
arrive on ``ring_in`` from the node before it and leave on ``ring_out`` to the
node after it one ``ring_clk`` cycle later. A frame for this node leaves the
ring's master with a hop count equal to the number of nodes ahead of this one,
so the block's address in the ring is its place in the chain as the chip wires
it. Release the resets in this order:

1. Assert both resets, with ``clk`` and ``ring_clk`` running.
2. Release ``ring_rst_n``, and send at least eight idle bytes (0x00) through
   the ring before the first frame. The node leaves reset on the second
   ``ring_clk`` edge after the release and then takes no frame until it has
   received six idle bytes in a row.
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

==============  ==============  =========
Chain           Clock           Registers
==============  ==============  =========
0, 2 and 4      ``clk``         1,444 each
1, 3, 5 and 6   ``clk``         1,445 each
7               ``ring_clk``    494
==============  ==============  =========

No chain crosses a clock or ends on a synchronizer's first stage, and the
spare flip-flops are on no chain. The shift constraints are in
``sea_spike_shift.sdc`` and ``sea_spike_shift_fresh.sdc``, and no timing model
is made for shift.
