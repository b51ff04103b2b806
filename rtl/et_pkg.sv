// Sizes and constants shared by the Memmingen-ET units.
package et_pkg;

  // SIZING
  localparam int TAPS = 4;                       // memory depth of the polynomial, 2 to 4
  localparam int NCOEF = 3 * TAPS;               // coefficients c(k,m), index (k-1)*TAPS + m

  // FORMATS
  localparam int IQ_WIDTH = 16;
  localparam int MAGNITUDE_WIDTH = 21;
  localparam int SAMPLE_WIDTH = 16;
  localparam int COEF_WIDTH = 18;
  localparam int SHADOW_WIDTH = 32;
  localparam int SENSE_WIDTH = 12;

  // CONSTANTS
  localparam int HALFBAND_GAIN = 9949;           // round(2^22 / (256 K)), K the CORDIC gain
  localparam int CAPTURE_SLOTS = 4096;
  localparam int WATCHDOG_CYCLES = 256;
  localparam logic [31:0] BLOCK_ID = 32'h4D45_5401;

endpackage
