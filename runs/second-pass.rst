Second full pass: port buffers, M2 rails, tree-stage port balancing, ECO
=======================================================================

``make eco`` at eight threads on commit ``4169027``, from the frozen RTL of
``10b7c59``, with the fixes that the first pass (first-pass.rst) called for:
a buffer on every data and control port that met logic, M2 rails over the
M1 rails, flops, latches and clock gates held to LVT in repair, the port
registers balanced at the tree stage, and an ECO stage that locks the
cells it does not move and reroutes the nets of their neighbours too. From
floorplan to the ECO database took 68 minutes; detailed routing 30.5 of
them (24.4 GB at its peak) and the ECO's detailed routing 19.2. ``signoff
run`` then judged the ECO database at six cores
(``--out build/signoff/second``, 27 minutes). The layout picture of this
pass is the same outline as the third pass's (third-pass.rst), whose grid
differs only over the macros.

Stages
------

======================== ====================================================
stage                    result
======================== ====================================================
placement                103 port buffers; setup +11.1 ps at SS, hold
                         -18.0 ps at FF before the tree (estimates);
                         sliced registers at most 0.702 um from their slots
scan stitch              8 chains of 1,074 flops, 17 lockup latches
clock tree               34 clock buffers for early port registers, 2,983
                         hold buffers; setup +0.4 ps at SS, hold +14.8 ps
                         at FF after repair (estimates); macro clock pins
                         17.7 to 66.1 ps ahead of their branch at FF
global route             no overflow; M2 27.7%, M3 24.7%, M4 14.6%, M5 5.5%,
                         M6 2.0%, M7 0.5%; setup +5.3 ps, hold +10.1 ps
                         after repair, 28 hold buffers
detailed route           0 violations, 355,914 um of wire
final, extracted         setup +5.3 ps at SS, hold -19.5 ps at SS and
                         -8.2 ps at FF (flow's own timing); latency at SS
                         323.3 / 364.2 / 420.8 ps (min, mean, max), at FF
                         204.1 / 222.3 / 267.9 ps
ECO                      27 hold buffers; 27 cells placed with the rest
                         locked, 374 cells beside them, 664 nets rerouted,
                         0 violations, no pin without access point
standard-cell area       21,032 um2 with macros, 56% of the core
======================== ====================================================

Sign-off of the ECO database
----------------------------

Every check that judges the design passed: lock, size, structure, design,
bench, crossings, placement, grid, coverage, equiv, lvs, parasitics,
electrical, slack, corners, routing, exceptions, constrained, clocks, sdc,
macros, power, gatesim, drc (82 of 408 windows; no V1.S.3 marker, 35,436
markers of 14 rules that stock blocks break too, not judged), mutants and
rtl. The verdict was SIGNOFF FAIL because ten of them still had a pending
row from the first pass that nothing failed under; those rows are removed.
Open:

* ir: static drop 8.8% on VDD and 9.6% on VSS (61.5 and 66.9 mV) against
  3%, at lane 0's transpose buffer; all nine macros lay above 2%, the
  standard cells at most 1.5% (10.2 mV). The M8 straps over the macros left
  a via stack from M9 to a macro rail only where an M8 strap of the same
  net crossed it: 6 of the 44 rails of each net in a register file. A grid
  stage without them gave every rail its stack (44 of 44) in a trial on
  this floorplan, and the third pass is built with it.
* goals: 5,633 cycles per block at two lanes against the locked 4,096, on
  its pending row.
* record: this run was not made with ``--record``.

Worst paths of sign-off's timing (ns; both modes at SS, TT and FF):

====== ====== =============================================== =======
mode   corner worst setup                                      slack
====== ====== =============================================== =======
func   SS     ``sum_offset_reg[1]`` to ``memory_write_data``   +0.0053
              ``_reg[245]``, accumulator slice 2
func   TT     same group                                       +0.1924
func   FF     same group                                       +0.2706
shift  SS     ``rst_n`` to ``u_reset_sync.first_stage_reg``    +0.8721
              (the reset's bound of one functional cycle)
====== ====== =============================================== =======

====== ====== =============================================== =======
mode   corner worst hold                                       slack
====== ====== =============================================== =======
both   SS     ``s_axis_tdata[22]`` to ``input_data_reg[22]``   +0.0186
both   TT     ``s_axis_tdata[9]`` to ``input_data_reg[9]``     +0.0092
both   FF     ``s_axis_tdata[22]`` to ``input_data_reg[22]``   +0.0049
====== ====== =============================================== =======

Own checks on the ECO database
------------------------------

* scan flush (``signoff/checks/scan_flush`` on ``7_eco.v``): 8 chains of
  1,074 flops traced, a pattern shifted through each in 1,074 cycles, all
  pass (1 min 42 s).
* threshold voltage (``vt_mix`` on ``7_eco.odb``): SLVT 7.88% of 57,726
  cells (limit 32%), every flop LVT.
* final floorplan (``check_floorplan.py --final``): macros, pins, straps,
  rails on M1 and M2, signal wires on M1 to M7, 8 chains of 1,074, sliced
  registers at most 0.702 um from their slots: pass.

Open
----

* The port registers came 4.5 ps early to 46.4 ps late about the mean at SS
  on the extracted layout (flow's own timing), after the tree stage had
  balanced them to -14.7 to +21.0 ps on placement estimates; sign-off's
  clocks check passed. Only early registers can be buffered, so a late
  group stays as it is.
* One ECO trial on the first pass's database stopped at GDS streaming on an
  argument count that the call does not give ("wrong # args" for
  ``stream_gds``), after routing to 0 violations; neither a rerun of the
  stage's last commands nor this pass's ECO repeated it. The stage now
  prints the whole trace if it recurs.
