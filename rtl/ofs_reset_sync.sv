// Reset synchronizer
module ofs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage;

  // Assert at once and release two edges later. These are the only flops with an asynchronous clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage      <= 1'b0;
      rst_n_sync <= 1'b0;
    end
    else begin
      stage      <= 1'b1;
      rst_n_sync <= stage;
    end
  end

endmodule
