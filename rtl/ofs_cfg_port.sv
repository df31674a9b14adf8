// Register port
module ofs_cfg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // Register clock side

  logic        request_input;
  logic        write_input;
  logic [15:0] address_input;
  logic [31:0] wdata_input;
  logic        request_level;
  logic        ack_output;
  logic        core_running;
  logic        ack_sync_rst_n;
  logic        ack_seen;
  logic        ack_taken;
  logic        ack_level;
  logic        request_seen;
  logic        access_done;

  // Register the port
  // Address and data load only while no access is open, so they stay put while the core
  // side samples them.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      request_input <= 1'b0;
    else
      request_input <= cfg_req;
  end

  always_ff @(posedge reg_clk) begin
    if (!request_level && !ack_output) begin
      write_input   <= cfg_write;
      address_input <= cfg_addr;
      wdata_input   <= cfg_wdata;
    end
  end

  // Follow the core reset in reg_clk
  // A core reset clears the acknowledge level and any write behind it. The acknowledge
  // synchronizer is therefore held clear, and no acknowledge is taken, from the moment the
  // core reset is asserted until two reg_clk edges after it ends. The request stays up, and
  // the core performs the access again after the reset.
  ofs_reset_sync u_core_reset_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_running)
  );

  assign ack_sync_rst_n = reg_rst_n && core_running;

  ofs_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_sync_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  assign ack_taken = ack_seen && core_running;

  // Run the handshake towards the core
  // The request level drops as soon as the acknowledge is taken, so a core reset after that
  // point cannot repeat the access. A new request waits until the core has dropped its
  // acknowledge of the previous one.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      ack_output    <= 1'b0;
    end
    else if (!request_level && !ack_output) begin
      request_level <= request_input && !ack_seen;
    end
    else if (request_level) begin
      if (ack_taken) begin
        request_level <= 1'b0;
        ack_output    <= 1'b1;
      end
    end
    else if (!request_input && !ack_seen) begin
      ack_output <= 1'b0;
    end
  end

  // Capture the read data while the acknowledge is seen
  // The enable leaves out the core reset term, so that every bit is loaded on the edge
  // that takes the acknowledge.
  always_ff @(posedge reg_clk) begin
    if (request_level && ack_seen)
      cfg_rdata <= access_rdata;
  end

  // Drop cfg_ack as soon as the register reset is asserted
  assign cfg_ack = ack_output & reg_rst_n;

  // Core side

  ofs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Start one access per request
  // The registers write the read data two cycles after access_valid, so the acknowledge
  // rises on that edge, with the data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_done  <= 1'b0;
      ack_level    <= 1'b0;
    end
    else begin
      access_valid <= request_seen && !ack_level && !access_valid && !access_done;
      access_done  <= access_valid;
      if (access_done)
        ack_level <= 1'b1;
      else if (!request_seen)
        ack_level <= 1'b0;
    end
  end

  // Capture the address and data qualified by the request
  always_ff @(posedge clk) begin
    if (request_seen && !ack_level && !access_valid && !access_done) begin
      access_write   <= write_input;
      access_address <= address_input;
      access_wdata   <= wdata_input;
    end
  end

endmodule
