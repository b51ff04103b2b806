// Core-domain registers, access windows, swap control and interrupt status.
module et_regs
  import et_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  // handshake from the bridge; request is asynchronous, the rest held while it is high
  input  logic                          bridge_request,
  input  logic                          bridge_write,
  input  logic [15:0]                   bridge_address,
  input  logic [31:0]                   bridge_write_data,
  output logic                          core_acknowledge,
  output logic [31:0]                   core_read_data,
  output logic                          core_error,
  // control
  output logic                          fwd_enable,
  output logic [15:0]                   slew_up,
  output logic [15:0]                   slew_down,
  output logic [7:0]                    lms_delay,
  output logic [15:0]                   lms_gain,
  output logic [4:0]                    lms_mu_shift,
  output logic                          capture_start,
  output logic                          lms_start,
  output logic                          swap,              // one-cycle pulse to the active bank
  // status
  input  logic                          pipeline_busy,     // forward pipeline holds a valid sample
  input  logic                          spacing_error,     // one-cycle pulse per dropped sample
  input  logic                          capture_busy,
  input  logic                          capture_done,
  input  logic [12:0]                   capture_count,
  input  logic                          lms_busy,
  input  logic                          lms_done,
  input  logic [11:0]                   lms_updates,
  input  logic                          lms_first_found,
  input  logic [12:0]                   lms_first_slot,
  // shaping table
  output logic                          table_request,
  output logic                          table_write,
  output logic [7:0]                    table_address,
  output logic [31:0]                   table_write_data,
  input  logic                          table_done,
  input  logic [31:0]                   table_read_data,
  // capture SRAMs
  output logic                          capture_read_request,
  output logic                          capture_read_sense,
  output logic [9:0]                    capture_read_word,
  input  logic                          capture_read_done,
  input  logic [63:0]                   capture_read_data,
  // coefficient banks
  output logic                          shadow_request,
  output logic                          shadow_write,
  output logic [3:0]                    shadow_index,
  output logic [SHADOW_WIDTH-1:0]       shadow_write_data,
  input  logic [SHADOW_WIDTH-1:0]       shadow_read_data,
  input  logic [NCOEF*COEF_WIDTH-1:0]   active_coefficients,
  // interrupt, level, from a flop
  output logic                          irq_level
);

  // REGISTER INDICES
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_COMMAND = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd4;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd5;
  localparam logic [3:0] REG_SLEW_UP = 4'd6;
  localparam logic [3:0] REG_SLEW_DOWN = 4'd7;
  localparam logic [3:0] REG_LMS_DELAY = 4'd8;
  localparam logic [3:0] REG_LMS_GAIN = 4'd9;
  localparam logic [3:0] REG_LMS_MU_SHIFT = 4'd10;
  localparam logic [3:0] REG_CAPTURE_COUNT = 4'd11;
  localparam logic [3:0] REG_LMS_UPDATES = 4'd12;
  localparam logic [3:0] REG_LMS_FIRST_SENSE = 4'd13;

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    ACCESS,
    WAIT_DONE,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state_q;
  access_state_t state_next;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  et_sync u_request_sync (
    .clk (clk),
    .d   (bridge_request),
    .q   (request_sync)
  );

  // HELD ACCESS
  // Address, data and direction are stable while the request is high, so
  // they are taken here once the synchronized request is seen.
  logic        take_request;
  logic        access_clk;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;

  assign take_request = (state_q == IDLE) & request_sync;

  et_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    write_q <= bridge_write;
    address_q <= bridge_address;
    write_data_q <= bridge_write_data;
  end

  // ADDRESS DECODE
  logic       aligned;
  logic       in_registers;
  logic       in_active;
  logic       in_shadow;
  logic       in_table;
  logic       in_capture;
  logic [3:0] register_index;
  logic       register_missing;
  logic       register_read_only;
  logic       register_refused;
  logic       coefficient_exists;
  logic [3:0] coefficient_index;
  logic       region_refused;
  logic       refused;

  assign aligned = address_q[1:0] == 2'b00;
  assign in_registers = address_q[15:6] == 10'h000;
  assign in_active = address_q[15:6] == 10'h004;
  assign in_shadow = address_q[15:6] == 10'h006;
  assign in_table = address_q[15:10] == 6'h01;
  assign in_capture = address_q[15:14] == 2'b10;

  assign register_index = address_q[5:2];
  assign register_missing = register_index > REG_LMS_FIRST_SENSE;
  assign register_read_only = (register_index == REG_ID)
                            | (register_index == REG_STATUS)
                            | (register_index == REG_CAPTURE_COUNT)
                            | (register_index == REG_LMS_UPDATES)
                            | (register_index == REG_LMS_FIRST_SENSE);
  assign register_refused = register_missing
                          | (write_q & register_read_only)
                          | (~write_q & (register_index == REG_COMMAND));

  // Address index 4 (k-1) + m maps to the bank index (k-1) TAPS + m.
  assign coefficient_exists = (address_q[5:4] != 2'd3) & ({1'b0, address_q[3:2]} < 3'(TAPS));
  assign coefficient_index = 4'(TAPS) * {2'b00, address_q[5:4]} + {2'b00, address_q[3:2]};

  always_comb begin
    region_refused = 1'b1;
    if (in_registers) begin
      region_refused = register_refused;
    end else if (in_active) begin
      region_refused = ~coefficient_exists | write_q;
    end else if (in_shadow) begin
      region_refused = ~coefficient_exists | lms_busy;
    end else if (in_table) begin
      region_refused = fwd_enable | pipeline_busy;
    end else if (in_capture) begin
      region_refused = write_q | capture_busy | lms_busy;
    end
  end

  assign refused = ~aligned | region_refused;

  // DECODED ACCESS
  logic       decode_clk;
  logic       refused_q;
  logic       is_register_q;
  logic       is_active_q;
  logic       is_shadow_q;
  logic       is_table_q;
  logic       is_capture_q;
  logic [3:0] coefficient_index_q;
  logic       is_window;

  et_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (state_q == DECODE),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    refused_q <= refused;
    is_register_q <= in_registers;
    is_active_q <= in_active;
    is_shadow_q <= in_shadow;
    is_table_q <= in_table;
    is_capture_q <= in_capture;
    coefficient_index_q <= coefficient_index;
  end

  assign is_window = ~refused_q & (is_shadow_q | is_table_q | is_capture_q);

  // WINDOW REQUESTS
  logic window_start;
  logic shadow_done_q;
  logic window_done;

  assign window_start = (state_q == ACCESS) & is_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_request <= 1'b0;
      capture_read_request <= 1'b0;
      shadow_request <= 1'b0;
      shadow_done_q <= 1'b0;
    end else begin
      table_request <= window_start & is_table_q;
      capture_read_request <= window_start & is_capture_q;
      shadow_request <= window_start & is_shadow_q;
      shadow_done_q <= shadow_request;
    end
  end

  assign window_done = (is_table_q & table_done)
                     | (is_capture_q & capture_read_done)
                     | (is_shadow_q & shadow_done_q);

  assign table_write = write_q;
  assign table_address = address_q[9:2];
  assign table_write_data = write_data_q;
  assign capture_read_sense = address_q[13];
  assign capture_read_word = address_q[12:3];
  assign shadow_write = write_q;
  assign shadow_index = coefficient_index_q;
  assign shadow_write_data = write_data_q;

  // HANDSHAKE STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT_LOW: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = ACCESS;
      end
      ACCESS: begin
        if (is_window) begin
          state_next = WAIT_DONE;
        end else begin
          state_next = ACKNOWLEDGE;
        end
      end
      WAIT_DONE: begin
        if (window_done) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  // The acknowledge crosses to the bridge, so it has a flop of its own
  // rather than a decode of the state.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= WAIT_LOW;
      core_acknowledge <= 1'b0;
    end else begin
      state_q <= state_next;
      core_acknowledge <= state_next == ACKNOWLEDGE;
    end
  end

  // REGISTER WRITES
  logic register_write;
  logic write_ctrl;
  logic write_command;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_slew_up;
  logic write_slew_down;
  logic write_lms_delay;
  logic write_lms_gain;
  logic write_lms_mu_shift;

  assign register_write = (state_q == ACCESS) & is_register_q & write_q & ~refused_q;
  assign write_ctrl = register_write & (register_index == REG_CTRL);
  assign write_command = register_write & (register_index == REG_COMMAND);
  assign write_irq_status = register_write & (register_index == REG_IRQ_STATUS);
  assign write_irq_enable = register_write & (register_index == REG_IRQ_ENABLE);
  assign write_slew_up = register_write & (register_index == REG_SLEW_UP);
  assign write_slew_down = register_write & (register_index == REG_SLEW_DOWN);
  assign write_lms_delay = register_write & (register_index == REG_LMS_DELAY);
  assign write_lms_gain = register_write & (register_index == REG_LMS_GAIN);
  assign write_lms_mu_shift = register_write & (register_index == REG_LMS_MU_SHIFT);

  // CONFIGURATION REGISTERS
  logic       config_clk;
  logic       auto_swap;
  logic [3:0] irq_enable;

  et_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset | register_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      fwd_enable <= 1'b0;
      auto_swap <= 1'b0;
      irq_enable <= 4'h0;
      slew_up <= 16'hFFFF;
      slew_down <= 16'hFFFF;
      lms_delay <= 8'd0;
      lms_gain <= 16'h0800;
      lms_mu_shift <= 5'd12;
    end else begin
      if (write_ctrl) begin
        fwd_enable <= write_data_q[0];
        auto_swap <= write_data_q[1];
      end
      if (write_irq_enable) begin
        irq_enable <= write_data_q[3:0];
      end
      if (write_slew_up) begin
        slew_up <= write_data_q[15:0];
      end
      if (write_slew_down) begin
        slew_down <= write_data_q[15:0];
      end
      if (write_lms_delay) begin
        lms_delay <= write_data_q[7:0];
      end
      if (write_lms_gain) begin
        lms_gain <= write_data_q[15:0];
      end
      if (write_lms_mu_shift) begin
        lms_mu_shift <= write_data_q[4:0];
      end
    end
  end

  // COMMANDS
  logic units_idle;

  assign units_idle = ~capture_busy & ~lms_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_start <= 1'b0;
      lms_start <= 1'b0;
    end else begin
      capture_start <= write_command & write_data_q[0] & units_idle;
      lms_start <= write_command & write_data_q[1] & ~write_data_q[0] & units_idle;
    end
  end

  // SWAP CONTROL
  // A SWAP written while one is pending is dropped, even in the cycle the
  // pending swap executes. An LMS end in that cycle sets it again, so an
  // automatic swap always follows the end of its pass.
  logic swap_pending_q;
  logic swap_after_pass;

  assign swap_after_pass = lms_done & auto_swap;
  assign swap = swap_pending_q & ~pipeline_busy & ~lms_busy & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_pending_q <= 1'b0;
    end else if (swap) begin
      swap_pending_q <= swap_after_pass;
    end else begin
      swap_pending_q <= swap_pending_q | swap_after_pass | (write_command & write_data_q[2]);
    end
  end

  // INTERRUPT STATUS
  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {spacing_error, swap, lms_done, capture_done};
  assign irq_clear = write_irq_status ? write_data_q[3:0] : 4'h0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 4'h0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0]           register_value;
  logic [COEF_WIDTH-1:0] active_coefficient;
  logic [31:0]           read_value;
  logic                  load_read_data;
  logic                  read_clk;

  always_comb begin
    register_value = 32'h0;
    case (register_index)
      REG_ID: register_value = BLOCK_ID;
      REG_CTRL: register_value[1:0] = {auto_swap, fwd_enable};
      REG_STATUS: register_value[3:0] = {pipeline_busy, swap_pending_q, lms_busy, capture_busy};
      REG_IRQ_STATUS: register_value[3:0] = irq_status;
      REG_IRQ_ENABLE: register_value[3:0] = irq_enable;
      REG_SLEW_UP: register_value[15:0] = slew_up;
      REG_SLEW_DOWN: register_value[15:0] = slew_down;
      REG_LMS_DELAY: register_value[7:0] = lms_delay;
      REG_LMS_GAIN: register_value[15:0] = lms_gain;
      REG_LMS_MU_SHIFT: register_value[4:0] = lms_mu_shift;
      REG_CAPTURE_COUNT: register_value[12:0] = capture_count;
      REG_LMS_UPDATES: register_value[11:0] = lms_updates;
      REG_LMS_FIRST_SENSE: register_value[16:0] = {lms_first_found, {3{lms_first_slot[12]}}, lms_first_slot};
      default: register_value = 32'h0;
    endcase
  end

  always_comb begin
    active_coefficient = '0;
    for (int index = 0; index < NCOEF; index++) begin
      if (coefficient_index_q == 4'(index)) begin
        active_coefficient = active_coefficients[index * COEF_WIDTH +: COEF_WIDTH];
      end
    end
  end

  always_comb begin
    if (is_table_q) begin
      read_value = table_read_data;
    end else if (is_capture_q) begin
      read_value = address_q[2] ? capture_read_data[63:32] : capture_read_data[31:0];
    end else if (is_shadow_q) begin
      read_value = shadow_read_data;
    end else if (is_active_q) begin
      read_value = {{(32 - COEF_WIDTH){active_coefficient[COEF_WIDTH-1]}}, active_coefficient};
    end else begin
      read_value = register_value;
    end
  end

  // Read data and error are held from here while the acknowledge is high.
  assign load_read_data = ((state_q == ACCESS) & ~is_window) | ((state_q == WAIT_DONE) & window_done);

  et_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_read_data),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
    core_error <= refused_q;
  end

endmodule
