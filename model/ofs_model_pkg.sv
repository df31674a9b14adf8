// SAFRANBOLU-OFS reference model
package ofs_model_pkg;

  localparam int MAX_CLIENTS = 64;
  localparam int WORD_BYTES = 32;
  localparam int FRAME_WORDS = 8;
  localparam int FRAME_BYTES = 256;
  localparam int CELL_WORDS = 4;
  localparam int RESYNC_SEARCH_BYTES = 4096;
  localparam int RESYNC_MATCH_BYTES = 4;

  typedef enum int {
    WORD_DATA,
    WORD_VOID,
    WORD_DROP_RANGE,
    WORD_DROP_CREDIT
  } word_verdict_t;

  bit bench_failed = 0;

  // Failure report
  function automatic void bench_fail(string message);
    if (!bench_failed)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    bench_failed = 1;
    $finish;
  endfunction

  // GMP arithmetic

  function automatic bit gmp_is_data(int cm, int position);
    return ((position * cm) % FRAME_BYTES) < cm;
  endfunction

  function automatic int gmp_word_data_bytes(int cm, int word);
    return ((word + 1) * cm) / FRAME_WORDS - (word * cm) / FRAME_WORDS;
  endfunction

  function automatic bit [WORD_BYTES-1:0] gmp_word_mask(int cm, int word);
    bit [WORD_BYTES-1:0] mask;
    for (int i = 0; i < WORD_BYTES; i++)
      mask[i] = gmp_is_data(cm, WORD_BYTES * word + i + 1);
    return mask;
  endfunction

  // Check that the byte rule and the word count agree for every Cm
  function automatic string gmp_self_check();
    for (int cm = 0; cm <= FRAME_BYTES; cm++) begin
      int total = 0;
      for (int word = 0; word < FRAME_WORDS; word++) begin
        int count = $countones(gmp_word_mask(cm, word));
        if (count != gmp_word_data_bytes(cm, word))
          return $sformatf("GMP mask of Cm %0d word %0d has %0d data bytes, n is %0d",
                           cm, word, count, gmp_word_data_bytes(cm, word));
        total += count;
      end
      if (total != cm)
        return $sformatf("GMP frame of Cm %0d carries %0d data bytes", cm, total);
    end
    return "";
  endfunction

  // Payload bytes are never 0x00, so that stuff and fill stay visible.
  function automatic byte unsigned payload_byte(int client, int epoch, int position);
    int unsigned hash;
    hash = position * 32'h9E3779B1 + client * 32'h85EBCA77 + epoch * 32'hC2B2AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    return 8'(hash % 255 + 1);
  endfunction

  // Ingress rules and the expected byte stream of every client
  class ofs_ingress_model;
    int n_clients;
    int epoch [MAX_CLIENTS];
    int stream_length [MAX_CLIENTS];
    int words_stored [MAX_CLIENTS];
    bit in_packet [MAX_CLIENTS];
    int void_points [MAX_CLIENTS][$];
    int unsigned void_count;
    int unsigned drop_range_count;
    int unsigned drop_credit_count;
    int unsigned accepted_count;

    function new(int clients);
      n_clients = clients;
      for (int c = 0; c < MAX_CLIENTS; c++)
        epoch[c] = 0;
      reset();
    endfunction

    // Forget every queued byte, as a core reset does
    function void reset();
      for (int c = 0; c < MAX_CLIENTS; c++) begin
        epoch[c]++;
        stream_length[c] = 0;
        words_stored[c] = 0;
        in_packet[c] = 0;
        void_points[c].delete();
      end
      void_count = 0;
      drop_range_count = 0;
      drop_credit_count = 0;
      accepted_count = 0;
    endfunction

    function bit opens_cell(int client);
      return (words_stored[client] % CELL_WORDS) == 0;
    endfunction

    // Classify one west-port word and extend the client's stream
    function word_verdict_t accept(int client, bit sop, bit eop, int empty, bit has_credit,
                                   output int position, output int data_bytes);
      position = 0;
      data_bytes = 0;
      if (client >= n_clients) begin
        drop_range_count++;
        return WORD_DROP_RANGE;
      end
      if (opens_cell(client) && !has_credit) begin
        drop_credit_count++;
        return WORD_DROP_CREDIT;
      end
      words_stored[client]++;
      accepted_count++;

      if (sop == in_packet[client]) begin
        in_packet[client] = 0;
        void_count++;
        if (void_points[client].size() == 0 || void_points[client][$] != stream_length[client])
          void_points[client].push_back(stream_length[client]);
        return WORD_VOID;
      end

      in_packet[client] = !eop;
      position = stream_length[client];
      data_bytes = eop ? WORD_BYTES - empty : WORD_BYTES;
      stream_length[client] += data_bytes;
      return WORD_DATA;
    endfunction
  endclass

  // East-port checker against the expected streams
  class ofs_scoreboard;
    ofs_ingress_model ingress;
    int n_clients;

    // Per-client frame and stream position
    int frame_word [MAX_CLIENTS];
    int frame_cm [MAX_CLIENTS];
    bit frame_synced [MAX_CLIENTS];
    bit stream_synced [MAX_CLIENTS];
    int pointer [MAX_CLIENTS];

    // Words still owed from before a core reset
    bit old_open [MAX_CLIENTS];
    int old_epoch [MAX_CLIENTS];
    int old_length [MAX_CLIENTS];
    int old_word [MAX_CLIENTS];
    int old_cm [MAX_CLIENTS];
    int old_pointer [MAX_CLIENTS];

    // Configuration mirror
    int cm_max [MAX_CLIENTS];
    int cm_limits_wait [MAX_CLIENTS];

    // Tallies
    longint unsigned words_seen;
    longint unsigned data_bytes_seen;
    longint unsigned client_bytes [MAX_CLIENTS];
    longint unsigned client_words [MAX_CLIENTS];
    int unsigned fill_bytes_seen;
    int unsigned bytes_lost;
    int unsigned words_unchecked;
    int unsigned old_words;
    int unsigned frames_seen;
    int unsigned frames_at_cm [FRAME_BYTES+1];
    bit loss_allowed;

    function new(ofs_ingress_model model);
      ingress = model;
      n_clients = model.n_clients;
      loss_allowed = 0;
      words_seen = 0;
      data_bytes_seen = 0;
      fill_bytes_seen = 0;
      bytes_lost = 0;
      words_unchecked = 0;
      old_words = 0;
      clear_frame_tally();
      for (int c = 0; c < MAX_CLIENTS; c++) begin
        frame_word[c] = 0;
        frame_cm[c] = 0;
        frame_synced[c] = 1;
        stream_synced[c] = 1;
        pointer[c] = 0;
        old_open[c] = 0;
        cm_max[c] = FRAME_BYTES;
        cm_limits_wait[c] = 0;
        client_bytes[c] = 0;
        client_words[c] = 0;
      end
    endfunction

    function void clear_frame_tally();
      frames_seen = 0;
      for (int cm = 0; cm <= FRAME_BYTES; cm++)
        frames_at_cm[cm] = 0;
    endfunction

    // Keep the old streams open for words that left before the flush
    function void core_reset();
      for (int c = 0; c < MAX_CLIENTS; c++) begin
        old_open[c] = frame_synced[c] && stream_synced[c];
        old_epoch[c] = ingress.epoch[c];
        old_length[c] = ingress.stream_length[c];
        old_word[c] = frame_word[c];
        old_cm[c] = frame_cm[c];
        old_pointer[c] = pointer[c];
        frame_word[c] = 0;
        frame_cm[c] = 0;
        frame_synced[c] = 1;
        stream_synced[c] = 1;
        pointer[c] = 0;
        cm_max[c] = FRAME_BYTES;
        cm_limits_wait[c] = 0;
      end
      fill_bytes_seen = 0;
    endfunction

    // Words in the egress FIFO are lost, so every client resynchronizes
    function void odu_reset();
      for (int c = 0; c < MAX_CLIENTS; c++) begin
        frame_synced[c] = 0;
        stream_synced[c] = 0;
        old_open[c] = 0;
      end
    endfunction

    function void set_cm_limits(int client, int maximum);
      cm_max[client] = maximum > FRAME_BYTES ? FRAME_BYTES : maximum;
      cm_limits_wait[client] = 2;
    endfunction

    function bit fill_allowed(int client);
      while (ingress.void_points[client].size() > 0 && ingress.void_points[client][0] < pointer[client])
        void ' (ingress.void_points[client].pop_front());
      return ingress.void_points[client].size() > 0 && ingress.void_points[client][0] == pointer[client];
    endfunction

    function bit delivered(int client);
      return stream_synced[client] && pointer[client] == ingress.stream_length[client];
    endfunction

    function int outstanding(int client);
      return ingress.stream_length[client] - pointer[client];
    endfunction

    // A word that continues the stream as it stood before the core reset
    function bit matches_old(int client, bit sof, int cm, logic [255:0] data);
      int word = old_word[client];
      int position = old_pointer[client];
      bit [WORD_BYTES-1:0] mask;
      if (sof != (word == 0))
        return 0;
      if (word != 0 && cm != old_cm[client])
        return 0;
      mask = gmp_word_mask(cm, word);
      for (int i = 0; i < WORD_BYTES; i++) begin
        byte unsigned value = data[8*i +: 8];
        if (!mask[i]) begin
          if (value != 0)
            return 0;
        end else begin
          if (position >= old_length[client] || value != payload_byte(client, old_epoch[client], position))
            return 0;
          position++;
        end
      end
      old_word[client] = (word + 1) % FRAME_WORDS;
      old_cm[client] = cm;
      old_pointer[client] = position;
      old_words++;
      return 1;
    endfunction

    // Leading data bytes of a word, up to the first fill byte
    function void data_prefix(bit [WORD_BYTES-1:0] mask, logic [255:0] data, ref byte unsigned prefix [$]);
      prefix.delete();
      for (int i = 0; i < WORD_BYTES; i++) begin
        if (mask[i]) begin
          if (data[8*i +: 8] == 0)
            break;
          prefix.push_back(data[8*i +: 8]);
        end
      end
    endfunction

    // First stream position at or after the pointer where the bytes sit, or -1
    function int find_bytes(int client, ref byte unsigned prefix [$]);
      int limit = ingress.stream_length[client] - prefix.size();
      if (limit > pointer[client] + RESYNC_SEARCH_BYTES)
        limit = pointer[client] + RESYNC_SEARCH_BYTES;
      for (int start = pointer[client]; start <= limit; start++) begin
        bit found = 1;
        for (int k = 0; k < prefix.size(); k++) begin
          if (prefix[k] != payload_byte(client, ingress.epoch[client], start + k)) begin
            found = 0;
            break;
          end
        end
        if (found)
          return start;
      end
      return -1;
    endfunction

    // Find where the stream picks up after lost words
    function string resync_stream(int client, bit [WORD_BYTES-1:0] mask, logic [255:0] data, output bit skip);
      byte unsigned prefix [$];
      int start;
      skip = 0;
      data_prefix(mask, data, prefix);
      if (prefix.size() < RESYNC_MATCH_BYTES) begin
        skip = 1;
        return "";
      end
      start = find_bytes(client, prefix);
      if (start < 0)
        return $sformatf("client %0d: bytes after the odu reset match no later part of its stream (position %0d, %0d accepted)",
                         client, pointer[client], ingress.stream_length[client]);
      bytes_lost += start - pointer[client];
      pointer[client] = start;
      stream_synced[client] = 1;
      return "";
    endfunction

    // A word before the first frame start after an odu reset must still be new data of its client
    function string check_unsynced(int client, int cm, logic [255:0] data);
      byte unsigned prefix [$];
      bit tested = 0;
      for (int word = 0; word < FRAME_WORDS; word++) begin
        bit [WORD_BYTES-1:0] mask = gmp_word_mask(cm, word);
        bit clean = 1;
        for (int i = 0; i < WORD_BYTES; i++)
          if (!mask[i] && data[8*i +: 8] != 0)
            clean = 0;
        if (!clean)
          continue;
        data_prefix(mask, data, prefix);
        if (prefix.size() < RESYNC_MATCH_BYTES)
          return "";
        tested = 1;
        if (find_bytes(client, prefix) >= 0)
          return "";
      end
      if (tested)
        return $sformatf("client %0d: word after the odu reset repeats or corrupts its stream (position %0d, Cm %0d)",
                         client, pointer[client], cm);
      return $sformatf("client %0d: word after the odu reset fits no frame position of Cm %0d", client, cm);
    endfunction

    // Check one word taken at the east port
    function string check(int tag, bit sof, int cm, logic [255:0] data);
      int client = tag;
      int word;
      bit [WORD_BYTES-1:0] mask;
      words_seen++;

      if (tag >= n_clients)
        return $sformatf("egr_tag %0d is not a client (N_CLIENTS %0d)", tag, n_clients);
      if (cm > FRAME_BYTES)
        return $sformatf("client %0d: egr_cm %0d above P", client, cm);

      // Old stream first, until the new one opens with its Cm = 0 frame
      if (old_open[client]) begin
        if (sof && cm == 0 && data == '0) begin
          old_open[client] = 0;
        end else begin
          if (matches_old(client, sof, cm, data))
            return "";
          return $sformatf("client %0d: word after the core reset neither continues the old stream nor opens a Cm = 0 frame",
                           client);
        end
      end

      if (!frame_synced[client]) begin
        if (!sof) begin
          words_unchecked++;
          return check_unsynced(client, cm, data);
        end
        frame_synced[client] = 1;
        frame_word[client] = 0;
      end

      word = frame_word[client];
      if (word == 0) begin
        if (!sof)
          return $sformatf("client %0d: egr_sof low on word 0 of a frame", client);
        frame_cm[client] = cm;
        frames_seen++;
        frames_at_cm[cm]++;
        if (cm_limits_wait[client] > 0)
          cm_limits_wait[client]--;
        else if (cm > cm_max[client])
          return $sformatf("client %0d: Cm %0d above CM_MAX %0d", client, cm, cm_max[client]);
      end else begin
        if (sof)
          return $sformatf("client %0d: egr_sof high on word %0d of a frame", client, word);
        if (cm != frame_cm[client])
          return $sformatf("client %0d: egr_cm changed from %0d to %0d inside a frame", client, frame_cm[client], cm);
      end

      mask = gmp_word_mask(cm, word);
      if (!stream_synced[client]) begin
        bit skip;
        string message = resync_stream(client, mask, data, skip);
        if (message != "")
          return message;
        if (skip) begin
          words_unchecked++;
          frame_word[client] = (word + 1) % FRAME_WORDS;
          return "";
        end
      end

      for (int i = 0; i < WORD_BYTES; i++) begin
        byte unsigned value = data[8*i +: 8];
        if (!mask[i]) begin
          if (value != 0)
            return $sformatf("client %0d: stuff byte %0d of frame word %0d is 0x%02x (Cm %0d)", client, i, word, value, cm);
        end else if (value == 0) begin
          if (!fill_allowed(client))
            return $sformatf("client %0d: fill byte at stream position %0d, which is inside a packet or promised by Cm %0d (frame word %0d byte %0d, %0d accepted)",
                             client, pointer[client], cm, word, i, ingress.stream_length[client]);
          fill_bytes_seen++;
        end else begin
          byte unsigned expected;
          if (pointer[client] >= ingress.stream_length[client])
            return $sformatf("client %0d: data byte 0x%02x at stream position %0d was never accepted (frame word %0d byte %0d, Cm %0d)",
                             client, value, pointer[client], word, i, cm);
          expected = payload_byte(client, ingress.epoch[client], pointer[client]);
          if (value != expected)
            return $sformatf("client %0d: stream position %0d is 0x%02x, expected 0x%02x (frame word %0d byte %0d, Cm %0d)",
                             client, pointer[client], value, expected, word, i, cm);
          pointer[client]++;
          data_bytes_seen++;
          client_bytes[client]++;
        end
      end

      client_words[client]++;
      frame_word[client] = (word + 1) % FRAME_WORDS;
      return "";
    endfunction
  endclass

  ofs_ingress_model ingress;
  ofs_scoreboard scoreboard;

endpackage
