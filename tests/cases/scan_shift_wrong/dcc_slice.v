module dcc_slice (clk,
    rst,
    scan_en,
    scan_in,
    scan_out,
    disp_valid,
    disp_slot,
    disp_id,
    disp_addr,
    slot_free_valid,
    slot_free_slot,
    snp_valid,
    snp_addr,
    rpt_valid,
    rpt_kind,
    rpt_id,
    rpt_ratio,
    rd_in_valid,
    rd_in_data,
    rd_in_slot,
    rd_in_beat,
    rd_in_hdr,
    rd_out_valid,
    rd_out_data,
    rd_out_slot,
    rd_out_beat,
    rd_out_hdr,
    wr_in_valid,
    wr_in_data,
    wr_in_addr,
    wr_in_beat,
    wr_in_last,
    wr_out_valid,
    wr_out_data,
    wr_out_addr,
    wr_out_beat,
    wr_out_last,
    cr_in,
    cr_out);
 input clk;
 input rst;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;
 input disp_valid;
 input [3:0] disp_slot;
 input [10:0] disp_id;
 input [35:0] disp_addr;
 output slot_free_valid;
 output [3:0] slot_free_slot;
 input snp_valid;
 input [35:0] snp_addr;
 output rpt_valid;
 output [1:0] rpt_kind;
 output [10:0] rpt_id;
 output rpt_ratio;
 input [3:0] rd_in_valid;
 input [1023:0] rd_in_data;
 input [15:0] rd_in_slot;
 input [11:0] rd_in_beat;
 input [15:0] rd_in_hdr;
 output [2:0] rd_out_valid;
 output [767:0] rd_out_data;
 output [11:0] rd_out_slot;
 output [8:0] rd_out_beat;
 output [11:0] rd_out_hdr;
 input [2:0] wr_in_valid;
 input [767:0] wr_in_data;
 input [107:0] wr_in_addr;
 input [5:0] wr_in_beat;
 input [2:0] wr_in_last;
 output [3:0] wr_out_valid;
 output [1023:0] wr_out_data;
 output [143:0] wr_out_addr;
 output [7:0] wr_out_beat;
 output [3:0] wr_out_last;
 input [3:0] cr_in;
 output [2:0] cr_out;

 wire zero;
 wire clk_inverted;
 wire clk_gated;
 wire scan_enable;
 wire n00;
 wire n01;
 wire n50;
 wire n51;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q11;
 wire q20;
 wire q21;
 wire q22;
 wire q23;
 wire q30;
 wire q40;
 wire q41;
 wire q50;
 wire q51;
 wire q52;

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(scan_enable));

 // chain 0, three stages with a buffer and an inverter
 SDFHx1_ASAP7_75t_L f00 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q00));
 BUFx2_ASAP7_75t_L b00 (.A(q00),
    .Y(n00));
 SDFHx1_ASAP7_75t_L f01 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(n00),
    .QN(q01));
 INVx1_ASAP7_75t_L i01 (.A(q01),
    .Y(n01));
 SDFHx1_ASAP7_75t_L f02 (.CLK(clk),
    .D(zero),
    .SE(scan_enable),
    .SI(n01),
    .QN(q02));
 BUFx2_ASAP7_75t_L o0 (.A(q02),
    .Y(scan_out[0]));

 // chain 1, two stages and an inverting end
 SDFHx1_ASAP7_75t_L f10 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q10));
 SDFHx1_ASAP7_75t_L f11 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(q10),
    .QN(q11));
 INVx1_ASAP7_75t_L o1 (.A(q11),
    .Y(scan_out[1]));

 // chain 2, the third stage on the falling edge
 INVx1_ASAP7_75t_L clock_inverter (.A(clk),
    .Y(clk_inverted));
 SDFHx1_ASAP7_75t_L f20 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(q20));
 SDFHx1_ASAP7_75t_L f21 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(q20),
    .QN(q21));
 SDFHx1_ASAP7_75t_L f22 (.CLK(clk_inverted),
    .D(zero),
    .SE(scan_en),
    .SI(q21),
    .QN(q22));
 SDFHx1_ASAP7_75t_L f23 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(q22),
    .QN(q23));
 BUFx2_ASAP7_75t_L o2 (.A(q23),
    .Y(scan_out[2]));

 // chain 3, one stage
 SDFHx1_ASAP7_75t_L f30 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(q30));
 INVx1_ASAP7_75t_L o3 (.A(q30),
    .Y(scan_out[3]));

 // chain 4, the second stage behind a clock gate that is held off
 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(zero),
    .SE(zero),
    .GCLK(clk_gated));
 SDFHx1_ASAP7_75t_L f40 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(q40));
 SDFHx1_ASAP7_75t_L f41 (.CLK(clk_gated),
    .D(zero),
    .SE(scan_en),
    .SI(q40),
    .QN(q41));
 BUFx2_ASAP7_75t_L o4 (.A(q41),
    .Y(scan_out[4]));

 // chain 5, three stages with hold buffers
 SDFHx1_ASAP7_75t_L f50 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(q50));
 HB1xp67_ASAP7_75t_L h50 (.A(q50),
    .Y(n50));
 SDFHx1_ASAP7_75t_L f51 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(n50),
    .QN(q51));
 HB2xp67_ASAP7_75t_L h51 (.A(q51),
    .Y(n51));
 SDFHx1_ASAP7_75t_L f52 (.CLK(clk),
    .D(zero),
    .SE(scan_en),
    .SI(n51),
    .QN(q52));
 INVx1_ASAP7_75t_L o5 (.A(q52),
    .Y(scan_out[5]));
endmodule
