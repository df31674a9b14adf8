// Two-level grant arbiter
module ofs_scheduler #(
  parameter int N_CLIENTS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,
  input  logic                   stage_hold,
  input  logic [6:0]             fifo_free,
  input  logic                   fifo_write,
  input  logic [N_CLIENTS-1:0]   client_eligible,
  input  logic [N_CLIENTS-1:0]   client_hold,
  input  logic [N_CLIENTS/2-1:0] group_weights,
  output logic                   grant_valid,
  output logic [5:0]             grant_client,
  output logic [N_CLIENTS-1:0]   grant_onehot
);

  localparam int N_GROUPS = N_CLIENTS / 8;
  localparam int GROUP_BITS = $clog2(N_GROUPS);

  logic [N_CLIENTS-1:0] request;
  logic [N_GROUPS-1:0]  group_request;
  logic [2:0]           group_pointer [N_GROUPS];
  logic [2:0]           group_pick [N_GROUPS];
  logic [GROUP_BITS-1:0] current_group;
  logic [3:0]           current_count;
  logic [GROUP_BITS-1:0] next_group;
  logic [3:0]           next_count;
  logic [3:0]           current_weight;
  logic                 keep_group;
  logic                 any_request;
  logic                 room;
  logic                 grant_now;
  logic [4:0]           in_flight;
  logic                 fifo_write_seen;

  // Collect requests
  assign request = client_eligible & ~client_hold;

  always_comb begin
    for (int g = 0; g < N_GROUPS; g++) begin
      group_request[g] = |request[8*g +: 8];
    end
  end

  assign any_request = |group_request;

  // Pick a client in every group
  always_comb begin
    for (int g = 0; g < N_GROUPS; g++) begin
      logic [7:0] local_request;
      logic [7:0] above;
      logic       found;
      local_request = request[8*g +: 8];
      above = local_request & ~((8'd2 << group_pointer[g]) - 8'd1);
      group_pick[g] = 3'd0;
      found = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (!found && above[i]) begin
          group_pick[g] = 3'(i);
          found = 1'b1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (!found && local_request[i]) begin
          group_pick[g] = 3'(i);
          found = 1'b1;
        end
      end
    end
  end

  // Keep the group or move on
  always_comb begin
    current_weight = group_weights[4*current_group +: 4];
    if (current_weight == 4'd0) begin
      current_weight = 4'd1;
    end
    keep_group = group_request[current_group] && (current_count < current_weight);
  end

  // Search the other groups in order, the current one last
  always_comb begin
    logic                  found;
    logic [GROUP_BITS:0]   candidate;
    logic [2*N_GROUPS-1:0] request_twice;
    request_twice = {group_request, group_request};
    next_group = current_group;
    next_count = current_count + 4'd1;
    found = keep_group;
    for (int k = 1; k <= N_GROUPS; k++) begin
      candidate = {1'b0, current_group} + (GROUP_BITS+1)'(k);
      if (!found && request_twice[candidate]) begin
        next_group = (candidate >= (GROUP_BITS+1)'(N_GROUPS)) ? GROUP_BITS'(candidate - (GROUP_BITS+1)'(N_GROUPS)) : GROUP_BITS'(candidate);
        next_count = 4'd1;
        found = 1'b1;
      end
    end
  end

  // Hold back while the FIFO lacks room
  // The FIFO's free count is taken to reflect a write from the second
  // cycle after fifo_write, so a grant leaves the count one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      fifo_write_seen <= 1'b0;
    end else begin
      fifo_write_seen <= fifo_write;
      in_flight <= in_flight + 5'(grant_now) - 5'(fifo_write_seen);
    end
  end

  assign room = {1'b0, fifo_free} > {3'b000, in_flight};
  assign grant_now = init_done && !stage_hold && room && any_request;

  // Load the grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_client <= '0;
      grant_onehot <= '0;
      current_group <= '0;
      current_count <= '0;
      for (int g = 0; g < N_GROUPS; g++) begin
        group_pointer[g] <= 3'd7;
      end
    end else begin
      grant_valid <= grant_now;
      grant_onehot <= '0;
      if (grant_now) begin
        grant_client <= 6'({next_group, group_pick[next_group]});
        grant_onehot[{next_group, group_pick[next_group]}] <= 1'b1;
        current_group <= next_group;
        current_count <= next_count;
        group_pointer[next_group] <= group_pick[next_group];
      end
    end
  end

endmodule
