// Reset testbench

module mtr_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_STAGE0 = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4D545231;
  localparam int RESET_CYCLES = 16;
  localparam int CORE_SETTLE = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int AXI_TIMEOUT = 200;
  localparam realtime DRIVE_OFFSET = 0.2;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [159:0] desc_data;
  logic verdict_valid;
  logic [39:0] verdict_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_phase;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  mtr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run a 941 ps clock
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // Run state
  int cycle = 0;
  int errors = 0;
  bit axi_started = 1'b0;
  bit skip_core_reset = 1'b0;
  bit skip_axi_reset = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s at cycle %0d", message, cycle);
  endtask

  // Check the outputs at every edge
  // The core outputs are checked once the reset registers have taken rst_n, and the AXI outputs from the
  // edge after the first axi_clk edge, which resets them. Data and responses are checked while their valid
  // is high. Each signal is tested on its own, because Icarus 13 reports a concatenation as unknown even
  // when every bit is known.
  always @(posedge clk) begin
    cycle++;
    if (cycle > CORE_SETTLE) begin
      if ($isunknown(desc_ready)) fail($sformatf("desc_ready is %b", desc_ready));
      if ($isunknown(verdict_valid)) fail($sformatf("verdict_valid is %b", verdict_valid));
      if ($isunknown(axi_phase)) fail($sformatf("axi_phase is %b", axi_phase));
      if (verdict_valid === 1'b1 && $isunknown(verdict_data)) fail("verdict_data unknown while verdict_valid is high");
    end
    if (axi_started) begin
      if ($isunknown(s_axi_awready)) fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if ($isunknown(s_axi_wready)) fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) fail($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
      if ($isunknown(s_axi_arready)) fail($sformatf("s_axi_arready is %b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) fail($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("s_axi_bresp unknown while s_axi_bvalid is high");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) fail("s_axi_rresp unknown while s_axi_rvalid is high");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) fail("s_axi_rdata unknown while s_axi_rvalid is high");
    end
    if (!axi_started && rst_n === 1'b1 && axi_phase === 1'b1) begin
      axi_started = 1'b1;
      $display("reset-tb: first axi_clk edge at cycle %0d, AXI outputs checked from the next", cycle);
    end
  end

  // Wait for a rising edge of axi_clk, seen as axi_phase high at a clk edge
  task automatic axi_edge();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 4 * AXI_TIMEOUT) begin
        fail("no axi_clk edge");
        stop_run();
      end
    end while (axi_phase !== 1'b1);
  endtask

  // Read one register
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_edge();
    #(DRIVE_OFFSET);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("read of %h not accepted", address));
    end while (s_axi_arready !== 1'b1 && waited <= AXI_TIMEOUT);
    #(DRIVE_OFFSET);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (waited > AXI_TIMEOUT) fail($sformatf("read of %h not answered", address));
    end while (s_axi_rvalid !== 1'b1 && waited <= AXI_TIMEOUT);
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  // Write one register, address and data together
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    axi_edge();
    #(DRIVE_OFFSET);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited <= AXI_TIMEOUT) begin
      axi_edge();
      waited++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      #(DRIVE_OFFSET);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
    end
    if (!(address_taken && data_taken)) fail($sformatf("write of %h not accepted", address));
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited <= AXI_TIMEOUT) begin
      axi_edge();
      waited++;
    end
    if (waited > AXI_TIMEOUT) fail($sformatf("write of %h not answered", address));
    response = s_axi_bresp;
  endtask

  task automatic stop_run();
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // Drive idle inputs, data unknown
  initial begin
    desc_valid = 1'b0;
    desc_data = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // Reset, then check
  initial begin : run
    logic [31:0] data;
    logic [1:0] response;

    // Read the bad-input switches
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_axi_reset = $test$plusargs("skip_axi_reset");
    if (skip_core_reset) $display("reset-tb: rst_n is never asserted");
    if (skip_axi_reset) $display("reset-tb: axi_rst_n is never asserted");

    // Assert both resets with clk running
    rst_n = skip_core_reset;
    axi_rst_n = skip_axi_reset;
    $display("reset-tb: resets applied for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Expect the core outputs low before the release
    if (!skip_core_reset) begin
      if (desc_ready !== 1'b0) fail($sformatf("desc_ready is %b during core reset", desc_ready));
      if (verdict_valid !== 1'b0) fail($sformatf("verdict_valid is %b during core reset", verdict_valid));
      if (axi_phase !== 1'b0) fail($sformatf("axi_phase is %b during core reset", axi_phase));
    end

    // Release both
    #(DRIVE_OFFSET);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset-tb: resets released at cycle %0d", cycle);

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset-tb: %0d idle cycles checked, desc_ready %b, verdict_valid %b", IDLE_CYCLES, desc_ready,
             verdict_valid);
    if (!axi_started) fail("axi_clk not running after the release");

    // Read ID and STATUS, write a stage register
    axi_read(REG_ID, data, response);
    $display("reset-tb: ID read %h, response %b", data, response);
    if (data !== ID_VALUE || response !== 2'b00) fail("ID read wrong");
    axi_read(REG_STATUS, data, response);
    $display("reset-tb: STATUS read %h, response %b", data, response);
    if (data[1] !== 1'b1 || response !== 2'b00) fail("STATUS.READY not set");
    axi_write(REG_STAGE0, 32'h0000_A5A5, response);
    $display("reset-tb: STAGE0 write, response %b", response);
    if (response !== 2'b00) fail("STAGE0 write refused");
    axi_read(REG_STAGE0, data, response);
    $display("reset-tb: STAGE0 read %h, response %b", data, response);
    if (data !== 32'h0000_A5A5 || response !== 2'b00) fail("STAGE0 read back wrong");

    repeat (16) @(posedge clk);
    $display("reset-tb: outputs checked up to cycle %0d", cycle);
    stop_run();
  end

  // Stop a hung run
  initial begin
    #(20000.0);
    fail("time-out");
    stop_run();
  end

endmodule
