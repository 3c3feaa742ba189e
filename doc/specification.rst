TSURUGI-PSS specification
==========================

TSURUGI-PSS finds the primary synchronization signal (PSS) of a 5G cell in
samples captured from two receive antennas. For every block of 128 new sample
pairs it correlates both antennas against three root sequences at seven
frequency offsets, squares the magnitudes and accumulates 21 delay profiles of
512 delays over up to 16 search occasions (32 in the revision
``tsurugi_pss_eco1``). After the last occasion it reports each profile's
largest value and its delay. The block is one flat ASAP7 hard macro with one
clock, ``clk``, at 943 ps (1.06 GHz).

Occasion limit
~~~~~~~~~~~~~~

Two functions share one RTL. They differ only in the width of the CONFIG
header's occasion field:

================================== ================ ====================== =====================
design                             occasion field   occasions per search   updates of an
                                                                           accumulator
================================== ================ ====================== =====================
``tsurugi_pss`` (the block)        bits 3:0         1 to 16                32 at most
``tsurugi_pss_3lane`` (derivative) bits 3:0         1 to 16                32 at most
``tsurugi_pss_eco1`` (revision)    bits 4:0         1 to 32                64 at most
================================== ================ ====================== =====================

The RTL takes the field's width from the define ``TSURUGI_PSS_OCCASION_BITS``
(4 unless the design description sets it; the revision sets 5). In the block
and the derivative, CONFIG bit 4 is ignored like the other unlisted header
bits. The revision is the block's released layout with this change made as an
ECO; every other field, rule, format, the schedule and the throughput are the
same in all three designs.

The port-level behaviour that a testbench checks is in the interface
specification. This document covers the function, the number formats, the
schedule, the memories, clocking, reset and the floorplan.

Function
--------

Data flow
~~~~~~~~~

Samples and configuration arrive as packets on the 64-bit AXI4-Stream sample
port. The parser writes sample pairs into the input ring, which holds 512
pairs. Each search occasion is one SAMPLES packet of 640 pairs, split into four
overlapping windows of 256 pairs (block ``b`` takes pairs ``128b`` to
``128b+255``). Lane 0 transforms each window of each antenna into the
spectrum buffer. The lanes then multiply the spectrum, shifted by a whole
frequency bin ``m`` from -3 to +3, by a conjugate root spectrum, transform
back to time and square the magnitude. The accumulator adds the magnitudes of
both antennas and of every occasion into the delay profiles, and tracks each
profile's peak during the last occasion. The peak unit then sends 21 results
on the result port.

The reference of each root is 128 samples long and zero-padded to 256, so the
first 128 outputs of every inverse transform are free of wrap. Output ``n`` of
block ``b`` is delay ``d = 128b + n`` for ``n`` from 0 to 127, so the four
blocks of an occasion give delays 0 to 511. Delay ``d`` means that the
reference starts at pair ``d`` of the occasion.

Number formats
~~~~~~~~~~~~~~

All arithmetic is integer and the reference model (``model/pss_model.py``)
matches the RTL bit for bit.

======================= ===========================================================
item                    format
======================= ===========================================================
sample, spectrum value  complex, 12-bit two's complement I and Q
root bin                complex, 8-bit two's complement I and Q (already conjugated)
twiddle factor          complex, Q11 (``round(2048 cos)``, ``round(2048 sin)``)
magnitude               13-bit unsigned
accumulator             18-bit unsigned, saturating
======================= ===========================================================

``sat12(x)`` clips ``x`` to the range -2048 to 2047. ``round`` of a table
value is to the nearest integer. ``floor`` is the arithmetic shift, so
``floor(x / 2^k + 1/2)`` is rounding half up.

Twiddle factors
~~~~~~~~~~~~~~~

``W(e)`` is the 256-point twiddle of exponent ``e``. For the forward transform
``W(e) = exp(-2 pi i e / 256)``, for the inverse ``W(e) = exp(+2 pi i e / 256)``.
Its integer form is ``wr = round(2048 cos(2 pi e / 256))`` and
``wi = round(-+2048 sin(2 pi e / 256))`` (minus for the forward direction).
At ``e mod 64 = 0`` the factor is 1, -i, -1 or +i, the integers are exactly
0 and 2048, and the hardware uses a sign change or a swap in place of a
multiplier. Every other factor has both integers within -2047 to 2047, so it
fits 12 bits.

The complex product of a value ``x`` with ``W(e)`` is the pair of integers

    ``pr = xr wr - xi wi`` and ``pi = xr wi + xi wr``.

Radix-2 stages
~~~~~~~~~~~~~~

A 16-point pass is four radix-2 stages. Every stage divides by two and rounds
once, and every stage output saturates.

* ``half(a + b) = sat12(floor((a + b + 1) / 2))`` for each of I and Q
  (this never clips).
* ``rothalf(d, e) = sat12(floor((p + 2048) / 4096))`` for each of I and Q,
  where ``p`` is the complex product of ``d`` with ``W(e)`` and ``d`` is kept
  at full width (13 bits for a difference).
* ``addhalf(a, t) = sat12(floor((2048 a + t + 2048) / 4096))`` and
  ``subhalf(a, t) = sat12(floor((2048 a - t + 2048) / 4096))``, where ``t`` is
  the complex product of ``b`` with ``W(e)``.

Pass A is decimation in frequency. The input ``x[0..15]`` is in natural order.
Stage ``s`` (0 to 3) has span ``h = 8 >> s``. For each group start ``g`` (a
multiple of ``2h``) and each ``j`` from 0 to ``h-1``, with ``a = x[g+j]`` and
``b = x[g+j+h]``, the stage writes ``x[g+j] = half(a + b)`` and
``x[g+j+h] = rothalf(a - b, 16 j (8 / h))``. After stage 3, output ``p`` of the
pass is ``x[bitrev4(p)]``.

Pass B is decimation in time. The input is read in bit-reversed order, so
``x[i] = input[bitrev4(i)]``. Stage ``s`` has span ``h = 1 << s``. For each
group start ``g`` and each ``j`` from 0 to ``h-1``, with ``a = x[g+j]``,
``b = x[g+j+h]`` and ``t`` the product of ``b`` with ``W(16 j (8 / h))``,
the stage writes ``x[g+j] = addhalf(a, t)`` and ``x[g+j+h] = subhalf(a, t)``.
After stage 3, output ``q`` of the pass is ``x[q]``.

Note that rotation can raise a component by up to the square root of two, so
``rothalf``, ``addhalf``, ``subhalf`` and the inter-pass twiddle can clip on
full-scale inputs. For example, a clipped tone at bin 4 gives ``Y[8][4]`` of
2047 + 2047i, which the inter-pass twiddle ``W(32)`` turns into 2895 before
saturation. Saturation is part of the function and is tested.

The 256-point transform
~~~~~~~~~~~~~~~~~~~~~~~

The transform takes 256 values in column order. Input ``i = 16c + r`` (column
``c`` and row ``r``, both 0 to 15) is element ``c + 16r`` of the sequence. Its
output ``o = 16p + q`` is element ``p + 16q``.

1. Pass A transforms each column: ``Y[c][p]`` is output ``p`` of pass A on
   inputs ``c + 16r`` for ``r`` from 0 to 15.
2. The inter-pass twiddle gives
   ``Z[c][p] = sat12(floor((y W(pc)) / 2048 + 1/2))`` for each of I and Q,
   where ``y W(pc)`` is the complex product of ``Y[c][p]`` with ``W(pc)``.
3. Pass B transforms each group: element ``p + 16q`` of the result is output
   ``q`` of pass B on inputs ``Z[c][p]`` for ``c`` from 0 to 15.

With eight halvings the forward transform computes the DFT divided by 256, and
the inverse the inverse DFT divided by 256 (both with rounding and saturation
at every stage).

Product and magnitude
~~~~~~~~~~~~~~~~~~~~~

In a correlation the lane multiplies spectrum bin ``S[(k + m) mod 256]`` of
one antenna by root bin ``R[k]``. With ``P`` the complex product and ``sh`` the
product shift of the CONFIG packet (0 to 7), the lane's input to pass A is
``sat12(floor(P / 2^sh + 1/2))`` for each of I and Q (``sat12(P)`` at
``sh = 0``). The root bins are loaded already conjugated, so there is no
conjugation in the hardware.

The magnitude of an inverse-transform output ``(I, Q)`` is
``min(I^2 + Q^2, 8191)``.

Choosing the product shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each transform divides by 256, so the peak is small unless the shift is
chosen for the signal level. A matched reference with sample rms 600 and root
bins of magnitude 64 gives a spectrum norm of about 424 and a root norm of
1024. The correlation peak is then about ``424 x 1024 / (256 x 2^sh)`` LSB,
which is 1696 at ``sh = 0`` and 53 at ``sh = 5``. At ``sh = 5`` the squared
peak is about 2800, well inside 13 bits, and the noise floor lies near 10. We
recommend ``sh = 5`` for inputs near rms 600 and one step less for each halving
of the input level.

Accumulation
~~~~~~~~~~~~

Each of the 21 profiles (3 roots by 7 offsets) holds 512 accumulators. An
accumulator gets one magnitude per antenna per occasion: 32 updates at most in
the block and the derivative, 64 in the revision. The first update of each
accumulator in a search replaces its value and every later update adds with
saturation at ``2^18 - 1``. In the block and the derivative, 32 magnitudes of
at most 8191 sum to 262,112, which is below ``2^18 - 1 = 262,143``, so the
saturation can't be reached through the ports there; a directed test in
``tests/unit`` drives the slice directly. In the revision, 64 magnitudes can
sum to 524,224, so a search of more than 16 occasions can saturate an
accumulator, and the saturated value ``2^18 - 1`` then reaches the report.

Peaks
~~~~~

During the last occasion, as the final sum of each accumulator is written,
the slice of each root compares it with the running peak of its offset. A
larger value replaces the peak. An equal value replaces it only if its delay
is smaller, so on equal values the smallest delay is reported, within one
profile word and across words. Running peaks start at value 0, delay 0 when a
search starts.

Packets
-------

Every packet starts with a header beat whose bits 63:48 hold a nonzero type
code. Bits 63:48 of every payload beat are zero. The last beat of a packet
carries ``tlast``. A header beat with ``tlast`` is a packet without payload.

=========== ========= ================================================================
type code   packet    header fields
=========== ========= ================================================================
``0x0001``  CONFIG    bits 3:0 occasion count minus one (1 to 16), bits 10:8 product shift;
                      in the revision ``tsurugi_pss_eco1``, bits 4:0 occasion count minus one
                      (1 to 32)
``0x0002``  ROOTS     none
``0x0003``  SAMPLES   none
other       unknown   none, the packet is dropped through ``tlast``
=========== ========= ================================================================

Header bits not listed are ignored. CONFIG payload beats are ignored.

ROOTS payload beat ``k`` (0 to 255) holds bin ``k`` of the three conjugate root
spectra: root 0 I in bits 7:0 and Q in 15:8, root 1 in 31:16 and root 2 in
47:32 in the same order. Beats past the 256th are dropped, and a short packet
leaves the remaining bins unchanged.

SAMPLES payload beat ``n`` holds sample pair ``n``: antenna 0 I in bits 11:0
and Q in 23:12, antenna 1 I in 35:24 and Q in 47:36. A search occasion takes
exactly 640 pairs. A short packet is padded with zero pairs to 640, and pairs
past the 640th are dropped.

Parser rules
~~~~~~~~~~~~

After reset, and after every ``tlast``, the parser expects a header. A beat
with bits 63:48 equal to zero in that state is dropped, so after a reset in
mid-packet the rest of that packet is skipped. Inside a packet only ``tlast``
ends it.

* CONFIG starts a search with the given occasion count and product shift.
* ROOTS writes the root buffer. Roots stay valid across searches and across
  reset, because reset does not clear memories.
* SAMPLES during a search, while occasions remain, becomes the next occasion.
  Outside a search it is dropped through ``tlast``.
* A CONFIG or ROOTS header during a search ends that search without a report.
  The block first drains its pipeline, so that no correlation of the old
  search reaches the accumulator or the peak registers after the new packet
  takes effect, and then takes the packet. The header and at most one beat
  behind it wait in the skid buffer while it drains.

A search ends with its report. After the last occasion's ``tlast`` has been
accepted, the port accepts at most two more beats before the last report beat
has been accepted, and they take effect after the report. The report starts
only after the last occasion's ``tlast`` has been accepted and all its blocks
have been accumulated, so a long final packet at line rate can't leave the
port blocked. The first report beat is offered about 315 cycles after the
period of the search's last block ends, and a drain ends at most one slot and
about 315 cycles after the parser meets the header.

Report
~~~~~~

A report is 21 beats, one per profile, root 0 first and offsets -3 to +3
within a root. ``tlast`` is set on the 21st beat.

========== ==========================================
bits       field
========== ==========================================
17:0       peak value
40:32      peak delay (0 to 511)
50:48      offset index ``o`` (offset ``m = o - 3``)
53:52      root (0 to 2)
others     zero
========== ==========================================

Sizes and schedule
------------------

Size is set by ``LANES`` (3 planned, 2 allowed). The trial synthesis at the
slow corner gave 74,104 cells at three lanes and 54,323 at two (run
``synth-lanes``), so the block is built with two lanes, the count nearest the
estimate of 50,000 cells. Both schedules stay in the RTL. The three-lane
derivative sets ``TSURUGI_PSS_LANES`` to 3 and builds beside the block (run
``synth-3lane``: 74,151 cells, 22,463 um2 with its ten macros). A slot is 256 cycles, one
transform per lane. In a slot every active lane works on the same block and
the same frequency offset, each lane on its own root and on either antenna,
so one spectrum stream and one root stream feed all lanes.

A block period processes the correlations of block ``b`` and, on lane 0, the
forward transforms of block ``b+1`` (antenna 0 in slot 0, antenna 1 in slot 1).
Each accumulator slice takes at most one lane per slot, because the lanes of a
slot have different roots. In the tables, ``rR aA`` is root ``R`` on antenna
``A``, and ``F0``, ``F1`` are the forward transforms.

A period also spends one cycle between its last slot and the next period's
first, so a block takes 15 slots and one cycle at three lanes and 22 slots and
one cycle at two.

Three lanes, 15 slots (3,841 cycles against the 4,096 allowed):

===== ====== ======= ======= =======
slot  offset lane 0  lane 1  lane 2
===== ====== ======= ======= =======
0     -3     F0      r1 a0   r2 a0
1     -3     F1      r0 a0   r2 a1
2     -3     r0 a1   r1 a1   idle
2o+1  o-3    r0 a0   r1 a0   r2 a0
2o+2  o-3    r0 a1   r1 a1   r2 a1
===== ====== ======= ======= =======

The last two rows cover ``o`` from 1 to 6 (slots 3 to 14).

Two lanes, 22 slots (5,633 cycles against the 6,144 allowed):

========= ====== ======= =======
slot      offset lane 0  lane 1
========= ====== ======= =======
0         -3     F0      r0 a0
1         -3     F1      r1 a0
2         -3     r2 a0   r0 a1
3         -3     r1 a1   r2 a1
3o+1      o-3    r0 a0   r1 a0
3o+2      o-3    r2 a0   r0 a1
3o+3      o-3    r1 a1   r2 a1
========= ====== ======= =======

In both tables antenna 0 of each root and offset comes before antenna 1, so
the update that replaces is antenna 0 of occasion 0 and the final update is
antenna 1 of the last occasion.

If the window of block ``b+1`` is not yet in the ring when a period starts,
lane 0 is idle in slots 0 and 1. If no spectrum is ready when a window is,
the period holds only the two forward slots and waits for their results to be
written. A block's correlations are done when its period has ended and the
last lane output has been accumulated.

Memories
--------

Every macro sits behind a wrapper (``pss_sram_*``). Every macro enable is
gated by the synchronized reset.

Input ring (``fakeram_256x128``)
  Ring position ``x`` (0 to 511) is word ``x >> 1``, bits 47:0 for even ``x``
  and 111:64 for odd ``x``, in the beat's pair layout. Occasions are written
  back to back from position 0 of each search, and each takes 640 positions,
  so every window starts at a multiple of 128. Lane 0 reads one pair per cycle
  in column order during the forward slots, and the port is busy every cycle
  then, so the pairs of a SAMPLES packet are held off for those 512 cycles of
  each period.

Spectrum buffer (two ``fakeram_256x64``)
  One bank holds one block's spectrum of both antennas. Word
  ``{a, q[3:1], p[3:0]}`` holds bin ``p + 16q`` in bits 23:0 and bin
  ``p + 16(q+1)`` in bits 47:24, for even ``q`` and antenna ``a``. Lane 0 writes
  one bank while the lanes read the other, and the banks swap every block.

Spectrum stream
  A correlation in column order needs ``S[(c + m) + 16r]`` in rows ``r`` of
  column ``c``. Each word holds two rows of one column, and the stream reads
  the two antennas' words on alternate cycles. Where ``c + m`` leaves 0 to 15
  the rows shift by one (with the column taken modulo 16), so one row comes
  from the first word read for that column and is held, and the stream reads
  two words ahead.

Root buffer (``fakeram_256x64``)
  Word ``k`` holds bin ``k`` of the three roots in the ROOTS beat layout.

Transpose buffer (``fakeregfile_128x64``, one per lane)
  The buffer holds exactly one transform, two values a word, so it is used in
  place. Position ``x`` is word ``x >> 1``, bits 23:0 for even ``x`` and
  55:32 for odd ``x``, written with the mask. Pass A writes ``Y[c][p]`` in its
  output order (``c`` major, ``p`` in bit-reversed order) and pass B reads in
  its input order (``p`` major, ``c`` in bit-reversed order). Transforms
  alternate between position ``16c + p`` (even transforms) and ``16p + c``
  (odd transforms), so every write of transform ``t+1`` lands where a read of
  transform ``t`` has just taken its value. Pass B's first read of a transform
  comes exactly 236 cycles after pass A's first write of it. The reads of a
  transform then lead the writes of the next by at least 20 cycles, while a
  read and a write meet in one word only at a lag of 0 or 16 (even transforms)
  or 0 or 8 (odd transforms), so no read meets a write of the same word in one
  cycle. The lane asserts this. Our model of the macro returns the old word
  when a read and a write of one word meet, so the case is defined.

Accumulator (three ``fakeram7_256x256``)
  Slice ``R`` holds root ``R``. Word ``{b[1:0], j[1:0], p[3:0]}`` holds the
  accumulators of delays ``D0 = 128b + 32j + p`` and ``D0 + 16`` for all seven
  offsets. The accumulator of offset index ``o`` and half ``h`` (0 for
  ``D0``) lies in bits ``36o + 18h + 17`` to ``36o + 18h``, and bits 255:252
  are zero. Pass B gives the outputs ``q = 2j`` and ``q = 2j + 1`` of group ``p``
  on consecutive cycles, so the slice reads a word once per output pair, adds
  both magnitudes and writes it back. Its single port alternates read and
  write, so it takes one update per cycle. A word recurs only 256 cycles after
  its pair, so no read meets a write in flight, and the slice asserts that.

Memory activity
~~~~~~~~~~~~~~~

A macro is enabled only for the reads and writes that the schedule needs. An
access is a rising edge of the macro's clock pin with an enable high (``ce_in``
of a single-port macro, ``ren_in`` or ``wen_in`` of a transpose buffer), and an
access with ``we_in`` or ``wen_in`` high is a write. The table gives the
accesses of each macro at two lanes and their number in a search of ``N``
occasions. A search is counted from the acceptance of its CONFIG header, with
no search in progress, to the acceptance of its report's last beat.

================= ============================================ ============================================ ===========================
macro             writes                                       reads                                        per search
================= ============================================ ============================================ ===========================
input ring        one per two pairs of an occasion, padding    one per cycle of a forward transform         320N writes, 2,048N reads
                  included
spectrum bank     one per output pair of a forward transform,  one per cycle of a correlation period of a   512N writes and 11,264N
                  in alternate cycles                          block held in the bank                       reads, each bank
root buffer       one per payload beat of a ROOTS packet, up   one per cycle of a correlation period        22,528N reads
                  to the 256th
transpose buffer  one per cycle of pass A's outputs            exactly 236 cycles after each write          22,528N of each, per lane
accumulator slice one per pair of lane outputs with ``q``      one per such pair, ahead of its write        3,584N of each, per slice
                  below 8 of a correlation of its root
================= ============================================ ============================================ ===========================

The numbers follow from the schedule. A block takes 22 slots of 256 cycles,
so the spectrum stream and the root buffer read 5,632 words for it, and each
lane runs 22 transforms of 256 values (lane 0 two forward transforms and 20
correlations). Each slice takes 14 correlations a block (seven offsets and two
antennas), each of 64 output pairs. Blocks alternate between the spectrum
banks, so each bank holds two of the four blocks of an occasion. For example, a
search of four occasions reads each bank 45,056 times and writes it 2,048
times.

At three lanes a block takes 15 slots, so the root buffer reads 15,360N
words and each spectrum bank 7,680N. Lanes 0 and 1 run 15 transforms a block
and lane 2, which is idle in slot 2, runs 14, so the transpose buffers see
15,360N, 15,360N and 14,336N accesses of each kind. The input ring and the
accumulator slices keep their two-lane numbers.

The transpose rule holds cycle by cycle: in every cycle the read enable of a
transpose buffer equals its write enable of 236 cycles before. The only
exception is a reset, which ends every transform in flight, so the writes of
the 236 cycles before the internal reset asserts have no read. Root buffer
writes are counted against ROOTS beats and not within a search, because the
last beat of a ROOTS packet can still be written a few cycles after a CONFIG
header that follows it at once has been accepted.

Clocking and reset
------------------

There is one clock domain. Root clock gates (``pss_clock_gate`` around an
``ICGx*_ASAP7_75t_L`` cell, test enable from ``scan_en``) drive the front end
(parser, ring, buffers and sequencer), each lane, the accumulator and the peak
unit. Only the input register, the skid buffer, the header decode, the
wake-up control and the reset synchronizer run on the free clock. A header
beat in the input register opens the front-end gate in the next cycle, so
wake-up takes one cycle. The other gates open while their unit has work. The
gates are forced open while reset is asserted, because the control registers
reset synchronously.

A closed gate gives no clock edge, so no register or macro behind it is
clocked. Every root gate passes at most eight more clock edges after each of
these events, and then stays closed until the sample port next accepts a beat.

* The report's last beat is accepted.
* A packet ends (its ``tlast`` is accepted) with no search, drain or report
  in progress, as after a ROOTS packet or a dropped one outside a search.
* The internal reset deasserts.

Those eight edges cover the parser taking the beats left in the skid buffer
and the root buffer's last write. The idle window of the workload run starts
1 us after the report, so it lies wholly inside this time.

``rst_n`` passes a two-flop synchronizer (``pss_sync``). The internal reset
asserts at the second clock edge after ``rst_n`` falls and clears the
registers at the third. The minimum reset length is four cycles of ``clk``:
two for the synchronizer, one for the clock gates' latches to open and one
edge that clears every valid flag and state register. No pipeline needs more,
because all valid flags reset in that one edge and the macros are not cleared.

Floorplan
---------

The die, channel widths and utilization are derived in the floorplan
document from the trial synthesis.
