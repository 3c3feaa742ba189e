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

Release 1.3 holds two hard macros, built from one flow under their own
names: the two-lane block `tsurugi_pss` and the three-lane derivative
`tsurugi_pss_3lane`. The release commit is `c368e08`, and the release run
release-1.3 rebuilt both in a clean checkout with an empty build folder, at
eight threads. The stages up to the final stage ran there at commit `feb3470`
(block) and `aacad45` (derivative), whose scripts for those stages are the
release commit's, and the ECO and everything after it at `c368e08`. The record of the block's release run is in run
fifth-pass, and the derivative's is run 3lane-release. The hand-off views are
in `handoff/` (the block's) and `handoff/tsurugi_pss_3lane/` (the
derivative's), with `handoff/MANIFEST.rst` naming both archives and their
checksums, and the integration notes (`doc/integration.rst`) say how the chip
level joins each. `doc/release-notes.rst` lists what changed since release
1.2.

| design | sign-off | own checks | status |
|---|---|---|---|
| `tsurugi_pss` (block) | `SIGNOFF PASS`, 29 passed; `--release` `SIGNOFF PASS`, 31 passed, nothing open | all pass | **signed off** |
| `tsurugi_pss_3lane` (derivative) | `SIGNOFF PASS`, 29 passed; `--release` `SIGNOFF FAIL`, 30 passed, faults failed because its clock report misses | clock report missed by 1.9 ps | **not signed off** |

**The block** is the layout of run fifth-pass, unchanged since release 1.1.
Every database from synthesis to the ECO came out byte-identical to release
1.2's, but for one inverter's orientation in the placement database, which
the scan stage makes equal again, and so did its LEF, Liberty files,
netlists and strap list. The RTL
was frozen at commit `10b7c59` and stands at commit `f52b0dc`, whose one
change registers the accumulator slice's offset field select one-hot a stage
ahead of the sum (place-trial and third-pass records). The define
`TSURUGI_PSS_LANES` gives the lane count's default (2). The block keeps the
ECO of release 1.1, whose hold repair reads the functional constraints with
`scan_en` held at 0, so it does not time the scan inputs (design review,
PR-1). Sign-off times them and passes with hold at FF +0.2 ps. Changing the
block's ECO would mean a new layout and a new sign-off of a released block,
which this release does not make, so every ECO change of release 1.3 is off
for the block, and its hold margin at FF stays thin.

## Three-lane derivative

The three-lane derivative builds beside the block under its own name,
design description (`designs/tsurugi_pss_3lane.json`, which sets
`TSURUGI_PSS_LANES` to 3), flow settings (`flow/tsurugi_pss_3lane.mk`),
sign-off configuration (`signoff/tsurugi_pss_3lane.toml` with its locked
limits) and build folder (`build/tsurugi_pss_3lane`). Its RTL is that of the
block with the lane count set to 3, frozen at commit `4a01ea0`, and its
outline is fixed at 251.748 x 179.820 um. Release 1.3 is its first release.

It is **not signed off**. `signoff` gives `SIGNOFF PASS`, but the project's
own clock report holds the port registers to 30 ps about the mean at SS, and
`u_peak.prefetch_value_reg[4]` is 31.9 ps late. That miss stands in
`signoff/pending` after three attempts (runs 3lane-first-pass, 3lane-closure
and 3lane-release). Hold at FF keeps +3.6 ps, short of the 5 ps that its ECO
aims at, on two of the peak unit's output registers behind the same trunk
buffer. Both come from the ECO timing the nets that it changes without
wires, which its second round reduced but did not remove.

| figure | limit | result | run |
|---|---|---|---|
| cells, area with macros | 150,000 cells | 74,151 cells, 22,463 um2 | synth-3lane |
| outline | 45,270 um2 | 251.748 x 179.820 um, 45,269 um2, 1.4:1, 54.1% at the floorplan | 3lane-release |
| throughput | 4,096 cycles per block | 3,841 | 3lane-release |
| setup at SS, extracted | 0 ps | +16.8 ps (`gen_slice[0].u_slice.sum_select_reg[3]` to `memory_write_data_reg[168]`) | 3lane-release |
| hold at SS, TT and FF, both modes | 0 ps (5 ps wanted at FF) | +22.4, +14.2 and +3.6 ps | 3lane-release |
| port registers about the mean at SS | 30 ps (own), 47.2 ps (sign-off) | 31.9 ps in both (own bound missed, open); 22.7 ps at FF | 3lane-release |
| routing and DRC | no violation | 0 router violations; deck clean in 94 of 468 windows | 3lane-release |
| static IR drop | 3% | 1.42% on VDD, 1.04% on VSS (estimate) | 3lane-release |
| idle standard-cell power | 15% | 1.62% (estimate) | 3lane-release |
| SLVT share | 32% | 7.59% | 3lane-release |
| scan | eight chains, flushed | 8 chains of 1,370 and 1,371 flops, each flushed | 3lane-release |
| sliced registers from their slots | 1 um | 0.702 um | 3lane-release |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% and 99.0%; 28 of 30, 19 of 20 | 3lane-release |
| hand-off views | loadable as delivered | four Liberty views read by OpenSTA with no warning, LEF and supply netlist linked by OpenROAD, resolved constraints of both modes equal to sign-off's worst setup and hold at SS, TT and FF (to 0.001 ps) | 3lane-release |

CI runs the derivative's synthesis, its lock, design and bench checks, and
`signoff --early` on its synthesized netlist. Its layout stages (about two
hours at eight threads, two ECO rounds included) and its whole sign-off run
outside CI, with `make eco-3lane` and `make signoff-3lane`.

## Targets and results of the block

Figures of run fifth-pass come from `signoff run` of the ECO database
(`runs/signoff.csv`) and from the own checks in `make signoff`, unless the
row says otherwise. The stage scripts of that run are those of commit
`6f41424`, and its views and release scripts those of commit `c5fa45a`.
The release runs of releases 1.1, 1.2 and 1.3 rebuilt it from the scripts of
their release commits and gave the same figures.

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
    make hold-gap    # each ECO round's FF hold figures and the layout's against sign-off's, after make signoff
    make path-report # the 20 worst setup paths at SS with cell and wire delay and length
    make release-check      # the hand-off views read as the chip level reads them, against sign-off's slacks
    make release RUN=NAME   # checks the views, then the release archive under build/ and handoff/
                            # (make release-3lane RUN=NAME for the derivative, into handoff/tsurugi_pss_3lane/)
    make ci          # what CI runs: make test, the flow through placement, signoff --early, floorplan check,
                     # and the derivative's synthesis, bench and signoff --early
    make eco-3lane   # any target with -3lane: the same for the three-lane derivative in build/tsurugi_pss_3lane

`build/` is best made a link to a folder under `/var/cache`. Every stage
reruns only when the content of its inputs changes.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, units, floorplan, verification plan, integration notes, design review |
| `designs/` | the design description of the three-lane derivative (the block's is `design.json`) |
| `rtl/` | SystemVerilog, one module per file, and `rtl/macros/` with our models of the four macro types |
| `model/` | bit-exact Python model and the generator of `tests/cases` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, unit tests of the lane, accumulator, peak unit and top, the activity testbench, bad inputs and planted faults of our own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the derivative's flow settings |
| `signoff/` | sign-off configurations of the block and the derivative, their locked limits, the pending list and our own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `handoff/` | LEF and the four Liberty views of the block's release, the derivative's in `handoff/tsurugi_pss_3lane/`, and the manifest of both archives, written by `make release` |
