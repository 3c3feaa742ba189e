TSURUGI-PSS integration notes
=============================

TSURUGI-PSS is one flat ASAP7 hard macro with one clock, one supply and 153
signal pins. Release 1.4 of the block is the layout of run fifth-pass,
unchanged since release 1.1, released at commit 6bbb32c, where release run
release-1.4 rebuilt it, signed it off and found its views equal to release
1.3's. Release 1.4 also gives the three-lane derivative new views from a new
layout, and it is not signed off (section Three-lane derivative below). The block's
views are the abstract LEF, Liberty timing models at SS and FF, the Verilog
netlist, SPEF, the GDS and the constraints of both modes. Figures on this
page come from run fifth-pass unless they name another run, and those that
rest on the SRAM macros' typical-only views are marked as estimates.

Outline and orientation
-----------------------

The block is a rectangle of 235.116 x 167.940 um (LEF class ``BLOCK``,
origin at the lower-left corner), 1.4 times wider than tall, with the core
inset by 2.16 um on every side. All nine SRAM macros sit in one row along the
north edge. The sample stream enters at the west edge and the results leave
at the east edge, while reset and test use the south edge. The north edge has
no pin. The floorplan script fixes the outline at the outline of RTL freeze,
so a change of the netlist can't move it.

The block was built and signed off in R0. The west and east pins are on M4,
a horizontal layer, and the south pins on M5, a vertical one, so the chip
level can mirror the block or turn it by 180 degrees but not by 90. The LEF
states no symmetry.

The abstract LEF obstructs M1 to M8 over the whole die, except at the signal
pins, and M9 everywhere but on the supply straps (see Supply below). No
chip-level wire can cross the block on any layer.

Pins
----

The floorplan script places the pins by rule. The port name sets the edge,
the layer and a stretch of the edge, buses go in bit order, and the pin
placer then picks each pin's point inside its stretch. The west and east
pins share the band from y = 4.160 to 79.696 um below the macro row. The
south edge is cut into nine equal slots of 25.644 um from x = 2.160 um, with
reset and scan enable in slot 0 and chain ``k`` in slot ``k + 1``. The
points below are those of the LEF of run third-pass, and the LEF of run
fifth-pass puts every pin at the same point. Each pin is a
shape 0.084 um deep into the block and 0.024 um wide, centred on the
coordinate given.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Layer
     - Centre (um)
   * - ``clk``
     - in
     - west
     - M4
     - y 73.260
   * - ``s_axis_tready``
     - out
     - west
     - M4
     - y 73.356
   * - ``s_axis_tvalid``
     - in
     - west
     - M4
     - y 73.452
   * - ``s_axis_tlast``
     - in
     - west
     - M4
     - y 73.548
   * - ``s_axis_tdata[63:0]``
     - in
     - west
     - M4
     - y 79.692 (bit 0) down to 73.644 (bit 63), 0.096 apart
   * - ``m_axis_tdata[63:0]``
     - out
     - east
     - M4
     - y 74.028 (bit 0) down to 67.980 (bit 63), 0.096 apart
   * - ``m_axis_tlast``
     - out
     - east
     - M4
     - y 79.500
   * - ``m_axis_tvalid``
     - out
     - east
     - M4
     - y 79.596
   * - ``m_axis_tready``
     - in
     - east
     - M4
     - y 79.692
   * - ``rst_n``
     - in
     - south
     - M5
     - x 27.660
   * - ``scan_en``
     - in
     - south
     - M5
     - x 27.756

The scan ports are all on M5 on the south edge, both ends of a chain in its
own slot.

.. list-table::
   :header-rows: 1

   * - Chain
     - Slot (x, um)
     - ``scan_in[k]`` (x, um)
     - ``scan_out[k]`` (x, um)
   * - 0
     - 27.804 to 53.448
     - 27.852
     - 53.388
   * - 1
     - 53.448 to 79.092
     - 53.484
     - 79.020
   * - 2
     - 79.092 to 104.736
     - 79.116
     - 104.652
   * - 3
     - 104.736 to 130.380
     - 104.748
     - 117.516
   * - 4
     - 130.380 to 156.024
     - 130.476
     - 130.380
   * - 5
     - 156.024 to 181.668
     - 156.204
     - 156.108
   * - 6
     - 181.668 to 207.312
     - 181.836
     - 181.740
   * - 7
     - 207.312 to 232.956
     - 207.468
     - 207.372

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9
straps, 1.6 um wide on an 8 um pitch, which run north to south over the whole
height of the die, from y = 0 to 167.940 um. There is no ring. M9 is the
kit's top routing layer (only the Pad layer lies above it), so the chip-level
grid joins the block on M9 itself: each chip-level strap runs in line with a
strap of its net, at the same x and the same width, and meets it at the north
or the south edge. A strap may be joined at either edge or at both.

.. list-table::
   :header-rows: 1

   * - Net
     - LEF use
     - Layer
     - Straps
     - Edges (x, um)
     - Extent (y, um)
   * - ``VDD``
     - power
     - M9
     - 29, each 1.6 um wide
     - 7.396 + 8k to 8.996 + 8k for k = 0 to 28 (last 231.396 to 232.996)
     - 0 to 167.940
   * - ``VSS``
     - ground
     - M9
     - 29, each 1.6 um wide
     - 3.396 + 8k to 4.996 + 8k for k = 0 to 28 (last 227.396 to 228.996)
     - 0 to 167.940

The archive lists every strap's edges in ``tsurugi_pss_straps.txt``, written
with the LEF from the same pins. In the LEF each strap is a pin shape of its
full length, and M9 is obstructed everywhere else. Each opening is wider than
its strap by the M9 minimum spacing (0.04 um) on each side, so a chip-level
strap that meets a pin end on at the edge keeps its spacing to the
obstruction. No chip-level wire can cross the block on M9 between the straps.
M1 to M8 are obstructed over the whole die, with each signal pin left open
with the same margin of its layer's minimum spacing.

Inside the block, M1 rails run along every row boundary with an M2 rail over
each, and via stacks join every strap to each M2 rail and each macro M4 rail
of its net that it crosses. M5 to M8 carry no strap, as the floorplan
document explains (section Power grid). The Liberty views give ``VDD`` and
``VSS`` as ``pg_pin`` groups (``primary_power`` and ``primary_ground``) with
a ``voltage_map`` of 0.63 V in the SS views and 0.77 V in the FF views, and
every signal pin names them as its related power and ground pins. The
archive holds two netlists. ``tsurugi_pss.v`` has the signal ports only, and
``tsurugi_pss_supply.v`` adds ``VDD`` and ``VSS`` ports and connects the
supply pins of every cell to them, tap cells included. Fill cells hold no
devices and are left out of both.

Static IR drop was analysed at 0.7 V with the workload's power at TT
(86.6 mW, of which 44.7 mW in the macros) and ideal
supplies on the 29 straps of each net. The macro power is the
specification's 2 mW per ``fakeram7_256x256`` and 1 mW per other macro, so
the drop is an estimate. The chip-level grid's own drop adds to it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop, run fifth-pass (estimate)
     - Worst point
     - Limit
   * - ``VDD``
     - 1.47% (10.3 mV)
     - ``macro_clock_tap_3``
     - 3%
   * - ``VSS``
     - 1.30% (9.1 mV)
     - ``gen_lane[0].u_lane.u_transpose.u_macro``
     - 3%

Clock
-----

``clk`` is the only clock. It runs at 943 ps in functional mode and at 10 ns
in scan shift, on the same pin. The block's tree has five root clock gates
(front end, lane 0, lane 1, accumulator and peak unit) and an ungated branch
for the input register, the skid buffer, the header decode, the wake-up
control and the reset synchronizer. Each gate sits in the middle of its
branch and is fed from the pin by a buffered wire. In the clock report of
run release-1.5 the gates lie 71.6 um (front end), 93.4 um (lane 0),
95.3 um (lane 1), 181.0 um (accumulator) and 198.6 um (peak unit) from the
pin. The pin loads the chip-level tree with 21.0 fF in the SS view and
21.5 fF in the FF view. The block was signed off with a
``BUFx4_ASAP7_75t_L`` driving every input, ``clk`` included, and with 28 ps of
setup and 8 ps of hold uncertainty. The views carry no uncertainty, so the
chip level adds its own.

Once a report has left and no packet follows, every root gate closes and
only the ungated branch and the wires from the pin to the gates stay
clocked. A header wakes the block in one cycle, so the host needs no wake-up
protocol.

Insertion delay from the ``clk`` pin, run fifth-pass (ps):

.. list-table::
   :header-rows: 1

   * - Source
     - Corner
     - Min
     - Mean
     - Max
     - Spread
   * - Clock report
     - SS
     - 305.9
     - 349.0
     - 417.2
     - 111.2
   * - Clock report
     - FF
     - 176.8
     - 212.2
     - 268.7
     - 91.9
   * - SS view (``min_clock_tree_path``, ``max_clock_tree_path``)
     - SS
     - 212.3
     -
     - 416.3
     -
   * - FF view (``min_clock_tree_path``, ``max_clock_tree_path``)
     - FF
     - 134.1
     -
     - 284.1
     -

The clock report takes each of the 8,652 register clock pins (flops
and scan lockup latches, not the macros) midway between its early and late
arrival. The views give the earliest and the latest arrival with the block's
derates applied, rise and fall apart, so they span wider. These are the
values that a chip-level clock tree balances to.

Port timing
-----------

The SDC of each mode gives every port a budget as an input or output delay
counted from the mean clock arrival at the block's registers, and the block
was closed against these budgets. The Liberty views count from the ``clk``
pin and carry the insertion delay, so the chip level times the ports with
the views, and the budgets show what the block assumed. Every port arc starts
or ends at a register and passes no SRAM macro.

The views were written from the ECO database with extracted wires, in
functional mode, with the block's derates (5% on cells and wires, 10% on the
SRAM macros), no driving cell, no clock uncertainty and a source latency of 0.
The derates stay in because a chip-level derate reaches a view's delay arcs
but not its setup and hold values. Each view is written in a session that
loads the cell libraries of its own corner only, since with both loaded the FF
view would take the SS clock-to-output and hide hold at the chip level. An
input carries one setup and one hold value, whatever its slew. Clock-to-output
is read at 5.76 fF, the table point nearest the 5 fF load that the block was
timed with. A row that covers a bus gives its worst bit, and each figure is
the worse of rise and fall (for clock-to-output, the range over both).

.. list-table:: Port budgets and view figures, run fifth-pass (ps)
   :header-rows: 1

   * - Ports
     - Budget in the functional SDC
     - SS view, 0.63 V, 100 C
     - FF view, 0.77 V, 0 C
   * - ``s_axis_tdata[63:0]``
     - input delay 420 max, 0 min
     - setup -125.5, hold +217.7
     - setup -98.4, hold +146.9
   * - ``s_axis_tvalid``
     - input delay 420 max, 0 min
     - setup -129.1, hold +164.6
     - setup -100.0, hold +121.6
   * - ``s_axis_tlast``
     - input delay 420 max, 0 min
     - setup -145.0, hold +183.0
     - setup -109.5, hold +130.5
   * - ``s_axis_tready``
     - output delay 420 max, 0 min
     - 598.5 to 614.6
     - 347.8 to 356.9
   * - ``m_axis_tready``
     - input delay 380 max, 0 min
     - setup +51.7, hold +200.9
     - setup -0.9, hold +143.5
   * - ``m_axis_tdata[63:0]``
     - output delay 380 max, 0 min
     - 439.3 to 463.8
     - 265.7 to 277.3
   * - ``m_axis_tvalid``
     - output delay 380 max, 0 min
     - 605.9 to 615.2
     - 353.0 to 353.2
   * - ``m_axis_tlast``
     - output delay 380 max, 0 min
     - 455.4 to 458.5
     - 274.5 to 275.1
   * - ``scan_in[7:0]``
     - input delay 282.9 max (30% of the period), 0 min
     - setup -129.8, hold +253.8
     - setup -108.5, hold +162.3
   * - ``scan_out[7:0]``
     - output delay 282.9 max (30% of the period), 0 min
     - 470.2 to 532.5
     - 268.9 to 304.0
   * - ``rst_n``
     - maximum delay of 943 from the pin, no hold check
     - setup -187.6
     - setup -107.7
   * - ``scan_en``
     - held at 0
     - no arc (see Test for the shift-mode views)
     - no arc

Three ports are not wired straight to or from a register. ``m_axis_tready``
drives the output register's load enable through one multiplexer, because an
AXI4-Stream source must advance in the cycle of the handshake, which is why it
has the largest setup of the inputs. ``s_axis_tready`` and ``m_axis_tvalid``
are registered values ANDed with the synchronized reset. The path to
``m_axis_tvalid`` starts at the synchronizer's second stage
(``reset_released_reg``), which lay near the west edge in run third-pass, and
crosses the block to the east edge, so its clock-to-output is the longest.

Bits 31:18, 47:41, 51 and 63:54 of ``m_axis_tdata`` are the zero fields of a
report beat and are driven by constants, so the views give them no arc.

Every input has a minimum input delay of 0 in the block's SDC, so the data
must not change before the mean clock arrival at the registers. In run
third-pass the block's worst hold paths started at ``s_axis_tdata``, so the
hold values of the views are binding at the chip level.

Reset
-----

``rst_n`` is asynchronous at the pin. It enters the two-flop synchronizer
``u_reset_sync`` (stages ``u_reset_sync.first_stage_reg`` and
``reset_released_reg``). The internal reset asserts at the second rising edge
of ``clk`` after ``rst_n`` falls, clears the registers at the third and is
released at the second rising edge after ``rst_n`` rises. ``rst_n`` must stay
low for at least four cycles with the clock running. While the internal reset
is asserted, ``s_axis_tready`` and ``m_axis_tvalid`` are low and every root
clock gate is forced open. Reset does not clear the SRAM macros, so the roots
loaded before reset stay in use. The first beat may be offered in the first
cycle after ``rst_n`` rises, and the interface specification (section Reset)
gives the rest of the behaviour.

The block's constraints bound the path from the pin to the first stage to
943 ps, ignoring clock latency, and set no hold check on ``rst_n``. The setup
value that the views give ``rst_n`` comes from that bound and not from a
capture requirement, so the chip level can treat ``rst_n`` as an asynchronous
input as long as it is free of glitches.

Test
----

Every flop is a scan flop (``SDFHx*``, which has only ``QN``), and the
flops are stitched after placement into eight chains from ``scan_in[k]`` to
``scan_out[k]``. Chain ``k`` takes the flops of the ``k``-th of eight strips
of equal flop count, counted from the west, so that it matches its pin slot.
Each flop passes its scan bit on inverted, and a chain of odd length drives
``scan_out`` through an inverter, so every chain repeats ``scan_in`` at
``scan_out`` after as many shift cycles as it has flops. Flop ``j`` of a
chain (from 0) holds the bit shifted in inverted ``j`` times. Where a chain
passes from one clock branch to another it goes through a lockup latch that
is open while the launching branch's clock is low. The two reset
synchronizer stages always shift one after the other.

.. list-table:: Scan chains, run fifth-pass
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8
   * - Flops on the chains
     - 8,634 (every flop)
   * - Flops a chain
     - 1,079 to 1,080
   * - Lockup latches
     - 18
   * - Shift cycles to flush each chain (routed netlist)
     - 1,079 to 1,080

``scan_en`` selects the scan input of every flop and forces every root clock
gate open through its test enable. Its net has a buffer tree over about
8,600 loads, and the pin loads the chip level with 24.0 fF
in the SS view and 27.1 fF in the FF view (run fifth-pass). Capture uses the
functional clock with ``scan_en`` low, so it is timed by the functional mode.

.. list-table:: Test constraints by mode
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - Port budgets
     - Constraints
   * - Functional
     - 943 ps
     - 0 by case analysis
     - sample stream 420 ps, result stream 380 ps, scan ports 30% of the
       period, all with a minimum of 0
     - ``tsurugi_pss.func.ss.sdc``, ``.tt.sdc``, ``.ff.sdc``
   * - Scan shift
     - 10 ns
     - 1 by case analysis
     - 30% of the period (3,000 ps) on every port, with a minimum of 0
     - ``tsurugi_pss.shift.ss.sdc``, ``.tt.sdc``, ``.ff.sdc``

Both modes share the derates, the ``BUFx4_ASAP7_75t_L`` drivers, the 5 fF
loads, the 28 ps and 8 ps of uncertainty and the reset bound of 943 ps.
Sign-off times both modes at SS, TT and FF. The worst setup slack in shift
mode at SS is +831.6 ps (``rst_n`` to ``u_reset_sync.first_stage_reg/D``). Neither mode
times a change of ``scan_en``, so the tester must let it settle between shift
and capture, and the chip level must hold it at 0 in functional mode.

The shift-mode views (``tsurugi_pss_shift_ss.lib`` and
``tsurugi_pss_shift_ff.lib``, libraries ``tsurugi_pss_shift_ss`` and
``tsurugi_pss_shift_ff``, cell ``tsurugi_pss``) are written at 10 ns with
``scan_en`` left free rather than held at 1, because a case analysis would
remove the very arcs that the chip's test mode needs. They give ``scan_en`` a
setup and hold check against ``clk`` (through the flops' scan enables and the
clock gates' test enables), and ``scan_in`` and ``scan_out`` the same arcs as
the functional views. Use them for the chip's test-mode timing and the
functional views for its mission mode.

Sign-off's equivalence check compares the netlists with ``scan_en`` at 0, so
the chains themselves are covered only by the flush check, which traces them
on the routed netlist and shifts a pattern through each. No ATPG was run, and
there is no fault coverage figure for the block.

SRAM macros
-----------

The nine SRAM macros are the kit's abstract memories: one
``fakeram_256x128``, three ``fakeram_256x64``, two ``fakeregfile_128x64``
and three ``fakeram7_256x256``. Each comes with a LEF and a single typical
Liberty view (0.7 V, 25 C) and has no layout. Both views of the block use
that one typical view for the macros, derated by 10% instead of the 5% of
the cells. Every figure that rests on them is an estimate: the timing of
paths into and out of the macros, the power, the static IR drop and the idle
power share. The port figures above do not pass through a macro. The GDS
holds the macros as black boxes, and sign-off's DRC and LVS took them as
their LEF pins, as a chip-level DRC or LVS of this GDS will too.

Known weaknesses
----------------

These come from the run records, with the figures of run fifth-pass.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Figure
     - What it means at the chip level
   * - Thin hold margin
     - +0.2 ps (FF, ``u_stream_in.skid_data[0]_reg[48]/QN`` to
       ``u_stream_in.u_parser.state_reg[1]/D``), +1.6 ps in release 1.0
     - The worst hold path is inside the block, from the input skid buffer
       into the header parser. The ECO repairs hold to no margin, so a
       metal change at the chip level that slows the block's clock tree
       unevenly can break it. The input ports' minimum input delay of 0 and
       the views' hold values are binding at the chip level.
   * - Setup margin at SS
     - +16.7 ps (``u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]/QN`` to ``u_accumulator.gen_slice[1].u_slice.memory_write_data_reg[187]/D``)
     - None at the ports. In the first three full passes the accumulator
       slices' offset-to-write-data path set the worst setup at SS, and
       commit ``f52b0dc`` registers the offset's field select a stage
       earlier to shorten it.
   * - Shift-mode timing of the netlist with the kit's Liberty
     - 220 of 8,652 registers clocked with ``scan_en`` at 1 (release 1.0
       layout, SS)
     - The kit's clock gate arcs carry a ``when`` condition under which
       OpenSTA stops the clock once ``scan_en`` holds the test enable at 1.
       The release check and sign-off read the sequential cells without that
       condition, and a flat shift-mode run at the chip level must too.
   * - SRAM macros with typical-only views and no layout
     - timing through the macros, power and IR drop are estimates
     - See SRAM macros above.
   * - DRC deck run on part of the die
     - 82 of 408 windows, and 35,907 markers of
       15 rules that stock blocks break too, not judged
     - No DRC of the whole die was run.
   * - No antenna check
     - the kit has no antenna rules
     - Antenna is left to the chip level.
   * - Throughput at two lanes
     - 5,633 cycles per block of 128 pairs
     - Within the two-lane bound of 6,144 but not the requirements'
       three-lane figure of 4,096.

Rebuilding the views
--------------------

Every view is rebuilt from the ECO database ``build/tsurugi_pss/7_eco.odb``
into ``build/tsurugi_pss/views``, and a stage reruns only when the content of
its inputs changes. The views rerun when the ECO database, a views script,
the extraction or netlist script or a views SDC changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - ECO database and its GDS
     - ``7_eco.odb``, ``7_eco.gds``
     - ``make eco``
   * - Functional Liberty at SS, with the LEF, strap list, both netlists,
       SDC, GDS and slow SPEF
     - ``tsurugi_pss_ss.lib``, ``tsurugi_pss.lef``,
       ``tsurugi_pss_straps.txt``, ``tsurugi_pss.v``,
       ``tsurugi_pss_supply.v``, ``tsurugi_pss.sdc``, ``tsurugi_pss.gds``,
       ``tsurugi_pss_slow.spef``
     - ``make views``
   * - Functional Liberty at FF, with the fast SPEF
     - ``tsurugi_pss_ff.lib``, ``tsurugi_pss_fast.spef``
     - ``make views``
   * - Shift-mode Liberty at SS and FF
     - ``tsurugi_pss_shift_ss.lib``, ``tsurugi_pss_shift_ff.lib``
     - ``make views``
   * - Mode constraints resolved at SS, TT and FF
     - ``release/constraints/tsurugi_pss.MODE.CORNER.sdc``
     - ``make resolved-constraints``
   * - Sign-off of the ECO database and our own checks
     - ``build/signoff/tsurugi_pss``, ``build/tsurugi_pss/reports/own``
     - ``make signoff`` (``SIGNOFF_ARGS=--record`` renews the run figures)
   * - Check of the views as delivered
     - ``release/check/views.json``
     - ``make release-check``
   * - Layout pictures for a run record
     - ``runs/NAME-placement.png``, ``runs/NAME-routing.png``
     - ``make picture PICTURE=runs/NAME``
   * - Release archive and the committed hand-off folder
     - ``build/tsurugi_pss/release/tsurugi_pss-1.2.tar.gz``, and
       ``handoff/`` with the LEF, the four Liberty files and
       ``MANIFEST.rst``
     - ``make release RUN=NAME``

``make release`` first checks the views that it packs, the way the chip
level will read them, and stops if any check fails. Each Liberty file is
read back by OpenSTA, which must give no warning, and every pin must have a
direction. The LEF and the supply netlist are read and linked by OpenROAD
with the kit's technology, cell and macro LEFs, and the netlist's ports must
be the LEF's pins. Each mode's resolved constraints are then loaded in a
fresh OpenSTA session with the archive's netlist and SPEF and the kit's
Liberty, and must leave no endpoint unconstrained and give the same worst
setup and hold as sign-off of the same layout at SS, TT and FF, within 1 ps.
That comparison reads sign-off's ``report.json`` (``SIGNOFF_REPORT``), whose
layout hash must be that of the archive's GDS. ``make release-check-bad``
runs the same check on bad inputs kept in ``tests/cases/release`` and fails
unless each is refused.

The check reads the kit's sequential cells from run-time copies in
``release/liberty`` whose clock gates carry no ``when`` condition on their
clock arcs. In shift mode ``scan_en`` holds every gate's test enable at 1,
and under the kit's condition OpenSTA then stops the clock at the gates, so
that the registers behind them go unclocked and the mean clock arrival that
the port budgets count from moves. A chip-level timing run of the block's
netlist in shift mode needs the same treatment of those cells.

The archive holds the GDS, the LEF, its strap list, the four Liberty files,
both netlists, one SPEF (the two hold the same wires, because the kit has one
set of extraction rules), the mode constraints resolved at each corner, the
SDC files that the views were written with, and the run records. The
resolved constraints are plain SDC, written by OpenSTA from the block's own
mode constraints on the final layout, and source nothing. Each port delay in
them is referred to the clock pin of the register nearest the mean clock
arrival at that corner, which is why each corner has its own file. The
``tsurugi_pss.sdc`` that ``make views`` also writes is the functional SDC as
the ECO stage wrote it. These are the block's own constraints, for timing
the block's netlist with its SPEF, and none is meant as the chip's.

The three-lane derivative gets the same views from ``make views-3lane`` and
the same check and archive from ``make release-3lane RUN=NAME``, under its
own name: every file is ``tsurugi_pss_3lane...`` in place of
``tsurugi_pss...``, and the cell inside each view (LEF macro, Liberty cell,
netlist module, GDS top cell, SPEF design and the resolved constraints'
``current_design``) is ``tsurugi_pss_3lane``, so that both hard macros can
sit in one chip. Its LEF and Liberty files are committed in
``handoff/tsurugi_pss_3lane/``, and ``handoff/MANIFEST.rst`` holds one part
a design, which each design's release rewrites while keeping the other's.
The view check holds the GDS view to the final layout's stream, byte for
byte but for the top cell's name.

The archive of one layout comes out the same from every run. The resolved
constraints are put in a fixed order, because ``write_sdc`` lists some
constraints, such as the SRAM derates, in a different order from one session
to the next: clocks and other definitions first in each section, then the
other constraints by command, object and text, none of which depends on its
place. The SPEF's ``*DATE`` is written empty, and the archive's members have
fixed order, owners, modes and times (the release commit's), with no name or
time in the gzip header.

Three-lane derivative
---------------------

The three-lane derivative ``tsurugi_pss_3lane`` is a hard macro of its own,
with the block's ports, modes, clock and budgets and a third correlation
lane with its transpose buffer. Its views come from run release-1.4 (release
1.4) and name the cell ``tsurugi_pss_3lane`` throughout, so both macros can sit in
one chip. Its LEF and Liberty files are in ``handoff/tsurugi_pss_3lane/``.
Everything above holds for it except what this section gives.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
     - Block
   * - Outline (LEF ``SIZE``)
     - 251.748 x 179.820 um, 45,269.3 um2
     - 235.116 x 167.940 um, 39,485.4 um2
   * - Correlation lanes, SRAM macros
     - 3, ten (a third ``fakeregfile_128x64`` for the third transpose buffer)
     - 2, nine
   * - Cycles per block of 128 sample pairs
     - 3,841 (bound 4,096)
     - 5,633 (bound 6,144)
   * - West and east pins (M4)
     - 68 west at y = 85.164 to 91.596 um, 67 east at y = 81.036 to
       89.964 um
     - the band y = 4.160 to 79.696 um
   * - South pins (M5)
     - 18, x = 29.484 to 222.252 um
     - 18
   * - M9 supply straps
     - 31 of each net, 1.6 um wide on an 8 um pitch, ``VDD`` at
       7.396 + 8k um and ``VSS`` at 3.396 + 8k um for k = 0 to 30, from
       y = 0 to 179.820 um
     - 29 of each net
   * - Port registers
     - 163
     - 162
   * - Scan
     - 8 chains of 1,370 and 1,371 flops, 27 lockup latches
     - 8 chains of 1,079 and 1,080 flops
   * - ``clk`` pin load, SS and FF views
     - 4.7 and 5.2 fF (release 1.3: 21.4 and 21.9 fF)
     - 21.0 and 21.5 fF
   * - Clock tree paths in the views, min to max (SS; FF)
     - 232.8 to 427.2 ps; 148.7 to 284.9 ps
     - 212.3 to 416.3 ps; 134.1 to 284.1 ps
   * - Mean register clock arrival (SS; FF)
     - 357.1 ps; 222.2 ps
     - 349.0 ps; 212.2 ps
   * - Port registers about the mean (clock report; SS and FF)
     - -37.9 to +22.5 ps and -32.3 to +22.8 ps, over the project's 30 ps
       at SS; the earliest is
       ``u_accumulator.gen_slice[0].u_slice.candidate_value_reg[17]``
       (319.2 ps at SS), and the peak unit's 80 output registers arrive
       at +4 to +17 ps
     - within 14.4 ps
   * - Port-register clocks
     - branches of their own from the tree stage: 36 BUFx4 branch buffers,
       and a chain of six BUFx12 behind the peak unit's clock gate, which
       sits among its registers
     - the tree's leaf nets, with balance buffers
   * - Hold at FF, worst
     - +7.5 ps (``u_roots.memory_write_data_reg[14]``), scan inputs
       included
     - +0.2 ps
   * - Static IR drop (estimate)
     - 1.42% on ``VDD``, 1.04% on ``VSS``
     - 1.47% and 1.30%

The port budgets count from the mean arrival, so a port register that is
clocked early or late moves that much of its port's budget between setup
and hold: the earliest, 37.9 ps early at SS, drives ``scan_out[4]``, and the
input registers of the sample stream lay within -9.5 and +5.4 ps on the
flow's extraction after routing. The
Liberty views time every port pin on the registers' own arrival, so the
chip level sees the actual figures when it reads them. The derivative is
not signed off on this account (README).

The derivative's pins follow the block's rules: the same edges, layers and
bus order, with the pin placer choosing each point in its stretch, which on
the larger die puts the west and east pins in a narrower band just under
the macro row. The chip level joins its supply on M9 at the north or south
edge, as for the block, and reads the strap list in
``tsurugi_pss_3lane_straps.txt``. Its weaknesses are those of the block
above, with its own figures in the README and in run release-1.4.

Revision ``tsurugi_pss_eco1``
-----------------------------

The revision ``tsurugi_pss_eco1`` is the block with the 32-occasion
function, made as an ECO on the block's final layout (the ECO document). It
has the block's outline, pins, pin order, supply straps, clock and budgets,
and every cell of the block stays where it was. Its views carry the cell
name ``tsurugi_pss_eco1`` throughout and lie in ``handoff/tsurugi_pss_eco1/``,
so the chip level takes the revision by reading those views in place of the
block's and renaming the instance's cell. The LEF differs from the block's in
the cell name alone, so the macro's placement, its pin access and the supply
connection at the chip level stay as they are. Everything above holds for it
except what this section gives.

Firmware writes the occasion count minus one into CONFIG bits 4:0, so a
search takes 1 to 32 occasions. The block and the derivative ignore bit 4, so
firmware that keeps bit 4 clear for searches of up to 16 occasions runs on
all three designs. A search of more than 16 occasions can saturate an
accumulator at ``2^18 - 1``, and the report then gives 262,143 for that
profile.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision
     - Block
   * - Cell name
     - ``tsurugi_pss_eco1``
     - ``tsurugi_pss``
   * - CONFIG occasion field
     - bits 4:0, 1 to 32 occasions
     - bits 3:0, 1 to 16 occasions (bit 4 ignored)
   * - Scan
     - 8 chains of 1,080 flops; chains 0, 1, 2 and 4 take one new flop each
       and end in a buffer, with 6 more lockup latches
     - 8 chains of 1,079 and 1,080 flops
   * - ``clk`` pin load, SS and FF views
     - 21.6 and 22.1 fF
     - 21.0 and 21.5 fF
   * - Hold at FF, worst
     - +6.4 ps, scan inputs included
     - +0.2 ps
   * - Setup at SS, worst
     - +16.8 ps
     - +16.7 ps
   * - Port registers about the mean (clock report; SS and FF)
     - -11.3 to +13.9 ps and -16.6 to +10.5 ps
     - within 14.4 ps

The revision's figures come from its trial run eco1-trial (run record eco1)
and stand until the revision's release run rebuilds it. The chip level takes the revision
with these changes:

* the LEF, Liberty files, netlist and GDS of ``tsurugi_pss_eco1`` in place of
  the block's, with the instance's cell renamed;
* timing of the chip level again on the revision's Liberty views;
* scan patterns made again for the revision's chains (four of them one flop
  longer, ending in a buffer);
* firmware that writes the occasion count minus one into CONFIG bits 4:0.
