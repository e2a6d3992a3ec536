module encode_queue
  import dcc_pkg::*;
#(
  parameter DEPTH = 2
) (
  input                        clk,
  input                        rst,
  input                        scan_en,

  // block taken by the encoder
  input                        push_valid,
  input  [ADDR_W-1:0]          push_addr,
  input  [ID_W-1:0]            push_id,
  input                        push_cancel,

  // mode select result, one per block in order
  input                        pop_valid,
  output [ADDR_W-1:0]          head_addr,
  output [ID_W-1:0]            head_id,
  output                       head_cancel,

  // snoop compare
  output [DEPTH-1:0]           entry_live,
  output [DEPTH*ADDR_W-1:0]    entry_addr,
  input  [DEPTH-1:0]           entry_match,

  // room for one more block, counting output queue slots
  input  [4:0]                 queue_used,
  output                       room
);

  localparam POINTER_W = $clog2(DEPTH);

  reg [DEPTH-1:0]     live;
  reg [DEPTH-1:0]     cancel;
  reg [POINTER_W-1:0] head;
  reg [POINTER_W-1:0] tail;
  reg [POINTER_W:0]   count;

  wire [DEPTH*ID_W-1:0] entry_id;

  localparam [DEPTH-1:0] FIRST = {{(DEPTH-1){1'b0}}, 1'b1};
  localparam [POINTER_W:0] FULL = DEPTH[POINTER_W:0];
  localparam [5:0] QUEUE_LIMIT = OQ_BLOCKS[5:0];

  wire [DEPTH-1:0] push_hit = push_valid ? FIRST << tail : {DEPTH{1'b0}};
  wire [DEPTH-1:0] pop_hit = pop_valid ? FIRST << head : {DEPTH{1'b0}};

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
      wire             load_clk;
      reg [ADDR_W-1:0] addr;
      reg [ID_W-1:0]   id;

      clock_gate u_load_gate (
        .clk(clk),
        .enable(push_hit[i]),
        .test_enable(scan_en),
        .gclk(load_clk)
      );

      always @(posedge load_clk) begin
        addr <= push_addr;
        id <= push_id;
      end

      assign entry_addr[i*ADDR_W +: ADDR_W] = addr;
      assign entry_id[i*ID_W +: ID_W] = id;
    end
  endgenerate

  assign entry_live = live;
  assign head_addr = entry_addr[head*ADDR_W +: ADDR_W];
  assign head_id = entry_id[head*ID_W +: ID_W];
  assign head_cancel = cancel[head] | entry_match[head];

  // a block is started only while the output queue has a slot for it and
  // for every block already inside
  assign room = count != FULL && {1'b0, queue_used} + {{(5-POINTER_W){1'b0}}, count} < QUEUE_LIMIT;

  always @(posedge clk) begin
    if (rst) begin
      head <= {POINTER_W{1'b0}};
      tail <= {POINTER_W{1'b0}};
      count <= {(POINTER_W+1){1'b0}};
    end else begin
      if (push_valid) begin
        tail <= tail + 1'b1;
      end
      if (pop_valid) begin
        head <= head + 1'b1;
      end
      count <= count + {{POINTER_W{1'b0}}, push_valid} - {{POINTER_W{1'b0}}, pop_valid};
    end
  end

  integer e;
  always @(posedge clk) begin
    if (rst) begin
      live <= {DEPTH{1'b0}};
    end else begin
      for (e = 0; e < DEPTH; e = e + 1) begin
        if (pop_hit[e]) begin
          live[e] <= 1'b0;
        end
        if (push_hit[e]) begin
          live[e] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (push_hit[e]) begin
        cancel[e] <= push_cancel;
      end else if (entry_match[e]) begin
        cancel[e] <= 1'b1;
      end
    end
  end

endmodule
