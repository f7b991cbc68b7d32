`timescale 1ns/1ps

module bist_tb;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h08;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h09;
  localparam logic [7:0] ADDR_BIST_FAIL   = 8'h0A;
  localparam logic [7:0] ADDR_STATUS      = 8'h0B;
  localparam int         READY_TIMEOUT    = 2000;
  localparam int         TEST_TIMEOUT     = 10000;
  localparam int         POLL_CYCLES      = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ev0_valid = 1'b0;
  logic [31:0] ev0_data = '0;
  logic        pwr_good = 1'b0;
  logic        tag0_valid;
  logic [31:0] tag0_data;
  logic [4:0]  tag0_code;
  logic        tag1_valid;
  logic [31:0] tag1_data;
  logic [4:0]  tag1_code;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        pwr_rail_on;
  logic        pwr_trk_ready;
  logic [9:0]  scan_out;

  adana_mtk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev0_valid     (ev0_valid),
    .ev0_data      (ev0_data),
    .ev1_valid     (1'b0),
    .ev1_data      (32'd0),
    .pwr_off_req   (1'b0),
    .pwr_good      (pwr_good),
    .tag0_valid    (tag0_valid),
    .tag0_data     (tag0_data),
    .tag0_code     (tag0_code),
    .tag1_valid    (tag1_valid),
    .tag1_data     (tag1_data),
    .tag1_code     (tag1_code),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b1),
    .pwr_rail_on   (pwr_rail_on),
    .pwr_trk_ready (pwr_trk_ready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // clk_core, 7.843 ns
  always #3.9215ns clk = !clk;

  // rail switch: power-good follows the request after the rail settles
  always @(pwr_rail_on) begin
    pwr_good <= #200ns (pwr_rail_on === 1'b1);
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // read-back reports, sampled at the falling edge since rpt_ready is always 1
  int          readbacks = 0;
  logic [7:0]  readback_address;
  logic [15:0] readback_value;
  int          unknown_reports = 0;
  bit          ready_seen = 1'b0;
  int          ready_drops = 0;

  always @(negedge clk) begin
    if (rst_n && $isunknown(rpt_valid)) begin
      unknown_reports++;
    end
    if (ready_seen && pwr_trk_ready !== 1'b1) begin
      ready_drops++;
    end
    if (rpt_valid === 1'b1 && rpt_data[63:62] == 2'd2) begin
      readback_address = rpt_data[61:54];
      readback_value = rpt_data[15:0];
      readbacks++;
    end
  end

  int failures = 0;

  task automatic send_word(logic [31:0] word);
    ev0_valid = 1'b1;
    ev0_data = word;
    @(negedge clk);
    ev0_valid = 1'b0;
    ev0_data = '0;
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] value);
    send_word({2'd2, address, 1'b0, 5'd0, value});
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    int seen;
    int waited;

    seen = readbacks;
    send_word({2'd2, address, 1'b1, 21'd0});
    for (waited = 0; waited < 64; waited++) begin
      if (readbacks != seen && readback_address == address) begin
        break;
      end
      @(negedge clk);
    end
    if (waited == 64) begin
      $error("no read-back of register %h within 64 cycles", address);
      $finish;
    end
    value = readback_value;
  endtask

  logic [15:0] value;
  int          start_cycle;
  bit          seen_running;
  logic [15:0] status;
  logic [15:0] fail_mask;

  initial begin
    // power-up and clear sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (pwr_trk_ready !== 1'b1) begin
      if (cycle > READY_TIMEOUT) begin
        $error("pwr_trk_ready not high %0d cycles after reset", READY_TIMEOUT);
        $finish;
      end
      @(negedge clk);
    end
    ready_seen = 1'b1;
    $display("tracking domain ready at cycle %0d, after the power-up and the clear sweep", cycle);

    read_register(ADDR_STATUS, value);
    if (value !== 16'h0001) begin
      $error("STATUS reads %h before the test, expected 0001", value);
      failures++;
    end
    read_register(ADDR_BIST_STATUS, value);
    if (value !== 16'h0000) begin
      $error("BIST_STATUS reads %h before the test, expected 0000", value);
      failures++;
    end

    // start, then poll until done
    write_register(ADDR_BIST_CTRL, 16'h0001);
    start_cycle = cycle;
    seen_running = 1'b0;
    do begin
      repeat (POLL_CYCLES) @(negedge clk);
      read_register(ADDR_BIST_STATUS, status);
      seen_running |= status[0] === 1'b1;
      if (cycle - start_cycle > TEST_TIMEOUT) begin
        $error("memory test not done %0d cycles after its start", TEST_TIMEOUT);
        $finish;
      end
    end while (status[1] !== 1'b1);
    read_register(ADDR_BIST_FAIL, fail_mask);
    $display("memory test done within %0d cycles of its start", cycle - start_cycle);
    $display("BIST_STATUS 0x%h", status);
    $display("BIST_FAIL 0x%h", fail_mask);

    for (int bank = 0; bank < 8; bank++) begin
      $display("interval bank %0d: %s", bank, fail_mask[bank] === 1'b0 ? "pass" : "fail");
    end
    for (int bank = 0; bank < 8; bank++) begin
      $display("vote bank %0d: %s", bank, fail_mask[8 + bank] === 1'b0 ? "pass" : "fail");
    end

    if (!seen_running) begin
      $error("BIST_STATUS never showed the test running");
      failures++;
    end
    if (status !== 16'h0002) begin
      $error("BIST_STATUS reads %h after the test, expected 0002", status);
      failures++;
    end
    if (fail_mask !== 16'h0000) begin
      $error("BIST_FAIL reads %h, expected 0000", fail_mask);
      failures++;
    end
    if (ready_drops != 0) begin
      $error("pwr_trk_ready low in %0d cycles after the power-up", ready_drops);
      failures++;
    end
    if (unknown_reports != 0) begin
      $error("rpt_valid unknown in %0d cycles after reset", unknown_reports);
      failures++;
    end
    if (failures == 0) begin
      $display("bist_tb passed");
    end else begin
      $display("bist_tb failed");
    end
    $finish;
  end

endmodule
