// Block-wide sizes
package icd_pkg;

  localparam int CODEWORD_BITS = 1024;
  localparam int CIRCULANT = 32;
  localparam int COLUMNS = 32;
  localparam int INFO_COLUMNS = 28;
  localparam int LAYERS = 4;
  localparam int PAIRS_PER_CODEWORD = 256;
  localparam int PAIRS_PER_COLUMN = 8;

  localparam int SAMPLE_WIDTH = 8;
  localparam int LLR_WIDTH = 6;
  localparam int APP_WIDTH = 8;
  localparam int MAGNITUDE_WIDTH = 4;
  localparam int DELTA_WIDTH = 6;
  localparam int SOFT_WIDTH = 5;
  localparam int COEF_WIDTH = 10;
  localparam int POST_TAPS = 24;
  localparam int ECHO_TAPS = 64;
  localparam int TAPS = POST_TAPS + ECHO_TAPS;

  // Iteration limit for each lane count, from the decoder schedule
  function automatic int iteration_limit(input int blocks_per_cycle);
    case (blocks_per_cycle)
      8: return 3;
      4: return 2;
      default: return 1;
    endcase
  endfunction

endpackage
