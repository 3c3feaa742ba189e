// Probes on the macro enables and the root clock gates, bound by module name
// The lane count follows the design's (two, or three for the derivative).
`ifndef TSURUGI_PSS_LANES
`define TSURUGI_PSS_LANES 2
`endif

package activity_pkg;

  localparam int LANES = `TSURUGI_PSS_LANES;
  localparam int SLICES = 3;
  localparam int MACROS = 4 + LANES + SLICES;
  localparam int GATES = LANES + 3;

  localparam int RING = 0;
  localparam int BANK_0 = 1;
  localparam int BANK_1 = 2;
  localparam int ROOTS = 3;
  localparam int TRANSPOSE_0 = 4;
  localparam int SLICE_0 = TRANSPOSE_0 + LANES;

  // Names for messages, and the instance name parts that find each macro and gate
  string macro_name [MACROS];
  string macro_part [MACROS];
  string gate_name [GATES];
  string gate_part [GATES];

  function automatic void name_places();
    macro_name[RING] = "input ring";
    macro_part[RING] = "u_ring";
    for (int bank = 0; bank < 2; bank++) begin
      macro_name[BANK_0 + bank] = $sformatf("spectrum bank %0d", bank);
      macro_part[BANK_0 + bank] = $sformatf("u_bank_%0d", bank);
    end
    macro_name[ROOTS] = "root buffer";
    macro_part[ROOTS] = "u_roots";
    for (int lane = 0; lane < LANES; lane++) begin
      macro_name[TRANSPOSE_0 + lane] = $sformatf("transpose buffer of lane %0d", lane);
      macro_part[TRANSPOSE_0 + lane] = $sformatf("gen_lane[%0d]", lane);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      macro_name[SLICE_0 + slice] = $sformatf("accumulator slice %0d", slice);
      macro_part[SLICE_0 + slice] = $sformatf("gen_slice[%0d]", slice);
    end
    gate_name[0] = "front";
    gate_part[0] = "u_gate_front";
    for (int lane = 0; lane < LANES; lane++) begin
      gate_name[1 + lane] = $sformatf("lane %0d", lane);
      gate_part[1 + lane] = $sformatf("u_gate_lane[%0d]", lane);
    end
    gate_name[LANES + 1] = "accumulator";
    gate_part[LANES + 1] = "u_gate_accumulator";
    gate_name[LANES + 2] = "peak";
    gate_part[LANES + 2] = "u_gate_peak";
  endfunction

  // Set at a clock edge of the pin, cleared by the checker half a cycle later
  bit read_seen [MACROS];
  bit write_seen [MACROS];
  bit gate_seen [GATES];

  int macro_places [MACROS];
  int gate_places [GATES];
  string unplaced;

  function automatic bit holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The paths are matched by their parts, because the mutant runs simulate a flattened netlist
  // in which an instance path such as u_roots.u_memory.u_macro is one escaped name.
  function automatic int place_macro(input string path);
    if (macro_part[RING] == "")
      name_places();
    for (int i = 0; i < MACROS; i++)
      if (holds(path, macro_part[i])) begin
        macro_places[i]++;
        return i;
      end
    unplaced = path;
    return -1;
  endfunction

  function automatic int place_gate(input string path);
    if (macro_part[RING] == "")
      name_places();
    for (int i = 0; i < GATES; i++)
      if (holds(path, gate_part[i])) begin
        gate_places[i]++;
        return i;
      end
    unplaced = path;
    return -1;
  endfunction

endpackage

module activity_single_port_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index;

  initial index = activity_pkg::place_macro($sformatf("%m"));

  always @(posedge clk)
    if (index >= 0 && ce_in) begin
      if (we_in)
        activity_pkg::write_seen[index] = 1'b1;
      else
        activity_pkg::read_seen[index] = 1'b1;
    end

endmodule

module activity_two_port_probe (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  int index;

  initial index = activity_pkg::place_macro($sformatf("%m"));

  always @(posedge rclk)
    if (index >= 0 && ren_in)
      activity_pkg::read_seen[index] = 1'b1;

  always @(posedge wclk)
    if (index >= 0 && wen_in)
      activity_pkg::write_seen[index] = 1'b1;

endmodule

module activity_gate_probe (
  input logic GCLK
);

  int index;

  initial index = activity_pkg::place_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (index >= 0)
      activity_pkg::gate_seen[index] = 1'b1;

endmodule

bind fakeram_256x128 activity_single_port_probe u_activity (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 activity_single_port_probe u_activity (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x256 activity_single_port_probe u_activity (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 activity_two_port_probe u_activity (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind ICGx2_ASAP7_75t_L activity_gate_probe u_activity (.GCLK(GCLK));
