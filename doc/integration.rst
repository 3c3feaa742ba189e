TSURUGI-PSS integration notes
=============================

TSURUGI-PSS is delivered as one flat ASAP7 hard macro with its abstract LEF,
Liberty timing models at SS and FF, the Verilog netlist, SPEF and the SDC of
each mode. ``make views`` writes them into ``build/tsurugi_pss/views``. This
page lists what the chip level must provide and what it can rely on.

Clock
-----

``clk`` is the only clock. It runs at 943 ps in functional mode and at 10 ns
for scan shift, on the same pin at the west edge. The block's own tree starts
at the root clock gates beside the pin, so the chip-level tree should end at
the pin with a driver no stronger than ``BUFx4_ASAP7_75t_L``, which is what
the block was timed with. Port budgets count from the mean clock arrival at
the block's registers, and the Liberty models carry that latency in their
arcs.

Reset
-----

``rst_n`` is asynchronous at the pin and enters a two-flop synchronizer, so
it needs no timing at the chip level beyond a bound of one clock period. It
must be held low for at least four clock cycles with the clock running. The
internal reset asserts two edges after ``rst_n`` falls, and both stream ports
are closed while it is asserted.

Ports and budgets
-----------------

========================== ============ ===================================
ports                      edge         budget outside the block
========================== ============ ===================================
``s_axis_*``, ``clk``      west         420 ps in both directions
``m_axis_*``               east         380 ps in both directions
``rst_n``, ``scan_*``      south        30% of the period
========================== ============ ===================================

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF. Two ports do not come straight from a register.
``m_axis_tready`` steers the result-port registers through one multiplexer,
because an AXI4-Stream source must advance in the cycle of the handshake.
``s_axis_tready`` and ``m_axis_tvalid`` pass an AND gate with the synchronized
reset.

Test
----

``scan_en`` selects scan shift and opens every clock gate. It is held at 0 in
functional mode and at 1 in shift mode, and it is not timed at speed, so the
chip level must keep it static in functional mode. The block has eight scan
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Capture uses the
functional clock with ``scan_en`` low.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on vertical M9 straps 1.6 um
wide, one of each net every 8 um, which are its supply pins and which the
chip-level grid joins from above. M8 holds only the pads of the via stacks
under them; the abstract LEF blocks M1 to M9 over the whole block. Signals use M1 to M7 only. The static
IR-drop limit is 3% per rail inside the block, so the chip level keeps its
own share of the drop apart from it.

The detector idles for most of each search period. Once a report has left
and no packet follows, every clock gate closes and only the input register,
the skid buffer and the wake-up control stay clocked. A header wakes the
block in one cycle, so the host needs no wake-up protocol.
