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
  logic        ack_seen;
  logic        ack_level;
  logic        request_seen;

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

  // Run the handshake towards the core
  // The request level drops as soon as the acknowledge is seen, so a core reset after that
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
      if (ack_seen) begin
        request_level <= 1'b0;
        ack_output    <= 1'b1;
      end
    end
    else if (!request_input && !ack_seen) begin
      ack_output <= 1'b0;
    end
  end

  // Capture the read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (request_level && ack_seen)
      cfg_rdata <= access_rdata;
  end

  // Drop cfg_ack as soon as the register reset is asserted
  assign cfg_ack = ack_output & reg_rst_n;

  ofs_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Core side

  ofs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Start one access per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      ack_level    <= 1'b0;
    end
    else begin
      access_valid <= request_seen && !ack_level && !access_valid;
      if (access_valid)
        ack_level <= 1'b1;
      else if (!request_seen)
        ack_level <= 1'b0;
    end
  end

  // Capture the address and data qualified by the request
  always_ff @(posedge clk) begin
    if (request_seen && !ack_level && !access_valid) begin
      access_write   <= write_input;
      access_address <= address_input;
      access_wdata   <= wdata_input;
    end
  end

endmodule
