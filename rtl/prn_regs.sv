// Configuration and status registers behind the request and acknowledge port of cfg_clk.
module prn_regs #(
  parameter int NUM_PREGS = 128,
  parameter int IQ_CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        throttle,
  output logic        snapshot_all,
  output logic        parity_off,
  output logic [7:0]  pool_limit,
  output logic        inject_parity,
  output logic [1:0]  inject_bank,
  output logic        inject_free,
  input  logic        inject_used,
  output logic        inject_history,
  input  logic        inject_history_used,
  input  logic        set_consistency_error,
  input  logic        set_parity_error,
  input  logic        set_history_error,
  input  logic        recovery
);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] POOL_LIMIT = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] INJECT = 3'd3;
  localparam logic [2:0] ID = 3'd4;
  localparam int LIMIT_BITS = (NUM_PREGS < 128) ? 7 : 8;   // pools of 96 to 128
  localparam logic [7:0] LIMIT_FLOOR = 8'd25;
  localparam logic [7:0] LIMIT_CEILING = 8'(NUM_PREGS);
  localparam logic [7:0] CREDITS = 8'(IQ_CREDITS);

  // CROSSING SIGNALS
  logic                  request;        // cfg_clk
  logic                  port_write;     // cfg_clk
  logic [2:0]            port_addr;      // cfg_clk
  logic [7:0]            port_wdata;     // cfg_clk
  logic                  ack;            // clk
  logic [LIMIT_BITS-1:0] read_byte;      // clk
  logic                  read_id;        // clk

  // CFG_CLK: PORT REGISTERS
  // Every register ignores write data above bit 7.
  logic [23:0] wdata_unused;

  assign wdata_unused = cfg_wdata[31:8];

  always_ff @(posedge cfg_clk) begin
    port_write <= cfg_write;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata[7:0];
  end

  // CFG_CLK: HANDSHAKE
  // After its own reset this side may still see the acknowledge of an access that the reset
  // dropped, so a new request goes out only once that acknowledge has fallen.
  logic ack_seen;
  logic read_done;

  prn_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= cfg_req & (request | ~ack_seen);
      cfg_ack <= cfg_req & request & ack_seen;
    end
  end

  // CFG_CLK: READ DATA
  logic                  rdata_clk;
  logic [LIMIT_BITS-1:0] rdata_byte;
  logic                  rdata_id;

  assign read_done = cfg_req & request & ack_seen & ~cfg_ack;

  prn_clock_gate u_rdata_gate (
    .clk       (cfg_clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_byte <= read_byte;
    rdata_id <= read_id;
  end

  // Every field but the credit count of ID fits in the width of the pool limit.
  assign cfg_rdata = {16'b0, CREDITS & {8{rdata_id}}, 8'(rdata_byte)};

  // CLK: SYNCHRONIZERS
  // The request synchronizer is cleared by the configuration reset, so a request that the
  // reset dropped is never served once the reset has ended.
  logic config_rst_n;
  logic request_sync;

  prn_sync u_config_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cfg_rst_n),
    .sync_out (config_rst_n)
  );

  prn_sync u_request_sync (
    .clk      (clk),
    .rst_n    (config_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // CLK: SERVE
  // No acknowledge rises during a core reset, and one that is up stays up until the
  // request falls. The cleared request synchronizer brings it down at a configuration reset.
  // A request is served again in every cycle of a core reset, which repeats the same write,
  // until the acknowledge can rise.
  logic serve;
  logic write_enable;

  assign serve = request_sync & ~ack;
  assign write_enable = serve & port_write;

  always_ff @(posedge clk) begin
    ack <= request_sync & (ack | rst_n);
  end

  // CLK: REGISTERS
  logic                  consistency_error;
  logic                  parity_error;
  logic                  history_error;
  logic [LIMIT_BITS-1:0] limit;
  logic [LIMIT_BITS-1:0] limit_written;

  assign pool_limit = 8'(limit);

  assign limit_written = (port_wdata < LIMIT_FLOOR) ? LIMIT_BITS'(LIMIT_FLOOR) : ((port_wdata > LIMIT_CEILING) ? LIMIT_BITS'(LIMIT_CEILING) : LIMIT_BITS'(port_wdata));

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      throttle <= 1'b0;
      snapshot_all <= 1'b0;
      parity_off <= 1'b0;
      limit <= LIMIT_BITS'(NUM_PREGS);
    end else begin
      if (write_enable && port_addr == CONTROL) begin
        throttle <= port_wdata[0];
        snapshot_all <= port_wdata[1];
        parity_off <= port_wdata[2];
      end
      if (write_enable && port_addr == POOL_LIMIT) begin
        limit <= limit_written;
      end
    end
  end

  // Status and injection are state of the renamer, so a core reset clears them as well.
  always_ff @(posedge clk) begin
    if (!config_rst_n || !rst_n) begin
      consistency_error <= 1'b0;
      parity_error <= 1'b0;
      history_error <= 1'b0;
      inject_parity <= 1'b0;
      inject_bank <= 2'b0;
      inject_free <= 1'b0;
      inject_history <= 1'b0;
    end else begin
      consistency_error <= set_consistency_error | (consistency_error & ~(write_enable && port_addr == STATUS && port_wdata[0]));
      parity_error <= set_parity_error | (parity_error & ~(write_enable && port_addr == STATUS && port_wdata[1]));
      history_error <= set_history_error | (history_error & ~(write_enable && port_addr == STATUS && port_wdata[3]));
      if (write_enable && port_addr == INJECT) begin
        inject_parity <= port_wdata[0];
        inject_bank <= port_wdata[2:1];
        inject_free <= port_wdata[3];
      end else if (inject_used) begin
        inject_parity <= 1'b0;
        inject_free <= 1'b0;
      end
      if (write_enable && port_addr == INJECT) begin
        inject_history <= port_wdata[4];
      end else if (inject_history_used) begin
        inject_history <= 1'b0;
      end
    end
  end

  // CLK: READ DATA
  // Held from the serve until the next one, so it is stable while the acknowledge is up.
  logic [LIMIT_BITS-1:0] read_value;

  always_comb begin
    case (port_addr)
      CONTROL: read_value = LIMIT_BITS'({parity_off, snapshot_all, throttle});
      POOL_LIMIT: read_value = limit;
      STATUS: read_value = LIMIT_BITS'({history_error, recovery, parity_error, consistency_error});
      INJECT: read_value = LIMIT_BITS'({inject_history, inject_free, inject_bank, inject_parity});
      ID: read_value = LIMIT_BITS'(NUM_PREGS);
      default: read_value = '0;
    endcase
  end

  logic read_clk;

  prn_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (serve),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_byte <= read_value;
    read_id <= (port_addr == ID);
  end

endmodule
