Floorplan
=========

TSURUGI-PSS is one rectangle, 1.4 times wider than tall, with every memory in
one row along the north edge and the lanes as horizontal bands below it. The
flow builds it from the synthesized netlist in three stages, each a script in
``flow/scripts``: ``floorplan.tcl`` sets the outline, the macro row, the pins,
the taps and the scan flops, ``pdn.tcl`` the power grid, and ``place.tcl`` the
placement. All figures on this page are from the two-lane netlist and are
printed again by each run into ``reports/`` of its build folder.

Outline
-------

The outline was sized at RTL freeze so that the frozen netlist's standard
cells and macros filled 54% of the core, and it has been fixed since: the
floorplan script takes the die and the core as constants, so that a later RTL
change can't move the outline. The cell area counts every flop at the area of
its scan twin (``SDFHx1`` in place of ``DFFHQNx1``), because the scan swap
follows the floorplan. The die is the core plus a margin of 2.16 um on every
side, which is a whole number of rows (0.27 um) and of M1 pitches (0.036 um),
so rows and tracks keep the kit's grid, and the script stops if the core is
not a whole number of rows and of site pairs. At freeze the die height ``h``
came from

.. math::

   (1.4\,h - 2m)(h - 2m) = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54}

with margin ``m``, with the core rounded to whole rows in height and to an
even number of sites in width. The die area, 39,485 um2, is the
specification's bound on it.

.. list-table::
   :header-rows: 1

   * - Item
     - At freeze (``10b7c59``)
     - Now (``f52b0dc``, run fourth-pass)
   * - Cell area with scan flops
     - 7,954 um2
     - 7,957 um2
   * - Macro area (nine macros at two lanes)
     - 12,452 um2
     - 12,452 um2
   * - Core
     - 230.796 x 163.620 um
     - 230.796 x 163.620 um
   * - Die
     - 235.116 x 167.940 um (1.400:1)
     - 235.116 x 167.940 um (1.400:1)
   * - Utilization at the floorplan
     - 54.0%
     - 54.0%

The 54% is set by the macro row more than by the cells. The row is 158.3 um of
macros and four channels of at least 16 um (see below), so the core must be at
least 222.3 um wide, and at 1.4:1 that is a core of about 35,000 um2, where
today's cells and macros fill 58%. At 54% each channel gains about 2 um over
its minimum, and the cells have 25,300 um2 outside the macros, a mean density
of 31%. That leaves room for the growth that repair, the clock tree and hold
buffers bring after placement (8 to 24% of cell area on this kit), and for the
half-density lane rows described below.

Macro row
---------

Every macro sits in one row along the north edge of the core, 84 um tall, the
height of the input ring and of the accumulator memories. The macros have all
their pins on one vertical edge in M4, so each is placed in R0 (pins west) or
MY (pins east) only, with its pins facing the channel that holds the logic on
them. Macros are found by master and instance name, never by coordinate. Each
column is stacked from the top edge of the core and aligned on its pin side.
``place_macro`` snaps the pins onto the M4 tracks, and the input ring is flush
with the west edge of the core, so no short row is left between a macro and
the core edge.

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Macro
     - Orientation
     - Origin (um)
   * - Input ring
     - ``u_ring.u_memory.u_macro``
     - ``fakeram_256x128``
     - MY
     - 2.160, 81.744
   * - Spectrum bank 0
     - ``u_spectrum.u_bank_0.u_macro``
     - ``fakeram_256x64``
     - R0
     - 36.616, 123.744
   * - Spectrum bank 1
     - ``u_spectrum.u_bank_1.u_macro``
     - ``fakeram_256x64``
     - R0
     - 36.616, 81.696
   * - Root buffer
     - ``u_roots.u_memory.u_macro``
     - ``fakeram_256x64``
     - MY
     - 53.336, 123.744
   * - Transpose buffer, lane 0
     - ``gen_lane[0].u_lane.u_transpose.u_macro``
     - ``fakeregfile_128x64``
     - MY
     - 61.696, 90.096
   * - Transpose buffer, lane 1
     - ``gen_lane[1].u_lane.u_transpose.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 87.830, 132.144
   * - Accumulator slice 0
     - ``u_accumulator.gen_slice[0].u_slice.u_memory.u_macro``
     - ``fakeram7_256x256``
     - MY
     - 96.190, 81.744
   * - Accumulator slice 1
     - ``u_accumulator.gen_slice[1].u_slice.u_memory.u_macro``
     - ``fakeram7_256x256``
     - R0
     - 148.784, 81.744
   * - Accumulator slice 2
     - ``u_accumulator.gen_slice[2].u_slice.u_memory.u_macro``
     - ``fakeram7_256x256``
     - MY
     - 182.034, 81.744

At three lanes the third transpose buffer goes under the second, pins west,
and the row keeps its order.

Channels
~~~~~~~~

A channel holds the registers and logic on the macro pins that face it. Rows
shorter than 14 um beside a macro get no taps, and rows are cut back 1 um from
every macro edge, so a channel is at least 16 um wide. The width left over
after four minimum channels is shared out by the number of signal pins facing
each channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - Facing pins
     - West edge (um)
     - Width (um)
   * - Front end, between the input ring and the spectrum banks
     - 542
     - 18.88
     - 17.74
   * - Lane, between the root buffer and the transpose buffers
     - 554
     - 70.06
     - 17.77
   * - Slice, between accumulator slices 0 and 1
     - 1,044
     - 129.44
     - 19.34
   * - Slice, between accumulator slice 2 and the east edge
     - 522
     - 215.28
     - 17.67

The pocket under the root buffer, west of the lane 0 transpose buffer, is
8.36 um wide. Its rows are shorter than 14 um and are removed.

Keep-outs
~~~~~~~~~

Rows are cut back 1 um from every macro edge, so no standard cell can be
placed within 1 um of a macro. The macros carry no halo of their own in the
database, because the grid generator then drops the via stacks of a strap
that passes within a halo of a neighbouring macro.

Pins
----

Pins are placed by port name on the edges of the plan, on M4 on the west and
east edges and on M5 on the south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - ``clk``, ``s_axis_*``
     - West
     - Below the macro row, beside the input register; ``s_axis_tdata`` in bit order
   * - ``m_axis_*``
     - East
     - Below the macro row, beside the peak unit; ``m_axis_tdata`` in bit order
   * - ``rst_n``, ``scan_en``
     - South
     - The westmost of nine equal slots, near the reset synchronizer
   * - ``scan_in[k]``, ``scan_out[k]``
     - South
     - Slot ``k + 1``, so both ends of a chain share one stretch of the edge

Taps
----

``TAPCELL_ASAP7_75t_R`` is placed every 25 um along each row and at both ends
of every row, so no cell is more than 12.5 um from a tap in its row.

Power grid
----------

The grid has M1 rails under the rows, each with an M2 rail over it, and M9
straps across the whole core. Signals keep M1 to M7; the M2 rails take one
M2 track on each row boundary. M8 carries no strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - M1
     - 0.018 um rails on every row boundary
     - Standard cell rows
   * - M2
     - 0.018 um rails over the M1 rails, joined to them by V1 cuts along
       their length
     - Standard cell rows
   * - M9
     - 1.6 um vertical straps, one of each net every 8 um, block pins
     - Whole core
   * - V2 to V8
     - stacks from each M9 strap to every M2 rail and every macro M4 rail of
       its net that it crosses
     - Whole core

The M9 pitch puts a strap of each net over even the 8.36 um register files.
The M2 rails follow the platform's own grid: in the first pass
(runs/first-pass.rst) the stacks landed on the M1 rails through M2 pads of
their own, which left those V1 cuts without an M2 end-cap, and the router put
signal V1 cuts on the next M2 track within 30 nm of their corners (83 markers
of V1.S.3); the second pass (runs/second-pass.rst) had none.

The rails and the macros' M4 rails reach M9 through stacked vias only, so
there are no straps on M5 to M8 anywhere. In the first two passes M8 straps
lay over the macros; a stack then stood only where a macro rail met an M8
strap of its own net, 6 of the 44 rails of each net in a register file, and
the macros' static drop reached 8.8% of the supply (run second-pass). Without
them every rail gets its stack. An M8 strap across the rows would cut every
rail of the other net beneath it off from M9. Each stack is two cuts wide to
leave most of the tracks under a strap free, and its cuts stand 114 nm apart,
because the default arrays break the spacing rules of V6 and V8. The kit
gives M8 and M9 no resistance, so the flow sets them to the extraction
rules' values. ``check_power_grid`` passes on VDD and VSS, and every macro
supply pin reaches the grid.

Scan flops
----------

After the floorplan every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the ``SDFHx``
of the same drive and threshold voltage, with the same instance name, and
its ``SE`` pin joins ``scan_en``. ``SDFH`` has only ``QN``, as ``DFFHQN``
has, so the function is unchanged. A flop with ``Q`` (``DFFHQx4``) would take
its data through an inverter and keep its output net. All 8,592 flops of the
two-lane netlist are scan flops. The chains are stitched after placement.

Lane register rows
------------------

Before global placement, ``slice_place.tcl`` places the datapath registers of
every lane in bit-sliced rows and fixes them. It finds the lanes and the units
``u_product``, ``u_pass_a``, ``u_twiddle`` and ``u_pass_b`` from the instance
names, and it takes each register's vector and bit from the name, for example
bit 7 of vector ``stage_0_butterfly_real`` in
``gen_lane[0].u_lane.u_pass_a.stage_0_butterfly_real_reg[7]``.

* The lanes share the band below the macro row, lane 0 on top, each
  ``1/LANES`` of its height.
* The units follow the data west to east, starting under the front-end
  channel. Each unit is as wide as its registers and the logic in their
  fan-in cones need at half density.
* Within a unit the vectors are sorted by pipeline depth, which is their
  distance in register stages from the vectors that the unit takes from
  outside, and are stacked from the top of the band.
* A vector is one row of bit slots, bit 0 at the west end. A vector wider
  than its unit folds into rows of equal bit ranges stacked one above the
  other. The slot pitch is the width of the widest drive of the flop
  (``SDFHx4``, so that repair can upsize a register in place) plus two sites.
* The registers are then moved to legal sites, clear of the taps, with the
  smallest largest shift from their slots.

.. list-table::
   :header-rows: 1

   * - Unit (each lane)
     - Vectors
     - Widest (bits)
     - Bits a row
     - Rows
     - Width (um)
   * - ``u_product``
     - 25
     - 22
     - 9
     - 40
     - 18.6
   * - ``u_pass_a``
     - 57
     - 52
     - 23
     - 76
     - 44.1
   * - ``u_twiddle``
     - 23
     - 25
     - 16
     - 33
     - 30.6
   * - ``u_pass_b``
     - 46
     - 48
     - 22
     - 67
     - 42.0

The script places 4,072 registers in two lanes. The largest distance of a
register from its slot is 0.702 um after the rows are legalized and
0.854 um at the end of placement, against the limit of 1 um. The placement
stage fails where a register lies more than 1 um from its slot.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.6, with one site of padding on each side of a cell. Tie cells are then
split so that each load has its own, ``repair_design`` fixes slew,
capacitance and fanout, and ``repair_timing`` repairs setup with the slow and
the fast corner loaded. Detailed placement legalizes the result and, since
repair can resize them, the lane registers too, which are fixed again after.

The functional constraints hold ``scan_en`` at 0, which hides its net from
repair. The case is lifted while ``repair_design`` builds the buffer tree of
its 8,600 loads.

Checks
------

``flow/scripts/check_floorplan.py`` holds the build to the targets of this
page: the die fixed at 235.116 x 167.940 um, utilization at the floorplan
within one point of 54%, aspect 1.4:1,
every macro in R0 or MY, on the manufacturing grid and in the north row, no
row or cell within 1 um of a macro, every port on its edge, straps on M8 and
M9 only, rails on M1 and M2, signal wires and routing settings on M1 to M7, every
flop a scan flop, eight scan ports each way, eight chains once they are
stitched, and every lane register within 1 um of its slot. It prints one line
an item and fails on any miss. ``check_floorplan.py --self-test`` runs it on
the bad cases in ``tests/cases/floorplan``, each of which must miss the items
that it names.

Three-lane derivative
---------------------

The derivative (``make TARGET-3lane``, build folder
``build/tsurugi_pss_3lane``) uses the same scripts with ``LANES`` at 3 and
the settings in ``flow/tsurugi_pss_3lane.mk``. Its floorplan follows the
block's: the same north row with the third transpose buffer under the second,
the same pins and grid, and three lane bands below the row. Its outline was
derived from its own netlist with the formula above (``FLOORPLAN_DIE =
derive``) and, at its RTL freeze after the first full pass, fixed at the die
that this gave (``FLOORPLAN_DIE = 251.748 179.820``), which rebuilds the same
floorplan database. ``check_floorplan.py`` holds the derivative to that
outline through the same setting. The figures below are from run
3lane-first-pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Three lanes
     - Two lanes
   * - Cell area with scan flops
     - 10,742 um2
     - 7,957 um2
   * - Macro area
     - 12,733 um2 (ten macros)
     - 12,452 um2 (nine macros)
   * - Core
     - 247.428 x 175.500 um
     - 230.796 x 163.620 um
   * - Die
     - 251.748 x 179.820 um (1.400:1), 45,269 um2
     - 235.116 x 167.940 um (1.400:1), 39,485 um2
   * - Utilization at the floorplan
     - 54.1%
     - 54.0%

The larger core widens every channel, since the macro row is the same
158.3 um. The width left after four minimum channels is shared by facing
pins as in the block.

.. list-table::
   :header-rows: 1

   * - Channel
     - Facing pins
     - West edge (um)
     - Width (um)
   * - Front end
     - 542
     - 18.88
     - 20.75
   * - Lane
     - 762
     - 73.07
     - 22.68
   * - Slice, between accumulator slices 0 and 1
     - 1,044
     - 137.36
     - 25.15
   * - Slice, at the east edge
     - 522
     - 229.01
     - 20.58

The macros keep the block's order and orientations. The row's bottom edge is
at y 93.600 um (``SPEC1``), and the transpose buffers stand at
(64.711, 102.000) um for lane 0 and at (95.751, 144.048) and
(95.751, 110.400) um for lanes 1 and 2.

``tapcell`` cuts the rows again with a halo of its own, and in the pocket
under the root buffer it left four rows of 4.32 um over which the grid drew a
stub of M9. The derivative's settings remove rows under 8 um after
``tapcell``, with their taps (``FLOORPLAN_SHORT_ROW_UM``). The channels' rows
of 13.7 um stay.

The south band holds three lanes of 107 rows (28.9 um) each, so each lane's
rows run longer than in the block. The lanes reach x 197 um of the 231 um
that the script allows, which leaves the south-east corner to the peak unit
and the result registers.

.. list-table::
   :header-rows: 1

   * - Unit (each lane)
     - Bits a row
     - Rows
     - Width (um)
   * - ``u_product``
     - 12
     - 36
     - 24.2
   * - ``u_pass_a``
     - 31
     - 61
     - 57.3
   * - ``u_twiddle``
     - 21
     - 27
     - 39.9
   * - ``u_pass_b``
     - 29
     - 52
     - 54.7

The script places 6,108 registers in three lanes, the worst 0.702 um from its
slot after the rows are legalized and after repair.

The grid is the block's. The M9 straps run 1.6 um wide, one of each net every
8 um, over the whole die and reach the M4 rails of all ten macros through via
stacks. M8 carries no strap, because straps there left a register file with
stacks on 6 of its 44 rails (see Power grid above).
