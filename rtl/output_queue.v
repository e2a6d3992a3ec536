module output_queue
  import dcc_pkg::*;
(
  input                           clk,
  input                           rst,
  input                           scan_en,

  // block allocation at mode select
  input                           alloc_valid,
  input  [ADDR_W-1:0]             alloc_addr,
  input  [ID_W-1:0]               alloc_id,
  input                           alloc_ratio,
  input                           alloc_cancel,
  output reg [4:0]                used,

  // packed rows
  input                           row_valid,
  input  [255:0]                  row_data,
  input  [1:0]                    row_index,
  input                           row_last,

  // snoop compare
  output [OQ_BLOCKS-1:0]          entry_live,
  output [OQ_BLOCKS*ADDR_W-1:0]   entry_addr,
  input  [OQ_BLOCKS-1:0]          entry_match,

  // oldest block
  output                          head_ready,
  output                          head_cancelled,
  output                          head_match,
  output                          head_ratio,
  output [ID_W-1:0]               head_id,

  // row reads and release
  input                           read_valid,
  input  [1:0]                    read_row,
  input                           read_last,
  input                           pop,

  // own write lane
  output reg                      wr_valid,
  output reg [255:0]              wr_data,
  output reg [ADDR_W-1:0]         wr_addr,
  output reg [1:0]                wr_beat,
  output reg                      wr_last
);

  reg [OQ_BLOCKS-1:0] live;
  reg [OQ_BLOCKS-1:0] written;
  reg [OQ_BLOCKS-1:0] cancel;
  reg [OQ_BLOCKS-1:0] ratio;
  reg [3:0]           alloc_pointer;
  reg [3:0]           pack_pointer;
  reg [3:0]           head_pointer;
  reg [OQ_BLOCKS-1:0] head_select;

  wire [OQ_BLOCKS*ID_W-1:0] entry_id;

  localparam [OQ_BLOCKS-1:0] FIRST = {{(OQ_BLOCKS-1){1'b0}}, 1'b1};

  wire [OQ_BLOCKS-1:0] alloc_hit = alloc_valid ? FIRST << alloc_pointer : {OQ_BLOCKS{1'b0}};
  wire [OQ_BLOCKS-1:0] pack_hit = row_valid && row_last ? FIRST << pack_pointer : {OQ_BLOCKS{1'b0}};

  // block data, one gated register per slot
  genvar i;
  generate
    for (i = 0; i < OQ_BLOCKS; i = i + 1) begin : gen_entry
      wire             load_clk;
      reg [ADDR_W-1:0] addr;
      reg [ID_W-1:0]   id;

      clock_gate u_load_gate (
        .clk(clk),
        .enable(alloc_hit[i]),
        .test_enable(scan_en),
        .gclk(load_clk)
      );

      always @(posedge load_clk) begin
        addr <= alloc_addr;
        id <= alloc_id;
      end

      assign entry_addr[i*ADDR_W +: ADDR_W] = addr;
      assign entry_id[i*ID_W +: ID_W] = id;
    end
  endgenerate

  assign entry_live = live;

  // oldest block, selected by a one-hot pointer
  reg [ADDR_W-1:0] head_addr;
  reg [ID_W-1:0]   head_id_select;
  integer b;

  always @(*) begin
    head_addr = {ADDR_W{1'b0}};
    head_id_select = {ID_W{1'b0}};
    for (b = 0; b < OQ_BLOCKS; b = b + 1) begin
      head_addr = head_addr | (entry_addr[b*ADDR_W +: ADDR_W] & {ADDR_W{head_select[b]}});
      head_id_select = head_id_select | (entry_id[b*ID_W +: ID_W] & {ID_W{head_select[b]}});
    end
  end

  assign head_ready = |(head_select & live & written);
  assign head_cancelled = |(head_select & cancel);
  assign head_match = |(head_select & entry_match);
  assign head_ratio = |(head_select & ratio);
  assign head_id = head_id_select;

  // pointers
  always @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= 4'd0;
      pack_pointer <= 4'd0;
      head_pointer <= 4'd0;
      head_select <= FIRST;
      used <= 5'd0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (row_valid && row_last) begin
        pack_pointer <= pack_pointer + 4'd1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 4'd1;
        head_select <= {head_select[OQ_BLOCKS-2:0], head_select[OQ_BLOCKS-1]};
      end
      used <= used + {4'd0, alloc_valid} - {4'd0, pop};
    end
  end

  // rows may be packed before their block is allocated, so allocation
  // leaves the written flag alone
  always @(posedge clk) begin
    if (rst) begin
      live <= {OQ_BLOCKS{1'b0}};
      written <= {OQ_BLOCKS{1'b0}};
    end else begin
      for (b = 0; b < OQ_BLOCKS; b = b + 1) begin
        if (pop && head_select[b]) begin
          live[b] <= 1'b0;
          written[b] <= 1'b0;
        end
        if (alloc_hit[b]) begin
          live[b] <= 1'b1;
        end
        if (pack_hit[b]) begin
          written[b] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (b = 0; b < OQ_BLOCKS; b = b + 1) begin
      if (alloc_hit[b]) begin
        cancel[b] <= alloc_cancel;
        ratio[b] <= alloc_ratio;
      end else if (entry_match[b]) begin
        cancel[b] <= 1'b1;
      end
    end
  end

  // register file banks
  wire [255:0] read_data;
  wire [6:0]   write_address = {1'b0, pack_pointer, row_index};
  wire [6:0]   read_address = {1'b0, head_pointer, read_row};

  regfile_128x64 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(row_valid),
    .waddr(write_address),
    .wdata(row_data[63:0]),
    .ren(read_valid),
    .raddr(read_address),
    .rdata(read_data[63:0])
  );

  regfile_128x64 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(row_valid),
    .waddr(write_address),
    .wdata(row_data[127:64]),
    .ren(read_valid),
    .raddr(read_address),
    .rdata(read_data[127:64])
  );

  regfile_128x64 u_bank2 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(row_valid),
    .waddr(write_address),
    .wdata(row_data[191:128]),
    .ren(read_valid),
    .raddr(read_address),
    .rdata(read_data[191:128])
  );

  regfile_128x64 u_bank3 (
    .clk(clk),
    .scan_en(scan_en),
    .wen(row_valid),
    .waddr(write_address),
    .wdata(row_data[255:192]),
    .ren(read_valid),
    .raddr(read_address),
    .rdata(read_data[255:192])
  );

  // row tags travel beside the read, then the register file output register
  reg              side_valid;
  reg [ADDR_W-1:0] side_addr;
  reg [1:0]        side_beat;
  reg              side_last;

  always @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      side_valid <= read_valid;
      wr_valid <= side_valid;
    end
  end

  always @(posedge clk) begin
    side_addr <= head_addr;
    side_beat <= read_row;
    side_last <= read_last;
    wr_data <= read_data;
    wr_addr <= side_addr;
    wr_beat <= side_beat;
    wr_last <= side_last;
  end

endmodule
