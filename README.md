# TSURUGI-PSS

TSURUGI-PSS is the primary synchronization signal detector of a 5G handset
modem. It takes samples of two receive antennas on a 64-bit AXI4-Stream port,
correlates every block of 128 new sample pairs against three PSS roots at
seven frequency offsets, accumulates 21 delay profiles of 512 delays over up
to 16 search occasions, and reports each profile's peak and its delay on a
second AXI4-Stream port. It is one flat ASAP7 hard macro clocked at 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, built with two correlation lanes and nine
SRAM macros.

![Routed layout](runs/third-pass.png)

The block is **not signed off**. The third full pass (run third-pass,
commit `95d7177`), from RTL to the ECO database and GDS, passes every check
of `signoff run` that judges the design, in the `func` and `shift` modes at
SS, TT and FF: timing, electrical, clocks, parasitics, equivalence, gate-level
simulation, crossings, power, static IR drop, routing, DRC and LVS, and every
own check passes too. The verdict stays open on one locked goal: the
bench takes 5,633 cycles per block at two lanes, against a locked bound of
4,096 that is the requirements' three-lane figure (the requirements allow
6,144 at two lanes). That item stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit `10b7c59`. A later RTL change
needs a reason from a report, a review or a failing test, and is named in
its commit. None has been made since.

## Targets and results

Figures of run third-pass come from `signoff run` of the ECO database
(`runs/signoff.csv`) and from the own checks in `make signoff`, unless the
row says otherwise.

| target | limit | result | run, commit |
|---|---|---|---|
| clock, setup at SS with OCV and uncertainty | 943 ps | WNS +3.1 ps, extracted | third-pass, 95d7177 |
| hold at SS, TT and FF, both modes | 0 ps | +5.1 ps worst (FF) | third-pass, 95d7177 |
| port registers about the mean arrival | 5% of the period (47.2 ps) | 44.3 ps | third-pass, 95d7177 |
| placement, WNS within 5% | -47 ps | +11.1 ps, ideal clock | third-pass, 95d7177 |
| hold buffers | none set; about 4,000 on macro inputs without early taps (DR-12) | 2,983 at the tree stage, 29 at global route, 22 in the ECO | third-pass, 95d7177 |
| clock latency and spread | registers on port paths near the mean | mean 366 ps at SS, spread 101 ps (flow's timing, before the ECO) | third-pass, 95d7177 |
| routing | no overflow, no router or deck marker | none; DRC deck clean in 82 of 408 windows | third-pass, 95d7177 |
| static IR drop | 3% per rail | 1.5% on VDD, 1.3% on VSS; estimate, typical-only macro views | third-pass, 95d7177 |
| size | about 50,000 cells | 54,323 cells at two lanes (74,104 at three) | synth-lanes, 10b7c59 |
| throughput at two lanes | 6,144 cycles per block | 5,633 cycles | bench-lanes2, 10b7c59 |
| throughput, locked goal | 4,096 cycles per block | 5,633 cycles, the three-lane figure does not apply (pending) | bench-lanes2, 10b7c59 |
| results against the model | bit-exact | ten of ten bench runs pass, on RTL and the routed netlist | third-pass, 95d7177 |
| outline | 1.4:1, 54% | 235.1 x 167.9 um, 56% after routing | third-pass, 95d7177 |
| scripted registers from their slots | 1 um | 0.702 um | third-pass, 95d7177 |
| SLVT share | 32% of cells | 7.9% | third-pass, 95d7177 |
| idle standard-cell power | 15% of full load | 2.06%, TT with extracted wires; estimate | third-pass, 95d7177 |
| scan | eight chains, flushed | 8 chains of 1,074 flops, each flushed in 1,074 cycles | third-pass, 95d7177 |
| signal and power layers | M1 to M7, M8 and M9 | signals on M2 to M7, straps on M9, rails on M1 and M2 | third-pass, 95d7177 |
| coverage | 90% lines and branches | 99.7% lines, 99.0% branches, in CI | signoff coverage, 10b7c59 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | mutants run, 10b7c59 |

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
    make picture PICTURE=runs/NAME.png   # layout picture of the final database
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
| `tests/` | generated cases, unit tests of the lane, accumulator, peak unit and top, bad inputs of our own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, pending list and our own checks |
| `runs/` | table of runs and a record of each run that decided something |
