Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the plan and
the specification carry each fix. The second table holds the findings of a
later review of the plan, taken up after RTL work had started, the third
those of a review of the third full pass, the fourth those of a reading
of the release 1.0 hand-off package as the chip level would read it, and the
fifth those of a review of the three-lane derivative's floorplan before its
first placement, and the sixth those of a reading of the derivative's first
full pass. The last table holds the findings of a reading of the plan of the
revision ``tsurugi_pss_eco1`` (the functional ECO) against the
specification, the flow and the locked testbench, made before its first
layout run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - CONFIG(2), SAMPLES, ROOTS, SAMPLES. A held-off ROOTS header blocks the
       SAMPLES packet that the search needs, and neither moves until reset.
       SAMPLES before CONFIG hangs the same way.
     - Serious
     - The port is held off only in cases that end without more input. CONFIG
       or ROOTS during a search ends it without a report, and SAMPLES outside
       a search is dropped through ``tlast``.
     - Bench runs ``abort`` and ``abort_sweep``
   * - DR-2
     - CONFIG(1), SAMPLES, CONFIG(1), SAMPLES. The next search overwrites
       delays 0 to 127 before a peak scan has read them.
     - Serious
     - Peaks are tracked as the final sums are written, so there is no scan,
       and the sample port is held off from the last occasion's ``tlast``
       until the report's last beat is accepted.
     - Bench run ``back_to_back``
   * - DR-3
     - Reset at SAMPLES beat 300 with the source going on. A payload beat is
       decoded as a header and can overwrite the roots.
     - Serious
     - Payload bits 63:48 are zero and every header has a nonzero type code
       there. After reset the parser drops beats until a header.
     - Bench run ``reset``
   * - DR-4
     - ``rst_n`` falls after edge 0 and the registers clear at edge 3, while
       the registered ready and valid stay high. A beat is accepted and lost,
       and a macro write lands at edge 3.
     - Serious
     - ``s_axis_tready``, ``m_axis_tvalid`` and every macro enable are gated by
       the synchronized reset. The minimum reset length is four cycles.
     - Bench run ``reset`` and its every-edge check
   * - DR-5
     - A registered ``m_axis_tready`` sends report beat 0 twice, or must drop
       ``tvalid``, which the protocol forbids.
     - Serious
     - ``m_axis_tready`` drives the output register's load enable through one
       multiplexer, and the constraints explain the exception.
     - Bench run ``backpressure``
   * - DR-6
     - ``tlast`` at beat 400 leaves old values in blocks 2 and 3, and a packet
       without ``tlast`` at 640 forms a fifth block.
     - Minor
     - A short packet is padded to 640 pairs and pairs past the 640th are
       dropped.
     - Bench run ``packets``
   * - DR-7
     - Word {0, 16} is finalized before word {1, 17}, so equal peaks at delays
       1 and 16 report 16 with a plain running maximum.
     - Minor
     - On equal values the delays are compared, within a word and across
       words.
     - Bench run ``tie``
   * - DR-8
     - A scan flop on ``scan_en`` would shift its own enable, and timing it at
       943 ps would make a net of about 10,000 loads close at speed.
     - Minor
     - Case analysis holds ``scan_en`` at 0 in func and 1 in shift.
     - Sign-off timing in both modes, runs first-pass (the shift mode's
       misses were the func mode's ``scan_in`` hold paths) and third-pass
       (both modes met at SS, TT and FF; shift's worst setup is the
       reset's one-cycle bound, +872 ps)
   * - DR-9
     - A word recurs 256 cycles after its pair and the read-to-write latency is
       three cycles, so a forwarding path would never fire.
     - Minor
     - The pair merge covers back-to-back updates of one word, and the slice
       asserts that no read meets a write in flight.
     - Bench run ``workload`` with the assertion active
   * - DR-10
     - At some lags a masked write of transform t+1 meets a read of transform
       t in the same transpose-buffer word.
     - Minor
     - The lag between pass A and pass B is fixed at 236 cycles, at which no
       read meets a write of its word, and the macro model defines the case.
     - The lane's assertion in every bench run
   * - DR-11
     - A 256-sample reference leaves one delay per block free of wrap, and the
       bit-exact tests would still pass.
     - Minor
     - ROOTS carries the spectrum of a 128-sample reference zero-padded to
       256, and delay d is counted from the reference's start.
     - Model check of a reference at known delays across block edges
   * - DR-12
     - A 50 ps macro input hold against 27 to 36 ps of flop clock-to-output at
       FF needs about 4,000 hold buffers on 1,590 macro inputs.
     - Minor
     - The macro clock pins are tapped about 40 ps ahead of the registers.
     - Runs first-pass and third-pass (2,983 hold buffers at the tree
       stage and 51 after it; macro clock pins 17.7 to 66.1 ps ahead of
       their branch at FF; macro input hold +16.0 ps at FF on the extracted
       layout, and sign-off's hold met)
   * - DR-13
     - A 126 um macro column left about 1,120 um2 per lane under the
       north-west group against 1,400 to 1,700 needed.
     - Minor
     - Every macro stays in the 84 um north row, with ROOT over TB0.
     - Runs place-trial and third-pass (layout pictures; the lane bands sit
       under the macro row with the south-east quarter free, and the layout
       routed with no overflow)
   * - DR-14
     - A south-east peak unit needed 3 x 252 bits from three slice channels,
       and lane 0's forward output crossed the die.
     - Minor
     - Peaks are kept in the slices, and lane 0's return route is registered.
     - Run place-trial (no path between lanes and the peak unit among the
       worst, no global-route overflow)
   * - DR-15
     - R0 or MY leaves the transpose buffers' pins facing east or west, with
       about 200 nets a lane running 50 to 120 um to the north row.
     - Minor
     - All three buffers face one lane channel, and the runs are registered
       at both ends.
     - Runs place-trial (M4 at 5.4% of its capacity, no overflow) and
       third-pass (M4 at 7.0% at global route, 0 router violations)
   * - DR-16
     - About 10,000 scan flops alone take 3,650 um2, so a 220 x 157 um die
       starts near 58%.
     - Minor
     - The die is sized from the trial synthesis, and each channel's width is
       derived.
     - Runs synth-lanes and place-trial (7,954 um2 of cells with scan
       flops, 235.1 x 167.9 um at 54.0%)
   * - DR-17
     - M5 straps over the macros leave only M6 and M7 for signals crossing the
       north row.
     - Minor
     - The grid reaches the macros' M4 rails from M9 through via stacks,
       with no strap on M5 to M8 over the macros.
     - Runs second-pass (grid passed; with M8 straps over the macros only
       6 of 44 rails of a register file had a stack, and the static drop
       was 8.8%) and third-pass (every rail stacked; grid and IR passed,
       1.5% on VDD and 1.3% on VSS, estimates)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A matched PSS at rms 600 with the product shifted by 7 peaks at about
       13 LSB, and keeping the top 13 bits of the 24-bit square reports zero
       for every profile, in the model and the RTL alike.
     - Serious
     - The product shift is a CONFIG field (0 to 7) with rounding half up and
       saturation, and the magnitude is the square saturated at 8,191. The
       specification derives the shift for a given input level.
     - Model check at realistic levels, bench run ``levels``
   * - SR-2
     - A clipped tone at bin 4 gives 2,895 after the 45-degree inter-pass
       twiddle, which wraps to -1,201 in 12 bits.
     - Serious
     - Every twiddle, product and butterfly output saturates to 12 bits in the
       model and the RTL.
     - Model check of the clipped tone, bench run ``levels``
   * - SR-3
     - A final packet of 700 pairs at line rate ends long after the report,
       and a hold-off that the report's last beat clears never clears.
     - Serious
     - The report starts only after the last occasion's ``tlast`` has been
       accepted.
     - Bench run ``line_rate``
   * - SR-4
     - CONFIG during a search while old magnitudes are still in the transpose
       buffers. An old update uses up the replace of the new search.
     - Serious
     - The sample port is held off while the pipeline drains, and the new
       search starts only when every correlation in flight has been
       accumulated.
     - Bench runs ``abort`` and ``abort_sweep`` (sixteen aborts across forward
       and correlation slots)

Third review
------------

A review of the third full pass (run third-pass) looked for figures at the
edge of a bound. Each finding below was fixed at its cause and shown in run
fourth-pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - The accumulator slice's offset-to-write-data path limits setup at SS
       in every pass: +2.2 ps at placement, -9.0 ps extracted in the first
       pass, -3.5 ps extracted before the third pass's ECO and +3.1 ps after
       it. About 270 ps of it is the decode tree that fans ``sum_offset`` out
       to 48 field selects ahead of the 18-bit add.
     - Serious
     - The field select is decoded one stage earlier and registered one-hot
       (``read_select``, ``sum_select``), with the latency unchanged (commit
       ``f52b0dc``).
     - Run fourth-pass (setup at SS 0.0 ps extracted before the ECO and +20.5 ps on the final layout, against -3.5 and +3.1 ps in run third-pass)
   * - TR-2
     - Port registers lie up to 44.3 ps late about the mean at SS, against
       the 47.2 ps of the clocks check. Balance buffers placed on M5 wire
       estimates, which put the extracted mean 53.7 ps too high, overshot
       once the wires were extracted, and late registers were never moved.
     - Serious
     - The tree is timed with M7's wire values, which track extraction
       within 12 ps at the mean and 3 ps at the port registers, and a late
       port register moves a level up the tree, at the tree stage and in the
       ECO. The clock report fails beyond 30 ps.
     - Run fourth-pass (port registers -10.0 to +14.6 ps about the mean at SS in the clock report, against -2.4 to +44.3; sign-off's clocks check gives 41.0 ps, on a register that the flow's search for port registers misses, so the 30 ps target is not met)
   * - TR-3
     - 3,034 hold buffers, half of them (1,490) on shift paths between flops
       on different leaf nets of one branch, where the hold check sees about
       17 ps of derate and uncertainty against 26 ps of clock-to-output.
     - Minor
     - Each root-branch run of a chain is regrouped by leaf net after the
       tree, and hold is repaired at the tree stage and in the ECO only, not
       on global-route parasitics that overstate the tree.
     - Run fourth-pass and ``make hold-report`` (1,240 hold buffers on the final layout against 3,034; scan shift 1,490 to 267 at the tree stage)
   * - TR-4
     - Mutants 6, 9 and 91 make SRAM accesses that the schedule does not
       need, and mutant 6 holds the front-end clock gate open, yet no test
       fails on them.
     - Minor
     - The specification gives each macro's accesses per search, the
       transpose read's tie to its write, and the closing of the root gates
       after an idle event. An extra testbench checks them.
     - Run mutants-activity (28 of 30 and 19 of 20 caught, only 2, 21 and 92
       survive)
   * - TR-5
     - The layout picture of the third pass is covered by the M9 straps, so
       the macro row, the register rows and the cell density can't be read.
     - Minor
     - ``make picture`` writes a placement picture without supply and a
       routing picture of M2 to M7.
     - Run fourth-pass (``fourth-pass-placement.png``,
       ``fourth-pass-routing.png``)

Hand-off review
---------------

Release 1.0 was rebuilt from a clean checkout of its release commit and gave
the same figures, and its hand-off package was then read as chip integration
would read it. Each finding below was fixed in release 1.1 and shown in run
fifth-pass, whose layout is release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HR-1
     - Both Liberty views give ``VDD`` and ``VSS`` as plain signal inputs of
       zero capacitance, with no ``voltage_map``, ``pg_pin`` or related
       supply pins, so a chip-level tool reads two unconnected data inputs
       and a power-aware check finds no supply for the block.
     - Serious
     - Each view carries a ``voltage_map`` at its corner's voltage (taken
       from the kit's Liberty), ``pg_pin`` groups for both nets and
       ``related_power_pin`` and ``related_ground_pin`` on every signal pin
       and bus.
     - Run fifth-pass and the release check (each of the four views read back by OpenSTA with no warning, 153 pins and 4 buses with related supply pins)
   * - HR-2
     - The views' ``area`` is the cell area (20,552.5 um2), while the block
       takes 39,485.4 um2, so chip synthesis and floorplanning count about
       half the block.
     - Minor
     - The views give the die's area, read from the database.
     - Run fifth-pass (area 39,485.381 um2 in every view, against 20,552.5)
   * - HR-3
     - The archive's mode SDC files source the common file, which sources
       the sign-off installation's ``sdc.tcl`` and calls its procedure, so
       an integrator's tool stops at the first ``source``.
     - Serious
     - ``make release`` writes each mode's constraints resolved to plain SDC
       at SS, TT and FF, and the archive carries those in place of the
       repository's files. The release check loads each in a fresh session
       with the archive's netlist and SPEF.
     - Run fifth-pass (six resolved files, no unconstrained endpoint, worst setup and hold equal to sign-off's at SS, TT and FF to 0.001 ps) and ``make release-check-bad``
   * - HR-4
     - The netlist has no ``VDD`` or ``VSS`` port, so chip-level LVS and
       power-aware simulation have no supply to join.
     - Serious
     - A second netlist, ``tsurugi_pss_supply.v``, has both supply ports and
       every cell's supply pins on them, tap cells included.
     - Run fifth-pass (60,114 instances, each with both supply pins on the ports, linked by OpenROAD with the LEF)
   * - HR-5
     - No timing view of the shift mode, so the chip's test-mode timing at
       100 MHz has no arc for ``scan_en`` (the functional views hold it at 0
       by case analysis). ``scan_in`` and ``scan_out`` have their arcs in the
       functional views already.
     - Minor
     - Shift-mode views at SS and FF, written at 10 ns with ``scan_en`` left
       free so that its arcs remain.
     - Run fifth-pass (``scan_en`` setup 2,109 ps and hold 329 ps at SS, in both shift views)
   * - HR-6
     - The M9 straps, which are the supply pins, stop 2.12 um inside the
       north and south edges, and the LEF obstructs M9 over the whole block.
       A chip-level M9 strap brought to the south edge meets the obstruction
       before it reaches a pin, and M9 is the kit's top routing layer.
     - Serious
     - The straps run the full height of the die, and the LEF opens M9 on
       the straps alone, each widened by the M9 spacing, so chip straps join
       them in line at either edge. The integration notes give the layer
       and the positions.
     - Run fifth-pass (29 straps a net from y = 0 to 167.940 um, 59 M9 obstructions between them; IR drop unchanged at 1.47% and 1.30%, estimates)
   * - HR-7
     - The flow's search for port registers takes only the worst path into
       each output, so ``u_stream_in.ready_reg``, which drives
       ``s_axis_tready``, was never balanced: 41.0 ps early in sign-off's
       clocks check (bound 47.2 ps), and left out of the clock report.
     - Serious
     - The search takes every startpoint of every output, in the tree stage,
       the ECO and the clock report.
     - Run fifth-pass (162 port registers within 14.4 ps of the mean at SS in sign-off and in the clock report, against 41.0 ps)
   * - HR-8
     - The run table gives the synthesis rows' area in cells, under a column
       in um2.
     - Minor
     - The rows give the cells' and macros' area in um2.
     - ``runs/runs.rst``

Three-lane floorplan review
---------------------------

Before the derivative's first placement, its floorplan, pins, grid and clock
plan were read against the requirements and the plan on its floorplan and
grid databases (die 251.748 x 179.820 um, ten macros, 74,151 cells). The
cases worked were the channel widths against the ten macros' signal pins,
the spectrum stream to three lanes at different bin offsets, the three
lanes' magnitudes into the accumulator slices, the port registers, static
drop with 2 mW for each 256x256 macro and 1 mW for each other macro, and the
clock tree across the larger die. None of them showed a timing, channel or
drop miss. The estimates were a third of a period or more of margin on the
spectrum and root paths into the lowest lane, the slice channel at about 58%
of its vertical tracks, and a drop of about 1.7% against 3%. The three
findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - ``tapcell`` cuts the rows again with a halo of its own and left four
       rows of 4.32 um (x 58.37 to 62.69 um, y 99.90 to 100.98 um) in the
       pocket under the root buffer. The grid drew a VDD stub of M9,
       0.10 x 1.67 um, over them. Every other M9 shape runs the full height
       of the die, and the hand-off LEF step refuses a strap that does not.
     - Serious
     - The derivative's flow settings remove rows under 8 um after
       ``tapcell``, with their taps. The block keeps its rows as released
       (it has three such rows and no stub).
     - Run 3lane-first-pass (4 rows removed, no M9 shape shorter than the
       die)
   * - LR-2
     - The plan puts the root clock gates beside the ``clk`` pin, and the
       tree stage moves them there, but the tree builder then moves each to
       the middle of its branch. In the block's tree database the
       accumulator gate sits at (145.6, 108.0) um, and the wake-up paths
       kept 238.5 ps or more. On the wider die the accumulator branch
       reaches x 249 um, so the enable wire gets longer.
     - Minor
     - The gates stay where the tree builder puts them, which shortens each
       gated branch. The clock report gives each gate's distance from the
       pin beside its wake-up slack, and fails on a wake-up miss.
     - Clock report of run 3lane-first-pass (gates 73.6 to 227.2 um from
       the pin, every wake-up path +126.4 ps or more at SS; the block's
       report gives 71.6 to 198.6 um and +238.5 ps)
   * - LR-3
     - The plan gives the grid's straps on M8 and M9 and an outline of about
       227 x 162 um from 7,000 to 7,500 um2 of cells. The grid has no M8
       strap, and the derivative's netlist has 10,742 um2 of cells.
     - Minor
     - The floorplan page gives the derivative's outline and states the
       grid as built, with the reason that M8 carries no strap.
     - ``doc/floorplan.rst``

Two further observations were carried into the first pass. The lane channel
now feeds two transpose buffers to the south band, about twice the vertical
traffic of the block's, so global-route congestion is read there first. The
port registers span a wider die, so the port balance of the tree stage and
the ECO is expected to work harder than in the block.

Three-lane first-pass review
----------------------------

The derivative's first full pass (run 3lane-first-pass) was read for what
stood between it and sign-off, and for figures that sat too close to a
bound. Each finding below was fixed at its cause in the stage script that
caused it, except PR-4, where the paths showed no cause that the floorplan
could remove. The derivative's settings of the ECO are in its flow settings,
so that the block's ECO stays as released.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - ``gen_slice[1].u_slice.input_final_reg`` to ``read_final_reg/SI``
       missed hold at FF by 0.8 ps in both modes. The ECO reads the
       functional constraints, which hold ``scan_en`` at 0, so its hold
       repair never timed the scan inputs that sign-off times.
     - Serious
     - The derivative's ECO repairs hold with ``scan_en`` free, as the tree
       and route stages do (``ECO_HOLD_SCAN``). The block keeps its ECO as
       released, which passes sign-off with its scan inputs timed.
     - Run 3lane-closure (1,034 hold buffers with the scan inputs timed,
       sign-off hold at FF +0.7 ps); run 3lane-release (worst scan input +11.2 ps
       at FF, the first pass's miss +27.2 ps)
   * - PR-2
     - The ECO repaired hold to 10 ps at FF on its own timing, and sign-off
       read +2.8 ps on the worst functional path. Its own timing gives every
       net that it changes no wire, and the port balance changes clock nets.
     - Serious
     - The gap was measured on sign-off's 100 worst FF hold endpoints: up to
       27.5 ps (mean 5.9 ps) for the round's own timing, and 2.1 ps for the
       flow's extraction of the final layout. The derivative's ECO now runs
       a second round on the first round's extraction
       (``ECO_ROUNDS``), which repairs hold under 5 ps to 10 ps.
     - Run 3lane-closure (``make hold-gap``); run 3lane-release (gap 13.2 ps
       at worst and 0.3 ps mean, hold at FF +3.6 ps; the 5 ps margin is
       missed on two of the peak unit's output registers, behind a trunk
       buffer that the second round added)
   * - PR-3
     - The ECO's trunk buffers for clock slew, put in after the port
       balance, left four port registers 40.3 ps early at SS, and the
       repair left 31.9 ps against the clock report's 30 ps.
     - Serious
     - The derivative's ECO puts the trunk buffers in first
       (``ECO_PORT_SLEW_FIRST``), so the balance sees their arrival, and its
       second round balances again on extracted wires.
     - Run 3lane-release (port registers -10.6 to +31.9 ps at SS, 22.7 ps
       at FF; the early side is cured, the late side misses 30 ps by
       1.9 ps and stays in ``signoff/pending``)
   * - PR-4
     - Setup at SS was +11.6 ps in slice 0 (``sum_select_reg`` to
       ``memory_write_data_reg``), where the block keeps +16.7 ps, and the
       south-east corner under the accumulator macros stays nearly empty.
     - Minor
     - ``make path-report`` gives the 20 worst setup paths at SS. All run
       inside one accumulator slice through 15 to 18 cells, with 658 to
       686 ps of cell delay against 40 to 85 ps of wire, and their ends lie
       34 to 52 um apart. Moving the slices' logic into the empty corner
       would take it away from the macros that its write data feeds, so
       nothing was moved.
     - Run 3lane-closure (setup at SS +16.8 ps after the ECO's setup
       repair); run 3lane-release (+16.8 ps)
   * - PR-5
     - The third review and the three-lane floorplan review both used the
       ids TR-1 to TR-3.
     - Minor
     - The three-lane floorplan review's findings are LR-1 to LR-3, and
       this section's PR-1 to PR-6.
     - This page
   * - PR-6
     - ``write_sdc`` orders some lines, such as the SRAM derates,
       differently from session to session, so two release runs of one
       commit gave different archive checksums.
     - Minor
     - ``make release`` puts the resolved constraints in a fixed order, the
       SPEF of the views carries no date, and the archive's gzip header no
       file name.
     - Release run release-1.3 (two ``make release`` runs of the block in
       two release folders gave one archive, SHA-256 ``f590984d...``, and
       two of the derivative's gave ``081a92b6...``)

Three-lane closure review
-------------------------

Release 1.3 left the derivative's own clock report at 31.9 ps against 30 ps
and its hold at FF at +3.6 ps, after three attempts that all worked inside
the ECO. This review took each cause back to the stage that makes it. The
derivative's settings switch each fix on (``flow/tsurugi_pss_3lane.mk``), and
the block, whose settings are empty, keeps its released layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The tree stage balanced the port registers after the tree was built
       and moved late ones up onto trunk nets, where their clock slew passed
       60 ps (66.9 ps at SS in the fourth pass), so the ECO had to put trunk
       buffers on clock nets after routing and time them without wires.
     - Serious
     - ``CTS_PORT_BRANCHES``: the port registers leave their nets before the
       tree is built and get branches of their own (up to eight registers a
       BUFx4), whose inputs the tree stage picks and times on placement
       estimates for the mean arrival at SS; a gate that clocks port
       registers alone moves to their middle and feeds them through a chain
       of tree buffers. The ECO changes no clock net
       (``ECO_PORT_CLOCKS`` 0).
     - Run 3lane-ports (trials); run release-1.4: tree stage -15.2 to
       +17.2 ps at SS, slew 29.4 ps; after routing -37.5 to +21.3 ps, slew
       29.5 ps; sign-off 37.9 ps, slew 28.5 ps (TT); no clock buffer in the
       ECO. Slew is cured; the spread is not (CR-4).
   * - CR-2
     - The ECO timed every net that it changed, hold buffers included,
       without wires (EST-0027), and ``est::estimate_parasitic_net`` stopped
       OpenROAD with a segmentation fault on a database timed from SPEF.
     - Serious
     - ``ECO_WIRE_ESTIMATE``: the incremental global route starts, every net
       gets a placement estimate, and the SPEF overrides it, so that each
       net that a repair changes is timed on a Steiner estimate; nets of
       moved cells are estimated again after legalization. One round
       replaces the two of release 1.3. ``make hold-gap`` holds the round's
       last figures to sign-off within 3 ps.
     - Run 3lane-ports (the crash with its command and database, EST-0104
       and the order that avoids it); run release-1.4: gap on sign-off's
       100 worst FF endpoints +2.5 ps mean, +12.0 ps at worst, and -3.4 to
       +1.2 ps on the 163 port registers, against +5.9 and +27.5 ps before.
       The 3 ps bound is missed.
   * - CR-3
     - Hold at FF was +3.6 ps, under the 5 ps that the ECO aims at.
     - Serious
     - The ECO no longer changes clock nets, whose timing without wires
       hid the last misses of release 1.3, and it repairs hold to 15 ps on
       wire estimates, ``scan_en`` free and 14 ps of setup kept at SS.
     - Run release-1.4: hold at FF +7.5 ps in both modes, scan inputs
       included; setup at SS +21.9 ps
   * - CR-4
     - The own clock report must hold every port register within 30 ps of
       the mean at SS after the ECO.
     - Serious
     - Not met. The placement estimate timed the long tap wires of five
       branches onto trunk nets 15 to 24 ps later than routing gave them,
       and the peak unit's six-stage chain about 20 ps earlier, so the
       spread grew from -15.2..+17.2 ps at the tree stage to -37.9..+22.5 ps
       at the end. The next attempt needs taps that stay short, or the
       branches timed again on global-route parasitics in the tree stage.
     - Run release-1.4 (37.9 ps at SS, 32.3 ps at FF; sign-off's clocks
       check 37.9 ps against its 47.2 ps); stays in ``signoff/pending``
   * - CR-5
     - Release 1.3 ran its stages at two earlier commits, and the block's
       ``make signoff`` had lock N/A because the lock folder was linked
       after the run started.
     - Minor
     - One clean checkout of the release commit, an empty build folder and
       the lock folder in place before the first command built both designs
       from synthesis; their detailed routings were kept apart from outside
       the project (SIGSTOP and SIGCONT), which leaves the layouts unchanged.
     - Run release-1.4 (lock passed in every sign-off run)

Functional ECO review
---------------------

The plan of the revision, a 32-occasion function made as an ECO on the
block's final database, was read against the specification, the flow, the
sign-off command's rules and the locked testbench before its first layout
run. The reading stopped at five serious findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The locked testbench counts a search's occasions from CONFIG bits
       3:0 alone, so on the revision every run whose CONFIG sets bit 4 ends
       with ``s_axis_tready is high ... after the last occasion's tlast``.
       The block's ``packets`` case sets bit 4 (``0xF5F1``) and fails there
       for the same reason.
     - Serious
     - The testbench stays as locked. The revision's runs whose CONFIG sets
       bit 4 stay in its list and in ``signoff/pending`` as misses of the
       locked testbench. An own stand-in bench plays those cases into the
       ports and compares every result beat, on the RTL and on the
       netlists. The revision's ``packets`` case moves its ignored bits off
       bit 4, and the block keeps its own case.
     - ``tests/eco1/run.sh`` (three cases pass, a changed result fails);
       revision bench: 10 of 12 runs pass, the two with bit 4 set fail as
       listed
   * - ER-2
     - Hashing each register's input logic by structure marks about 5,200
       of 8,638 registers as changed, because ABC maps the flat netlist
       anew for a change anywhere in it.
     - Serious
     - ``flow/scripts/eco_patch.py`` decides by function: a register is
       changed if its logic reads an added register or if a random
       simulation of both netlists (20,480 patterns in five biases) tells
       its next state apart. Sign-off's ``equiv`` proves the result.
     - ``tests/cases/eco_patch`` (good and bad inputs, and a register whose
       logic another structure keeps, which must not count as changed);
       run eco1-trial: 4 added, 7 changed, 211 cells copied, 55 swept;
       sign-off's ``equiv`` and ``rtl`` pass
   * - ER-3
     - The four new registers lie where the strips of scan chains 2 and 3
       meet, and the leaf clock nets near them hold flops of those two
       chains only, one of which is already long. Joining each new flop to
       a flop of its own leaf net leaves the chains 1,079 to 1,081 flops
       long.
     - Serious
     - Each new flop goes on a chain of the fewest flops, after that
       chain's flop nearest to it; on another leaf net it gets a lockup
       latch on each side (``scan_lockup_eco1_*``), excepted in the frozen
       check with the new flops.
     - Run eco1-trial: the new flops on chains 0, 1, 2 and 4 with six
       lockup latches; own scan check (chains of 1,079 and 1,080 flops,
       each flushed); sign-off's frozen check passes
   * - ER-4
     - An inverter ahead of each new flop's scan input would keep the
       chain's scan output driver but break the rule of the integration
       notes that flop ``j`` holds the bit shifted in inverted ``j`` times,
       and no check would see it.
     - Serious
     - No inverter. A chain whose length changes parity gets a new scan
       output driver (a buffer for an even length), as the scan stitch
       makes it, and the old driver is listed in the frozen check.
     - Run eco1-trial: own scan check (inversion 0 on every chain, each
       flushed); the four replaced drivers listed in the frozen check
   * - ER-5
     - The plan repaired only before routing, while the block starts at
       +0.2 ps of hold at FF and the new sinks load existing leaf clock
       nets, so a miss made by routing would go unrepaired.
     - Serious
     - After routing, the stage extracts and times every endpoint; a setup
       slack under 10 ps at SS, a hold slack under 0 or a changed endpoint
       under 5 ps at FF starts a second round on that extraction.
     - Run eco1-trial: the first round's extraction showed -0.6 ps at FF
       (``ring_write_pairs_reg[42]``) and +2.3 ps on the new
       ``occasion_last_reg[4]``; the second round left +6.4 ps at FF in both
       modes (sign-off) and +16.8 ps of setup at SS
   * - ER-6
     - The activity bench of the revision needs the revision's define, and
       its ``packets`` run the revision's case.
     - Minor
     - Both set in ``signoff/tsurugi_pss_eco1.toml``.
     - Sign-off coverage and mutants of the revision
