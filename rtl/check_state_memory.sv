// ----------------------------------------------------------------------------
// check_state_memory.sv : row states of the 192 check rows
// ----------------------------------------------------------------------------

module check_state_memory (
  input  logic         clk,
  input  logic         decode_clk,
  input  logic         rst,
  input  logic         start,
  input  logic         decode_enable,

  input  logic         row_done,
  input  logic [5:0]   row_group,
  input  logic         prefetch,
  input  logic [431:0] check_state_data,
  input  logic         read_allowed,

  output logic [3:0]   shadow_load,
  output logic [107:0] shadow_state
);

  // ==========================================================================
  // Writes in M+1 to M+4
  // ==========================================================================

  logic [3:0] write_step;
  logic [5:0] write_group;
  logic [1:0] write_lane;

  always_ff @(posedge decode_clk) begin
    if (rst || start) begin
      write_step <= 4'd0;
    end
    else begin
      write_step <= {write_step[2:0], row_done};
    end
    if (row_done) begin
      write_group <= row_group;
    end
  end

  always_comb begin
    write_lane = 2'd0;
    for (int lane = 1; lane < 4; lane++) begin
      if (write_step[lane]) begin
        write_lane = 2'(lane);
      end
    end
  end

  // ==========================================================================
  // Prefetch of group G + 2 from M+5
  // ==========================================================================

  // A read is only issued in a cycle whose successor lets the front-end
  // clock through, because the lane loads its shadow on that clock. With 27
  // advancing cycles between two row_done pulses, the four reads always end
  // before the next group's writes.
  logic       read_wanted;
  logic       read_active;
  logic [5:0] read_group;
  logic [1:0] read_lane;
  logic       read_now;
  logic       return_valid;
  logic [1:0] return_lane;

  assign read_now = read_active && read_allowed;

  always_ff @(posedge decode_clk) begin
    if (rst || start) begin
      read_wanted <= 1'b0;
      read_active <= 1'b0;
      read_lane   <= 2'd0;
    end
    else begin
      if (row_done) begin
        read_wanted <= prefetch;
      end
      if (write_step[3]) begin
        read_active <= read_wanted;
        read_lane   <= 2'd0;
      end
      else if (read_now) begin
        read_lane <= read_lane + 2'd1;
        if (read_lane == 2'd3) begin
          read_active <= 1'b0;
        end
      end
    end
    if (row_done) begin
      read_group <= row_group >= 6'd46 ? row_group - 6'd46 : row_group + 6'd2;
    end
  end

  always_ff @(posedge decode_clk) begin
    if (rst || start) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= read_now && decode_enable;
    end
    return_lane <= read_lane;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic         state_enable;
  logic         state_write;
  logic [7:0]   state_address;
  logic [127:0] state_in;
  logic [127:0] state_out;

  always_comb begin
    state_write  = decode_enable && write_step != 4'd0;
    state_enable = !rst && (state_write || (decode_enable && read_now));
    if (state_write) begin
      state_address = {write_group, write_lane};
    end
    else begin
      state_address = {read_group, read_lane};
    end
    state_in = {20'd0, check_state_data[108 * write_lane +: 108]};
  end

  sram_256x128 check_state (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_in),
    .read_data  (state_out)
  );

  assign shadow_load = return_valid ? 4'd1 << return_lane : 4'd0;

  assign shadow_state = state_out[107:0];

`ifndef SYNTHESIS
  // Checks wait for the first reset, because every register is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && decode_enable) begin
      assert (!(write_step != 4'd0 && read_now))
        else $error("check_state_memory: read and write in one cycle");
      assert (!(row_done && (read_active || write_step[2:0] != 3'd0)))
        else $error("check_state_memory: row_done before the previous prefetch ended");
    end
  end
`endif

endmodule
