// Carry-save compressor tree of whole words, modulo 2^WIDTH.
// Each level takes the words three at a time through 3:2 counters and hands the shorter list
// to the next instance, down to a sum and a carry word. A mask of the bits that can be
// non-zero follows the words, so constant bits cost no logic and no flop. Bit l of
// REGISTER_AFTER puts a register behind level l, counted from 0.
module icd_compressor #(
  parameter int                      WORDS          = 3,
  parameter int                      WIDTH          = 8,
  parameter logic [WORDS*WIDTH-1:0]  LIVE           = '1,
  parameter logic [31:0]             REGISTER_AFTER = '0
) (
  // The last level has no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORDS*WIDTH-1:0] words,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  localparam int TRIPLES = WORDS / 3;
  localparam int NEXT_WORDS = WORDS - TRIPLES;

  // Bits that can be non-zero after this level
  // The recursive instance repeats this function, which the linter reports as hiding.
  /* verilator lint_off VARHIDDEN */
  function automatic logic [NEXT_WORDS*WIDTH-1:0] next_live(input logic [WORDS*WIDTH-1:0] current);
    logic [NEXT_WORDS*WIDTH-1:0] live;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    live = '0;
    for (int t = 0; t < TRIPLES; t++) begin
      a = current[(3*t)*WIDTH +: WIDTH];
      b = current[(3*t + 1)*WIDTH +: WIDTH];
      c = current[(3*t + 2)*WIDTH +: WIDTH];
      live[(2*t)*WIDTH +: WIDTH] = a | b | c;
      live[(2*t + 1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (int r = 0; r < WORDS - 3*TRIPLES; r++) begin
      live[(2*TRIPLES + r)*WIDTH +: WIDTH] = current[(3*TRIPLES + r)*WIDTH +: WIDTH];
    end
    return live;
  endfunction
  /* verilator lint_on VARHIDDEN */

  if (WORDS <= 2) begin : last

    assign sum = words[WIDTH-1:0] & LIVE[WIDTH-1:0];
    if (WORDS == 2) begin : two
      assign carry = words[2*WIDTH-1:WIDTH] & LIVE[2*WIDTH-1:WIDTH];
    end else begin : one
      assign carry = '0;
    end

  end else begin : level

    localparam logic [NEXT_WORDS*WIDTH-1:0] NEXT_LIVE = next_live(LIVE);

    // Bits that are constant zero are left unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [NEXT_WORDS*WIDTH-1:0] reduced;
    /* verilator lint_on UNUSEDSIGNAL */
    wire  [NEXT_WORDS*WIDTH-1:0] next_words;

    // 3:2 counters
    for (genvar t = 0; t < TRIPLES; t++) begin : counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = words[(3*t)*WIDTH +: WIDTH];
      assign b = words[(3*t + 1)*WIDTH +: WIDTH];
      assign c = words[(3*t + 2)*WIDTH +: WIDTH];
      assign reduced[(2*t)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign reduced[(2*t + 1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // Leftover words
    for (genvar r = 0; r < WORDS - 3*TRIPLES; r++) begin : pass
      assign reduced[(2*TRIPLES + r)*WIDTH +: WIDTH] = words[(3*TRIPLES + r)*WIDTH +: WIDTH];
    end

    // Optional pipeline register, live bits only
    if (REGISTER_AFTER[0]) begin : stage
      for (genvar i = 0; i < NEXT_WORDS*WIDTH; i++) begin : bit_slice
        if (NEXT_LIVE[i]) begin : held
          logic value;
          always_ff @(posedge clk) begin
            value <= reduced[i];
          end
          assign next_words[i] = value;
        end else begin : constant
          assign next_words[i] = 1'b0;
        end
      end
    end else begin : direct
      assign next_words = reduced & NEXT_LIVE;
    end

    icd_compressor #(
      .WORDS          (NEXT_WORDS),
      .WIDTH          (WIDTH),
      .LIVE           (NEXT_LIVE),
      .REGISTER_AFTER (REGISTER_AFTER >> 1)
    ) u_next (
      .clk   (clk),
      .words (next_words),
      .sum   (sum),
      .carry (carry)
    );

  end

endmodule
