  // CORE RESET RELEASE
  // axi_cycle at the second rising edge of clk with rst_n high, where the core's reset synchronizer releases
  longint core_release_edge = 0;
  bit core_released = 1'b0;

  always @(posedge rst_n) begin
    repeat (2) @(posedge clk);
    core_release_edge = axi_cycle;
    core_released = 1'b1;
  end

  // RESET DRIVERS
  // A reset is asserted on a falling edge and held for a whole number of rising edges of its own clock.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_watch = 1'b0;
    have_last_command = 1'b0;
    core_released = 1'b0;
  endtask

  task automatic hold_core_reset(input int cycles);
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      if (n == 4)
        core_watch = 1'b1;
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    axi_resetting = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic hold_axi_reset(input int cycles);
    for (int n = 1; n <= cycles; n++) begin
      @(posedge axi_clk);
      if (n == 3) begin
        axi_watch = 1'b1;
        axi_quiet = 1'b1;
      end
    end
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    axi_quiet = 1'b0;
    axi_resetting = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    assert_core_reset();
    hold_core_reset(cycles);
  endtask

  task automatic axi_reset(input int cycles);
    @(negedge axi_clk);
    assert_axi_reset();
    hold_axi_reset(cycles);
  endtask

  task automatic reset_both(input int core_cycles, input int axi_cycles);
    @(negedge clk);
    assert_core_reset();
    assert_axi_reset();
    fork
      hold_core_reset(core_cycles);
      hold_axi_reset(axi_cycles);
    join
  endtask

  // A response around a core reset may be either, but SLVERR carries 0 and OKAY the register's value.
  task automatic check_either(input access_t result, input bit is_read, input logic [31:0] expected,
                              input string what);
    if (!result.answered)
      fail($sformatf("%s: no response", what));
    else if (result.resp === SLVERR && is_read && result.data !== 32'h0)
      fail($sformatf("%s: SLVERR with data %s", what, hex32(result.data)));
    else if (result.resp === OKAY && is_read && result.data !== expected)
      fail($sformatf("%s: OKAY with data %s, expected %s", what, hex32(result.data), hex32(expected)));
    else if (result.resp !== SLVERR && result.resp !== OKAY)
      fail($sformatf("%s: answered %s", what, response_name(result.resp)));
  endtask

  // Non-reset values in every domain, with irq high and a capture waiting for samples.
  task automatic leave_reset_values();
    write_register(ADDR_CTRL, 32'h2);
    write_register(ADDR_SLEW_UP, 32'h10);
    write_register(ADDR_LMS_DELAY, 32'h5);
    write_register(ADDR_IRQ_ENABLE, 32'hF);
    write_register(ADDR_COEF_SHADOW, 32'h1234_5678);
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    wait_swap_idle("swap before a reset");
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START);
    read_expect(ADDR_STATUS, 32'h1, OKAY, "STATUS with a capture waiting for samples");
    check_irq(1'b1, "SWAP_DONE before a reset");
  endtask

  // RESETS TEST
  task automatic test_resets();
    access_t result;
    access_t first;
    access_t during;
    int cut;
    int okay_count;
    int error_count_before;
    bit is_read;
    logic [31:0] value;

    // Core reset alone in mid-traffic, with a write in flight
    load_case("workload", "");
    apply_writes({case_root, "workload/config.hex"}, 1'b0);
    wait_swap_idle("workload configuration");
    cut = -1;
    fork
      play_stimulus();
      begin
        wait_play_index(3000);
        fork
          begin
            axi_write(ADDR_LMS_MU_SHIFT, 32'h5, 4'hF, result);
            check_either(result, 1'b0, 32'h0, "write in flight at the core reset");
            axi_read(ADDR_ID, during);
            check_either(during, 1'b1, BLOCK_ID, "read during the core reset");
          end
          begin
            wait (s_axi_awvalid === 1'b1);
            repeat (3) @(negedge clk);
            cut = int'(core_cycle - window_base);
            assert_core_reset();
            hold_core_reset(16);
          end
        join
        access_now = 1'b1;
        axi_write(ADDR_LMS_DELAY, 32'h33, 4'hF, first);
        check_either(first, 1'b0, 32'h0, "write in the first cycle after the core reset");
        wait_bridge_ready("after the core reset in mid-traffic");
        read_expect(ADDR_LMS_DELAY, (first.resp === OKAY) ? 32'h33 : 32'h0, OKAY,
                    $sformatf("LMS_DELAY after a write answered %s in the first cycle", response_name(first.resp)));
        note($sformatf("core reset in mid-traffic: write in flight %s, read during reset %s, first write after %s",
                       response_name(result.resp), response_name(during.resp), response_name(first.resp)));
        write_register(ADDR_LMS_DELAY, 32'h0);
        check_reset_values("after the core reset in mid-traffic");
      end
    join
    check_commands("workload up to the core reset", cut);

    // Output after the reset is bit-exact with the table kept, while the AXI domain is reset twice
    apply_writes({case_root, "workload/config.hex"}, 1'b1);
    wait_swap_idle("configuration after the core reset");
    fork
      play_stimulus();
      begin
        wait_play_index(2500);
        fork
          axi_read(ADDR_SLEW_UP, result);
          begin
            wait (s_axi_arvalid === 1'b1);
            repeat (2) @(negedge axi_clk);
            axi_reset(8);
          end
        join
        access_now = 1'b1;
        read_expect(ADDR_ID, BLOCK_ID, OKAY, "read in the first cycle after an AXI reset that cut a read");

        wait_play_index(6000);
        fork
          axi_write(ADDR_LMS_GAIN, 32'h0123, 4'hF, result);
          begin
            wait (s_axi_awvalid === 1'b1);
            axi_reset(8);
          end
        join
        read_register(ADDR_LMS_GAIN, value);
        if (value !== 32'h0123 && value !== 32'h0800)
          fail($sformatf("LMS_GAIN %s after an AXI reset cut its write, expected the old or the new value",
                         hex32(value)));
        axi_reset(8);
        access_now = 1'b1;
        write_expect(ADDR_LMS_GAIN, 32'h0456, OKAY, "write in the first cycle after an AXI reset");
        read_expect(ADDR_LMS_GAIN, 32'h0456, OKAY, "LMS_GAIN after the first write after an AXI reset");
      end
    join
    check_commands("workload after the core reset, across AXI resets", -1);

    // Minimum lengths: the AXI reset alone keeps the core's state and restores irq
    leave_reset_values();
    axi_reset(8);
    access_now = 1'b1;
    read_expect(ADDR_CTRL, 32'h2, OKAY, "CTRL read in the first cycle after the AXI reset alone");
    read_expect(ADDR_SLEW_UP, 32'h10, OKAY, "SLEW_UP after the AXI reset alone");
    read_expect(ADDR_STATUS, 32'h1, OKAY, "STATUS after the AXI reset alone");
    check_irq(1'b1, "after the AXI reset alone");

    // The core reset alone
    core_reset(16);
    access_now = 1'b1;
    axi_read(ADDR_ID, first);
    check_either(first, 1'b1, BLOCK_ID, "read in the first cycle after the core reset alone");
    wait_bridge_ready("after the core reset alone");
    check_reset_values("after the core reset alone");
    check_irq(1'b0, "after the core reset alone");

    // Both together
    leave_reset_values();
    reset_both(16, 8);
    access_now = 1'b1;
    axi_read(ADDR_ID, first);
    check_either(first, 1'b1, BLOCK_ID, "read in the first cycle after both resets");
    wait_bridge_ready("after both resets");
    check_reset_values("after both resets");
    check_irq(1'b0, "after both resets");

    // Both together with a write in flight
    fork
      axi_write(ADDR_SLEW_DOWN, 32'h77, 4'hF, result);
      begin
        wait (s_axi_awvalid === 1'b1);
        repeat (5) @(negedge clk);
        reset_both(16, 8);
      end
    join
    access_now = 1'b1;
    wait_bridge_ready("after both resets cut a write");
    check_reset_values("after both resets cut a write");

    // A long core reset: every access answered SLVERR at once and nothing written
    leave_reset_values();
    @(negedge clk);
    assert_core_reset();
    fork
      hold_core_reset(200);
      begin
        repeat (16) @(negedge axi_clk);
        axi_write(ADDR_SLEW_DOWN, 32'h22, 4'hF, result);
        if (!result.answered || result.resp !== SLVERR || result.latency > 4)
          fail($sformatf("write during the core reset: %s after %0d cycles, expected SLVERR at once",
                         response_name(result.resp), result.latency));
        axi_read(ADDR_ID, result);
        if (!result.answered || result.resp !== SLVERR || result.latency > 4 || result.data !== 32'h0)
          fail($sformatf("read during the core reset: %s with %s after %0d cycles, expected SLVERR at once",
                         response_name(result.resp), hex32(result.data), result.latency));
        write_expect(ADDR_COMMAND, COMMAND_SWAP, SLVERR, "COMMAND during the core reset");
        write_expect(ADDR_TABLE, 32'h0, SLVERR, "TABLE write during the core reset");
      end
    join
    wait_bridge_ready("after the long core reset");
    check_reset_values("after the long core reset with accesses");

    // Core reset swept across a whole handshake, one core cycle at a time
    okay_count = 0;
    error_count_before = error_count;
    for (int offset = 0; offset < 48; offset++) begin
      is_read = (offset % 2 == 1);
      if (is_read)
        write_register(ADDR_LMS_GAIN, 32'h0ABC);
      fork
        begin
          if (is_read)
            axi_read(ADDR_LMS_GAIN, result);
          else
            axi_write(ADDR_SLEW_UP, 32'h1000 + offset, 4'hF, result);
        end
        begin
          wait (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1);
          repeat (offset) @(negedge clk);
          core_reset(16);
        end
      join
      check_either(result, is_read, 32'h0ABC, $sformatf("%s with a core reset %0d core cycles after its valid",
                                                         access_name(is_read), offset));
      if (result.resp === OKAY)
        okay_count++;
      access_now = 1'b1;
      wait_bridge_ready($sformatf("after the core reset at offset %0d", offset));
      read_expect(ADDR_SLEW_UP, 32'hFFFF, OKAY, $sformatf("SLEW_UP after the core reset at offset %0d", offset));
      read_expect(ADDR_LMS_GAIN, 32'h0800, OKAY, $sformatf("LMS_GAIN after the core reset at offset %0d", offset));
      if (error_count > error_count_before + 10)
        break;
    end
    note($sformatf("core reset sweep: %0d of 48 accesses answered OKAY, the rest SLVERR", okay_count));

    // AXI reset swept across a whole handshake, one AXI cycle at a time
    okay_count = 0;
    error_count_before = error_count;
    for (int offset = 0; offset < 24; offset++) begin
      is_read = (offset % 2 == 1);
      write_register(ADDR_LMS_DELAY, 32'(offset));
      write_register(ADDR_SLEW_DOWN, 32'h0555 + offset);
      fork
        begin
          if (is_read)
            axi_read(ADDR_SLEW_DOWN, result);
          else
            axi_write(ADDR_LMS_DELAY, 32'h80 + offset, 4'hF, result);
        end
        begin
          wait (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1);
          repeat (offset) @(negedge axi_clk);
          axi_reset(8);
        end
      join
      access_now = 1'b1;
      read_expect(ADDR_ID, BLOCK_ID, OKAY, $sformatf("read in the first cycle after the AXI reset at offset %0d",
                                                      offset));
      if (result.answered) begin
        okay_count++;
        check_either(result, is_read, 32'h0555 + offset, $sformatf("access answered before the AXI reset at offset %0d",
                                                                   offset));
      end
      read_register(ADDR_LMS_DELAY, value);
      if (!is_read && result.answered && result.resp === OKAY && value !== 32'h80 + offset)
        fail($sformatf("LMS_DELAY %s after its write was answered OKAY before the AXI reset", hex32(value)));
      else if (!is_read && value !== 32'(offset) && value !== 32'h80 + offset)
        fail($sformatf("LMS_DELAY %s after an AXI reset at offset %0d cut its write", hex32(value), offset));
      write_register(ADDR_LMS_DELAY, 32'h3C);
      read_expect(ADDR_LMS_DELAY, 32'h3C, OKAY, $sformatf("write and read after the AXI reset at offset %0d", offset));
      read_expect(ADDR_SLEW_DOWN, 32'h0555 + offset, OKAY, $sformatf("SLEW_DOWN after the AXI reset at offset %0d",
                                                                     offset));
      if (error_count > error_count_before + 10)
        break;
    end
    note($sformatf("AXI reset sweep: %0d of 24 accesses answered before the reset", okay_count));

    read_across_core_reset();
    access_as_core_reset_falls();
    sense_across_core_reset();
  endtask

  // ID READ ACROSS A CORE RESET
  // Edges are the rising edges of axi_clk counted from the release of the core's reset synchronizer. The bridge sees
  // the core out of reset by edge 3, so a read waiting there must be taken by edge 5, as in an idle bridge, and one
  // presented later must be answered OKAY. ID keeps its value through a core reset, and the read before leaves
  // SLEW_UP's value in the read path, so a response taken from stale or reset data shows.
  localparam int BRIDGE_SEES_CORE_EDGE = 3;

  task automatic read_after_core_release(input int present_edge, input string what);
    access_t result;
    int edge_count;
    int handshake_edge;
    int limit_edge;

    repeat (2) @(posedge clk);
    repeat (present_edge) @(posedge axi_clk);
    @(negedge axi_clk);
    edge_count = present_edge;
    handshake_edge = 0;
    access_now = 1'b1;
    fork
      axi_read(ADDR_ID, result);
      while (handshake_edge == 0 && edge_count < AXI_LIMIT) begin
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
          handshake_edge = edge_count + 1;
        @(negedge axi_clk);
        edge_count++;
      end
    join
    check_either(result, 1'b1, BLOCK_ID, what);
    if (present_edge >= BRIDGE_SEES_CORE_EDGE && result.resp !== OKAY)
      fail($sformatf("%s: %s for a read presented after edge %0d", what, response_name(result.resp), present_edge));
    limit_edge = ((present_edge > BRIDGE_SEES_CORE_EDGE) ? present_edge : BRIDGE_SEES_CORE_EDGE) + 2;
    if (handshake_edge == 0 || handshake_edge > limit_edge)
      fail($sformatf("%s: read presented after edge %0d taken at edge %0d, expected by edge %0d", what, present_edge,
                     handshake_edge, limit_edge));
  endtask

  task automatic read_across_core_reset();
    access_t result;
    int okay_count;
    int error_count_before;
    longint release_cycle;

    okay_count = 0;
    error_count_before = error_count;
    for (int offset = 0; offset < 40; offset++) begin
      read_expect(ADDR_SLEW_UP, 32'hFFFF, OKAY, $sformatf("SLEW_UP before the ID read at offset %0d", offset));
      fork
        axi_read(ADDR_ID, result);
        begin
          wait (s_axi_arvalid === 1'b1);
          repeat (offset) @(negedge clk);
          core_reset(16);
          release_cycle = core_cycle;
        end
      join
      check_either(result, 1'b1, BLOCK_ID, $sformatf("ID read with a core reset %0d core cycles after its valid",
                                                     offset));
      if (core_cycle != release_cycle)
        fail($sformatf("ID read at offset %0d still open when the core reset ended", offset));
      if (result.resp === OKAY)
        okay_count++;
      read_after_core_release(offset % 4 + 1, $sformatf("ID read after the core reset at offset %0d", offset));
      access_now = 1'b1;
      wait_bridge_ready($sformatf("after the core reset at offset %0d of an ID read", offset));
      if (error_count > error_count_before + 10)
        break;
    end
    note($sformatf("ID read sweep: %0d of 40 reads answered OKAY, the rest SLVERR", okay_count));
    if (okay_count == 0 || okay_count == 40)
      fail("the ID read sweep did not reach both sides of the core reset");
  endtask

  // ACCESSES AFTER A CORE RESET
  // Six accesses back to back, from the first cycle after rst_n rises or from a given axi_clk edge after the core's
  // reset synchronizer releases. One presented before the bridge can see the core out of reset may be refused at
  // once, and every later one must be answered OKAY with its data.
  localparam int RECOVERY_ACCESSES = 6;

  task automatic accesses_after_core_release(input int start_edge, input string what);
    access_t result [RECOVERY_ACCESSES];
    longint present [RECOVERY_ACCESSES];
    bit is_read;
    bit delay_written;
    bit slew_written;
    logic [31:0] expected;
    longint edge_count;

    if (start_edge >= 0) begin
      wait (core_released);
      while (axi_cycle < core_release_edge + start_edge)
        @(negedge axi_clk);
    end
    for (int n = 0; n < RECOVERY_ACCESSES; n++) begin
      present[n] = axi_cycle;
      access_now = 1'b1;
      case (n)
        1: axi_write(ADDR_LMS_DELAY, 32'h5A, 4'hF, result[n]);
        2: axi_read(ADDR_LMS_DELAY, result[n]);
        3: axi_write(ADDR_SLEW_UP, 32'h0777, 4'hF, result[n]);
        4: axi_read(ADDR_SLEW_UP, result[n]);
        default: axi_read(ADDR_ID, result[n]);
      endcase
    end

    // Judged once the release is known
    wait (core_released);
    delay_written = 1'b0;
    slew_written = 1'b0;
    for (int n = 0; n < RECOVERY_ACCESSES; n++) begin
      is_read = !(n == 1 || n == 3);
      case (n)
        2: expected = delay_written ? 32'h5A : 32'h0;
        4: expected = slew_written ? 32'h0777 : 32'hFFFF;
        default: expected = BLOCK_ID;
      endcase
      edge_count = present[n] - core_release_edge;
      check_either(result[n], is_read, expected, $sformatf("%s: access %0d presented after edge %0d", what, n,
                                                           edge_count));
      if (edge_count >= BRIDGE_SEES_CORE_EDGE && result[n].resp !== OKAY)
        fail($sformatf("%s: access %0d presented after edge %0d answered %s, expected OKAY", what, n, edge_count,
                       response_name(result[n].resp)));
      else if (result[n].resp === SLVERR && result[n].latency > 4)
        fail($sformatf("%s: access %0d refused after %0d axi_clk cycles, expected at once", what, n,
                       result[n].latency));
      if (n == 1)
        delay_written = (result[n].resp === OKAY);
      if (n == 3)
        slew_written = (result[n].resp === OKAY);
    end
    note($sformatf("%s: first access presented after edge %0d answered %s", what, present[0] - core_release_edge,
                   response_name(result[0].resp)));
    write_register(ADDR_LMS_DELAY, 32'h0);
    write_register(ADDR_SLEW_UP, 32'hFFFF);
  endtask

  // ACCESS AS THE CORE RESET FALLS
  // With the bridge idle, the access comes from the fall of rst_n to six axi_clk cycles after it, one clk cycle at
  // a time. The bridge may raise its request before it sees the core reset, and the core, in reset by then, never
  // answers it. It must end with SLVERR as soon as the bridge sees the reset, and a write must not be performed.
  task automatic access_as_core_reset_falls();
    access_t result;
    logic [15:0] address;
    logic [31:0] value;
    bit is_read;

    for (int offset = 0; offset <= 12; offset++) begin
      is_read = ((offset / 2) % 2 == 1);
      address = ADDR_TABLE + 16'(4 * (100 + offset));
      write_register(address, 32'h0F0F_0000 + offset);
      repeat (10) @(negedge axi_clk);
      @(negedge clk);
      assert_core_reset();
      fork
        hold_core_reset(16);
        begin
          repeat (offset) @(negedge clk);
          access_now = 1'b1;
          if (is_read)
            axi_read(address, result);
          else
            axi_write(address, 32'h7777_0000 + offset, 4'hF, result);
        end
      join
      if (!result.answered || result.resp !== SLVERR)
        fail($sformatf("%s presented %0d clk cycles after rst_n fell: %s, expected SLVERR", access_name(is_read),
                       offset, result.answered ? response_name(result.resp) : "no response"));
      else if (result.latency > 8)
        fail($sformatf("%s presented %0d clk cycles after rst_n fell: SLVERR only after %0d axi_clk cycles",
                       access_name(is_read), offset, result.latency));
      else if (is_read && result.data !== 32'h0)
        fail($sformatf("read presented %0d clk cycles after rst_n fell: SLVERR with data %s", offset,
                       hex32(result.data)));
      accesses_after_core_release(-1, $sformatf("after a core reset met an access at offset %0d", offset));
      read_register(address, value);
      if (value !== 32'h0F0F_0000 + offset)
        fail($sformatf("TABLE word %s after a write presented %0d clk cycles after rst_n fell, expected %s",
                       hex32(value), offset, hex32(32'h0F0F_0000 + offset)));
    end
  endtask

  // SENSE REGISTER ACROSS A CORE RESET
  // Rising edges of clk are counted from the fall of rst_n. Edges 17 and 18 are the first two at which rst_n is high
  // again, where a sense_valid still does not count. The first three edges are left out, because the entry edge of
  // the sense register's reset is not specified.
  localparam logic [11:0] SENSE_BEFORE_RESET = 12'h123;
  localparam logic [11:0] SENSE_UNDER_RESET = 12'hABC;

  function automatic bit sense_under_reset_edge(input int count);
    return count inside {[5:8], [12:18]};
  endfunction

  task automatic sense_across_core_reset();
    logic [31:0] value;
    logic [15:0] lane;
    bit reached;
    int slots;
    int wrong;

    // One sample before the reset
    @(negedge clk);
    sense_valid = 1'b1;
    sense_data = SENSE_BEFORE_RESET;
    @(negedge clk);
    sense_valid = 1'b0;
    repeat (8) @(negedge clk);

    // Samples under the reset, up to its last cycle, and new data held after it
    fork
      core_reset(16);
      begin
        wait (rst_n === 1'b0);
        sense_data = SENSE_UNDER_RESET;
        for (int count = 1; count <= 18; count++) begin
          @(posedge clk);
          @(negedge clk);
          sense_valid = sense_under_reset_edge(count + 1);
        end
      end
    join
    access_now = 1'b1;
    wait_bridge_ready("after the core reset with sense samples");

    // Capture of a short burst with no sense sample
    for (int a = 0; a < 256; a++)
      write_register(ADDR_TABLE + 16'(4 * a), {16'h0100, 8'(a), 8'h00});
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START);
    read_expect(ADDR_STATUS, 32'h1, OKAY, "STATUS after CAPTURE_START with no sense sample since the reset");
    make_burst(40, MAX_CYCLES, 0, 1'b0);
    play_stimulus();
    check_commands("burst for the capture after sense samples under the core reset", -1);
    wait_status(STATUS_CAPTURE_BUSY, 1'b0, 2000, "capture after sense samples under the core reset", reached);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("CAPTURE_DONE not set after the capture (IRQ_STATUS %s)", hex32(value)));
    read_register(ADDR_CAPTURE_COUNT, value);
    slots = int'(value[12:0]);
    if (slots != 2 * accepted_count)
      fail($sformatf("CAPTURE_COUNT %0d after a burst of %0d samples, expected %0d", slots, accepted_count,
                     2 * accepted_count));
    if (slots == 0) begin
      fail("no slot captured, so the sense register is not judged");
      return;
    end

    // Every slot holds the sample from before the reset, and none is new
    wrong = 0;
    for (int slot = 0; slot < slots; slot += 2) begin
      read_register(ADDR_CAPTURE_SENSE + 16'(8 * (slot / 4) + 4 * ((slot / 2) % 2)), value);
      for (int half = 0; half < 2 && slot + half < slots; half++) begin
        lane = value[16 * half +: 16];
        if (lane[12:0] !== {1'b0, SENSE_BEFORE_RESET}) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("sense slot %0d holds 0x%03h with new %b, expected 0x%03h from before the core reset%s",
                           slot + half, lane[11:0], lane[12], SENSE_BEFORE_RESET,
                           (lane[11:0] === SENSE_UNDER_RESET) ? ", so a sample under the reset was taken" : ", new 0"));
        end
      end
    end
    if (wrong > 3)
      fail($sformatf("%0d of %0d sense slots wrong in all", wrong, slots));
    note($sformatf("sense register across a core reset: %0d slots captured, %0d wrong", slots, wrong));
    write_register(ADDR_CTRL, 32'h0);
  endtask

  // WATCHDOG TEST
  task automatic stop_core_clock();
    @(negedge clk);
    core_clock_on = 1'b0;
  endtask

  task automatic expect_timeout(input access_t result, input bit is_read, input string what);
    if (!result.answered || result.resp !== SLVERR)
      fail($sformatf("%s: %s, expected SLVERR from the watchdog", what, result.answered ?
                     response_name(result.resp) : "no response"));
    else if (result.latency < 256 || result.latency > 264)
      fail($sformatf("%s: SLVERR after %0d axi_clk cycles, expected 256 and a few for the handshake", what,
                     result.latency));
    else if (is_read && result.data !== 32'h0)
      fail($sformatf("%s: SLVERR with data %s", what, hex32(result.data)));
  endtask

  task automatic expect_at_once(input access_t result, input bit is_read, input string what);
    if (!result.answered || result.resp !== SLVERR || result.latency > 4)
      fail($sformatf("%s: %s after %0d cycles, expected SLVERR at once", what, response_name(result.resp),
                     result.latency));
    else if (is_read && result.data !== 32'h0)
      fail($sformatf("%s: SLVERR with data %s", what, hex32(result.data)));
  endtask

  // CORE RESET UNDER A HELD REQUEST
  // The core clock stops before the access, so its request goes out and is never acknowledged. rst_n falls while
  // the clock is stopped, and the clock restarts under it for the minimum length, which covers the core reset's
  // crossing to the bridge. The access must therefore end with SLVERR before rst_n rises, long before the watchdog,
  // and the core must not perform the dropped write after the reset.
  task automatic core_reset_under_held_request(input bit is_read, input int wait_cycles, input int start_edge);
    access_t result;
    logic [15:0] address;
    logic [31:0] value;
    longint restart_cycle;
    longint answer_cycle;
    bit answered_in_reset;
    string what;

    what = $sformatf("%s held %0d axi_clk cycles before the core reset", access_name(is_read), wait_cycles);
    address = ADDR_TABLE + 16'(4 * wait_cycles);
    write_register(address, 32'h1357_9BDF);
    stop_core_clock();
    answered_in_reset = 1'b0;
    fork
      begin
        if (is_read)
          axi_read(address, result);
        else
          axi_write(address, 32'h2468_ACE0, 4'hF, result);
      end
      begin
        wait (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1);
        wait (s_axi_awvalid === 1'b0 && s_axi_arvalid === 1'b0);
        repeat (wait_cycles) @(negedge axi_clk);
        restart_cycle = axi_cycle;
        assert_core_reset();
        core_clock_on = 1'b1;
        fork
          hold_core_reset(16);
          begin
            while (s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1 && rst_n === 1'b0)
              @(negedge axi_clk);
            answer_cycle = axi_cycle;
            answered_in_reset = (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1);
          end
        join
      end
    join

    if (!result.answered || result.resp !== SLVERR)
      fail($sformatf("%s: %s, expected SLVERR once the bridge sees the core reset", what,
                     result.answered ? response_name(result.resp) : "no response"));
    else if (is_read && result.data !== 32'h0)
      fail($sformatf("%s: SLVERR with data %s", what, hex32(result.data)));
    if (result.answered && result.latency >= 256)
      fail($sformatf("%s: answered after %0d axi_clk cycles, when the watchdog could have expired", what,
                     result.latency));
    if (!answered_in_reset)
      fail($sformatf("%s: no response before rst_n rose", what));
    else
      note($sformatf("%s: SLVERR after %0d axi_clk cycles, %0d after the core clock restarted", what, result.latency,
                     answer_cycle - restart_cycle));

    accesses_after_core_release(start_edge, what);
    read_register(address, value);
    if (value !== 32'h1357_9BDF)
      fail($sformatf("%s: TABLE word %s after the reset, expected %s", what, hex32(value), hex32(32'h1357_9BDF)));
  endtask

  task automatic test_watchdog();
    access_t result;
    int okay_count;
    int error_count_before;
    bit is_read;

    // A write with the core clock stopped
    write_register(ADDR_SLEW_UP, 32'h1111);
    stop_core_clock();
    axi_write(ADDR_SLEW_UP, 32'h0ABC, 4'hF, result);
    expect_timeout(result, 1'b0, "write with the core clock stopped");
    note($sformatf("watchdog ended the write after %0d axi_clk cycles", result.latency));
    axi_read(ADDR_ID, result);
    expect_at_once(result, 1'b1, "read after the timeout");
    axi_write(ADDR_LMS_DELAY, 32'h77, 4'hF, result);
    expect_at_once(result, 1'b0, "write after the timeout");
    repeat (300) @(negedge axi_clk);
    axi_read(ADDR_LMS_GAIN, result);
    expect_at_once(result, 1'b1, "read 300 cycles after the timeout");

    // The clock restarts, the held write is performed and the bridge recovers
    core_clock_on = 1'b1;
    wait_bridge_ready("after the core clock restarted");
    read_expect(ADDR_SLEW_UP, 32'h0ABC, OKAY, "SLEW_UP after the held write was performed");
    read_expect(ADDR_LMS_DELAY, 32'h0, OKAY, "LMS_DELAY after its write was refused during the timeout");
    write_register(ADDR_LMS_DELAY, 32'h21);
    read_expect(ADDR_LMS_DELAY, 32'h21, OKAY, "LMS_DELAY written after the recovery");

    // A read with the core clock stopped
    stop_core_clock();
    axi_read(ADDR_LMS_GAIN, result);
    expect_timeout(result, 1'b1, "read with the core clock stopped");
    core_clock_on = 1'b1;
    wait_bridge_ready("after the core clock restarted for a held read");
    read_expect(ADDR_SLEW_DOWN, 32'hFFFF, OKAY, "first read after the held read was released");

    // The acknowledge arrives around the watchdog's expiry
    okay_count = 0;
    error_count_before = error_count;
    write_register(ADDR_LMS_GAIN, 32'h0ABC);
    for (int step = 0; step < 48; step++) begin
      is_read = (step % 2 == 1);
      stop_core_clock();
      fork
        begin
          if (is_read)
            axi_read(ADDR_LMS_GAIN, result);
          else
            axi_write(ADDR_SLEW_DOWN, 32'h0100 + step, 4'hF, result);
        end
        begin
          wait (s_axi_awvalid === 1'b1 || s_axi_arvalid === 1'b1);
          wait (s_axi_awvalid === 1'b0 && s_axi_arvalid === 1'b0);
          #(real'(2 * 240 + step) * period_ns);
          core_clock_on = 1'b1;
        end
      join
      check_either(result, is_read, 32'h0ABC, $sformatf("%s with the core clock restarted %0d core cycles late",
                                                         access_name(is_read), step));
      if (result.answered && result.resp === OKAY) begin
        okay_count++;
        if (result.latency > 256)
          fail($sformatf("OKAY after %0d axi_clk cycles, past the watchdog", result.latency));
      end else if (result.answered && result.latency < 256) begin
        fail($sformatf("SLVERR after %0d axi_clk cycles, before the watchdog expired", result.latency));
      end
      wait_bridge_ready($sformatf("after the core clock restarted %0d core cycles late", step));
      if (!is_read)
        read_expect(ADDR_SLEW_DOWN, 32'h0100 + step, OKAY, $sformatf("SLEW_DOWN written with a restart %0d late",
                                                                     step));
      read_expect(ADDR_LMS_GAIN, 32'h0ABC, OKAY, "LMS_GAIN read after the recovery");
      if (error_count > error_count_before + 10)
        break;
    end
    note($sformatf("watchdog race sweep: %0d of 48 accesses answered OKAY", okay_count));
    if (okay_count == 0 || okay_count == 48)
      fail("the restart sweep did not reach both sides of the watchdog's expiry");

    // A core reset instead of a restart ends the timeout and drops the held write
    stop_core_clock();
    axi_write(ADDR_SLEW_UP, 32'h0DEF, 4'hF, result);
    expect_timeout(result, 1'b0, "write before the core reset");
    axi_read(ADDR_ID, result);
    expect_at_once(result, 1'b1, "read after the timeout, before the core reset");
    assert_core_reset();
    core_clock_on = 1'b1;
    hold_core_reset(16);
    accesses_after_core_release(-1, "after the core reset ended the timeout");
    check_reset_values("after the core reset ended the timeout");
    write_register(ADDR_SLEW_UP, 32'h2222);
    read_expect(ADDR_SLEW_UP, 32'h2222, OKAY, "SLEW_UP written after the core reset");
    write_register(ADDR_SLEW_UP, 32'hFFFF);

    // A core reset while a request waits for its acknowledge
    core_reset_under_held_request(1'b0, 2, -1);
    core_reset_under_held_request(1'b1, 60, BRIDGE_SEES_CORE_EDGE);
    core_reset_under_held_request(1'b0, 200, BRIDGE_SEES_CORE_EDGE);
    core_reset_under_held_request(1'b1, 240, -1);
  endtask
