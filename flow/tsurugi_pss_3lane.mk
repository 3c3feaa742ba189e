# Flow settings of the three-lane derivative, read by the Makefile for make VARIANT=3lane or make TARGET-3lane

# Outline
# Fixed at the derivative's RTL freeze: the die that the floorplan derived from the frozen netlist, so that
# cells and macros fill 54.1% of the core, 1.4 times wider than tall (run 3lane-first-pass).
FLOORPLAN_DIE := 251.748 179.820

# Clock tree
# The port registers leave their clock nets before the tree is built and get branches of their own once
# it stands (flow/scripts/port_branches.tcl). Balanced after the tree instead, a late port register
# moved up onto a trunk net, where its clock slew reached 66.9 ps at SS, and the ECO then had to buffer
# clock nets after routing, timed without wires (runs 3lane-closure and 3lane-release).
CTS_PORT_BRANCHES := 1

# ECO
# Sign-off must keep 5 ps of hold at FF on every path, scan inputs included, so the hold repair leaves
# scan_en free. In the first pass the round repaired every endpoint to 10 ps on its own parasitics,
# and sign-off then read +2.8 ps on the worst functional path, so the round repairs to 15 ps.
# Its setup figure at SS was 4.0 ps above sign-off's, so the hold buffers keep 14 ps of setup there.
ECO_HOLD_MARGIN_PS := 10
ECO_HOLD_SCAN := 1
ECO_HOLD_SETUP_MARGIN_PS := 14

# The round times every net that it changes on a placement estimate instead of no wire at all: with
# no wires, its own figures were up to 27.5 ps better than sign-off's on its 100 worst hold endpoints
# at FF (run 3lane-closure), and a second round on the first one's extraction had to follow. The round
# is now the only one; its figures were still up to 12.0 ps above sign-off's (run release-1.4).
ECO_WIRE_ESTIMATE := 1

# The round leaves every clock net as the tree stage built it; the port registers' branches are the
# tree stage's (CTS_PORT_BRANCHES).
ECO_PORT_CLOCKS := 0

# Rows
# Pieces of row under 8 um, which tapcell leaves in the pocket under the root buffer, are removed; the
# channels' rows of 13.7 um stay.
FLOORPLAN_SHORT_ROW_UM := 8
