// Lowest set bit finder
module ofs_first_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE   = 1 << LEVELS;

  // Merge neighbours level by level in a tree, the lower one first
  always_comb begin
    logic [SIZE-1:0]   level_found;
    logic [LEVELS-1:0] level_index [SIZE];
    level_found = '0;
    level_found[WIDTH-1:0] = bits;
    for (int i = 0; i < SIZE; i++) begin
      level_index[i] = '0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < (SIZE >> (l + 1)); i++) begin
        if (level_found[2*i]) begin
          level_index[i] = level_index[2*i];
        end else begin
          level_index[i] = level_index[2*i+1] | (LEVELS'(1) << l);
        end
        level_found[i] = level_found[2*i] | level_found[2*i+1];
      end
    end
    found = level_found[0];
    index = level_index[0];
  end

endmodule
