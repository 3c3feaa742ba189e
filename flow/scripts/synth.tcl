# Yosys synthesis of tsurugi_pss, flat, mapped at the slow corner

yosys -import

set top tsurugi_pss
set build [file normalize $::env(FLOW_BUILD)]
set kit $::env(FLOW_HOME)/platforms/asap7

# Slow-corner views
# Flops are LVT. Logic may also take SLVT: with LVT alone the lane multipliers keep only about 55 ps
# before any wire, and ABC raises that to about 185 ps with SLVT on a tenth of the cells, well inside
# the specification's 32%. Their extra leakage is under 1% of the standard cells' power.
# ABC builds its library from the first file, so SIMPLE comes ahead of INVBUF. Yosys and ABC read
# the kit's compressed Liberty only through run-time copies.
file mkdir $build/lib
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set source [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    set copy $build/lib/[file tail [regsub {\.gz$} $source {}]]
    exec gzip -dcf $source > $copy
    lappend cell_libs $copy
  }
}
set logic_libs [lsearch -all -inline -not $cell_libs *_SEQ_*]
set flop_lib [lsearch -inline $cell_libs *_SEQ_LVT_*]

set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256}
set macro_libs [lmap macro $macros { string cat $kit/lib/NLDM/$macro.lib }]

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# RTL
# The macros' own simulation models stay out, so each macro remains a black box from its Liberty.
set slang_args [list --top $top -G LANES=$::env(LANES) -G OCCASION_BITS=$::env(OCCASION_BITS) -D SYNTHESIS --ignore-assertions]
foreach macro $macros {
  lappend slang_args --blackboxed-module $macro
}
foreach directory $::env(RTL_INCLUDES) {
  lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
# Booth multipliers with Kogge-Stone carries, and no early ABC pass or full-adder cells, give the
# shortest multiplier paths at 943 ps.
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Each flop takes the name of the RTL signal bit that it drives (stage_q[4] gives stage_q_reg[4]), so that
# the placement script and the equivalence check find registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys cd $top
foreach flop [tee -q -s result.string select -list t:*DFF*] {
  set name [lindex [split $flop /] end]
  if {[regexp {^(.*)\[(\d+)\]_reg$} $name -> signal bit]} {
    yosys rename $name "${signal}_reg\[$bit\]"
  }
}
yosys cd ..

# Flops
# DFFHQx4 has no scan twin, so every flop maps to a DFFHQN that an SDFH replaces later.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_* -dont_use DFFLQ* -dont_use DFFASRHQN*
opt -purge
setundef -zero

# Logic
# Yosys's on-disk cache of merged libraries crashes ABC, so ABC reads the Liberty files themselves.
# ABC sees no wires or clock skew and aims at two thirds of the period; a tighter target gains nothing.
libcache -scl -disable
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set abc_target [expr {round(0.65 * $::env(CLOCK_PERIOD_PS))}]
abc {*}[concat {*}[lmap lib $logic_libs { list -liberty $lib }]] \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* \
  -constr $constraints -D $abc_target

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
set lib_args [concat {*}[lmap lib [concat $cell_libs $macro_libs] { list -liberty $lib }]]
tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$lib_args

proc measure {lib_args selection} {
  set json [tee -q -s result.string stat -json {*}$lib_args {*}$selection]
  set cells 0
  set area 0.0
  regexp {"num_cells": *([0-9]+)} $json -> cells
  regexp {"area": *([0-9.]+)} $json -> area
  return [list $cells $area]
}
lassign [measure $lib_args {t:* t:fake* %d}] cells cell_area
lassign [measure $lib_args {t:BUF* t:HB* t:TIE*}] buffers
lassign [measure $lib_args {t:DFF*}] flops
lassign [measure $lib_args {t:*_SL}] slvt
lassign [measure $lib_args {t:fake*}] macro_count macro_area
puts [format "Synthesis: %d cells, %d without buffers and ties, %d flops, %d SLVT (%.1f%%), %.1f um2; %d macros, %.1f um2" \
  $cells [expr {$cells - $buffers}] $flops $slvt [expr {100.0 * $slvt / $cells}] $cell_area $macro_count $macro_area]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
