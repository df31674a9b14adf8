// SAFRANBOLU-OFS top-level testbench
module safranbolu_ofs_tb;

  import ofs_model_pkg::*;

  // Global registers
  localparam int ID_ADDRESS = 'h0000;
  localparam int STATUS_ADDRESS = 'h0004;
  localparam int GROUP_WEIGHTS_ADDRESS = 'h0008;
  localparam int IDLE_FRAMES_ADDRESS = 'h000C;
  localparam int RESIZE_CONTROL_ADDRESS = 'h0010;
  localparam int RESIZE_NEW_RATE_ADDRESS = 'h0014;
  localparam int RESIZE_STEP_ADDRESS = 'h0018;
  localparam int PI_INTERVAL_ADDRESS = 'h0024;
  localparam int PI_GAINS_ADDRESS = 'h0028;
  localparam int PI_TRIM_LIMIT_ADDRESS = 'h002C;
  localparam int RESIZE_RATE_ADDRESS = 'h0030;
  localparam int PI_TRIM_ADDRESS = 'h0034;
  localparam int PI_FILL_MIN_ADDRESS = 'h0038;
  localparam int PI_FILL_MAX_ADDRESS = 'h003C;
  localparam int DROP_RANGE_COUNT_ADDRESS = 'h0040;
  localparam int DROP_CREDIT_COUNT_ADDRESS = 'h0044;
  localparam int VOID_WORD_COUNT_ADDRESS = 'h0048;
  localparam int UNDERRUN_BYTE_COUNT_ADDRESS = 'h004C;
  localparam int WORDS_ACCEPTED_ADDRESS = 'h0050;
  localparam int WORDS_GRANTED_ADDRESS = 'h0054;
  localparam int CREDITS_RETURNED_ADDRESS = 'h0058;

  // Client registers
  localparam int CLIENT_BASE = 'h1000;
  localparam int CLIENT_STRIDE = 'h20;
  localparam int RATE_OFFSET = 'h00;
  localparam int BURST_OFFSET = 'h04;
  localparam int QUOTA_OFFSET = 'h08;
  localparam int CM_LIMITS_OFFSET = 'h0C;
  localparam int TARGET_FILL_OFFSET = 'h10;
  localparam int FILL_OFFSET = 'h14;
  localparam int CREDITS_OFFSET = 'h1C;

  localparam int ID_VALUE = 'h5AF0A0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_RESIZE_ACTIVE = 2;
  localparam int STATUS_EGRESS_UP = 4;
  localparam int FULL_RATE_SUM = 65536;

  // Clocks and resets
  real core_period = 1.0;
  real odu_period = 1.2161;
  real reg_period = 10.0;
  real scan_period = 10.0;

  logic core_clk = 0;
  logic odu_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic odu_rst_n = 0;
  logic reg_rst_n = 0;
  bit   clocks_on = 0;
  bit   scan_running = 1;

  // Block ports
  logic         ing_valid;
  logic         ing_sop;
  logic         ing_eop;
  logic [4:0]   ing_empty;
  logic [5:0]   ing_client;
  logic [255:0] ing_data;
  logic         ing_crd_valid;
  logic [5:0]   ing_crd_client;
  logic         egr_valid;
  logic         egr_ready;
  logic [255:0] egr_data;
  logic [5:0]   egr_tag;
  logic         egr_sof;
  logic [13:0]  egr_cm;
  logic         egr_ramp_tick;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         dft_mode = 0;
  logic         dft_se = 0;
  logic [15:0]  dft_si = '0;
  logic [15:0]  dft_so;

  initial begin
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(0.137);
    forever #(odu_period / 2.0) odu_clk = ~odu_clk;
  end

  initial begin
    wait (clocks_on);
    #(0.291);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Scan clock runs in the functional mode too, with dft_mode low
  initial begin
    wait (clocks_on);
    #(0.413);
    forever #(scan_period / 2.0) scan_clk = scan_running ? ~scan_clk : 1'b0;
  end

  // Build with OFS_N_CLIENTS defined for another client count
`ifdef OFS_N_CLIENTS
  safranbolu_ofs #(.N_CLIENTS(`OFS_N_CLIENTS)) dut (
`else
  safranbolu_ofs dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_empty      (ing_empty),
    .ing_client     (ing_client),
    .ing_data       (ing_data),
    .ing_crd_valid  (ing_crd_valid),
    .ing_crd_client (ing_crd_client),
    .odu_clk        (odu_clk),
    .odu_rst_n      (odu_rst_n),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_tag        (egr_tag),
    .egr_sof        (egr_sof),
    .egr_cm         (egr_cm),
    .egr_ramp_tick  (egr_ramp_tick),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_clk       (scan_clk),
    .dft_mode       (dft_mode),
    .dft_se         (dft_se),
    .dft_si         (dft_si),
    .dft_so         (dft_so)
  );

  ofs_tb_queue_manager queue_manager (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_empty      (ing_empty),
    .ing_client     (ing_client),
    .ing_data       (ing_data),
    .ing_crd_valid  (ing_crd_valid),
    .ing_crd_client (ing_crd_client)
  );

  ofs_tb_framer framer (
    .odu_clk       (odu_clk),
    .odu_rst_n     (odu_rst_n),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_tag       (egr_tag),
    .egr_sof       (egr_sof),
    .egr_cm        (egr_cm),
    .egr_ramp_tick (egr_ramp_tick)
  );

  ofs_tb_management management (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int n_clients = 0;
  int quota [MAX_CLIENTS];
  int rate [MAX_CLIENTS];
  longint unsigned words_at_core_reset = 0;
  longint unsigned window_words [MAX_CLIENTS];
  int unsigned drop_credit_slack = 0;

  function automatic int client_address(int client, int offset);
    return CLIENT_BASE + CLIENT_STRIDE * client + offset;
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // Forget the block's state when the core is reset
  always @(negedge core_rst_n) begin
    if (n_clients > 0) begin
      scoreboard.core_reset();
      ingress.reset();
      words_at_core_reset = framer.words_taken;
      scoreboard.old_words = 0;
      for (int c = 0; c < MAX_CLIENTS; c++) begin
        rate[c] = 0;
        quota[c] = c < n_clients ? 256 / n_clients - 1 : 0;
        queue_manager.quota[c] = quota[c];
      end
    end
  end

  // Wait for the sweep, the flush and every client's quota
  task automatic wait_ready();
    int unsigned status;
    int polls = 0;
    forever begin
      management.read(STATUS_ADDRESS, status);
      if ((status & (STATUS_INIT_DONE | STATUS_EGRESS_UP)) == (STATUS_INIT_DONE | STATUS_EGRESS_UP))
        break;
      polls++;
      if (polls > 200)
        bench_fail($sformatf("STATUS stays at 0x%08x after reset", status));
    end
    for (int c = 0; c < n_clients; c++) begin
      int waited = 0;
      while (queue_manager.credits[c] < quota[c]) begin
        #(10.0);
        waited++;
        if (waited > 500)
          bench_fail($sformatf("client %0d: queue manager holds %0d of its %0d credits after reset",
                               c, queue_manager.credits[c], quota[c]));
      end
    end
  endtask

  task automatic start_block();
    int unsigned id;
    $display("bench: %s, seed %0d, core %.4f ns, odu %.4f ns", test_name, seed, core_period, odu_period);
    clocks_on = 1;
    #(30.0);
    @(posedge reg_clk);
    #(1.0);
    reg_rst_n = 1;
    #(3.3);
    odu_rst_n = 1;
    #(2.1);
    core_rst_n = 1;

    management.check_reset = 1;
    management.read(ID_ADDRESS, id);
    if (id[31:8] != ID_VALUE)
      bench_fail($sformatf("ID reads 0x%08x", id));
    n_clients = id[7:0];
    if (n_clients != 24 && n_clients != 32 && n_clients != 40)
      bench_fail($sformatf("ID gives N_CLIENTS = %0d", n_clients));
    ingress.n_clients = n_clients;
    scoreboard.n_clients = n_clients;
    for (int c = 0; c < MAX_CLIENTS; c++) begin
      quota[c] = c < n_clients ? 256 / n_clients - 1 : 0;
      queue_manager.quota[c] = quota[c];
      rate[c] = 0;
    end
    queue_manager.n_clients = n_clients;
    $display("bench: N_CLIENTS %0d, quota %0d cells", n_clients, quota[0]);

    wait_ready();
    $display("bench: block ready at %0.1f ns", now_ns());
  endtask

  task automatic set_rate(int client, int value);
    management.write(client_address(client, RATE_OFFSET), value);
    rate[client] = value;
  endtask

  task automatic set_cm_limits(int client, int minimum, int maximum);
    management.write(client_address(client, CM_LIMITS_OFFSET), (maximum << 16) | minimum);
    scoreboard.set_cm_limits(client, maximum);
  endtask

  task automatic configure_all(int client_rate, int target_fill);
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, client_rate);
      if (target_fill != 384)
        management.write(client_address(c, TARGET_FILL_OFFSET), target_fill);
    end
  endtask

  // Give every client the same traffic
  task automatic load_all(real gbps, int min_length, int max_length);
    for (int c = 0; c < n_clients; c++) begin
      queue_manager.min_length[c] = min_length;
      queue_manager.max_length[c] = max_length;
      queue_manager.set_load(c, gbps, core_period);
      queue_manager.active[c] = 1;
    end
    queue_manager.enabled = 1;
  endtask

  function automatic real capacity_gbps(int client_rate);
    return real'(client_rate) * 256.0 / 65536.0 / core_period;
  endfunction

  // Client data rate at the east port over a window
  task automatic measure_mbps(real window_ns, int client, output real mbps);
    longint unsigned first;
    longint unsigned last;
    real start;
    first = client < 0 ? scoreboard.data_bytes_seen : scoreboard.client_bytes[client];
    start = now_ns();
    #(window_ns);
    last = client < 0 ? scoreboard.data_bytes_seen : scoreboard.client_bytes[client];
    mbps = real'(last - first) * 8.0 * 1000.0 / (now_ns() - start);
  endtask

  // Words at the east port per 1,000 core cycles
  task automatic measure_grant_rate(int cycles, output longint unsigned words, output real per_kcycle);
    longint unsigned first;
    longint unsigned client_first [MAX_CLIENTS];
    @(posedge core_clk);
    first = framer.words_taken;
    for (int c = 0; c < MAX_CLIENTS; c++)
      client_first[c] = scoreboard.client_words[c];
    repeat (cycles) @(posedge core_clk);
    words = framer.words_taken - first;
    for (int c = 0; c < MAX_CLIENTS; c++)
      window_words[c] = scoreboard.client_words[c] - client_first[c];
    per_kcycle = real'(words) * 1000.0 / real'(cycles);
  endtask

  task automatic wait_delivered(int client, real limit_ns, string what);
    real start = now_ns();
    while (!scoreboard.delivered(client)) begin
      #(20.0);
      if (now_ns() - start > limit_ns)
        bench_fail($sformatf("client %0d: %0d bytes %s still undelivered after %0.0f ns",
                             client, scoreboard.outstanding(client), what, limit_ns));
    end
  endtask

  task automatic check_counter(int address, string name, longint unsigned expected);
    int unsigned value;
    management.read(address, value);
    $display("bench:   %-20s %0d", name, value);
    if (value != 32'(expected))
      bench_fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endtask

  // In test mode the clock multiplexers take scan_clk, so with scan_clk stopped no
  // register moves, whatever the functional clocks do. The east port is filled with
  // egr_ready low first, so that a word would leave if the odu domain still ran.
  task automatic check_test_mode();
    logic [255:0] data;
    logic [5:0]   tag;
    logic         valid;
    logic         sof;
    logic         credit;
    $display("bench: test mode with scan_clk stopped at %0.1f ns", now_ns());
    framer.monitor_on = 0;
    framer.ready_permille = 0;
    #(100.0 * odu_period);
    scan_running = 0;
    @(negedge scan_clk);
    dft_mode = 1;
    framer.ready_permille = 1000;
    @(negedge odu_clk);
    valid = egr_valid;
    data = egr_data;
    tag = egr_tag;
    sof = egr_sof;
    credit = ing_crd_valid;
    if (!valid)
      bench_fail("no word waits at the east port for the test mode check");
    repeat (200) begin
      @(negedge odu_clk);
      if (egr_valid != valid || egr_data != data || egr_tag != tag || egr_sof != sof || ing_crd_valid != credit)
        bench_fail("the east or west port moves in test mode with scan_clk stopped");
    end
  endtask

  // Stop traffic, drain and check credits and counters
  task automatic finish_run();
    int unsigned value;
    longint unsigned words_before;
    longint unsigned granted_words;
    $display("bench: stopping traffic at %0.1f ns", now_ns());
    for (int c = 0; c < n_clients; c++)
      queue_manager.packet_limit[c] = 0;
    queue_manager.range_drop_permille = 0;
    for (int c = 0; c < n_clients; c++) begin
      int waited = 0;
      while (queue_manager.packet_remaining[c] != 0) begin
        #(20.0);
        waited++;
        if (waited > 2000)
          bench_fail($sformatf("client %0d: queue manager cannot finish its packet", c));
      end
    end
    framer.ready_permille = 1000;

    $display("bench: draining");
    for (int c = 0; c < n_clients; c++)
      wait_delivered(c, 20000.0, "accepted before the stop");
    #(300.0);

    // The last cell of a client stays held, full or not, until a later word opens the next one,
    // because its link row is written only then. That cell is the one beyond QUOTA that a
    // client may claim, so the queue manager holds its whole quota.
    $display("bench: checking credits");
    for (int c = 0; c < n_clients; c++) begin
      int open_cell;
      open_cell = queue_manager.words_sent[c] != 0;
      management.read(client_address(c, CREDITS_OFFSET), value);
      if (queue_manager.credits[c] != quota[c])
        bench_fail($sformatf("client %0d: queue manager holds %0d credits with %0d open cell, quota %0d (CREDITS reads %0d cells held, %0d credits, %0d words sent)",
                             c, queue_manager.credits[c], open_cell, quota[c], value[7:0], value[15:8], queue_manager.words_sent[c]));
      if (value[7:0] != 8'(open_cell) || value[15:8] != 8'(queue_manager.credits[c]))
        bench_fail($sformatf("client %0d: CREDITS reads %0d cells held and %0d credits, expected %0d and %0d",
                             c, value[7:0], value[15:8], open_cell, queue_manager.credits[c]));
    end

    $display("bench: checking counters");
    check_counter(DROP_RANGE_COUNT_ADDRESS, "DROP_RANGE_COUNT", ingress.drop_range_count);
    management.read(DROP_CREDIT_COUNT_ADDRESS, value);
    $display("bench:   %-20s %0d", "DROP_CREDIT_COUNT", value);
    if (value > ingress.drop_credit_count || value + drop_credit_slack < ingress.drop_credit_count)
      bench_fail($sformatf("DROP_CREDIT_COUNT is %0d, expected %0d", value, ingress.drop_credit_count));
    check_counter(VOID_WORD_COUNT_ADDRESS, "VOID_WORD_COUNT", ingress.void_count);
    check_counter(WORDS_ACCEPTED_ADDRESS, "WORDS_ACCEPTED", ingress.accepted_count);
    check_counter(CREDITS_RETURNED_ADDRESS, "CREDITS_RETURNED", queue_manager.credits_received);
    management.read(UNDERRUN_BYTE_COUNT_ADDRESS, value);
    $display("bench:   %-20s %0d", "UNDERRUN_BYTE_COUNT", value);
    if (scoreboard.loss_allowed ? value < scoreboard.fill_bytes_seen : value != scoreboard.fill_bytes_seen)
      bench_fail($sformatf("UNDERRUN_BYTE_COUNT is %0d, the east port carried %0d fill bytes",
                           value, scoreboard.fill_bytes_seen));

    // Granted words run ahead of the east port by the FIFO and the pipeline
    words_before = framer.words_taken - words_at_core_reset - scoreboard.old_words;
    management.read(WORDS_GRANTED_ADDRESS, value);
    granted_words = framer.words_taken - words_at_core_reset - scoreboard.old_words;
    $display("bench:   %-20s %0d (east port %0d)", "WORDS_GRANTED", value, granted_words);
    if (!scoreboard.loss_allowed && value < words_before)
      bench_fail($sformatf("WORDS_GRANTED %0d is below the %0d words taken at the east port", value, words_before));
    if (value > granted_words + 128)
      bench_fail($sformatf("WORDS_GRANTED %0d runs %0d words ahead of the east port", value, value - granted_words));

    if (!scoreboard.loss_allowed && (scoreboard.bytes_lost != 0 || scoreboard.words_unchecked != 0))
      bench_fail($sformatf("%0d bytes lost and %0d words unchecked", scoreboard.bytes_lost, scoreboard.words_unchecked));
    $display("bench: %0d words and %0d data bytes checked, %0d fill bytes, %0d bytes lost to resets, %0d old words after a core reset",
             scoreboard.words_seen, scoreboard.data_bytes_seen, scoreboard.fill_bytes_seen, scoreboard.bytes_lost, scoreboard.old_words);
    if (test_name == "backpressure")
      check_test_mode();
    $display("bench: %s ends at %0.1f ns", test_name, now_ns());
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    real mbps;
    start_block();
    configure_all(FULL_RATE_SUM * 13 / 16 / n_clients, 256);
    load_all(201.0 / n_clients, 64, 1518);
    $display("bench: 201 Gb/s offered over %0d clients, egress capacity %0.1f Gb/s",
             n_clients, capacity_gbps(rate[0]) * n_clients);
    #(6000.0);
    $display("bench: measuring at %0.1f ns", now_ns());
    measure_mbps(16000.0, -1, mbps);
    $display("FIGURE client_mbps %0d", longint'(mbps));
    finish_run();
  endtask

  // Count grants over a window and check that none is lost and that shares follow the weights
  task automatic count_grants(int cycles, int cm_limit, int weight_register, output real per_kcycle, output int lost);
    longint unsigned words;
    real east_per_kcycle;
    int unsigned granted_first;
    int unsigned granted_last;
    int granted;
    int weight_sum = 0;
    scoreboard.clear_frame_tally();
    for (int g = 0; g < n_clients / 8; g++)
      weight_sum += (weight_register >> (4 * g)) & 'hF;

    // Two WORDS_GRANTED reads started exactly this many core cycles apart, at the same phase of
    // reg_clk, are sampled the same number of cycles after their requests.
    $display("bench: counting grants over %0d core cycles", cycles);
    @(posedge reg_clk);
    #(1.0);
    fork
      management.read(WORDS_GRANTED_ADDRESS, granted_first);
      measure_grant_rate(cycles, words, east_per_kcycle);
      begin
        #(real'(cycles) * core_period);
        management.read(WORDS_GRANTED_ADDRESS, granted_last);
      end
    join
    granted = granted_last - granted_first;
    per_kcycle = real'(granted) * 1000.0 / real'(cycles);
    $display("bench: %0d grants and %0d east words in %0d cycles, %0d of %0d frames at Cm %0d",
             granted, words, cycles, scoreboard.frames_at_cm[cm_limit], scoreboard.frames_seen, cm_limit);

    // Shares follow the weights between groups and are equal inside a group
    for (int g = 0; g < n_clients / 8; g++) begin
      int weight = (weight_register >> (4 * g)) & 'hF;
      real expected = real'(words) * real'(weight) / real'(weight_sum) / 8.0;
      string shares = "";
      for (int c = 8 * g; c < 8 * g + 8; c++)
        shares = {shares, $sformatf(" %0d", window_words[c])};
      $display("bench: group %0d weight %0d grants%s", g, weight, shares);
      for (int c = 8 * g; c < 8 * g + 8; c++)
        if (real'(window_words[c]) < expected * 0.95 - 4.0 || real'(window_words[c]) > expected * 1.05 + 4.0)
          bench_fail($sformatf("client %0d got %0d grants of %0d, expected %0.1f from group %0d weight %0d of %0d",
                               c, window_words[c], words, expected, g, weight, weight_sum));
    end

    lost = granted < cycles ? cycles - granted : 0;
    if (words + 16 < longint'(cycles) || words > longint'(cycles) + 16)
      bench_fail($sformatf("%0d words at the east port in %0d cycles with %0d grants", words, cycles, granted));
    if (scoreboard.frames_at_cm[cm_limit] * 10 < scoreboard.frames_seen * 9)
      bench_fail("clients were not backlogged at CM_MAX during the count");
  endtask

  task automatic test_capacity(bit equal_packets);
    real equal_rate;
    real weighted_rate;
    int equal_lost;
    int weighted_lost;
    int cycles = 8000;
    int cm_limit = 192;
    int weight_register = 0;
    start_block();

    // Give clients 0 to 15 one more cell, so that the quotas and open cells of every
    // client take the whole buffer and the free-cell search runs dry
    if (!equal_packets) begin
      for (int c = 0; c < 16; c++) begin
        quota[c]++;
        queue_manager.quota[c] = quota[c];
        management.write(client_address(c, QUOTA_OFFSET), quota[c]);
      end
      $display("bench: QUOTA %0d on clients 0 to 15, %0d on the others", quota[0], quota[16]);
    end
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, FULL_RATE_SUM * 9 / 8 / n_clients);
      set_cm_limits(c, equal_packets ? cm_limit : 0, cm_limit);
      queue_manager.min_length[c] = equal_packets ? 256 : 64;
      queue_manager.max_length[c] = equal_packets ? 256 : 1518;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.enabled = 1;
    $display("bench: every client backlogged, rates sum to 1.125 words per cycle, CM_MAX %0d, %s packets",
             cm_limit, equal_packets ? "256-byte" : "64 to 1518 byte");
    #(4000.0);
    count_grants(cycles, cm_limit, 'h11111, equal_rate, equal_lost);
    if (equal_packets) begin
      $display("bench: in-phase grant rate %0d words per 1000 cycles", longint'($floor(equal_rate)));
      if (equal_lost > 0)
        bench_fail($sformatf("%0d grant cycles lost while every client is backlogged", equal_lost));
      finish_run();
      return;
    end

    // Unequal group weights need rates above the largest share. Packets of 64 and 65 bytes
    // make reads take three pairs often, so that words queue deep in the write staging.
    for (int c = 0; c < n_clients; c++) begin
      queue_manager.min_length[c] = 64;
      queue_manager.max_length[c] = 65;
    end
    for (int g = 0; g < n_clients / 8; g++)
      weight_register |= (g % 2 == 0 ? 3 - g / 2 : 1) << (4 * g);
    management.write(GROUP_WEIGHTS_ADDRESS, weight_register);
    for (int c = 0; c < n_clients; c++)
      set_rate(c, FULL_RATE_SUM * 2 / n_clients);
    $display("bench: GROUP_WEIGHTS 0x%05x, rates sum to 2 words per cycle, 64 and 65-byte packets", weight_register);
    #(1000.0);
    count_grants(cycles, cm_limit, weight_register, weighted_rate, weighted_lost);
    $display("FIGURE core_words_per_kcycle %0d", longint'($floor(equal_rate < weighted_rate ? equal_rate : weighted_rate)));
    if (equal_lost + weighted_lost > 0)
      bench_fail($sformatf("%0d and %0d grant cycles lost while every client is backlogged, with equal and unequal weights",
                           equal_lost, weighted_lost));
    finish_run();
  endtask

  // A pulse shorter than the cycle is released where it falls, a longer one early in a cycle
  task automatic core_reset_pulse(real width_ns, real phase);
    @(posedge core_clk);
    #(core_period * phase);
    $display("bench: core_rst_n low for %0.1f ns at %0.1f ns", width_ns, now_ns());
    core_rst_n = 0;
    #(width_ns);
    if (width_ns >= core_period) begin
      @(posedge core_clk);
      #(core_period * 0.2);
    end
    core_rst_n = 1;
  endtask

  // A core reset discards every queued cell, so no client has fill afterwards
  task automatic check_fill_cleared(string when);
    int unsigned value;
    for (int c = 0; c < n_clients; c++) begin
      management.read(client_address(c, FILL_OFFSET), value);
      if (value != 0)
        bench_fail($sformatf("client %0d: FILL reads %0d %s", c, value, when));
    end
    $display("bench: FILL of every client reads 0 %s", when);
  endtask

  // Reset the core in the middle of one client's back-to-back words, so that their bank
  // writes and fill updates are in flight at the reset. Every RATE is set to 0 first, so
  // that no read takes a pair and the words are written in consecutive cycles.
  task automatic burst_core_reset(int client);
    int waited = 0;
    int first_word;
    queue_manager.packet_limit[client] = 0;
    while (queue_manager.packet_remaining[client] != 0)
      #(10.0);
    wait_delivered(client, 20000.0, "before the burst");
    while (queue_manager.credits[client] < quota[client]) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d holds %0d credits before the burst, quota %0d",
                             client, queue_manager.credits[client], quota[client]));
    end
    configure_all(0, 384);
    #(200.0);

    queue_manager.solo_client = client;
    queue_manager.backlogged[client] = 1;
    queue_manager.packet_limit[client] = -1;
    first_word = queue_manager.words_sent[client];
    waited = 0;
    while (queue_manager.words_sent[client] - first_word < 12) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200)
        bench_fail($sformatf("client %0d sends only %0d words of its burst", client,
                             queue_manager.words_sent[client] - first_word));
    end
    $display("bench: client %0d has sent 12 words back to back", client);
    core_reset_pulse(3.0, 0.4);
    queue_manager.enabled = 0;
    queue_manager.solo_client = -1;
    queue_manager.set_load(client, 160.0 / n_clients, core_period);

    wait_ready();
    check_fill_cleared("after a core reset inside a burst");
    configure_all(FULL_RATE_SUM * 13 / 16 / n_clients, 384);
    queue_manager.enabled = 1;
    #(3000.0);
  endtask

  task automatic test_reset_core();
    int unsigned id;
    real widths [2] = '{23.3, 0.6};
    real phases [2] = '{0.37, 0.29};
    start_block();
    configure_all(FULL_RATE_SUM * 13 / 16 / n_clients, 384);
    load_all(160.0 / n_clients, 64, 1518);
    #(4000.0);

    for (int pulse = 0; pulse < 2; pulse++) begin
      // Reset with a register read in flight
      fork
        begin
          management.read(ID_ADDRESS, id);
        end
        begin
          #(15.0);
          core_reset_pulse(widths[pulse], phases[pulse]);
          queue_manager.enabled = 0;
          queue_manager.forced_client = 0;
          $display("bench: uncredited word for client 0 in the first cycle after reset");
          repeat (8) @(posedge core_clk);
          queue_manager.forced_client = 1;
          repeat (8) @(posedge core_clk);
          queue_manager.forced_client = 2;
          $display("bench: uncredited words for clients 1 and 2 in the ninth and seventeenth cycles");
        end
      join
      drop_credit_slack = 1;
      if (id != (ID_VALUE << 8 | n_clients))
        bench_fail($sformatf("ID read across the core reset returns 0x%08x", id));
      management.expect_read(ID_ADDRESS, ID_VALUE << 8 | n_clients, 32'hFFFF_FFFF, "ID after the core reset");
      management.expect_read(client_address(3, RATE_OFFSET), 0, 32'hFFFF_FFFF, "RATE after the core reset");

      // Resume with the quota that the block issues again
      wait_ready();
      $display("bench: block ready again at %0.1f ns", now_ns());
      check_fill_cleared("after the core reset");
      configure_all(FULL_RATE_SUM * 13 / 16 / n_clients, 384);
      queue_manager.enabled = 1;
      #(3000.0);
    end
    burst_core_reset(6);
    finish_run();
  endtask

  // Release between a falling and a rising edge, so that the first rising edge sees ready and the tick
  task automatic odu_reset_pulse(real width_ns, real phase);
    @(posedge odu_clk);
    #(odu_period * phase);
    $display("bench: odu_rst_n low for %0.1f ns at %0.1f ns", width_ns, now_ns());
    odu_rst_n = 0;
    #(width_ns);
    if (odu_clk) begin
      @(negedge odu_clk);
      #(odu_period * 0.1);
    end
    odu_rst_n = 1;
    framer.release_access();
  endtask

  task automatic test_reset_odu();
    int unsigned value;
    int start_rate;
    int new_rate;
    int step = 10;
    int ramp_ticks = 20;
    int ticks_certain;
    int counted;
    start_block();
    configure_all(FULL_RATE_SUM * 13 / 16 / n_clients, 384);
    load_all(160.0 / n_clients, 64, 1518);
    scoreboard.loss_allowed = 1;
    start_rate = rate[2];
    new_rate = start_rate + ramp_ticks * step;
    #(3000.0);

    // Resize client 2 so that the ticks are seen
    management.write(RESIZE_NEW_RATE_ADDRESS, new_rate);
    management.write(RESIZE_STEP_ADDRESS, step);
    management.write(RESIZE_CONTROL_ADDRESS, 32'h8000_0000 | 2);
    framer.tick_spacing = 40;
    framer.ticks_wanted = 5;
    #(1000.0);

    odu_reset_pulse(0.3, 0.55);
    #(2500.0);
    odu_reset_pulse(7.3, 0.77);
    #(2500.0);
    odu_reset_pulse(40.0, 0.13);
    #(2500.0);

    // The tick in the first cycle after a reset may meet the synchronizer still in reset
    ticks_certain = framer.ticks_sent - framer.ticks_at_release;
    management.read(RESIZE_RATE_ADDRESS, value);
    counted = (int'(value[15:0]) - start_rate) / step;
    $display("bench: RESIZE_RATE %0d after %0d ticks, %0d of them in the first cycle after a reset",
             value[15:0], framer.ticks_sent, framer.ticks_at_release);
    if ((int'(value[15:0]) - start_rate) % step != 0 || counted < ticks_certain
        || counted > ticks_certain + int'(framer.ticks_at_release))
      bench_fail($sformatf("RESIZE_RATE %0d does not match %0d ticks", value[15:0], framer.ticks_sent));

    // Finish the ramp one tick at a time
    while (counted < ramp_ticks) begin
      management.expect_read(STATUS_ADDRESS, STATUS_RESIZE_ACTIVE, STATUS_RESIZE_ACTIVE, "STATUS during the resize");
      framer.ticks_wanted = 1;
      #(100.0);
      counted++;
    end
    #(100.0);
    management.expect_read(STATUS_ADDRESS, 0, STATUS_RESIZE_ACTIVE, "STATUS after the last tick");
    management.expect_read(client_address(2, RATE_OFFSET), new_rate, 32'hFFFF, "RATE of client 2");
    rate[2] = new_rate;
    finish_run();
  endtask

  task automatic reg_reset_pulse(real width_ns, real phase);
    @(posedge reg_clk);
    #(reg_period * phase);
    $display("bench: reg_rst_n low for %0.1f ns at %0.1f ns", width_ns, now_ns());
    reg_rst_n = 0;
    #(width_ns);
    @(posedge reg_clk);
    #(0.5);
    reg_rst_n = 1;
  endtask

  task automatic test_reset_reg();
    bit polling = 1;
    int unsigned polls = 0;
    start_block();
    configure_all(FULL_RATE_SUM * 13 / 16 / n_clients, 384);
    load_all(160.0 / n_clients, 64, 1518);
    #(3000.0);

    // Keep reads in flight while the port is reset
    fork
      begin
        while (polling) begin
          int unsigned value;
          bit done;
          management.access(0, STATUS_ADDRESS, 0, value, done);
          if (done && (value & STATUS_INIT_DONE) == 0)
            bench_fail($sformatf("STATUS reads 0x%08x during traffic", value));
          polls++;
        end
      end
      begin
        #(317.0);
        reg_reset_pulse(35.0, 0.23);
        #(400.0);
        reg_reset_pulse(3.0, 0.61);
        polling = 0;
      end
    join
    $display("bench: %0d polls, %0d cut off by the resets", polls, management.aborted);

    // Reset the port while cfg_ack is high, one reg_clk edge after it rose
    fork
      begin
        int unsigned value;
        bit done;
        management.access(0, STATUS_ADDRESS, 0, value, done);
      end
      begin
        @(posedge cfg_ack);
        reg_reset_pulse(12.0, 0.3);
      end
    join

    reg_reset_pulse(12.0, 0.5);
    management.expect_read(ID_ADDRESS, ID_VALUE << 8 | n_clients, 32'hFFFF_FFFF, "ID in the first cycle after reset");
    management.write(client_address(5, TARGET_FILL_OFFSET), 320);
    management.expect_read(client_address(5, TARGET_FILL_OFFSET), 320, 32'hFFFF_FFFF, "TARGET_FILL of client 5");
    management.expect_read(client_address(5, RATE_OFFSET), rate[5], 32'hFFFF_FFFF, "RATE of client 5 after the resets");

    // Unnamed bits, read-only registers and unused addresses
    $display("bench: checking unused addresses and bits");
    management.write(IDLE_FRAMES_ADDRESS, 32'hFFFF_FFF2);
    management.expect_read(IDLE_FRAMES_ADDRESS, 2, 32'hFFFF_FFFF, "IDLE_FRAMES after a write of 0xFFFFFFF2");
    management.write(ID_ADDRESS, 0);
    management.expect_read(ID_ADDRESS, ID_VALUE << 8 | n_clients, 32'hFFFF_FFFF, "ID after a write");
    management.write('h0FFC, 32'hFFFF_FFFF);
    management.expect_read('h0FFC, 0, 32'hFFFF_FFFF, "unused address 0x0FFC");
    management.write(client_address(n_clients, RATE_OFFSET), 32'h1234);
    management.expect_read(client_address(n_clients, RATE_OFFSET), 0, 32'hFFFF_FFFF, "RATE of a client above N_CLIENTS");
    management.expect_read(client_address(5, RATE_OFFSET) + 2, rate[5], 32'hFFFF_FFFF, "RATE of client 5 with address bit 1 set");
    // CM_LIMITS has fields at 8:0 and 24:16 only. The write sets every other bit and keeps
    // both fields at their reset values, so the client's traffic is not changed.
    management.expect_read(client_address(5, CM_LIMITS_OFFSET), 32'h0100_0000, 32'hFFFF_FFFF, "CM_LIMITS of client 5 at reset");
    management.write(client_address(5, CM_LIMITS_OFFSET), 32'hFF00_FE00);
    management.expect_read(client_address(5, CM_LIMITS_OFFSET), 32'h0100_0000, 32'hFFFF_FFFF,
                           "CM_LIMITS of client 5 after a write of 0xFF00FE00");
    #(2000.0);
    finish_run();
  endtask

  // Ramp one client to a new rate with its load following, and hold its fill inside the bounds
  task automatic run_resize(int client, int new_rate, int step, real margin);
    int unsigned value;
    int start_rate = rate[client];
    int ticks = (new_rate > start_rate ? new_rate - start_rate : start_rate - new_rate) / step;
    int ticks_before = framer.ticks_sent;
    int fill_low = 256;
    int fill_high = 768;
    int fill_least = 65535;
    int fill_most = 0;
    int samples = 0;
    int ticks_low;
    int ticks_high;
    int moved;
    int trim_limit = 'h400;
    management.write(RESIZE_NEW_RATE_ADDRESS, new_rate);
    management.write(RESIZE_STEP_ADDRESS, step);
    management.write(RESIZE_CONTROL_ADDRESS, 32'h8000_0000 | client);
    management.expect_read(STATUS_ADDRESS, STATUS_RESIZE_ACTIVE, STATUS_RESIZE_ACTIVE, "STATUS at the start of the resize");
    $display("bench: resizing client %0d from %0d to %0d in %0d ticks", client, start_rate, new_rate, ticks);
    framer.tick_spacing = 30;
    framer.ticks_wanted = ticks;

    // Follow the ramp with the load and sample the fill
    forever begin
      int ramp;
      ramp = start_rate + (new_rate > start_rate ? step : -step) * (int'(framer.ticks_sent) - ticks_before);
      queue_manager.set_load(client, capacity_gbps(ramp) * margin, core_period);
      management.read(client_address(client, FILL_OFFSET), value);
      samples++;
      if (int'(value[15:0]) < fill_least)
        fill_least = value[15:0];
      if (int'(value[15:0]) > fill_most)
        fill_most = value[15:0];
      if (int'(value[15:0]) < fill_low || int'(value[15:0]) > fill_high)
        bench_fail($sformatf("client %0d: FILL %0d outside %0d to %0d during the resize", client, value[15:0], fill_low, fill_high));

      // Ramp rate is linear in ticks, allowing two ticks still crossing into the core
      ticks_low = int'(framer.ticks_sent) - ticks_before - 2;
      management.read(RESIZE_RATE_ADDRESS, value);
      ticks_high = int'(framer.ticks_sent) - ticks_before;
      moved = new_rate > start_rate ? int'(value[15:0]) - start_rate : start_rate - int'(value[15:0]);
      if (int'(value[15:0]) != new_rate && (moved % step != 0 || moved / step < ticks_low || moved / step > ticks_high))
        bench_fail($sformatf("RESIZE_RATE %0d after %0d to %0d ticks of %0d from %0d", value[15:0],
                             ticks_low + 2, ticks_high, step, start_rate));
      management.read(PI_TRIM_ADDRESS, value);
      if (int'(value) > trim_limit || int'(value) < -trim_limit)
        bench_fail($sformatf("PI_TRIM %0d beyond PI_TRIM_LIMIT %0d", int'(value), trim_limit));
      if (framer.ticks_wanted == 0) begin
        management.read(STATUS_ADDRESS, value);
        if ((value & STATUS_RESIZE_ACTIVE) == 0)
          break;
        if (samples > 2000)
          bench_fail("the resize does not end after its last tick");
      end
    end
    $display("bench: resize ended at %0.1f ns, %0d fill samples from %0d to %0d", now_ns(), samples, fill_least, fill_most);

    management.expect_read(client_address(client, RATE_OFFSET), new_rate, 32'hFFFF, "RATE after the resize");
    rate[client] = new_rate;
    management.expect_read(RESIZE_RATE_ADDRESS, new_rate, 32'hFFFF, "RESIZE_RATE after the resize");
    management.expect_read(PI_TRIM_ADDRESS, 0, 32'hFFFF_FFFF, "PI_TRIM after the resize");
    management.read(PI_FILL_MIN_ADDRESS, value);
    $display("bench: PI_FILL_MIN %0d", value[15:0]);
    if (int'(value[15:0]) < fill_low || int'(value[15:0]) > fill_high)
      bench_fail($sformatf("PI_FILL_MIN is %0d", value[15:0]));
    management.read(PI_FILL_MAX_ADDRESS, value);
    $display("bench: PI_FILL_MAX %0d", value[15:0]);
    if (int'(value[15:0]) < fill_low || int'(value[15:0]) > fill_high)
      bench_fail($sformatf("PI_FILL_MAX is %0d", value[15:0]));
  endtask

  // Resize an idle client with no ticks, so that its fill error stays at -512 bytes,
  // and count the fill samples from the integral. With both gain shifts at 15 every
  // sample moves PI_TRIM by exactly -1.
  task automatic check_pi_interval(int client);
    int unsigned value;
    int unsigned first;
    int unsigned last;
    int cycles = 3000;
    int interval = 2;
    int polls = 0;
    queue_manager.packet_limit[client] = 0;
    do begin
      #(200.0);
      management.read(client_address(client, FILL_OFFSET), value);
      polls++;
      if (polls > 100)
        bench_fail($sformatf("client %0d: FILL stays at %0d with its traffic stopped", client, value[15:0]));
    end while (value[15:0] != 0);
    management.write(PI_INTERVAL_ADDRESS, interval);
    management.write(PI_GAINS_ADDRESS, 'h0F0F);
    management.write(PI_TRIM_LIMIT_ADDRESS, 'hFFFF);
    management.write(RESIZE_NEW_RATE_ADDRESS, rate[client] + 1);
    management.write(RESIZE_STEP_ADDRESS, 1);
    management.write(RESIZE_CONTROL_ADDRESS, 32'h8000_0000 | client);
    #(500.0);

    // Two reads started exactly this many core cycles apart, at the same phase of reg_clk
    @(posedge reg_clk);
    #(1.0);
    fork
      management.read(PI_TRIM_ADDRESS, first);
      begin
        #(real'(cycles) * core_period);
        management.read(PI_TRIM_ADDRESS, last);
      end
    join
    $display("bench: PI_TRIM moves from %0d to %0d in %0d cycles at PI_INTERVAL %0d",
             int'(first), int'(last), cycles, interval);
    if (int'(first) - int'(last) < cycles / interval - 2 || int'(first) - int'(last) > cycles / interval + 2)
      bench_fail($sformatf("PI_TRIM moves by %0d in %0d cycles, expected %0d samples",
                           int'(first) - int'(last), cycles, cycles / interval));

    // End the resize with one tick and restore the loop settings
    framer.ticks_wanted = 1;
    polls = 0;
    do begin
      management.read(STATUS_ADDRESS, value);
      polls++;
      if (polls > 100)
        bench_fail("the resize of the idle client does not end");
    end while (value & STATUS_RESIZE_ACTIVE);
    rate[client] = rate[client] + 1;
    management.write(PI_INTERVAL_ADDRESS, 64);
    management.write(PI_GAINS_ADDRESS, 'h0803);
    management.write(PI_TRIM_LIMIT_ADDRESS, 'h0400);
    queue_manager.packet_limit[client] = -1;
  endtask

  task automatic test_resize();
    int client = 4;
    real margin = 0.92;
    int other_rate;
    start_block();
    other_rate = (FULL_RATE_SUM * 3 / 4 - 2400) / (n_clients - 1);
    for (int c = 0; c < n_clients; c++)
      set_rate(c, c == client ? 1200 : other_rate);
    management.write(client_address(client, TARGET_FILL_OFFSET), 512);
    load_all(capacity_gbps(other_rate) * margin, 64, 1518);
    queue_manager.set_load(client, capacity_gbps(1200) * margin, core_period);
    #(3000.0);

    run_resize(client, 2400, 12, margin);
    #(500.0);
    run_resize(client, 1800, 20, margin);
    #(1000.0);
    check_pi_interval(9);
    finish_run();
  endtask

  // Resize handover checks
  // A client takes its grants in runs. The first grant of a run needs a bucket that is not
  // negative, and the flag lag lets the run go on for up to ten cycles, so only run heads
  // are judged. A run head is a word that leaves more than RUN_GAP_NS after the client's
  // word before it, because a run's grants fall within ten cycles and the next run needs
  // a word of credit.
  localparam real RUN_GAP_NS = 20.0;
  localparam real REFERENCE_NS = 2000.0;
  localparam int RESET_PI_INTERVAL = 64;
  localparam int RESET_PI_TRIM_LIMIT = 'h400;

  // A run head may stand up to one word below the lowest reference head. That head was
  // granted within a few cycles of its bucket turning non-negative, and the egress delay
  // of a head varies by about 20 ns with the FIFO at this load, 0.7 words at RATE 2400.
  localparam real HANDOVER_TOLERANCE = 1.0;

  // A tick ends the resize after its toggle, the two-stage synchronizer, the edge detect
  // and the ramp step. With egr_ready high a word leaves at most 93 ns after its grant,
  // which covers the grant pipeline, the pointer synchronizer and the 67 words that the
  // FIFO and the output stage can hold ahead of it.
  localparam real TICK_DELAY_NS = 16.0;
  localparam real EGRESS_DELAY_NS = 93.0;

  // Record the watched client's words and the ramp ticks at the east port
  int watched_client = -1;
  int handover_faults = 0;
  string first_handover_fault = "";
  real watched_times [$];
  int watched_ticks [$];
  real tick_times [$];

  always @(posedge odu_clk) begin
    if (odu_rst_n && egr_ramp_tick)
      tick_times.push_back(now_ns());
    if (odu_rst_n && egr_valid && egr_ready && int'(egr_tag) == watched_client) begin
      watched_times.push_back(now_ns());
      watched_ticks.push_back(tick_times.size());
    end
  end

  function automatic bit run_head(int index);
    return index == 0 || watched_times[index] - watched_times[index - 1] > RUN_GAP_NS;
  endfunction

  // Bucket level at a word in words, up to a constant, while the rate stays the same
  function automatic real word_level(int index, int client_rate);
    return real'(client_rate) * watched_times[index] / core_period / 65536.0 - real'(index);
  endfunction

  function automatic real lowest_head_level(int client_rate, real after_ns, real before_ns, output int heads);
    real lowest = 1.0e9;
    heads = 0;
    for (int i = 0; i < watched_times.size(); i++) begin
      if (watched_times[i] > after_ns && watched_times[i] < before_ns && run_head(i)) begin
        heads++;
        if (word_level(i, client_rate) < lowest)
          lowest = word_level(i, client_rate);
      end
    end
    return lowest;
  endfunction

  // Keep judging the later handovers, so that the run reports each of them
  function automatic void handover_fault(string message);
    $display("bench: %s", message);
    if (handover_faults == 0)
      first_handover_fault = message;
    handover_faults++;
  endfunction

  function automatic int run_length(int head);
    int last = head;
    while (last + 1 < watched_times.size() && !run_head(last + 1))
      last++;
    return last - head + 1;
  endfunction

  // Judge the first run after a resize starts against the run heads before it
  // The rate stays RATE with no trim until the first fill sample, PI_INTERVAL cycles after
  // the start. The allowance covers PI_TRIM_LIMIT from then on and the ramp steps taken.
  task automatic check_resize_start(int client_rate, int ramp_step, real settled_ns);
    real request_ns;
    real lowest;
    real lead;
    real allowed;
    real late_ns;
    int ticks_before;
    int ramp_above;
    int heads;
    int first;
    int head = -1;
    int previous;
    int waited = 0;
    wait (cfg_req && cfg_write && cfg_addr == 16'(RESIZE_CONTROL_ADDRESS));
    request_ns = now_ns();
    ticks_before = tick_times.size();
    first = watched_times.size();
    lowest = lowest_head_level(client_rate, request_ns - REFERENCE_NS > settled_ns ? request_ns - REFERENCE_NS : settled_ns,
                               request_ns, heads);
    if (heads < 3)
      bench_fail($sformatf("client %0d has %0d run heads before the resize starts, too few to judge its bucket",
                           watched_client, heads));

    // Wait for the first run head after the request and let its run finish
    while (head < 0) begin
      @(negedge odu_clk);
      for (int i = first; i < watched_times.size() && head < 0; i++)
        if (run_head(i))
          head = i;
      waited++;
      if (waited > 2000)
        bench_fail($sformatf("client %0d gets no run of grants after its resize starts", watched_client));
    end
    #(2.0 * RUN_GAP_NS);

    previous = head - 1;
    while (!run_head(previous))
      previous--;
    ramp_above = ramp_step * (watched_ticks[head] - ticks_before);
    if (ramp_above < 0)
      ramp_above = 0;
    late_ns = watched_times[head] - request_ns - real'(RESET_PI_INTERVAL) * core_period;
    if (late_ns < 0.0)
      late_ns = 0.0;
    allowed = HANDOVER_TOLERANCE + (real'(ramp_above) * (watched_times[head] - request_ns)
                                    + real'(RESET_PI_TRIM_LIMIT) * late_ns) / core_period / 65536.0;
    lead = word_level(head, client_rate) - lowest;
    $display("bench: resize start, first run %0.1f ns after the request: %0d words %0.1f ns after a run of %0d, which RATE %0d earns in %0.1f ns",
             watched_times[head] - request_ns, run_length(head), watched_times[head] - watched_times[previous],
             head - previous, client_rate, real'(head - previous) * 65536.0 / real'(client_rate) * core_period);
    $display("bench: resize start, bucket %0.2f words from the lowest of %0d run heads before, allowed -%0.2f",
             lead, heads, allowed);
    if (lead < -allowed)
      handover_fault($sformatf("client %0d: the first run after its resize starts comes %0.2f words ahead of its bucket, allowed %0.2f",
                               watched_client, -lead, allowed));
  endtask

  // Judge the first run after a resize ends against the run heads after it
  // The recovery counter adds the resize rate in every cycle, up to PI_TRIM_LIMIT and a
  // step above the new RATE, but the bucket credits the whole gap since the last grant at
  // the new RATE. The allowance covers that excess from the last grant before the end.
  task automatic check_resize_end(int client_rate, int step, real last_tick_ns, output real settled_ns);
    real lowest;
    real lead;
    real allowed;
    real counted_ns;
    int heads;
    int head = -1;
    for (int i = 1; i < watched_times.size() && head < 0; i++)
      if (watched_times[i] > last_tick_ns && run_head(i))
        head = i;
    if (head < 0)
      bench_fail($sformatf("client %0d gets no run of grants after its resize ends", watched_client));
    lowest = lowest_head_level(client_rate, watched_times[head], now_ns(), heads);
    if (heads < 3)
      bench_fail($sformatf("client %0d has %0d run heads after the resize ends, too few to judge its bucket",
                           watched_client, heads));

    counted_ns = last_tick_ns + TICK_DELAY_NS + EGRESS_DELAY_NS - watched_times[head - 1];
    if (counted_ns < 0.0)
      counted_ns = 0.0;
    allowed = HANDOVER_TOLERANCE + real'(RESET_PI_TRIM_LIMIT + step) * counted_ns / core_period / 65536.0;
    lead = word_level(head, client_rate) - lowest;
    $display("bench: resize end, first run %0.1f ns after the last tick: bucket %0.2f words from the lowest of %0d run heads after it, allowed -%0.2f",
             watched_times[head] - last_tick_ns, lead, heads, allowed);
    if (lead < -allowed)
      handover_fault($sformatf("client %0d: the first run after its resize ends comes %0.2f words ahead of its bucket, allowed %0.2f",
                               watched_client, -lead, allowed));
    settled_ns = watched_times[head];
  endtask

  // Resize one client up and then down as the resize run does, and judge its grants where
  // each resize starts and ends
  task automatic test_resize_handover();
    int client = 4;
    real margin = 0.92;
    int other_rate;
    real settled_ns;
    real last_tick_ns;
    start_block();
    other_rate = (FULL_RATE_SUM * 3 / 4 - 2400) / (n_clients - 1);
    for (int c = 0; c < n_clients; c++)
      set_rate(c, c == client ? 1200 : other_rate);
    set_quota(client, 12);
    management.write(client_address(client, TARGET_FILL_OFFSET), 512);
    load_all(capacity_gbps(other_rate) * margin, 64, 1518);
    queue_manager.set_load(client, capacity_gbps(1200) * margin, core_period);
    watched_client = client;
    $display("bench: client %0d at RATE 1200, QUOTA 12 and TARGET_FILL 512, the others at RATE %0d, every client loaded to 92%%",
             client, other_rate);
    #(3000.0);

    fork
      run_resize(client, 2400, 12, margin);
      check_resize_start(1200, 12, 0.0);
    join
    last_tick_ns = tick_times[$];
    #(500.0);
    check_resize_end(2400, 12, last_tick_ns, settled_ns);

    fork
      run_resize(client, 1800, 20, margin);
      check_resize_start(2400, -20, settled_ns);
    join
    last_tick_ns = tick_times[$];
    #(1000.0);
    check_resize_end(1800, 20, last_tick_ns, settled_ns);
    if (handover_faults > 0)
      bench_fail($sformatf("%s (%0d of the 4 handovers)", first_handover_fault, handover_faults));
    finish_run();
  endtask

  task automatic test_malformed();
    int client_rate;
    start_block();
    client_rate = FULL_RATE_SUM * 9 / 16 / n_clients;
    configure_all(client_rate, 384);
    load_all(capacity_gbps(client_rate) * 0.8, 64, 600);
    for (int c = 1; c < n_clients; c += 5)
      queue_manager.malformed_permille[c] = 250;
    queue_manager.range_drop_permille = 2;
    framer.ready_permille = 850;
    $display("bench: missing starts and ends on every fifth client, egr_ready 85%%");
    #(8000.0);
    for (int c = 0; c < n_clients; c++)
      queue_manager.malformed_permille[c] = 0;
    $display("bench: %0d void words, %0d out-of-range words so far", ingress.void_count, ingress.drop_range_count);
    if (ingress.void_count == 0 || ingress.drop_range_count == 0)
      bench_fail("no malformed traffic was sent");
    #(2000.0);
    finish_run();
  endtask

  task automatic test_short_packets();
    int active_clients;
    int cm = 243;
    start_block();
    active_clients = n_clients / 2;
    for (int c = 0; c < active_clients; c++) begin
      set_rate(c, FULL_RATE_SUM / 2 / active_clients);
      set_cm_limits(c, cm, cm);
      queue_manager.min_length[c] = 65;
      queue_manager.alternate_length[c] = 75;
      queue_manager.max_length[c] = 75;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.enabled = 1;
    $display("bench: 65 and 75 byte packets on %0d backlogged clients at Cm %0d", active_clients, cm);
    #(2000.0);
    scoreboard.clear_frame_tally();
    #(6000.0);
    $display("bench: %0d of %0d frames at Cm %0d, %0d fill bytes", scoreboard.frames_at_cm[cm], scoreboard.frames_seen,
             cm, scoreboard.fill_bytes_seen);
    if (scoreboard.frames_at_cm[cm] * 10 < scoreboard.frames_seen * 9)
      bench_fail("clients were not held at Cm 243");
    finish_run();
  endtask

  task automatic test_load_step();
    int client = 7;
    int client_rate;
    real offered;
    real mbps;
    real frame_ns;
    start_block();
    client_rate = FULL_RATE_SUM * 13 / 16 / n_clients;
    configure_all(client_rate, 256);
    frame_ns = 8.0 * 65536.0 / real'(client_rate) * core_period;

    // Move one cell of quota from client 0 to client 1 while both are idle
    management.write(client_address(0, QUOTA_OFFSET), quota[0] - 1);
    quota[0]--;
    queue_manager.quota[0] = quota[0];
    quota[1]++;
    queue_manager.quota[1] = quota[1];
    management.write(client_address(1, QUOTA_OFFSET), quota[1]);
    management.expect_read(client_address(0, QUOTA_OFFSET), quota[0], 32'hFFFF_FFFF, "QUOTA of client 0");
    #(2000.0);
    if (queue_manager.credits[1] != quota[1])
      bench_fail($sformatf("client 1 holds %0d credits after its QUOTA was raised to %0d", queue_manager.credits[1], quota[1]));

    // Idle to full load
    load_all(201.0 / n_clients, 64, 1518);
    queue_manager.set_load(client, capacity_gbps(client_rate) * 0.3, core_period);
    offered = (201.0 / n_clients * (n_clients - 1) + capacity_gbps(client_rate) * 0.3) * 1000.0;
    $display("bench: full load from idle at %0.1f ns, frame %0.1f ns", now_ns(), frame_ns);
    #(6.0 * frame_ns);
    measure_mbps(3000.0, -1, mbps);
    $display("bench: %0d Mb/s delivered six frames after the start, %0d offered", longint'(mbps), longint'(offered));
    if (mbps < offered * 0.97)
      bench_fail("delivered rate does not follow the load");

    // Step one client from 30% to 90%
    queue_manager.set_load(client, capacity_gbps(client_rate) * 0.9, core_period);
    offered = capacity_gbps(client_rate) * 0.9 * 1000.0;
    $display("bench: client %0d steps from 30%% to 90%% at %0.1f ns", client, now_ns());
    #(5.0 * frame_ns);
    measure_mbps(3000.0, client, mbps);
    $display("bench: client %0d delivers %0d Mb/s of %0d offered", client, longint'(mbps), longint'(offered));
    if (mbps < offered * 0.95)
      bench_fail("delivered rate of the stepped client does not follow the load");

    // Fall back and go quiet
    queue_manager.set_load(client, capacity_gbps(client_rate) * 0.3, core_period);
    #(2000.0);
    queue_manager.packet_limit[client] = 0;
    while (queue_manager.packet_remaining[client] != 0)
      #(10.0);
    $display("bench: client %0d quiet at %0.1f ns", client, now_ns());
    wait_delivered(client, 12.0 * frame_ns, "of its last packet");
    finish_run();
  endtask

  task automatic test_near_empty();
    int client_rate;
    int first_sparse;
    start_block();
    client_rate = FULL_RATE_SUM * 13 / 16 / n_clients;
    first_sparse = n_clients - 4;
    configure_all(client_rate, 384);
    for (int c = first_sparse; c < n_clients; c++)
      management.write(client_address(c, TARGET_FILL_OFFSET), 0);
    load_all(capacity_gbps(client_rate) * 0.93, 64, 1518);
    for (int c = first_sparse; c < n_clients; c++) begin
      queue_manager.set_load(c, 0.8, core_period);
      queue_manager.min_length[c] = 64;
      queue_manager.max_length[c] = 200;
    end
    $display("bench: clients %0d and up run near empty with TARGET_FILL 0", first_sparse);
    #(4000.0);

    // Bursts that end inside a cell, then silence
    for (int burst = 0; burst < 2; burst++) begin
      real frame_ns = 8.0 * 65536.0 / real'(client_rate) * core_period;
      for (int c = first_sparse; c < n_clients; c++) begin
        queue_manager.set_load(c, 4.0, core_period);
        queue_manager.packet_limit[c] = 3;
      end
      for (int c = first_sparse; c < n_clients; c++)
        while (queue_manager.packet_remaining[c] != 0 || queue_manager.packet_limit[c] != 0)
          #(10.0);
      $display("bench: burst %0d sent, words in open cells:%s", burst, open_cells(first_sparse));
      for (int c = first_sparse; c < n_clients; c++)
        wait_delivered(c, 12.0 * frame_ns, "of the last packet before silence");
      $display("bench: burst %0d delivered at %0.1f ns", burst, now_ns());
      for (int c = first_sparse; c < n_clients; c++) begin
        queue_manager.set_load(c, 0.8, core_period);
        queue_manager.packet_limit[c] = -1;
      end
      #(1500.0);
    end
    line_rate_burst(n_clients - 1, client_rate);
    finish_run();
  endtask

  // Send one quiet client's packets at one word per cycle while the other clients only read
  // The client takes every spare cell of the buffer as extra QUOTA, so that its staged words
  // queue behind the reads up to the staging's high-water mark and use every slot.
  task automatic line_rate_burst(int client, int client_rate);
    real frame_ns = 8.0 * 65536.0 / real'(client_rate) * core_period;
    int packets = 20;
    int spare = 256;
    int waited = 0;
    queue_manager.packet_limit[client] = 0;
    while (queue_manager.packet_remaining[client] != 0)
      #(10.0);
    wait_delivered(client, 12.0 * frame_ns, "before the line-rate burst");

    // Raise the quota by the spare cells
    for (int c = 0; c < n_clients; c++)
      spare -= quota[c] + 1;
    quota[client] += spare;
    queue_manager.quota[client] = quota[client];
    management.write(client_address(client, QUOTA_OFFSET), quota[client]);
    while (queue_manager.credits[client] < quota[client]) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d holds %0d credits after its QUOTA was raised to %0d",
                             client, queue_manager.credits[client], quota[client]));
    end

    // Send the burst with every other client held off the west port
    $display("bench: client %0d sends %0d packets back to back at %0.1f ns, QUOTA %0d", client, packets, now_ns(), quota[client]);
    queue_manager.solo_client = client;
    queue_manager.backlogged[client] = 1;
    queue_manager.packet_limit[client] = packets;
    waited = 0;
    while (queue_manager.packet_remaining[client] != 0 || queue_manager.packet_limit[client] != 0) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d sends no more than %0d words of its burst", client, queue_manager.words_sent[client]));
    end
    queue_manager.solo_client = -1;
    queue_manager.set_load(client, 0.8, core_period);
    $display("bench: burst of client %0d sent at %0.1f ns", client, now_ns());
    wait_delivered(client, 20.0 * frame_ns, "of the line-rate burst");
    queue_manager.packet_limit[client] = -1;
  endtask

  task automatic test_backpressure();
    int client_rate;
    start_block();
    client_rate = FULL_RATE_SUM * 13 / 16 / n_clients;
    configure_all(client_rate, 384);
    for (int c = 0; c < n_clients; c += 2)
      management.write(client_address(c, BURST_OFFSET), 8);
    management.write(IDLE_FRAMES_ADDRESS, 1);
    load_all(capacity_gbps(client_rate) * 0.45, 64, 1518);
    $display("bench: egr_ready high for 40%% of cycles, BURST 8 on even clients, IDLE_FRAMES 1");
    framer.ready_permille = 400;
    #(4000.0);

    // Fill the FIFO with egr_ready held low
    $display("bench: egr_ready low for 400 cycles at %0.1f ns", now_ns());
    framer.ready_permille = 0;
    #(400.0 * odu_period);
    framer.ready_permille = 400;
    #(4000.0);
    finish_run();
  endtask

  // Raise a quota before the write and lower it after, so that no return meets the old value
  task automatic set_quota(int client, int value);
    if (value > quota[client]) begin
      quota[client] = value;
      queue_manager.quota[client] = value;
      management.write(client_address(client, QUOTA_OFFSET), value);
    end else begin
      management.write(client_address(client, QUOTA_OFFSET), value);
      quota[client] = value;
      queue_manager.quota[client] = value;
    end
  endtask

  task automatic wait_quota_issued(int client);
    int waited = 0;
    while (queue_manager.credits[client] < quota[client]) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d holds only %0d credits at QUOTA %0d", client, queue_manager.credits[client],
                             quota[client]));
    end
  endtask

  // Queue as many packets of one length as the client's credits and open cell take
  task automatic queue_packets(int client, int length);
    int words;
    int packets;
    int polls = 0;
    int unsigned value;
    wait_quota_issued(client);
    words = queue_manager.credits[client] * CELL_WORDS
            + (CELL_WORDS - queue_manager.words_sent[client] % CELL_WORDS) % CELL_WORDS;
    packets = words / ((length + WORD_BYTES - 1) / WORD_BYTES);
    queue_manager.min_length[client] = length;
    queue_manager.max_length[client] = length;
    queue_manager.backlogged[client] = 1;
    queue_manager.packet_limit[client] = packets;
    queue_manager.active[client] = 1;
    queue_manager.enabled = 1;
    $display("bench: client %0d queues %0d packets of %0d bytes at QUOTA %0d, RATE 0", client, packets, length, quota[client]);
    do begin
      #(100.0);
      management.read(client_address(client, FILL_OFFSET), value);
      polls++;
      if (polls > 100)
        bench_fail($sformatf("client %0d: FILL stays at %0d, expected %0d", client, value[15:0], packets * length));
    end while (value[15:0] != packets * length);
  endtask

  // Set every other client writing cells of 128 bytes in turn, with the credits it holds
  // The queue manager goes round robin, so the clients open their cells in consecutive cycles
  // and their rows reach the link port in runs of N_CLIENTS - 1.
  task automatic start_writers(int client);
    for (int c = 0; c < n_clients; c++) begin
      if (c == client)
        continue;
      queue_manager.min_length[c] = 128;
      queue_manager.max_length[c] = 128;
      queue_manager.backlogged[c] = 1;
      queue_manager.packet_limit[c] = -1;
      queue_manager.active[c] = 1;
    end
    queue_manager.enabled = 1;
  endtask

  // Read the writing clients out and hold them at RATE 0 with their credits back
  task automatic drain_writers(int client);
    for (int c = 0; c < n_clients; c++)
      if (c != client) begin
        queue_manager.packet_limit[c] = 0;
        set_rate(c, 2800);
      end
    for (int c = 0; c < n_clients; c++)
      if (c != client) begin
        wait_delivered(c, 10000.0, "of the writing clients");
        wait_quota_issued(c);
        set_rate(c, 0);
      end
  endtask

  // Grant the client in every cycle that the word-7 rule allows until its queue is empty
  task automatic drain_at_full_rate(int client, int length, bit writing);
    int unsigned value;
    string what;
    what = $sformatf("of the packets of %0d bytes%s", length, writing ? " queued beside writing clients" : "");
    set_rate(client, 65535);
    wait_delivered(client, 5000.0, what);
    set_rate(client, 0);
    management.read(UNDERRUN_BYTE_COUNT_ADDRESS, value);
    $display("bench: %0d bytes of client %0d delivered at %0.1f ns, UNDERRUN_BYTE_COUNT %0d", scoreboard.client_bytes[client],
             client, now_ns(), value);
    if (value != 0)
      bench_fail($sformatf("UNDERRUN_BYTE_COUNT is %0d after client %0d drained %s at RATE 65535", value, client,
                           what.substr(3, what.len() - 1)));
  endtask

  // Queue one client's cells, then grant it in every cycle that the word-7 rule allows
  // Packets of 128 bytes pass a cell every four grants at Cm 256, and packets of 65 bytes
  // every 2.7 grants. Other clients writing in turn hold the link port with their rows.
  task automatic test_fill_runs();
    int client = 5;
    int lengths [5] = '{128, 128, 65, 65, 65};
    bit writers [5] = '{0, 1, 0, 1, 1};
    real offsets [5] = '{0.0, 300.0, 0.0, 150.0, 450.0};
    start_block();
    management.write(IDLE_FRAMES_ADDRESS, 1);
    management.write(client_address(client, TARGET_FILL_OFFSET), 0);
    set_quota(client, 256 - (n_clients - 1) * (quota[0] + 1) - 1);

    for (int round = 0; round < 5; round++) begin
      queue_packets(client, lengths[round]);
      if (writers[round]) begin
        start_writers(client);
        $display("bench: other clients write in turn, RATE 65535 on client %0d after %0.0f ns", client, offsets[round]);
        #(offsets[round]);
      end
      drain_at_full_rate(client, lengths[round], writers[round]);
      if (writers[round])
        drain_writers(client);
    end

    // Long packets at full rate against 0.6 words a cycle
    set_rate(client, 39322);
    queue_manager.min_length[client] = 1000;
    queue_manager.max_length[client] = 9600;
    queue_manager.packet_limit[client] = -1;
    $display("bench: client %0d at RATE 39322 with packets of 1000 to 9600 bytes sent at full rate", client);
    #(10000.0);
    $display("bench: %0d bytes delivered, %0d fill bytes", scoreboard.client_bytes[client], scoreboard.fill_bytes_seen);
    finish_run();
  endtask

  // Drain a client at QUOTA 1, then send it more
  task automatic test_quota_one();
    int client = 3;
    int waited = 0;
    int unsigned value;
    start_block();
    management.write(IDLE_FRAMES_ADDRESS, 1);
    management.write(client_address(client, TARGET_FILL_OFFSET), 0);
    set_rate(client, 3000);
    set_quota(client, 1);

    // Spend the credits held from the reset quota
    queue_manager.min_length[client] = 64;
    queue_manager.max_length[client] = 64;
    queue_manager.backlogged[client] = 1;
    queue_manager.packet_limit[client] = queue_manager.credits[client] * CELL_WORDS / 2;
    queue_manager.active[client] = 1;
    queue_manager.enabled = 1;
    $display("bench: client %0d at QUOTA 1 spends %0d credits on %0d packets of 64 bytes", client,
             queue_manager.credits[client], queue_manager.packet_limit[client]);
    while (queue_manager.packet_remaining[client] != 0 || queue_manager.packet_limit[client] != 0) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d sends only %0d words of its credited packets", client, queue_manager.words_sent[client]));
    end
    wait_delivered(client, 5000.0, "of the credited packets");
    $display("bench: %0d words delivered at %0.1f ns", queue_manager.words_sent[client], now_ns());

    // A credit must come back once the data has left
    waited = 0;
    while (queue_manager.credits[client] == 0) begin
      #(10.0);
      waited++;
      if (waited > 500) begin
        management.read(client_address(client, CREDITS_OFFSET), value);
        bench_fail($sformatf("client %0d: no credit 5000 ns after its data left at QUOTA 1 (CREDITS reads %0d cells held, %0d credits)",
                             client, value[7:0], value[15:8]));
      end
    end
    $display("bench: credit returned at %0.1f ns", now_ns());

    queue_manager.min_length[client] = 200;
    queue_manager.max_length[client] = 200;
    queue_manager.packet_limit[client] = 3;
    $display("bench: client %0d sends three packets of 200 bytes", client);
    waited = 0;
    while (queue_manager.packet_remaining[client] != 0 || queue_manager.packet_limit[client] != 0) begin
      #(10.0);
      waited++;
      if (waited > 1000)
        bench_fail($sformatf("client %0d: %0d packets of 200 bytes still wait for credits", client,
                             queue_manager.packet_limit[client] + (queue_manager.packet_remaining[client] != 0)));
    end
    wait_delivered(client, 10000.0, "of the packets of 200 bytes");
    finish_run();
  endtask

  // Move quota from twenty clients to one within the sum rule, and spend every credit with nothing read
  task automatic test_quota_move();
    int raised;
    int waited = 0;
    int sent = 0;
    int unsigned value;
    start_block();
    raised = n_clients - 1;
    for (int c = 0; c < n_clients - 4; c++)
      set_quota(c, 0);
    set_quota(raised, 256 - (n_clients - 4) - 3 * (quota[n_clients - 2] + 1) - 1);
    $display("bench: QUOTA 0 on clients 0 to %0d, %0d on clients %0d to %0d, %0d on client %0d", n_clients - 5,
             quota[n_clients - 2], n_clients - 4, n_clients - 2, quota[raised], raised);
    #(1000.0);

    for (int c = 0; c < n_clients; c++) begin
      queue_manager.min_length[c] = 128;
      queue_manager.max_length[c] = 128;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.enabled = 1;
    $display("bench: every client spends its credits at RATE 0, client %0d holds %0d", raised, queue_manager.credits[raised]);
    do begin
      #(100.0);
      sent = 0;
      for (int c = 0; c < n_clients; c++)
        sent += queue_manager.credits[c] != 0 || queue_manager.packet_remaining[c] != 0;
      waited++;
      if (waited > 100)
        bench_fail($sformatf("%0d clients still hold credits with nothing read", sent));
    end while (sent != 0);
    #(200.0);

    sent = 0;
    for (int c = 0; c < n_clients; c++)
      sent += queue_manager.words_sent[c];
    management.read(DROP_CREDIT_COUNT_ADDRESS, value);
    $display("bench: %0d words sent with credits, %0d cells, DROP_CREDIT_COUNT %0d", sent, sent / CELL_WORDS, value);
    if (value != ingress.drop_credit_count)
      bench_fail($sformatf("DROP_CREDIT_COUNT is %0d after quotas moved within the sum rule, but every word was sent with a credit",
                           value));

    // Restore the reset quotas and drain
    for (int c = 0; c < n_clients; c++)
      queue_manager.packet_limit[c] = 0;
    set_quota(raised, 256 / n_clients - 1);
    for (int c = 0; c < n_clients - 4; c++)
      set_quota(c, 256 / n_clients - 1);
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, c == raised ? 16000 : 2000);
      management.write(client_address(c, TARGET_FILL_OFFSET), 0);
    end
    finish_run();
  endtask

  // Reset the core a given time after the register port takes a request
  task automatic access_across_reset(bit write, int address, int unsigned wdata, real offset_ns, real width_ns,
                                     output int unsigned rdata, output real ack_after_ns);
    real reset_end = 0.0;
    real ack_time = 0.0;
    rdata = 0;
    fork
      begin
        if (write)
          management.write(address, wdata);
        else
          management.read(address, rdata);
      end
      begin
        @(posedge cfg_req);
        @(posedge reg_clk);
        #(offset_ns);
        core_rst_n = 0;
        #(width_ns);
        core_rst_n = 1;
        reset_end = now_ns();
      end
      begin
        @(posedge cfg_ack);
        ack_time = now_ns();
      end
    join
    ack_after_ns = ack_time - reset_end;
  endtask

  // Reset the core at every point of a read's and a write's acknowledge window
  task automatic test_reset_cfg_access();
    int unsigned value;
    int unsigned id_value;
    int interval = 49650;
    int wrong [2] = '{0, 0};
    string first_wrong [2] = '{"", ""};
    real ack_after;
    real widths [2] = '{3.0, 25.0};
    int points = 14;
    start_block();
    id_value = ID_VALUE << 8 | n_clients;
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < points; step++) begin
        real offset = 12.0 + 2.0 * step;
        real width = widths[step % 2];
        string message;
        if (write) begin
          access_across_reset(1, PI_INTERVAL_ADDRESS, interval, offset, width, value, ack_after);
          wait_ready();
          management.read(PI_INTERVAL_ADDRESS, value);
          message = $sformatf("PI_INTERVAL reads %0d after a write of %0d with core_rst_n low from %0.1f to %0.1f ns after the request edge (cfg_ack %0.1f ns after the release)",
                              value, interval, offset, offset + width, ack_after);
          $display("bench: %s", message);
          if (value != interval) begin
            if (wrong[write] == 0)
              first_wrong[write] = message;
            wrong[write]++;
          end
        end else begin
          access_across_reset(0, ID_ADDRESS, 0, offset, width, value, ack_after);
          wait_ready();
          message = $sformatf("ID read with core_rst_n low from %0.1f to %0.1f ns after the request edge returns 0x%08x (cfg_ack %0.1f ns after the release)",
                              offset, offset + width, value, ack_after);
          $display("bench: %s", message);
          if (value != id_value) begin
            if (wrong[write] == 0)
              first_wrong[write] = message;
            wrong[write]++;
          end
        end
      end
    end
    $display("bench: %0d of %0d ID reads wrong, %0d of %0d PI_INTERVAL writes lost", wrong[0], points, wrong[1], points);
    if (wrong[0] + wrong[1] > 0)
      bench_fail($sformatf("%0d of %0d ID reads wrong and %0d of %0d PI_INTERVAL writes lost across a core reset; first: %s",
                           wrong[0], points, wrong[1], points, wrong[0] > 0 ? first_wrong[0] : first_wrong[1]));
    finish_run();
  endtask

  // Count grants with runs of one client's words at the west port
  task automatic test_stage_runs();
    int cycles = 15000;
    int unsigned granted_first;
    int unsigned granted_last;
    int granted;
    longint unsigned words;
    real per_kcycle;
    start_block();
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, 3549);
      management.write(client_address(c, BURST_OFFSET), 32);
      queue_manager.min_length[c] = 4000;
      queue_manager.max_length[c] = 9600;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.stay_permille = 980;
    queue_manager.enabled = 1;
    $display("bench: RATE 3549 and BURST 32 on every client, the queue manager stays on its last client 98%% of words");
    #(3000.0);

    // Two WORDS_GRANTED reads exactly this many core cycles apart, as in the capacity run
    @(posedge reg_clk);
    #(1.0);
    fork
      management.read(WORDS_GRANTED_ADDRESS, granted_first);
      measure_grant_rate(cycles, words, per_kcycle);
      begin
        #(real'(cycles) * core_period);
        management.read(WORDS_GRANTED_ADDRESS, granted_last);
      end
    join
    granted = granted_last - granted_first;
    $display("bench: %0d grants and %0d east words in %0d core cycles", granted, words, cycles);
    if (granted < cycles)
      bench_fail($sformatf("%0d grant cycles lost in %0d core cycles with runs of one client's words (%0d grants, %0d words at the east port)",
                           cycles - granted, cycles, granted, words));
    if (words + 16 < longint'(cycles))
      bench_fail($sformatf("%0d words at the east port in %0d core cycles", words, cycles));
    queue_manager.stay_permille = 0;
    finish_run();
  endtask

  // Full load with the reset QUOTA and TARGET_FILL
  task automatic test_reset_config();
    int client_rate;
    int unsigned target_fill;
    int unsigned reset_quota;
    real mbps;
    real window_ns = 60000.0;
    start_block();
    client_rate = int'(0.815 * real'(FULL_RATE_SUM) / real'(n_clients));
    for (int c = 0; c < n_clients; c++)
      set_rate(c, client_rate);
    management.read(client_address(0, QUOTA_OFFSET), reset_quota);
    management.read(client_address(0, TARGET_FILL_OFFSET), target_fill);
    load_all(201.0 / n_clients, 64, 9600);
    $display("bench: RATE %0d, reset QUOTA %0d and TARGET_FILL %0d, 201 Gb/s offered in packets of 64 to 9600 bytes",
             client_rate, reset_quota, target_fill);
    #(6000.0);
    $display("bench: measuring over %0.0f ns at %0.1f ns", window_ns, now_ns());
    measure_mbps(window_ns, -1, mbps);
    $display("bench: %0d Mb/s delivered at N_CLIENTS %0d", longint'(mbps), n_clients);
    if (mbps < 200000.0)
      bench_fail($sformatf("%0d Mb/s delivered with the reset configuration at N_CLIENTS %0d, below 200,000 Mb/s",
                           longint'(mbps), n_clients));
    finish_run();
  endtask

  // Send every client's words to one pair at a time, so that the words of a pair that
  // reads keep busy pile up in the write staging, and check their data at the east port
  task automatic test_stage_depth();
    int length = 65;
    start_block();
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, FULL_RATE_SUM / n_clients);
      queue_manager.min_length[c] = length;
      queue_manager.max_length[c] = length;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.pair_runs = 1;
    queue_manager.enabled = 1;
    $display("bench: every client backlogged with %0d-byte packets, words sent to one pair at a time", length);
    #(12000.0);
    queue_manager.pair_runs = 0;
    finish_run();
  endtask

  // Send one client's packets alone and back to back while the reads of backlogged clients
  // keep pairs busy, so that its words are written out of order, and wait for each packet
  // to leave
  task automatic test_report_catchup();
    int client = 3;
    int packets = 60;
    int length = 256;
    start_block();
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, FULL_RATE_SUM * 2 / n_clients);
      queue_manager.min_length[c] = c == client ? length : 64;
      queue_manager.max_length[c] = c == client ? length : 65;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.packet_limit[client] = 0;
    queue_manager.enabled = 1;
    $display("bench: clients backlogged with 64 and 65-byte packets, client %0d sends %0d packets of %0d bytes alone",
             client, packets, length);
    #(2000.0);
    for (int packet = 0; packet < packets; packet++) begin
      int waited = 0;
      queue_manager.solo_client = client;
      queue_manager.packet_limit[client] = 1;
      while (queue_manager.packet_remaining[client] != 0 || queue_manager.packet_limit[client] != 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000)
          bench_fail($sformatf("client %0d cannot send packet %0d", client, packet));
      end
      queue_manager.solo_client = -1;
      wait_delivered(client, 3000.0, $sformatf("of packet %0d", packet));
    end
    $display("bench: %0d packets of client %0d delivered one at a time", packets, client);
    finish_run();
  endtask

  // Reset the core just after cfg_ack rises on a write. The access was completed before the
  // reset, so it must not be repeated, and the reset clears what it wrote.
  task automatic test_ack_reset();
    int unsigned value;
    int interval = 49650;
    int unsigned reset_interval;
    int points = 20;
    int kept = 0;
    string first_kept = "";
    start_block();
    management.read(PI_INTERVAL_ADDRESS, reset_interval);
    for (int step = 0; step < points; step++) begin
      real offset = 0.5 + 1.0 * (step / 2);
      real width = step % 2 ? 25.0 : 3.0;
      string message;
      fork
        management.write(PI_INTERVAL_ADDRESS, interval);
        begin
          @(posedge cfg_ack);
          #(offset);
          core_rst_n = 0;
          #(width);
          core_rst_n = 1;
        end
      join
      wait_ready();
      management.read(PI_INTERVAL_ADDRESS, value);
      message = $sformatf("PI_INTERVAL reads %0d after a write of %0d with core_rst_n low from %0.1f to %0.1f ns after cfg_ack rose",
                          value, interval, offset, offset + width);
      $display("bench: %s", message);
      if (value != reset_interval) begin
        if (kept == 0)
          first_kept = message;
        kept++;
      end
    end
    if (kept > 0)
      bench_fail($sformatf("%0d of %0d acknowledged PI_INTERVAL writes survive a later core reset, which sets %0d; first: %s",
                           kept, points, reset_interval, first_kept));
    finish_run();
  endtask

  // Hold every client to its own RATE over a window
  // Clients 3, 10, 17 and so on stay at RATE 0 beside running neighbours, so that an
  // eligibility update that reaches the wrong client's counter leaves one client ungoverned.
  // A window can start and end at any bucket level from -10 words to the reset BURST of 4,
  // so a count may miss RATE by that span and a word at each edge. RATE 0 allows no word.
  task automatic test_client_rates();
    int cycles = 20000;
    real slack = 4.0 + 10.0 + 2.0;
    int rate_sum = 0;
    int wrong = 0;
    string first_wrong;
    longint unsigned words;
    real per_kcycle;
    start_block();

    // Give client c a RATE in proportion to N_CLIENTS + c
    for (int c = 0; c < n_clients; c++) begin
      if (c % 7 == 3) begin
        set_rate(c, 0);
        continue;
      end
      set_rate(c, FULL_RATE_SUM * 3 / 5 * (n_clients + c) / (n_clients * (3 * n_clients - 1) / 2));
      rate_sum += rate[c];
      queue_manager.min_length[c] = 64;
      queue_manager.max_length[c] = 1518;
      queue_manager.set_load(c, capacity_gbps(rate[c]) * 0.8, core_period);
      queue_manager.active[c] = 1;
    end
    queue_manager.enabled = 1;
    $display("bench: RATE %0d to %0d, RATE 0 on every client c with c mod 7 = 3, %0.3f words per cycle in all",
             rate[0], rate[n_clients - 1], real'(rate_sum) / real'(FULL_RATE_SUM));
    #(3000.0);

    // Compare each client's words at the east port with its RATE
    $display("bench: counting words over %0d core cycles at %0.1f ns", cycles, now_ns());
    measure_grant_rate(cycles, words, per_kcycle);
    for (int g = 0; g < n_clients / 8; g++) begin
      string counts = "";
      for (int c = 8 * g; c < 8 * g + 8; c++) begin
        real expected = real'(rate[c]) * real'(cycles) / real'(FULL_RATE_SUM);
        real allowed = rate[c] == 0 ? 0.0 : slack;
        counts = {counts, $sformatf(" %0d/%0.0f", window_words[c], expected)};
        if (real'(window_words[c]) < expected - allowed || real'(window_words[c]) > expected + allowed) begin
          if (wrong == 0)
            first_wrong = $sformatf("client %0d has %0d words at the east port in %0d core cycles, RATE %0d gives %0.1f",
                                    c, window_words[c], cycles, rate[c], expected);
          wrong++;
        end
      end
      $display("bench: clients %0d to %0d, words and RATE share%s", 8 * g, 8 * g + 7, counts);
    end
    $display("bench: %0d words in %0d core cycles, %0d of %0d clients off their RATE", words, cycles, wrong, n_clients);
    if (wrong > 0)
      bench_fail($sformatf("%s (%0d of %0d clients off their RATE)", first_wrong, wrong, n_clients));
    finish_run();
  endtask

  // Send every client's words to one pair at a time with the east port never full, so that
  // the words of a pair that reads keep busy reach the staging's high-water mark. Rates sum
  // to 2 words a cycle and every client stays eligible, so a grant cycle is lost only to
  // stage_hold.
  task automatic test_stage_hold();
    int cycles = 6000;
    int length = 65;
    int unsigned granted_first;
    int unsigned granted_last;
    int granted;
    longint unsigned words;
    real per_kcycle;
    start_block();
    for (int c = 0; c < n_clients; c++) begin
      set_rate(c, FULL_RATE_SUM * 2 / n_clients);
      queue_manager.min_length[c] = length;
      queue_manager.max_length[c] = length;
      queue_manager.backlogged[c] = 1;
      queue_manager.active[c] = 1;
    end
    queue_manager.pair_runs = 1;
    queue_manager.enabled = 1;
    $display("bench: rates sum to 2 words per cycle, %0d-byte packets sent to one pair at a time", length);
    #(2000.0);

    // Count grants between two WORDS_GRANTED reads exactly this many core cycles apart
    @(posedge reg_clk);
    #(1.0);
    fork
      management.read(WORDS_GRANTED_ADDRESS, granted_first);
      measure_grant_rate(cycles, words, per_kcycle);
      begin
        #(real'(cycles) * core_period);
        management.read(WORDS_GRANTED_ADDRESS, granted_last);
      end
    join
    granted = granted_last - granted_first;
    $display("bench: %0d grants and %0d east words in %0d core cycles, %0d grant cycles lost to stage_hold",
             granted, words, cycles, cycles - granted);
    if (granted >= cycles)
      bench_fail($sformatf("no grant cycle lost in %0d core cycles with words sent to one pair at a time, so stage_hold was never set",
                           cycles));
    queue_manager.pair_runs = 0;
    finish_run();
  endtask

  // Load every client with 65-byte packets at the reset TARGET_FILL, so that a client's
  // open cell is often the fifth from its read position when it closes. The reader's record
  // holds the rows of four cells and has no room for that row, so the fetch made when the
  // client passes its current cell can find the row still in the reader's queue. The bench
  // sees only the ports and does not count these forwarded rows, and a wrong one shows as
  // wrong data.
  task automatic test_row_forward();
    int client_rate;
    start_block();
    client_rate = FULL_RATE_SUM * 3 / 4 / n_clients;
    configure_all(client_rate, 384);
    load_all(capacity_gbps(client_rate) * 0.95, 65, 65);
    $display("bench: RATE %0d on every client, 65-byte packets at 95%% of the rate, reset TARGET_FILL", client_rate);
    #(10000.0);
    finish_run();
  endtask

  // Send a word without a credit at the edge that takes a credit return of its client
  // The client first spends every credit on cells at RATE 0, so that the queue manager holds
  // none and the return that meets the word is the first one after the reads start.
  task automatic test_credit_edge();
    int client = 10;
    int packets;
    int waited = 0;
    int unsigned drops_before;
    int unsigned drops_after;
    int unsigned value;
    start_block();

    // Spend the quota and the cell beyond it on packets of 64 bytes
    packets = (quota[client] + 1) * CELL_WORDS / 2;
    queue_manager.min_length[client] = 64;
    queue_manager.max_length[client] = 64;
    queue_manager.backlogged[client] = 1;
    queue_manager.packet_limit[client] = packets;
    queue_manager.active[client] = 1;
    queue_manager.enabled = 1;
    $display("bench: client %0d spends its credits on %0d packets of 64 bytes at RATE 0, QUOTA %0d", client, packets,
             quota[client]);
    while (queue_manager.packet_remaining[client] != 0 || queue_manager.packet_limit[client] != 0) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d sends only %0d words of its credited packets", client, queue_manager.words_sent[client]));
    end
    #(300.0);
    management.read(client_address(client, CREDITS_OFFSET), value);
    $display("bench: %0d words sent, CREDITS reads %0d cells held and %0d credits, queue manager holds %0d",
             queue_manager.words_sent[client], value[7:0], value[15:8], queue_manager.credits[client]);
    if (queue_manager.credits[client] != 0 || value[7:0] != 8'(quota[client] + 1) || value[15:8] != 8'd0)
      bench_fail($sformatf("client %0d: CREDITS reads %0d cells held and %0d credits with the queue manager at %0d, expected %0d, 0 and 0",
                           client, value[7:0], value[15:8], queue_manager.credits[client], quota[client] + 1));
    management.read(DROP_CREDIT_COUNT_ADDRESS, drops_before);

    // Arm the uncredited word
    queue_manager.edge_client = client;
    $display("bench: RATE 20000 on client %0d, a word without a credit waits for its first credit return", client);
    set_rate(client, 20000);
    waited = 0;
    while (queue_manager.edge_client >= 0) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d gets no credit return in 5000 ns at RATE 20000", client));
    end

    // Check that the queue manager keeps the return taken with the word
    $display("bench: word without a credit sampled with the credit return at %0.1f ns, credits held by the queue manager: %0d",
             queue_manager.edge_time, queue_manager.edge_credits);
    if (queue_manager.edge_credits != 1)
      bench_fail($sformatf("client %0d: queue manager holds %0d credits after the edge that took the word and the return, expected 1",
                           client, queue_manager.edge_credits));
    management.read(DROP_CREDIT_COUNT_ADDRESS, drops_after);
    $display("bench: DROP_CREDIT_COUNT %0d before the word, %0d after", drops_before, drops_after);
    if (drops_after - drops_before != 1)
      bench_fail($sformatf("DROP_CREDIT_COUNT rose by %0d with a word of client %0d sent without a credit at the edge that took its credit return, expected 1",
                           drops_after - drops_before, client));

    // Let the reads return the quota, each return checked against QUOTA
    wait_delivered(client, 5000.0, "of the credited packets");
    wait_quota_issued(client);
    #(300.0);
    $display("bench: cells read at %0.1f ns, queue manager holds %0d credits of client %0d at QUOTA %0d", now_ns(),
             queue_manager.credits[client], client, quota[client]);

    // Send the next packet across two cells, which the dropped word must not have shifted
    queue_manager.min_length[client] = 200;
    queue_manager.max_length[client] = 200;
    queue_manager.packet_limit[client] = 1;
    waited = 0;
    while (queue_manager.packet_remaining[client] != 0 || queue_manager.packet_limit[client] != 0) begin
      #(10.0);
      waited++;
      if (waited > 500)
        bench_fail($sformatf("client %0d cannot send its packet of 200 bytes", client));
    end
    wait_delivered(client, 5000.0, "of the packet after the dropped word");
    $display("bench: packet of 200 bytes delivered at %0.1f ns", now_ns());
    finish_run();
  endtask

  function automatic string open_cells(int first);
    string text = "";
    for (int c = first; c < n_clients; c++)
      text = {text, $sformatf(" %0d", queue_manager.words_sent[c] % CELL_WORDS)};
    return text;
  endfunction

  // Run selection and watchdog
  initial begin
    string message;
    real watchdog_ns;
    watchdog_ns = 120000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test_name == "capacity" || test_name == "in_phase" || test_name == "stage_hold")
      odu_period = 0.9;
    if (test_name == "stage_runs")
      odu_period = 0.76;

    ingress = new(MAX_CLIENTS);
    scoreboard = new(ingress);
    framer.monitor_on = 1;
    message = gmp_self_check();
    if (message != "")
      bench_fail(message);

    fork
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "capacity": test_capacity(0);
      "in_phase": test_capacity(1);
      "reset_core": test_reset_core();
      "reset_odu": test_reset_odu();
      "reset_reg": test_reset_reg();
      "resize": test_resize();
      "resize_handover": test_resize_handover();
      "malformed": test_malformed();
      "short_packets": test_short_packets();
      "load_step": test_load_step();
      "near_empty": test_near_empty();
      "backpressure": test_backpressure();
      "fill_runs": test_fill_runs();
      "quota_one": test_quota_one();
      "quota_move": test_quota_move();
      "reset_cfg_access": test_reset_cfg_access();
      "stage_runs": test_stage_runs();
      "reset_config": test_reset_config();
      "stage_depth": test_stage_depth();
      "ack_reset": test_ack_reset();
      "report_catchup": test_report_catchup();
      "client_rates": test_client_rates();
      "stage_hold": test_stage_hold();
      "row_forward": test_row_forward();
      "credit_edge": test_credit_edge();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
