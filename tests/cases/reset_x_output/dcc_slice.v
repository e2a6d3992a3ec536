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
 wire running;
 wire report_next;
 wire report_qn;
 wire free_qn;

 TIELOx1_ASAP7_75t_L tie (.L(zero));

 // rpt_valid is reset
 INVx1_ASAP7_75t_L reset_inverter (.A(rst),
    .Y(running));
 AND2x2_ASAP7_75t_L report_gate (.A(running),
    .B(snp_valid),
    .Y(report_next));
 SDFHx1_ASAP7_75t_L report_reg (.CLK(clk),
    .D(report_next),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(report_qn));
 INVx1_ASAP7_75t_L report_out (.A(report_qn),
    .Y(rpt_valid));

 // slot_free_valid toggles from an unknown start without a reset
 SDFHx1_ASAP7_75t_L free_reg (.CLK(clk),
    .D(free_qn),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(free_qn));
 INVx1_ASAP7_75t_L free_out (.A(free_qn),
    .Y(slot_free_valid));

 // cr_out[1] is left undriven
 assign rd_out_valid[0] = zero;
 assign rd_out_valid[1] = zero;
 assign rd_out_valid[2] = zero;
 assign wr_out_valid[0] = zero;
 assign wr_out_valid[1] = zero;
 assign wr_out_valid[2] = zero;
 assign wr_out_valid[3] = zero;
 assign cr_out[0] = zero;
 assign cr_out[2] = zero;
endmodule
