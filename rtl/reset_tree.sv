// ----------------------------------------------------------------------------
// reset_tree.sv : two-stage pipelined reset tree with replicated leaves
// ----------------------------------------------------------------------------

module reset_tree #(
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic              rst_n_sync,
  output logic              root,
  output logic [LEAVES-1:0] rst
);

  always_ff @(posedge clk) begin
    root <= !rst_n_sync;
  end

  // Each leaf is kept as its own flop, because synthesis would otherwise
  // merge the copies back into one.
  for (genvar i = 0; i < LEAVES; i++) begin : leaf
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= root;
    end

    assign rst[i] = copy;
  end

endmodule
