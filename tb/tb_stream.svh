  // STIMULUS AND EXPECTED COMMANDS
  localparam int MAX_CYCLES = 32768;
  localparam int LATENCY_PORTS = 28;       // port to port, 27 from the input register
  localparam int FRAME_CYCLES = 3125;      // 1,536 samples at 491.52 MS/s on the 1 GHz clock

  string case_root;                        // vector folders, tests/cases/ unless +cases=PATH/ is given

  // A word that $readmemh did not fill keeps its top bit set, which marks the end of the file.
  logic [64:0] stimulus_word [MAX_CYCLES];
  logic [16:0] command_word [MAX_CYCLES];
  logic [16:0] timing_word [MAX_CYCLES];
  int stimulus_length;
  int command_length;
  bit commands_known;

  int accepted_cycle [MAX_CYCLES];         // stimulus cycle of each accepted I/Q sample
  int accepted_count;
  int first_violation;                     // stimulus cycle of the first dropped sample, -1 if none

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) begin
      fail({"missing vector file ", path});
      finish_bench();
    end
  endtask

  task automatic load_stimulus(input string path);
    need_file(path);
    for (int i = 0; i < MAX_CYCLES; i++)
      stimulus_word[i] = {1'b1, 64'h0};
    $readmemh(path, stimulus_word);
    stimulus_length = 0;
    while (stimulus_length < MAX_CYCLES && !stimulus_word[stimulus_length][64])
      stimulus_length++;
    if (stimulus_length == 0 || stimulus_length == MAX_CYCLES)
      fail($sformatf("%s: %0d stimulus words read", path, stimulus_length));
    compute_accepted();
  endtask

  task automatic load_commands(input string path);
    need_file(path);
    for (int i = 0; i < MAX_CYCLES; i++)
      command_word[i] = {1'b1, 16'h0};
    $readmemh(path, command_word);
    command_length = 0;
    while (command_length < MAX_CYCLES && !command_word[command_length][16])
      command_length++;
    commands_known = 1'b1;
    if (command_length != 2 * accepted_count)
      fail($sformatf("%s holds %0d commands, but the stimulus has %0d accepted samples", path, command_length,
                     accepted_count));
  endtask

  // timing.hex is optional, and where present it must agree with the port rule as the bench applies it.
  task automatic load_timing(input string path);
    int length;
    if (!file_exists(path))
      return;
    for (int i = 0; i < MAX_CYCLES; i++)
      timing_word[i] = {1'b1, 16'h0};
    $readmemh(path, timing_word);
    length = 0;
    while (length < MAX_CYCLES && !timing_word[length][16])
      length++;
    if (length != accepted_count) begin
      fail($sformatf("%s lists %0d samples, the port rule accepts %0d", path, length, accepted_count));
      return;
    end
    for (int j = 0; j < length; j++) begin
      if (int'(timing_word[j][15:0]) != accepted_cycle[j]) begin
        fail($sformatf("%s: sample %0d at cycle %0d, the port rule gives %0d", path, j, timing_word[j][15:0],
                       accepted_cycle[j]));
        return;
      end
    end
  endtask

  task automatic load_case(input string name, input string suffix);
    string folder;
    folder = {case_root, name, "/"};
    load_stimulus({folder, "stimulus", suffix, ".hex"});
    load_commands({folder, "commands", suffix, ".hex"});
    if (suffix == "")
      load_timing({folder, "timing.hex"});
  endtask

  // A sample is accepted when its valid does not follow an accepted one (forward path enabled throughout).
  function automatic void compute_accepted();
    bit previous;
    previous = 1'b0;
    accepted_count = 0;
    first_violation = -1;
    for (int k = 0; k < stimulus_length; k++) begin
      if (stimulus_word[k][63] && !previous) begin
        accepted_cycle[accepted_count] = k;
        accepted_count++;
        previous = 1'b1;
      end else begin
        if (stimulus_word[k][63] && first_violation < 0)
          first_violation = k;
        previous = 1'b0;
      end
    end
  endfunction

  // A burst of I/Q at 491.52 MS/s and sense at 245.76 MS/s, for tests without vectors. The sense stream starts at
  // sense_start and carries sense_value, or pseudo-random values when sense_value is negative. The I/Q is white at a
  // quarter of full scale, or with full_scale a random walk over the whole range that hits -32768 now and then.
  task automatic make_burst(input int samples, input int sense_start, input int sense_value, input bit full_scale);
    int last;
    int cycle;
    int i_value;
    int q_value;
    last = (20345 * (samples - 1) + 3000) / 10000;
    stimulus_length = last + 8;
    for (int k = 0; k < stimulus_length; k++)
      stimulus_word[k] = 65'h0;
    for (int k = 0; k <= stimulus_length; k++) begin
      cycle = sense_start + (4069 * k + 700) / 1000;
      if (cycle >= stimulus_length)
        break;
      stimulus_word[cycle][62] = 1'b1;
      stimulus_word[cycle][59:48] = (sense_value < 0) ? 12'($urandom) : 12'(sense_value);
    end
    i_value = 0;
    q_value = 0;
    for (int n = 0; n < samples; n++) begin
      cycle = (20345 * n + 3000) / 10000;
      if (full_scale) begin
        i_value += $signed(13'($urandom));
        q_value += $signed(13'($urandom));
        i_value = (i_value > 32767) ? 32767 : ((i_value < -32768) ? -32768 : i_value);
        q_value = (q_value > 32767) ? 32767 : ((q_value < -32768) ? -32768 : q_value);
        if ($urandom % 50 == 0)
          i_value = -32768;
      end else begin
        i_value = $signed(14'($urandom));
        q_value = $signed(14'($urandom));
      end
      stimulus_word[cycle][63] = 1'b1;
      stimulus_word[cycle][31:16] = 16'(i_value);
      stimulus_word[cycle][15:0] = 16'(q_value);
    end
    stimulus_word[stimulus_length] = {1'b1, 64'h0};
    compute_accepted();
    commands_known = 1'b0;
    command_length = 2 * accepted_count;
  endtask

  // SENSE PAIRING
  localparam int SLOT_PORT_DELAY = 19;     // port cycle of an I/Q sample to the shaping output holding its even slot
  localparam int PAIRING_SAMPLES = 16;

  int flagged_slot [MAX_CYCLES];           // captured slots whose new flag is set, in order
  int flagged_count;
  bit pairing_found;
  int pairing_first;                       // n0

  function automatic int slot_cycle(input int slot);
    return accepted_cycle[slot / 2] + SLOT_PORT_DELAY + slot % 2;
  endfunction

  // A sense sample at the port in cycle s is in the sense register from cycle s + 1 and flags the next slot from then.
  function automatic void sense_at_cycle(input int cycle, input logic [11:0] value);
    while (stimulus_length <= cycle) begin
      stimulus_word[stimulus_length] = 65'h0;
      stimulus_length++;
    end
    stimulus_word[stimulus_length] = {1'b1, 64'h0};
    stimulus_word[cycle][62] = 1'b1;
    stimulus_word[cycle][59:48] = value;
  endfunction

  function automatic void sense_on_slot(input int slot, input logic [11:0] value);
    sense_at_cycle(slot_cycle(slot) - 1, value);
  endfunction

  // The capture is started before the stimulus plays, so every sense sample in it counts, and those ahead of
  // slot 0 all flag slot 0.
  function automatic void compute_pairing(input int slots);
    int cycle;
    bit flagged;
    flagged_count = 0;
    cycle = 0;
    for (int slot = 0; slot < slots; slot++) begin
      flagged = 1'b0;
      while (cycle < stimulus_length && cycle + 1 <= slot_cycle(slot)) begin
        if (stimulus_word[cycle][62])
          flagged = 1'b1;
        cycle++;
      end
      if (flagged) begin
        flagged_slot[flagged_count] = slot;
        flagged_count++;
      end
    end

    pairing_found = (flagged_count >= PAIRING_SAMPLES);
    pairing_first = 0;
    if (pairing_found) begin
      pairing_first = flagged_slot[0];
      for (int k = 1; k < PAIRING_SAMPLES; k++)
        if (flagged_slot[k] - 4 * k < pairing_first)
          pairing_first = flagged_slot[k] - 4 * k;
    end
  endfunction

  // Updates of one LMS pass over that capture, with no slot clamped
  function automatic int pairing_updates(input int slots, input int delay);
    int count;
    int sense_slot;
    count = 0;
    if (!pairing_found)
      return 0;
    for (int slot = TAPS - 1; slot < slots; slot++) begin
      sense_slot = slot + delay;
      if (sense_slot < slots && sense_slot >= pairing_first && (sense_slot - pairing_first) % 4 == 0 &&
          (sense_slot - pairing_first) / 4 < flagged_count)
        count++;
    end
    return count;
  endfunction

  function automatic logic [31:0] pairing_register();
    if (!pairing_found)
      return 32'h0;
    return {15'h0, 1'b1, 16'(pairing_first)};
  endfunction

  // OBSERVED COMMANDS
  bit core_watch;                          // the core reset has acted, so cmd_valid is judged
  bit have_last_command;
  logic [15:0] last_command;
  int seen_cycle [MAX_CYCLES];
  logic [15:0] seen_data [MAX_CYCLES];
  int seen_count;
  int stray_count;

  // STREAM DRIVER
  bit window_open;                         // commands belong to the stimulus being played
  longint window_base;                     // core_cycle of stimulus cycle 0
  int play_index;                          // stimulus cycle now at the ports
  bit play_done;
  int mark_index;                          // stimulus cycle whose time is wanted
  real mark_time;

  task automatic drive_stream_idle();
    iq_valid = 1'b0;
    iq_i = '0;
    iq_q = '0;
    sense_valid = 1'b0;
    sense_data = '0;
  endtask

  task automatic drive_word(input logic [63:0] word);
    iq_valid = word[63];
    sense_valid = word[62];
    sense_data = word[59:48];
    iq_i = word[31:16];
    iq_q = word[15:0];
  endtask

  // Stimulus cycle k is driven on the falling edge before the k-th rising edge and judged with that core_cycle.
  task automatic run_stimulus();
    @(negedge clk);
    window_base = core_cycle;
    seen_count = 0;
    window_open = 1'b1;
    for (int k = 0; k < stimulus_length; k++) begin
      if (k > 0)
        @(negedge clk);
      play_index = k;
      if (k == mark_index)
        mark_time = $realtime;
      drive_word(stimulus_word[k][63:0]);
    end
    @(negedge clk);
    play_index = stimulus_length;
    drive_stream_idle();
    repeat (LATENCY_PORTS + 40) @(negedge clk);
    window_open = 1'b0;
    play_done = 1'b1;
  endtask

  // The player is one process, so its loop is not repeated at every call.
  bit play_request;

  initial begin : player
    play_request = 1'b0;
    forever begin
      wait (play_request);
      run_stimulus();
      play_request = 1'b0;
    end
  end

  task automatic play_stimulus();
    play_done = 1'b0;
    play_request = 1'b1;
    wait (!play_request);
  endtask

  task automatic wait_play_index(input int index);
    while (play_index < index && !play_done)
      @(negedge clk);
  endtask

  // COMMAND MONITOR
  task automatic monitors_idle();
    core_watch = 1'b0;
    axi_watch = 1'b0;
    axi_quiet = 1'b0;
    axi_resetting = 1'b0;
    have_last_command = 1'b0;
    window_open = 1'b0;
    play_index = 0;
    play_done = 1'b1;
    mark_index = -1;
    mark_time = 0.0;
    seen_count = 0;
    stray_count = 0;
    stimulus_length = 0;
    accepted_count = 0;
    commands_known = 1'b0;
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown(cmd_valid)) begin
        fail("cmd_valid is unknown");
      end else if (cmd_valid) begin
        if ($isunknown(cmd_data))
          fail($sformatf("cmd_data is unknown (%b) with cmd_valid", cmd_data));
        if (window_open) begin
          if (seen_count < MAX_CYCLES) begin
            seen_cycle[seen_count] = int'(core_cycle - window_base);
            seen_data[seen_count] = cmd_data;
          end
          seen_count++;
        end else begin
          stray_count++;
          if (stray_count <= 3)
            fail($sformatf("cmd_valid with data 0x%04h while no stimulus is played", cmd_data));
        end
        last_command = cmd_data;
        have_last_command = 1'b1;
      end else if (have_last_command && cmd_data !== last_command) begin
        fail($sformatf("cmd_data changed from 0x%04h to 0x%04h without cmd_valid", last_command, cmd_data));
        last_command = cmd_data;
      end
    end
  end

  // COMMAND CHECK
  int latency_first;
  int latency_last;
  bit latency_known;

  // cut is the stimulus cycle in which a core reset was asserted, or -1. Commands due before it are checked,
  // none may come 4 cycles after it, and the ones between are not judged.
  task automatic run_check_commands(input string label, input int cut);
    int expected_total;
    int offset;
    int compared;
    int timing_errors;
    int data_errors;
    int sample;
    int due;
    int latency;

    expected_total = 2 * accepted_count;
    offset = LATENCY_PORTS;
    timing_errors = 0;
    data_errors = 0;
    latency_known = 1'b0;

    if (cut >= 0) begin
      expected_total = 0;
      for (int n = 0; n < 2 * accepted_count; n++)
        if (accepted_cycle[n / 2] + LATENCY_PORTS + n % 2 < cut)
          expected_total = n + 1;
      compared = 0;
      for (int n = 0; n < seen_count && n < MAX_CYCLES; n++) begin
        if (seen_cycle[n] >= cut + 4)
          fail($sformatf("%s: command 0x%04h at cycle %0d, after the core reset at cycle %0d", label, seen_data[n],
                         seen_cycle[n], cut));
        else if (seen_cycle[n] < cut)
          compared++;
      end
      if (compared != expected_total)
        fail($sformatf("%s: %0d commands before the core reset, expected %0d", label, compared, expected_total));
    end else begin
      if (seen_count != expected_total)
        fail($sformatf("%s: %0d commands, expected %0d (2 for each of %0d accepted samples)", label, seen_count,
                       expected_total, accepted_count));
      if (seen_count > 0 && accepted_count > 0) begin
        offset = seen_cycle[0] - accepted_cycle[0];
        if (offset != LATENCY_PORTS) begin
          fail($sformatf("%s: first command %0d cycles after its sample was at the port, expected %0d", label,
                         offset, LATENCY_PORTS));
          if (offset < 0 || offset > 64)
            offset = LATENCY_PORTS;
        end
      end
      compared = (seen_count < expected_total) ? seen_count : expected_total;
    end

    // Timing and data, in order
    for (int n = 0; n < compared && n < MAX_CYCLES; n++) begin
      sample = n / 2;
      due = accepted_cycle[sample] + offset + n % 2;
      if (seen_cycle[n] != due) begin
        timing_errors++;
        if (timing_errors <= 5)
          fail($sformatf("%s: command %0d (sample %0d at port cycle %0d) came in cycle %0d, expected %0d", label,
                         n, sample, accepted_cycle[sample], seen_cycle[n], due));
      end
      if (commands_known && seen_data[n] !== command_word[n][15:0]) begin
        data_errors++;
        if (data_errors <= 5)
          fail($sformatf("%s: command %0d (sample %0d at port cycle %0d, %s) is 0x%04h, expected 0x%04h", label, n,
                         sample, accepted_cycle[sample], (n % 2 == 0) ? string'("even") : string'("odd"), seen_data[n],
                         command_word[n][15:0]));
      end
      if (n % 2 == 0) begin
        latency = seen_cycle[n] - accepted_cycle[sample] - 1;
        if (!latency_known) begin
          latency_first = latency;
          latency_last = latency;
          latency_known = 1'b1;
        end else if (latency != latency_last) begin
          fail($sformatf("%s: latency changed from %0d to %0d cycles at sample %0d (port cycle %0d, spacing %0d)",
                         label, latency_last, latency, sample, accepted_cycle[sample],
                         (sample > 0) ? accepted_cycle[sample] - accepted_cycle[sample - 1] : 0));
          latency_last = latency;
        end
      end
    end
    if (timing_errors > 5)
      fail($sformatf("%s: %0d commands in the wrong cycle in all", label, timing_errors));
    if (data_errors > 5)
      fail($sformatf("%s: %0d commands with wrong data in all", label, data_errors));
    note($sformatf("%s: %0d commands seen, %0d expected, %0d compared, %0d timing and %0d data mismatches", label,
                   seen_count, expected_total, compared, timing_errors, data_errors));
  endtask

  // The check runs in its own process, so its code is not repeated at every call.
  bit check_request;
  string check_label;
  int check_cut;

  initial begin : command_checker
    check_request = 1'b0;
    forever begin
      wait (check_request);
      run_check_commands(check_label, check_cut);
      check_request = 1'b0;
    end
  end

  task automatic check_commands(input string label, input int cut);
    check_label = label;
    check_cut = cut;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  // FIGURES
  // Commands are counted over the whole frames of the first burst, from its first command on.
  task automatic report_figures();
    int last;
    int frames;
    int start;
    int counted;
    real rate;

    if (!latency_known || seen_count == 0 || accepted_count == 0) begin
      fail("no commands, so no figures");
      return;
    end
    last = 0;
    while (last + 1 < accepted_count && accepted_cycle[last + 1] - accepted_cycle[last] <= 3)
      last++;
    frames = (accepted_cycle[last] + 2 - accepted_cycle[0]) / FRAME_CYCLES;
    if (frames == 0) begin
      fail($sformatf("the first burst lasts %0d cycles, less than one frame", accepted_cycle[last] -
                     accepted_cycle[0]));
      return;
    end
    start = seen_cycle[0];
    counted = 0;
    for (int n = 0; n < seen_count && n < MAX_CYCLES; n++)
      if (seen_cycle[n] >= start && seen_cycle[n] < start + frames * FRAME_CYCLES)
        counted++;
    rate = real'(counted) * 1000.0 / (real'(frames * FRAME_CYCLES) * period_ns);
    $display("FIGURE command_msps %0.2f", rate);
    $display("FIGURE latency_cycles %0d", latency_last);
    note($sformatf("%0d commands in %0d frames of %0d cycles; latency %0d to %0d cycles", counted, frames,
                   FRAME_CYCLES, latency_first, latency_last));
    if (counted < 2 * 1536 * frames)
      fail($sformatf("%0d commands in %0d frames, below the 3,072 a frame of 983.04 MS/s", counted, frames));
    if (latency_first != latency_last || latency_last != LATENCY_PORTS - 1)
      fail($sformatf("latency %0d to %0d cycles, expected a constant %0d", latency_first, latency_last,
                     LATENCY_PORTS - 1));
  endtask

  // CONFIGURATION FILES
  logic [48:0] config_word [4096];

  // Applies {address, data} writes up to the end marker. Table writes can be skipped to show that a reset kept them.
  task automatic apply_writes(input string path, input bit skip_table);
    int index;
    logic [15:0] address;
    need_file(path);
    for (int i = 0; i < 4096; i++)
      config_word[i] = {1'b1, 48'h0};
    $readmemh(path, config_word);
    index = 0;
    while (index < 4096 && !config_word[index][48] && config_word[index][47:0] != 48'hFFFF_FFFF_FFFF) begin
      address = config_word[index][47:32];
      if (!(skip_table && address >= ADDR_TABLE && address < 16'h0800))
        write_expect(address, config_word[index][31:0], OKAY, {path, " write"});
      index++;
    end
    if (index >= 4096 || config_word[index][48])
      fail({path, ": no end marker"});
  endtask
