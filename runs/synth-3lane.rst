Three-lane derivative: trial synthesis
======================================

The derivative is the block's RTL with ``TSURUGI_PSS_LANES`` set to 3 in
its design description (``designs/tsurugi_pss_3lane.json``), synthesized by
``make synth-3lane`` at commit ``3c67a74`` with the block's own synthesis
script. The two-lane column is ``make synth`` on the same commit.

============================== ============= =============
figure                         three lanes   two lanes
============================== ============= =============
cells                          74,151        54,084
cells without buffers and ties 70,591        51,373
flops                          10,965        8,634
SLVT cells                     8,803 (11.9%) 6,533 (12.1%)
standard-cell area (um2)       9,942         7,327
macros                         10            9
macro area (um2)               12,521        12,246
area with macros (um2)         22,463        19,573
============================== ============= =============

The third lane adds 20,067 cells and 2,331 flops, and the third transpose
buffer is the tenth macro. The count is half the derivative's cell ceiling
of 150,000. The floorplan counts every flop at the area of its scan twin and
each macro at its LEF outline, which gives 10,742 um2 of cells and
12,733 um2 of macros.

The RTL change behind the derivative is the define that sets the lane
count's default, so the block keeps its two lanes. With it unset the
two-lane netlist is byte-identical to release 1.1's (SHA-256
``14d4fbb5e473...``, 7,175,678 bytes), and so is the two-lane floorplan
database; the layout stages after it found their inputs unchanged and did
not run.

On this netlist ``signoff run signoff/tsurugi_pss_3lane.toml --only
lock,design,bench`` passed 3 of 3 checks (13 of 13 bench items) with
``bench_block_cycles`` = 3,841 against 4,096, and ``--early`` on
``1_synth.v`` passed lock, sdc, constrained and exceptions (24,804 timed
endpoints).
