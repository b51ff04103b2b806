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
endmodule
