// Kogge-Stone adder for the path-metric sums and modular compares.
module idd_sova_prefix_adder #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             propagate;
  logic [LEVELS:0][WIDTH-1:0]   group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

  // BIT TERMS
  // The carry input is merged into the generate term of bit 0.
  assign propagate = a ^ b;
  assign group_propagate[0] = propagate;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= SPAN) begin : gen_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
      end else begin : gen_pass
        assign group_generate[level+1][i] = group_generate[level][i];
      end
      if (level < LEVELS - 1 && i >= SPAN) begin : gen_merge_propagate
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else if (level < LEVELS - 1) begin : gen_pass_propagate
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // SUM
  assign sum = propagate ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
