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
  input  logic [5:0]       window_third,
  input  logic [1:0]       window_limit,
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
  logic [6:0]       read_low [4];
  logic [5:0]       read_high [4];

  // Cycle 5 copy of the window
  logic             select_valid;
  logic [5:0]       select_client;
  logic [5:0]       select_bytes;
  logic [5:0]       select_underrun;

  logic [5:0]       window_taken;
  logic [6:0]       slot_low [4];
  logic [5:0]       slot_high [4];
  logic [4:0]       slot_rotate [4];
  logic [31:0]      read_mask [4];
  logic [31:0]      select_mask [4];
  logic [255:0]     merged;

  // Decode the bytes that the window supplies
  always_comb begin
    case (window_limit)
      2'd0:    window_taken = 6'd0;
      2'd1:    window_taken = window_bytes;
      2'd2:    window_taken = window_second[5:0];
      default: window_taken = window_third;
    endcase
  end

  // Find the output bytes that each window word supplies
  always_comb begin
    slot_low[0]  = 7'd0;
    slot_high[0] = (window_first < window_taken) ? window_first : window_taken;
    slot_low[1]  = {1'b0, window_first};
    slot_high[1] = (window_second < {1'b0, window_taken}) ? window_second[5:0] : window_taken;
    slot_low[2]  = window_second;
    slot_high[2] = window_taken;
    slot_low[3]  = 7'd0;
    slot_high[3] = 6'd0;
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
      read_low[p]           <= slot_low[slot];
      read_high[p]          <= slot_high[slot];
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
    for (int p = 0; p < 4; p++) begin
      select_mask[p] <= read_mask[p];
    end
  end

  // Mark the bytes of each pair that go out in cycle 4
  // The masks are registered so that the merge below starts from flops. Compared
  // in cycle 5, the byte ranges formed a chain of about 25 gates in front of align_data.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 32; i++) begin
        read_mask[p][i] = (7'(i) >= read_low[p]) & (6'(i) < read_high[p]);
      end
    end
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
