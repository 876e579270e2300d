// Bench model of the code, shared by the unit benches and the top-level benches: the check
// equations, the inverse of the parity part (columns 28 to 31) over GF(2), syndromes, random
// code words, words with a given syndrome, and tagged words with their front-end samples.
package icd_code_model_pkg;

  // Loop bounds as variables keep the model's loops rolled in compiled simulation
  int circulant = 32;
  int layer_total = 4;
  int check_total = 128;
  int information_bits = 896;

  int           shift_table [4][32];
  logic [127:0] parity_inverse [128];

  function automatic int check_bit(int layer, int check, int column);
    return 32 * column + (check + shift_table[layer][column]) % 32;
  endfunction

  // Fills the shift table and the parity part's inverse; returns 0 if that part is singular
  function automatic bit build_encoder();
    logic [127:0] matrix [128];
    logic [127:0] inverse [128];
    logic [127:0] swap;
    int           pivot;
    for (int layer = 0; layer < layer_total; layer++) begin
      for (int column = 0; column < circulant; column++) begin
        shift_table[layer][column] = icd_code_pkg::SHIFT[layer][column];
      end
    end
    for (int row = 0; row < check_total; row++) begin
      matrix[row] = '0;
      inverse[row] = '0;
      inverse[row][row] = 1'b1;
    end
    for (int layer = 0; layer < layer_total; layer++) begin
      for (int check = 0; check < circulant; check++) begin
        for (int column = 28; column < circulant; column++) begin
          if (shift_table[layer][column] >= 0) begin
            matrix[32*layer+check][check_bit(layer, check, column) - 896] = 1'b1;
          end
        end
      end
    end
    for (int col = 0; col < check_total; col++) begin
      pivot = -1;
      for (int row = col; row < check_total; row++) begin
        if (pivot < 0 && matrix[row][col]) begin
          pivot = row;
        end
      end
      if (pivot < 0) begin
        $error("parity part singular");
        return 0;
      end
      swap = matrix[col];
      matrix[col] = matrix[pivot];
      matrix[pivot] = swap;
      swap = inverse[col];
      inverse[col] = inverse[pivot];
      inverse[pivot] = swap;
      for (int row = 0; row < check_total; row++) begin
        if (row != col && matrix[row][col]) begin
          matrix[row] ^= matrix[col];
          inverse[row] ^= inverse[col];
        end
      end
    end
    parity_inverse = inverse;
    return 1;
  endfunction

  function automatic logic [127:0] syndrome_of(logic [1023:0] word);
    logic [127:0] result;
    result = '0;
    for (int layer = 0; layer < layer_total; layer++) begin
      for (int check = 0; check < circulant; check++) begin
        for (int column = 0; column < circulant; column++) begin
          if (shift_table[layer][column] >= 0) begin
            result[32*layer+check] ^= word[check_bit(layer, check, column)];
          end
        end
      end
    end
    return result;
  endfunction

  // The information bits of word, whose parity bits are zero, with the parity bits that give
  // the word the given syndrome
  function automatic logic [1023:0] add_parity(logic [1023:0] word, logic [127:0] syndrome);
    logic [127:0] partial;
    partial = syndrome_of(word) ^ syndrome;
    for (int row = 0; row < check_total; row++) begin
      word[896+row] = ^(parity_inverse[row] & partial);
    end
    return word;
  endfunction

  function automatic logic [1023:0] random_codeword();
    logic [1023:0] word;
    word = '0;
    for (int i = 0; i < information_bits; i++) begin
      word[i] = 1'($urandom_range(0, 1));
    end
    return add_parity(word, '0);
  endfunction

  // Information bits tagged with the codeword number; bit 0 stays 0
  function automatic logic [895:0] tagged_info(int number);
    logic [895:0] info;
    for (int w = 0; w < 28; w++) begin
      info[32*w +: 32] = {8'(number), 8'(w), 8'hA5 ^ 8'(number * 7), 7'(w * 3 + number), 1'b0};
    end
    return info;
  endfunction

  function automatic logic [7:0] level(logic b1, logic b0);
    case ({b1, b0})
      2'b00: return -8'sd96;
      2'b01: return -8'sd32;
      2'b11: return 8'sd32;
      default: return 8'sd96;
    endcase
  endfunction

  // Front-end samples of pair p: two PAM4 symbols, two bits each
  function automatic logic [15:0] sample_pair(logic [1023:0] word, int p);
    return {level(word[4*p + 2], word[4*p + 3]), level(word[4*p], word[4*p + 1])};
  endfunction

endpackage
