Fourth full pass: one-hot offset select, calibrated clock wires, scan order by leaf
===================================================================================

``make eco`` at eight threads on the flow of commit ``988369c``, from the
RTL of ``f52b0dc`` (the accumulator slice's offset select registered one-hot a
stage ahead of the sum) in the outline fixed at RTL freeze. The stages up to
the final database ran on ``69ce40e``, whose stage scripts are those of
``988369c``; the ECO stage ran on ``988369c``. Then ``make views``, ``make
release RUN=fourth-pass``, ``make picture PICTURE=runs/fourth-pass``, the
own checks (``make own-checks``) and the hold report, and
``signoff run signoff/tsurugi_pss.toml --record -j 6`` on the ECO database,
side by side with a ``--release`` run of the same database.

The pass follows a review of the third pass, whose five findings are in the
design review (third review) and below. Two earlier tries of this pass were
stopped in detailed routing and are described under Tries. From the tree stage
to the ECO database took 71 minutes; detailed routing
30.3 of them (24.2 GB at its peak) and the ECO's detailed
routing 19.4. Sign-off took 28 minutes at six jobs,
beside the release run.

.. image:: fourth-pass-placement.png
   :width: 600

.. image:: fourth-pass-routing.png
   :width: 600

The placement picture shows the macro row along the north edge, the lane
register rows in the bands under it (flops in cyan), the channels between the
macro columns, and the free south-east quarter. The routing picture shows M2
to M7 alone, without the M8 and M9 grid.

Stages
------

======================== ====================================================
stage                    result
======================== ====================================================
floorplan                die 235.116 x 167.940 um as fixed at RTL freeze;
                         cells 7,957 um2 and macros 12,452 um2 fill 54.0% of
                         the core
placement                103 port buffers; setup +46.1 ps at SS, hold
                         -17.9 ps at FF before the tree (estimates); sliced
                         registers at most 0.594 um from their slots
scan stitch              8 chains of 1,079 and 1,080 flops, 18 lockup
                         latches
clock tree               3 late port registers moved a level up the tree and
                         29 clock buffers for early ones, which then lay
                         -14.4 to +19.8 ps about the mean at SS (estimates);
                         scan order by leaf net, shift hops across leaf nets
                         4,182 to 918; 1,148 hold buffers; setup +11.6 ps at
                         SS, hold +14.9 ps at FF after repair; macro clock
                         pins 28.0 to 61.9 ps ahead of their branch's
                         registers at FF (DR-12)
global route             no overflow; setup +7.1 ps at SS after repair; no
                         hold repair (hold -32.9 ps at FF on global-route
                         parasitics, which are left to extraction)
detailed route           0 violations after the ECO; 30.3 minutes
final, extracted         setup 0.0 ps at SS, hold +13.6 ps at SS and -10.9 ps
                         at FF (flow's own timing); latency at SS 305.7 /
                         348.0 / 416.6 ps (min, mean, max), at FF 176.6 /
                         211.5 / 268.1 ps; macro input hold +14.0 ps at FF
ECO                      81 late port registers moved back past their
                         balance buffer and 2 early groups buffered; 2 lane
                         input registers at the end of a trunk net buffered
                         from the trunk buffer's input; setup repaired to a
                         12 ps margin (6 cells resized); 92 hold buffers; 102
                         cells placed with the rest locked, 1,720 cells
                         beside them, 2,592 nets rerouted, 0 violations
standard-cell area       8,309 um2 of cells and 12,452 um2 of macros, 55.3% of the core
======================== ====================================================

Sign-off
--------

``signoff run --record``: SIGNOFF PASS, 30 checks passed (lock, rebuilt,
size, structure, bench, design, crossings, placement, coverage, grid,
parasitics, equiv, electrical, corners, slack, lvs, exceptions, constrained,
clocks, sdc, power, routing, macros, ir, gatesim, drc, mutants, rtl, goals,
faults); frozen, antenna (the kit has no antenna rules), levels and record
(which wrote its 18 figures to ``runs/signoff.csv``) had nothing to judge.
Excerpt of its items::

    slack setup/func/SS 0.020518 ns (at least 0), u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]/QN
          to u_accumulator.gen_slice[1].u_slice.memory_write_data_reg[187]/D
    slack hold/func/SS 0.014384 ns (at least 0), scan_in[0] to u_stream_in.skid_data[0]_reg[126]/SI
    slack setup/func/TT 0.22358 ns (at least 0), m_axis_tready to u_peak.prefetch_value_reg[16]/D
    slack hold/func/TT 0.011857 ns (at least 0), scan_in[6] to gen_lane[0].u_lane.u_pass_b.stage_3_product_real_reg[16]/SI
    slack setup/func/FF 0.29524 ns (at least 0), m_axis_tready to u_peak.prefetch_value_reg[16]/D
    slack hold/func/FF 0.001574 ns (at least 0), u_stream_in.skid_data[0]_reg[42]/QN to ring_write_pairs_reg[42]/D
    slack setup/shift/SS 0.83163 ns (at least 0), rst_n to u_reset_sync.first_stage_reg/D
    slack hold/shift/FF 0.001574 ns (at least 0), u_stream_in.skid_data[0]_reg[42]/QN to ring_write_pairs_reg[42]/D
    clocks port_skew/func/SS/clk 0.040984 ns (at most 0.04715), u_stream_in.ready_reg/CLK at 0.308, mean 0.349
    clocks slew/func/TT 30.562 ps (at most 60), gen_lane[0].u_lane.in_root_reg[13]/CLK; 0 of 8652 pins over
    ir drop/VDD 1.4671 % (at most 3), 10.3 mV at macro_clock_tap_3 (85.266, 163.89)
    ir drop/VSS 1.3021 % (at most 3), 9.12 mV at gen_lane[0].u_lane.u_transpose.u_macro (65.876, 106.656)

The shift mode's worst setup and hold at TT and FF follow the func mode's
rows (hold) or the reset's one-cycle bound (setup, +0.856 and +0.871 ns).
Power is 86.6 mW over the workload's load window at TT (44.7 mW in the
macros), an estimate. The DRC deck ran on 82 of the die's 408 windows, with
0 markers judged and 35,892 in the 16 rules that stock blocks break too.
IR drop, power and timing into and out of the macros rest on the macros'
typical-only views and are estimates.

Own checks (``make own-checks``): all pass. Scan flush of 8 chains (1,079
and 1,080 flops), four-state reset on the elaborated RTL and the synthesised
netlist, idle standard-cell power 1.94% of the load window (limit 15%) with
the sustained run at 5,633 cycles a block (6.28 times the 3.84 Msps line
rate), SLVT 7.76% with every flop LVT, the clock report (insertion at SS
305.9 / 349.0 / 417.2 ps, skew 111.2 ps; wake-up paths +240.2 ps worst; port
registers 14.6 ps from the mean at SS, bound 30 ps) and the final floorplan
(sliced registers 0.594 um from their slots).

``signoff run --release`` of the same database, started at commit
``b6c1e76`` beside the record run (the worktree moved to ``cb21b0a``, which
adds this record and the new ``runs/signoff.csv``, before it compared the
record): SIGNOFF PASS, 31 checks passed with nothing open, among them faults
(6 of 6 planted faults caught by the own checks, in 1,484 s) and record (20
of 20 figures within 2%). At a release the main testbench alone counts, and
mutants passed with 26 of 30 and 18 of 20 (survivors 2, 6, 9, 21, 91, 92).

An earlier record run of this pass, on the ECO with the trunk-net buffer fed
from the trunk net itself, also gave SIGNOFF PASS (setup +17.2 ps, hold
+2.7 ps), but its own clock report put the two buffered registers 36.8 ps
from the mean, which led to the last ECO change.

Findings of the third-pass review
---------------------------------

Each finding is in the design review (TR-1 to TR-5).

Accumulator select path (TR-1). The one-hot select took the worst placement
slack from +11.1 to +46.1 ps. The slice's path from ``sum_select_reg`` through
the 18-bit add and the saturation to ``memory_write_data_reg`` is still the
worst one at SS, but its 862 ps of logic now sits behind 45 ps of clock
skew, launched from a late leaf of the accumulator branch and captured on an
early one. On the extracted layout before the ECO it met setup by 0.0 ps::

    Startpoint: u_accumulator.gen_slice[1].u_slice.sum_select_reg[5]
    Endpoint: u_accumulator.gen_slice[1].u_slice.memory_write_data_reg[161]
                            364.99  364.99   clock network delay (propagated)
        18   14.83   75.74   90.69  573.49 v place1892/Y (BUFx2_ASAP7_75t_L)
                            319.78 1262.78   clock network delay (propagated)
                                      0.03   slack (MET)

The ECO now repairs setup to a 12 ps margin; it resized six cells.
On the final layout the worst setup at SS is +20.5 ps, on the same path shape
(``gen_slice[1].u_slice.sum_select_reg[4]`` to ``memory_write_data_reg[187]``),
against -3.5 ps before and +3.1 ps after the third pass's ECO.

Port registers (TR-2). The third pass's balance buffers were placed on M5
wire estimates, which put the extracted mean arrival at SS 53.7 ps too high
and the port registers 22.7 ps less so; once extracted the registers lay
-2.4 to +44.3 ps about the mean, 149 of 162 more than 15 ps late behind one
or two balance buffers, and two behind a long leaf net. The tree is now
timed with M7's wire values (12.0 and 3.2 ps from extraction on the third
pass's tree), a late port register moves to the input net of its clock
buffer, and the ECO does the same on extracted wires. In this pass the tree
stage moved 3 late lane input registers up the tree and buffered 29 early
groups (-14.4 to +19.8 ps on estimates); after extraction the ECO found 81
registers more than 15 ps late (-11.0 to +25.8 ps), moved 81 back past their
balance buffer and buffered 2 early groups (-10.2 to +14.2 ps). Two of the
registers moved up at the tree stage sat at the far end of a trunk net, with
62.2 ps of clock slew at TT against the clocks check's 60 ps (first sign-off
of this pass), so the ECO gives such registers a buffer of their own.
The project's clock report puts the port registers -10.0 to +14.6 ps about
the mean at SS on the final layout. Sign-off's clocks check counts 162
registers, not 161, and gives 41.0 ps: ``u_stream_in.ready_reg``, which drives
``s_axis_tready`` through the reset gate, is 41 ps early. The flow's search
for port registers (``port_register_clock_pins``) takes only the worst path
into each output, and the worst path into ``s_axis_tready`` starts at
``reset_released_reg``, so that register was never balanced and the clock
report leaves it out too. That figure misses the 30 ps target; the fix is to
take every startpoint into the outputs, which changes the tree stage and was
not run.

Hold buffers (TR-3). ``make hold-report`` counts each hold buffer against
the endpoint class of the worst hold path through it, at FF:

======================== ============= ============= =============
class                    third pass,   this pass,    this pass,
                         tree stage    tree stage    final
======================== ============= ============= =============
SRAM inputs              328           138           138
scan shift               1,490         267           275
input ports              228           241           241
register to register     937           502           586
of which from SRAM       91            8             8
total                    2,983         1,148         1,240
======================== ============= ============= =============

The third pass's final layout had 3,034 (2,983, 29 at global route, 22 in the
ECO), this one 1,240 (1,148 and 92 in the ECO). Two causes were removed. Scan shift paths between flops on different
leaf nets of one branch see about 17 ps of derate and uncertainty in the hold
check against 26 ps of clock-to-output, so the chains are now regrouped by
leaf net once the tree is built (shift hops across leaf nets 4,182 to 918),
and that class fell from 1,490 to 267. The M7 wire model took the tree's
estimated spread at FF from 101.5 to 71.2 ps, which removed most of the
SRAM-input and register-to-register buffers that rested on it. Hold is no
longer repaired on global-route parasitics: in the first try of this pass
they put the mean arrival at SS 56 ps above the placement estimate and the
spread 71 ps wider, and repair there added 688 buffers. The input-port class
stays: it comes from the 0 ps minimum input delay counted from the mean
register, against registers that the check takes late with no reconvergence
credit, and only another input budget would remove it. The skew behind each
class, at FF on the final layout, is in
``reports/own/hold_buffers_final.txt`` of the build folder::

    Class                             Buffers  Endpoints     Skew             Timed
                                                             mean      max     mean      max
    SRAM inputs                           138         99    -27.1    -21.0    -10.3     -2.9
    Scan shift                            275        240      3.2     32.5     20.0     48.7
      same leaf net                         1          1     -0.0     -0.0      8.2      8.2
      same root branch, other leaf        255        231      3.4     32.5     19.6     48.7
      other root branch                     0          0        -        -        -        -
      from scan_in                         19          8     -2.6      9.4     34.1     47.9
    Input ports                           241        146     -5.7      3.5     29.9     40.1
    Output ports                            0          0        -        -        -        -
    Register to register                  586        543     37.6    119.2     62.5    143.2
      from SRAM outputs                     8          8    116.4    119.2    140.1    143.2
      from registers                      578        535     36.4     76.9     61.4    114.7
    Total                                1240       1028
    51 buffers serve endpoints of more than one class and count in the first.

Surviving mutants (TR-4). The activity rules of the specification are
checked by the activity testbench. Run mutants-activity (``signoff run
--only design,bench,coverage,mutants`` with both testbenches) caught 28 of
30 and 19 of 20; only mutants 2, 21 and 92 survive. Before, in run
mutants-final with the main testbench alone, 26 of 30 and 18 of 20, with 6,
9 and 91 surviving too.

Layout pictures (TR-5). ``make picture`` now writes the two pictures at the
top of this record from the final database.

Tries
-----

The first try (commit ``f2e2d42`` with the M7 wire model) was stopped in
detailed routing: its global-route repair added 688 hold buffers against a
tree that the global-route parasitics overstated, and three lane input
registers on long leaf nets lay 36.7 to 47.7 ps late at the tree stage,
which no balance buffer could mend. The second try (``a9c9c5c``, with late
port registers moved up the tree and no hold repair at global route) was
stopped in detailed routing to add the scan order by leaf net, once the hold
buffer classes showed that half of them were on shift paths. The third try
stopped at the tree stage on ``EST-0104`` (the scan reorder left the
resizer's parasitics stale) and was restarted with a fresh estimate. Its ECO
was run three times: without a setup margin (stopped once the extracted
setup of 0.0 ps showed that it would end at the edge of the bound), with a
12 ps margin, whose sign-off failed only the clocks check on the two
registers at the end of a trunk net, and with the trunk-net buffers.
