// Capture of the slot stream and the supply sense into eight 256x64 SRAMs.
module et_capture
  import et_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    start,               // one-cycle pulse, ignored while busy
  // slot stream from the shaping output
  input  logic                    slot_valid,
  input  logic [SAMPLE_WIDTH-1:0] slot_envelope,
  input  logic                    slot_last,
  // sense input register
  input  logic                    sense_valid,
  input  logic [SENSE_WIDTH-1:0]  sense_data,
  // slew limiter result, 8 cycles after its slot
  input  logic                    clamp_valid,
  input  logic                    clamp,
  output logic                    busy,
  output logic                    done,                // one-cycle pulse at the end of a capture
  output logic [12:0]             count,               // slots taken by the last capture
  // LMS read port
  input  logic                    lms_read_request,    // one-cycle pulse
  input  logic                    lms_read_sense,      // 0 envelope lanes, 1 sense lanes
  input  logic [9:0]              lms_read_word,
  output logic                    lms_read_done,       // one-cycle pulse, fixed latency
  // register read port, only while capture and LMS are idle
  input  logic                    axi_read_request,
  input  logic                    axi_read_sense,
  input  logic [9:0]              axi_read_word,
  output logic                    axi_read_done,
  output logic [63:0]             read_data            // valid with either done pulse
);
endmodule
