Third full pass: every macro rail stacked to M9
===============================================

``make eco`` at eight threads on commit ``95d7177`` (the flow of the second
pass with no M8 straps over the macros), from the frozen RTL of ``10b7c59``;
then ``make views`` and ``make signoff SIGNOFF_ARGS="--record -j 12"``,
which ran ``signoff run`` on the ECO database and every own check. The
pending rows that this run found nothing under (ir, record) were removed
and ``signoff run --record -j 12`` was run once more on the same database;
``runs/signoff.csv`` and the figures below come from that second run,
whose results were the same.

From floorplan to the ECO database took 86 minutes, beside other runs;
detailed routing 35.8 of them (24.7 GB at its peak) and the ECO's detailed
routing 21.3. Sign-off took 23 minutes at twelve jobs, 22 of them in its rtl check.

.. image:: third-pass.png
   :width: 600

Stages
------

======================== ====================================================
stage                    result
======================== ====================================================
placement                103 port buffers; setup +11.1 ps at SS, hold
                         -18.0 ps at FF before the tree (estimates); sliced
                         registers at most 0.702 um from their slots
scan stitch              8 chains of 1,074 flops, 17 lockup latches
clock tree               root gates beside ``clk``; 34 clock buffers for
                         early port registers, which then lay -14.7 to
                         +21.0 ps about the mean at SS (estimates); 2,983
                         hold buffers; setup +0.4 ps at SS, hold +14.8 ps at
                         FF after repair; macro clock pins 17.7 to 66.1 ps
                         ahead of their branch's registers at FF (DR-12)
global route             no overflow; M2 19.6%, M3 19.0%, M4 7.0%, M5 2.8%,
                         M6 1.4%, M7 0.1%; setup +5.3 ps, hold +10.1 ps
                         after repair, 29 hold buffers
detailed route           0 violations, 355,992 um of wire
final, extracted         setup -3.5 ps at SS (4 endpoints), hold -17.7 ps at
                         SS and -7.0 ps at FF (flow's own timing); latency
                         at SS 325.0 / 366.4 / 426.0 ps (min, mean, max),
                         at FF 205.0 / 223.1 / 270.4 ps; macro input hold
                         +16.0 ps at FF
ECO                      2 cells upsized, 22 hold buffers; 24 cells placed
                         with the rest locked, 391 cells beside them, 688
                         nets rerouted, 0 violations, no pin without access
                         point
standard-cell area       21,031 um2 with macros, 56% of the core
======================== ====================================================

Sign-off
--------

``signoff run signoff/tsurugi_pss.toml --record``: 27 checks passed (lock,
size, structure, design, bench, coverage, parasitics, electrical, slack,
placement, corners, grid, crossings, equiv, lvs, exceptions, clocks,
constrained, sdc, power, macros, gatesim, ir, routing, drc, mutants, rtl).
Not applicable: frozen, rebuilt, antenna (the kit has no antenna rules),
levels, faults, and record, which wrote its 18 figures to
``runs/signoff.csv`` as this was the first recorded run. Open: goals, on its
pending row (``bench_block_cycles`` 5,633 against the locked 4,096, the
requirements' three-lane figure; they allow 6,144 at the two lanes that
were built). Verdict: SIGNOFF OPEN, not signed off, on that goal alone.

* clocks: latency 366.7 ps at SS, skew 101.0 ps, clock slew 27.5 ps at TT,
  and port registers within 44.3 ps of the mean, near the check's bound of
  5% of the period (47.2 ps).
* drc: the deck ran on 82 of the die's 408 windows, which sign-off draws;
  no marker outside the 14 rules that stock blocks break too. The SRAM
  macros are black boxes in the GDS, taken as their LEF pins.
* ir: static drop 1.5% on VDD (10.3 mV, at a macro clock tap buffer) and
  1.3% on VSS (9.1 mV, at lane 0's transpose buffer) with the supplies fed
  over the 29 M9 straps of each net, against 3% and 8.8% in the second
  pass. Macro power is the specification's 2 mW per 256x256 macro and 1 mW
  per other macro, so these are estimates.
* power: 87.3 mW over the workload's load window at TT, of which the
  macros' Liberty power is part; an estimate, as the macros have typical
  views only.

Worst paths of sign-off's timing, slack in ns:

====== ====== ========================================================= =======
mode   corner worst setup                                               slack
====== ====== ========================================================= =======
func   SS     ``sum_offset_reg[1]`` to ``memory_write_data_reg[245]``,   +0.0031
              accumulator slice 2
func   TT     ``reset_released_reg`` to ``m_axis_tvalid``                +0.1940
func   FF     ``reset_released_reg`` to ``m_axis_tvalid``                +0.2715
shift  SS     ``rst_n`` to ``u_reset_sync.first_stage_reg`` (the        +0.8721
              reset's bound of one functional cycle)
shift  TT     same path                                                 +0.8923
shift  FF     same path                                                 +0.9026
====== ====== ========================================================= =======

====== ====== ========================================================= =======
mode   corner worst hold                                                slack
====== ====== ========================================================= =======
both   SS     ``s_axis_tdata[22]`` to ``u_stream_in.input_data_reg[22]`` +0.0204
both   TT     ``s_axis_tdata[56]`` to ``u_stream_in.input_data_reg[56]`` +0.0102
both   FF     ``s_axis_tdata[18]`` to ``u_stream_in.input_data_reg[18]`` +0.0051
====== ====== ========================================================= =======

Hold buffers in all: 2,983 at the tree stage, 29 at global route and 22 in
the ECO.

Own checks (``make signoff``)
-----------------------------

The check lines of both sign-off and these checks are in
``third-pass-signoff.txt``.

======================== ====================================================
check                    result
======================== ====================================================
scan flush               8 chains of 1,074 flops traced on ``7_eco.v`` and
                         each flushed in 1,074 shift cycles: pass
four-state reset         no control output unknown after reset, on the
                         elaborated RTL and the synthesized netlist, with
                         the sink ready and held: pass
idle power               2.06% of full load (0.866 mW in the idle window
                         against 42.07 mW in the load window, standard
                         cells at TT with ``7_eco.spef``; limit 15%): pass,
                         an estimate
SLVT share               7.88% of 57,721 standard cells (limit 32%), every
                         flop LVT: pass
clock report             insertion at SS 325.2 / 366.7 / 426.2 ps, skew
                         101.0 ps; at FF 205.2 / 223.4 / 270.6 ps, skew
                         65.4 ps; skew within a root gate's branch 28.6 to
                         72.8 ps at SS; wake-up paths into the root gates
                         +151.7 ps worst at SS
final floorplan          macros, pins, straps on M9, rails on M1 and M2,
                         signal wires on M1 to M7, 8 chains of 1,074,
                         sliced registers at most 0.702 um: pass
======================== ====================================================

Design review findings named by this pass
-----------------------------------------

* DR-8: both modes timed with ``scan_en`` held by case analysis; both met
  at every corner.
* DR-12: 2,983 hold buffers at the tree stage and 51 after it, against
  about 4,000 on the macro inputs alone without the early taps; macro input
  hold +16.0 ps at FF in the flow's timing, and sign-off's hold met.
* DR-13, DR-14, DR-15: the north macro row and the lane bands under it
  routed with no overflow and no router violation; M4 at 7.0% at global
  route.
* DR-17: the grid reaches the macros' M4 rails from M9 through via stacks;
  grid and IR passed (1.5% and 1.3%).

Open
----

* goals: the locked three-lane throughput bound against the two lanes
  built, on its pending row.
* The port registers lie 2.5 ps early to 44.6 ps late about the mean at SS
  in the flow's extracted timing before the ECO, after the tree stage had
  balanced them on placement estimates; sign-off's clocks check passed.
  Late registers can't be buffered earlier, so the margin to the check's
  bound is small at SS.
* Setup at SS is met by 3.1 ps on the accumulator's offset-to-write-data
  path, the same path as in the first two passes.
