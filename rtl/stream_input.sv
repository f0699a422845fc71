// ----------------------------------------------------------------------------
// stream_input.sv : input handshake, framing, configuration and packing
// ----------------------------------------------------------------------------

module stream_input (
  input  logic        clk,
  input  logic        rst,

  input  logic [71:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        close_allowed,
  input  logic        load_read_done,
  input  logic        discard_clear,

  output logic        codeword_done,
  output logic [2:0]  codeword_budget,
  output logic [39:0] codeword_table,
  output logic [7:0]  discard_count,

  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [63:0] buffer_write_data,
  output logic [63:0] last_word
);

  localparam logic [2:0]  RESET_BUDGET = 3'd5;
  localparam logic [39:0] RESET_TABLE  = {5'd31, 5'd21, 5'd21, 5'd5,
                                          5'd21, 5'd5,  5'd5,  5'd15};

  // ==========================================================================
  // Transfers and framing
  // ==========================================================================

  logic       ready;
  logic       transfer;
  logic       beat_transfer;
  logic       config_transfer;
  logic [7:0] beat_count;
  logic       discarding;
  logic       closing_beat;
  logic       valid_close;
  logic       short_close;
  logic       missing_close;
  logic       extra_word;

  assign transfer        = s_axis_tvalid && ready;
  assign beat_transfer   = transfer && !s_axis_tuser;
  assign config_transfer = transfer && s_axis_tuser;
  assign closing_beat    = (beat_count == 8'd215);

  assign valid_close   = beat_transfer && !discarding && closing_beat && s_axis_tlast;
  assign short_close   = beat_transfer && !discarding && !closing_beat && s_axis_tlast;
  assign missing_close = beat_transfer && !discarding && closing_beat && !s_axis_tlast;

  // Eight beats fill nine words, so the ninth word takes its own write cycle
  assign extra_word = beat_transfer && !discarding && !closing_beat && !s_axis_tlast
                      && (beat_count[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else if (beat_transfer) begin
      if (discarding) begin
        discarding <= !s_axis_tlast;
      end else if (missing_close) begin
        beat_count <= '0;
        discarding <= 1'b1;
      end else if (s_axis_tlast) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_done <= 1'b0;
    end else begin
      codeword_done <= valid_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || discard_clear) begin
      discard_count <= {7'd0, short_close || missing_close};
    end else if ((short_close || missing_close) && (discard_count != 8'd255)) begin
      discard_count <= discard_count + 8'd1;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [2:0]  next_budget;
  logic [39:0] next_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_budget <= RESET_BUDGET;
      next_table  <= RESET_TABLE;
    end else if (config_transfer) begin
      next_budget <= s_axis_tdata[2:0];
      next_table  <= s_axis_tdata[47:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_budget <= RESET_BUDGET;
      codeword_table  <= RESET_TABLE;
    end else if (beat_transfer && !discarding && (beat_count == 8'd0)) begin
      codeword_budget <= next_budget;
      codeword_table  <= next_table;
    end
  end

  // ==========================================================================
  // Packing into the input buffer
  // ==========================================================================

  logic [127:0] packed_beat;
  logic [63:0]  carry;
  logic         extra_pending;

  assign packed_beat = ({56'd0, s_axis_tdata} << {beat_count[2:0], 3'd0})
                       | {64'd0, (beat_count[2:0] == 3'd0) ? 64'd0 : carry};

  always_ff @(posedge clk) begin
    if (beat_transfer) begin
      carry <= packed_beat[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_transfer) begin
      buffer_write_data <= packed_beat[63:0];
    end else if (extra_pending) begin
      buffer_write_data <= carry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write   <= 1'b0;
      extra_pending  <= 1'b0;
      buffer_address <= '0;
    end else begin
      buffer_write  <= (beat_transfer && !discarding) || extra_pending;
      extra_pending <= extra_word;
      if (buffer_write) begin
        buffer_address <= buffer_address + 8'd1;
      end
      if (beat_transfer && !discarding && (beat_count == 8'd0)) begin
        buffer_address <= '0;
      end
    end
  end

  // The last word of a codeword stays in the carry register and the
  // converter takes it from there, because its slot starts reading the buffer
  // in the cycle that this write would need.
  assign last_word = carry;

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic buffer_locked;
  logic locked_next;
  logic closing_next;

  assign locked_next = valid_close || (buffer_locked && !load_read_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_locked <= 1'b0;
    end else begin
      buffer_locked <= locked_next;
    end
  end

  always_comb begin
    closing_next = !discarding && closing_beat;
    if (beat_transfer) begin
      closing_next = !discarding && !s_axis_tlast && (beat_count == 8'd214);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= !locked_next && !extra_word && !(closing_next && !close_allowed);
    end
  end

  assign s_axis_tready = ready && !rst;

endmodule
