Three-lane derivative: first full pass
======================================

``make eco-3lane`` at eight threads from an empty build folder
(``build/tsurugi_pss_3lane``), on the stage scripts of commit ``415f0dc``
and the RTL of release 1.1 with ``TSURUGI_PSS_LANES`` set to 3 by the
derivative's design description. Sign-off is ``signoff run
signoff/tsurugi_pss_3lane.toml`` of the ECO database in both modes at SS, TT
and FF, and the own checks are the ``-3lane`` targets of ``make signoff``.
The floorplan followed the review of the derivative's plan (design review,
three-lane floorplan review).

From synthesis to the ECO database took 102 minutes: placement 10, scan
stitch 4, clock tree 12, routing 40 (detailed routing 37), the final stage 5
and the ECO 30. Detailed routing peaked at 29.7 GB.

.. image:: 3lane-first-pass-placement.png
   :width: 600

.. image:: 3lane-first-pass-routing.png
   :width: 600

The three lane bands fill the south band to x 197 um, so only the south-east
corner under the third accumulator slice stays sparse. The macro row, the
channels and the pins are those of the block, on a die 16.6 um wider and
11.9 um taller.

Stages
------

Figures before sign-off are the flow's own (placement estimates up to the
global route, extracted wires from the final stage on).

======================== ====================================================
stage                    result
======================== ====================================================
synthesis                74,151 cells, 10,965 flops, 22,463 um2 with macros
floorplan                die 251.748 x 179.820 um, 54.1% of the core; 4 rows
                         under 8 um removed
placement                103 port buffers; 6,108 sliced registers, worst
                         0.702 um from the slot; setup +64.7 ps at SS, hold
                         -18.0 ps at FF before the tree; no overflow
scan stitch              8 chains of 1,370 and 1,371 flops, 27 lockup
                         latches
clock tree               163 port registers -14.1 to +25.7 ps about the mean
                         at SS after balancing (57 clock buffers); 1,124 hold
                         buffers; setup +16.5 ps at SS, hold +14.9 ps at FF;
                         latency at SS 305.9 / 364.3 / 434.6 ps (min, mean,
                         max)
global route             no overflow; setup -25.1 ps at SS, +6.5 ps after
                         repair; hold -40.0 ps at FF, not repaired there
detailed route           0 violations
final, extracted         setup +9.7 ps at SS, hold -14.6 ps at FF (274
                         endpoints); latency at SS 299.4 / 353.2 / 416.7 ps
ECO                      port registers -31.5 to +30.4 ps at SS at the start;
                         391 hold buffers; 424 cells new, resized or moved;
                         5,730 nets routed again, 0 violations
======================== ====================================================

Sign-off
--------

The first sign-off run failed four checks, and the repeat with ``--record``
gave SIGNOFF OPEN, 28 checks passed and slack open on the rows below. Two of them, coverage and mutants,
stopped because the activity testbench knew only two lanes: its probe on the
third transpose buffer matched no macro. It now takes the lane count from the
same define as the RTL and counts each macro's accesses from the three-lane
schedule (15 slots a block, lane 2 idle in slot 2), which the specification
now gives. Run again, coverage and mutants passed, and the block's own run
of both gave the same figures as before. The third was the record, which had
no row for the derivative yet. The run was then repeated with ``--record``.

======================== ============================================ =========
check                    result                                       verdict
======================== ============================================ =========
slack                    setup +11.6 ps at SS; hold -0.8 ps at FF on  FAIL,
                         one scan path, in both modes                 pending
coverage                 99.7% of lines, 99.0% of branches (main      PASS
                         bench alone)
mutants                  28 of 30 and 19 of 20 (26 and 18 by the      PASS
                         main bench)
clocks                   port registers 31.9 ps about the mean at     PASS
                         SS and 32.7 ps at FF, bound 47.2 ps
ir                       1.42% (estimate, typical-only macro views)   PASS
drc                      0 in 94 of 468 windows                       PASS
goals                    3,841 cycles a block, bound 4,096            PASS
size                     70,591 logic cells of 150,000                PASS
======================== ============================================ =========

The worst paths of each mode and corner:

===== ====== ======= ==========================================================
mode  corner slack   path
===== ====== ======= ==========================================================
func  SS     +11.6   setup, ``u_accumulator.gen_slice[0].u_slice.sum_select_reg[3]`` to ``memory_write_data_reg[168]``
func  SS     +9.7    hold, ``gen_slice[2]`` macro read data to ``sum_word_reg[211]``
func  TT     +192.3  setup, ``m_axis_tready`` to ``u_peak.prefetch_value_reg[14]``
func  TT     +3.0    hold, ``gen_slice[1].u_slice.input_final_reg`` to ``read_final_reg`` (SI)
func  FF     +271.5  setup, ``m_axis_tready`` to ``u_peak.prefetch_value_reg[14]``
func  FF     -0.8    hold, ``gen_slice[1].u_slice.input_final_reg`` to ``read_final_reg`` (SI)
shift SS     +863.9  setup, ``rst_n`` to ``u_reset_sync.first_stage_reg`` (max delay)
shift SS     +9.7    hold, as in func at SS
shift TT     +886.8  setup, as at SS
shift TT     +3.0    hold, as in func at TT
shift FF     +898.7  setup, as at SS
shift FF     -0.8    hold, as in func at FF
===== ====== ======= ==========================================================

The setup path is the block's, in slice 0 in place of slice 1, and keeps
11.6 ps where the block keeps 16.7. The ECO was set to keep 5 ps of hold at
FF (``ECO_HOLD_MARGIN_PS``) and repaired to 10 ps on its own parasitics, but
sign-off read less. The worst functional path kept +2.8 ps
(``gen_slice[2].u_slice.sum_word_reg[97]`` to ``memory_write_data_reg[97]``),
so the margin was not kept, and it was not traded for setup either. The one
miss is on a scan input. The ECO reads the functional constraints, which
hold ``scan_en`` at 0, so its hold repair never saw the ``SI`` pin that
sign-off times. The tree and route stages leave ``scan_en`` free for that
reason, and the ECO must too.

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
SLVT share                   7.65%, every flop LVT                         PASS
clock report                 port registers -31.9 to +22.7 ps about the    MISS
                             mean at SS, bound 30 ps; wake-up paths
                             +126.4 ps or more
final floorplan and slots    10 macros, pins, grid, 8 chains, 6,108        PASS
                             registers within 0.702 um of their slots
============================ ============================================= ======

The port registers lie within sign-off's 5% but not within the 30 ps that
the project holds them to. At the start of the ECO they spread from -31.5 to
+30.4 ps. The ECO's trunk buffers for clock slew then brought four early,
down to -40.3 ps, and its repair left -31.9 ps. The root gates ended 73.6 to
227.2 um from the ``clk`` pin, and the lane 2 gate's wake-up path kept the
least, 126.4 ps.

Open
----

Both misses stand in ``signoff/pending`` under the derivative's name: hold at
FF on the scan path (-0.8 ps, both modes) and the port registers in the
clock report (31.9 ps). The ECO needs ``scan_en`` free for its hold repair,
and its port balance must not leave a register early after the trunk moves.
Not run: the release faults, antenna (the kit has none), and DRC beyond 94 of
the 468 windows.

Report excerpts
---------------

::

    Placement: setup WNS 64.7 ps, TNS 0.0 ps at slow, hold WNS -18.0 ps at fast before the clock tree
    Repaired slow: setup worst 16.5 ps TNS 0.0 ps, hold worst 15.7 ps TNS 0.0 ps
    Repaired fast: setup worst 277.5 ps TNS 0.0 ps, hold worst 14.9 ps TNS 0.0 ps
    ECO start: setup 9.7 ps, hold -14.6 ps, 0 slew or capacitance misses
    [INFO RSZ-0032] Inserted 391 hold buffers.
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000768 ns (at least 0), u_accumulator.gen_slice[1].u_slice.input_final_reg/QN
            to u_accumulator.gen_slice[1].u_slice.read_final_reg/SI; 1 of 23358 endpoints miss
    CLOCK port registers slow: 163 registers, 31.9 ps about the mean at most, bound 30.0 ps
    CHECK idle_power.share_pct 1.62 15 PASS
