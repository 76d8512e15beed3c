module frm_top (clock, data, scan_in, result);
 input clock;
 input data;
 input scan_in;
 output result;
 wire scan_delayed;
 wire scan_buffered;

 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in),
    .Y(scan_buffered));
 HB1xp67_ASAP7_75t_R hold12 (.A(scan_buffered),
    .Y(scan_delayed));
 SDFHx1_ASAP7_75t_R scan_flop (.CLK(clock),
    .D(data),
    .QN(result),
    .SE(data),
    .SI(scan_delayed));
endmodule
