Sea-spike blanker and excision filter: specification
=====================================================

The block removes sea spikes from the slow-time history of up to 512 range
cells and passes the cleaned history through a bank of Doppler filters. It is
one flat level, ``sea_spike``, on IHP SG13G2. The processing clock ``clk`` runs
at 120 MHz, four times the 30 MHz complex sample rate, and the register ring
runs on its own 20 MHz clock ``ring_clk``. This document is the plan of the
block: it fixes the function bit for bit, the pipeline and its schedule, the
memories, the clocking and the floorplan. What is seen at the ports and in the
registers is given in the interface document (*Sea-spike blanker: interface*),
which you need beside this one to drive the block.

Function
--------

The host places a window of N range cells (1 to 512) at range offset S on each
pulse. Window sample c of pulse p is written to cell c, pulse slot p mod 16, so
each cell holds its 16 newest pulses. For every cell of every pulse the block:

1. forms the 16-point Doppler spectrum of the cell's window;
2. tests the spectral spread and the above-threshold bandwidth against limits
   scaled by the cell's running clutter statistics, once for the window as
   it stands and once for the reduced window, in which the test pulse is
   replaced from its neighbours and, when the test pulse is spiked, a lone
   spiked newer pulse as well;
3. excises the test pulse when the window fails and the reduced window
   passes;
4. refills an excised pulse from an order-4 Burg autoregressive fit of the
   reduced window, by forward and backward prediction, and writes it back into
   the history;
5. filters the repaired window through eight 16-tap complex filters and sends
   the eight results east.

The window is indexed by position n = 0 (oldest pulse) to 15 (newest). The
test pulse is position 11, so every pulse is tested exactly once, four pulses
after it arrives, and it is predicted forward from positions 7 to 10 and
backward from positions 12 to 15.

Numbers are two's complement. A complex sample is 32 bits with I in bits 31:16
and Q in bits 15:0. ``>>>`` is an arithmetic shift right (rounding towards
minus infinity), ``trunc`` rounds towards zero, and ``sat16`` clips to -32768
and 32767. Every sum below is exact. Rounding happens only where a shift,
``trunc`` or ``sat16`` is written, so any order of accumulation gives the same
bits.

Spectrum
~~~~~~~~

The twiddle table holds C[m] = round(16384 cos(2 pi m / 16)) and
S[m] = round(16384 sin(2 pi m / 16)) for m = 0 to 15:

======  ======  ======  ======  ======  ======  ======  ======  ======
m       0       1       2       3       4       5       6       7
C[m]    16384   15137   11585   6270    0       -6270   -11585  -15137
S[m]    0       6270    11585   15137   16384   15137   11585   6270
======  ======  ======  ======  ======  ======  ======  ======  ======

C[m + 8] = -C[m] and S[m + 8] = -S[m]. For window y[n] = (yi[n], yq[n]) and bin
k = 0 to 15, with m = (n k) mod 16:

| Xr[k] = sum over n of ( yi[n] C[m] + yq[n] S[m] )
| Xi[k] = sum over n of ( yq[n] C[m] - yi[n] S[m] )

The reduced spectrum X' is the same transform of the reduced window y',
which the next section defines. It equals X[k] less the sum, over the
positions n where y' differs from y, of (y[n] - y'[n]) W^(n k), so it can be
formed from the full transform. The transform may be split into four-point
groups without changing a bit, because the rounded table keeps
C[m + 4] = -S[m] and S[m + 4] = C[m], so W^(m + 4) = -j W^m exactly; a split
that needs other twiddle identities would not be exact.

For each of the two spectra, bin amplitude and power are

| A[k] = X[k] >>> 16 per component (19 bits signed)
| P[k] = Ar[k]^2 + Ai[k]^2 (37 bits unsigned)

Reduced window
~~~~~~~~~~~~~~

The reduced window y' stands for the window without its spikes. It always
replaces the test pulse. When the test pulse is itself spiked and exactly one
newer pulse (positions 12 to 15) holds a spike, it replaces that pulse too,
because a spike close behind would otherwise keep the reduced window failing
and neither pulse of the pair would be excised. A newer pulse is never
replaced for a clean test pulse, so a spike can't cause the excision of the
clean pulses before it. Nor is one replaced when two or more newer pulses are
spiked, because a lasting rise in power (a steady target, for example) flags
every newer pulse, and replacing them all would excise the rise. Older
positions are never replaced, because a spiked older pulse was excised and
refilled when it was the test pulse.

Position n = 11 to 15 is flagged as spiked (f[n] = 1) when

| log(yi[n]^2 + yq[n]^2) > Lmean + SPIKE_MARGIN

The sample power is exact (32 bits unsigned) and log is the log code of the
next section. Lmean is the cell's statistic read in the same slot, the one that
the band test uses, and the right side is a 17-bit sum. SPIKE_MARGIN is a
constant of the design, derived below. A newer position is replaced when it
and the test pulse are flagged and no other newer position is:

| r[n] = f[11] and f[n] and (f[12] + f[13] + f[14] + f[15] = 1) for n = 12 to 15

At most one of r[12] to r[15] is set.

The reduced window is then formed in this order, per component:

| y'[11] = (y[10] + y[12]) >>> 1 when r[12] = 0
| y'[11] = y[10] when r[12] = 1
| y'[n] = y'[n - 1] for n = 12, 13, 14, 15 in turn, when r[n] = 1
| y'[n] = y[n] for every other position

For example, with positions 11 and 12 flagged, y'[11] = y'[12] = y[10].
With positions 11 and 14 flagged, y'[11] = (y[10] + y[12]) >>> 1 and
y'[14] = y[13]. With positions 11, 12 and 14 flagged, or with 12 and 14
flagged and 11 clean, only y'[11] = (y[10] + y[12]) >>> 1 differs from the
window.

SPIKE_MARGIN sets a flag 10 dB above the mean sample power of a clean window,
and it is derived from the scale of Lmean. Lmean follows Lwin, the log code of
Ptot / 16. The table has a scale of 2^14 and the amplitude is X >>> 16, so
A[k] is a quarter of the plain transform sum over n of y[n] e^(-j 2 pi n k / 16),
and P[k] is a sixteenth of its squared magnitude. By Parseval's theorem the 16
squared magnitudes add up to 16 times the sum of \|y[n]\|^2, so Ptot equals
the sum of \|y[n]\|^2 up to the rounding of the table and the shift, and
Ptot / 16 is the mean sample power of the window. The log code of 16 v is
exactly that of v plus 4096, so the offset K between Lmean and the log code of
the mean sample power of a clean window is 0. The reference model checks
this on clean clutter windows, where the two differ by a few codes. Then

| SPIKE_MARGIN = K + 1024 log2(10) = 0 + 3401.6, rounded to 3402

Because the log code is piecewise linear, the difference of two codes is
within 0.26 dB of the true ratio, so the flag lies 9.7 to 10.3 dB above the
mean. Lmean is a running mean of log powers, which for Gaussian clutter sits
slightly below the log of the mean power, so the threshold is a little under
10 dB above the true mean. The power of a clean sample of Gaussian clutter
exceeds ten times its mean with a probability of e^-10, and a false flag only
copies a clean neighbour into the reduced window.

The flags are formed only in full operation (F = 17), because they need a
seeded Lmean. In the first full window (F = 16) the statistics are not read,
no position is flagged, and the reduced window replaces the test pulse alone,
although its figures reach no output. The full window and the statistics rules
stay as they are, and the statistics of an excised pulse are updated from the
figures of the reduced window. The refill of an excised pulse predicts from
positions 12 to 15 of the same reduced window (section "Autoregressive
refill"), so a replaced spike leaves none of its energy in the refill.

The rule has known limits, and you should expect them in the results:

* A pair is handled only when both of its pulses are flagged. A spike that
  stays under the flag, on either side, is treated as clutter by the other
  pulse's test, and a pair whose first pulse is weaker than 10 dB above the
  mean is excised no better than before the flags were added.
* A held sample matches the clutter only near zero Doppler. Away from it, a
  replaced position widens the reduced spectrum and can keep the reduced
  window failing, so a pair in clutter near half the pulse rate is often
  kept.
* A clean test pulse can still be excised when a newer spike makes the full
  window fail and the mean that replaces the test pulse happens to narrow the
  spectrum enough. No newer position is replaced in that case, so this is as
  rare as before the flags were added.
* Two or more spiked newer pulses turn the replacement off. A burst of three
  or more spiked pulses, or three spikes within five pulses, is therefore
  tested as before the flags were added, and so is a pair beside a clean
  newer sample that is falsely flagged.
* A rise in power of more than 10 dB that stays, such as a steady target
  that appears in the cell or clutter in a cell whose statistics were seeded
  from a window of zeros, flags the test pulse and all four newer pulses once
  its first pulse is the test pulse. None of them is replaced, so the rise is
  tested as before the flags were added and is normally kept. The end of a
  burst, where only the test pulse and one newer pulse are still above the
  flag, is tested as a pair.

Spectral figures
~~~~~~~~~~~~~~~~

For each spectrum:

* Ptot is the sum of P[k] over the 16 bins.
* kpeak is the bin of largest P[k], the lowest index on a tie.
* d(k) = ((k - kpeak + 8) mod 16) - 8, the circular distance from the peak,
  from -8 to 7. Sea clutter centred on any Doppler therefore reads narrow.
* M2 is the sum of P[k] d(k)^2.
* The spread is floor(1024 M2 / Ptot), clipped to 65535, and 0 when Ptot is 0.
  It is the second moment about the peak in bins squared, with 10 fraction
  bits.
* The log code of a value v is 0 for v = 0 and otherwise 1024 e + f, where e
  is the position of the leading one of v and f is the 10 bits of v that follow
  it, truncated (padded with zeros when e < 10). It is a 16-bit piecewise
  linear log2 with 10 fraction bits.
* The window power is Lwin = max(0, log(Ptot) - 4096), which stands for the
  log code of the mean bin power (it differs from log(Ptot >> 4) in the
  fraction bits when Ptot is small).
* The bandwidth count is the number of bins with log(P[k]) > Lmean +
  BAND_OFFSET, both unsigned, compared as a 17-bit sum.
* The window fails when spread > (Smean x WIDTH_SCALE) >> 4 or when the count is
  greater than BAND_LIMIT.

Lmean and Smean are the cell's statistics. WIDTH_SCALE (unsigned, 4 fraction
bits), BAND_OFFSET (log code units) and BAND_LIMIT come from the sweep's
configuration.

Warm-up, decision and statistics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sweep carries a fill count F, the number of sweeps since the count was
last cleared, this one included, held at 17. ``rst_n`` clears it, and so does
a sweep whose S or N differs from the previous sweep's. The history and the
statistics memory hold unknown data at power-up and after a window change, and
F decides what a sweep may use:

======  =====================================================================
F       What the sweep does for each cell
======  =====================================================================
1-15    writes the history only: no test, write-back, statistics or output
16      first full window: writes the statistics from the full spectrum
        (Lmean = Lwin, Smean = max(128, spread)) and sends the outputs; no test
17      full operation, below
======  =====================================================================

In full operation the block tests both spectra against the stored Lmean and
Smean and decides

    spiked = (full window fails) and not (reduced window fails)

    excise = EXCISE_ENABLE and spiked

The status counter SPIKED counts every spiked pulse, whether or not it is
excised. Release 1.0 counted only excised pulses, in EXCISED at the same
address (section "Release 1.1").

The statistics are then updated from the reduced spectrum when the pulse is
excised and from the full spectrum otherwise, with a step shift of 3 when the
pulse is excised or the full window passes and 6 when the full window fails
without an excision:

| Lmean = Lmean + ((Lsrc - Lmean) >>> shift)
| Smean = max(128, Smean + ((Ssrc - Smean) >>> shift))

The differences are 17-bit signed. The slow update of failing windows lets the
statistics follow clutter that has widened for good, and the floor of 128 (an
eighth of a bin squared) keeps the width limit above zero after a window of no
power. The statistics word is Lmean in bits 31:16 and Smean in bits 15:0. The
update happens whether or not EXCISE_ENABLE is set.

Zero power gives a spread of 0 and a count of 0, so the window passes and
nothing is excised.

Autoregressive refill
~~~~~~~~~~~~~~~~~~~~~

The refill is computed for every cell and written back only when the cell is
excised. The fit and the predictions take the window y with positions 12 to 15
from the reduced window: y[n] is replaced by y'[n] wherever r[n] = 1 (section
"Reduced window"). Positions 0 to 10 are never replaced. The fit leaves position
11 out of every error sum, so its timing never depends on the decision or on
the replacements. Errors are complex, 20 bits per component, and start as
f0[n] = b0[n] = y[n]. For stage m = 1 to 4, the sums
run over the set Sm of n with m <= n <= 15 whose span n - m to n does not
contain 11:

| num = sum over Sm of f(m-1)[n] conj(b(m-1)[n-1])
| den = sum over Sm of \|f(m-1)[n]\|^2 + \|b(m-1)[n-1]\|^2
| kr = -trunc(32768 num_r / den), ki = -trunc(32768 num_i / den)

each clipped to -16384 to 16384, and both 0 when den is 0. The reflection
coefficient k(m) = (kr, ki) has 14 fraction bits. Since \|2 num\| <= den, the
clip never acts on a correct divider. For n = m to 15:

| f(m)[n] = f(m-1)[n] + ((k(m) b(m-1)[n-1]) >>> 14)
| b(m)[n] = b(m-1)[n-1] + ((conj(k(m)) f(m-1)[n]) >>> 14)

with the complex product formed exactly and each component shifted. Only the
errors that a later sum uses need to be formed. The predictor follows the
Levinson update, with 14 fraction bits in 20-bit components:

| a(m)[i] = a(m-1)[i] + ((k(m) conj(a(m-1)[m-i])) >>> 14) for i = 1 to m - 1
| a(m)[m] = k(m)

S1 = {1..10, 13..15}, S2 = {2..10, 14, 15}, S3 = {3..10, 15} and S4 = {4..10}.
The refill of position 11 is the mean of the forward and backward predictions:

| Pf = sum for i = 1 to 4 of a(4)[i] y[11 - i]
| Pb = sum for i = 1 to 4 of conj(a(4)[i]) y[11 + i]

where y[12] to y[15] are the replaced samples wherever r[n] = 1, in the sums
and in Pb alike. A replaced position holds a copy of an older sample, so the
bounds below still hold.
| refill = sat16( (-(Pf + Pb)) >>> 15 ) per component

The bounds hold the widths. \|y\| is below 46,341, and each stage at most doubles
an error (\|k\| <= 1) and adds less than 1.5 for the shift, so the errors of
stages 1 to 3, the last that a sum uses, stay below 8 x 46,341 + 11 = 370,739,
inside 20 bits. The errors of stage 4 are never needed. The order-4
coefficients stay under 6 in magnitude, so 20 bits with 14 fraction bits hold
them.

Re-filter
~~~~~~~~~

Filter f (0 to 7) has 16 complex taps h(f)[n], 16-bit I and Q. After any
write-back, for every cell of a warm sweep:

| out(f) = sat16( (sum for n = 0 to 15 of h(f)[n] y[n]) >>> 15 ) per component

Tap n multiplies position n. The eight results leave in filter order, with the
cell index, and cells leave in order.

Pipeline
--------

Slots
~~~~~

Processing runs in slots of L = floor(960 / AR_LANES) cycles, 160 at the
planned six lanes. Three stages work on three cells in each slot, and every
stage reads its cell's whole history from the banks itself:

=====  =====================  ============  =========================================
Stage  Unit                   Cell          Work in the slot
=====  =====================  ============  =========================================
A      spectrum, spike test   c             both spectra, tests, decision, statistics
B      AR interpolator        c - 1         Burg fit, refill, write-back if excised
C      re-filter              c - 2         eight filters, results to the output FIFO
=====  =====================  ============  =========================================

In cycle t of a slot (t = 0 to L - 1) the banks are read in cycle 0 for stage
A, cycle 1 for B and cycle 2 for C, and each read lands in the capture
registers two cycles later (cycles 2, 3 and 4). Stage B's write-back takes a
cycle of its choice between 5 and L - 2. Ingress writes take every cycle that
no read and no write-back uses.
Stage A reads and writes the statistics memory, and stage C reads the
coefficient memory, on their own ports.

A cell is ready for stage A once its sample for the sweep being processed has
been written. A slot starts as soon as the previous one ends (or at once when
the pipeline is idle) if stage A has a ready cell, or stage B or C has a cell
to take over, and, when stage C will have a cell, the output FIFO has room for
eight results. A stage with no cell idles for the slot, so a cell moves from A
to C in exactly two slots whatever the ingress does, and a sweep's last cells
drain without waiting for the next sweep. Cells of different sweeps can share
a slot. The cell and its sweep's context (pulse slot, fill count and test
configuration) travel with the cell from stage to stage. Stage A decides in
slot c and stage B fits the same cell in slot c + 1, so stage A hands over the
decision and the four replacement bits r[12] to r[15] with the cell. Stage B
reads the history itself and applies the bits to the loaded window before it
uses positions 12 to 15.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

Stage A and stage C finish within 110 cycles of their slot start at every lane
count, so they fit the shortest slot (120 cycles at eight lanes). Their
schedules do not depend on the lane count:

=====  =====================================================  ============
Stage  Step                                                   Slot cycles
=====  =====================================================  ============
A      statistics read, window load                           1, 2
A      positions 11 to 15 tested against the spike flag       3 to 11
A      transform, first pass over the bins (power, Ptot,      7 to 49
       peak, counts)
A      second pass over the bins (second moment)              50 to 81
A      two serial dividers (spread), figures                  82 to 101
A      decision held, statistics written                      103, 104
C      64 coefficient reads, two complex products a cycle     5 to 68
C      eighth result pushed, last result at the east port     73, 75
=====  =====================================================  ============

Stage B scales with the lanes. Its sums and error updates go through the lanes,
so their cycles fall as the lanes grow, while its four divides, the Levinson
steps and the predictions take a fixed 64 cycles or so. At six lanes the
operands are read in these cycles:

====================================  ===============
Step                                  Slot cycles
====================================  ===============
window loaded                         3
stage 1: sums, updates                5-13, 27-32
stage 2: sums, updates, Levinson      33-41, 55-60, 61
stage 3: sums, updates, Levinson      62-70, 84-87, 88
stage 4: sums, Levinson               89-94, 108
forward and backward predictions      112, 113
write-back request                    118
====================================  ===============

Each reflection coefficient is ready 14 cycles after its last sum: two cycles
to accumulate, one to resolve the carry-save sums, one to load the divider, 8
radix-4 iterations and a last cycle. The request rises in cycle 136, 118, 118
and 106 at five, six, seven and eight lanes, against limits of L - 3 = 189,
157, 134 and 117.


=======  ====  =============  =================  ===================
Lanes    L     Stage B work   Latency A to out   Pulse rate at N=512
=======  ====  =============  =================  ===================
4        240   ruled out      more than 520      ruled out
5        192   fits           at most 486        1.21 kHz
6        160   fits           at most 422        1.46 kHz
7        137   fits           at most 376        1.70 kHz
8        120   fits           at most 342        1.94 kHz
=======  ====  =============  =================  ===================

Lane count
~~~~~~~~~~

The first synthesis of the whole block, at six lanes, counted 116,869 cells.
After the stages were pipelined for placed timing, synthesis counts these
cells at each lane setting:

=======  ========  ==========  ==============
Lanes    Cells     Registers   Area (um2)
=======  ========  ==========  ==============
5        105,262   10,098      2,747,159
6        114,244   10,496      2,852,844
7        122,961   10,894      2,958,718
8        131,376   11,292      3,058,212
=======  ========  ==========  ==============

The area includes the 1,331,029 um2 of the ten macros. Five lanes come nearest
the estimate of 32,000 instances, but their 192-cycle slot misses the
requirement of one cell per 160 cycles, so ``AR_LANES`` is 6. No lane count
comes near the estimate. Each lane is four 20 x 20 products, about 2,000 cells
each in this library, which has no full-adder cell, so the six lanes alone take
about 52,000 cells, and stage B is 66,000 of the 114,000. The count is also
above the 96,000 that sign-off allows against its planned size of 64,000
cells; that miss is listed as open.

The latency from a cell's stage A read to its last filter output is 2 L plus
stage C's time to its eighth result plus the output register, at most
2 L + 102 cycles without back-pressure. Four lanes give 582 cycles and are not
allowed. A sweep of N cells needs N slots from its first window sample,
plus two slots to drain, and the ingress is always ahead because it writes a
cell every four cycles: (N + 2) L + 40 cycles at any window offset, 82,280
cycles at N = 512 and six lanes against 85,714 cycles between pulses at
1.4 kHz. The 40 cycles cover the ingress path and the output register.

Sweeps and the ingress
~~~~~~~~~~~~~~~~~~~~~~

The ingress counts range samples from the sweep start (range sample 0 is the
sample marked with ``in_sweep``) and writes range samples S to S + N - 1 as
cells 0 to N - 1 of the sweep's pulse slot. It takes its own copy of the
configuration at the sweep start. The next sweep is accepted while the
previous one is processed. Its write to cell c waits, with ``in_ready`` falling
once the ingress FIFO is full, until stage C of the previous sweep has read
cell c, and the overrun counter counts each window sample that had to wait.
Zero-fill writes follow the same rule and are not counted. After a window
that shrinks, the cells beyond the new length still hold the sweep before it,
so the ingress takes a sweep start only once stage C has read every cell of
the sweep two before; this wait is not counted as an overrun.

A sweep start closes an open window: the ingress writes zero to every cell
that the window did not reach, counts a short sweep, and only then takes the
new sweep. After ``rst_n`` the ingress ignores samples until the next sweep
start, and the pulse slot restarts so that the first sweep writes slot 0.

Memories
--------

===================  ================================  =============================  ===============
Instance             Macro                             Word                           Address
===================  ================================  =============================  ===============
history bank b, 0-7  RM_IHPSG13_1P_512x64_c2_bm_bist   31:0 slot 2b, 63:32 slot 2b+1  cell
statistics           RM_IHPSG13_1P_512x32_c2_bm_bist   31:16 Lmean, 15:0 Smean        cell
coefficients         RM_IHPSG13_1P_64x64_c2_bm_bist    31:0 tap 2j, 63:32 tap 2j+1    filter x 8 + j
===================  ================================  =============================  ===============

A single pulse or tap is written with the bit mask. The eight banks are read
together, so one read gives the 512-bit history of a cell, and that vector is
the one bus that feeds all three stages. Position n of a sweep whose newest
pulse is in slot s lies in slot (s + 1 + n) mod 16. The BIST inputs are tied
off and ``A_DLY`` is tied to 1.

The banks' read access at the slow corner is about 6.5 ns, 7.13 ns with the
aged derate, and the capture register's setup is about 0.28 ns, of an 8.08 ns
budget. That leaves 0.67 ns for wire, skew and clock OCV, so every read output
goes straight into a capture register placed at the macro's pins, with no
logic in between, and each SRAM's clock pin is fed from the branch of its
capture registers, arriving no later than the earliest of them. The early
clock also helps hold on the SRAM inputs, whose hold time at the slow corner is
about 1.0 ns on data and mask.

The coefficient memory is clocked whenever stage C runs or a coefficient write
is pending. A write takes the next cycle in which stage C does not read, so
it takes effect at the next word that stage C reads, and a set changed during a
sweep filters some cells with old and new taps. Stop the sweeps to change a
whole set.

Units
-----

=======================  ======================  =====================================================
Unit                     Modules                 Contents
=======================  ======================  =====================================================
Ingress and history      ``ingress``,            west port registers and FIFO, window counting,
                         ``slot_sequencer``,     zero fill, sweep contexts, slot sequencing, the eight
                         ``history``             banks and their capture registers
Spectrum                 ``spectrum``            16-point transform, reduced spectrum, bin powers
Spike test               ``spike_test``          statistics memory, spectral figures with their
                                                 serial dividers, tests, decision, statistics update
AR interpolator          ``ar_interpolator``     ``AR_LANES`` complex multiplier lanes, Burg
                                                 recursion with its divider, Levinson update,
                                                 prediction, write-back request
Re-filter                ``refilter``            coefficient memory, complex multiply-accumulate,
                                                 output FIFO (16 results) and the east port register
Register ring            ``register_ring``       ring node on ``ring_clk``, configuration, status
                                                 snapshot, handshakes to ``clk``
=======================  ======================  =====================================================

SRAMs, clock gates and synchronizers stand behind wrappers (``sram_*``,
``clock_gate``, ``synchronizer``, ``reset_synchronizer``). ``AR_LANES`` is a
parameter of the top, from 5 to 8. A lane is one complex multiplier, four real
products, with its accumulator, so every lane shortens the slot.

Each stage has its own clock gate, enabled for the slots in which the stage has
a cell. The re-filter's east port and output FIFO run on the free clock, and its
coefficient path is enabled while a write is pending. Every clock gate is
``sg13g2_slgcp_1`` with ``scan_en`` on its test input.

Clocks, resets and modes
------------------------

=============  ==========  ==========
Clock          Functional  Scan shift
=============  ==========  ==========
``clk``        8.333 ns    40 ns
``ring_clk``   50 ns       40 ns
=============  ==========  ==========

The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a
handshake whose data is held while it crosses: the configuration copy and the
status snapshot use two-phase (toggle) handshakes that repeat continuously,
and coefficient writes cross through a four-entry FIFO and a two-phase
handshake. ``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring
domain. Each is asserted asynchronously and released through a two-flop
reset synchronizer in its own domain, which ``test_mode`` bypasses. Each side of
a handshake also takes the other domain's reset through a synchronizer of its
own and holds its handshake state in reset with it, so the two sides never
disagree about a transfer. The interface document gives what a reset of one
domain alone does.

========================  ================  ==========================================
Mode                      Clocks            Late cell derate
========================  ================  ==========================================
``func``                  functional        1.05 x 1.04 = 1.092, aged
``func_fresh``            functional        1.05
``shift``                 scan shift        1.092, aged
``shift_fresh``           scan shift        1.05
========================  ================  ==========================================

Early derates are 0.95 on cells and nets, and the late net derate is 1.05, in
every mode. Uncertainty is 250 ps for setup and 50 ps for hold. Every mode is
timed for setup and hold at the slow and the fast corner, and hold is repaired
at both.

Scan is full. Every flip-flop becomes a scan flip-flop after the floorplan, and
chains are stitched by placement: chains 0 to 6 hold the ``clk`` domain and
chain 7 the ring domain, so no chain crosses a clock, and no chain ends on a
synchronizer's first stage.

Timing budgets
--------------

==========================================  ======================================
Path                                        Budget at slow, aged
==========================================  ======================================
register to register                        8.333 - 0.25 = 8.08 ns
SRAM read to capture register               7.13 ns access, 0.28 ns setup, 0.67 ns
                                            for wire, skew and OCV
west input to register, register to         8.333 - 5.4 - 0.25 = 2.68 ns, hold
``in_ready``                                against a minimum input delay of 0
east output, ``out_ready`` to register      8.333 - 3.75 - 0.25 = 4.33 ns
ring ports                                  50 - 20 - 0.25 = 29.75 ns
==========================================  ======================================

The west inputs go straight into registers and ``in_ready`` and every east
output comes straight from a register. Clock insertion delay is at most 3.0 ns
and skew at most 0.6 ns over every sink, SRAM clock pins included. Transitions
are at most 0.8 ns on data and 0.4 ns on clock nets, and hold buffers take
under 8% of the cell area.

Floorplan
---------

Outline
~~~~~~~

The core is sized for 52% utilization, standard cells and macros together, at
an aspect ratio of 3:2 with the long edges north and south. The flow setting
``FLOORPLAN_CELL_AREA`` gives the placed standard-cell area. The RTL is frozen
at this outline. Placement of the frozen RTL (run 4 of the run records)
measured 1,816,619 um2 of standard cells, tap cells included, and the ten
macros take 1,331,028 um2:

=============================  ==================================================
Quantity                       Value
=============================  ==================================================
core area                      (1,816,619 + 1,331,028) / 0.52 = 6,053,167 um2
core width, height             sqrt(1.5 A) and sqrt(A / 1.5), rounded to the
                               0.48 um site and the 3.78 um row: 3013.44 x 2007.18 um
core origin                    (10.08, 11.34) um, the 10 um margin rounded up
                               to the site and row
die                            3033.60 x 2029.86 um, 6.158 mm2
=============================  ==================================================

Rounding leaves the core at 6,048,516 um2, so the measured area fills 52.04%
of it. The architecture's estimate of about 0.72 mm2 of standard cells would
give a core near 2,430 x 1,620 um. The frozen RTL is 2.5 times that, so the
core is 3,013 um wide, and the north and south rows of three banks leave a
gap of about 655 um each instead of about 77 um. Every position below follows
the outline. A later RTL change needs a reason from a report, a review or a
failing test. The outline is now fixed, so such a change keeps
``FLOORPLAN_CELL_AREA`` and the die, and its utilization is measured instead.
The two-spike change of the spike test (design review, finding 12) added
3,134 cells in the synthesis log (117,378 against 114,244, the ten SRAMs
included), and its placement in run 15 fills 52.57% of the core. The sign-off
command counts the standard cells alone (``synth_cells``, 117,368 in run 16).
Release 1.1 adds 336 cells in the synthesis log of its patched copy (117,714),
which only sets the reference for its proofs: its layout keeps release 1.0's
cells and adds 18.

Macro rows
~~~~~~~~~~

A history bank is 784.48 x 191.34 um, the statistics memory 416.64 x 191.34 um
and the coefficient memory 784.48 x 64.36 um. Every macro has its pins on one
long edge: ``R0`` faces them south and ``MX`` north. Each macro has a 10 um
halo, and no standard cell may sit in a gap between macros narrower than two
halos plus 10 um.

==================  ============================  =========  =========================================
Macro               Lower left (um)               Pins face  Placement
==================  ============================  =========  =========================================
bank 0              10.08, 1827.18                south      north row, west end
bank 1              1449.76, 1827.18              south      north row, 4.8 um west of bank 2
bank 2              2239.04, 1827.18              south      north row, east end
bank 3              10.08, 11.34                  north      south row, west end
bank 4              799.36, 11.34                 north      south row, 4.8 um east of bank 3
bank 5              2239.04, 11.34                north      south row, east end
bank 6              20.08, 1074.93                south      west edge, above the ingress channel
bank 7              20.08, 763.59                 north      west edge, below the ingress channel
statistics          1004.56, 1194.93              south      west field, 200 um east of bank 6
                                                             and 120 um above the channel
coefficients        2119.04, 982.75               south      east field, centred at mid-height,
                                                             120 um from the east edge
==================  ============================  =========  =========================================

The north row leaves a 655.20 um gap between banks 0 and 1 for the clock and
test pins, and the south row the same gap between banks 4 and 5 for the ring
pins. The 4.8 um slivers between banks 1 and 2 and between banks 3 and 4 are
blocked. Banks 6 and 7 face each other across the 120 um ingress channel at
mid-height (954.93 to 1074.93 um), which takes the west port. The 560.91 um
between the west pair and each row, and the field east of them, hold the
logic: spectrum and spike test in the west, the AR interpolator in the centre,
the re-filter in the east.

The channel carries every net of banks 6 and 7 and of the west port out of
its east mouth. With the planned 60 um, global routing found about 32 tracks
wanted against 21 in each 7.2 um cell across the mouth, so the channel needs
about 60 x 32 / 21 = 92 um, and 120 um leaves room for the cells placed in
it (run 3 of the run records). Nets between the channel and the fields above
and below the pair also pass round its west ends, so the pair stands 10 um in
from the west core edge, and the statistics memory stands 200 um east of
bank 6 to leave a corridor for the nets that climb from the channel's mouth to
the west field (runs 4 and 5).

Pins
~~~~

Pins stay clear of the macro halos and are ordered by bus.

======  ======================  =======================================================
Edge    Stretch (um)            Pins
======  ======================  =======================================================
north   804.56 to 1439.76       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                ``scan_in``, ``scan_out``
west    964.93 to 1064.93       ``in_data``, ``in_valid``, ``in_sweep``, ``in_ready``
east    212.68 to 1817.18       ``out_data``, ``out_filter``, ``out_cell``,
                                ``out_valid``, ``out_ready``
south   1593.84 to 2229.04      ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``
======  ======================  =======================================================

Signals route on Metal2 to Metal5, with Metal1 for pin access. Pins are on
Metal3 on the west and east edges and on Metal2 on the north and south edges.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

==============  ======================================================================
Layer           Use
==============  ======================================================================
Metal1          rails on every row, 0.44 um
Metal5          straps over each SRAM, 2.0 um at a 40 um pitch, crossing the SRAM's
                Metal4 supply pins and connected up to TopMetal1
TopMetal1       vertical VDD and VSS straps, 2.2 um wide, a pair every 75.6 um,
                connected to the rails by via stacks; these are the block's supply pins
TopMetal2       left to the chip
==============  ======================================================================

The SRAMs' periphery and array supplies join the core supply. The plan has
Metal5 straps across the whole core, crossing the TopMetal1 straps. Metal5
runs parallel to the rails, so a core strap can join only TopMetal1, and the
rails reach TopMetal1 through via stacks at every crossing. Runs 9, 12 and 13
of the run records tried such straps. Placed beside the rails they left 1,604
Metal5 spacing violations against the stacks' pads after detailed routing.
Centred between two rails they made the grid generator drop the stacks of the
other supply next to each strap, which left those rails with no connection
upward (PDN-0179). Either way they cost about 5% of the Metal5 capacity and
changed the drop by less than 0.1 point, so the core keeps Metal5 free for
signals and the clock trunks, and Metal5 straps stand over the SRAMs only.

Static IR drop may be 2.5% of the supply on each rail, 27 mV at the slow
corner's 1.08 V. The first routed layout (run 3 of the run records) drew
about 414 mW at the flow's default activity, 0.38 A at 1.08 V, shared by 40 VDD straps, 9.6 mA each.
A strap is 2003 um long at 0.021 ohm per square, 19.1 ohm in all. Fed only at
its north and south ends under an even load, it drops I R / 8 = 23 mV at its
middle. A rail between two straps drops well under 1 mV, and a via stack
carries about 36 uA through some 42 ohm, 1.5 mV. The worst case is therefore
about 25 mV with feeds only at the edges, and far less where the chip's
TopMetal2 straps cross ours. The flow's analysis of run 3 found 11.9 mV on VDD
and 12.9 mV on VSS. Sign-off of the frozen layout (run 7), with the workload's
activity (66.5 mW) and ideal supplies on every TopMetal1 pin, found 0.06% on
each rail. The block takes 1.5% of the 2.5% on each rail, and the chip's
grid and package the other 1.0%. With the chip's TopMetal2 absent, so that
each TopMetal1 strap is fed only at its two ends, ``make grid-ir`` on the
routed layouts of release 1.0 (run 16) and release 1.1 (run 18), with
sign-off's slow-corner wires, finds 1.35% on VDD and 1.51% on VSS at the
flow's default activity (111 mW in the router's power analysis), just above
the block's share, and 0.74% and 0.69% at the workload's activity (41 mW).
The chip's TopMetal2 straps at a pitch of 1000 um bring both rails to 0.78%
at most at either activity, and the integration notes ask for that pitch.
The 1.44% and 1.47% quoted for run 7 before rested on the routed layout with
wires estimated from the placement, and the 2.58% and 2.36% of the run
records on run 7's placed database, where the clock drives its registers
without a tree and their internal power reads about 3.5 times its routed
value.

Clock tree
~~~~~~~~~~

``clk`` enters at the north edge and reaches about 10,000 sinks. With clusters
of eight and a fanout of eight per buffer, the tree is five levels deep
(8^4 < 10,012 < 8^5). The farthest sink, in the south-east corner, lies about
3.9 mm of Manhattan wire from the pin, which costs about 1.4 ns repeated at
the slow corner (about 0.35 ns a millimetre). Five buffer levels add about
0.9 ns and a clock gate 0.3 ns, so insertion is about 2.6 ns against the
limit of 3.0 ns. The tree builder keeps skew within 0.3 ns, and
routing adds less than 0.1 ns, which leaves the rest of the 0.6 ns limit for
the SRAM clock pins. Each SRAM clock pin hangs on the branch of its capture
registers and arrives 0.1 to 0.4 ns before the earliest of them. On the
layout of run 16, timed on sign-off's slow-corner wires, ``clk`` reaches its
10,120 sinks at 1.723 to 2.152 ns with 0.429 ns of skew, SRAM clock pins
included, and ``ring_clk`` its 494 sinks at 1.120 to 1.169 ns. The worst
clock pin transition is 0.260 ns.

Clock nets above the leaf buffers run on Metal4 and Metal5 at double width and
spacing, and clock transitions stay under 0.4 ns. The router draws a trunk's
pieces next to pins at the layer's own width (tapers), and the repair after
routing widens every trunk piece on Metal4 and Metal5 to the double width.
Where the wide piece would break spacing, the piece moves to its free side or
the neighbouring net is routed again, and a second pass widens and moves what
the router wrote narrow after that, so that no narrow piece is left on those
layers (run 16). Below Metal4 a trunk may only reach a
pin. A stack from a Metal1 pin up to Metal4 needs Metal2 and Metal3 only to
step to the nearest free track of the layer above, and a stack placed over
the pin's own cell finds one within the cell, so no trunk piece below Metal4
may be longer than the row height of 3.78 um.

Verification
------------

The reference model (``model/``) computes this document's function bit for bit
from an input stream and produces the expected east-port stream and status
counters. The self-checking testbench (``tb/``) drives the ports with the
stimulus files that the model's generator writes to ``tests/cases/`` and
compares. The workload run measures the figures ``cycles_per_cell`` (slot
cycles per cell over the sustained part, at most 160) and ``latency_cycles``
(the worst time from a cell's stage A read to its last filter output, at most
520), which it takes at the ports as the interface document describes.

Release 1.1
-----------

Release 1.1 changes two registers that you read over the ring. Register 0x12
becomes SPIKED, which counts every pulse that the test finds spiked in full
operation, with EXCISE_ENABLE set or clear, and ID reads 0x53534B32
(interface document, section "Register map"). Everything else is release
1.0's. Release 1.0 was signed off on its routed layout, so release 1.1 is made
as an engineering change on that layout: the RTL of release 1.0 and its
scripts stay as they are and still rebuild its routed database, and the change
is a patch that a scripted stage lays onto that database.

Patch
~~~~~

``eco/release_1_1_rtl.patch`` changes the RTL in a copy that ``make
eco-sources`` writes to ``build/eco/src``:

* ``spike_test`` forms ``spiked_decision`` beside ``decision`` in the cycle
  that the figures are valid, from the same tests without EXCISE_ENABLE, and
  holds it as ``spiked`` on the free clock until the next slot starts, as it
  holds ``excise``.
* The slot sequencer counts ``spiked`` where it counted ``excise``. The count
  keeps its release 1.0 register names (``count_excised`` and ``excised``), so
  that its registers stay in place.
* The node's ID constant becomes 0x53534B32.

``eco/release_1_1_tests.patch`` points the testbench at the release 1.1 cases
in ``tests/cases/release_1_1``, gives the reset-state bench the new ID and
adds spike test unit vectors. Both new registers are scan flip-flops in the
``clk`` domain, reset by ``rst_n`` through the domain's reset synchronizer:
``spiked_decision`` on the spike test's gated clock and ``spiked`` on the free
``clk``.

Change of the layout
~~~~~~~~~~~~~~~~~~~~

``make eco-layout`` synthesizes the patched copy with release 1.0's settings
and stitches its registers into release 1.0's chains in their order, with
``spiked_decision`` shifted right after ``decision`` in chain 4 and ``spiked``
right after ``excise`` in chain 3. The routed database of release 1.0 then
takes on that netlist: every cell and wire that still serves stays, new cells
go into free sites beside their nets, the touched nets are repaired where the
change breaks a slew or fanout limit, and only they are routed again. Each new
register first lands on the clock leaf of its neighbours, and those leaves
already drive the library's limit of eight sinks, so the stage moves each
register to the nearest leaf net of the same clock root that has room (150 to
190 um away), and the tree keeps its buffers. After detailed routing and
extraction every register data and scan input on a net whose wire changed is
held to the hold margin of the full flow's repair on routed wires (0.25 ns):
a short path gets a delay cell in front of the pin, and the check is made
again once. The trunk pieces that the router narrows are widened again as in
the full flow, the rows are filled, and the flow's own finishing steps write
the database, the netlist, the DEF and the GDS into ``build/eco/results``.
``make eco-equivalence`` proves the changed routed netlist equal to the
patched RTL. The stage writes every cell that it adds, removes, resizes or
moves, and every net whose wire length or segment count changed, to
``5_eco_changes.rpt`` among the flow's reports of the variant ``eco``. The
sign-off command counts rerouted nets by their geometry, which finds more.

The patch bounds the change as below, before the layout is touched. These
bounds are the goals of the release 1.1 sign-off configuration
(``signoff/sea_spike_eco.toml``).

=================  =====  ============================================================
Figure             Bound  Derivation
=================  =====  ============================================================
cells added        20     2 registers; at most 4 gates for the next state of
                          ``spiked_decision``, which shares the tests of ``decision``;
                          2 for the hold of ``spiked``, as for ``excise``; 1 for the
                          count's input; at most 2 gates and a tie for ID bits 0 and 1;
                          up to 8 buffers and delay cells where new loads break a fanout
                          or slew limit and where the new scan order shortens a hold path
                          (the scan and data inputs of the two registers and of their
                          successors in the chains)
cells removed      8      buffers and gates that served only the connections that the
                          patch replaces
cells resized      0      no cell of release 1.0 changes
cells moved        0      new cells go into free sites, and every release 1.0 cell keeps
                          its place
nets rerouted      150    about 60 nets whose pins change (four for each added cell and
                          the nets of the rewired pins), and as many neighbours again that
                          the detailed router and the trunk widening move to fit them in
=================  =====  ============================================================

The start of ``[frozen]`` is release 1.0's routed DEF, and the configuration
keeps the ports, the pins and their order, and the outline, which chip
integration and both neighbours build on. It also keeps the placement, so that
every path that the change does not touch keeps its signed-off timing, and the
clock tree, whose insertion delay and skew the west neighbour's budget
assumes. The exceptions are the two buffers that the change removes, which
padded scan paths that the new chain order replaces (``excise`` to
``replace[2]`` and ``decision`` to the next register of chain 4), and the two
new registers, which join the tree at leaves with room. The logic and the wires of the touched nets are
not kept, because they are the change.

Release 1.0 stays buildable: ``make signoff-1.0`` runs its own sign-off
configuration, ``signoff/sea_spike.toml``, on its routed layout, and ``make
signoff`` rebuilds that layout, applies the change and signs off release 1.1.
