# Power grid: M1 and M2 rails and M9 straps that reach the macros' M4 rails through via stacks

set checkpoint 2_floorplan.odb
source flow/scripts/platform.tcl
file mkdir $::env(FLOW_BUILD)/reports

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M9 carries one strap of each net every 8 um, so even the 8.36 um register files get both supplies.
# Each M1 rail has an M2 rail over it, joined along its length as in the platform's own grid. A stack
# that landed its V1 on an M2 pad of its own left that cut without an M2 end-cap, and the router put
# signal V1 cuts on the next track within 30 nm of its corner (V1.S.3, first pass); on the rail every
# cut has its end-cap.
# Stacks from M9 to the M2 rails are two cuts wide to leave most of the vertical tracks under a strap
# free. Their cuts stand 114 nm apart: the default arrays break the spacing rules of V6 (45 nm) and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# macro grid
# Each M4 rail of a macro reaches every M9 strap of its net that crosses it through a via stack. There
# are no straps on M5 to M8 over the macros: in the first full pass, M8 straps over them left a stack only
# where a rail met an M8 strap of its own net (6 of 44 rails of a register file), and the macros' static
# drop reached 8.8% of the supply against 3%. M8 carries no strap across the rows either, since one there
# would cut every rail of the other net beneath it off from M9.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen

# checks
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_BUILD)/3_pdn.odb

# Pictures are drawn off screen, as the machine has no display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 $::env(FLOW_BUILD)/reports/pdn.png
