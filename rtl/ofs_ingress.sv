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
  input  logic [N_CLIENTS*8-1:0]    client_credits,
  input  logic                      cell_available,
  output logic                      check_valid,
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
  localparam int CLIENT_INDEX = $clog2(N_CLIENTS);

  logic                   port_valid;
  logic                   port_sop;
  logic                   port_eop;
  logic [4:0]             port_empty;
  logic [CLIENT_BITS-1:0] port_client;
  logic [255:0]           port_data;

  logic [1:0]             next_index [N_CLIENTS];
  logic                   inside_packet [N_CLIENTS];
  logic [15:0]            accepted_bytes [N_CLIENTS];

  logic                   in_range;
  logic [1:0]             client_index;
  logic                   client_inside;
  logic [7:0]             client_credit;
  logic                   opens_cell;
  logic                   credit_missing;
  logic                   accept;
  logic                   void_word;
  logic [15:0]            selected_bytes;
  logic [15:0]            updated_bytes;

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

  // Look up the client
  assign in_range = port_client < CLIENT_BITS'(N_CLIENTS);

  assign client_index  = next_index[port_client[CLIENT_INDEX-1:0]];
  assign client_inside = inside_packet[port_client[CLIENT_INDEX-1:0]];
  assign client_credit = client_credits[8*port_client[CLIENT_INDEX-1:0] +: 8];

  // Check range, then credit, then packet order
  assign opens_cell     = client_index == 2'd0;
  assign credit_missing = opens_cell & ((client_credit == 8'd0) | !cell_available);
  assign accept         = port_valid & in_range & !credit_missing;
  assign void_word      = port_sop ? client_inside : !client_inside;

  // Tell the staging that a word follows in the next cycle
  assign check_valid = accept;

  // Advance the client's word index and packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        next_index[c]    <= 2'd0;
        inside_packet[c] <= 1'b0;
      end
    end else if (accept) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        if (port_client == CLIENT_BITS'(c)) begin
          next_index[c]    <= next_index[c] + 2'd1;
          inside_packet[c] <= !void_word & !port_eop;
        end
      end
    end
  end

  // Pass the accepted word to the writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // Count accepted data bytes per client through one adder
  assign selected_bytes = accepted_bytes[word_client[CLIENT_INDEX-1:0]];

  assign updated_bytes = selected_bytes + {10'd0, word_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        accepted_bytes[c] <= 16'd0;
      end
    end else if (word_valid) begin
      for (int c = 0; c < N_CLIENTS; c++) begin
        if (word_client == CLIENT_BITS'(c)) begin
          accepted_bytes[c] <= updated_bytes;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < N_CLIENTS; c++) begin
      client_accepted[16*c +: 16] = accepted_bytes[c];
    end
  end

endmodule
