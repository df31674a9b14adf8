// Cell writer and credit return
module ofs_cell_writer #(
  parameter int N_CLIENTS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      init_done,
  input  logic [N_CLIENTS*8-1:0]    cfg_quota,
  input  logic                      check_valid,
  input  logic [1:0]                check_pair,
  input  logic                      word_valid,
  input  logic [5:0]                word_client,
  input  logic [1:0]                word_index,
  input  logic                      word_eop,
  input  logic [5:0]                word_bytes,
  input  logic [255:0]              word_data,
  input  logic [3:0]                pair_read,
  input  logic                      release_valid,
  input  logic [5:0]                release_client,
  input  logic [7:0]                release_cell,
  output logic                      cell_available,
  output logic [N_CLIENTS*8-1:0]    client_credits,
  output logic [N_CLIENTS*8-1:0]    client_cells_held,
  output logic                      credit_valid,
  output logic [5:0]                credit_client,
  output logic [N_CLIENTS*8-1:0]    open_cell,
  output logic [N_CLIENTS*28-1:0]   open_words,
  output logic                      link_valid,
  output logic [5:0]                link_client,
  output logic [7:0]                link_opened_cell,
  output logic                      link_closed,
  output logic [7:0]                link_closed_cell,
  output logic [31:0]               link_row,
  output logic [27:0]               link_words,
  output logic [3:0]                write_request,
  output logic [4*8-1:0]            write_address,
  output logic [4*256-1:0]          write_data,
  output logic [3:0]                written_valid,
  output logic [4*6-1:0]            written_client,
  output logic [4*6-1:0]            written_bytes,
  output logic                      stage_hold
);

  localparam int CLIENT_BITS  = 6;
  localparam int CLIENT_INDEX = $clog2(N_CLIENTS);
  localparam int STAGE_DEPTH  = 9;
  localparam int STAGE_BITS   = $clog2(STAGE_DEPTH);
  localparam int ENTRY_BITS   = 256 + 8 + 6 + 6 + 6;


  // Per-client state
  logic [7:0]             cells_held [N_CLIENTS];
  logic [7:0]             credits [N_CLIENTS];
  logic                   deficit [N_CLIENTS];
  logic [7:0]             current_cell [N_CLIENTS];
  logic [27:0]            current_words [N_CLIENTS];
  logic                   current_valid [N_CLIENTS];
  logic [5:0]             accepted_sequence [N_CLIENTS];
  logic [5:0]             written_sequence [N_CLIENTS];

  // Staging entries, one queue per pair
  logic [ENTRY_BITS-1:0]  stage_entry [4][STAGE_DEPTH];
  logic [ENTRY_BITS-1:0]  head_entry [4];
  logic [STAGE_BITS-1:0]  stage_head [4];
  logic [STAGE_BITS-1:0]  stage_tail [4];
  logic [3:0]             stage_count [4];
  logic [3:0]             stage_count_next [4];

  logic [255:0]           free_map;
  logic [8:0]             free_count;
  logic [7:0]             free_cell;
  logic                   free_cell_valid;
  logic [255:0]           free_candidates;
  logic [7:0]             free_cell_next;
  logic                   free_cell_next_valid;

  logic                   opens_cell;
  logic [1:0]             push_pair;
  logic [7:0]             push_cell;
  logic [7:0]             client_cell;
  logic [27:0]            client_words;
  logic [23:0]            client_flags;
  logic                   client_current;
  logic [5:0]             client_sequence;

  logic [3:0]             head_eligible;
  logic [3:0]             pop;
  logic [5:0]             head_client [4];
  logic [5:0]             head_sequence [4];

  logic [N_CLIENTS-1:0]   return_candidates;
  logic [N_CLIENTS-1:0]   return_upper;
  logic                   return_found;
  logic                   return_upper_found;
  logic [CLIENT_INDEX-1:0] return_any_index;
  logic [CLIENT_INDEX-1:0] return_upper_index;
  logic [5:0]             return_client;

  // Look up the writing client
  assign client_cell     = current_cell[word_client[CLIENT_INDEX-1:0]];
  assign client_words    = current_words[word_client[CLIENT_INDEX-1:0]];
  assign client_current  = current_valid[word_client[CLIENT_INDEX-1:0]];
  assign client_sequence = accepted_sequence[word_client[CLIENT_INDEX-1:0]];

  assign opens_cell = word_index == 2'd0;
  assign push_pair  = word_index + word_client[1:0];
  assign push_cell  = opens_cell ? free_cell : client_cell;

  // Close the previous cell when a word opens a new one
  assign link_valid       = word_valid & opens_cell;
  assign link_client      = word_client;
  assign link_opened_cell = free_cell;
  assign link_closed      = client_current;
  assign link_closed_cell = client_cell;
  assign link_row         = {client_flags, free_cell};
  assign link_words       = client_words;

  // Code the row as the link memory holds it
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic       eop;
      logic [5:0] bytes;
      eop   = client_words[7*k + 6];
      bytes = client_words[7*k +: 6];
      if (eop) begin
        client_flags[6*k +: 6] = {1'b1, 5'(6'd32 - bytes)};
      end else if (bytes == 6'd0) begin
        client_flags[6*k +: 6] = {1'b0, 5'd31};
      end else begin
        client_flags[6*k +: 6] = 6'd0;
      end
    end
  end

  // Track the open cell of every client
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        current_cell[c]      <= 8'd0;
        current_words[c]     <= {4{7'd32}};
        current_valid[c]     <= 1'b0;
        accepted_sequence[c] <= 6'd0;
      end
    end else if (word_valid) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        if (word_client == CLIENT_BITS'(c)) begin
          accepted_sequence[c] <= accepted_sequence[c] + 6'd1;
          if (opens_cell) begin
            current_cell[c]  <= free_cell;
            current_words[c] <= {{3{7'd32}}, word_eop, word_bytes};
            current_valid[c] <= 1'b1;
          end else begin
            current_words[c][7*word_index +: 7] <= {word_eop, word_bytes};
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      open_cell[8*c +: 8]    = current_cell[c];
      open_words[28*c +: 28] = current_words[c];
    end
  end

  // Pick the next free cell a cycle ahead
  always_comb begin
    free_candidates = free_map;
    if (word_valid & opens_cell) begin
      free_candidates[free_cell] = 1'b0;
    end
  end

  ofs_first_one #(
    .WIDTH (256)
  ) u_free_search (
    .bits  (free_candidates),
    .found (free_cell_next_valid),
    .index (free_cell_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map        <= '1;
      free_count      <= 9'd256;
      free_cell       <= 8'd0;
      free_cell_valid <= 1'b0;
    end else begin
      free_cell       <= free_cell_next;
      free_cell_valid <= free_cell_next_valid;
      if (word_valid & opens_cell) begin
        free_map[free_cell] <= 1'b0;
      end
      if (release_valid) begin
        free_map[release_cell] <= 1'b1;
      end
      free_count <= free_count + {8'd0, release_valid} - {8'd0, word_valid & opens_cell};
    end
  end

  // Keep two cells in reserve because the word behind the checked one may take the last
  assign cell_available = free_cell_valid & (free_count >= 9'd2);

  // Find the eligible head of each pair queue
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_entry[p]    = stage_entry[p][stage_head[p]];
      head_client[p]   = head_entry[p][17:12];
      head_sequence[p] = head_entry[p][11:6];
      head_eligible[p] = written_sequence[head_client[p][CLIENT_INDEX-1:0]] == head_sequence[p];

      // Offer the head only after every earlier word of its client is written
      write_request[p]         = (stage_count[p] != 4'd0) & head_eligible[p];
      write_address[8*p +: 8]  = head_entry[p][25:18];
      write_data[256*p +: 256] = head_entry[p][281:26];
      pop[p]                   = write_request[p] & !pair_read[p];
    end
  end

  // Push accepted words and pop written ones
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stage_count_next[p] = stage_count[p] + {3'd0, word_valid & (push_pair == 2'(p))} - {3'd0, pop[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        stage_head[p]  <= '0;
        stage_tail[p]  <= '0;
        stage_count[p] <= 4'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        stage_count[p] <= stage_count_next[p];
        if (pop[p]) begin
          stage_head[p] <= (stage_head[p] == STAGE_BITS'(STAGE_DEPTH - 1)) ? '0 : stage_head[p] + 1'b1;
        end
        if (word_valid & (push_pair == 2'(p))) begin
          stage_tail[p] <= (stage_tail[p] == STAGE_BITS'(STAGE_DEPTH - 1)) ? '0 : stage_tail[p] + 1'b1;
        end
      end
    end
  end

  // Load each staging entry on its own gated clock
  for (genvar p = 0; p < 4; p++) begin : g_stage_pair
    for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_stage_entry
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] entry;

      ofs_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_valid & (push_pair == 2'(p)) & (stage_tail[p] == STAGE_BITS'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= {word_data, push_cell, word_client, client_sequence, word_bytes};
      end

      assign stage_entry[p][e] = entry;
    end
  end

  // Count written words per client
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        written_sequence[c] <= 6'd0;
      end
    end else begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (pop[p] & (head_client[p] == CLIENT_BITS'(c))) begin
            written_sequence[c] <= written_sequence[c] + 6'd1;
          end
        end
      end
    end
  end

  // Report written words for the fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 4'd0;
    end else begin
      written_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      written_client[6*p +: 6] <= head_client[p];
      written_bytes[6*p +: 6]  <= head_entry[p][5:0];
    end
  end

  // Hold grants while a pair queue could overflow. Without a hold, reads can block a
  // pair for the next three cycles while three more words arrive, and only the one
  // now in the ingress check is known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= 1'b0;
    end else begin
      stage_hold <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (stage_count_next[p] + {3'd0, check_valid & (check_pair == 2'(p))} >= 4'(STAGE_DEPTH - 1)) begin
          stage_hold <= 1'b1;
        end
      end
    end
  end

  // Account cells held and credits at the queue manager
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        cells_held[c] <= 8'd0;
        credits[c]    <= 8'd0;
        deficit[c]    <= 1'b0;
      end
    end else begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        cells_held[c] <= cells_held[c]
                       + {7'd0, word_valid & opens_cell & (word_client == CLIENT_BITS'(c))}
                       - {7'd0, release_valid & (release_client == CLIENT_BITS'(c))};
        credits[c]    <= credits[c]
                       - {7'd0, word_valid & opens_cell & (word_client == CLIENT_BITS'(c))}
                       + {7'd0, return_found & (return_client == CLIENT_BITS'(c))};
        deficit[c]    <= ({1'b0, cells_held[c]} + {1'b0, credits[c]}) < {1'b0, cfg_quota[8*c +: 8]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_credits[8*c +: 8]    = credits[c];
      client_cells_held[8*c +: 8] = cells_held[c];
    end
  end

  // Return one credit per cycle, round robin after the last one returned
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      return_candidates[c] = init_done & deficit[c] & !(credit_valid & (credit_client == CLIENT_BITS'(c)));
      return_upper[c]      = return_candidates[c] & (CLIENT_BITS'(c) > credit_client);
    end
  end

  ofs_first_one #(
    .WIDTH (N_CLIENTS)
  ) u_return_search (
    .bits  (return_candidates),
    .found (return_found),
    .index (return_any_index)
  );

  ofs_first_one #(
    .WIDTH (N_CLIENTS)
  ) u_return_upper_search (
    .bits  (return_upper),
    .found (return_upper_found),
    .index (return_upper_index)
  );

  assign return_client = CLIENT_BITS'(return_upper_found ? return_upper_index : return_any_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid  <= 1'b0;
      credit_client <= 6'd0;
    end else begin
      credit_valid <= return_found;
      if (return_found) begin
        credit_client <= return_client;
      end
    end
  end

  // Check the staging bound
  for (genvar p = 0; p < 4; p++) begin : g_bound
    assert property (@(posedge clk) disable iff (!rst_n) stage_count_next[p] <= 4'(STAGE_DEPTH));
  end

endmodule
