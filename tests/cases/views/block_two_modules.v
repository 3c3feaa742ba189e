module stage (d,
    q);
 input d;
 output q;

 BUFx2_ASAP7_75t_R u_buffer (.A(d),
    .Y(q));
endmodule
module block (data_in,
    data_out);
 input data_in;
 output data_out;

 stage u_stage (.d(data_in),
    .q(data_out));
endmodule
