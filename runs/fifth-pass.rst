Fifth full pass: port registers searched from every output, supply straps to the edges
======================================================================================

``make eco`` at eight threads from an empty build folder on the flow of
commit ``6f41424``, whose stage scripts are those of the release 1.1 commit,
then ``make views``, ``make picture PICTURE=runs/fifth-pass``, ``make
signoff SIGNOFF_ARGS="--record -j 8"`` (sign-off and the own checks) and
``make release RUN=fifth-pass``, with the views and release scripts of
commit ``c5fa45a`` and the record and hand-off files as committed with this
record. The RTL is that of release 1.0 (``f52b0dc``).

The pass takes up the reading of the release 1.0 hand-off package (design
review, hand-off review). Two of its findings change the layout: the search
for port registers now takes every startpoint of every output (HR-7), and
the M9 straps run to the die's north and south edges (HR-6). The rest change
the views and the release. From synthesis to the ECO database took 76
minutes, of which detailed routing took 31.7 and the ECO's detailed routing
18.7. Sign-off took 25 minutes at eight jobs.

.. image:: fifth-pass-placement.png
   :width: 600

.. image:: fifth-pass-routing.png
   :width: 600

The pictures match those of run fourth-pass: the macro row along the north
edge, the lane register rows under it, the channels between the macro
columns and the free south-east quarter. The routing picture shows M2 to M7
alone, so the longer M9 straps are not in it.

Stages
------

The floorplan, the placement and the global route gave the same figures as
in run fourth-pass, since neither change reaches them: the grid's M9 straps
carry no signal, and the tree stage is the first to read the port register
search.

======================== ====================================================
stage                    result
======================== ====================================================
floorplan                die 235.116 x 167.940 um, 54.0% of the core
grid                     29 M9 straps a net from y = 0 to 167.940 um, pins
                         over each strap's full length
placement                103 port buffers; setup +46.1 ps at SS, hold
                         -17.9 ps at FF before the tree (estimates)
scan stitch              8 chains of 1,079 and 1,080 flops, 18 lockup
                         latches
clock tree               162 port registers (161 in run fourth-pass); 3 late
                         ones moved up the tree and 31 clock buffers for
                         early groups, which then lay -14.4 to +19.8 ps about
                         the mean at SS (estimates); 1,148 hold buffers;
                         setup +11.6 ps at SS, hold +14.9 ps at FF
global route             no overflow; setup +7.1 ps at SS after repair
detailed route           0 violations after the ECO; 31.7 minutes
final, extracted         setup -1.6 ps at SS, hold -12.1 ps at FF (flow's
                         own timing); latency at SS 306.0 / 348.7 / 417.3 ps
                         (min, mean, max)
ECO                      port registers -11.3 to +26.6 ps at SS at the start;
                         81 late ones moved back past their balance buffer
                         and 2 early groups buffered, then -19.4 to +13.5 ps
                         after the trunk moves; setup repaired to a 12 ps
                         margin (7 cells resized); 103 hold buffers; 113
                         cells placed with the rest locked, 2,668 nets
                         rerouted, 0 violations
======================== ====================================================

Sign-off
--------

``signoff run --record -j 8``: SIGNOFF PASS, 30 checks passed (lock,
rebuilt, size, structure, bench, design, crossings, placement, coverage,
grid, parasitics, equiv, electrical, corners, slack, lvs, exceptions,
constrained, clocks, sdc, power, routing, macros, ir, gatesim, drc, mutants,
rtl, goals, faults); frozen, antenna, levels and record (which wrote its 18
figures to ``runs/signoff.csv``) had nothing to judge. Rebuilt compared the
five hand-off views of this commit with the rebuilt ones. Excerpt::

    slack setup/func/SS 0.016733 ns (at least 0), u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]/QN
          to u_accumulator.gen_slice[1].u_slice.memory_write_data_reg[187]/D
    slack hold/func/FF 0.000185 ns (at least 0), u_stream_in.skid_data[0]_reg[48]/QN
          to u_stream_in.u_parser.state_reg[1]/D
    clocks port_skew/func/SS/clk 0.014393 ns (at most 0.04715), u_accumulator.gen_slice[0].u_slice.sum_select_reg[5]/CLK
          at 0.3641, mean 0.3497; 0 of 162 port registers over
    clocks port_skew/func/FF/clk 0.015213 ns (at most 0.04715), u_stream_in.input_data_reg[1]/CLK at 0.1976,
          mean 0.2128; 0 of 162 port registers over
    ir drop: VDD over its 87 pin shapes on M9; VSS over its 87 pin shapes on M9

Worst setup and hold of each mode and corner, from sign-off's timing of the
ECO database (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup path
     - Hold
     - Hold path
   * - func
     - SS
     - +16.7
     - ``gen_slice[1].u_slice.sum_select_reg[4]`` to ``gen_slice[1].u_slice.memory_write_data_reg[187]``
     - +14.2
     - ``scan_in[0]`` to ``u_stream_in.skid_data[0]_reg[126]/SI``
   * - func
     - TT
     - +224.8
     - ``m_axis_tready`` to ``u_peak.prefetch_value_reg[16]``
     - +11.2
     - ``scan_in[6]`` to ``u_pass_b.stage_3_product_real_reg[16]/SI``
   * - func
     - FF
     - +296.4
     - ``m_axis_tready`` to ``u_peak.prefetch_value_reg[16]``
     - +0.2
     - ``u_stream_in.skid_data[0]_reg[48]`` to ``u_stream_in.u_parser.state_reg[1]``
   * - shift
     - SS
     - +833.1
     - ``rst_n`` to ``u_reset_sync.first_stage_reg``
     - +14.2
     - as func SS
   * - shift
     - TT
     - +857.3
     - ``rst_n`` to ``u_reset_sync.first_stage_reg``
     - +11.2
     - as func TT
   * - shift
     - FF
     - +871.9
     - ``rst_n`` to ``u_reset_sync.first_stage_reg``
     - +0.2
     - as func FF

The accumulator paths are in ``u_accumulator``, and the TT hold path is in
``gen_lane[0].u_lane``. Shift-mode setup is bound by the reset pin's one-cycle
maximum delay, and shift-mode hold by the same paths as in functional mode.
The worst hold at FF fell from +1.6 to +0.2 ps: the ECO repairs hold to no
margin, and this path from the skid buffer into the header parser came out
closest. It still meets, and sign-off at each corner alone is the figure that
binds. Power is 86.6 mW over the workload's load window at TT, an estimate.
The DRC deck ran on 82 of 408 windows with 0 markers judged.

Own checks (``make own-checks`` within ``make signoff``): all pass. Scan
flush of 8 chains (1,079 and 1,080 flops), four-state reset on the
elaborated RTL and the synthesised netlist, idle standard-cell power 1.95% of
the load window (limit 15%, estimate) with the sustained run at 5,633 cycles
a block (6.28 times the 3.84 Msps line rate), SLVT 7.76% with every flop
LVT, the clock report and the final floorplan (sliced registers 0.594 um from
their slots). The clock report, which now finds the same 162 port registers
as sign-off::

    CLOCK insertion slow: 8652 register clock pins, min 307.0 mean 349.7 max 417.6 ps, skew 110.6 ps
    CLOCK insertion fast: 8652 register clock pins, min 177.0 mean 212.8 max 269.1 ps, skew 92.1 ps
    Final layout, port registers slow: 162 port registers, -10.8 to +14.4 ps about the mean of 349.7 ps
    Final layout, port registers fast: 162 port registers, -15.2 to +10.7 ps about the mean of 212.8 ps
    CLOCK port registers slow: 162 registers, 14.4 ps about the mean at most, bound 30.0 ps
    CLOCK bounds: all met

The wake-up paths into the five root gates meet setup at SS by 238.5 ps or
more.

Findings of the hand-off review
-------------------------------

Each finding is in the design review (hand-off review, HR-1 to HR-8).

============================ ================================== ==================================
finding                      release 1.0 (run fourth-pass)      this run
============================ ================================== ==================================
HR-1 Liberty supplies        ``VDD``, ``VSS`` plain inputs of   ``pg_pin`` groups, ``voltage_map``
                             0 fF, no ``voltage_map``, 0        0.63 V (SS) and 0.77 V (FF),
                             related supply pins                related pins on 153 pins and 4
                                                                buses in each of the 4 views
HR-2 Liberty area            20,552.5 um2                       39,485.381 um2, the die
HR-3 archive constraints     3 files that source the sign-off   6 plain SDC files (2 modes, 3
                             installation                       corners), sourcing nothing
HR-4 netlist supplies        no supply port                     ``tsurugi_pss_supply.v``, 60,114
                                                                instances, each with ``VDD`` and
                                                                ``VSS`` on the ports
HR-5 shift-mode view         none, ``scan_en`` has no arc       ``scan_en`` setup 2,109 / 2,169 ps
                                                                and hold 317 / 329 ps at SS (rise
                                                                / fall), 1,285 / 1,366 and 203 /
                                                                211 ps at FF
HR-6 M9 straps and LEF       straps y 2.12 to 165.82 um, one    straps and pins y 0 to 167.94 um,
                             M9 obstruction over the block      59 M9 obstructions between them
HR-7 port registers at SS    41.0 ps in sign-off                14.4 ps (162 registers) in
                             (``u_stream_in.ready_reg``), 14.6  sign-off, 14.4 ps (162) in the
                             ps over 161 in the clock report    clock report
HR-8 run table               synthesis area in cells            in um2 with macros
============================ ================================== ==================================

Liberty and netlist (HR-1, HR-2, HR-4, HR-5). ``write_timing_model`` gives
the block's supply pins as plain inputs and its cells' area, so ``make
views`` rewrites each view: both pins become ``pg_pin`` groups, the
``voltage_map`` takes the voltages of the corner's own cell libraries (which
must agree with each other), every signal pin and bus gets its related
supply pins, and the area becomes the die's. The script stops on any
Liberty text it doesn't expect. The supply netlist is written with the
supply pins of every cell, fill aside, and a count holds each instance's
``VDD`` and ``VSS`` to the ports. The shift-mode views are written at 10 ns
with ``scan_en`` free, because a case analysis would remove its arcs. The
``scan_en`` setup of about 2.1 ns at SS is its buffer tree over about 8,600
loads. ``scan_in`` and ``scan_out`` already had their arcs in release 1.0's
functional views, so of the ports only ``scan_en`` lacked a view.

Constraints (HR-3). ``make release`` writes each mode's constraints resolved
at SS, TT and FF with ``write_sdc`` from the final layout, one session a mode
and corner, and the release check loads each in a fresh OpenSTA session with
the archive's netlist and SPEF. The first try on the release 1.0 layout
matched sign-off in functional mode but missed shift-mode hold by 18 to 31
ps, with 17,457 unconstrained endpoints. The cause was the kit's clock gate
arcs, conditioned on ``(ENA) + (!ENA * SE)``: with ``scan_en`` held at 1,
OpenSTA stopped the clock at every gate, so only 220 of 8,652 registers were
clocked, the mean arrival at SS fell from 349.0 to 323.7 ps, and the port
budgets took another reference register. The release sessions now read
run-time copies of the sequential libraries without that condition, as
sign-off reads them. On this layout every slack equals sign-off's::

    func  SS  setup    16.733 ps (sign-off    16.733)  hold   14.217 ps (sign-off   14.217)
    func  TT  setup   224.842 ps (sign-off   224.842)  hold   11.230 ps (sign-off   11.230)
    func  FF  setup   296.391 ps (sign-off   296.391)  hold    0.185 ps (sign-off    0.185)
    shift SS  setup   833.063 ps (sign-off   833.063)  hold   14.217 ps (sign-off   14.217)
    shift TT  setup   857.337 ps (sign-off   857.337)  hold   11.230 ps (sign-off   11.230)
    shift FF  setup   871.882 ps (sign-off   871.882)  hold    0.185 ps (sign-off    0.185)
    release_check.py views: pass

``make release-check-bad`` then had each bad input refused: a Liberty pin
without a direction, the repository's own mode SDC (which runs ``source``), a
resolved SDC without one ``set_input_delay`` (2 unconstrained, at
``s_axis_tvalid``) and a sign-off report 5 ps off (setup 16.733 against
21.733 ps).

Supply access (HR-6). The grid's M9 straps are extended to the die's
boundary, and their pins cover each strap's whole length. The LEF keeps the
pins and obstructs M9 only between the straps, with each opening widened by
the layer's 0.04 um spacing, and M1 to M8 over the whole die but for the
signal pins, each opened by its layer's spacing. The LEF step lists every
shape of the layout on M9 and stops if any is not a supply strap. IR drop
is unchanged (1.47% on ``VDD``, 1.30% on ``VSS``, estimates), since the
straps were already fed over their whole length.

Port registers (HR-7). The search took the worst path into each output, and
the worst path into ``s_axis_tready`` starts at ``reset_released_reg``, so
``u_stream_in.ready_reg`` was never found. With every startpoint of every
output (``get_fanin -startpoints_only``) the search finds the 162 registers
that sign-off counts, on the release 1.0 database too, where it puts that
register 41.0 ps early as sign-off did. The tree stage then balanced it with
the others, and sign-off's clocks check gives 14.4 ps at SS, 13.3 ps at TT
and 15.2 ps at FF.

Run table (HR-8). The synthesis rows gave the standard-cell area under a
column in um2 with the word cells. They now give the cells' and macros' area
in um2, as the other rows do.

Release run
-----------

Run release-1.1 rebuilt this layout for release 1.1 from a clean checkout of
the release commit ``10ab126`` into an empty build folder, at eight threads,
with nothing committed while it ran: ``make signoff
SIGNOFF_ARGS="--record -j 8"``, then ``signoff run --release -j 8``, then
``make release RUN=fifth-pass``. It started at 06:56 and the ECO database was
written 67 minutes later. The netlist, the LEF, the four Liberty views, the
supply netlist and the strap list came out byte for byte equal to this run's,
and all 96 figures of sign-off's report were equal, so ``runs/signoff.csv``
was rewritten unchanged.

``make signoff`` gave SIGNOFF PASS (29 passed; lock, frozen, antenna,
levels and record not applicable, the lock because the checkout had no lock
folder beside it) and every own check passed with this run's figures (port
registers 14.4 ps at SS in the clock report, idle power 1.95%, SLVT 7.76%,
slots 0.594 um, 8 chains flushed), in 105 minutes. The lock folder was then
linked beside the checkout, and ``signoff run --release`` gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1217 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tsurugi_pss: 31 passed; not applicable: frozen, antenna, levels

with nothing open. At a release the main testbench alone counts, and the
mutants passed with 26 of 30 and 18 of 20 (survivors 2, 6, 9, 21, 91, 92),
as in release 1.0. ``make release RUN=fifth-pass`` then passed the view
check with every slack equal to sign-off's and wrote the archive and
``handoff/MANIFEST.rst``.

Release run of release 1.2
--------------------------

Release 1.2 keeps this layout. Its release run (release-1.2) took a clean
checkout of commit ``653601c``, whose flow also builds the three-lane
derivative, into an empty build folder, and ran ``make cts``, ``make signoff
SIGNOFF_ARGS=--record``, ``signoff run --release`` with the lock folder
linked beside the checkout, and ``make release RUN=fifth-pass``, all at eight
threads. It shared the machine with
the derivative's runs and waited for memory between the tree stage and
routing, so its times (3 hours 40 minutes from start to end) are not the
block's.

Every database from ``1_synth.v`` to ``7_eco.odb``, the ECO netlist and DEF,
and the views' LEF, four Liberty files, netlists and strap list came out byte
for byte equal to release 1.1's. The GDS and SPEF differ only in their
dates. ``make signoff`` gave SIGNOFF PASS (29 passed), rewrote
``runs/signoff.csv`` unchanged, and every own check passed with the figures
above (port registers 14.4 ps at SS, idle power 1.95%, SLVT 7.76%, slots
0.594 um, 8 chains flushed, 5,633 cycles a block). ``signoff run
--release`` gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 1273 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tsurugi_pss: 31 passed; not applicable: frozen, antenna, levels

with nothing open and the same mutant survivors (2, 6, 9, 21, 91, 92).
``make release RUN=fifth-pass`` passed the view check with every slack equal
to sign-off's and packed ``tsurugi_pss-1.2.tar.gz`` (45,326,702 bytes,
SHA-256 ``f96298fd...``), which differs from release 1.1's archive in the
dates of its GDS and SPEF and in its manifest.

Release run of release 1.3
--------------------------

Release 1.3 keeps this layout again. Its release run (release-1.3) took a
clean checkout of commit ``feb3470`` into an empty build folder, ran the
block's stages from synthesis to the final stage there, and was brought to
the release commit ``c368e08`` before the ECO, since the commits between
changed only the ECO, view and release scripts and the derivative's
settings. ``make signoff SIGNOFF_ARGS="--record -j 2"`` then reran the ECO
and the views, whose scripts had changed, and ``make release RUN=fifth-pass``
and ``signoff run --release`` followed, all at eight threads, beside the
derivative's release run (run 3lane-release).

Every database from ``1_synth.v`` to ``7_eco.odb`` came out byte-identical to
release 1.2's, except ``4_place.odb``, in which one inverter (``_51826_``) was
placed at the same site with orientation R180 instead of MX. The scan stage
legalizes it again, and ``4_1_scan.odb`` and every later database are equal.
The ECO netlist and DEF are equal too, and so are the views' LEF, four
Liberty files, netlists and strap list. ``make signoff`` gave SIGNOFF PASS
(29 passed; lock not applicable, since the lock folder was linked beside the
checkout only after that run had started), left ``runs/signoff.csv``
unchanged for the block, and every own check passed with the figures above
(port registers 14.4 ps at SS, idle power 1.95%, SLVT 7.76%, slots 0.594 um,
8 chains flushed, 5,633 cycles a block).

``make release RUN=fifth-pass`` passed the view check with every slack equal
to sign-off's and packed ``tsurugi_pss-1.3.tar.gz`` (47,091,054 bytes). A
second ``make release`` into another release folder built the resolved
constraints, the check and the archive again and gave the same archive::

   f590984d6b8ce14ab1b16f57c1d773961c2bbc967f5c8e30fc105ad9f9578d1c  build/tsurugi_pss/release/tsurugi_pss-1.3.tar.gz
   f590984d6b8ce14ab1b16f57c1d773961c2bbc967f5c8e30fc105ad9f9578d1c  build/tsurugi_pss/release_again/tsurugi_pss-1.3.tar.gz

It differs from the 1.2 archive in its version, its manifest, the line order
of its resolved constraints, the dates of its GDS and SPEF, and the
derivative's rows of ``runs/signoff.csv``. A trial of the second run with
another hand-off folder rebuilt the views with that folder's name in their
generated-file line. The views were built again with the real one before the
release and the run below, and equal the committed ones.

The first ``signoff run --release`` failed one item::

   ERROR faults       5 of 6 items passed, 180 s
           error root_gates_open: the command fails without the fault: CHECK idle_power_run error ran FAIL
   SIGNOFF FAIL tsurugi_pss (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

In its copy of the project, ``make check-power`` without the fault stopped
with "verilator exited with 2". The copy leaves out built files over 1 MB,
since the project with both designs' builds is over 3 GB. The own checks of
both designs built in one folder, ``build/checks/idle_power/7_eco``, named
after the netlist, which both call ``7_eco.v``, and the derivative's check
had last built its model there. The copy held that folder without its large
files, and the block's check rebuilt its model on top of the rest. A second
run, started after the views had been built again, failed the same way. The
own checks now build in a folder for each design (``build/checks/NAME``),
and the run was repeated with that change.
The repeat gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1194 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tsurugi_pss: 31 passed; not applicable: frozen, antenna, levels


What was not run
----------------

No chip-level timing, LVS or power-aware simulation was run with the views.
The release check loads them the way the chip level would, and that is all.
The whole-die DRC, an antenna check and device-level LVS were not run, as
for release 1.0.

Release 1.4 keeps this layout once more. Its release run (release-1.4) built
it from synthesis in one clean checkout of the release commit ``6bbb32c``,
beside the derivative, and is recorded in run release-1.4, with the
comparison of every database and view against release 1.3's.
