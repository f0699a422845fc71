// ----------------------------------------------------------------------------
// decode_core.sv : layered decode pipeline around the check lanes
// ----------------------------------------------------------------------------

module decode_core
  import alcester_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         start,
  input  logic [3:0]   budget,
  input  logic         decode_enable,
  output logic         iteration_end,
  output logic         iteration_clean,

  input  logic         load_write,
  input  logic [7:0]   load_address,
  input  logic [227:0] load_half0,
  input  logic [227:0] load_half1,

  input  logic         unload_read,
  input  logic [7:0]   unload_address,
  output logic [227:0] unload_half0,
  output logic [227:0] unload_half1
);

  logic clear;

  assign clear = rst || start;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The front gate skips the edge that follows a cycle whose read was wanted
  // but not issued, which freezes every register from S0 to the minimum
  // tracking. Both gates are forced on by the reset and by start, so the
  // clear reaches every control register behind them.
  logic       stall;
  logic       freeze_gate;
  logic [3:0] freeze_lane;
  logic       front_open;
  logic       decode_open;
  logic       front_clk;
  logic       decode_clk;

  assign front_open  = clear || (decode_enable && !freeze_gate);
  assign decode_open = clear || decode_enable;

  clock_gate front_gate (
    .clk         (clk),
    .enable      (front_open),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  clock_gate decode_gate (
    .clk         (clk),
    .enable      (decode_open),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  // ==========================================================================
  // Read issue and stall
  // ==========================================================================

  logic       b4_valid;
  logic       b4_half;
  logic       write_valid;
  logic       write_half;
  logic [7:0] write_address;

  logic [1:0] read_issue;
  logic       read_half;
  logic [7:0] read_address;
  logic [2:0] read_coef;
  logic [1:0] read_slot;
  logic [1:0] read_rotation;
  logic [4:0] read_position;
  logic       read_first_iteration;

  hazard_control hazard (
    .clk                  (decode_clk),
    .rst                  (rst),
    .start                (start),
    .budget               (budget),
    .next_write_valid     (b4_valid),
    .next_write_half      (b4_half),
    .write_valid          (write_valid),
    .write_half           (write_half),
    .write_address        (write_address),
    .read_issue           (read_issue),
    .read_half            (read_half),
    .read_address         (read_address),
    .read_coef            (read_coef),
    .read_slot            (read_slot),
    .read_rotation        (read_rotation),
    .read_position        (read_position),
    .read_first_iteration (read_first_iteration),
    .stall                (stall),
    .freeze_gate          (freeze_gate),
    .freeze_lane          (freeze_lane)
  );

  // ==========================================================================
  // Posterior memory
  // ==========================================================================

  logic         read_returning;
  logic         capture_loaded;
  logic [227:0] capture_lanes;
  logic [1:0]   b4_rotation;
  logic [7:0]   b4_address;
  logic [227:0] result_lanes;

  posterior_memory posterior (
    .clk              (clk),
    .decode_clk       (decode_clk),
    .front_clk        (front_clk),
    .rst              (rst),
    .start            (start),
    .decode_enable    (decode_enable),
    .load_write       (load_write),
    .load_address     (load_address),
    .load_half0       (load_half0),
    .load_half1       (load_half1),
    .unload_read      (unload_read),
    .unload_address   (unload_address),
    .unload_half0     (unload_half0),
    .unload_half1     (unload_half1),
    .read_issue       (read_issue),
    .read_half        (read_half),
    .read_address     (read_address),
    .read_rotation    (read_rotation),
    .read_returning   (read_returning),
    .capture_loaded   (capture_loaded),
    .capture_lanes    (capture_lanes),
    .write_load       (b4_valid),
    .write_half_in    (b4_half),
    .write_address_in (b4_address),
    .write_rotation   (b4_rotation),
    .write_lanes      (result_lanes),
    .write_valid      (write_valid),
    .write_half       (write_half),
    .write_address    (write_address)
  );

  // ==========================================================================
  // Edge fields beside the capture register
  // ==========================================================================

  // The capture register feeds the lanes directly, so the first check_lane
  // register holds each edge in the cycles of stage S0 and the minimum
  // tracking still falls in cycle I+7.

  logic [2:0] return_coef;
  logic [1:0] return_slot;
  logic [4:0] return_position;
  logic       return_group_first;
  logic       return_group_last;
  logic       return_first_iteration;
  logic [2:0] capture_coef;
  logic [1:0] capture_slot;
  logic [4:0] capture_position;
  logic       capture_group_first;
  logic       capture_group_last;
  logic       capture_first_iteration;

  always_ff @(posedge decode_clk) begin
    return_coef            <= read_coef;
    return_slot            <= read_slot;
    return_position        <= read_position;
    return_group_first     <= read_position == 5'd0;
    return_group_last      <= read_position == 5'd26;
    return_first_iteration <= read_first_iteration;
  end

  always_ff @(posedge front_clk) begin
    if (read_returning) begin
      capture_coef            <= return_coef;
      capture_slot            <= return_slot;
      capture_position        <= return_position;
      capture_group_first     <= return_group_first;
      capture_group_last      <= return_group_last;
      capture_first_iteration <= return_first_iteration;
    end
  end

  // ==========================================================================
  // Check lanes and message generators
  // ==========================================================================

  logic [3:0]   advance;
  logic [3:0]   vm_write;
  logic [255:0] vm_write_data;
  logic [255:0] vm_read_data;
  logic [3:0]   row_done;
  logic [431:0] row_state;
  logic [3:0]   row_syndrome_zero;
  logic [431:0] check_state_data;
  logic [3:0]   shadow_load;
  logic [107:0] shadow_state;
  logic [3:0]   result_valid;
  logic [3:0]   result_changed;

  logic         vm_valid;
  logic [4:0]   vm_edge;
  logic [2:0]   vm_coef;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign advance[lane] = decode_enable && !freeze_lane[lane];

    check_lane check (
      .clk                (front_clk),
      .core_clk           (clk),
      .front_open         (front_open),
      .rst                (clear),
      .test_enable        (test_enable),
      .advance            (advance[lane]),
      .s0_valid           (capture_loaded),
      .s0_symbol          (capture_lanes[57 * lane +: 57]),
      .s0_coef            (capture_coef),
      .s0_edge            (capture_position),
      .s0_slot            (capture_slot),
      .s0_first_iteration (capture_first_iteration),
      .s0_group_first     (capture_group_first),
      .s0_group_last      (capture_group_last),
      .shadow_load        (shadow_load[lane]),
      .shadow_state       (shadow_state),
      .vm_write           (vm_write[lane]),
      .vm_data            (vm_write_data[64 * lane +: 64]),
      .row_done           (row_done[lane]),
      .row_state          (row_state[108 * lane +: 108]),
      .row_syndrome_zero  (row_syndrome_zero[lane])
    );

    message_generator generator (
      .clk              (decode_clk),
      .core_clk         (clk),
      .decode_open      (decode_open),
      .rst              (clear),
      .test_enable      (test_enable),
      .row_done         (row_done[lane]),
      .row_state        (row_state[108 * lane +: 108]),
      .check_state_data (check_state_data[108 * lane +: 108]),
      .vm_valid         (vm_valid),
      .vm_data          (vm_read_data[64 * lane +: 64]),
      .vm_edge          (vm_edge),
      .vm_coef          (vm_coef),
      .result_valid     (result_valid[lane]),
      .result_symbol    (result_lanes[57 * lane +: 57]),
      .result_changed   (result_changed[lane])
    );
  end

  // ==========================================================================
  // Back-end group pointer
  // ==========================================================================

  // Groups finish in schedule order, so the back end counts its own groups
  // instead of taking them from the front end.
  logic [1:0] finish_layer;
  logic [3:0] finish_group;
  logic       finish_parity;
  logic       finish_after_first;
  logic [5:0] finish_row_group;

  always_ff @(posedge decode_clk) begin
    if (clear) begin
      finish_layer       <= 2'd0;
      finish_group       <= 4'd0;
      finish_parity      <= 1'b0;
      finish_after_first <= 1'b0;
    end
    else if (row_done[0]) begin
      if (finish_group == 4'd11) begin
        finish_group <= 4'd0;
        finish_layer <= finish_layer + 2'd1;
        if (finish_layer == 2'd3) begin
          finish_parity      <= !finish_parity;
          finish_after_first <= 1'b1;
        end
      end
      else begin
        finish_group <= finish_group + 4'd1;
      end
    end
  end

  assign finish_row_group = 6'(finish_layer) * 6'd12 + 6'(finish_group);

  // ==========================================================================
  // Back-end sequence, variable-message reads in M+1 to M+27
  // ==========================================================================

  logic       sequence_active;
  logic [4:0] sequence_edge;
  logic [1:0] sequence_layer;
  logic [3:0] sequence_group;
  logic       sequence_last_group;

  always_ff @(posedge decode_clk) begin
    if (clear) begin
      sequence_active <= 1'b0;
      sequence_edge   <= 5'd0;
    end
    else if (row_done[0]) begin
      sequence_active <= 1'b1;
      sequence_edge   <= 5'd0;
    end
    else if (sequence_active) begin
      if (sequence_edge == 5'd26) begin
        sequence_active <= 1'b0;
      end
      sequence_edge <= sequence_edge + 5'd1;
    end
    if (row_done[0]) begin
      sequence_layer      <= finish_layer;
      sequence_group      <= finish_group;
      sequence_last_group <= finish_layer == 2'd3 && finish_group == 4'd11;
    end
  end

  variable_message_memory variable_message (
    .clk           (clk),
    .decode_clk    (decode_clk),
    .rst           (rst),
    .start         (start),
    .decode_enable (decode_enable),
    .write_enable  (vm_write[0]),
    .write_data    (vm_write_data),
    .read_enable   (sequence_active),
    .read_macro    (sequence_group[0]),
    .read_address  (sequence_edge),
    .read_data     (vm_read_data)
  );

  check_state_memory check_state (
    .clk              (clk),
    .decode_clk       (decode_clk),
    .rst              (rst),
    .start            (start),
    .decode_enable    (decode_enable),
    .row_done         (row_done[0]),
    .row_group        (finish_row_group),
    .prefetch         (finish_after_first || finish_row_group >= 6'd46),
    .check_state_data (check_state_data),
    .read_allowed     (!stall),
    .shadow_load      (shadow_load),
    .shadow_state     (shadow_state)
  );

  // ==========================================================================
  // Write placement, M+2 to M+6
  // ==========================================================================

  // The word, half and rotation of each write come from the back end's own
  // schedule port and travel beside the message generators. The table is
  // read in M+1+j and the word is placed in M+2+j.
  logic [1:0] lookup_quarter;
  logic [3:0] lookup_remainder;
  logic [7:0] lookup_base;
  logic       lookup_flip;
  logic [2:0] lookup_coef;
  logic [3:0] vm_group;
  logic [1:0] vm_quarter;
  logic [3:0] vm_remainder;
  logic [7:0] vm_base;
  logic       vm_flip;
  logic       vm_last;
  logic [1:0] place_rotation;
  logic       place_half;
  logic [7:0] place_address;

  schedule_rom schedule (
    .lookup_layer     (sequence_layer),
    .lookup_position  (sequence_edge),
    .lookup_quarter   (lookup_quarter),
    .lookup_remainder (lookup_remainder),
    .lookup_base      (lookup_base),
    .lookup_flip      (lookup_flip),
    .lookup_coef      (lookup_coef),
    .lookup_slot      (),
    .place_group      (vm_group),
    .place_quarter    (vm_quarter),
    .place_remainder  (vm_remainder),
    .place_base       (vm_base),
    .place_flip       (vm_flip),
    .place_rotation   (place_rotation),
    .place_half       (place_half),
    .place_address    (place_address)
  );

  always_ff @(posedge decode_clk) begin
    if (clear) begin
      vm_valid <= 1'b0;
    end
    else begin
      vm_valid <= sequence_active;
    end
    vm_edge      <= sequence_edge;
    vm_coef      <= lookup_coef;
    vm_group     <= sequence_group;
    vm_quarter   <= lookup_quarter;
    vm_remainder <= lookup_remainder;
    vm_base      <= lookup_base;
    vm_flip      <= lookup_flip;
    vm_last      <= sequence_last_group && sequence_edge == 5'd26;
  end

  logic [3:0] delay_valid;
  logic [3:0] delay_half;
  logic [3:0] delay_last;
  logic [7:0] delay_address  [4];
  logic [1:0] delay_rotation [4];

  always_ff @(posedge decode_clk) begin
    if (clear) begin
      delay_valid <= 4'd0;
    end
    else begin
      delay_valid <= {delay_valid[2:0], vm_valid};
    end
    delay_half        <= {delay_half[2:0], place_half};
    delay_last        <= {delay_last[2:0], vm_last};
    delay_address[0]  <= place_address;
    delay_rotation[0] <= place_rotation;
    for (int stage = 1; stage < 4; stage++) begin
      delay_address[stage]  <= delay_address[stage - 1];
      delay_rotation[stage] <= delay_rotation[stage - 1];
    end
  end

  assign b4_valid    = delay_valid[3];
  assign b4_half     = delay_half[3];
  assign b4_address  = delay_address[3];
  assign b4_rotation = delay_rotation[3];

  // ==========================================================================
  // Iteration end and convergence flags
  // ==========================================================================

  logic       write_last;
  logic       write_parity;
  logic [1:0] syndrome_dirty;
  logic       change_dirty;
  logic       row_failed;
  logic       result_changed_any;

  assign row_failed         = row_done[0] && row_syndrome_zero != 4'b1111;
  assign result_changed_any = |(result_valid & result_changed);
  assign iteration_end      = write_valid && write_last && decode_enable;
  assign iteration_clean    = !syndrome_dirty[write_parity] && !change_dirty;

  always_ff @(posedge decode_clk) begin
    if (clear) begin
      write_last <= 1'b0;
    end
    else begin
      write_last <= b4_valid && delay_last[3];
    end
  end

  // The next iteration's first B4 result can fall in the iteration_end cycle,
  // so it is kept while the finished iteration's flags are cleared.
  always_ff @(posedge decode_clk) begin
    if (clear) begin
      write_parity   <= 1'b0;
      syndrome_dirty <= 2'b00;
      change_dirty   <= 1'b0;
    end
    else begin
      if (iteration_end) begin
        write_parity                 <= !write_parity;
        syndrome_dirty[write_parity] <= 1'b0;
      end
      if (row_failed) begin
        syndrome_dirty[finish_parity] <= 1'b1;
      end
      change_dirty <= (change_dirty && !iteration_end) || result_changed_any;
    end
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks wait for the first reset, because every register is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  int         decode_cycle;
  int         iterations_done;
  int         issued_edges;
  int         written_edges;
  logic [8:0] read_word [4][27];
  logic       turnaround_active;
  int         turnaround;

  always_ff @(posedge clk) begin
    if (clear) begin
      decode_cycle      <= 0;
      iterations_done   <= 0;
      issued_edges      <= 0;
      written_edges     <= 0;
      turnaround_active <= 1'b0;
    end
    else begin
      decode_cycle <= decode_cycle + 1;

      if (read_issue != 2'b00 && decode_enable) begin
        read_word[(issued_edges / 27) % 4][issued_edges % 27] <= {read_half, read_address};
        issued_edges <= issued_edges + 1;
      end

      if (write_valid && decode_enable) begin
        if (reset_seen) begin
          assert ({write_half, write_address} == read_word[(written_edges / 27) % 4][written_edges % 27])
            else $error("decode_core: edge %0d written to half %0d address %0d, not the word it was read from",
                        written_edges, write_half, write_address);
        end
        written_edges <= written_edges + 1;
      end

      // Only the budget's last iteration has a fixed end. An earlier one ends
      // later when the next iteration's reads freeze its tail in the lanes.
      if (iteration_end) begin
        if (reset_seen && (iterations_done + 1 == int'(budget))) begin
          assert (decode_cycle == int'(DECODE_CYCLES[budget]) - 1)
            else $error("decode_core: iteration %0d ends in decode cycle %0d, not %0d",
                        iterations_done + 1, decode_cycle, int'(DECODE_CYCLES[budget]) - 1);
        end
        iterations_done <= iterations_done + 1;
      end

      // Layer turnaround in advancing cycles
      if (decode_enable && !freeze_gate && capture_loaded && capture_group_last) begin
        turnaround_active <= 1'b1;
        turnaround        <= 0;
      end
      else if (turnaround_active) begin
        if (write_valid && decode_enable && written_edges % 27 == 0) begin
          if (reset_seen) begin
            assert (turnaround <= 12)
              else $error("decode_core: layer turnaround of %0d cycles", turnaround);
          end
          turnaround_active <= 1'b0;
        end
        else if (decode_enable && !freeze_gate) begin
          turnaround <= turnaround + 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !clear && decode_enable) begin
      assert (row_done == 4'b0000 || row_done == 4'b1111)
        else $error("decode_core: lanes disagree on row_done");
      assert (result_valid == {4{b4_valid}})
        else $error("decode_core: message generator results out of step with the write schedule");
      assert (!(row_done[0] && sequence_active && sequence_edge != 5'd26))
        else $error("decode_core: row_done while the previous group reads its messages");
    end
  end
`endif

endmodule
