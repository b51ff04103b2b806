  // DATAPATH TEST
  // With a linear table and the identity bank the command equals the interpolated envelope, so one pass of a burst
  // gives the envelope and later passes of the same burst can be predicted here for any table, bank and slew limit.
  logic [15:0] envelope [MAX_CYCLES];
  logic [15:0] shaped [MAX_CYCLES];
  logic [31:0] table_word [256];
  logic signed [17:0] coefficient [NCOEF];

  function automatic logic [15:0] saturate_u16(input longint value);
    if (value < 0)
      return 16'h0;
    if (value > 65535)
      return 16'hFFFF;
    return 16'(value);
  endfunction

  function automatic logic [15:0] shape(input logic [15:0] value);
    longint base;
    longint slope;
    base = longint'(table_word[value[15:8]][15:0]);
    slope = longint'($signed(table_word[value[15:8]][31:16]));
    return saturate_u16(base + ((slope * longint'(value[7:0]) + 128) >>> 8));
  endfunction

  // Expected commands of the burst in the stimulus arrays, from its shaped envelope, the bank and the slew limits.
  task automatic predict_commands(input logic [15:0] slew_up, input logic [15:0] slew_down,
                                  input logic [15:0] previous);
    longint power [3][4];
    longint sum;
    longint target;
    longint command;
    int clamps;
    int saturations;
    clamps = 0;
    saturations = 0;
    for (int k = 0; k < 3; k++)
      for (int m = 0; m < 4; m++)
        power[k][m] = 0;
    command = longint'(previous);
    for (int n = 0; n < 2 * accepted_count; n++) begin
      for (int k = 0; k < 3; k++)
        for (int m = 3; m > 0; m--)
          power[k][m] = power[k][m - 1];
      power[0][0] = longint'(shaped[n]);
      power[1][0] = longint'(saturate_u16((power[0][0] * power[0][0] + 16384) >>> 15));
      power[2][0] = longint'(saturate_u16((power[1][0] * power[0][0] + 16384) >>> 15));
      sum = 0;
      for (int index = 0; index < NCOEF; index++)
        sum += longint'(coefficient[index]) * power[index / TAPS][index % TAPS];
      target = longint'(saturate_u16((sum + 32768) >>> 16));
      if (((sum + 32768) >>> 16) != target)
        saturations++;
      if (target > command + longint'(slew_up)) begin
        command = command + longint'(slew_up);
        clamps++;
      end else if (target < command - longint'(slew_down)) begin
        command = command - longint'(slew_down);
        clamps++;
      end else begin
        command = target;
      end
      command_word[n] = {1'b0, 16'(command)};
    end
    command_length = 2 * accepted_count;
    commands_known = 1'b1;
    note($sformatf("%0d of %0d commands predicted with a saturated polynomial and %0d with a clamped slew", saturations,
                   2 * accepted_count, clamps));
  endtask

  // The shadow value c * 2^14 swaps into exactly c.
  task automatic load_bank(input string what);
    for (int index = 0; index < NCOEF; index++)
      write_register(coefficient_address(ADDR_COEF_SHADOW, index), 32'($signed(coefficient[index])) << 14);
    write_register(ADDR_COMMAND, COMMAND_SWAP);
    wait_swap_idle(what);
    for (int index = 0; index < NCOEF; index++)
      read_expect(coefficient_address(ADDR_COEF_ACTIVE, index), 32'($signed(coefficient[index])), OKAY,
                  {what, ": active coefficient"});
  endtask

  task automatic test_datapath();
    logic [15:0] slew_up;
    logic [15:0] slew_down;
    logic [15:0] previous;

    // Envelope through a linear table and the identity bank
    for (int a = 0; a < 256; a++) begin
      table_word[a] = {16'h0100, 8'(a), 8'h00};
      write_register(ADDR_TABLE + 16'(4 * a), table_word[a]);
    end
    write_register(ADDR_CTRL, 32'h1);
    make_burst(700, 0, -1, 1'b1);
    play_stimulus();
    check_commands("envelope with a linear table", -1);
    for (int n = 0; n < 2 * accepted_count && n < seen_count; n++)
      envelope[n] = seen_data[n];

    // Shaping with a table of random values and slopes
    write_register(ADDR_CTRL, 32'h0);
    for (int a = 0; a < 256; a++) begin
      table_word[a] = $urandom;
      if (a % 16 == 3)
        table_word[a][31:16] = 16'h8000;
      if (a % 16 == 7)
        table_word[a][31:16] = 16'h7FFF;
      if (a % 16 == 11)
        table_word[a][15:0] = 16'hFFF0;
      write_register(ADDR_TABLE + 16'(4 * a), table_word[a]);
    end
    write_register(ADDR_CTRL, 32'h1);
    for (int n = 0; n < 2 * accepted_count; n++)
      shaped[n] = shape(envelope[n]);
    for (int index = 0; index < NCOEF; index++)
      coefficient[index] = (index == 0) ? 18'sh10000 : 18'sh0;
    predict_commands(16'hFFFF, 16'hFFFF, last_command);
    play_stimulus();
    check_commands("random shaping table", -1);

    // A smooth curved table, so the polynomial's input moves like an envelope
    write_register(ADDR_CTRL, 32'h0);
    for (int a = 0; a < 256; a++) begin
      table_word[a][15:0] = 16'(180 * a + (3 * a * a) / 8);
      table_word[a][31:16] = 16'(180 + (3 * (2 * a + 1)) / 8);
      write_register(ADDR_TABLE + 16'(4 * a), table_word[a]);
    end
    for (int n = 0; n < 2 * accepted_count; n++)
      shaped[n] = shape(envelope[n]);

    // Memory polynomial and slew limiter with several banks
    for (int bank = 0; bank < 9; bank++) begin
      for (int index = 0; index < NCOEF; index++) begin
        case (bank)
          1: coefficient[index] = 18'sh1FFFF;
          2: coefficient[index] = (index % 2 == 0) ? 18'sh15555 : 18'sh2AAAA;
          3: coefficient[index] = (index % 3 == 0) ? 18'sh18000 : ((index % 3 == 1) ? 18'sh27FFF : 18'sh20000);
          4: coefficient[index] = 18'($urandom);
          default: coefficient[index] = 18'($signed(index < TAPS ? 14'($urandom) : 15'($urandom)));
        endcase
      end
      if (bank == 0 || bank == 5 || bank == 6)
        coefficient[0] = coefficient[0] + 18'sh10000;

      // A gain of 1.5 or more, and one below -1.5 against a later tap, with the output kept off both rails. Each puts
      // the top radix-4 digit of c(1,0) at +2 or -2, which no other bank does unsaturated.
      if (bank == 7)
        coefficient[0] = 18'sh18000 + 18'($urandom_range(0, 8191));
      if (bank == 8) begin
        coefficient[0] = 18'sh24000;
        coefficient[1] = 18'sh1FFFF;
      end
      slew_up = 16'hFFFF;
      slew_down = 16'hFFFF;
      if (bank == 5) begin
        slew_up = 16'h1000;
        slew_down = 16'h0800;
      end
      if (bank == 6) begin
        slew_up = 16'h0200;
        slew_down = 16'h0300;
      end
      write_register(ADDR_CTRL, 32'h0);
      load_bank($sformatf("bank %0d", bank));
      write_register(ADDR_SLEW_UP, {16'h0, slew_up});
      write_register(ADDR_SLEW_DOWN, {16'h0, slew_down});
      write_register(ADDR_CTRL, 32'h1);
      previous = last_command;
      predict_commands(slew_up, slew_down, previous);
      play_stimulus();
      check_commands($sformatf("bank %0d, slew limits 0x%04h and 0x%04h", bank, slew_up, slew_down), -1);
    end
    write_register(ADDR_CTRL, 32'h0);
  endtask
