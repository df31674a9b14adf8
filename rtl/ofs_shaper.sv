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
  input  logic [N_CLIENTS*16-1:0] cfg_rate,
  input  logic [N_CLIENTS*8-1:0]  cfg_burst,
  input  logic                    override_valid,
  input  logic [5:0]              override_client,
  input  logic [15:0]             override_rate,
  output logic                    bucket_wen,
  output logic [5:0]              bucket_waddr,
  output logic [63:0]             bucket_wdata,
  input  logic [25:0]             bucket_rdata,
  output logic [N_CLIENTS-1:0]    client_eligible
);

  // Token and credit values are in units of 2^-16 words.
  localparam int TOKEN_BITS = 26;
  localparam int CREDIT_BITS = 25;
  localparam int DEFICIT_BITS = 20;
  localparam int SUM_BITS = 28;

  // Buckets start one word below empty, so that a client is first granted
  // once it has earned a whole word.
  localparam logic [TOKEN_BITS-1:0] TOKEN_RESET = -TOKEN_BITS'(65536);

  logic [N_CLIENTS*16-1:0] rate;
  logic [N_CLIENTS*CREDIT_BITS-1:0] credit;
  logic [DEFICIT_BITS-1:0] deficit [N_CLIENTS];

  logic                    update_valid;
  logic [5:0]              update_client;
  logic [TOKEN_BITS-1:0]   credit_less_word;
  logic signed [SUM_BITS-1:0] credit_less_burst;
  logic [TOKEN_BITS-1:0]   burst_less_word;
  logic [15:0]             update_rate;
  logic                    forward_newest;
  logic                    forward_older;

  logic signed [SUM_BITS-1:0] previous;
  logic [TOKEN_BITS-1:0]   spent;
  logic signed [SUM_BITS-1:0] over_burst;
  logic [TOKEN_BITS-1:0]   tokens_next;

  logic                    result_valid;
  logic [5:0]              result_client;
  logic [TOKEN_BITS-1:0]   result_tokens;
  logic [15:0]             result_rate;
  logic [TOKEN_BITS-1:0]   older_tokens;
  logic signed [TOKEN_BITS:0] recovery;
  logic [DEFICIT_BITS-1:0] deficit_load;

  // Select the rate of every client
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (override_valid && override_client == 6'(c)) begin
        rate[16*c +: 16] = override_rate;
      end else begin
        rate[16*c +: 16] = cfg_rate[16*c +: 16];
      end
    end
  end

  // Accumulate credit since the last capture
  // A capture restarts the count at one rate step, because the cycle of
  // the capture already belongs to the next grant.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!rst_n) begin
        credit[CREDIT_BITS*c +: CREDIT_BITS] <= '0;
      end else if (grant_valid && grant_client == 6'(c)) begin
        credit[CREDIT_BITS*c +: CREDIT_BITS] <= CREDIT_BITS'(rate[16*c +: 16]);
      end else begin
        logic [CREDIT_BITS:0] sum;
        sum = {1'b0, credit[CREDIT_BITS*c +: CREDIT_BITS]} + (CREDIT_BITS+1)'(rate[16*c +: 16]);
        credit[CREDIT_BITS*c +: CREDIT_BITS] <= sum[CREDIT_BITS] ? '1 : sum[CREDIT_BITS-1:0];
      end
    end
  end

  // Prepare the update terms in cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      forward_newest <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      update_valid <= grant_valid;
      forward_newest <= grant_valid && update_valid && update_client == grant_client;
      forward_older <= grant_valid && result_valid && result_client == grant_client;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] words;
    words = cfg_burst[8*grant_client +: 8];
    if (words == 8'd0) begin
      words = 8'd1;
    end
    update_client <= grant_client;
    update_rate <= rate[16*grant_client +: 16];
    credit_less_word <= TOKEN_BITS'(credit[CREDIT_BITS*grant_client +: CREDIT_BITS]) - TOKEN_BITS'(65536);
    credit_less_burst <= SUM_BITS'(credit[CREDIT_BITS*grant_client +: CREDIT_BITS]) - SUM_BITS'({words, 16'h0000});
    burst_less_word <= TOKEN_BITS'({words, 16'h0000}) - TOKEN_BITS'(65536);
  end

  // Add, saturate and forward in cycle 2
  always_comb begin
    if (forward_newest) begin
      previous = SUM_BITS'(signed'(result_tokens));
    end else if (forward_older) begin
      previous = SUM_BITS'(signed'(older_tokens));
    end else begin
      previous = SUM_BITS'(signed'(bucket_rdata));
    end
    tokens_next = over_burst[SUM_BITS-1] ? spent : burst_less_word;
  end

  // Use prefix adders because the macro data arrives late in the cycle
  ofs_prefix_adder #(
    .WIDTH (TOKEN_BITS)
  ) u_spent_adder (
    .a   (previous[TOKEN_BITS-1:0]),
    .b   (credit_less_word),
    .sum (spent)
  );

  ofs_prefix_adder #(
    .WIDTH (SUM_BITS)
  ) u_burst_adder (
    .a   (previous),
    .b   (credit_less_burst),
    .sum (over_burst)
  );

  // Write back in cycle 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      bucket_wen <= 1'b0;
    end else begin
      result_valid <= update_valid;
      bucket_wen <= update_valid || sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_client <= update_client;
    result_tokens <= tokens_next;
    result_rate <= update_rate;
    older_tokens <= result_tokens;
    if (sweep_valid) begin
      bucket_waddr <= sweep_row;
      bucket_wdata <= 64'(TOKEN_RESET);
    end else begin
      bucket_waddr <= update_client;
      bucket_wdata <= 64'(tokens_next);
    end
  end

  // Track a negative bucket until it recovers
  // The result of a grant reaches the deficit four cycles after the grant,
  // so it is loaded with the four rate steps that have passed by then.
  assign recovery = (TOKEN_BITS+1)'(signed'(result_tokens)) + (TOKEN_BITS+1)'({result_rate, 2'b00});
  assign deficit_load = recovery[TOKEN_BITS] ? recovery[DEFICIT_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!rst_n) begin
        deficit[c] <= TOKEN_RESET[DEFICIT_BITS-1:0];
      end else if (result_valid && result_client == 6'(c)) begin
        deficit[c] <= deficit_load;
      end else if (deficit[c][DEFICIT_BITS-1]) begin
        logic [DEFICIT_BITS-1:0] sum;
        sum = deficit[c] + DEFICIT_BITS'(rate[16*c +: 16]);
        deficit[c] <= sum[DEFICIT_BITS-1] ? sum : '0;
      end
    end
  end

  // Flag the eligible clients
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_eligible[c] = !deficit[c][DEFICIT_BITS-1];
    end
  end

endmodule
