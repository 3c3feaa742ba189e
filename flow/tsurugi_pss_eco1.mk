# Flow settings of the revision tsurugi_pss_eco1, read by the Makefile for make VARIANT=eco1 or make TARGET-eco1
# The revision is the block's released layout with a functional ECO (CONFIG bits 4:0 hold the occasion count
# minus one). It synthesizes its own RTL, and its layout starts from the block's final database.

# Start
# The block's final database (7_eco.odb), rebuilt by the block's own make.
ECO_BASE := tsurugi_pss
