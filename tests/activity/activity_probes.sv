// Probes on the macro enables and the root clock gates, bound by module name
package activity_pkg;

  localparam int MACROS = 9;
  localparam int GATES = 5;

  localparam int RING = 0;
  localparam int BANK_0 = 1;
  localparam int BANK_1 = 2;
  localparam int ROOTS = 3;
  localparam int TRANSPOSE_0 = 4;
  localparam int TRANSPOSE_1 = 5;
  localparam int SLICE_0 = 6;

  string macro_name [MACROS] = '{"input ring", "spectrum bank 0", "spectrum bank 1", "root buffer", "transpose buffer of lane 0",
                                 "transpose buffer of lane 1", "accumulator slice 0", "accumulator slice 1", "accumulator slice 2"};
  string gate_name [GATES] = '{"front", "lane 0", "lane 1", "accumulator", "peak"};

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
    string parts [MACROS] = '{"u_ring", "u_bank_0", "u_bank_1", "u_roots", "gen_lane[0]", "gen_lane[1]", "gen_slice[0]",
                              "gen_slice[1]", "gen_slice[2]"};
    for (int i = 0; i < MACROS; i++)
      if (holds(path, parts[i])) begin
        macro_places[i]++;
        return i;
      end
    unplaced = path;
    return -1;
  endfunction

  function automatic int place_gate(input string path);
    string parts [GATES] = '{"u_gate_front", "u_gate_lane[0]", "u_gate_lane[1]", "u_gate_accumulator", "u_gate_peak"};
    for (int i = 0; i < GATES; i++)
      if (holds(path, parts[i])) begin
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
