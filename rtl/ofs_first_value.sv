// Lowest set bit with its value
module ofs_first_value #(
  parameter int WIDTH = 32,
  parameter int VALUE_BITS = 8
) (
  input  logic [WIDTH-1:0]            bits,
  input  logic [WIDTH*VALUE_BITS-1:0] values,
  output logic                        found,
  output logic [$clog2(WIDTH)-1:0]    index,
  output logic [VALUE_BITS-1:0]       value
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE   = 1 << LEVELS;

  // Carry the value of the lower set bit up the tree with its index
  always_comb begin
    logic [SIZE-1:0]       level_found;
    logic [LEVELS-1:0]     level_index [SIZE];
    logic [VALUE_BITS-1:0] level_value [SIZE];
    level_found = '0;
    level_found[WIDTH-1:0] = bits;
    for (int i = 0; i < SIZE; i++) begin
      level_index[i] = '0;
      level_value[i] = (i < WIDTH) ? values[VALUE_BITS*i +: VALUE_BITS] : '0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < (SIZE >> (l + 1)); i++) begin
        if (level_found[2*i]) begin
          level_index[i] = level_index[2*i];
          level_value[i] = level_value[2*i];
        end else begin
          level_index[i] = level_index[2*i+1] | (LEVELS'(1) << l);
          level_value[i] = level_value[2*i+1];
        end
        level_found[i] = level_found[2*i] | level_found[2*i+1];
      end
    end
    found = level_found[0];
    index = level_index[0];
    value = level_value[0];
  end

endmodule
