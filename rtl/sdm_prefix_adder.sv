// Sklansky prefix adder

module sdm_prefix_adder #(
  parameter int WIDTH = 27
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Node i of the tree ends up holding the carry into bit i + 1, so the top
  // bit needs no node.
  localparam int NODES = WIDTH - 1;
  localparam int LEVELS = $clog2(NODES);

  if (WIDTH < 3) begin : g_width_check
    $error("sdm_prefix_adder needs WIDTH of at least 3");
  end

  logic [WIDTH-1:0] half_sum;
  logic [NODES-1:0] group_generate [LEVELS+1];
  logic [NODES-1:0] group_propagate [LEVELS+1];

  // Form bit generate and propagate, with the carry in folded into bit 0
  assign half_sum = a ^ b;

  for (genvar i = 0; i < NODES; i++) begin : g_bit
    if (i == 0) begin : g_carry_in
      assign group_generate[0][i] = (a[i] & b[i]) | (half_sum[i] & carry_in);
    end else begin : g_plain
      assign group_generate[0][i] = a[i] & b[i];
      assign group_propagate[0][i] = half_sum[i];
    end
  end

  // Double the group span at every level. Node i takes in the top node of the
  // block below it, and keeps a propagate term only while its group does not
  // yet reach bit 0.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < NODES; i++) begin : g_node
      localparam int SOURCE = (i / SPAN) * SPAN - 1;

      if ((i / SPAN) % 2 == 1) begin : g_merge
        assign group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][SOURCE]);
        if (i >= 2 * SPAN) begin : g_propagate
          assign group_propagate[l+1][i] = group_propagate[l][i] & group_propagate[l][SOURCE];
        end
      end else begin : g_pass
        assign group_generate[l+1][i] = group_generate[l][i];
        if (i >= 2 * SPAN) begin : g_propagate
          assign group_propagate[l+1][i] = group_propagate[l][i];
        end
      end
    end
  end

  // Add the carries
  assign sum = half_sum ^ {group_generate[LEVELS], carry_in};

endmodule
