Three-lane derivative: port-register branches and ECO wire estimates (trials)
=============================================================================

Run 3lane-ports tried the two fixes of release 1.4 on databases of release
run release-1.3, before the release run: the tree stage's port-register
branches on the derivative's scan database (``4_1_scan.odb``, byte-identical
in every run since 3lane-first-pass), and the ECO's wire estimates on its
final database (``6_final.odb`` with its extraction). Each trial ran at eight
threads (the ECO trial at six), in a build folder of its own, with the
derivative's settings given on the command line. The tree-stage trial's
scripts are those of the release commit ``9262320``; the ECO trial's
``eco.tcl`` differs from it only in that it stopped, where the release
commit's reports, if a buffer went onto a clock net (none did).

Cause
-----

In release 1.3 the tree stage balanced the port registers after the tree was
built (``flow/scripts/port_balance.tcl``). A late register moved a level up
the tree, onto a trunk net, where its clock slew passed the clocks check's
60 ps, and the ECO then had to put trunk buffers on clock nets after routing
and time them without wires. Three attempts inside the ECO left the port
registers at 31.9, 40.3 and 31.9 ps about the mean at SS. The fix is in the
tree stage, which now builds the port registers' clocks itself.

Tree stage
----------

With ``CTS_PORT_BRANCHES`` the 163 port registers leave their clock nets
before the tree is built (``flow/scripts/port_branches.tcl``), so that the
tree builder neither clusters nor balances them. Once the tree stands, every
group of up to eight port registers of one clock gate within 12 um gets a
BUFx4 branch buffer beside them, and each pass on placement estimates moves
the buffer's input to the net of that gate's tree that brings the group
closest to the mean arrival at SS, counting each um of tap wire as 0.1 ps.

The first trial stopped there. The peak unit's clock gate clocks port
registers alone (its 80 output registers), so the tree builder left it
beside the clk pin with no tree below it, and its twelve branches hung on
its output net 198 to 245 um away::

   Port branches slow: 163 port registers, -17.7 to +49.7 ps about the mean of 341.0 ps, 82 late by more than 15 ps
   Port branches fast: 163 port registers, -19.2 to +28.1 ps about the mean of 194.5 ps, 81 late by more than 15 ps
   Port branches: worst clock slew 42.2 ps at the port registers (result_select_reg[3]/CLK)

The gate's output came at 222.3 ps at SS, and the branch buffers' inputs at
293.5 to 298.7 ps: 75 ps went on the wire. In the second trial, the one that
the release commit holds, such a gate moves to the middle of its registers
before the tree is built, so that the tree brings its clock there, and its
branches hang on a chain of tree buffers (BUFx12) beside it. Each pass
lengthens or shortens the chain by the error over the measured stage delay::

   Clock gate u_stream_in.u_gate_peak.u_cell clocks port registers alone (80): moved to their middle
   Port chain of peak_clk, pass 1: -156.9 ps about the mean at SS with 0 stages of 15.0 ps, 10 now
   Port chain of peak_clk, pass 2: +80.0 ps about the mean at SS with 10 stages of 23.3 ps, 7 now
   Port chain of peak_clk, pass 3: +13.6 ps about the mean at SS with 7 stages of 23.6 ps, 6 now
   Port chain of peak_clk, pass 4: -9.1 ps about the mean at SS with 6 stages of 23.8 ps, 6 now
   Port branches slow: 163 port registers, -15.2 to +17.2 ps about the mean of 360.7 ps, 1 late by more than 15 ps
   Port branches fast: 163 port registers, -21.3 to +14.3 ps about the mean of 213.8 ps, 0 late by more than 15 ps
   Port branches: worst clock slew 29.4 ps at the port registers (result_select_reg[3]/CLK), 34.7 ps at all register clock pins

Against release 1.3's tree stage (``Port registers, balanced``: -14.1 to
+25.7 ps at SS, with late registers moved onto trunk nets), the spread is
-15.2 to +17.2 ps at SS and -21.3 to +14.3 ps at FF, and no port register
sits on a trunk net. The tree's mean at SS went from 364.3 to 360.7 ps and
its spread from 128.7 to 132.9 ps. After the stage's repair, setup at SS is
+11.6 ps (release 1.3: +16.5 ps) and hold at FF +15.0 ps (+14.9 ps), with
1,118 hold buffers (1,124). Branch taps still moved in the last pass (15 of
36), so the picks do not settle fully; the figures are those of the last
pass.

These are placement estimates. The release run gives the same three figures
after routing (the flow's extraction) and at sign-off.

ECO
---

The crash that release 1.3 met is kept here with its command and database.
On ``7_eco.odb`` of the derivative's release run release-1.3, read with the
flow's ``platform.tcl`` at four threads, this script stops OpenROAD with a
segmentation fault::

   set checkpoint 7_eco.odb
   source flow/scripts/platform.tcl
   foreach corner {slow fast} { read_spef -corner $corner $::env(FLOW_BUILD)/7_eco.spef }
   set ::clock_tree_built 1
   read_sdc $design_sdc
   set net [get_nets -of_objects [get_pins {u_peak.prefetch_value_reg\[3\]/D}]]
   est::estimate_parasitic_net $net

::

   Signal 11 received
    2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*)
    3# est::EstimateParasitics::parasiticNodeConnectPins(...)
    4# est::EstimateParasitics::estimateWireParasiticSteiner(sta::Pin const*, sta::Net const*, sta::SpefWriter*)

``est::set_parasitics_src placement`` ahead of the call changed nothing; the
same stack followed. With ``estimate_parasitics -placement`` ahead of
``read_spef`` the call returns, the SPEF's figures stand unchanged (hold at FF
+3.60 ps before and after the SPEF was read over the estimate, as without
it), and a hold repair in that session inserted 17 buffers with no EST-0027
warning: the nets that it changed were timed on Steiner estimates.

In the ECO stage that order met one more trap: ``repair_design`` stopped
with EST-0104 (inconsistent parasitics state) when the estimate came before
``global_route -start_incremental``, and also with no incremental route at
all. With the incremental route started first, then the estimate, then the
SPEF, both repairs ran (``ECO_WIRE_ESTIMATE``).

The ECO trial then ran the derivative's new ECO settings (``ECO_WIRE_ESTIMATE``
1, ``ECO_PORT_CLOCKS`` 0, one round) on release 1.3's ``6_final.odb``, whose
tree is still the old one::

   ECO start: setup 9.7 ps, hold -14.6 ps, 0 slew or capacitance misses
   [INFO RSZ-0046] Found 691 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   ECO: 1668 nets of new, resized or moved cells estimated again after legalization
   ECO repaired fast: setup worst 277.2 ps TNS 0.0 ps, hold worst 12.8 ps TNS 0.0 ps
   ECO: 0 buffers added on clock nets
   ECO: 864 cells new, resized or moved, 9530 cells beside them, 14035 nets to route again

RSZ-0032's count is not the number of cells that the hold repair adds: 864
cells were new, resized or moved before legalization against 39 reported
buffers, and in the release run the round printed 984 new cells against 17
reported (run release-1.4). Release 1.3's first round, which timed the
same layout's changes without wires, reported 1,034 and counted 1,077 new,
resized or moved cells. No clock net was touched. Detailed routing then stopped with DRT-1231 on
``gen_lane\[0\]...stage_1_operand_real_reg\[11\]/D``, and the stage's retry,
which took the escapes out of the cell's name, found no cell and took the
wires off every net. The trial was stopped in that routing, in its second iteration, to leave the
machine's memory to the release run; its routed
figures were not measured. The retry now looks the cell up by its printed
name first (commit ``6bbb32c``), which the database finds. The stage now
prints how many cells the repairs added, resized and moved.
