// ----------------------------------------------------------------------------
// input_converter.sv : soft reads to initial posteriors
// ----------------------------------------------------------------------------

module input_converter
  import alcester_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         load_start,
  input  logic         decode_start,
  input  logic [39:0]  table_entries,

  input  logic         stream_write,
  input  logic [7:0]   stream_address,
  input  logic [63:0]  stream_write_data,
  input  logic [63:0]  last_word,

  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [7:0]   buffer_address,
  output logic [63:0]  buffer_write_data,
  input  logic [63:0]  buffer_read_data,

  output logic         load_write,
  output logic [7:0]   load_address,
  output logic [227:0] load_half0,
  output logic [227:0] load_half1
);

  // ==========================================================================
  // Column boundaries
  // ==========================================================================

  // Word of the input buffer that holds the last raw bit of each column, and
  // the offset of the column in the assembly window once that word arrives.
  typedef logic [35:0][7:0] word_table_t;
  typedef logic [35:0][1:0] offset_table_t;

  function automatic word_table_t column_end_table();
    word_table_t table_value;
    for (int column = 0; column < 36; column++) begin
      table_value[column] = 8'((432 * column + 431) / 64);
    end
    return table_value;
  endfunction

  function automatic offset_table_t column_offset_table();
    offset_table_t table_value;
    int end_bit;
    for (int column = 0; column < 36; column++) begin
      end_bit = 432 * (column + 1) - 64 * ((432 * column + 431) / 64);
      table_value[column] = 2'((end_bit - 16) / 16);
    end
    return table_value;
  endfunction

  localparam word_table_t   COLUMN_END_WORD = column_end_table();
  localparam offset_table_t COLUMN_OFFSET   = column_offset_table();

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // Column boundaries are found in the read cycle and registered, so the
  // wide assembly muxes see settled selects when the data arrives.
  logic       active;
  logic       reading;
  logic [7:0] read_address;
  logic [5:0] read_column;
  logic       column_end;
  logic       data_valid;
  logic       data_last;
  logic       column_ready;

  assign column_end = reading && (read_address == COLUMN_END_WORD[read_column]);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading      <= 1'b0;
      read_address <= '0;
      read_column  <= '0;
    end else if (load_start) begin
      reading      <= 1'b1;
      read_address <= '0;
      read_column  <= '0;
    end else if (reading) begin
      reading      <= (read_address != 8'd242);
      read_address <= read_address + 8'd1;
      if (column_end) begin
        read_column <= read_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid   <= 1'b0;
      data_last    <= 1'b0;
      column_ready <= 1'b0;
    end else begin
      data_valid   <= reading;
      data_last    <= reading && (read_address == 8'd242);
      column_ready <= column_end;
    end
  end

  // Each staging pair gets its own copy of the selects, which would
  // otherwise drive more than 400 mux inputs each.
  logic [5:0]      pair_ready;
  logic [5:0][1:0] pair_offset;
  logic [5:0]      pair_flip;

  for (genvar k = 0; k < 6; k++) begin : pair_select
    logic       ready_copy;
    logic [1:0] offset_copy;
    logic       flip_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        ready_copy  <= 1'b0;
        offset_copy <= '0;
        flip_copy   <= 1'b0;
      end else begin
        ready_copy  <= column_end;
        offset_copy <= COLUMN_OFFSET[read_column];
        flip_copy   <= HALF_FLIP[read_column];
      end
    end

    assign pair_ready[k]  = ready_copy;
    assign pair_offset[k] = offset_copy;
    assign pair_flip[k]   = flip_copy;
  end

  // ==========================================================================
  // Input buffer port
  // ==========================================================================

  assign buffer_enable     = (reading || stream_write) && !rst;
  assign buffer_write      = stream_write && !reading;
  assign buffer_address    = reading ? read_address : stream_address;
  assign buffer_write_data = stream_write_data;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;

  clock_gate datapath_gate (
    .clk         (clk),
    .enable      (active || rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Column assembly
  // ==========================================================================

  logic [63:0]  word;
  logic [415:0] window;
  logic [479:0] full_window;

  assign word        = data_last ? last_word : buffer_read_data;
  assign full_window = {word, window};

  always_ff @(posedge gated_clk) begin
    window <= full_window[479:64];
  end

  function automatic logic [8:0] raw_symbol(input logic [479:0] bits, input logic [1:0] offset, input int position);
    case (offset)
      2'd0:    return bits[position +: 9];
      2'd1:    return bits[position + 16 +: 9];
      2'd2:    return bits[position + 32 +: 9];
      default: return bits[position + 48 +: 9];
    endcase
  endfunction

  // ==========================================================================
  // Word staging
  // ==========================================================================

  // Staging holds one column as six pairs of posterior words, half 0 first,
  // each word as four raw symbols with position p at [9p +: 9]. Pair k
  // carries words 2k and 2k + 1, swapped when the column's half bit is set,
  // and the staging moves down by one pair after every write.
  logic [431:0] staging;
  logic [431:0] column_pairs;
  logic [35:0]  column_word [0:11];

  always_comb begin
    for (int w = 0; w < 12; w++) begin
      for (int p = 0; p < 4; p++) begin
        column_word[w][9 * p +: 9] = raw_symbol(full_window, pair_offset[w / 2], 9 * (w + 12 * p));
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (pair_flip[k]) begin
        column_pairs[72 * k +: 72] = {column_word[2 * k], column_word[2 * k + 1]};
      end else begin
        column_pairs[72 * k +: 72] = {column_word[2 * k + 1], column_word[2 * k]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (pair_ready[k]) begin
        staging[72 * k +: 72] <= column_pairs[72 * k +: 72];
      end else if (k < 5) begin
        staging[72 * k +: 72] <= staging[72 * (k + 1) +: 72];
      end else begin
        staging[72 * k +: 72] <= '0;
      end
    end
  end

  logic       writing;
  logic [2:0] write_step;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      writing       <= 1'b0;
      write_step    <= '0;
      write_address <= '0;
    end else begin
      if (writing) begin
        writing       <= (write_step != 3'd5);
        write_step    <= write_step + 3'd1;
        write_address <= write_address + 8'd1;
      end
      if (column_ready) begin
        writing    <= 1'b1;
        write_step <= '0;
      end
    end
  end

  // ==========================================================================
  // Posterior conversion
  // ==========================================================================

  function automatic logic [47:0] posterior(input logic [8:0] reads, input logic [39:0] entries);
    logic [4:0] entry [0:2];
    logic [5:0] sum [0:7];
    logic [2:0] hard;
    logic [47:0] result;
    for (int i = 0; i < 3; i++) begin
      entry[i] = entries[5 * reads[3 * i +: 3] +: 5];
      hard[i]  = entry[i][4];
    end
    for (int x = 0; x < 8; x++) begin
      sum[x] = ((x[0] ? {2'd0, entry[0][3:0]} : 6'd0) + (x[1] ? {2'd0, entry[1][3:0]} : 6'd0))
             + (x[2] ? {2'd0, entry[2][3:0]} : 6'd0);
    end
    for (int a = 0; a < 8; a++) begin
      result[6 * a +: 6] = sum[3'(a) ^ hard];
    end
    return result;
  endfunction

  logic [35:0]  half0_reads;
  logic [35:0]  half1_reads;
  logic [191:0] half0_posterior;
  logic [191:0] half1_posterior;

  assign half0_reads = staging[0 +: 36];
  assign half1_reads = staging[36 +: 36];

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 4; p++) begin
      half0_posterior[48 * p +: 48] <= posterior(half0_reads[9 * p +: 9], table_entries);
      half1_posterior[48 * p +: 48] <= posterior(half1_reads[9 * p +: 9], table_entries);
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load_half0[57 * p +: 57] = {9'd0, half0_posterior[48 * p +: 48]};
      load_half1[57 * p +: 57] = {9'd0, half1_posterior[48 * p +: 48]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_write   <= 1'b0;
      load_address <= '0;
    end else begin
      load_write   <= writing;
      load_address <= write_address;
    end
  end

  // ==========================================================================
  // Gate enable
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load_start) begin
      active <= 1'b1;
    end else if (!reading && !data_valid && !writing && !column_ready) begin
      active <= 1'b0;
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
    if (reset_seen && !rst) begin
      assert (!(reading && stream_write))
        else $error("stream write met a converter read on the input buffer");
      assert (!(decode_start && (writing || load_write || data_valid)))
        else $error("load phase ran past slot cycle 255");
    end
  end
`endif

endmodule
