module apb_slave (
  input             clk,
  input             rst,

  // apb
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input  [11:2]     apb_paddr,
  input  [31:0]     apb_pwdata,
  output [31:0]     apb_prdata,
  output            apb_pready,
  output            apb_pslverr,

  // crossing to the core registers
  output            request,
  output            request_write,
  output [9:0]      request_index,
  output [31:0]     request_wdata,
  input             acknowledge,
  input             core_ready,
  input  [31:0]     response_rdata,
  input             response_error
);

  reg  [1:0]  settle;
  reg         request_q;
  reg         write_q;
  reg  [9:0]  index_q;
  reg  [31:0] wdata_q;
  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;

  wire        acknowledge_sync;
  wire        core_ready_sync;
  wire        completing;
  wire        open;
  wire        start;

  sync_2ff u_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk(clk),
    .rst(rst),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // The synchronizers restart at 0 with this domain's reset, so their
  // outputs are trusted only from the second cycle after it.
  assign completing = apb_psel & apb_penable & pready_q;
  assign open = apb_psel & ~completing;
  assign start = ~request_q & open & settle[1] & core_ready_sync & ~acknowledge_sync;

  always @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      settle <= {settle[0], 1'b1};
      pready_q <= 1'b0;
      if (request_q) begin
        if (~core_ready_sync) begin
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= 32'd0;
        end else if (acknowledge_sync) begin
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= response_error;
          prdata_q <= response_rdata;
        end
      end else if (open & settle[1]) begin
        if (~core_ready_sync) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= 32'd0;
        end else if (~acknowledge_sync) begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // access fields, held while the request is high
  always @(posedge clk) begin
    if (start) begin
      write_q <= apb_pwrite;
      index_q <= apb_paddr[11:2];
      wdata_q <= apb_pwdata;
    end
  end

  assign request = request_q;
  assign request_write = write_q;
  assign request_index = index_q;
  assign request_wdata = wdata_q;

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

endmodule
