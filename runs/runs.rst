Runs
====

One row for each run that decided something. WNS and TNS are setup at SS,
hold is at FF, and both come from the stage's own timing without extracted
parasitics unless the row says otherwise. The first-pass row is extracted,
with setup and hold from sign-off's timing of the final database; later rows
are sign-off's timing of the ECO database. The area is that of the standard
cells and macros, in um2 (for the synthesis rows, the cells' area in the
synthesised netlist, 9,917 and 7,328 um2, plus the macros'). The record of
each run is the file of its name in this folder, and those of release-1.1,
release-1.2 and release-1.3, the release runs of run fifth-pass, are in the
fifth-pass record. The rows synth-3lane, 3lane-first-pass, 3lane-closure and
3lane-release are of the three-lane derivative, and 3lane-release is the
derivative's part of release run release-1.3. Run 3lane-ports tried the
derivative's tree-stage branches and its ECO's wire estimates on databases
of release 1.3 (its row gives the tree stage's own timing on placement
estimates; the ECO trial was stopped in detailed routing). Release run
release-1.4 built both designs in one checkout; its record is
release-1.4, and its rows are the block's and the derivative's. Run
eco1-trial is the revision ``tsurugi_pss_eco1``, the functional ECO on the
block's release 1.4 database, whose record is eco1; its stage scripts are
those of the commit named, but for the two edits that the record gives.
Release run release-1.5 rebuilt the block alone; its record is
release-1.5. Release run release-1.6 signed off and packed release 1.5's
layout in a checkout of its own release commit; its record is release-1.6.

================= ======= ================== ======== ======== ========= ======== ======= ==================
run               commit  stage reached      WNS (ps) TNS (ps) hold (ps) overflow DRC     area (um2)
================= ======= ================== ======== ======== ========= ======== ======= ==================
synth-lanes       c3f6b20 synthesis, 3 lanes n/a      n/a      n/a       n/a      n/a     22,438 with macros
synth-lanes       10b7c59 synthesis, 2 lanes n/a      n/a      n/a       n/a      n/a     19,574 with macros
bench-lanes2      10b7c59 RTL bench          n/a      n/a      n/a       n/a      n/a     n/a
place-trial       42a6291 placement          +2.2     0        -17.9     0        not run 20,573 with macros
first-pass        136064d final, extracted   -9.0     -9.0     -15.1     0        0       21,002 with macros
second-pass       4169027 ECO, sign-off      +5.3     0        +4.9      0        0       21,032 with macros
third-pass        95d7177 ECO, sign-off      +3.1     0        +5.1      0        0       21,031 with macros
fourth-pass       988369c ECO, sign-off      +20.5    0        +1.6      0        0       20,761 with macros
fifth-pass        6f41424 ECO, sign-off      +16.7    0        +0.2      0        0       20,762 with macros
release-1.1       10ab126 release, sign-off  +16.7    0        +0.2      0        0       20,762 with macros
release-1.2       653601c release, sign-off  +16.7    0        +0.2      0        0       20,762 with macros
synth-3lane       3c67a74 synthesis, 3 lanes n/a      n/a      n/a       n/a      n/a     22,463 with macros
3lane-first-pass  415f0dc ECO, sign-off      +11.6    0        -0.8      0        0       23,884 with macros
3lane-closure     aacad45 ECO, sign-off      +16.8    0        +0.7      0        0       23,932 with macros
release-1.3       c368e08 release, sign-off  +16.7    0        +0.2      0        0       20,762 with macros
3lane-release     c368e08 release, sign-off  +16.8    0        +3.6      0        0       23,933 with macros
3lane-ports       9262320 tree stage, trial  +11.6    0        +15.0     n/a      n/a     n/a
release-1.4       6bbb32c release, sign-off  +16.7    0        +0.2      0        0       20,762 with macros
release-1.4 3lane 6bbb32c release, sign-off  +21.9    0        +7.5      0        0       23,924 with macros
eco1-trial        905be2d ECO, sign-off      +16.8    0        +6.4      0        0       20,781 with macros
release-1.5       f6835a0 release, sign-off  +16.7    0        +0.2      0        0       20,762 with macros
release-1.6       87d0909 release, sign-off  +16.7    0        +0.2      0        0       20,762 with macros
================= ======= ================== ======== ======== ========= ======== ======= ==================
