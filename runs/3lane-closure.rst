Three-lane derivative: ECO closure
==================================

The first pass of the derivative (run 3lane-first-pass) missed hold at FF by
0.8 ps on one scan input and left port registers 31.9 ps from the mean at SS.
This run repeated only its ECO, on the first pass's final database
(``6_final.odb``, stage scripts of ``415f0dc``), with the ECO script and
derivative settings of commit ``aacad45``, at eight threads: ``make
eco-3lane``, then ``make signoff-3lane SIGNOFF_ARGS="-j 4"``. It decided the
ECO's second round, which the release run then made (release-1.3 in run
3lane-release).

ECO
---

Three changes were in the derivative's ECO settings. Its hold repair left
``scan_en`` free (``ECO_HOLD_SCAN``), repaired to 15 ps at FF
(``ECO_HOLD_MARGIN_PS`` of 10 ps plus 5 ps) and kept 14 ps of setup at SS on
the paths it buffered (``ECO_HOLD_SETUP_MARGIN_PS``). Its trunk buffers for
the port registers' clock slew went in ahead of the port balance
(``ECO_PORT_SLEW_FIRST``).

::

   ECO start: setup 9.7 ps, hold -14.6 ps, 0 slew or capacitance misses
   ECO start, port registers slow: 163 port registers, -31.5 to +30.4 ps about the mean of 353.2 ps
   Port registers after the trunk moves slow: 163 port registers, -40.4 to +30.5 ps about the mean of 353.1 ps
   Port registers, balanced slow: 163 port registers, -10.4 to +20.2 ps about the mean of 353.1 ps
   [INFO RSZ-0046] Found 698 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1034 hold buffers.
   ECO: 1077 cells new, resized or moved, 10624 cells beside them, 15269 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The round took 36 minutes, 30 of them in detailed routing, which peaked at
32.1 GB. With the trunk buffers first, the balance ended at -10.4 ps on its
own timing, where the first pass had left -40.3 ps.

Sign-off
--------

Every timing item passed. The run still ended in SIGNOFF FAIL, because the
first pass's two hold rows in ``signoff/pending`` no longer matched a miss
("nothing fails under the pending row ...: remove the row"). The release
candidate removed them.

===== ====== =========== ===================================================
mode  corner setup (ps)  hold (ps)
===== ====== =========== ===================================================
func  SS     +16.8       +7.2, ``scan_in[1]`` to ``gen_lane[1].u_lane.in_root_reg[7]/SI``
func  TT     +199.5      +2.9, the same path
func  FF     +279.2      +0.7, the same path
shift SS     +864.5      +7.2, the same path
shift TT     +887.1      +2.9, the same path
shift FF     +898.9      +0.7, the same path
===== ====== =========== ===================================================

============================== ================== ==================
figure                         3lane-first-pass   this run
============================== ================== ==================
setup at SS                    +11.6 ps           +16.8 ps
hold at FF, worst              -0.8 ps (SI)       +0.7 ps (SI)
hold at FF, functional worst   +2.8 ps            +4.9 ps
ECO hold buffers               391                1,034
nets routed again              5,730              15,269
============================== ================== ==================

The scan inputs were repaired, but hold at FF kept less than the 5 ps
wanted, on a scan path from a port and on functional paths alike.

Hold gap
--------

``make hold-gap`` compares each FF hold endpoint's slack in the round's own
timing with sign-off's, on sign-off's 100 worst endpoints in both modes:

========================================= ====== ====== ======
source against sign-off                   min    mean   max
========================================= ====== ====== ======
ECO round's own timing                    +0.3   +5.9   +27.5
flow's extraction of the final layout     -0.0   +0.0   +2.1
========================================= ====== ====== ======

::

   gen_lane[1].u_lane.in_root_reg[7]/SI                                      +28.2     +0.7   +27.5
   u_peak.prefetch_value_reg[4]/D                                            +20.1     +7.1   +13.0
   u_sequencer.gen_input[1].lane_tag_reg[3]/SI                               +16.3     +4.0   +12.2
   u_peak.prefetch_value_reg[6]/D                                            +17.7     +5.8   +12.0

The flow's extraction agrees with sign-off's except on paths from ports,
where the port budgets differ by up to 2.1 ps. The round's own timing is the
cause. It gives every net that the round changes no wire ("EST-0027 no
estimated parasitics"), and the largest gaps are at port registers whose
clock the round itself changed: ``in_root_reg[7]`` sits behind a trunk
buffer for clock slew and two balance buffers that it added. A per-net
estimate of the changed nets would have been the direct cure, but
``est::estimate_parasitic_net`` on a database timed from SPEF stopped
OpenROAD with a segmentation fault. The derivative's ECO therefore runs a
second round (``ECO_ROUNDS``) from the first round's database and
extraction, which repairs hold where it is under 5 ps to 10 ps.

Port registers
--------------

On the first round's extracted wires the port registers spread from -11.6 to
+40.3 ps about the mean at SS, against -10.4 to +20.2 ps in the round's own
timing, for the same reason: the registers that the balance moved or buffered
sat on nets that it timed without wires. The second round therefore balances
the port registers again on extracted wires. A trial of the second round on
this run's database, stopped before routing, brought them to -14.9 to
+20.6 ps in its own timing with four balance buffers and nine hold buffers.

The clock report of this run read the same as the round's extracted start:

::

   Final layout, port registers slow: 163 port registers, -11.6 to +40.3 ps about the mean of 356.2 ps, 42 late by more than 15 ps
   Final layout, port registers fast: 163 port registers, -15.8 to +21.6 ps about the mean of 216.8 ps, 25 late by more than 15 ps
   Error: clock_report.tcl, 161 Clock report bounds missed: port registers 40.3 ps from the mean at SS

Sign-off's clocks check passed at 40.3 ps against its bound of 47.2 ps
(``gen_lane[2].u_lane.in_sample_reg[15]``), 25.4 ps at TT and 21.6 ps at FF.
The trunk buffers first cured the early side (-31.9 ps in the first pass,
-11.6 ps here); the late side grew.

Setup paths
-----------

``make path-report`` lists the 20 worst setup paths at SS with their cell
and wire delay and the distance between start and end:

::

   slack_ps  cells  cell_ps  wire_ps  distance_um  wire_um  startpoint -> endpoint
   16.8      15     664.5    84.0     51.7         138.1    gen_slice[0].u_slice.sum_select_reg[3] -> memory_write_data_reg[168]
   18.1      15     666.5    84.0     41.6         127.3    gen_slice[0].u_slice.sum_select_reg[3] -> memory_write_data_reg[173]
   23.8      17     682.7    40.4     39.4         105.1    gen_slice[0].u_slice.sum_select_reg[5] -> memory_write_data_reg[78]
   24.0      18     685.4    47.8     49.2         112.6    gen_slice[1].u_slice.sum_select_reg[3] -> memory_write_data_reg[132]

All 20 run inside one accumulator slice, from the registered select through
15 to 18 cells (658 to 686 ps of cell delay) to the macro's write data, with
40 to 85 ps of wire over ends 34 to 52 um apart. The write data registers line
the macro's pin edge, so their spread sets the distance, and moving the
slices' logic into the empty south-east corner would lengthen the paths.
Nothing was moved. The ECO's setup repair left +16.8 ps.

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
clock report                 port registers -11.6 to +40.3 ps about the    MISS
                             mean at SS, bound 30 ps; wake-up paths
                             +130.5 ps or more
final floorplan and slots    10 macros, pins, grid, 8 chains, 6,108        PASS
                             registers within 0.702 um of their slots
throughput                   3,841 cycles a block, bound 4,096             PASS
============================ ============================================= ======
