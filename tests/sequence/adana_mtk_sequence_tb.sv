`timescale 1ns/1ps

module adana_mtk_sequence_tb;

  localparam real PERIOD_NS = 7.843;
  localparam int  EDGES = 32768;

  localparam logic [31:0] WORD_STATUS_READ    = 32'h82E0_0000;
  localparam logic [31:0] WORD_BIST_START     = 32'h8200_0001;
  localparam logic [31:0] WORD_BIST_POLL      = 32'h8260_0000;
  localparam logic [31:0] WORD_BIST_FAIL_READ = 32'h82A0_0000;
  localparam logic [31:0] WORD_BUSY_READ      = 32'h8320_0000;

  localparam logic [4:0] CODE_NOT_ON = 5'b0_0000;
  localparam logic [4:0] CODE_OFF    = 5'b0_0101;

  logic        clk;
  logic        rst_n;
  logic        ev0_valid;
  logic [31:0] ev0_data;
  logic        ev1_valid;
  logic [31:0] ev1_data;
  logic        pwr_off_req;
  logic        pwr_good;
  logic        tag0_valid;
  logic [31:0] tag0_data;
  logic [4:0]  tag0_code;
  logic        tag1_valid;
  logic [31:0] tag1_data;
  logic [4:0]  tag1_code;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        pwr_rail_on;
  logic        pwr_trk_ready;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  adana_mtk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev0_valid     (ev0_valid),
    .ev0_data      (ev0_data),
    .ev1_valid     (ev1_valid),
    .ev1_data      (ev1_data),
    .pwr_off_req   (pwr_off_req),
    .pwr_good      (pwr_good),
    .tag0_valid    (tag0_valid),
    .tag0_data     (tag0_data),
    .tag0_code     (tag0_code),
    .tag1_valid    (tag1_valid),
    .tag1_data     (tag1_data),
    .tag1_code     (tag1_code),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .pwr_rail_on   (pwr_rail_on),
    .pwr_trk_ready (pwr_trk_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // verdicts
  int failures = 0;

  function automatic void fail(string row, string message);
    failures++;
    if (failures <= 40)
      $display("FAIL %s: %s", row, message);
  endfunction

  function automatic string at(string base, int offset);
    return $sformatf("%s%s%0d", base, offset < 0 ? "" : "+", offset);
  endfunction

  function automatic void row(string name, string base, int base_edge, int expected, int measured_edge,
                              string how = "");
    bit ok;
    ok = measured_edge >= 0 && measured_edge - base_edge == expected;
    if (measured_edge < 0)
      $display("ROW %s: expected %s, not reached (%s = edge %0d)%s FAIL", name, at(base, expected), base,
               base_edge, how);
    else
      $display("ROW %s: expected %s, measured %s (%s = edge %0d)%s %s", name, at(base, expected),
               at(base, measured_edge - base_edge), base, base_edge, how, ok ? "PASS" : "FAIL");
    if (!ok)
      failures++;
  endfunction

  function automatic void value_row(string name, string expected, string measured);
    bit ok;
    ok = expected == measured;
    $display("ROW %s: expected %s, measured %s %s", name, expected, measured, ok ? "PASS" : "FAIL");
    if (!ok)
      failures++;
  endfunction

  // what the ports show: inputs as each edge samples them, outputs as they stand after each edge
  int          edge_count = 0;
  logic        in_rst [EDGES];
  logic        in_valid [EDGES][2];
  logic [31:0] in_word [EDGES][2];
  logic        out_ready [EDGES];
  logic        out_rail [EDGES];
  logic        out_rpt_valid [EDGES];
  logic [63:0] out_rpt_data [EDGES];
  logic        out_tag_valid [EDGES][2];
  logic [31:0] out_tag_data [EDGES][2];
  logic [4:0]  out_tag_code [EDGES][2];
  logic [9:0]  out_scan [EDGES];

  // probed inside, for rows that no port shows
  logic        trk_tick [EDGES];
  logic        trk_reset [EDGES];
  logic        trk_taken [EDGES];
  string       seq_state [EDGES];

  int trk_edges = 0;
  int trk_edges_before = 0;

  always @(posedge dut.trk_clk)
    trk_edges++;

  always @(negedge clk) begin
    trk_tick[edge_count] = trk_edges != trk_edges_before;
    trk_edges_before = trk_edges;
  end

  // read requests waiting for their read-back
  int read_edge [$];
  int read_addr [$];
  int read_value [int];

  // counts of the checks made on every edge
  int words_checked = 0;
  int words_wrong = 0;
  int on_down_checked = 0;
  int on_down_wrong = 0;
  int other_checked = 0;
  int other_wrong = 0;
  int scan_checked = 0;
  int scan_wrong = 0;
  int ready_checked = 0;
  int ready_wrong = 0;
  int rail_checked = 0;
  int rail_wrong = 0;
  int reset_checked = 0;
  int reset_wrong = 0;
  int reads_checked = 0;
  int reads_wrong = 0;
  int unknown_outputs = 0;

  always @(posedge clk) begin
    if (edge_count > 0) begin
      out_ready[edge_count] = pwr_trk_ready;
      out_rail[edge_count] = pwr_rail_on;
      out_rpt_valid[edge_count] = rpt_valid;
      out_rpt_data[edge_count] = rpt_data;
      out_tag_valid[edge_count][0] = tag0_valid;
      out_tag_data[edge_count][0] = tag0_data;
      out_tag_code[edge_count][0] = tag0_code;
      out_tag_valid[edge_count][1] = tag1_valid;
      out_tag_data[edge_count][1] = tag1_data;
      out_tag_code[edge_count][1] = tag1_code;
      out_scan[edge_count] = scan_out;
      trk_reset[edge_count] = dut.trk_rst_n;
      trk_taken[edge_count] = dut.trk_valid[0];
      seq_state[edge_count] = dut.u_pwr_seq.state.name();
    end

    edge_count++;
    if (edge_count >= EDGES - 1) begin
      fail("time-out", $sformatf("the sequence did not end within %0d edges", EDGES));
      finish_run();
    end
    in_rst[edge_count] = rst_n;
    in_valid[edge_count][0] = ev0_valid;
    in_word[edge_count][0] = ev0_data;
    in_valid[edge_count][1] = ev1_valid;
    in_word[edge_count][1] = ev1_data;
    note_reads(edge_count);

    if (edge_count > 1) begin
      check_outputs(edge_count - 1);
      check_words(edge_count - 10);
      check_reads(edge_count - 1);
    end
  end

  function automatic bit taken_by_block(int edge_index, int last);
    if (edge_index < 3)
      return 0;
    for (int e = edge_index - 2; e <= last; e++)
      if (in_rst[e] !== 1'b1)
        return 0;
    return 1;
  endfunction

  function automatic void note_reads(int e);
    for (int lane = 0; lane < 2; lane++)
      if (in_valid[e][lane] === 1'b1 && in_word[e][lane][31:30] == 2'd2 && in_word[e][lane][21] &&
          taken_by_block(e, e)) begin
        read_edge.push_back(e);
        read_addr.push_back(in_word[e][lane][29:22]);
      end
  endfunction

  // outputs after edge k, seen at edge k+1
  function automatic void check_outputs(int k);
    if ($isunknown({out_ready[k], out_rail[k], out_rpt_valid[k], out_tag_valid[k][0], out_tag_valid[k][1]})) begin
      unknown_outputs++;
      fail("control outputs known", $sformatf("an unknown control output after edge %0d", k));
    end

    if (in_rst[k + 1] === 1'b0) begin
      reset_checked++;
      if (out_tag_valid[k][0] !== 0 || out_tag_valid[k][1] !== 0 || out_tag_data[k][0] !== 0 ||
          out_tag_data[k][1] !== 0 || out_tag_code[k][0] !== 0 || out_tag_code[k][1] !== 0 ||
          out_rpt_valid[k] !== 0 || out_rpt_data[k] !== 0 || out_ready[k] !== 0 || out_rail[k] !== 1) begin
        reset_wrong++;
        fail("resets: outputs while rst_n is low", $sformatf("after edge %0d", k));
      end
    end else if (seq_state[k] != "") begin
      ready_checked++;
      if (out_ready[k] !== (seq_state[k] == "READY")) begin
        ready_wrong++;
        fail("down: pwr_trk_ready 0 outside READY",
             $sformatf("pwr_trk_ready %b in %s after edge %0d", out_ready[k], seq_state[k], k));
      end
      rail_checked++;
      if (out_rail[k] !== !(seq_state[k] == "RAILOFF" || seq_state[k] == "OFF")) begin
        rail_wrong++;
        fail("down: pwr_rail_on 0 in RAILOFF and OFF only",
             $sformatf("pwr_rail_on %b in %s after edge %0d", out_rail[k], seq_state[k], k));
      end
      if (seq_state[k] != "READY" && test_mode === 1'b0) begin
        scan_checked++;
        if (out_scan[k][9:2] !== 0) begin
          scan_wrong++;
          fail("down: scan_out[9:2] 0", $sformatf("%h in %s after edge %0d", out_scan[k][9:2], seq_state[k], k));
        end
      end
    end
  endfunction

  // the word sampled at edge j, seen after edge j+7, with pwr_trk_ready known to j+8
  function automatic void check_words(int j);
    bit delivered;
    bit down;
    bit on_event;
    if (j < 1)
      return;
    down = 1;
    for (int e = (j > 8 ? j - 8 : 1); e <= j + 8; e++)
      if (out_ready[e] !== 1'b0)
        down = 0;
    for (int lane = 0; lane < 2; lane++) begin
      delivered = in_valid[j][lane] === 1'b1 && taken_by_block(j, j + 8);
      words_checked++;
      if (!delivered) begin
        if (out_tag_valid[j + 7][lane] !== 0 || out_tag_data[j + 7][lane] !== 0 ||
            out_tag_code[j + 7][lane] !== CODE_NOT_ON) begin
          words_wrong++;
          fail("no word: tag outputs 0", $sformatf("lane %0d after edge %0d", lane, j + 7));
        end
        continue;
      end
      if (out_tag_valid[j + 7][lane] !== 1'b1 || out_tag_data[j + 7][lane] !== in_word[j][lane]) begin
        words_wrong++;
        fail("bypass: every word 8 edges later",
             $sformatf("lane %0d word %h of edge %0d left as %b %h", lane, in_word[j][lane], j,
                       out_tag_valid[j + 7][lane], out_tag_data[j + 7][lane]));
      end
      on_event = in_word[j][lane][31:30] == 2'd0 && in_word[j][lane][29];
      if (!on_event) begin
        other_checked++;
        if (out_tag_code[j + 7][lane] !== CODE_NOT_ON) begin
          other_wrong++;
          fail("tag code NOT_ON for other words",
               $sformatf("lane %0d word %h of edge %0d has code %b", lane, in_word[j][lane], j,
                         out_tag_code[j + 7][lane]));
        end
      end else if (down) begin
        on_down_checked++;
        if (out_tag_code[j + 7][lane] !== CODE_OFF) begin
          on_down_wrong++;
          fail("down: ON event code OFF",
               $sformatf("lane %0d word %h of edge %0d has code %b", lane, in_word[j][lane], j,
                         out_tag_code[j + 7][lane]));
        end
      end
    end
  endfunction

  // a read sampled at edge j must raise rpt_valid after edge j+3 from an empty slice
  function automatic void check_reads(int k);
    int j;
    int first;
    for (int i = 0; i < read_edge.size(); i++)
      if (read_edge[i] + 3 == k && out_rpt_valid[k] !== 1'b1) begin
        reads_wrong++;
        fail("read-back latency", $sformatf("no rpt_valid after edge %0d for the read sampled at %0d", k,
                                            read_edge[i]));
      end
    if (out_rpt_valid[k] === 1'b1 && !(read_edge.size() > 0 && read_edge[0] + 3 == k)) begin
      reads_wrong++;
      fail("read-back latency", $sformatf("rpt_valid after edge %0d without a read sampled at %0d", k, k - 3));
    end
    if (read_edge.size() == 0 || read_edge[0] + 3 != k)
      return;

    j = read_edge.pop_front();
    reads_checked++;
    first = -1;
    for (int e = j; e <= k; e++)
      if (first < 0 && out_rpt_valid[e] === 1'b1)
        first = e;
    if (first != j + 3 || out_rpt_data[k][63:62] !== 2'd2 || out_rpt_data[k][61:54] !== 8'(read_addr[0]) ||
        out_rpt_data[k][53:16] !== 0) begin
      reads_wrong++;
      fail("read-back latency", $sformatf("read sampled at %0d: rpt_valid first after edge %0d, word %h", j,
                                          first, out_rpt_data[k]));
    end
    read_value[j] = out_rpt_data[k][15:0];
    void'(read_addr.pop_front());
  endfunction

  // stimulus
  int unsigned traffic_state = 32'h1234_5678;

  function automatic logic [31:0] traffic_word();
    logic [31:0] bits;
    traffic_state = traffic_state * 1103515245 + 12345;
    bits = traffic_state ^ (traffic_state >> 15);
    case (bits[31:29])
      3'd0, 3'd1, 3'd2: traffic_word = {2'd0, 1'b1, bits[28:0]};
      3'd3, 3'd4:       traffic_word = {2'd0, 1'b0, bits[28:0]};
      3'd5:             traffic_word = {2'd1, 11'd0, bits[18:0]};
      default:          traffic_word = {2'd3, bits[29:0]};
    endcase
  endfunction

  // lane 0 carries a word in every cycle, so every edge shows whether PD_TRK takes it
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      ev0_valid = 1;
      ev0_data = traffic_word();
      ev1_data = traffic_word();
      ev1_valid = ev1_data[0] | ev1_data[1];
    end
  endtask

  task automatic step_to(int e);
    while (edge_count < e)
      step();
  endtask

  // a configuration word on lane 1 for the next edge, which is returned
  function automatic int send(logic [31:0] word);
    ev1_valid = 1;
    ev1_data = word;
    return edge_count + 1;
  endfunction

  task automatic collect(int j, output string value);
    step_to(j + 6);
    value = read_value.exists(j) ? $sformatf("%04h", read_value[j]) : "no read-back";
  endtask

  task automatic read_status(string when);
    int j;
    string value;
    string state;
    j = send(WORD_STATUS_READ);
    collect(j, value);
    state = seq_state[j + 1];
    value_row($sformatf("%s STATUS (read sampled at edge %0d, %s probed inside)", state == "READY" ? "ready:" :
                        "down:", j, state), state == "READY" ? "0001" : "0000", value);
    if (when != "" && state != when)
      fail("down: STATUS read", $sformatf("read meant for %s met %s", when, state));
  endtask

  function automatic int first_level(string signal, logic level, int from, int to);
    for (int e = from < 1 ? 1 : from; e <= to && e < edge_count; e++) begin
      case (signal)
        "pwr_trk_ready": if (out_ready[e] === level) return e;
        "pwr_rail_on":   if (out_rail[e] === level) return e;
        "trk_rst_n":     if (trk_reset[e] === level) return e;
        default: ;
      endcase
    end
    return -1;
  endfunction

  function automatic bit holds(string signal, logic level, int from, int to);
    return first_level(signal, !level, from, to) < 0;
  endfunction

  task automatic await(string signal, logic level, int from, int limit, output int found);
    found = first_level(signal, level, from, from + limit);
    while (found < 0 && edge_count <= from + limit + 1) begin
      step();
      found = first_level(signal, level, from, from + limit);
    end
  endtask

  function automatic int first_tick(int from, int to);
    for (int e = from; e <= to; e++)
      if (trk_tick[e] === 1'b1)
        return e;
    return -1;
  endfunction

  function automatic int last_tick(int from, int to);
    for (int e = to; e >= from; e--)
      if (trk_tick[e] === 1'b1)
        return e;
    return -1;
  endfunction

  function automatic int first_refused(int from, int to);
    for (int e = from; e <= to; e++)
      if (in_valid[e][0] === 1'b1 && trk_taken[e] !== 1'b1)
        return e;
    return -1;
  endfunction

  function automatic int first_state_change(int from, int to);
    for (int e = from; e <= to; e++)
      if (seq_state[e] != seq_state[from])
        return e;
    return -1;
  endfunction

  function automatic int first_taken(int from, int to);
    for (int e = from; e <= to; e++)
      if (out_tag_valid[e + 7][0] === 1'b1)
        return e;
    return -1;
  endfunction

  // the block is released at r+1 and the sequencer leaves RESET on the edge after its first sample of pwr_off_req
  task automatic reset_rows(string label, int r, string state);
    step_to(r + 14);
    row({label, ": first word taken, released at r+1"}, "r", r, 2, first_taken(r - 2, r + 5));
    row({label, ": leaves RESET (probed inside)"}, "r", r, 3, first_state_change(r, r + 8));
    value_row({label, ": state after r+3 (probed inside)"}, state, seq_state[r + 3]);
  endtask

  // the chip's switch raises pwr_good, first sampled at edge p, with the sequencer in UP
  task automatic power_up(string label, output int p);
    int ready;
    int release_edge;
    int under_reset;
    step(20);
    pwr_good = 1;
    p = edge_count + 1;
    await("pwr_trk_ready", 1, p, 600, ready);
    step(4);
    if (seq_state[p - 1] != "UP")
      fail(label, $sformatf("the sequencer was in %s, not UP, at edge p = %0d", seq_state[p - 1], p));
    row({label, ": START, PD_TRK clock runs from p+3 (probed inside)"}, "p", p, 3, first_tick(p, p + 40));
    release_edge = first_level("trk_rst_n", 1, p, p + 60);
    row({label, ": PD_TRK reset released, memory clear starts (probed inside)"}, "p", p, 18, release_edge);
    under_reset = 0;
    for (int e = p; e <= release_edge; e++)
      if (trk_tick[e] === 1'b1 && trk_reset[e - 1] === 1'b0)
        under_reset++;
    value_row({label, ": PD_TRK edges under reset (probed inside)"}, "16", $sformatf("%0d", under_reset));
    row({label, ": READY after 520 cycles of clear, pwr_trk_ready 1"}, "p", p, 538, ready,
        ready < 0 ? "" : $sformatf(", seen at edge %0d", ready + 1));
  endtask

  // pwr_good falls without a request and edge m samples it low. A read_at of 0 or 1 polls BIST_STATUS at m or m+1.
  task automatic brownout(string label, string state, int read_at, output int m, output string read);
    int rail_low;
    int rail_high;
    int low_from;
    pwr_good = 0;
    m = edge_count + 1;
    if (read_at == 0)
      void'(send(WORD_BIST_POLL));
    step();
    if (read_at == 1)
      void'(send(WORD_BIST_POLL));
    await("pwr_rail_on", 0, m, 40, rail_low);
    low_from = rail_low < 0 ? m : rail_low;
    await("pwr_rail_on", 1, low_from, 40, rail_high);
    step(4);
    read = read_value.exists(m + read_at) ? $sformatf("%04h", read_value[m + read_at]) : "none";
    value_row({label, ": sequencer state when the fall is taken (probed inside)"}, state, seq_state[m + 1]);
    if (state == "READY")
      row({label, ": pwr_trk_ready 0"}, "m", m, 2, first_level("pwr_trk_ready", 0, m, m + 20));
    else
      value_row({label, ": pwr_trk_ready 0 from m to m+7"}, "0", holds("pwr_trk_ready", 0, m, m + 7) ? "0" : "1");
    row({label, ": PD_TRK clock stopped, last edge (probed inside)"}, "m", m, 3, last_tick(m - 4, m + 12));
    if (state == "START")
      value_row({label, ": PD_TRK reset asserted after m+4, held since p (probed inside)"}, "0",
                holds("trk_rst_n", 0, m, m + 7) ? "0" : "1");
    else
      row({label, ": PD_TRK reset asserted (probed inside)"}, "m", m, 4, first_level("trk_rst_n", 0, m, m + 12));
    row({label, ": pwr_rail_on 0"}, "m", m, 5, rail_low);
    row({label, ": OFF, pwr_off_req 0 throughout (pwr_rail_on 1 one edge later)"}, "m", m, 6,
        rail_high < 0 ? -1 : rail_high - 1);
    row({label, ": pwr_rail_on 1 again"}, "m", m, 7, rail_high);
    value_row({label, ": cycles with pwr_rail_on 0"}, "2",
              rail_low < 0 || rail_high < 0 ? "none" : $sformatf("%0d", rail_high - rail_low));
  endtask

  task automatic memory_test(string label, int poll_offset, string expected);
    int s;
    int j;
    string value;
    s = send(WORD_BIST_START);
    step_to(s + poll_offset - 1);
    j = send(WORD_BIST_POLL);
    collect(j, value);
    value_row($sformatf("memory test: %s, poll sampled at s+%0d (s = edge %0d)", label, poll_offset, s),
              expected, value);
    step_to(s + 5200);
    j = send(WORD_BIST_POLL);
    collect(j, value);
    value_row($sformatf("memory test: %s, BIST_STATUS once done", label), "0002", value);
    step();
    j = send(WORD_BIST_FAIL_READ);
    collect(j, value);
    value_row($sformatf("memory test: %s, BIST_FAIL", label), "0000", value);
  endtask

  function automatic void summary(string name, int checked, int wrong);
    bit ok;
    ok = checked > 0 && wrong == 0;
    $display("ROW %s: %0d checked, %0d wrong %s", name, checked, wrong, ok ? "PASS" : "FAIL");
    if (checked == 0)
      failures++;
  endfunction

  function automatic void finish_run();
    summary("bypass: every word 8 edges later, no word gives 0", words_checked, words_wrong);
    summary("down: ON events leave with code OFF", on_down_checked, on_down_wrong);
    summary("tag code NOT_ON for every other word", other_checked, other_wrong);
    summary("down: pwr_trk_ready 0 in every state but READY (probed inside)", ready_checked, ready_wrong);
    summary("down: pwr_rail_on 1 in every state but RAILOFF and OFF (probed inside)", rail_checked, rail_wrong);
    summary("down: scan_out[9:2] 0 in every state but READY (probed inside)", scan_checked, scan_wrong);
    summary("resets: tag and report outputs 0, pwr_trk_ready 0, pwr_rail_on 1 while rst_n is low",
            reset_checked, reset_wrong);
    summary("read-back latency: rpt_valid after edge j+3 from an empty slice", reads_checked, reads_wrong);
    $display("sequence: %0d edges, %0d PD_TRK clock edges", edge_count, trk_edges);
    if (failures == 0) begin
      $display("SEQUENCE PASS");
    end else begin
      $error("sequence: %0d failures", failures);
      $display("SEQUENCE FAIL %0d", failures);
    end
    $finish;
  endfunction

  // the sequence
  initial begin
    int r;
    int p;
    int n;
    int m;
    int k;
    int j;
    int found;
    int rail_low;
    string clamp_early;
    string clamp_late;
    string no_read;
    string busy;

    rst_n = 0;
    ev0_valid = 0;
    ev0_data = 0;
    ev1_valid = 0;
    ev1_data = 0;
    pwr_off_req = 0;
    pwr_good = 1;
    rpt_ready = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    // reset from power-on, pwr_off_req 0 and pwr_good 1
    step(2);
    rst_n = 1;
    r = edge_count + 1;
    reset_rows("reset, pwr_off_req 0 and pwr_good 1", r, "UP");
    step_to(r + 100);
    read_status("CLEAR");
    await("pwr_trk_ready", 1, r, 700, found);
    row("reset, pwr_off_req 0 and pwr_good 1: pwr_trk_ready 1", "r", r, 540, found);
    step(10);
    read_status("READY");

    // memory test, polled on each side of its end
    step(10);
    memory_test("first run", 5123, "0001");
    step(10);
    memory_test("second run", 5124, "0002");

    // power-down on a one-cycle request during a memory test
    step(10);
    void'(send(WORD_BIST_START));
    step(30);
    pwr_off_req = 1;
    n = send(WORD_BIST_POLL);
    step();
    pwr_off_req = 0;
    await("pwr_trk_ready", 0, n, 20, found);
    row("power-down: pwr_trk_ready 0", "n", n, 1, found);
    step_to(n + 4);
    read_status("RAILOFF");
    await("pwr_rail_on", 0, n, 20, rail_low);
    step_to(n + 14);
    row("power-down: no new word enters PD_TRK (probed inside)", "n", n, 1, first_refused(n - 4, n + 10),
        ", first word refused");
    row("power-down: PD_TRK clock stopped, last edge (probed inside)", "n", n, 2, last_tick(n - 4, n + 12));
    row("power-down: PD_TRK reset asserted (probed inside)", "n", n, 3, first_level("trk_rst_n", 0, n - 4, n + 12));
    row("power-down: pwr_rail_on 0", "n", n, 4, rail_low);
    clamp_late = read_value.exists(n) ? $sformatf("%04h", read_value[n]) : "none";
    pwr_good = 0;
    m = edge_count + 1;
    await("pwr_rail_on", 1, m, 40, found);
    row("power-down: OFF, pwr_off_req 0 throughout (pwr_rail_on 1 one edge later)", "m", m, 2,
        found < 0 ? -1 : found - 1);
    row("power-down: pwr_rail_on 1 again, k = m+2", "k", m + 2, 1, found);
    value_row("power-down: pwr_rail_on 0 from n+4 to m+2", "0", holds("pwr_rail_on", 0, n + 4, m + 2) ? "0" : "1");
    power_up("power-up after a one-cycle request", p);

    // power-down on a held request, with the clamps read one edge earlier
    step(2000);
    j = send(WORD_BUSY_READ);
    collect(j, busy);
    $display("note: BUSY_COUNT %s in READY after 2000 cycles of traffic", busy);
    void'(send(WORD_BIST_START));
    step(30);
    j = send(WORD_BIST_POLL);
    step();
    pwr_off_req = 1;
    n = edge_count + 1;
    await("pwr_trk_ready", 0, n, 20, found);
    row("power-down, request held: pwr_trk_ready 0", "n", n, 1, found);
    await("pwr_rail_on", 0, n, 20, rail_low);
    row("power-down, request held: pwr_rail_on 0", "n", n, 4, rail_low);
    clamp_early = read_value.exists(j) ? $sformatf("%04h", read_value[j]) : "none";
    value_row("power-down: clamps closed after n+1, BIST_STATUS read sampled at n-1 and at n",
              "0001 then 0000", {clamp_early, " then ", clamp_late});
    step(5);
    pwr_good = 0;
    m = edge_count + 1;
    step_to(m + 100);
    read_status("OFF");
    step();
    j = send(WORD_BUSY_READ);
    collect(j, busy);
    value_row($sformatf("down: BUSY_COUNT (read sampled at edge %0d, %s probed inside)", j, seq_state[j + 1]),
              "0000", busy);
    step_to(m + 300);
    value_row("power-down, request held: OFF with pwr_rail_on 0 and pwr_trk_ready 0 for 300 edges after m",
              "0 and 0", {holds("pwr_rail_on", 0, rail_low, m + 299) ? "0" : "1", " and ",
                          holds("pwr_trk_ready", 0, n + 1, m + 299) ? "0" : "1"});
    pwr_off_req = 0;
    k = edge_count + 1;
    await("pwr_rail_on", 1, rail_low, k + 40 - rail_low, found);
    row("power-down, request held: pwr_rail_on 1 again", "k", k, 1, found);
    power_up("power-up after a held request", p);

    // brown-outs in READY, with the clamps read at m+1 and at m, then in START and CLEAR
    step(10);
    void'(send(WORD_BIST_START));
    step(30);
    brownout("brown-out in READY, first", "READY", 1, m, clamp_late);
    step(20);
    pwr_good = 1;
    p = edge_count + 1;
    step_to(p + 2);
    read_status("START");
    step_to(p + 9);
    brownout("brown-out in START", "START", -1, m, no_read);
    step(20);
    pwr_good = 1;
    p = edge_count + 1;
    step_to(p + 199);
    brownout("brown-out in CLEAR", "CLEAR", -1, m, no_read);
    power_up("power-up after brown-outs", p);
    step(10);
    void'(send(WORD_BIST_START));
    step(30);
    brownout("brown-out in READY, second", "READY", 0, m, clamp_early);
    value_row("brown-out in READY: clamps closed after m+2, BIST_STATUS read sampled at m and at m+1",
              "0001 then 0000", {clamp_early, " then ", clamp_late});
    power_up("power-up after the second brown-out", p);

    // rst_n in READY with the rail request off
    step(50);
    rst_n = 0;
    pwr_off_req = 1;
    step(2);
    rst_n = 1;
    r = edge_count + 1;
    await("pwr_rail_on", 0, r, 20, found);
    reset_rows("reset, pwr_off_req 1", r, "DOWN_ISO");
    row("reset, pwr_off_req 1: pwr_rail_on 0", "r", r, 6, found);
    step(5);
    pwr_good = 0;
    step(30);
    read_status("OFF");

    // rst_n in OFF with pwr_good low, then its first rise
    rst_n = 0;
    pwr_off_req = 0;
    step(2);
    rst_n = 1;
    r = edge_count + 1;
    reset_rows("reset, pwr_off_req 0 and pwr_good 0", r, "UP");
    value_row("reset, pwr_off_req 0 and pwr_good 0: pwr_rail_on 1 from the assertion", "1",
              holds("pwr_rail_on", 1, r - 3, edge_count - 1) ? "1" : "0");
    read_status("UP");
    power_up("reset, pwr_off_req 0 and pwr_good 0", p);

    step(40);
    finish_run();
  end

endmodule
