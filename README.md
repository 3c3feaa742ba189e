# TSURUGI-PSS

TSURUGI-PSS is the primary synchronization signal detector of a 5G handset
modem. It takes samples of two receive antennas on a 64-bit AXI4-Stream port,
correlates every block of 128 new sample pairs against three PSS roots at
seven frequency offsets, accumulates 21 delay profiles of 512 delays over up
to 16 search occasions, and reports each profile's peak and its delay on a
second AXI4-Stream port. It is one flat ASAP7 hard macro clocked at 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, built with two correlation lanes and nine
SRAM macros.

![Placement of run fifth-pass](runs/fifth-pass-placement.png)

Release 1.6 releases the two-lane block `tsurugi_pss` again with its
layout unchanged and two passages of its documents corrected to the block
as built (the input ring's hold-offs stop only the pairs of a SAMPLES
packet). The release commit is `87d0909`. No stage input differs from
release 1.5's, so the release run release-1.6 signed off and packed release
1.5's layout in a clean checkout of it, whose build folder was a copy of run
release-1.5's and in which make ran no stage again, with the lock folder in
place before the first command, at eight threads (run record release-1.6); run
release-1.5 had rebuilt that layout from synthesis in an empty build
folder. The three-lane derivative `tsurugi_pss_3lane` stays as release 1.4
released it. The hand-off views are in `handoff/` (the block's) and
`handoff/tsurugi_pss_3lane/` (the derivative's), with `handoff/MANIFEST.rst`
naming both archives and their checksums, and the integration notes
(`doc/integration.rst`) say how the chip level joins each.
`doc/release-notes.rst` lists what changed since release 1.5.

| design | release | sign-off | own checks | status |
|---|---|---|---|---|
| `tsurugi_pss` (block) | 1.6, commit `87d0909`, run release-1.6 | `make signoff`: `SIGNOFF PASS`, 30 passed, lock and rebuilt included; `--release`: `SIGNOFF PASS`, 31 passed, nothing open | all pass | **signed off** |
| `tsurugi_pss_3lane` (derivative) | 1.4, commit `6bbb32c`, run release-1.4 | `make signoff-3lane`: `SIGNOFF FAIL`, 29 passed, rebuilt failed on release 1.3's committed views; rerun with this layout's views: `SIGNOFF PASS`, 31 passed; `--release`: `SIGNOFF FAIL`, 30 passed, faults failed because its clock report misses | clock report missed: 37.9 ps against 30 ps | **not signed off** |
| `tsurugi_pss_eco1` (revision) | not released | trial run eco1-trial: `SIGNOFF FAIL`, 26 passed (see below) | all pass in the trial | **not signed off** |

**The block** is the layout of run fifth-pass, unchanged since release 1.1.
In release run release-1.5 its synthesized netlist came out byte-identical
to release 1.4's, and its final netlist, LEF, Liberty files, supply netlist
and strap list have the SHA-256 that release 1.4's manifest gives. Release
run release-1.6 signed off that layout again with the same figures. The RTL
was frozen at commit `10b7c59` and stands at commit `f52b0dc`, whose one change registers the accumulator
slice's offset field select one-hot a stage ahead of the sum (place-trial
and third-pass records); later commits changed comments and added defines
that leave its netlist unchanged. The defines `TSURUGI_PSS_LANES` and
`TSURUGI_PSS_OCCASION_BITS` give the lane count's default (2) and the
CONFIG occasion field's width (4). The block keeps the ECO of release 1.1,
whose hold repair reads the functional constraints with `scan_en` held at 0,
so it does not time the scan inputs (design review, PR-1). Sign-off times
them and passes with hold at FF +0.2 ps. Changing the block's ECO would mean
a new layout of a released block, which this release does not make, so
every flow change since release 1.2 is off for the block, and its hold
margin at FF stays thin.

## Three-lane derivative

The three-lane derivative builds beside the block under its own name,
design description (`designs/tsurugi_pss_3lane.json`, which sets
`TSURUGI_PSS_LANES` to 3), flow settings (`flow/tsurugi_pss_3lane.mk`),
sign-off configuration (`signoff/tsurugi_pss_3lane.toml` with its locked
limits) and build folder (`build/tsurugi_pss_3lane`). Its RTL is that of the
block with the lane count set to 3, frozen at commit `4a01ea0`, and its
outline is fixed at 251.748 x 179.820 um.

It is **not signed off**. Release 1.4 made a fourth attempt at its port
registers, this time in the tree stage, which now builds and times their
clock branches itself, and an ECO that times the nets it changes on wire
estimates and leaves the clock nets alone (design review, CR-1 to CR-5). The
clock slew at the port registers is cured (29.5 ps after routing, against
66.9 ps on trunk nets before), the ECO put no buffer on a clock net, hold at
FF is +7.5 ps and setup at SS +21.9 ps. But the port registers spread from
-37.9 to +22.5 ps about the mean at SS after routing, against the project's
30 ps: the tree stage's placement estimates had them within -15.2 and
+17.2 ps, and five branches that tap trunk nets through long wires came out
15 to 24 ps earlier once routed. That miss stays in `signoff/pending`. The
ECO's own hold figures agree with sign-off's within 12.0 ps at worst (2.5 ps
mean) on the 100 worst FF endpoints and within 3.4 ps on the port
registers, against a bound of 3 ps.

| figure | limit | result | run, commit |
|---|---|---|---|
| cells, area with macros | 150,000 cells | 74,151 cells after synthesis (run synth-3lane), 70,591 logic cells after layout; 23,924 um2 of cells and macros | release-1.4, 6bbb32c |
| outline | 45,270 um2 | 251.748 x 179.820 um, 45,269 um2 | release-1.4, 6bbb32c |
| throughput | 4,096 cycles per block | 3,841 | release-1.4, 6bbb32c |
| setup at SS, extracted | 0 ps (10 ps wanted) | +21.9 ps (`gen_slice[0].u_slice.sum_select_reg[3]` to `memory_write_data_reg[173]`) | release-1.4, 6bbb32c |
| hold at SS, TT and FF, both modes | 0 ps (5 ps wanted at FF) | +17.6, +21.7 and +7.5 ps, scan inputs included | release-1.4, 6bbb32c |
| port registers about the mean at SS | 30 ps (own), 47.2 ps (sign-off) | 37.9 ps early (`u_accumulator.gen_slice[0].u_slice.candidate_value_reg[17]`): own bound missed, open; 32.3 ps at FF | release-1.4, 6bbb32c |
| clock slew | 60 ps | 28.5 ps (sign-off, TT); 29.5 ps at the port registers at SS after routing | release-1.4, 6bbb32c |
| buffers that the ECO puts on clock nets | none | none | release-1.4, 6bbb32c |
| ECO hold figures against sign-off at FF | 3 ps | 12.0 ps at worst, 2.5 ps mean (100 worst endpoints); 3.4 ps at worst (163 port registers): missed | release-1.4, 6bbb32c |
| routing and DRC | no violation | 0 router violations; deck clean in the 94 of 468 windows that it ran on; 42,296 markers in 15 rules that stock blocks break too, not judged | release-1.4, 6bbb32c |
| static IR drop | 3% | 1.42% on VDD, 1.04% on VSS (estimate) | release-1.4, 6bbb32c |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% and 99.0%; 28 of 30, 19 of 20 | release-1.4, 6bbb32c |
| idle standard-cell power | 15% | 1.52% (estimate) | release-1.4, 6bbb32c |
| SLVT share | 32% | 7.63% | release-1.4, 6bbb32c |
| scan | eight chains, flushed | 8 chains of 1,370 and 1,371 flops, each flushed | release-1.4, 6bbb32c |
| sliced registers from their slots | 1 um | 0.702 um | release-1.4, 6bbb32c |

CI runs the derivative's synthesis, its lock, design and bench checks, and
`signoff --early` on its synthesized netlist. Its layout stages (about two
hours at eight threads, one ECO round) and its whole sign-off run outside
CI, with `make eco-3lane` and `make signoff-3lane`.

## Revision tsurugi_pss_eco1

The revision `tsurugi_pss_eco1` is the block with the 32-occasion function
(CONFIG bits 4:0 hold the occasion count minus one), made as an ECO on the
block's released layout. It is **not released**, and release 1.6 does not
include it. It builds beside the block under its own name, design description
(`designs/tsurugi_pss_eco1.json`, which sets `TSURUGI_PSS_OCCASION_BITS` to
5), flow settings (`flow/tsurugi_pss_eco1.mk`), sign-off configuration
(`signoff/tsurugi_pss_eco1.toml` with its locked limits and a `[frozen]`
table) and build folder (`build/tsurugi_pss_eco1`), and its views go in
`handoff/tsurugi_pss_eco1/`. `make eco-eco1` rebuilds the block's final
database with the block's own make, derives the patch
(`flow/scripts/eco_patch.py`) and runs the ECO stage
(`flow/scripts/eco_functional.tcl`); `doc/eco.rst` describes both, and
run record eco1 gives the trial run's figures. The block and the derivative
keep the 16-occasion function, and their synthesized netlists are
byte-identical to release 1.4's. Its release run, from the block's synthesis
through the revision's ECO and sign-off, has not been made.

The locked testbench counts a search's occasions from CONFIG bits 3:0 alone,
so it fails the revision's two runs whose CONFIG sets bit 4 (a 17-occasion
search that saturates accumulators at 262,143, and a 32-occasion search).
Both stay in the revision's bench and in `signoff/pending`, and the
stand-in bench `tests/eco1/run.sh` plays those cases on the RTL and on the
netlists (`make check-standin-eco1` on the final one). The revision therefore
can't reach `SIGNOFF PASS` with the locked testbench as it stands.

Trial run eco1-trial (record eco1) built the revision on release 1.4's block
database with the stage scripts of commit `905be2d`. Its views are the
committed ones in `handoff/tsurugi_pss_eco1/`, and run eco1-make rebuilt
them byte for byte through `make signoff-eco1` in a clean clone of commit
`badaf08`. Figures of the trial:

| target | limit | result |
|---|---|---|
| sign-off | `SIGNOFF PASS`, nothing open | `SIGNOFF FAIL`, 26 passed; bench open; gatesim, coverage and mutants fail on the two runs with bit 4 set (pending); rebuilt (no committed views then) and record (no row yet) failed |
| patch | registers by name, cones copied, dead gates swept | 4 registers added, 7 changed, 211 gates copied, 55 swept |
| frozen check | no start cell moved | 259 cells added, 59 removed (55 swept gates, 4 scan output drivers), 0 resized, 0 moved, 2,970 nets routed again |
| equivalence | final netlist against the revision's synthesis and RTL | `equiv` and `rtl` pass |
| setup at SS | +10 ps | +16.8 ps |
| hold, all modes and corners | 0; +5 ps at FF on changed paths, scan inputs included | +6.4 ps at FF, +13.0 ps at TT, +13.4 ps at SS; the block's old worst path (`skid_data[0]_reg[48]` to `u_parser.state_reg[1]`) +12.3 ps |
| LEF | the block's, but the cell name | equal but the cell name |
| scan | new flops on the chains, within one flop, flushed | 8 chains of 1,079 and 1,080 flops, each flushed |
| ECO stage | run time, memory | two rounds, 21.5 and 34.0 min at eight threads, 26.9 GB peak |
| own checks | all pass | all pass: scan flush, four-state reset, idle power 1.95% (estimate), SLVT 7.79%, port registers -11.3 to +13.9 ps about the mean at SS (bound 30 ps), final floorplan and slots (0.594 um), throughput 5,633 cycles a block (bound 6,144), stand-in bench on the final netlist |

## Targets and results of the block

Figures of run fifth-pass come from `signoff run` of the ECO database
(`runs/signoff.csv`) and from the own checks in `make signoff`, unless the
row says otherwise. The stage scripts of that run are those of commit
`6f41424`, and its views and release scripts those of commit `c5fa45a`.
The release runs of releases 1.1 to 1.5 rebuilt it from the scripts of
their release commits and gave the same figures (release 1.5: commit
`f6835a0`, run release-1.5), and release run release-1.6 signed off
release 1.5's layout again at commit `87d0909`.

| target | limit | result | run, commit |
|---|---|---|---|
| clock, setup at SS with OCV and uncertainty | 943 ps | WNS +16.7 ps, extracted; worst path `u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]` to `memory_write_data_reg[187]` | fifth-pass, 6f41424 |
| hold at SS, TT and FF, both modes | 0 ps | +0.2 ps worst (FF, `u_stream_in.skid_data[0]_reg[48]` to `u_stream_in.u_parser.state_reg[1]`) | fifth-pass, 6f41424 |
| port registers about the mean arrival | 5% of the period (47.2 ps); 30 ps at SS in the own clock report and in sign-off | 14.4 ps at SS in sign-off's clocks check (162 registers), 15.2 ps at FF; 14.4 ps in the own clock report | fifth-pass, 6f41424 |
| placement, WNS within 5% | -47 ps | +46.1 ps, ideal clock | fifth-pass, 6f41424 |
| hold buffers | none set | 1,148 at the tree stage, none at global route, 103 in the ECO | fifth-pass, 6f41424 |
| clock latency and spread | registers on port paths near the mean | mean 349.7 ps at SS, spread 110.6 ps (sign-off) | fifth-pass, 6f41424 |
| routing | no overflow, no router or deck marker | none; DRC deck clean in 82 of 408 windows | fifth-pass, 6f41424 |
| static IR drop | 3% per rail | 1.47% on VDD, 1.30% on VSS; estimate, typical-only macro views | fifth-pass, 6f41424 |
| size | about 50,000 cells | 54,084 cells at two lanes | fifth-pass, f52b0dc |
| throughput at two lanes | 6,144 cycles per block | 5,633 cycles, 6.28 times the 3.84 Msps line rate, in the sustained run on the final netlist | fifth-pass, 6f41424 |
| results against the model | bit-exact | ten of ten bench runs pass, on RTL and the routed netlist | fifth-pass, 6f41424 |
| outline | 1.4:1, 54%, fixed at RTL freeze | 235.116 x 167.940 um (39,485 um2), 54.0% at the floorplan, 55.3% after routing | fifth-pass, 6f41424 |
| scripted registers from their slots | 1 um | 0.594 um | fifth-pass, 6f41424 |
| SLVT share | 32% of cells | 7.76% | fifth-pass, 6f41424 |
| idle standard-cell power | 15% of full load | 1.95%, TT with extracted wires; estimate | fifth-pass, 6f41424 |
| scan | eight chains, flushed | 8 chains of 1,079 and 1,080 flops, each flushed | fifth-pass, 6f41424 |
| signal and power layers | M1 to M7, M8 and M9 | signals on M2 to M7, straps on M9 (to the north and south edges), rails on M1 and M2 | fifth-pass, 6f41424 |
| coverage | 90% lines and branches | 99.7% lines, 99.0% branches, in CI | fifth-pass, 6f41424 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 with the activity testbench; 26 of 30 and 18 of 20 by the main testbench, which binds at a release | fifth-pass, 6f41424 |
| hand-off views | loadable as delivered | four Liberty views read by OpenSTA with no warning, LEF and supply netlist linked by OpenROAD, resolved constraints of both modes equal to sign-off's worst setup and hold at SS, TT and FF within 1 ps (to 0.001 ps) | fifth-pass, c5fa45a |

Figures that rest on the SRAM macros' typical-only abstract views (timing
into and out of the macros, power and IR drop) are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest. Only `SIGNOFF PASS` from `signoff` is
signed off.

## Use

    make test        # model checks, then signoff lock, design, bench, coverage and mutants
    make place       # synthesis, floorplan, grid and placement into build/tsurugi_pss
    make eco         # scan stitch, clock tree, routing, fill, GDS and the ECO stage
    make views       # hand-off views: GDS, LEF, Liberty at SS and at FF, netlist, SDC
    make signoff     # the whole signoff run on the final layout, then our own checks
                     # (SIGNOFF_ARGS=--record renews runs/signoff.csv)
    make picture PICTURE=runs/NAME   # placement and routing pictures of the final database
    make hold-report # hold buffers by endpoint class, at the tree stage and on the final layout
    make hold-gap    # the ECO's FF hold figures and the layout's against sign-off's, after make signoff;
                     # with ECO_WIRE_ESTIMATE the ECO's last figures must agree within HOLD_GAP_LIMIT_PS (3)
    make path-report # the 20 worst setup paths at SS with cell and wire delay and length
    make release-check      # the hand-off views read as the chip level reads them, against sign-off's slacks
    make release RUN=NAME   # checks the views, then the release archive under build/ and handoff/
                            # (make release-3lane RUN=NAME for the derivative, into handoff/tsurugi_pss_3lane/)
    make ci          # what CI runs: make test, the flow through placement, signoff --early, floorplan check,
                     # the derivative's synthesis, bench and signoff --early, and the revision's synthesis,
                     # bench, signoff --early, patch cases and stand-in bench on its RTL
    make eco-3lane   # any target with -3lane: the same for the three-lane derivative in build/tsurugi_pss_3lane
    make eco-eco1    # any target with -eco1: the same for the revision in build/tsurugi_pss_eco1, whose
                     # eco starts from the block's final database (make patch-eco1 derives the patch alone)

`build/` is best made a link to a folder under `/var/cache`. Every stage
reruns only when the content of its inputs changes. The stages that route
take a lock file in the build folder (`build/detailed_route.lock`), so that
two designs built at once never route at the same time: the block's routing
peaks at about 24 GB and the derivative's at about 32 GB, against the
machine's 48 GB.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, units, floorplan, verification plan, integration notes, design review, the revision's functional ECO |
| `designs/` | the design descriptions of the three-lane derivative and the revision (the block's is `design.json`) |
| `rtl/` | SystemVerilog, one module per file, and `rtl/macros/` with our models of the four macro types |
| `model/` | bit-exact Python model and the generator of `tests/cases` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases (the revision's in `tests/cases/eco1`), unit tests of the lane, accumulator, peak unit and top, the activity testbench, the revision's stand-in bench (`tests/eco1`), bad inputs and planted faults of our own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the derivative's flow settings |
| `signoff/` | sign-off configurations of the block and the derivative, their locked limits, the pending list and our own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `handoff/` | LEF and the four Liberty views of the block's release, the derivative's in `handoff/tsurugi_pss_3lane/`, and the manifest of both archives, written by `make release`; the revision's trial views in `handoff/tsurugi_pss_eco1/`, not released |
