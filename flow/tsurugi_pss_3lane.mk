# Flow settings of the three-lane derivative, read by the Makefile for make VARIANT=3lane or make TARGET-3lane

# Outline
# Until the derivative's RTL freeze, the floorplan sizes the die from its netlist so that cells and macros
# fill 54% of the core, 1.4 times wider than tall (FLOORPLAN_DIE = derive). At the freeze the outline is
# fixed here as "WIDTH HEIGHT" in um.
FLOORPLAN_DIE := derive
