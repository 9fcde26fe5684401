module acq_broadcast #(
  parameter int WIDTH = 1,
  parameter int COPIES = 1
) (
  input  logic                         clk,
  input  logic [WIDTH-1:0]             root,
  output logic [COPIES-1:0][WIDTH-1:0] leaves
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [WIDTH-1:0] leaf;

    // keep every copy: synthesis would otherwise merge equal registers and undo the tree
    (* keep *)
    always_ff @(posedge clk) leaf <= root;

    assign leaves[copy] = leaf;
  end

endmodule
