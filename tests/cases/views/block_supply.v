module block (clk,
    data_in,
    data_out,
    VSS,
    VDD);
 input clk;
 input data_in;
 output data_out;
 inout VSS;
 inout VDD;

 wire \u_stage/q ;

 DFFHQNx1_ASAP7_75t_R \u_stage/q_reg  (.CLK(clk),
    .D(data_in),
    .QN(\u_stage/q ),
    .VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R u_out (.A(\u_stage/q ),
    .Y(data_out),
    .VDD(VDD),
    .VSS(VSS));
 TAPCELL_ASAP7_75t_R TAP_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
