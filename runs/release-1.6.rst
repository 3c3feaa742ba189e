Release run of release 1.6
==========================

The release run release-1.6 signed off and packed the block ``tsurugi_pss``
from one clean checkout of the release commit ``87d0909``, at eight threads,
with the lock folder in place before the first command (``signoff lock``
gave LOCK PASS ahead of it).

Release 1.6 changes two passages of the documents and the release version,
and nothing that a stage reads: between release 1.5's commit ``f6835a0``
and ``87d0909``, no RTL file, constraint, design description or stage
script differs. The checkout's build folder was therefore a copy
(``cp -a``) of release run release-1.5's, with that run's release,
sign-off and check folders removed. A stage runs again when the content
of its inputs changes, and in this checkout ``make signoff THREADS=8
SIGNOFF_ARGS="--record -j 4"`` ran no stage from synthesis to the views:
its first command was sign-off, on release 1.5's layout, followed by the own
checks. Run release-1.5 showed that these stage inputs rebuild that layout
from synthesis in an empty build folder. The derivative and the revision
``tsurugi_pss_eco1`` were not built in this run.

Sign-off
--------

``make signoff`` gave, in 54 minutes::

   SIGNOFF PASS tsurugi_pss: 30 passed; not applicable: frozen, antenna, levels, record

with lock and rebuilt passing (the committed LEF and Liberty views equal the
built ones) and every own check passing: scan flush of 8 chains of 1,079 and
1,080 flops, four-state reset, sustained run 5,633 cycles a block, idle power
1.95% (estimate), SLVT 7.76%, clock report (port registers -10.8 to +14.4 ps
about the mean at SS, bound 30 ps) and the final floorplan (sliced registers
0.594 um from their slots). Its ``--record`` left ``runs/signoff.csv``
unchanged. The figures equal release 1.5's: setup at SS +16.7 ps (16.733),
hold at FF +0.2 ps (0.185), 37,240 timed endpoints, 86.564 mW.

``signoff run signoff/tsurugi_pss.toml --release -j 4`` (into a folder of
its own) then gave, in 62 minutes::

   PASS  faults       6 of 6 items passed, 1828 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tsurugi_pss: 31 passed; not applicable: frozen, antenna, levels

Lock and rebuilt (5 of 5) passed in it too. ``make release-check`` read the
views as the chip level reads them and found every slack equal to
sign-off's to 0.001 ps::

   func  SS  setup    16.733 ps (sign-off    16.733)  hold   14.217 ps (sign-off   14.217)
   func  TT  setup   224.842 ps (sign-off   224.842)  hold   11.230 ps (sign-off   11.230)
   func  FF  setup   296.391 ps (sign-off   296.391)  hold    0.185 ps (sign-off    0.185)
   shift SS  setup   833.063 ps (sign-off   833.063)  hold   14.217 ps (sign-off   14.217)
   shift TT  setup   857.337 ps (sign-off   857.337)  hold   11.230 ps (sign-off   11.230)
   shift FF  setup   871.882 ps (sign-off   871.882)  hold    0.185 ps (sign-off    0.185)

``make release RUN=release-1.6`` then packed ``tsurugi_pss-1.6.tar.gz``,
and a second ``make release`` into another release folder packed it again;
both gave the same archive, 48,397,214 bytes::

   773f7390667dad6959771b28713e8390b0c1430dbb300eae0d930bdbbc78fe54  build/tsurugi_pss/release/tsurugi_pss-1.6.tar.gz
   773f7390667dad6959771b28713e8390b0c1430dbb300eae0d930bdbbc78fe54  build/tsurugi_pss/release_again/tsurugi_pss-1.6.tar.gz

Its file table in ``handoff/MANIFEST.rst`` gives every view, GDS included,
and every resolved constraints file the SHA-256 of release 1.5's table; it
differs from release 1.5's in the run records alone. The archive holds the
views, the resolved constraints and the run records, not the documents, so
the corrected passages reach the chip level through the repository at the
release commit. The archive holds this record as it stood when it was
packed, ending with the view check's slacks, and ``runs/runs.rst`` with
this run's row.

Derivative and revision
-----------------------

Neither was built in this run. The derivative's layout, views and archive
stay those of release 1.4 (run release-1.4), and the revision stays
unreleased (run record eco1).
