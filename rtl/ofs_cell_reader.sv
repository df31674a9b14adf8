// Cell reader
module ofs_cell_reader #(
  parameter int N_CLIENTS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      grant_valid,
  input  logic [5:0]                grant_client,
  input  logic [4*N_CLIENTS-1:0]    record_select,
  input  logic                      read_valid,
  input  logic [5:0]                read_client,
  input  logic [5:0]                read_bytes,
  input  logic [4*6-1:0]            read_bytes_copies,
  input  logic [N_CLIENTS*8-1:0]    open_cell,
  input  logic [N_CLIENTS*28-1:0]   open_words,
  input  logic                      word_valid,
  input  logic [5:0]                word_client,
  input  logic [1:0]                word_index,
  input  logic                      word_eop,
  input  logic [5:0]                word_bytes,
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
  output logic [3*4-1:0]            pair_read_copies,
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
  output logic [5:0]                window_third,
  output logic [1:0]                window_limit
);

  localparam int CLIENT_BITS  = 6;
  localparam int CLIENT_INDEX = $clog2(N_CLIENTS);
  localparam int QUEUE_DEPTH  = N_CLIENTS / 2;
  localparam int QUEUE_INDEX  = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT  = $clog2(QUEUE_DEPTH + 1);

  // Reset of the records and the fetch logic
  logic                      clear;

  // Writer outputs as the reader sees them, one cycle late
  logic [N_CLIENTS*8-1:0]    seen_open_cell;
  logic [N_CLIENTS*28-1:0]   seen_open_words;
  logic                      seen_word_valid;
  logic [5:0]                seen_word_client;
  logic [1:0]                seen_word_index;
  logic                      seen_word_eop;
  logic [5:0]                seen_word_bytes;
  logic                      seen_link_valid;
  logic [5:0]                seen_link_client;
  logic [7:0]                seen_link_opened_cell;
  logic [7:0]                read_opened_cell;
  logic [4*6-1:0]            offset_copies;
  logic                      seen_link_closed;
  logic [7:0]                seen_link_closed_cell;
  logic [31:0]               seen_link_row;
  logic [27:0]               seen_link_words;

  // Read position and the link rows of the next four cells
  typedef struct packed {
    logic        started;
    logic [7:0]  head_cell;
    logic [1:0]  word;
    logic [5:0]  offset;
    logic        have_next;
    logic [7:0]  next_cell;
    logic [27:0] cell_words;
    logic        have_after;
    logic [7:0]  after_cell;
    logic [27:0] next_words;
    logic        have_beyond;
    logic [7:0]  beyond_cell;
    logic [27:0] after_words;
    logic        have_far;
    logic [7:0]  far_cell;
    logic [27:0] beyond_words;
  } position_t;

  // Window of three words at a position, valid bytes of each word
  typedef struct packed {
    logic [2:0]  known;
    logic        second_eop;
    logic [5:0]  first_bytes;
    logic [5:0]  second_bytes;
    logic [5:0]  third_bytes;
  } window_t;

  // Per-client store
  position_t [N_CLIENTS-1:0] store;
  position_t              base [N_CLIENTS];
  position_t              loaded [N_CLIENTS];
  logic [3:0]             base_flags [N_CLIENTS];
  position_t              stored_loaded [N_CLIENTS];
  logic [3:0]             stored_flags [N_CLIENTS];
  logic [7:0]             return_open_cell;
  logic                   return_open;
  position_t              pending_loaded;
  window_t                client_window [N_CLIENTS];
  window_t                pending_window;
  logic [N_CLIENTS-1:0]   returned;
  logic [N_CLIENTS-1:0]   linked;
  logic                   read_linked;
  logic                   read_returned;
  logic                   pending_linked;
  logic                   pending_returned;
  logic [3:0]             pending_flags;
  logic [N_CLIENTS-1:0]   read_hit;
  logic [N_CLIENTS-1:0]   pending_hit;
  logic [27:0]            pending_open_words;
  logic                   cell_open [N_CLIENTS];
  logic                   next_open [N_CLIENTS];
  logic                   after_open [N_CLIENTS];
  logic                   beyond_open [N_CLIENTS];
  logic [N_CLIENTS-1:0][3:0] open_flags;
  position_t              shifted_start;
  logic [3:0]             staying_flags;
  logic [2:0]             current_flags;
  logic [2:0]             staying_marks;
  logic [3:0]             shifted_flags;
  logic                   fetch_busy [N_CLIENTS];
  logic [15:0]            fill [N_CLIENTS];
  logic [6:0]             fill_added [N_CLIENTS];

  // Cycle 1 lookup
  logic [N_CLIENTS-1:0]   record_hit [4];
  logic [3:0]             next_flags [N_CLIENTS];
  logic                   forward;
  position_t              lookup;
  logic [7:0]             lookup_open_cell;
  logic [3:0]             lookup_open_flags;
  logic [27:0]            lookup_open_words;
  logic [7:0]             ahead_open_cell;
  logic [27:0]            ahead_open_words;
  window_t                lookup_window;

  // Cycle 2 record
  position_t              record_position;
  window_t                record_window;
  logic [13:0]            record_ends;
  logic [13:0]            lookup_ends;
  logic [13:0]            moved_ends;
  logic [7:0]             record_open_cell;
  logic [3:0]             record_flags;
  logic [3:0]             current_link_match;
  logic [3:0]             current_return_match;
  logic [3:0]             shifted_open;
  logic [27:0]            record_open_words;

  // Previous grant result
  logic [3:0]             same_next;
  logic [3:0]             result_flags;
  position_t              last_position;
  logic [3:0]             last_flags;

  // Grant
  position_t              current;
  window_t                window;
  logic                   grant;
  logic [11:0]            source_known;
  logic [12*7-1:0]        source_words;
  window_t                candidate [8];
  window_t                relative [4];
  logic [5:0]             park_offset;
  logic [3:0]             relative_cross;
  logic [6:0]             reach;
  logic [6:0]             first_end;
  logic [6:0]             second_end;
  logic [6:0]             third_end;
  logic                   third;
  logic [5:0]             first_bytes;
  logic                   over_second;
  logic                   over_third;
  logic [1:0]             limit;
  logic                   window_granted;
  logic [5:0]             window_taken;
  logic [3:0]             advance;
  logic [5:0]             new_offset;
  logic                   crossing;
  logic                   moving;
  logic [3:0]             moving_part;
  position_t              staying;
  position_t              window_state;
  position_t              shifted;
  window_t                moved_window;
  position_t              result;
  logic                   short_valid;
  logic [5:0]             short_client;
  logic [5:0]             short_bytes;

  // Link memory port
  logic                   link_select;
  logic                   link_write;
  logic [7:0]             link_address;
  logic [31:0]            link_write_data;
  logic [31:0]            link_read_data;
  logic [3:0]             fetch_need [N_CLIENTS];
  logic [N_CLIENTS-1:0]   fetch_want;
  logic [N_CLIENTS*8-1:0] fetch_target;
  logic [N_CLIENTS-1:0]   asked;
  logic                   row_valid;
  logic [N_CLIENTS-1:0]   fetch_upper;
  logic [7:0]             fetch_any_cell;
  logic [7:0]             fetch_upper_cell;
  logic [CLIENT_INDEX-1:0] fetch_index;
  logic                   fetch_found;
  logic                   fetch_upper_found;
  logic [CLIENT_INDEX-1:0] fetch_any_index;
  logic [CLIENT_INDEX-1:0] fetch_upper_index;
  logic [CLIENT_INDEX-1:0] fetch_last;
  logic                   fetch_start;
  logic [5:0]             fetch_client;
  logic [7:0]             fetch_cell;
  logic [N_CLIENTS-1:0]   recent_hit;
  logic [N_CLIENTS-1:0]   hot;
  logic [N_CLIENTS-1:0]   fetch_hot;
  logic                   hot_found;
  logic [CLIENT_INDEX-1:0] hot_index;
  logic [7:0]             hot_cell;
  logic                   pick_start;
  logic                   chain_start;
  logic                   write_start;
  logic                   chain_valid;
  logic                   chain_hot;
  logic [5:0]             chain_client;
  logic [7:0]             chain_cell;
  logic                   flight_room;
  logic [7:0]             flight_open_cell;
  logic                   landed_room;
  logic [7:0]             landed_open_cell;
  logic                   landed_hot;
  logic [31:0]            raw_row;
  logic                   forward_hit;
  logic [31:0]            forward_row;
  logic                   flight_valid;
  logic [5:0]             flight_client;
  logic [7:0]             flight_cell;
  logic                   return_valid;
  logic [5:0]             return_client;
  logic [7:0]             return_cell;
  logic [35:0]            fetched_row;
  logic [35:0]            landed_row;
  logic                   landed_valid;
  logic [5:0]             landed_client;
  logic [7:0]             landed_cell;

  // Row writes waiting for the link port
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [7:0]             queue_cell [QUEUE_DEPTH];
  logic [31:0]            queue_row [QUEUE_DEPTH];
  logic [QUEUE_INDEX-1:0] queue_head;
  logic [QUEUE_INDEX-1:0] queue_tail;
  logic [QUEUE_COUNT-1:0] queue_count;
  logic                   queue_full;
  logic [7:0]             queue_head_cell;
  logic [31:0]            queue_head_row;
  logic [QUEUE_DEPTH-1:0] queue_update;
  logic [QUEUE_DEPTH-1:0] queue_forward;
  logic                   queue_push;

  // Mark the cell of a position whose row a load of the given cell fills
  function automatic logic [3:0] match_of(input position_t state, input logic [7:0] row_cell);
    logic [3:0] match;
    match[0] = state.started & !state.have_next & (state.head_cell == row_cell);
    match[1] = state.have_next & !state.have_after & (state.next_cell == row_cell);
    match[2] = state.have_after & !state.have_beyond & (state.after_cell == row_cell);
    match[3] = state.have_beyond & !state.have_far & (state.beyond_cell == row_cell);
    return match;
  endfunction

  // Mark the last cell of a position whose row is missing
  function automatic logic [3:0] tail_of(input position_t state);
    logic [3:0] tail;
    tail[0] = state.started & !state.have_next;
    tail[1] = state.have_next & !state.have_after;
    tail[2] = state.have_after & !state.have_beyond;
    tail[3] = state.have_beyond & !state.have_far;
    return tail;
  endfunction

  // Apply the row loads and the first cell of a client, with the cell compares given
  function automatic position_t place_loads(input position_t state, input logic [7:0] opened, input logic link_hit,
                                            input logic return_hit,
                                            input logic [3:0] link_match, input logic [3:0] return_match);
    position_t next;
    next = state;
    if (link_hit & !state.started) begin
      next.started     = 1'b1;
      next.head_cell   = opened;
      next.word        = 2'd0;
      next.offset      = 6'd0;
      next.have_next   = 1'b0;
      next.have_after  = 1'b0;
      next.have_beyond = 1'b0;
      next.have_far    = 1'b0;
    end
    if (link_hit & seen_link_closed) begin
      if (link_match[0]) begin
        next.have_next  = 1'b1;
        next.next_cell  = opened;
        next.cell_words = seen_link_words;
      end else if (link_match[1]) begin
        next.have_after = 1'b1;
        next.after_cell = opened;
        next.next_words = seen_link_words;
      end else if (link_match[2]) begin
        next.have_beyond = 1'b1;
        next.beyond_cell = opened;
        next.after_words = seen_link_words;
      end else if (link_match[3]) begin
        next.have_far     = 1'b1;
        next.far_cell     = opened;
        next.beyond_words = seen_link_words;
      end
    end
    if (return_hit) begin
      if (return_match[0]) begin
        next.have_next  = 1'b1;
        next.next_cell  = fetched_row[7:0];
        next.cell_words = fetched_row[35:8];
      end else if (return_match[1]) begin
        next.have_after = 1'b1;
        next.after_cell = fetched_row[7:0];
        next.next_words = fetched_row[35:8];
      end else if (return_match[2]) begin
        next.have_beyond = 1'b1;
        next.beyond_cell = fetched_row[7:0];
        next.after_words = fetched_row[35:8];
      end else if (return_match[3]) begin
        next.have_far     = 1'b1;
        next.far_cell     = fetched_row[7:0];
        next.beyond_words = fetched_row[35:8];
      end
    end
    return next;
  endfunction

  // Apply the row loads to a position whose open-cell marks are known
  // The writer closes only a client's open cell, so a row from the writer lands on the
  // last cell when that cell is the open one. A fetch is made only for the last cell, which
  // is closed and so stays last until the row returns, so a fetched row always lands there.
  function automatic position_t apply_loads(input position_t state, input logic [7:0] opened, input logic link_hit,
                                            input logic return_hit,
                                            input logic [3:0] open);
    return place_loads(state, opened, link_hit, return_hit, tail_of(state) & open, tail_of(state));
  endfunction

  // Mark the open cell of the next cycle after this cycle's loads
  // A cell that the writer opens is new to every chain, so it is the only marked cell of
  // its client, and the other cells keep their marks. Only a fetched next cell is compared.
  function automatic logic [3:0] flags_after(input position_t state, input logic [3:0] open, input logic link_hit,
                                             input logic return_hit, input logic return_open);
    logic [3:0] tail;
    logic [3:0] next;
    tail       = tail_of(state);
    if (link_hit & !state.started) begin
      next = 4'b0001;
    end else begin
      next = link_hit ? 4'd0 : open;
      if (link_hit & seen_link_closed) begin
        next[3:1] = next[3:1] | (tail[2:0] & open[2:0]);
      end
      if (return_hit & !link_hit & return_open) begin
        next[3:1] = next[3:1] | tail[2:0];
      end
    end
    return next;
  endfunction

  // Mark which of the first four cells of a position is the open cell
  function automatic logic [3:0] flags_of(input logic [3:0] have, input logic [31:0] cells, input logic [7:0] open);
    logic [3:0] flags;
    for (int k = 0; k < 4; k++) begin
      flags[k] = have[k] & (cells[8*k +: 8] == open);
    end
    return flags;
  endfunction

  // Find whether a grant of the given bytes leaves the cell of the position
  function automatic logic crosses(input position_t state, input logic [5:0] offset, input window_t span,
                                   input logic [13:0] ends, input logic [5:0] bytes);
    logic [6:0] reach_now;
    logic [6:0] second_now;
    logic [6:0] third_now;
    logic       third_word;
    logic [2:0] target;
    reach_now  = {1'b0, offset} + {1'b0, bytes};
    second_now = ends[6:0];
    third_now  = ends[13:7];
    third_word = span.known[1] & span.second_eop & (reach_now > second_now);
    if (!span.known[0] | (reach_now < {1'b0, span.first_bytes})) begin
      target = {1'b0, state.word};
    end else if (!span.known[1] | (reach_now < second_now)) begin
      target = {1'b0, state.word} + 3'd1;
    end else if (!third_word | !span.known[2] | (reach_now < third_now)) begin
      target = {1'b0, state.word} + 3'd2;
    end else begin
      target = {1'b0, state.word} + 3'd3;
    end
    return target[2];
  endfunction

  // Find the pairs that a grant of the given bytes reads
  function automatic logic [3:0] reads_of(input position_t state, input logic [5:0] offset, input window_t span,
                                          input logic [13:0] ends, input logic [5:0] bytes, input logic [1:0] client_pair,
                                          input logic granted);
    logic [6:0] reach_now;
    logic [6:0] second_now;
    logic [2:0] needed;
    logic [3:0] reads;
    reach_now  = {1'b0, offset} + {1'b0, bytes};
    second_now = ends[6:0];
    needed[0]  = (span.first_bytes > offset) & (bytes != 6'd0);
    needed[1]  = (span.second_bytes != 6'd0) & (reach_now > {1'b0, span.first_bytes});
    needed[2]  = span.known[1] & span.second_eop & (reach_now > second_now) & (span.third_bytes != 6'd0);
    reads      = 4'd0;
    for (int i = 0; i < 3; i++) begin
      reads[state.word + client_pair + 2'(i)] = granted & needed[i];
    end
    return reads;
  endfunction

  // Add up the ends of the second and third word of a window, from its start
  function automatic logic [13:0] ends_of(input window_t span);
    logic [6:0] second_now;
    second_now = {1'b0, span.first_bytes} + {1'b0, span.second_bytes};
    return {second_now + {1'b0, span.third_bytes}, second_now};
  endfunction

  // Form the window that starts at word w of the twelve source words
  function automatic window_t window_at(input logic [11:0] known, input logic [12*7-1:0] words, input int w);
    window_t    next;
    logic [2:0] chain;
    logic [5:0] bytes [3];
    chain[0] = known[w];
    chain[1] = chain[0] & known[w+1];
    chain[2] = chain[1] & known[w+2];
    for (int i = 0; i < 3; i++) begin
      bytes[i] = chain[i] ? words[7*(w+i) +: 6] : 6'd0;
    end
    next.known        = chain;
    next.second_eop   = words[7*(w+1) + 6];
    next.first_bytes  = bytes[0];
    next.second_bytes = bytes[1];
    next.third_bytes  = bytes[2];
    return next;
  endfunction

  // Hold the core reset for one more cycle in the records and the fetch logic
  // The reset net spans the die, so the reader takes it into a flop of its own. The
  // writer's rows of the first cycle after the reset pass through the input flops and the
  // load decodes, which take no reset from this flop, so that none is lost.
  always_ff @(posedge clk) begin
    clear <= !rst_n;
  end

  // Register what the writer shows of its open cells, words and rows
  // The reader works on the writer's state of the cycle before, everywhere alike. The
  // writer's outputs leave its client multiplexers and cross the die, and the position
  // updates of all clients fan out from them, so they start the cycle from flops here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_word_valid <= 1'b0;
      seen_link_valid <= 1'b0;
    end else begin
      seen_word_valid <= word_valid;
      seen_link_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_open_cell        <= open_cell;
    seen_open_words       <= open_words;
    seen_word_client      <= word_client;
    seen_word_index       <= word_index;
    seen_word_eop         <= word_eop;
    seen_word_bytes       <= word_bytes;
    seen_link_client      <= link_client;
    seen_link_closed      <= link_closed;
    seen_link_closed_cell <= link_closed_cell;
    seen_link_row         <= link_row;
    seen_link_words       <= link_words;
  end

  // Copy the opened cell for the granted position
  // Every record compares the cell that the writer opens, so the granted position of
  // cycle 2 takes a copy of its own. The keep attribute holds the two apart.
  (* keep *)
  always_ff @(posedge clk) begin
    seen_link_opened_cell <= link_opened_cell;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    read_opened_cell <= link_opened_cell;
  end

  // Form the window at a position, with a fetched row that lands in this cycle
  // The rows from the writer leave the window as it is, because a closed open cell keeps
  // its words and the cell opened after it is not yet marked.
  function automatic window_t window_of(input position_t state, input logic [1:0] open,
                                        input logic [27:0] open_words_now, input logic returned);
    logic [3:0]      tail;
    logic            have_next;
    logic            have_after;
    logic [11:0]     known;
    logic [12*7-1:0] words;
    window_t         windows [4];
    tail        = tail_of(state);
    have_next   = state.have_next | (returned & tail[0]);
    have_after  = state.have_after | (returned & tail[1]);
    known[3:0]  = {4{have_next | open[0]}};
    known[7:4]  = {4{have_after | open[1]}};
    known[11:8] = 4'd0;
    if (returned & tail[0]) begin
      words[27:0] = fetched_row[35:8];
    end else begin
      words[27:0] = state.have_next ? state.cell_words : open_words_now;
    end
    if (returned & tail[1]) begin
      words[55:28] = fetched_row[35:8];
    end else begin
      words[55:28] = state.have_after ? state.next_words : open_words_now;
    end
    words[83:56] = open_words_now;
    for (int w = 0; w < 4; w++) begin
      windows[w] = window_at(known, words, w);
    end
    return windows[state.word];
  endfunction

  // Bring every client's position up to date
  // The result of a grant is written to the store one cycle after cycle 2, so the
  // position of that client is taken from the result register until then.
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      cell_open[c]   = open_flags[c][0];
      next_open[c]   = open_flags[c][1];
      after_open[c]  = open_flags[c][2];
      beyond_open[c] = open_flags[c][3];
      stored_loaded[c] = apply_loads(store[c], seen_link_opened_cell, linked[c], returned[c], open_flags[c]);
      client_window[c] = window_of(store[c], open_flags[c][1:0], seen_open_words[28*c +: 28], returned[c]);
      stored_flags[c]  = flags_after(store[c], open_flags[c], linked[c], returned[c], return_open);
      if (pending_hit[c]) begin
        base[c]       = last_position;
        base_flags[c] = last_flags;
        loaded[c]     = pending_loaded;
        next_flags[c] = pending_flags;
      end else begin
        base[c]       = store[c];
        base_flags[c] = open_flags[c];
        loaded[c]     = stored_loaded[c];
        next_flags[c] = stored_flags[c];
      end
    end
  end

  // Compare the fetched next cell with the open cell of its client
  always_comb begin
    return_open_cell = 8'd0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      return_open_cell = return_open_cell | ({8{returned[c]}} & seen_open_cell[8*c +: 8]);
    end
  end

  assign return_open      = fetched_row[7:0] == return_open_cell;

  // Bring the result waiting for write-back up to date, once for its client
  assign pending_loaded = apply_loads(last_position, seen_link_opened_cell, pending_linked, pending_returned, last_flags);
  always_comb begin
    pending_open_words = 28'd0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      pending_open_words = pending_open_words | ({28{pending_hit[c]}} & seen_open_words[28*c +: 28]);
    end
  end

  assign pending_window = window_of(last_position, last_flags[1:0], pending_open_words, pending_returned);
  assign pending_flags  = flags_after(last_position, last_flags, pending_linked, pending_returned, return_open);

  // Decode the read register and the write-back a cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!rst_n) begin
        read_hit[c]    <= 1'b0;
        pending_hit[c] <= 1'b0;
      end else begin
        read_hit[c]    <= grant_valid & record_hit[3][c];
        pending_hit[c] <= read_hit[c];
      end
    end
  end

  // Split the one-hot copies of the grant register
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      record_hit[k] = record_select[N_CLIENTS*k +: N_CLIENTS];
    end
  end

  // Look up the granted client in cycle 1
  // Every client's position is brought up to date for its own record anyway, with the
  // result waiting for write-back in place of the record, so the lookup only selects one.
  // Copies 0 and 1 of the grant select the two halves of the position, copy 2 the marks
  // and the window, and copy 3 the writer's open cell.
  always_comb begin
    logic [$bits(position_t)-1:0] position_bits;
    position_bits     = '0;
    lookup_open_flags = 4'd0;
    lookup_window     = '0;
    lookup_open_cell  = 8'd0;
    lookup_open_words = 28'd0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      position_bits[$bits(position_t)/2-1:0] = position_bits[$bits(position_t)/2-1:0]
                                             | ({($bits(position_t)/2){record_hit[0][c]}}
                                                & loaded[c][$bits(position_t)/2-1:0]);
      position_bits[$bits(position_t)-1:$bits(position_t)/2] = position_bits[$bits(position_t)-1:$bits(position_t)/2]
                                                             | ({($bits(position_t)-$bits(position_t)/2){record_hit[1][c]}}
                                                                & loaded[c][$bits(position_t)-1:$bits(position_t)/2]);
      lookup_open_flags = lookup_open_flags | ({4{record_hit[2][c]}} & next_flags[c]);
      lookup_window     = lookup_window | ({$bits(window_t){record_hit[2][c]}} & client_window[c]);
      lookup_open_cell  = lookup_open_cell | ({8{record_hit[3][c]}} & seen_open_cell[8*c +: 8]);
      lookup_open_words = lookup_open_words | ({28{record_hit[3][c]}} & seen_open_words[28*c +: 28]);
    end
    lookup = position_t'(position_bits);

    // Take the window of the result waiting for write-back
    forward = (record_hit[2] & pending_hit) != '0;
    if (forward) begin
      lookup_window = pending_window;
    end
  end

  // Bring the open cell up to date with the word the writer takes in this cycle
  always_comb begin
    ahead_open_cell  = lookup_open_cell;
    ahead_open_words = lookup_open_words;
    if (seen_word_valid & (seen_word_client == grant_client)) begin
      if (seen_word_index == 2'd0) begin
        ahead_open_cell  = seen_link_opened_cell;
        ahead_open_words = {{3{7'd32}}, seen_word_eop, seen_word_bytes};
      end else begin
        // Decode the index rather than write a variable part-select. Yosys writes that
        // part-select back as a select with a negative base, which Verilator reads from bit 0.
        for (int k = 0; k < 4; k++) begin
          if (seen_word_index == 2'(k)) begin
            ahead_open_words[7*k +: 7] = {seen_word_eop, seen_word_bytes};
          end
        end
      end
    end
  end

  // Load the record, or the result when the same client is granted again
  // The lookup misses the result of the grant in cycle 2, which is taken straight into
  // the record, so that cycle 2 starts from a register without a multiplexer.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      same_next[k] = grant_valid & ((record_hit[k] & read_hit) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (same_next[0]) begin
      record_position[$bits(position_t)/2-1:0] <= result[$bits(position_t)/2-1:0];
    end else if (grant_valid) begin
      record_position[$bits(position_t)/2-1:0] <= lookup[$bits(position_t)/2-1:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (same_next[1]) begin
      record_position[$bits(position_t)-1:$bits(position_t)/2] <= result[$bits(position_t)-1:$bits(position_t)/2];
    end else if (grant_valid) begin
      record_position[$bits(position_t)-1:$bits(position_t)/2] <= lookup[$bits(position_t)-1:$bits(position_t)/2];
    end
  end

  // Copy the byte offset for the reach of each part of the new position and each read
  // The offset starts every compare with the reach, so each copy of the byte count is
  // added to its own copy of the offset.
  for (genvar k = 0; k < 4; k++) begin : g_offset
    logic [5:0] offset_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (same_next[1]) begin
        offset_copy <= result.offset;
      end else if (grant_valid) begin
        offset_copy <= lookup.offset;
      end
    end

    assign offset_copies[6*k +: 6] = offset_copy;
  end

  // Add up the word ends of the window a cycle ahead of the compares with the reach
  assign lookup_ends = ends_of(lookup_window);

  always_ff @(posedge clk) begin
    if (same_next[2]) begin
      record_window <= moved_window;
      record_ends   <= moved_ends;
      record_flags  <= result_flags;
    end else if (grant_valid) begin
      record_window <= lookup_window;
      record_ends   <= lookup_ends;
      record_flags  <= lookup_open_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      record_open_cell  <= ahead_open_cell;
      record_open_words <= ahead_open_words;
    end
  end

  assign current = record_position;
  assign window  = record_window;

  assign grant = read_valid & current.started & (read_client < CLIENT_BITS'(N_CLIENTS));

  // Gather the words of the current, next and following cell, with this cycle's row loads
  assign current_link_match   = tail_of(current) & record_flags;
  assign current_return_match = tail_of(current);
  assign staying              = place_loads(current, read_opened_cell, read_linked, read_returned, current_link_match, current_return_match);

  // Leave out the writer's rows for the windows
  // A row that closes the open cell brings the words already taken from the open cell, and
  // the cell opened after it is not yet marked, so the windows do not wait for the match.
  assign window_state = place_loads(current, read_opened_cell, read_linked, read_returned, 4'd0, current_return_match);

  // Take the open-cell marks of the position from the record
  // They hold for the open cell of this cycle, which is the record's open cell. Only a
  // cell added by this cycle's loads is compared here.
  assign current_flags = record_flags[2:0];

  always_comb begin
    staying_marks = current_flags;
    if (read_linked & !current.started) begin
      staying_marks = {2'b00, read_opened_cell == record_open_cell};
    end
    if (read_returned) begin
      if (current_return_match[0]) begin
        staying_marks[1] = fetched_row[7:0] == record_open_cell;
      end else if (current_return_match[1]) begin
        staying_marks[2] = fetched_row[7:0] == record_open_cell;
      end
    end
  end

  always_comb begin
    source_known[3:0]   = {4{window_state.have_next | staying_marks[0]}};
    source_known[7:4]   = {4{window_state.have_after | staying_marks[1]}};
    source_known[11:8]  = {4{window_state.have_beyond | staying_marks[2]}};
    source_words[27:0]  = window_state.have_next ? window_state.cell_words : record_open_words;
    source_words[55:28] = window_state.have_after ? window_state.next_words : record_open_words;
    source_words[83:56] = window_state.have_beyond ? window_state.after_words : record_open_words;
  end

  // Form the window of every position the grant can move to
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      candidate[w] = window_at(source_known, source_words, w);
    end
    park_offset = source_known[3] ? source_words[21 +: 6] : 6'd0;
    for (int a = 0; a < 4; a++) begin
      logic [2:0] target;
      target            = {1'b0, current.word} + 3'(a);
      relative_cross[a] = target[2];
      if (target[2] & !current.have_next) begin
        relative[a] = candidate[3];
      end else begin
        relative[a] = candidate[target];
      end
    end
  end

  // Compare the reach of the grant with the word ends
  assign reach       = {1'b0, current.offset} + {1'b0, read_bytes_copies[5:0]};
  assign first_end   = {1'b0, window.first_bytes};
  assign second_end  = record_ends[6:0];
  assign third_end   = record_ends[13:7];
  assign third       = window.known[1] & window.second_eop & (reach > second_end);
  assign first_bytes = (window.first_bytes > current.offset) ? window.first_bytes - current.offset : 6'd0;
  assign over_second = reach > second_end;
  assign over_third  = reach > third_end;

  // Code the bytes taken for cycle 3: none, all n, up to the second or third word end
  always_comb begin
    if (!grant | !window.known[0]) begin
      limit = 2'd0;
    end else if (third) begin
      limit = over_third ? 2'd3 : 2'd1;
    end else begin
      limit = over_second ? 2'd2 : 2'd1;
    end
  end

  // Move past the bytes taken and past void words in the window
  always_comb begin
    if (!window.known[0]) begin
      advance    = 4'b0001;
      new_offset = current.offset;
    end else if (reach < first_end) begin
      advance    = 4'b0001;
      new_offset = reach[5:0];
    end else if (!window.known[1]) begin
      advance    = 4'b0010;
      new_offset = 6'd0;
    end else if (reach < second_end) begin
      advance    = 4'b0010;
      new_offset = 6'(reach - first_end);
    end else if (!third | !window.known[2]) begin
      advance    = 4'b0100;
      new_offset = 6'd0;
    end else if (reach < third_end) begin
      advance    = 4'b0100;
      new_offset = 6'(reach - second_end);
    end else begin
      advance    = 4'b1000;
      new_offset = 6'd0;
    end
  end

  // Decide the move to the next cell once for each part of the new position
  // Each part of the position takes its select from its own copy of the byte count, so
  // that the select of the whole position does not come from one net across the reader.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      moving_part[k] = crosses(current, offset_copies[6*k +: 6], window, record_ends, read_bytes_copies[6*k +: 6]) & current.have_next & current.started;
    end
  end

  // Select the new position and its window
  always_comb begin
    crossing     = (advance & relative_cross) != 4'd0;
    moving       = crossing & current.have_next;
    moved_window = '0;
    moved_ends   = 14'd0;
    for (int a = 0; a < 4; a++) begin
      if (advance[a]) begin
        moved_window = relative[a];
        moved_ends   = ends_of(relative[a]);
      end
    end
    shifted = current;
    shifted.head_cell   = current.next_cell;
    shifted.have_next   = current.have_after;
    shifted.next_cell   = current.after_cell;
    shifted.cell_words  = current.next_words;
    shifted.have_after  = current.have_beyond;
    shifted.after_cell  = current.beyond_cell;
    shifted.next_words  = current.after_words;
    shifted.have_beyond = current.have_far;
    shifted.beyond_cell = current.far_cell;
    shifted.after_words = current.beyond_words;
    shifted.have_far    = 1'b0;

    // Apply this cycle's row loads to both outcomes ahead of the grant decision
    shifted_start = shifted;
    shifted       = apply_loads(shifted_start, read_opened_cell, read_linked, read_returned, shifted_open);
    for (int b = 0; b < $bits(position_t); b++) begin
      result[b] = moving_part[b * 4 / $bits(position_t)] ? shifted[b] : staying[b];
    end

    if (!current.started) begin
      result.word   = staying.word;
      result.offset = staying.offset;
    end else if (crossing & !current.have_next) begin
      // Park at the end of word 3 until the next cell exists
      result.word   = 2'd3;
      result.offset = park_offset;
    end else begin
      result.word   = current.word + 2'(advance[1]) + 2'(advance[2]) * 2'd2 + 2'(advance[3]) * 2'd3;
      result.offset = new_offset;
    end
  end

  // Mark the open cell among the cells after the head
  assign shifted_open = {current.have_far & (current.far_cell == record_open_cell), record_flags[3:1]};

  // Keep the result until it is written to the store
  assign result_flags = moving ? shifted_flags : staying_flags;

  always_ff @(posedge clk) begin
    last_position <= result;
    last_flags    <= result_flags;
  end

  // Read the pairs that hold the needed bytes
  // The writer takes three more copies of the reads, each from its own copy of the byte
  // count, because the reads select every pick of the write staging late in the cycle.
  assign pair_read = reads_of(current, offset_copies[5:0], window, record_ends, read_bytes_copies[5:0], read_client[1:0], grant);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pair_read_copies[4*k +: 4] = reads_of(current, offset_copies[6*(k + 1) +: 6], window, record_ends, read_bytes_copies[6*(k + 1) +: 6], read_client[1:0], grant);
    end
  end

  always_comb begin
    pair_address = {4{current.head_cell}};
    for (int i = 0; i < 3; i++) begin
      logic       in_next;
      logic [1:0] pair;
      in_next  = ({1'b0, current.word} + 3'(i)) > 3'd3;
      pair     = current.word + read_client[1:0] + 2'(i);

      // Decode the pair for the address, as for the open-cell words above
      for (int p = 0; p < 4; p++) begin
        if (pair == 2'(p)) begin
          pair_address[8*p +: 8] = in_next ? current.next_cell : current.head_cell;
        end
      end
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
    window_pair   <= current.word + read_client[1:0];
    window_offset <= current.offset[4:0];
    window_first  <= first_bytes;
    window_second <= 7'(second_end - {1'b0, current.offset});
    window_third  <= 6'(third_end - {1'b0, current.offset});
    window_limit  <= limit;
  end

  // Free the cell that the position has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= grant & moving;
    end
  end

  always_ff @(posedge clk) begin
    release_client <= read_client;
    release_cell   <= current.head_cell;
  end

  // Keep the open-cell marks of every position in flops
  // The marks hold for the open cell of the next cycle, so the fetch pick reads them from
  // a flop. The granted client marks both outcomes of its grant.
  assign staying_flags = flags_after(current, record_flags, read_linked, read_returned, return_open);
  assign shifted_flags = flags_after(shifted_start, shifted_open, read_linked, read_returned, return_open);

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (clear) begin
        open_flags[c] <= 4'd0;
      end else begin
        open_flags[c] <= next_flags[c];
      end
    end
  end

  // Update every client's position and rows
  // Only the valid flags take the reset, so the rows need no reset multiplexer.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      position_t next;
      next = loaded[c];
      if (clear) begin
        next.started     = 1'b0;
        next.have_next   = 1'b0;
        next.have_after  = 1'b0;
        next.have_beyond = 1'b0;
        next.have_far    = 1'b0;
      end
      store[c] <= next;
    end
  end

  // Mark fetches in flight
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (clear) begin
        fetch_busy[c] <= 1'b0;
      end else if (fetch_start & (fetch_client == CLIENT_BITS'(c))) begin
        fetch_busy[c] <= 1'b1;
      end else if (returned[c]) begin
        fetch_busy[c] <= 1'b0;
      end
    end
  end

  // Ask for the first missing row of each client, never for the open cell
  // The target is chosen from the row flags alone and the open cell only blocks the ask,
  // to keep the open-cell compare out of the target multiplexer. The asks are registered
  // before the pick, while the target is read from the record then, since the last cell
  // stays the same. A record that waits for the result of a grant holds the rows of the
  // result, so it asks for the same last cell. A client whose row returns is not asked
  // for in that cycle, because its record does not yet show the row.
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      fetch_need[c][0] = store[c].started & !store[c].have_next & !cell_open[c];
      fetch_need[c][1] = store[c].have_next & !store[c].have_after & !next_open[c];
      fetch_need[c][2] = store[c].have_after & !store[c].have_beyond & !after_open[c];
      fetch_need[c][3] = store[c].have_beyond & !store[c].have_far & !beyond_open[c];
      if (!store[c].have_next) begin
        fetch_target[8*c +: 8] = store[c].head_cell;
      end else if (!store[c].have_after) begin
        fetch_target[8*c +: 8] = store[c].next_cell;
      end else if (!store[c].have_beyond) begin
        fetch_target[8*c +: 8] = store[c].after_cell;
      end else begin
        fetch_target[8*c +: 8] = store[c].beyond_cell;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (clear) begin
        asked[c] <= 1'b0;
      end else begin
        asked[c] <= (fetch_need[c] != 4'd0) & !fetch_busy[c] & !returned[c];
      end
    end
  end

  // Mark the clients with a grant in cycle 2, 3 or 4
  // A client granted on consecutive cycles stays marked through the two cycles after its
  // word 7, so its fetches keep their priority.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (clear) begin
        recent_hit[c] <= 1'b0;
      end else begin
        recent_hit[c] <= pending_hit[c];
      end
    end
  end

  assign hot = read_hit | pending_hit | recent_hit;

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      fetch_want[c]  = asked[c] & !fetch_busy[c];
      fetch_upper[c] = fetch_want[c] & (CLIENT_INDEX'(c) > fetch_last);
      fetch_hot[c]   = fetch_want[c] & hot[c];
    end
  end

  // Pick a client round robin after the last fetch, or a marked client first
  // Each search carries the target cell up its tree, so the cell is ready with the pick.
  ofs_first_value #(
    .WIDTH      (N_CLIENTS),
    .VALUE_BITS (8)
  ) u_fetch_search (
    .bits   (fetch_want),
    .values (fetch_target),
    .found  (fetch_found),
    .index  (fetch_any_index),
    .value  (fetch_any_cell)
  );

  ofs_first_value #(
    .WIDTH      (N_CLIENTS),
    .VALUE_BITS (8)
  ) u_fetch_upper_search (
    .bits   (fetch_upper),
    .values (fetch_target),
    .found  (fetch_upper_found),
    .index  (fetch_upper_index),
    .value  (fetch_upper_cell)
  );

  ofs_first_value #(
    .WIDTH      (N_CLIENTS),
    .VALUE_BITS (8)
  ) u_fetch_hot_search (
    .bits   (fetch_hot),
    .values (fetch_target),
    .found  (hot_found),
    .index  (hot_index),
    .value  (hot_cell)
  );

  // Share the link port between the fetches and the writer's rows
  // The fetches of marked clients go ahead of the rows, which wait in the queue, and the
  // rows go ahead of the other fetches. A full queue writes first, so that no row is lost.
  assign queue_full = queue_count == QUEUE_COUNT'(QUEUE_DEPTH);

  always_comb begin
    write_start = 1'b0;
    chain_start = 1'b0;
    pick_start  = 1'b0;
    fetch_index = fetch_upper_found ? fetch_upper_index : fetch_any_index;
    fetch_cell  = fetch_upper_found ? fetch_upper_cell : fetch_any_cell;
    if (queue_full) begin
      write_start = 1'b1;
    end else if (chain_valid & chain_hot) begin
      chain_start = 1'b1;
    end else if (hot_found) begin
      pick_start  = 1'b1;
      fetch_index = hot_index;
      fetch_cell  = hot_cell;
    end else if (queue_count != '0) begin
      write_start = 1'b1;
    end else if (chain_valid) begin
      chain_start = 1'b1;
    end else begin
      pick_start  = fetch_found;
    end
    fetch_client = CLIENT_BITS'(fetch_index);
    if (chain_start) begin
      fetch_client = chain_client;
      fetch_cell   = chain_cell;
    end
  end

  assign fetch_start = chain_start | pick_start;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_last <= '0;
    end else if (pick_start) begin
      fetch_last <= fetch_index;
    end
  end

  // Decode the fetched row
  always_comb begin
    landed_row[7:0] = raw_row[7:0];
    for (int k = 0; k < 4; k++) begin
      logic       eop;
      logic [4:0] empty;
      eop   = raw_row[8 + 6*k + 5];
      empty = raw_row[8 + 6*k +: 5];
      if (eop) begin
        landed_row[8 + 7*k +: 7] = {1'b1, 6'd32 - {1'b0, empty}};
      end else if (empty == 5'd31) begin
        landed_row[8 + 7*k +: 7] = 7'd0;
      end else begin
        landed_row[8 + 7*k +: 7] = 7'd32;
      end
    end
  end

  // Queue the writer's rows a cycle after it shows them
  // A row replaces the queued row of its cell, which is left from the cell's last use, so
  // a fetch finds at most one row of its cell in the queue.
  assign row_valid = seen_link_valid & seen_link_closed;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_update[i] = row_valid & queue_valid[i] & (queue_cell[i] == seen_link_closed_cell)
                        & !(write_start & (queue_head == QUEUE_INDEX'(i)));
    end
    queue_push = row_valid & (queue_update == '0);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push & (queue_tail == QUEUE_INDEX'(i))) begin
          queue_valid[i] <= 1'b1;
        end else if (write_start & (queue_head == QUEUE_INDEX'(i))) begin
          queue_valid[i] <= 1'b0;
        end
      end
      if (write_start) begin
        queue_head <= (queue_head == QUEUE_INDEX'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == QUEUE_INDEX'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT'(queue_push) - QUEUE_COUNT'(write_start);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((queue_push & (queue_tail == QUEUE_INDEX'(i))) | queue_update[i]) begin
        queue_cell[i] <= seen_link_closed_cell;
        queue_row[i]  <= seen_link_row;
      end
    end
  end

  // Register the link port
  always_ff @(posedge clk) begin
    if (clear) begin
      link_select <= 1'b0;
      link_write  <= 1'b0;
    end else begin
      link_select <= write_start | fetch_start;
      link_write  <= write_start;
    end
  end

  // Decode the head of the queue rather than index it, as for the open-cell words above
  always_comb begin
    queue_head_cell = 8'd0;
    queue_head_row  = 32'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_head == QUEUE_INDEX'(i)) begin
        queue_head_cell = queue_cell[i];
        queue_head_row  = queue_row[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      link_address <= queue_head_cell;
    end else begin
      link_address <= fetch_cell;
    end
    link_write_data <= queue_head_row;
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
  // The row is registered as it leaves the link memory, so that the macro's output delay
  // does not lead the loads into all records.
  always_ff @(posedge clk) begin
    if (clear) begin
      flight_valid <= 1'b0;
      landed_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      flight_valid <= fetch_start;
      landed_valid <= flight_valid;
      return_valid <= landed_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight_client <= fetch_client;
    flight_cell   <= fetch_cell;
    landed_client <= flight_client;
    landed_cell   <= flight_cell;
    return_client <= landed_client;
    return_cell   <= landed_cell;
  end

  // Take a queued row of the fetched cell in place of the memory's
  // The memory read sees every row written before the pick, and the rows written later
  // are still in the queue in the cycle after it.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_forward[i] = queue_valid[i] & (queue_cell[i] == flight_cell);
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] row;
    row = 32'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      row = row | ({32{queue_forward[i]}} & queue_row[i]);
    end
    forward_hit <= flight_valid & (queue_forward != '0);
    forward_row <= row;
  end

  assign raw_row = forward_hit ? forward_row : link_read_data;

  always_ff @(posedge clk) begin
    if (landed_valid) begin
      fetched_row <= landed_row;
    end
  end

  // Look up the room and the open cell of the fetching client
  // A record without its third row still misses a row once the fetched one lands, because
  // grants only move its rows down. The next cell of a closed cell is either the open
  // cell or closed itself.
  always_comb begin
    flight_room      = 1'b0;
    flight_open_cell = 8'd0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (flight_client == CLIENT_BITS'(c)) begin
        flight_room      = !store[c].have_beyond;
        flight_open_cell = seen_open_cell[8*c +: 8];
      end
    end
  end

  always_comb begin
    landed_hot = 1'b0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      landed_hot = landed_hot | (hot[c] & (landed_client == CLIENT_BITS'(c)));
    end
  end

  always_ff @(posedge clk) begin
    landed_room      <= flight_room;
    landed_open_cell <= flight_open_cell;
  end

  // Fetch the next cell of the landed row three cycles after the pick of the row
  // The record takes the row in the next cycle, which makes that cell its last one.
  always_ff @(posedge clk) begin
    if (clear) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= landed_valid & landed_room & (raw_row[7:0] != landed_open_cell);
    end
  end

  always_ff @(posedge clk) begin
    chain_hot    <= landed_hot;
    chain_client <= landed_client;
    chain_cell   <= raw_row[7:0];
  end

  // Decode the returning client a cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (clear) begin
        returned[c] <= 1'b0;
      end else begin
        returned[c] <= landed_valid & (landed_client == CLIENT_BITS'(c));
      end
    end
  end

  // Decode the clients of next cycle's loads from the writer's and the memory's outputs
  // The granted client of cycle 1 is the client of cycle 2, and the client read in cycle 2
  // is the one waiting for write-back in the cycle after.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      linked[c] <= link_valid & (link_client == CLIENT_BITS'(c));
    end
  end

  always_ff @(posedge clk) begin
    read_linked    <= link_valid & (link_client == grant_client);
    pending_linked <= link_valid & (link_client == read_client);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_returned    <= 1'b0;
      pending_returned <= 1'b0;
    end else begin
      read_returned    <= landed_valid & (landed_client == grant_client);
      pending_returned <= landed_valid & (landed_client == read_client);
    end
  end

  // Return the bytes that a grant could not take two cycles later, off the grant path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_granted <= 1'b0;
    end else begin
      window_granted <= grant;
    end
  end

  always_comb begin
    case (window_limit)
      2'd0:    window_taken = 6'd0;
      2'd1:    window_taken = window_bytes;
      2'd2:    window_taken = window_second[5:0];
      default: window_taken = window_third;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_valid <= 1'b0;
    end else begin
      short_valid <= window_granted & (window_taken != window_bytes);
    end
  end

  always_ff @(posedge clk) begin
    short_client <= window_client;
    short_bytes  <= window_bytes - window_taken;
  end

  // Gather the written and returned bytes of each client
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic [5:0] added;
      logic [5:0] returned;
      added    = 6'd0;
      returned = 6'd0;
      for (int p = 0; p < 4; p++) begin
        if (written_valid[p] & (written_client[6*p +: 6] == CLIENT_BITS'(c))) begin
          added = written_bytes[6*p +: 6];
        end
      end
      if (short_valid & (short_client == CLIENT_BITS'(c))) begin
        returned = short_bytes;
      end
      if (!rst_n) begin
        fill_added[c] <= 7'd0;
      end else begin
        fill_added[c] <= {1'b0, added} + {1'b0, returned};
      end
    end
  end

  // Add those bytes a cycle late and remove the granted bytes in cycle 2
  // A removal may never wait, because the mapper reads the fill for Cm in the next cycle.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic [5:0] removed;
      removed = (read_hit[c] & store[c].started) ? read_bytes : 6'd0;
      if (!rst_n) begin
        fill[c] <= 16'd0;
      end else begin
        fill[c] <= fill[c] + {9'd0, fill_added[c]} - {10'd0, removed};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_fill[16*c +: 16] = fill[c];
    end
  end

  // Check the open-cell marks of the granted position
  assert property (@(posedge clk) disable iff (!rst_n)
    !grant | ({1'b0, staying_marks} == flags_of({1'b0, staying.have_after, staying.have_next, staying.started},
                                                {8'd0, staying.after_cell, staying.next_cell, staying.head_cell},
                                                record_open_cell)));

  // Check the kept word ends against the window
  assert property (@(posedge clk) disable iff (!rst_n) !grant | (record_ends == ends_of(record_window)));
  assert property (@(posedge clk) disable iff (!rst_n) !grant | (offset_copies == {4{current.offset}}));

  // Check the load marks against the cell compares
  assert property (@(posedge clk) disable iff (!rst_n)
    !(seen_link_valid & seen_link_closed & (seen_link_client < CLIENT_BITS'(N_CLIENTS)))
    | ((tail_of(base[seen_link_client[CLIENT_INDEX-1:0]]) & base_flags[seen_link_client[CLIENT_INDEX-1:0]])
       == match_of(base[seen_link_client[CLIENT_INDEX-1:0]], seen_link_closed_cell)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(return_valid & (return_client < CLIENT_BITS'(N_CLIENTS)))
    | (tail_of(base[return_client[CLIENT_INDEX-1:0]]) == match_of(base[return_client[CLIENT_INDEX-1:0]], return_cell)));

  // Check that a record waiting for the result has started exactly when the result has
  for (genvar c = 0; c < N_CLIENTS; c++) begin : g_started_check
    assert property (@(posedge clk) disable iff (!rst_n)
      store[c].started == base[c].started);
  end

  // Check that no row of a fetched cell reaches the queue after the read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(flight_valid & row_valid & (seen_link_closed_cell == flight_cell)));

  // Check the kept compares against the cells
  for (genvar c = 0; c < N_CLIENTS; c++) begin : g_open_check
    assert property (@(posedge clk) disable iff (!rst_n)
      open_flags[c] == flags_of({store[c].have_beyond, store[c].have_after, store[c].have_next, store[c].started},
                                {store[c].beyond_cell, store[c].after_cell, store[c].next_cell, store[c].head_cell},
                                seen_open_cell[8*c +: 8]));
  end

endmodule
