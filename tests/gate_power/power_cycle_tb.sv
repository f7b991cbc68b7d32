`timescale 1ns / 1ps

module power_cycle_tb;

  `include "bench_common.svh"
  `include "switched_domain.svh"

  // pwr_good leads the rail by the integration note's minimum
  localparam realtime LEAD = 40ns;
  localparam realtime GOOD_DELAY = 500ns;
  localparam int DECAY_CYCLES = 128;

  typedef enum int {
    RESET,
    UP,
    START,
    CLEAR,
    READY,
    DOWN,
    RAILOFF,
    OFF
  } state_t;

  int unsigned falls [8][8];
  int unsigned collapses = 0;
  int          round_offset = 0;

  task automatic note_fall(input state_t state, input int offset);
    bit seen;
    case (state)
      RESET: seen = rst_n === 1'b0;
      READY: seen = pwr_trk_ready === 1'b1;
      RAILOFF: seen = pwr_rail_on === 1'b0 && pwr_good === 1'b1;
      OFF: seen = pwr_rail_on === 1'b0 && pwr_good === 1'b1;
      default: seen = rst_n === 1'b1 && pwr_rail_on === 1'b1 && pwr_trk_ready === 1'b0;
    endcase
    if (!seen) begin
      fail($sformatf("pwr_good fall meant for %s found rst_n %b, pwr_rail_on %b, pwr_trk_ready %b", state.name(),
                     rst_n, pwr_rail_on, pwr_trk_ready));
    end
    falls[state][offset]++;
  endtask

  // rail-switch model
  logic rail_good = 1'b1;
  logic fault = 1'b0;
  logic glitch = 1'b0;
  int   rail_rises = 0;
  realtime decay_time = DECAY_CYCLES * PERIOD;

  assign pwr_good = glitch | (rail_good & ~fault);

  always @(posedge pwr_rail_on) begin
    rail_rises++;
  end

  task automatic rail_collapse();
    switched_rail_off();
    collapses++;
  endtask

  task automatic rail_restore();
    int released;
    switched_rail_on();
    released = switched_resets_released();
    if (released > 0) begin
      fail($sformatf("%0d reset nets of the switched registers are released as the rail returns", released));
    end
  endtask

  // A fault pulls pwr_good low at once. A requested switch-off lowers it
  // after the rail's decay time. Either way the rail leaves its range LEAD
  // later, and it ramps again only once pwr_rail_on has stayed high for the
  // whole ramp with no fault.
  initial begin : rail_switch
    int rises;
    forever begin
      wait (pwr_rail_on === 1'b0 || fault);
      if (!fault) begin
        #(decay_time);
        note_fall(RAILOFF, round_offset);
      end
      rail_good = 1'b0;
      #(LEAD);
      rail_collapse();

      forever begin
        wait (pwr_rail_on === 1'b1 && !fault);
        rises = rail_rises;
        #(2us + $urandom_range(500) * 1ns);
        if (pwr_rail_on === 1'b1 && !fault && rail_rises == rises) begin
          break;
        end
      end
      rail_restore();
      #(GOOD_DELAY);
      rail_good = 1'b1;
    end
  end

  // an outside fault at a phase offset after the current edge
  task automatic pull_good(input state_t state, input int offset);
    #(offset * PERIOD / 8);
    note_fall(state, offset);
    fault = 1'b1;
    #(500ns + $urandom_range(1000) * 1ns);
    fault = 1'b0;
  endtask

  task automatic round(input int offset);
    string after;
    round_offset = offset;
    decay_time = DECAY_CYCLES * PERIOD + offset * PERIOD / 8;

    // fall in RESET, with rst_n low for its minimum of two cycles
    @(negedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    traffic = 1'b1;
    @(posedge clk);
    #(offset * PERIOD / 8);
    note_fall(RESET, offset);
    fault = 1'b1;
    #(2 * PERIOD - PERIOD / 4 - offset * PERIOD / 8);
    rst_n = 1'b1;
    configure();
    #(800ns);
    fault = 1'b0;
    after = $sformatf("a fall in RESET at offset %0d", offset);
    wait_ready(after, 3000);
    wait_tags(after, 1500);
    read_register(ADDR_STATUS, 16'd1);
    wait_readbacks(after, 200);

    // fall in READY, then in UP, START and CLEAR of the power-ups that follow
    @(posedge clk);
    pull_good(READY, offset);
    @(posedge pwr_good);
    @(posedge clk);
    pull_good(UP, offset);
    @(posedge pwr_good);
    repeat (3 + 8) @(posedge clk);
    pull_good(START, offset);
    @(posedge pwr_good);
    repeat (3 + 16 + 260) @(posedge clk);
    pull_good(CLEAR, offset);
    after = $sformatf("a fall in CLEAR at offset %0d", offset);
    wait_ready(after, 3000);
    wait_tags(after, 1500);

    // fall in DOWN, two edges after a one-cycle request is sampled
    @(negedge clk);
    pwr_off_req = 1'b1;
    @(negedge clk);
    pwr_off_req = 1'b0;
    repeat (2) @(posedge clk);
    pull_good(DOWN, offset);
    after = $sformatf("a fall in DOWN at offset %0d", offset);
    wait_ready(after, 3000);
    wait_tags(after, 1500);

    // requested power-down: the rail model's fall lands in RAILOFF at this offset
    @(negedge clk);
    pwr_off_req = 1'b1;
    wait (pwr_rail_on === 1'b0);
    wait (pwr_good === 1'b0);
    repeat (8) @(negedge clk);
    read_register(ADDR_STATUS, 16'd0);
    wait_readbacks("a requested power-down", 200);
    read_register(ADDR_BUSY_COUNT, 16'd0);
    wait_readbacks("a requested power-down", 200);

    // fall in OFF: a pwr_good pulse while the rail is off
    @(negedge clk);
    glitch = 1'b1;
    repeat (4) @(posedge clk);
    #(offset * PERIOD / 8);
    note_fall(OFF, offset);
    glitch = 1'b0;
    repeat (16) @(negedge clk);
    pwr_off_req = 1'b0;
    after = $sformatf("a fall in OFF at offset %0d", offset);
    wait_ready(after, 3000);
    wait_tags(after, 1500);
    wait_track(after, 6000);
  endtask

  task automatic finish_bench();
    string line;
    bit    covered = 1'b1;
    $display("gate-power-cycle: pwr_good falls by sequencer state and phase offset (eighths of a period)");
    for (int state = 0; state < 8; state++) begin
      line = $sformatf("gate-power-cycle:   %s", state_t'(state).name());
      while (line.len() < 28) begin
        line = {line, " "};
      end
      for (int offset = 0; offset < 8; offset++) begin
        line = {line, $sformatf(" %2d", falls[state][offset])};
        covered &= falls[state][offset] > 0;
      end
      $display("%s", line);
    end
    $display("gate-power-cycle: %0d rail collapses, %0d cycles, %0d words checked, %0d ON events left OFF",
             collapses, edge_count, words_checked, words_off);
    $display("gate-power-cycle: %0d marker tags, %0d TRACK reports, %0d LOST reports, %0d READBACK reports",
             marker_tags, track_reports, lost_reports, readbacks);
    $display("gate-power-cycle: %0d nets leave the switched domain, %0d of them reach a cell other than a clamp",
             SWITCHED_CROSSINGS, SWITCHED_UNCLAMPED);
    $display("gate-power-cycle: %0d switched registers, %0d without a reset, %0d reset nets checked at each return",
             SWITCHED_REGISTERS, SWITCHED_UNRESET, SWITCHED_RESET_NETS);
    if (errors == 0 && !covered) begin
      fail("a state and offset was not exercised");
    end
    if (errors == 0) begin
      $display("gate-power-cycle: PASS");
      $finish;
    end
    $display("gate-power-cycle: FAIL, %0d failures, first at %s", errors, first_failure);
    $fatal(1, "gate-power-cycle failed");
  endtask

  initial begin
    rst_n = 1'b1;
    pwr_off_req = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      round(offset);
      $display("gate-power-cycle: round %0d done at edge %0d, %0d failures", offset, edge_count, errors);
    end
    finish_bench();
  end

  initial begin
    #(3ms);
    fail("the bench did not finish in 3 ms of simulated time");
    finish_bench();
  end

endmodule
