module block_table
  import dcc_pkg::*;
(
  input                        clk,
  input                        rst,
  input                        scan_en,

  // dispatch
  input                        disp_valid,
  input  [3:0]                 disp_slot,
  input  [ID_W-1:0]            disp_id,
  input  [ADDR_W-1:0]          disp_addr,

  // intake writes
  input                        beat_valid,
  input  [3:0]                 beat_slot,
  input  [2:0]                 beat_index,
  input                        beat_header_nonzero,

  // snoop compare
  output [SLOTS-1:0]           entry_live,
  output [SLOTS*ADDR_W-1:0]    entry_addr,
  input  [SLOTS-1:0]           entry_match,

  // start of an encode
  input                        start_ready,
  output                       start_valid,
  output [3:0]                 start_slot,

  // skip or drop without encoding
  input                        report_ready,
  output                       report_valid,
  output                       report_drop,
  output [ID_W-1:0]            report_id,
  input                        release_ready,
  output                       release_valid,
  output [3:0]                 release_slot,

  // block taken by the encoder
  input                        accept_valid,
  input  [3:0]                 accept_slot,
  output [ADDR_W-1:0]          accept_addr,
  output [ID_W-1:0]            accept_id,
  output                       accept_cancel
);

  reg  [SLOTS-1:0]        live;
  reg  [SLOTS-1:0]        cancel;
  reg  [SLOTS-1:0]        header_bad;
  reg  [7:0]              beats [0:SLOTS-1];
  wire [SLOTS*ID_W-1:0]   entry_id;

  reg  [3:0]              ready_slots [0:SLOTS-1];
  reg  [3:0]              ready_head;
  reg  [3:0]              ready_tail;
  reg  [4:0]              ready_count;
  reg  [3:0]              head_slot;

  localparam [SLOTS-1:0] FIRST = {{(SLOTS-1){1'b0}}, 1'b1};

  wire [SLOTS-1:0] dispatch_hit = disp_valid ? FIRST << disp_slot : {SLOTS{1'b0}};
  wire [SLOTS-1:0] beat_hit = beat_valid ? FIRST << beat_slot : {SLOTS{1'b0}};

  // dispatch data, one gated register per slot
  genvar i;
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : gen_entry
      wire             load_clk;
      reg [ADDR_W-1:0] addr;
      reg [ID_W-1:0]   id;

      clock_gate u_load_gate (
        .clk(clk),
        .enable(dispatch_hit[i]),
        .test_enable(scan_en),
        .gclk(load_clk)
      );

      always @(posedge load_clk) begin
        addr <= disp_addr;
        id <= disp_id;
      end

      assign entry_addr[i*ADDR_W +: ADDR_W] = addr;
      assign entry_id[i*ID_W +: ID_W] = id;
    end
  endgenerate

  assign entry_live = live;

  // completion of a slot
  wire [7:0]       beat_bit = 8'd1 << beat_index;
  wire [SLOTS-1:0] complete_hit;

  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : gen_complete
      assign complete_hit[i] = beat_hit[i] & (&(beats[i] | beat_bit));
    end
  endgenerate

  // registered before the ready queue, to keep the slot decode off its controls
  reg       complete;
  reg [3:0] complete_slot;

  always @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= |complete_hit;
    end
  end

  always @(posedge clk) begin
    complete_slot <= beat_slot;
  end

  // ready queue head
  wire       head_valid = ready_count != 5'd0;
  wire       head_flagged = cancel[head_slot] | header_bad[head_slot];

  assign start_valid = head_valid & ~head_flagged & start_ready;
  assign start_slot = head_slot;

  wire flagged_go = head_valid & head_flagged & report_ready & release_ready;

  assign report_valid = flagged_go;
  assign report_drop = cancel[head_slot] | entry_match[head_slot];
  assign report_id = entry_id[head_slot*ID_W +: ID_W];
  assign release_valid = flagged_go;
  assign release_slot = head_slot;

  wire ready_pop = start_valid | flagged_go;
  wire [SLOTS-1:0] clear_hit = (accept_valid ? FIRST << accept_slot : {SLOTS{1'b0}}) |
                               (flagged_go ? FIRST << head_slot : {SLOTS{1'b0}});

  always @(posedge clk) begin
    if (rst) begin
      ready_head <= 4'd0;
      ready_tail <= 4'd0;
      ready_count <= 5'd0;
    end else begin
      if (complete) begin
        ready_tail <= ready_tail + 4'd1;
      end
      if (ready_pop) begin
        ready_head <= ready_head + 4'd1;
      end
      if (complete && !ready_pop) begin
        ready_count <= ready_count + 5'd1;
      end else if (!complete && ready_pop) begin
        ready_count <= ready_count - 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (complete) begin
      ready_slots[ready_tail] <= complete_slot;
    end
  end

  // the head slot has its own register, to keep the queue read off the path
  // to the intake read address
  wire [3:0] second_slot = ready_slots[ready_head + 4'd1];
  wire       bypass = complete & (ready_pop ? ready_count == 5'd1 : ready_count == 5'd0);

  always @(posedge clk) begin
    if (bypass) begin
      head_slot <= complete_slot;
    end else if (ready_pop) begin
      head_slot <= second_slot;
    end
  end

  // accepted block leaves with any cancel seen this cycle
  assign accept_addr = entry_addr[accept_slot*ADDR_W +: ADDR_W];
  assign accept_id = entry_id[accept_slot*ID_W +: ID_W];
  assign accept_cancel = cancel[accept_slot] | entry_match[accept_slot];

  // per-slot state
  integer s;
  always @(posedge clk) begin
    if (rst) begin
      live <= {SLOTS{1'b0}};
    end else begin
      for (s = 0; s < SLOTS; s = s + 1) begin
        if (clear_hit[s]) begin
          live[s] <= 1'b0;
        end
        if (dispatch_hit[s]) begin
          live[s] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < SLOTS; s = s + 1) begin
      if (dispatch_hit[s]) begin
        cancel[s] <= 1'b0;
        header_bad[s] <= 1'b0;
        beats[s] <= 8'd0;
      end else begin
        if (entry_match[s]) begin
          cancel[s] <= 1'b1;
        end
        if (beat_hit[s]) begin
          beats[s] <= beats[s] | beat_bit;
          header_bad[s] <= header_bad[s] | beat_header_nonzero;
        end
      end
    end
  end

endmodule
