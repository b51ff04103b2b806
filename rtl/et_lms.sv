// LMS training engine with the 32-bit shadow coefficient bank.
module et_lms
  import et_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          start,             // one-cycle pulse, ignored while busy
  input  logic [12:0]                   slot_count,        // N of the last capture
  input  logic [7:0]                    delay,             // D
  input  logic [15:0]                   gain,              // G, unsigned Q8.8
  input  logic [4:0]                    mu_shift,          // MU
  output logic                          busy,
  output logic                          done,              // one-cycle pulse at the end of a pass
  output logic [11:0]                   updates,
  output logic                          first_found,
  output logic [12:0]                   first_slot,        // n0, signed, 0 when not found
  // capture read port
  output logic                          read_request,
  output logic                          read_sense,
  output logic [9:0]                    read_word,
  input  logic                          read_done,
  input  logic [63:0]                   read_data,
  // register access to the shadow bank, only while idle
  input  logic                          shadow_request,    // one-cycle pulse
  input  logic                          shadow_write,
  input  logic [3:0]                    shadow_index,      // (k-1)*TAPS + m
  input  logic [SHADOW_WIDTH-1:0]       shadow_write_data,
  output logic [SHADOW_WIDTH-1:0]       shadow_read_data,  // valid the cycle after the request
  // rounded shadow bank for the swap
  output logic [NCOEF*COEF_WIDTH-1:0]   swap_coefficients
);

  localparam int SLOT_CYCLES = 12;
  localparam int SCAN_DEPTH = 4;                       // sense words read ahead by the scanner
  localparam int LANE_WIDTH = SENSE_WIDTH + 1;         // sense value and new flag
  localparam int ERROR_WIDTH = 18;
  localparam int PRODUCT_WIDTH = ERROR_WIDTH + SAMPLE_WIDTH;

  // Phases of a slot, counted from its launch.
  localparam logic [3:0] PHASE_LOAD = 4'd1;            // x into the accumulator
  localparam logic [3:0] PHASE_ERROR = 4'd2;           // subtract the scaled sense
  localparam logic [3:0] PHASE_SQUARE = 4'd4;          // p2 ready, start p3
  localparam logic [3:0] PHASE_UPDATE = 4'd6;          // error ready, start the updates
  localparam logic [3:0] PHASE_CUBE = 4'd8;            // p3 ready
  localparam logic [3:0] PHASE_IDLE = 4'(SLOT_CYCLES);

  // Operations of the multiply-accumulate unit.
  localparam logic [1:0] OP_POWER = 2'd0;              // sat_u16((a * b + 2^14) >> 15)
  localparam logic [1:0] OP_LOAD = 2'd1;               // a * 1
  localparam logic [1:0] OP_ERROR = 2'd2;              // sat_s18(accumulator - ((a * b + 128) >> 8))

  localparam logic signed [PRODUCT_WIDTH:0] SHADOW_MAX = 35'sh0_7FFF_FFFF;
  localparam logic signed [PRODUCT_WIDTH:0] SHADOW_MIN = 35'sh7_8000_0000;

  localparam logic [1:0] TAG_ENVELOPE = 2'd0;
  localparam logic [1:0] TAG_CLAMP = 2'd1;
  localparam logic [1:0] TAG_SCAN = 2'd2;

  // PASS CONTROL
  logic        busy_q;
  logic        done_q;
  logic        walking_q;                              // slots left to launch
  logic [12:0] slot_q;                                 // j, the next slot to launch
  logic [3:0]  phase_q;
  logic        update_q;                               // the slot in flight updates the bank
  logic [11:0] updates_q;
  logic        start_accepted;
  logic        launch;
  logic        update;
  logic        finished;
  logic        settings_clk;
  logic [12:0] count_q;
  logic [15:0] gain_q;
  logic [4:0]  mu_shift_q;
  logic [10:0] word_count_q;
  logic        calibration_end;
  logic        calibration_found;

  assign start_accepted = start & ~busy_q;

  // Settings are held for the whole pass, so a register write during a pass takes effect at the next one.
  et_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (start_accepted),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    count_q <= slot_count;
    word_count_q <= 11'((14'(slot_count) + 14'd3) >> 2);
    gain_q <= gain;
    mu_shift_q <= mu_shift;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      walking_q <= 1'b0;
      slot_q <= '0;
      phase_q <= PHASE_IDLE;
      update_q <= 1'b0;
      updates_q <= '0;
    end else begin
      done_q <= busy_q & finished;
      if (start_accepted) begin
        busy_q <= 1'b1;
        walking_q <= slot_count != 13'd0;
        slot_q <= '0;
        phase_q <= PHASE_IDLE;
        updates_q <= '0;
      end else begin
        if (finished)
          busy_q <= 1'b0;
        if (launch) begin
          slot_q <= slot_q + 13'd1;
          phase_q <= 4'd1;
          update_q <= update;
          if (slot_q == count_q - 13'd1)
            walking_q <= 1'b0;
          if (update)
            updates_q <= updates_q + 12'd1;
        end else if (phase_q != PHASE_IDLE) begin
          phase_q <= phase_q + 4'd1;
        end
        if (calibration_end & ~calibration_found)
          walking_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign updates = updates_q;

  // CAPTURE READS
  // Reads return in order, so a small queue of tags tells which buffer each one fills.
  logic       envelope_wanted_q;
  logic       clamp_wanted_q;
  logic       envelope_loaded_q;
  logic       clamp_loaded_q;
  logic [9:0] walk_word_q;                             // word of slot j
  logic [10:0] scan_read_word_q;
  logic [2:0] scan_reserved_q;                         // scanner words in flight or queued
  logic       scan_wanted;
  logic       request_envelope;
  logic       request_clamp;
  logic       request_scan;
  logic [1:0] request_tag;
  logic [1:0] tag_queue_q [4];
  logic [1:0] tag_write_pointer_q;
  logic [1:0] tag_read_pointer_q;
  logic [2:0] tag_count_q;
  logic [1:0] done_tag;
  logic       tag_room;
  logic       envelope_arrive;
  logic       clamp_arrive;
  logic       scan_arrive;
  logic       scan_pop;

  assign tag_room = tag_count_q != 3'd4;
  assign request_envelope = envelope_wanted_q & tag_room;
  assign request_clamp = clamp_wanted_q & ~envelope_wanted_q & tag_room;
  assign request_scan = scan_wanted & ~envelope_wanted_q & ~clamp_wanted_q & tag_room;
  assign request_tag = request_envelope ? TAG_ENVELOPE : (request_clamp ? TAG_CLAMP : TAG_SCAN);

  assign read_request = request_envelope | request_clamp | request_scan;
  assign read_sense = ~request_envelope;
  assign read_word = (request_envelope | request_clamp) ? walk_word_q : scan_read_word_q[9:0];

  assign done_tag = tag_queue_q[tag_read_pointer_q];
  assign envelope_arrive = read_done & (done_tag == TAG_ENVELOPE);
  assign clamp_arrive = read_done & (done_tag == TAG_CLAMP);
  assign scan_arrive = read_done & (done_tag == TAG_SCAN);

  always_ff @(posedge clk) begin
    if (reset | start_accepted) begin
      tag_write_pointer_q <= '0;
      tag_read_pointer_q <= '0;
      tag_count_q <= '0;
    end else begin
      if (read_request)
        tag_write_pointer_q <= tag_write_pointer_q + 2'd1;
      if (read_done)
        tag_read_pointer_q <= tag_read_pointer_q + 2'd1;
      if (read_request & ~read_done)
        tag_count_q <= tag_count_q + 3'd1;
      else if (read_done & ~read_request)
        tag_count_q <= tag_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request)
      tag_queue_q[tag_write_pointer_q] <= request_tag;
  end

  // Slot j launches from the word it lies in, and the next word is fetched once its last lane has launched.
  logic last_lane_launch;
  logic more_words;

  assign last_lane_launch = launch & (slot_q[1:0] == 2'd3);
  assign more_words = 11'(walk_word_q) + 11'd1 < word_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      envelope_wanted_q <= 1'b0;
      clamp_wanted_q <= 1'b0;
      envelope_loaded_q <= 1'b0;
      clamp_loaded_q <= 1'b0;
      walk_word_q <= '0;
    end else if (start_accepted) begin
      envelope_wanted_q <= slot_count != 13'd0;
      clamp_wanted_q <= slot_count != 13'd0;
      envelope_loaded_q <= 1'b0;
      clamp_loaded_q <= 1'b0;
      walk_word_q <= '0;
    end else begin
      if (request_envelope)
        envelope_wanted_q <= 1'b0;
      if (request_clamp)
        clamp_wanted_q <= 1'b0;
      if (envelope_arrive)
        envelope_loaded_q <= 1'b1;
      if (clamp_arrive)
        clamp_loaded_q <= 1'b1;
      if (last_lane_launch) begin
        envelope_loaded_q <= 1'b0;
        clamp_loaded_q <= 1'b0;
        envelope_wanted_q <= more_words;
        clamp_wanted_q <= more_words;
        walk_word_q <= walk_word_q + 10'd1;
      end
    end
  end

  // WALK BUFFERS
  logic [63:0]            envelope_word_q;
  logic [3:0]             clamp_flags_q;
  logic                   envelope_word_clk;
  logic                   clamp_flags_clk;
  logic [SAMPLE_WIDTH-1:0] slot_envelope;
  logic                   slot_clamp;

  et_clock_gate u_envelope_word_gate (
    .clk         (clk),
    .enable      (envelope_arrive),
    .test_enable (scan_en),
    .gated_clk   (envelope_word_clk)
  );

  always_ff @(posedge envelope_word_clk)
    envelope_word_q <= read_data;

  et_clock_gate u_clamp_flags_gate (
    .clk         (clk),
    .enable      (clamp_arrive),
    .test_enable (scan_en),
    .gated_clk   (clamp_flags_clk)
  );

  always_ff @(posedge clamp_flags_clk)
    clamp_flags_q <= {read_data[61], read_data[45], read_data[29], read_data[13]};

  assign slot_envelope = envelope_word_q[16*slot_q[1:0] +: 16];
  assign slot_clamp = clamp_flags_q[slot_q[1:0]];

  // SENSE SCANNER
  // The scanner reads the sense words twice. The first scan finds n0 from the first 16 flagged lanes and
  // hands nothing over. The second starts again at word 0 and hands over the flagged lanes in order, the
  // k-th of them being sense sample k. A sample that no later slot can pair with is dropped on the way.
  logic [LANE_WIDTH*4-1:0] scan_queue [SCAN_DEPTH];
  logic [1:0]  scan_write_pointer_q;
  logic [1:0]  scan_read_pointer_q;
  logic [2:0]  scan_entries_q;
  logic [3:0]  scan_taken_q;                           // lanes of the head word already handed over
  logic [10:0] scan_position_q;                        // words fully examined
  logic [12:0] scan_index_q;                           // index of the next flagged lane
  logic        scan_done;
  logic [LANE_WIDTH*4-1:0] scan_head;
  logic [3:0]  scan_flags;
  logic [3:0]  scan_remaining;
  logic [1:0]  scan_lane;
  logic        scan_single;
  logic        scan_discard;
  logic        scan_extract;
  logic        scan_hand_over;
  logic        scan_restart;
  logic        calibrating_q;                          // first scan running
  logic        first_found_q;
  logic signed [12:0] first_slot_q;                    // lowest origin so far
  logic        first_slot_clk;
  logic        origin_valid_q;
  logic signed [12:0] origin_q;                        // a_k - 4k
  logic        origin_clk;
  logic        origin_lower;
  logic        hold_valid_q;
  logic [12:0] hold_index_q;
  logic [SENSE_WIDTH-1:0] hold_value_q;
  logic        hold_clk;
  logic        hold_drop;
  logic [12:0] keep_from_q;                            // lowest sample index still needed

  assign scan_wanted = busy_q
                     & (calibrating_q ? ~calibration_found : (walking_q & first_found_q))
                     & (scan_read_word_q != word_count_q)
                     & (scan_reserved_q != 3'(SCAN_DEPTH));
  assign scan_done = (scan_read_word_q == word_count_q) & (scan_reserved_q == 3'd0);

  assign scan_head = scan_queue[scan_read_pointer_q];
  for (genvar lane = 0; lane < 4; lane++) begin : g_scan_flags
    assign scan_flags[lane] = scan_head[LANE_WIDTH*lane + SENSE_WIDTH];
  end
  assign scan_remaining = (scan_entries_q != 3'd0) ? (scan_flags & ~scan_taken_q) : 4'd0;

  always_comb begin
    scan_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (scan_remaining[lane])
        scan_lane = 2'(lane);
    end
  end

  assign scan_single = (scan_remaining & (scan_remaining - 4'd1)) == 4'd0;
  assign scan_discard = first_found_q & (scan_index_q < keep_from_q);
  assign scan_extract = (scan_remaining != 4'd0)
                      & (scan_discard | ~hold_valid_q)
                      & ~(calibrating_q & calibration_found);
  assign scan_hand_over = scan_extract & ~scan_discard & ~calibrating_q;
  assign scan_pop = (scan_entries_q != 3'd0) & ((scan_remaining == 4'd0) | (scan_extract & scan_single));
  assign hold_drop = hold_valid_q & first_found_q & (hold_index_q < keep_from_q);

  // CALIBRATION
  // The first scan ends at the sixteenth flagged lane, once no word is in flight, or at the end of the
  // capture. Words left in the queue are thrown away by the restart. The first scan never counts past 16
  // lanes, so bit 4 of the index marks n0 found.
  assign calibration_found = scan_index_q[4];
  assign calibration_end = calibrating_q
                         & ~origin_valid_q
                         & (scan_done | (calibration_found & (scan_reserved_q == scan_entries_q)));
  assign scan_restart = calibration_end & calibration_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      calibrating_q <= 1'b0;
      first_found_q <= 1'b0;
      origin_valid_q <= 1'b0;
    end else if (start_accepted) begin
      calibrating_q <= slot_count != 13'd0;
      first_found_q <= 1'b0;
      origin_valid_q <= 1'b0;
    end else begin
      origin_valid_q <= calibrating_q & scan_extract;
      if (calibration_end) begin
        calibrating_q <= 1'b0;
        first_found_q <= calibration_found;
      end
    end
  end

  et_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (calibrating_q & scan_extract),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk)
    origin_q <= {scan_position_q - 11'(scan_index_q[3:0]), scan_lane};

  // The minimum starts above every origin, since a_0 is at most 4095.
  assign origin_lower = origin_q < first_slot_q;

  et_clock_gate u_first_slot_gate (
    .clk         (clk),
    .enable      (start_accepted | (origin_valid_q & origin_lower)),
    .test_enable (scan_en),
    .gated_clk   (first_slot_clk)
  );

  always_ff @(posedge first_slot_clk) begin
    if (start_accepted)
      first_slot_q <= 13'sd4095;
    else
      first_slot_q <= origin_q;
  end

  // SCAN QUEUE
  always_ff @(posedge clk) begin
    if (reset | start_accepted | scan_restart) begin
      scan_read_word_q <= '0;
      scan_reserved_q <= '0;
      scan_write_pointer_q <= '0;
      scan_read_pointer_q <= '0;
      scan_entries_q <= '0;
      scan_taken_q <= '0;
      scan_position_q <= '0;
      scan_index_q <= '0;
      hold_valid_q <= 1'b0;
    end else begin
      if (request_scan)
        scan_read_word_q <= scan_read_word_q + 11'd1;
      if (request_scan & ~scan_pop)
        scan_reserved_q <= scan_reserved_q + 3'd1;
      else if (scan_pop & ~request_scan)
        scan_reserved_q <= scan_reserved_q - 3'd1;
      if (scan_arrive)
        scan_write_pointer_q <= scan_write_pointer_q + 2'd1;
      if (scan_arrive & ~scan_pop)
        scan_entries_q <= scan_entries_q + 3'd1;
      else if (scan_pop & ~scan_arrive)
        scan_entries_q <= scan_entries_q - 3'd1;
      if (scan_extract) begin
        scan_index_q <= scan_index_q + 13'd1;
        scan_taken_q[scan_lane] <= 1'b1;
      end
      if (scan_pop) begin
        scan_read_pointer_q <= scan_read_pointer_q + 2'd1;
        scan_taken_q <= '0;
        scan_position_q <= scan_position_q + 11'd1;
      end
      if (scan_hand_over)
        hold_valid_q <= 1'b1;
      else if (hold_drop | (launch & update))
        hold_valid_q <= 1'b0;
    end
  end

  for (genvar entry = 0; entry < SCAN_DEPTH; entry++) begin : g_scan_queue
    logic                    entry_clk;
    logic [LANE_WIDTH*4-1:0] word_q;

    et_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (scan_arrive & (scan_write_pointer_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int lane = 0; lane < 4; lane++)
        word_q[LANE_WIDTH*lane +: LANE_WIDTH] <= read_data[16*lane +: LANE_WIDTH];
    end

    assign scan_queue[entry] = word_q;
  end

  et_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (scan_hand_over),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index_q <= scan_index_q;
    hold_value_q <= scan_head[LANE_WIDTH*scan_lane +: SENSE_WIDTH];
  end

  assign first_found = first_found_q;
  assign first_slot = first_found_q ? first_slot_q : 13'd0;

  // PAIRING BY COUNT
  // Slot j pairs with sense sample k when n = j + D = n0 + 4k. No slot launches before n0 is known.
  logic [13:0]        sense_slot_q;                  // n = j + D
  logic signed [14:0] offset;
  logic [12:0]        sample_index;
  logic               in_capture;
  logic               candidate;
  logic               aligned;
  logic               have_sample;
  logic               decided;
  logic               ready;

  always_ff @(posedge clk) begin
    if (reset)
      sense_slot_q <= '0;
    else if (start_accepted)
      sense_slot_q <= 14'(delay);
    else if (launch)
      sense_slot_q <= sense_slot_q + 14'd1;
  end

  assign offset = signed'(15'(sense_slot_q)) - 15'(first_slot_q);
  assign sample_index = 13'(offset >>> 2);
  assign in_capture = sense_slot_q < 14'(count_q);
  assign candidate = (slot_q >= 13'(TAPS - 1)) & ~slot_clamp & in_capture;
  assign aligned = first_found_q & (offset >= 15'sd0) & (offset[1:0] == 2'd0);
  assign have_sample = hold_valid_q & (hold_index_q == sample_index);

  always_comb begin
    if (~candidate | ~aligned)
      decided = 1'b1;
    else
      decided = have_sample | scan_done;
  end

  assign update = candidate & aligned & have_sample;
  assign ready = walking_q
               & ~calibrating_q
               & (phase_q == PHASE_IDLE)
               & envelope_loaded_q
               & clamp_loaded_q
               & decided;
  assign launch = ready;

  always_ff @(posedge clk) begin
    if (reset | start_accepted | ~first_found_q)
      keep_from_q <= '0;
    else if (offset > 15'sd0)
      keep_from_q <= 13'((offset + 15'sd3) >>> 2);
    else
      keep_from_q <= '0;
  end

  // MULTIPLY-ACCUMULATE
  // One 16x16 multiplier in two stages feeds the accumulator, whose add and saturate close in one cycle.
  logic [SAMPLE_WIDTH-1:0] tap_line [3][TAPS];
  logic        mac_load;
  logic [1:0]  mac_op;
  logic [15:0] mac_a;
  logic [15:0] mac_b;
  logic [15:0] mac_a_q;
  logic [15:0] mac_b_q;
  logic [1:0]  mac_op_q;
  logic [1:0]  partial_op_q;
  logic [1:0]  product_op_q;
  logic [2:0]  mac_valid_q;
  logic [11:0] sample_q;
  logic        sample_clk;
  logic        operand_clk;
  logic        partial_clk;
  logic        product_clk;
  logic        accumulator_clk;
  logic [23:0] mac_low_q;
  logic [23:0] mac_high_q;
  logic [31:0] mac_full;
  logic [31:0] mac_rounded;
  logic [19:0] mac_scaled;
  logic [17:0] mac_product;
  logic [17:0] product_q;
  logic signed [19:0] mac_sum;
  logic signed [17:0] mac_saturated;
  logic signed [17:0] accumulator_q;

  always_comb begin
    mac_load = 1'b0;
    mac_op = OP_POWER;
    mac_a = slot_envelope;
    mac_b = slot_envelope;
    if (launch) begin
      mac_load = 1'b1;
    end else if ((phase_q == PHASE_LOAD) & update_q) begin
      mac_load = 1'b1;
      mac_op = OP_LOAD;
      mac_a = tap_line[0][0];
      mac_b = 16'd1;
    end else if ((phase_q == PHASE_ERROR) & update_q) begin
      mac_load = 1'b1;
      mac_op = OP_ERROR;
      mac_a = gain_q;
      mac_b = 16'(sample_q);
    end else if (phase_q == PHASE_SQUARE) begin
      mac_load = 1'b1;
      mac_a = 16'(accumulator_q);
      mac_b = tap_line[0][0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      mac_valid_q <= '0;
    else
      mac_valid_q <= {mac_valid_q[1:0], mac_load};
  end

  et_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (launch & update),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk)
    sample_q <= hold_value_q;

  et_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (mac_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    mac_a_q <= mac_a;
    mac_b_q <= mac_b;
    mac_op_q <= mac_op;
  end

  // stage 1: two 16x8 partial products
  et_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (mac_valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    mac_low_q <= 24'(mac_a_q) * 24'(mac_b_q[7:0]);
    mac_high_q <= 24'(mac_a_q) * 24'(mac_b_q[15:8]);
    partial_op_q <= mac_op_q;
  end

  // stage 2: sum, round and shift
  assign mac_full = 32'(mac_low_q) + {mac_high_q, 8'd0};

  always_comb begin
    case (partial_op_q)
      OP_LOAD: begin
        mac_rounded = mac_full;
        mac_scaled = 20'(mac_rounded);
      end
      OP_ERROR: begin
        mac_rounded = mac_full + 32'd128;
        mac_scaled = 20'(mac_rounded >> 8);
      end
      default: begin
        mac_rounded = mac_full + 32'd16384;
        mac_scaled = 20'(mac_rounded >> 15);
      end
    endcase
  end

  // A product of 2^18 or more saturates every operation anyway, so clamping it here keeps the loop adder narrow.
  assign mac_product = (mac_scaled > 20'h3FFFF) ? 18'h3FFFF : 18'(mac_scaled);

  et_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (mac_valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= mac_product;
    product_op_q <= partial_op_q;
  end

  // stage 3: accumulate and saturate
  // The subtraction is a Kogge-Stone prefix adder written out, so the loop keeps a log-depth carry
  // even where synthesis would choose a ripple adder for area.
  logic [19:0] loop_a;
  logic [19:0] loop_b;
  logic [19:0] loop_generate [6];
  logic [19:0] loop_propagate [6];
  logic [19:0] loop_difference;

  assign loop_a = 20'(accumulator_q);
  assign loop_b = ~{2'b00, product_q};

  always_comb begin
    loop_generate[0] = loop_a & loop_b;
    loop_propagate[0] = loop_a ^ loop_b;
    loop_generate[0][0] = loop_generate[0][0] | loop_propagate[0][0];
    for (int level = 1; level < 6; level++) begin
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if (bit_index >= (1 << (level - 1))) begin
          loop_generate[level][bit_index] = loop_generate[level-1][bit_index]
                                          | (loop_propagate[level-1][bit_index]
                                             & loop_generate[level-1][bit_index - (1 << (level - 1))]);
          loop_propagate[level][bit_index] = loop_propagate[level-1][bit_index]
                                           & loop_propagate[level-1][bit_index - (1 << (level - 1))];
        end else begin
          loop_generate[level][bit_index] = loop_generate[level-1][bit_index];
          loop_propagate[level][bit_index] = loop_propagate[level-1][bit_index];
        end
      end
    end
    loop_difference = (loop_a ^ loop_b) ^ {loop_generate[5][18:0], 1'b1};
  end

  // The accumulator holds x when the error is formed, so only the lower limit of sat_s18 can be reached.
  always_comb begin
    if (product_op_q == OP_ERROR) begin
      mac_sum = signed'(loop_difference);
      if (mac_sum < -20'sd131072)
        mac_saturated = -18'sd131072;
      else
        mac_saturated = 18'(mac_sum);
    end else begin
      mac_sum = signed'(20'(product_q));
      if (mac_sum > 20'sd65535)
        mac_saturated = 18'sd65535;
      else
        mac_saturated = 18'(mac_sum);
    end
  end

  et_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (mac_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk)
    accumulator_q <= mac_saturated;

  // TAP LINE
  // Each order shifts when its new term is ready, so the updates of the previous slot read a stable line.
  logic [2:0] row_shift;

  assign row_shift[0] = launch;
  assign row_shift[1] = phase_q == PHASE_SQUARE;
  assign row_shift[2] = phase_q == PHASE_CUBE;

  for (genvar order = 0; order < 3; order++) begin : g_tap_row
    logic                    row_clk;
    logic [SAMPLE_WIDTH-1:0] term;
    logic [SAMPLE_WIDTH-1:0] row_q [TAPS];

    assign term = (order == 0) ? slot_envelope : 16'(accumulator_q);

    et_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_shift[order] | start_accepted),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (start_accepted)
          row_q[tap] <= '0;
        else if (tap == 0)
          row_q[tap] <= term;
        else
          row_q[tap] <= row_q[tap-1];
      end
    end

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign tap_line[order][tap] = row_q[tap];
    end
  end

  // ERROR
  logic signed [17:0] error_q;
  logic               error_clk;

  et_clock_gate u_error_gate (
    .clk         (clk),
    .enable      ((phase_q == PHASE_UPDATE) & update_q),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk)
    error_q <= accumulator_q;

  // UPDATE SEQUENCE
  logic       sequence_active_q;
  logic [3:0] sequence_index_q;
  logic [3:0] update_valid_q;
  logic [3:0] select_index_q;
  logic [3:0] partial_index_q;
  logic [3:0] product_index_q;
  logic [3:0] step_index_q;
  logic       updating;

  always_ff @(posedge clk) begin
    if (reset | start_accepted) begin
      sequence_active_q <= 1'b0;
      sequence_index_q <= '0;
      update_valid_q <= '0;
    end else begin
      update_valid_q <= {update_valid_q[2:0], sequence_active_q};
      if (sequence_active_q) begin
        sequence_index_q <= sequence_index_q + 4'd1;
        if (sequence_index_q == 4'(NCOEF - 1))
          sequence_active_q <= 1'b0;
      end
      if ((phase_q == PHASE_UPDATE) & update_q) begin
        sequence_active_q <= 1'b1;
        sequence_index_q <= '0;
      end
    end
  end

  assign updating = sequence_active_q | (update_valid_q != 4'd0);

  // UPDATE MULTIPLIER
  // Each step is sat_s32(shadow + ((err * p + 2^(MU-1)) >> MU)). With t = (2 err p) >> MU that equals
  // (2 shadow + 1 + t) >> 1, which needs no separate rounding adder and also covers MU = 0.
  logic signed [17:0] update_error_q;
  logic [15:0]        update_term_q;
  logic signed [25:0] update_low_q;
  logic signed [25:0] update_high_q;
  logic signed [PRODUCT_WIDTH-1:0] update_product_q;
  logic signed [PRODUCT_WIDTH:0]   update_doubled;
  logic signed [PRODUCT_WIDTH:0]   update_step_q;
  logic signed [PRODUCT_WIDTH+1:0] update_sum;
  logic signed [PRODUCT_WIDTH:0]   update_halved;
  logic signed [SHADOW_WIDTH-1:0]  update_result;
  logic signed [SHADOW_WIDTH-1:0]  shadow [NCOEF];
  logic [15:0] selected_term;
  logic        select_clk;
  logic        update_partial_clk;
  logic        update_product_clk;
  logic        update_step_clk;

  always_comb begin
    selected_term = '0;
    for (int index = 0; index < NCOEF; index++) begin
      if (sequence_index_q == 4'(index))
        selected_term = tap_line[index / TAPS][index % TAPS];
    end
  end

  et_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (sequence_active_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    update_error_q <= error_q;
    update_term_q <= selected_term;
    select_index_q <= sequence_index_q;
  end

  // stage 1: two 18x8 partial products
  et_clock_gate u_update_partial_gate (
    .clk         (clk),
    .enable      (update_valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (update_partial_clk)
  );

  always_ff @(posedge update_partial_clk) begin
    update_low_q <= 26'(update_error_q) * signed'(26'(update_term_q[7:0]));
    update_high_q <= 26'(update_error_q) * signed'(26'(update_term_q[15:8]));
    partial_index_q <= select_index_q;
  end

  // stage 2: sum
  et_clock_gate u_update_product_gate (
    .clk         (clk),
    .enable      (update_valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (update_product_clk)
  );

  always_ff @(posedge update_product_clk) begin
    update_product_q <= PRODUCT_WIDTH'(update_low_q) + (PRODUCT_WIDTH'(update_high_q) <<< 8);
    product_index_q <= partial_index_q;
  end

  // stage 3: scale by the step size
  assign update_doubled = (PRODUCT_WIDTH+1)'(update_product_q) <<< 1;

  et_clock_gate u_update_step_gate (
    .clk         (clk),
    .enable      (update_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (update_step_clk)
  );

  always_ff @(posedge update_step_clk) begin
    update_step_q <= update_doubled >>> mu_shift_q;
    step_index_q <= product_index_q;
  end

  // stage 4: add to the shadow coefficient and saturate
  logic signed [SHADOW_WIDTH-1:0] update_old;

  always_comb begin
    update_old = shadow[0];
    for (int index = 0; index < NCOEF; index++) begin
      if (step_index_q == 4'(index))
        update_old = shadow[index];
    end
  end

  assign update_sum = (PRODUCT_WIDTH+2)'(signed'({update_old, 1'b1})) + (PRODUCT_WIDTH+2)'(update_step_q);
  assign update_halved = (PRODUCT_WIDTH+1)'(update_sum >>> 1);

  always_comb begin
    if (update_halved > SHADOW_MAX)
      update_result = SHADOW_WIDTH'(SHADOW_MAX);
    else if (update_halved < SHADOW_MIN)
      update_result = SHADOW_WIDTH'(SHADOW_MIN);
    else
      update_result = SHADOW_WIDTH'(update_halved);
  end

  // SHADOW BANK
  logic                    register_write;
  logic                    read_clk;
  logic [SHADOW_WIDTH-1:0] read_value;

  assign register_write = shadow_request & shadow_write;

  for (genvar index = 0; index < NCOEF; index++) begin : g_shadow
    logic                           coefficient_clk;
    logic signed [SHADOW_WIDTH-1:0] coefficient_q;
    logic register_hit;
    logic update_hit;
    logic signed [32:0] rounded;
    logic signed [18:0] scaled;

    assign register_hit = register_write & (shadow_index == 4'(index));
    assign update_hit = update_valid_q[3] & (step_index_q == 4'(index));

    et_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (register_hit | update_hit | reset),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      if (reset)
        coefficient_q <= (index == 0) ? 32'sh4000_0000 : 32'sh0;
      else if (register_hit)
        coefficient_q <= signed'(shadow_write_data);
      else
        coefficient_q <= update_result;
    end

    assign shadow[index] = coefficient_q;

    // Swap value sat_s18((shadow + 2^13) >> 14). Only the upper limit can be reached from 32 bits.
    assign rounded = 33'(coefficient_q) + 33'sd8192;
    assign scaled = 19'(rounded >>> 14);
    always_comb begin
      if (scaled > 19'sd131071)
        swap_coefficients[COEF_WIDTH*index +: COEF_WIDTH] = 18'h1FFFF;
      else
        swap_coefficients[COEF_WIDTH*index +: COEF_WIDTH] = 18'(scaled);
    end
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < NCOEF; index++) begin
      if (shadow_index == 4'(index))
        read_value = shadow[index];
    end
  end

  et_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (shadow_request & ~shadow_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    shadow_read_data <= read_value;

  // END OF PASS
  logic reads_pending;

  assign reads_pending = tag_count_q != 3'd0;
  assign finished = ~walking_q
                  & (phase_q == PHASE_IDLE)
                  & ~updating
                  & ~reads_pending
                  & ~calibrating_q
                  & (first_found_q | scan_done);

endmodule
