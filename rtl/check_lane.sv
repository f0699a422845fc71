// ----------------------------------------------------------------------------
// check_lane.sv : front end of one check row, S1 to M
// ----------------------------------------------------------------------------

module check_lane
  import alcester_pkg::*;
(
  input  logic         clk,
  input  logic         core_clk,
  input  logic         front_open,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         advance,

  input  logic         s0_valid,
  input  logic [56:0]  s0_symbol,
  input  logic [2:0]   s0_coef,
  input  logic [4:0]   s0_edge,
  input  logic [1:0]   s0_slot,
  input  logic         s0_first_iteration,
  input  logic         s0_group_first,
  input  logic         s0_group_last,

  input  logic         shadow_load,
  input  logic [107:0] shadow_state,

  output logic         vm_write,
  output logic [63:0]  vm_data,
  output logic         row_done,
  output logic [107:0] row_state,
  output logic         row_syndrome_zero
);

  // ==========================================================================
  // Old row state
  // ==========================================================================

  // The column, its flags and the message to edge 0 follow the shadow by one
  // and two clock edges, so shadow_load must come at least three clock edges
  // before the group's first edge leaves S0. Edge 0 reads the shadow set, and
  // the current set is loaded from it as that edge enters S1.
  logic [107:0] shadow_row;
  logic [104:0] shadow_column;
  logic [13:0]  shadow_flags;
  logic [34:0]  shadow_first_message;
  logic [107:0] current_row;
  logic [104:0] current_column;
  logic [13:0]  current_flags;
  logic [1:0]   shadow_recent;
  logic         shadow_row_clk;
  logic         shadow_derived_clk;
  logic         current_clk;

  // Row state gates
  // The row sets load once a row group, so each set has a gate of its own.
  // Each gate takes the core clock and the front gate's enable with its
  // own, so that its registers sit one gate deep as the rest of the lane
  // does, and clock exactly on the front clock's edges where they load.
  // The derived set settles two edges after its shadow row loads, and a
  // clear opens its gate for the two edges after it as well, so that after
  // any clear the derived set again follows the shadow row.
  clock_gate shadow_row_gate (
    .clk         (core_clk),
    .enable      (front_open && shadow_load),
    .test_enable (test_enable),
    .gated_clk   (shadow_row_clk)
  );

  clock_gate shadow_derived_gate (
    .clk         (core_clk),
    .enable      (front_open && shadow_recent != 2'b00),
    .test_enable (test_enable),
    .gated_clk   (shadow_derived_clk)
  );

  clock_gate current_gate (
    .clk         (core_clk),
    .enable      (front_open && s0_valid && s0_group_first),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_recent <= 2'b11;
    end
    else begin
      shadow_recent <= {shadow_recent[0], shadow_load};
    end
  end

  always_ff @(posedge shadow_row_clk) begin
    shadow_row <= shadow_state;
  end

  always_ff @(posedge shadow_derived_clk) begin
    shadow_column        <= two_deviation_column(shadow_row);
    shadow_flags         <= column_flags(shadow_row, shadow_column);
    shadow_first_message <= check_message(shadow_row, shadow_column, 5'd0);
  end

  always_ff @(posedge current_clk) begin
    current_row    <= shadow_row;
    current_column <= shadow_column;
    current_flags  <= shadow_flags;
  end

  // ==========================================================================
  // S0 to S1
  // ==========================================================================

  // old message
  logic [34:0] old_message;

  always_comb begin
    logic [4:0] min1;
    logic [4:0] min2;
    logic [4:0] two_deviation;
    logic       own_minimum;
    logic       in_pair;
    logic [4:0] later;

    for (int e = 1; e < 8; e++) begin
      min1          = current_row[15 * (e - 1) +: 5];
      min2          = current_row[15 * (e - 1) + 5 +: 5];
      two_deviation = current_column[15 * (e - 1) +: 5];
      own_minimum   = s0_edge == current_row[15 * (e - 1) + 10 +: 5];
      in_pair       = s0_edge == current_column[15 * (e - 1) + 5 +: 5]
                   || s0_edge == current_column[15 * (e - 1) + 10 +: 5];

      // min against T2 through the stored flags
      if (in_pair) begin
        later = own_minimum ? min2 : min1;
      end
      else if (own_minimum) begin
        later = current_flags[2 * (e - 1) + 1] ? min2 : two_deviation;
      end
      else begin
        later = current_flags[2 * (e - 1)] ? min1 : two_deviation;
      end

      if (s0_first_iteration) begin
        old_message[5 * (e - 1) +: 5] = 5'd0;
      end
      else if (s0_group_first) begin
        old_message[5 * (e - 1) +: 5] = shadow_first_message[5 * (e - 1) +: 5];
      end
      else begin
        old_message[5 * (e - 1) +: 5] = later;
      end
    end
  end

  logic [2:0] old_beta;
  logic [2:0] old_decision;
  logic [2:0] old_centre;

  assign old_beta     = s0_group_first ? shadow_row[107:105] : current_row[107:105];
  assign old_decision = s0_symbol[48 + 3 * s0_slot +: 3];
  assign old_centre   = old_beta ^ old_decision;

  // coefficient permutation
  logic [47:0] permuted;

  always_comb begin
    logic [55:0] widened;
    logic [55:0] rotated;

    for (int x = 0; x < 8; x++) begin
      widened[7 * x +: 7] = {1'b0, s0_symbol[6 * x +: 6]};
    end
    rotated = rotate_powers(widened, gf_log(s0_coef));
    for (int x = 0; x < 8; x++) begin
      permuted[6 * x +: 6] = rotated[7 * x +: 6];
    end
  end

  // c_read, two of three tree levels
  logic [5:0] quad_value [2];
  logic [1:0] quad_index [2];

  always_comb begin
    logic [5:0] pair_value [4];
    logic       pair_pick [4];

    for (int k = 0; k < 4; k++) begin
      pair_pick[k]  = s0_symbol[6 * (2 * k + 1) +: 6] < s0_symbol[6 * (2 * k) +: 6];
      pair_value[k] = pair_pick[k] ? s0_symbol[6 * (2 * k + 1) +: 6] : s0_symbol[6 * (2 * k) +: 6];
    end
    for (int half = 0; half < 2; half++) begin
      if (pair_value[2 * half + 1] < pair_value[2 * half]) begin
        quad_value[half] = pair_value[2 * half + 1];
        quad_index[half] = {1'b1, pair_pick[2 * half + 1]};
      end
      else begin
        quad_value[half] = pair_value[2 * half];
        quad_index[half] = {1'b0, pair_pick[2 * half]};
      end
    end
  end

  // ==========================================================================
  // S1 register
  // ==========================================================================

  logic        s1_valid;
  logic [47:0] s1_posterior;
  logic [34:0] s1_message;
  logic [2:0]  s1_centre;
  logic [5:0]  s1_low_value;
  logic [1:0]  s1_low_index;
  logic [5:0]  s1_high_value;
  logic [1:0]  s1_high_index;
  logic [2:0]  s1_coef;
  logic [4:0]  s1_edge;
  logic [8:0]  s1_slots;
  logic [1:0]  s1_slot;
  logic        s1_group_first;
  logic        s1_group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= s0_valid;
    end
    s1_posterior   <= permuted;
    s1_message     <= old_message;
    s1_centre      <= old_centre;
    s1_low_value   <= quad_value[0];
    s1_low_index   <= quad_index[0];
    s1_high_value  <= quad_value[1];
    s1_high_index  <= quad_index[1];
    s1_coef        <= s0_coef;
    s1_edge        <= s0_edge;
    s1_slots       <= s0_symbol[56:48];
    s1_slot        <= s0_slot;
    s1_group_first <= s0_group_first;
    s1_group_last  <= s0_group_last;
  end

  // ==========================================================================
  // S1 to S2
  // ==========================================================================

  // centring and subtraction
  logic [55:0] difference;

  always_comb begin
    logic [55:0] by_deviation;
    logic [55:0] centred;

    by_deviation[6:0] = 7'd0;
    for (int e = 1; e < 8; e++) begin
      by_deviation[7 * e +: 7] = {2'b00, s1_message[5 * (e - 1) +: 5]};
    end
    centred = xor_permute(by_deviation, s1_centre);
    for (int x = 0; x < 8; x++) begin
      difference[7 * x +: 7] = {1'b0, s1_posterior[6 * x +: 6]} - centred[7 * x +: 7];
    end
  end

  // c_read, last level
  logic [2:0] read_decision;

  assign read_decision = (s1_high_value < s1_low_value) ? {1'b1, s1_high_index}
                                                        : {1'b0, s1_low_index};

  // ==========================================================================
  // S2 register
  // ==========================================================================

  logic        s2_valid;
  logic [55:0] s2_difference;
  logic [2:0]  s2_read;
  logic [2:0]  s2_coef;
  logic [4:0]  s2_edge;
  logic [8:0]  s2_slots;
  logic [1:0]  s2_slot;
  logic        s2_group_first;
  logic        s2_group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
    s2_difference  <= difference;
    s2_read        <= read_decision;
    s2_coef        <= s1_coef;
    s2_edge        <= s1_edge;
    s2_slots       <= s1_slots;
    s2_slot        <= s1_slot;
    s2_group_first <= s1_group_first;
    s2_group_last  <= s1_group_last;
  end

  // ==========================================================================
  // S2 to S3
  // ==========================================================================

  // minimum and z, all 28 comparisons in parallel
  logic [7:0] winner;
  logic [6:0] minimum;

  assign winner = lowest_minimum(s2_difference, 1'b1);

  always_comb begin
    logic [6:0] selected;

    selected = 7'd0;
    for (int x = 0; x < 8; x++) begin
      selected = selected | (s2_difference[7 * x +: 7] & {7{winner[x]}});
    end
    minimum = selected;
  end

  // ==========================================================================
  // S3 register
  // ==========================================================================

  logic        s3_valid;
  logic [55:0] s3_difference;
  logic [6:0]  s3_minimum;
  logic [2:0]  s3_decision;
  logic [2:0]  s3_read;
  logic [2:0]  s3_product;
  logic [4:0]  s3_edge;
  logic [8:0]  s3_slots;
  logic [1:0]  s3_slot;
  logic        s3_group_first;
  logic        s3_group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
    s3_difference  <= s2_difference;
    s3_minimum     <= minimum;
    s3_decision    <= encode_one_hot(winner);
    s3_read        <= s2_read;
    s3_product     <= gf_mul(s2_coef, s2_read);
    s3_edge        <= s2_edge;
    s3_slots       <= s2_slots;
    s3_slot        <= s2_slot;
    s3_group_first <= s2_group_first;
    s3_group_last  <= s2_group_last;
  end

  // ==========================================================================
  // S3 to S4
  // ==========================================================================

  // normalization
  logic [47:0] normalized;

  always_comb begin
    logic [6:0] offset;

    for (int x = 0; x < 8; x++) begin
      offset                 = s3_difference[7 * x +: 7] - s3_minimum;
      normalized[6 * x +: 6] = (offset > 7'd63) ? 6'd63 : 6'(offset);
    end
  end

  // own slot takes z
  logic [8:0] new_slots;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      new_slots[3 * k +: 3] = (s3_slot == 2'(k)) ? s3_decision : s3_slots[3 * k +: 3];
    end
  end

  // ==========================================================================
  // S4 register
  // ==========================================================================

  logic        s4_valid;
  logic [47:0] s4_normalized;
  logic [2:0]  s4_decision;
  logic [2:0]  s4_read;
  logic [2:0]  s4_product;
  logic [4:0]  s4_edge;
  logic [8:0]  s4_slots;
  logic        s4_group_first;
  logic        s4_group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid;
    end
    s4_normalized  <= normalized;
    s4_decision    <= s3_decision;
    s4_read        <= s3_read;
    s4_product     <= s3_product;
    s4_edge        <= s3_edge;
    s4_slots       <= new_slots;
    s4_group_first <= s3_group_first;
    s4_group_last  <= s3_group_last;
  end

  // ==========================================================================
  // S4 to M
  // ==========================================================================

  // deviations
  logic [34:0] deviation;

  always_comb begin
    logic [55:0] widened;
    logic [55:0] around_decision;

    for (int x = 0; x < 8; x++) begin
      widened[7 * x +: 7] = {1'b0, s4_normalized[6 * x +: 6]};
    end
    around_decision = xor_permute(widened, s4_decision);
    for (int d = 1; d < 8; d++) begin
      deviation[5 * (d - 1) +: 5] = around_decision[7 * d + 5] ? 5'd31 : around_decision[7 * d +: 5];
    end
  end

  // ==========================================================================
  // M register
  // ==========================================================================

  logic        m_valid;
  logic [34:0] m_deviation;
  logic [47:0] m_normalized;
  logic [2:0]  m_decision;
  logic [2:0]  m_read;
  logic [2:0]  m_product;
  logic [4:0]  m_edge;
  logic [8:0]  m_slots;
  logic        m_group_first;
  logic        m_group_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end
    else begin
      m_valid <= s4_valid;
    end
    m_deviation   <= deviation;
    m_normalized  <= s4_normalized;
    m_decision    <= s4_decision;
    m_read        <= s4_read;
    m_product     <= s4_product;
    m_edge        <= s4_edge;
    m_slots       <= s4_slots;
    m_group_first <= s4_group_first;
    m_group_last  <= s4_group_last;
  end

  // ==========================================================================
  // M: minimum tracking and row sums
  // ==========================================================================

  logic [107:0] tracked_row;
  logic [2:0]   tracked_syndrome;
  logic [107:0] next_row;
  logic [2:0]   next_syndrome;

  always_comb begin
    logic [4:0] previous_min1;
    logic [4:0] previous_min2;
    logic [4:0] previous_index;
    logic [4:0] reliability;

    for (int d = 1; d < 8; d++) begin
      previous_min1  = m_group_first ? 5'd31 : tracked_row[15 * (d - 1) +: 5];
      previous_min2  = m_group_first ? 5'd31 : tracked_row[15 * (d - 1) + 5 +: 5];
      previous_index = m_group_first ? 5'd0 : tracked_row[15 * (d - 1) + 10 +: 5];
      reliability    = m_deviation[5 * (d - 1) +: 5];

      if (reliability < previous_min1) begin
        next_row[15 * (d - 1) +: 15] = {m_edge, previous_min1, reliability};
      end
      else if (reliability < previous_min2) begin
        next_row[15 * (d - 1) +: 15] = {previous_index, reliability, previous_min1};
      end
      else begin
        next_row[15 * (d - 1) +: 15] = {previous_index, previous_min2, previous_min1};
      end
    end
    next_row[107:105] = (m_group_first ? 3'd0 : tracked_row[107:105]) ^ m_decision;
    next_syndrome     = (m_group_first ? 3'd0 : tracked_syndrome) ^ m_product;
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      tracked_row      <= next_row;
      tracked_syndrome <= next_syndrome;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign vm_write          = m_valid & advance;
  assign vm_data           = {4'd0, m_read, m_slots, m_normalized};
  assign row_done          = m_valid & m_group_last & advance;
  assign row_state         = next_row;
  assign row_syndrome_zero = next_syndrome == 3'd0;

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

  int shadow_age;

  always @(posedge clk) begin
    if (shadow_load) begin
      shadow_age <= 0;
    end
    else if (shadow_age < 3) begin
      shadow_age <= shadow_age + 1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst && s0_valid) begin
      if (s0_group_first && !s0_first_iteration) begin
        assert (shadow_age >= 2)
          else $error("check_lane: shadow loaded %0d edges before its group", shadow_age + 1);
      end
      assert (s0_slot != 2'd3)
        else $error("check_lane: slot 3 at S0");
      assert (s0_coef != 3'd0)
        else $error("check_lane: coefficient 0 at S0");
      assert (s0_group_first == (s0_edge == 5'd0))
        else $error("check_lane: group_first with edge %0d", s0_edge);
      assert (s0_group_last == (s0_edge == 5'd26))
        else $error("check_lane: group_last with edge %0d", s0_edge);
    end
  end
`endif

endmodule
