# Flow settings of the three-lane derivative, read by the Makefile for make VARIANT=3lane or make TARGET-3lane

# Outline
# Until the derivative's RTL freeze, the floorplan sizes the die from its netlist so that cells and macros
# fill 54% of the core, 1.4 times wider than tall (FLOORPLAN_DIE = derive). At the freeze the outline is
# fixed here as "WIDTH HEIGHT" in um.
FLOORPLAN_DIE := derive

# ECO
# Hold at FF keeps 5 ps at the end of the round, where the block's round repairs to no margin.
ECO_HOLD_MARGIN_PS := 5

# Rows
# Pieces of row under 8 um, which tapcell leaves in the pocket under the root buffer, are removed; the
# channels' rows of 13.7 um stay.
FLOORPLAN_SHORT_ROW_UM := 8
