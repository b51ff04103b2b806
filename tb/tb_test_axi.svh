  // REGISTER RESET VALUES
  localparam int RW_COUNT = 8;
  localparam logic [15:0] RW_ADDRESS [RW_COUNT] = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_SLEW_UP, ADDR_SLEW_DOWN,
                                                    ADDR_LMS_DELAY, ADDR_LMS_GAIN, ADDR_LMS_MU_SHIFT,
                                                    ADDR_COEF_SHADOW + 16'd4};
  localparam logic [31:0] RW_MASK [RW_COUNT] = '{32'h3, 32'hF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFFFF, 32'h1F,
                                                 32'hFFFF_FFFF};
  localparam logic [31:0] RW_RESET [RW_COUNT] = '{32'h0, 32'h0, 32'hFFFF, 32'hFFFF, 32'h0, 32'h0800, 32'd12, 32'h0};

  localparam int RESET_COUNT = 13;
  localparam logic [15:0] RESET_ADDRESS [RESET_COUNT] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS,
                                                          ADDR_IRQ_ENABLE, ADDR_SLEW_UP, ADDR_SLEW_DOWN,
                                                          ADDR_LMS_DELAY, ADDR_LMS_GAIN, ADDR_LMS_MU_SHIFT,
                                                          ADDR_CAPTURE_COUNT, ADDR_LMS_UPDATES,
                                                          ADDR_LMS_FIRST_SENSE};
  localparam logic [31:0] RESET_VALUE [RESET_COUNT] = '{BLOCK_ID, 32'h0, 32'h0, 32'h0, 32'h0, 32'hFFFF, 32'hFFFF,
                                                        32'h0, 32'h0800, 32'd12, 32'h0, 32'h0, 32'h0};

  // Registers, then both coefficient banks at the identity.
  task automatic check_reset_values(input string what);
    logic [15:0] address;
    logic [31:0] expected;
    for (int n = 0; n < RESET_COUNT + 2 * NCOEF; n++) begin
      if (n < RESET_COUNT) begin
        address = RESET_ADDRESS[n];
        expected = RESET_VALUE[n];
      end else if (n < RESET_COUNT + NCOEF) begin
        address = coefficient_address(ADDR_COEF_ACTIVE, n - RESET_COUNT);
        expected = (n == RESET_COUNT) ? 32'h0001_0000 : 32'h0;
      end else begin
        address = coefficient_address(ADDR_COEF_SHADOW, n - RESET_COUNT - NCOEF);
        expected = (n == RESET_COUNT + NCOEF) ? 32'h4000_0000 : 32'h0;
      end
      read_expect(address, expected, OKAY, $sformatf("%s: reset value at 0x%04h", what, address));
    end
  endtask

  // SAME-CYCLE ACCESSES
  task automatic write_and_read_together(input logic [15:0] write_address, input logic [31:0] data,
                                         input logic [15:0] read_address, input logic [31:0] expected,
                                         input string what);
    access_t write_result;
    access_t read_result;
    longint write_done;
    longint read_done;
    fork
      begin
        axi_write(write_address, data, 4'hF, write_result);
        write_done = axi_cycle;
      end
      begin
        axi_read(read_address, read_result);
        read_done = axi_cycle;
      end
    join
    if (!write_result.answered || write_result.resp !== OKAY)
      fail($sformatf("%s: write answered %s", what, response_name(write_result.resp)));
    if (!read_result.answered || read_result.resp !== OKAY)
      fail($sformatf("%s: read answered %s", what, response_name(read_result.resp)));
    else if (read_result.data !== expected)
      fail($sformatf("%s: read returned %s, expected %s (the write is served first)", what,
                     hex32(read_result.data), hex32(expected)));
    if (read_done < write_done)
      fail($sformatf("%s: read answered in axi cycle %0d before the write in %0d", what, read_done, write_done));
  endtask

  // PAIRING BY COUNT
  // The bench knows which slots its sense samples flag, so it checks the capture's new flags first and then n0
  // and the update count from them.
  task automatic check_sense_flags(input int slots, input string what);
    logic [31:0] value;
    bit expected;
    int next;
    int wrong;

    compute_pairing(slots);
    next = 0;
    wrong = 0;
    value = '0;
    for (int slot = 0; slot < slots; slot++) begin
      if (slot % 2 == 0)
        read_register(ADDR_CAPTURE_SENSE + 16'(8 * (slot / 4) + 4 * ((slot / 2) % 2)), value);
      expected = (next < flagged_count && flagged_slot[next] == slot);
      if (expected)
        next++;
      if (value[16 * (slot % 2) + 12] !== expected) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: new flag of slot %0d is %b, expected %b", what, slot, value[16 * (slot % 2) + 12],
                         expected));
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d of %0d new flags wrong", what, wrong, slots));
  endtask

  task automatic check_pairing(input int slots, input int delay, input string what);
    logic [31:0] value;
    logic [31:0] expected;

    compute_pairing(slots);
    expected = pairing_register();
    read_register(ADDR_LMS_FIRST_SENSE, value);
    if (value !== expected)
      fail($sformatf("%s: LMS_FIRST_SENSE %s (found %b, n0 %0d), expected %s from %0d sense samples (found %b, n0 %0d)",
                     what, hex32(value), value[16], $signed(value[15:0]), hex32(expected), flagged_count,
                     pairing_found, pairing_first));
    read_expect(ADDR_LMS_UPDATES, 32'(pairing_updates(slots, delay)), OKAY,
                $sformatf("%s: LMS_UPDATES with D = %0d and n0 %0d", what, delay, pairing_first));
    note($sformatf("%s: %0d sense samples in %0d slots, LMS_FIRST_SENSE %s, %0d updates expected", what,
                   flagged_count, slots, hex32(value), pairing_updates(slots, delay)));
  endtask

  // One burst of 40 samples (80 slots) with its sense samples on chosen slots, captured and walked by one pass.
  // The slew limit is open, so no slot is clamped.
  localparam int PAIRING_BURST = 40;

  task automatic run_pairing_case(input int delay, input string what);
    logic [31:0] shadow_before [NCOEF];
    bit reached;
    int slots;

    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START);
    play_stimulus();
    check_commands({what, ": burst"}, -1);
    wait_status(STATUS_CAPTURE_BUSY, 1'b0, 1000, {what, ": capture"}, reached);
    slots = 2 * accepted_count;
    read_expect(ADDR_CAPTURE_COUNT, slots, OKAY, {what, ": CAPTURE_COUNT"});
    check_sense_flags(slots, what);
    for (int index = 0; index < NCOEF; index++)
      read_register(coefficient_address(ADDR_COEF_SHADOW, index), shadow_before[index]);

    write_register(ADDR_LMS_DELAY, 32'(delay));
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    wait_status(STATUS_LMS_BUSY, 1'b0, 12 * slots + 64 + 400, {what, ": LMS pass"}, reached);
    read_expect(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE | IRQ_LMS_DONE, OKAY, {what, ": IRQ_STATUS after the pass"});
    check_pairing(slots, delay, what);
    if (!pairing_found)
      for (int index = 0; index < NCOEF; index++)
        read_expect(coefficient_address(ADDR_COEF_SHADOW, index), shadow_before[index], OKAY,
                    $sformatf("%s: COEF_SHADOW c(%0d,%0d) after a pass with no n0", what, index / TAPS + 1,
                              index % TAPS));
    write_register(ADDR_LMS_DELAY, 32'h0);
  endtask

  task automatic pairing_cases();
    write_register(ADDR_CTRL, 32'h1);

    // 15 and 16 samples, with one more just after the capture's last slot
    for (int count = 15; count <= PAIRING_SAMPLES; count++) begin
      make_burst(PAIRING_BURST, MAX_CYCLES, 0, 1'b0);
      for (int k = 0; k < count; k++)
        sense_on_slot(2 + 4 * k + ((k % 3 == 1) ? 1 : 0), 12'(12'h500 + 37 * k));
      sense_at_cycle(slot_cycle(2 * accepted_count - 1), 12'h7FF);
      run_pairing_case(1, $sformatf("capture with %0d sense samples", count));
    end

    // The first sample a slot late against the next ones, and a slot early from the seventeenth on. n0 is the
    // lowest over the first 16, so it is a_1 - 4 = 12 and neither a_0 nor the later drift moves it.
    make_burst(PAIRING_BURST, MAX_CYCLES, 0, 1'b0);
    sense_on_slot(13, 12'h321);
    for (int k = 1; k < 18; k++)
      sense_on_slot(12 + 4 * k - ((k >= PAIRING_SAMPLES) ? 1 : 0), 12'(12'h600 + 53 * k));
    run_pairing_case(4, "capture whose first sense sample is a slot late");
    if (pairing_register() !== 32'h0001_000C)
      fail($sformatf("bench: sense placement gives n0 %0d, intended 12", pairing_first));
    write_register(ADDR_CTRL, 32'h0);
  endtask

  // AXI TEST
  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] second;
    logic [31:0] table_data [256];
    logic [31:0] shadow [NCOEF];
    logic [31:0] irq_status;
    access_t result;
    bit reached;
    int slots;
    logic [15:0] address;
    logic [15:0] unmapped [24];

    // Reset values and access types
    check_reset_values("after reset");
    read_expect(ADDR_COMMAND, 32'h0, SLVERR, "COMMAND read");
    for (int r = 0; r < RW_COUNT; r++) begin
      write_register(RW_ADDRESS[r], 32'hFFFF_FFFF);
      read_expect(RW_ADDRESS[r], RW_MASK[r], OKAY, $sformatf("0x%04h after writing all ones", RW_ADDRESS[r]));
      write_register(RW_ADDRESS[r], 32'hA5C3_5A3C);
      read_expect(RW_ADDRESS[r], 32'hA5C3_5A3C & RW_MASK[r], OKAY, $sformatf("0x%04h pattern", RW_ADDRESS[r]));
      write_register(RW_ADDRESS[r], 32'h5A3C_A5C3);
      read_expect(RW_ADDRESS[r], 32'h5A3C_A5C3 & RW_MASK[r], OKAY, $sformatf("0x%04h pattern", RW_ADDRESS[r]));
      write_register(RW_ADDRESS[r], RW_RESET[r]);
    end
    read_expect(ADDR_ID, BLOCK_ID, OKAY, "ID read twice");

    // Write strobes
    write_register(ADDR_SLEW_UP, 32'h0000_4321);
    write_strobe_expect(ADDR_SLEW_UP, 32'h1234, 4'b0111, SLVERR, "wstrb 0111");
    write_strobe_expect(ADDR_SLEW_UP, 32'h1234, 4'b0000, SLVERR, "wstrb 0000");
    write_strobe_expect(ADDR_SLEW_UP, 32'h1234, 4'b0011, SLVERR, "wstrb 0011");
    write_strobe_expect(ADDR_SLEW_UP, 32'h1234, 4'b1110, SLVERR, "wstrb 1110");
    write_strobe_expect(ADDR_COMMAND, COMMAND_CAPTURE_START, 4'b0001, SLVERR, "wstrb 0001 on COMMAND");
    read_expect(ADDR_SLEW_UP, 32'h4321, OKAY, "SLEW_UP after refused strobes");
    write_register(ADDR_SLEW_UP, 32'hFFFF);

    // Read-only registers
    write_expect(ADDR_ID, 32'h0, SLVERR, "ID write");
    write_expect(ADDR_STATUS, 32'hF, SLVERR, "STATUS write");
    write_expect(ADDR_CAPTURE_COUNT, 32'h55, SLVERR, "CAPTURE_COUNT write");
    write_expect(ADDR_LMS_UPDATES, 32'h55, SLVERR, "LMS_UPDATES write");
    write_expect(ADDR_LMS_FIRST_SENSE, 32'h1055, SLVERR, "LMS_FIRST_SENSE write");
    for (int index = 0; index < NCOEF; index++)
      write_expect(coefficient_address(ADDR_COEF_ACTIVE, index), 32'h0000_1234, SLVERR, "COEF_ACTIVE write");
    write_expect(ADDR_CAPTURE_ENV, 32'h1234, SLVERR, "CAPTURE_ENV write");
    write_expect(ADDR_CAPTURE_SENSE + 16'h1FFC, 32'h1234, SLVERR, "CAPTURE_SENSE write");

    // Addresses outside the map, unaligned ones and coefficients beyond TAPS
    unmapped = '{16'h0038, 16'h003C, 16'h0040, 16'h0048, 16'h00FC, 16'h0200, 16'h03FC, 16'h0800, 16'h0C00,
                 16'h4000, 16'h7FFC, 16'hC000, 16'hFFFC, 16'h0130, 16'h017C, 16'h01B0, 16'h01FC, 16'h0001,
                 16'h0006, 16'h001A, 16'h0102, 16'h0181, 16'h0403, 16'h8002};
    write_register(ADDR_TABLE, 32'h0123_4567);
    write_register(ADDR_TABLE + 16'h3FC, 32'h89AB_CDEF);
    for (int n = 0; n < 24; n++) begin
      read_expect(unmapped[n], 32'h0, SLVERR, $sformatf("read of unmapped 0x%04h", unmapped[n]));
      write_expect(unmapped[n], 32'hFFFF_FFFF, SLVERR, $sformatf("write of unmapped 0x%04h", unmapped[n]));
    end
    for (int k = 0; k < 3; k++) begin
      for (int m = TAPS; m < 4; m++) begin
        address = ADDR_COEF_ACTIVE + 16'(4 * (4 * k + m));
        read_expect(address, 32'h0, SLVERR, $sformatf("COEF_ACTIVE c(%0d,%0d) beyond TAPS", k + 1, m));
        write_expect(address, 32'h1, SLVERR, $sformatf("COEF_ACTIVE c(%0d,%0d) write beyond TAPS", k + 1, m));
        address = ADDR_COEF_SHADOW + 16'(4 * (4 * k + m));
        read_expect(address, 32'h0, SLVERR, $sformatf("COEF_SHADOW c(%0d,%0d) beyond TAPS", k + 1, m));
        write_expect(address, 32'h1, SLVERR, $sformatf("COEF_SHADOW c(%0d,%0d) write beyond TAPS", k + 1, m));
      end
    end
    check_reset_values("after refused writes");
    read_expect(ADDR_TABLE, 32'h0123_4567, OKAY, "TABLE[0] after refused writes");
    read_expect(ADDR_TABLE + 16'h3FC, 32'h89AB_CDEF, OKAY, "TABLE[255] after refused writes");

    // Shadow bank, swap rounding and saturation, each edge value once at every index
    for (int round = 0; round < 8; round++) begin
      for (int index = 0; index < NCOEF; index++) begin
        case ((index + round) % 8)
          0: shadow[index] = 32'h7FFF_FFFF;
          1: shadow[index] = 32'h8000_0000;
          2: shadow[index] = 32'h0000_2000;
          3: shadow[index] = 32'h0000_1FFF;
          4: shadow[index] = 32'hFFFF_E000;
          5: shadow[index] = 32'hFFFF_DFFF;
          6: shadow[index] = 32'h7FFF_DFFF;
          default: shadow[index] = $urandom;
        endcase
        write_register(coefficient_address(ADDR_COEF_SHADOW, index), shadow[index]);
      end
      for (int index = 0; index < NCOEF; index++)
        read_expect(coefficient_address(ADDR_COEF_SHADOW, index), shadow[index], OKAY, "COEF_SHADOW read back");
      if (round == 0)
        read_expect(ADDR_COEF_ACTIVE, 32'h0001_0000, OKAY, "COEF_ACTIVE before the first swap");
      write_register(ADDR_COMMAND, COMMAND_SWAP);
      wait_swap_idle("swap with the forward path idle");
      read_expect(ADDR_IRQ_STATUS, IRQ_SWAP_DONE, OKAY, "IRQ_STATUS after the swap");
      for (int index = 0; index < NCOEF; index++)
        read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), swap_rounding(shadow[index]), OKAY,
                    $sformatf("COEF_ACTIVE c(%0d,%0d) after swapping %s", index / TAPS + 1, index % TAPS,
                              hex32(shadow[index])));
      read_expect(ADDR_COEF_SHADOW, shadow[0], OKAY, "COEF_SHADOW after the swap");
    end

    // IRQ_STATUS is write-one-to-clear and irq follows IRQ_STATUS and IRQ_ENABLE
    check_irq(1'b0, "SWAP_DONE set but not enabled");
    write_register(ADDR_IRQ_ENABLE, IRQ_SWAP_DONE);
    check_irq(1'b1, "SWAP_DONE set and enabled");
    write_register(ADDR_IRQ_ENABLE, 32'hB);
    check_irq(1'b0, "SWAP_DONE set, other bits enabled");
    write_register(ADDR_IRQ_STATUS, 32'hB);
    read_expect(ADDR_IRQ_STATUS, IRQ_SWAP_DONE, OKAY, "IRQ_STATUS after clearing other bits");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_STATUS, IRQ_SWAP_DONE, OKAY, "IRQ_STATUS after writing 0");
    write_register(ADDR_IRQ_ENABLE, 32'hF);
    check_irq(1'b1, "SWAP_DONE set, all enabled");
    write_register(ADDR_IRQ_STATUS, IRQ_SWAP_DONE);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after clearing SWAP_DONE");
    check_irq(1'b0, "IRQ_STATUS cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // Shaping table
    for (int a = 0; a < 256; a++) begin
      table_data[a] = $urandom;
      write_register(ADDR_TABLE + 16'(4 * a), table_data[a]);
    end
    for (int a = 0; a < 256; a++)
      read_expect(ADDR_TABLE + 16'(4 * a), table_data[a], OKAY, $sformatf("TABLE[%0d] read back", a));
    write_register(ADDR_CTRL, 32'h1);
    write_expect(ADDR_TABLE + 16'd20, 32'h0BAD_0BAD, SLVERR, "TABLE write with the forward path enabled");
    read_expect(ADDR_TABLE + 16'd20, 32'h0, SLVERR, "TABLE read with the forward path enabled");
    write_register(ADDR_CTRL, 32'h0);
    read_expect(ADDR_TABLE + 16'd20, table_data[5], OKAY, "TABLE[5] after the refused write");

    // A read and a write in the same cycle
    write_and_read_together(ADDR_SLEW_DOWN, 32'h1357, ADDR_SLEW_DOWN, 32'h1357, "read and write of SLEW_DOWN together");
    write_and_read_together(ADDR_LMS_DELAY, 32'h42, ADDR_ID, BLOCK_ID, "write LMS_DELAY, read ID together");
    write_and_read_together(ADDR_LMS_MU_SHIFT, 32'h7, ADDR_LMS_DELAY, 32'h42, "write MU, read LMS_DELAY together");
    read_expect(ADDR_LMS_MU_SHIFT, 32'h7, OKAY, "LMS_MU_SHIFT after the joint access");
    write_register(ADDR_SLEW_DOWN, 32'hFFFF);
    write_register(ADDR_LMS_DELAY, 32'h0);
    write_register(ADDR_LMS_MU_SHIFT, 32'd12);

    // Address and data arriving in different cycles
    write_data_lag = 3;
    write_expect(ADDR_LMS_DELAY, 32'h17, OKAY, "write with wvalid 3 cycles after awvalid");
    write_data_lag = -3;
    write_expect(ADDR_LMS_GAIN, 32'h0234, OKAY, "write with wvalid 3 cycles before awvalid");
    write_data_lag = 0;
    read_expect(ADDR_LMS_DELAY, 32'h17, OKAY, "LMS_DELAY written with a late wvalid");
    read_expect(ADDR_LMS_GAIN, 32'h0234, OKAY, "LMS_GAIN written with a late awvalid");
    axi_read(ADDR_LMS_GAIN, result);
    note($sformatf("a register read takes %0d axi_clk cycles from its address to its data", result.latency));
    write_register(ADDR_LMS_DELAY, 32'h0);
    write_register(ADDR_LMS_GAIN, 32'h0800);

    // Responses held while the master is not ready
    response_stall = 5;
    write_expect(ADDR_LMS_GAIN, 32'h0321, OKAY, "write with bready held low");
    read_expect(ADDR_LMS_GAIN, 32'h0321, OKAY, "read with rready held low");
    read_expect(ADDR_COMMAND, 32'h0, SLVERR, "SLVERR read with rready held low");
    response_stall = 0;
    write_register(ADDR_LMS_GAIN, 32'h0800);

    // Capture window and start rules
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START | COMMAND_LMS_START);
    read_register(ADDR_STATUS, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("CAPTURE_START with LMS_START: STATUS %s, expected the capture alone busy", hex32(value)));
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    read_register(ADDR_STATUS, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("LMS_START while capturing: STATUS %s, expected it ignored", hex32(value)));
    read_expect(ADDR_CAPTURE_ENV, 32'h0, SLVERR, "CAPTURE_ENV read while the capture is busy");
    read_expect(ADDR_CAPTURE_SENSE + 16'd4, 32'h0, SLVERR, "CAPTURE_SENSE read while the capture is busy");
    read_expect(ADDR_COEF_SHADOW, shadow[0], OKAY, "COEF_SHADOW read while the LMS is idle");

    make_burst(400, 0, -1, 1'b0);
    fork
      play_stimulus();
      begin
        wait_play_index(200);
        read_register(ADDR_STATUS, value);
        if (value[STATUS_PIPELINE_VALID] !== 1'b1 || value[STATUS_CAPTURE_BUSY] !== 1'b1)
          fail($sformatf("STATUS %s during a burst, expected capture busy and pipeline valid", hex32(value)));
        read_expect(ADDR_TABLE, 32'h0, SLVERR, "TABLE read during a burst");
      end
    join
    check_commands("burst for the capture", -1);
    wait_status(STATUS_CAPTURE_BUSY, 1'b0, 1000, "capture end at the burst end", reached);
    slots = 2 * accepted_count;
    read_expect(ADDR_CAPTURE_COUNT, slots, OKAY, "CAPTURE_COUNT after a burst of 400 samples");
    read_expect(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE, OKAY, "IRQ_STATUS after the capture");
    read_register(ADDR_CAPTURE_ENV + 16'd40, value);
    read_expect(ADDR_CAPTURE_ENV + 16'd40, value, OKAY, "capture word read twice");
    read_register(ADDR_CAPTURE_SENSE + 16'd44, value);
    read_expect(ADDR_CAPTURE_SENSE + 16'd44, value, OKAY, "capture word read twice");

    // LMS pass: shadow and capture windows closed, swap held pending
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    read_register(ADDR_STATUS, value);
    if (value[STATUS_LMS_BUSY] !== 1'b1)
      fail($sformatf("LMS_START: STATUS %s, expected the LMS busy", hex32(value)));
    read_expect(ADDR_COEF_SHADOW, 32'h0, SLVERR, "COEF_SHADOW read while the LMS is busy");
    write_expect(ADDR_COEF_SHADOW, 32'h1234, SLVERR, "COEF_SHADOW write while the LMS is busy");
    read_expect(ADDR_CAPTURE_ENV, 32'h0, SLVERR, "CAPTURE_ENV read while the LMS is busy");
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START);
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    read_register(ADDR_STATUS, value);
    if (value[2:0] !== 3'b110)
      fail($sformatf("during the LMS pass: STATUS %s, expected LMS busy, swap pending, no capture", hex32(value)));
    read_expect(ADDR_COEF_ACTIVE, swap_rounding(shadow[0]), OKAY, "COEF_ACTIVE read while the LMS is busy");
    wait_status(STATUS_LMS_BUSY, 1'b0, 12 * slots + 64 + 400, "LMS pass", reached);
    wait_swap_idle("swap after the LMS pass");
    read_expect(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE | IRQ_LMS_DONE | IRQ_SWAP_DONE, OKAY, "IRQ_STATUS after the pass");
    for (int index = 0; index < NCOEF; index++) begin
      read_register(coefficient_address(ADDR_COEF_SHADOW, index), shadow[index]);
      read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), swap_rounding(shadow[index]), OKAY,
                  $sformatf("COEF_ACTIVE c(%0d,%0d) after the pending swap", index / TAPS + 1, index % TAPS));
    end
    check_sense_flags(slots, "capture of a burst of 400 samples");
    check_pairing(slots, 0, "LMS pass over a burst of 400 samples");
    read_expect(ADDR_CAPTURE_COUNT, slots, OKAY, "CAPTURE_COUNT after the pass");

    // Automatic swap at the end of a pass
    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_CTRL, 32'h3);
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    wait_status(STATUS_LMS_BUSY, 1'b0, 12 * slots + 64 + 400, "second LMS pass", reached);
    check_pairing(slots, 0, "second LMS pass over the same capture");
    wait_swap_idle("automatic swap");
    read_expect(ADDR_IRQ_STATUS, IRQ_LMS_DONE | IRQ_SWAP_DONE, OKAY, "IRQ_STATUS after a pass with AUTO_SWAP");
    for (int index = 0; index < NCOEF; index++) begin
      read_register(coefficient_address(ADDR_COEF_SHADOW, index), shadow[index]);
      read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), swap_rounding(shadow[index]), OKAY,
                  $sformatf("COEF_ACTIVE c(%0d,%0d) after the automatic swap", index / TAPS + 1, index % TAPS));
    end

    // Error and shadow saturation, with the first sense sample late in the capture
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_COMMAND, COMMAND_CAPTURE_START);
    make_burst(300, 40, 4095, 1'b1);
    play_stimulus();
    check_commands("burst with a late sense stream", -1);
    wait_status(STATUS_CAPTURE_BUSY, 1'b0, 1000, "capture of the late sense stream", reached);
    slots = 2 * accepted_count;
    read_expect(ADDR_CAPTURE_COUNT, slots, OKAY, "CAPTURE_COUNT with a late sense stream");
    write_register(ADDR_LMS_GAIN, 32'h0);
    write_register(ADDR_LMS_MU_SHIFT, 32'h0);
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    wait_status(STATUS_LMS_BUSY, 1'b0, 12 * slots + 64 + 400, "LMS pass with the sense gain 0", reached);
    check_sense_flags(slots, "capture of a late sense stream");
    check_pairing(slots, 0, "LMS pass over a late sense stream");
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_SHADOW, index), 32'h7FFF_FFFF, OKAY,
                  $sformatf("COEF_SHADOW c(%0d,%0d) after a pass of positive errors", index / TAPS + 1, index % TAPS));
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    wait_swap_idle("swap of the largest shadow value");
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), 32'h0001_FFFF, OKAY,
                  $sformatf("COEF_ACTIVE c(%0d,%0d) after swapping the largest shadow value", index / TAPS + 1,
                            index % TAPS));
    write_register(ADDR_LMS_GAIN, 32'hFFFF);
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    wait_status(STATUS_LMS_BUSY, 1'b0, 12 * slots + 64 + 400, "LMS pass with the largest sense gain", reached);
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_SHADOW, index), 32'h8000_0000, OKAY,
                  $sformatf("COEF_SHADOW c(%0d,%0d) after a pass of saturated errors", index / TAPS + 1, index % TAPS));
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    wait_swap_idle("swap of the saturated shadow bank");
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), 32'hFFFE_0000, OKAY,
                  $sformatf("COEF_ACTIVE c(%0d,%0d) after swapping the most negative shadow value", index / TAPS + 1,
                            index % TAPS));
    write_register(ADDR_LMS_GAIN, 32'h0800);
    write_register(ADDR_LMS_MU_SHIFT, 32'd12);
    write_register(ADDR_IRQ_STATUS, 32'hF);
    write_register(ADDR_CTRL, 32'h3);
    write_register(ADDR_COMMAND, COMMAND_LMS_START);
    wait_status(STATUS_LMS_BUSY, 1'b0, 12 * slots + 64 + 400, "third LMS pass", reached);
    wait_swap_idle("automatic swap after the third pass");

    // A dropped sample, then irq for every enable pattern
    write_register(ADDR_CTRL, 32'h1);
    stimulus_length = 12;
    for (int k = 0; k < 12; k++)
      stimulus_word[k] = 65'h0;
    stimulus_word[0] = {1'b0, 64'h8000_0000_2000_1000};
    stimulus_word[1] = {1'b0, 64'h8000_0000_2000_1000};
    stimulus_word[3] = {1'b0, 64'h8000_0000_3000_0800};
    compute_accepted();
    commands_known = 1'b0;
    play_stimulus();
    check_commands("burst with a dropped sample", -1);
    read_register(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[3:0] !== 4'b1110)
      fail($sformatf("IRQ_STATUS %s, expected LMS_DONE, SWAP_DONE and SPACING_ERROR", hex32(irq_status)));
    for (int mask = 0; mask < 16; mask++) begin
      write_register(ADDR_IRQ_ENABLE, 32'(mask));
      check_irq(|(irq_status[3:0] & 4'(mask)), $sformatf("IRQ_ENABLE %0h with IRQ_STATUS %0h", mask, irq_status[3:0]));
    end
    write_register(ADDR_IRQ_STATUS, 32'hF);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY, "IRQ_STATUS after clearing all");
    check_irq(1'b0, "all cleared");

    // FWD_ENABLE cleared in a burst: the table stays closed while samples are still in the pipeline
    make_burst(200, 0, -1, 1'b0);
    fork
      play_stimulus();
      begin
        wait_play_index(150);
        write_register(ADDR_CTRL, 32'h0);
        read_expect(ADDR_TABLE, 32'h0, SLVERR, "TABLE read right after FWD_ENABLE was cleared in a burst");
      end
    join
    read_register(ADDR_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %s at the end, expected 0", hex32(value)));
    read_expect(ADDR_TABLE, table_data[0], OKAY, "TABLE read after the pipeline drained");

    pairing_cases();
  endtask
