module commit_unit
  import dcc_pkg::*;
(
  input                   clk,
  input                   rst,

  // own credit lane
  input                   credit_pulse,

  // oldest block of the output queue
  input                   head_ready,
  input                   head_cancelled,
  input                   head_match,
  input                   head_ratio,
  input  [ID_W-1:0]       head_id,
  output                  read_valid,
  output [1:0]            read_row,
  output                  read_last,
  output                  pop,

  // mode select skips, never held back
  input                   select_report_valid,
  input                   select_report_drop,
  input  [ID_W-1:0]       select_report_id,

  // intake skips and drops
  input                   intake_report_valid,
  input                   intake_report_drop,
  input  [ID_W-1:0]       intake_report_id,
  output                  intake_report_ready,

  // report port
  output reg              rpt_valid,
  output reg [1:0]        rpt_kind,
  output reg [ID_W-1:0]   rpt_id,
  output reg              rpt_ratio
);

  localparam REPORT_DEPTH = 4;

  // credits
  reg       credit_return;
  reg [4:0] credits;

  always @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= credit_pulse;
    end
  end

  wire [4:0] head_rows = head_ratio ? 5'd2 : 5'd4;

  // commit and drop decision
  reg       reading;
  reg [1:0] row;
  reg [1:0] last_row;

  // a snoop that matches the head in this cycle only has to stop the commit,
  // and the drop waits for the cancel flag to keep the compare off the
  // report queue controls
  wire push_room;
  wire commit_go = ~reading & head_ready & ~head_cancelled & ~head_match & credits >= head_rows;
  wire drop_go = ~reading & head_ready & head_cancelled & push_room & ~select_report_valid;

  assign read_valid = commit_go | reading;
  assign read_row = reading ? row : 2'd0;
  assign read_last = reading & row == last_row;
  assign pop = read_last | drop_go;

  always @(posedge clk) begin
    if (rst) begin
      credits <= 5'd0;
      reading <= 1'b0;
    end else begin
      credits <= credits + {4'd0, credit_return} - (commit_go ? head_rows : 5'd0);
      if (commit_go) begin
        reading <= 1'b1;
      end else if (read_last) begin
        reading <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (commit_go) begin
      row <= 2'd1;
      last_row <= head_ratio ? 2'd1 : 2'd3;
    end else if (reading) begin
      row <= row + 2'd1;
    end
  end

  // skip and drop queue
  // one entry is kept free for mode select, which cannot wait and reports at
  // most once a block, while the port drains a report every other cycle
  reg [ID_W:0] report_entries [0:REPORT_DEPTH-1];
  reg [1:0]    report_head;
  reg [1:0]    report_tail;
  reg [2:0]    report_count;

  assign push_room = report_count < REPORT_DEPTH - 1;
  assign intake_report_ready = push_room & ~select_report_valid & ~drop_go;

  wire          push_valid = select_report_valid | drop_go | intake_report_valid;
  wire [ID_W:0] push_entry = select_report_valid ? {select_report_drop, select_report_id} :
                             drop_go ? {1'b1, head_id} :
                             {intake_report_drop, intake_report_id};
  wire          report_waiting = report_count != 3'd0;
  wire          report_pop = report_waiting & ~commit_go;
  wire [ID_W:0] report_entry = report_entries[report_head];

  always @(posedge clk) begin
    if (rst) begin
      report_head <= 2'd0;
      report_tail <= 2'd0;
      report_count <= 3'd0;
    end else begin
      if (push_valid) begin
        report_tail <= report_tail + 2'd1;
      end
      if (report_pop) begin
        report_head <= report_head + 2'd1;
      end
      report_count <= report_count + {2'd0, push_valid} - {2'd0, report_pop};
    end
  end

  always @(posedge clk) begin
    if (push_valid) begin
      report_entries[report_tail] <= push_entry;
    end
  end

  // report register, loaded at the commit edge
  always @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_kind <= 2'd0;
    end else begin
      rpt_valid <= commit_go | report_waiting;
      if (commit_go) begin
        rpt_kind <= RPT_COMMIT;
      end else if (report_waiting) begin
        rpt_kind <= report_entry[ID_W] ? RPT_DROP : RPT_SKIP;
      end else begin
        rpt_kind <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (commit_go) begin
      rpt_id <= head_id;
    end else if (report_waiting) begin
      rpt_id <= report_entry[ID_W-1:0];
    end else begin
      rpt_id <= {ID_W{1'b0}};
    end
    rpt_ratio <= commit_go & head_ratio;
  end

  // assertions
`ifndef SYNTHESIS
  // From a random or all-ones start these can fail before the reset has
  // reached this module, so they wait for its first reset.
  reg reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(select_report_valid && report_count == REPORT_DEPTH));
      assert ({27'd0, credits} <= BLK_CREDITS);
    end
  end
`endif

endmodule
