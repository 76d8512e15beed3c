// ---------------------------------------------------------------------------
// frm_scan_cells.sv    Scan flop models with a clock-to-output delay
// ---------------------------------------------------------------------------

// The kit's flop models switch QN in the time step of their clock edge. In
// a zero-delay clock tree a flop on a deeper branch would then take its
// neighbour's new bit, so the netlist copy for the shift simulation names
// these wrappers, which add 50 ps to QN of the kit's own model.

`timescale 1ns/1ps

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFHx1_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFHx2_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFHx3_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFHx4_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFLx1_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFLx1_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFLx2_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFLx2_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFLx3_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFLx3_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule

module SDFLx4_delayed (output QN, input D, input SE, input SI, input CLK);
    wire captured;
    SDFLx4_ASAP7_75t_R u_cell (.QN(captured), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = captured;
endmodule
