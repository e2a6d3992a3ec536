module apb_regs (
  input             clk,
  input             rst,
  input             apb_pclk,
  input             apb_rst,

  // apb
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input  [11:2]     apb_paddr,
  input  [31:0]     apb_pwdata,
  output [31:0]     apb_prdata,
  output            apb_pready,
  output            apb_pslverr,

  // configuration
  output            enable,
  output [7:0]      surface_enable,
  output [239:0]    block_base,
  output [239:0]    line_count,
  output [311:0]    header_base,
  output [7:0]      retire_time,
  output [15:0]     writeout_age,
  output            remap,

  // status
  input             idle,
  input  [7:0]      busy,

  // counter events
  input  [2:0]      ev_rebuilt_2to1,
  input  [2:0]      ev_rebuilt_4to1,
  input  [2:0]      ev_skipped,
  input  [2:0]      ev_cancelled,
  input             ev_header_hit,
  input             ev_error,
  input             ev_duplicate
);

  localparam [9:0] INDEX_CTRL = 10'h000;
  localparam [9:0] INDEX_STATUS = 10'h001;
  localparam [9:0] INDEX_RETIRE_TIME = 10'h002;
  localparam [9:0] INDEX_WRITEOUT_AGE = 10'h003;
  localparam [9:0] INDEX_REBUILT_2TO1 = 10'h004;
  localparam [9:0] INDEX_REBUILT_4TO1 = 10'h005;
  localparam [9:0] INDEX_SKIPPED = 10'h006;
  localparam [9:0] INDEX_CANCELLED = 10'h007;
  localparam [9:0] INDEX_HEADER_HITS = 10'h008;
  localparam [9:0] INDEX_ERRORS = 10'h009;
  localparam [9:0] INDEX_DUPLICATES = 10'h00a;

  localparam [2:0] FIELD_SURF_CTRL = 3'd0;
  localparam [2:0] FIELD_BLOCK_BASE = 3'd1;
  localparam [2:0] FIELD_LINE_COUNT = 3'd2;
  localparam [2:0] FIELD_HEADER_BASE_LO = 3'd3;
  localparam [2:0] FIELD_HEADER_BASE_HI = 3'd4;

  wire        request;
  wire        request_write;
  wire [9:0]  request_index;
  wire [31:0] request_wdata;
  wire        request_sync;
  wire        capture;

  reg  [1:0]  settle;
  reg         armed;
  reg         pending;
  reg         finishing;
  reg         acknowledge;
  reg         access_write;
  reg  [9:0]  access_index;
  reg  [31:0] access_wdata;
  reg  [31:0] response_rdata;
  reg         response_error;

  reg         enable_q;
  reg  [7:0]  retire_time_q;
  reg  [15:0] writeout_age_q;
  reg  [7:0]  surface_enable_q;
  reg  [29:0] block_base_q [0:7];
  reg  [29:0] line_count_q [0:7];
  reg  [38:0] header_base_q [0:7];

  wire [14:0] events;
  wire [31:0] counts [0:6];

  reg  [31:0] descriptor_read;
  reg  [31:0] top_read;
  reg  [31:0] descriptor_value;
  reg  [31:0] top_value;
  reg         read_descriptor;
  reg         read_zero;
  reg         access_fault;
  reg         write_top;
  reg         read_top;

  wire        descriptor;
  wire [2:0]  surface;
  wire [2:0]  field;
  wire        locked;

  apb_slave u_slave (
    .clk(apb_pclk),
    .rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .core_ready(armed),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  sync_2ff u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_sync)
  );

  // handshake, core side
  // After a core reset the slave may still hold a request raised before it.
  // The core reports ready only once it has seen the request low, so such
  // an access is answered with an error by the slave and never performed.
  always @(posedge clk) begin
    if (rst) begin
      settle <= 2'b00;
      armed <= 1'b0;
      pending <= 1'b0;
      finishing <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      armed <= armed | (settle[1] & ~request_sync);
      pending <= capture;
      finishing <= pending;
      if (finishing) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign capture = armed & request_sync & ~acknowledge & ~pending & ~finishing;

  // the request fields are stable while request_sync is high
  always @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_index <= request_index;
      access_wdata <= request_wdata;
    end
  end

  // decode
  assign descriptor = access_index[9:6] == 4'b0001;
  assign surface = access_index[5:3];
  assign field = access_index[2:0];
  assign locked = surface_enable_q[surface] | busy[surface];

  always @(*) begin
    descriptor_read = 32'd0;
    case (field)
      FIELD_SURF_CTRL: descriptor_read = {30'd0, busy[surface], surface_enable_q[surface]};
      FIELD_BLOCK_BASE: descriptor_read = {2'd0, block_base_q[surface]};
      FIELD_LINE_COUNT: descriptor_read = {2'd0, line_count_q[surface]};
      FIELD_HEADER_BASE_LO: descriptor_read = header_base_q[surface][31:0];
      FIELD_HEADER_BASE_HI: descriptor_read = {25'd0, header_base_q[surface][38:32]};
      default: descriptor_read = 32'd0;
    endcase
  end

  always @(*) begin
    top_read = 32'd0;
    write_top = 1'b0;
    read_top = 1'b1;
    case (access_index)
      INDEX_CTRL: begin
        top_read = {31'd0, enable_q};
        write_top = 1'b1;
      end
      INDEX_STATUS: top_read = {16'd0, busy, 7'd0, idle};
      INDEX_RETIRE_TIME: begin
        top_read = {24'd0, retire_time_q};
        write_top = 1'b1;
      end
      INDEX_WRITEOUT_AGE: begin
        top_read = {16'd0, writeout_age_q};
        write_top = 1'b1;
      end
      INDEX_REBUILT_2TO1: top_read = counts[0];
      INDEX_REBUILT_4TO1: top_read = counts[1];
      INDEX_SKIPPED: top_read = counts[2];
      INDEX_CANCELLED: top_read = counts[3];
      INDEX_HEADER_HITS: top_read = counts[4];
      INDEX_ERRORS: top_read = counts[5];
      INDEX_DUPLICATES: top_read = counts[6];
      default: read_top = 1'b0;
    endcase
  end

  always @(*) begin
    if (descriptor) begin
      access_fault = (field > FIELD_HEADER_BASE_HI) | (access_write & (field != FIELD_SURF_CTRL) & locked);
    end else begin
      access_fault = ~read_top | (access_write & ~write_top);
    end
  end

  // Reads take two cycles, the descriptor and top registers being selected
  // apart first, to keep the address decode out of one long path.
  always @(posedge clk) begin
    if (pending) begin
      descriptor_value <= descriptor_read;
      top_value <= top_read;
      read_descriptor <= descriptor;
      read_zero <= access_write | access_fault;
      response_error <= access_fault;
    end
  end

  // The response has no reset. A core reset can clear the acknowledge while
  // the slave still sees it high, and the slave then takes this response.
  always @(posedge clk) begin
    if (finishing) begin
      if (read_zero) begin
        response_rdata <= 32'd0;
      end else if (read_descriptor) begin
        response_rdata <= descriptor_value;
      end else begin
        response_rdata <= top_value;
      end
    end
  end

  // top registers
  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      retire_time_q <= 8'd16;
      writeout_age_q <= 16'd1024;
    end else if (pending && access_write && !access_fault && !descriptor) begin
      case (access_index)
        INDEX_CTRL: enable_q <= access_wdata[0];
        INDEX_RETIRE_TIME: retire_time_q <= access_wdata[7:0];
        INDEX_WRITEOUT_AGE: writeout_age_q <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // surface descriptors
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : descriptors
      localparam [2:0] INDEX = s;

      wire write_here = pending & access_write & ~access_fault & descriptor & (surface == INDEX);

      always @(posedge clk) begin
        if (rst) begin
          surface_enable_q[s] <= 1'b0;
          block_base_q[s] <= 30'd0;
          line_count_q[s] <= 30'd0;
          header_base_q[s] <= 39'd0;
        end else if (write_here) begin
          case (field)
            FIELD_SURF_CTRL: surface_enable_q[s] <= access_wdata[0];
            FIELD_BLOCK_BASE: block_base_q[s] <= access_wdata[29:0];
            FIELD_LINE_COUNT: line_count_q[s] <= access_wdata[29:0];
            FIELD_HEADER_BASE_LO: header_base_q[s][31:0] <= access_wdata;
            default: header_base_q[s][38:32] <= access_wdata[6:0];
          endcase
        end
      end

      assign block_base[30 * s +: 30] = block_base_q[s];
      assign line_count[30 * s +: 30] = line_count_q[s];
      assign header_base[39 * s +: 39] = header_base_q[s];
    end
  endgenerate

  // a rewrite of any surface's addresses, for the tracker
  reg remap_q;

  always @(posedge clk) begin
    if (rst) begin
      remap_q <= 1'b0;
    end else begin
      remap_q <= pending & access_write & ~access_fault & descriptor
               & ((field == FIELD_BLOCK_BASE) | (field == FIELD_HEADER_BASE_LO) | (field == FIELD_HEADER_BASE_HI));
    end
  end

  assign remap = remap_q;
  assign enable = enable_q;
  assign surface_enable = surface_enable_q;
  assign retire_time = retire_time_q;
  assign writeout_age = writeout_age_q;

  // counters
  // A count steps its low byte by the event and each higher byte by one
  // when every byte below is about to wrap. That is known from the bytes'
  // ones and the carry out of the bottom three bits, so no carry runs
  // through more than one byte.
  assign events = {ev_duplicate, ev_error, ev_header_hit, ev_cancelled, ev_skipped, ev_rebuilt_4to1, ev_rebuilt_2to1};

  genvar c;
  generate
    for (c = 0; c < 7; c = c + 1) begin : counter
      localparam int WIDTH = (c < 4) ? 3 : 1;
      localparam int FIRST = (c < 4) ? 3 * c : 12 + (c - 4);

      reg  [WIDTH-1:0] step;
      reg  [31:0]      value;
      wire [2:0]       wrap;

      assign wrap[0] = (&value[7:3]) & (({1'b0, value[2:0]} + {{(4 - WIDTH){1'b0}}, step}) > 4'd7);
      assign wrap[1] = wrap[0] & (&value[15:8]);
      assign wrap[2] = wrap[1] & (&value[23:16]);

      always @(posedge clk) begin
        if (rst) begin
          step <= {WIDTH{1'b0}};
          value <= 32'd0;
        end else begin
          step <= events[FIRST +: WIDTH];
          value[7:0] <= value[7:0] + {{(8 - WIDTH){1'b0}}, step};
          value[15:8] <= value[15:8] + {7'd0, wrap[0]};
          value[23:16] <= value[23:16] + {7'd0, wrap[1]};
          value[31:24] <= value[31:24] + {7'd0, wrap[2]};
        end
      end

      assign counts[c] = value;
    end
  endgenerate

endmodule
