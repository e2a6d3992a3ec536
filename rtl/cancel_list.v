module cancel_list (
  input          clk,
  input          rst,

  input          insert_valid,
  input  [10:0]  insert_id,
  output         insert_present,
  output         full,

  input  [3:0]   remove_valid,
  input  [43:0]  remove_id,
  output         removed,

  input  [10:0]  query_id,
  output         query_hit
);

  reg  [15:0] valid;
  reg  [10:0] id [0:15];
  reg  [15:0] remove_match;
  reg  [15:0] insert_match;
  reg  [15:0] query_match;

  integer i;
  integer k;

  always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
      remove_match[i] = 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        remove_match[i] = remove_match[i] | (remove_valid[k] & (id[i] == remove_id[11*k +: 11]));
      end
      remove_match[i] = remove_match[i] & valid[i];
      insert_match[i] = valid[i] & (id[i] == insert_id);
      query_match[i] = valid[i] & (id[i] == query_id);
    end
  end

  assign insert_present = |insert_match;
  assign full = &valid;
  assign removed = |remove_match;
  assign query_hit = |query_match;

  // lowest free place
  wire [15:0] free = ~valid;
  wire [15:0] first_free = free & (~free + 16'd1);
  wire        insert_enable = insert_valid & ~insert_present & ~full;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 16'd0;
    end else begin
      valid <= (valid & ~remove_match) | ({16{insert_enable}} & first_free);
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      if (insert_enable & first_free[i]) begin
        id[i] <= insert_id;
      end
    end
  end

endmodule
