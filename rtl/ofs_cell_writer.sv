// Cell writer and credit return
module ofs_cell_writer #(
  parameter int N_CLIENTS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      init_done,
  input  logic [N_CLIENTS*8-1:0]    cfg_quota,
  input  logic [N_CLIENTS*16-1:0]   client_accepted,
  input  logic                      check_valid,
  input  logic [N_CLIENTS-1:0]      check_select,
  input  logic [5:0]                check_client,
  input  logic [1:0]                check_index,
  input  logic                      word_valid,
  input  logic [5:0]                word_client,
  input  logic                      word_eop,
  input  logic [5:0]                word_bytes,
  input  logic [255:0]              word_data,
  input  logic [3:0]                pair_read,
  input  logic [3*4-1:0]            pair_read_copies,
  input  logic                      release_valid,
  input  logic [5:0]                release_client,
  input  logic [7:0]                release_cell,
  output logic                      cell_available,
  output logic [N_CLIENTS*8-1:0]    client_credits,
  output logic [N_CLIENTS-1:0]      credit_empty,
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
  localparam int STAGE_SLOTS  = 22;
  localparam int SLOT_BITS    = $clog2(STAGE_SLOTS);
  localparam int STAGE_MARK   = STAGE_SLOTS - 2;
  localparam int DATA_COPIES  = 8;
  localparam int STAGING_RESET = 0;
  localparam int FREE_RESET    = 1;
  localparam int RETURN_RESET  = 2;
  localparam int OPEN_RESET    = 3;
  localparam int ACCOUNT_RESET = OPEN_RESET + (N_CLIENTS + 7) / 8;
  localparam int RESET_COPIES  = ACCOUNT_RESET + (N_CLIENTS + 11) / 12;
  localparam int COPY_BITS    = 256 / DATA_COPIES;
  localparam int POSITION_BITS = 11;
  localparam int LANE_CLIENTS  = N_CLIENTS / 4;
  localparam int LANE_BITS     = $clog2(LANE_CLIENTS);

  logic [RESET_COPIES-1:0] reset_n;

  // Per-client state
  logic [7:0]             cells_held [N_CLIENTS];
  logic [7:0]             credits [N_CLIENTS];
  logic                   deficit [N_CLIENTS];
  logic [7:0]             current_cell [N_CLIENTS];
  logic [27:0]            current_words [N_CLIENTS];
  logic                   current_valid [N_CLIENTS];

  // Staging slots, one pool for the four pairs
  logic [STAGE_SLOTS-1:0] slot_valid;
  logic [STAGE_SLOTS-1:0] slot_older [STAGE_SLOTS];
  logic [1:0]             slot_pair [STAGE_SLOTS];
  logic [5:0]             slot_client [STAGE_SLOTS];
  logic [7:0]             slot_cell [STAGE_SLOTS];
  logic [POSITION_BITS-1:0] slot_start [STAGE_SLOTS];
  logic [255:0]           slot_data [STAGE_SLOTS];
  logic [SLOT_BITS:0]     stage_level;
  logic [SLOT_BITS:0]     stage_now;
  logic [2:0]             written_count;

  // Arriving word, registered from the ingress check
  logic [N_CLIENTS-1:0]   word_hit;
  logic [3:0]             word_field;
  logic                   opening;
  logic [5:0]             arriving_client;
  logic [1:0]             arriving_pair;
  logic                   arriving_valid;
  logic [POSITION_BITS-1:0] arriving_start;
  logic [STAGE_SLOTS-1:0] push_slot;
  logic [STAGE_SLOTS-1:0] push_enable;

  logic [255:0]           free_map;
  logic [8:0]             free_count;
  logic [8:0]             free_count_next;
  logic                   free_valid_next;
  logic [7:0]             free_cell;
  logic                   free_cell_valid;
  logic [255:0]           free_candidates;
  logic [15:0]            search_one;
  logic [15:0]            search_two;
  logic [3:0]             search_first [16];
  logic [3:0]             search_second [16];
  logic [15:0]            group_one;
  logic [15:0]            group_two;
  logic [3:0]             group_first [16];
  logic [3:0]             group_second [16];
  logic [15:0]            group_usable;
  logic [3:0]             group_choice [16];
  logic [15:0]            offer_group;
  logic [15:0]            offer_low;
  logic [15:0]            offer_hit;
  logic [15:0]            offer_hit_next;
  logic                   pick_found;
  logic [3:0]             free_pick;
  logic [3:0]             pick_group;
  logic                   take_cell;
  logic                   reload;
  logic                   recent_valid;
  logic [7:0]             recent_cell;

  logic [7:0]             push_cell;
  logic [7:0]             checked_cell;
  logic [7:0]             arriving_cell;
  logic [27:0]            client_words;
  logic [23:0]            client_flags;
  logic                   client_current;

  logic [3:0]             push_here;
  logic [STAGE_SLOTS-1:0] free_now;
  logic [STAGE_SLOTS-1:0] push_low;
  logic [STAGE_SLOTS-1:0] push_fallback;
  logic [STAGE_SLOTS-1:0] push_next;
  logic                   same_client;

  logic [STAGE_SLOTS-1:0] chosen [4];
  logic [STAGE_SLOTS-1:0] data_select [DATA_COPIES][4];
  logic [3:0]             request;
  logic [STAGE_SLOTS-1:0] in_pair [4];
  logic [STAGE_SLOTS-1:0] second [4];
  logic [4*STAGE_SLOTS-1:0] chosen_write;
  logic [2:0]             case_take [4][2];
  logic [2:0]             take [4];
  logic [2:0]             take_far [4];
  logic [STAGE_SLOTS-1:0] chosen_far [4];
  logic                   push_any;
  logic                   fallback_any;
  logic [STAGE_SLOTS-1:0] push_load;
  logic [STAGE_SLOTS-1:0] load_slot;
  logic                   load_valid;
  logic [4*STAGE_SLOTS-1:0] chosen_flops;
  logic [3:0]             have_second;
  logic [1:0]             case_request [4];
  logic [STAGE_SLOTS-1:0] chosen_next [4];
  logic [3:0]             request_next;
  logic [STAGE_SLOTS-1:0] written_slots;
  logic [3:0]             pop;
  logic [5:0]             pop_client [4];
  logic [2:0]             pop_count;
  logic [4:0]             level_hold;
  logic [4:0]             level_near;
  logic                   hold_left;
  logic                   near_left;

  // Queued position of every client
  logic [3:0]             event_valid;
  logic [5:0]             event_client [4];
  logic                   oldest_staged [4];
  logic [POSITION_BITS-1:0] oldest_position [4];
  logic [3:0]             lane_valid;
  logic [5:0]             lane_client [4];
  logic                   lane_staged [4];
  logic [POSITION_BITS-1:0] lane_position [4];
  logic [POSITION_BITS-1:0] position_next [N_CLIENTS];
  logic [POSITION_BITS-1:0] owed [N_CLIENTS];
  logic [POSITION_BITS-1:0] owed_ahead [N_CLIENTS];
  logic [POSITION_BITS-1:0] queued_position [N_CLIENTS];
  logic [POSITION_BITS-1:0] reported_position [N_CLIENTS];
  logic [N_CLIENTS-1:0]   report_ready;
  logic [5:0]             owed_bytes [N_CLIENTS];
  logic [N_CLIENTS-1:0]   picked;
  logic [3:0]             lane_found;
  logic [5:0]             lane_pick [4];
  logic [5:0]             lane_bytes [4];

  logic [N_CLIENTS-1:0]   return_candidates;
  logic [N_CLIENTS-1:0]   return_upper;
  logic                   return_found;
  logic                   return_upper_found;
  logic [CLIENT_INDEX-1:0] return_any_index;
  logic [CLIENT_INDEX-1:0] return_upper_index;
  logic [5:0]             return_client;
  logic                   credit_previous_valid;
  logic [N_CLIENTS-1:0]   opened;
  logic [N_CLIENTS-1:0]   freed;
  logic [5:0]             credit_previous_client;
  logic                   return_taken;
  logic [8:0]             claims;
  logic [8:0]             claims_next;
  logic                   claim_room;
  logic                   check_opening;

  // Retime the core reset for the writer
  // The core reset reaches every flop of the core through long buffer chains, so the
  // writer takes it through registers of its own and leaves reset a cycle later. Each
  // copy resets one group of flops, and the keep attribute stops synthesis from merging
  // the copies. The port registers of the ingress stay on the core reset.
  for (genvar r = 0; r < RESET_COPIES; r++) begin : g_reset
    logic copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_n <= rst_n;
    end

    assign reset_n[r] = copy_n;
  end

  // Count up or down by one through a single adder
  function automatic logic [7:0] step(input logic [7:0] value, input logic up, input logic down);
    return value + {{7{down & !up}}, up ^ down};
  endfunction

  // Register the arriving word's client, decoded, from the ingress check
  // These copies feed only the writer, so the client and valid registers that the
  // reader also loads are not spread across the die to every record here.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      word_hit       <= '0;
      opening        <= 1'b0;
      arriving_valid <= 1'b0;
    end else begin
      word_hit       <= check_select;
      opening        <= check_valid & (check_index == 2'd0);
      arriving_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      word_field[k] <= check_index == 2'(k);
    end
  end

  // Load the client only with a word, which keeps this copy apart from the ingress one
  always_ff @(posedge clk) begin
    if (check_valid) begin
      arriving_client <= check_client;
    end
  end

  always_ff @(posedge clk) begin
    arriving_pair <= check_index + check_client[1:0];
  end

  // Look up the open cell of the client in the check a cycle ahead
  // A word of the same client that opens a cell now changes that cell, so the offered
  // cell is taken in its place.
  always_comb begin
    checked_cell = 8'd0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (check_client == CLIENT_BITS'(c)) begin
        checked_cell = current_cell[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_cell <= (same_client & opening) ? free_cell : checked_cell;
  end

  // Look up the writing client
  always_comb begin
    client_words   = 28'd0;
    client_current = 1'b0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_words   = client_words | ({28{word_hit[c]}} & current_words[c]);
      client_current = client_current | (word_hit[c] & current_valid[c]);
    end
  end

  assign push_cell = word_field[0] ? free_cell : arriving_cell;

  // Close the previous cell when a word opens a new one
  assign link_valid       = opening;
  assign link_client      = word_client;
  assign link_opened_cell = free_cell;
  assign link_closed      = client_current;
  assign link_closed_cell = arriving_cell;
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
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!reset_n[OPEN_RESET + c / 8]) begin
        current_cell[c]  <= 8'd0;
        current_words[c] <= {4{7'd32}};
        current_valid[c] <= 1'b0;
      end else begin
        if (word_hit[c] & word_field[0]) begin
          current_cell[c]  <= free_cell;
          current_words[c] <= {{3{7'd32}}, word_eop, word_bytes};
          current_valid[c] <= 1'b1;
        end
        for (int k = 1; k < 4; k++) begin
          if (word_hit[c] & word_field[k]) begin
            current_words[c][7*k +: 7] <= {word_eop, word_bytes};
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

  // Search the free map over two cycles, sixteen groups of sixteen cells
  // The first cycle keeps the two lowest free cells of every group without the offered
  // cell. The second cycle skips the offered cell once more, because it may have been
  // loaded after the groups were searched, and picks the lowest group. A cell released in
  // the cycle before is not in the groups yet, so it is taken when no group has a cell,
  // to keep a cell on offer whenever one is free.
  assign take_cell = opening;
  assign reload    = !free_cell_valid | take_cell;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int l = 0; l < 16; l++) begin
        free_candidates[16*g + l] = free_map[16*g + l] & !(offer_group[g] & offer_low[l]);
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_free_group
    ofs_first_two #(
      .WIDTH (16)
    ) u_group_search (
      .bits      (free_candidates[16*g +: 16]),
      .found     (search_one[g]),
      .first     (search_first[g]),
      .found_two (search_two[g]),
      .second    (search_second[g])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n[FREE_RESET]) begin
      group_one <= '0;
      group_two <= '0;
    end else begin
      group_one <= search_one;
      group_two <= search_two;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_first[g]  <= search_first[g];
      group_second[g] <= search_second[g];
    end
  end

  // Pick the lowest group that still has a cell other than the offered one
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_usable[g] = offer_hit[g] ? group_two[g] : group_one[g];
      group_choice[g] = offer_hit[g] ? group_second[g] : group_first[g];
    end
  end

  ofs_first_one #(
    .WIDTH (16)
  ) u_group_pick (
    .bits  (group_usable),
    .found (pick_found),
    .index (pick_group)
  );

  assign free_pick = group_choice[pick_group];

  // Compare the next offer with the groups a cycle ahead
  // The offer loaded now is the lowest cell of its group in this cycle's search exactly
  // when the group's choice equals the search result, so the compare needs no offered cell.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic from_group;
      logic from_recent;
      from_group        = pick_found & (pick_group == 4'(g)) & (group_choice[g] == search_first[g]);
      from_recent       = !pick_found & recent_valid & (recent_cell == {4'(g), search_first[g]});
      offer_hit_next[g] = reload & (from_group | from_recent);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[FREE_RESET]) begin
      offer_hit <= '0;
    end else begin
      offer_hit <= offer_hit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[FREE_RESET]) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_cell <= release_cell;
  end

  // Hold the offered cell until a word takes it
  always_ff @(posedge clk) begin
    if (!reset_n[FREE_RESET]) begin
      free_map        <= '1;
      free_count      <= 9'd256;
      free_cell       <= 8'd0;
      free_cell_valid <= 1'b0;
    end else begin
      if (reload) begin
        free_cell       <= pick_found ? {pick_group, free_pick} : recent_cell;
        free_cell_valid <= pick_found | recent_valid;
      end
      for (int g = 0; g < 16; g++) begin
        for (int l = 0; l < 16; l++) begin
          if (take_cell & offer_group[g] & offer_low[l]) begin
            free_map[16*g + l] <= 1'b0;
          end
        end
      end
      if (release_valid) begin
        free_map[release_cell] <= 1'b1;
      end
      free_count <= free_count_next;
    end
  end

  // Keep the offered cell decoded for the map and the search
  always_ff @(posedge clk) begin
    if (!reset_n[FREE_RESET]) begin
      offer_group <= '0;
    end else if (reload) begin
      for (int g = 0; g < 16; g++) begin
        offer_group[g] <= pick_found ? (pick_group == 4'(g)) : recent_valid & (recent_cell[7:4] == 4'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      for (int l = 0; l < 16; l++) begin
        offer_low[l] <= pick_found ? (free_pick == 4'(l)) : (recent_cell[3:0] == 4'(l));
      end
    end
  end

  // Leave a cell for the word behind the checked one, which opens a cell too
  // Register it from the next offer and count, since the ingress check needs it early
  assign free_count_next = free_count + {8'd0, release_valid} - {8'd0, take_cell};
  assign free_valid_next = reload ? pick_found | recent_valid : free_cell_valid;
  assign check_opening   = check_valid & (check_index == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n[FREE_RESET]) begin
      cell_available <= 1'b0;
    end else begin
      cell_available <= free_valid_next & (check_opening ? free_count_next >= 9'd2 : free_count_next != 9'd0);
    end
  end

  // Write the slots picked in the cycle before
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_request[p]         = request[p];
      write_address[8*p +: 8]  = 8'd0;
      write_data[256*p +: 256] = 256'd0;
      pop_client[p]            = 6'd0;
      for (int i = 0; i < STAGE_SLOTS; i++) begin
        write_address[8*p +: 8] = write_address[8*p +: 8] | ({8{chosen_write[STAGE_SLOTS*p + i]}} & slot_cell[i]);
        for (int g = 0; g < DATA_COPIES; g++) begin
          write_data[256*p + COPY_BITS*g +: COPY_BITS] = write_data[256*p + COPY_BITS*g +: COPY_BITS]
                                                       | ({COPY_BITS{data_select[g][p][i]}}
                                                          & slot_data[i][COPY_BITS*g +: COPY_BITS]);
        end
        pop_client[p]           = pop_client[p] | ({6{chosen_write[STAGE_SLOTS*p + i]}} & slot_client[i]);
      end
      pop[p] = request[p] & !pair_read[p];
    end
  end

  // Find the oldest slot of each pair after its own write
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [STAGE_SLOTS-1:0] remaining;
      for (int i = 0; i < STAGE_SLOTS; i++) begin
        in_pair[p][i] = slot_pair[i] == 2'(p);
      end
      remaining = slot_valid & in_pair[p] & ~chosen[p];
      for (int i = 0; i < STAGE_SLOTS; i++) begin
        second[p][i] = remaining[i] & ((remaining & slot_older[i]) == '0);
      end
      have_second[p] = remaining != '0;
      push_here[p]   = push_any & (arriving_pair == 2'(p));
    end
  end

  // Decide the pick of each pair for both cases of its own write
  // Each pair writes its oldest staged word, whatever the order of its client's words,
  // and the arriving word is picked only when its pair has no other. Each case names one
  // of three candidates (bit 0 the arriving word, 1 the second slot, 2 the chosen slot),
  // so that the late reads select three bits and not the slot vectors.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int own_write = 0; own_write < 2; own_write++) begin
        logic own;
        logic base_valid;
        logic push_pick;
        own        = request[p] & (own_write == 1);
        base_valid = own ? have_second[p] : request[p];
        push_pick  = push_here[p] & !base_valid;
        case_take[p][own_write][0] = push_pick;
        case_take[p][own_write][1] = !push_pick & own;
        case_take[p][own_write][2] = !push_pick & !own;
        case_request[p][own_write] = base_valid | push_here[p];
      end
    end
  end

  // Select the picks with the reads of this cycle
  // Each group of loads takes its own copy of the reads, and the upper half of the
  // write-data selects is loaded from a second pick formed with a copy of its own.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p]         = case_take[p][!pair_read_copies[p]];
      request_next[p] = case_request[p][!pair_read_copies[p]];
      take_far[p]     = case_take[p][!pair_read_copies[8 + p]];
      chosen_next[p]  = ({STAGE_SLOTS{take[p][0]}} & push_enable)
                      | ({STAGE_SLOTS{take[p][1]}} & second[p])
                      | ({STAGE_SLOTS{take[p][2]}} & chosen[p]);
      chosen_far[p]   = ({STAGE_SLOTS{take_far[p][0]}} & push_enable)
                      | ({STAGE_SLOTS{take_far[p][1]}} & second[p])
                      | ({STAGE_SLOTS{take_far[p][2]}} & chosen[p]);
    end
  end

  // Register the picks, kept apart from the write copy below
  // The picks are held in flat vectors, which synthesis keeps as flops with the keep
  // attribute, where an array of vectors may be taken for a memory and lose it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      request      <= 4'd0;
      chosen_flops <= '0;
    end else begin
      request <= request_next;
      for (int p = 0; p < 4; p++) begin
        chosen_flops[STAGE_SLOTS*p +: STAGE_SLOTS] <= chosen_next[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      chosen[p] = chosen_flops[STAGE_SLOTS*p +: STAGE_SLOTS];
    end
  end

  // Copy the picks for the write address and the written-word report
  // The copy keeps these selects off the pick logic's own flops, and the keep attribute
  // stops synthesis from merging it with them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      chosen_write <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        chosen_write[STAGE_SLOTS*p +: STAGE_SLOTS] <= chosen_next[p];
      end
    end
  end

  // Copy the picks for the write-data select
  // Each copy drives one eighth of the word, because a single pick bit would have to
  // reach 256 gates spread over the whole slot array. The keep attribute stops synthesis
  // from merging the copies back into one flop.
  for (genvar g = 0; g < DATA_COPIES; g++) begin : g_data_select
    logic [4*STAGE_SLOTS-1:0] select_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int p = 0; p < 4; p++) begin
        select_copy[STAGE_SLOTS*p +: STAGE_SLOTS] <= (g < DATA_COPIES / 2) ? chosen_next[p] : chosen_far[p];
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_pair_select
      assign data_select[g][p] = select_copy[STAGE_SLOTS*p +: STAGE_SLOTS];
    end
  end

  // Clear the written slots
  always_comb begin
    written_slots = '0;
    for (int p = 0; p < 4; p++) begin
      if (!pair_read[p]) begin
        written_slots = written_slots | chosen[p];
      end
    end
  end

  // Take a slot that is free in the next cycle for the next word
  // A slot that is free now is preferred, and a slot written now is taken only when the
  // pool has no other, so the choice waits on pair_read only in that case.
  assign free_now = ~slot_valid & ~push_enable;
  assign push_low = free_now & (~free_now + 1'b1);

  always_comb begin
    push_fallback = '0;
    for (int p = 3; p >= 0; p--) begin
      if (request[p] && !pair_read[p]) begin
        push_fallback = chosen[p];
      end
    end
    push_next = (free_now != '0) ? push_low : push_fallback;
  end

  // Find whether the next word gets a slot, without waiting for the slot vector
  always_comb begin
    fallback_any = 1'b0;
    for (int p = 3; p >= 0; p--) begin
      if (request[p] && !pair_read[p]) begin
        fallback_any = chosen[p] != '0;
      end
    end
  end

  assign same_client = push_any & (arriving_client == check_client);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      push_slot <= '0;
      push_any  <= 1'b0;
    end else begin
      push_slot <= push_next;
      push_any  <= check_valid & ((free_now != '0) | fallback_any);
    end
  end

  assign push_enable = push_slot & {STAGE_SLOTS{arriving_valid}};

  // Copy the push for the slot loads
  // The slot registers and their clock gates take their own copy of the push, so that
  // the picks, which need the push late in the cycle, do not wait for those loads.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      load_slot  <= '0;
      load_valid <= 1'b0;
    end else begin
      load_slot  <= push_next;
      load_valid <= check_valid;
    end
  end

  assign push_load = load_slot & {STAGE_SLOTS{load_valid}};

  // Update the slot flags
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~written_slots) | push_enable;
    end
  end

  // Find where the arriving word starts in its client's stream
  always_comb begin
    arriving_start = '0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      arriving_start = arriving_start | ({POSITION_BITS{word_hit[c]}} & client_accepted[16*c +: POSITION_BITS]);
    end
  end

  // Record the age order and the word's place
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_SLOTS; i++) begin
      if (push_load[i]) begin
        slot_older[i]  <= slot_valid;
        slot_pair[i]   <= arriving_pair;
        slot_client[i] <= arriving_client;
        slot_cell[i]   <= push_cell;
        slot_start[i]  <= arriving_start;
      end else begin
        slot_older[i] <= slot_older[i] & ~push_load;
      end
    end
  end

  // Count the staged words with the word arriving now
  // The count register takes the writes a cycle late from a registered count of them,
  // so the late reads reach only the hold, where they select a precomputed compare.
  always_comb begin
    pop_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      pop_count = pop_count + {2'd0, pop[p]};
    end
    stage_now = stage_level - (SLOT_BITS+1)'(written_count);
    for (int k = 0; k < 5; k++) begin
      level_hold[k] = stage_now >= (SLOT_BITS+1)'(STAGE_MARK + k);
      level_near[k] = stage_now >= (SLOT_BITS+1)'(STAGE_MARK - 1 + k);
    end
    hold_left = level_hold[pop_count];
    near_left = level_near[pop_count];
  end

  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      stage_level   <= '0;
      written_count <= 3'd0;
    end else begin
      stage_level   <= stage_now + {{SLOT_BITS{1'b0}}, check_valid};
      written_count <= pop_count;
    end
  end

  // Hold grants before the pool can overflow
  // The mark is two below the pool size, because the two grants already made may still
  // block the pairs for two more cycles while words keep arriving.
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      stage_hold <= 1'b0;
    end else begin
      stage_hold <= hold_left | (check_valid & near_left);
    end
  end

  // Load each slot's data on gated clocks, one gate for each 32-bit part
  // A single gate for the 256 flops of a slot, which spread along the bank row, set the
  // clock tree's insertion delay. A gate for each part lets it sit beside its flops.
  localparam int SLOT_PARTS = 8;
  localparam int PART_BITS  = 256 / SLOT_PARTS;

  for (genvar e = 0; e < STAGE_SLOTS; e++) begin : g_stage_slot
    for (genvar q = 0; q < SLOT_PARTS; q++) begin : g_part
      logic                 part_clock;
      logic [PART_BITS-1:0] part_word;

      ofs_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_load[e]),
        .test_enable (test_enable),
        .gated_clk   (part_clock)
      );

      always_ff @(posedge part_clock) begin
        part_word <= word_data[q*PART_BITS +: PART_BITS];
      end

      assign slot_data[e][q*PART_BITS +: PART_BITS] = part_word;
    end
  end

  // Keep each client's words queued in stream order
  // A pair may write a later word of a client before an earlier one, so the queued count
  // of a client moves only up to the start of its oldest staged word. Each write of a
  // client looks up that word a cycle later, when the written slots have left the pool,
  // and the word in the writer stage counts as staged for this lookup.
  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      event_valid <= 4'd0;
    end else begin
      event_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      event_client[p] <= pop_client[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [STAGE_SLOTS-1:0] match;
      logic                   arriving_match;
      for (int i = 0; i < STAGE_SLOTS; i++) begin
        match[i] = slot_valid[i] & (slot_client[i] == event_client[p]);
      end
      arriving_match     = arriving_valid & (arriving_client == event_client[p]);
      oldest_position[p] = (match != '0) ? '0 : arriving_start;
      for (int i = 0; i < STAGE_SLOTS; i++) begin
        oldest_position[p] = oldest_position[p]
                           | ({POSITION_BITS{match[i] & ((slot_older[i] & match) == '0)}} & slot_start[i]);
      end
      oldest_staged[p] = (match != '0) | arriving_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      lane_client[p]   <= event_client[p];
      lane_staged[p]   <= oldest_staged[p];
      lane_position[p] <= oldest_position[p];
    end
  end

  // Move each client's queued position and count what is still to be reported
  // With no word staged the position is the client's accepted count, which the lookup
  // saw a cycle ago and which no word has moved since. A client with a lookup result
  // is a lane candidate before its new count is known, so the pick waits for no
  // subtraction, and a lane may then carry zero bytes.
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      logic                     hit;
      logic                     staged;
      logic [POSITION_BITS-1:0] found;
      hit    = 1'b0;
      staged = 1'b0;
      found  = '0;
      for (int p = 0; p < 4; p++) begin
        logic lane_hit;
        lane_hit = lane_valid[p] & (lane_client[p] == CLIENT_BITS'(c));
        hit      = hit | lane_hit;
        staged   = staged | (lane_hit & lane_staged[p]);
        found    = found | ({POSITION_BITS{lane_hit}} & lane_position[p]);
      end
      if (!hit) begin
        position_next[c] = queued_position[c];
      end else if (staged) begin
        position_next[c] = found;
      end else begin
        position_next[c] = client_accepted[16*c +: POSITION_BITS];
      end
      owed[c]         = position_next[c] - reported_position[c];
      report_ready[c] = hit | (queued_position[c] != reported_position[c]);
      owed_bytes[c]   = (owed[c] > POSITION_BITS'(63)) ? 6'd63 : owed[c][5:0];
      owed_ahead[c]   = reported_position[c] + POSITION_BITS'(63);
    end
  end

  // Report the queued bytes on four lanes, each for every fourth client
  // A lane takes its clients round robin and carries up to 63 bytes, so that a client
  // catches up after a word that was written late. The reader adds one lane per client.
  for (genvar k = 0; k < 4; k++) begin : g_report_lane
    logic [LANE_CLIENTS-1:0] candidates;
    logic [LANE_CLIENTS-1:0] upper;
    logic                    found;
    logic                    upper_found;
    logic [LANE_BITS-1:0]    any_index;
    logic [LANE_BITS-1:0]    upper_index;
    logic [LANE_BITS-1:0]    index;
    logic [LANE_BITS-1:0]    last_index;

    always_comb begin
      for (int m = 0; m < LANE_CLIENTS; m++) begin
        candidates[m] = report_ready[4*m + k];
        upper[m]      = report_ready[4*m + k] & (LANE_BITS'(m) > last_index);
      end
    end

    ofs_first_one #(
      .WIDTH (LANE_CLIENTS)
    ) u_lane_search (
      .bits  (candidates),
      .found (found),
      .index (any_index)
    );

    ofs_first_one #(
      .WIDTH (LANE_CLIENTS)
    ) u_lane_upper_search (
      .bits  (upper),
      .found (upper_found),
      .index (upper_index)
    );

    assign index = upper_found ? upper_index : any_index;

    always_comb begin
      for (int m = 0; m < LANE_CLIENTS; m++) begin
        picked[4*m + k] = found & (index == LANE_BITS'(m));
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n[STAGING_RESET]) begin
        last_index <= '0;
      end else if (found) begin
        last_index <= index;
      end
    end

    always_comb begin
      lane_bytes[k] = 6'd0;
      for (int m = 0; m < LANE_CLIENTS; m++) begin
        lane_bytes[k] = lane_bytes[k] | ({6{index == LANE_BITS'(m)}} & owed_bytes[4*m + k]);
      end
    end

    assign lane_found[k] = found;
    assign lane_pick[k]  = 6'(4 * index + k);
  end

  always_ff @(posedge clk) begin
    if (!reset_n[STAGING_RESET]) begin
      written_valid <= 4'd0;
    end else begin
      written_valid <= lane_found;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      written_client[6*k +: 6] <= lane_pick[k];
      written_bytes[6*k +: 6]  <= lane_bytes[k];
    end
  end

  // Advance the reported position by what the lane carried, without an adder behind the pick
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!reset_n[ACCOUNT_RESET + c / 12]) begin
        queued_position[c]   <= '0;
        reported_position[c] <= '0;
      end else begin
        queued_position[c] <= position_next[c];
        if (picked[c]) begin
          reported_position[c] <= (owed[c] > POSITION_BITS'(63)) ? owed_ahead[c] : position_next[c];
        end
      end
    end
  end

  // Decode cell opens and releases ahead of the counts
  // The next open of the same client is at least four words later, so the credit check
  // in the ingress still sees every open that it must. A release only lowers the count,
  // so its extra cycle delays a credit return and never adds one.
  always_ff @(posedge clk) begin
    if (!reset_n[RETURN_RESET]) begin
      opened <= '0;
      freed  <= '0;
    end else begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        opened[c] <= word_hit[c] & word_field[0];
        freed[c]  <= release_valid & (release_client == CLIENT_BITS'(c));
      end
    end
  end

  // Account cells held and credits at the queue manager
  // A client may claim QUOTA + 1 cells, held or promised, because its last cell is freed only
  // by its next one. The queue manager never holds more than QUOTA credits.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!reset_n[ACCOUNT_RESET + c / 12]) begin
        cells_held[c]   <= 8'd0;
        credits[c]      <= 8'd0;
        credit_empty[c] <= 1'b1;
        deficit[c]      <= 1'b0;
      end else begin
        logic returned;
        returned        = credit_valid & (credit_client == CLIENT_BITS'(c));
        cells_held[c]   <= step(cells_held[c], opened[c], freed[c]);
        credits[c]      <= step(credits[c], returned, opened[c]);
        // A word that the ingress samples at the edge that takes a return spends a credit
        // held before it, so the return counts for the check only from the next edge.
        credit_empty[c] <= step(credits[c], 1'b0, opened[c]) == 8'd0;
        deficit[c]      <= (({1'b0, cells_held[c]} + {1'b0, credits[c]}) <= {1'b0, cfg_quota[8*c +: 8]})
                         & (credits[c] < cfg_quota[8*c +: 8]);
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
  // A return reaches the credit count a cycle after it is presented and the deficit a
  // cycle after that, so the clients of the last two returns are skipped.
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      return_candidates[c] = init_done & deficit[c]
                           & !(credit_valid & (credit_client == CLIENT_BITS'(c)))
                           & !(credit_previous_valid & (credit_previous_client == CLIENT_BITS'(c)));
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

  assign return_taken = return_found & claim_room;

  always_ff @(posedge clk) begin
    if (!reset_n[RETURN_RESET]) begin
      credit_valid  <= 1'b0;
      credit_client <= 6'd0;
    end else begin
      credit_valid <= return_taken;
      if (return_taken) begin
        credit_client <= return_client;
      end
    end
  end

  // Count cells held and promised over all clients
  // A return is made only while the cells held plus the credits outstanding, this return
  // included, stay within the buffer, so that quotas moved in any order never promise a
  // cell that is not there. The room flag is precomputed for both outcomes of the search.
  assign claims_next = claims + {8'd0, credit_valid} - {8'd0, release_valid};

  always_ff @(posedge clk) begin
    if (!reset_n[RETURN_RESET]) begin
      claims     <= 9'd0;
      claim_room <= 1'b0;
    end else begin
      claims     <= claims_next;
      claim_room <= return_taken ? (claims_next <= 9'd254) : (claims_next <= 9'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n[RETURN_RESET]) begin
      credit_previous_valid <= 1'b0;
    end else begin
      credit_previous_valid <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_previous_client <= credit_client;
  end

  // Check the staging bound and the registered push
  assert property (@(posedge clk) disable iff (!reset_n[STAGING_RESET]) !(word_valid & (slot_valid == '1)));
  assert property (@(posedge clk) disable iff (!reset_n[STAGING_RESET]) word_valid == (push_enable != '0));
  assert property (@(posedge clk) disable iff (!reset_n[STAGING_RESET]) push_any == (push_enable != '0));
  assert property (@(posedge clk) disable iff (!reset_n[STAGING_RESET]) push_load == push_enable);
  assert property (@(posedge clk) disable iff (!reset_n[STAGING_RESET]) (push_enable & slot_valid) == '0);

endmodule
