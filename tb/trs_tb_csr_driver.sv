// ----------------------------------------------------------------------------
// trs_tb_csr_driver.sv : four-phase register port initiator
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trs_tb_csr_driver
  import trs_pkg::*;
  import trs_tb_pkg::*;
(
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        core_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam int IDLE    = 0;
  localparam int REQUEST = 1;
  localparam int RELEASE = 2;
  localparam int TIMEOUT = 200;
  localparam int ACK_LIMIT = 9;

  int   state;
  int   wait_cycles;
  logic ack_before;
  int   core_reset_cycles;
  int   core_quiet_cycles;
  bit   read_held;
  logic [31:0] read_value;
  bit   request_in_reset;
  real  edge_before_ns;
  longint unsigned noise = 64'h510e_527f_ade6_82d1;

  // Other commands on the pins once the acknowledge has been seen. Writes of
  // CTRL clear SPEC_EN, so that a stray one shows in a read of CTRL.
  task automatic scramble();
    logic [7:0] unused [4];
    unused = '{8'h02, 8'h14, 8'h1c, 8'hc4};
    if (csr_scramble == SCRAMBLE_FIXED) begin
      csr_write <= csr_junk_write;
      csr_addr  <= csr_junk_addr;
      csr_wdata <= csr_junk_wdata;
      return;
    end
    noise ^= noise << 13;
    noise ^= noise >> 7;
    noise ^= noise << 17;
    csr_wdata <= noise[63:32];
    case (noise[2:0])
      3'd0: begin csr_write <= 1'b1; csr_addr <= REG_CTRL; csr_wdata <= {noise[63:35], noise[34:33], 1'b0}; end
      3'd1: begin csr_write <= 1'b1; csr_addr <= REG_PF_SHARE; end
      3'd2: begin csr_write <= 1'b1; csr_addr <= REG_PF_WINDOW; end
      3'd3: begin csr_write <= 1'b1; csr_addr <= unused[noise[4:3]]; end
      3'd4: begin csr_write <= 1'b0; csr_addr <= 8'h02; end
      3'd5: begin csr_write <= 1'b0; csr_addr <= unused[noise[4:3]]; end
      3'd6: begin csr_write <= noise[5]; csr_addr <= {noise[13:8], 2'b00}; end
      default: begin csr_write <= 1'b0; csr_addr <= {REG_STATUS[7:2], noise[7:6]}; end
    endcase
  endtask

  always @(posedge csr_clk or negedge csr_rst_n) begin
    if (!csr_rst_n) begin
      if (state != IDLE) begin
        csr_aborted = 1;
        csr_done    = 1;
      end
      state = IDLE;
      csr_req <= 1'b0;
      ack_before = 1'b0;
    end else begin

      // Handshake order
      if (csr_ack === 1'b1 && ack_before === 1'b0 && !csr_req)
        fail("register port: csr_ack rose with no request");
      if (csr_ack === 1'b0 && ack_before === 1'b1 && csr_req)
        fail("register port: csr_ack fell while the request was still high");
      if (csr_ack === 1'b1 && ack_before === 1'b0 && request_in_reset)
        fail("register port: csr_ack rose during a core reset for a request raised in that reset");
      if (read_held && csr_ack === 1'b1 && csr_rdata !== read_value)
        fail("register port: csr_rdata changed while csr_ack was high after a read");
      read_held = read_held && csr_ack === 1'b1;
      ack_before = csr_ack;
      core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
      request_in_reset = request_in_reset && !core_rst_n;

      // The acknowledgement bound holds only while the core runs out of reset
      core_quiet_cycles = core_rst_n ? core_quiet_cycles + 1 : 0;

      case (state)
        IDLE: begin
          if (csr_start) begin
            csr_start = 0;
            csr_req   <= 1'b1;
            csr_write <= csr_command_write;
            csr_addr  <= csr_command_addr;
            csr_wdata <= csr_command_wdata;
            csr_request_ns = $realtime;
            request_in_reset = !core_rst_n;
            wait_cycles = 0;
            state = REQUEST;
          end else if (csr_scramble != SCRAMBLE_OFF) begin
            scramble();
          end
        end
        REQUEST: begin
          wait_cycles++;
          if (csr_ack === 1'b1) begin
            csr_result = csr_rdata;
            read_held  = !csr_write;
            if (!csr_write)
              csr_read_acks++;
            read_value = csr_rdata;
            csr_req   <= 1'b0;
            csr_ack_ns = edge_before_ns;
            if (csr_scramble != SCRAMBLE_OFF)
              scramble();
            wait_cycles = 0;
            state = RELEASE;
          end else if (wait_cycles == ACK_LIMIT + 1 && core_quiet_cycles > wait_cycles + 2) begin
            fail($sformatf("register port: csr_ack not high 8 csr_clk cycles after csr_req rose (address %h)",
                           csr_command_addr));
          end else if (wait_cycles > TIMEOUT) begin
            fail($sformatf("register port: no csr_ack within %0d csr_clk cycles (address %h)",
                           TIMEOUT, csr_command_addr));
            csr_req <= 1'b0;
            csr_done = 1;
            csr_aborted = 1;
            state = IDLE;
          end
        end
        default: begin
          wait_cycles++;
          if (csr_scramble != SCRAMBLE_OFF)
            scramble();
          if (csr_ack === 1'b0) begin
            csr_done = 1;
            state = IDLE;
          end else if (wait_cycles == ACK_LIMIT + 1 && core_quiet_cycles > wait_cycles + 2) begin
            fail("register port: csr_ack still high 8 csr_clk cycles after csr_req fell");
          end else if (wait_cycles > TIMEOUT) begin
            fail("register port: csr_ack stayed high after the request fell");
            csr_done = 1;
            state = IDLE;
          end
        end
      endcase
    end
    edge_before_ns = $realtime;
  end

  // Start values
  initial begin
    read_held = 0;
    request_in_reset = 0;
    edge_before_ns = 0.0;
    core_reset_cycles = 0;
    core_quiet_cycles = 0;
    state     = IDLE;
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 8'd0;
    csr_wdata = 32'd0;
  end

endmodule
