Sea-spike blanker and excision filter: specification
=====================================================

The block removes sea spikes from the slow-time history of up to 512 range
cells and passes the cleaned history through a bank of Doppler filters. It is
one flat level, ``sea_spike``, on IHP SG13G2. The processing clock ``clk`` runs
at 133.33 MHz (7.5 ns) from release 3.0, and at 120 MHz, four times the 30 MHz
complex sample rate, in the releases before it. The register ring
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
this on clean clutter windows, where the two differ by a few codes above a
mean sample power of about 10^4. Below it, A = X >>> 16 keeps few bits of a
weak window and Lwin reads high: over 2,000 windows of Gaussian clutter at
each power (``model/lwin_offset.py``, seed 2026) the difference is 4 codes rms
at 10^4, 14 at 10^3, 44 at 10^2 and 161 at 10, so the flag lies up to about
0.5 dB further above the mean at 10^2 and more below it. Then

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
1-15    writes the history only: no test, write-back, statistics or output;
        each cell still takes its slot, one slot a cell, which sets the
        warm-up time and lets OVERRUNS count during warm-up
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
A, cycle 2 for B and cycle 4 for C, and stay idle in cycles 1, 3 and 5. Each
read is captured on the second clock edge after the one that takes it, so the
windows stand in the capture registers from cycles 3, 5 and 7 (section
"Release 3.0" gives the reason and the schedule). Stage B's write-back takes a
cycle of its choice between 6 and L - 2. Ingress writes take every cycle from
6 on that the write-back does not use.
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
A      statistics read, window load                           1, 3
A      positions 11 to 15 tested against the spike flag       3 to 11
A      transform, first pass over the bins (power, Ptot,      7 to 49
       peak, counts)
A      second pass over the bins (second moment)              50 to 81
A      two serial dividers (spread), figures                  82 to 101
A      decision held, statistics written                      104, 105
C      64 coefficient reads, two complex products a cycle     8 to 71
C      eighth result pushed, last result at the east port     76, 78
=====  =====================================================  ============

Stage B scales with the lanes. Its sums and error updates go through the lanes,
so their cycles fall as the lanes grow, while its four divides, the Levinson
steps and the predictions take a fixed 64 cycles or so. At six lanes the
operands are read in these cycles, two cycles later than in release 2.1,
whose window was loaded in cycle 3:

====================================  ===============
Step                                  Slot cycles
====================================  ===============
window loaded                         5
stage 1: sums, updates                7-15, 29-34
stage 2: sums, updates, Levinson      35-43, 57-62, 63
stage 3: sums, updates, Levinson      64-72, 86-89, 90
stage 4: sums, Levinson               91-96, 110
forward and backward predictions      114, 115
write-back request                    120
====================================  ===============

Each reflection coefficient is ready 14 cycles after its last sum is read: the
read, two cycles to accumulate, one to resolve the carry-save sums, one to load
the divider, 8 radix-4 iterations and a last cycle. The request rises in cycle 138, 120, 120
and 108 at five, six, seven and eight lanes, against limits of L - 3 = 189,
157, 134 and 117.


=======  ====  =============  =================  ===================
Lanes    L     Stage B work   Latency A to out   Pulse rate, 7.5 ns
=======  ====  =============  =================  ===================
4        240   ruled out      more than 520      ruled out
5        192   fits           at most 489        1.35 kHz
6        160   fits           at most 425        1.62 kHz
7        137   fits           at most 379        1.89 kHz
8        120   fits           at most 345        2.16 kHz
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
2 L + 105 cycles without back-pressure. Four lanes give 585 cycles and are not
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
aged derate, and the capture register's setup is about 0.28 ns. Up to release
2.1 that left 0.67 ns of the 8.08 ns budget for wire, skew and clock OCV. From
release 3.0 the banks and the statistics memory are read over two cycles and
the coefficient memory over one (section "Release 3.0"). Every read output
goes into a capture register placed at the macro's pins, through nothing but
the capture register's own load multiplexer, and each SRAM's clock pin is fed
from the branch of its capture registers, arriving no later than the earliest
of them. The early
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
``clk``        7.5 ns      40 ns
``ring_clk``   50 ns       40 ns
=============  ==========  ==========

The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a
handshake whose data is held while it crosses: the configuration copy and the
status snapshot use two-phase (toggle) handshakes that repeat continuously,
and coefficient writes cross through a four-entry FIFO and a two-phase
handshake. ``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring
domain. Each is asserted asynchronously and released through a two-flop
reset synchronizer, which ``test_mode`` bypasses. A domain's reset clears only
that domain's registers at once. The handshakes follow these rules:

- The sender loads its data (the held copy, or the FIFO's head entry) only on
  the edge that toggles its request, and toggles only when the last toggle has
  been acknowledged. Its own reset leaves the request, the held copy and the
  head entry as they are, so a transfer in flight stays whole until the
  receiver has loaded it or dropped it.
- The request is cleared only by the receiver's reset, which a third and a
  fourth reset synchronizer release on the sender's clock (``rst_n`` on
  ``ring_clk`` and ``ring_rst_n`` on ``clk``). It falls when the receiver's
  reset falls, and the receiver takes that level as its acknowledge when it
  leaves reset.
- The toggle synchronizers have no reset.
- The receiver sees the sender's reset through a plain two-flop synchronizer,
  so it acts on its own clock edges. The ring side sees the ``clk`` reset as
  released on ``ring_clk``, which lasts at least two ``ring_clk`` edges, so a
  short pulse on ``rst_n`` is always seen.
- The receiver registers its decision to take a transfer and loads a cycle
  later, and only if the sender is still seen out of reset.
- While the sender is seen in reset, and for the two cycles after its own
  reset, the receiver sets its acknowledge to the synchronized request and
  takes nothing. A transfer in flight then is dropped, and a toggle made by a
  reset is never taken.
- The status snapshot clears while the ``clk`` side is seen in reset. The
  coefficient FIFO empties and refuses writes while the ``clk`` side is seen
  in reset, and after either reset it refuses writes until a write still in
  flight has been taken or dropped.

These rules keep every transfer whole at the rated clocks. Two cases remain
at other clock ratios. On the first edge after its own reset a receiver can
still see, one edge late, the request level from before that reset, copy it
and send back a stray acknowledge. Where the two clocks are within about
five times of each other, that stray acknowledge can reach the sender after
it has toggled again, and the sender then reloads a copy in flight. Where
the ``clk`` period is longer than about two ``ring_clk`` periods, a ring reset
released on ``ring_clk`` can end between two ``clk`` edges, and the ``clk``
side then never sees it and can load a torn configuration copy or take a
coefficient write twice. Neither case occurs at 7.5 and 50 ns, where the receiver's
stray acknowledge settles before the sender's request leaves reset and the
ring reset lasts at least 50 ns.

A reset that falls just before a sender's clock edge can leave registers that
sample on that edge with bits from before and after the fall. The held copy
can take such a word only on an edge that also sends it, and the receiver
drops that transfer, because it sees the reset before it loads. The FIFO's
head entry is written only while no write is in flight, so the count that the
reset clears cannot steer a write into it.

The interface document gives what a reset of one domain alone does.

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
synchronizer's first stage. The capture flip-flops of the memories are
ordered at their memory pins, where capture placement puts them after the
chains are stitched.

Timing budgets
--------------

==========================================  ======================================
Path                                        Budget at slow, aged
==========================================  ======================================
register to register                        7.5 - 0.25 = 7.25 ns
bank or statistics read to capture          two cycles: 15.0 - 0.25 = 14.75 ns
register                                    against 7.13 ns access, 0.28 ns setup
coefficient read to capture register        one cycle: 7.25 ns against about
                                            5.73 ns access and 0.30 ns setup
west input to register, register to         7.5 - 5.4 - 0.25 = 1.85 ns, hold
``in_ready``                                against a minimum input delay of 0
east output, ``out_ready`` to register      7.5 - 3.75 - 0.25 = 3.5 ns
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
bank 6              90.08, 1515.84                north      under bank 0, across a 120 um channel
bank 7              90.08, 322.68                 south      over bank 3, across a 120 um channel
statistics          994.56, 1314.93               north      west field, 300 um above mid-height
coefficients        2119.04, 982.75               south      east field, centred at mid-height,
                                                             120 um from the east edge
==================  ============================  =========  =========================================

The north row leaves a 655.20 um gap between banks 0 and 1 for the clock and
test pins, and the south row the same gap between banks 4 and 5 for the ring
pins. The 4.8 um slivers between banks 1 and 2 and between banks 3 and 4 are
blocked. Banks 6 and 7 pair with banks 0 and 3 in the west corners, each pair
facing across a 120 um channel, 80 um in from the west core edge, so that the
west field is whole between the pairs and the west pins open straight into
it. The field holds the logic: spectrum and spike test in the north, the AR
interpolator in the west and centre, the re-filter in the east. A soft
placement blockage covers each channel across the full width of bank 6 or 7,
because the channel carries the two banks' buses on Metal3 and Metal5 and
logic placed in it, or in front of bank 6 or 7 past the end of bank 0 or 3,
takes their tracks. Capture placement still fills the rows at the banks'
pins. Releases 1.0
and 1.1 stood banks 6 and 7 at mid-height on the west edge, facing each other
across an ingress channel that took the west pins, and section "Release 2.0"
gives the reason for the move and the runs that chose the sizes.

Pins
~~~~

Pins stay clear of the macro halos and are ordered by bus. From release 2.0
every signal pin is placed at its shape in release 1.1's abstract, so the
stretches below are those of the pins themselves on the west edge.

======  ======================  =======================================================
Edge    Stretch (um)            Pins
======  ======================  =======================================================
north   804.56 to 1439.76       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                ``scan_in``, ``scan_out``
west    1036.04 to 1064.80      ``in_data``, ``in_valid``, ``in_sweep``, ``in_ready``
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
TopMetal1       vertical VDD and VSS straps, 10.0 um wide, a pair every 75.6 um,
                connected to the rails by via stacks 2.2 um wide; these are the
                block's supply pins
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

The RTL patch of release 1.1 (``eco/release_1_1_rtl.patch`` in commit
86e8cdd), which ``make eco-sources`` applied to a copy in ``build/eco/src``,
made these changes. Release 2.0 took both patches into the sources, so the
head of the repository holds release 1.1's RTL and tests directly:

* ``spike_test`` forms ``spiked_decision`` beside ``decision`` in the cycle
  that the figures are valid, from the same tests without EXCISE_ENABLE, and
  holds it as ``spiked`` on the free clock until the next slot starts, as it
  holds ``excise``.
* The slot sequencer counts ``spiked`` where it counted ``excise``. The count
  keeps its release 1.0 register names (``count_excised`` and ``excised``), so
  that its registers stay in place.
* The node's ID constant becomes 0x53534B32.

The test patch pointed the testbench at the release 1.1 cases, gave the
reset-state bench the new ID and added spike test unit vectors. Release 1.1's
cases are now the top-level cases, and release 1.0's stand in
``tests/cases/release_1_0``. Both new registers are scan flip-flops in the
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

Releases 1.0 and 1.1 stay buildable from their release commits: in a
checkout of commit 6cec3da, ``make signoff`` rebuilds and signs off release
1.0, and in a checkout of commit 86e8cdd, ``make signoff`` rebuilds release
1.0's layout, applies the change and signs off release 1.1 (``make
signoff-1.0`` there signs off release 1.0 alone). ``make release-build
RELEASE=1.0`` or ``RELEASE=1.1`` at the head checks the release commit out into
a folder of its own and runs that command there.

Release 2.0
-----------

Release 2.0 lays release 1.1's function out again, from synthesis to GDS, in
the same die and with the same signal pins. The RTL is release 1.1's and is
not changed. The new layout closes what the released layout of release 1.1
left open: the drop of the grid when it is fed only at the ends of its
straps, the overflow of global routing west of banks 6 and 7, the router's
wiring faults after the trunk widening, the absence of spare cells and a hold
margin on routed wires that was set by hand. The run records number the trial
runs of this plan from 21.

Pins and outline
~~~~~~~~~~~~~~~~

The die is 3033.60 x 2029.86 um as before. The pin placement reads every
signal pin's layer and rectangle from release 1.1's abstract
(``views/release_1_1/sea_spike.lef``) and places the pin there, so no pin
moves and the order along each edge is kept. ``make check-pins`` compares
every signal pin of the new abstract with release 1.1's and fails on any
difference. Only the TopMetal1 supply pins and the obstructions may differ.

Power grid
~~~~~~~~~~

Fed only at both ends, a TopMetal1 strap under an even load drops I R / 8 at
its middle (section "Power grid and IR drop"). Release 1.1's straps were
2.2 um wide, 19.1 ohm each. Release 2.0 widens them to 10.0 um at the same
75.6 um pitch of a VDD and VSS pair, with their centres where release 1.1 had
them:

==============================  ==================================================
Quantity                        Value
==============================  ==================================================
strap width                     10.0 um (``GRID_STRAP_WIDTH``)
strap resistance                2003 um x 0.021 ohm / 10.0 um = 4.2 ohm
TopMetal1 density               80 x 10.0 x 2007.6 um2 over the die, 26.1%, within
                                the kit's 25% to 70% (rules TM1.c and TM1.d)
TopMetal1 space                 27.8 um between straps, above the 1.64 um of TM1.b
via stacks to the rails         2.2 um wide, as in release 1.1
==============================  ==================================================

The width is set by the kit's density rule rather than by the drop. The
block's TopMetal1 is its straps alone, and at 2.2 um they cover 5.7% of the
die, far below the 25% that rule TM1.c asks of every layout. 10 um is the
narrowest round width above 9.59 um, the width at which 80 straps of 2007.6 um
cover 25% of the die (6,157,783 um2). ``make check-density`` measures the density on the GDS as the
kit's density deck counts it (drawing and fill shapes over the die).

A strap 10 um wide would make the grid generator's via stacks to the Metal1
rails 10 um wide too, and every stack takes the Metal2 to Metal4 tracks
across it. A trial with such stacks (run 23) raised the overflow of global
routing from 2,616 to 4,516 tracks. The grid is therefore drawn with 2.2 um
straps, whose stacks are 2.2 um wide as before, and ``flow/pdn_straps.tcl``
then widens only the TopMetal1 metal and the supply pins about their centres.
Core Metal5 straps do not help: Metal5 runs parallel to the rails, so a core
strap joins only TopMetal1 and carries almost no current, and runs 9, 12 and
13 found them costly (section "Power grid and IR drop").

The strap's share of the drop is smaller than its resistance suggests. With a
feed every 50 um along each strap, which takes the straps nearly out of the
path, the layout of run 36 still dropped 2.86% where it dropped 4.05% fed at
the ends, so about 70% of the end-fed drop lies in the rails, the stacks and
the memory straps, and widening the straps removes most of the rest. The
rail and stack model of section "Power grid and IR drop" accounts for only a
few millivolts of the 31 mV left with dense feeds, so the cause of that part
is not known, and it is listed among the weaknesses.

The flow's default activity (0.1 a clock period at every input) needs one
correction. The timer's power analysis does not follow the constraints' case
analysis, so ``scan_en`` toggles with a duty of one half, and every scan
flip-flop takes its chain neighbour's value half the time. The power then
follows the order of the chains, which placement sets: 111 mW for release
1.1, but 404 mW (run 28) and 356 mW (run 36) for two layouts of the same
netlist in this plan. ``make grid-ir`` therefore holds ``scan_en`` and
``test_mode`` low at the default activity, as every functional mode does,
and the workload's activity comes from sign-off's simulation.

Scan shift has an activity of its own. The simulator shifts random data
through every chain of the final netlist at once, on both clocks at the 40 ns
shift period, with ``scan_en`` and ``test_mode`` high and the SRAMs started
from random contents. Each flip-flop then toggles at half of the shifts, which
is the usual worst case of shift power. ``make grid-ir-shift`` gives every pin
of the routed layout the transitions a second and the duty of its net in that
run and analyses the grid in the ``shift`` mode of the constraints.

The drop is judged against the block's share of 1.5% on each rail at all three
activities, with sign-off's slow-corner wires:

=====================================  ==========  =========  =========
Layout and activity                    Power       VDD        VSS
=====================================  ==========  =========  =========
release 1.1, default with scan_en      110.9 mW    1.35%      1.51%
release 1.1, default, scan_en low      70.5 mW     1.11%      1.22%
=====================================  ==========  =========  =========

The figures of release 2.0 are in the run records (run 43) and the
integration notes. Sign-off's drop with every TopMetal1 pin fed must stay
within 2.5%.

West field
~~~~~~~~~~

Global routing of release 1.1 left 2,616 tracks of overflow, three quarters of
it vertical on Metal2 in the three columns of global-routing cells west of
banks 6 and 7 (x below 21.6 um). The nets there run from buffers north of
bank 6 to gates south of bank 7, about 560 um apart. Most carry the ingress
write data (``u_ingress.write_data``), whose registers stand north of bank 6
and whose multiplexers for banks 3, 4 and 7 stand south of bank 7, and the
rest belong to the AR interpolator, which fills the west field on both sides.
Banks 6 and 7 and their channel form a wall 785 um wide and 502 um high from
the west edge into the field, and no layer below Metal5 crosses a macro, so
every net between the field north of the wall and the field south of it
passes round the wall's west end, through the 10 um corridor, or round its
east end, 800 um away. Runs 8 to 14 moved those nets but kept the wall.
Widening the corridor to 120 and 60 um (runs 21 and 22) drew more of the
field's traffic through the ingress channel and the gap between bank 6 and
the statistics memory, and raised the overflow to 9,658 and 8,630 tracks.

Release 2.0 takes the wall out of the field. Bank 6 stands under bank 0 and
bank 7 over bank 3, each facing its partner across a channel of its own
(``MEMORY_CHANNEL``, 120 um, as the ingress channel had). The two pairs fill
the north-west and south-west corners, and the west field is whole from
y 524 to 1506 um. The west pins stay at mid-height on the west edge and now
open straight into the field.

=====================================  ==============  ==========================================
Floorplan (runs of the run records)    Overflow        Tightest place
=====================================  ==============  ==========================================
release 1.1 (run 19)                   2,616           west of bank 7
pairs at the west core edge (run 27)   792             west ends of the pairs, in the die margin
pairs 40 um in (run 29)                895             field
pairs 80 um in (run 28)                157             round the statistics memory
and the statistics memory turned to    49              AR interpolator at the die's centre
face north, 120 um higher (run 35)
and the spare cell groups (run 38)     13              AR interpolator at the die's centre
and global routing without timing      11              AR interpolator at the die's centre
weights (runs 40 to 45)
=====================================  ==============  ==========================================

The overflow in the table is that of the first global routing. The
incremental routing after the timing and power repairs of the same stage
raises the last one to 19 tracks on 19 edges (run 45), one track each with
free tracks left, 13 of them at the die's centre, and detailed routing starts
from those guides and ends with no violation.

With no inset the nets of each channel that come from the west part of the
field entered it round the bank's west end, through the die's 10 um margin,
so banks 6 and 7 stand 80 um in from the west core edge
(``MEMORY_PAIR_INSET``), which opens that way into the channel. The statistics
memory then stood in the traffic between the AR interpolator below it and the
spike test above, with its pins and capture registers facing the
interpolator. It now faces north to the spike test, 300 um above mid-height
(``STATISTICS_RISE``), and leaves room below it.

The west port's registers no longer need a channel, but without a placement
region they drifted towards the banks they write, 1.5 mm from their pins
(run 24), which would spend about 0.5 ns of the port's 2.68 ns on wire. A region 250 um
square at the west core edge, centred on the pins, holds the registers of
``u_west_port`` (``WEST_PORT_REGION``).

==================  ===================  =========  ==========================================
Macro               Lower left (um)      Pins face  Placement
==================  ===================  =========  ==========================================
bank 6              90.08, 1515.84       north      under bank 0, across a 120 um channel,
                                                    80 um in from the west core edge
bank 7              90.08, 322.68        south      over bank 3, across a 120 um channel,
                                                    80 um in from the west core edge
statistics          994.56, 1314.93      north      west field, 200 um east of a bank width,
                                                    300 um above mid-height
==================  ===================  =========  ==========================================

Every other macro keeps its place.

Spare cells
~~~~~~~~~~~

From release 2.0 the core carries groups of spare gates and scan flip-flops,
so that a fault found after tape-out can be fixed in the metal layers alone.
``flow/spare_cells.tcl`` adds them right after global placement, and detailed
placement then legalizes them with every other cell. The script finds each
unit's registers by their hierarchical names, lays the groups on a grid over
the units, checks that every register has a group within reach, and writes
the groups to ``spare_cells.rpt`` among the placement reports (name, unit and
lower-left corner in um).

A group holds two flip-flops, eight gates and its own tie cells:

======================  =====  ==============================================
Cell                    Count  Use in a change
======================  =====  ==============================================
``sg13g2_sdfrbpq_1``    2      a new register, of the same scan flip-flop with
                               asynchronous reset as every register of the
                               design
``sg13g2_nand2_1``      2      any function, together with the NOR gates and
                               inverters
``sg13g2_nor2_1``       2
``sg13g2_inv_1``        2      inversions, and the polarity of a new term
``sg13g2_mux2_1``       1      a hold or load enable in front of a new register,
                               or a changed select
``sg13g2_xor2_1``       1      a compare or parity bit, or a controlled inversion
``sg13g2_a21oi_1``      1      an AND-OR term in one cell, the most common form
                               of a changed condition
``sg13g2_buf_2``        1      the drive for a long wire of the change
``sg13g2_tielo``        3      ties, at most eight pins each
``sg13g2_tiehi``        1
======================  =====  ==============================================

The gates are the smallest of the kit, since a change of a few terms needs
two-input functions far more often than strength. Two flip-flops per group let
a change add a register and its enable stage, or two bits of a counter, from
one place.

Count and placement
^^^^^^^^^^^^^^^^^^^

The spare gates and flip-flops make up about 1% of the standard-cell
instances, tie and tap cells aside. The script counts the instances when it
runs, sizes the whole set from that figure and shares it among the units in
proportion to their registers. It stops if the final count lies outside 0.8%
to 1.3%. On the global placement of run 38 it counted 117,587 instances and
laid these groups of 12 gates and flip-flops:

======================  =========  ==========  ===========  ======
Unit                    Registers  Groups by   Groups for   Groups
                                   registers   reach
======================  =========  ==========  ===========  ======
ingress and history     1,183      11          5            16
spectrum                1,736      16                       16
spike test              630        6                        6
AR interpolator         4,476      41          8            49
re-filter               1,889      17          1            18
register ring           688        6           1            7
total                   10,602     97          15           112
======================  =========  ==========  ===========  ======

The four registers of the two reset synchronizers belong to no unit, and are
covered like all others. The 112 groups hold 1,344 gates and flip-flops
(1.14% of the instances) and 448 tie cells, 1,792 cells and 27,637 um2 in
all, which adds 0.46 points to the placed utilization. The utilization check
holds the design's own cells to the 52% of the RTL freeze and reports the
figure with the spare cells beside it.

A group is 33.6 um wide and two rows high. The flip-flops fill the lower row,
and the gates and ties the row above. Its place is the centre of a bin of a
square grid of 200 um pitch, laid from the core's lower-left corner. A unit
takes the free bin centres that hold most of its registers, and where its
registers fill fewer bins than it has groups, its grid is halved (the register
ring's groups lie on a 100 um grid). A place is free when both rows exist
under the whole group and it clears every macro with its 10 um halo, every
placement blockage and every group already placed.

Reach
^^^^^

Every register must lie within 200 um, Manhattan, of a group's centre. The
script measures this after it has laid the groups by unit, adds a group next
to the farthest register that is out of reach until none is, and stops if it
finds no free place for one. The distance is Manhattan because the wires of
a change are.

The pitch follows from the count. The core has about 4.5 mm2 outside the
macros, their halos and the blockages, so the 98 groups that 1% makes give
each about 45,900 um2, a square of about 214 um. A group at a bin's centre lies within
half a pitch in x plus half a pitch in y of every point of its bin, which
makes the reach equal to the pitch, so the 200 um grid is the finest that
1% can fill. 200 um of Metal2 or Metal3 is about 42 fF, so a spare gate
that drives a route of the full reach sees about 50 fF with its load. At the
slow corner from a 0.3 ns input edge the inverter and the NAND gate switch
that in 0.35 to 0.49 ns, within the 0.8 ns limit on data transitions, but the
NOR, XOR and AND-OR gates take 0.66 to 0.68 ns, and 0.90 to 0.92 ns at 70 fF.
A change that drives more than about 150 um from those gates must put the
group's ``sg13g2_buf_2`` in front of the wire (0.23 ns at 70 fF), and a group
has one. A net that a change taps gains about 45 fF and one pin, and its
driver cannot be resized in metal, so a tapped net whose driver is already at
the library's fanout of eight needs the buffer too. A spare input also takes
at most about 240 um of wire (213 um into the buffer's input) before it
breaks the kit's antenna rule, which sums the metal of every layer that is
joined to the gate before the route reaches a driver, against 200 times the
gate's area. A longer route must reach a driver's side, or an upper layer
that is drawn later, within that length, which stays a metal change.

In run 38 the farthest register lay 199.4 um from a group as placed. The
groups are left movable, so detailed placement may shift them by a few um
after the reach is measured, and the reach is not measured again there.

Ties, clocks and scan
^^^^^^^^^^^^^^^^^^^^^

Every input of a spare cell is tied, and every output is left open:

=====================================  =======================================
Pin                                    Connection
=====================================  =======================================
flip-flop ``D``, ``SCD``, ``SCE``      tie-low
flip-flop ``RESET_B``                  tie-high
flip-flop ``CLK``                      the net of the ``clk`` port, before the
                                       clock tree
gate inputs                            tie-low, except the buffer's input
every output                           open
=====================================  =======================================

Each tie cell drives at most eight pins, the library's default fanout limit,
so a group has three tie-low cells for its 24 low pins. The buffer's input
goes to the tie-high cell, which drives only the two resets, to avoid a fourth
tie-low cell for a single pin. Every tie cell drives a net of its own.

The spare flip-flops are clocked from the root of ``clk`` because the
sign-off check that nothing is unconstrained fails on a register clock pin
without a clock. With the clock pins left open, the timer reports every spare
flip-flop as an unclocked register. The tree builder takes the spare
flip-flops as sinks like any other register, which costs 224 more sinks
(10,346 in run 38), some clock wire and clock power, and a little insertion
delay: the tree of run 38 reached its sinks at 1.977 to 2.421 ns at the flow's
slow corner, against the 3.0 ns limit.

The spare flip-flops are on no scan chain, and ``SCE`` tied low keeps them in
functional mode. The floorplan check leaves ``spare_*`` flip-flops out of its
scan enable and chain counts, and the scan shift simulation must leave them
out in the same way. Every spare instance and tie net is marked don't-touch,
so that no repair step resizes, buffers or removes it.

Names
^^^^^

Every cell and net that the script creates matches ``spare_*``:

======================================  ======================================
Object                                  Name
======================================  ======================================
cell                                    ``spare_<unit>_<group>_<role><n>``,
                                        for example
                                        ``spare_ar_interpolator_12_nand1``
tie-low net                             ``spare_<unit>_<group>_tie0_<n>``
tie-high net                            ``spare_<unit>_<group>_tie1_0``
======================================  ======================================

The unit is one of ``ingress_history``, ``spectrum``, ``spike_test``,
``ar_interpolator``, ``refilter`` and ``register_ring``. Groups are numbered
from 0 within each unit, and the roles are ``flop``, ``nand``, ``nor``,
``inv``, ``mux``, ``xor``, ``aoi``, ``buf``, ``tielo`` and ``tiehi``. A later
change's ``[frozen]`` table can therefore name all spares with the one pattern
``spare_*``. The sign-off structure check finds nothing to list among the
spares, because their outputs are open rather than constant and every input
is driven, so the configuration needs no ``[[allow]]`` entry for them. An
entry that names ``spare_*`` makes the check fail, because it matches no
finding.

Example of a metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Suppose that a change adds a register ``hold_flag`` to the spike test that
loads ``a & ~b`` every cycle from two existing nets ``a`` and ``b``. You would
take the group nearest both nets, say ``spare_spike_test_2``, from
``spare_cells.rpt``, and build the term from an inverter and a NOR gate, since
``~(~a | b)`` equals ``a & ~b``:

==============================  =========================================  ===================================
Pin                             Before                                     After
==============================  =========================================  ===================================
``spare_spike_test_2_inv0/A``   ``spare_spike_test_2_tie0_*``              ``a``
``spare_spike_test_2_nor0/A``   ``spare_spike_test_2_tie0_*``              ``spare_spike_test_2_inv0/Y``
``spare_spike_test_2_nor0/B``   ``spare_spike_test_2_tie0_*``              ``b``
``spare_spike_test_2_flop0/D``  ``spare_spike_test_2_tie0_*``              ``spare_spike_test_2_nor0/Y``
``spare_spike_test_2_flop0/Q``  open                                       the register's loads
==============================  =========================================  ===================================

The change script lifts the don't-touch mark of the three cells and of their
tie nets first, because the database refuses to rewire a pin of a
don't-touch instance or to disconnect a pin from a don't-touch net, and it
sets both marks again at the end. It
then disconnects the four inputs from their tie nets, connects the new nets,
and routes only the touched nets: the tie nets, whose wires to the four pins
are removed, and the nets of ``a``, ``b``, ``hold_flag`` and the two new
internal nets. The tie cells stay in place and keep driving the other pins of
their nets. No cell is added, moved or resized, so the base layers stay as
they are and only Metal1 to Metal5 and their vias change.

The flip-flop's clock needs no work. Its ``CLK`` pin is already a sink of a
leaf of the ``clk`` tree (the tree builder moves the spare clock pins from
the root net onto its leaves, as it does every sink), so the register is
timed with the same insertion delay as the functional registers of that
leaf. The register ring's groups are clocked from ``ring_clk`` in the same
way, because most of the ring runs on it. A new register in the ring's
``clk`` logic must take a group of another unit. Its reset also stays as it
is, tied high, unless the new register must reset with its domain. In that
case ``RESET_B`` moves to the domain's reset net, which is one more cut and
one more connection. The flip-flop stays off the scan chains with ``SCD`` and
``SCE`` tied low, so the chains, their lengths and their order are unchanged,
and the new register is not tested by scan, which the requirement of full
scan does not allow for long. A change can stitch it in with metal alone, by
tying ``SCE`` to ``scan_en`` and cutting one chain to pass through ``SCD`` and
``Q``, at the cost of one more register in that chain and new scan patterns.
The change's sign-off
configuration keeps the placement and the base layers in its ``[frozen]``
table. It needs no exception for the spares: the kept items are the cells,
their places, the fill and the clock tree's cells and sinks, and a change of
connections is none of them, so release 2.1's ``except`` list is empty.

Router database
~~~~~~~~~~~~~~~

The router writes every trunk segment and via as a wire path of its own,
which joins its neighbours only where their end points meet. Release 1.0's
trunk widening moved a widened piece to its free side without its joints, and
its second pass left a Metal5 jog of ``memory_clock_8``, the clock of the
coefficient memory, 0.1 um beside the pieces that it joined. The metal still
overlapped, so the rule check, sign-off's routing check and LVS passed, but
the router's own wiring check counts 19 faults on that net (one open, 17 dead
ends and one joint by metal alone) in the databases of releases 1.0 and 1.1.
The widening now takes the joints along: a neighbouring piece across the move
is stretched or shortened to the new end, a piece in line with the moved one
moves too, and so does a via between Metal4 and Metal5 with the pieces on its
other layer. A move that would reach a via to another layer or more than
eight joints is not tried, and where no other move clears the spacing, the
neighbouring signal net is routed again. The routing stage stops when the
router's wiring check finds any fault on any net, and ``make wiring-check``
runs the same check on the final database.

Hold margin on routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing the flow extracts the wires and pads every hold path
until it shows ``ROUTED_HOLD_MARGIN`` of slack at both corners. Sign-off times
hold on its own extraction, which reads the fast corner on lighter wires, so
the margin must cover the difference and no more, since every picosecond of it
costs delay cells on thousands of short paths. Until release 1.1 it was
0.25 ns, set on the first routed layout, where one memory input read 0.16 ns
less slack at sign-off than in the flow.

The difference was measured on release 1.1's routed layout (run 19). Hold was
timed in all four modes at both corners on the same netlist, once on the
flow's extraction, made from the routed database as the repair makes it, and
once on sign-off's SPEF of the same corner. Both timings used the sign-off
command's libraries, the constraints of each mode, propagated clocks and
on-chip variation, and on sign-off's wires they give the command's own hold
slack at every endpoint. The flow's extractor has one model and uses it at
both corners. Sign-off scales its capacitance by 0.88 at the fast corner and
1.12 at the slow corner, so its fast wires are 17.5% lighter per net than the
flow's, and its slow wires about 5% heavier.

The difference below is the flow's hold slack less sign-off's at the same
endpoint, for the endpoints whose flow slack is under 0.5 ns, which are those
that the repair can reach. A positive value means that the flow is optimistic.

========  ===========  ==========  ==========  ======  ======  ======  ======
Corner    Modes        Flow worst  Sign-off    Min     Median  p99     Max
                       (ns)        worst (ns)  (ns)    (ns)    (ns)    (ns)
========  ===========  ==========  ==========  ======  ======  ======  ======
fast      aged         0.251       0.244       -0.017  +0.007  +0.032  +0.059
fast      fresh        0.251       0.247       -0.015  +0.007  +0.032  +0.060
slow      aged         0.655       0.682       -0.258  -0.005  +0.007  +0.031
slow      fresh        0.673       0.682       -0.257  -0.005  +0.007  +0.031
========  ===========  ==========  ==========  ======  ======  ======  ======

The functional and shift modes differ by 2 ps at most. The flow is optimistic
at the fast corner and pessimistic at the slow one, where no endpoint is under
0.5 ns, so the slow rows cover every endpoint. The largest difference is +0.060 ns at ``A_DIN[23]`` of bank 6, from
``writeback_data[23]``, and the SRAM data inputs and scan inputs on long wires
lead the list. The margin is the largest difference near the threshold plus a
guard for what one layout cannot show:

==========================================================  ========
Term                                                        ns
==========================================================  ========
largest difference, flow slack under 0.5 ns, fast corner    0.060
a new layout, the distance of release 1.1's largest         0.028
difference above its 99th percentile (0.060 - 0.032)
the repair's quick pricing of nets far from the worst       0.011
slack, against an exact extraction (0.013 - 0.002)
sum, rounded up: ``ROUTED_HOLD_MARGIN``                     0.10
==========================================================  ========

One margin serves both corners, because the flow is pessimistic at the slow
one. Release 1.0's route stage, repeated from its globally routed database
with each margin (run 39), gave these hold cells:

======  ============  ==========  ============
Margin  Hold buffers  Cells       Sign-off
(ns)    added         added       hold, fast,
                      (um2)       aged (ns)
======  ============  ==========  ============
0.25    11,655        133,037     0.247
0.15    1,264         10,104      not timed
0.10    366           3,199       0.131
======  ============  ==========  ============

The repeat at 0.25 ns inserts exactly the flow's 11,655 buffers and gives
release 1.0's hold slack on sign-off's wires, so it stands for the real stage.
At 0.10 ns its differences repeat release 1.1's (largest +0.060 ns, 99th
percentile +0.032 ns). The move of banks 6 and 7 lengthens the route to
``A_DIN[23]`` of bank 6 from about 1,300 to 1,860 um, and a difference that
grows with the wire would then reach about 0.086 ns, plus 0.011 ns for the
quick pricing, 0.097 ns of the 0.10 ns margin. The guard is therefore thin,
and the comparison was made again on release 2.0's own layout (run 40, which
runs 41 and 43 rebuilt unchanged). There
the flow read the fast corner's hold up to 0.085 ns above sign-off (99th
percentile 0.047 ns) for endpoints under 0.5 ns, at data inputs of banks 0
and 6, within the 0.088 ns that the margin allows, and near the threshold
(flow slack under 0.15 ns) by 0.010 ns at most. Sign-off kept 0.115 ns of hold
at the fast corner, aged, and 0.368 ns at the slow corner, where the worst
endpoint is a data input of the coefficient memory.

Release 2.1
-----------

Release 2.1 makes the three error counters saturate and reads ID 0x53534B33
(interface document, section "Register map"). SHORT_SWEEPS and OVERRUNS stop at
0xFFFF and COEFFICIENTS_DROPPED at 0xFF until the reset that clears them, so a
host that polls them never reads a wrapped count as a few events. SWEEPS, FILL
and SPIKED are unchanged, and so is every other port and mode. Release 2.0 is
signed off on its routed layout, so release 2.1 is a change of the metal and
via layers alone, built from the spare cells of that layout: no cell is added,
removed, moved or resized, filler cells included, and the base layers stay
those of release 2.0.

The change is built from its release commit 3e06c46, where the patches, the
spare plan, the change script and the sign-off configurations named in this
section stand. The sources have since taken in both patches, and the head
holds none of the change's build steps. ``make release-build RELEASE=2.1``
checks that commit out into a folder of its own and runs its ``make
signoff`` there.

Patch
~~~~~

In commit 3e06c46, ``rtl/`` stays release 2.0's, and ``make eco-sources``
applies the patches in ``eco/`` to a copy in ``build/eco/src``. The RTL patch
changes two modules:

* ``ingress`` counts a short sweep only while ``short_sweeps`` is not
  0xFFFF, and an overrun only while ``overruns`` is not 0xFFFF. The enable
  registers ``count_short`` and ``count_overrun`` and the one-cycle delay
  behind the events are kept.
* ``ring_node`` counts a dropped write only while ``dropped`` is not 0xFF,
  and ``BLOCK_ID`` becomes 0x53534B33.

The test patch points the copy's testbench at the cases of release 2.1. Both
releases can be built from that commit: ``make signoff-2.0`` signs off release
2.0 as its sources hold it, and ``make signoff`` builds release 2.0's layout,
changes it into release 2.1 and signs that off.

Logic of the change
~~~~~~~~~~~~~~~~~~~

Each counter of release 2.0 is an incrementer whose enable register feeds its
first stage: the carry chain starts from a NAND gate of the enable and the
lowest bit (and bit 1 too, for SHORT_SWEEPS, whose bit 1 has an AND-OR gate
of its own on the enable), and the lowest bit's XOR gate takes the enable
too. Replacing the
enable at those inputs by the enable ANDed with "not every bit is one" gives
the patched RTL's ``if (enable && count != all ones) count <= count + 1`` for
every bit at once, since every bit's next value passes through that enable.
The incrementer's own carries hold the enable already, so none of them can
serve as the all-ones term: gating the chain's input with its own output
would close a loop. The term is therefore built from the counter's bits:

* The bits are taken four at a time, in the order that halving the counter's
  area across its longer side gives, so that each four lie close together.
  Two NAND gates and a NOR gate give the AND of each four.
* For a 16-bit counter two multiplexers, each with its unused data input tied
  low, AND the four terms in pairs.
* An AND-OR-invert gate takes the last two terms and the inverted enable and
  gives ``~((a & b) | ~enable)``, the gated enable, which drives the loads that
  the enable drove in the incrementer.
* The scan data pin of the next flip-flop on the chain stays on the enable
  register's own output, so the chains are unchanged.

Bit 0 of ID needs no new decode. The register read on the address byte is
decoded from ``ring_in`` directly, and release 2.0's netlist has a net that is
low exactly while ``ring_in`` is 0x00, the ID's address (the output of
``_120787_``), and a net that carries bit 0 of the value read (the output of
``_149179_``, whose one load is the input of ``data_word[0]``'s multiplexer). A
multiplexer with the decode on its select, the value bit on the input that the
select passes while the decode is high, and its other input tied high ORs the
ID's bit 0 into the value. The equivalence proof of the changed netlist
against the patched RTL is what holds each of these taps to its function.

The change needs no register, so no spare flip-flop is used, the chains and
their lengths stay as they are, and the scan shift simulation runs on the
same chains as in release 2.0.

Spares and nets
~~~~~~~~~~~~~~~

``eco/plan_spares.py`` builds the 41 gates above, assigns each to a free
spare of its function within 350 um of its counter and keeps the assignment
that costs least wire, by simulated annealing from a fixed seed. A NAND gate
may take an AND-OR-invert spare with B1 left tied low. Its output,
``eco/release_2_1_spares.tcl``, is the plan that the change applies, generated
from release 2.0's routed DEF and committed with its generator;
``make eco-plan-check`` regenerates it and requires the committed one. The
plan follows the rules of section "Spare cells":

* Reach: every wire of the change spans at most 250 um, and no spare is more
  than 350 um from its counter. The longest tap, from an
  OVERRUNS bit to its NAND gate in ``spare_register_ring_1``, lies 214 um
  from the nearest cell of its net by the plan's measure and took 235 um of
  new wire as routed.
* Drive: an output of a NOR, AND-OR or multiplexer spare whose farthest load
  lies beyond 150 um takes its group's ``sg13g2_buf_2`` in front of the wire.
  Three outputs do (one OVERRUNS term of four bits, one OVERRUNS pair term and
  the gated enable of COEFFICIENTS_DROPPED). The inverters and
  NAND gates drive up to 219 um.
* Fanout: no tapped net passes the library's fanout of eight. A counter bit
  gains one load (6 at most), the enables lose the incrementer's loads and
  gain the inverter, and the ID decode goes from five loads to six.
* Antennas: no diode is added. The kit's rule sums the metal joined to a
  gate over every layer, against 200 times its area, which allows about
  242 um into an input of the NAND, NOR, AND-OR and inverter spares, 226 um
  into a multiplexer's data input and 213 um into the buffer's. The longest
  route into a spare input is that tap, 235 um as routed, a ratio of 194. Sign-off's antenna check judges the routed
  result.
* Ties: a used cell's unused inputs stay on the tie nets where they sit, and
  the ID multiplexer's spare data input moves from its group's tie-low net to
  the tie-high net, which then drives three pins, since the group's buffer
  leaves it.

============================  =====  ===================================================
Group                         Cells  Use
============================  =====  ===================================================
``spare_register_ring_0``     4      an OVERRUNS term of four bits, a NAND gate of a
                                     COEFFICIENTS_DROPPED term
``spare_register_ring_1``     5      an OVERRUNS term, an OVERRUNS pair multiplexer and
                                     its buffer
``spare_register_ring_2``     4      two NAND gates of a SHORT_SWEEPS term, a NAND and
                                     the NOR gate of a COEFFICIENTS_DROPPED term
``spare_register_ring_3``     8      the NOR gate of a SHORT_SWEEPS term, a
                                     COEFFICIENTS_DROPPED term, that counter's enable
                                     inverter, AND-OR gate and buffer, the ID multiplexer
``spare_register_ring_4``     5      the SHORT_SWEEPS enable AND-OR gate, an OVERRUNS
                                     term and its buffer
``spare_register_ring_5``     6      a SHORT_SWEEPS term, a NAND and the NOR gate of a
                                     second one, a pair multiplexer
``spare_spectrum_14``         5      a SHORT_SWEEPS term, a NAND gate of a second one, a
                                     pair multiplexer
``spare_ingress_history_10``  7      an OVERRUNS term, a pair multiplexer, the OVERRUNS
                                     enable inverter and AND-OR gate, the SHORT_SWEEPS
                                     enable inverter
============================  =====  ===================================================

The change uses 44 of the 1,344 spare gates and flip-flops (41 gates and
three buffers) in 8 of the 112 groups. It touches 116 nets: the 44 new
outputs, 45 existing nets that it taps or takes loads from (40 counter bits,
the three enable registers' outputs and the two ID nets) and 27 tie nets.

Change of the layout
~~~~~~~~~~~~~~~~~~~~

``make eco-layout`` copies release 2.0's final database and runs the change
as a stage of its own. It opens an incremental global route, rewires the
spares by the plan with database commands (lifting the don't-touch marks of
the used cells and tie nets and setting them again), removes the wires of the
72 touched nets that had any, closes the global route and runs the detailed
router, which routes the touched nets and keeps every other wire it can. The
clock trunk widening then runs again on pieces that the router narrowed. The
stage stops if any cell was added, removed, moved or resized, if the router
leaves a violation, or if the wiring check finds a fault. Nothing is placed,
so the fill stays as it is.

Its sign-off configuration, ``signoff/sea_spike_eco.toml``, keeps the ports,
pins, pin orders, outline, placement, clock tree and base layers of release
2.0 in ``[frozen]``, with TopVia1, TopMetal1, TopVia2 and TopMetal2 among the
kept layers, since only Metal1 to Metal5 and Via1 to Via4 may change. No kept
item needs an exception. Its goals bound the change before the run:

===============  =====  ==================================================
Figure           Bound  Derivation
===============  =====  ==================================================
cells_added      0      every gate of the change is a spare
cells_removed    0      no cell serves less than before
cells_resized    0      no cell changes its master
cells_moved      0      nothing is placed
nets_rerouted    174    the 116 touched nets, the 21 neighbours that the
                        router moved to fit them in and the 25 clock nets
                        whose trunk pieces the widening gave the rule again
                        in the trial of run 49, 162 in all, and 12 more
===============  =====  ==================================================

The new paths run within one clock domain each and are timed like every other
path. They are long in wire but short in logic: on the change stage's own
extraction, at the flow's corners, the worst new path into a counter has
2.86 ns of setup to spare and the shortest 0.36 ns of hold. Hold is not
argued from the structure, because the enable registers lose their far loads,
so their scan paths to the next flip-flop get faster. It rests on sign-off's
hold check on extracted wires, and the run record compares those endpoints
with release 2.0.

Measurements of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change stage of run 53 routed the touched nets in 3 s with no violation.
Sign-off's frozen check finds every kept item unchanged, the base layers and
the fill among them, and the layer comparison of the two GDS files finds only
Metal1 to Metal5 and Via1 to Via4 changed. Setup and hold are those of release
2.0 in every mode and corner to within 1 ps, because the worst paths lie
elsewhere. The change's own paths have 2.760 ns of setup to spare at the slow
corner, aged (into ``short_sweeps[15]``), and 0.271 ns of hold at the fast
corner, aged (the ID multiplexer into ``data_word[0]``). The scan paths of the
enable registers lose up to 25 ps of hold, as finding 39 of the design review
foresaw: ``band_offset[12]/SCD`` goes from 0.232 to 0.207 ns at the fast
corner, aged, and ``width_scale[2]/SCD`` from 0.233 to 0.212 ns.

The end-fed drop in scan shift, with the activity of a shift through every
chain at 25 MHz (``make grid-ir-shift``), is 0.14% on VDD and 0.15% on VSS on
release 2.1's layout, as on release 2.0's, against the block's share of 1.5%.

Sign-off's DRC was run once with the kit's extra rules on release 2.1's GDS,
with a configuration of its own (``signoff/sea_spike_eco_drc.toml``, run 56),
on the GDS of run 49, whose drawing equals run 53's on every layer. The kit's
main rules, run beside them, found no marker (front end, back end and wells).
The extra rules run flat on one core, and after 3 h 9 min they had not
finished. They were stopped then, because the run held 10 GB while the
sign-off of run 53 was running, and that sign-off was stopped by the machine
for lack of memory. The extra rules therefore have no result for release 2.1,
and are listed as not done.

Release 3.0
-----------

Release 3.0 runs ``clk`` at 133.33 MHz (7.5 ns) for the radar's short-range
modes. A sweep of 512 cells takes (512 + 2) x 160 + 40 = 82,280 cycles, which
serves 512 cells at pulse rates up to 1.62 kHz, against 1.46 kHz at 120 MHz.
The function is release 2.1's exactly: the same registers and reset values, ID
0x53534B33, the same behaviour at every port, at most 160 cycles a cell and at
most 520 cycles from a cell's stage A read to its last filter output. Samples
still arrive at most one every four cycles. ``ring_clk`` stays at 20 MHz and
scan shift at 25 MHz. The layout is new, in the same die (3033.60 x 2029.86 um)
with the same 119 signal pins and pin orders, and keeps the grid, the spare
cell groups, the double-width trunks and every target of the 120 MHz grade.

Release 2.1's RTL and test patches are part of ``rtl/`` and ``tb/`` from this
release on, and the files of its metal-only change stay at its commit.
``make release-build RELEASE=2.1`` (or 2.0, 1.1, 1.0) builds an earlier release
from its own commit in a folder of its own.

Budgets
~~~~~~~

Two limits set the grade. The 512-word macros read in 7.13 ns at the slow
corner, aged, which bound the block at 120 MHz, so their reads now take two
cycles. After that the west neighbour binds. Its last adder takes 5.4 ns at any
clock, with a minimum delay of 0 because its real minimum is not known, so the
west inputs have 7.5 - 5.4 - 0.25 = 1.85 ns inside the block, and hold against
the minimum of 0 needs a delay on the input path that costs about 2.5 times as
much at the slow corner, aged, as it gives at the fast one.

=================================================  ======================  ==========================
Path                                               Budget at slow, aged    Measured, slow, aged
=================================================  ======================  ==========================
register to register                               7.5 - 0.25 = 7.25 ns    +0.451 ns worst slack
bank or statistics read to capture register        two cycles, 14.75 ns    more than 6 ns of slack
                                                   against 7.13 ns access
                                                   and 0.28 ns setup
coefficient read to capture register               one cycle, about 5.73   about 1.3 ns of slack
                                                   ns access and 0.30 ns
                                                   setup
west input to register, register to ``in_ready``   7.5 - 5.4 - 0.25 =      +0.49 ns (``in_valid``),
                                                   1.85 ns, hold against   +0.66 ns (``in_ready``)
                                                   a minimum delay of 0
east output, ``out_ready`` to register             7.5 - 3.75 - 0.25 =     met, within the worst
                                                   3.5 ns                  slack above
ring ports                                         29.75 ns                met
=================================================  ======================  ==========================

The budgets are the plan's, and the measurements confirm them. The memory and
port figures come from the flow's timer on the clock tree of run 58, with
estimated wires, and the worst register-to-register slack from the sign-off
command in run 60.

Two-cycle reads
~~~~~~~~~~~~~~~

The macros are specified for one-cycle access, and their timing model gives the
read output an arc from every clock edge, so a read may take two cycles only
while nothing else happens at the macro. Each read of a history bank or of the
statistics memory is therefore captured on the second clock edge after the one
that takes it, and the macro has no access at all (``A_MEN`` low) in the cycle
between:

======  ==========================================  ===========================
Cycle   Banks                                       Capture registers
======  ==========================================  ===========================
0       read for stage A                            hold
1       idle                                        hold
2       read for stage B                            load stage A's window
3       idle                                        hold, A's window valid
4       read for stage C (``c_read``)               load stage B's window
5       idle                                        hold, B's window valid
6       write-back, else an ingress write           load stage C's window
7 on    write-back, else an ingress write           hold, C's window valid
======  ==========================================  ===========================

A read is made only for a stage that holds a cell, but cycles 0 to 5 carry no
write in any slot. The statistics memory is read in cycle 1 of a slot whose
stage A cell belongs to a seeded sweep, idles in cycle 2 and is captured on the
edge that ends cycle 3, one cycle after release 2.1 took it. Stage A's window
also lands a cycle later, so the statistics word still arrives one edge after
the window. Its write comes late in the slot.

Each wrapper (``sram_512x64``, ``sram_512x32``) holds its capture register,
which loads only when its ``capture`` input is high, and asserts in every
simulation that a load comes exactly two edges after a read and that no access
follows a read directly. A reset may drop a capture, so a missing load is no
error. The constraints time the read paths of these nine macros as two-cycle
paths, with a setup multicycle of 2 and a hold multicycle of 1 from their clock
pins to their capture registers only, found from the macros' outputs. The
assertions are the reason that the exception is safe: three patches under
``tests/faults`` (a read in the idle cycle, a late capture of the banks and an
early capture of the statistics) are sign-off faults that the bench must catch.
The constraint check fails unless exactly the 544 two-cycle read paths carry
both multicycles and none of the coefficient memory's 64 does. The coefficient
memory stays a one-cycle read, with about 1.3 ns to spare after the tree.

Stage timing
~~~~~~~~~~~~

Stage A's window lands in cycle 3 instead of 2, stage B's in cycle 5 instead of
3 and stage C's in cycle 7 instead of 4. Every stage starts from its window's
flag, so its work shifts with it:

==========================================  =============  =============  ======
Step                                        Release 2.1    Release 3.0    Limit
==========================================  =============  =============  ======
stage A decision held, statistics written   103, 104       104, 105       159
stage B write-back request                  118            120            157
stage C eighth result pushed                73             76             --
latency from stage A read to last output    at most 422    398, at most   520
                                                           425
==========================================  =============  =============  ======

Stage B's request rises in cycle 120 of the 157 allowed, so it keeps 37 cycles
for any later pipelining. Stage C's last result reaches the east port in cycle
78 of its slot, so a cell's last output comes 2 x 160 + 78 = 398 cycles after
its stage A read. The workload case measures 403 cycles from the transfer of
the first window sample, which adds the five cycles of the ingress path. The
bound keeps the earlier releases' allowance, 2 L + 105 = 425 cycles. The
elaboration check of ``ar_interpolator`` still counts from release 2.1's window
cycle (``FIRST_READ`` of 5), so it computes the request two cycles early (118
at six lanes, 106 at eight); the unit bench measures 120 and 108, and the
margin at eight lanes is 9 cycles, not 11.

No register-to-register path of the RTL was pipelined for this release. The
placement of run 58 (before any repair, ideal clocks, slow corner, aged) has
its worst setup at -0.66 ns on two kinds of path that pipelining in the units
does not reach: the flow-only constraint on ``scan_en`` (a quarter of the
period as input delay, so that the flow builds a timed tree; sign-off holds
``scan_en`` by case analysis in the functional modes), and the write-back
request into the banks' mask pins through two hold cells that the
floorplan-stage repair inserts against ideal clocks. Inside the units the worst
is -0.229 ns (re-filter products), within 5% of the period (-0.375 ns). An
earlier placement of the same logic (run 57) had a lane's product into its
accumulator at -0.466 ns, so the figure moves with placement by about 0.4 ns.
The design closes at 7.5 ns without pipelining: +0.525 ns of setup after
routing in the flow and +0.451 ns at sign-off. This is a departure from the
plan, which asked for pipelining until the placed figure is within 5%, and is
listed as open.

West port
~~~~~~~~~

Every west input register and the ``in_ready`` register stand at their pins
(at most 68 um away, ``in_ready``), fixed before placement. Hold against the
minimum input delay of 0 needs a delay on each input, and the repair after the
tree took a ``dlygate4sd2`` for most of them: 0.23 ns of hold at the fast corner
for 0.59 ns of setup at the slow one, which left 0.07 ns of setup. The flow
now gives each such delay cell the master that leaves the most setup with the
hold margin of 0.1 ns kept, which is a buffer on every input but ``in_data[16]``.
Term by term for ``in_valid`` on the clock tree of run 58:

=========================================  ================  ===============
Term                                       Slow, aged setup  Fast, aged hold
=========================================  ================  ===============
mean clock arrival (reference)             2.045 ns          0.887 ns
input delay                                +5.400 ns         +0.000 ns
pin and port buffer                        +0.469 ns         +0.149 ns
hold buffer and wire                       +0.282 ns         +0.104 ns
data at the register                       8.196 ns          1.140 ns
register clock (next edge for setup)       9.279 ns          1.074 ns
uncertainty                                -0.250 ns         +0.050 ns
setup or hold time                         -0.338 ns         -0.094 ns
slack                                      +0.495 ns         +0.111 ns
=========================================  ================  ===============

The registers' clock, with its derates, arrives 0.27 ns before the reference
register's at the slow corner and 0.19 ns after it at the fast one; at the slow
corner about 0.09 ns of that is placement and the rest the early derate of the
capture clock against the late one of the launch. Sums may differ from the
rows by a picosecond of rounding. ``in_ready`` leaves its register at 2.054
ns and reaches the pin at 3.057 ns against a deadline of 3.717 ns (+0.660 ns),
with 0.265 ns of hold at the fast corner.

Layout and utilization
~~~~~~~~~~~~~~~~~~~~~~

The die, the pins and their orders, the macro placement, the grid, the spare
cell groups and the trunks are release 2.0's. The netlist has 119,494 cells in
the synthesis log (the ten SRAMs included) against 117,714, because of the
capture multiplexers and the faster repair. Placed, the design's own cells fill
53.23% of the core, and the spare cells 0.47 points more. The 52% of the
requirements set the outline at the RTL freeze, and the outline is fixed, so
from this release on the utilization is what the grade's netlist gives in that
die, and the utilization check holds the placed design to 53.2% +- 0.5.

Measurements of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 60 is ``make signoff`` on a clean checkout. Its sign-off gives +0.451 ns of
setup at the slow corner, aged, and +0.114 ns of hold at the fast corner, aged.
``clk`` reaches its sinks at 1.732 to 2.167 ns with 0.435 ns of skew, SRAM clock
pins included. Power at the workload's activity is 78.4 mW (70.0 mW in release
2.1, 1.12 times), the IR drop that sign-off reads is 0.09%, and the end-fed drop
is 1.00% and 1.09% at the default activity, 0.54% and 0.60% at the workload's
and 0.18% and 0.19% in scan shift, against the block's share of 1.5%. Global
routing leaves 210 tracks of overflow, and detailed routing none.
