Sea-spike blanker: integration
==============================

``sea_spike`` is placed in the chip as one hardened block between the
pulse-compression block on its west side and the plot extractor on its east
side, with the register ring on its south edge. The function and the
floorplan are given in the specification (*Sea-spike blanker and excision
filter: specification*), and the ports and registers in the interface
(*Sea-spike blanker: interface*).

The figures below come from run 7 in the run records (*Runs*), which is
``make signoff`` on a clean checkout of commit edddd84, unless a figure names
another run. The RTL and the outline are frozen. Take the figures from the
hand-off that you receive rather than from this guide.

Hand-off
--------

``make handoff`` writes the hand-off to ``build/handoff/`` from the final
layout. Each timing view is written in a router session of its own, with only
its corner's libraries loaded, because a view written with both corners loaded
takes the slow corner's clock-to-output at the fast corner too. The target
stops if an input is missing or a view comes out empty, and
``make handoff-fails`` shows each of its checks failing on a damaged copy.

==================================  ==================================  ================  ==========================================
File                                Content                             Corner and mode   How it is made
==================================  ==================================  ================  ==========================================
``sea_spike.gds``                   layout, SRAMs merged                                  copy of the flow's GDS
``sea_spike.lef``                   abstract: outline, pins with        all               written by the router from its final
                                    antenna data, supply straps,                          database
                                    obstructions on Metal1 to
                                    TopMetal1
``sea_spike_slow_func.lib``         timing model                        slow, aged        router session at the slow corner, mode
                                                                                          ``func``, without port drivers
``sea_spike_slow_func_fresh.lib``   timing model                        slow, fresh       as above, mode ``func_fresh``
``sea_spike_fast_func.lib``         timing model                        fast, aged        router session at the fast corner, mode
                                                                                          ``func``, without port drivers
``sea_spike_fast_func_fresh.lib``   timing model                        fast, fresh       as above, mode ``func_fresh``
``sea_spike.v``                     routed netlist                      all               copy of the flow's netlist
``sea_spike.spef``                  parasitics of the routed layout     both corners      the router's extraction, with the
                                                                                          platform's only set of rules
``sea_spike_MODE.sdc``              constraints of the modes            one mode each     the block's constraints, resolved by the
                                    ``func``, ``func_fresh``,                             timer with both corners loaded
                                    ``shift`` and ``shift_fresh``
``sea_spike_EDGE_pins.csv``         pin orders of the ``west`` and      all               ``scripts/pin_order.py`` from the final
                                    ``east`` edges                                        DEF, held to the LEF
``MANIFEST``                        size and SHA-256 of every file
==================================  ==================================  ================  ==========================================

The timing models are made on the one extraction in ``sea_spike.spef``,
which serves the slow and the fast corner alike. They have the block's
setup and hold checks at its inputs, its clock-to-output delays and the
latency of its clock trees. The constraints drive every input with
``sg13g2_buf_1`` of the slow library and load every output with 20 fF, and the
models are written without those drivers, so that your own drivers are not
counted twice.

Derates in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup and hold checks of the models include the mode's derates. The
clock-to-output delays and the clock tree latencies do not, so they are the
same in the aged and the fresh view. Time the block's cell under the same cell delay
derates as the rest of the chip, late 1.092 in the aged mode and 1.05 in the
fresh one, early 0.95 in both, and put no cell check derate on it, which would
count the derate of the checks twice. Timed so in run 3, every view gave the
same setup and hold slack at the inputs as the block's own timing, and output
delays within 0.02 ns (late) and 0.003 ns (early) of it.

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
west    965.58 to       Metal3    west port
        994.14 
east    212.94 to       Metal3    east port
        250.74
north   804.96 to       Metal2    ``clk`` (1427.04), ``rst_n``, ``scan_en``,
        1439.52                   ``test_mode``, ``scan_in``, ``scan_out``
south   2212.32 to      Metal2    ``ring_clk`` (2228.64), ``ring_rst_n``, ``ring_in``,
        2228.64                   ``ring_out``
======  ==============  ========  ======================================================

West and east positions are measured from the south edge, and north and south
positions from the west edge.

Pin orders
~~~~~~~~~~

``make handoff`` writes the pin order of the west and east edges to
``build/handoff/sea_spike_west_pins.csv`` and
``build/handoff/sea_spike_east_pins.csv``. Each lists the pins from south to
north, with name, direction, layer, position along the edge and width, and
begins with a line that names the script that wrote it. Take the order for
your neighbours' pins from these files. In run 7 they read as follows, with
a bus given from its first to its last bit:

=====  ==========================  =========  ==================
Order  West pins                   Direction  Centres (um)
=====  ==========================  =========  ==================
1-32   ``in_data[31]`` to          input      965.58 to 991.62 
       ``in_data[0]``
33     ``in_valid``                input      992.46 
34     ``in_sweep``                input      993.30 
35     ``in_ready``                output     994.14 
=====  ==========================  =========  ==================

=====  ==========================  =========  ==================
Order  East pins                   Direction  Centres (um)
=====  ==========================  =========  ==================
1-32   ``out_data[31]`` to         output     212.94 to 238.98
       ``out_data[0]``
33-35  ``out_filter[2]`` to        output     239.82 to 241.50
       ``out_filter[0]``
36-44  ``out_cell[8]`` to          output     242.34 to 249.06
       ``out_cell[0]``
45     ``out_valid``               output     249.90
46     ``out_ready``               input      250.74
=====  ==========================  =========  ==================

Supply
------

The block's supply pins are its TopMetal1 straps: 40 ``VDD`` and 40 ``VSS``
straps, 2.2 um wide, running north to south from 11.12 to 2018.74 um. The
``VDD`` straps are centred at 61.48 to 3009.88 um and the ``VSS`` straps at
23.68 to 2972.08 um, each set at a pitch of 75.6 um. TopMetal2 belongs to the
chip, and the abstract has no obstruction on it. Run your TopMetal2 straps
east to west across the block: the chip feeds the block through vias where
they cross its TopMetal1 straps. Every SRAM's supply joins the core supply
inside the block.

The block's static IR-drop limit is 2.5% of the supply on each rail, 27 mV at
the slow corner's 1.08 V. The drop in the chip's grid down to the block's
straps adds to the block's own, so that limit has to be shared between the
chip and the block. The specification does not divide it (section *Power grid
and IR drop*, which gives the block's own estimate), so the share of each level
must be agreed before you plan the chip's grid.

Clocks
------

``clk`` runs at 120 MHz (8.333 ns) and enters on the north edge. ``ring_clk``
runs at 20 MHz (50 ns) and enters on the south edge in the gap between the
south SRAM banks. The two are asynchronous. In scan shift both run at 40 ns.

Inside the block, the clock insertion delay is at most 3.0 ns and the skew at
most 0.6 ns, as the west neighbour's budget assumes. The models give the
latency of the ``clk`` tree as their clock tree paths. In run 7 they are
1.40 to 1.89 ns at the slow corner and 0.67 to 0.90 ns at the fast corner,
before derates, at the smallest input slew. Balance the neighbours' clocks against that latency.

Port budgets
------------

Every port delay counts from the clock edge at a register of the block whose
latency is nearest the tree's mean, which the constraint files name with
``-reference_pin``. A neighbour therefore meets its budget only if its clock
reaches its own registers at about that latency. Minimum delays are 0 ns on
every port. Timed against the edge at the ``clk`` pin instead, the west inputs
needed up to 1.28 ns of hold in run 3 at the slow corner and 0.47 ns at the fast corner,
both aged.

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
*Timing budgets*).

Reset and test pins
-------------------

``rst_n`` and ``ring_rst_n`` may be asserted at any time and are released
inside the block through reset synchronizers. Their paths are bounded to one
``clk`` period (8.333 ns) from the pin and have no hold check. What a reset of
each domain does is given in the interface (section *Resets*).

Hold ``scan_en`` and ``test_mode`` low in functional operation. The timing
models hold them at 0 and carry no timing for them. In scan shift both are
high, and the chains run from ``scan_in[0]`` to ``scan_in[6]`` on ``clk`` and
from ``scan_in[7]`` on ``ring_clk`` to the ``scan_out`` pin of the same index.
The shift constraints are in ``sea_spike_shift.sdc`` and
``sea_spike_shift_fresh.sdc``, and no timing model is made for shift.
