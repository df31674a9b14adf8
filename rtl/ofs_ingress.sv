// West port ingress
module ofs_ingress #(
  parameter int N_CLIENTS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ing_valid,
  input  logic                      ing_sop,
  input  logic                      ing_eop,
  input  logic [4:0]                ing_empty,
  input  logic [5:0]                ing_client,
  input  logic [255:0]              ing_data,
  input  logic [N_CLIENTS-1:0]      credit_empty,
  input  logic                      cell_available,
  output logic                      check_valid,
  output logic [N_CLIENTS-1:0]      check_select,
  output logic [5:0]                check_client,
  output logic [1:0]                check_index,
  output logic                      word_valid,
  output logic [5:0]                word_client,
  output logic [1:0]                word_index,
  output logic                      word_eop,
  output logic [5:0]                word_bytes,
  output logic [255:0]              word_data,
  output logic [N_CLIENTS*16-1:0]   client_accepted,
  output logic                      count_drop_range,
  output logic                      count_drop_credit,
  output logic                      count_void,
  output logic                      count_accepted
);

  localparam int CLIENT_BITS  = 6;
  localparam int CHECK_RESET  = 0;
  localparam int COUNT_RESET  = 1;
  localparam int RESET_COPIES = COUNT_RESET + (N_CLIENTS + 11) / 12;

  logic [RESET_COPIES-1:0] reset_n;
  logic                   port_valid;
  logic                   port_sop;
  logic                   port_eop;
  logic [4:0]             port_empty;
  logic [CLIENT_BITS-1:0] port_client;
  logic [N_CLIENTS-1:0]   port_select;
  logic [255:0]           port_data;

  logic [1:0]             next_index [N_CLIENTS];
  logic                   inside_packet [N_CLIENTS];
  logic [15:0]            accepted_bytes [N_CLIENTS];
  logic [N_CLIENTS-1:0]   word_select;
  logic [N_CLIENTS-1:0]   client_accept;

  logic                   in_range;
  logic [1:0]             client_index;
  logic                   client_inside;
  logic                   client_empty;
  logic                   opens_cell;
  logic                   credit_missing;
  logic                   accept;
  logic                   void_word;

  // Retime the core reset for the checks and counters
  // One copy serves the checks and one each half of the byte counters, kept apart for
  // the same reason as in the writer.
  for (genvar r = 0; r < RESET_COPIES; r++) begin : g_reset
    logic copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_n <= rst_n;
    end

    assign reset_n[r] = copy_n;
  end

  // Register the west port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sop    <= ing_sop;
    port_eop    <= ing_eop;
    port_empty  <= ing_empty;
    port_client <= ing_client;
    port_data   <= ing_data;
  end

  // Decode the client as it is registered, so that every lookup is a one-hot select
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      port_select[c] <= ing_client == CLIENT_BITS'(c);
    end
  end

  // Look up the client
  assign in_range = port_client < CLIENT_BITS'(N_CLIENTS);

  always_comb begin
    client_index  = 2'd0;
    client_inside = 1'b0;
    client_empty  = 1'b0;
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_index  = client_index | ({2{port_select[c]}} & next_index[c]);
      client_inside = client_inside | (port_select[c] & inside_packet[c]);
      client_empty  = client_empty | (port_select[c] & credit_empty[c]);
    end
  end

  // Check range, then credit, then packet order
  assign opens_cell     = client_index == 2'd0;
  assign credit_missing = opens_cell & (client_empty | !cell_available);
  assign accept         = port_valid & in_range & !credit_missing;
  assign void_word      = port_sop ? client_inside : !client_inside;

  // Repeat the checks for each client on its own state
  // The per-client result drives the client's own updates, so the wide accept above
  // serves only the few flops that need it.
  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_accept[c] = port_select[c] & port_valid
                       & !((next_index[c] == 2'd0) & (credit_empty[c] | !cell_available));
    end
  end

  // Tell the staging that a word follows in the next cycle
  assign check_valid  = accept;
  assign check_select = client_accept;
  assign check_client = port_client;
  assign check_index  = client_index;

  // Advance the client's word index and packet state
  always_ff @(posedge clk) begin
    if (!reset_n[CHECK_RESET]) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        next_index[c]    <= 2'd0;
        inside_packet[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        if (client_accept[c]) begin
          next_index[c]    <= next_index[c] + 2'd1;
          inside_packet[c] <= (port_sop ? !inside_packet[c] : inside_packet[c]) & !port_eop;
        end
      end
    end
  end

  // Pass the accepted word to the writer
  always_ff @(posedge clk) begin
    if (!reset_n[CHECK_RESET]) begin
      word_valid        <= 1'b0;
      count_drop_range  <= 1'b0;
      count_drop_credit <= 1'b0;
      count_void        <= 1'b0;
      count_accepted    <= 1'b0;
    end else begin
      word_valid        <= accept;
      count_drop_range  <= port_valid & !in_range;
      count_drop_credit <= port_valid & in_range & credit_missing;
      count_void        <= accept & void_word;
      count_accepted    <= accept;
    end
  end

  // Count the data bytes of the word, none for a void word
  always_ff @(posedge clk) begin
    word_client <= port_client;
    word_index  <= client_index;
    word_data   <= port_data;
    if (void_word) begin
      word_eop   <= 1'b0;
      word_bytes <= 6'd0;
    end else if (port_eop) begin
      word_eop   <= 1'b1;
      word_bytes <= 6'd32 - {1'b0, port_empty};
    end else begin
      word_eop   <= 1'b0;
      word_bytes <= 6'd32;
    end
  end

  // Count accepted data bytes with an adder per client
  // Each client adds its own gated byte count, so no shared select and no client
  // broadcast sit in front of the adders.
  always_ff @(posedge clk) begin
    if (!reset_n[CHECK_RESET]) begin
      word_select <= '0;
    end else begin
      word_select <= client_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      if (!reset_n[COUNT_RESET + c / 12]) begin
        accepted_bytes[c] <= 16'd0;
      end else begin
        accepted_bytes[c] <= accepted_bytes[c] + {10'd0, word_bytes & {6{word_select[c]}}};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_accepted[16*c +: 16] = accepted_bytes[c];
    end
  end

endmodule
