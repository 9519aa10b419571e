Design review
=============

Each finding below comes from a review of the plan against the requirements,
made before the design work, and came with a failing case worked through by
hand. The plan now carries its fix. A second round of cases follows in the
second table. Findings 15 and 16 were found later, in runs of the reference
model after the change of finding 12, and the findings from the closure of the
layout follow in the third table. The later tables hold the reviews of the
release 1.1 change, of the release 2.0, 2.1 and 3.0 plans and of the release 3.0 specification,
and the faults found in release 3.0. The last column names the testbench run (``+case=NAME``) or
flow run that covers the finding; "open" marks one that is not covered yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Processing waited for the whole window. At N = 512 and S = 1,000 a
       sweep took 88,288 cycles against 85,714 between pulses at 1.4 kHz,
       and the backlog grew every pulse.
     - serious
     - Stage A starts on a cell as soon as it is written, and the next sweep
       is taken during processing; its write to cell c waits for stage C of
       the previous sweep. A sweep needs (N + 2) L + 40 cycles at any offset.
     - ``large_offset`` (no overrun), ``overrun`` (overrun held and counted)
   * - 2
     - A sweep start inside the window (S = 21,000, N = 512 at 1.4 kHz) left
       the window incomplete, processing never started, and the block
       stopped.
     - serious
     - A sweep start closes the open window, writes zero to the unreached
       cells and counts a short sweep.
     - ``short_sweep``
   * - 3
     - A 20 dB spike flattened every window that held it, so seven clean
       pulses were excised and refilled with spike energy.
     - serious
     - The test compares the full window with the window whose test pulse is
       replaced, excises only when the first fails and the second passes,
       and tests position 11.
     - ``spikes``
   * - 4
     - Choosing the lane count by cell count could give five lanes (a
       192-cycle slot, 100,736 cycles a sweep) or four (latency 547 cycles).
     - serious
     - The slot is 960 / lanes cycles, so every lane shortens it; the
       specification's schedule table gives the latency per lane count and
       rules four lanes out.
     - ``workload`` (figures cycles_per_cell and latency_cycles)
   * - 5
     - The re-filter's clock gate closed with ``out_valid`` high, so the same
       word was sent again until the next sweep; coefficient writes before
       the first sweep found the memory unclocked.
     - serious
     - The east port and output FIFO run on the free clock; the coefficient
       path is enabled while a write is pending.
     - ``backpressure``, ``ring_access``
   * - 6
     - Statistics and history are unknown at power-up; after ``rst_n`` alone
       a window mixed pulses 15 apart.
     - serious
     - A fill count gates test, write-back, statistics and output until 16
       pulses are written; the first full window writes the statistics; the
       ingress waits for a sweep start after ``rst_n``.
     - ``clk_reset``, ``ring_reset``, ``window_change``
   * - 7
     - The SRAM read budget left out skew and clock OCV: an SRAM clocked
       0.5 ns after its capture registers gave -0.06 ns.
     - serious
     - Each SRAM clock comes from its capture registers' branch and arrives
       no later than the earliest of them.
     - Run 19 of the run records (release 1.1): sign-off timed every capture
       path in all four modes at both corners on extracted wires (setup
       +0.539 ns at the slow corner, aged), and the own layout check found
       every SRAM clock pin ahead of its earliest capture register, as in
       run 7 (+0.580 ns).
   * - 8
     - Hold at the slow corner into the SRAM data and mask (about 1.0 ns)
       was not planned; a fast-corner repair misses it by about 0.11 ns.
     - serious
     - Every mode is timed and repaired for hold at both corners.
     - Run 19 of the run records (release 1.1): sign-off hold in every mode
       at the slow and fast corners, worst +0.244 ns, and hold buffers at
       6.74% of the cell area (run 7: +0.246 ns and 6.99%).
   * - 9
     - A ring node of about 190 flip-flops did not fit the 76 x 191 um gap in
       the south row.
     - moderate
     - Only the ring port registers and buffers stand in the gap; the node is
       placed just north of it.
     - floorplan check in CI and the layout picture
   * - 10
     - Ring resynchronization, torn status reads, torn window changes, a
       handshake slower than back-to-back frames, and copies that disagree
       after a reset of one domain.
     - moderate
     - Resynchronization on six idle bytes, the status latched on the
       address byte, staging registers with an apply, a two-phase handshake
       behind a FIFO, and the other domain's reset seen only on each side's
       own clock edges (findings 63 and 64).
     - ``ring_reset``, ``ring_access``, ``window_change``, ``clk_reset``,
       the crossing reset unit bench

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - Statistics updated only from passing or excised windows froze when the
       clutter widened for good, and a first window of zero power set every
       limit to zero.
     - serious
     - Failing windows without an excision update the statistics with a
       smaller step (shift 6 against 3), and the stored spread has a floor of
       128. Power is kept as a log code, so its limit is an offset and never
       collapses to zero.
     - ``statistics_follow``
   * - 12
     - Two spikes one to four pulses apart: the reduced spectrum of each
       still holds the other, so neither is excised.
     - serious
     - Fixed. When the test pulse is itself 10 dB above the cell's mean, the
       reduced window also replaces the one newer pulse that is, and the refill
       predicts from the replaced samples (specification, sections "Reduced
       window" and "Autoregressive refill"). Over 20 clutter seeds the model
       excises both pulses in 16 to 19 of 20 runs at each spacing in slow
       clutter (*Testbench cases*, section "Spikes and pairs"). Pairs in
       clutter near half the pulse rate are still often kept, as the
       specification states.
     - ``spikes`` (cells 1 to 4, both pulses at every spacing), the model's
       pair check
   * - 13
     - Removing the test pulse outright leaves a hole whose own spectrum fails
       the width test, so a spike on steady clutter is kept.
     - serious
     - The reduced spectrum replaces the test pulse with the mean of its
       neighbours instead of zero, and it feeds the statistics when the pulse
       is excised.
     - ``spikes``
   * - 14
     - A ring reset in mid-frame turned the rest of a frame into a false frame
       downstream, or made the addressed node write idle bytes as data.
     - serious
     - After reset the node sends idle bytes until it has received six in a
       row, and a frame ends with a trailer byte that is never idle; a write
       is performed only on the trailer.
     - ``ring_reset``, ``ring_access``
   * - 15
     - A single 15 dB spike on pulse 16 of a clean cell (``spikes``, cell 0):
       while it sits newer than the test pulse it is flagged and removed from
       the reduced window, the full window fails because of it, so the clean
       pulses 12 to 15 are excised one after the other. Their refills carry
       some of its energy, and pulse 16 itself is kept. Before the change of
       finding 12, pulse 16 was excised.
     - serious
     - Closed. A newer pulse is replaced only when the test pulse is flagged
       too, so a clean test pulse keeps every newer spike in its reduced
       window and is not excised because of it. Cell 0 of ``spikes`` again
       excises pulse 16 alone, and in the model the clean pulses excised
       beside single spikes and pairs fall back to the number before the
       change.
     - ``spikes`` (cell 0), the model's decision check
   * - 16
     - A rise in power of more than 10 dB that stays (``statistics_follow``,
       cells 2 and 3, seeded from a window of zeros): from the first pulse of
       the rise, the test pulse and all four newer pulses are flagged and
       replaced by the older samples, the reduced window passes and the pulse
       is excised. The statistics follow the reduced window, so every later
       pulse of the cell is excised too. A steady target 12 to 20 dB above
       the clutter loses a tenth to a third of its first ten pulses in the
       model.
     - serious
     - Fixed. A newer pulse is replaced only when it is the one flagged newer
       pulse, so a pair flags one and is handled as before, while a lasting
       rise flags all four and replaces none (specification, section "Reduced
       window"). In the model the pair results of finding 12 stay as they
       were, a steady target 12 to 20 dB above the clutter loses 2 of 600 of
       its first ten pulses (as before the flags, against 129 with every
       flagged pulse replaced), and the zero-seeded cells excise nothing, as
       before the flags.
     - ``spikes`` (cell 14, a 15 dB target kept from pulse 16),
       ``statistics_follow`` (cells 2 and 3), the model's target check

Findings from the closure of the layout
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 17
     - Four data pins of two nets reached 0.813 ns of slew at sign-off, each
       net driven by the smallest buffer across about 600 um, although the
       repair after routing had a 25% slew margin.
     - serious
     - The repair calls its slew repair only where its own extraction finds
       a limit broken, so the margin never acted. The flow now holds data
       transitions to 0.6 ns during that repair and restores 0.8 ns after it.
     - run 15 of the run records, and run 19 (release 1.1): worst data pin
       0.654 ns on sign-off's slow-corner wires, no pin over 0.8 ns
   * - 18
     - The router draws clock trunk pieces next to pins at the layer's own
       width, 282 pieces (272 um) on Metal4 and Metal5 in run 7.
     - moderate
     - A script after routing gives every trunk piece on Metal4 and Metal5
       the double width, moves a piece to its free side or reroutes the
       neighbour where the spacing would break, then goes through once more
       for the pieces that the router wrote narrow again. The own check
       allows no narrow piece there and one row of pin access below Metal4.
     - own layout checks of runs 16 and 19 (release 1.1): no narrow piece on
       Metal4 or Metal5, pin access at most 1.32 um
   * - 19
     - Core Metal5 straps of the plan either break Metal5 spacing against the
       rails' via stacks or cut rails off from TopMetal1 (PDN-0179), and gain
       no drop, since Metal5 runs parallel to the rails.
     - moderate
     - No core Metal5 straps; Metal5 straps stand over the SRAMs only. The
       block takes 1.5% of the 2.5% drop. Fed only at the strap ends, the
       routed layout drops up to 1.51% at the flow's default activity and
       0.74% at the workload's, so the integration notes ask for the chip's
       TopMetal2 at a pitch of 1000 um or less (0.78% at most).
     - runs 9, 12 and 13 of the run records; ``make grid-ir`` on runs 16 and
       18; the end-fed drop at the default activity is open in the sign-off
       list, because it passes the block's share
   * - 20
     - Global routing leaves about 1,500 tracks of overflow in the corridor
       west of bank 7, where the west port's nets pass between the channel
       and the field south of bank 7.
     - moderate
     - None found: a fence, full Metal2 capacity there and moved west pins
       each left 1,000 tracks or more. Detailed routing closes without a
       violation.
     - runs 8 to 14 of the run records; open in the sign-off list, because
       no attempt removed it. Release 1.1 (run 19) keeps release 1.0's global
       routes and routes only the nets of its change.

Review of the release 1.1 change
--------------------------------

The change of release 1.1 (specification, section "Release 1.1") was given
the same review as the plan: a reviewer who had no part in it took the
requirements, the change request and the plan of the change, with the patch,
the sign-off configuration and the report of a trial of the change on the
layout, and worked cases through them. The counter at both settings of
EXCISE_ENABLE, an APPLY in mid-sweep, each reset alone, and the clock, reset
and scan of the two new registers held. These faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - Each new register joined the clock leaf of its neighbours, and those
       leaves already drove the library's fanout limit of eight sinks, so the
       trial left two leaves at nine (fanout slack -1). The tree clusters
       sinks in eights, and every leaf within about 70 um of either register
       was full.
     - serious
     - The change moves each new register to the nearest leaf net of the
       same clock root with room, 150 to 190 um away, so the tree keeps its
       buffers and no leaf passes eight.
     - run 19 of the run records: the stage's log moves both registers, and
       sign-off's fanout check passes
   * - 22
     - The trial repaired only slew and fanout after the edit. It removed a
       hold buffer of the scan path from ``excise`` to ``replace[2]`` and
       wired ``excise`` straight into the scan input of ``spiked``, which left
       0.15 ns of hold in the flow's view, against the 0.25 ns margin of the
       full flow's repair on routed wires.
     - moderate
     - After routing, every register data and scan input on a net whose wire
       changed is held to 0.25 ns with delay cells in front of the pin; the
       trial needed five.
     - run 19: sign-off hold in all four modes at both corners, and the
       stage's log of the five pads
   * - 23
     - The unit benches were not brought to release 1.1: the ingress and
       history bench left ``a_spiked`` unconnected and failed on the patched
       copy, and the spike test bench never read ``spiked``, so it passed a
       copy whose spiked decision took EXCISE_ENABLE again.
     - moderate
     - The test patch drives ``a_spiked`` apart from ``a_excise`` and checks
       ``spiked`` in every slot with excision on and off.
     - the two unit runs of release 1.1, and ``tests/faults/unit_spiked.py``
       on two damaged copies
   * - 24
     - The sign-off configuration held the release 1.1 timing models to
       committed views that did not exist, and no document named them.
     - minor
     - The four models of release 1.1 are committed in
       ``views/release_1_1/``, and the integration notes name them.
     - run 19: sign-off's ``rebuilt`` check
   * - 25
     - The plan of the change differed from the scripts: the two removed
       buffers padded scan paths, not the decision logic; the count needs a
       gate; the stage's count of rerouted nets is not sign-off's; resized
       cells had no bound.
     - minor
     - The specification is corrected, gives a bound of 0 resized cells and
       says which count the goals use.
     - run 19: sign-off's ``frozen`` check and goals
   * - 26
     - The ID read example in the interface document still showed the bytes
       of release 1.0 (4B 31).
     - minor
     - The example shows 4B 32.
     - ``ring_access``, which reads ID 0x53534B32
   * - 27
     - The interface document could be read two ways: whether SPIKED counts
       cells or sweeps, whether it equals the excised pulses after a sweep with
       excision off, and when a sweep takes its setting.
     - minor
     - The document says one count per cell and sweep, equality only when
       every sweep since ``rst_n`` ran with excision on, and that a sweep
       takes its set when the ingress takes its start.
     - ``spikes`` (APPLY of EXCISE_ENABLE in mid-traffic, SPIKED read around
       each change), ``clk_reset``

Review of the release 2.0 plan
------------------------------

The plan of release 2.0 (specification, section "Release 2.0") was given the
same review: a reviewer who had no part in it took the requirements and the
plan and worked through the end-fed drop at both activities, the tracks
round the new corner pairs against the nets that use them, a metal-only ECO
that adds a register and two gates from the spares, the west port's budget
and the clock insertion after the move, and hold at the fast corner, fresh and
aged, with the new margin. The drop (about 0.9% against the 1.5% share at the
default activity, and about 1.1% in scan shift at 25 MHz with its own
activity), the TopMetal1 density (26.1%), the channels (about 800 tracks out
of each corner channel for 412 pins), the west input path (about 1.4 of its
2.68 ns), the insertion delay (2.42 ns) and skew (0.44 ns) and the slow-corner
hold into the SRAM inputs held. These faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - The example change lifted the don't-touch mark of the spare cells but
       not of their tie nets, so the database would refuse to disconnect the
       spare inputs from the ties.
     - moderate
     - The change lifts and restores the mark on the touched tie nets too. The
       spare clock pins were checked on the routed database of run 41: the
       tree builder moved them onto 99 leaf nets, and none is left on a
       root net.
     - the spare example in the specification; run 41
   * - 29
     - The plan quoted the drive of the inverter and the NAND gate for every
       spare gate. The NOR, XOR and AND-OR gates of size 1 reach 0.66 to
       0.68 ns at 50 fF and 0.90 to 0.92 ns at 70 fF at the slow corner, and a
       tapped net's driver cannot be resized in metal.
     - moderate
     - The specification gives each gate's figure and says which routes and
       tapped nets need the group's buffer.
     - release 2.1 (runs 49 and 54): three weak outputs beyond 150 um take
       their group's buffer, and sign-off's slew check passes
   * - 30
     - Every spare flip-flop was clocked from ``clk``, but 494 of the register
       ring's 688 registers run on ``ring_clk``.
     - moderate
     - The register ring's groups are clocked from ``ring_clk``.
     - run 41: the register ring's 14 spare flip-flops are on 11 leaf
       nets of ``ring_clk``, and sign-off's crossings check passes
   * - 31
     - The hold margin's guard measures spread within one layout, while the
       move of banks 6 and 7 lengthens the route to the input of largest
       difference from about 1,300 to 1,860 um, which would take the
       difference to about 0.097 ns of the 0.10 ns margin.
     - moderate
     - The comparison of the flow's and sign-off's extraction is made again
       on release 2.0's layout, and sign-off's hold in every mode and corner
       decides.
     - runs 40 and 43: the largest difference is +0.085 ns, below the
       0.088 ns that the margin allows, and sign-off keeps 0.115 ns of hold at the fast
       corner, aged, in every mode
   * - 32
     - The hold tables mixed endpoint sets and area bases.
     - minor
     - The slow rows are marked as covering every endpoint, and the share
       column is removed.
     - the specification
   * - 33
     - The rail and stack model accounts for a few millivolts of the 31 mV
       that stays with dense feeds along the straps.
     - minor
     - None found in the time. It is listed as a weakness, and the measured
       drop, not the model, is judged.
     - ``make grid-ir`` in run 43
   * - 34
     - The reach is measured before detailed placement, with 0.6 um to spare,
       and the groups stay movable.
     - minor
     - The specification says so. A register beyond 200 um after
       legalization would still reach a group a few um further.
     - the group report of run 43
   * - 35
     - A spare input takes about 240 um of wire on one layer before it
       breaks the antenna rule, and a diode is a base-layer change.
     - minor
     - Longer routes change layer near the pin, which is a metal change.
       Finding 42 corrects the rule, which sums every layer.
     - sign-off's antenna check of release 2.1 (runs 49 and 54)
   * - 36
     - The reason given for the west port region overstated the wire cost
       (about 0.5 ns, not the whole 2.68 ns).
     - minor
     - Corrected.
     - the specification
   * - 37
     - A register added from the spares stays off the scan chains, against
       the requirement of full scan.
     - minor
     - The specification says how a change stitches it in with metal alone.
     - none by run

Review of the release 2.1 plan
------------------------------

The plan of release 2.1 (specification, section "Release 2.1") was given to a
reviewer who had no part in it, with the requirements, the interface
document's register map, the rules of section "Spare cells" and the plan file
of the spares. The reviewer applied the plan to release 2.0's netlist and
evaluated it with the cells' functions: the next state of SHORT_SWEEPS and
OVERRUNS was right in all 2^17 states of the bits and the enable, and that of
COEFFICIENTS_DROPPED in all 2^9, and bit 0 of the register read changes only
at the ID's address. These cases held: each counter at its maximum with an
event in the same cycle as a read (the host reads 0xFFFE or 0xFFFF, never a
wrapped count), the first event after each reset alone and a saturated counter
through the other domain's reset, setup on the new paths (about 2.8 ns to
spare at the slow corner, aged), hold on the new paths (their shortest delays
are 0.38 to 0.46 ns against 0.24 to 0.28 ns on the existing paths into the
same flip-flops), the spare outputs' transitions (0.50 ns at worst on a
tapped flip-flop output, 0.15 ns behind the buffers), the antenna ratio of the
longest route, the scan connections, and every tie and count of the plan.
These faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 38
     - The interface document's example of an ID read still showed the bytes
       53 53 4B 32, against 0x53534B33 in the register map.
     - moderate
     - The example shows 53 53 4B 33.
     - the ID read of the release 2.1 cases
   * - 39
     - The plan said that hold could not get worse than release 2.0's. The
       enable registers lose their far loads, so their scan paths speed up:
       ``band_offset[12]/SCD`` from 0.232 to 0.207 ns and
       ``width_scale[2]/SCD`` from 0.233 to 0.212 ns at the fast corner, and
       the router rerouted four clock nets.
     - minor
     - The claim is gone. Hold rests on sign-off's hold check on extracted
       wires, and the run record compares those endpoints with release 2.0.
     - sign-off's slack check in all four modes (runs 49 and 54)
   * - 40
     - The change stage reported the new paths' timing before any wire was
       extracted (4.08 ns of setup where the extracted wires give 2.77 ns).
     - minor
     - The stage extracts its wires for the timer before the path report.
     - the path report of run 49
   * - 41
     - The longest tap was given as 214 um. It lies 227 um from the nearest
       point of its net's wire and took 235 um as routed.
     - minor
     - The specification gives both figures.
     - the specification, sign-off's antenna check
   * - 42
     - The antenna rule was stated as about 240 um on one layer. The kit sums
       the metal of every layer against 200 times the gate's area, so 150 um
       of Metal2 and 100 um of Metal3 on a NAND input fail (ratio 207), and
       the buffer's input allows only 213 um.
     - minor
     - The specification states the rule as a sum, with the length for each
       input. The longest route, 235 um, has a ratio of 194.
     - sign-off's antenna check (runs 49 and 54)
   * - 43
     - The bound of 174 rerouted nets was derived from the touched nets and an
       allowance for the router's neighbours alone. Of the 162 that sign-off
       counted in the trial, 24 came from the trunk widening's second pass.
     - minor
     - The bound is derived from its three parts, each from the trial.
     - sign-off's goals check (runs 49 and 54)
   * - 44
     - The plan said the ID multiplexer's tie-high net then drives four pins.
       The buffer's input leaves that net, so it drives three.
     - minor
     - Corrected.
     - the change log of run 49
   * - 45
     - The plan said a counter bit gains one load, 5 at most, but
       ``short_sweeps[0]`` goes from 5 loads to 6.
     - minor
     - Corrected. Six is still under the fanout of eight.
     - the change stage's fanout check
   * - 46
     - The plan said a used cell's unused inputs stay on their tie nets, but
       the change script moved nine of them (B1 of five AND-OR gates and A0
       of four multiplexers) from one tie-low net to another, and three
       tie-low nets ended at exactly eight pins.
     - minor
     - The script leaves a tie where it sits when its net has the planned
       level.
     - the change log of run 49 (only the ID multiplexer's input moves)
   * - 47
     - The plan described the incrementer's first stage as a NAND gate of the
       enable and the two lowest bits, which holds for SHORT_SWEEPS alone.
     - minor
     - Reworded.
     - the equivalence proof of run 49
   * - 48
     - The rules of section "Spare cells" said that a change lists
       ``spare_*`` under ``except``, but no kept item covers connections, and
       the frozen check passes with an empty list.
     - minor
     - Corrected.
     - sign-off's frozen check (runs 49 and 54)

Review of the release 3.0 plan
------------------------------

The plan of the faster grade was reviewed at 150 MHz, worked case by case
against its budgets, and set at 133.33 MHz from the first finding. The rows
after it come from reading release 2.1 and are asked for in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - At 150 MHz the west inputs miss. Release 2.0's slow, aged timing model
       needs ``in_data`` 0.696 ns after the ``clk`` pin edge, so with 5.4 ns
       of input delay from the mean clock arrival (about 1.98 ns) the data
       must arrive by 6.667 - 0.25 + 0.696 = 7.113 ns and arrives at 7.38 ns.
       A register at the pin does not help, because hold against the minimum
       of 0 needs a delay that costs about 2.5 times at the slow corner what
       it gives at the fast one.
     - high
     - The grade is 133.33 MHz (7.5 ns). The west registers stand at their
       pins, and the flow trims their hold cells to the smallest that keeps
       the hold margin (section "Release 3.0").
     - the flow's west port report (runs 58 and 60), sign-off's slack check (run 60)
   * - 50
     - The plan let an ingress write or the write-back clock a bank in the
       cycle after a read. The macro is specified for one-cycle access and its
       timing model gives the read output an arc from every clock edge, so
       only the simulation model says that the output holds.
     - moderate
     - The banks and the statistics memory have no access at all in the cycle
       between a read and its capture, and the wrappers assert it.
     - the wrappers' assertions in every bench run, the faults
       ``read_in_idle_cycle``, ``late_capture`` and
       ``early_statistics_capture``, and the unit case ``pending_writes``
   * - 51
     - At 150 MHz ``out_ready`` misses by about 0.20 ns: release 2.0's model
       needs it 0.886 ns before the ``clk`` pin edge, against 6.667 - 3.75 -
       0.25 = 2.667 ns.
     - moderate
     - At 7.5 ns the east port keeps about 0.63 ns as built.
     - sign-off's slack check (run 60): ``out_ready`` +0.556 ns at the flow's timer
   * - 52
     - The fallback on ``AR_LANES`` had no usable value. With the reads spaced
       out, stage B's write-back request rises in cycle 138, 120, 120 and 108
       at five to eight lanes, against 189, 157, 134 and 117, and pipelining
       lengthens the divides, Levinson steps and predictions, which do not
       shrink with lanes. Five or four lanes exceed 160 cycles a cell.
     - moderate
     - ``AR_LANES`` stays 6, and stage B may take at most 37 more cycles.
     - the AR interpolator unit bench (request in cycle 120 at six lanes)
   * - 53
     - The limits carry no goal on clock skew.
     - low
     - None. The command's skew figure counts one level's registers, while
       the 0.6 ns skew and 3.0 ns insertion limits cover every sink, SRAM
       clock pins included, which the own tree check measures.
     - the own tree check (``make check-layout``)
   * - 54
     - Saturation of the 16-bit counters is reached only by two RTL-only
       cases of 10.5 and 31.5 million cycles, so the sign-off bench, the gate
       simulations and the mutants never take them to all ones.
     - low
     - Not changed. The two cases run in ``make bench`` on the release 3.0
       RTL at 7.5 ns.
     - ``saturate_overruns``, ``saturate_short_sweeps`` (RTL only)
   * - 55
     - The kit's extra DRC rules have never run to the end on a release GDS.
     - low
     - They are to run once on release 3.0's GDS with a configuration of their
       own, with no sign-off run beside them.
     - open (not yet run on release 3.0)
   * - 56
     - A spare register stitched into a scan chain (row 37) is covered by no
       run, because no change has used one.
     - low
     - Not changed. Release 3.0 makes no metal-only change.
     - open

Review of the release 3.0 specification
---------------------------------------

One reviewer, who had no part in the section *Release 3.0*, worked its cases
through: a read at each stage with writes pending, the first slot after
``rst_n``, a stall of stage C with the east port held, stage B's longest divide
and the west input at both corners. These found no fault. The faults below came
from recomputing the section's figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - The utilization check moved from 52% +- 1 to 53.2% +- 0.5 after the
       new layout's 53.23% failed it, and the section did not say why.
     - moderate
     - The section states the reason: 52% set the outline at the RTL freeze,
       the outline is fixed, and the grade's utilization is what its netlist
       gives in that die.
     - ``make check-utilization`` and its faults (run 60)
   * - 58
     - Stage A's decision was given in cycle 103 with the statistics write in
       105, two cycles apart where the logic has one register step more than
       before; the unit bench finds 104 and 105.
     - low
     - Corrected to 104 and 105.
     - the spike test unit bench
   * - 59
     - The latency bound did not add up: from the stage A read the last output
       comes at 2 L + 78 = 398, and the workload's 403 is counted from the
       sample's transfer.
     - low
     - Both figures are given with their start points; the bound keeps the
       earlier allowance of 2 L + 105.
     - the bench's ``latency_cycles`` (run 60)
   * - 60
     - The AR interpolator's elaboration check still counts from release 2.1's
       window cycle, so it computes the write-back request two cycles early
       (118 at six lanes, 106 at eight).
     - low
     - Not changed in release 3.0's RTL; the specification gives the true
       cycles, and the margin at eight lanes is 9 cycles.
     - the AR interpolator unit bench (120 and 108)
   * - 61
     - The west port table's hold column summed to 1.141 ns against 1.140,
       and the register's 0.27 ns lead was read as placement where most of it
       is the derate of the capture clock against the launch clock.
     - minor
     - Rounding noted, and the lead explained.
     - the flow's west port report
   * - 62
     - The section cited runs 57, 58 and 60, which the run records did not
       hold.
     - low
     - The records hold runs 57 to 61.
     - the run records

Faults found in release 3.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 63
     - ``ring_rst_n`` falls 0.1 ns before the ``clk`` edge that loads set B
       into the configuration copy. The other domain's reset cleared the
       ``clk`` side's handshake flops at once, so the load enable of 55
       flops fell inside their setup window and the copy could mix sets A
       and B. The same held for a coefficient write, and for a status read
       whose address byte met the fall of ``rst_n``.
     - serious
     - Each side sees the other domain's reset only through a two-flop
       synchronizer, registers its decision to take a transfer, and follows
       the request without taking while the sender is in reset.
     - the crossing reset unit bench, fails on release 3.0's RTL
   * - 64
     - SWEEP_STATUS read at a sweep start returned SWEEPS s with the FILL of
       sweep s + 1, because SWEEPS counted a cycle after the edge that loads
       FILL.
     - moderate
     - SWEEPS counts on the edge that loads FILL.
     - the SWEEP_STATUS unit bench, fails on release 3.0's RTL

Faults found in release 3.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 65
     - A status copy is in flight (request at 1, acknowledge not back) and the
       ring side has decided to load it on its next edge. ``rst_n`` falls
       2.0 ns before a ``clk`` edge that lies 0.1 ns before that ``ring_clk``
       edge. The reset cleared the request, the sender saw itself idle and
       reloaded the held copy with the cleared counters on that ``clk`` edge,
       so the ring side loaded 85 bits while they changed. A ``rst_n`` pulse
       shorter than a ``ring_clk`` cycle could also go unseen by the ring
       side.
     - serious
     - A request is cleared only by the receiver's reset, released on the
       sender's clock. The ring side sees ``rst_n`` released on
       ``ring_clk``. The coefficient FIFO writes its head entry, and takes
       writes after a reset, only while no write is in flight.
     - the crossing reset unit bench at four clock ratios, fails on release
       3.1's RTL and on two planted faults
   * - 66
     - ``clk`` at 7.5 ns and ``ring_clk`` at 7.9 ns. ``ring_rst_n`` pulses for
       0.4 ns while the status request is at 1. On the first edge after its
       reset the ring side still sees the old request level, one edge late,
       and copies it into its acknowledge, which returns to 0 an edge later.
       The ``clk`` side, already out of its request reset, toggles again and
       takes the stray 1 as the acknowledge, toggles once more and reloads
       the held copy 0.18 ns after the ring side loads it. The configuration
       crossing fails alike at 7.9/7.5 ns.
     - moderate
     - Open. The receiver should not follow the request on the first edge
       after its own reset (one register). Not made, because no layout and
       sign-off of it fitted before this release. At 7.5 and 50 ns the stray
       acknowledge settles before the sender's request leaves reset.
     - a stress simulation with metastable first stages, outside the
       repository; the crossing bench does not show it
   * - 67
     - ``clk`` at 50 or 60 ns and ``ring_clk`` at 7.5 ns. ``ring_rst_n``
       falls 9 ps after the ring edge that loads the configuration copy and
       toggles, and the ring reset released on ``ring_clk`` stays low about
       22 ns, between two ``clk`` edges. The ``clk`` side never sees it and
       loads the torn copy; at 60 ns a coefficient write is taken twice.
     - low
     - Open. The configuration and coefficient crossings should see the ring
       reset as released on ``clk``, as the status crossing sees ``rst_n``
       released on ``ring_clk``. At 7.5 and 50 ns the ring reset lasts at
       least 50 ns, over six ``clk`` cycles.
     - the same stress simulation; the crossing bench does not show it

