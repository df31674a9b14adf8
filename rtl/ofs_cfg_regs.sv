// Configuration and status registers
module ofs_cfg_regs #(
  parameter int N_CLIENTS = 32,
  parameter int N_GROUPS  = N_CLIENTS / 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  // register access
  input  logic                    access_valid,
  input  logic                    access_write,
  // Byte address bits 1:0 and unnamed data bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             access_address,
  input  logic [31:0]             access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             access_rdata,
  // configuration
  output logic [N_CLIENTS*16-1:0] cfg_rate,
  output logic [N_CLIENTS*8-1:0]  cfg_burst,
  output logic [N_CLIENTS*8-1:0]  cfg_quota,
  output logic [N_CLIENTS*9-1:0]  cfg_cm_min,
  output logic [N_CLIENTS*9-1:0]  cfg_cm_max,
  output logic [N_CLIENTS*16-1:0] cfg_target_fill,
  output logic [N_GROUPS*4-1:0]   cfg_group_weights,
  output logic [3:0]              cfg_idle_frames,
  output logic                    resize_start,
  output logic [5:0]              resize_client,
  output logic [15:0]             resize_new_rate,
  output logic [15:0]             resize_step,
  output logic [15:0]             pi_fill_low,
  output logic [15:0]             pi_fill_high,
  output logic [15:0]             pi_interval,
  output logic [3:0]              pi_kp_shift,
  output logic [3:0]              pi_ki_shift,
  output logic [15:0]             pi_trim_limit,
  // status
  input  logic                    init_done,
  input  logic                    egress_up,
  input  logic                    resize_active,
  input  logic [15:0]             resize_rate,
  input  logic [31:0]             pi_trim,
  input  logic [15:0]             pi_fill_min,
  input  logic [15:0]             pi_fill_max,
  input  logic                    resize_done,
  input  logic [5:0]              resize_done_client,
  input  logic [15:0]             resize_done_rate,
  input  logic [N_CLIENTS*16-1:0] client_fill,
  input  logic [N_CLIENTS*9-1:0]  client_cm,
  input  logic [N_CLIENTS*8-1:0]  client_cells_held,
  input  logic [N_CLIENTS*8-1:0]  client_credits,
  // event counts
  input  logic                    count_drop_range,
  input  logic                    count_drop_credit,
  input  logic                    count_void,
  input  logic                    count_accepted,
  input  logic                    count_grant,
  input  logic                    count_credit_return,
  input  logic [5:0]              count_underrun_bytes
);

  localparam int          MAX_GROUPS    = 5;
  localparam logic [7:0]  QUOTA_RESET   = 8'(256 / N_CLIENTS - 1);
  localparam logic [31:0] ID_VALUE      = {24'h5AF0A0, 8'(N_CLIENTS)};

  // Keep the reset fill target at two cells
  // Beside the cell being written and the cell being read, a target above (QUOTA - 3) x 128
  // bytes leaves the queue manager waiting for credits, and QUOTA_RESET is 5 at 37 to 40 clients.
  localparam logic [15:0] TARGET_FILL_RESET = 16'd256;

  // Global register indices (byte address / 4)
  localparam logic [4:0] ADDR_ID              = 5'h00;
  localparam logic [4:0] ADDR_STATUS          = 5'h01;
  localparam logic [4:0] ADDR_GROUP_WEIGHTS   = 5'h02;
  localparam logic [4:0] ADDR_IDLE_FRAMES     = 5'h03;
  localparam logic [4:0] ADDR_RESIZE_CONTROL  = 5'h04;
  localparam logic [4:0] ADDR_RESIZE_NEW_RATE = 5'h05;
  localparam logic [4:0] ADDR_RESIZE_STEP     = 5'h06;
  localparam logic [4:0] ADDR_PI_FILL_LOW     = 5'h07;
  localparam logic [4:0] ADDR_PI_FILL_HIGH    = 5'h08;
  localparam logic [4:0] ADDR_PI_INTERVAL     = 5'h09;
  localparam logic [4:0] ADDR_PI_GAINS        = 5'h0A;
  localparam logic [4:0] ADDR_PI_TRIM_LIMIT   = 5'h0B;
  localparam logic [4:0] ADDR_RESIZE_RATE     = 5'h0C;
  localparam logic [4:0] ADDR_PI_TRIM         = 5'h0D;
  localparam logic [4:0] ADDR_PI_FILL_MIN     = 5'h0E;
  localparam logic [4:0] ADDR_PI_FILL_MAX     = 5'h0F;
  localparam logic [4:0] ADDR_DROP_RANGE      = 5'h10;
  localparam logic [4:0] ADDR_DROP_CREDIT     = 5'h11;
  localparam logic [4:0] ADDR_VOID_WORD       = 5'h12;
  localparam logic [4:0] ADDR_UNDERRUN_BYTE   = 5'h13;
  localparam logic [4:0] ADDR_WORDS_ACCEPTED  = 5'h14;
  localparam logic [4:0] ADDR_WORDS_GRANTED   = 5'h15;
  localparam logic [4:0] ADDR_CREDITS_RETURN  = 5'h16;

  // Client register offsets (byte offset / 4)
  localparam logic [2:0] OFFSET_RATE        = 3'd0;
  localparam logic [2:0] OFFSET_BURST       = 3'd1;
  localparam logic [2:0] OFFSET_QUOTA       = 3'd2;
  localparam logic [2:0] OFFSET_CM_LIMITS   = 3'd3;
  localparam logic [2:0] OFFSET_TARGET_FILL = 3'd4;
  localparam logic [2:0] OFFSET_FILL        = 3'd5;
  localparam logic [2:0] OFFSET_CM          = 3'd6;
  localparam logic [2:0] OFFSET_CREDITS     = 3'd7;

  // Decode the address
  logic       global_region;
  logic       client_region;
  logic [4:0] global_index;
  logic [5:0] access_client;
  logic [2:0] client_offset;
  logic       global_write;
  logic       client_write;

  assign global_region = (access_address[15:7] == 9'd0);
  assign client_region = (access_address[15:11] == 5'b00010);
  assign global_index  = access_address[6:2];
  assign access_client = access_address[10:5];
  assign client_offset = access_address[4:2];
  assign global_write  = access_valid && access_write && global_region;
  assign client_write  = access_valid && access_write && client_region;

  // Global configuration

  logic [MAX_GROUPS*4-1:0] group_weights;
  logic [3:0]              idle_frames;
  logic [15:0]             resize_step_value;
  logic [15:0]             pi_interval_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_weights     <= 20'h11111;
      idle_frames       <= 4'd2;
      resize_client     <= 6'd0;
      resize_new_rate   <= 16'd0;
      resize_step_value <= 16'd1;
      pi_fill_low       <= 16'd256;
      pi_fill_high      <= 16'd768;
      pi_interval_value <= 16'd64;
      pi_kp_shift       <= 4'd3;
      pi_ki_shift       <= 4'd8;
      pi_trim_limit     <= 16'h0400;
    end
    else if (global_write) begin
      case (global_index)
        ADDR_GROUP_WEIGHTS:   group_weights     <= access_wdata[MAX_GROUPS*4-1:0];
        ADDR_IDLE_FRAMES:     idle_frames       <= access_wdata[3:0];
        ADDR_RESIZE_CONTROL:  if (!resize_active) resize_client <= access_wdata[5:0];
        ADDR_RESIZE_NEW_RATE: resize_new_rate   <= access_wdata[15:0];
        ADDR_RESIZE_STEP:     resize_step_value <= access_wdata[15:0];
        ADDR_PI_FILL_LOW:     pi_fill_low       <= access_wdata[15:0];
        ADDR_PI_FILL_HIGH:    pi_fill_high      <= access_wdata[15:0];
        ADDR_PI_INTERVAL:     pi_interval_value <= access_wdata[15:0];
        ADDR_PI_GAINS: begin
          pi_kp_shift <= access_wdata[3:0];
          pi_ki_shift <= access_wdata[11:8];
        end
        ADDR_PI_TRIM_LIMIT:   pi_trim_limit     <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Start a resize only while none runs
  always_ff @(posedge clk) begin
    if (!rst_n)
      resize_start <= 1'b0;
    else
      resize_start <= global_write && (global_index == ADDR_RESIZE_CONTROL) && access_wdata[31] && !resize_active;
  end

  // Turn a written 0 into 1 where the field says so
  for (genvar group = 0; group < N_GROUPS; group++) begin : g_group
    assign cfg_group_weights[4*group +: 4] = {group_weights[4*group+1 +: 3],
                                              group_weights[4*group] | ~|group_weights[4*group+1 +: 3]};
  end

  assign cfg_idle_frames = {idle_frames[3:1], idle_frames[0] | ~|idle_frames[3:1]};
  assign resize_step     = {resize_step_value[15:1], resize_step_value[0] | ~|resize_step_value[15:1]};
  assign pi_interval     = {pi_interval_value[15:1], pi_interval_value[0] | ~|pi_interval_value[15:1]};

  // Client configuration

  logic [N_CLIENTS*8-1:0] burst_written;

  // Each field has its own clock gate. The gate is also opened during reset so that the
  // synchronous reset reaches the flops.
  for (genvar client = 0; client < N_CLIENTS; client++) begin : g_client
    logic        client_hit;
    logic        rate_write;
    logic        rate_done;
    logic        rate_clk;
    logic        burst_clk;
    logic        quota_clk;
    logic        cm_limits_clk;
    logic        target_fill_clk;
    logic [15:0] rate;
    logic [7:0]  burst;
    logic [7:0]  quota;
    logic [8:0]  cm_min;
    logic [8:0]  cm_max;
    logic [15:0] target_fill;

    assign client_hit = client_write && (access_client == 6'(client));
    assign rate_write = client_hit && (client_offset == OFFSET_RATE);
    assign rate_done  = resize_done && (resize_done_client == 6'(client));

    ofs_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_write || rate_done || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (rate_clk)
    );

    ofs_clock_gate u_burst_gate (
      .clk         (clk),
      .enable      ((client_hit && client_offset == OFFSET_BURST) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (burst_clk)
    );

    ofs_clock_gate u_quota_gate (
      .clk         (clk),
      .enable      ((client_hit && client_offset == OFFSET_QUOTA) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (quota_clk)
    );

    ofs_clock_gate u_cm_limits_gate (
      .clk         (clk),
      .enable      ((client_hit && client_offset == OFFSET_CM_LIMITS) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (cm_limits_clk)
    );

    ofs_clock_gate u_target_fill_gate (
      .clk         (clk),
      .enable      ((client_hit && client_offset == OFFSET_TARGET_FILL) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (target_fill_clk)
    );

    // Let a register write win over the end of a resize
    always_ff @(posedge rate_clk) begin
      if (!rst_n)
        rate <= 16'd0;
      else
        rate <= rate_write ? access_wdata[15:0] : resize_done_rate;
    end

    always_ff @(posedge burst_clk) begin
      if (!rst_n)
        burst <= 8'd4;
      else
        burst <= access_wdata[7:0];
    end

    always_ff @(posedge quota_clk) begin
      if (!rst_n)
        quota <= QUOTA_RESET;
      else
        quota <= access_wdata[7:0];
    end

    always_ff @(posedge cm_limits_clk) begin
      if (!rst_n) begin
        cm_min <= 9'd0;
        cm_max <= 9'd256;
      end
      else begin
        cm_min <= access_wdata[8:0];
        cm_max <= access_wdata[24:16];
      end
    end

    always_ff @(posedge target_fill_clk) begin
      if (!rst_n)
        target_fill <= TARGET_FILL_RESET;
      else
        target_fill <= access_wdata[15:0];
    end

    assign cfg_rate[16*client +: 16]        = rate;
    assign cfg_burst[8*client +: 8]         = {burst[7:1], burst[0] | ~|burst[7:1]};
    assign burst_written[8*client +: 8]     = burst;
    assign cfg_quota[8*client +: 8]         = quota;
    assign cfg_cm_min[9*client +: 9]        = cm_min;
    assign cfg_cm_max[9*client +: 9]        = cm_max;
    assign cfg_target_fill[16*client +: 16] = target_fill;
  end

  // Event counters

  localparam int N_COUNTERS = 7;

  logic [31:0] drop_range_count;
  logic [31:0] drop_credit_count;
  logic [31:0] void_word_count;
  logic [31:0] underrun_byte_count;
  logic [31:0] words_accepted;
  logic [31:0] words_granted;
  logic [31:0] credits_returned;
  logic        counter_rst_n;
  logic [5:0]  event_amount [N_COUNTERS];
  logic [31:0] count_value [N_COUNTERS];
  logic [2:1]  count_ones [N_COUNTERS];

  // Register the events and a copy of the reset next to the counters
  // The synchronized reset reaches the counters through a tree that spans the
  // die. Taking events and reset one cycle late together keeps every count,
  // including an event in the first cycle after reset.
  always_ff @(posedge clk) begin
    counter_rst_n   <= rst_n;
    event_amount[0] <= 6'(count_drop_range);
    event_amount[1] <= 6'(count_drop_credit);
    event_amount[2] <= 6'(count_void);
    event_amount[3] <= count_underrun_bytes;
    event_amount[4] <= 6'(count_accepted);
    event_amount[5] <= 6'(count_grant);
    event_amount[6] <= 6'(count_credit_return);
  end

  // Count in bytes
  // The low byte adds the event, and each higher byte adds the carry that
  // reaches it. A flag per byte, registered with the byte, tells whether it
  // is all ones, so the carry passes a byte through one gate instead of
  // rippling through its bits.
  for (genvar counter = 0; counter < N_COUNTERS; counter++) begin : g_counter
    logic [8:0] low_sum;
    logic [3:1] carry;
    logic [7:0] byte_next [3:1];

    assign low_sum  = 9'(count_value[counter][7:0]) + 9'(event_amount[counter]);
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] && count_ones[counter][1];
    assign carry[3] = carry[2] && count_ones[counter][2];

    always_comb begin
      for (int b = 1; b <= 3; b++) begin
        byte_next[b] = count_value[counter][8*b +: 8] + 8'(carry[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!counter_rst_n) begin
        count_value[counter] <= 32'd0;
        count_ones[counter]  <= 2'b00;
      end
      else begin
        count_value[counter] <= {byte_next[3], byte_next[2], byte_next[1], low_sum[7:0]};
        count_ones[counter]  <= {&byte_next[2], &byte_next[1]};
      end
    end
  end

  assign drop_range_count    = count_value[0];
  assign drop_credit_count   = count_value[1];
  assign void_word_count     = count_value[2];
  assign underrun_byte_count = count_value[3];
  assign words_accepted      = count_value[4];
  assign words_granted       = count_value[5];
  assign credits_returned    = count_value[6];

  // Client select for reads and the quota scan

  logic [5:0]  scan_client;
  logic [5:0]  selected_client;
  logic [N_CLIENTS-1:0] select_onehot;
  logic [15:0] selected_rate;
  logic [7:0]  selected_burst;
  logic [7:0]  selected_quota;
  logic [8:0]  selected_cm_min;
  logic [8:0]  selected_cm_max;
  logic [15:0] selected_target_fill;
  logic [15:0] selected_fill;
  logic [8:0]  selected_cm;
  logic [7:0]  selected_cells_held;
  logic [7:0]  selected_credits;

  assign selected_client = access_valid ? access_client : scan_client;

  // Decode the client a cycle ahead of the select
  always_ff @(posedge clk) begin
    for (int client = 0; client < N_CLIENTS; client++) begin
      select_onehot[client] <= selected_client == 6'(client);
    end
  end

  // Select one client's fields as an AND-OR tree
  always_comb begin
    selected_rate        = '0;
    selected_burst       = '0;
    selected_quota       = '0;
    selected_cm_min      = '0;
    selected_cm_max      = '0;
    selected_target_fill = '0;
    selected_fill        = '0;
    selected_cm          = '0;
    selected_cells_held  = '0;
    selected_credits     = '0;
    for (int client = 0; client < N_CLIENTS; client++) begin
      if (select_onehot[client]) begin
        selected_rate        |= cfg_rate[16*client +: 16];
        selected_burst       |= burst_written[8*client +: 8];
        selected_quota       |= cfg_quota[8*client +: 8];
        selected_cm_min      |= cfg_cm_min[9*client +: 9];
        selected_cm_max      |= cfg_cm_max[9*client +: 9];
        selected_target_fill |= cfg_target_fill[16*client +: 16];
        selected_fill        |= client_fill[16*client +: 16];
        selected_cm          |= client_cm[9*client +: 9];
        selected_cells_held  |= client_cells_held[8*client +: 8];
        selected_credits     |= client_credits[8*client +: 8];
      end
    end
  end

  // Quota scan for INIT_DONE

  // Sample one client per idle cycle and count clients in a row whose cells held plus
  // outstanding credits reach the quota. A full round of such clients ends the quota issue.
  logic       scan_selected;
  logic       scan_sampled;
  logic [7:0] scan_quota;
  logic [7:0] scan_cells_held;
  logic [7:0] scan_credits;
  logic [5:0] scan_run;
  logic       scan_client_full;
  logic       quota_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_client   <= 6'd0;
      scan_selected <= 1'b0;
      scan_sampled  <= 1'b0;
    end
    else begin
      scan_selected <= !access_valid;
      scan_sampled  <= scan_selected;
      if (!access_valid)
        scan_client <= (scan_client == 6'(N_CLIENTS - 1)) ? 6'd0 : scan_client + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_selected) begin
      scan_quota      <= selected_quota;
      scan_cells_held <= selected_cells_held;
      scan_credits    <= selected_credits;
    end
  end

  assign scan_client_full = (9'(scan_cells_held) + 9'(scan_credits)) >= 9'(scan_quota);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_run     <= 6'd0;
      quota_issued <= 1'b0;
    end
    else begin
      if (scan_sampled) begin
        if (!scan_client_full)
          scan_run <= 6'd0;
        else if (scan_run != 6'(N_CLIENTS))
          scan_run <= scan_run + 6'd1;
      end
      if (init_done && scan_run == 6'(N_CLIENTS))
        quota_issued <= 1'b1;
    end
  end

  // Read data

  logic [31:0] global_value;
  logic [31:0] client_value;
  logic        client_present;
  logic        read_valid;
  logic        read_global;
  logic        read_present;
  logic [2:0]  read_offset;
  logic [31:0] read_global_value;

  always_comb begin
    case (global_index)
      ADDR_ID:              global_value = ID_VALUE;
      ADDR_STATUS:          global_value = {29'd0, egress_up, resize_active, init_done && quota_issued};
      ADDR_GROUP_WEIGHTS:   global_value = 32'(group_weights);
      ADDR_IDLE_FRAMES:     global_value = {28'd0, idle_frames};
      ADDR_RESIZE_CONTROL:  global_value = {resize_active, 25'd0, resize_client};
      ADDR_RESIZE_NEW_RATE: global_value = {16'd0, resize_new_rate};
      ADDR_RESIZE_STEP:     global_value = {16'd0, resize_step_value};
      ADDR_PI_FILL_LOW:     global_value = {16'd0, pi_fill_low};
      ADDR_PI_FILL_HIGH:    global_value = {16'd0, pi_fill_high};
      ADDR_PI_INTERVAL:     global_value = {16'd0, pi_interval_value};
      ADDR_PI_GAINS:        global_value = {20'd0, pi_ki_shift, 4'd0, pi_kp_shift};
      ADDR_PI_TRIM_LIMIT:   global_value = {16'd0, pi_trim_limit};
      ADDR_RESIZE_RATE:     global_value = {16'd0, resize_rate};
      ADDR_PI_TRIM:         global_value = pi_trim;
      ADDR_PI_FILL_MIN:     global_value = {16'd0, pi_fill_min};
      ADDR_PI_FILL_MAX:     global_value = {16'd0, pi_fill_max};
      ADDR_DROP_RANGE:      global_value = drop_range_count;
      ADDR_DROP_CREDIT:     global_value = drop_credit_count;
      ADDR_VOID_WORD:       global_value = void_word_count;
      ADDR_UNDERRUN_BYTE:   global_value = underrun_byte_count;
      ADDR_WORDS_ACCEPTED:  global_value = words_accepted;
      ADDR_WORDS_GRANTED:   global_value = words_granted;
      ADDR_CREDITS_RETURN:  global_value = credits_returned;
      default:              global_value = 32'd0;
    endcase
  end

  always_comb begin
    case (read_offset)
      OFFSET_RATE:        client_value = {16'd0, selected_rate};
      OFFSET_BURST:       client_value = {24'd0, selected_burst};
      OFFSET_QUOTA:       client_value = {24'd0, selected_quota};
      OFFSET_CM_LIMITS:   client_value = {7'd0, selected_cm_max, 7'd0, selected_cm_min};
      OFFSET_TARGET_FILL: client_value = {16'd0, selected_target_fill};
      OFFSET_FILL:        client_value = {16'd0, selected_fill};
      OFFSET_CM:          client_value = {23'd0, selected_cm};
      OFFSET_CREDITS:     client_value = {16'd0, selected_credits, selected_cells_held};
      default:            client_value = 32'd0;
    endcase
  end

  assign client_present = client_region && (access_client < 6'(N_CLIENTS));

  // Decode the read in the access cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= access_valid && !access_write;
  end

  always_ff @(posedge clk) begin
    read_global       <= global_region;
    read_present      <= client_present;
    read_offset       <= client_offset;
    read_global_value <= global_value;
  end

  // Capture the read value one cycle after the access cycle
  // The register port raises its acknowledge on the same edge, and cfg_rdata samples the
  // value in reg_clk while the acknowledge is seen. The value has no reset, so that a core
  // reset cannot change it under that capture. It changes only with the next read.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      if (read_global)
        access_rdata <= read_global_value;
      else if (read_present)
        access_rdata <= client_value;
      else
        access_rdata <= 32'd0;
    end
  end

endmodule
