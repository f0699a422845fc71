// ----------------------------------------------------------------------------
// output_stage.sv : unload, syndrome check, packing and output stream
// ----------------------------------------------------------------------------

module output_stage
  import alcester_pkg::*;
  import alcester_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         port_reset,

  input  logic         unload_start,
  input  logic         slot_last,
  input  logic         converged,
  input  logic [3:0]   iterations,
  input  logic [3:0]   budget,
  input  logic [15:0]  slot_number,
  input  logic [7:0]   discard_count,
  input  logic         discard_capture,
  output logic         output_busy,

  output logic         unload_read,
  output logic [7:0]   unload_address,
  input  logic [227:0] unload_half0,
  input  logic [227:0] unload_half1,

  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [6:0]   buffer_address,
  output logic [63:0]  buffer_write_data,
  input  logic [63:0]  buffer_read_data,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ==========================================================================
  // Column tables by layer
  // ==========================================================================

  // A layer that the column misses gets coefficient 0, so its products vanish
  typedef logic [35:0][3:0][5:0] layer_shift_t;
  typedef logic [35:0][3:0][2:0] layer_coef_t;

  function automatic layer_shift_t layer_shift_table();
    layer_shift_t table_value;
    table_value = '0;
    for (int column = 0; column < 36; column++) begin
      for (int edge_slot = 0; edge_slot < 3; edge_slot++) begin
        table_value[column][COLUMN_LAYER[column][edge_slot]] = COLUMN_SHIFT[column][edge_slot];
      end
    end
    return table_value;
  endfunction

  function automatic layer_coef_t layer_coef_table();
    layer_coef_t table_value;
    table_value = '0;
    for (int column = 0; column < 36; column++) begin
      for (int edge_slot = 0; edge_slot < 3; edge_slot++) begin
        table_value[column][COLUMN_LAYER[column][edge_slot]] = COLUMN_COEF[column][edge_slot];
      end
    end
    return table_value;
  endfunction

  localparam layer_shift_t LAYER_SHIFT = layer_shift_table();
  localparam layer_coef_t  LAYER_COEF  = layer_coef_table();

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic unloading;
  logic sending;
  logic unload_clk;
  logic send_clk;

  clock_gate unload_gate (
    .clk         (clk),
    .enable      (unloading || unload_start || rst),
    .test_enable (test_enable),
    .gated_clk   (unload_clk)
  );

  clock_gate send_gate (
    .clk         (clk),
    .enable      (sending || rst),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  // ==========================================================================
  // Unload reads
  // ==========================================================================

  logic       reading;
  logic [5:0] read_column;
  logic [2:0] read_step;
  logic       status_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading        <= 1'b0;
      read_column    <= '0;
      read_step      <= '0;
      unload_address <= '0;
    end else if (unload_start) begin
      reading        <= 1'b1;
      read_column    <= '0;
      read_step      <= '0;
      unload_address <= '0;
    end else if (reading) begin
      reading        <= (unload_address != 8'd215);
      unload_address <= unload_address + 8'd1;
      if (read_step == 3'd5) begin
        read_step   <= '0;
        read_column <= read_column + 6'd1;
      end else begin
        read_step <= read_step + 3'd1;
      end
    end
  end

  assign unload_read = reading;

  // ==========================================================================
  // Hard decisions
  // ==========================================================================

  // Lowest index of the smallest of four posteriors, returned as
  // {index, value}
  function automatic logic [7:0] minimum_of_four(input logic [23:0] values);
    logic [5:0] value [0:3];
    logic       wins;
    logic [7:0] result;
    for (int a = 0; a < 4; a++) begin
      value[a] = values[6 * a +: 6];
    end
    result = {2'd3, value[3]};
    for (int a = 2; a >= 0; a--) begin
      wins = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b < a) begin
          wins = wins && (value[a] < value[b]);
        end else if (b > a) begin
          wins = wins && (value[a] <= value[b]);
        end
      end
      if (wins) begin
        result = {2'(a), value[a]};
      end
    end
    return result;
  endfunction

  logic         data_valid;
  logic [5:0]   data_column;
  logic [2:0]   data_step;
  logic [455:0] data_symbols;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= reading;
    end
  end

  always_ff @(posedge unload_clk) begin
    data_column <= read_column;
    data_step   <= read_step;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      data_symbols[57 * p +: 57]       = unload_half0[57 * p +: 57];
      data_symbols[57 * (p + 4) +: 57] = unload_half1[57 * p +: 57];
    end
  end

  logic         group_valid;
  logic [5:0]   group_column;
  logic [2:0]   group_step;
  logic [127:0] group_minimum;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= data_valid;
    end
  end

  always_ff @(posedge unload_clk) begin
    group_column <= data_column;
    group_step   <= data_step;
    for (int s = 0; s < 8; s++) begin
      group_minimum[16 * s +: 8]     <= minimum_of_four(data_symbols[57 * s +: 24]);
      group_minimum[16 * s + 8 +: 8] <= minimum_of_four(data_symbols[57 * s + 24 +: 24]);
    end
  end

  logic        decision_valid;
  logic [5:0]  decision_column;
  logic [2:0]  decision_step;
  logic        decision_flip;
  logic [23:0] decision;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= group_valid;
    end
  end

  always_ff @(posedge unload_clk) begin
    decision_column <= group_column;
    decision_step   <= group_step;
    decision_flip   <= HALF_FLIP[group_column];
    for (int s = 0; s < 8; s++) begin
      if (group_minimum[16 * s +: 6] <= group_minimum[16 * s + 8 +: 6]) begin
        decision[3 * s +: 3] <= {1'b0, group_minimum[16 * s + 6 +: 2]};
      end else begin
        decision[3 * s +: 3] <= {1'b1, group_minimum[16 * s + 14 +: 2]};
      end
    end
  end

  // ==========================================================================
  // Row placement
  // ==========================================================================

  // Position p of a word w in column c lands in layer l on row group
  // g = (w - s) mod 12, lane (rot + p) mod 4 with rot = ((w - s) mod 48) / 12.
  logic [3:0][3:0] half0_group;
  logic [3:0][1:0] half0_rotation;
  logic [3:0][3:0] half1_group;
  logic [3:0][1:0] half1_rotation;
  logic [3:0][2:0] layer_coef;

  function automatic logic [5:0] row_offset(input logic [3:0] word_index, input logic [5:0] shift);
    logic [6:0] difference;
    difference = {3'd0, word_index} + 7'd48 - {1'b0, shift};
    if (difference >= 7'd48) begin
      difference = difference - 7'd48;
    end
    return difference[5:0];
  endfunction

  function automatic logic [5:0] group_and_rotation(input logic [5:0] offset);
    logic [1:0] rotation;
    logic [3:0] group_index;
    if (offset >= 6'd36) begin
      rotation = 2'd3;
    end else if (offset >= 6'd24) begin
      rotation = 2'd2;
    end else if (offset >= 6'd12) begin
      rotation = 2'd1;
    end else begin
      rotation = 2'd0;
    end
    // Subtracting 12 rot is adding 4 rot modulo 16
    group_index = offset[3:0] + {rotation, 2'd0};
    return {rotation, group_index};
  endfunction

  logic [3:0]      even_index;
  logic [3:0]      half0_index;
  logic [3:0]      half1_index;
  logic [3:0][5:0] half0_offset;
  logic [3:0][5:0] half1_offset;

  assign even_index  = {data_step, 1'b0};
  assign half0_index = even_index + {3'd0, HALF_FLIP[data_column]};
  assign half1_index = even_index + {3'd0, !HALF_FLIP[data_column]};

  always_ff @(posedge unload_clk) begin
    for (int l = 0; l < 4; l++) begin
      half0_offset[l] <= row_offset(half0_index, LAYER_SHIFT[data_column][l]);
      half1_offset[l] <= row_offset(half1_index, LAYER_SHIFT[data_column][l]);
    end
  end

  always_ff @(posedge unload_clk) begin
    for (int l = 0; l < 4; l++) begin
      {half0_rotation[l], half0_group[l]} <= group_and_rotation(half0_offset[l]);
      {half1_rotation[l], half1_group[l]} <= group_and_rotation(half1_offset[l]);
      layer_coef[l] <= LAYER_COEF[group_column][l];
    end
  end

  // ==========================================================================
  // Row checks
  // ==========================================================================

  // Row 48l + 12k + g holds its check sum at [3(48l + 12k + g) +: 3]
  logic [575:0]          checks;
  logic [575:0]          check_update;
  logic [3:0][3:0][2:0]  half0_lane;
  logic [3:0][3:0][2:0]  half1_lane;
  logic [2:0]            product0;
  logic [2:0]            product1;
  logic [1:0]            position0;
  logic [1:0]            position1;
  logic [8:0]            row;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        position0        = 2'(k) - half0_rotation[l];
        position1        = 2'(k) - half1_rotation[l];
        product0         = gf_mul(layer_coef[l], decision[3 * position0 +: 3]);
        product1         = gf_mul(layer_coef[l], decision[12 + 3 * position1 +: 3]);
        half0_lane[l][k] = product0;
        half1_lane[l][k] = product1;
      end
    end
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < 12; g++) begin
          row = 9'(48 * l + 12 * k + g);
          check_update[3 * row +: 3] = ((half0_group[l] == 4'(g)) ? half0_lane[l][k] : 3'd0)
                                     ^ ((half1_group[l] == 4'(g)) ? half1_lane[l][k] : 3'd0);
        end
      end
    end
  end

  always_ff @(posedge unload_clk) begin
    if (unload_start) begin
      checks <= '0;
    end else if (decision_valid) begin
      checks <= checks ^ check_update;
    end
  end

  // ==========================================================================
  // Failing checks
  // ==========================================================================

  logic [2:0]       count_step;
  logic [11:0][4:0] count16;
  logic [3:0][6:0]  count48;
  logic [7:0]       failing;
  logic             last_decision;

  function automatic logic [4:0] nonzero_rows(input logic [47:0] rows);
    logic [15:0]     flags;
    logic [3:0][2:0] quarter;
    for (int r = 0; r < 16; r++) begin
      flags[r] = |rows[3 * r +: 3];
    end
    for (int q = 0; q < 4; q++) begin
      quarter[q] = ({2'd0, flags[4 * q]} + {2'd0, flags[4 * q + 1]})
                 + ({2'd0, flags[4 * q + 2]} + {2'd0, flags[4 * q + 3]});
    end
    return ({2'd0, quarter[0]} + {2'd0, quarter[1]}) + ({2'd0, quarter[2]} + {2'd0, quarter[3]});
  endfunction

  assign last_decision = decision_valid && (decision_column == 6'd35) && (decision_step == 3'd5);

  always_ff @(posedge clk) begin
    if (rst || unload_start) begin
      count_step <= '0;
    end else begin
      count_step <= {count_step[1:0], last_decision};
    end
  end

  always_ff @(posedge unload_clk) begin
    for (int i = 0; i < 12; i++) begin
      count16[i] <= nonzero_rows(checks[48 * i +: 48]);
    end
    for (int i = 0; i < 4; i++) begin
      count48[i] <= {2'd0, count16[3 * i]} + {2'd0, count16[3 * i + 1]} + {2'd0, count16[3 * i + 2]};
    end
  end

  assign failing = ({1'b0, count48[0]} + {1'b0, count48[1]}) + ({1'b0, count48[2]} + {1'b0, count48[3]});

  // ==========================================================================
  // Status word
  // ==========================================================================

  // The captured count waits in its own register, because the previous
  // status beat can still be queued when the count is taken.
  logic [7:0]  captured_discards;
  logic [15:0] status_slot;
  logic [7:0]  status_discards;
  logic [23:0] status_checks;

  always_ff @(posedge clk) begin
    if (discard_capture) begin
      captured_discards <= discard_count;
    end
  end

  always_ff @(posedge unload_clk) begin
    if (count_step[2]) begin
      status_slot     <= slot_number;
      status_discards <= captured_discards;
      status_checks <= {failing, 4'd0, budget, iterations, 2'd0, failing == 8'd0, converged};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unloading    <= 1'b0;
      status_ready <= 1'b0;
    end else if (unload_start) begin
      unloading    <= 1'b1;
      status_ready <= 1'b0;
    end else if (count_step[2]) begin
      unloading    <= 1'b0;
      status_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Information packing
  // ==========================================================================

  // Column words shift in two at a time, so after six steps word w sits at
  // [12w +: 12] with position p at [3p +: 3].
  logic [143:0] column_words;
  logic [143:0] column_symbols;
  logic [11:0]  even_decision;
  logic [11:0]  odd_decision;

  assign even_decision = decision_flip ? decision[12 +: 12] : decision[0 +: 12];
  assign odd_decision  = decision_flip ? decision[0 +: 12] : decision[12 +: 12];

  always_ff @(posedge unload_clk) begin
    if (decision_valid) begin
      column_words <= {odd_decision, even_decision, column_words[143:24]};
    end
  end

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      column_symbols[3 * j +: 3] = column_words[12 * (j % 12) + 3 * (j / 12) +: 3];
    end
  end

  logic         merge;
  logic [1:0]   merge_offset;
  logic [191:0] pack;
  logic [191:0] merged;
  logic [1:0]   words_ready;
  logic [6:0]   write_address;
  logic         column_done;

  assign column_done = decision_valid && (decision_step == 3'd5) && (decision_column < 6'd32);

  always_ff @(posedge clk) begin
    if (rst || unload_start) begin
      merge        <= 1'b0;
      merge_offset <= '0;
    end else begin
      merge        <= column_done;
      merge_offset <= decision_column[1:0];
    end
  end

  // Each pack word gets its own copy of the merge selects to keep their
  // fanout low.
  logic [2:0]      word_merge;
  logic [2:0][1:0] word_offset;

  for (genvar q = 0; q < 3; q++) begin : pack_select
    logic       merge_copy;
    logic [1:0] offset_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || unload_start) begin
        merge_copy  <= 1'b0;
        offset_copy <= '0;
      end else begin
        merge_copy  <= column_done;
        offset_copy <= decision_column[1:0];
      end
    end

    assign word_merge[q]  = merge_copy;
    assign word_offset[q] = offset_copy;
  end

  logic [191:0] placed_column [0:2];
  logic [191:0] next_words;

  assign next_words = {64'd0, pack[191:64]};

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      placed_column[q]     = {48'd0, column_symbols} << {word_offset[q], 4'd0};
      merged[64 * q +: 64] = placed_column[q][64 * q +: 64]
                             | ((word_offset[q] == 2'd0) ? 64'd0 : pack[64 * q +: 64]);
    end
  end

  always_ff @(posedge unload_clk) begin
    for (int q = 0; q < 3; q++) begin
      if (word_merge[q]) begin
        pack[64 * q +: 64] <= merged[64 * q +: 64];
      end else if (words_ready != 2'd0) begin
        pack[64 * q +: 64] <= next_words[64 * q +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || unload_start) begin
      words_ready   <= '0;
      write_address <= '0;
    end else if (merge) begin
      words_ready <= (merge_offset == 2'd3) ? 2'd3 : 2'd2;
    end else if (words_ready != 2'd0) begin
      words_ready   <= words_ready - 2'd1;
      write_address <= write_address + 7'd1;
    end
  end

  // ==========================================================================
  // Output buffer port
  // ==========================================================================

  logic       issue;
  logic [6:0] issue_count;

  assign buffer_write      = (words_ready != 2'd0);
  assign buffer_enable     = (buffer_write || (issue && (issue_count != 7'd72))) && !rst;
  assign buffer_address    = buffer_write ? write_address : issue_count;
  assign buffer_write_data = pack[63:0];

  // ==========================================================================
  // Output stream
  // ==========================================================================

  // Three entries cover the read latency of the buffer, so a read is issued
  // without looking at m_axis_tready and the beats still leave one a cycle.
  // The entries form a ring, so m_axis_tready only moves the read pointer.
  logic        inflight;
  logic        inflight_status;
  logic [1:0]  count;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        pop;
  logic [63:0] entry [0:2];
  logic [63:0] incoming;
  logic [63:0] head;

  // The status flags drive m_axis_tuser and m_axis_tlast, so they are reset
  // to keep those ports known from reset on, unlike the data entries.
  logic [2:0]  entry_status;

  assign issue = sending && (issue_count != 7'd73) && ({1'b0, count} + {2'd0, inflight} < 3'd3);
  assign head  = entry[read_pointer];
  assign pop   = m_axis_tvalid && m_axis_tready;

  assign incoming = inflight_status ? {status_slot, 8'd0, status_discards, 8'd0, status_checks}
                                   : buffer_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending         <= 1'b0;
      issue_count     <= '0;
      inflight        <= 1'b0;
      inflight_status <= 1'b0;
      count           <= '0;
      write_pointer   <= '0;
      read_pointer    <= '0;
    end else begin
      inflight        <= issue;
      inflight_status <= issue && (issue_count == 7'd72);
      count           <= count - {1'b0, pop} + {1'b0, inflight};
      if (inflight) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (slot_last) begin
        sending     <= 1'b1;
        issue_count <= '0;
      end else begin
        if (issue) begin
          issue_count <= issue_count + 7'd1;
        end
        if (pop && entry_status[read_pointer]) begin
          sending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge send_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (inflight && (write_pointer == 2'(i))) begin
        entry[i] <= incoming;
      end
    end
  end

  always_ff @(posedge send_clk) begin
    if (rst) begin
      entry_status <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (inflight && (write_pointer == 2'(i))) begin
          entry_status[i] <= inflight_status;
        end
      end
    end
  end

  assign m_axis_tdata  = head;
  assign m_axis_tuser  = entry_status[read_pointer];
  assign m_axis_tlast  = entry_status[read_pointer];
  assign m_axis_tvalid = (count != 2'd0) && !rst && !port_reset;
  assign output_busy   = sending;

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks wait for the first reset, because every register is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(slot_last && (!status_ready || (words_ready != 2'd0))))
        else $error("unload ran past the end of its slot");
      assert (!(unload_start && sending))
        else $error("unload started while output beats were waiting");
      assert (!(buffer_write && issue && (issue_count != 7'd72)))
        else $error("output buffer write met a read");
    end
  end
`endif

endmodule
