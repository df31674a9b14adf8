// Resize ramp and fill loop
module ofs_ramp_pi #(
  parameter int N_CLIENTS = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ramp_tick,
  input  logic                    resize_start,
  input  logic [5:0]              resize_client,
  input  logic [15:0]             resize_new_rate,
  input  logic [15:0]             resize_step,
  input  logic [N_CLIENTS*16-1:0] cfg_rate,
  input  logic [N_CLIENTS*16-1:0] client_fill,
  input  logic [15:0]             pi_fill_low,
  input  logic [15:0]             pi_fill_high,
  input  logic [15:0]             pi_interval,
  input  logic [3:0]              pi_kp_shift,
  input  logic [3:0]              pi_ki_shift,
  input  logic [15:0]             pi_trim_limit,
  output logic                    resize_active,
  output logic [5:0]              active_client,
  output logic [15:0]             resize_rate,
  output logic [31:0]             pi_trim,
  output logic [15:0]             pi_fill_min,
  output logic [15:0]             pi_fill_max,
  output logic                    resize_done,
  output logic [5:0]              resize_done_client,
  output logic [15:0]             resize_done_rate,
  output logic                    override_valid,
  output logic [5:0]              override_client,
  output logic [15:0]             override_rate
);

  logic               start;
  logic [15:0]        start_rate;
  logic [N_CLIENTS-1:0] active_onehot;
  logic [15:0]        active_fill;
  logic               finishing;
  logic [15:0]        step;
  logic [17:0]        rate_above_step;
  logic [17:0]        rate_below_step;
  logic [16:0]        rate_plus;
  logic [16:0]        rate_minus;
  logic [15:0]        rate_next;

  logic [15:0]        interval_count;
  logic               sample;
  logic               sample_valid;
  logic [15:0]        fill_sample;
  logic [15:0]        fill_middle;
  logic               error_valid;
  logic signed [16:0] error;
  logic signed [16:0] error_next;
  logic               integral_valid;
  logic signed [16:0] integral_error;
  logic signed [26:0] integral;
  logic signed [26:0] integral_sum;
  logic               shift_valid;
  logic signed [22:0] proportional;
  logic signed [37:0] integral_term;
  logic               sum_valid;
  logic signed [38:0] trim_sum;
  logic signed [38:0] trim_sum_next;
  logic [39:0]        limit_less_sum;
  logic [39:0]        sum_plus_limit;
  logic signed [16:0] trim;
  logic signed [16:0] trim_limit;
  logic               clamped_high;
  logic               clamped_low;
  logic               windup;
  logic signed [17:0] rate_trimmed;
  logic [15:0]        rate_effective;

  assign start = resize_start && !resize_active;

  // Select the rate and fill of the client under resize
  always_comb begin
    start_rate = '0;
    active_fill = '0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (resize_client == 6'(c)) begin
        start_rate = start_rate | cfg_rate[16*c +: 16];
      end
      active_fill = active_fill | (client_fill[16*c +: 16] & {16{active_onehot[c]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!rst_n) begin
        active_onehot[c] <= 1'b0;
      end else if (start) begin
        active_onehot[c] <= resize_client == 6'(c);
      end
    end
  end
  assign finishing = resize_active && resize_rate == resize_new_rate;

  // Step the ramp rate on a tick
  // The step is registered, so that its zero test does not lead the ramp
  // sums. A step written during a resize is then used one cycle later.
  always_ff @(posedge clk) begin
    step <= (resize_step == 16'd0) ? 16'd1 : resize_step;
  end

  // Every sum and comparison is formed in parallel and the step then picked.
  // The rate moves up by a step when the new rate less the rate less the step
  // is above zero, and down by a step when the new rate less the rate plus
  // the step is below zero. Each test implies its direction, and otherwise
  // the rate lands on the new rate.
  ofs_three_adder #(
    .WIDTH (18)
  ) u_above_adder (
    .a     (18'(resize_new_rate)),
    .b     (~18'(resize_rate)),
    .c     (~18'(step)),
    .carry (2'b11),
    .sum   (rate_above_step)
  );

  ofs_three_adder #(
    .WIDTH (18)
  ) u_below_adder (
    .a     (18'(resize_new_rate)),
    .b     (~18'(resize_rate)),
    .c     (18'(step)),
    .carry (2'b01),
    .sum   (rate_below_step)
  );

  ofs_prefix_adder #(
    .WIDTH (17)
  ) u_plus_adder (
    .a   (17'(resize_rate)),
    .b   (17'(step)),
    .sum (rate_plus)
  );

  ofs_three_adder #(
    .WIDTH (17)
  ) u_minus_adder (
    .a     (17'(resize_rate)),
    .b     (~17'(step)),
    .c     (17'd0),
    .carry (2'b01),
    .sum   (rate_minus)
  );

  always_comb begin
    if (!rate_above_step[17] && rate_above_step != '0) begin
      rate_next = rate_plus[15:0];
    end else if (rate_below_step[17]) begin
      rate_next = rate_minus[15:0];
    end else begin
      rate_next = resize_new_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resize_active <= 1'b0;
      active_client <= '0;
      resize_rate <= '0;
      resize_done <= 1'b0;
      resize_done_client <= '0;
      resize_done_rate <= '0;
    end else begin
      resize_done <= finishing;
      if (start) begin
        resize_active <= 1'b1;
        active_client <= resize_client;
        resize_rate <= start_rate;
      end else if (finishing) begin
        resize_active <= 1'b0;
        resize_done_client <= active_client;
        resize_done_rate <= resize_rate;
      end else if (resize_active && ramp_tick) begin
        resize_rate <= rate_next;
      end
    end
  end

  // Time the fill samples
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      interval_count <= 16'd1;
    end else if (sample) begin
      interval_count <= 16'd1;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  assign sample = resize_active && !finishing && interval_count >= pi_interval;

  // Sample the fill and form the error
  always_ff @(posedge clk) begin
    fill_middle <= 16'(({1'b0, pi_fill_low} + {1'b0, pi_fill_high}) >> 1);
    fill_sample <= active_fill;
    error <= error_next;
    integral_error <= error;
    // Scale the error by 64 ahead of the gain shifts. Unscaled, the reset
    // gains gave a trim of about 1% of the rate, far too weak to hold fill.
    proportional <= signed'({integral_error, 6'd0}) >>> pi_kp_shift;
    integral_term <= 38'(signed'({integral, 6'd0})) >>> pi_ki_shift;
    trim_sum <= trim_sum_next;
  end

  ofs_three_adder #(
    .WIDTH (17)
  ) u_error_adder (
    .a     (17'(fill_sample)),
    .b     (~17'(fill_middle)),
    .c     (17'd0),
    .carry (2'b01),
    .sum   (error_next)
  );

  ofs_prefix_adder #(
    .WIDTH (39)
  ) u_trim_adder (
    .a   (39'(proportional)),
    .b   (39'(integral_term)),
    .sum (trim_sum_next)
  );

  // Track a sample through the loop
  always_ff @(posedge clk) begin
    if (!rst_n || start || finishing) begin
      sample_valid <= 1'b0;
      error_valid <= 1'b0;
      integral_valid <= 1'b0;
      shift_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sample_valid <= sample;
      error_valid <= sample_valid;
      integral_valid <= error_valid;
      shift_valid <= integral_valid;
      sum_valid <= shift_valid;
    end
  end

  // Record the fill range of the resize
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pi_fill_min <= 16'hFFFF;
      pi_fill_max <= 16'h0000;
    end else if (sample_valid) begin
      if (fill_sample < pi_fill_min) begin
        pi_fill_min <= fill_sample;
      end
      if (fill_sample > pi_fill_max) begin
        pi_fill_max <= fill_sample;
      end
    end
  end

  // Integrate unless the trim is held at a limit
  // The clamp of the trim now in force decides, so the integral keeps
  // moving back from a limit while the trim sits at it.
  // The integral grows only while its term is within PI_TRIM_LIMIT, so it
  // stays below PI_TRIM_LIMIT * 2^KI_SHIFT / 64, at most 2^25, plus the few
  // errors still in flight to the clamp. It is therefore held in 27 bits and
  // needs no saturation.
  assign windup = (clamped_high && !error[16]) || (clamped_low && error[16]);

  ofs_prefix_adder #(
    .WIDTH (27)
  ) u_integral_adder (
    .a   (integral),
    .b   (27'(error)),
    .sum (integral_sum)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || start || finishing) begin
      integral <= '0;
    end else if (error_valid && !windup) begin
      integral <= integral_sum;
    end
  end

  // Clamp the trim
  assign trim_limit = signed'({1'b0, pi_trim_limit});

  // Compare the sum with both limits by the signs of two sums
  ofs_three_adder #(
    .WIDTH (40)
  ) u_high_adder (
    .a     (40'(trim_limit)),
    .b     (~40'(trim_sum)),
    .c     (40'd0),
    .carry (2'b01),
    .sum   (limit_less_sum)
  );

  ofs_prefix_adder #(
    .WIDTH (40)
  ) u_low_adder (
    .a   (40'(trim_sum)),
    .b   (40'(trim_limit)),
    .sum (sum_plus_limit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || start || finishing) begin
      trim <= '0;
      clamped_high <= 1'b0;
      clamped_low <= 1'b0;
    end else if (sum_valid) begin
      if (limit_less_sum[39]) begin
        trim <= trim_limit;
        clamped_high <= 1'b1;
        clamped_low <= 1'b0;
      end else if (sum_plus_limit[39]) begin
        trim <= -trim_limit;
        clamped_high <= 1'b0;
        clamped_low <= 1'b1;
      end else begin
        trim <= trim_sum[16:0];
        clamped_high <= 1'b0;
        clamped_low <= 1'b0;
      end
    end
  end

  assign pi_trim = 32'(trim);

  // Hand the shaper its rate for the client under resize
  ofs_prefix_adder #(
    .WIDTH (18)
  ) u_trimmed_adder (
    .a   (18'(resize_rate)),
    .b   (18'(trim)),
    .sum (rate_trimmed)
  );

  always_comb begin
    if (rate_trimmed[17]) begin
      rate_effective = 16'h0000;
    end else if (rate_trimmed[16]) begin
      rate_effective = 16'hFFFF;
    end else begin
      rate_effective = rate_trimmed[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      override_valid <= 1'b0;
      override_client <= '0;
      override_rate <= '0;
    end else if (start) begin
      override_valid <= 1'b1;
      override_client <= resize_client;
      override_rate <= start_rate;
    end else if (finishing) begin
      override_rate <= resize_rate;
    end else if (resize_active) begin
      override_rate <= rate_effective;
    end else begin
      override_valid <= 1'b0;
    end
  end

endmodule
