module lbs_port (core_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a;
 wire b;

 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a));
 SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b));
 BUFx2_ASAP7_75t_R buffer0 (.A(b), .Y(scan_out[1]));
endmodule

module murcia_lbs (scan_clk,
    scan_en,
    scan_in,
    scan_out);
 input scan_clk;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;

 lbs_port u_port0 (.core_clk(scan_clk), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}), .scan_out({scan_out[1], scan_out[0]}));
 // chains 0 and 1 of u_port1 crossed onto top chains 3 and 2
 lbs_port u_port1 (.core_clk(scan_clk), .scan_en(scan_en), .scan_in({scan_in[2], scan_in[3]}), .scan_out({scan_out[2], scan_out[3]}));
 SDFHx1_ASAP7_75t_R g0 (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
endmodule
