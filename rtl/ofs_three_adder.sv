// Three-operand adder
module ofs_three_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [1:0]       carry,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] shifted;
  logic [WIDTH:0]   total;

  // Compress the three operands to two
  // The shifted carry row leaves bit 0 free for the first carry in.
  assign partial = a ^ b ^ c;
  assign shifted = {((a & b) | (a & c) | (b & c)) << 1} | WIDTH'(carry[0]);

  // Add the two rows with the second carry in below bit 0
  ofs_prefix_adder #(
    .WIDTH (WIDTH + 1)
  ) u_adder (
    .a   ({partial, carry[1]}),
    .b   ({shifted, carry[1]}),
    .sum (total)
  );

  assign sum = total[WIDTH:1];

endmodule
