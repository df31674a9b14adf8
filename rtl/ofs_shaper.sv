// Token bucket shaper
module ofs_shaper #(
  parameter int N_CLIENTS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sweep_valid,
  input  logic [5:0]              sweep_row,
  input  logic                    grant_valid,
  input  logic [5:0]              grant_client,
  input  logic [N_CLIENTS-1:0]    grant_onehot,
  input  logic [N_CLIENTS*16-1:0] cfg_rate,
  input  logic [N_CLIENTS*8-1:0]  cfg_burst,
  input  logic                    override_valid,
  input  logic [5:0]              override_client,
  input  logic [15:0]             override_rate,
  output logic                    stamp_wen,
  output logic [5:0]              stamp_waddr,
  output logic [63:0]             stamp_wdata,
  input  logic [25:0]             stamp_rdata,
  output logic                    tokens_wen,
  output logic [5:0]              tokens_waddr,
  output logic [63:0]             tokens_wdata,
  output logic                    tokens_ren,
  output logic [5:0]              tokens_raddr,
  input  logic [25:0]             tokens_rdata,
  output logic [N_CLIENTS-1:0]    client_eligible
);

  // Token values are in units of 2^-16 words.
  localparam int TOKEN_BITS = 26;
  localparam int TIME_BITS = 26;
  localparam int SUM_BITS = 28;
  localparam int DEFICIT_BITS = 21;

  // Rows left after each level of full adders
  localparam int REDUCE_ROWS [0:6] = '{16, 11, 8, 6, 4, 3, 2};

  // Buckets start one word below empty, so that a client is first granted
  // once it has earned a whole word.
  localparam logic [TOKEN_BITS-1:0] TOKEN_RESET = -TOKEN_BITS'(65536);

  logic [N_CLIENTS-1:0]    override_onehot;
  logic [N_CLIENTS-1:0]    override_onehot_next;
  logic                    override_grant;

  logic [TIME_BITS-1:0]   now;
  logic                   epoch_tick;
  logic [1:0]             age [N_CLIENTS];

  logic                   history_valid [1:7];
  logic [5:0]             history_client [1:7];

  logic                   time_valid;
  logic [5:0]             time_client;
  logic [TIME_BITS-1:0]   time_next;
  logic [15:0]            time_rate;
  logic [7:0]             time_burst;
  logic                   time_stale;
  logic [3:1]             time_match;

  logic                   capture_valid;
  logic [5:0]             capture_client;
  logic [TIME_BITS-1:0]   capture_stamp;
  logic [TIME_BITS-1:0]   capture_next;
  logic [15:0]            capture_rate;
  logic [7:0]             capture_burst;
  logic                   capture_stale;
  logic [3:1]             capture_match;

  logic [TIME_BITS-1:0]   since;
  logic                   elapsed_valid;
  logic [5:0]             elapsed_client;
  logic [24:0]            elapsed_count;
  logic                   elapsed_big;
  logic [15:0]            elapsed_rate;
  logic [7:0]             elapsed_burst;
  logic [3:1]             elapsed_match;

  logic                   product_valid;
  logic [5:0]             product_client;
  logic [40:0]            product_sum;
  logic [40:0]            product_carry;
  logic [40:0]            product_full;
  logic                   product_big;
  logic [15:0]            product_rate;
  logic [7:0]             product_burst;
  logic [3:1]             product_match;

  logic                   credit_valid;
  logic [5:0]             credit_client;
  logic [24:0]            credit_amount;
  logic [19:0]            lead_next;
  logic                   credit_big;
  logic [7:0]             credit_burst;
  logic [3:1]             credit_match;

  logic                   update_valid;
  logic [5:0]             update_client;
  logic [TOKEN_BITS-1:0]  credit_less_word;
  logic [SUM_BITS-1:0]    credit_less_burst;
  logic [19:0]            credit_lead;
  logic [19:0]            credit_lead_update;
  logic [TOKEN_BITS-1:0]  burst_less_word;
  logic                   update_big;
  logic                   forward_newest;
  logic [TOKEN_BITS-1:0]  older_tokens;

  logic [TOKEN_BITS-1:0]  forward_spent;
  logic [SUM_BITS-1:0]    forward_over;
  logic [TOKEN_BITS-1:0]  older_spent;
  logic [SUM_BITS-1:0]    older_over;
  logic                   saturate;
  logic [TOKEN_BITS-1:0]  spent;
  logic [TOKEN_BITS-1:0]  tokens_next;
  logic [TOKEN_BITS-1:0]  result_tokens [1:2];

  logic                   result_valid;
  logic [5:0]             result_client;
  logic [19:0]            result_lead;
  logic [2:0]             later_grants;
  logic                   latest_granted;
  logic [SUM_BITS-1:0]    ahead_spent [3];
  logic [SUM_BITS-1:0]    tokens_ahead;
  logic [SUM_BITS-1:0]    tokens_ahead_less;
  logic                   recovery_valid;
  logic [N_CLIENTS-1:0]   recovery_onehot;
  logic [DEFICIT_BITS-1:0] recovery_plain;
  logic [DEFICIT_BITS-1:0] recovery_less;
  logic                   recovery_granted;
  logic [DEFICIT_BITS-1:0] recovery_load;
  logic [DEFICIT_BITS-1:0] deficit [N_CLIENTS];
  logic [DEFICIT_BITS-1:0] deficit_next [N_CLIENTS];
  logic [DEFICIT_BITS-1:0] deficit_load [N_CLIENTS];
  logic [15:0]            override_rate_held;
  logic [15:0]            count_rate [N_CLIENTS];

  // Mark the client under resize
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      override_onehot_next[c] = override_valid && override_client == 6'(c);
    end
  end

  always_ff @(posedge clk) begin
    override_onehot <= override_onehot_next;
  end

  assign override_grant = |(override_onehot & grant_onehot);

  // Count time and mark every 2^25 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + TIME_BITS'(1);
    end
  end

  // Flag the last cycle of every epoch a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_tick <= 1'b0;
    end else begin
      epoch_tick <= now[24:0] == 25'h1FF_FFFE;
    end
  end

  // Age every client by epochs since its last grant
  // Two epochs mean more than 2^25 cycles, which fills any bucket with a
  // nonzero rate, so the stored timestamp is then no longer used.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!rst_n) begin
        age[c] <= 2'd0;
      end else if (grant_onehot[c]) begin
        age[c] <= {1'b0, epoch_tick};
      end else if (epoch_tick && age[c] != 2'd2) begin
        age[c] <= age[c] + 2'd1;
      end
    end
  end

  // Keep the last seven grants for forwarding and eligibility
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else begin
      history_valid[1] <= grant_valid;
      for (int k = 2; k <= 7; k++) begin
        history_valid[k] <= history_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_client[1] <= grant_client;
    for (int k = 2; k <= 7; k++) begin
      history_client[k] <= history_client[k-1];
    end
  end

  // Select the rate, burst and recent grants in cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] selected_rate;
    logic [7:0]  selected_burst;
    logic        selected_stale;
    selected_rate = '0;
    selected_burst = '0;
    selected_stale = 1'b0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      selected_rate = selected_rate | (cfg_rate[16*c +: 16] & {16{grant_onehot[c]}});
      selected_burst = selected_burst | (cfg_burst[8*c +: 8] & {8{grant_onehot[c]}});
      selected_stale = selected_stale | (age[c] == 2'd2 && grant_onehot[c]);
    end
    if (selected_burst == 8'd0) begin
      selected_burst = 8'd1;
    end
    time_client <= grant_client;
    time_next <= now + TIME_BITS'(1);
    time_rate <= override_grant ? override_rate : selected_rate;
    time_burst <= selected_burst;
    time_stale <= selected_stale;
    for (int k = 1; k <= 3; k++) begin
      time_match[k] <= history_valid[k] && history_client[k] == grant_client;
    end
  end

  // Store the grant time in cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_wen <= 1'b0;
    end else begin
      stamp_wen <= grant_valid || sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      stamp_waddr <= sweep_row;
      stamp_wdata <= 64'(now);
    end else begin
      stamp_waddr <= grant_client;
      stamp_wdata <= 64'(now);
    end
  end

  // Capture the last grant time in cycle 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= time_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_client <= time_client;
    capture_stamp <= stamp_rdata;
    capture_next <= time_next;
    capture_rate <= time_rate;
    capture_burst <= time_burst;
    capture_stale <= time_stale;
    capture_match <= time_match;
  end

  // Measure the time since the last grant in cycle 3
  // The time of a grant in the previous cycle is still being written, so
  // the elapsed time is then one cycle.
  ofs_prefix_adder #(
    .WIDTH (TIME_BITS)
  ) u_since_adder (
    .a   (capture_next),
    .b   (~capture_stamp),
    .sum (since)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed_valid <= 1'b0;
    end else begin
      elapsed_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_match[1]) begin
      elapsed_count <= 25'd1;
      elapsed_big <= 1'b0;
    end else begin
      elapsed_count <= since[24:0];
      elapsed_big <= since[25] || capture_stale;
    end
    elapsed_client <= capture_client;
    elapsed_rate <= capture_rate;
    elapsed_burst <= capture_burst;
    elapsed_match <= capture_match;
  end

  // Multiply the rate by the elapsed time in cycles 4 and 5
  // Cycle 4 reduces the sixteen partial products to a sum and a carry row
  // with full adders, and cycle 5 adds the two rows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      credit_valid <= 1'b0;
    end else begin
      product_valid <= elapsed_valid;
      credit_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [40:0] rows [16];
    logic [40:0] next_rows [16];
    for (int j = 0; j < 16; j++) begin
      rows[j] = elapsed_rate[j] ? 41'(elapsed_count) << j : 41'd0;
    end
    for (int l = 0; l < 6; l++) begin
      for (int k = 0; k < 16; k++) begin
        next_rows[k] = 41'd0;
      end
      for (int g = 0; g < REDUCE_ROWS[l] / 3; g++) begin
        next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next_rows[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
      end
      for (int k = 3 * (REDUCE_ROWS[l] / 3); k < REDUCE_ROWS[l]; k++) begin
        next_rows[k - REDUCE_ROWS[l] / 3] = rows[k];
      end
      rows = next_rows;
    end
    product_sum <= rows[0];
    product_carry <= rows[1];
    product_big <= elapsed_big && elapsed_rate != 16'd0;
    product_client <= elapsed_client;
    product_rate <= elapsed_rate;
    product_burst <= elapsed_burst;
    product_match <= elapsed_match;
  end

  ofs_prefix_adder #(
    .WIDTH (41)
  ) u_product_adder (
    .a   (product_sum),
    .b   (product_carry),
    .sum (product_full)
  );

  // Form ten rate steps, the lead of the eligibility judgement
  ofs_prefix_adder #(
    .WIDTH (20)
  ) u_lead_adder (
    .a   (20'({product_rate, 3'b000})),
    .b   (20'({product_rate, 1'b0})),
    .sum (lead_next)
  );

  always_ff @(posedge clk) begin
    credit_amount <= product_full[24:0];
    credit_big <= product_big || product_full[40:25] != '0;
    credit_client <= product_client;
    credit_lead <= lead_next;
    credit_burst <= product_burst;
    credit_match <= product_match;
  end

  // Read the tokens in cycle 5
  // The tokens are read three cycles after the timestamp, so that only
  // grants of the client in the last three cycles need forwarding.
  assign tokens_ren = product_valid;
  assign tokens_raddr = product_client;

  // Prepare the update terms and the older forward in cycle 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      forward_newest <= 1'b0;
    end else begin
      update_valid <= credit_valid;
      forward_newest <= credit_valid && credit_match[1];
    end
  end

  always_ff @(posedge clk) begin
    update_client <= credit_client;
    update_big <= credit_big;
    credit_less_word <= TOKEN_BITS'(credit_amount) - TOKEN_BITS'(65536);
    credit_less_burst <= SUM_BITS'(credit_amount) - SUM_BITS'({credit_burst, 16'h0000});
    burst_less_word <= TOKEN_BITS'({credit_burst, 16'h0000}) - TOKEN_BITS'(65536);
    credit_lead_update <= credit_lead;
    if (credit_match[2]) begin
      older_tokens <= result_tokens[1];
    end else if (credit_match[3]) begin
      older_tokens <= result_tokens[2];
    end else begin
      older_tokens <= tokens_rdata;
    end
  end

  // Add, saturate and forward in cycle 7
  // Both the forwarded and the older tokens get their own adders, so that the
  // forward select comes after the adds and the loop holds one adder and two
  // multiplexers.
  ofs_prefix_adder #(
    .WIDTH (TOKEN_BITS)
  ) u_forward_spent_adder (
    .a   (result_tokens[1]),
    .b   (credit_less_word),
    .sum (forward_spent)
  );

  ofs_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_forward_burst_adder (
    .a   (SUM_BITS'(signed'(result_tokens[1]))),
    .b   (credit_less_burst),
    .sum (forward_over)
  );

  ofs_prefix_adder #(
    .WIDTH (TOKEN_BITS)
  ) u_older_spent_adder (
    .a   (older_tokens),
    .b   (credit_less_word),
    .sum (older_spent)
  );

  ofs_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_older_burst_adder (
    .a   (SUM_BITS'(signed'(older_tokens))),
    .b   (credit_less_burst),
    .sum (older_over)
  );

  assign saturate = update_big || (forward_newest ? !forward_over[SUM_BITS-1] : !older_over[SUM_BITS-1]);
  assign spent = forward_newest ? forward_spent : older_spent;
  assign tokens_next = saturate ? burst_less_word : spent;

  // Write back in cycle 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_wen <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      tokens_wen <= update_valid || sweep_valid;
      result_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tokens[1] <= tokens_next;
    result_tokens[2] <= result_tokens[1];
    result_client <= update_client;
    result_lead <= credit_lead_update;
    if (sweep_valid) begin
      tokens_waddr <= sweep_row;
      tokens_wdata <= 64'(TOKEN_RESET);
    end else begin
      tokens_waddr <= update_client;
      tokens_wdata <= 64'(tokens_next);
    end
  end

  // Judge eligibility at the first grant that the flag can still allow
  // That grant comes ten cycles after this one, so ten rate steps are
  // added, and every grant of the client made since counts as spent.
  // Cycle 7 counts the grants that cycle 8 will find in the history, and
  // cycle 8 forms the bucket with zero, one and two more words spent and
  // picks by the newest grant. Cycle 9 picks once more by the grant
  // register, so that only a select sits in front of the counters.
  always_ff @(posedge clk) begin
    logic [2:0] count;
    count = 3'(grant_valid && grant_client == update_client);
    for (int k = 1; k <= 5; k++) begin
      count = count + 3'(history_valid[k] && history_client[k] == update_client);
    end
    later_grants <= count;
  end

  assign latest_granted = grant_valid && grant_client == result_client;

  for (genvar spent_words = 0; spent_words < 3; spent_words++) begin : g_ahead
    ofs_three_adder #(
      .WIDTH (SUM_BITS)
    ) u_ahead_adder (
      .a     (SUM_BITS'(signed'(result_tokens[1]))),
      .b     (SUM_BITS'(result_lead)),
      .c     (~SUM_BITS'({4'(later_grants) + 4'(spent_words), 16'h0000})),
      .carry (2'b01),
      .sum   (ahead_spent[spent_words])
    );
  end

  assign tokens_ahead = latest_granted ? ahead_spent[1] : ahead_spent[0];
  assign tokens_ahead_less = latest_granted ? ahead_spent[2] : ahead_spent[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovery_valid <= 1'b0;
    end else begin
      recovery_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      recovery_onehot[c] <= result_client == 6'(c);
    end
    recovery_plain <= tokens_ahead[SUM_BITS-1] ? tokens_ahead[DEFICIT_BITS-1:0] : '0;
    recovery_less <= tokens_ahead_less[SUM_BITS-1] ? tokens_ahead_less[DEFICIT_BITS-1:0] : '0;
  end

  assign recovery_granted = |(grant_onehot & recovery_onehot);
  assign recovery_load = recovery_granted ? recovery_less : recovery_plain;

  // Count a negative bucket back up to zero
  // Counting stops at the first value that is not negative, so the counter
  // needs no clamp. The client under resize counts at the ramp rate plus the
  // trim, taken a cycle late from registers, so the rate select sits beside
  // the loop and not in it. Its counter carries on from its bucket when a
  // resize starts and when it ends.
  always_ff @(posedge clk) begin
    override_rate_held <= override_rate;
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      count_rate[c] = override_onehot[c] ? override_rate_held : cfg_rate[16*c +: 16];
    end
  end

  for (genvar c = 0; c < N_CLIENTS; c++) begin : g_deficit
    ofs_prefix_adder #(
      .WIDTH (DEFICIT_BITS)
    ) u_deficit_adder (
      .a   (deficit[c]),
      .b   (DEFICIT_BITS'(count_rate[c])),
      .sum (deficit_next[c])
    );
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!rst_n) begin
        deficit_load[c] = TOKEN_RESET[DEFICIT_BITS-1:0];
      end else if (recovery_valid && recovery_onehot[c]) begin
        deficit_load[c] = recovery_load;
      end else if (deficit[c][DEFICIT_BITS-1]) begin
        deficit_load[c] = deficit_next[c];
      end else begin
        deficit_load[c] = deficit[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    deficit <= deficit_load;
  end

  // Flag the eligible clients
  // The flags are registered from the counters' next values, so they equal
  // the counters' signs.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_eligible[c] <= !deficit_load[c][DEFICIT_BITS-1];
    end
  end

endmodule
