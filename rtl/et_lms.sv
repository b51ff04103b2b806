// LMS training engine with the 32-bit shadow coefficient bank.
module et_lms
  import et_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          start,             // one-cycle pulse, ignored while busy
  input  logic [12:0]                   slot_count,        // N of the last capture
  input  logic [7:0]                    delay,             // D
  input  logic [15:0]                   gain,              // G, unsigned Q8.8
  input  logic [4:0]                    mu_shift,          // MU
  output logic                          busy,
  output logic                          done,              // one-cycle pulse at the end of a pass
  output logic [11:0]                   updates,
  output logic                          first_found,
  output logic [11:0]                   first_slot,        // n0
  // capture read port
  output logic                          read_request,
  output logic                          read_sense,
  output logic [9:0]                    read_word,
  input  logic                          read_done,
  input  logic [63:0]                   read_data,
  // register access to the shadow bank, only while idle
  input  logic                          shadow_request,    // one-cycle pulse
  input  logic                          shadow_write,
  input  logic [3:0]                    shadow_index,      // (k-1)*TAPS + m
  input  logic [SHADOW_WIDTH-1:0]       shadow_write_data,
  output logic [SHADOW_WIDTH-1:0]       shadow_read_data,  // valid the cycle after the request
  // rounded shadow bank for the swap
  output logic [NCOEF*COEF_WIDTH-1:0]   swap_coefficients
);
endmodule
