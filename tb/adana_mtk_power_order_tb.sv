`timescale 1ns/1ps

// The order of the PD_TRK clock against its clamps, reset and rail shows at no port, so it is probed
// inside the design. The sign-off bench may not reach inside the design, so this top wraps it.
module adana_mtk_power_order_tb;

  adana_mtk_tb bench ();

  localparam int START_CYCLES = 16;

  int trk_edges;
  int edges_seen;
  int run_length;
  int checked_edges;
  bit checked_before;
  bit rail_before;
  bit open_before;
  bit reset_before;
  bit open_at_last_tick;

  initial begin
    trk_edges = 0;
    edges_seen = 0;
    run_length = 0;
    checked_edges = 0;
    checked_before = 0;
    rail_before = 0;
    open_before = 0;
    reset_before = 0;
    open_at_last_tick = 0;
  end

  always @(posedge bench.dut.trk_clk)
    trk_edges++;

  // sampled half a cycle after each edge of clk, in mission mode with the sequencer out of reset
  always @(negedge bench.clk) begin
    bit ticked;
    bit checked;
    bit rail;
    bit open;
    bit in_reset;
    ticked = trk_edges != edges_seen;
    edges_seen = trk_edges;
    run_length = ticked ? run_length + 1 : 0;
    rail = bench.pwr_rail_on === 1'b1;
    open = bench.dut.iso_n === 1'b1;
    in_reset = bench.dut.trk_rst_n !== 1'b1;
    checked = bench.test_mode === 1'b0 && bench.dut.rst_sync_n === 1'b1;

    if (checked && checked_before) begin
      checked_edges++;

      // power-down: clamps, clock, reset, rail
      assert (!(ticked && !rail))
        else bench.fail("power order: the PD_TRK clock runs with pwr_rail_on low");
      assert (!(open && !ticked))
        else bench.fail("power order: the PD_TRK clock is stopped with the clamps open");
      if (!reset_before && in_reset)
        assert (!ticked && !open)
          else bench.fail($sformatf("power order: the PD_TRK reset asserted with the clock %s and the clamps %s",
                                    ticked ? "running" : "stopped", open ? "open" : "closed"));
      if (rail_before && !rail)
        assert (!ticked && in_reset && !open && !open_at_last_tick)
          else bench.fail("power order: pwr_rail_on fell before the clamps closed and the PD_TRK clock stopped");

      // power-up: clock under reset, release, then clamps
      if (reset_before && !in_reset)
        assert (run_length >= START_CYCLES && !open)
          else bench.fail($sformatf("power order: the PD_TRK reset released after %0d clock edges under it",
                                    run_length));
      if (!open_before && open)
        assert (!in_reset && ticked)
          else bench.fail("power order: the clamps opened before the PD_TRK clock ran out of reset");
    end

    if (ticked)
      open_at_last_tick = open;
    rail_before = rail;
    open_before = open;
    reset_before = in_reset;
    checked_before = checked;
  end

  final
    $display("power order: %0d edges checked, %0d PD_TRK clock edges", checked_edges, trk_edges);

endmodule
