`timescale 1ns / 1ps

module reset_tb;

  `include "bench_common.svh"

  localparam int TRAFFIC_CYCLES = 1500;

  assign pwr_good = 1'b1;

  int unsigned release_edge = 0;
  int unsigned ready_edge = 0;

  // values while rst_n is low
  task automatic check_reset_values();
    if (tag0_valid !== 1'b0 || tag0_data !== '0 || tag0_code !== '0 || tag1_valid !== 1'b0 || tag1_data !== '0 ||
        tag1_code !== '0 || rpt_valid !== 1'b0 || rpt_data !== '0 || pwr_rail_on !== 1'b1 ||
        pwr_trk_ready !== 1'b0 || scan_out !== '0) begin
      fail($sformatf("outputs in reset: tag0 %b %h %b, tag1 %b %h %b, rpt %b %h, rail %b, ready %b, scan %b",
                     tag0_valid, tag0_data, tag0_code, tag1_valid, tag1_data, tag1_code, rpt_valid, rpt_data,
                     pwr_rail_on, pwr_trk_ready, scan_out));
    end
  endtask

  task automatic finish_bench();
    $display("gate-reset: %0d cycles after the release, %0d words checked, %0d marker tags, %0d READBACK reports",
             edge_count - release_edge, words_checked, marker_tags, readbacks);
    $display("gate-reset: pwr_trk_ready rose %0d edges after the release", ready_edge - release_edge);
    if (errors == 0) begin
      $display("gate-reset: PASS");
      $finish;
    end
    $display("gate-reset: FAIL, %0d failures, first at %s", errors, first_failure);
    $fatal(1, "gate-reset failed");
  endtask

  always @(posedge pwr_trk_ready) begin
    if (ready_edge == 0) begin
      ready_edge = edge_count;
    end
  end

  // Nothing is initialized: registers and memories start unknown, and so do
  // the lanes and pwr_off_req until rst_n is asserted.
  initial begin
    rst_n = 1'b1;
    pwr_off_req = 1'bx;
    repeat (4) @(negedge clk);

    // rst_n at its minimum length, asserted between edges
    #(PERIOD * 3 / 10);
    rst_n = 1'b0;
    pwr_off_req = 1'b0;
    traffic = 1'b1;
    #1ps;
    check_reset_values();
    @(negedge clk);
    check_reset_values();
    #(PERIOD * 13 / 10 - 1ps);
    check_reset_values();
    #1ps;
    rst_n = 1'b1;
    release_edge = edge_count + 2;
    configure();

    // traffic, with the domain powering up and tracking
    wait_ready("the release of rst_n", TRAFFIC_CYCLES);
    wait_tags("the release of rst_n", TRAFFIC_CYCLES);
    read_register(ADDR_STATUS, 16'd1);
    wait_readbacks("the release of rst_n", 200);
    while (edge_count < release_edge + TRAFFIC_CYCLES) begin
      @(negedge clk);
    end
    finish_bench();
  end

  initial begin
    #(100us);
    fail("the bench did not finish in 100 us of simulated time");
    finish_bench();
  end

endmodule
