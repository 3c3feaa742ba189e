Functional ECO 1
================

The revision ``tsurugi_pss_eco1`` is the block's released layout with one
functional change: CONFIG bits 4:0 hold the occasion count minus one, so a
search has 1 to 32 occasions (specification, Occasion limit). It is made as an
ECO on the block's final database. The block is not laid out again, and the
block and the three-lane derivative keep the 16-occasion function.

Sources
-------

One RTL serves all three designs. The define ``TSURUGI_PSS_OCCASION_BITS``
sets the width of the parser's occasion count and field, and of the
sequencer's two occasion counters. It is 4 unless a design description sets
it, and ``designs/tsurugi_pss_eco1.json`` sets 5. With 4 bits the block's and
the derivative's synthesized netlists are byte-identical to release 1.4's,
which ``cmp`` shows in the release run.

Synthesis of the revision adds four registers and changes no name:

============================================= ========================================
register                                      unit
============================================= ========================================
``occasion_last_reg[4]``                      top, occasion field of the search
``u_stream_in.u_parser.occasion_reg[4]``      parser, occasion count
``u_sequencer.forward_occasion_reg[4]``       sequencer, forward transform occasion
``u_sequencer.correlation_occasion_reg[4]``   sequencer, correlation occasion
============================================= ========================================

The registers whose next state reads these bits (the parser's state and
closing logic, the sequencer's done and first/last flags) keep their names and
get new input logic.

Patch
-----

No tool computes a functional patch, so ``flow/scripts/eco_patch.py``
derives it from three netlists: the block's synthesized netlist, the
revision's synthesized netlist and the block's final netlist
(``7_eco.v``).

1. Registers are matched by name. The two registers that synthesis leaves
   with generated names are matched by the function of their input logic,
   and must match exactly one register each.
2. A register of the revision that the block lacks is added. A register is
   changed if its input logic reaches an added register, or if its next-state
   function differs from the block's in a random simulation of both netlists
   with the same values on registers, ports and macro outputs. The structure
   can't decide this, because ABC maps the flat netlist anew each time: about
   5,200 of the 8,638 registers have input logic of another structure in the
   revision with the same function. The simulation only sorts; sign-off's
   equivalence check proves the result.
3. The input logic of every changed or added register is copied from the
   revision's netlist, back to registers, ports, macro outputs and ties.
4. Every leaf must exist in the final netlist. A cone that reaches a register,
   port or macro pin that the final netlist lacks stops the script.
5. The old input logic of the changed registers is swept: a gate of the
   final netlist whose outputs no longer reach any load is removed, repeated
   until none is left.

The patch is written as ``build/tsurugi_pss_eco1/eco_patch.json`` with a
summary by register and unit. Its bad-input cases lie in
``tests/cases/eco_patch``.

Layout stage
------------

``make eco-eco1`` starts from the block's ``7_eco.odb``, which it rebuilds
first if needed, and writes the revision's ``7_eco.odb``, ``.v``, ``.def``,
``.spef``, ``.sdc`` and ``.gds`` in ``build/tsurugi_pss_eco1``. The stage,
``flow/scripts/eco_functional.tcl``:

1. applies the patch: new gates and nets, the changed registers' inputs
   reconnected, the swept gates removed;
2. adds each new register as a scan flop (``SDFHx1``) on the leaf clock net
   and scan enable of the register beside it in the same unit (for example
   ``occasion_last_reg[3]`` for ``occasion_last_reg[4]``);
3. puts each new flop on a chain of the fewest flops, after that chain's flop
   nearest to it. The chains hold 1,079 or 1,080 flops, so the four new flops
   go on four of the six short chains and the chains end within one flop of
   each other. The new registers sit where the strips of chains 2 and 3 meet,
   so most of them join a chain on another leaf clock net, with a lockup latch
   on each side (``scan_lockup_eco1_*``). No inverter is added, so flop ``j``
   of a chain still holds the bit shifted in inverted ``j`` times, and a chain
   whose length changes parity gets a new scan output driver (buffer for an
   even length, inverter for an odd one), as the scan stitch gives it;
4. places the new cells in free sites near their loads, with every cell of
   the start database locked;
5. times the changed nets on placement estimates and the rest on the block's
   extraction, then repairs setup at SS (12 ps margin) with the start cells'
   sizes held, and hold at FF (10 ps margin) with delay cells on every
   endpoint whose hold the patch changed, scan inputs included;
6. routes the changed nets incrementally, fills, and writes GDS;
7. extracts the routed layout and times every endpoint. A setup slack under
   10 ps at SS, a hold slack under 0, or a changed endpoint under 5 ps at FF
   starts a second round on that extraction, which mends hold to 7 ps and
   routes again.

An endpoint counts as changed when its hold slack at FF differs from the
start's by more than 0.05 ps, so a path of the block whose wires the ECO
routed again is held to the revision's bound too. Scan enable pins are left
out, since ``scan_en`` is a constant in both of sign-off's modes. The stage
keeps the changed nets off the base's extraction (``flow/scripts/spef_filter.py``
writes a copy without them), because an estimate of single nets on top of a
read SPEF stops the next repair with EST-0104.

When the router stops with DRT-1231 on a pin that has no access point left,
the nets of every cell within 2 um of that pin lose their wires and the
router starts again; the router's messages are read from a copy of the log
output.

This is an all-layer ECO. The base layout has no spare cells, so a metal-only
change can't be made on it. A base for one would need spare gates and flops
spread over the core after global placement (about 1% of the cells), their
inputs tied and the cells kept from repair.

Sign-off
--------

``signoff/tsurugi_pss_eco1.toml`` includes the revision's limits, which are
the block's under the revision's name. Its ``[frozen]`` table names the
block's final database as the start and keeps ports, pins, pin order, outline
and placement. It keeps the clock tree with the four new flops excepted, and
lists the swept cells, the replaced scan output drivers and the lockup
latches with their reason. ``equiv`` proves the final netlist
against the revision's synthesized netlist, and ``rtl`` proves it against the
revision's RTL.

The revision's bench runs the block's cases where CONFIG bit 4 is clear and
adds cases of its own in ``tests/cases/eco1``: a search of 32 occasions,
searches of more than 16 occasions whose accumulators saturate, and CONFIG
headers with bit 4 set and clear. The test of ignored header bits moves to
bits that stay ignored.

Targets
-------

================================================ ===================================
target                                           bound
================================================ ===================================
setup at SS, both modes                          at least +10 ps
hold, every mode and corner                      at least 0
hold at FF on new and changed paths, scan too    at least +5 ps
start cells moved                                none
LEF                                              the block's, but the cell name
port registers about their mean at SS            within 30 ps
scan chains                                      within one flop, every chain flushes
cycles a block                                   at most 6,144
================================================ ===================================

The views carry the cell name ``tsurugi_pss_eco1`` and lie in
``handoff/tsurugi_pss_eco1``.
