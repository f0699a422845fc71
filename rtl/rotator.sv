// ----------------------------------------------------------------------------
// rotator.sv : four-way symbol rotation between banks and lanes
// ----------------------------------------------------------------------------

module rotator #(
  parameter bit TO_BANKS = 1'b0
) (
  input  logic [227:0] symbols_in,
  input  logic [1:0]   rotation,
  output logic [227:0] symbols_out
);

  // Reads give lane k the symbol at position (rotation + k) mod 4, and writes
  // put lane k back at that position.
  logic [1:0] source;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (TO_BANKS) begin
        source = 2'(k) - rotation;
      end
      else begin
        source = 2'(k) + rotation;
      end
      symbols_out[57 * k +: 57] = symbols_in[57 * source +: 57];
    end
  end

endmodule
