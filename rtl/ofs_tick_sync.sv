// Ramp tick synchronizer
module ofs_tick_sync (
  input  logic odu_clk,
  input  logic odu_rst_n,
  input  logic egr_ramp_tick,
  input  logic clk,
  input  logic rst_n,
  input  logic egress_up,
  output logic ramp_tick
);

  logic tick_input;
  logic tick_toggle;
  logic toggle_seen;
  logic toggle_previous;
  logic edge_found;
  logic edge_delayed;

  // Register the port and toggle once per tick
  always_ff @(posedge odu_clk) begin
    if (!odu_rst_n) begin
      tick_input  <= 1'b0;
      tick_toggle <= 1'b0;
    end
    else begin
      tick_input  <= egr_ramp_tick;
      tick_toggle <= tick_toggle ^ tick_input;
    end
  end

  ofs_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tick_toggle),
    .q     (toggle_seen)
  );

  // Detect the toggle edge in the core domain
  // An odu reset clears the toggle and can fake one edge. The egress FIFO drops egress_up
  // no later than one cycle after that edge is found, so the edge is delayed one cycle
  // more and then qualified by egress_up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      edge_found      <= 1'b0;
      edge_delayed    <= 1'b0;
      ramp_tick       <= 1'b0;
    end
    else begin
      toggle_previous <= toggle_seen;
      edge_found      <= toggle_seen ^ toggle_previous;
      edge_delayed    <= edge_found;
      ramp_tick       <= edge_delayed & egress_up;
    end
  end

endmodule
