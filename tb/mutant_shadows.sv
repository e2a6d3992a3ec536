module tracker_shadows (input clk);
  // commit timer with no reset (mutant 103)
  reg [2:0] timer [0:31];
  bit started = 0;
  bit released = 0;
  longint timer_differs = 0;
  longint timer_reaches = 0;

  // link select with retire_onehot[12] stuck at 1 (mutant 106)
  reg linked;
  reg occupied;
  longint merge_checks = 0;
  longint linked_differs = 0;
  longint link_reaches = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!started) begin
        timer[i] <= order_tracker.commit_timer[i];
      end else if (order_tracker.commit_entries[i]) begin
        timer[i] <= 3'd7;
      end else if (timer[i] != 3'd0) begin
        timer[i] <= timer[i] - 3'd1;
      end
    end
    started <= 1;
    if (order_tracker.retire_reading) begin
      linked <= order_tracker.linked_select | order_tracker.link_valid[12];
    end
    occupied <= linked & (|(order_tracker.u_header_buffer.link_onehot & order_tracker.u_header_buffer.occupied));
  end

  // the power-up value is left out, because the first reset starts every run
  always @(negedge clk) begin
    if (order_tracker.rst) begin
      released <= 0;
    end
    if (!order_tracker.rst && started) begin
      released <= 1;
    end
    for (int i = 0; i < 32; i++) begin
      if (released && timer[i] != order_tracker.commit_timer[i]) begin
        timer_differs++;
      end
      if (order_tracker.entry_valid[i] && (timer[i] == 3'd0) != (order_tracker.commit_timer[i] == 3'd0)) begin
        timer_reaches++;
      end
    end
    if (order_tracker.u_header_buffer.merge_checking) begin
      merge_checks++;
      if (linked != order_tracker.retire_linked) begin
        linked_differs++;
      end
      if ((occupied & (order_tracker.u_header_buffer.link_line == order_tracker.u_header_buffer.merge_line))
          != order_tracker.u_header_buffer.link_current) begin
        link_reaches++;
      end
    end
  end

  final begin
    $display("SHADOW 103 differs=%0d reaches=%0d", timer_differs, timer_reaches);
    $display("SHADOW 106 checks=%0d differs=%0d reaches=%0d", merge_checks, linked_differs, link_reaches);
  end
endmodule

module intake_shadows (input clk);
  // capture load with abort stuck at 0 (mutant 96)
  reg load;
  reg load_differed;
  longint aborts = 0;
  longint load_differs = 0;
  longint load_reaches = 0;

  always @(posedge clk) begin
    load <= intake_buffer.row_read;
    load_differed <= load != intake_buffer.stage1_load;
  end

  // a load that differs at the edge which makes enc_valid 1 would reach the encoder
  always @(negedge clk) begin
    if (!intake_buffer.rst) begin
      if (intake_buffer.abort) begin
        aborts++;
      end
      if (load != intake_buffer.stage1_load) begin
        load_differs++;
      end
      if (intake_buffer.enc_valid && load_differed) begin
        load_reaches++;
      end
    end
  end

  final begin
    $display("SHADOW 96 aborts=%0d differs=%0d reaches=%0d", aborts, load_differs, load_reaches);
  end
endmodule

// bound by make mutant-shadows alone, never in the bench's file lists
bind order_tracker tracker_shadows u_tracker_shadows (.clk(clk));
bind intake_buffer intake_shadows u_intake_shadows (.clk(clk));
