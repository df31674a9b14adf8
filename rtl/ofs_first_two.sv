// Lowest two set bits
module ofs_first_two #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] first,
  output logic                     found_two,
  output logic [$clog2(WIDTH)-1:0] second
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE   = 1 << LEVELS;

  // Merge neighbours level by level, keeping the two lowest of each span
  always_comb begin
    logic [SIZE-1:0]   level_one;
    logic [SIZE-1:0]   level_two;
    logic [LEVELS-1:0] level_first [SIZE];
    logic [LEVELS-1:0] level_second [SIZE];
    level_one = '0;
    level_one[WIDTH-1:0] = bits;
    level_two = '0;
    for (int i = 0; i < SIZE; i++) begin
      level_first[i]  = '0;
      level_second[i] = '0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < (SIZE >> (l + 1)); i++) begin
        logic [LEVELS-1:0] low_first;
        logic [LEVELS-1:0] low_second;
        logic [LEVELS-1:0] high_first;
        logic [LEVELS-1:0] high_second;
        low_first   = level_first[2*i];
        low_second  = level_second[2*i];
        high_first  = level_first[2*i+1] | (LEVELS'(1) << l);
        high_second = level_second[2*i+1] | (LEVELS'(1) << l);
        if (level_one[2*i]) begin
          level_first[i]  = low_first;
          level_second[i] = level_two[2*i] ? low_second : high_first;
        end else begin
          level_first[i]  = high_first;
          level_second[i] = high_second;
        end
        level_two[i] = level_two[2*i] | level_two[2*i+1] | (level_one[2*i] & level_one[2*i+1]);
        level_one[i] = level_one[2*i] | level_one[2*i+1];
      end
    end
    found     = level_one[0];
    first     = level_first[0];
    found_two = level_two[0];
    second    = level_second[0];
  end

endmodule
