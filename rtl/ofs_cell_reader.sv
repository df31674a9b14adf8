// Cell reader
module ofs_cell_reader #(
  parameter int N_CLIENTS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      read_valid,
  input  logic [5:0]                read_client,
  input  logic [5:0]                read_bytes,
  input  logic [N_CLIENTS*8-1:0]    open_cell,
  input  logic [N_CLIENTS*28-1:0]   open_words,
  input  logic                      link_valid,
  input  logic [5:0]                link_client,
  input  logic [7:0]                link_opened_cell,
  input  logic                      link_closed,
  input  logic [7:0]                link_closed_cell,
  input  logic [31:0]               link_row,
  input  logic [27:0]               link_words,
  input  logic [3:0]                written_valid,
  input  logic [4*6-1:0]            written_client,
  input  logic [4*6-1:0]            written_bytes,
  output logic [3:0]                pair_read,
  output logic [4*8-1:0]            pair_address,
  output logic                      release_valid,
  output logic [5:0]                release_client,
  output logic [7:0]                release_cell,
  output logic [N_CLIENTS*16-1:0]   client_fill,
  output logic                      window_valid,
  output logic [5:0]                window_client,
  output logic [5:0]                window_bytes,
  output logic [1:0]                window_pair,
  output logic [4:0]                window_offset,
  output logic [5:0]                window_first,
  output logic [6:0]                window_second,
  output logic [5:0]                window_taken
);

  localparam int CLIENT_BITS  = 6;
  localparam int CLIENT_INDEX = $clog2(N_CLIENTS);

  // Read position and the next three link rows, word flags decoded
  logic                   started [N_CLIENTS];
  logic [7:0]             head_cell [N_CLIENTS];
  logic [1:0]             head_word [N_CLIENTS];
  logic [5:0]             head_offset [N_CLIENTS];
  logic [35:0]            row [N_CLIENTS][3];
  logic [2:0]             loaded [N_CLIENTS];
  logic                   fetch_busy [N_CLIENTS];
  logic [15:0]            fill [N_CLIENTS];

  // Granted client
  logic                   grant;
  logic [CLIENT_INDEX-1:0] client_index;
  logic                   client_started;
  logic [7:0]             client_cell;
  logic [1:0]             client_word;
  logic [5:0]             client_offset;
  logic [35:0]            client_row_a;
  logic [27:0]            client_words_b;
  logic [1:0]             client_loaded;
  logic [7:0]             client_open_cell;
  logic [27:0]            client_open_words;

  logic                   a_known;
  logic [27:0]            a_words;
  logic                   b_exists;
  logic [7:0]             b_cell;
  logic                   b_known;
  logic [27:0]            b_words;

  logic [2:0]             word_known;
  logic                   second_eop;
  logic [5:0]             word_bytes [3];
  logic [2:0]             word_in_b;

  logic [6:0]             reach;
  logic [6:0]             first_end;
  logic [6:0]             second_end;
  logic [6:0]             third_end;
  logic                   third;
  logic [6:0]             window_end;
  logic [5:0]             first_bytes;
  logic [5:0]             taken;
  logic [1:0]             advance;
  logic [5:0]             new_offset;
  logic [2:0]             new_word;
  logic                   crossing;
  logic [5:0]             last_word_bytes;
  logic [35:0]            fetched_row;
  logic                   short_valid;
  logic [5:0]             short_client;
  logic [5:0]             short_bytes;

  // Link memory port
  logic                   link_select;
  logic                   link_write;
  logic [7:0]             link_address;
  logic [31:0]            link_write_data;
  logic [31:0]            link_read_data;
  logic [2:0]             fetch_need [N_CLIENTS];
  logic [N_CLIENTS-1:0]   fetch_want;
  logic [7:0]             fetch_target [N_CLIENTS];
  logic                   fetch_found;
  logic [CLIENT_INDEX-1:0] fetch_index;
  logic                   fetch_start;
  logic [5:0]             fetch_client;
  logic [7:0]             fetch_cell;
  logic                   flight_valid;
  logic [5:0]             flight_client;
  logic [7:0]             flight_cell;
  logic                   return_valid;
  logic [5:0]             return_client;
  logic [7:0]             return_cell;

  // Look up the granted client
  assign client_index      = read_client[CLIENT_INDEX-1:0];
  assign client_started    = started[client_index];
  assign client_cell       = head_cell[client_index];
  assign client_word       = head_word[client_index];
  assign client_offset     = head_offset[client_index];
  assign client_row_a      = row[client_index][0];
  assign client_words_b    = row[client_index][1][35:8];
  assign client_loaded     = loaded[client_index][1:0];
  assign client_open_cell  = open_cell[8*client_index +: 8];
  assign client_open_words = open_words[28*client_index +: 28];

  assign grant = read_valid & client_started & (read_client < CLIENT_BITS'(N_CLIENTS));

  // Take word flags from a loaded row or from the writer's open cell
  assign a_known  = client_loaded[0] | (client_started & (client_cell == client_open_cell));
  assign a_words  = client_loaded[0] ? client_row_a[35:8] : client_open_words;
  assign b_exists = client_loaded[0];
  assign b_cell   = client_row_a[7:0];
  assign b_known  = client_loaded[1] | (b_exists & (b_cell == client_open_cell));
  assign b_words  = client_loaded[1] ? client_words_b : client_open_words;

  // Select the three words of the window
  always_comb begin
    second_eop = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic [2:0] position;
      logic [6:0] info;
      logic       known;
      position     = {1'b0, client_word} + 3'(i);
      word_in_b[i] = position[2];
      info         = position[2] ? b_words[7*position[1:0] +: 7] : a_words[7*position[1:0] +: 7];
      known        = position[2] ? b_known : a_known;
      if (i == 0) begin
        word_known[i] = known & client_started;
      end else begin
        word_known[i] = known & word_known[i-1];
      end
      if (i == 1) begin
        second_eop = info[6];
      end
      word_bytes[i] = word_known[i] ? info[5:0] : 6'd0;
    end
  end

  // Compare the reach of the grant with the word ends, all from the start of the first word
  assign reach       = {1'b0, client_offset} + {1'b0, read_bytes};
  assign first_end   = {1'b0, word_bytes[0]};
  assign second_end  = {1'b0, word_bytes[0]} + {1'b0, word_bytes[1]};
  assign third_end   = second_end + {1'b0, word_bytes[2]};
  assign third       = word_known[1] & second_eop & (reach > second_end);
  assign window_end  = third ? third_end : second_end;
  assign first_bytes = (word_bytes[0] > client_offset) ? word_bytes[0] - client_offset : 6'd0;
  assign taken       = !word_known[0] ? 6'd0 : (reach > window_end) ? 6'(window_end - {1'b0, client_offset}) : read_bytes;

  // Move past the bytes taken and past void words in the window
  always_comb begin
    if (!word_known[0] | (reach < first_end)) begin
      advance    = 2'd0;
      new_offset = reach[5:0];
    end else if (!word_known[1]) begin
      advance    = 2'd1;
      new_offset = 6'd0;
    end else if (reach < second_end) begin
      advance    = 2'd1;
      new_offset = 6'(reach - first_end);
    end else if (!third | !word_known[2]) begin
      advance    = 2'd2;
      new_offset = 6'd0;
    end else if (reach < third_end) begin
      advance    = 2'd2;
      new_offset = 6'(reach - second_end);
    end else begin
      advance    = 2'd3;
      new_offset = 6'd0;
    end
  end

  assign new_word = {1'b0, client_word} + {1'b0, advance};
  assign crossing = new_word[2];

  // Park on the last word of an open cell that has no successor yet
  always_comb begin
    last_word_bytes = 6'd0;
    for (int i = 0; i < 3; i++) begin
      if ({1'b0, client_word} + 3'(i) == 3'd3) begin
        last_word_bytes = word_bytes[i];
      end
    end
  end

  // Read the pairs that hold the needed bytes
  always_comb begin
    pair_read    = 4'd0;
    pair_address = {4{client_cell}};
    for (int i = 0; i < 3; i++) begin
      logic [1:0] pair;
      logic       needed;
      pair = client_word + read_client[1:0] + 2'(i);
      if (i == 0) begin
        needed = (first_bytes != 6'd0) & (read_bytes != 6'd0);
      end else if (i == 1) begin
        needed = (word_bytes[1] != 6'd0) & (reach > first_end);
      end else begin
        needed = third & (word_bytes[2] != 6'd0);
      end
      pair_read[pair] = grant & needed;
      pair_address[8*pair +: 8] = word_in_b[i] ? b_cell : client_cell;
    end
  end

  // Register the window for the aligner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_client <= read_client;
    window_bytes  <= read_bytes;
    window_pair   <= client_word + read_client[1:0];
    window_offset <= client_offset[4:0];
    window_first  <= first_bytes;
    window_second <= 7'(second_end - {1'b0, client_offset});
    window_taken  <= grant ? taken : 6'd0;
  end

  // Free the cell that the position has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= grant & crossing & b_exists;
    end
  end

  always_ff @(posedge clk) begin
    release_client <= read_client;
    release_cell   <= client_cell;
  end

  // Ask for the first missing row of each client, never for the open cell
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic [7:0] cell_of [3];
      logic       exists [3];
      cell_of[0] = head_cell[c];
      cell_of[1] = row[c][0][7:0];
      cell_of[2] = row[c][1][7:0];
      exists[0]  = started[c];
      exists[1]  = loaded[c][0];
      exists[2]  = loaded[c][1];
      fetch_target[c] = cell_of[2];
      for (int j = 0; j < 3; j++) begin
        fetch_need[c][j] = exists[j] & !loaded[c][j] & (cell_of[j] != open_cell[8*c +: 8]);
      end
      for (int j = 2; j >= 0; j--) begin
        if (fetch_need[c][j]) begin
          fetch_target[c] = cell_of[j];
        end
      end
      fetch_want[c] = (fetch_need[c] != 3'd0) & !fetch_busy[c];
    end
  end

  ofs_first_one #(
    .WIDTH (N_CLIENTS)
  ) u_fetch_search (
    .bits  (fetch_want),
    .found (fetch_found),
    .index (fetch_index)
  );

  assign fetch_start  = fetch_found & !(link_valid & link_closed);
  assign fetch_client = CLIENT_BITS'(fetch_index);
  assign fetch_cell   = fetch_target[fetch_index];

  // Decode the fetched row
  always_comb begin
    fetched_row[7:0] = link_read_data[7:0];
    for (int k = 0; k < 4; k++) begin
      logic       eop;
      logic [4:0] empty;
      eop   = link_read_data[8 + 6*k + 5];
      empty = link_read_data[8 + 6*k +: 5];
      if (eop) begin
        fetched_row[8 + 7*k +: 7] = {1'b1, 6'd32 - {1'b0, empty}};
      end else if (empty == 5'd31) begin
        fetched_row[8 + 7*k +: 7] = 7'd0;
      end else begin
        fetched_row[8 + 7*k +: 7] = 7'd32;
      end
    end
  end

  // Register the link port, writer rows first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_select <= 1'b0;
      link_write  <= 1'b0;
    end else begin
      link_select <= (link_valid & link_closed) | fetch_start;
      link_write  <= link_valid & link_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid & link_closed) begin
      link_address <= link_closed_cell;
    end else begin
      link_address <= fetch_cell;
    end
    link_write_data <= link_row;
  end

  ofs_sram_256x32 u_link (
    .clk   (clk),
    .ce    (link_select),
    .we    (link_write),
    .addr  (link_address),
    .wdata (link_write_data),
    .rdata (link_read_data)
  );

  // Track fetches in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      flight_valid <= fetch_start;
      return_valid <= flight_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_client <= fetch_client;
    flight_cell   <= fetch_cell;
    return_client <= flight_client;
    return_cell   <= flight_cell;
  end

  // Update every client's position and rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        started[c]     <= 1'b0;
        head_cell[c]   <= 8'd0;
        head_word[c]   <= 2'd0;
        head_offset[c] <= 6'd0;
        loaded[c]      <= 3'd0;
        fetch_busy[c]  <= 1'b0;
      end
    end else begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        logic        next_started;
        logic [7:0]  next_cell;
        logic [1:0]  next_word;
        logic [5:0]  next_offset;
        logic [35:0] next_row [3];
        logic [2:0]  next_loaded;
        logic [7:0]  slot_cell [3];
        logic [2:0]  slot_exists;

        next_started = started[c];
        next_cell    = head_cell[c];
        next_word    = head_word[c];
        next_offset  = head_offset[c];
        next_row     = row[c];
        next_loaded  = loaded[c];

        // Apply the grant
        if (grant & (read_client == CLIENT_BITS'(c))) begin
          if (crossing & b_exists) begin
            next_cell   = b_cell;
            next_word   = new_word[1:0];
            next_offset = new_offset;
            next_row[0] = row[c][1];
            next_row[1] = row[c][2];
            next_loaded = {1'b0, loaded[c][2:1]};
          end else if (crossing) begin
            next_word   = 2'd3;
            next_offset = last_word_bytes;
          end else begin
            next_word   = new_word[1:0];
            next_offset = new_offset;
          end
        end

        // Start at the client's first cell
        if (link_valid & (link_client == CLIENT_BITS'(c)) & !started[c]) begin
          next_started = 1'b1;
          next_cell    = link_opened_cell;
          next_word    = 2'd0;
          next_offset  = 6'd0;
          next_loaded  = 3'd0;
        end

        // Load rows from the writer's close and from fetches
        slot_cell[0]   = next_cell;
        slot_cell[1]   = next_row[0][7:0];
        slot_cell[2]   = next_row[1][7:0];
        slot_exists[0] = next_started;
        slot_exists[1] = next_loaded[0];
        slot_exists[2] = next_loaded[1];
        for (int j = 0; j < 3; j++) begin
          if (slot_exists[j] & !next_loaded[j]) begin
            if (link_valid & link_closed & (link_client == CLIENT_BITS'(c)) & (slot_cell[j] == link_closed_cell)) begin
              row[c][j]    <= {link_words, link_opened_cell};
              next_loaded[j] = 1'b1;
            end else if (return_valid & (return_client == CLIENT_BITS'(c)) & (slot_cell[j] == return_cell)) begin
              row[c][j]    <= fetched_row;
              next_loaded[j] = 1'b1;
            end else begin
              row[c][j] <= next_row[j];
            end
          end else begin
            row[c][j] <= next_row[j];
          end
        end

        started[c]     <= next_started;
        head_cell[c]   <= next_cell;
        head_word[c]   <= next_word;
        head_offset[c] <= next_offset;
        loaded[c]      <= next_loaded;

        // Mark fetches in flight
        if (fetch_start & (fetch_client == CLIENT_BITS'(c))) begin
          fetch_busy[c] <= 1'b1;
        end else if (return_valid & (return_client == CLIENT_BITS'(c))) begin
          fetch_busy[c] <= 1'b0;
        end
      end
    end
  end

  // Return the bytes that a grant could not take a cycle later, off the grant path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_valid <= 1'b0;
    end else begin
      short_valid <= grant & (taken != read_bytes);
    end
  end

  always_ff @(posedge clk) begin
    short_client <= read_client;
    short_bytes  <= read_bytes - taken;
  end

  // Add written bytes, remove claimed ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        fill[c] <= 16'd0;
      end
    end else begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        logic [5:0] added;
        logic [5:0] removed;
        logic [5:0] returned;
        added    = 6'd0;
        removed  = 6'd0;
        returned = 6'd0;
        for (int p = 0; p < 4; p++) begin
          if (written_valid[p] & (written_client[6*p +: 6] == CLIENT_BITS'(c))) begin
            added = written_bytes[6*p +: 6];
          end
        end
        if (grant & (read_client == CLIENT_BITS'(c))) begin
          removed = read_bytes;
        end
        if (short_valid & (short_client == CLIENT_BITS'(c))) begin
          returned = short_bytes;
        end
        fill[c] <= fill[c] + {10'd0, added} + {10'd0, returned} - {10'd0, removed};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_fill[16*c +: 16] = fill[c];
    end
  end

endmodule
