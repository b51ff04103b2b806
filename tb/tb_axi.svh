  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_SLEW_UP = 16'h0018;
  localparam logic [15:0] ADDR_SLEW_DOWN = 16'h001C;
  localparam logic [15:0] ADDR_LMS_DELAY = 16'h0020;
  localparam logic [15:0] ADDR_LMS_GAIN = 16'h0024;
  localparam logic [15:0] ADDR_LMS_MU_SHIFT = 16'h0028;
  localparam logic [15:0] ADDR_CAPTURE_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_LMS_UPDATES = 16'h0030;
  localparam logic [15:0] ADDR_LMS_FIRST_SENSE = 16'h0034;
  localparam logic [15:0] ADDR_COEF_ACTIVE = 16'h0100;
  localparam logic [15:0] ADDR_COEF_SHADOW = 16'h0180;
  localparam logic [15:0] ADDR_TABLE = 16'h0400;
  localparam logic [15:0] ADDR_CAPTURE_ENV = 16'h8000;
  localparam logic [15:0] ADDR_CAPTURE_SENSE = 16'hA000;

  localparam logic [31:0] COMMAND_CAPTURE_START = 32'h1;
  localparam logic [31:0] COMMAND_LMS_START = 32'h2;
  localparam logic [31:0] COMMAND_SWAP = 32'h4;

  localparam int STATUS_CAPTURE_BUSY = 0;
  localparam int STATUS_LMS_BUSY = 1;
  localparam int STATUS_SWAP_PENDING = 2;
  localparam int STATUS_PIPELINE_VALID = 3;

  localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h1;
  localparam logic [31:0] IRQ_LMS_DONE = 32'h2;
  localparam logic [31:0] IRQ_SWAP_DONE = 32'h4;
  localparam logic [31:0] IRQ_SPACING_ERROR = 32'h8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int AXI_LIMIT = 3000;   // axi_clk cycles before the master gives an access up

  // Coefficient c(k,m) has internal index (k-1)*TAPS+m and register index 4(k-1)+m.
  function automatic logic [15:0] coefficient_address(input logic [15:0] base, input int index);
    return base + 16'(4 * (4 * (index / TAPS) + index % TAPS));
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b01: return "EXOKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  // AXI MASTER
  typedef struct {
    bit answered;                    // a response was taken
    logic [1:0] resp;
    logic [31:0] data;
    int latency;                     // axi_clk cycles from the address handshake to the response
  } access_t;

  bit write_outstanding;
  bit read_outstanding;
  bit access_now;                    // the next access drives its valid in the current axi_clk cycle
  int response_stall;                // cycles the master holds bready or rready low after a valid response
  int write_data_lag;                // cycles wvalid follows awvalid, or leads it when negative

  task automatic axi_master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    access_now = 1'b0;
    response_stall = 0;
    write_data_lag = 0;
  endtask

  // Inputs change on the falling edge of axi_clk, so a valid and ready seen high there meet at the next rising edge.
  task automatic serve_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output access_t result);
    bit address_taken;
    bit data_taken;
    bit address_fire;
    bit data_fire;
    int waited;
    int stall;
    int lag;

    result.answered = 1'b0;
    result.resp = 2'b11;
    result.data = '0;
    result.latency = 0;
    if (access_now)
      access_now = 1'b0;
    else
      @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (write_data_lag >= 0);
    s_axi_wvalid = (write_data_lag <= 0);
    lag = (write_data_lag < 0) ? -write_data_lag : write_data_lag;
    s_axi_bready = (response_stall == 0);
    stall = response_stall;

    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      address_fire = s_axi_awvalid && (s_axi_awready === 1'b1);
      data_fire = s_axi_wvalid && (s_axi_wready === 1'b1);
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        return;
      end
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_taken = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_taken = 1'b1;
      end
      if (lag > 0) begin
        lag--;
        if (lag == 0 && write_data_lag > 0)
          s_axi_wvalid = 1'b1;
        if (lag == 0 && write_data_lag < 0)
          s_axi_awvalid = 1'b1;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("write 0x%04h: not accepted in %0d axi_clk cycles", address, AXI_LIMIT));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    write_outstanding = 1'b1;
    result.latency = 1;
    forever begin
      if (s_axi_bvalid === 1'b1) begin
        if (stall == 0) begin
          s_axi_bready = 1'b1;
          result.answered = 1'b1;
          result.resp = s_axi_bresp;
          @(negedge axi_clk);
          write_outstanding = 1'b0;
          return;
        end
        stall--;
      end
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        write_outstanding = 1'b0;
        s_axi_bready = 1'b1;
        return;
      end
      result.latency++;
      if (result.latency > AXI_LIMIT) begin
        fail($sformatf("write 0x%04h: no response in %0d axi_clk cycles", address, AXI_LIMIT));
        write_outstanding = 1'b0;
        s_axi_bready = 1'b1;
        return;
      end
    end
  endtask

  task automatic serve_read(input logic [15:0] address, output access_t result);
    bit address_fire;
    int waited;
    int stall;

    result.answered = 1'b0;
    result.resp = 2'b11;
    result.data = '0;
    result.latency = 0;
    if (access_now)
      access_now = 1'b0;
    else
      @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (response_stall == 0);
    stall = response_stall;

    waited = 0;
    forever begin
      address_fire = (s_axi_arready === 1'b1);
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        return;
      end
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("read 0x%04h: not accepted in %0d axi_clk cycles", address, AXI_LIMIT));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    read_outstanding = 1'b1;
    result.latency = 1;
    forever begin
      if (s_axi_rvalid === 1'b1) begin
        if (stall == 0) begin
          s_axi_rready = 1'b1;
          result.answered = 1'b1;
          result.resp = s_axi_rresp;
          result.data = s_axi_rdata;
          @(negedge axi_clk);
          read_outstanding = 1'b0;
          return;
        end
        stall--;
      end
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        read_outstanding = 1'b0;
        s_axi_rready = 1'b1;
        return;
      end
      result.latency++;
      if (result.latency > AXI_LIMIT) begin
        fail($sformatf("read 0x%04h: no response in %0d axi_clk cycles", address, AXI_LIMIT));
        read_outstanding = 1'b0;
        s_axi_rready = 1'b1;
        return;
      end
    end
  endtask

  // Each channel pair has one server process, so the handshake and its checks exist once and a read can meet a write.
  bit write_request;
  logic [15:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  bit write_check;
  logic [1:0] write_expected;
  string write_what;
  access_t write_result;

  bit read_request;
  logic [15:0] read_request_address;
  bit read_check;
  bit read_data_checked;
  logic [1:0] read_expected;
  logic [31:0] read_expected_data;
  string read_what;
  access_t read_result;

  initial begin : write_server
    write_request = 1'b0;
    forever begin
      wait (write_request);
      serve_write(write_request_address, write_request_data, write_request_strobe, write_result);
      if (write_check) begin
        if (!write_result.answered)
          fail($sformatf("%s: write 0x%04h got no response", write_what, write_request_address));
        else if (write_result.resp !== write_expected)
          fail($sformatf("%s: write 0x%04h = %s answered %s, expected %s", write_what, write_request_address,
                         hex32(write_request_data), response_name(write_result.resp), response_name(write_expected)));
      end
      write_request = 1'b0;
    end
  end

  // A read answered with SLVERR must return 0.
  initial begin : read_server
    read_request = 1'b0;
    forever begin
      wait (read_request);
      serve_read(read_request_address, read_result);
      if (read_check) begin
        if (!read_result.answered)
          fail($sformatf("%s: read 0x%04h got no response", read_what, read_request_address));
        else if (read_result.resp !== read_expected)
          fail($sformatf("%s: read 0x%04h answered %s, expected %s", read_what, read_request_address,
                         response_name(read_result.resp), response_name(read_expected)));
        else if (read_expected === SLVERR && read_result.data !== 32'h0)
          fail($sformatf("%s: read 0x%04h answered SLVERR with data %s, expected 0", read_what,
                         read_request_address, hex32(read_result.data)));
        else if (read_expected === OKAY && read_data_checked && read_result.data !== read_expected_data)
          fail($sformatf("%s: read 0x%04h returned %s, expected %s", read_what, read_request_address,
                         hex32(read_result.data), hex32(read_expected_data)));
      end
      read_request = 1'b0;
    end
  end

  task automatic issue_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit check, input logic [1:0] expected, input string what, output access_t result);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_check = check;
    write_expected = expected;
    write_what = what;
    write_request = 1'b1;
    wait (!write_request);
    result = write_result;
  endtask

  task automatic issue_read(input logic [15:0] address, input bit check, input logic [31:0] expected_data,
                            input logic [1:0] expected, input string what, output access_t result);
    read_request_address = address;
    read_check = check;
    read_data_checked = 1'b1;
    read_expected = expected;
    read_expected_data = expected_data;
    read_what = what;
    read_request = 1'b1;
    wait (!read_request);
    result = read_result;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output access_t result);
    issue_write(address, data, strobe, 1'b0, OKAY, "", result);
  endtask

  task automatic axi_read(input logic [15:0] address, output access_t result);
    issue_read(address, 1'b0, 32'h0, OKAY, "", result);
  endtask

  // CHECKED ACCESSES
  task automatic write_strobe_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input logic [1:0] expected, input string what);
    access_t result;
    issue_write(address, data, strobe, 1'b1, expected, what, result);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    access_t result;
    issue_write(address, data, 4'hF, 1'b1, expected, what, result);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    access_t result;
    issue_write(address, data, 4'hF, 1'b1, OKAY, "register write", result);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data, input logic [1:0] expected,
                             input string what);
    access_t result;
    issue_read(address, 1'b1, expected_data, expected, what, result);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access_t result;
    read_data_checked = 1'b0;
    read_request_address = address;
    read_check = 1'b1;
    read_expected = OKAY;
    read_what = "register read";
    read_request = 1'b1;
    wait (!read_request);
    result = read_result;
    data = result.data;
  endtask

  // Polls STATUS until one bit takes a value.
  task automatic wait_status(input int index, input logic value, input int max_core_cycles, input string what,
                             output bit reached);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    reached = 1'b0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[index] === value) begin
        reached = 1'b1;
        return;
      end
      if (core_cycle - start > longint'(max_core_cycles)) begin
        fail($sformatf("%s: STATUS[%0d] still %b after %0d core cycles (STATUS %s)", what, index, status[index],
                       max_core_cycles, hex32(status)));
        return;
      end
    end
  endtask

  task automatic wait_swap_idle(input string what);
    bit reached;
    wait_status(STATUS_SWAP_PENDING, 1'b0, 5000, what, reached);
  endtask

  // Reads ID until the bridge serves accesses again, as after a core reset or a watchdog timeout.
  task automatic wait_bridge_ready(input string what);
    access_t result;
    int tries;
    for (tries = 0; tries < 40; tries++) begin
      axi_read(ADDR_ID, result);
      if (result.answered && result.resp === OKAY) begin
        if (result.data !== BLOCK_ID)
          fail($sformatf("%s: ID read %s, expected %s", what, hex32(result.data), hex32(BLOCK_ID)));
        return;
      end
      if (result.answered && result.resp === SLVERR && result.data !== 32'h0)
        fail($sformatf("%s: ID read answered SLVERR with data %s", what, hex32(result.data)));
      if (!result.answered)
        return;
    end
    fail($sformatf("%s: the bridge still answers SLVERR after %0d reads", what, tries));
  endtask

  // irq crosses into the AXI domain, so it is judged after a settling time.
  task automatic check_irq(input logic expected, input string what);
    repeat (16) @(negedge axi_clk);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  // AXI MONITOR
  bit axi_watch;                     // AXI outputs are judged
  bit axi_quiet;                     // the AXI reset has acted, so every AXI output must be low
  bit axi_resetting;                 // axi_rst_n is low, so responses to abandoned accesses are not judged
  bit write_stalled;
  bit read_stalled;
  logic [1:0] stalled_bresp;
  logic [1:0] stalled_rresp;
  logic [31:0] stalled_rdata;
  logic last_awvalid;
  logic last_wvalid;
  logic last_arvalid;

  // Judged a quarter period after the falling edge, once the master has driven its side for the cycle.
  always begin
    @(negedge axi_clk);
    #(period_ns * 0.25);
    if (axi_watch) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
        fail($sformatf("unknown AXI output: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
      if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq))
        fail($sformatf("output high under the AXI reset: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq));
      if (s_axi_bvalid === 1'b1 && !write_outstanding && !axi_resetting)
        fail("bvalid with no write outstanding");
      if (s_axi_rvalid === 1'b1 && !read_outstanding && !axi_resetting)
        fail("rvalid with no read outstanding");
      if (write_stalled && axi_rst_n && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== stalled_bresp))
        fail("bvalid or bresp changed while bready was low");
      if (read_stalled && axi_rst_n && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== stalled_rresp ||
                                        s_axi_rdata !== stalled_rdata))
        fail("rvalid, rresp or rdata changed while rready was low");
      if (axi_rst_n && !axi_resetting && s_axi_awready !== s_axi_wready)
        fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
      if (axi_rst_n && s_axi_awready === 1'b1 && !(last_awvalid && last_wvalid))
        fail("awready raised without both awvalid and wvalid");
      if (axi_rst_n && s_axi_arready === 1'b1 && !last_arvalid)
        fail("arready raised without arvalid");
      if (axi_rst_n && s_axi_arready === 1'b1 && write_outstanding)
        fail("read accepted before the previous write's response was taken");
      if (axi_rst_n && s_axi_awready === 1'b1 && read_outstanding)
        fail("write accepted before the previous read's response was taken");
      write_stalled = (s_axi_bvalid === 1'b1) && !s_axi_bready && axi_rst_n;
      read_stalled = (s_axi_rvalid === 1'b1) && !s_axi_rready && axi_rst_n;
      stalled_bresp = s_axi_bresp;
      stalled_rresp = s_axi_rresp;
      stalled_rdata = s_axi_rdata;
    end else begin
      write_stalled = 1'b0;
      read_stalled = 1'b0;
    end
  end

  // The master's valids as the bridge saw them at the last rising edge
  always @(posedge axi_clk) begin
    last_awvalid = s_axi_awvalid;
    last_wvalid = s_axi_wvalid;
    last_arvalid = s_axi_arvalid;
  end
