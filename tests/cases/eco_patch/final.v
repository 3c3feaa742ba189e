// Block's final netlist: scan flops, clock, hold and port buffers and a tap cell
module tiny (clk,
    in_a,
    in_b,
    in_c,
    out_y,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input in_a;
 input in_b;
 input in_c;
 output out_y;
 input scan_en;
 input scan_in;
 output scan_out;

 wire clknet_0_clk;
 wire d_count0;
 wire q_count0;
 wire d_done_pre;
 wire d_done;
 wire q_done;
 wire n_a;
 wire in_c_buffered;
 wire d_flag;
 wire q_flag;
 wire d_hold;
 wire q_hold;
 wire d_gen;
 wire q_gen;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 XOR2xp5_ASAP7_75t_L _10_ (.A(in_a),
    .B(q_count0),
    .Y(d_count0));
 SDFHx1_ASAP7_75t_L \count_reg[0]  (.CLK(clknet_0_clk),
    .QN(q_count0),
    .D(d_count0),
    .SE(scan_en),
    .SI(scan_in));
 AND2x2_ASAP7_75t_L _11_ (.A(q_count0),
    .B(in_b),
    .Y(d_done_pre));
 BUFx2_ASAP7_75t_L hold1 (.A(d_done_pre),
    .Y(d_done));
 SDFHx1_ASAP7_75t_L done_reg (.CLK(clknet_0_clk),
    .QN(q_done),
    .D(d_done),
    .SE(scan_en),
    .SI(q_count0));
 INVx1_ASAP7_75t_L _12_ (.A(in_a),
    .Y(n_a));
 BUFx2_ASAP7_75t_L input1 (.A(in_c),
    .Y(in_c_buffered));
 NAND2xp5_ASAP7_75t_L _13_ (.A(n_a),
    .B(in_c_buffered),
    .Y(d_flag));
 SDFHx1_ASAP7_75t_L flag_reg (.CLK(clknet_0_clk),
    .QN(q_flag),
    .D(d_flag),
    .SE(scan_en),
    .SI(q_done));
 OR2x2_ASAP7_75t_L _14_ (.A(n_a),
    .B(q_hold),
    .Y(d_hold));
 SDFHx1_ASAP7_75t_L hold_reg (.CLK(clknet_0_clk),
    .QN(q_hold),
    .D(d_hold),
    .SE(scan_en),
    .SI(q_flag));
 INVx1_ASAP7_75t_L _15_ (.A(in_b),
    .Y(d_gen));
 SDFHx1_ASAP7_75t_L _101_ (.CLK(clknet_0_clk),
    .QN(q_gen),
    .D(d_gen),
    .SE(scan_en),
    .SI(q_hold));
 NOR2xp33_ASAP7_75t_L _16_ (.A(q_done),
    .B(q_gen),
    .Y(out_y));
 BUFx2_ASAP7_75t_L scanbuf (.A(q_gen),
    .Y(scan_out));
endmodule
