// ----------------------------------------------------------------------------
// alcester_pkg.sv : field arithmetic and common widths
// ----------------------------------------------------------------------------

package alcester_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 4;
  localparam int LAYERS         = 4;
  localparam int COLUMNS        = 36;
  localparam int ROW_EDGES      = 27;
  localparam int GROUPS         = 12;
  localparam int SYMBOL_BITS    = 57;
  localparam int POSTERIOR_BITS = 48;
  localparam int STATE_BITS     = 108;
  localparam int VM_BITS        = 64;

  // ---------------------------------------------------------------- GF(8), x^3+x+1
  function automatic logic [2:0] gf_mul(input logic [2:0] a, input logic [2:0] b);
    logic [4:0] product;
    product = 5'd0;
    for (int i = 0; i < 3; i++) begin
      if (b[i]) begin
        product = product ^ (5'(a) << i);
      end
    end
    if (product[4]) begin
      product = product ^ 5'b10110;
    end
    if (product[3]) begin
      product = product ^ 5'b01011;
    end
    return product[2:0];
  endfunction

  function automatic logic [2:0] gf_inv(input logic [2:0] a);
    logic [2:0] inverse;
    inverse = 3'd0;
    for (int candidate = 1; candidate < 8; candidate++) begin
      if (gf_mul(a, 3'(candidate)) == 3'd1) begin
        inverse = 3'(candidate);
      end
    end
    return inverse;
  endfunction

  // ---------------------------------------------------------------- row state
  localparam logic [4:0] NO_EDGE = 5'd31;

  // Pairs are compared through the 42 ordered comparisons of the min1 values
  // rather than through their maxima, which keeps the column about five gate
  // levels shorter.
  function automatic logic [104:0] two_deviation_column(input logic [107:0] state);
    logic [4:0]   min1 [1:7];
    logic [4:0]   index [1:7];
    logic         less [1:7][1:7];
    logic [2:0]   first [3];
    logic [2:0]   second [3];
    logic [4:0]   value [3];
    logic         usable [3];
    logic         smaller [3][3];
    logic         select [3];
    logic         found;
    logic [104:0] column;
    int           pair;

    for (int d = 1; d < 8; d++) begin
      min1[d]  = state[15 * (d - 1) +: 5];
      index[d] = state[15 * (d - 1) + 10 +: 5];
    end

    for (int a = 1; a < 8; a++) begin
      for (int b = 1; b < 8; b++) begin
        less[a][b] = min1[a] < min1[b];
      end
    end

    column = '0;
    for (int e = 1; e < 8; e++) begin
      // pairs in ascending d1
      pair = 0;
      for (int d = 1; d < 8; d++) begin
        if (d < (d ^ e)) begin
          first[pair]  = 3'(d);
          second[pair] = 3'(d ^ e);
          pair++;
        end
      end

      for (int p = 0; p < 3; p++) begin
        value[p]  = less[first[p]][second[p]] ? min1[second[p]] : min1[first[p]];
        usable[p] = index[first[p]] != index[second[p]];
      end

      // smaller[q][p]: max of pair q below max of pair p
      for (int q = 0; q < 3; q++) begin
        for (int p = 0; p < 3; p++) begin
          smaller[q][p] = (less[first[q]][first[p]] | less[first[q]][second[p]])
                        & (less[second[q]][first[p]] | less[second[q]][second[p]]);
        end
      end

      select[0] = usable[0] & ~(usable[1] & smaller[1][0]) & ~(usable[2] & smaller[2][0]);
      select[1] = usable[1] & (~usable[0] | smaller[1][0]) & ~(usable[2] & smaller[2][1]);
      select[2] = usable[2] & (~usable[0] | smaller[2][0]) & (~usable[1] | smaller[2][1]);
      found     = usable[0] | usable[1] | usable[2];

      column[15 * (e - 1) +: 15] = found ? 15'd0 : {NO_EDGE, NO_EDGE, NO_EDGE};
      for (int p = 0; p < 3; p++) begin
        if (select[p]) begin
          column[15 * (e - 1) +: 15] = column[15 * (e - 1) +: 15]
                                     | {index[second[p]], index[first[p]], value[p]};
        end
      end
    end
    return column;
  endfunction

  // min1 <= T2 and min2 <= T2 of each deviation, so the lane's old message
  // needs no comparator behind the index match.
  function automatic logic [13:0] column_flags(input logic [107:0] state,
                                               input logic [104:0] column);
    logic [13:0] flags;
    for (int e = 1; e < 8; e++) begin
      flags[2 * (e - 1)]     = state[15 * (e - 1) +: 5] <= column[15 * (e - 1) +: 5];
      flags[2 * (e - 1) + 1] = state[15 * (e - 1) + 5 +: 5] <= column[15 * (e - 1) +: 5];
    end
    return flags;
  endfunction

  // Message to an edge without its own contribution, deviation e at [5(e-1) +: 5].
  function automatic logic [34:0] check_message(input logic [107:0] state,
                                                input logic [104:0] column,
                                                input logic [4:0]   edge_index);
    logic [4:0]  single;
    logic [4:0]  double;
    logic [34:0] message;
    for (int e = 1; e < 8; e++) begin
      single = (edge_index == state[15 * (e - 1) + 10 +: 5]) ? state[15 * (e - 1) + 5 +: 5]
                                                             : state[15 * (e - 1) +: 5];
      double = (edge_index == column[15 * (e - 1) + 5 +: 5] || edge_index == column[15 * (e - 1) + 10 +: 5])
             ? NO_EDGE
             : column[15 * (e - 1) +: 5];
      message[5 * (e - 1) +: 5] = (double < single) ? double : single;
    end
    return message;
  endfunction

  // Lowest position of the smallest of eight values, one-hot.
  function automatic logic [7:0] lowest_minimum(input logic [55:0] values, input logic signed_values);
    logic [7:0] below [8];
    logic [7:0] winner;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        // b strictly below a
        if (signed_values) begin
          below[a][b] = $signed(values[7 * b +: 7]) < $signed(values[7 * a +: 7]);
        end
        else begin
          below[a][b] = values[7 * b +: 7] < values[7 * a +: 7];
        end
      end
    end
    for (int x = 0; x < 8; x++) begin
      winner[x] = 1'b1;
      for (int y = 0; y < x; y++) begin
        winner[x] = winner[x] & below[y][x];
      end
      for (int y = x + 1; y < 8; y++) begin
        winner[x] = winner[x] & ~below[x][y];
      end
    end
    return winner;
  endfunction

  function automatic logic [2:0] encode_one_hot(input logic [7:0] one_hot);
    logic [2:0] position;
    position = 3'd0;
    for (int x = 0; x < 8; x++) begin
      if (one_hot[x]) begin
        position = position | 3'(x);
      end
    end
    return position;
  endfunction

  // ---------------------------------------------------------------- symbol permutations
  function automatic logic [2:0] gf_power(input int exponent);
    logic [2:0] power;
    power = 3'd1;
    for (int i = 0; i < exponent; i++) begin
      power = gf_mul(power, 3'd2);
    end
    return power;
  endfunction

  function automatic logic [2:0] gf_log(input logic [2:0] a);
    logic [2:0] exponent;
    exponent = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (gf_power(k) == a) begin
        exponent = 3'(k);
      end
    end
    return exponent;
  endfunction

  // Multiplying every position by a constant fixes 0 and turns the seven others
  // along the powers of alpha, so a three-stage rotator replaces the 8:1 muxes.
  // Position alpha^k of the result is position alpha^(k - shift) of the input.
  function automatic logic [55:0] rotate_powers(input logic [55:0] values, input logic [2:0] shift);
    logic [6:0][6:0] ring;
    logic [6:0][6:0] turned;
    logic [55:0]     result;
    for (int k = 0; k < 7; k++) begin
      ring[k] = values[7 * gf_power(k) +: 7];
    end
    for (int stage = 0; stage < 3; stage++) begin
      for (int k = 0; k < 7; k++) begin
        turned[k] = shift[stage] ? ring[(k + 7 - (1 << stage)) % 7] : ring[k];
      end
      ring = turned;
    end
    result[6:0] = values[6:0];
    for (int k = 0; k < 7; k++) begin
      result[7 * gf_power(k) +: 7] = ring[k];
    end
    return result;
  endfunction

  // Position x of the result is position x ^ centre of the input.
  function automatic logic [55:0] xor_permute(input logic [55:0] values, input logic [2:0] centre);
    logic [7:0][6:0] stage_values;
    logic [7:0][6:0] swapped;
    stage_values = values;
    for (int stage = 0; stage < 3; stage++) begin
      for (int x = 0; x < 8; x++) begin
        swapped[x] = centre[stage] ? stage_values[x ^ (1 << stage)] : stage_values[x];
      end
      stage_values = swapped;
    end
    return stage_values;
  endfunction

endpackage
