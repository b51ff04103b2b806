  // LMS PASS TIME PROBE
  // Included into a copy of the testbench. One capture of a chosen sense stream, then one pass.
  longint probe_busy_cycles;
  always @(posedge clk) begin
    if (dut.u_lms.start_accepted)
      probe_busy_cycles = 0;
    else if (dut.u_lms.busy_q)
      probe_busy_cycles = probe_busy_cycles + 1;
  end

  int unsigned probe_state;

  // A fixed generator, so the streams do not depend on the simulator's seed.
  function automatic int probe_random(input int range);
    probe_state = probe_state * 32'd1664525 + 32'd1013904223;
    return int'(probe_state >> 8) % range;
  endfunction

  task automatic probe_stream(input string name, input int last);
    int gap;
    int slot;
    if (name == "first15_last1") begin
      for (int k = 0; k < 15; k++)
        sense_on_slot(4 * k + 2, 12'h500);
      sense_on_slot(last, 12'h500);
    end else if (name == "first15_from0_last1") begin
      for (int k = 0; k < 15; k++)
        sense_on_slot(k, 12'h500);
      sense_on_slot(last, 12'h500);
    end else if (name == "first15_spread_last1") begin
      for (int k = 0; k < 15; k++)
        sense_on_slot(16 * k + 2, 12'h500);
      sense_on_slot(last, 12'h500);
    end else if (name == "first14_last2") begin
      for (int k = 0; k < 14; k++)
        sense_on_slot(4 * k + 2, 12'h500);
      sense_on_slot(last - 1, 12'h500);
      sense_on_slot(last, 12'h500);
    end else if (name == "first16_only") begin
      for (int k = 0; k < 16; k++)
        sense_on_slot(4 * k + 2, 12'h500);
    end else if (name == "first16_last1") begin
      for (int k = 0; k < 16; k++)
        sense_on_slot(4 * k + 2, 12'h500);
      sense_on_slot(last, 12'h500);
    end else if (name == "last16") begin
      for (int k = 0; k < 16; k++)
        sense_on_slot(last - 60 + 4 * k, 12'h500);
    end else if (name == "only_last") begin
      sense_on_slot(last, 12'h500);
    end else if (name == "none") begin
    end else if (name == "first16_then_300") begin
      for (int k = 0; k < 16; k++)
        sense_on_slot(4 * k + 2, 12'h500);
      for (slot = 400; slot <= last; slot += 300)
        sense_on_slot(slot, 12'h500);
    end else if (name == "first15_dense_end") begin
      for (int k = 0; k < 15; k++)
        sense_on_slot(4 * k + 2, 12'h500);
      for (slot = last - last / 4; slot <= last; slot += 2)
        sense_on_slot(slot, 12'h500);
    end else if (name == "growing_gaps") begin
      gap = 4;
      for (slot = 2; slot <= last; slot += gap) begin
        sense_on_slot(slot, 12'h500);
        gap += 4;
      end
    end else if (name.substr(0, 5) == "every_") begin
      gap = name.substr(6, name.len() - 1).atoi();
      for (slot = 2; slot <= last; slot += gap)
        sense_on_slot(slot, 12'h500);
    end else if (name.substr(0, 6) == "random_") begin
      gap = name.substr(7, name.len() - 1).atoi();
      for (slot = 2; slot <= last; slot += 1 + probe_random(2 * gap))
        sense_on_slot(slot, 12'h500);
    end else begin
      fail({"probe: unknown stream ", name});
    end
  endtask

  task automatic test_probe();
    string stream;
    int delay;
    int burst;
    int slots;
    bit reached;

    stream = "first15_last1";
    void'($value$plusargs("stream=%s", stream));
    delay = 0;
    void'($value$plusargs("delay=%d", delay));
    burst = 2048;
    void'($value$plusargs("burst=%d", burst));
    probe_state = 1;
    void'($value$plusargs("stream_seed=%d", probe_state));

    // The workload's table, with the slew limits open so that no slot is clamped
    apply_writes({case_root, "workload/config.hex"}, 1'b0);
    write_register(ADDR_SLEW_UP, 32'hFFFF);
    write_register(ADDR_SLEW_DOWN, 32'hFFFF);
    write_register(ADDR_CTRL, 32'h1);

    make_burst(burst, MAX_CYCLES, 0, 1'b0);
    probe_stream(stream, 2 * burst - 1);
    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START);
    play_stimulus();
    wait_status(STATUS_CAPTURE_BUSY, 1'b0, 20000, {stream, ": capture"}, reached);
    slots = 2 * accepted_count;
    read_expect(ADDR_CAPTURE_COUNT, slots, OKAY, {stream, ": CAPTURE_COUNT"});

    write_register(ADDR_LMS_DELAY, 32'(delay));
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    wait_status(STATUS_LMS_BUSY, 1'b0, 13 * slots + 3000, {stream, ": LMS pass"}, reached);
    check_pairing(slots, delay, stream);
    $display("PROBE stream=%s delay=%0d slots=%0d sense=%0d busy=%0d", stream, delay, slots, flagged_count,
             probe_busy_cycles);
  endtask

  initial begin : probe
    wait (test_started);
    if (test_name == "probe") begin
      test_probe();
      test_ended = 1'b1;
    end
  end
