Release run of release 1.5
==========================

The release run release-1.5 rebuilt the block ``tsurugi_pss`` from one clean
checkout of the release commit ``f6835a0`` into an empty build folder, at
eight threads, with the lock folder in place before the first command
(``signoff lock`` gave LOCK PASS ahead of it). In that checkout ``make
signoff THREADS=8 SIGNOFF_ARGS="--record -j 4"`` ran from synthesis to its
own checks. A first start at commit ``1ef5d1f`` was stopped in the grid
stage, six minutes in, so that the release commit would carry the document
corrections of this release; the run started again from an empty build
folder.

Release 1.5 changes documents and comments only, but the tree stage's script
has new comments, and a stage runs again when the content of its inputs
changes. The release commit's make therefore lays the block out again from
the tree stage on, and the machine held no build of an earlier release. This
run shows that the release commit rebuilds release 1.4's layout. The
derivative was not laid out again and the revision ``tsurugi_pss_eco1`` was
not built in this run.

Layout against release 1.4
--------------------------

No build of release 1.4 was left on the machine, so the block was compared
with release 1.4 in three ways. The synthesized netlists of the block and the
derivative were compared with ``cmp`` against a synthesis of commit
``6bbb32c`` in another clean checkout, and both are byte-identical (SHA-256
``14d4fbb5e473...`` and ``1dc79bcd7d3a...``). The views were compared by
SHA-256 with the file table of release 1.4 in ``handoff/MANIFEST.rst``, and
the ECO's counts with those of run release-1.4.

============================ =====================================================
item                         against release 1.4
============================ =====================================================
``1_synth.v``                byte-identical (``cmp``)
``7_eco.v``, netlist view    same SHA-256 (``bacdca876ecb...``)
LEF, four Liberty views      same SHA-256, and equal to ``handoff/`` (``cmp``)
supply netlist, strap list   same SHA-256
SPEF view                    same SHA-256 (``e85ccc0c3de2...``)
resolved constraints         same SHA-256, all six
GDS view                     same length (113,157,100 bytes), another SHA-256;
                             the stream carries its time stamps, and no
                             release 1.4 GDS was left to compare with
ECO                          103 hold buffers, 113 cells new, resized or moved,
                             2,668 nets routed again, as in release 1.4
============================ =====================================================

Stage times at eight threads: synthesis to the tree database 18 minutes,
detailed routing 29 minutes at a peak of 24.4 GB, the ECO 21 minutes.

Sign-off
--------

``make signoff`` gave::

   SIGNOFF PASS tsurugi_pss: 30 passed; not applicable: frozen, antenna, levels, record

with lock and rebuilt passing (the committed LEF and Liberty views equal the
built ones) and every own check passing: scan flush of 8 chains of 1,079 and
1,080 flops, four-state reset, sustained run 5,633 cycles a block, idle power
1.95% (estimate), SLVT 7.76%, clock report (port registers 14.4 ps about the
mean at SS, bound 30 ps) and the final floorplan (sliced registers 0.594 um
from their slots). Its ``--record`` wrote ``runs/signoff.csv`` unchanged.
The figures equal release 1.4's:

===== =========== =========== ============================================================
mode  corner      setup (ps)  hold (ps)
===== =========== =========== ============================================================
func  SS          +16.7       +14.2 (``scan_in[0]`` to ``u_stream_in.skid_data[0]_reg[126]/SI``)
func  TT          +224.8      +11.2
func  FF          +296.4      +0.2 (``u_stream_in.skid_data[0]_reg[48]`` to ``u_stream_in.u_parser.state_reg[1]``)
shift SS          +833.1      +14.2
shift TT          +857.3      +11.2
shift FF          +871.9      +0.2
===== =========== =========== ============================================================

The worst setup path at SS is ``u_accumulator.gen_slice[1].u_slice.sum_select_reg[4]``
to ``memory_write_data_reg[187]``, as before.

``signoff run signoff/tsurugi_pss.toml --release -j 4`` (into a folder of
its own) then gave::

   PASS  faults       6 of 6 items passed, 2165 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tsurugi_pss: 31 passed; not applicable: frozen, antenna, levels

Lock and rebuilt (5 of 5) passed in it too. ``make release-check`` read the
views as the chip level reads them and found every slack equal to
sign-off's to 0.001 ps::

   func  FF  setup   296.391 ps (sign-off   296.391)  hold    0.185 ps (sign-off    0.185)
   shift FF  setup   871.882 ps (sign-off   871.882)  hold    0.185 ps (sign-off    0.185)

``make release RUN=release-1.5`` then packed ``tsurugi_pss-1.5.tar.gz``,
and a second ``make release`` into another release folder packed it again;
both gave the same archive, 48,396,516 bytes::

   2a23a4619a116d4dea2098c67e5fe897e19f855bde092ca9ee5e2c823a0c258d  build/tsurugi_pss/release/tsurugi_pss-1.5.tar.gz
   2a23a4619a116d4dea2098c67e5fe897e19f855bde092ca9ee5e2c823a0c258d  build/tsurugi_pss/release_again/tsurugi_pss-1.5.tar.gz

Besides the views, its file table in ``handoff/MANIFEST.rst`` differs from
release 1.4's in the GDS's checksum and in the run records. The archive
holds this record as it stood when it was packed, before these lines.

Clock gates
-----------

The clock report of this run places the five root gates where the tree
builder left them, each in the middle of its branch::

   CLOCK wake-up u_stream_in.u_gate_accumulator.u_cell: setup slack 304.0 ps at slow, gate 181.0 um from the clk pin
   CLOCK wake-up u_stream_in.u_gate_front.u_cell: setup slack 238.5 ps at slow, gate 71.6 um from the clk pin
   CLOCK wake-up u_stream_in.u_gate_lane\[0\].u_cell: setup slack 355.8 ps at slow, gate 93.4 um from the clk pin
   CLOCK wake-up u_stream_in.u_gate_lane\[1\].u_cell: setup slack 363.5 ps at slow, gate 95.3 um from the clk pin
   CLOCK wake-up u_stream_in.u_gate_peak.u_cell: setup slack 351.4 ps at slow, gate 198.6 um from the clk pin

The tree stage had moved each gate beside the pin from 26.9 to 93.2 um away,
and the tree builder then moved it to its branch. The integration notes give
these distances.

Derivative and revision
-----------------------

The derivative's synthesized netlist is byte-identical to release 1.4's, and
its layout, views and archive stay those of release 1.4 (run release-1.4).
The revision was not part of this run.
