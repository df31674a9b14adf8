// Cell bank pair
module ofs_bank_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [4:0]   read_rotate,
  output logic [255:0] read_data
);

  logic         macro_select;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [255:0] macro_write_data;
  logic         read_pending;
  logic         read_returning;
  logic [127:0] low_read_data;
  logic [127:0] high_read_data;
  logic [511:0] doubled_word;
  logic [255:0] rotated_word;
  logic         capture_clock;

  // Register the macro port, reads before writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_select   <= 1'b0;
      macro_write    <= 1'b0;
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      macro_select   <= read_enable | write_enable;
      macro_write    <= !read_enable & write_enable;
      read_pending   <= read_enable;
      read_returning <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_address <= read_address;
    end else begin
      macro_address <= write_address;
    end
  end

  // Follow the staging head every cycle so that a write needs no late enable here
  always_ff @(posedge clk) begin
    macro_write_data <= write_data;
  end

  ofs_sram_256x128 u_low (
    .clk   (clk),
    .ce    (macro_select),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_write_data[127:0]),
    .rdata (low_read_data)
  );

  ofs_sram_256x128 u_high (
    .clk   (clk),
    .ce    (macro_select),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (macro_write_data[255:128]),
    .rdata (high_read_data)
  );

  // Rotate the word to its place in the window as it is captured
  assign doubled_word = {high_read_data, low_read_data, high_read_data, low_read_data};
  assign rotated_word = 256'(doubled_word >> {read_rotate, 3'b000});

  ofs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= rotated_word;
  end

endmodule
