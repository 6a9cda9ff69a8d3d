// AXI4-Lite slave, its registers and the SRAM read-modify-write engine.
// The slave runs on cfg_clk and serves one transaction at a time. An SRAM access becomes a
// request to the engine on clk, which reads the 64-bit word, writes it back with the
// addressed half replaced, and keeps that half for a read response. cfg_clk is gated from
// clk, so at a cfg edge the slave reads the clk registers' values from before that edge.
module nne_axil
  import nne_pkg::*;
(
  input  logic                 clk,
  input  logic                 cfg_clk,
  input  logic                 scan_en,
  input  logic                 port_enable,
  input  logic                 cfg_reset,
  input  logic                 core_reset,

  input  logic [12:0]          awaddr,
  input  logic                 awvalid,
  output logic                 awready,
  input  logic [31:0]          wdata,
  input  logic [3:0]           wstrb,
  input  logic                 wvalid,
  output logic                 wready,
  output logic [1:0]           bresp,
  output logic                 bvalid,
  input  logic                 bready,
  input  logic [12:0]          araddr,
  input  logic                 arvalid,
  output logic                 arready,
  output logic [31:0]          rdata,
  output logic [1:0]           rresp,
  output logic                 rvalid,
  input  logic                 rready,

  output logic                 load_start,
  output logic [2:0]           load_profile,
  input  logic                 busy,
  input  logic                 loaded,
  input  logic [2:0]           profile,

  output logic [1:0]           sram_enable,
  output logic [1:0]           sram_write,
  output logic [7:0]           sram_address,
  output logic [63:0]          sram_write_data,
  input  logic [1:0][63:0]     sram_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WWAIT,
    RWAIT,
    BRESP,
    RRESP
  } slave_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_MERGE,
    ENGINE_ACK
  } engine_state_t;

  slave_state_t  state;
  engine_state_t engine_state;
  engine_state_t engine_state_next;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic        capture_enable;
  logic        address_clk;
  logic        data_clk;

  logic        write_is_load;
  logic        write_is_register;
  logic        write_unmapped;
  logic [1:0]  write_response;
  logic        read_is_sram;
  logic        read_unmapped;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic        read_request;

  logic        rdata_enable;
  logic        rdata_clk;
  logic        engine_done;
  logic        engine_start;
  logic        engine_read;
  logic        engine_store;
  logic [63:0] engine_word;
  logic [31:0] kept_half;
  logic        kept_enable;
  logic        kept_clk;

  // write address and checks, in the order of precedence
  assign write_unmapped = awaddr[12] & (awaddr[11:2] > ID_ADDRESS[11:2]);
  assign write_is_load = awaddr[12:2] == LOAD_ADDRESS[12:2];
  assign write_is_register = (awaddr[12:2] == STATUS_ADDRESS[12:2])
                             | (awaddr[12:2] == ID_ADDRESS[12:2]);

  always_comb begin
    if (write_unmapped) begin
      write_response = RESPONSE_DECERR;
    end else if (wstrb != 4'hF) begin
      write_response = RESPONSE_SLVERR;
    end else if (write_is_register) begin
      write_response = RESPONSE_SLVERR;
    end else if (core_reset) begin
      write_response = RESPONSE_SLVERR;
    end else if (write_is_load & busy) begin
      write_response = RESPONSE_SLVERR;
    end else if (write_is_load & (wdata > 32'(PROFILES - 1))) begin
      write_response = RESPONSE_SLVERR;
    end else begin
      write_response = RESPONSE_OKAY;
    end
  end

  // read address and checks
  assign read_is_sram = !araddr[12];
  assign read_unmapped = araddr[12] & (araddr[11:2] > ID_ADDRESS[11:2]);
  assign read_request = read_is_sram & !core_reset;

  always_comb begin
    if (read_unmapped) begin
      read_response = RESPONSE_DECERR;
    end else if (read_is_sram & core_reset) begin
      read_response = RESPONSE_SLVERR;
    end else begin
      read_response = RESPONSE_OKAY;
    end
  end

  always_comb begin
    if (araddr[12:2] == STATUS_ADDRESS[12:2]) begin
      read_value = {25'd0, profile, 2'd0, loaded, busy};
    end else if (araddr[12:2] == ID_ADDRESS[12:2]) begin
      read_value = ID_VALUE;
    end else begin
      read_value = 32'd0;
    end
  end

  // slave
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp <= RESPONSE_OKAY;
      rresp <= RESPONSE_OKAY;
      request <= 1'b0;
      load_start <= 1'b0;
    end else begin
      load_start <= 1'b0;
      case (state)
        IDLE: begin
          if (awvalid & wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= WRITE;
          end else if (arvalid) begin
            arready_q <= 1'b1;
            state <= READ;
          end
        end
        WRITE: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          if (!port_enable) begin
            state <= IDLE;
          end else if ((write_response != RESPONSE_OKAY) | write_is_load) begin
            bvalid_q <= 1'b1;
            bresp <= write_response;
            load_start <= write_response == RESPONSE_OKAY;
            state <= BRESP;
          end else begin
            request <= 1'b1;
            state <= WWAIT;
          end
        end
        WWAIT: begin
          if (engine_done) begin
            request <= 1'b0;
            bvalid_q <= 1'b1;
            bresp <= RESPONSE_OKAY;
            state <= BRESP;
          end else if (core_reset) begin
            request <= 1'b0;
            bvalid_q <= 1'b1;
            bresp <= RESPONSE_SLVERR;
            state <= BRESP;
          end
        end
        BRESP: begin
          if (bready) begin
            bvalid_q <= 1'b0;
            state <= IDLE;
          end
        end
        READ: begin
          arready_q <= 1'b0;
          if (!port_enable) begin
            state <= IDLE;
          end else if (read_request) begin
            request <= 1'b1;
            state <= RWAIT;
          end else begin
            rvalid_q <= 1'b1;
            rresp <= read_response;
            state <= RRESP;
          end
        end
        RWAIT: begin
          if (engine_done) begin
            request <= 1'b0;
            rvalid_q <= 1'b1;
            rresp <= RESPONSE_OKAY;
            state <= RRESP;
          end else if (core_reset) begin
            request <= 1'b0;
            rvalid_q <= 1'b1;
            rresp <= RESPONSE_SLVERR;
            state <= RRESP;
          end
        end
        RRESP: begin
          if (rready) begin
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ready and valid outputs, low at once while cfg_rst_n is asserted
  assign awready = awready_q & port_enable;
  assign wready = wready_q & port_enable;
  assign bvalid = bvalid_q & port_enable;
  assign arready = arready_q & port_enable;
  assign rvalid = rvalid_q & port_enable;

  // request capture, address at either handshake and data at a write
  assign capture_enable = awready_q | arready_q;

  nne_clock_gate u_address_gate (
    .clk         (cfg_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_write <= awready_q;
    if (awready_q) begin
      request_address <= awaddr[11:2];
    end else begin
      request_address <= araddr[11:2];
    end
  end

  nne_clock_gate u_data_gate (
    .clk         (cfg_clk),
    .enable      (awready_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= wdata;
  end

  assign load_profile = request_data[2:0];

  // read data
  assign rdata_enable = arready_q | (request & !request_write) | cfg_reset;

  nne_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_reset) begin
      rdata <= 32'd0;
    end else if (state == READ) begin
      if (port_enable & !read_request) begin
        rdata <= read_value;
      end
    end else if (state == RWAIT) begin
      if (engine_done) begin
        rdata <= kept_half;
      end else if (core_reset) begin
        rdata <= 32'd0;
      end
    end
  end

  // SRAM engine
  assign engine_start = request & !busy & !core_reset & !cfg_reset;

  always_comb begin
    engine_state_next = engine_state;
    if (core_reset) begin
      engine_state_next = ENGINE_IDLE;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_start) begin
            engine_state_next = ENGINE_MERGE;
          end
        end
        ENGINE_MERGE: begin
          engine_state_next = ENGINE_ACK;
        end
        ENGINE_ACK: begin
          if (!request) begin
            engine_state_next = ENGINE_IDLE;
          end
        end
        default: begin
          engine_state_next = ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    engine_state <= engine_state_next;
  end

  assign engine_done = engine_state == ENGINE_ACK;

  assign engine_read = (engine_state == ENGINE_IDLE) & engine_start;
  assign engine_store = (engine_state == ENGINE_MERGE) & request_write & request & !core_reset;
  assign engine_word = sram_read_data[request_address[11]];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      sram_enable[s] = (engine_read | engine_store) & (request_address[11] == 1'(s));
      sram_write[s] = engine_store & (request_address[11] == 1'(s));
    end
  end

  assign sram_address = request_address[10:3];

  always_comb begin
    if (request_address[2]) begin
      sram_write_data = {request_data, engine_word[31:0]};
    end else begin
      sram_write_data = {engine_word[63:32], request_data};
    end
  end

  assign kept_enable = (engine_state == ENGINE_MERGE) & !request_write;

  nne_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_enable),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (request_address[2]) begin
      kept_half <= engine_word[63:32];
    end else begin
      kept_half <= engine_word[31:0];
    end
  end

endmodule
