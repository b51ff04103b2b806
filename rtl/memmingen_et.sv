// Envelope-tracking path with adaptive supply predistortion for one transmit chain.
module memmingen_et
  import et_pkg::*;
(
  // CORE CLOCK
  input  logic        clk,
  input  logic        rst_n,
  // I/Q STREAM
  input  logic        iq_valid,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  // SUPPLY COMMAND
  output logic        cmd_valid,
  output logic [15:0] cmd_data,
  // SUPPLY SENSE
  input  logic        sense_valid,
  input  logic [11:0] sense_data,
  // AXI4-LITE
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  // SCAN
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset;
  logic axi_reset;

  et_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  et_reset_sync u_axi_reset_sync (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (axi_reset)
  );

  // I/Q INPUT REGISTER
  logic        iq_valid_q;
  logic [15:0] iq_i_q;
  logic [15:0] iq_q_q;
  logic        iq_clk;

  et_clock_gate u_iq_gate (
    .clk         (clk),
    .enable      (iq_valid),
    .test_enable (scan_en),
    .gated_clk   (iq_clk)
  );

  always_ff @(posedge clk) begin
    iq_valid_q <= iq_valid;
  end

  always_ff @(posedge iq_clk) begin
    iq_i_q <= iq_i;
    iq_q_q <= iq_q;
  end

  // PORT RULE
  // A valid in the cycle right after an accepted sample is dropped and
  // reported. Under the core reset or with the path disabled nothing is taken.
  logic fwd_enable;
  logic iq_offered;
  logic iq_accept;
  logic iq_taken_q;
  logic spacing_error;

  assign iq_offered = iq_valid_q & fwd_enable & ~core_reset;
  assign iq_accept = iq_offered & ~iq_taken_q;
  assign spacing_error = iq_offered & iq_taken_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      iq_taken_q <= 1'b0;
    end else begin
      iq_taken_q <= iq_accept;
    end
  end

  // SENSE INPUT REGISTER
  logic                   sense_valid_q;
  logic [SENSE_WIDTH-1:0] sense_data_q;
  logic                   sense_clk;
  logic                   sense_loaded;

  // The sense register keeps its value through a core reset, so a sample
  // offered while the core is in reset must not load it.
  logic sense_offered;

  assign sense_offered = sense_valid & ~core_reset;

  et_clock_gate u_sense_gate (
    .clk         (clk),
    .enable      (sense_offered),
    .test_enable (scan_en),
    .gated_clk   (sense_clk)
  );

  always_ff @(posedge clk) begin
    sense_valid_q <= sense_offered;
  end

  always_ff @(posedge sense_clk) begin
    sense_data_q <= sense_data;
  end

  assign sense_loaded = sense_valid_q;

  // FORWARD PATH
  logic                          cordic_valid;
  logic [MAGNITUDE_WIDTH-1:0]    cordic_magnitude;
  logic                          cordic_busy;
  logic                          interp_valid;
  logic [SAMPLE_WIDTH-1:0]       interp_envelope;
  logic                          interp_first;
  logic                          interp_last;
  logic                          interp_busy;
  logic                          shaped_valid;
  logic [SAMPLE_WIDTH-1:0]       shaped_envelope;
  logic                          shaped_first;
  logic                          shaped_last;
  logic                          shaping_busy;
  logic                          basis_valid;
  logic [NCOEF*SAMPLE_WIDTH-1:0] basis_terms;
  logic                          basis_busy;
  logic                          target_valid;
  logic [SAMPLE_WIDTH-1:0]       target;
  logic                          poly_busy;
  logic                          command_valid;
  logic [SAMPLE_WIDTH-1:0]       command;
  logic                          command_clamp;
  logic                          slew_busy;
  logic [15:0]                   slew_up;
  logic [15:0]                   slew_down;
  logic                          swap;
  logic [NCOEF*COEF_WIDTH-1:0]   swap_coefficients;
  logic [NCOEF*COEF_WIDTH-1:0]   active_coefficients;
  logic                          table_request;
  logic                          table_write;
  logic [7:0]                    table_address;
  logic [31:0]                   table_write_data;
  logic                          table_done;
  logic [31:0]                   table_read_data;

  et_cordic u_cordic (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (iq_accept),
    .in_i          (iq_i_q),
    .in_q          (iq_q_q),
    .out_valid     (cordic_valid),
    .out_magnitude (cordic_magnitude),
    .busy          (cordic_busy)
  );

  et_halfband u_interp (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .in_valid     (cordic_valid),
    .in_magnitude (cordic_magnitude),
    .out_valid    (interp_valid),
    .out_envelope (interp_envelope),
    .out_first    (interp_first),
    .out_last     (interp_last),
    .busy         (interp_busy)
  );

  et_shaping u_shaping (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .in_valid         (interp_valid),
    .in_envelope      (interp_envelope),
    .in_first         (interp_first),
    .in_last          (interp_last),
    .out_valid        (shaped_valid),
    .out_shaped       (shaped_envelope),
    .out_first        (shaped_first),
    .out_last         (shaped_last),
    .busy             (shaping_busy),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  et_basis u_basis (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (shaped_valid),
    .in_x      (shaped_envelope),
    .in_first  (shaped_first),
    .out_valid (basis_valid),
    .out_terms (basis_terms),
    .busy      (basis_busy)
  );

  et_polynomial u_poly (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .in_valid            (basis_valid),
    .in_terms            (basis_terms),
    .swap                (swap),
    .swap_coefficients   (swap_coefficients),
    .active_coefficients (active_coefficients),
    .out_valid           (target_valid),
    .out_target          (target),
    .busy                (poly_busy)
  );

  et_slew_limiter u_slew (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .in_valid    (target_valid),
    .in_target   (target),
    .slew_up     (slew_up),
    .slew_down   (slew_down),
    .out_valid   (command_valid),
    .out_command (command),
    .out_clamp   (command_clamp),
    .busy        (slew_busy)
  );

  // COMMAND OUTPUT REGISTER
  logic command_clk;

  et_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= command_valid;
    end
  end

  always_ff @(posedge command_clk) begin
    if (core_reset) begin
      cmd_data <= 16'h0000;
    end else begin
      cmd_data <= command;
    end
  end

  // PIPELINE OCCUPANCY
  logic pipeline_busy;

  assign pipeline_busy = iq_accept
                       | cordic_busy
                       | interp_busy
                       | shaping_busy
                       | basis_busy
                       | poly_busy
                       | slew_busy
                       | cmd_valid;

  // TRAINING
  logic                    capture_start;
  logic                    capture_busy;
  logic                    capture_done;
  logic [12:0]             capture_count;
  logic                    lms_read_request;
  logic                    lms_read_sense;
  logic [9:0]              lms_read_word;
  logic                    lms_read_done;
  logic                    capture_read_request;
  logic                    capture_read_sense;
  logic [9:0]              capture_read_word;
  logic                    capture_read_done;
  logic [63:0]             capture_read_data;
  logic                    lms_start;
  logic [7:0]              lms_delay;
  logic [15:0]             lms_gain;
  logic [4:0]              lms_mu_shift;
  logic                    lms_busy;
  logic                    lms_done;
  logic [11:0]             lms_updates;
  logic                    lms_first_found;
  logic [12:0]             lms_first_slot;
  logic                    shadow_request;
  logic                    shadow_write;
  logic [3:0]              shadow_index;
  logic [SHADOW_WIDTH-1:0] shadow_write_data;
  logic [SHADOW_WIDTH-1:0] shadow_read_data;

  et_capture u_capture (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .start            (capture_start),
    .slot_valid       (shaped_valid),
    .slot_envelope    (shaped_envelope),
    .slot_last        (shaped_last),
    .sense_valid      (sense_loaded),
    .sense_data       (sense_data_q),
    .clamp_valid      (command_valid),
    .clamp            (command_clamp),
    .busy             (capture_busy),
    .done             (capture_done),
    .count            (capture_count),
    .lms_read_request (lms_read_request),
    .lms_read_sense   (lms_read_sense),
    .lms_read_word    (lms_read_word),
    .lms_read_done    (lms_read_done),
    .axi_read_request (capture_read_request),
    .axi_read_sense   (capture_read_sense),
    .axi_read_word    (capture_read_word),
    .axi_read_done    (capture_read_done),
    .read_data        (capture_read_data)
  );

  et_lms u_lms (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .start             (lms_start),
    .slot_count        (capture_count),
    .delay             (lms_delay),
    .gain              (lms_gain),
    .mu_shift          (lms_mu_shift),
    .busy              (lms_busy),
    .done              (lms_done),
    .updates           (lms_updates),
    .first_found       (lms_first_found),
    .first_slot        (lms_first_slot),
    .read_request      (lms_read_request),
    .read_sense        (lms_read_sense),
    .read_word         (lms_read_word),
    .read_done         (lms_read_done),
    .read_data         (capture_read_data),
    .shadow_request    (shadow_request),
    .shadow_write      (shadow_write),
    .shadow_index      (shadow_index),
    .shadow_write_data (shadow_write_data),
    .shadow_read_data  (shadow_read_data),
    .swap_coefficients (swap_coefficients)
  );

  // REGISTER ACCESS
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        irq_level;

  et_regs u_regs (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .bridge_request       (bridge_request),
    .bridge_write         (bridge_write),
    .bridge_address       (bridge_address),
    .bridge_write_data    (bridge_write_data),
    .core_acknowledge     (core_acknowledge),
    .core_read_data       (core_read_data),
    .core_error           (core_error),
    .fwd_enable           (fwd_enable),
    .slew_up              (slew_up),
    .slew_down            (slew_down),
    .lms_delay            (lms_delay),
    .lms_gain             (lms_gain),
    .lms_mu_shift         (lms_mu_shift),
    .capture_start        (capture_start),
    .lms_start            (lms_start),
    .swap                 (swap),
    .pipeline_busy        (pipeline_busy),
    .spacing_error        (spacing_error),
    .capture_busy         (capture_busy),
    .capture_done         (capture_done),
    .capture_count        (capture_count),
    .lms_busy             (lms_busy),
    .lms_done             (lms_done),
    .lms_updates          (lms_updates),
    .lms_first_found      (lms_first_found),
    .lms_first_slot       (lms_first_slot),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .capture_read_request (capture_read_request),
    .capture_read_sense   (capture_read_sense),
    .capture_read_word    (capture_read_word),
    .capture_read_done    (capture_read_done),
    .capture_read_data    (capture_read_data),
    .shadow_request       (shadow_request),
    .shadow_write         (shadow_write),
    .shadow_index         (shadow_index),
    .shadow_write_data    (shadow_write_data),
    .shadow_read_data     (shadow_read_data),
    .active_coefficients  (active_coefficients),
    .irq_level            (irq_level)
  );

  et_axi_bridge u_axi_bridge (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .core_error        (core_error),
    .core_reset        (core_reset),
    .irq_level         (irq_level),
    .irq               (irq)
  );

  // SCAN
  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = 16'h0000;

endmodule
