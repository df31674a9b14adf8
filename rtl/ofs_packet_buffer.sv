// Packet buffer
module ofs_packet_buffer #(
  parameter int N_CLIENTS = 32
) (
  input  logic                      clk,
  input  logic [4:0]                rst_n,
  input  logic                      test_enable,
  input  logic                      ing_valid,
  input  logic                      ing_sop,
  input  logic                      ing_eop,
  input  logic [4:0]                ing_empty,
  input  logic [5:0]                ing_client,
  input  logic [255:0]              ing_data,
  output logic                      ing_crd_valid,
  output logic [5:0]                ing_crd_client,
  output logic                      stage_hold,
  output logic [N_CLIENTS*16-1:0]   client_fill,
  output logic [N_CLIENTS*16-1:0]   client_accepted,
  input  logic                      read_valid,
  input  logic [5:0]                read_client,
  input  logic [5:0]                read_bytes,
  input  logic [4*6-1:0]            read_bytes_copies,
  output logic                      align_valid,
  output logic [5:0]                align_client,
  output logic [5:0]                align_bytes,
  output logic [255:0]              align_data,
  input  logic                      init_done,
  input  logic                      grant_valid,
  input  logic [5:0]                grant_client,
  input  logic [4*N_CLIENTS-1:0]    record_select,
  input  logic [N_CLIENTS*8-1:0]    cfg_quota,
  output logic [N_CLIENTS*8-1:0]    client_cells_held,
  output logic [N_CLIENTS*8-1:0]    client_credits,
  output logic                      count_drop_range,
  output logic                      count_drop_credit,
  output logic                      count_void,
  output logic                      count_accepted,
  output logic                      count_credit_return,
  output logic [5:0]                count_underrun_bytes
);

  // Accepted words
  logic                      check_valid;
  logic [N_CLIENTS-1:0]      check_select;
  logic [5:0]                check_client;
  logic [1:0]                check_index;
  logic                      word_valid;
  logic [5:0]                word_client;
  logic [1:0]                word_index;
  logic                      word_eop;
  logic [5:0]                word_bytes;
  logic [255:0]              word_data;
  logic                      cell_available;
  logic [N_CLIENTS-1:0]      credit_empty;

  // Writer to reader
  logic [N_CLIENTS*8-1:0]    open_cell;
  logic [N_CLIENTS*28-1:0]   open_words;
  logic                      link_valid;
  logic [5:0]                link_client;
  logic [7:0]                link_opened_cell;
  logic                      link_closed;
  logic [7:0]                link_closed_cell;
  logic [31:0]               link_row;
  logic [27:0]               link_words;
  logic [3:0]                written_valid;
  logic [4*6-1:0]            written_client;
  logic [4*6-1:0]            written_bytes;
  logic                      release_valid;
  logic [5:0]                release_client;
  logic [7:0]                release_cell;

  // Bank pair ports
  logic [3:0]                write_request;
  logic [4*8-1:0]            write_address;
  logic [4*256-1:0]          write_data;
  logic [3:0]                pair_read;
  logic [3*4-1:0]            pair_read_copies;
  logic [4*8-1:0]            pair_address;
  logic [4*256-1:0]          pair_data;
  logic [4*5-1:0]            pair_rotate;

  // Reader to aligner
  logic                      window_valid;
  logic [5:0]                window_client;
  logic [5:0]                window_bytes;
  logic [1:0]                window_pair;
  logic [4:0]                window_offset;
  logic [5:0]                window_first;
  logic [6:0]                window_second;
  logic [5:0]                window_third;
  logic [1:0]                window_limit;

  logic                      credit_valid;

  // Mask the credit return with the reset
  // The reset is asserted asynchronously and the return flop clears only at the next
  // edge, so the output is gated to keep a credit off the port while the core is in reset.
  assign ing_crd_valid       = credit_valid & rst_n[0];
  assign count_credit_return = ing_crd_valid;

  ofs_ingress #(
    .N_CLIENTS (N_CLIENTS)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (rst_n[1]),
    .ing_valid         (ing_valid),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_empty         (ing_empty),
    .ing_client        (ing_client),
    .ing_data          (ing_data),
    .credit_empty      (credit_empty),
    .cell_available    (cell_available),
    .check_valid       (check_valid),
    .check_select      (check_select),
    .check_client      (check_client),
    .check_index       (check_index),
    .word_valid        (word_valid),
    .word_client       (word_client),
    .word_index        (word_index),
    .word_eop          (word_eop),
    .word_bytes        (word_bytes),
    .word_data         (word_data),
    .client_accepted   (client_accepted),
    .count_drop_range  (count_drop_range),
    .count_drop_credit (count_drop_credit),
    .count_void        (count_void),
    .count_accepted    (count_accepted)
  );

  ofs_cell_writer #(
    .N_CLIENTS (N_CLIENTS)
  ) u_cell_writer (
    .clk               (clk),
    .rst_n             (rst_n[2]),
    .test_enable       (test_enable),
    .init_done         (init_done),
    .cfg_quota         (cfg_quota),
    .client_accepted   (client_accepted),
    .check_valid       (check_valid),
    .check_select      (check_select),
    .check_client      (check_client),
    .check_index       (check_index),
    .word_valid        (word_valid),
    .word_client       (word_client),
    .word_eop          (word_eop),
    .word_bytes        (word_bytes),
    .word_data         (word_data),
    .pair_read         (pair_read),
    .pair_read_copies  (pair_read_copies),
    .release_valid     (release_valid),
    .release_client    (release_client),
    .release_cell      (release_cell),
    .cell_available    (cell_available),
    .client_credits    (client_credits),
    .credit_empty      (credit_empty),
    .client_cells_held (client_cells_held),
    .credit_valid      (credit_valid),
    .credit_client     (ing_crd_client),
    .open_cell         (open_cell),
    .open_words        (open_words),
    .link_valid        (link_valid),
    .link_client       (link_client),
    .link_opened_cell  (link_opened_cell),
    .link_closed       (link_closed),
    .link_closed_cell  (link_closed_cell),
    .link_row          (link_row),
    .link_words        (link_words),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .written_valid     (written_valid),
    .written_client    (written_client),
    .written_bytes     (written_bytes),
    .stage_hold        (stage_hold)
  );

  for (genvar p = 0; p < 4; p++) begin : g_pair
    ofs_bank_pair u_bank_pair (
      .clk           (clk),
      .rst_n         (rst_n[0]),
      .test_enable   (test_enable),
      .read_enable   (pair_read[p]),
      .read_address  (pair_address[8*p +: 8]),
      .write_enable  (write_request[p]),
      .write_address (write_address[8*p +: 8]),
      .write_data    (write_data[256*p +: 256]),
      .read_rotate   (pair_rotate[5*p +: 5]),
      .read_data     (pair_data[256*p +: 256])
    );
  end

  ofs_cell_reader #(
    .N_CLIENTS (N_CLIENTS)
  ) u_cell_reader (
    .clk              (clk),
    .rst_n            (rst_n[3]),
    .grant_valid      (grant_valid),
    .grant_client     (grant_client),
    .record_select    (record_select),
    .read_valid       (read_valid),
    .read_client      (read_client),
    .read_bytes       (read_bytes),
    .read_bytes_copies (read_bytes_copies),
    .open_cell        (open_cell),
    .open_words       (open_words),
    .word_valid       (word_valid),
    .word_client      (word_client),
    .word_index       (word_index),
    .word_eop         (word_eop),
    .word_bytes       (word_bytes),
    .link_valid       (link_valid),
    .link_client      (link_client),
    .link_opened_cell (link_opened_cell),
    .link_closed      (link_closed),
    .link_closed_cell (link_closed_cell),
    .link_row         (link_row),
    .link_words       (link_words),
    .written_valid    (written_valid),
    .written_client   (written_client),
    .written_bytes    (written_bytes),
    .pair_read        (pair_read),
    .pair_read_copies (pair_read_copies),
    .pair_address     (pair_address),
    .release_valid    (release_valid),
    .release_client   (release_client),
    .release_cell     (release_cell),
    .client_fill      (client_fill),
    .window_valid     (window_valid),
    .window_client    (window_client),
    .window_bytes     (window_bytes),
    .window_pair      (window_pair),
    .window_offset    (window_offset),
    .window_first     (window_first),
    .window_second    (window_second),
    .window_third     (window_third),
    .window_limit     (window_limit)
  );

  ofs_aligner u_aligner (
    .clk            (clk),
    .rst_n          (rst_n[4]),
    .window_valid   (window_valid),
    .window_client  (window_client),
    .window_bytes   (window_bytes),
    .window_pair    (window_pair),
    .window_offset  (window_offset),
    .window_first   (window_first),
    .window_second  (window_second),
    .window_third   (window_third),
    .window_limit   (window_limit),
    .pair_data      (pair_data),
    .pair_rotate    (pair_rotate),
    .align_valid    (align_valid),
    .align_client   (align_client),
    .align_bytes    (align_bytes),
    .align_data     (align_data),
    .underrun_bytes (count_underrun_bytes)
  );

endmodule
