module header_order (
  input        clk,
  input        rst,

  input        create_valid,
  input  [4:0] create_record,
  input        remove_valid,
  input  [4:0] remove_record,

  output [4:0] head_record,
  output       empty,
  output       create_at_head
);

  // Records in order of creation, oldest at 0. A removal is taken into a
  // register and applied at the next edge, so the head may still name a
  // record for one cycle after it has left the buffered state.
  reg  [4:0]  order [0:31];
  reg  [5:0]  count;
  reg         removing;
  reg  [4:0]  removing_record;
  reg  [31:0] hit;
  reg  [31:0] shift;

  integer i;

  always @(*) begin
    for (i = 0; i < 32; i = i + 1) begin
      hit[i] = removing & (order[i] == removing_record) & (i < count);
    end
  end

  // entries at and above the removed one move down by one
  always @(*) begin
    shift = hit;
    shift = shift | (shift << 1);
    shift = shift | (shift << 2);
    shift = shift | (shift << 4);
    shift = shift | (shift << 8);
    shift = shift | (shift << 16);
  end

  wire [5:0] kept = count - {5'd0, removing};

  always @(posedge clk) begin
    if (rst) begin
      removing <= 1'b0;
      count <= 6'd0;
    end else begin
      removing <= remove_valid;
      count <= kept + {5'd0, create_valid};
    end
    removing_record <= remove_record;
  end

  always @(posedge clk) begin
    for (i = 0; i < 31; i = i + 1) begin
      if (create_valid && kept == i[5:0]) begin
        order[i] <= create_record;
      end else if (shift[i]) begin
        order[i] <= order[i+1];
      end
    end
    if (create_valid && kept == 6'd31) begin
      order[31] <= create_record;
    end
  end

  assign head_record = order[0];
  assign empty = (count == 6'd0);
  assign create_at_head = create_valid & (kept == 6'd0);

endmodule
