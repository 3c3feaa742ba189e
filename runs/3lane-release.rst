Three-lane derivative: release run of release 1.3
=================================================

The release run release-1.3 took a clean checkout into an empty build folder
and ran, at eight threads, ``make finish-3lane`` at commit ``aacad45``,
whose scripts for those stages are the release commit's, then at the release
commit ``c368e08`` ``make signoff-3lane SIGNOFF_ARGS="--record -j 4"`` from
the ECO to the own checks, ``make release-3lane RUN=3lane-release``, and
``signoff run signoff/tsurugi_pss_3lane.toml --release`` with its views in
``handoff/tsurugi_pss_3lane/`` and the sign-off configuration's comparison
of them in place, as the records commit of release 1.3 holds them. The block's release run went alongside in the same checkout (run
fifth-pass, section Release run of release 1.3). The two ECO stages'
detailed routing was kept apart by holding the derivative's ECO for 11
minutes while the block's ran, since both together need more than the
machine's 48 GB.

.. image:: 3lane-release-placement.png
   :width: 600

.. image:: 3lane-release-routing.png
   :width: 600

Stages
------

Every database from ``1_synth.v`` to ``6_final.odb`` came out byte-identical
to run 3lane-first-pass's, and the ECO's first round repeated run
3lane-closure line for line. The second round then started from the first
round's database and extraction.

::

   ECO start: setup 16.8 ps, hold 2.6 ps, 0 slew or capacitance misses
   ECO start, port registers slow: 163 port registers, -11.6 to +40.3 ps about the mean of 356.2 ps
   Port registers, balanced slow: 163 port registers, -14.9 to +20.6 ps about the mean of 356.2 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO: 17 cells new, resized or moved, 326 cells beside them, 592 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The first round took 41 minutes with the 11 minutes held, and the second
round 23 minutes, 18 of them in detailed routing. Their detailed routing
peaked at 32.1 and 31.8 GB.

Sign-off
--------

``make signoff-3lane`` ran sign-off of the ECO database in both modes at SS,
TT and FF::

   SIGNOFF PASS tsurugi_pss_3lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release commit listed no committed views of the derivative yet, so
rebuilt had nothing to compare there. The ``--release`` run below compared
them once ``make release-3lane`` had written them.

===== ====== =========== ===================================================
mode  corner setup (ps)  hold (ps)
===== ====== =========== ===================================================
func  SS     +16.8       +22.4, ``gen_slice[2]`` macro read data to ``sum_word_reg[249]``
func  TT     +183.1      +14.2, ``gen_slice[1].u_slice.peak_value_reg[24]`` to ``u_peak.prefetch_value_reg[6]``
func  FF     +265.4      +3.6, ``gen_slice[0].u_slice.peak_value_reg[111]`` to ``u_peak.prefetch_value_reg[3]``
shift SS     +864.6      +22.4, as in func
shift TT     +887.2      +14.2, as in func
shift FF     +899.0      +3.6, as in func
===== ====== =========== ===================================================

The worst setup path at SS is the first pass's, ``gen_slice[0].u_slice.sum_select_reg[3]``
to ``memory_write_data_reg[168]``.

=================================== ============================================
check                               result
=================================== ============================================
clocks                              port registers 31.9 ps about the mean at
                                    SS (``u_peak.prefetch_value_reg[4]``),
                                    26.9 ps at TT, 22.7 ps at FF, bound 47.2 ps;
                                    clock slew 41.4 ps, bound 60 ps
ir                                  1.42% on VDD, 1.04% on VSS (estimate)
drc                                 0 in 94 of 468 windows; 42,332 markers in
                                    15 rules that stock blocks break too, not
                                    judged
power                               109.2 mW at TT on the workload (estimate)
goals                               3,841 cycles a block (bound 4,096), die
                                    45,269 um2 (bound 45,270)
size                                70,591 logic cells
coverage                            99.7% of lines, 99.0% of branches
mutants                             28 of 30 and 19 of 20
routing                             0 opens, shorts or rule violations in
                                    77,789 nets
=================================== ============================================

With ``--record`` the run rewrote the derivative's rows of
``runs/signoff.csv``.

Findings of the first-pass review
---------------------------------

=================================== ================= ================= =================
figure                              3lane-first-pass  3lane-closure     this run
=================================== ================= ================= =================
setup at SS                         +11.6 ps          +16.8 ps          +16.8 ps
hold at FF, worst                   -0.8 ps (SI)      +0.7 ps (SI)      +3.6 ps
hold at SS, at TT                   +9.7, +3.0 ps     +7.2, +2.9 ps     +22.4, +14.2 ps
FF hold endpoints under 5 ps        10                3                 2
ECO's own FF hold, gap (max, mean)  not recorded      +27.5, +5.9 ps    +13.2, +0.3 ps
port registers at SS (own report)   -31.9, +22.7 ps   -11.6, +40.3 ps   -10.6, +31.9 ps
port registers at FF, worst         32.7 ps           21.6 ps           22.7 ps
ECO hold buffers                    391               1,034             1,034 and 9
=================================== ================= ================= =================

Timing figures are sign-off's, and the gap is the last ECO round's own
figure minus sign-off's on sign-off's 100 worst FF hold endpoints in both
modes (``make hold-gap``).

Scan inputs (PR-1). With ``scan_en`` free in the hold repair, the worst
scan input keeps +11.2 ps at FF (``u_stream_in.ready_reg/SI``), and the first
pass's miss on ``gen_slice[1].u_slice.read_final_reg/SI`` now keeps +27.2 ps.

Hold margin (PR-2). The second round cut the gap between the ECO's own
figures and sign-off's from 27.5 to 13.2 ps at worst and from 5.9 to 0.3 ps
on average, and hold at FF went from +0.7 to +3.6 ps. Sign-off still reads
less than 5 ps on two endpoints, ``u_peak.prefetch_value_reg[3]`` (+3.6 ps)
and ``[6]`` (+4.3 ps), both among the peak unit's output registers, whose
gap is 11.7 to 13.2 ps. The second round put a trunk buffer for clock slew
ahead of twelve of these registers and timed its new nets without wires, as
the first round had done for the others. Setup at SS did not pay for the
hold buffers (+16.8 ps before and after the second round). The 5 ps margin
is therefore not kept, and the record says so. Every hold path passes
sign-off.

Port registers (PR-3). Putting the trunk buffers first cured the early side
(-40.3 ps in the first pass's ECO, -10.6 ps now). The late side is set by
the same registers: ``u_peak.prefetch_value_reg[4]`` is 31.9 ps after the
mean at SS in the clock report and in sign-off's clocks check, 1.9 ps over
the project's 30 ps and within sign-off's 47.2 ps. The three attempts gave
31.9 ps (balance, then trunk buffers), 40.3 ps (trunk buffers first) and
31.9 ps (a second balance on extracted wires). The miss stays listed in
``signoff/pending``. The next fix is to estimate the nets that the ECO
changes before it times them, which this OpenROAD does not do on a database
timed from SPEF (run 3lane-closure), or a third round.

Setup paths (PR-4). Setup at SS is +16.8 ps on the first pass's path, as
after the first round. The 20 worst paths are those of run 3lane-closure.


Own checks
----------

============================ ============================================= ======
check                        result                                        verdict
============================ ============================================= ======
scan flush                   8 chains of 1,370 and 1,371 flops, each       PASS
                             flushed
four-state reset             no unknown control output after reset, RTL    PASS
                             and netlist
idle power                   1.62% of full load (estimate)                 PASS
SLVT share                   7.59%, every flop LVT                         PASS
clock report                 port registers -10.6 to +31.9 ps about the    MISS
                             mean at SS, bound 30 ps; wake-up paths
                             +130.6 ps or more
final floorplan and slots    10 macros, pins, grid, 8 chains, 6,108        PASS
                             registers within 0.702 um of their slots
throughput                   3,841 cycles a block, bound 4,096             PASS
============================ ============================================= ======

``make signoff-3lane`` therefore ended with "Failed: own-checks", and the
derivative is not signed off.

Release
-------

``make release-3lane RUN=3lane-release`` checked the views against sign-off
and packed ``tsurugi_pss_3lane-1.3.tar.gz``. The release went on with the
clock report's miss listed, as the release rules allow after three attempts.
``handoff/MANIFEST.rst`` gives the archive's size and checksum and the view
check's slacks, every one equal to sign-off's. A second ``make
release-3lane`` into another release folder (``RELEASE_DIR``) built the
resolved constraints, the check and the archive again and gave the same
archive::

   081a92b6f66b7d825dc5d199b1a3c5d93746861ab91b95e6453f5d27521d5791  build/tsurugi_pss_3lane/release/tsurugi_pss_3lane-1.3.tar.gz
   081a92b6f66b7d825dc5d199b1a3c5d93746861ab91b95e6453f5d27521d5791  build/tsurugi_pss_3lane/release_again/tsurugi_pss_3lane-1.3.tar.gz

The archive holds a draft of this record, as it stood at the release run.

``signoff run --release`` then gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   ERROR faults       5 of 6 items passed, 1771 s
           error port_register_late: the command fails without the fault: Error: clock_report.tcl, 161 Clock report bounds missed: port registers 31.9 ps from the mean at SS
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL tsurugi_pss_3lane (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The planted fault of the clock report needs the report to pass on the clean
layout, so the release bar fails for the same miss as the own check. It ran
with the own checks already building in a folder for each design (run
fifth-pass, release run of release 1.3).


What was not run
----------------

No chip-level timing, LVS or power-aware simulation was run with the views.
The DRC deck ran on 94 of the die's 468 windows. There is no antenna check
and no ATPG. Timing into and out of the SRAM macros, power, IR drop and idle
power rest on their typical-only views and are estimates.
