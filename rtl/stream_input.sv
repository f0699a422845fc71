// ----------------------------------------------------------------------------
// stream_input.sv : input handshake, framing, configuration and packing
// ----------------------------------------------------------------------------

module stream_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,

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

  // The position flags below are kept in registers rather than decoded from
  // beat_count, so that the handshake ports reach every register through a
  // few levels only. Each flag is set from the count it will describe.
  logic       ready;
  logic       transfer;
  logic       beat_transfer;
  logic       config_transfer;
  logic       advance;
  logic [7:0] beat_count;
  logic       discarding;
  logic       first_beat;
  logic       closing_beat;
  logic       before_close;
  logic [7:0] word_phase;
  logic       valid_close;
  logic       short_close;
  logic       missing_close;
  logic       extra_word;

  assign transfer        = s_axis_tvalid && s_axis_tready;
  assign beat_transfer   = transfer && !s_axis_tuser;
  assign config_transfer = transfer && s_axis_tuser;
  assign advance         = beat_transfer && !discarding;

  assign valid_close   = advance && closing_beat && s_axis_tlast;
  assign short_close   = advance && !closing_beat && s_axis_tlast;
  assign missing_close = advance && closing_beat && !s_axis_tlast;

  // Eight beats fill nine words, so the ninth word takes its own write cycle
  assign extra_word = advance && !closing_beat && !s_axis_tlast && word_phase[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count   <= '0;
      discarding   <= 1'b0;
      first_beat   <= 1'b1;
      closing_beat <= 1'b0;
      before_close <= 1'b0;
      word_phase   <= 8'd1;
    end else if (beat_transfer) begin
      if (discarding) begin
        discarding <= !s_axis_tlast;
        first_beat <= s_axis_tlast;
      end else if (closing_beat || s_axis_tlast) begin
        beat_count   <= '0;
        discarding   <= !s_axis_tlast;
        first_beat   <= s_axis_tlast;
        closing_beat <= 1'b0;
        before_close <= 1'b0;
        word_phase   <= 8'd1;
      end else begin
        beat_count   <= beat_count + 8'd1;
        first_beat   <= 1'b0;
        closing_beat <= before_close;
        before_close <= (beat_count == 8'd213);
        word_phase   <= {word_phase[6:0], word_phase[7]};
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

  // ==========================================================================
  // Discarded codewords
  // ==========================================================================

  // A discard is registered before it is counted, so that the ports reach a
  // register through a few levels, and the increment after discard_total
  // adds it back in the same cycle. discard_count is therefore not delayed.
  // discard_event has no reset, because a discard in a reset cycle is
  // counted in the same way as one in a clearing cycle.
  logic       discard_event;
  logic [7:0] discard_total;

  always_ff @(posedge clk) begin
    discard_event <= short_close || missing_close;
  end

  always_ff @(posedge clk) begin
    if (rst || discard_clear) begin
      discard_total <= '0;
    end else begin
      discard_total <= discard_count;
    end
  end

  assign discard_count = (discard_event && (discard_total != 8'd255)) ? discard_total + 8'd1
                                                                     : discard_total;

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
    end else if (beat_transfer && first_beat) begin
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

  always_comb begin
    packed_beat = word_phase[0] ? '0 : {64'd0, carry};
    for (int i = 0; i < 8; i++) begin
      if (word_phase[i]) begin
        packed_beat = packed_beat | ({56'd0, s_axis_tdata} << (8 * i));
      end
    end
  end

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
      buffer_write  <= advance || extra_pending;
      extra_pending <= extra_word;
      if (buffer_write) begin
        buffer_address <= buffer_address + 8'd1;
      end
      if (beat_transfer && first_beat) begin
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

  // The next ready is prepared for each kind of beat from registers alone,
  // and the ports only choose among the three values.
  logic buffer_locked;
  logic lock_held;
  logic ready_idle;
  logic ready_last;
  logic ready_more;

  assign lock_held = buffer_locked && !load_read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_locked <= 1'b0;
    end else begin
      buffer_locked <= valid_close || lock_held;
    end
  end

  assign ready_idle = !lock_held && !(closing_beat && !close_allowed);
  assign ready_last = !lock_held && (discarding || !closing_beat);
  assign ready_more = !lock_held && (discarding || !((!closing_beat && word_phase[7])
                                                     || (before_close && !close_allowed)));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (beat_transfer) begin
      ready <= s_axis_tlast ? ready_last : ready_more;
    end else begin
      ready <= ready_idle;
    end
  end

  assign s_axis_tready = ready && !rst && !port_reset;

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
      assert (first_beat == ((beat_count == 8'd0) && !discarding))
        else $error("first_beat out of step with beat %0d", beat_count);
      assert (closing_beat == (beat_count == 8'd215) && before_close == (beat_count == 8'd214))
        else $error("closing flags out of step with beat %0d", beat_count);
      assert (word_phase == 8'd1 << beat_count[2:0])
        else $error("word_phase %b out of step with beat %0d", word_phase, beat_count);
    end
  end
`endif

endmodule
