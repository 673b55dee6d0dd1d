// AXI4-Lite slave on the AXI clock, one transfer at a time, handing requests to the core.
module axi_lite_slave (
  input  logic        clock,
  input  logic        axi_reset,
  input  logic        core_reset,    // core reset sampled on this clock

  // AXI4-Lite
  input  logic [11:2] s_axi_awaddr,   // byte offset ignored
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the register port
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_write_strobe,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t state;
  logic   write_ready;
  logic   read_ready;
  logic   in_reset;
  logic   write_handshake;
  logic   read_handshake;
  logic   response_error;

  assign in_reset = axi_reset || core_reset;

  // The ready registers are masked by the reset registers, so that no address
  // handshake can complete in a cycle in which this state machine restarts.
  assign s_axi_awready = write_ready && !in_reset;
  assign s_axi_wready = write_ready && !in_reset;
  assign s_axi_arready = read_ready && !in_reset;

  assign write_handshake = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_handshake = s_axi_arready && s_axi_arvalid;
  assign response_error = core_reset || acknowledge_error;

  // STATE MACHINE
  always_ff @(posedge clock) begin
    if (axi_reset) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (!in_reset && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (!in_reset && s_axi_arvalid) begin
            read_ready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          if (write_handshake) begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          read_ready <= 1'b0;
          if (read_handshake) begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end
        WAIT_CORE: begin
          if (core_reset || acknowledge) begin
            request <= 1'b0;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= response_error ? SLVERR : OKAY;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= response_error ? SLVERR : OKAY;
              state <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields
  always_ff @(posedge clock) begin
    if (write_handshake) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_write_data <= s_axi_wdata;
      request_write_strobe <= s_axi_wstrb;
    end else if (read_handshake) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
    end
  end

  // Read data
  always_ff @(posedge clock) begin
    if (!axi_reset && state == WAIT_CORE && !request_write && (core_reset || acknowledge)) begin
      s_axi_rdata <= response_error ? 32'h0000_0000 : acknowledge_read_data;
    end
  end

endmodule
