# The revision tsurugi_pss_eco1: the block's final layout with the 32-occasion function as an ECO, beside
# the block under its own name, design description and build folder.
include = "signoff/tsurugi_pss_eco1.limits.toml"
design = "designs/tsurugi_pss_eco1.json"
patience = 4

[files]
synth = "build/tsurugi_pss_eco1/1_synth.v"
odb = "build/tsurugi_pss_eco1/7_eco.odb"
gds = "build/tsurugi_pss_eco1/7_eco.gds"

# Macro views from the kit, models of our own
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

# Activity bench
# Its probes are bound into the macro models and the root clock gates to check the specification's
# memory activity rules, so it reaches inside the design and runs beside the main bench. signoff counts
# it for coverage and mutants, but not at a release.
[[extra_bench]]
top = "tsurugi_pss_activity_tb"
files = ["tb/tsurugi_pss_tb.sv", "tests/activity/activity_probes.sv", "tests/activity/tsurugi_pss_activity_tb.sv"]
plusargs = ["+test=workload", "+test=reset", "+cases=tests/cases/eco1 +test=packets", "+test=abort"]
timescale = "1ns/1ps"
defines = ["TSURUGI_PSS_OCCASION_BITS=5"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tsurugi_pss.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsurugi_pss.shift.sdc"]

# Reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "rst_n is asynchronous at the pin and passes the two-flop synchronizer u_reset_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each is a lockup latch of a scan chain where it passes from one clock branch to the next, open while the clock is low, inserted by the scan stitch stage"

# Report fields
[[allow]]
what = "constant_output"
names = [
  "m_axis_tdata[18]", "m_axis_tdata[19]", "m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]", "m_axis_tdata[24]", "m_axis_tdata[25]", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]",
  "m_axis_tdata[41]", "m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]",
  "m_axis_tdata[51]",
  "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
]
reason = "the zero fields of a report beat (bits 31:18, 47:41, 51 and 63:54), as the specification's Report section gives them"

# Committed hand-off views, refreshed by make release, against the views built from the final layout
[[rebuilt]]
committed = "handoff/tsurugi_pss_eco1/*.lef"
built = "build/tsurugi_pss_eco1/views/*.lef"

[[rebuilt]]
committed = "handoff/tsurugi_pss_eco1/*.lib"
built = "build/tsurugi_pss_eco1/views/*.lib"

# Planted faults of the own checks
# Each plants one bad input in signoff's copy of the project and its build, and the own check must
# fail on it. The build commands overwrite the built file they name, so they are run by signoff only.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/tie_pin.py build/tsurugi_pss_eco1/7_eco.v --cell '^SDF' --pin SI --value \"1'b0\" --count 1"
command = "make check-scan-eco1"
says = "shift_cycles none broken FAIL"
needs = ["build/tsurugi_pss_eco1/7_eco.v"]
release = true

[[fault]]
patch = "tests/faults/skid_count_no_reset.patch"
command = "make check-xprop-built-eco1"
says = "s_axis_tready=x"
needs = ["build/tsurugi_pss_eco1/1_synth.v"]

[[fault]]
name = "root_gates_open"
build = "python3 tests/faults/tie_pin.py build/tsurugi_pss_eco1/7_eco.v --cell '^ICG' --pin ENA --value \"1'b1\""
command = "make check-power-eco1"
says = "15 FAIL"
needs = ["build/tsurugi_pss_eco1/7_eco.v", "build/tsurugi_pss_eco1/7_eco.spef"]
release = true

[[fault]]
name = "slvt_swapped"
build = "python3 tests/faults/edit_odb.py build/tsurugi_pss_eco1/7_eco.odb slvt --share 40"
command = "make check-vt-eco1"
says = "32 FAIL"
needs = ["build/tsurugi_pss_eco1/7_eco.odb"]
release = true

[[fault]]
name = "port_register_late"
build = "python3 tests/faults/edit_odb.py build/tsurugi_pss_eco1/7_eco.odb clock --register u_stream_in.input_offered_reg --buffers 6"
command = "make check-clock-built-eco1"
says = "Clock report bounds missed: port registers"
needs = ["build/tsurugi_pss_eco1/7_eco.odb", "build/tsurugi_pss_eco1/7_eco.spef"]
release = true

[[fault]]
name = "sliced_register_off_slot"
build = "python3 tests/faults/edit_odb.py build/tsurugi_pss_eco1/7_eco.odb slot --distance 20"
command = "make check-final-floorplan-built-eco1"
says = "MISS  sliced registers"
needs = ["build/tsurugi_pss_eco1/7_eco.odb"]
release = true

# Start of the ECO
# The block's final database as its make rebuilds it. The four new registers and the lockup latches
# that put them on the scan chains are new sinks of existing leaf clock nets. The scan_out drivers of the
# four chains that took a flop are replaced, since the chains' parity changed, and the 55 gates after
# them are the changed registers' old input logic, as flow/scripts/eco_patch.py sweeps it (its summary,
# reports/eco_patch.txt, lists them by register).
[frozen]
start = "build/tsurugi_pss/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["occasion_last_reg[4]", "u_sequencer.correlation_occasion_reg[4]",
  "u_sequencer.forward_occasion_reg[4]", "u_stream_in.u_parser.occasion_reg[4]", "scan_lockup_eco1_*",
  "scan_out_driver_0", "scan_out_driver_1", "scan_out_driver_2", "scan_out_driver_4", "_75049_", "_75050_",
  "_75051_", "_75052_", "_75053_", "_75054_", "_75055_", "_75056_", "_75057_", "_75058_", "_75059_",
  "_75060_", "_75061_", "_75062_", "_95137_", "_95138_", "_95139_", "_95140_", "_95141_", "_95142_",
  "_95143_", "_95149_", "_95150_", "_95151_", "_95152_", "_95153_", "_95154_", "_95162_", "_95163_",
  "_95164_", "_95165_", "_95166_", "_95299_", "_95300_", "_95301_", "_95302_", "_95330_", "_95331_",
  "_95332_", "_95333_", "_95334_", "_95335_", "_95336_", "_95337_", "_95338_", "_95339_", "_95340_",
  "_95341_", "_95342_", "_95343_", "_95344_", "_95345_", "_95346_", "_95347_", "_95348_"]
reason = "the patch adds registers and lockup latches on existing leaf clock nets and sweeps the changed registers' old input logic"
