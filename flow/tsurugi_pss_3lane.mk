# Flow settings of the three-lane derivative, read by the Makefile for make VARIANT=3lane or make TARGET-3lane

# Outline
# Fixed at the derivative's RTL freeze: the die that the floorplan derived from the frozen netlist, so that
# cells and macros fill 54.1% of the core, 1.4 times wider than tall (run 3lane-first-pass).
FLOORPLAN_DIE := 251.748 179.820

# ECO
# Hold at FF keeps 5 ps at the end of the round, where the block's round repairs to no margin.
ECO_HOLD_MARGIN_PS := 5

# Rows
# Pieces of row under 8 um, which tapcell leaves in the pocket under the root buffer, are removed; the
# channels' rows of 13.7 um stay.
FLOORPLAN_SHORT_ROW_UM := 8
