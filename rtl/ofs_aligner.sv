// Window aligner
module ofs_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             window_valid,
  input  logic [5:0]       window_client,
  input  logic [5:0]       window_bytes,
  input  logic [1:0]       window_pair,
  input  logic [4:0]       window_offset,
  input  logic [5:0]       window_first,
  input  logic [6:0]       window_second,
  input  logic [5:0]       window_taken,
  input  logic [4*256-1:0] pair_data,
  output logic [4*5-1:0]   pair_rotate,
  output logic             align_valid,
  output logic [5:0]       align_client,
  output logic [5:0]       align_bytes,
  output logic [255:0]     align_data,
  output logic [5:0]       underrun_bytes
);

  // Cycle 4 copy of the window
  logic             read_valid;
  logic [5:0]       read_client;
  logic [5:0]       read_bytes;
  logic [5:0]       read_underrun;
  logic [31:0]      read_mask [4];

  // Cycle 5 copy of the window
  logic             select_valid;
  logic [5:0]       select_client;
  logic [5:0]       select_bytes;
  logic [5:0]       select_underrun;
  logic [31:0]      select_mask [4];

  logic [31:0]      slot_mask [4];
  logic [4:0]       slot_rotate [4];
  logic [255:0]     merged;

  // Mark the output bytes that each window word supplies
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      slot_mask[0][i] = (6'(i) < window_taken) & (6'(i) < window_first);
      slot_mask[1][i] = (6'(i) < window_taken) & (6'(i) >= window_first) & (7'(i) < window_second);
      slot_mask[2][i] = (6'(i) < window_taken) & (7'(i) >= window_second);
      slot_mask[3][i] = 1'b0;
    end
  end

  // Rotate each word so that its first needed byte lands on its first output byte
  assign slot_rotate[0] = window_offset;
  assign slot_rotate[1] = 5'd0 - window_first[4:0];
  assign slot_rotate[2] = 5'd0 - window_second[4:0];
  assign slot_rotate[3] = 5'd0;

  // Hand the rotation to each pair for the capture in cycle 4
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] slot;
      slot = 2'(p) - window_pair;
      pair_rotate[5*p +: 5] <= slot_rotate[slot];
      read_mask[p]          <= slot_mask[slot];
    end
  end

  // Follow the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      read_valid   <= window_valid;
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_client     <= window_client;
    read_bytes      <= window_bytes;
    read_underrun   <= window_bytes - window_taken;
    select_client   <= read_client;
    select_bytes    <= read_bytes;
    select_underrun <= read_underrun;
    select_mask     <= read_mask;
  end

  // Merge the rotated words by their byte masks
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged[8*i +: 8] = 8'd0;
      for (int p = 0; p < 4; p++) begin
        merged[8*i +: 8] = merged[8*i +: 8] | ({8{select_mask[p][i]}} & pair_data[256*p + 8*i +: 8]);
      end
    end
  end

  // Register the mapper input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid    <= 1'b0;
      underrun_bytes <= 6'd0;
    end else begin
      align_valid    <= select_valid;
      underrun_bytes <= select_valid ? select_underrun : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    align_client <= select_client;
    align_bytes  <= select_bytes;
    align_data   <= merged;
  end

endmodule
