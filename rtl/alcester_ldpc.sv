// ----------------------------------------------------------------------------
// alcester_ldpc.sv : layered GF(8) LDPC decoder top level
// ----------------------------------------------------------------------------

module alcester_ldpc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [71:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic       rst_n_sync;
  logic       reset_root;
  logic [4:0] rst;

  reset_sync reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  reset_tree #(
    .LEAVES (5)
  ) reset_leaves (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .root       (reset_root),
    .rst        (rst)
  );

  // Both handshake outputs are held low from the fall of rst_n until the
  // tree's leaf takes over, in every mode. rst_n_sync falls with rst_n, since
  // reset_sync clears asynchronously (and is rst_n itself in test_mode), and
  // the root covers the edge after a one-edge pulse, before the leaf asserts.
  // The stream units count transfers from the port values, so a beat that
  // the port refused is never counted.
  logic port_reset;

  assign port_reset = !rst_n_sync || reset_root;

  // ==========================================================================
  // Input
  // ==========================================================================

  logic        close_allowed;
  logic        load_read_done;
  logic        discard_capture;
  logic        codeword_done;
  logic [2:0]  codeword_budget;
  logic [39:0] codeword_table;
  logic [7:0]  discard_count;
  logic        stream_write;
  logic [7:0]  stream_address;
  logic [63:0] stream_write_data;
  logic [63:0] last_word;

  stream_input input_stream (
    .clk               (clk),
    .rst               (rst[0]),
    .port_reset        (port_reset),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .close_allowed     (close_allowed),
    .load_read_done    (load_read_done),
    .discard_clear     (discard_capture),
    .codeword_done     (codeword_done),
    .codeword_budget   (codeword_budget),
    .codeword_table    (codeword_table),
    .discard_count     (discard_count),
    .buffer_write      (stream_write),
    .buffer_address    (stream_address),
    .buffer_write_data (stream_write_data),
    .last_word         (last_word)
  );

  logic         input_enable;
  logic         input_write;
  logic [7:0]   input_address;
  logic [63:0]  input_write_data;
  logic [63:0]  input_read_data;
  logic         decode_start;
  logic [39:0]  slot_table;
  logic         load_write;
  logic [7:0]   load_address;
  logic [227:0] load_half0;
  logic [227:0] load_half1;

  sram_256x64 input_buffer (
    .clk        (clk),
    .enable     (input_enable),
    .write      (input_write),
    .address    (input_address),
    .write_data (input_write_data),
    .read_data  (input_read_data)
  );

  input_converter converter (
    .clk               (clk),
    .rst               (rst[1]),
    .test_enable       (scan_en),
    .load_start        (codeword_done),
    .decode_start      (decode_start),
    .table_entries     (slot_table),
    .stream_write      (stream_write),
    .stream_address    (stream_address),
    .stream_write_data (stream_write_data),
    .last_word         (last_word),
    .buffer_enable     (input_enable),
    .buffer_write      (input_write),
    .buffer_address    (input_address),
    .buffer_write_data (input_write_data),
    .buffer_read_data  (input_read_data),
    .load_write        (load_write),
    .load_address      (load_address),
    .load_half0        (load_half0),
    .load_half1        (load_half1)
  );

  // ==========================================================================
  // Slot control
  // ==========================================================================

  logic        iteration_end;
  logic        iteration_clean;
  logic        output_busy;
  logic [3:0]  budget;
  logic        decode_enable;
  logic        unload_start;
  logic        slot_last;
  logic [3:0]  iterations;
  logic        converged;
  logic [15:0] slot_number;

  slot_controller slot_control (
    .clk             (clk),
    .rst             (rst[2]),
    .codeword_done   (codeword_done),
    .codeword_budget (codeword_budget),
    .codeword_table  (codeword_table),
    .iteration_end   (iteration_end),
    .iteration_clean (iteration_clean),
    .output_busy     (output_busy),
    .close_allowed   (close_allowed),
    .load_read_done  (load_read_done),
    .slot_table      (slot_table),
    .budget          (budget),
    .decode_start    (decode_start),
    .decode_enable   (decode_enable),
    .unload_start    (unload_start),
    .discard_capture (discard_capture),
    .slot_last       (slot_last),
    .iterations      (iterations),
    .converged       (converged),
    .slot_number     (slot_number)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic         unload_read;
  logic [7:0]   unload_address;
  logic [227:0] unload_half0;
  logic [227:0] unload_half1;

  decode_core decoder (
    .clk             (clk),
    .rst             (rst[3]),
    .test_enable     (scan_en),
    .start           (decode_start),
    .budget          (budget),
    .decode_enable   (decode_enable),
    .iteration_end   (iteration_end),
    .iteration_clean (iteration_clean),
    .load_write      (load_write),
    .load_address    (load_address),
    .load_half0      (load_half0),
    .load_half1      (load_half1),
    .unload_read     (unload_read),
    .unload_address  (unload_address),
    .unload_half0    (unload_half0),
    .unload_half1    (unload_half1)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic        output_enable;
  logic        output_write;
  logic [6:0]  output_address;
  logic [63:0] output_write_data;
  logic [63:0] output_read_data;

  sram_128x64 output_buffer (
    .clk        (clk),
    .enable     (output_enable),
    .write      (output_write),
    .address    (output_address),
    .write_data (output_write_data),
    .read_data  (output_read_data)
  );

  output_stage output_unit (
    .clk               (clk),
    .rst               (rst[4]),
    .test_enable       (scan_en),
    .port_reset        (port_reset),
    .unload_start      (unload_start),
    .slot_last         (slot_last),
    .converged         (converged),
    .iterations        (iterations),
    .budget            (budget),
    .slot_number       (slot_number),
    .discard_count     (discard_count),
    .discard_capture   (discard_capture),
    .output_busy       (output_busy),
    .unload_read       (unload_read),
    .unload_address    (unload_address),
    .unload_half0      (unload_half0),
    .unload_half1      (unload_half1),
    .buffer_enable     (output_enable),
    .buffer_write      (output_write),
    .buffer_address    (output_address),
    .buffer_write_data (output_write_data),
    .buffer_read_data  (output_read_data),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready)
  );

endmodule
