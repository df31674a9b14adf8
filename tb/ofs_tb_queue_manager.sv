// Queue manager model
module ofs_tb_queue_manager (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ing_valid,
  output logic         ing_sop,
  output logic         ing_eop,
  output logic [4:0]   ing_empty,
  output logic [5:0]   ing_client,
  output logic [255:0] ing_data,
  input  logic         ing_crd_valid,
  input  logic [5:0]   ing_crd_client
);

  import ofs_model_pkg::*;

  localparam longint BUDGET_LIMIT = 64'd1 << 32;

  // Traffic settings, written by the test
  int  n_clients = 0;
  bit  enabled = 0;
  bit  active [MAX_CLIENTS];
  bit  backlogged [MAX_CLIENTS];
  int  load [MAX_CLIENTS];
  int  min_length [MAX_CLIENTS];
  int  max_length [MAX_CLIENTS];
  int  alternate_length [MAX_CLIENTS];
  int  packet_limit [MAX_CLIENTS];
  int  malformed_permille [MAX_CLIENTS];
  int  range_drop_permille = 0;
  int  solo_client = -1;
  int  stay_permille = 0;
  bit  pair_runs = 0;
  int  quota [MAX_CLIENTS];

  // Queue manager state
  int  credits [MAX_CLIENTS];
  int  words_sent [MAX_CLIENTS];
  int  packet_remaining [MAX_CLIENTS];
  bit  packet_first [MAX_CLIENTS];
  bit  drop_start [MAX_CLIENTS];
  bit  drop_end [MAX_CLIENTS];
  longint budget [MAX_CLIENTS];
  int  last_client = 0;
  int  garbage_count = 0;
  int unsigned credits_received = 0;
  int  forced_client = -1;
  int  edge_client = -1;
  bit  edge_sent = 0;
  int  edge_credits = -1;
  real edge_time = 0.0;
  int  malformed_next = 0;
  int  run_pair = 0;

  initial begin
    ing_valid = 0;
    ing_sop = 0;
    ing_eop = 0;
    ing_empty = 0;
    ing_client = 0;
    ing_data = '0;
    for (int c = 0; c < MAX_CLIENTS; c++) begin
      active[c] = 0;
      backlogged[c] = 0;
      load[c] = 0;
      min_length[c] = 64;
      max_length[c] = 1518;
      alternate_length[c] = 0;
      packet_limit[c] = -1;
      malformed_permille[c] = 0;
      quota[c] = 0;
    end
    clear_state();
  end

  function automatic void clear_state();
    for (int c = 0; c < MAX_CLIENTS; c++) begin
      credits[c] = 0;
      words_sent[c] = 0;
      packet_remaining[c] = 0;
      packet_first[c] = 0;
      drop_start[c] = 0;
      drop_end[c] = 0;
      budget[c] = 0;
    end
    credits_received = 0;
  endfunction

  // Load in Gb/s of packet bytes at the given core period
  function automatic void set_load(int client, real gbps, real period_ns);
    load[client] = int'(gbps * period_ns / 8.0 * 65536.0);
    backlogged[client] = 0;
  endfunction

  function automatic bit opens_cell(int client);
    return (words_sent[client] % CELL_WORDS) == 0;
  endfunction

  // Pair of the client's next word, as the block places it
  function automatic int next_pair(int client);
    return (words_sent[client] % CELL_WORDS + client) % 4;
  endfunction

  function automatic int next_word_bytes(int client);
    int remaining = packet_remaining[client];
    if (remaining == 0)
      remaining = max_length[client] < WORD_BYTES ? max_length[client] : WORD_BYTES;
    return remaining > WORD_BYTES ? WORD_BYTES : remaining;
  endfunction

  function automatic bit ready_to_send(int client);
    if (!active[client])
      return 0;
    if (solo_client >= 0 && client != solo_client)
      return 0;
    if (packet_remaining[client] == 0 && packet_limit[client] == 0)
      return 0;
    if (opens_cell(client) && credits[client] == 0)
      return 0;
    if (backlogged[client])
      return 1;
    return budget[client] >= (longint'(next_word_bytes(client)) << 16);
  endfunction

  function automatic int pick_length(int client);
    if (alternate_length[client] != 0)
      return ($urandom % 2 == 0) ? min_length[client] : alternate_length[client];
    return min_length[client] + $urandom % (max_length[client] - min_length[client] + 1);
  endfunction

  // Open a packet, marking it malformed now and then
  function automatic void start_packet(int client);
    packet_remaining[client] = pick_length(client);
    packet_first[client] = 1;
    drop_start[client] = 0;
    drop_end[client] = 0;
    if (malformed_permille[client] > 0 && $urandom % 1000 < malformed_permille[client]) begin
      if (malformed_next % 2 == 0)
        drop_start[client] = 1;
      else
        drop_end[client] = 1;
      malformed_next++;
    end
    if (packet_limit[client] > 0)
      packet_limit[client]--;
  endfunction

  function automatic logic [255:0] garbage_word(int client);
    logic [255:0] word;
    for (int i = 0; i < WORD_BYTES; i++)
      word[8*i +: 8] = payload_byte(client, 32'h5EED, garbage_count * WORD_BYTES + i);
    garbage_count++;
    return word;
  endfunction

  // Put one word on the bus and tell the model
  task automatic drive_word(int client, bit sop, bit eop, int empty, bit has_credit);
    word_verdict_t verdict;
    int position;
    int data_bytes;
    logic [255:0] word;
    verdict = ingress.accept(client, sop, eop, empty, has_credit, position, data_bytes);
    word = garbage_word(client);
    if (verdict == WORD_DATA)
      for (int i = 0; i < data_bytes; i++)
        word[8*i +: 8] = payload_byte(client, ingress.epoch[client], position + i);
    if (eop && verdict == WORD_DATA)
      for (int i = data_bytes; i < WORD_BYTES; i++)
        word[8*i +: 8] = 8'hE5;
    ing_valid <= 1;
    ing_sop <= sop;
    ing_eop <= eop;
    ing_empty <= 5'(empty);
    ing_client <= 6'(client);
    ing_data <= word;
  endtask

  // Send one word of the client's current packet
  task automatic send_packet_word(int client);
    int bytes;
    bit sop;
    bit eop;
    if (packet_remaining[client] == 0)
      start_packet(client);
    bytes = packet_remaining[client] > WORD_BYTES ? WORD_BYTES : packet_remaining[client];
    sop = packet_first[client] && !drop_start[client];
    eop = packet_remaining[client] <= WORD_BYTES && !drop_end[client];
    if (opens_cell(client))
      credits[client]--;
    words_sent[client]++;
    drive_word(client, sop, eop, WORD_BYTES - bytes, 1);
    packet_first[client] = 0;
    packet_remaining[client] -= bytes;
    if (!backlogged[client])
      budget[client] -= longint'(bytes) << 16;
  endtask

  // Drive the west port
  always @(negedge core_clk) begin
    int chosen;
    ing_valid <= 0;
    ing_sop <= 0;
    ing_eop <= 0;

    if (core_rst_n && n_clients > 0) begin
      for (int c = 0; c < n_clients; c++)
        if (active[c] && !backlogged[c] && budget[c] < BUDGET_LIMIT)
          budget[c] += longint'(load[c]);

      chosen = -1;
      if (edge_client >= 0 && !edge_sent && ing_crd_valid && int'(ing_crd_client) == edge_client) begin
        // Send one word without a credit, so that it is sampled at the edge that takes
        // this return. The return counts only from the next edge, so the word is dropped.
        if (credits[edge_client] != 0 || !opens_cell(edge_client))
          bench_fail($sformatf("client %0d: the word at its credit return would not open a cell without a credit (%0d credits, %0d words sent)",
                               edge_client, credits[edge_client], words_sent[edge_client]));
        drive_word(edge_client, 1, 1, 0, 0);
        edge_sent = 1;
      end else if (forced_client >= 0) begin
        drive_word(forced_client, 1, 1, 0, 0);
        forced_client = -1;
      end else if (enabled) begin
        if (range_drop_permille > 0 && $urandom % 1000 < range_drop_permille) begin
          drive_word(n_clients + $urandom % (64 - n_clients), 1, 1, 0, 1);
        end else if (stay_permille > 0 && ready_to_send(last_client) && $urandom % 1000 < stay_permille) begin
          chosen = last_client;
        end else if (pair_runs) begin
          // Send to one pair while any client can, then move to the next pair
          for (int turn = 0; turn < 4 && chosen < 0; turn++) begin
            for (int k = 1; k <= n_clients; k++) begin
              if (ready_to_send((last_client + k) % n_clients) && next_pair((last_client + k) % n_clients) == run_pair) begin
                chosen = (last_client + k) % n_clients;
                break;
              end
            end
            if (chosen < 0)
              run_pair = (run_pair + 1) % 4;
          end
        end else begin
          for (int k = 1; k <= n_clients; k++) begin
            if (ready_to_send((last_client + k) % n_clients)) begin
              chosen = (last_client + k) % n_clients;
              break;
            end
          end
        end
        if (chosen >= 0) begin
          last_client = chosen;
          send_packet_word(chosen);
        end
      end
    end
  end

  // Take credit returns, ignoring the two cycles in which the queue manager's own reset
  // synchronizer would still hold it, because a pulse shorter than a cycle leaves the
  // block's last return on the bus there.
  int release_edges = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < MAX_CLIENTS; c++)
        credits[c] = 0;
    end else if (release_edges < 2) begin
      release_edges++;
    end else if (ing_crd_valid) begin
      int client;
      client = int'(ing_crd_client);
      if (client >= n_clients && n_clients > 0)
        bench_fail($sformatf("credit returned to client %0d, which does not exist", client));
      credits[client]++;
      credits_received++;
      if (n_clients > 0 && credits[client] > quota[client])
        bench_fail($sformatf("client %0d: credit return takes the queue manager to %0d credits, above its quota of %0d",
                             client, credits[client], quota[client]));
    end

    // Record the credits kept at the edge that takes the uncredited word
    if (edge_sent) begin
      edge_credits = credits[edge_client];
      edge_time = $realtime;
      edge_client = -1;
      edge_sent = 0;
    end
  end

  // Hold everything while the block is in reset
  always @(negedge core_rst_n) begin
    for (int c = 0; c < MAX_CLIENTS; c++)
      credits[c] = 0;
    release_edges = 0;
    clear_state();
  end

  // Returns must stop while the core is in reset
  int reset_edges = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_edges >= 2 && ing_crd_valid && n_clients > 0)
        bench_fail("ing_crd_valid high while core_rst_n is low");
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
  end

endmodule
