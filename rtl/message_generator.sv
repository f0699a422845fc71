// ----------------------------------------------------------------------------
// message_generator.sv : back end of one check row, B0 to B4
// ----------------------------------------------------------------------------

module message_generator
  import alcester_pkg::*;
(
  input  logic         clk,
  input  logic         core_clk,
  input  logic         decode_open,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         row_done,
  input  logic [107:0] row_state,
  output logic [107:0] check_state_data,

  input  logic         vm_valid,
  input  logic [63:0]  vm_data,
  input  logic [4:0]   vm_edge,
  input  logic [2:0]   vm_coef,

  output logic         result_valid,
  output logic [56:0]  result_symbol,
  output logic         result_changed
);

  // ==========================================================================
  // B0: row state and two-deviation column
  // ==========================================================================

  // The next group's row_done can come while edge 26 of this group is still
  // in B1, so B1 reads a second copy that changes one cycle after
  // check_state_data.
  logic         copy_pending;
  logic [107:0] group_row;
  logic [104:0] group_column;
  logic         state_clk;
  logic         group_clk;

  // Row state gates
  // Both sets load once a row group, so each has a gate of its own. Each
  // gate takes the core clock, so that its registers sit one gate deep as
  // the rest of the generator does. row_done is never set while the decode
  // gate is closed. copy_pending can stay set across an early stop, so its
  // gate also takes the decode gate's enable, to keep the copy shut while
  // the slot idles.
  clock_gate state_gate (
    .clk         (core_clk),
    .enable      (row_done),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  clock_gate group_gate (
    .clk         (core_clk),
    .enable      (decode_open && copy_pending),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge state_clk) begin
    check_state_data <= row_state;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= 1'b0;
    end
    else begin
      copy_pending <= row_done;
    end
  end

  always_ff @(posedge group_clk) begin
    group_row    <= check_state_data;
    group_column <= two_deviation_column(check_state_data);
  end

  // ==========================================================================
  // B1: message to the edge
  // ==========================================================================

  // V'' is 0 exactly where V reached its minimum, so its lowest zero is z.
  logic [7:0] zero;
  logic [7:0] first_zero;
  logic [2:0] decision;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      zero[x] = vm_data[6 * x +: 6] == 6'd0;
    end
  end

  assign first_zero = zero & ~(zero << 1) & ~(zero << 2) & ~(zero << 3)
                    & ~(zero << 4) & ~(zero << 5) & ~(zero << 6) & ~(zero << 7);
  assign decision   = encode_one_hot(first_zero);

  logic        b1_valid;
  logic [34:0] b1_message;
  logic [2:0]  b1_centre;
  logic [47:0] b1_normalized;
  logic [8:0]  b1_slots;
  logic [2:0]  b1_read;
  logic [2:0]  b1_coef;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end
    else begin
      b1_valid <= vm_valid;
    end
    b1_message    <= check_message(group_row, group_column, vm_edge);
    b1_centre     <= group_row[107:105] ^ decision;
    b1_normalized <= vm_data[47:0];
    b1_slots      <= vm_data[56:48];
    b1_read       <= vm_data[59:57];
    b1_coef       <= vm_coef;
  end

  // ==========================================================================
  // B2: Qn' = V'' + R'
  // ==========================================================================

  logic [55:0] sum;

  always_comb begin
    logic [55:0] by_deviation;
    logic [55:0] centred;

    by_deviation[6:0] = 7'd0;
    for (int e = 1; e < 8; e++) begin
      by_deviation[7 * e +: 7] = {2'b00, b1_message[5 * (e - 1) +: 5]};
    end
    centred = xor_permute(by_deviation, b1_centre);
    for (int x = 0; x < 8; x++) begin
      sum[7 * x +: 7] = {1'b0, b1_normalized[6 * x +: 6]} + centred[7 * x +: 7];
    end
  end

  logic        b2_valid;
  logic [55:0] b2_sum;
  logic [8:0]  b2_slots;
  logic [2:0]  b2_read;
  logic [2:0]  b2_coef;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end
    else begin
      b2_valid <= b1_valid;
    end
    b2_sum   <= sum;
    b2_slots <= b1_slots;
    b2_read  <= b1_read;
    b2_coef  <= b1_coef;
  end

  // ==========================================================================
  // B3: minimum and inverse permutation
  // ==========================================================================

  logic [7:0]  winner;
  logic [6:0]  minimum;
  logic [55:0] natural;

  assign winner  = lowest_minimum(b2_sum, 1'b0);
  assign natural = rotate_powers(b2_sum, gf_log(gf_inv(b2_coef)));

  always_comb begin
    logic [6:0] selected;

    selected = 7'd0;
    for (int x = 0; x < 8; x++) begin
      selected = selected | (b2_sum[7 * x +: 7] & {7{winner[x]}});
    end
    minimum = selected;
  end

  logic        b3_valid;
  logic [55:0] b3_natural;
  logic [6:0]  b3_minimum;
  logic [8:0]  b3_slots;
  logic [2:0]  b3_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_valid <= 1'b0;
    end
    else begin
      b3_valid <= b2_valid;
    end
    b3_natural <= natural;
    b3_minimum <= minimum;
    b3_slots   <= b2_slots;
    b3_read    <= b2_read;
  end

  // ==========================================================================
  // B4: normalization and c_new
  // ==========================================================================

  // The zeros of Q_new are the positions equal to the minimum, so c_new comes
  // from an equality test beside the subtraction rather than after it.
  logic [47:0] posterior;
  logic [7:0]  at_minimum;
  logic [7:0]  first_minimum;

  always_comb begin
    logic [6:0] offset;

    for (int a = 0; a < 8; a++) begin
      offset                = b3_natural[7 * a +: 7] - b3_minimum;
      posterior[6 * a +: 6] = (offset > 7'd63) ? 6'd63 : 6'(offset);
      at_minimum[a]         = b3_natural[7 * a +: 7] == b3_minimum;
    end
  end

  assign first_minimum = at_minimum & ~(at_minimum << 1) & ~(at_minimum << 2) & ~(at_minimum << 3)
                       & ~(at_minimum << 4) & ~(at_minimum << 5) & ~(at_minimum << 6) & ~(at_minimum << 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= b3_valid;
    end
    result_symbol  <= {b3_slots, posterior};
    result_changed <= b3_valid & ~first_minimum[b3_read];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks wait for the first reset, because every register is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst && vm_valid) begin
      assert (zero != 8'd0)
        else $error("message_generator: V'' of edge %0d has no zero", vm_edge);
      assert (vm_edge < 5'd27)
        else $error("message_generator: edge %0d out of range", vm_edge);
    end
    if (reset_seen && !rst && b2_valid) begin
      assert ($onehot(winner))
        else $error("message_generator: no single lowest minimum");
    end
  end
`endif

endmodule
