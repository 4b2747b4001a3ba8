// Egress arbiter

module sdm_egress_arbiter (
  input  logic [63:0]      pending,
  input  logic [63:0][3:0] slots,
  output logic             grant_valid,
  output logic [5:0]       grant_stream
);

  // Tournament tree with the root at node 0 and stream s at leaf 63 + s. Children of
  // node n are 2n + 1 (lower streams) and 2n + 2, so the left child wins a tie.
  logic [126:0]      node_valid;
  logic [126:1][3:0] node_slots;
  logic [126:0][5:0] node_stream;

  // Leaves
  for (genvar s = 0; s < 64; s++) begin : g_leaf
    assign node_valid[63 + s] = pending[s];
    assign node_slots[63 + s] = slots[s];
    assign node_stream[63 + s] = 6'(s);
  end

  // Pass the entry with more slots up, the lower stream on a tie
  for (genvar n = 0; n < 63; n++) begin : g_node
    logic take_right;

    assign take_right = node_valid[2*n + 2] && (!node_valid[2*n + 1] || node_slots[2*n + 2] > node_slots[2*n + 1]);
    assign node_valid[n] = node_valid[2*n + 1] || node_valid[2*n + 2];
    assign node_stream[n] = take_right ? node_stream[2*n + 2] : node_stream[2*n + 1];

    if (n > 0) begin : g_slots
      assign node_slots[n] = take_right ? node_slots[2*n + 2] : node_slots[2*n + 1];
    end
  end

  assign grant_valid = node_valid[0];
  assign grant_stream = node_stream[0];

endmodule
