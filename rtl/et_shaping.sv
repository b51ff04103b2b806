// Shaping table lookup with linear interpolation between entries.
module et_shaping
  import et_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [SAMPLE_WIDTH-1:0] in_envelope,
  input  logic                    in_first,
  input  logic                    in_last,
  output logic                    out_valid,
  output logic [SAMPLE_WIDTH-1:0] out_shaped,
  output logic                    out_first,
  output logic                    out_last,
  output logic                    busy,
  // register access, only while the forward pipeline is empty
  input  logic                    table_request,       // one-cycle pulse
  input  logic                    table_write,
  input  logic [7:0]              table_address,
  input  logic [31:0]             table_write_data,
  output logic                    table_done,          // one-cycle pulse, two cycles after the request
  output logic [31:0]             table_read_data      // valid with table_done
);

  localparam int STAGES = 4;

  logic [STAGES:1] valid_q;
  logic [STAGES:1] first_q;
  logic [STAGES:1] last_q;
  logic            request_q;

  // CONTROL CHAIN
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      request_q <= 1'b0;
      table_done <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
      first_q <= {first_q[STAGES-1:1], in_first & in_valid};
      last_q <= {last_q[STAGES-1:1], in_last & in_valid};
      request_q <= table_request;
      table_done <= request_q;
    end
  end

  // TABLE READ
  // The SRAM is enabled only for a valid sample or a register access, to save
  // its read power between samples.
  logic [31:0] read_data;

  et_sram_256x32 u_table (
    .clk        (clk),
    .enable     (in_valid | table_request),
    .write      (table_request & table_write),
    .address    (table_request ? table_address : in_envelope[15:8]),
    .write_data (table_write_data),
    .read_data  (read_data)
  );

  logic       fraction_clk;
  logic [7:0] fraction_q;

  et_clock_gate u_gate_fraction (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction_q <= in_envelope[7:0];
  end

  // READ REGISTER
  // The macro's clock-to-output leaves too little of the cycle for the
  // multiply, so the word is registered first.
  logic        word_clk;
  logic [31:0] word_q;
  logic [7:0]  word_fraction_q;

  et_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (valid_q[1] | request_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= read_data;
    word_fraction_q <= fraction_q;
  end

  assign table_read_data = word_q;

  // SLOPE TIMES FRACTION
  // The rounded correction lies within [-32640, 32639].
  function automatic logic signed [15:0] correct(input logic signed [15:0] slope, input logic [7:0] fraction);
    logic signed [8:0] weight;
    weight = {1'b0, fraction};
    return 16'((25'(slope) * weight + 25'sd128) >>> 8);
  endfunction

  logic               correction_clk;
  logic signed [15:0] correction_q;
  logic [15:0]        value_q;

  et_clock_gate u_gate_correction (
    .clk         (clk),
    .enable      (valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction_q <= correct(word_q[31:16], word_fraction_q);
    value_q <= word_q[15:0];
  end

  // ADD AND SATURATE
  logic signed [17:0]      value;
  logic signed [17:0]      sum;
  logic [SAMPLE_WIDTH-1:0] saturated;
  logic                    shaped_clk;

  assign value = {2'b00, value_q};
  assign sum = value + 18'(correction_q);

  always_comb begin
    if (sum < 0) begin
      saturated = '0;
    end else if (sum > 18'sd65535) begin
      saturated = '1;
    end else begin
      saturated = sum[SAMPLE_WIDTH-1:0];
    end
  end

  et_clock_gate u_gate_shaped (
    .clk         (clk),
    .enable      (valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (shaped_clk)
  );

  always_ff @(posedge shaped_clk) begin
    out_shaped <= saturated;
  end

  // OUTPUTS
  assign out_valid = valid_q[STAGES];
  assign out_first = first_q[STAGES];
  assign out_last = last_q[STAGES];
  assign busy = |valid_q;

endmodule
