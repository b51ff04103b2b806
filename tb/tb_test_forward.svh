  // WORKLOAD
  task automatic test_workload();
    logic [31:0] value;

    load_case("workload", "");
    apply_writes({case_root, "workload/config.hex"}, 1'b0);
    wait_swap_idle("workload configuration");
    play_stimulus();
    check_commands("workload", -1);

    read_register(ADDR_IRQ_STATUS, value);
    if (value[3] !== 1'b0)
      fail("workload: SPACING_ERROR set, but the workload keeps the port rule");
    report_figures();
  endtask

  // TRAINING
  logic [32:0] result_word [64];
  logic [64:0] capture_env_word [1024];
  logic [64:0] capture_sense_word [1024];

  function automatic logic signed [31:0] swap_rounding(input logic signed [31:0] shadow);
    longint rounded;
    rounded = (longint'(shadow) + 8192) >>> 14;
    if (rounded > 131071)
      rounded = 131071;
    if (rounded < -131072)
      rounded = -131072;
    return 32'(rounded);
  endfunction

  task automatic load_words65(input string path, output int length, input bit sense_lane);
    need_file(path);
    for (int i = 0; i < 1024; i++) begin
      if (sense_lane)
        capture_sense_word[i] = {1'b1, 64'h0};
      else
        capture_env_word[i] = {1'b1, 64'h0};
    end
    if (sense_lane)
      $readmemh(path, capture_sense_word);
    else
      $readmemh(path, capture_env_word);
    length = 0;
    while (length < 1024 && !(sense_lane ? capture_sense_word[length][64] : capture_env_word[length][64]))
      length++;
  endtask

  // Both halves of one capture word from the envelope or the sense window.
  task automatic check_capture_word(input int word, input bit sense_lane);
    logic [15:0] base;
    logic [63:0] expected;
    string lane;
    lane = "envelope";
    if (sense_lane)
      lane = "sense";
    base = sense_lane ? ADDR_CAPTURE_SENSE : ADDR_CAPTURE_ENV;
    expected = sense_lane ? capture_sense_word[word][63:0] : capture_env_word[word][63:0];
    read_expect(base + 16'(8 * word), expected[31:0], OKAY,
                $sformatf("%s capture word %0d, slots %0d and %0d", lane, word, 4 * word, 4 * word + 1));
    read_expect(base + 16'(8 * word + 4), expected[63:32], OKAY,
                $sformatf("%s capture word %0d, slots %0d and %0d", lane, word, 4 * word + 2, 4 * word + 3));
  endtask

  task automatic test_training(input string name);
    string folder;
    int result_length;
    int env_length;
    int sense_length;
    int slots;
    int words;
    int lms_limit;
    longint lms_start;
    bit reached;
    logic [31:0] value;
    logic [31:0] enable;

    folder = {case_root, name, "/"};
    need_file({folder, "results.hex"});
    for (int i = 0; i < 64; i++)
      result_word[i] = {1'b1, 32'h0};
    $readmemh({folder, "results.hex"}, result_word);
    result_length = 0;
    while (result_length < 64 && !result_word[result_length][32])
      result_length++;
    if (result_length != 3 + 2 * NCOEF) begin
      fail($sformatf("%sresults.hex holds %0d words, expected %0d", folder, result_length, 3 + 2 * NCOEF));
      return;
    end
    load_words65({folder, "capture_env.hex"}, env_length, 1'b0);
    load_words65({folder, "capture_sense.hex"}, sense_length, 1'b1);
    slots = int'(result_word[0][31:0]);
    words = (slots + 3) / 4;
    if (env_length != words || sense_length != words)
      fail($sformatf("capture files hold %0d and %0d words, CAPTURE_COUNT %0d needs %0d", env_length, sense_length,
                     slots, words));
    for (int index = 0; index < NCOEF; index++)
      if (result_word[3 + NCOEF + index][31:0] !== swap_rounding(result_word[3 + index][31:0]))
        fail($sformatf("results.hex: active coefficient %0d is not the rounded shadow value", index));

    // Capture during the first burst
    load_case(name, "");
    apply_writes({folder, "config.hex"}, 1'b0);
    wait_swap_idle({name, " configuration"});
    read_register(ADDR_STATUS, value);
    if (value[STATUS_CAPTURE_BUSY] !== 1'b1)
      fail($sformatf("%s: capture not busy after CAPTURE_START (STATUS %s)", name, hex32(value)));
    play_stimulus();
    check_commands({name, " first burst"}, -1);
    wait_status(STATUS_CAPTURE_BUSY, 1'b0, 2000, {name, " capture end"}, reached);

    read_register(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("%s: CAPTURE_DONE not set after the capture (IRQ_STATUS %s)", name, hex32(value)));
    read_register(ADDR_IRQ_ENABLE, enable);
    check_irq(|(value[3:0] & enable[3:0]), {name, " after the capture"});
    write_register(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: CAPTURE_DONE still set after writing 1 to it", name));

    // Capture contents
    read_expect(ADDR_CAPTURE_COUNT, result_word[0][31:0], OKAY, {name, " CAPTURE_COUNT"});
    for (int word = 0; word < words; word++) begin
      if (word < 6 || word >= words - 6 || word % 37 == 0 || (word % 256 == 255) || (word % 256 == 0 && word > 0))
        begin
        check_capture_word(word, 1'b0);
        check_capture_word(word, 1'b1);
      end
    end

    // LMS pass
    apply_writes({folder, "lms.hex"}, 1'b0);
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    lms_start = core_cycle;
    lms_limit = 12 * slots + 64;
    wait_status(STATUS_LMS_BUSY, 1'b0, lms_limit + 400, {name, " LMS pass"}, reached);
    note($sformatf("%s: LMS pass over %0d slots ended within %0d core cycles (limit %0d)", name, slots,
                   core_cycle - lms_start, lms_limit));
    read_register(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("%s: LMS_DONE not set after the pass (IRQ_STATUS %s)", name, hex32(value)));
    read_expect(ADDR_LMS_UPDATES, result_word[1][31:0], OKAY, {name, " LMS_UPDATES"});
    read_expect(ADDR_LMS_FIRST_SENSE, result_word[2][31:0], OKAY, {name, " LMS_FIRST_SENSE"});
    read_expect(ADDR_CAPTURE_COUNT, result_word[0][31:0], OKAY, {name, " CAPTURE_COUNT after the pass"});
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_SHADOW, index), result_word[3 + index][31:0], OKAY,
                  $sformatf("%s shadow c(%0d,%0d)", name, index / TAPS + 1, index % TAPS));

    // Swap
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    wait_status(STATUS_SWAP_PENDING, 1'b0, 2000, {name, " swap"}, reached);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1)
      fail($sformatf("%s: SWAP_DONE not set after the swap (IRQ_STATUS %s)", name, hex32(value)));
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), result_word[3 + NCOEF + index][31:0], OKAY,
                  $sformatf("%s active c(%0d,%0d)", name, index / TAPS + 1, index % TAPS));

    // Second burst with the new coefficients
    load_case(name, "2");
    play_stimulus();
    check_commands({name, " second burst"}, -1);
  endtask

  // SPACING
  task automatic test_spacing();
    real rise_time;
    logic [31:0] value;

    load_case("spacing", "");
    if (first_violation < 0) begin
      fail("the spacing case breaks no port rule");
      return;
    end
    apply_writes({case_root, "spacing/config.hex"}, 1'b0);
    wait_swap_idle("spacing configuration");
    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_IRQ_ENABLE, IRQ_SPACING_ERROR);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS before the stream");
    check_irq(1'b0, "before the stream");

    // irq must rise after the first dropped sample, not before
    mark_index = first_violation;
    rise_time = -1.0;
    fork
      play_stimulus();
      begin
        while (!play_done) begin
          @(negedge axi_clk);
          if (irq === 1'b1 && rise_time < 0.0)
            rise_time = $realtime;
        end
      end
    join
    mark_index = -1;
    check_commands("spacing", -1);

    if (rise_time < 0.0)
      fail("irq never rose for the dropped sample");
    else if (rise_time < mark_time)
      fail($sformatf("irq rose at %0.3f ns, before the first dropped sample at %0.3f ns", rise_time, mark_time));
    else if (rise_time > mark_time + 40.0 * period_ns)
      fail($sformatf("irq rose %0.3f ns after the first dropped sample", rise_time - mark_time));
    else
      note($sformatf("irq rose %0.3f ns after the first dropped sample was at the port", rise_time - mark_time));

    read_expect(ADDR_IRQ_STATUS, IRQ_SPACING_ERROR, OKAY, "IRQ_STATUS after the stream");
    read_expect(ADDR_IRQ_STATUS, IRQ_SPACING_ERROR, OKAY, "IRQ_STATUS read again");
    check_irq(1'b1, "SPACING_ERROR enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "SPACING_ERROR disabled");
    write_register(ADDR_IRQ_ENABLE, IRQ_SPACING_ERROR);
    check_irq(1'b1, "SPACING_ERROR enabled again");
    write_register(ADDR_IRQ_STATUS, IRQ_SPACING_ERROR);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after clearing");
    check_irq(1'b0, "SPACING_ERROR cleared");
    read_register(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %s after the stream, expected 0", hex32(value)));
  endtask
