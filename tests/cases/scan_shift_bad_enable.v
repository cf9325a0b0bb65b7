// Partition netlist with one flop a chain, whose chain 23 flop has its scan enable tied low

module qdrc_channel (ck_core, phy_a_rclk, phy_b_rclk, scan_en, test_mode, scan_in, scan_out);
 input ck_core;
 input phy_a_rclk;
 input phy_b_rclk;
 input scan_en;
 input test_mode;
 input [27:0] scan_in;
 output [27:0] scan_out;

 SDFHx1_ASAP7_75t_R \chain0  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain2  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain3  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \chain4  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \chain5  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \chain6  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \chain7  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R \chain8  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R \chain9  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R \chain10  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R \chain11  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R \chain12  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R \chain13  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R \chain14  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R \chain15  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
 SDFHx1_ASAP7_75t_R \chain16  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(scan_out[16]));
 SDFHx1_ASAP7_75t_R \chain17  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(scan_out[17]));
 SDFHx1_ASAP7_75t_R \chain18  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(scan_out[18]));
 SDFHx1_ASAP7_75t_R \chain19  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(scan_out[19]));
 SDFHx1_ASAP7_75t_R \chain20  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[20]), .QN(scan_out[20]));
 SDFHx1_ASAP7_75t_R \chain21  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[21]), .QN(scan_out[21]));
 SDFHx1_ASAP7_75t_R \chain22  (.CLK(ck_core), .D(1'b0), .SE(scan_en), .SI(scan_in[22]), .QN(scan_out[22]));
 SDFHx1_ASAP7_75t_R \chain23  (.CLK(ck_core), .D(1'b0), .SE(1'b0), .SI(scan_in[23]), .QN(scan_out[23]));
 SDFHx1_ASAP7_75t_R \chain24  (.CLK(phy_a_rclk), .D(1'b0), .SE(scan_en), .SI(scan_in[24]), .QN(scan_out[24]));
 SDFHx1_ASAP7_75t_R \chain25  (.CLK(phy_a_rclk), .D(1'b0), .SE(scan_en), .SI(scan_in[25]), .QN(scan_out[25]));
 SDFHx1_ASAP7_75t_R \chain26  (.CLK(phy_b_rclk), .D(1'b0), .SE(scan_en), .SI(scan_in[26]), .QN(scan_out[26]));
 SDFHx1_ASAP7_75t_R \chain27  (.CLK(phy_b_rclk), .D(1'b0), .SE(scan_en), .SI(scan_in[27]), .QN(scan_out[27]));
endmodule
