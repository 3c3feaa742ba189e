# TSURUGI-PSS

TSURUGI-PSS is the primary synchronization signal detector of a 5G handset
modem. It takes samples of two receive antennas on a 64-bit AXI4-Stream port,
correlates every block of 128 new sample pairs against three PSS roots at
seven frequency offsets, accumulates 21 delay profiles of 512 delays over up
to 16 search occasions, and reports each profile's peak and its delay on a
second AXI4-Stream port. It is one flat ASAP7 hard macro clocked at 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, built with two correlation lanes and nine
SRAM macros.

![Placement of run fourth-pass](runs/fourth-pass-placement.png)

The block is **signed off** at its targets: the fourth full pass (run
fourth-pass, flow of commit `988369c`), from RTL to the ECO database and
GDS, gives `SIGNOFF PASS` from `signoff run --record` in the `func` and
`shift` modes at SS, TT and FF (30 checks pass, frozen, antenna, levels and record not applicable), and every own check of
`make signoff` passes (scan flush, four-state reset, idle power and the
sustained run, SLVT share, clock report bounds, final floorplan and slots).
`signoff/pending` holds no row. **Release 1.0** is this layout: `signoff run --release` of the same
database (started at commit `b6c1e76`, with the record and documents of
`cb21b0a` in place by the time it compared the record) gave `SIGNOFF PASS`,
31 checks passed with nothing open, including the six planted faults of the
own checks and the record check. The hand-off views are in `handoff/` and
`make release RUN=fourth-pass` builds the archive. One figure misses its own target: sign-off's clocks check puts the port
registers within 41.0 ps of the mean at SS (bound 47.2 ps), because the
flow's search for port registers takes only the worst path into each output
and so never balanced `u_stream_in.ready_reg`, which the project's clock
report (14.6 ps over the 161 registers it finds) also leaves out.

**RTL.** The RTL was frozen at commit `10b7c59` and now stands at commit
`f52b0dc`, whose one change registers the accumulator slice's offset field
select one-hot a stage ahead of the sum. The reason is in the place-trial
and third-pass records: that path limited setup at SS in every pass, with
about 270 ps of decode tree ahead of the 18-bit add. Latency and results are
unchanged, and the bench, coverage and mutants were run again on it. The
outline stays the one fixed at freeze.

## Targets and results

Figures of run fourth-pass come from `signoff run` of the ECO database
(`runs/signoff.csv`) and from the own checks in `make signoff`, unless the
row says otherwise. The flow of that run is commit `988369c`.

| target | limit | result | run, commit |
|---|---|---|---|
| clock, setup at SS with OCV and uncertainty | 943 ps | WNS +20.5 ps, extracted; worst path `u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]` to `memory_write_data_reg[187]` | fourth-pass, 988369c |
| hold at SS, TT and FF, both modes | 0 ps | +1.6 ps worst (FF, `u_stream_in.skid_data[0]_reg[42]` to `ring_write_pairs_reg[42]`) | fourth-pass, 988369c |
| port registers about the mean arrival | 5% of the period (47.2 ps); 30 ps in the own clock report | 41.0 in sign-off's clocks check (162 registers, `u_stream_in.ready_reg` early); 14.6 in the own clock report, which misses that register ps | fourth-pass, 988369c |
| placement, WNS within 5% | -47 ps | +46.1 ps, ideal clock | fourth-pass, 988369c |
| hold buffers | none set | 1,148 at the tree stage, none at global route, 92 in the ECO (3,034 in run third-pass) | fourth-pass, 988369c |
| clock latency and spread | registers on port paths near the mean | mean 349.0 ps at SS, spread 111.2 ps | fourth-pass, 988369c |
| routing | no overflow, no router or deck marker | none; DRC deck clean in 82 of 408 windows | fourth-pass, 988369c |
| static IR drop | 3% per rail | 1.47% on VDD, 1.30% on VSS; estimate, typical-only macro views | fourth-pass, 988369c |
| size | about 50,000 cells | 54,084 cells at two lanes | fourth-pass, f52b0dc |
| throughput at two lanes | 6,144 cycles per block | 5,633 cycles, 6.28 times the 3.84 Msps line rate, in the sustained run on the final netlist | fourth-pass, 988369c |
| results against the model | bit-exact | ten of ten bench runs pass, on RTL and the routed netlist | fourth-pass, 988369c |
| outline | 1.4:1, 54%, fixed at RTL freeze | 235.116 x 167.940 um (39,485 um2), 54.0% at the floorplan, 55.3% after routing | fourth-pass, 988369c |
| scripted registers from their slots | 1 um | 0.594 um | fourth-pass, 988369c |
| SLVT share | 32% of cells | 7.76% | fourth-pass, 988369c |
| idle standard-cell power | 15% of full load | 1.94%, TT with extracted wires; estimate | fourth-pass, 988369c |
| scan | eight chains, flushed | 8 chains of 1,079 and 1,080 flops, each flushed | fourth-pass, 988369c |
| signal and power layers | M1 to M7, M8 and M9 | signals on M2 to M7, straps on M9, rails on M1 and M2 | fourth-pass, 988369c |
| coverage | 90% lines and branches | 99.7% lines, 99.0% branches, in CI | fourth-pass, 988369c |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 by the main testbench; 28 of 30, 19 of 20 with the activity testbench | fourth-pass, 988369c |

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
    make release RUN=NAME   # release archive under build/ and the hand-off folder handoff/
    make ci          # what CI runs: make test, the flow through placement, signoff --early, floorplan check

`build/` is best made a link to a folder under `/var/cache`. Every stage
reruns only when the content of its inputs changes.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, units, floorplan, verification plan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, and `rtl/macros/` with our models of the four macro types |
| `model/` | bit-exact Python model and the generator of `tests/cases` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, unit tests of the lane, accumulator, peak unit and top, the activity testbench, bad inputs and planted faults of our own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list and our own checks |
| `runs/` | table of runs and a record of each run that decided something |
| `handoff/` | LEF and Liberty views of the release and the manifest of its archive, written by `make release` |
