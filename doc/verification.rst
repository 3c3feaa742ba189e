TSURUGI-PSS verification
========================

The reference model ``model/pss_model.py`` implements the specification bit
for bit. ``model/make_cases.py`` writes the stimulus and the expected results
of every top-level test into ``tests/cases``, and the files there are
committed with it. The self-checking testbench ``tb/tsurugi_pss_tb.sv`` is
written from the specification and the interface specification. It reads a
case, drives the sample port with the timing of its run, checks every result
beat against the model and the port rules at every edge, and ends with
``BENCH PASS`` or ``BENCH FAIL``. All runs together stay under 40 seconds.

Case files
----------

Each case is a folder under ``tests/cases``.

=============== ================================================================
file            content
=============== ================================================================
``beats.hex``   one input beat a line, 17 hex digits, ``tlast`` then ``tdata``
``results.hex`` one expected result beat a line, 17 hex digits, ``tlast`` then ``tdata``
``control.hex`` twelve 32-bit words that the run needs, listed below
=============== ================================================================

``results.hex`` holds exactly the beats that the sink will accept, so a report
cut by reset appears only up to the cut, without ``tlast``. A word of
``control.hex`` that a case does not use is ``FFFFFFFF``.

====== ================================================================================
word   meaning
====== ================================================================================
0      number of lines in ``beats.hex``
1      number of lines in ``results.hex``
2      input reset A: ``rst_n`` falls just before this beat is offered
3      length of reset A in cycles
4      input reset B, as reset A
5      length of reset B in cycles
6      result reset: ``rst_n`` falls once this many result beats have been accepted
7      length of the result reset in cycles
8      slow source: from this beat on, the source waits between beats
9      the wait of the slow source in cycles
10     gap: the source waits before offering this beat
11     the gap in cycles
12     number of extra gaps, 32 at most
13+2k  extra gap ``k``: the source waits before offering this beat
14+2k  extra gap ``k`` in cycles
====== ================================================================================

Only a case with extra gaps has words 12 and up, and the bench reads them only when
they are present, so the other cases keep twelve words.

After each reset the source goes on with the next beat of ``beats.hex``, so a
packet that the file continues is dropped by the block and one that the file
cuts off is simply abandoned.

Runs
----

Each run is selected by ``+test=NAME``.

================ ==============================================================================
run              what it shows
================ ==============================================================================
``workload``     sustained search, four occasions, the source offering a beat every cycle, then an idle window; throughput and power windows
``backpressure`` ``m_axis_tready`` toggling every cycle through one report and held high through the next, a source with random gaps
``abort``        CONFIG(2), SAMPLES, ROOTS, SAMPLES; SAMPLES before CONFIG; CONFIG during forward and correlation slots
``reset``        reset in mid-packet with the source going on, a CONFIG in the first cycle after reset, reset in mid-report, minimum length
``packets``      short and long SAMPLES, an unknown type, SAMPLES outside a search, payload where a header is expected, wake-up on each type
``back_to_back`` CONFIG(1), SAMPLES, CONFIG(1), SAMPLES with the sink held off for longer than one search
``tie``          equal peaks at delays 1 and 16 (different words) and within one word
``levels``       a PSS at rms 600 with product shift 5 found at its root, offset and delay; clipped full-scale tones through both transforms
``line_rate``    a final SAMPLES packet of 700 pairs whose last 60 pairs come slowly, so that ``tlast`` arrives after the blocks are done
``abort_sweep``  sixteen searches aborted by CONFIG or ROOTS in forward slots, in early, middle and late correlation slots, at a period boundary, after the last block and with the pipeline empty, each followed by a complete search
================ ==============================================================================

Throughput
~~~~~~~~~~

In the workload run the source offers a beat in every cycle, so the ring
stays full and the sample port takes one burst of beats per block period,
right after lane 0 has read a window. The bench takes the interval between
the starts of consecutive bursts (a transfer after at least 64 cycles without
one) as the block interval, skips the bursts until the ring first fills, and
prints the longest as ``FIGURE block_cycles``. The load window runs from the
fourth burst to the last, and the idle window from 1 us after the report to
21 us after it.

The workload run is the sustained run. It loads the three roots, sends a
CONFIG of four occasions at product shift 5, and then four SAMPLES packets of
640 pairs, each holding root 2 at a frequency offset of -1 bin and a delay of
200 pairs in noise of rms 600, with no gap between packets. All 21
correlations of every block run whatever the roots and offsets hold, so the
block interval does not depend on them. The run does not exercise result
back-pressure, a source at the 3.84 Msps line rate (the capture memory
replays one pair a cycle, which is the harder case for throughput), searches
of one or of sixteen occasions, aborts or reset, which other runs cover,
and its switching activity comes from one noise realisation.

``signoff/checks/idle_power`` runs the workload on the final netlist with
the final SPEF, the same files that sign-off judges, and reports both
figures of the sustained run: the block interval, with its multiple of the
line rate (128 pairs in 5,633 cycles of 943 ps is 24.1 Msps, 6.28 times
3.84 Msps, in run fourth-pass), and the standard-cell power of the idle
window as a share of the load window. The macros' power comes from their
typical-only views, so the power figures are estimates.

Directed checks
---------------

The bench checks at every edge that no transfer completes while the internal
reset is asserted (from the second edge after ``rst_n`` falls to the second
edge after it rises), that ``m_axis_tvalid`` never drops and ``tdata`` never
changes before a beat is accepted, that every result beat equals the model's
and comes once, that ``tlast`` marks exactly the 21st beat, and that a report
cut by reset has no ``tlast``.

The unit test of the top level (``tests/unit/top``) raises ``rst_n`` with a
nonblocking assignment at a clock edge, which Verilator can take one edge
early, so the internal reset then deasserts one edge early. That test only
counts result beats, so its result stands, but a test that times reset to the
edge must change its inputs away from it, as the main testbench does at the
falling edge.

The lane asserts that no read of its transpose buffer meets a write of the
same word in one cycle, and the accumulator slice asserts that no read meets
a write in flight. Both are active in every run.

The main testbench sees only the ports, so it can't check the activity rules
of the specification (the macro accesses of its Memory activity section and
the closing of the root gates in its Clocking and reset section). A second
testbench, ``tests/activity/tsurugi_pss_activity_tb.sv``, checks them. It
instantiates ``tsurugi_pss_tb``, so it runs the same cases with all of their
checks, and ``tests/activity/activity_probes.sv`` binds a probe into every
macro and every root clock gate cell. A probe notes each access of its macro
(a rising edge of the clock pin with ``ce_in``, ``ren_in`` or ``wen_in`` high)
or each edge of its gated clock. The first breach ends the run with
``BENCH FAIL``, naming the rule and the macro or gate.

================== ==========================================================================================
rule               what the activity testbench checks
================== ==========================================================================================
search counts      a search, from its CONFIG header to its report's last beat, makes exactly the reads and writes of the Memory activity table at every macro (at the root buffer only the reads)
transpose buffers  in every cycle a buffer reads if and only if it wrote 236 cycles before, and a reset drops the writes before it
root clock gates   after each idle event of Clocking and reset, no root gate passes an edge from the ninth edge up to the next accepted beat
root buffer writes at the ninth edge after an idle event, the root buffer has made one write for each payload beat of the ROOTS packets since reset, up to 256 a packet
================== ==========================================================================================

The activity testbench runs ``workload``, ``reset``, ``packets`` and
``abort``, which take under 3 s together. The design check of the sign-off
flow fails a main testbench that reaches inside the design, so this one is an
extra bench (``[[extra_bench]]`` in ``signoff/tsurugi_pss.toml``), which the
flow counts for coverage and mutants but not at a release. Its probes are
bound by module name (the macro models and ``ICGx2_ASAP7_75t_L``) and not
reached by instance path, because the mutant check simulates a flattened
netlist in which a path such as ``u_roots.u_memory.u_macro`` is one escaped
name. Each probe finds its macro or gate in its own path, and the run fails
unless every macro and gate has exactly one probe.

In the ``abort_sweep`` run the extra gaps place each abort header at a chosen
cycle of the slot schedule. The aborted searches carry noise near full scale
at product shift 0, so that most of their magnitudes clip, and each complete
search that follows has a PSS of every root at its own offset and delay at rms
600 and product shift 5. An old magnitude added to almost any accumulator
word, or an old spectrum taken as the new search's first, would change its
report. For every CONFIG or ROOTS header that meets a search, the bench prints
the cycle at which the header was accepted and how long the port was then held
off, which is the length of the drain.

Mutants
-------

The mutant check of the sign-off flow draws 30 mutants over all modules and 20
more in control logic. In run mutants-final it catches 26 of the 30 and 18 of
the 20, and six survive every run. The numbers are those of the draw. They
stayed the same when the accumulator slice gained its registered one-hot
offset select, and only the line of mutant 92 moved.

None of the six changes a result beat, and only one changes a port at all, in
a way that the interface specification leaves open. Mutants 2, 21 and 92
change nothing else either. Mutants 6, 9 and 91 break the activity rules of
the specification, so they are defects. The main testbench can't see them,
but the activity testbench catches all three (see Directed checks). In run
mutants-activity, which counts both testbenches, the check catches 28 of the
30 and 19 of the 20, and only mutants 2, 21 and 92 survive. A release counts
the main testbench alone, so there 6, 9 and 91 remain survivors, as in run
mutants-final.

Mutant 2, negative clip of pass B stage 0 on lane 1 (``pss_fft16_dit.sv``)
  The condition ``value < -2048`` of the output sum's saturation is stuck at 0.
  Stage 0 of pass B has the twiddle 1, so its sum is ``floor((a + b + 1) / 2)``
  of two 12-bit values and lies between -2048 and 2047. The negative clip of
  that sum never acts, and the mutant can't change its result.

Mutant 6, root macro enable (``pss_root_buffer.sv``)
  The enable ``read | write`` is stuck at 1. The root macro then reads in every
  cycle, which changes only its output while the read register is not loaded.
  Its busy flag also keeps the front-end clock gate open from the first
  wake-up after reset. The extra edges come while every front-end unit is
  idle, and the only register that they move is the drain's count of quiet
  cycles, which then reaches three early. This ends the drain of a CONFIG or
  ROOTS header that meets a search in which no correlation has run up to two
  cycles sooner, for example after reset, a header-only packet, an idle gap, a
  CONFIG and at once a ROOTS packet. ``s_axis_tready`` then rises earlier by as
  much, and every result beat stays the same. The interface specification
  sets no minimum length for a drain, so no port check can tell the two
  apart. The mutant breaks two activity rules. The root buffer is accessed in
  every cycle that the front end is clocked, well over the 22,528 reads per
  occasion of a search, and the front-end gate never closes after a report.
  In run mutants-activity the ``abort`` run of the activity testbench catches
  it when the front-end gate passes an edge nine cycles after a report's last
  beat.

Mutant 9, write enable of spectrum bank 0 (``pss_spectrum_buffer.sv``)
  The term ``write`` of ``write & (write_bank == bank[0])`` is stuck at 1.
  Bank 0 then writes in every cycle where the registered output bank is 0 and
  the bank is not read. The address and data of that write are those of lane
  0's last output pair, so it writes again the word that lane 0 wrote last.
  Between the two outputs of a pair it writes the previous pair's data to the
  new pair's word, which lane 0 overwrites in the next cycle. A reset between
  the two outputs leaves one wrong word, and the first forward transforms of
  the next search write every word of bank 0 before any correlation reads it.
  No correlation ever reads a wrong word. The extra writes break the activity
  rule of the spectrum banks, which allows 512 writes per occasion to each
  bank, in alternate cycles only. In run mutants-activity the ``packets`` run
  of the activity testbench catches it, since a search of two occasions writes
  bank 0 16,488 times instead of 1,024.

Mutant 21, diagonal product of pass A stage 1 on lane 1 (``pss_octant_rotate.sv``)
  One bit of the product ``stage_1_operand_imag * DIAGONAL`` is stuck at 0.
  Yosys keeps bits 25 to 3 of the product, so bit 6 of that vector is bit 9
  of the product. Pass A rounds every product ``p`` to
  ``floor((p + 2048) / 4096)``, which depends only on bits 11 and above of
  ``p``. Bits 10 to 0 of a pass A product reach no output, so the mutant can't
  change one.

Mutant 91, transpose read enable of lane 0 (``pss_lane.sv``)
  ``read_active_next`` is stuck at 1, so the transpose buffer reads in every
  cycle that the lane is clocked. The buffer is a two-port register file, so
  a read never disturbs a write. The first-value mark of each transform still
  follows the read start, which the mutant leaves alone, and the lane marks
  only that transform's 256 outputs as valid. Those outputs depend only on the
  transform's own values, so the extra reads reach no output. They break the
  activity rule of the transpose buffer, by which the buffer reads in a cycle
  only if it wrote exactly 236 cycles before. In run mutants-activity the
  ``abort`` run of the activity testbench catches it at the first read of lane
  0 with no write 236 cycles before.

Mutant 92, final flag of accumulator slice 2 (``pss_accumulator_slice.sv``)
  ``read_final`` is stuck at 1, so every update of root 2, and not only the
  last one, offers its sum to the running peak of its offset. The peak rule
  keeps the largest value and, among equal values, the smallest delay, in any
  order of the candidates. Magnitudes are never negative and the sum
  saturates, so no earlier sum of an accumulator exceeds its final sum, and an
  earlier sum equal to the largest final sum belongs to a delay whose final
  sum is equal too. The extra candidates never win, and the running peaks
  clear at the start of every search, so the report stays the same.

Revision bench
--------------

The revision ``tsurugi_pss_eco1`` reads CONFIG bits 4:0 as the occasion count
minus one (specification, Occasion limit). Its design description runs the
main testbench on nine of the block's cases as they are and on three cases of
its own in ``tests/cases/eco1``, selected with
``+cases=tests/cases/eco1 +test=NAME``. ``model/make_cases.py`` writes them
with a five-bit occasion field, and its ``--check`` compares them along with
the block's. The block's ``packets`` case tests the ignored header bits with a
CONFIG header whose bit 4 is set, which the revision reads as a search of 18
occasions, so the revision runs its own ``packets`` case in its place.

=========== ==========================================================================================
run         what it shows
=========== ==========================================================================================
``packets`` the block's ``packets`` case with the CONFIG header fields ``0xFFFF_FFFF_FDE1``, so bit 4 is clear and every ignored bit (47:11 and 7:5) is set, giving the block's results
``levels``  a search of one occasion with bit 4 clear and then one of 17 (field ``0x10``), each occasion holding root 0 at offset -2 and delay 70, clipped on both antennas at product shift 4, so the reports give 16,382 and the saturated 262,143
``tie``     a search of 32 occasions (field ``0x1F``) with root 1 at offset +1 clipped on antenna 0 at delay 1 and on antenna 1 at delay 16, where both sums saturate with the 32nd occasion and the report gives delay 1
=========== ==========================================================================================

Every occasion of ``levels`` clips at the peak, so the 17th occasion is the
one that takes the sum past ``2^18 - 1``, and a search that lost an occasion
would report 262,112. In ``tie`` both sums are still below the limit and
differ after 31 occasions. Delay 16 is written before delay 1, so the report
also shows that an equal saturated value at a smaller delay takes the peak.

The occasions of ``levels`` and ``tie`` are SAMPLES packets of 480 pairs,
which the block pads to 640. An occasion takes four block periods whatever its
length, so a shorter packet saves beats but no cycles, and 480 pairs keep both
runs inside the main testbench's watchdog of 100,000 cycles plus 48 a beat.

The main testbench is locked, and it counts the occasions of a search from
CONFIG bits 3:0 alone. It takes the second search of ``levels`` for one
occasion and the search of ``tie`` for 16, and when the block goes on taking
SAMPLES beats after that many, the bench ends the run with ``s_axis_tready is
high ... after the last occasion's tlast, before the report has left``. Both
runs fail this way on the revision's RTL and stay in its list until the bench
reads the revision's field. The other ten runs pass, and the twelve take about
6 s together.

We check the revision's cases with a stand-in. ``tests/eco1/run.sh`` builds
``tests/eco1/tb_eco1.sv`` with Verilator on the revision's RTL, macro models
and clock gate model with the design description's defines, or on the design
files named on its command line, such as a netlist with its cell and macro
models. The bench plays a case's beats at one a cycle while ``s_axis_tready``
is high, holds ``m_axis_tready`` high and compares every result beat with
``results.hex``. It fails on a difference, an extra result beat, a stall of
60,000 cycles, or a case that asks for a reset or a slow source, which it does
not drive. It checks no port rule. The script runs ``levels`` once more
against ``tests/cases/eco1_bad/levels/results.hex``, where
``model/make_cases.py`` lowers the saturated value to 262,142, and that run
must fail on the compared beat and not on a stall or a missing file.

================================ ======================= ====================================
run                              main testbench          stand-in on the RTL
================================ ======================= ====================================
``packets``                      pass                    pass, 47,999 cycles
``levels``                       fail at 23,773.502 ns   pass, 408,673 cycles
``tie``                          fail at 310,059.815 ns  pass, 722,705 cycles
``levels``, altered results      not run                 fail at result beat 22, as it must
================================ ======================= ====================================

The four stand-in runs take about 3 s on the RTL. Built without the
revision's define, the stand-in passes ``packets`` and fails ``levels`` and
``tie`` at their first report beat that differs, so it does see the occasion
field. With ``--netlist`` it runs on a netlist instead, with cell models
written from the kit's Liberty and flops and memories started at random
values. ``make check-standin-eco1`` runs it so on the revision's final
netlist as one of the revision's own checks, and CI runs it on the RTL. On
the final netlist of run eco1-trial the four runs gave the same verdicts
and cycle counts as on the RTL, in about 3 minutes with the build.
