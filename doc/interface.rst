TSURUGI-PSS interface
=====================

This is what a user of the block sees at its ports. Packet formats, number
formats and the meaning of the results are in the specification. Every
statement here is checked by the top-level testbench.

Ports
-----

================= === ===== ===== =============================================
port              dir width edge  function
================= === ===== ===== =============================================
``clk``           in  1     west  core clock, 943 ps; also the scan shift clock
``rst_n``         in  1     south reset, active low, asynchronous at the pin
``s_axis_tdata``  in  64    west  sample and configuration beats
``s_axis_tvalid`` in  1     west  beat valid
``s_axis_tlast``  in  1     west  last beat of a packet
``s_axis_tready`` out 1     west  the block accepts a beat
``m_axis_tdata``  out 64    east  result beat
``m_axis_tvalid`` out 1     east  result valid
``m_axis_tlast``  out 1     east  last (21st) beat of a report
``m_axis_tready`` in  1     east  the sink accepts a result
``scan_en``       in  1     south scan shift enable, 0 in functional mode
``scan_in``       in  8     south scan chain inputs
``scan_out``      out 8     south scan chain outputs
================= === ===== ===== =============================================

Both streams follow AXI4-Stream. A beat is transferred at a rising edge of
``clk`` where ``tvalid`` and ``tready`` are both high. ``scan_en`` must be 0 in
functional mode. In the RTL ``scan_out`` is tied low and the chains exist only
in the netlist after scan insertion.

Sample port
-----------

``s_axis_tready`` comes from a register, so it changes only after a clock
edge. The block captures ``tdata``, ``tvalid`` and ``tlast`` in a register at
every edge and keeps up to two accepted beats in a skid buffer, so it can
lower ``tready`` one cycle late without losing a beat. The port takes one beat
per cycle while nothing holds it off.

``s_axis_tready`` is high whenever the block is idle. It is low while reset
is asserted inside and while the skid buffer is full. The parser stops taking
beats only in the cases below, each of which ends without more input. The
first two stop only the pairs that a SAMPLES packet writes into the ring. While
one beat waits and none arrives, ``s_axis_tready`` can rise every other cycle,
so a held-off port still accepts up to two beats, which the parser takes when
the hold-off ends.

================================== ==================================================================
condition                          ends when
================================== ==================================================================
input ring full                    lane 0 has read a window
lane 0 reads a window (512 cycles) the two forward slots of a period end
padding a short SAMPLES packet     640 pairs are in the ring
draining before CONFIG or ROOTS    every correlation in flight has been accumulated
report pending                     the sink has accepted the report's last beat (``s_axis_tready``
                                   rises at the second edge after the one that accepts it)
================================== ==================================================================

Result port
-----------

``m_axis_tvalid`` and ``m_axis_tdata`` come from the output register.
``m_axis_tready`` drives that register's load enable through one multiplexer,
so a beat that is accepted at an edge is replaced by the next one at the same
edge, and once its first beat is valid, the report's 21 beats leave back to
back while the sink is ready. Once ``m_axis_tvalid``
is high it stays high, with ``tdata`` and ``tlast`` unchanged, until the beat
is accepted, except when reset is asserted inside.

A report is 21 beats in the order of the specification, and each beat is sent
exactly once. The block holds the report, and the sample port stays held off,
for as long as the sink holds ``m_axis_tready`` low.

Requests that meet
------------------

=========================================== ===================================================================================
case                                        outcome
=========================================== ===================================================================================
CONFIG or ROOTS header during a search      the search ends without a report, the pipeline drains, then the packet takes effect
SAMPLES packet outside a search             dropped through ``tlast``, the port stays ready
SAMPLES packet shorter than 640 pairs       padded with zero pairs
SAMPLES packet longer than 640 pairs        pairs past the 640th are dropped, the report waits for its ``tlast``
payload beat where a header is expected     dropped
unknown header type                         the packet is dropped through ``tlast``
sink holds ``m_axis_tready`` low            the report waits, the sample port stays held off, the next search waits
two updates of one accumulator word         merged into one read-modify-write, never lost
equal peak values at two delays             the smaller delay is reported
read and masked write of one transpose word cannot occur at the fixed pass lag, the lane asserts it
=========================================== ===================================================================================

Reset
-----

``rst_n`` is synchronized by two flops, so the internal reset asserts at the
second rising edge after ``rst_n`` is low and deasserts at the second rising
edge after ``rst_n`` is high. While it is asserted, ``s_axis_tready`` and
``m_axis_tvalid`` are low, so no transfer completes at the edge where reset
takes effect. ``rst_n`` must stay low for at least four cycles.

Reset clears every packet, search and report in progress. A report cut by
reset ends without ``tlast`` and is not resumed. Beats accepted at or after
the fall of ``rst_n`` and before the internal reset asserts are lost. After
reset the parser expects a header, so the rest of a packet that the source
keeps sending is dropped. The root buffer is not cleared, and the roots loaded
before reset stay in use. The first beat may be offered in the first cycle
after ``rst_n`` rises. ``s_axis_tready`` rises at the edge where the internal
reset deasserts, the second rising edge after ``rst_n`` is high, so that beat
is accepted at the third.

Timing at the ports
-------------------

Inputs are registered at the port and outputs come from registers, except as
the result port describes. The sample stream has 420 ps outside the block in
both directions, the result stream 380 ps, counted from the mean clock
arrival at the registers. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF.

Throughput and power
--------------------

With its two lanes the block takes 22 slots and one cycle, 5,633 cycles, per
block of 128 new pairs, which at 943 ps is 5.3 us against 33.3 us at the
3.84 Msps line rate. Built with three lanes it would take 3,841 cycles.
A search of ``N`` occasions takes ``4N`` blocks. With no packet after a report
every clock gate closes, and only the input register, the skid buffer and the
wake-up logic stay clocked.
