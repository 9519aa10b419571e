Sea-spike blanker: interface
============================

This document gives everything that is seen at the ports and in the registers of
``sea_spike``, enough to drive and check the block without its RTL. The
function behind the ports is given in the specification (*Sea-spike blanker and
excision filter: specification*).

Ports
-----

=================  ====  =====  ============  ===========================================
Port               Dir   Width  Clock         Use
=================  ====  =====  ============  ===========================================
``clk``            in    1                    processing clock, 133.33 MHz
``rst_n``          in    1      async         ``clk`` domain reset, active low
``ring_clk``       in    1                    register ring clock, 20 MHz
``ring_rst_n``     in    1      async         ring domain reset, active low
``in_data``        in    32     ``clk``       west sample, I in 31:16, Q in 15:0
``in_valid``       in    1      ``clk``       west sample valid
``in_sweep``       in    1      ``clk``       marks range sample 0 of a new pulse
``in_ready``       out   1      ``clk``       west sample accepted when high
``out_data``       out   32     ``clk``       east result, I in 31:16, Q in 15:0
``out_filter``     out   3      ``clk``       filter of the result
``out_cell``       out   9      ``clk``       range cell of the result
``out_valid``      out   1      ``clk``       east result valid
``out_ready``      in    1      ``clk``       east result taken when high
``ring_in``        in    8      ``ring_clk``  ring byte from the previous node
``ring_out``       out   8      ``ring_clk``  ring byte to the next node
``scan_en``        in    1                    scan shift enable
``test_mode``      in    1                    holds the reset synchronizers open for test
``scan_in``        in    8      shift         scan chain inputs, one per chain
``scan_out``       out   8      shift         scan chain outputs, low until scan is inserted
=================  ====  =====  ============  ===========================================

Hold ``scan_en`` and ``test_mode`` low in functional operation.

West port
---------

A sample transfers on a rising edge of ``clk`` with ``in_valid`` and
``in_ready`` both high. ``in_sweep`` is read only with a transfer. The west
neighbour sends at most one sample every four cycles, but the port takes a
sample on every cycle in which ``in_ready`` is high. ``in_ready`` comes straight
from a register and falls the cycle after the ingress FIFO fills, so the FIFO
keeps room for the sample that is already on its way.

In this example the sweep starts in cycle 0, the neighbour sends a sample every
four cycles, and the port holds off in cycles 8 and 9, so the sample offered in
cycle 8 stays on the port until it transfers in cycle 10 (a star marks a
transfer)::

    cycle       0   1   2   3   4   5   6   7   8   9   10  11
    in_valid    1   0   0   0   1   0   0   0   1   1   1   0
    in_sweep    1   0   0   0   0   0   0   0   0   0   0   0
    in_data     s0  .   .   .   s1  .   .   .   s2  s2  s2  .
    in_ready    1   1   1   1   1   1   1   1   0   0   1   1
    transfer    *               *                       *

``in_ready`` is low while ``rst_n`` is low and stays low after it rises until
the ``clk`` domain has taken its first copy of the configuration, within
6 ``ring_clk`` cycles of the release while the ring domain runs. After that,
samples are accepted and dropped until the first ``in_sweep``.

A sweep starts with the sample marked by ``in_sweep``, which is range sample 0.
Range samples S to S + N - 1 of the sweep are window samples 0 to N - 1 and are
written to cells 0 to N - 1, also where S + N - 1 passes 65535. Other samples
are accepted and dropped. S and N come from the configuration copy taken at the
sweep start. A sweep start before the window is complete closes it: the cells that were not reached are written
with zero and SHORT_SWEEPS counts one. The sample that starts the new sweep is
held off (``in_ready`` low) while the zero fill runs, which takes about one
cycle a cell.

``in_ready`` also falls when a write has to wait for the previous sweep: the
write of cell c of a sweep waits until the re-filter has read cell c of the
sweep before it. OVERRUNS counts each window sample that waited. At the plan's
1.4 kHz and N = 512 this never happens.

East port
---------

A result transfers on a rising edge of ``clk`` with ``out_valid`` and
``out_ready`` both high. ``out_valid``, ``out_data``, ``out_filter`` and
``out_cell`` come straight from registers and hold while ``out_valid`` is high
and ``out_ready`` is low. Each cell of a warm sweep gives eight results, filters
0 to 7 in order, and cells leave in order 0 to N - 1. Sweeps with a fill count
below 16 give no results. Back-pressure stops the whole slot sequence once the
output FIFO has no room for another cell's eight results; no result is lost or
repeated. ``out_valid`` is low while ``rst_n`` is low.

Here the first two results of cell 5 leave, and the east neighbour holds the
second for two cycles::

    cycle        0   1   2   3   4   5
    out_valid    1   1   1   1   1   1
    out_ready    1   0   0   1   1   1
    out_cell     5   5   5   5   5   5
    out_filter   0   1   1   1   2   3
    out_data     r0  r1  r1  r1  r2  r3
    transfer     *           *   *   *

Timing of the figures
~~~~~~~~~~~~~~~~~~~~~

Without back-pressure, consecutive cells of a sweep leave one slot apart
(160 cycles at six lanes) once the ingress is ahead of the processing. The
first window sample of a sweep that starts with the pipeline idle reaches
stage A within 8 cycles of its transfer, and its last result leaves within
2 L + 105 cycles of that stage A read. A testbench therefore measures:

* cycles_per_cell: the mean distance between the first results of consecutive
  cells over the sustained part of a sweep;
* latency_cycles: the distance from the transfer of the first window sample to
  the transfer of that cell's last result, for sweeps that start with the
  pipeline idle and the east port ready. This includes the ingress path, so it
  bounds the stage A to last output latency from above.

Port timing
-----------

From release 3.0 ``clk`` runs at 7.5 ns. Every data port is timed against
``clk`` (the ring ports against ``ring_clk``) from the mean clock arrival at
the block's registers, which is 1.86 ns after the ``clk`` pin at the slow
corner, aged, and 0.81 ns at the fast corner. The budgets outside the block are
unchanged from the 120 MHz grade:

==================================  ============  ===============  ============
Ports                               Clock         Outside, max     Outside, min
==================================  ============  ===============  ============
west inputs (``in_data``,           ``clk``       5.4 ns input     0 ns
``in_valid``, ``in_sweep``)
``in_ready``                        ``clk``       5.4 ns output    0 ns
``out_ready``                       ``clk``       3.75 ns input    0 ns
east outputs (``out_data``,         ``clk``       3.75 ns output   0 ns
``out_filter``, ``out_cell``,
``out_valid``)
``ring_in``, ``ring_out``           ``ring_clk``  20 ns            0 ns
==================================  ============  ===============  ============

Every west input goes straight into a register at its pin, through a port
buffer and one buffer or delay cell for hold, and ``in_ready`` and every east
output come straight from a register. On the clock tree of the release 3.0
layout the flow's timer gives these slacks against the budgets, with 0.25 ns of
setup and 0.05 ns of hold uncertainty:

==============================  ===================  ==================
Path                            Setup, slow, aged    Hold, fast, aged
==============================  ===================  ==================
``in_data[0]`` to register      +0.512 ns            +0.105 ns
``in_valid`` to register        +0.495 ns            +0.111 ns
register to ``in_ready``        +0.660 ns            +0.265 ns
``out_ready`` to register       +0.556 ns            +0.256 ns
register to ``out_valid``       +2.473 ns            +0.230 ns
register to ``out_data[0]``     +2.593 ns            +0.202 ns
==============================  ===================  ==================

The timing models in ``views/`` (one for each corner and functional mode, with
the aging derate in the aged ones) give the pin-level setup, hold and
clock-to-output figures that the chip's timing needs. The west neighbour's
minimum delay is taken as 0, so no hold margin is assumed from it.

Register ring
-------------

The south port is a node of the chip's daisy-chained register ring. Each node
passes each byte on one ``ring_clk`` cycle later. The idle byte is 0x00. A
frame is seven bytes:

====  ===========  =============================================================
Byte  Name         Content
====  ===========  =============================================================
0     header       bit 7 = 1, bit 6 = write, bit 5 = done, bits 4:0 = hop count
1     address      register address
2-5   data         bits 31:24 first, bits 7:0 last
6     trailer      0x5A
====  ===========  =============================================================

A node that receives a header with done = 0 and hop count 0 performs the access,
and passes the header on with done = 1. A node that receives done = 0 and a
hop count above 0 passes the header on with the count decremented. A header with
done = 1 passes unchanged. The other bytes pass unchanged, except that a node
that performs a read puts the register's bytes in place of the four data bytes.
A write takes effect when the trailer is received as 0x5A; a frame whose
seventh byte is anything else writes nothing. A byte with bit 7 low between
frames is passed on and otherwise ignored. Frames may follow each other with no
idle byte between them.

A write of 0x01FF0000 to WINDOW (address 0x02) at this node (hop count 0)
passes with done set, one ``ring_clk`` cycle later, and takes effect in the
staging register when the trailer arrives in cycle 7::

    ring_clk cycle   0    1    2    3    4    5    6    7    8
    ring_in          00   C0   02   01   FF   00   00   5A   00
    ring_out         00   00   E0   02   01   FF   00   00   5A

A read of ID (address 0x00) puts the register's bytes in place of the data
bytes that arrive, which the sender fills with any value, here 0x00::

    ring_clk cycle   0    1    2    3    4    5    6    7    8
    ring_in          00   80   00   00   00   00   00   5A   00
    ring_out         00   00   A0   00   53   53   4B   33   5A

A frame for a node further on (hop count 2) passes with the count decremented
and is otherwise unchanged::

    ring_in          00   C2   02   01   FF   00   00   5A   00
    ring_out         00   00   C1   02   01   FF   00   00   5A

Inside a frame at most five bytes in a row can be 0x00 (an address and four
data bytes of zero), because the header and the trailer are never 0x00. A node
that leaves reset therefore sends idle bytes and takes no frame until it has
received six idle bytes in a row. It then passes bytes on and takes the next
header. While the ring domain is in reset, ``ring_out`` is 0x00.

This resynchronization keeps a reset from turning part of a frame into a false
frame downstream. When the reset starts in mid-frame, the node downstream that
performs the access receives idle bytes in place of the rest of the frame, and
the missing trailer stops the write. When it ends in mid-frame, the node sends
idle bytes instead of the rest, so the nodes downstream never see a frame
without its header.

Register map
------------

Configuration registers are written to staging registers. A write to APPLY
copies every staging register to the active set in one ``ring_clk`` cycle, so
a window is never half changed. Reads of a configuration address return the
staging register. Reads never wait on ``clk``: status is read from a snapshot
that the ``clk`` domain refreshes continuously, and the node latches the whole
snapshot at the clock edge on which it receives the address byte, so the four
bytes of a status word always belong together. A status read shows every event
that happened at least 11 ``ring_clk`` cycles before that edge.

=======  ==================  ====  ============  ================================================
Address  Name                Type  Reset         Fields
=======  ==================  ====  ============  ================================================
0x00     ID                  RO    0x53534B33    block identifier of release 2.1
0x01     CONTROL             RW    0x00000001    bit 0 EXCISE_ENABLE
0x02     WINDOW              RW    0x01FF0000    bits 15:0 WINDOW_START (S), bits 24:16
                                                 WINDOW_LENGTH_M1 (N - 1)
0x03     WIDTH_TEST          RW    0x00000030    bits 7:0 WIDTH_SCALE, 4 fraction bits
0x04     BAND_TEST           RW    0x00040D4A    bits 15:0 BAND_OFFSET, log code units;
                                                 bits 20:16 BAND_LIMIT, 0 to 16
0x0F     APPLY               WO    0             any write copies staging to active
0x10     SWEEP_STATUS        RO    0             bits 31:16 SWEEPS, sweep starts taken since
                                                 ``rst_n``; bits 4:0 FILL, the fill count of the
                                                 newest sweep (0 to 17)
0x11     EVENT_STATUS        RO    0             bits 31:16 SHORT_SWEEPS, bits 15:0 OVERRUNS
0x12     SPIKED              RO    0             bits 31:0, pulses found spiked in full operation
                                                 since ``rst_n``, excised or not
0x13     COEFFICIENT_STATUS  RO    0             bits 7:0 COEFFICIENTS_DROPPED
0x80+t   COEFFICIENT         WO    unknown       tap t = 16 f + n: bits 31:16 I, 15:0 Q of tap n
                                                 of filter f
=======  ==================  ====  ============  ================================================

Reads of a write-only or unused address return 0, and writes to a read-only or
unused address are ignored. Unused bits read 0. The ``clk`` domain counters
(SWEEPS, FILL, SHORT_SWEEPS, OVERRUNS, SPIKED) are cleared by ``rst_n``;
COEFFICIENTS_DROPPED and the configuration are reset by ``ring_rst_n``.

The three error counters saturate. SHORT_SWEEPS and OVERRUNS stop at 0xFFFF
and COEFFICIENTS_DROPPED at 0xFF, and each then holds that value, whatever
events follow, until the reset that clears it. A count that you read as all
ones therefore means that many events or more, never a wrapped count. SWEEPS
and SPIKED wrap to 0 after all ones, and FILL never passes 17. SWEEPS counts
on the ``clk`` edge that takes the sweep start, the edge that also loads FILL,
so a SWEEP_STATUS word always holds sweep s with the fill count of sweep s.
The other counters count an event one ``clk`` cycle (``ring_clk`` for
COEFFICIENTS_DROPPED) after it happens. The first event after a reset counts
one.

SPIKED adds one for each cell and sweep of full operation (F = 17) whose test
pulse the test finds spiked, that is whose full window fails while its reduced
window passes (specification, section "Warm-up, decision and statistics"), so
a sweep with spiked test pulses in three cells adds three. The count does not
depend on EXCISE_ENABLE. Each excised pulse adds one, and while EXCISE_ENABLE
is set nothing else does, so SPIKED equals the number of excised pulses when
every sweep since ``rst_n`` ran with excision on. With EXCISE_ENABLE clear
nothing is excised or written back, and SPIKED tells you how many pulses would
have been, so you can set WIDTH_SCALE, BAND_OFFSET and BAND_LIMIT before you
let the block excise.

Earlier releases differ only in these registers. Releases 1.1 and 2.0 read
ID 0x53534B32, and their SHORT_SWEEPS, OVERRUNS and COEFFICIENTS_DROPPED wrap
to 0 after all ones. Release 1.0 reads ID 0x53534B31, lets the counters wrap,
and has EXCISED at 0x12 instead of SPIKED, which counts excised pulses only
and does not move while EXCISE_ENABLE is clear. Apart from these registers the
releases behave alike at every port.

The ``clk`` domain keeps a copy of the active set that it refreshes
continuously, and each sweep takes its own copy at its sweep start. A sweep
whose start transfers at least 20 ``ring_clk`` cycles after the trailer of an
APPLY write uses the new set. A sweep whose start comes earlier may use either
set, never a mix. A ``ring_rst_n`` that begins within those 20 cycles may leave
the ``clk`` domain with either set, never a mix, so write APPLY again after a
ring reset. A change of WINDOW_START or WINDOW_LENGTH_M1 clears the fill
count, so results stop for 15 sweeps and the statistics are written afresh at
the sixteenth. The other fields take effect without a warm-up.

A change of EXCISE_ENABLE by APPLY in mid-traffic takes effect at the first
sweep that uses the new set, for every cell of that sweep, and a sweep that
took the old set finishes with it. A sweep takes its set when the ingress
takes its sweep start, which can be later than the transfer of the start
while the previous window is closed, so a start that transfers less than 20
``ring_clk`` cycles after the APPLY may run with either setting, as above. SPIKED neither clears nor pauses,
because it counts spiked pulses at both settings. The count can still change
its pace after the change: an excised pulse is refilled in the history and
updates the statistics from the reduced window, so later tests of the same
cells see other data than they would have with excision off.

A coefficient write crosses to ``clk`` through a four-entry FIFO and is written
into the coefficient memory at the next cycle in which the re-filter does not
read it. A write that finds the FIFO empty lands within 2 ``ring_clk`` cycles
and 73 ``clk`` cycles of its trailer. The re-filter reads 64 words a slot in a
row and does not read while back-pressure holds the slots, so writes land then
too. Frames of coefficient writes may come back to back. A write that the FIFO
cannot take is dropped and counted in COEFFICIENTS_DROPPED. The ring side sees
a ``clk`` reset through a synchronizer, at most 5 ``ring_clk`` cycles after
``rst_n`` falls, and stops seeing it at most 6 ``ring_clk`` cycles after the
release, also after a pulse shorter than a ``ring_clk`` cycle. In between, and
for one ``ring_clk`` cycle more, the FIFO is empty and every write is dropped
and counted. After either reset the
FIFO also drops and counts writes until a write that was crossing when the
reset fell has been taken or dropped. At the rated clocks that ends before
the node takes its first frame after a ring reset.
Writes still queued when the ring side sees the reset, and a write that is
crossing then, are lost without being counted, so reload the taps after a
``clk`` reset. After a ring reset alone, a write that the ``clk`` side has
already taken completes, and the write that is crossing when the reset falls
is either taken whole or lost. The coefficient memory holds unknown data at
power-up; load all 128 taps before the first warm sweep. A write during a sweep
takes effect at the next word that the re-filter reads, so cells of that sweep
may be filtered with a mix of old and new taps. Stop the sweeps to change a
whole set.

Resets
------

========================  ======================================================================
Event                     Effect
========================  ======================================================================
``rst_n`` low             The ``clk`` domain stops at once. ``in_ready`` and ``out_valid`` fall,
                          results in flight are lost, the fill count and the ``clk`` counters
                          clear, and the pulse slot restarts. The history and statistics memories
                          keep their contents, which are not used again before they are rewritten.
                          The coefficient memory keeps its taps, and only the writes still queued
                          or crossing are lost. From at most 5 ``ring_clk`` cycles after the fall,
                          however short the pulse, coefficient writes are dropped and counted,
                          SWEEP_STATUS, EVENT_STATUS and SPIKED read 0, and COEFFICIENT_STATUS
                          keeps its count. Until then a status read returns a whole snapshot
                          taken before the fall.
``rst_n`` released        ``in_ready`` rises once the configuration copy has been refreshed;
                          samples are dropped until the next sweep start, which is sweep 1 of a
                          new warm-up. Status reads return the new counters once the first
                          snapshot has crossed.
``ring_rst_n`` low        ``ring_out`` is 0x00. Staging and active configuration return to their
                          reset values, the coefficient FIFO empties, and COEFFICIENTS_DROPPED
                          clears. The ``clk`` domain keeps its copy and goes on processing.
``ring_rst_n`` released   The node leaves reset on the second ``ring_clk`` edge after the release
                          and then resynchronizes on six idle bytes. The ``clk`` copy is refreshed
                          with the reset values within 20 ``ring_clk`` cycles of the release, as
                          after an APPLY, and the ``clk`` domain takes them at its next sweep
                          start; if that changes the window, the fill count clears. Status reads
                          return 0 until the first snapshot after the release has crossed, which
                          it has before the node can take the address byte of its first frame.
========================  ======================================================================

No port takes a transfer while the logic behind it is in reset: ``in_ready``
and ``out_valid`` are low while ``rst_n`` is low, and the node takes no frame
while ``ring_rst_n`` is low.

Requests that meet
------------------

===============================================  ==========================================================
Requests                                         Outcome
===============================================  ==========================================================
ingress write and a stage read on the banks      Stages A, B and C read in cycles 0, 2 and 4 of the
                                                 slot, the banks are idle in cycles 1, 3 and 5, and
                                                 the write takes the next free cycle from cycle 6. A
                                                 write of the next sweep to a cell waits until stage C
                                                 has read it, so every stage sees the pulses of its own
                                                 sweep.
stage B write-back and a stage read or           The write-back lands in its slot, after the reads;
ingress write                                    the ingress write waits a cycle. Stage C of the same
                                                 cell reads it in the next slot.
statistics read and write of one cell            Both belong to stage A of the cell, read first.
coefficient write and a stage C read             The read goes first; the write takes the next cycle
                                                 without a read. A read of the word being written
                                                 returns either the old or the new word.
APPLY and a sweep start                          The sweep uses the old or the new set, never a mix,
                                                 as given above.
APPLY of EXCISE_ENABLE and a sweep in progress   The sweep keeps the setting of the set that it took
                                                 for all of its cells. SPIKED counts its spiked
                                                 pulses at either setting.
status snapshot and a status read                The node latches the whole snapshot on the address
                                                 byte, so a word never mixes two snapshots.
coefficient write and ``rst_n``                  Dropped and counted.
===============================================  ==========================================================
