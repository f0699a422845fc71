// ----------------------------------------------------------------------------
// alcester_pkg.sv : field arithmetic and common widths
// ----------------------------------------------------------------------------

package alcester_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES          = 4;
  localparam int LAYERS         = 4;
  localparam int COLUMNS        = 36;
  localparam int ROW_EDGES      = 27;
  localparam int GROUPS         = 12;
  localparam int SYMBOL_BITS    = 57;
  localparam int POSTERIOR_BITS = 48;
  localparam int STATE_BITS     = 108;
  localparam int VM_BITS        = 64;

  // ---------------------------------------------------------------- GF(8), x^3+x+1
  function automatic logic [2:0] gf_mul(input logic [2:0] a, input logic [2:0] b);
    logic [4:0] product;
    product = 5'd0;
    for (int i = 0; i < 3; i++) begin
      if (b[i]) begin
        product = product ^ (5'(a) << i);
      end
    end
    if (product[4]) begin
      product = product ^ 5'b10110;
    end
    if (product[3]) begin
      product = product ^ 5'b01011;
    end
    return product[2:0];
  endfunction

  function automatic logic [2:0] gf_inv(input logic [2:0] a);
    logic [2:0] inverse;
    inverse = 3'd0;
    for (int candidate = 1; candidate < 8; candidate++) begin
      if (gf_mul(a, 3'(candidate)) == 3'd1) begin
        inverse = 3'(candidate);
      end
    end
    return inverse;
  endfunction

endpackage
