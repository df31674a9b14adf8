// Parallel-prefix adder
module ofs_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] group_generate;

  assign propagate = a ^ b;
  assign generate_bits = a & b;

  // Combine carries in log2(WIDTH) levels
  always_comb begin
    logic [WIDTH-1:0] next_propagate;
    logic [WIDTH-1:0] next_generate;
    group_propagate = propagate;
    group_generate = generate_bits;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      next_propagate = group_propagate;
      next_generate = group_generate;
      for (int i = span; i < WIDTH; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
      group_propagate = next_propagate;
      group_generate = next_generate;
    end
  end

  assign sum = propagate ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule
