TSURUGI-PSS release notes
=========================

Release 1.6
-----------

Release 1.6 corrects two passages of the documents to the block as built
and releases the two-lane block ``tsurugi_pss`` again with its layout
unchanged. The release commit is ``87d0909``. No stage input differs from
release 1.5's, so the release run release-1.6 signed off and packed release
1.5's layout in a clean checkout of that commit, whose build folder was a
copy of run release-1.5's and in which make ran no stage again, with the
lock folder in place before the first command, at eight threads; its record
is run release-1.6.

The block is signed off again. Its ``make signoff`` gave SIGNOFF PASS (30
passed, lock and rebuilt included) with every own check passing and release
1.5's figures: setup at SS +16.7 ps, hold at FF +0.2 ps, port registers
14.4 ps. ``signoff run --release`` gave SIGNOFF PASS with nothing open (31
passed, among them the six planted faults and the record). Its views and
resolved constraints have release 1.5's SHA-256, GDS included. Two ``make
release`` runs gave one archive (SHA-256 ``773f7390...``).

The derivative ``tsurugi_pss_3lane`` stays as release 1.4 released it, and
the revision ``tsurugi_pss_eco1`` stays unreleased; neither was built in the
release run.

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the block
   * - The interface specification (Sample port) says that the hold-offs
       for a full input ring and for lane 0's window read stop only the
       pairs that a SAMPLES packet writes into the ring; headers and the
       payload of dropped or unknown packets are taken during them
     - Text only
   * - The specification (Memories, Input ring) says that the pairs of a
       SAMPLES packet, not the sample port, are held off for the 512 cycles
       of each window read
     - Text only

Release 1.5
-----------

Release 1.5 corrects the documents to the block as built and releases the
two-lane block ``tsurugi_pss`` again with its layout unchanged. The release
commit is ``f6835a0``. The release run release-1.5 rebuilt the block from
synthesis to ``make release`` in one clean checkout of that commit, with an
empty build folder and the lock folder in place before the first command,
at eight threads; its record is run release-1.5.

The block is signed off again. Its ``make signoff`` gave SIGNOFF PASS (30
passed, lock and rebuilt included) with every own check passing and release
1.4's figures: setup at SS +16.7 ps, hold at FF +0.2 ps, port registers
14.4 ps. ``signoff run --release`` gave SIGNOFF PASS with nothing open (31
passed, among them the six planted faults and the record). Its synthesized
netlist is byte-identical to release 1.4's, and its final netlist, LEF,
Liberty files, supply netlist, strap list, SPEF and resolved constraints have
the SHA-256 that release 1.4's manifest gives. The GDS has the same length
but another SHA-256, which the stream's time stamps alone would explain; no
release 1.4 GDS was left on the machine to compare it with. Two ``make
release`` runs gave one archive (SHA-256 ``2a23a461...``).

The derivative ``tsurugi_pss_3lane`` was not laid out again. Its
synthesized netlist is byte-identical to release 1.4's, and its layout,
views, archive and open rows stay those of release 1.4. The revision
``tsurugi_pss_eco1`` (the 32-occasion function as an ECO on the block's
layout) is in the tree with its flow, cases and the views of its trial run,
but it is not released and was not built in the release run.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these changes the block's layout or views, and none changes the
derivative's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the block
   * - The interface specification and the specification give the sample
       port's hold-offs as built: ``s_axis_tready`` is low for reset and a
       full skid buffer, while the parser holds off the port still accepts
       up to two beats, which take effect after the hold-off, and after the
       last occasion's ``tlast`` at most two beats are accepted before the
       report has left
     - Text only
   * - The documents give the report's 21 beats leaving back to back, the
       edge at which ``s_axis_tready`` rises after reset and after a
       report, and the first report beat about 315 cycles after the period
       of the search's last block
     - Text only
   * - The integration notes place the root clock gates in the middle of
       their branches, 71.6 to 198.6 um from the ``clk`` pin, and say that
       the wires from the pin to the gates stay clocked while the block is
       idle
     - Text only
   * - Comments of the sample port's ready and the parser's port closing
       say what the logic does; the tree stage's comments name the wire
       model of each step (M7 for the tree, M5 for the macro tap picker)
     - Synthesized netlist byte-identical; tree stage and everything after
       it run again and give release 1.4's layout
   * - The verification plan notes that the top level's unit test raises
       ``rst_n`` at a clock edge, which Verilator can take one edge early
     - Text only
   * - The occasion field's width comes from ``TSURUGI_PSS_OCCASION_BITS``
       (4 unless a design description sets it)
     - Synthesized netlist byte-identical
   * - The stages that route take a lock file in the build folder, so that
       two designs never route at once
     - None on the result
   * - The revision ``tsurugi_pss_eco1``: design description, flow
       settings, sign-off configuration, patch derivation
       (``flow/scripts/eco_patch.py``), functional ECO stage
       (``flow/scripts/eco_functional.tcl``), cases, stand-in bench, trial
       views in ``handoff/tsurugi_pss_eco1/``, ECO document and design
       review section "Functional ECO review"
     - None; not released
   * - CI also synthesizes the revision and runs its lock, design and bench
       checks, ``signoff --early``, the patch cases and the stand-in bench
     - None

Release 1.4
-----------

Release 1.4 is the fourth attempt to close the three-lane derivative
``tsurugi_pss_3lane``, made this time in the tree stage and in the ECO's
timing, beside the two-lane block, which it releases again unchanged. The
release commit is ``6bbb32c``. The release run release-1.4 built both
designs from synthesis to ``make release`` in one clean checkout of that
commit, with an empty build folder and the lock folder in place before the
first command, at eight threads; its record is run release-1.4, and the
trials ahead of it are run 3lane-ports.

The block is signed off again. Its ``make signoff`` gave SIGNOFF PASS (30
passed, lock included) with every own check passing and release 1.3's
figures: setup at SS +16.7 ps, hold at FF +0.2 ps, port registers 14.4 ps.
Every database from synthesis to the ECO is byte-identical to release 1.3's
but ``4_place.odb``, which equals release 1.2's (release 1.3's had one
inverter turned, equal again after the scan stage); its LEF, Liberty files, netlists, SPEF (but for the date line) and
strap list are too, and its GDS and SDC differ in time stamps alone.
``signoff run --release`` gave SIGNOFF PASS with nothing open (31 passed,
among them lock, rebuilt, the six planted faults and the record).

The derivative is not signed off. Its port registers now get clock
branches that the tree stage builds and times, its ECO puts no buffer on a
clock net and times every net that it changes on a wire estimate, in one
round. Clock slew at the port registers fell to 29.5 ps after routing, hold
at FF rose to +7.5 ps with the scan inputs timed, and setup at SS is
+21.9 ps. But the port registers lie -37.9 to +22.5 ps about the mean at SS
in the own clock report, against 30 ps: five branches that tap trunk nets
through long wires came out 15 to 24 ps earlier than the tree stage's
placement estimates. ``make signoff-3lane`` gave SIGNOFF FAIL with 29 passed,
since its rebuilt check still compared release 1.3's committed views.
With this layout's Liberty files in ``handoff/tsurugi_pss_3lane/``,
``signoff run`` gave SIGNOFF PASS (31 passed), and ``signoff run --release``
SIGNOFF FAIL with 30 passed: its planted fault ``port_register_late`` could
not run, because the clock report fails on the clean layout too. Lock,
rebuilt and record passed, and two ``make release-3lane`` runs gave one
archive (SHA-256 ``0e8c098c...``). The ECO's own hold figures agree with sign-off's within
12.0 ps on the 100 worst FF endpoints, against a bound of 3 ps. Both misses
stay in ``signoff/pending``, and the derivative is released with them.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Block
     - Derivative
   * - Port-register clock branches built and timed by the tree stage; a
       gate that clocks port registers alone moves to their middle and
       feeds them through a chain of tree buffers (``CTS_PORT_BRANCHES``,
       ``flow/scripts/port_branches.tcl``)
     - Off; tree database byte-identical to release 1.3's
     - On (CR-1)
   * - The ECO times the nets that it changes on placement estimates
       (``ECO_WIRE_ESTIMATE``), makes no clock edit (``ECO_PORT_CLOCKS`` 0),
       and runs one round; ``ECO_ROUNDS`` and ``ECO_PORT_SLEW_FIRST`` are
       no longer set
     - Off; ECO database byte-identical to release 1.3's
     - On (CR-2, CR-3)
   * - The ECO's retry after DRT-1231 finds the cell by its printed name
       with escaped brackets; it prints the cells that the repairs added,
       resized and moved, and the buffers that it puts on clock nets
     - Reports only (no DRT-1231 in its ECO)
     - Reports only (no DRT-1231 in its ECO)
   * - ``make hold-gap`` holds the ECO's last round to sign-off within
       ``HOLD_GAP_LIMIT_PS`` (3 ps) on sign-off's 100 worst FF endpoints and
       on the port registers' data pins; cases in ``tests/cases/hold_gap``
       run in CI
     - Not applied (no wire estimates)
     - Missed: 12.0 ps and 3.4 ps
   * - Hand-off views rebuilt from the new layout
     - Unchanged
     - New LEF, Liberty files, netlists, SPEF, GDS and constraints; the
       ``clk`` pin's load fell from 21.4 to 4.7 fF at SS
       (``doc/integration.rst``)
   * - Design review section "Three-lane closure review", CR-1 to CR-5
     - None
     - None

Release 1.3
-----------

Release 1.3 is the first release of the three-lane derivative
``tsurugi_pss_3lane``, beside the two-lane block, which it releases again
unchanged. The release commit is ``c368e08``, and the release run
release-1.3 rebuilt both designs in a clean checkout with an empty build
folder, at eight threads. The stages up to the final stage ran there at
commit ``feb3470`` (block) and ``aacad45`` (derivative), whose scripts for
those stages are the release commit's, and the ECO and everything after it
at ``c368e08``. The run record of the derivative is
3lane-release, and the block's release run is recorded with run fifth-pass.

The block is signed off. Its ``make signoff`` gave SIGNOFF PASS (29 passed)
with every own check passing and the figures of release 1.2, and every
database from synthesis to the ECO is byte-identical to release 1.2's but
``4_place.odb``, in which one inverter has another orientation on the same
site, which the scan stage's legalization makes equal again. ``signoff run --release`` gave SIGNOFF PASS with nothing
open (31 passed, among them lock, rebuilt, the six planted faults and the
record), once the own checks built in a folder for each design. ``make
release`` packed ``tsurugi_pss-1.3.tar.gz``, and a second ``make release``
gave the same archive (SHA-256 ``f590984d...``).

The derivative is not signed off. Its ``make signoff-3lane`` gave SIGNOFF
PASS (29 passed), and every own check passed except the clock report: the
port register ``u_peak.prefetch_value_reg[4]`` is 31.9 ps after the mean at
SS, against the project's 30 ps (sign-off's bound is 47.2 ps). Setup at SS is
+16.8 ps and hold at FF +3.6 ps, short of the 5 ps that its ECO aims at on two
of the same unit's registers. ``signoff run --release`` gave SIGNOFF FAIL with 30 passed:
its planted fault ``port_register_late`` could not run, because the clock
report fails on the clean layout too. Its views, rebuilt and record passed,
and ``make release-3lane`` packed ``tsurugi_pss_3lane-1.3.tar.gz``, which a
second run gave again (SHA-256 ``081a92b6...``). The miss stays in
``signoff/pending``, and the derivative is released with it.

The block keeps the ECO of release 1.1. The derivative's first pass showed
that the ECO's hold repair, which reads the functional constraints, never
timed the scan inputs (design review PR-1). The derivative's ECO now leaves
``scan_en`` free, but the block's does not. The block passes sign-off with its
scan inputs timed by sign-off (hold at FF +0.2 ps), and changing its ECO
would have meant a new layout and a new sign-off of a released block, which
this release does not make. Every flow change that reaches the block is
therefore off for it by default, and the block's databases came out
byte-identical to release 1.2's.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Block
     - Derivative
   * - ECO hold repair with ``scan_en`` free (``ECO_HOLD_SCAN``), to 15 ps
       at FF in the first round, keeping 14 ps of setup at SS
       (``ECO_HOLD_MARGIN_PS``, ``ECO_HOLD_SETUP_MARGIN_PS``)
     - Off; ECO database, netlist and DEF byte-identical to release 1.2's
     - On (PR-1)
   * - Trunk buffers for the port registers' clock slew ahead of the port
       balance (``ECO_PORT_SLEW_FIRST``)
     - Off
     - On (PR-3)
   * - A second ECO round on the first round's extraction, which balances
       the port registers again and repairs hold under 5 ps to 10 ps at FF
       (``ECO_ROUNDS``)
     - Off
     - On (PR-2, PR-3)
   * - Each ECO round writes its FF hold endpoints; ``make hold-gap`` and
       ``make path-report``
     - Reports only
     - Reports only
   * - Hand-off views, check and archive under the design's own name, with
       the cell inside each view named after the design
     - LEF, Liberty files, netlists and strap list byte-identical to
       release 1.2's; the GDS and the SPEF differ in their dates (the
       SPEF's is now empty), and the ECO's SDC copy in its date and the
       order of two derate lines
     - New: ``tsurugi_pss_3lane`` views, ``handoff/tsurugi_pss_3lane/``
   * - Resolved constraints in a fixed order, no file name in the archive's
       gzip header (PR-6)
     - Archive differs from 1.2's in its constraints' line order, its
       SPEF date and its version
     - Two ``make release`` runs on one layout give one archive
   * - The own checks build in a folder for each design
       (``build/checks/NAME``), since a folder shared by both designs broke
       a planted fault's clean run in the release run's first ``signoff run
       --release``
     - Same checks and figures
     - Same checks and figures
   * - ``handoff/MANIFEST.rst`` holds one part a design
     - The block's part
     - The derivative's part
   * - Design review ids of the three-lane floorplan review are LR-1 to
       LR-3 (PR-5)
     - None
     - None

Release 1.2
-----------

Release 1.2 is the two-lane block of release 1.1, unchanged, with the flow
that now also builds the three-lane derivative beside it. The layout is still
that of run fifth-pass: the RTL (commit ``f52b0dc``), the outline, the pins,
the macro placement and every stage's database are release 1.1's. The
release commit is ``653601c``, and the release run release-1.2 rebuilt the
block from a clean checkout of it with an empty build folder. There, ``make
signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS (29 passed) with every own
check passing and wrote ``runs/signoff.csv`` unchanged, ``signoff run
--release`` gave SIGNOFF PASS with nothing open (31 passed, among them lock,
rebuilt, the six planted faults and the record; frozen, antenna and levels
not applicable), and ``make release RUN=fifth-pass`` checked and
packed the views. Every database from synthesis to the ECO is
byte-identical to release 1.1's, and so are the ECO netlist and DEF and the
views' LEF, Liberty files, netlists and strap list. The GDS and the SPEF
differ only in their dates, and the views' SDC only in its date line.

The derivative is not part of this release. Its first full pass and RTL
freeze are recorded in run 3lane-first-pass and in the README, and it is not
signed off.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

None of these changes the block's layout or views. Each flow change that the
block's stages read was checked by rebuilding the block's stages from it and
comparing the databases with release 1.1's byte for byte.

.. list-table::
   :header-rows: 1

   * - Change
     - Effect on the block
   * - The lane count's default comes from ``TSURUGI_PSS_LANES`` (2 unless a
       design description defines it)
     - Synthesized netlist byte-identical (SHA-256 ``14d4fbb5e473...``)
   * - ``make VARIANT=3lane`` and ``make TARGET-3lane`` build the derivative
       with its own design description, flow settings, sign-off
       configuration and build folder
     - None; the block's targets and build folder are as before
   * - Floorplan settings ``FLOORPLAN_DIE`` (a derivative's outline) and
       ``FLOORPLAN_SHORT_ROW_UM`` (rows removed after ``tapcell``)
     - Unset for the block; floorplan database byte-identical
   * - ECO setting ``ECO_HOLD_MARGIN_PS`` (a hold margin to keep at FF)
     - Unset for the block, which repairs hold as before; ECO database,
       netlist and DEF byte-identical, SPEF and GDS equal apart from their
       dates
   * - Tree stage comment on where the root gates end
     - Tree database byte-identical
   * - The clock report gives each root gate's distance from the ``clk`` pin
     - Report only (71.6 to 198.6 um; wake-up slacks unchanged)
   * - The activity testbench takes the lane count from the same define and
       counts macro accesses for two or three lanes
     - Coverage 99.7% and 99.0%, mutants 28 of 30 and 19 of 20, as before
       (after the release commit, in ``4a01ea0``)
   * - The idle power check reads the design description and limits that
       the Makefile names
     - Same figures (1.95%, 5,633 cycles a block)
   * - CI also synthesizes the derivative and runs its lock, design and
       bench checks and ``signoff --early``
     - None

Release 1.1
-----------

Release 1.1 makes the hand-off package one that chip integration can load as
delivered, and balances the port register that the flow's search had
missed. The design is that of release 1.0: the RTL (commit ``f52b0dc``), the
outline, the pins and the macro placement are unchanged. The layout is run
fifth-pass, built from commit ``6f41424`` (stage scripts) and ``c5fa45a`` (views and release), released at commit ``10ab126``, and the release run release-1.1 rebuilt it
from a clean checkout of that commit. There, ``make
signoff`` gave SIGNOFF PASS with every own check passing, ``signoff run
--release`` gave SIGNOFF PASS with nothing open (31 passed, among them lock,
rebuilt, the six planted faults and the record; frozen, antenna and levels
not applicable), and ``make release`` checked the views and packed
``tsurugi_pss-1.1.tar.gz``. Every view and every sign-off figure of the
release run equals run fifth-pass's.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Before (release 1.0)
     - After (release 1.1)
   * - Liberty supplies (HR-1)
     - ``VDD`` and ``VSS`` plain inputs of zero capacitance, no
       ``voltage_map``, no related supply pins
     - ``pg_pin`` groups, ``voltage_map`` 0.63 V (SS) and 0.77 V (FF),
       related power and ground pins on all 153 signal pins and 4 buses
   * - Liberty area (HR-2)
     - 20,552.5 um2 (cells)
     - 39,485.4 um2 (die)
   * - Constraints in the archive (HR-3)
     - mode SDC files that source the sign-off installation
     - each mode resolved to plain SDC at SS, TT and FF, loaded by the
       release check with the archive's netlist and SPEF and matching
       sign-off's worst setup and hold within 1 ps
   * - Netlist supplies (HR-4)
     - no ``VDD`` or ``VSS`` port
     - ``tsurugi_pss_supply.v`` beside the plain netlist, 60,114
       instances with both supply pins on the ports
   * - Shift-mode views (HR-5)
     - none, so no arc for ``scan_en``
     - ``tsurugi_pss_shift_ss.lib`` and ``tsurugi_pss_shift_ff.lib``, with
       setup and hold on ``scan_en``
   * - Supply access (HR-6)
     - M9 straps 2.12 um short of the north and south edges, M9 obstructed
       over the whole block
     - straps and their pins from y = 0 to 167.940 um, M9 open on the
       straps alone
   * - Port registers about the mean at SS (HR-7)
     - 41.0 ps in sign-off's clocks check (``u_stream_in.ready_reg``), 14.6
       ps over 161 registers in the clock report
     - 14.4 ps in sign-off's clocks check and in the clock report, both over the same 162 registers
   * - Run table (HR-8)
     - synthesis rows' area in cells
     - in um2, cells and macros

Figures that changed
~~~~~~~~~~~~~~~~~~~~

Every other figure of release 1.0 (placement, routing, IR drop, size,
throughput, outline, slots, SLVT share, scan, coverage, mutants) is the same
in run fifth-pass, within the last digit given, and the mean clock latency
at SS moved from 349.0 to 349.7 ps. Those below moved with the new port
register search and the ECO that follows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup at SS
     - 0 ps
     - +20.5 ps
     - +16.7 ps (same path)
   * - Hold, worst of SS, TT and FF in both modes
     - 0 ps
     - +1.6 ps (FF)
     - +0.2 ps (FF, ``u_stream_in.skid_data[0]_reg[48]`` to
       ``u_stream_in.u_parser.state_reg[1]``)
   * - Port registers about the mean at SS
     - 47.2 ps in sign-off, 30 ps as the block's own target
     - 41.0 ps
     - 14.4 ps
   * - Hold buffers in the ECO
     - none set
     - 92
     - 103
   * - Idle standard-cell power
     - 15% of full load
     - 1.94%
     - 1.95%, estimate

Known weaknesses
~~~~~~~~~~~~~~~~

* The worst hold slack is +0.2 ps, at FF inside the block, because the ECO
  repairs hold to no margin. It was +1.6 ps in release 1.0.
* A flat shift-mode timing run of the block's netlist with the kit's
  sequential Liberty clocks only 220 of the 8,652 registers, because the
  kit's clock gate arcs carry a ``when`` condition under which OpenSTA stops
  the clock with ``scan_en`` at 1. The release check, like sign-off, reads
  the cells without that condition.
* ``write_sdc`` does not write the SRAM derate lines in the same order every
  time, so two builds of the resolved constraints can differ in line order,
  and the archive's hash with them, while their content is the same.
* The Pad layer above M9 is not obstructed in the LEF.
* The weaknesses of release 1.0 that are not named above still stand
  (two lanes, typical-only SRAM views, DRC on part of the die, no antenna
  check, no ATPG).

Release 1.0
-----------

Release 1.0 is the first hand-off of TSURUGI-PSS, the primary
synchronization signal detector of a 5G handset modem. The block is one flat
ASAP7 hard macro of 235.116 x 167.940 um with two correlation lanes and nine
SRAM macros, clocked at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The release
is the layout of run fourth-pass, built from commit 988369c
through synthesis, floorplan, grid, placement, scan stitch, clock tree,
routing, fill and the ECO stage, with the views of ``make views`` and the
checks of ``make signoff``.

``signoff run`` judged the ECO database in the ``func`` and ``shift`` modes
at SS, TT and FF and gave SIGNOFF PASS (30 passed; not applicable: frozen,
antenna, levels, record). ``signoff run --release`` of the same database,
which adds the planted faults of the own checks and counts the main
testbench alone, gave SIGNOFF PASS with nothing open (31 passed; not
applicable: frozen, antenna, levels), so this layout is release 1.0. The
integration notes give the pins, supply, clock, port timing, reset and test
of this release.

Changes since run third-pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Reason
   * - The accumulator slice decodes the offset's field select one-hot into
       a register a stage ahead of the sum, so the add and the word update
       start from registers. Latency and results are unchanged.
     - ``f52b0dc``
     - The offset-to-write-data path set the worst setup at SS in every
       earlier pass, and about 270 ps of it was the decode tree (run
       place-trial).
       It is the only change to the RTL since the freeze at ``10b7c59``.
   * - The die and core are fixed at the outline of RTL freeze, and the
       floorplan check holds the die to it.
     - ``f2e2d42``
     - A new netlist must not move the outline, the pins or the grid. The
       floorplan and grid databases of run fourth-pass put every pin and
       strap exactly where run third-pass did.
   * - The throughput goal is the two-lane bound of 6,144 cycles a block,
       and a goal of 39,486 um2 of die area is added.
     - ``9ec75ed``
     - The block is built with two lanes, which the requirements allow.

Figures of the release
~~~~~~~~~~~~~~~~~~~~~~

The targets are those of the requirements. Results come from ``signoff run``
of the ECO database of run fourth-pass and from our own checks in
``make signoff``, unless the row says otherwise. Timing of paths into and
out of the SRAM macros, power and IR drop rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run fourth-pass
   * - Clock, setup at SS with OCV and uncertainty
     - 943 ps
     - WNS +20.5 ps, extracted (``u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]/QN`` to ``u_accumulator.gen_slice[1].u_slice.memory_write_data_reg[187]/D``), an
       estimate where the path meets a macro
   * - Hold at SS, TT and FF, both modes
     - 0 ps
     - +1.6 ps worst (FF, ``u_stream_in.skid_data[0]_reg[42]/QN`` to ``ring_write_pairs_reg[42]/D``)
   * - Port registers about the mean clock arrival
     - 5% of the period (47.2 ps)
     - 41.0 ps at SS
   * - Placement, WNS within 5% of the period
     - -47 ps
     - +46.1 ps, ideal clock
   * - Hold buffers
     - none set, about 4,000 on the macro inputs without early macro clock
       taps (design review, DR-12)
     - 1,148 at the tree stage, 0 at
       global route, 92 in the ECO
   * - Clock latency and spread
     - registers on port paths near the mean
     - mean 349.0 ps at SS, spread 111.2 ps (clock
       report of the ECO database)
   * - Routing
     - no overflow, no router or deck marker
     - global-route overflow 0, 0 router
       violations, 0 deck markers in 82 of 408
       windows
   * - Static IR drop
     - 3% per rail
     - 1.47% on ``VDD``, 1.30% on ``VSS``, estimate
   * - Size
     - about 50,000 cells
     - 54,084 cells at two lanes
   * - Throughput at two lanes
     - 6,144 cycles a block
     - 5,633 cycles
   * - Results against the model
     - bit-exact
     - 10 of 10 bench runs pass on the RTL, and
       10 of 10 on the routed netlist
   * - Outline
     - 1.4:1, 54% at the floorplan
     - 235.116 x 167.940 um, 54.0% at the floorplan,
       55.3% after routing
   * - Die area
     - 39,486 um2
     - 39,485.4 um2
   * - Scripted registers from their slots
     - 1 um
     - 0.594 um
   * - SLVT share
     - 32% of cells
     - 7.76%
   * - Idle standard-cell power
     - 15% of full load
     - 1.94%, TT with extracted wires, estimate
   * - Scan
     - eight chains, flushed
     - 8 chains of 1,079 to 1,080 flops, each
       flushed in as many shift cycles
   * - Signal and power layers
     - signals on M1 to M7, straps on M8 and M9
     - signals on M2 to M7, straps on M9, rails on M1 and M2
   * - Coverage
     - 90% of lines and branches
     - 99.7% of lines, 99.0% of branches
   * - Mutants caught
     - 26 of 30, 14 of 20 in control logic
     - 28 of 30, 19 of 20 in control logic

Power over the workload's load window is 86.6 mW at TT, of which
44.7 mW in the macros, an estimate that no target bounds.

Views
~~~~~

``make release RUN=fourth-pass`` packs the release into
``build/tsurugi_pss/release/tsurugi_pss-1.0.tar.gz``, which unpacks into
``tsurugi_pss-1.0/``, and refreshes the committed ``handoff/`` folder with the
LEF, both Liberty files and ``MANIFEST.rst``. The manifest gives the commit,
the archive's SHA-256 and the size and SHA-256 of every file in it.

.. list-table::
   :header-rows: 1

   * - File in the archive
     - Content
   * - ``tsurugi_pss.lef``
     - abstract with the signal pins, the M9 supply straps as pins, and M1
       to M9 obstructed over the block
   * - ``tsurugi_pss_ss.lib``
     - timing model at SS, 0.63 V, 100 C, functional mode, extracted wires
   * - ``tsurugi_pss_ff.lib``
     - timing model at FF, 0.77 V, 0 C, functional mode, extracted wires
   * - ``tsurugi_pss.v``
     - netlist of the ECO database without fill, taps and decaps
   * - ``tsurugi_pss.spef``
     - parasitics of the routed wires (one file, because the kit has one
       set of extraction rules)
   * - ``tsurugi_pss.gds``
     - layout of the ECO database, the SRAM macros as black boxes
   * - ``constraints/``
     - the SDC of the functional and scan shift modes, their common file and
       the SDC that the Liberty views were written with
   * - ``runs/``
     - the run records with their pictures, and the recorded sign-off
       figures

Known weaknesses
~~~~~~~~~~~~~~~~

* The block is built with two lanes and takes 5,633 cycles per
  block of 128 sample pairs. That meets the two-lane bound of 6,144 but not
  the requirements' three-lane figure of 4,096, which would take 74,104
  cells against the estimate of 50,000 (run synth-lanes).
* The port registers lie within 41.0 ps of the mean clock
  arrival at SS, against a bound of 47.2 ps in sign-off's clocks check and
  30 ps in the own clock report. Two lane input registers reach it only
  through a clock buffer of their own, fed from a trunk buffer's input, that
  the ECO stage adds.
* The worst hold slack is +1.6 ps, and the minimum input delay of 0
  at the ports is binding at the chip level.
* The SRAM macros have abstract, typical-only views and no layout. Timing
  through them, the power, the IR drop and the idle share are estimates,
  and the GDS holds them as black boxes.
* Sign-off's DRC deck ran on 82 of the die's 408 windows, and
  the 35,892 markers of 15 rules that stock
  blocks break too were not judged.

What was not run
~~~~~~~~~~~~~~~~

* No antenna check, because the kit has no antenna rules.
* No device-level LVS, because the kit has no LVS deck. Sign-off traced the
  GDS's metal and vias to the cells' pins.
* No DRC of the whole die.
* No ATPG, so there is no fault coverage figure. The scan flush check
  traces the chains on the routed netlist and shifts a pattern through each,
  and the equivalence check compares the netlists with ``scan_en`` at 0
  only.
* No view of the scan shift mode, which sign-off times inside the block at
  10 ns.
* No chip-level timing or IR analysis with these views, and no silicon.
