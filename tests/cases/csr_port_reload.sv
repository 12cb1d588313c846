// ----------------------------------------------------------------------------
// csr_port_reload.sv : register port reloading read_hold after a core reset
// ----------------------------------------------------------------------------

module trs_csr_port (
  // csr_clk side
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // csr_clk domain
  // ==========================================================================

  logic        request_next;
  logic        request_level;
  logic        request_previous;
  logic        write_hold;
  logic [7:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        ack_level;
  logic        ack_sync;
  logic        ack_rise;
  logic        ack_fall;
  logic [31:0] read_hold;

  // Request, withdrawn once acknowledged
  assign request_next = csr_req & ~csr_ack;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      request_level    <= 1'b0;
      request_previous <= 1'b0;
    end else begin
      request_level    <= request_next;
      request_previous <= request_level;
    end
  end

  // The command is taken only while the initiator must hold it, so the holds
  // keep the last access's command for a core side that performs it again
  // after a core reset. No load in reset, since the initiator may set up its
  // next access then.
  always_ff @(posedge csr_clk) begin
    if (csr_rst_n && request_next) begin
      write_hold <= csr_write;
      addr_hold  <= csr_addr;
      wdata_hold <= csr_wdata;
    end
  end

  // Acknowledge from the core
  trs_sync u_ack_sync (
    .clk         (csr_clk),
    .rst_n       (csr_rst_n),
    .level_async (ack_level),
    .level_sync  (ack_sync)
  );

  // A csr_clk reset holds request_level low for at least two csr_clk cycles,
  // and the core drops the acknowledge of an abandoned access within five
  // core_clk cycles. With core_clk at least three times faster than csr_clk,
  // no stale acknowledge reaches this side once its reset has ended.
  assign ack_rise = request_level & ack_sync & ~csr_ack;

  // A core reset can clear ack_level before the core has seen the request
  // withdrawn, and the core then performs the access again, with an
  // acknowledge that ends within five core_clk cycles of the withdrawal.
  // csr_ack therefore stays high until the request has been low for two
  // edges, so that this acknowledge cannot meet the next request.
  assign ack_fall = ~csr_req & ~ack_sync & ~request_previous;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      csr_ack <= 1'b0;
    end else if (ack_rise) begin
      csr_ack <= 1'b1;
    end else if (ack_fall) begin
      csr_ack <= 1'b0;
    end
  end

  // Read data, qualified by the acknowledge
  always_ff @(posedge csr_clk) begin
    if (ack_rise) begin
      csr_rdata <= read_hold;
    end
  end

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  logic request_sync;
  logic request_new;
  logic read_load;

  trs_sync u_request_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .level_async (request_level),
    .level_sync  (request_sync)
  );

  // One access per request
  assign request_new = request_sync & ~access_valid & ~ack_level;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      ack_level    <= 1'b0;
    end else begin
      access_valid <= request_new;

      if (access_valid) begin
        ack_level <= 1'b1;
      end else if (!request_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Command capture, qualified by the request
  always_ff @(posedge core_clk) begin
    if (request_new) begin
      access_write <= write_hold;
      access_addr  <= addr_hold;
      access_wdata <= wdata_hold;
    end
  end

  assign read_load = access_valid;

  always_ff @(posedge core_clk) begin
    if (read_load) begin
      read_hold <= access_rdata;
    end
  end

endmodule
