Functional ECO 1
================

The revision ``tsurugi_pss_eco1`` takes the block's released layout (the
``7_eco.odb`` of release 1.4, run release-1.4) to the 32-occasion function
by a patch of its own RTL, as the ECO document gives it. This record holds
the trial run eco1-trial, made on the release 1.4 build of the block with
the scripts of commit ``905be2d`` but for the two edits given below. Its
views are the ones committed in ``handoff/tsurugi_pss_eco1/``.

Sources
-------

With the RTL of commit ``9499da0`` (occasion field width from
``TSURUGI_PSS_OCCASION_BITS``), synthesis of the block and of the
derivative gave netlists equal to release 1.4's (``cmp`` against the build
of run release-1.4). The revision's synthesis gave 54,113 cells (51,390
without buffers and ties), 8,638 flops and 11.1% SLVT, against the block's
54,084 cells and 8,634 flops.

Patch
-----

``flow/scripts/eco_patch.py`` compared the revision's synthesized netlist
with the block's synthesized and final netlists in 15 s (773 MB):

.. code-block:: text

   registers: base 8634, revision 8638, matched by name 8632, by function 2, added 4, changed 7, removed 0
   changed: 7 read an added register, 0 differ in simulation
   matched by function: _95443_ (revision) = _95389_ (base)
   matched by function: _95444_ (revision) = _95390_ (base)

================================================ ========= ======= ====== =====
register                                         kind      cells   shared swept
================================================ ========= ======= ====== =====
``occasion_last_reg[4]``                         added     59      52     0
``u_sequencer.correlation_occasion_reg[4]``      added     60      56     0
``u_sequencer.forward_occasion_reg[4]``          added     67      62     0
``u_stream_in.u_parser.occasion_reg[4]``         added     70      66     0
``u_sequencer.correlations_done_reg``            changed   66      62     7
``u_sequencer.forwards_done_reg``                changed   73      63     6
``u_sequencer.period_first_occasion_reg``        changed   48      45     3
``u_sequencer.period_last_occasion_reg``         changed   54      51     7
``u_stream_in.ready_reg``                        changed   104     63     26
``u_stream_in.u_parser.state_reg[0]``            changed   94      86     14
``u_stream_in.u_parser.state_reg[2]``            changed   93      86     11
================================================ ========= ======= ====== =====

The cones share most of their gates (the parser's header decode and the
occasion compare), so the patch copies 211 gates in all and sweeps 55 gates
of the old logic. The random simulation compared the next-state functions
of the other 8,627 registers on 20,480 patterns and found none changed; six
of them hold one value in every pattern on both sides, which it can't tell
apart. Sign-off's ``equiv`` is the proof.

Layout stage
------------

The first round read the block's ``7_eco.odb`` and its extraction, applied
the patch, put the four new flops on chains 0, 1, 2 and 4 (six lockup
latches, since three of them joined a chain on another leaf clock net) and
legalized the 225 new cells with every start cell locked (largest move
10.7 um). The repairs found no setup miss, and three delay cells mended the
new hold endpoints to 10 ps on placement estimates. Routing took 2,514 nets
again, the new cells' and those of every cell within a micron of one, and
ended with no violation. It ran 21 min 33 s at eight threads and peaked at
26.9 GB.

Its own extraction then showed the miss that the stage is built to catch:

.. code-block:: text

   ECO routed: setup at SS 16.7 ps, hold -0.6 ps (scan_en free), changed paths at FF -0.6 ps

   ring_write_pairs_reg[42]/D                         -0.64
   u_spectrum.pending_bank_reg/D                       1.64
   ring_write_pairs_reg[7]/D                           2.19
   occasion_last_reg[4]/D                              2.33

The placement estimates had timed the new path into
``occasion_last_reg[4]`` about 8 ps better than its routed wires, and the
input ring's write registers lost hold when the nets that the swept gates
had loaded were routed again. The second round read that extraction and put
29 delay cells on the endpoints that the ECO changed and left under 7 ps.
Its router stopped twice with DRT-1231 on
``u_accumulator.gen_slice[0].u_slice.sum_word_reg[36]/SE``, a pin that no
new cell came near: the scan enable net that it sits on was routed again
because a delay cell went beside another flop of that net, and the wires
that its neighbours kept covered the pin's access points. Rerouting the
changed cells' surroundings (3 um) or the cell's own nets did not help, and
rerouting the nets of every cell within 2 um of the pin did. The stage now
does the last of these from the first stop, reading the router's message
from a copy of the log output (the log file itself did not yet hold it).
The second round took 34 min, most of it in the three routings, and peaked
at 26.8 GB. Its extraction met every target:

.. code-block:: text

   ECO routed: setup at SS 16.8 ps, hold 6.4 ps (scan_en free), changed paths at FF 7.2 ps

The first round of this trial ran before two later edits of the stage, which
change nothing in its result: the list of the ECO's cells for the picture
was written by hand from the DEF, and scan enable pins were not yet left out
of the changed endpoints (none of them was within 100 ps of a hold miss).

.. image:: eco1-trial-eco.png
   :width: 600

The picture shows the middle of the ECO's 259 cells (in green) around the
macro row's lower edge: the copied cones sit between the parser's registers
in the west and the sequencer's, and the delay cells of the second round by
the input ring's and the accumulators' write registers.

Sign-off
--------

``make signoff-eco1`` (sign-off with ``-j 4``, eight threads) on the trial's
database:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  rtl          7 of 7 items passed, 1744 s
   PASS  slack        36 of 36 items passed, 242 s
   OPEN  bench        13 of 15 items passed, 617 s
   FAIL  gatesim      20 of 24 items passed, 1455 s
   SIGNOFF FAIL tsurugi_pss_eco1 (not signed off): 26 passed; failed: coverage, mutants, gatesim, rebuilt, record; open: bench

The frozen check counted 259 cells added, 59 removed (the 55 swept gates and
four scan output drivers), none resized or moved, and 2,970 nets routed
again. ``equiv`` proved the final netlist against the revision's synthesized
netlist, and ``rtl`` against its RTL. ``bench``, ``gatesim``, ``coverage``
and ``mutants`` fail on the two runs whose CONFIG sets bit 4, which the
locked testbench can't follow; they stand in ``signoff/pending``. ``rebuilt``
failed because no views of the revision were committed yet (they are now,
from this run), and ``record`` because ``runs/signoff.csv`` has no row of the
revision until a run with ``--record``.

=================== ===================== ======================
figure (sign-off)   block, release-1.4    revision, eco1-trial
=================== ===================== ======================
setup, func SS      +16.7 ps              +16.8 ps
setup, func TT      +224.8 ps             +225.3 ps
setup, func FF      +296.4 ps             +296.2 ps
setup, shift SS     +833.1 ps             +833.1 ps
hold, func SS       +14.2 ps              +13.4 ps
hold, func TT       +11.2 ps              +13.0 ps
hold, func FF       +0.2 ps               +6.4 ps
hold, shift FF      +0.2 ps               +6.4 ps
port skew (clocks)  15.2 ps               16.6 ps
clock slew          30.5 ps               30.9 ps
logic cells         51,373                51,390
placed cells        55,657                55,857
utilization         55.3%                 55.4%
IR drop (estimate)  1.47%                 1.47%
=================== ===================== ======================

The block's worst hold path at FF, ``u_stream_in.skid_data[0]_reg[48]`` to
``u_stream_in.u_parser.state_reg[1]``, had +0.2 ps in the block and has
+12.3 ps in the revision: its wires were routed again, so the ECO counted it
as changed and mended it. The worst hold at FF is now +6.4 ps
(``gen_lane[1].u_lane.u_pass_b.stage_3_delay_real[1]_reg[12]``), in both
modes with the scan inputs timed.

The own checks of ``make signoff-eco1`` all passed:

.. code-block:: text

   CHECK scan_chain_imbalance 1 1 PASS
   CHECK idle_power.share_pct 1.95 15 PASS
   CHECK vt_slvt_share_pct 7.79 32 PASS
   CHECK sustained.block_cycles 5633 6144 PASS
   CLOCK port registers slow: 162 registers, 13.9 ps about the mean at most, bound 30.0 ps
   PASS  scan chains: 8 of 8 chains traced, lengths 1080 1080 1080 1080 1080 1079 1079 1080, 8638 of 8638 flops
   PASS  sliced registers: 4072 registers, worst 0.594 um from its slot, limit 1.0 um
   PASS every run gave its expected verdict          (stand-in bench on the final netlist)

The four-state reset check passed on the revision's RTL and synthesized
netlist. Idle power rests on the macros' typical-only views and is an
estimate.

Make path
---------

A second run, eco1-make, checked that make rebuilds the trial from committed
files alone: a clean clone of commit ``badaf08``, the lock folder in place,
the block's release 1.4 build copied into its build folder, and
``make signoff-eco1 THREADS=8 SIGNOFF_ARGS="-j 4"``. The block's make left
the block as it was, the patch came out byte-identical, both ECO rounds gave
the trial's figures (the second stopped once with DRT-1231 on the same pin
and routed clean after the 2-um reroute), ``7_eco.v`` and ``7_eco.def`` equal
the trial's, and the LEF and the four Liberty views equal the committed ones
(``cmp``), so the release run's ``rebuilt`` check can pass without an edit.
The ECO took 23 min for the first round and 33 min for the second. Its
sign-off ended:

.. code-block:: text

   SIGNOFF FAIL tsurugi_pss_eco1 (not signed off): 27 passed; failed: record; open: bench, coverage, mutants, gatesim

``rebuilt`` passed on the committed views, the four rows of the locked
testbench's misses matched, and ``record`` waits for a run with
``--record``. The own checks that follow were stopped before they ended, at
the end of the session's time; the trial's passed on the same layout.

Open
----

* The revision is not signed off: the locked testbench counts a search's
  occasions from CONFIG bits 3:0 alone, so it fails the two runs whose
  CONFIG sets bit 4, and with them ``gatesim``, ``coverage`` and
  ``mutants``. Those rows stand in ``signoff/pending``.
* ``record`` needs a run with ``--record``, which the revision's release
  run makes. Release 1.5 does not include the revision, and its release run
  did not build it.
* This trial started from release 1.4's block database. The release run
  must rebuild the block from synthesis and start the ECO from that.
