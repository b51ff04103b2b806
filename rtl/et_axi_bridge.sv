// AXI4-Lite slave with a four-phase handshake into the core domain and a watchdog.
module et_axi_bridge
  import et_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        scan_en,
  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  // handshake to the core domain, all from flops
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        core_acknowledge,                // asynchronous
  input  logic [31:0] core_read_data,                  // held while the acknowledge is high
  input  logic        core_error,
  input  logic        core_reset,                      // core reset flop, asynchronous here
  // interrupt
  input  logic        irq_level,                       // asynchronous
  output logic        irq
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_in_reset;
  logic irq_sync;

  et_sync u_acknowledge_sync (
    .clk (axi_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  et_sync u_core_reset_sync (
    .clk (axi_clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  et_sync u_irq_sync (
    .clk (axi_clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    REQUEST,
    RELEASE
  } handshake_state_t;

  handshake_state_t state_q;
  handshake_state_t state_next;
  logic             abandoned_q;       // watchdog expired, handshake not yet idle
  logic [7:0]       watchdog_q;
  logic             counting;
  logic             waiting;
  logic             expire;

  // The watchdog also runs while the bridge waits for the acknowledge to
  // fall, so a core that stops after acknowledging cannot stall the bus.
  assign counting = (state_q != IDLE) & ~abandoned_q & ~core_in_reset;
  assign expire = counting & (watchdog_q == 8'(WATCHDOG_CYCLES - 1));
  assign waiting = (state_q == REQUEST) & ~abandoned_q;

  // ACCEPTANCE
  // Ready is raised from a flop one cycle after both valids are seen. A
  // master holds its valids until ready, so the handshake completes in
  // exactly the cycle ready is high.
  logic write_ready_q;
  logic read_ready_q;
  logic slot_free;
  logic can_take;
  logic write_waiting;
  logic forward;
  logic refuse;

  assign slot_free = ~write_ready_q & ~read_ready_q & ~waiting & ~s_axi_bvalid & ~s_axi_rvalid;
  assign can_take = slot_free & ((state_q == IDLE) | core_in_reset | abandoned_q);
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= can_take & write_waiting;
      read_ready_q <= can_take & ~write_waiting & s_axi_arvalid;
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_arready = read_ready_q;

  // A partial write strobe, the core in reset and the time after a watchdog
  // expiry are answered at once without a request.
  assign forward = ((write_ready_q & (s_axi_wstrb == 4'b1111)) | read_ready_q)
                 & (state_q == IDLE)
                 & ~core_in_reset;
  assign refuse = (write_ready_q | read_ready_q) & ~forward;

  // HELD REQUEST
  logic address_clk;
  logic data_clk;

  et_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  et_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (forward & write_ready_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    bridge_write <= write_ready_q;
    bridge_address <= write_ready_q ? s_axi_awaddr : s_axi_araddr;
  end

  always_ff @(posedge data_clk) begin
    bridge_write_data <= s_axi_wdata;
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT_LOW: begin
        if (!acknowledge_sync && !core_in_reset) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (core_in_reset) begin
          state_next = WAIT_LOW;
        end else if (forward) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_in_reset) begin
          state_next = WAIT_LOW;
        end else if (acknowledge_sync && !expire) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (core_in_reset) begin
          state_next = WAIT_LOW;
        end else if (!acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  // The request crosses to the core, so it has a flop of its own rather
  // than a decode of the state.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state_q <= WAIT_LOW;
      bridge_request <= 1'b0;
    end else begin
      state_q <= state_next;
      bridge_request <= state_next == REQUEST;
    end
  end

  // WATCHDOG
  always_ff @(posedge axi_clk) begin
    if (axi_reset || state_next != state_q) begin
      watchdog_q <= 8'd0;
    end else if (counting) begin
      watchdog_q <= watchdog_q + 8'd1;
    end
  end

  // After an expiry the request stays up until the core has acknowledged
  // and released it, so a late acknowledge can never complete a new access.
  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_in_reset) begin
      abandoned_q <= 1'b0;
    end else if (expire) begin
      abandoned_q <= 1'b1;
    end else if (state_next == IDLE) begin
      abandoned_q <= 1'b0;
    end
  end

  // RESPONSES
  logic answered;
  logic aborted;
  logic write_done;
  logic read_done;
  logic response_error;
  logic write_error_q;
  logic read_error_q;
  logic read_clk;

  assign answered = waiting & acknowledge_sync & ~expire & ~core_in_reset;
  assign aborted = waiting & (expire | core_in_reset);
  assign write_done = ((answered | aborted) & bridge_write) | (refuse & write_ready_q);
  assign read_done = ((answered | aborted) & ~bridge_write) | (refuse & read_ready_q);
  assign response_error = ~answered | core_error;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_done | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= read_done | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_error_q <= 1'b0;
    end else if (write_done) begin
      write_error_q <= response_error;
    end
  end

  et_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_done | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_reset) begin
      s_axi_rdata <= 32'h0;
      read_error_q <= 1'b0;
    end else begin
      s_axi_rdata <= response_error ? 32'h0 : core_read_data;
      read_error_q <= response_error;
    end
  end

  // Only OKAY and SLVERR are given, so the low response bit is always 0.
  assign s_axi_bresp = {write_error_q, 1'b0};
  assign s_axi_rresp = {read_error_q, 1'b0};

endmodule
