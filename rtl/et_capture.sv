// Capture of the slot stream and the supply sense into eight 256x64 SRAMs.
module et_capture
  import et_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    start,               // one-cycle pulse, ignored while busy
  // slot stream from the shaping output
  input  logic                    slot_valid,
  input  logic [SAMPLE_WIDTH-1:0] slot_envelope,
  input  logic                    slot_last,
  // sense input register
  input  logic                    sense_valid,
  input  logic [SENSE_WIDTH-1:0]  sense_data,
  // slew limiter result, 8 cycles after its slot
  input  logic                    clamp_valid,
  input  logic                    clamp,
  output logic                    busy,
  output logic                    done,                // one-cycle pulse at the end of a capture
  output logic [12:0]             count,               // slots taken by the last capture
  // LMS read port
  input  logic                    lms_read_request,    // one-cycle pulse
  input  logic                    lms_read_sense,      // 0 envelope lanes, 1 sense lanes
  input  logic [9:0]              lms_read_word,
  output logic                    lms_read_done,       // one-cycle pulse, fixed latency
  // register read port, only while capture and LMS are idle
  input  logic                    axi_read_request,
  input  logic                    axi_read_sense,
  input  logic [9:0]              axi_read_word,
  output logic                    axi_read_done,
  output logic [63:0]             read_data            // valid with either done pulse
);

  localparam int CLAMP_DELAY = 8;                      // shaping output to slew limiter output
  localparam int LANE_WIDTH = SENSE_WIDTH + 1;         // sense value and new flag

  // CAPTURE CONTROL
  logic        capturing_q;                            // slots are still being taken
  logic        busy_q;
  logic        done_q;
  logic [12:0] count_q;
  logic        start_accepted;
  logic        take;
  logic        take_final;
  logic        sense_arrive;
  logic        sense_final;

  assign start_accepted = start & ~busy_q;
  assign take = slot_valid & capturing_q;
  assign take_final = take & (slot_last | (count_q == 13'(CAPTURE_SLOTS - 1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      capturing_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      count_q <= '0;
    end else begin
      done_q <= sense_arrive & sense_final;
      if (start_accepted) begin
        capturing_q <= 1'b1;
        busy_q <= 1'b1;
        count_q <= '0;
      end else begin
        if (take)
          count_q <= count_q + 13'd1;
        if (take_final)
          capturing_q <= 1'b0;
        if (sense_arrive & sense_final)
          busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign count = count_q;

  // ENVELOPE WORD
  logic [1:0]  env_lane_q;
  logic [9:0]  env_word_index_q;
  logic [63:0] env_word_q;
  logic        env_word_clk;
  logic        env_write;

  assign env_write = take & ((env_lane_q == 2'd3) | take_final);

  always_ff @(posedge clk) begin
    if (reset | start_accepted) begin
      env_lane_q <= '0;
      env_word_index_q <= '0;
    end else if (take) begin
      env_lane_q <= env_lane_q + 2'd1;
      if (env_lane_q == 2'd3)
        env_word_index_q <= env_word_index_q + 10'd1;
    end
  end

  et_clock_gate u_env_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (env_word_clk)
  );

  // The first lane of a word clears the others, so a capture that stops inside a word leaves them zero.
  always_ff @(posedge env_word_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (env_lane_q == 2'(lane))
        env_word_q[16*lane +: 16] <= slot_envelope;
      else if (env_lane_q == 2'd0)
        env_word_q[16*lane +: 16] <= '0;
    end
  end

  // NEW SENSE FLAG
  logic pending_new_q;
  logic slot_new;

  assign slot_new = pending_new_q | sense_valid;

  always_ff @(posedge clk) begin
    if (reset | start_accepted | slot_valid)
      pending_new_q <= 1'b0;
    else if (sense_valid)
      pending_new_q <= 1'b1;
  end

  // SENSE LANES AWAITING THEIR CLAMP FLAG
  logic [CLAMP_DELAY-1:0] taken_delay_q;
  logic [CLAMP_DELAY-1:0] final_delay_q;
  logic [2:0]             lane_write_pointer_q;
  logic [2:0]             lane_read_pointer_q;
  logic [LANE_WIDTH-1:0]  lane_queue [CLAMP_DELAY];
  logic [15:0]            sense_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_delay_q <= '0;
      final_delay_q <= '0;
      lane_write_pointer_q <= '0;
      lane_read_pointer_q <= '0;
    end else begin
      taken_delay_q <= {taken_delay_q[CLAMP_DELAY-2:0], take};
      final_delay_q <= {final_delay_q[CLAMP_DELAY-2:0], take_final};
      if (take)
        lane_write_pointer_q <= lane_write_pointer_q + 3'd1;
      if (sense_arrive)
        lane_read_pointer_q <= lane_read_pointer_q + 3'd1;
    end
  end

  for (genvar entry = 0; entry < CLAMP_DELAY; entry++) begin : g_lane_queue
    logic                  entry_clk;
    logic [LANE_WIDTH-1:0] lane_q;

    et_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take & (lane_write_pointer_q == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      lane_q <= {slot_new, sense_data};

    assign lane_queue[entry] = lane_q;
  end

  assign sense_arrive = taken_delay_q[CLAMP_DELAY-1];
  assign sense_final = final_delay_q[CLAMP_DELAY-1];
  assign sense_lane = {2'b00, clamp_valid & clamp, lane_queue[lane_read_pointer_q]};

  // SENSE WORD
  logic [1:0]  sense_lane_q;
  logic [9:0]  sense_word_index_q;
  logic [63:0] sense_word_q;
  logic        sense_word_clk;
  logic        sense_write;

  assign sense_write = sense_arrive & ((sense_lane_q == 2'd3) | sense_final);

  always_ff @(posedge clk) begin
    if (reset | start_accepted) begin
      sense_lane_q <= '0;
      sense_word_index_q <= '0;
    end else if (sense_arrive) begin
      sense_lane_q <= sense_lane_q + 2'd1;
      if (sense_lane_q == 2'd3)
        sense_word_index_q <= sense_word_index_q + 10'd1;
    end
  end

  et_clock_gate u_sense_word_gate (
    .clk         (clk),
    .enable      (sense_arrive),
    .test_enable (scan_en),
    .gated_clk   (sense_word_clk)
  );

  always_ff @(posedge sense_word_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sense_lane_q == 2'(lane))
        sense_word_q[16*lane +: 16] <= sense_lane;
      else if (sense_lane_q == 2'd0)
        sense_word_q[16*lane +: 16] <= '0;
    end
  end

  // READ REQUESTS
  logic       read_request;
  logic       read_sense;
  logic [9:0] read_word;
  logic       lms_pending_q;
  logic       axi_pending_q;
  logic       lms_done_q;
  logic       axi_done_q;

  assign read_request = lms_read_request | axi_read_request;
  assign read_sense = lms_read_request ? lms_read_sense : axi_read_sense;
  assign read_word = lms_read_request ? lms_read_word : axi_read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      lms_pending_q <= 1'b0;
      axi_pending_q <= 1'b0;
      lms_done_q <= 1'b0;
      axi_done_q <= 1'b0;
    end else begin
      lms_pending_q <= lms_read_request;
      axi_pending_q <= axi_read_request & ~lms_read_request;
      lms_done_q <= lms_pending_q;
      axi_done_q <= axi_pending_q;
    end
  end

  assign lms_read_done = lms_done_q;
  assign axi_read_done = axi_done_q;

  // SRAM PORTS
  // The capture writes win over reads, which the registers and the LMS only issue while the capture is idle.
  logic       env_access;
  logic       sense_access;
  logic [9:0] env_address;
  logic [9:0] sense_address;
  logic [3:0] env_enable_q;
  logic [3:0] sense_enable_q;
  logic       env_ram_write_q;
  logic       sense_ram_write_q;
  logic [7:0] env_row_q;
  logic [7:0] sense_row_q;
  logic       env_port_clk;
  logic       sense_port_clk;

  assign env_access = env_write | (read_request & ~read_sense);
  assign sense_access = sense_write | (read_request & read_sense);
  assign env_address = env_write ? env_word_index_q : read_word;
  assign sense_address = sense_write ? sense_word_index_q : read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      env_enable_q <= '0;
      sense_enable_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        env_enable_q[bank] <= env_access & (env_address[9:8] == 2'(bank));
        sense_enable_q[bank] <= sense_access & (sense_address[9:8] == 2'(bank));
      end
    end
  end

  et_clock_gate u_env_port_gate (
    .clk         (clk),
    .enable      (env_access),
    .test_enable (scan_en),
    .gated_clk   (env_port_clk)
  );

  always_ff @(posedge env_port_clk) begin
    env_ram_write_q <= env_write;
    env_row_q <= env_address[7:0];
  end

  et_clock_gate u_sense_port_gate (
    .clk         (clk),
    .enable      (sense_access),
    .test_enable (scan_en),
    .gated_clk   (sense_port_clk)
  );

  always_ff @(posedge sense_port_clk) begin
    sense_ram_write_q <= sense_write;
    sense_row_q <= sense_address[7:0];
  end

  // SRAMS
  logic [63:0] env_read_data [4];
  logic [63:0] sense_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : u_env_ram
    et_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (env_enable_q[bank]),
      .write      (env_ram_write_q),
      .address    (env_row_q),
      .write_data (env_word_q),
      .read_data  (env_read_data[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : u_sense_ram
    et_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (sense_enable_q[bank]),
      .write      (sense_ram_write_q),
      .address    (sense_row_q),
      .write_data (sense_word_q),
      .read_data  (sense_read_data[bank])
    );
  end

  // READ DATA SELECT
  logic [2:0] request_select_q;                        // {sense, bank} of the read in the SRAMs
  logic [2:0] data_select_q;                           // {sense, bank} of the data at the outputs
  logic       request_select_clk;
  logic       data_select_clk;

  et_clock_gate u_request_select_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gated_clk   (request_select_clk)
  );

  always_ff @(posedge request_select_clk)
    request_select_q <= {read_sense, read_word[9:8]};

  et_clock_gate u_data_select_gate (
    .clk         (clk),
    .enable      (lms_pending_q | axi_pending_q),
    .test_enable (scan_en),
    .gated_clk   (data_select_clk)
  );

  always_ff @(posedge data_select_clk)
    data_select_q <= request_select_q;

  assign read_data = data_select_q[2] ? sense_read_data[data_select_q[1:0]] : env_read_data[data_select_q[1:0]];

endmodule
