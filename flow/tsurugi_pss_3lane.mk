# Flow settings of the three-lane derivative, read by the Makefile for make VARIANT=3lane or make TARGET-3lane

# Outline
# Fixed at the derivative's RTL freeze: the die that the floorplan derived from the frozen netlist, so that
# cells and macros fill 54.1% of the core, 1.4 times wider than tall (run 3lane-first-pass).
FLOORPLAN_DIE := 251.748 179.820

# ECO
# Sign-off must keep 5 ps of hold at FF on every path, scan inputs included, so the hold repair leaves
# scan_en free. In the first pass the round repaired every endpoint to 10 ps on its own parasitics,
# and sign-off then read +2.8 ps on the worst functional path, so the first round repairs to 15 ps.
# Its setup figure at SS was 4.0 ps above sign-off's, so the hold buffers keep 14 ps of setup there.
ECO_HOLD_MARGIN_PS := 10
ECO_HOLD_SCAN := 1
ECO_HOLD_SETUP_MARGIN_PS := 14

# The first round's own figures were up to 27.5 ps better than sign-off's on its 100 worst hold
# endpoints at FF (run 3lane-closure), most of them port registers whose clocks it had changed and
# timed without wires. A second round repairs hold again on the first one's extraction.
ECO_ROUNDS := 2

# The port registers' trunk buffers for clock slew go in ahead of the port balance, which then sees
# their arrival: put in after it, they left four port registers 40.3 ps early at SS in the first pass.
ECO_PORT_SLEW_FIRST := 1

# Rows
# Pieces of row under 8 um, which tapcell leaves in the pocket under the root buffer, are removed; the
# channels' rows of 13.7 um stay.
FLOORPLAN_SHORT_ROW_UM := 8
