// Four-state reset testbench
`timescale 1ns/1ps
module reset_x_tb;

  localparam int ID_ADDRESS = 'h0000;
  localparam int STATUS_ADDRESS = 'h0004;
  localparam int RATE_ADDRESS = 'h1000;
  localparam int STATUS_READY = 'h5;

  logic         core_clk = 1'b0;
  logic         odu_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         odu_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [4:0]   ing_empty = '0;
  logic [5:0]   ing_client = '0;
  logic [255:0] ing_data = '0;
  wire          ing_crd_valid;
  wire  [5:0]   ing_crd_client;
  wire          egr_valid;
  logic         egr_ready = 1'b1;
  wire  [255:0] egr_data;
  wire  [5:0]   egr_tag;
  wire          egr_sof;
  wire  [13:0]  egr_cm;
  logic         egr_ramp_tick = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  dft_so;

  // Every register and macro row starts unknown, as Icarus leaves them
  safranbolu_ofs dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_empty      (ing_empty),
    .ing_client     (ing_client),
    .ing_data       (ing_data),
    .ing_crd_valid  (ing_crd_valid),
    .ing_crd_client (ing_crd_client),
    .odu_clk        (odu_clk),
    .odu_rst_n      (odu_rst_n),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .egr_tag        (egr_tag),
    .egr_sof        (egr_sof),
    .egr_cm         (egr_cm),
    .egr_ramp_tick  (egr_ramp_tick),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_clk       (scan_clk),
    .dft_mode       (1'b0),
    .dft_se         (1'b0),
    .dft_si         (16'd0),
    .dft_so         (dft_so)
  );

  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.137;
    forever #0.60805 odu_clk = ~odu_clk;
  end
  initial begin
    #0.291;
    forever #5.0 reg_clk = ~reg_clk;
  end
  initial begin
    #0.413;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Control signals of each domain. The core set holds the valid flags and strobes
  // between the units, besides the credit return.
  wire [16:0] core_control = {ing_crd_valid, dut.stage_hold, dut.read_valid, dut.grant_valid,
                              dut.init_done, dut.fifo_write, dut.fifo_free, dut.egress_up, dut.ramp_tick,
                              dut.access_valid};
  wire [7:0]  core_strobes = {dut.resize_active, dut.resize_done, dut.count_drop_range, dut.count_drop_credit,
                              dut.count_void, dut.count_accepted, dut.count_credit_return, dut.count_grant};
  wire [1:0]  odu_control = {egr_valid, egr_sof};
  wire        reg_control = cfg_ack;

  // Arm a domain's check three edges after its reset pin rises, once the synchronizer
  // has released, and disarm it while the pin is low
  int core_armed = 0;
  int odu_armed = 0;
  int reg_armed = 0;
  int unknown_count = 0;
  int checked_edges = 0;

  always @(posedge core_clk)
    core_armed <= !core_rst_n ? 0 : core_armed + (core_armed < 3);
  always @(posedge odu_clk)
    odu_armed <= !odu_rst_n ? 0 : odu_armed + (odu_armed < 3);
  always @(posedge reg_clk)
    reg_armed <= !reg_rst_n ? 0 : reg_armed + (reg_armed < 3);

  task automatic report_unknown(string domain, string value);
    unknown_count++;
    if (unknown_count <= 20)
      $display("reset-x: unknown %s control at %0.3f ns: %s", domain, $realtime, value);
  endtask

  always @(negedge core_clk)
    if (core_armed == 3) begin
      checked_edges++;
      if ($isunknown(core_control) || $isunknown(core_strobes))
        report_unknown("core", $sformatf("crd_valid,stage_hold,read,grant,init_done,fifo_write,fifo_free[6:0],egress_up,ramp_tick,access %b strobes %b",
                                         core_control, core_strobes));
    end
  always @(negedge odu_clk)
    if (odu_armed == 3 && $isunknown(odu_control))
      report_unknown("odu", $sformatf("egr_valid,egr_sof %b", odu_control));
  always @(negedge reg_clk)
    if (reg_armed == 3 && $isunknown(reg_control))
      report_unknown("reg", $sformatf("cfg_ack %b", reg_control));

  // Four-phase register access
  task automatic access(input bit write, input int address, input int unsigned wdata, output int unsigned rdata);
    int cycles = 0;
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = 16'(address);
    cfg_wdata = wdata;
    while (cfg_ack !== 1'b1 && cycles < 400) begin
      @(posedge reg_clk);
      cycles++;
    end
    rdata = cfg_rdata;
    @(negedge reg_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && cycles < 800) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (cycles >= 400) begin
      $display("reset-x: FAIL no acknowledge for 0x%04x", address);
      $finish;
    end
  endtask

  task automatic wait_ready(string what);
    int unsigned value = 0;
    for (int poll = 0; poll < 100 && (value & STATUS_READY) != STATUS_READY; poll++)
      access(0, STATUS_ADDRESS, 0, value);
    if ((value & STATUS_READY) != STATUS_READY) begin
      $display("reset-x: FAIL STATUS stays at 0x%08x after %s", value, what);
      $finish;
    end
    $display("reset-x: ready after %s at %0.1f ns", what, $realtime);
  endtask

  // Send one packet of client 0, four words to a cell, while credits last
  int credits = 0;
  always @(posedge core_clk)
    if (!core_rst_n)
      credits <= 0;
    else if (ing_crd_valid === 1'b1 && ing_crd_client == 6'd0)
      credits <= credits + 1;

  task automatic send_packet(int words);
    for (int word = 0; word < words; word++) begin
      @(negedge core_clk);
      if (word % 4 == 0) begin
        ing_valid = 1'b0;
        while (credits == 0)
          @(negedge core_clk);
        credits = credits - 1;
      end
      ing_valid = 1'b1;
      ing_sop = word == 0;
      ing_eop = word == words - 1;
      ing_empty = word == words - 1 ? 5'd7 : 5'd0;
      ing_client = 6'd0;
      ing_data = {8{$urandom}};
    end
    @(negedge core_clk);
    ing_valid = 1'b0;
  endtask

  task automatic run_traffic(real duration);
    int unsigned value;
    access(1, RATE_ADDRESS, 32'd4096, value);
    fork
      repeat (3) send_packet(6);
      #(duration);
    join
  endtask

  // Hold one reset low in mid-traffic, alone
  task automatic pulse_reset(string name);
    $display("reset-x: %s reset alone at %0.1f ns", name, $realtime);
    fork
      run_traffic(300.0);
      begin
        #(150.0);
        if (name == "core")
          core_rst_n = 1'b0;
        else if (name == "odu")
          odu_rst_n = 1'b0;
        else
          reg_rst_n = 1'b0;
        #(23.7);
        core_rst_n = 1'b1;
        odu_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    join
    wait_ready({name, " reset"});
    run_traffic(500.0);
  endtask

  // Count the traffic that the checks saw
  int words_out = 0;
  int frames_out = 0;
  int credits_returned = 0;
  always @(posedge odu_clk)
    if (egr_valid === 1'b1 && egr_ready) begin
      words_out++;
      frames_out += egr_sof === 1'b1;
    end
  always @(posedge core_clk)
    credits_returned += ing_crd_valid === 1'b1;

  // Egress back-pressure and ramp ticks
  always @(posedge odu_clk) begin
    egr_ready <= $urandom_range(3) != 0;
    egr_ramp_tick <= $urandom_range(63) == 0;
  end

  initial begin
    int unsigned value;
    #(1.0);
    if (!$isunknown(dut.\u_packet_buffer.g_pair[0].u_bank_pair.u_low.u_macro .memory[0]) ||
        !$isunknown(dut.\u_packet_buffer.u_cell_reader.u_link.u_macro .memory[0]) ||
        !$isunknown(dut.\u_grant_engine.u_context_bucket_0.u_macro .memory[0]) ||
        !$isunknown(dut.\u_egress_fifo.g_macro[0].u_regfile.u_macro .memory[0])) begin
      $display("reset-x: FAIL the macro models do not start unknown");
      $finish;
    end
    $display("reset-x: every register and macro row starts unknown");

    // Release the three resets of power-up
    #(40.0);
    reg_rst_n = 1'b1;
    #(3.3);
    odu_rst_n = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    access(0, ID_ADDRESS, 0, value);
    $display("reset-x: ID 0x%08x", value);
    wait_ready("power-up");
    run_traffic(1000.0);

    pulse_reset("core");
    pulse_reset("odu");
    pulse_reset("reg");

    $display("reset-x: %0d credits returned, %0d words and %0d frame starts at the east port",
             credits_returned, words_out, frames_out);
    $display("reset-x: %0d core edges checked, %0d unknown control values", checked_edges, unknown_count);
    if (unknown_count == 0 && checked_edges > 1000)
      $display("reset-x: PASS");
    else
      $display("reset-x: FAIL");
    $finish;
  end

  initial begin
    #(20000.0);
    $display("reset-x: FAIL watchdog");
    $finish;
  end

endmodule
