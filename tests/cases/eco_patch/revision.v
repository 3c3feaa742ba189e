// Revision's synthesized netlist: a second counter bit that the done flag reads, a new flag function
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
  wire carry;
  wire d_count1;
  wire q_count1;
  wire one;
  wire d_done;
  wire q_done;
  wire n_a;
  wire d_flag;
  wire q_flag;
  wire hold;
  wire d_hold;
  wire q_hold;
  wire d_gen;
  wire q_gen;
  XOR2xp5_ASAP7_75t_L _20_ (
    .A(in_a),
    .B(q_count0),
    .Y(d_count0)
  );
  DFFHQNx1_ASAP7_75t_L \count_reg[0]  (
    .CLK(clk),
    .D(d_count0),
    .QN(q_count0)
  );
  AND2x2_ASAP7_75t_L _21_ (
    .A(q_count0),
    .B(in_a),
    .Y(carry)
  );
  XNOR2xp5_ASAP7_75t_L _22_ (
    .A(q_count1),
    .B(carry),
    .Y(d_count1)
  );
  DFFHQNx1_ASAP7_75t_L \count_reg[1]  (
    .CLK(clk),
    .D(d_count1),
    .QN(q_count1)
  );
  TIEHIx1_ASAP7_75t_L _23_ (
    .H(one)
  );
  AND3x1_ASAP7_75t_L _24_ (
    .A(carry),
    .B(q_count1),
    .C(one),
    .Y(d_done)
  );
  DFFHQNx1_ASAP7_75t_L done_reg (
    .CLK(clk),
    .D(d_done),
    .QN(q_done)
  );
  INVx1_ASAP7_75t_L _25_ (
    .A(in_a),
    .Y(n_a)
  );
  NOR2xp33_ASAP7_75t_L _26_ (
    .A(n_a),
    .B(in_c),
    .Y(d_flag)
  );
  DFFHQNx1_ASAP7_75t_L flag_reg (
    .CLK(clk),
    .D(d_flag),
    .QN(q_flag)
  );
  INVx1_ASAP7_75t_L _27_ (
    .A(q_hold),
    .Y(hold)
  );
  NAND2xp5_ASAP7_75t_L _28_ (
    .A(in_a),
    .B(hold),
    .Y(d_hold)
  );
  DFFHQNx1_ASAP7_75t_L hold_reg (
    .CLK(clk),
    .D(d_hold),
    .QN(q_hold)
  );
  NOR2xp33_ASAP7_75t_L _29_ (
    .A(in_b),
    .B(in_b),
    .Y(d_gen)
  );
  DFFHQNx1_ASAP7_75t_L _205_ (
    .CLK(clk),
    .D(d_gen),
    .QN(q_gen)
  );
  NOR2xp33_ASAP7_75t_L _30_ (
    .A(q_done),
    .B(q_gen),
    .Y(out_y)
  );
endmodule
