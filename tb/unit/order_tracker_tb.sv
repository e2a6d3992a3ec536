`timescale 1ns/1ps

module order_tracker_tb;
  import dcc_pkg::*;

  // clock and edge count
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic rst;

  logic          lk_valid;
  logic          lk_ready;
  logic [35:0]   lk_addr;
  logic [38:0]   lk_line_addr;
  logic [2:0]    lk_surface;
  logic          lk_resp_valid;
  logic [1:0]    lk_resp_kind;
  logic [10:0]   lk_resp_id;
  logic [3:0]    rpt_valid;
  logic [7:0]    rpt_kind;
  logic [43:0]   rpt_id;
  logic [3:0]    rpt_ratio;
  logic          rb_snoop_valid;
  logic [35:0]   rb_snoop_addr;
  logic          snp_valid;
  logic [35:0]   snp_addr;
  logic          rb_snoop_hit;
  logic [3:0]    rb_snoop_hdr;
  logic          wc_hdr_valid;
  logic [255:0]  wc_hdr_data;
  logic [38:0]   wc_hdr_addr;
  logic [63:0]   wc_hdr_mask;
  logic          wc_hdr_credit;
  logic          flush_req;
  logic          flush_done;
  logic          idle;
  logic          resolve_event;
  logic [2:0]    ev_rebuilt_2to1;
  logic [2:0]    ev_rebuilt_4to1;
  logic [2:0]    ev_skipped;
  logic [2:0]    ev_cancelled;
  logic          ev_header_hit;
  logic [7:0]    retire_time;
  logic [15:0]   writeout_age;

  order_tracker dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .retire_time(retire_time),
    .writeout_age(writeout_age),
    .remap(1'b0),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_addr(lk_addr),
    .lk_line_addr(lk_line_addr),
    .lk_surface(lk_surface),
    .lk_resp_valid(lk_resp_valid),
    .lk_resp_kind(lk_resp_kind),
    .lk_resp_id(lk_resp_id),
    .rpt_valid(rpt_valid),
    .rpt_kind(rpt_kind),
    .rpt_id(rpt_id),
    .rpt_ratio(rpt_ratio),
    .rb_snoop_valid(rb_snoop_valid),
    .rb_snoop_addr(rb_snoop_addr),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .rb_snoop_hit(rb_snoop_hit),
    .rb_snoop_hdr(rb_snoop_hdr),
    .wc_hdr_valid(wc_hdr_valid),
    .wc_hdr_data(wc_hdr_data),
    .wc_hdr_addr(wc_hdr_addr),
    .wc_hdr_mask(wc_hdr_mask),
    .wc_hdr_credit(wc_hdr_credit),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .idle(idle),
    .resolve_event(resolve_event),
    .ev_rebuilt_2to1(ev_rebuilt_2to1),
    .ev_rebuilt_4to1(ev_rebuilt_4to1),
    .ev_skipped(ev_skipped),
    .ev_cancelled(ev_cancelled),
    .ev_header_hit(ev_header_hit)
  );

  // record lines and states, read for the bank test
  logic [29:0] record_line [0:31];
  genvar gr;
  generate
    for (gr = 0; gr < 32; gr = gr + 1) begin : g_peek
      assign record_line[gr] = dut.u_header_buffer.g_record[gr].line;
    end
  endgenerate

  // settings
  string test_name;
  int    run_cycles;
  int    errors = 0;
  int    checks = 0;
  int    edge_n = 0;

  function automatic logic [38:0] line_address(logic [29:0] line);
    return {9'h0A5, line} ^ 39'h00_1234_5678;
  endfunction

  logic [29:0] trace_line = 30'h3fff_ffff;

  task automatic trace(logic [35:0] a, string what);
    if (a[35:6] == trace_line) begin
      $display("TRACE edge %0d block %h: %s", edge_n, a, what);
    end
  endtask

  task automatic fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR edge %0d: %s", edge_n, what);
    end
  endtask

  // model of one rebuild
  typedef struct {
    logic [35:0] addr;
    logic [10:0] id;
    int          slice;
    int          dispatch_edge;
    int          held_from;
    int          finish;
    bit          cancelled;
    bit          reported;
    int          report_edge;
    int          forced;
  } rebuild_t;

  // a committed header of a block
  typedef struct {
    int   commit_edge;
    int   code;
    int   write_edge;
    int   credit_edge;
    int   handed_edge;
  } header_t;

  rebuild_t  rebuilds[$];
  header_t   headers[logic [35:0]][$];
  int        last_dispatch[logic [35:0]];
  int        last_report[logic [35:0]];
  int        last_report_kind[logic [35:0]];
  int        snoops_of[logic [35:0]][$];
  int        in_flight_count = 0;

  // header writes waiting for their credit, oldest first
  typedef struct {
    int          write_edge;
    logic [35:0] blocks[$];
    int          index[$];
  } write_t;

  write_t    writes_out[$];
  int        credits_held = 0;
  int        credit_pool_sent = 0;
  int        credit_delay = 12;
  int        pool_spacing = 0;
  int        reset_edge = 0;
  bit        credit_withhold = 0;
  int        credit_due[$];

  // snoop port register history
  logic [35:0] snoop_port_addr[int];

  // sequencer
  logic [35:0] seq_queue[$];
  logic [35:0] retry_list[$];
  logic [35:0] lookup_open_addr;
  int          lookup_open_accept;
  bit          resolve_since_accept;
  logic        head_valid;
  logic [35:0] head_addr;
  logic        outstanding;
  int          dispatches = 0;
  int          drops = 0;
  int          retries = 0;
  int          lookups_done = 0;
  int          max_in_flight = 96;
  int          lookup_gaps[$];
  int          last_response_edge = -100;

  // as the sequencer, the next lookup waits on the port while one is open
  assign lk_valid = head_valid;
  assign lk_addr = head_addr;
  assign lk_line_addr = line_address(head_addr[35:6]);
  assign lk_surface = 3'd2;

  // slices
  int          slice_next = 0;
  int          slice_report_free[4];

  // scheduled stimulus
  logic [35:0] snoop_at[int];
  int          force_finish[logic [35:0]];
  int          force_kind[logic [35:0]];
  int          last_report_of_id[logic [10:0]];
  int          write_allowance = 0;
  int          total_reports[4];
  int          counted[4];
  int          hits_seen = 0;
  int          hits_counted = 0;
  int          resolve_count = 0;
  int          outstanding_writes_max = 0;
  int          cancelled_open = 0;
  int          cover_hurry = 0;
  int          cover_overflow = 0;
  int          cover_cap = 0;
  int          cover_merge_new = 0;
  int          cover_merge_old = 0;
  int          cover_merge_abort = 0;
  int          cover_records_max = 0;
  int          cover_list_max = 0;
  int          cover_flop_free = 0;
  int          cover_snoop_merge = 0;
  int          cover_send_clear = 0;
  int          cover_send_merge = 0;
  int          last_commit_entry[32];
  int          lowest_margin = 1000;

  // working set
  logic [29:0] lines[$];
  int          random_snoop_pct = 3;
  int          invalidate_pct = 40;

  // observers

  function automatic int kind_of(int k);
    return int'(rpt_kind[2*k +: 2]);
  endfunction

  task automatic observe_lookup();
    if (lk_resp_valid) begin
      int r = edge_n - 1;
      logic [35:0] a = lookup_open_addr;
      int expect_any;
      check_lookup(a, r, int'(lk_resp_kind));
      // no decision while a snoop of the block is in stages 1 to 3 or has just left
      if (snoops_of.exists(a)) begin
        foreach (snoops_of[a][j]) begin
          if (snoops_of[a][j] >= r - 4 && snoops_of[a][j] <= r - 1) begin
            fail($sformatf("lookup of %h decided before edge %0d beside its snoop at edge %0d", a, r, snoops_of[a][j]));
          end
        end
      end
      lookups_done++;
      if (last_response_edge >= 0) begin
        lookup_gaps.push_back(r - last_response_edge);
      end
      last_response_edge = r;
      case (lk_resp_kind)
        2'd1: begin
          rebuild_t b;
          dispatches++;
          if (lk_resp_id[5:0] != a[5:0]) begin
            fail($sformatf("dispatch id %h does not name block %h", lk_resp_id, a));
          end
          foreach (rebuilds[i]) begin
            if (rebuilds[i].id == lk_resp_id) begin
              fail($sformatf("rebuild id %h is already in flight", lk_resp_id));
            end
            if (rebuilds[i].addr[35:6] == a[35:6] && rebuilds[i].id[10:6] != lk_resp_id[10:6]) begin
              fail($sformatf("line %h is in two entries", a[35:6]));
            end
            if (rebuilds[i].addr[35:6] != a[35:6] && rebuilds[i].id[10:6] == lk_resp_id[10:6]) begin
              fail($sformatf("entry %0d holds two lines", lk_resp_id[10:6]));
            end
          end
          b.addr = a;
          b.id = lk_resp_id;
          b.slice = slice_next;
          slice_next = (slice_next + 1) % 4;
          b.dispatch_edge = r;
          b.held_from = r + 2;
          b.finish = r + 2 + $urandom_range(20, 140);
          b.forced = 0;
          if (force_finish.exists(a)) begin
            b.finish = force_finish[a];
            b.forced = 1;
            force_finish.delete(a);
          end
          b.cancelled = 1'b0;
          b.reported = 1'b0;
          b.report_edge = -1;
          rebuilds.push_back(b);
          trace(a, $sformatf("dispatched at %0d id %h", r, lk_resp_id));
          in_flight_count++;
          last_dispatch[a] = r;
        end
        2'd2: begin
          drops++;
          trace(a, $sformatf("dropped at %0d", r));
        end
        2'd3: begin
          retries++;
          retry_list.push_back(a);
        end
        default: begin
          fail("lookup answered with kind 0");
        end
      endcase
      outstanding <= 1'b0;
    end
  endtask

  // the lookup decided in the cycle before edge r
  task automatic check_lookup(logic [35:0] a, int r, int kind);
    bit in_flight_sure = 0;
    bit in_flight_maybe = 0;
    bit cancelled_sure = 0;
    bit cancelled_maybe = 0;
    bit pending_sure = 0;
    bit pending_maybe = 0;
    bit ok;
    foreach (rebuilds[i]) begin
      if (rebuilds[i].addr == a) begin
        in_flight_sure = 1;
        if (snoops_of.exists(a)) for (int j = 0; j < snoops_of[a].size(); j++) begin
          int e = snoops_of[a][j];
          if (e >= rebuilds[i].dispatch_edge + 1 && e + 5 <= r) begin
            cancelled_sure = 1;
          end else if (e >= rebuilds[i].dispatch_edge - 2) begin
            cancelled_maybe = 1;
          end
        end
      end
    end
    // a report driven at edge x reaches the block state at x + 2, so a
    // decision made in the cycle before edge r sees it when x <= r - 3
    if (last_report.exists(a) && last_dispatch.exists(a) && last_report[a] > last_dispatch[a]) begin
      if (last_report[a] >= r - 2) begin
        in_flight_sure = 1;
        if (snoops_of.exists(a)) begin
          cancelled_maybe = 1;
        end
      end
    end
    if (headers.exists(a)) begin
      for (int i = 0; i < headers[a].size(); i++) begin
        header_t h = headers[a][i];
        bit live = 1;
        bit unsure = 0;
        if (h.commit_edge + 3 > r) begin
          unsure = 1;
        end
        if (h.handed_edge >= 0) begin
          live = 0;
        end
        // a snoop sampled before the lookup was accepted hands the header over
        if (snoops_of.exists(a)) begin
          for (int j = 0; j < snoops_of[a].size(); j++) begin
            int e = snoops_of[a][j];
            if (e < lookup_open_accept && h.commit_edge <= e + 1 && (h.credit_edge < 0 || h.credit_edge > e)) begin
              live = 0;
            end
          end
        end
        if (h.credit_edge >= 0 && h.credit_edge <= r - 3) begin
          live = 0;
        end else if (h.credit_edge >= 0 && h.credit_edge <= r + 1) begin
          unsure = 1;
        end
        if (live && !unsure) begin
          pending_sure = 1;
        end else if (live || unsure) begin
          pending_maybe = 1;
        end
      end
    end
    // an entry that overflowed the cancel list answers retry for every busy block
    foreach (rebuilds[i]) begin
      if (rebuilds[i].addr == a && (dut.entry_overflow[rebuilds[i].id[10:6]] || cancelled_open > 12)) begin
        cancelled_maybe = 1;
      end
    end
    checks++;
    if (pending_sure) begin
      ok = (kind == 2);
    end else if (in_flight_sure && cancelled_sure && !pending_maybe) begin
      ok = (kind == 3);
    end else if (in_flight_sure && !cancelled_maybe && !cancelled_sure && !pending_maybe) begin
      ok = (kind == 2);
    end else if (!in_flight_sure && !in_flight_maybe && !pending_maybe) begin
      ok = (kind == 1);
    end else begin
      ok = 1;
      if (kind == 1 && (in_flight_sure || pending_sure)) begin
        ok = 0;
      end
    end
    if (!ok) begin
      fail($sformatf("lookup of %h answered %0d (in flight %0d/%0d, cancelled %0d/%0d, pending %0d/%0d)",
                     a, kind, in_flight_sure, in_flight_maybe, cancelled_sure, cancelled_maybe, pending_sure, pending_maybe));
    end
  endtask

  // answer to the snoop sampled at edge e
  task automatic observe_snoop();
    int e = edge_n - 4;
    bit expect_hit = 0;
    bit maybe_hit = 0;
    int expect_code = 0;
    int which = -1;
    if (!snoop_port_addr.exists(e)) begin
      if (rb_snoop_hit) begin
        fail($sformatf("hit without a snoop sampled at edge %0d", e));
      end
      return;
    end
    begin
      logic [35:0] a = snoop_port_addr[e];
      if (headers.exists(a)) begin
        for (int i = 0; i < headers[a].size(); i++) begin
          header_t h = headers[a][i];
          if (h.commit_edge <= e + 1 && h.handed_edge < 0) begin
            if (h.credit_edge < 0 || h.credit_edge > e) begin
              expect_hit = 1;
              expect_code = h.code;
              which = i;
            end else if (h.credit_edge >= e - 1) begin
              maybe_hit = 1;
              expect_code = h.code;
              which = i;
            end
          end
        end
      end
      checks++;
      if (rb_snoop_hit && !(expect_hit || maybe_hit)) begin
        fail($sformatf("snoop of %h at edge %0d hit, none expected", a, e));
      end else if (!rb_snoop_hit && expect_hit) begin
        fail($sformatf("snoop of %h at edge %0d missed a pending header", a, e));
      end
      if (rb_snoop_hit) begin
        hits_seen++;
        if (int'(rb_snoop_hdr) != expect_code) begin
          fail($sformatf("snoop of %h answered code %0d, %0d expected", a, rb_snoop_hdr, expect_code));
        end
        if (which >= 0) begin
          headers[a][which].handed_edge = e;
          if (headers[a][which].write_edge > e + write_allowance) begin
            fail($sformatf("header of %h written at edge %0d after a hit on its snoop at edge %0d", a, headers[a][which].write_edge, e));
          end
        end
      end else if (!rb_snoop_hit && rb_snoop_hdr != 4'd0) begin
        fail("code without a hit");
      end
    end
  endtask

  task automatic observe_write();
    int w = edge_n - 1;
    write_t rec;
    logic [38:0] expect_address;
    bit address_set = 0;
    if (!wc_hdr_valid) begin
      return;
    end
    rec.write_edge = w;
    if (wc_hdr_mask == 64'd0) begin
      fail("header write with an empty mask");
    end
    if (credits_held <= 0) begin
      fail("header write without a credit");
    end
    credits_held--;
    for (int n = 0; n < 64; n++) begin
      logic [3:0] nib = wc_hdr_data[4*n +: 4];
      if (!wc_hdr_mask[n]) begin
        if (nib != 4'd0) begin
          fail("nibble outside the mask is not 0");
        end
      end else begin
        logic [35:0] a = 36'd0;
        int found = -1;
        bit matched = 0;
        // the block is the one of this line whose header is pending
        foreach (headers[key]) begin
          if (key[5:0] == n[5:0] && line_address(key[35:6]) == wc_hdr_addr) begin
            for (int i = 0; i < headers[key].size(); i++) begin
              if (headers[key][i].write_edge < 0 && !matched) begin
                header_t h = headers[key][i];
                if (h.handed_edge >= 0 && w > h.handed_edge + write_allowance) begin
                  continue;
                end
                matched = 1;
                a = key;
                found = i;
              end
            end
          end
        end
        if (!matched) begin
          fail($sformatf("header write %h nibble %0d has no pending header", wc_hdr_addr, n));
        end else begin
          header_t h = headers[a][found];
          if (int'(nib) != h.code) begin
            fail($sformatf("header of %h written as %0d, committed as %0d", a, nib, h.code));
          end
          if (w - h.commit_edge < lowest_margin) begin
            lowest_margin = w - h.commit_edge;
          end
          if (w < h.commit_edge + 9) begin
            fail($sformatf("header of %h written at edge %0d, committed at edge %0d", a, w, h.commit_edge));
          end
          headers[a][found].write_edge = w;
          trace(a, $sformatf("header written at %0d", w));
          rec.blocks.push_back(a);
          rec.index.push_back(found);
        end
      end
    end
    writes_out.push_back(rec);
    if (writes_out.size() > outstanding_writes_max) begin
      outstanding_writes_max = writes_out.size();
    end
    if (!credit_withhold) begin
      credit_due.push_back(w + credit_delay);
    end
  endtask

  // the slices' snoop registers are loaded at this edge
  task automatic observe_slice_snoop();
    if (snp_valid) begin
      foreach (rebuilds[i]) begin
        if (rebuilds[i].addr == snp_addr && rebuilds[i].held_from <= edge_n && !rebuilds[i].cancelled) begin
          rebuilds[i].cancelled = 1'b1;
          cancelled_open++;
        end
      end
    end
  endtask

  task automatic observe_events();
    counted[0] += ev_rebuilt_2to1;
    counted[1] += ev_rebuilt_4to1;
    counted[2] += ev_skipped;
    counted[3] += ev_cancelled;
    if (ev_header_hit != rb_snoop_hit) begin
      fail("header hit event differs from the answer");
    end
    if (ev_header_hit) begin
      hits_counted++;
    end
    if (resolve_event) begin
      resolve_count++;
      resolve_since_accept = 1;
      while (retry_list.size() > 0) begin
        seq_queue.push_back(retry_list.pop_front());
      end
    end
  endtask

  // drivers

  task automatic drive_slices();
    logic [3:0]  valid = 4'd0;
    logic [7:0]  kinds = 8'd0;
    logic [43:0] ids = 44'd0;
    logic [3:0]  ratios = 4'd0;
    for (int k = 0; k < 4; k++) begin
      int pick = -1;
      foreach (rebuilds[i]) begin
        if (rebuilds[i].slice == k && rebuilds[i].finish <= edge_n && pick < 0) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        rebuild_t b = rebuilds[pick];
        int kind;
        int ratio = $urandom_range(0, 1);
        if (b.cancelled) begin
          kind = 3;
          cancelled_open--;
        end else if (force_kind.exists(b.addr)) begin
          kind = force_kind[b.addr];
          force_kind.delete(b.addr);
        end else if ($urandom_range(0, 99) < 12 && b.forced == 0) begin
          kind = 2;
        end else begin
          kind = 1;
        end
        valid[k] = 1'b1;
        kinds[2*k +: 2] = kind[1:0];
        ids[11*k +: 11] = b.id;
        ratios[k] = ratio[0];
        total_reports[kind == 1 ? (ratio == 1 ? 1 : 0) : kind] += 1;
        last_report[b.addr] = edge_n;
        last_report_of_id[b.id] = edge_n;
        trace(b.addr, $sformatf("report kind %0d ratio %0d", kind, ratio));
        last_report_kind[b.addr] = kind;
        if (kind == 1) begin
          header_t h;
          last_commit_entry[b.id[10:6]] = edge_n;
          h.commit_edge = edge_n;
          h.code = ratio == 1 ? 2 : 1;
          h.write_edge = -1;
          h.credit_edge = -1;
          h.handed_edge = -1;
          headers[b.addr].push_back(h);
        end
        rebuilds.delete(pick);
        in_flight_count--;
      end
    end
    rpt_valid <= valid;
    rpt_kind <= kinds;
    rpt_id <= ids;
    rpt_ratio <= ratios;
  endtask

  task automatic drive_credits();
    bit pulse = 0;
    if (edge_n >= reset_edge + 24 + credit_pool_sent * pool_spacing && credit_pool_sent < HDR_CREDITS) begin
      pulse = 1;
      credit_pool_sent++;
      credits_held++;
    end else if (credit_due.size() > 0 && credit_due[0] <= edge_n && writes_out.size() > 0) begin
      write_t rec = writes_out.pop_front();
      void'(credit_due.pop_front());
      pulse = 1;
      credits_held++;
      foreach (rec.blocks[i]) begin
        headers[rec.blocks[i]][rec.index[i]].credit_edge = edge_n + 1;
        trace(rec.blocks[i], $sformatf("credit at %0d", edge_n + 1));
      end
    end
    wc_hdr_credit <= pulse;
  endtask

  task automatic release_credits();
    credit_withhold = 0;
    credit_due.delete();
    foreach (writes_out[i]) begin
      credit_due.push_back(edge_n + 2 * i);
    end
  endtask

  task automatic drive_snoop(logic [35:0] a);
    rb_snoop_valid <= 1'b1;
    rb_snoop_addr <= a;
    snoop_port_addr[edge_n + 1] = a;
    trace(a, $sformatf("snoop at port edge %0d", edge_n + 1));
    snoops_of[a].push_back(edge_n + 1);
  endtask

  task automatic drive_sequencer();
    bit accepted = lk_valid & lk_ready;
    if (accepted) begin
      lookup_open_addr = seq_queue.pop_front();
      if (lookup_open_addr != head_addr) begin
        fail("sequencer model lost its head");
      end
      lookup_open_accept = edge_n;
      resolve_since_accept = 0;
      outstanding <= 1'b1;
    end
    if (seq_queue.size() > 0 && in_flight_count < max_in_flight) begin
      head_valid <= 1'b1;
      head_addr <= seq_queue[0];
    end else begin
      head_valid <= 1'b0;
    end
  endtask

  function automatic logic [35:0] random_block();
    logic [29:0] line = lines[$urandom_range(0, lines.size() - 1)];
    logic [5:0]  blk = 6'($urandom_range(0, 63));
    return {line, blk};
  endfunction

  // one edge

  int phase_edge = 0;

  always @(posedge clk) begin
    if (dut.lookup_busy && dut.lookup_addr[35:6] == trace_line) begin
      $display("TRACE edge %0d lookup %h decide %0d found %h high %h low %h pending %0d link %0d/%0d records buf %h wait %h sent %h",
               edge_n + 1, dut.lookup_addr, dut.lookup_decide, dut.lookup_found, dut.lookup_high_bit, dut.lookup_low_bit,
               dut.lookup_pending, |dut.buffer_found, dut.buffer_link,
               dut.u_header_buffer.buffered, dut.u_header_buffer.waiting, dut.u_header_buffer.sent);
    end
    if (dut.retire_holding && dut.retire_line == trace_line) begin
      $display("TRACE edge %0d retire entry %0d committed %h low %h linked %0d link %0d done %0d abort %0d clean %0d",
               edge_n + 1, dut.retire_index, dut.retire_high, dut.retire_low, dut.retire_linked, dut.retire_link,
               dut.retire_done, dut.merge_abort, dut.retire_clean);
    end
    if (trace_line != 30'h3fff_ffff && (dut.u_header_buffer.capture_onehot[8] | dut.u_header_buffer.create_onehot[8]
        | dut.u_header_buffer.writeout_onehot[8] | dut.u_header_buffer.send_to_sent[8] | dut.u_header_buffer.credit_free[8]
        | dut.u_header_buffer.snoop_leave[8])) begin
      $display("TRACE edge %0d record 8: capture %0d data %h create %0d writeout %0d sent %0d credit %0d snoop %0d merge_state %0d new %0d merge_link %0d current %0d line %h/%h",
               edge_n + 1, dut.u_header_buffer.capture_onehot[8], dut.u_header_buffer.capture_data, dut.u_header_buffer.create_onehot[8],
               dut.u_header_buffer.writeout_onehot[8], dut.u_header_buffer.send_to_sent[8], dut.u_header_buffer.credit_free[8],
               dut.u_header_buffer.snoop_leave[8], dut.u_header_buffer.merge_state, dut.u_header_buffer.merge_new, dut.u_header_buffer.merge_link,
               dut.u_header_buffer.link_current, dut.u_header_buffer.link_line, dut.u_header_buffer.merge_line);
    end
    if (!rst) begin
      int occupied;
      int listed;
      occupied = $countones(dut.u_header_buffer.buffered | dut.u_header_buffer.waiting | dut.u_header_buffer.sent);
      listed = $countones(dut.u_cancel_list.valid);
      cover_hurry += dut.hurry;
      cover_overflow += (dut.overflow_set != 0);
      cover_cap += dut.u_header_buffer.writeout & dut.u_header_buffer.cap_needed & ~dut.u_header_buffer.flush;
      cover_merge_new += dut.u_header_buffer.merge_done & dut.u_header_buffer.merge_new;
      cover_merge_old += dut.u_header_buffer.merge_done & ~dut.u_header_buffer.merge_new;
      cover_merge_abort += dut.u_header_buffer.merge_abort;
      cover_flop_free += dut.free_only;
      cover_snoop_merge += dut.u_header_buffer.snoop_merged;
      cover_send_clear += (dut.u_header_buffer.send_state == 3) & dut.u_header_buffer.send_cleared;
      cover_send_merge += (dut.u_header_buffer.send_state == 2) & dut.u_header_buffer.merge_writing
                        & (dut.u_header_buffer.merge_record == dut.u_header_buffer.send_record);
      // an entry is freed only once the last beat of its last commit has left
      for (int e = 0; e < 32; e++) begin
        if (dut.retire_free[e] && edge_n + 1 - last_commit_entry[e] <= 9) begin
          fail($sformatf("entry %0d freed at edge %0d, %0d edges after a commit report", e, edge_n + 1, edge_n + 1 - last_commit_entry[e]));
        end
      end
      if (occupied > cover_records_max) begin
        cover_records_max = occupied;
      end
      if (listed > cover_list_max) begin
        cover_list_max = listed;
      end
      // every rebuild in flight keeps its entry, and every cancel is for one
      foreach (rebuilds[i]) begin
        if (rebuilds[i].dispatch_edge + 3 <= edge_n && !dut.entry_valid[rebuilds[i].id[10:6]]) begin
          fail($sformatf("entry %0d freed while block %h is in flight", rebuilds[i].id[10:6], rebuilds[i].addr));
        end
      end
      for (int c = 0; c < 16; c++) begin
        if (dut.u_cancel_list.valid[c]) begin
          logic [10:0] listed_id;
          bit known;
          listed_id = dut.u_cancel_list.id[c];
          known = 0;
          foreach (rebuilds[i]) begin
            if (rebuilds[i].id == listed_id) begin
              known = 1;
            end
          end
          if (last_report_of_id.exists(listed_id) && last_report_of_id[listed_id] + 4 >= edge_n) begin
            known = 1;
          end
          if (!known) begin
            fail($sformatf("cancel list holds id %h with no rebuild in flight", listed_id));
          end
        end
      end
      if ($isunknown({lk_ready, lk_resp_valid, rb_snoop_hit, rb_snoop_hdr, wc_hdr_valid, flush_done, idle, resolve_event,
                      ev_rebuilt_2to1, ev_rebuilt_4to1, ev_skipped, ev_cancelled, ev_header_hit, snp_valid})) begin
        fail("a control output is unknown");
      end
    end
    edge_n = edge_n + 1;
    if (rst) begin
      rpt_valid <= 4'd0;
      rb_snoop_valid <= 1'b0;
      wc_hdr_credit <= 1'b0;
      head_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      observe_lookup();
      observe_snoop();
      observe_write();
      drive_slices();
      observe_slice_snoop();
      observe_events();
      stimulus();
      drive_credits();
      drive_sequencer();
    end
  end

  // tests

  int offset_base;
  int offset_index = 0;
  logic [35:0] offset_block;
  int bank_phase = 0;
  logic [35:0] bank_targets[$];
  int stop_invalidations = 0;

  task automatic stimulus();
    rb_snoop_valid <= 1'b0;
    if (snoop_at.exists(edge_n + 1)) begin
      drive_snoop(snoop_at[edge_n + 1]);
      snoop_at.delete(edge_n + 1);
    end else if ((test_name == "bank" || test_name == "sends") && bank_phase == 1 && bank_targets.size() > 0) begin
      drive_snoop(bank_targets[edge_n % bank_targets.size()]);
    end else if ($urandom_range(0, 99) < random_snoop_pct && lines.size() > 0) begin
      int pick = $urandom_range(0, 7);
      logic [35:0] a;
      if (pick == 0) begin
        a = {30'h3AAA_0000 + 30'($urandom_range(0, 1000)), 6'($urandom_range(0, 63))};
      end else if (pick <= 3 && rebuilds.size() > 0) begin
        a = rebuilds[$urandom_range(0, rebuilds.size() - 1)].addr;
      end else if (pick <= 5 && headers.size() > 0) begin
        a = random_block();
        foreach (headers[key]) begin
          if (headers[key].size() > 0 && headers[key][headers[key].size() - 1].handed_edge < 0
              && headers[key][headers[key].size() - 1].credit_edge < 0 && $urandom_range(0, 15) == 0) begin
            a = key;
          end
        end
      end else begin
        a = random_block();
      end
      drive_snoop(a);
      // the write's invalidation follows its snoop
      if ($urandom_range(0, 1) == 0 && !stop_invalidations) begin
        seq_queue.push_back(a);
      end
    end
    if (!stop_invalidations && lines.size() > 0 && $urandom_range(0, 99) < invalidate_pct && seq_queue.size() < 4) begin
      seq_queue.push_back(random_block());
    end
  endtask


  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic finish_with_flush();
    int waited = 0;
    stop_invalidations = 1;
    random_snoop_pct = 0;
    while ((seq_queue.size() > 0 || retry_list.size() > 0 || outstanding || rebuilds.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (retry_list.size() > 0 && waited % 500 == 0) begin
        // retries only come back on a resolve event
      end
    end
    if (waited >= 20000) begin
      fail($sformatf("work did not drain: queue %0d, retry %0d, in flight %0d", seq_queue.size(), retry_list.size(), rebuilds.size()));
    end
    release_credits();
    flush_req <= 1'b1;
    waited = 0;
    while (!flush_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!flush_done) begin
      fail("flush_done did not rise");
    end
    @(posedge clk);
    flush_req <= 1'b0;
    settle(8);
    if (!idle) begin
      fail("idle is 0 after a flush");
    end
    // every committed header is written and credited, or handed over
    foreach (headers[a]) begin
      for (int i = 0; i < headers[a].size(); i++) begin
        header_t h = headers[a][i];
        if (h.handed_edge < 0 && (h.write_edge < 0 || h.credit_edge < 0)) begin
          fail($sformatf("header of %h committed at edge %0d was lost (write %0d, credit %0d)", a, h.commit_edge, h.write_edge, h.credit_edge));
        end
      end
    end
    if (writes_out.size() != 0) begin
      fail("header writes without credit after the flush");
    end
    if (counted[0] != total_reports[0] || counted[1] != total_reports[1]
        || counted[2] != total_reports[2] || counted[3] != total_reports[3]) begin
      fail($sformatf("counter events %0d %0d %0d %0d, reports %0d %0d %0d %0d", counted[0], counted[1], counted[2], counted[3],
                     total_reports[0], total_reports[1], total_reports[2], total_reports[3]));
    end
    if (hits_counted != hits_seen) begin
      fail("header hit events differ from hits");
    end
  endtask

  task automatic make_lines(int count, int base);
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(30'(base + 3 * i));
    end
  endtask

  task automatic test_random();
    make_lines(40, 30'h0010_0000);
    random_snoop_pct = 12;
    invalidate_pct = 45;
    settle(run_cycles);
  endtask

  // a block committed at edge c and snooped at c + d, for every offset d
  task automatic test_offsets();
    make_lines(1, 30'h0020_0000);
    invalidate_pct = 0;
    random_snoop_pct = 0;
    retire_time <= 8'd2;
    writeout_age <= 16'd0;
    for (int d = -8; d <= 48; d++) begin
      automatic logic [35:0] a = {30'h0020_0100 + 30'(d + 8), 6'(d + 8)};
      automatic int start = edge_n;
      lines.push_back(a[35:6]);
      // the block finishes 30 edges on, and the snoop comes d edges after that
      force_finish[a] = start + 30;
      snoop_at[start + 30 + d] = a;
      if (d >= -1 && d <= 6) begin
        snoop_at[start + 31 + d] = a;
      end
      seq_queue.push_back(a);
      settle(95);
    end
    settle(200);
  endtask

  // many buffered lines in one bank, snooped every cycle while work goes on
  task automatic test_bank();
    make_lines(24, 30'h0030_0000);
    credit_withhold = 1;
    writeout_age <= 16'd4000;
    invalidate_pct = 60;
    random_snoop_pct = 0;
    settle(1500);
    // pick pending blocks of records in bank 0
    bank_targets.delete();
    foreach (headers[a]) begin
      for (int i = 0; i < headers[a].size(); i++) begin
        if (headers[a][i].write_edge < 0 && headers[a][i].handed_edge < 0 && headers[a][i].commit_edge + 40 < edge_n) begin
          for (int r = 0; r < 32; r += 2) begin
            if (dut.u_header_buffer.buffered[r] && record_line[r] == a[35:6]) begin
              bank_targets.push_back(a);
            end
          end
        end
      end
    end
    $display("bank test: %0d pending blocks of bank 0 lines", bank_targets.size());
    if (bank_targets.size() < 8) begin
      fail("too few buffered blocks in bank 0 for the bank test");
    end
    bank_phase = 1;
    invalidate_pct = 40;
    settle(400);
    bank_phase = 0;
    release_credits();
    writeout_age <= 16'd64;
    settle(800);
  endtask

  // pending blocks of lines that wait for a credit, found again and again
  task automatic collect_waiting();
    bank_targets.delete();
    foreach (headers[a]) begin
      for (int i = 0; i < headers[a].size(); i++) begin
        if (headers[a][i].write_edge < 0 && headers[a][i].handed_edge < 0) begin
          for (int r = 0; r < 32; r++) begin
            if (dut.u_header_buffer.waiting[r] && record_line[r] == a[35:6]) begin
              bank_targets.push_back(a);
            end
          end
        end
      end
    end
  endtask

  // Lines pile up waiting for credits, then the credits come back while
  // snoops hit pending blocks of waiting lines on most cycles and retires
  // merge into the same lines, so sends meet snoop clears and merges.
  task automatic test_sends();
    int rounds = 0;
    make_lines(40, 30'h00a0_0000);
    credit_delay = 80;
    writeout_age <= 16'd6;
    retire_time <= 8'd3;
    invalidate_pct = 70;
    random_snoop_pct = 0;
    settle(600);
    bank_phase = 1;
    for (int i = 0; i < run_cycles / 40; i++) begin
      collect_waiting();
      rounds += (bank_targets.size() > 0);
      settle(40);
    end
    bank_phase = 0;
    credit_delay = 12;
    $display("sends test: %0d rounds with waiting lines to snoop", rounds);
    if (rounds < 50) begin
      fail("too few rounds with waiting lines for the sends test");
    end
  endtask

  // blocks of a few lines in order, one lookup answered every two cycles
  task automatic test_stream();
    int slow = 0;
    int first;
    int done;
    make_lines(6, 30'h00b0_0000);
    invalidate_pct = 0;
    random_snoop_pct = 0;
    settle(40);
    first = lookup_gaps.size();
    done = lookups_done;
    foreach (lines[i]) begin
      for (int b = 0; b < 64; b++) begin
        seq_queue.push_back({lines[i], 6'(b)});
      end
    end
    while (seq_queue.size() > 0 || outstanding) begin
      @(posedge clk);
    end
    for (int i = first + 1; i < lookup_gaps.size(); i++) begin
      slow += (lookup_gaps[i] != 2);
    end
    $display("stream test: %0d lookups, %0d answered later than at the full rate", lookups_done - done, slow);
    if (lookups_done - done != 6 * 64 || slow != 0) begin
      fail("a stream of distinct blocks was not looked up at the full rate");
    end
    settle(400);
  endtask

  // two lookups of one block; the second finds it in flight
  task automatic test_duplicate();
    logic [35:0] a;
    make_lines(4, 30'h0040_0000);
    invalidate_pct = 0;
    random_snoop_pct = 0;
    for (int i = 0; i < 40; i++) begin
      int before_drops = drops;
      int before_dispatch = dispatches;
      a = random_block();
      seq_queue.push_back(a);
      seq_queue.push_back(a);
      settle(12);
      if (dispatches - before_dispatch > 1) begin
        fail($sformatf("block %h dispatched twice", a));
      end
      settle($urandom_range(0, 200));
      // once more, when committed or idle
      seq_queue.push_back(a);
      settle(10);
    end
    settle(400);
  endtask

  // credits withheld while lines pile up and snoops hit many of them
  task automatic test_credits();
    make_lines(64, 30'h0050_0000);
    credit_withhold = 1;
    pool_spacing = 400;
    retire_time <= 8'd6;
    writeout_age <= 16'd100;
    invalidate_pct = 60;
    random_snoop_pct = 10;
    settle(4000);
    if (outstanding_writes_max > HDR_CREDITS) begin
      fail("more header writes out than credits");
    end
    // a flush waits for every header credit
    stop_invalidations = 1;
    random_snoop_pct = 0;
    flush_req <= 1'b1;
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (flush_done) begin
        fail("flush done while header credits are withheld");
      end
    end
    flush_req <= 1'b0;
    stop_invalidations = 0;
    random_snoop_pct = 10;
    release_credits();
    settle(2000);
  endtask

  // snoops on blocks in flight, faster than their drops come back
  task automatic test_cancel();
    make_lines(16, 30'h0070_0000);
    random_snoop_pct = 70;
    invalidate_pct = 70;
    max_in_flight = 120;
    settle(run_cycles / 2);
  endtask

  // lines never age out, so a new line needs the oldest written out first
  task automatic test_reserve();
    make_lines(60, 30'h0080_0000);
    writeout_age <= 16'hffff;
    retire_time <= 8'd4;
    random_snoop_pct = 4;
    invalidate_pct = 50;
    settle(run_cycles / 2);
  endtask

  // a core reset in mid-traffic discards everything, and work starts again
  task automatic test_reset();
    make_lines(24, 30'h0090_0000);
    random_snoop_pct = 8;
    invalidate_pct = 50;
    settle(1500);
    rst <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      if (rb_snoop_hit || wc_hdr_valid || lk_resp_valid || resolve_event) begin
        fail("an output is active during reset");
      end
      #0.1;
      if (lk_ready) begin
        fail("lookups are taken during reset");
      end
    end
    // the slices, the sequencer and the combiner restart with the tracker
    rebuilds.delete();
    headers.delete();
    last_dispatch.delete();
    last_report.delete();
    snoops_of.delete();
    snoop_port_addr.delete();
    writes_out.delete();
    credit_due.delete();
    seq_queue.delete();
    retry_list.delete();
    in_flight_count = 0;
    cancelled_open = 0;
    for (int e = 0; e < 32; e++) begin
      last_commit_entry[e] = -100;
    end
    credits_held = 0;
    credit_pool_sent = 0;
    reset_edge = edge_n;
    for (int k = 0; k < 4; k++) begin
      total_reports[k] = 0;
      counted[k] = 0;
    end
    hits_seen = 0;
    hits_counted = 0;
    rst <= 1'b0;
    seq_queue.push_back(random_block());
    settle(1500);
  endtask

  task automatic settle_to(int target);
    while (edge_n < target) begin
      @(posedge clk);
    end
  endtask

  // a report of a block close to one or two snoops of it, then a lookup
  task automatic test_hits();
    int round = 0;
    make_lines(1, 30'h00c0_0000);
    invalidate_pct = 0;
    random_snoop_pct = 0;
    retire_time <= 8'd2;
    writeout_age <= 16'd0;
    for (int kind = 1; kind <= 2; kind++) begin
      for (int d = -3; d <= 3; d++) begin
        for (int gap = 0; gap <= 2; gap++) begin
          automatic logic [35:0] a = {30'h00c0_0100 + 30'(round), 6'(7 * round)};
          automatic int start = edge_n;
          round++;
          force_finish[a] = start + 30;
          force_kind[a] = kind;
          snoop_at[start + 30 + d] = a;
          if (gap > 0) begin
            snoop_at[start + 30 + d + gap] = a;
          end
          seq_queue.push_back(a);
          settle(50);
          seq_queue.push_back(a);
          settle(60);
        end
      end
    end
    // a hit on a line already sent, and the same block again before the credit
    for (int gap = 1; gap <= 8; gap = gap * 2) begin
      automatic logic [29:0] line = 30'h00c0_0200 + 30'(gap);
      automatic logic [35:0] a0 = {line, 6'd5};
      automatic logic [35:0] a1 = {line, 6'd9};
      automatic int start = edge_n;
      credit_withhold = 1;
      force_finish[a0] = start + 20;
      force_kind[a0] = 1;
      force_finish[a1] = start + 21;
      force_kind[a1] = 1;
      seq_queue.push_back(a0);
      seq_queue.push_back(a1);
      settle(70);
      if (!headers.exists(a0) || headers[a0][headers[a0].size() - 1].write_edge < 0) begin
        fail($sformatf("line of %h was not sent", a0));
      end
      snoop_at[edge_n + 2] = a0;
      snoop_at[edge_n + 2 + gap] = a0;
      settle(12);
      seq_queue.push_back(a0);
      settle(20);
      release_credits();
      settle(60);
    end
    // two or three pending blocks of a buffered line, two snooped close together
    writeout_age <= 16'd3000;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int third = 0; third <= 1; third++) begin
        automatic logic [29:0] line = 30'h00c0_0300 + 30'(2 * gap + third);
        automatic logic [35:0] a0 = {line, 6'd12};
        automatic logic [35:0] a1 = {line, 6'd13};
        automatic logic [35:0] a2 = {line, 6'd50};
        automatic int start = edge_n;
        force_finish[a0] = start + 20;
        force_kind[a0] = 1;
        force_finish[a1] = start + 21;
        force_kind[a1] = 1;
        seq_queue.push_back(a0);
        seq_queue.push_back(a1);
        if (third) begin
          force_finish[a2] = start + 22;
          force_kind[a2] = 1;
          seq_queue.push_back(a2);
        end
        settle(60);
        snoop_at[edge_n + 2] = a0;
        snoop_at[edge_n + 2 + gap] = a1;
        settle(30);
      end
    end
    writeout_age <= 16'd0;
    settle(200);
  endtask

  // a header send, with its credit returned at a set edge, and a snoop of
  // its line at every offset from that edge
  task automatic test_sendsnoop();
    invalidate_pct = 0;
    random_snoop_pct = 0;
    retire_time <= 8'd2;
    writeout_age <= 16'd0;
    credit_withhold = 1;
    for (int f = 0; f < HDR_CREDITS; f++) begin
      automatic logic [35:0] a = {30'h00d0_0000 + 30'(f), 6'd1};
      force_finish[a] = edge_n + 20;
      force_kind[a] = 1;
      seq_queue.push_back(a);
      settle(3);
    end
    settle(150);
    if (credits_held != 0 || writes_out.size() != HDR_CREDITS) begin
      fail("the send test did not use up the credits");
    end
    for (int d = -2; d <= 12; d++) begin
      for (int which = 0; which <= 1; which++) begin
        automatic logic [29:0] line = 30'h00d0_0100 + 30'(2 * (d + 2) + which);
        automatic logic [35:0] a0 = {line, 6'd3};
        automatic logic [35:0] a1 = {line, 6'd40};
        automatic int start = edge_n;
        automatic int x;
        force_finish[a0] = start + 20;
        force_kind[a0] = 1;
        force_finish[a1] = start + 21;
        force_kind[a1] = 1;
        seq_queue.push_back(a0);
        seq_queue.push_back(a1);
        settle(60);
        if (which == 0 && !(|dut.u_header_buffer.waiting)) begin
          fail("no line waits for a credit in the send test");
        end
        x = edge_n + 2;
        credit_due.push_back(x);
        snoop_at[x + d] = which ? a1 : a0;
        settle(40);
      end
    end
    release_credits();
    settle(100);
  endtask

  // lookups of a block around a snoop of it, the header in the tracker or
  // in the buffer, and joins of a line around its retire
  task automatic test_lookups();
    int round = 0;
    invalidate_pct = 0;
    random_snoop_pct = 0;
    for (int place = 0; place <= 1; place++) begin
      retire_time <= place ? 8'd2 : 8'd200;
      writeout_age <= 16'd3000;
      for (int d = -4; d <= 4; d++) begin
        automatic logic [35:0] a = {30'h00e0_0000 + 30'(round), 6'(3 * round)};
        automatic int x;
        round++;
        force_finish[a] = edge_n + 20;
        force_kind[a] = 1;
        seq_queue.push_back(a);
        settle(place ? 60 : 30);
        x = edge_n + 8;
        snoop_at[x] = a;
        settle_to(x + d - 2);
        seq_queue.push_back(a);
        seq_queue.push_back(a);
        settle(40);
      end
    end
    retire_time <= 8'd2;
    writeout_age <= 16'd0;
    settle(100);
    for (int kind = 1; kind <= 2; kind++) begin
      for (int d = 0; d <= 16; d++) begin
        automatic logic [29:0] line = 30'h00e0_0100 + 30'(32 * kind + d);
        automatic logic [35:0] a0 = {line, 6'd1};
        automatic logic [35:0] a1 = {line, 6'd2};
        automatic int start = edge_n;
        force_finish[a0] = start + 20;
        force_kind[a0] = kind;
        seq_queue.push_back(a0);
        settle_to(start + 20 + d);
        seq_queue.push_back(a1);
        settle(60);
      end
    end
  endtask

  // A snoop on every edge hits a committed block in the tracker and so
  // holds its write port, while a block of another line is dispatched and
  // reports. Kind 1 commits the block; kind 2 skips it, and the block is
  // snooped afterwards.
  task automatic test_streak(int kind);
    invalidate_pct = 0;
    random_snoop_pct = 0;
    retire_time <= 8'd250;
    writeout_age <= 16'd3000;
    begin
      automatic logic [29:0] line = 30'h00f0_0000 + 30'(2 * kind);
      automatic logic [35:0] late = {line + 30'd1, 6'd0};
      automatic int start = edge_n;
      automatic int streak;
      for (int n = 0; n < 62; n++) begin
        automatic logic [35:0] a = {line, 6'(n)};
        force_finish[a] = start + 40 + 2 * n;
        force_kind[a] = 1;
        seq_queue.push_back(a);
      end
      settle(220);
      streak = edge_n + 2;
      for (int n = 0; n < 62; n++) begin
        snoop_at[streak + n] = {line, 6'(n)};
      end
      settle_to(streak + 2);
      force_finish[late] = streak + 40;
      force_kind[late] = kind;
      seq_queue.push_back(late);
      settle_to(streak + 70);
      if (kind == 2) begin
        snoop_at[edge_n + 2] = late;
      end
      settle(300);
    end
  endtask

  task automatic test_flush();
    make_lines(20, 30'h0060_0000);
    random_snoop_pct = 5;
    invalidate_pct = 50;
    settle(run_cycles / 2);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("trace=%h", trace_line));
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 6000;
    end
    rst = 1'b1;
    flush_req = 1'b0;
    for (int e = 0; e < 32; e++) begin
      last_commit_entry[e] = -100;
    end
    retire_time = 8'd12;
    writeout_age = 16'd200;
    rb_snoop_valid = 1'b0;
    rb_snoop_addr = 36'd0;
    rpt_valid = 4'd0;
    rpt_kind = 8'd0;
    rpt_id = 44'd0;
    rpt_ratio = 4'd0;
    wc_hdr_credit = 1'b0;
    head_valid = 1'b0;
    head_addr = 36'd0;
    outstanding = 1'b0;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);
    case (test_name)
      "random": test_random();
      "offsets": test_offsets();
      "bank": test_bank();
      "duplicate": test_duplicate();
      "credits": test_credits();
      "flush": test_flush();
      "cancel": test_cancel();
      "reserve": test_reserve();
      "reset": test_reset();
      "sends": test_sends();
      "stream": test_stream();
      "hits": test_hits();
      "sendsnoop": test_sendsnoop();
      "lookups": test_lookups();
      "streak": test_streak(1);
      "streak_skip": test_streak(2);
      default: fail({"unknown test ", test_name});
    endcase
    finish_with_flush();
    begin
      int two = 0;
      foreach (lookup_gaps[i]) begin
        if (lookup_gaps[i] == 2) begin
          two++;
        end
      end
      $display("test %s: %0d checks, %0d lookups (%0d dispatched, %0d dropped, %0d retried), %0d hits, %0d resolve events, %0d lookup pairs 2 edges apart, largest header writes out %0d",
               test_name, checks, lookups_done, dispatches, drops, retries, hits_seen, resolve_count, two, outstanding_writes_max);
      $display("cover %s: hurry %0d, overflow %0d, cap writeouts %0d, merges new %0d old %0d aborted %0d, free retires %0d, snoops at a merge %0d, sends met by a clear %0d or a merge %0d, records max %0d, cancel list max %0d, least commit to header %0d edges",
               test_name, cover_hurry, cover_overflow, cover_cap, cover_merge_new, cover_merge_old, cover_merge_abort, cover_flop_free,
               cover_snoop_merge, cover_send_clear, cover_send_merge, cover_records_max, cover_list_max, lowest_margin);
    end
    if (errors != 0) begin
      $error("test %s failed with %0d errors", test_name, errors);
    end else begin
      $display("PASS %s", test_name);
    end
    $finish;
  end

endmodule
