// Block's synthesized netlist with two generated-name registers of one function, _101_ and _102_
module tiny(clk, in_a, in_b, in_c, out_y);
  input clk;
  wire clk;
  input in_a;
  wire in_a;
  input in_b;
  wire in_b;
  input in_c;
  wire in_c;
  output out_y;
  wire out_y;
  wire d_count0;
  wire q_count0;
  wire d_done;
  wire q_done;
  wire n_a;
  wire d_flag;
  wire q_flag;
  wire d_hold;
  wire q_hold;
  wire d_gen;
  wire q_gen;
  wire q_twin;
  wire y;
  XOR2xp5_ASAP7_75t_L _10_ (
    .A(in_a),
    .B(q_count0),
    .Y(d_count0)
  );
  DFFHQNx1_ASAP7_75t_L \count_reg[0]  (
    .CLK(clk),
    .D(d_count0),
    .QN(q_count0)
  );
  AND2x2_ASAP7_75t_L _11_ (
    .A(q_count0),
    .B(in_b),
    .Y(d_done)
  );
  DFFHQNx1_ASAP7_75t_L done_reg (
    .CLK(clk),
    .D(d_done),
    .QN(q_done)
  );
  INVx1_ASAP7_75t_L _12_ (
    .A(in_a),
    .Y(n_a)
  );
  NAND2xp5_ASAP7_75t_L _13_ (
    .A(n_a),
    .B(in_c),
    .Y(d_flag)
  );
  DFFHQNx1_ASAP7_75t_L flag_reg (
    .CLK(clk),
    .D(d_flag),
    .QN(q_flag)
  );
  OR2x2_ASAP7_75t_L _14_ (
    .A(n_a),
    .B(q_hold),
    .Y(d_hold)
  );
  DFFHQNx1_ASAP7_75t_L hold_reg (
    .CLK(clk),
    .D(d_hold),
    .QN(q_hold)
  );
  INVx1_ASAP7_75t_L _15_ (
    .A(in_b),
    .Y(d_gen)
  );
  DFFHQNx1_ASAP7_75t_L _101_ (
    .CLK(clk),
    .D(d_gen),
    .QN(q_gen)
  );
  DFFHQNx1_ASAP7_75t_L _102_ (
    .CLK(clk),
    .D(d_gen),
    .QN(q_twin)
  );
  NOR2xp33_ASAP7_75t_L _16_ (
    .A(q_done),
    .B(q_gen),
    .Y(y)
  );
  assign out_y = y;
endmodule
