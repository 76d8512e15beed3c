module frm_top (clock, data, scan_in, scan_out);
 input clock;
 input data;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire data_buffered;
 wire first_out;
 wire inverted;
 wire third_out;
 wire loose_in;
 wire loose_out;

 BUFx2_ASAP7_75t_R data_buffer (.A(data),
    .Y(data_buffered));
 SDFHx1_ASAP7_75t_SL first_flop (.CLK(clock),
    .D(data_buffered),
    .QN(first_out),
    .SE(data_buffered),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_SL chain_inverter (.A(first_out),
    .Y(inverted));
 SDFHx1_ASAP7_75t_SL second_flop (.CLK(clock),
    .D(data_buffered),
    .QN(scan_out[0]),
    .SE(data_buffered),
    .SI(inverted));
 SDFHx1_ASAP7_75t_SL third_flop (.CLK(clock),
    .D(data_buffered),
    .QN(third_out),
    .SE(data_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL loose_flop (.CLK(clock),
    .D(data_buffered),
    .QN(loose_out),
    .SE(data_buffered),
    .SI(loose_in));
 BUFx2_ASAP7_75t_R extra_buffer (.A(loose_out),
    .Y(loose_in));
endmodule
