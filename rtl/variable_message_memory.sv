// ----------------------------------------------------------------------------
// variable_message_memory.sv : variable messages of the row groups in flight
// ----------------------------------------------------------------------------

module variable_message_memory (
  input  logic         clk,
  input  logic         decode_clk,
  input  logic         rst,
  input  logic         start,
  input  logic         decode_enable,

  input  logic         write_enable,
  input  logic [255:0] write_data,

  input  logic         read_enable,
  input  logic         read_macro,
  input  logic [4:0]   read_address,
  output logic [255:0] read_data
);

  // ==========================================================================
  // Write sequence
  // ==========================================================================

  // Edges reach the minimum tracking in order, so a counter gives the word and
  // the macro of each write. Row group G uses macro G mod 2.
  logic [4:0] write_edge;
  logic       write_macro;

  always_ff @(posedge decode_clk) begin
    if (rst || start) begin
      write_edge  <= 5'd0;
      write_macro <= 1'b0;
    end
    else if (write_enable) begin
      if (write_edge == 5'd26) begin
        write_edge  <= 5'd0;
        write_macro <= !write_macro;
      end
      else begin
        write_edge <= write_edge + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         macro_enable  [2];
  logic         macro_write   [2];
  logic         macro_read    [2];
  logic [5:0]   macro_address [2];
  logic [255:0] macro_out     [2];

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      macro_write[macro]  = decode_enable && write_enable && write_macro == 1'(macro);
      macro_read[macro]   = decode_enable && read_enable && read_macro == 1'(macro);
      macro_enable[macro] = !rst && (macro_write[macro] || macro_read[macro]);
      if (macro_write[macro]) begin
        macro_address[macro] = {1'b0, write_edge};
      end
      else begin
        macro_address[macro] = {1'b0, read_address};
      end
    end
  end

  sram_64x256 variable_message0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (write_data),
    .read_data  (macro_out[0])
  );

  sram_64x256 variable_message1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (write_data),
    .read_data  (macro_out[1])
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic return_macro;

  always_ff @(posedge decode_clk) begin
    return_macro <= read_macro;
  end

  assign read_data = macro_out[return_macro];

`ifndef SYNTHESIS
  // Checks wait for the first reset, because every register is random before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && decode_enable && write_enable && read_enable) begin
      assert (read_macro != write_macro)
        else $error("variable_message_memory: macro %0d read and written in one cycle", read_macro);
    end
  end
`endif

endmodule
