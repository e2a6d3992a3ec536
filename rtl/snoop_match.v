module snoop_match
  import dcc_pkg::*;
#(
  parameter TABLE_ENTRIES = 16,
  parameter ENCODE_ENTRIES = 4,
  parameter QUEUE_ENTRIES = 16
) (
  input                                clk,
  input                                rst,

  input                                snp_valid,
  input  [ADDR_W-1:0]                  snp_addr,

  // block table
  input  [TABLE_ENTRIES-1:0]           table_live,
  input  [TABLE_ENTRIES*ADDR_W-1:0]    table_addr,
  output [TABLE_ENTRIES-1:0]           table_match,

  // blocks inside the encoder
  input  [ENCODE_ENTRIES-1:0]          encode_live,
  input  [ENCODE_ENTRIES*ADDR_W-1:0]   encode_addr,
  output [ENCODE_ENTRIES-1:0]          encode_match,

  // output queue
  input  [QUEUE_ENTRIES-1:0]           queue_live,
  input  [QUEUE_ENTRIES*ADDR_W-1:0]    queue_addr,
  output [QUEUE_ENTRIES-1:0]           queue_match
);

  // the snoop register is kept three times, one copy for each group of
  // compares, to split its fan-out
  reg [2:0]        snoop_valid;
  reg [ADDR_W-1:0] snoop_table;
  reg [ADDR_W-1:0] snoop_encode;
  reg [ADDR_W-1:0] snoop_queue;

  always @(posedge clk) begin
    if (rst) begin
      snoop_valid <= 3'b000;
    end else begin
      snoop_valid <= {3{snp_valid}};
    end
  end

  always @(posedge clk) begin
    snoop_table <= snp_addr;
    snoop_encode <= snp_addr;
    snoop_queue <= snp_addr;
  end

  genvar i;
  generate
    for (i = 0; i < TABLE_ENTRIES; i = i + 1) begin : gen_table
      assign table_match[i] = snoop_valid[0] & table_live[i] & (table_addr[i*ADDR_W +: ADDR_W] == snoop_table);
    end

    for (i = 0; i < ENCODE_ENTRIES; i = i + 1) begin : gen_encode
      assign encode_match[i] = snoop_valid[1] & encode_live[i] & (encode_addr[i*ADDR_W +: ADDR_W] == snoop_encode);
    end

    for (i = 0; i < QUEUE_ENTRIES; i = i + 1) begin : gen_queue
      assign queue_match[i] = snoop_valid[2] & queue_live[i] & (queue_addr[i*ADDR_W +: ADDR_W] == snoop_queue);
    end
  endgenerate

endmodule
