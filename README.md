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

The block is **signed off** at its targets. **Release 1.2** is the layout of
run fifth-pass, the layout of release 1.1, unchanged, released at commit
`653601c` with the flow that also builds the three-lane derivative beside
it. The release run (release-1.2) rebuilt it from a clean checkout of that
commit with an empty build folder: every database from synthesis to the ECO
came out byte-identical to release 1.1's, `make signoff
SIGNOFF_ARGS=--record` gave `SIGNOFF PASS` with every own check of `make
signoff` passing (scan flush, four-state reset, idle power and the sustained
run, SLVT share, clock report bounds, final floorplan and slots) and wrote
`runs/signoff.csv` unchanged, `signoff run --release` gave `SIGNOFF PASS` with nothing open (31 checks, among them lock, rebuilt, the six planted faults and the record),
and `make release` checked and packed the hand-off views, whose LEF, Liberty
and netlists equal release 1.1's. No pending row concerns the block. The
hand-off views are in `handoff/`, with `handoff/MANIFEST.rst` naming the
archive, and the integration notes (`doc/integration.rst`) say how the chip
level joins the block. `doc/release-notes.rst` lists what changed since
release 1.1: the flow's settings and targets for the derivative, none of
which reaches the block's layout.

Release 1.1 fixed what a reading of the release 1.0 package as chip
integration found (design review, hand-off review): supply pins and the die's
area in the Liberty views, each mode's constraints resolved to plain SDC, a
netlist with supply ports, shift-mode views, M9 supply straps to the north and
south edges, and a port register search that takes every startpoint of every
output.

**RTL.** The RTL was frozen at commit `10b7c59` and now stands at commit
`f52b0dc`, whose one change registers the accumulator slice's offset field
select one-hot a stage ahead of the sum. The reason is in the place-trial
and third-pass records: that path limited setup at SS in every pass, with
about 270 ps of decode tree ahead of the 18-bit add. Latency and results are
unchanged, and the bench, coverage and mutants were run again on it. The
outline stays the one fixed at freeze. Release 1.2 adds the define
`TSURUGI_PSS_LANES`, which gives the lane count's default (2) and which the
derivative sets to 3; the block's synthesized netlist is byte-identical.

## Three-lane derivative

The three-lane derivative builds beside the block under its own name
(`tsurugi_pss_3lane`), design description (`designs/tsurugi_pss_3lane.json`,
which sets `TSURUGI_PSS_LANES` to 3), flow settings
(`flow/tsurugi_pss_3lane.mk`), sign-off configuration
(`signoff/tsurugi_pss_3lane.toml` with its locked limits) and build folder
(`build/tsurugi_pss_3lane`). It is **not signed off**. It has had its first
full pass (run 3lane-first-pass), and its RTL is frozen at the RTL of release
1.1 with the lane count set to 3. The outline is fixed at 251.748 x
179.820 um (45,269 um2, 1.400:1, 54.1% at the floorplan). Sign-off of the
first pass is open on hold at FF, -0.8 ps on one scan path, and the own clock
report misses its 30 ps bound on the port registers (31.9 ps). Both stand in
`signoff/pending` and are left to the derivative's closure.

| figure | limit | result | run |
|---|---|---|---|
| cells, area with macros | 150,000 cells | 74,151 cells, 22,463 um2 | synth-3lane |
| throughput | 4,096 cycles per block | 3,841 | synth-3lane, 3lane-first-pass |
| placement, setup at SS | within 5% (-47 ps) | +64.7 ps, no overflow | 3lane-first-pass |
| setup at SS, extracted | 0 ps | +11.6 ps | 3lane-first-pass |
| hold at FF, both modes | 0 ps | -0.8 ps, one scan path (open) | 3lane-first-pass |
| port registers about the mean at SS | 30 ps (own), 47.2 ps (sign-off) | 31.9 ps in both (own bound missed, open) | 3lane-first-pass |
| routing and DRC | no violation | 0 router violations; deck clean in 94 of 468 windows | 3lane-first-pass |
| static IR drop | 3% | 1.42% (estimate) | 3lane-first-pass |
| idle standard-cell power | 15% | 1.62% (estimate) | 3lane-first-pass |
| SLVT share | 32% | 7.65% | 3lane-first-pass |
| scan | eight chains, flushed | 8 chains of 1,370 and 1,371 flops | 3lane-first-pass |
| sliced registers from their slots | 1 um | 0.702 um | 3lane-first-pass |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.7% and 99.0%; 28 of 30, 19 of 20 | 3lane-first-pass |

CI runs the derivative's synthesis, its lock, design and bench checks, and
`signoff --early` on its synthesized netlist. Its layout stages (about 100
minutes at eight threads) and its whole sign-off run outside CI, with `make
eco-3lane` and `make signoff-3lane`.

## Targets and results

Figures of run fifth-pass come from `signoff run` of the ECO database
(`runs/signoff.csv`) and from the own checks in `make signoff`, unless the
row says otherwise. The stage scripts of that run are those of commit
`6f41424`, and its views and release scripts those of commit `c5fa45a`.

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
