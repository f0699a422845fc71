// ----------------------------------------------------------------------------
// posterior_memory.sv : posterior banks, capture and bank input registers
// ----------------------------------------------------------------------------

module posterior_memory (
  input  logic         clk,
  input  logic         decode_clk,
  input  logic         front_clk,
  input  logic         rst,
  input  logic         start,
  input  logic         decode_enable,

  input  logic         load_write,
  input  logic [7:0]   load_address,
  input  logic [227:0] load_half0,
  input  logic [227:0] load_half1,
  input  logic         unload_read,
  input  logic [7:0]   unload_address,
  output logic [227:0] unload_half0,
  output logic [227:0] unload_half1,

  input  logic [1:0]   read_issue,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  input  logic [1:0]   read_rotation,
  output logic         read_returning,
  output logic         capture_loaded,
  output logic [227:0] capture_lanes,

  input  logic         write_load,
  input  logic         write_half_in,
  input  logic [7:0]   write_address_in,
  input  logic [1:0]   write_rotation,
  input  logic [227:0] write_lanes,
  output logic         write_valid,
  output logic         write_half,
  output logic [7:0]   write_address
);

  logic         bank_enable  [4];
  logic         bank_write   [4];
  logic [7:0]   bank_address [4];
  logic [127:0] bank_in      [4];
  logic [127:0] bank_out     [4];

  // ==========================================================================
  // Banks
  // ==========================================================================

  sram_256x128 posterior_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_in[0]),
    .read_data  (bank_out[0])
  );

  sram_256x128 posterior_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_in[1]),
    .read_data  (bank_out[1])
  );

  sram_256x128 posterior_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_in[2]),
    .read_data  (bank_out[2])
  );

  sram_256x128 posterior_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_in[3]),
    .read_data  (bank_out[3])
  );

  // ==========================================================================
  // Bank input registers
  // ==========================================================================

  logic [227:0] write_positions;
  logic [227:0] write_data;

  rotator #(
    .TO_BANKS (1'b1)
  ) write_rotator (
    .symbols_in  (write_lanes),
    .rotation    (write_rotation),
    .symbols_out (write_positions)
  );

  always_ff @(posedge decode_clk) begin
    if (rst || start) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= write_load;
    end
    if (write_load) begin
      write_half    <= write_half_in;
      write_address <= write_address_in;
      write_data    <= write_positions;
    end
  end

  // ==========================================================================
  // Port selection
  // ==========================================================================

  // Load, decode and unload never overlap, and every decode access is gated
  // by decode_enable, so a plain priority order is enough.
  logic [227:0] load_data [2];
  logic         port_half;
  logic         port_read;
  logic         port_write;
  logic [113:0] port_pair;

  assign load_data[0] = load_half0;
  assign load_data[1] = load_half1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      port_half  = 1'(bank / 2);
      port_read  = read_issue[port_half] && decode_enable;
      port_write = write_valid && decode_enable && write_half == port_half;

      bank_enable[bank] = !rst && (load_write || unload_read || port_read || port_write);
      bank_write[bank]  = load_write || port_write;

      if (load_write) begin
        bank_address[bank] = load_address;
      end
      else if (unload_read) begin
        bank_address[bank] = unload_address;
      end
      else if (port_write) begin
        bank_address[bank] = write_address;
      end
      else begin
        bank_address[bank] = read_address;
      end

      if (load_write) begin
        port_pair = load_data[port_half][114 * (bank % 2) +: 114];
      end
      else begin
        port_pair = write_data[114 * (bank % 2) +: 114];
      end
      bank_in[bank] = {7'd0, port_pair[113:57], 7'd0, port_pair[56:0]};
    end
  end

  // ==========================================================================
  // Read return and capture
  // ==========================================================================

  logic         return_valid;
  logic         return_half;
  logic [1:0]   return_rotation;
  logic [227:0] return_positions;
  logic [227:0] return_lanes;
  logic [227:0] half_positions [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_positions[half] = {bank_out[2 * half + 1][120:64],
                              bank_out[2 * half + 1][56:0],
                              bank_out[2 * half][120:64],
                              bank_out[2 * half][56:0]};
    end
  end

  assign return_positions = half_positions[return_half];
  assign read_returning   = return_valid;
  assign unload_half0     = half_positions[0];
  assign unload_half1     = half_positions[1];

  always_ff @(posedge decode_clk) begin
    if (rst || start) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= read_issue != 2'b00 && decode_enable;
    end
    return_half     <= read_half;
    return_rotation <= read_rotation;
  end

  rotator #(
    .TO_BANKS (1'b0)
  ) read_rotator (
    .symbols_in  (return_positions),
    .rotation    (return_rotation),
    .symbols_out (return_lanes)
  );

  // The capture register holds lanes, not positions. The rotation is done on
  // the way in, because the first check_lane register takes the role of S0.
  always_ff @(posedge front_clk) begin
    if (rst || start) begin
      capture_loaded <= 1'b0;
    end
    else begin
      capture_loaded <= return_valid;
    end
    if (return_valid) begin
      capture_lanes <= return_lanes;
    end
  end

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
      assert (!load_write && !unload_read)
        else $error("posterior_memory: load or unload during decode");
      assert (!(write_valid && read_issue[write_half]))
        else $error("posterior_memory: half %0d read and written in one cycle", write_half);
    end
  end
`endif

endmodule
