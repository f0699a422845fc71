// ----------------------------------------------------------------------------
// slot_controller.sv : slot timer, phases and iteration status
// ----------------------------------------------------------------------------

module slot_controller
  import alcester_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        codeword_done,
  input  logic [2:0]  codeword_budget,
  input  logic [39:0] codeword_table,

  input  logic        iteration_end,
  input  logic        iteration_clean,
  input  logic        output_busy,

  output logic        close_allowed,
  output logic        load_read_done,
  output logic [39:0] slot_table,
  output logic [3:0]  budget,
  output logic        decode_start,
  output logic        decode_enable,
  output logic        unload_start,
  output logic        discard_capture,
  output logic        slot_last,
  output logic [3:0]  iterations,
  output logic        converged,
  output logic [15:0] slot_number
);

  // ==========================================================================
  // Phase boundaries by budget
  // ==========================================================================

  typedef logic [7:0][13:0] cycle_table_t;

  function automatic cycle_table_t decode_last_table();
    cycle_table_t table_value;
    for (int code = 0; code < 8; code++) begin
      table_value[code] = DECODE_CYCLES[code + 1] + 14'd255;
    end
    return table_value;
  endfunction

  function automatic cycle_table_t slot_last_table(input logic [13:0] margin);
    cycle_table_t table_value;
    for (int code = 0; code < 8; code++) begin
      table_value[code] = SLOT_CYCLES[code + 1] - margin;
    end
    return table_value;
  endfunction

  localparam cycle_table_t DECODE_LAST = decode_last_table();
  localparam cycle_table_t SLOT_LAST   = slot_last_table(14'd1);
  localparam cycle_table_t SLOT_CLOSE  = slot_last_table(14'd3);

  // ==========================================================================
  // Slot timer
  // ==========================================================================

  logic        active;
  logic [13:0] timer;
  logic [13:0] decode_last;
  logic [13:0] last_cycle;
  logic [13:0] close_cycle;
  logic        unload_due;
  logic        unload_wait;

  assign unload_wait  = unload_due && output_busy;
  assign unload_start = unload_due && !output_busy;
  assign slot_last    = active && (timer == last_cycle);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      timer  <= '0;
    end else if (codeword_done) begin
      active <= 1'b1;
      timer  <= '0;
    end else if (slot_last) begin
      active <= 1'b0;
    end else if (active && !unload_wait) begin
      timer <= timer + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      budget      <= 4'd6;
      decode_last <= DECODE_LAST[5];
      last_cycle  <= SLOT_LAST[5];
      close_cycle <= SLOT_CLOSE[5];
      slot_table  <= '0;
    end else if (codeword_done) begin
      budget      <= {1'b0, codeword_budget} + 4'd1;
      decode_last <= DECODE_LAST[codeword_budget];
      last_cycle  <= SLOT_LAST[codeword_budget];
      close_cycle <= SLOT_CLOSE[codeword_budget];
      slot_table  <= codeword_table;
    end
  end

  // ==========================================================================
  // Input side
  // ==========================================================================

  // A closing beat accepted in the next cycle starts its slot three cycles
  // later, which must not be before this slot has ended.
  assign close_allowed  = !active || (timer >= close_cycle);
  assign load_read_done = active && (timer == 14'd242);

  // ==========================================================================
  // Decode phase
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || codeword_done) begin
      decode_start <= 1'b0;
    end else begin
      decode_start <= active && (timer == 14'd254);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || codeword_done) begin
      decode_enable <= 1'b0;
    end else if (active && (timer == 14'd255)) begin
      decode_enable <= 1'b1;
    end else if (iteration_end && iteration_clean) begin
      decode_enable <= 1'b0;
    end else if (timer == decode_last) begin
      decode_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || codeword_done) begin
      iterations <= '0;
      converged  <= 1'b0;
    end else if (decode_enable && iteration_end) begin
      iterations <= iterations + 4'd1;
      converged  <= iteration_clean;
    end
  end

  // ==========================================================================
  // Unload phase
  // ==========================================================================

  logic       unload_arrives;
  logic [2:0] due_step;

  assign unload_arrives = active && (timer == decode_last) && !unload_due;

  always_ff @(posedge clk) begin
    if (rst || codeword_done) begin
      unload_due <= 1'b0;
    end else if (unload_arrives) begin
      unload_due <= 1'b1;
    end else if (!output_busy) begin
      unload_due <= 1'b0;
    end
  end

  // The discard count is taken in the third cycle after the unload falls
  // due, whether the unload starts then or waits.
  always_ff @(posedge clk) begin
    if (rst || codeword_done) begin
      due_step <= '0;
    end else begin
      due_step <= {due_step[1:0], unload_arrives};
    end
  end

  assign discard_capture = due_step[2];

  // Slot number of the codeword in its unload, counted from 0 after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_number <= '0;
    end else if (slot_last) begin
      slot_number <= slot_number + 16'd1;
    end
  end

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
    if (reset_seen && !rst && codeword_done) begin
      assert (!active || slot_last)
        else $error("slot started before the previous slot ended");
    end
  end
`endif

endmodule
