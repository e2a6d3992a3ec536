module intake_buffer
  import dcc_pkg::*;
(
  input                       clk,
  input                       rst,
  input                       scan_en,

  // own read lane
  input                       lane_valid,
  input  [255:0]              lane_data,
  input  [3:0]                lane_slot,
  input  [2:0]                lane_beat,
  input  [3:0]                lane_hdr,

  // beat written this cycle
  output                      beat_valid,
  output [3:0]                beat_slot,
  output [2:0]                beat_index,
  output                      beat_header_nonzero,

  // start of an encode
  input                       room,
  output                      start_ready,
  input                       start_valid,
  input  [3:0]                start_slot,

  // encoder input
  output                      enc_valid,
  output [32*LANES-1:0]       enc_pixels,
  output                      enc_last,
  input                       enc_ready,

  // block taken by the encoder
  output                      accept_valid,
  output [3:0]                accept_slot,

  // slot release
  input                       release_valid,
  input  [3:0]                release_slot,
  output                      release_ready,
  output reg                  slot_free_valid,
  output reg [3:0]            slot_free_slot
);

  localparam ROW_BEATS = 8 / LANES;
  localparam BLOCK_BEATS = 8 * ROW_BEATS;
  localparam BEAT_W = $clog2(BLOCK_BEATS);
  localparam [BEAT_W-1:0] LAST_BEAT = {BEAT_W{1'b1}};

  // slice entry register
  reg         entry_valid;
  reg [255:0] entry_data;
  reg [3:0]   entry_slot;
  reg [2:0]   entry_beat;
  reg         entry_header_nonzero;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= lane_valid;
    end
  end

  always @(posedge clk) begin
    entry_data <= lane_data;
    entry_slot <= lane_slot;
    entry_beat <= lane_beat;
    entry_header_nonzero <= |lane_hdr;
  end

  assign beat_valid = entry_valid;
  assign beat_slot = entry_slot;
  assign beat_index = entry_beat;
  assign beat_header_nonzero = entry_header_nonzero;

  // read sequencer
  reg              read_active;
  reg [3:0]        read_slot;
  reg [BEAT_W-1:0] read_beat;

  wire             stepping = read_active | start_valid;
  wire [3:0]       slot_now = read_active ? read_slot : start_slot;
  wire [2:0]       row_now = read_beat[BEAT_W-1 -: 3];
  wire             row_read;

  // stage 1 is the register file output, stage 2 the capture register
  reg              stage1_valid;
  reg              stage1_load;
  reg              stage1_first;
  reg              stage1_last;
  reg              stage2_valid;
  reg              stage2_first;
  reg              stage2_last;
  reg [255:0]      capture_data;

  // a block refused at its first beat is read again from beat 0, and the
  // reads already issued behind it are discarded
  wire abort = stage2_valid & stage2_first & ~enc_ready;
  wire finish = read_active & read_beat == LAST_BEAT;

  assign start_ready = ~read_active & room;

  always @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_beat <= {BEAT_W{1'b0}};
    end else if (abort) begin
      read_beat <= {BEAT_W{1'b0}};
    end else if (stepping) begin
      read_active <= ~finish;
      read_beat <= finish ? {BEAT_W{1'b0}} : read_beat + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (start_valid) begin
      read_slot <= start_slot;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= stepping & ~abort;
      stage2_valid <= stage1_valid & ~abort;
    end
  end

  always @(posedge clk) begin
    stage1_load <= row_read & ~abort;
    stage1_first <= read_beat == {BEAT_W{1'b0}};
    stage1_last <= read_beat == LAST_BEAT;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
  end

  // register file banks
  wire [255:0] read_data;
  wire [6:0]   write_address = {entry_slot, entry_beat};
  wire [6:0]   read_address = {slot_now, row_now};

  regfile_128x64 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(entry_valid),
    .waddr(write_address),
    .wdata(entry_data[63:0]),
    .ren(row_read),
    .raddr(read_address),
    .rdata(read_data[63:0])
  );

  regfile_128x64 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(entry_valid),
    .waddr(write_address),
    .wdata(entry_data[127:64]),
    .ren(row_read),
    .raddr(read_address),
    .rdata(read_data[127:64])
  );

  regfile_128x64 u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(entry_valid),
    .waddr(write_address),
    .wdata(entry_data[191:128]),
    .ren(row_read),
    .raddr(read_address),
    .rdata(read_data[191:128])
  );

  regfile_128x64 u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(entry_valid),
    .waddr(write_address),
    .wdata(entry_data[255:192]),
    .ren(row_read),
    .raddr(read_address),
    .rdata(read_data[255:192])
  );

  // capture register
  wire capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(stage1_load),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_data <= read_data;
  end

  // encoder input
  assign enc_valid = stage2_valid;
  assign enc_last = stage2_last;

  // at four lanes each row is read once and sent as two beats, left half first
  generate
    if (ROW_BEATS == 1) begin : gen_full_rows
      assign row_read = stepping;
      assign enc_pixels = capture_data;
    end else begin : gen_half_rows
      reg stage1_right;
      reg stage2_right;

      assign row_read = stepping & ~read_beat[0];

      always @(posedge clk) begin
        stage1_right <= read_beat[0];
        stage2_right <= stage1_right;
      end

      assign enc_pixels = stage2_right ? capture_data[255:128] : capture_data[127:0];
    end
  endgenerate

  assign accept_valid = stage2_valid & stage2_first & enc_ready;
  assign accept_slot = read_slot;

  // slot release at the edge of the last row read, ahead of a skipped slot
  wire read_done = read_active & row_read & row_now == 3'd7;

  assign release_ready = ~read_done;

  always @(posedge clk) begin
    if (rst) begin
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= read_done | release_valid;
    end
  end

  always @(posedge clk) begin
    slot_free_slot <= read_done ? read_slot : release_slot;
  end

endmodule
