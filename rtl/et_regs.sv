// Core-domain registers, access windows, swap control and interrupt status.
module et_regs
  import et_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  // handshake from the bridge; request is asynchronous, the rest held while it is high
  input  logic                          bridge_request,
  input  logic                          bridge_write,
  input  logic [15:0]                   bridge_address,
  input  logic [31:0]                   bridge_write_data,
  output logic                          core_acknowledge,
  output logic [31:0]                   core_read_data,
  output logic                          core_error,
  // control
  output logic                          fwd_enable,
  output logic [15:0]                   slew_up,
  output logic [15:0]                   slew_down,
  output logic [7:0]                    lms_delay,
  output logic [15:0]                   lms_gain,
  output logic [4:0]                    lms_mu_shift,
  output logic                          capture_start,
  output logic                          lms_start,
  output logic                          swap,              // one-cycle pulse to the active bank
  // status
  input  logic                          pipeline_busy,     // forward pipeline holds a valid sample
  input  logic                          spacing_error,     // one-cycle pulse per dropped sample
  input  logic                          capture_busy,
  input  logic                          capture_done,
  input  logic [12:0]                   capture_count,
  input  logic                          lms_busy,
  input  logic                          lms_done,
  input  logic [11:0]                   lms_updates,
  input  logic                          lms_first_found,
  input  logic [11:0]                   lms_first_slot,
  // shaping table
  output logic                          table_request,
  output logic                          table_write,
  output logic [7:0]                    table_address,
  output logic [31:0]                   table_write_data,
  input  logic                          table_done,
  input  logic [31:0]                   table_read_data,
  // capture SRAMs
  output logic                          capture_read_request,
  output logic                          capture_read_sense,
  output logic [9:0]                    capture_read_word,
  input  logic                          capture_read_done,
  input  logic [63:0]                   capture_read_data,
  // coefficient banks
  output logic                          shadow_request,
  output logic                          shadow_write,
  output logic [3:0]                    shadow_index,
  output logic [SHADOW_WIDTH-1:0]       shadow_write_data,
  input  logic [SHADOW_WIDTH-1:0]       shadow_read_data,
  input  logic [NCOEF*COEF_WIDTH-1:0]   active_coefficients,
  // interrupt, level, from a flop
  output logic                          irq_level
);
endmodule
