Sizing: trial synthesis at three and two lanes
==============================================

============================== ============= =============
figure                         three lanes   two lanes
============================== ============= =============
cells                          74,104        54,323
cells without buffers and ties 70,585        51,618
flops                          10,923        8,592
SLVT cells                     9,327 (12.6%) 6,803 (12.5%)
standard-cell area (um2)       9,917         7,328
macros                         10            9
macro area (um2)               12,521        12,246
============================== ============= =============

Two lanes come nearest, so ``LANES`` defaults to 2 in the RTL and the
Makefile. Each lane is about 20,000 cells. Its two 16-point passes hold
about 1,600 delay-line and pipeline flops, and every multiplier has
registered partial products, which the 943 ps clock needs.

At two lanes a block takes 22 slots and one cycle. The bench measured 5,633
cycles per block (run ``bench-lanes2``), against the 6,144 that the
requirements allow at two lanes. The locked goal ``bench_block_cycles`` of
4,096 states only the three-lane figure, so at the time of this run it stood
in ``signoff/pending``.
