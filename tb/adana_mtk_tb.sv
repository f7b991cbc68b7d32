`timescale 1ns/1ps

module adana_mtk_tb;
  import adana_mtk_tb_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        ev0_valid;
  logic [31:0] ev0_data;
  logic        ev1_valid;
  logic [31:0] ev1_data;
  logic        pwr_off_req;
  logic        pwr_good;
  logic        rpt_ready;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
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

  // run settings
  string test_name;
  int    seed;
  real   period_ns;
  real   drive_delay;
  real   rail_rise_us;
  real   rail_fall_us;
  int    cycle_limit;

  // models
  register_file   registers;
  tag_model       tags;
  track_model     track;
  report_board    board;
  sequencer_model sequencer;

  // monitor state
  int          edge_count;
  int          errors;
  string       first_error;
  bit          history_valid [32][2];
  logic [31:0] history_word [32][2];
  bit          history_taken [32];
  bit          history_ready [32];
  int          last_reset_edge;
  int          time_base [2];
  bit          ready_previous;
  int          ready_rise_edge;
  int          ready_fall_edge;
  int          power_ups;
  bit          report_valid_previous;
  bit          report_ready_previous;
  logic [63:0] report_data_previous;
  int          last_report_ready_low;
  bit          model_rail [64];
  bit          model_ready [64];
  bit          dut_rail [64];
  bit          dut_ready [64];
  bit          rail_previous;
  int          last_dut_ready_high;
  int          sequencer_checked_from;
  int          sequencer_faults;
  bit          strict_tracking;

  // memory test as seen at the ports
  bit bist_running;
  bit bist_done;
  int bist_start;
  int bist_end;

  // statistics
  int on_events;
  int busy_events;
  int tagged_events;
  int busy_since_power_up;
  int window_start;
  int window_end;
  int window_words;
  int window_on;
  int window_busy;
  int readbacks_seen;
  int reports_seen;
  int power_cycles;
  int latency_checked;
  int last_busy_read;

  // codes a run means to see, by word, checked on top of the model
  bit [4:0] intended [logic [31:0]];

  int trace_group;
  int slot_reports [SLOTS];
  int window_codes;
  int window_slots;
  bit rpt_drop_exact;
  int readback_wait;

  // rail switch
  bit brownout_hold;
  int rail_generation;

  bit clock_held;
  bit report_loaded;

  initial begin
    clk = 0;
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
    brownout_hold = 0;
    rail_generation = 0;
    clock_held = 0;
    report_loaded = 0;
    edge_count = 0;
    errors = 0;
    first_error = "";
    foreach (history_taken[i]) begin
      history_taken[i] = 0;
      history_ready[i] = 0;
      history_valid[i][0] = 0;
      history_valid[i][1] = 0;
      history_word[i][0] = 0;
      history_word[i][1] = 0;
    end
    foreach (model_rail[i]) begin
      model_rail[i] = 1;
      model_ready[i] = 0;
      dut_rail[i] = 1;
      dut_ready[i] = 0;
    end
    last_reset_edge = 0;
    time_base[0] = 0;
    time_base[1] = 0;
    ready_previous = 0;
    ready_rise_edge = -1;
    ready_fall_edge = -1;
    power_ups = 0;
    report_valid_previous = 0;
    report_ready_previous = 0;
    report_data_previous = 0;
    last_report_ready_low = 0;
    rail_previous = 1;
    last_dut_ready_high = -100;
    sequencer_checked_from = 1 << 30;
    sequencer_faults = 0;
    strict_tracking = 0;
    bist_running = 0;
    bist_done = 0;
    bist_start = -1000;
    bist_end = -1000;
    on_events = 0;
    busy_events = 0;
    tagged_events = 0;
    busy_since_power_up = 0;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_words = 0;
    window_on = 0;
    window_busy = 0;
    readbacks_seen = 0;
    reports_seen = 0;
    power_cycles = 0;
    latency_checked = 0;
    last_busy_read = 0;
    foreach (slot_reports[i])
      slot_reports[i] = 0;
    window_codes = 0;
    window_slots = 0;
    rpt_drop_exact = 0;
    registers = new();
    tags = new();
    track = new(registers);
    board = new(track);
    sequencer = new();
    tags.new_setting(registers, 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.843;
    if (!$value$plusargs("rail_rise_us=%f", rail_rise_us))
      rail_rise_us = 1.5;
    if (!$value$plusargs("rail_fall_us=%f", rail_fall_us))
      rail_fall_us = 0.8;
    drive_delay = period_ns / 4.0;
    if (!$value$plusargs("trace=%d", trace_group))
      trace_group = -1;
    void'($urandom(seed));
    scene_reset();
  end

  // clock, which a run may stop low
  initial begin
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      if (!clock_held || clk)
        clk = ~clk;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = $sformatf("edge %0d: %s", edge_count, message);
    if (errors <= 20)
      $display("ERROR edge %0d (%0t): %s", edge_count, $time, message);
  endfunction

  // rail switch: pwr_good follows pwr_rail_on after its delays; a brown-out holds it low until the rail cycles
  always @(pwr_rail_on) begin
    rail_generation++;
    if (pwr_rail_on !== 1'b1)
      brownout_hold = 0;
    fork
      rail_follow(rail_generation, pwr_rail_on === 1'b1);
    join_none
  end

  task automatic rail_follow(int generation, bit level);
    #((level ? rail_rise_us : rail_fall_us) * 1000.0);
    if (generation == rail_generation && !(level && brownout_hold))
      pwr_good = level;
  endtask

  // pwr_good falls before_edge_ns ahead of a rising edge of clk
  task automatic brownout(real before_edge_ns);
    @(posedge clk);
    #(period_ns - before_edge_ns);
    brownout_hold = pwr_rail_on === 1'b1;
    pwr_good = 0;
  endtask

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    monitor_edge(edge_count);
  end

  function automatic void monitor_edge(int n);
    bit          in_valid [2];
    logic [31:0] in_word [2];
    int          index;
    in_valid[0] = ev0_valid;
    in_valid[1] = ev1_valid;
    in_word[0] = ev0_data;
    in_word[1] = ev1_data;
    index = n & 31;
    if (!rst_n) begin
      last_reset_edge = n;
      reset_models(n);
    end
    // the releasing edge is the second one with rst_n high, and its word is not taken
    history_taken[index] = rst_n && n - last_reset_edge > 2;
    history_valid[index][0] = in_valid[0];
    history_valid[index][1] = in_valid[1];
    history_word[index][0] = in_word[0];
    history_word[index][1] = in_word[1];
    history_ready[index] = pwr_trk_ready;
    check_unknown(n);
    power_changes(n);
    check_lanes(n);
    if (history_taken[index])
      enter_words(n, in_valid, in_word);
    check_reports(n);
    check_sequencer(n);
    if (rst_n) begin
      string message;
      track.tick(n);
      message = board.overdue(n);
      if (message != "")
        fail(message);
    end
  endfunction

  function automatic void reset_models(int n);
    tags.flush();
    tags.clear_records();
    tags.banks.reset();
    registers.reset();
    tags.settings.delete();
    tags.new_setting(registers, n);
    track.stop();
    board.reset();
    time_base[0] = 0;
    time_base[1] = 0;
    bist_running = 0;
    bist_done = 0;
  endfunction

  // the monitor sees no edge during a reset with the clock stopped
  function automatic void reset_unclocked();
    last_reset_edge = edge_count;
    reset_models(edge_count);
    sequencer_checked_from = 1 << 30;
    report_valid_previous = 0;
    report_loaded = 0;
  endfunction

  function automatic void check_unknown(int n);
    if (n < 4)
      return;
    if ($isunknown({tag0_valid, tag0_data, tag0_code, tag1_valid, tag1_data, tag1_code, rpt_valid,
                    rpt_data, pwr_rail_on, pwr_trk_ready}))
      fail("an output is unknown");
  endfunction

  function automatic void power_changes(int n);
    if (pwr_trk_ready != ready_previous && $test$plusargs("trace"))
      $display("trace edge %0d pwr_trk_ready %0b", n, pwr_trk_ready);
    if (pwr_trk_ready && !ready_previous) begin
      ready_rise_edge = n;
      power_ups++;
      busy_since_power_up = 0;
      tags.restart(1);
      track.start(n);
      bist_running = 0;
      bist_done = 0;
    end
    if (!pwr_trk_ready && ready_previous) begin
      ready_fall_edge = n;
      power_cycles++;
      track.stop();
      bist_running = 0;
      bist_done = 0;
    end
    ready_previous = pwr_trk_ready;
  endfunction

  // every word leaves exactly 8 edges after it was sampled, with the code the model allows
  function automatic void check_lanes(int n);
    int e;
    int index;
    bit all_ready;
    bit none_ready;
    e = n - 8;
    index = e & 31;
    all_ready = 1;
    none_ready = 1;
    for (int k = e; k <= n; k++) begin
      if (history_ready[k & 31])
        none_ready = 0;
      else
        all_ready = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      bit          valid;
      logic [31:0] data;
      logic [4:0]  code;
      bit          present;
      logic [31:0] word;
      valid = lane == 0 ? tag0_valid : tag1_valid;
      data = lane == 0 ? tag0_data : tag1_data;
      code = lane == 0 ? tag0_code : tag1_code;
      present = e > 0 && history_taken[index] && history_valid[index][lane] && last_reset_edge < e;
      word = history_word[index][lane];
      if (!present) begin
        if (n > 2 && (valid || data != 0 || code != 0))
          fail($sformatf("lane %0d carries valid %0b data %08h code %02h with no word 8 edges earlier",
                         lane, valid, data, code));
        continue;
      end
      latency_checked++;
      if (n >= window_start + 8 && n < window_end + 8)
        window_words++;
      if (!valid || data != word) begin
        fail($sformatf("lane %0d: word %08h sampled at edge %0d left as valid %0b data %08h", lane, word, e,
                       valid, data));
        if (word[31:29] == 3'b001)
          drop_flight(e, lane);
        continue;
      end
      if (word[31:29] != 3'b001) begin
        if (code != TAG_NOT_ON)
          fail($sformatf("lane %0d: word %08h of edge %0d is not an ON event but has code %s", lane, word, e,
                         code_name(code)));
        continue;
      end
      confirm_event(e, lane, code, all_ready, none_ready);
      if (intended.exists(word)) begin
        if (code != intended[word])
          fail($sformatf("lane %0d: word %08h left with code %s, the run intends %s", lane, word,
                         code_name(code), code_name(intended[word])));
        intended.delete(word);
      end
    end
  endfunction

  function automatic void drop_flight(int e, int lane);
    if (tags.flight.size() > 0 && tags.flight[0].cycle == e && tags.flight[0].lane == lane)
      void'(tags.flight.pop_front());
  endfunction

  function automatic void confirm_event(int e, int lane, logic [4:0] code, bit all_ready, bit none_ready);
    flight_event item;
    string allowed;
    bit can_test;
    bit can_untest;
    if (tags.flight.size() == 0 || tags.flight[0].cycle != e || tags.flight[0].lane != lane) begin
      fail($sformatf("bench: no event in flight for lane %0d edge %0d", lane, e));
      return;
    end
    item = tags.flight[0];
    if ($test$plusargs("trace") && trace_group == item.group)
      $display("trace edge %0d lane %0d x %0d y %0d time %0d ready %0b window %0b%0b code %s", e, lane, item.x,
               item.y, item.time15, item.ready, all_ready, none_ready, code_name(code));
    if (bist_running && item.testing && code != TAG_TEST && e > bist_start + 8 && item.ready) begin
      bist_running = 0;
      bist_done = 1;
      bist_end = e;
      tags.end_test(e);
      track.clear_votes();
      if (e - bist_start < 4000 || e - bist_start > 7000)
        fail($sformatf("memory test took %0d cycles", e - bist_start));
      else
        $display("note: memory test ran from edge %0d to edge %0d", bist_start, e);
    end
    can_test = 0;
    can_untest = 1;
    if (bist_start > 0 && e >= bist_start - 8 && e <= bist_start + 8)
      can_test = 1;
    if (bist_running && e > bist_start + 8) begin
      can_test = 1;
      can_untest = 0;
    end
    if (bist_done && e >= bist_end - 2 && e <= bist_end + 2)
      can_test = 1;
    if (!tags.confirm(code, !none_ready, !all_ready, can_test, can_untest, item, allowed)) begin
      fail($sformatf("lane %0d: ON event x %0d y %0d time %0d of edge %0d has code %s, expected %s", lane,
                     item.x, item.y, item.time15, e, code_name(code), allowed));
      return;
    end
    if (all_ready) begin
      on_events++;
      if (e >= window_start && e < window_end)
        window_on++;
    end
    if (code == TAG_BUSY) begin
      busy_events++;
      busy_since_power_up++;
      if (e >= window_start && e < window_end)
        window_busy++;
    end
    if (code[4]) begin
      tagged_events++;
      track.take_tagged(e, item.x, item.y, code[3:0]);
    end
  endfunction

  function automatic void enter_words(int n, bit in_valid [2], logic [31:0] in_word [2]);
    bit wrote;
    bit testing;
    int read_address [$];
    wrote = 0;
    for (int lane = 0; lane < 2; lane++)
      if (in_valid[lane] && in_word[lane][31:30] == 2 && !in_word[lane][21]) begin
        config_write(n, in_word[lane][29:22], in_word[lane][15:0]);
        wrote = 1;
      end
    if (wrote)
      tags.new_setting(registers, n);
    testing = bist_running && n > bist_start;
    tags.banks.begin_cycle(n);
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] word;
      if (!in_valid[lane])
        continue;
      word = in_word[lane];
      case (word[31:30])
        2'd0:
          if (word[29])
            void'(tags.enter(n, lane, word[28:21], word[20:13], {time_base[lane], word[12:0]}, pwr_trk_ready,
                             testing));
        2'd1: time_base[lane] = word[18:0];
        2'd2: if (word[21]) read_address.push_back(word[29:22]);
        default: ;
      endcase
    end
    tags.banks.end_cycle();
    foreach (read_address[i])
      expect_read(n, read_address[i]);
  endfunction

  function automatic void config_write(int n, int address, int data);
    if (address == REG_BIST_CTRL && data[0] && pwr_trk_ready && !bist_running) begin
      bist_running = 1;
      bist_done = 0;
      bist_start = n;
      $display("note: memory test started at edge %0d", n);
    end
    registers.write(address, data);
    if (address == REG_REPORT_K)
      track.report_k_written(n);
  endfunction

  // value of a read request sampled at edge n, as the model knows it
  function automatic void expect_read(int n, int address);
    readback_expect item;
    bit settled;
    int value;
    settled = pwr_trk_ready == history_ready[(n - 3) & 31] && !pwr_off_req && pwr_good;
    if (!register_file::is_tracking_register(address) && address != REG_STATUS) begin
      value = registers.read(address);
      void'(board.expect_read(address, value, value, 'hffff, n, last_report_ready_low));
      return;
    end
    if (address == REG_STATUS) begin
      item = board.expect_read(address, pwr_trk_ready, pwr_trk_ready, 'hffff, n, last_report_ready_low);
      if (!settled) begin
        item.choices.push_back(0);
        item.choices.push_back(1);
      end
      return;
    end
    if (!pwr_trk_ready) begin
      item = board.expect_read(address, 0, 0, 'hffff, n, last_report_ready_low);
      if (!settled && address == REG_BIST_STATUS && bist_done)
        item.choices = '{0, 2};
      return;
    end
    case (address)
      REG_BIST_STATUS: begin
        item = board.expect_read(address, 0, 0, 'hffff, n, last_report_ready_low);
        if (bist_running && n - bist_start <= 8)
          item.choices = '{0, 1, 2};
        else if (bist_running)
          item.choices = '{1, 2};
        else if (bist_done)
          item.choices = '{2};
        else if (bist_start > 0 && n - bist_start <= 8)
          item.choices = '{0, 1};
        else
          item.choices = '{0};
      end
      REG_BIST_FAIL:
        item = board.expect_read(address, 0, 0, 'hffff, n, last_report_ready_low);
      REG_BUSY_COUNT: begin
        int low;
        int high;
        low = busy_since_power_up > 65535 ? 65535 : busy_since_power_up;
        high = busy_since_power_up + tags.busy_in_flight();
        if (high > 65535)
          high = 65535;
        item = board.expect_read(address, low, high, 'hffff, n, last_report_ready_low);
      end
      REG_VOTE_DROP:
        item = board.expect_read(address, 0, strict_tracking ? 0 : 65535, 'hffff, n, last_report_ready_low);
      REG_RPT_DROP:
        item = board.expect_read(address, board.dropped, rpt_drop_exact || !board.allow_drops ? board.dropped : 65535,
                                 'hffff, n, last_report_ready_low);
      REG_SLOT_ACTIVE: begin
        int uncertain;
        uncertain = 0;
        if (!strict_tracking || track.near_boundary(n))
          uncertain = 'hffff;
        for (int s = 0; s < SLOTS; s++)
          if (track.slots[s].active && (!track.slots[s].exact || n < track.slots[s].pending_until))
            uncertain |= 1 << s;
        item = board.expect_read(address, track.active_mask(), track.active_mask(), 'hffff & ~uncertain, n, last_report_ready_low);
      end
      default: ;
    endcase
    if (!settled) begin
      int kept [$];
      kept = item.choices;
      item.care_mask = 'hffff;
      item.choices.delete();
      item.choices.push_back(0);
      if (kept.size() > 0)
        foreach (kept[i])
          item.choices.push_back(kept[i]);
      else
        for (int v = item.value_low; v <= item.value_high && v < item.value_low + 64; v++)
          item.choices.push_back(v);
    end
  endfunction

  // report stream: valid and data hold until taken, every report as the model expects
  function automatic void check_reports(int n);
    string message;
    if (!rpt_ready)
      last_report_ready_low = n;
    if (!rst_n) begin
      if (rpt_valid && n > 2)
        fail("rpt_valid high while rst_n is low");
      report_valid_previous = 0;
      report_loaded = 0;
      return;
    end
    if (rpt_valid)
      report_loaded = 1;
    else if (!report_loaded && rpt_data != 0)
      fail($sformatf("rpt_data %016h with rpt_valid low before the first report after reset", rpt_data));
    if (report_valid_previous && !report_ready_previous) begin
      if (!rpt_valid)
        fail($sformatf("rpt_valid fell before the report %s was taken", report_text(report_data_previous)));
      else if (rpt_data != report_data_previous)
        fail($sformatf("rpt_data changed from %016h to %016h before it was taken", report_data_previous, rpt_data));
    end
    if (rpt_valid && rpt_ready) begin
      reports_seen++;
      if (rpt_data[63:62] == RPT_TRACK) begin
        slot_reports[rpt_data[61:58]]++;
        if (n >= window_start && n < window_end + 64) begin
          window_codes |= 1 << rpt_data[57:54];
          window_slots |= 1 << rpt_data[61:58];
        end
      end
      message = board.receive(rpt_data, n, last_report_ready_low);
      if (message != "")
        fail(message);
      else if ($test$plusargs("verbose"))
        $display("report edge %0d: %s", n, report_text(rpt_data));
    end
    report_valid_previous = rpt_valid;
    report_ready_previous = rpt_ready;
    report_data_previous = rpt_data;
  endfunction

  // the sequencer outputs against the state table, within a few edges, and their order
  localparam int TOLERANCE = 4;

  function automatic void check_sequencer(int n);
    int index;
    int compared;
    bit rail_ok;
    bit ready_ok;
    index = n & 63;
    if (!rst_n)
      sequencer.hold_reset(n);
    else
      sequencer.step(n, pwr_good, pwr_off_req);
    model_rail[index] = sequencer.rail();
    model_ready[index] = sequencer.ready();
    dut_rail[index] = pwr_rail_on;
    dut_ready[index] = pwr_trk_ready;
    if (!rst_n && n > 2) begin
      if (!pwr_rail_on)
        fail("pwr_rail_on low while rst_n is low");
      if (pwr_trk_ready)
        fail("pwr_trk_ready high while rst_n is low");
    end
    if (n > 2 && pwr_trk_ready && !pwr_rail_on)
      fail("pwr_trk_ready high with pwr_rail_on low");
    if (rail_previous && !pwr_rail_on && n - last_dut_ready_high < 3)
      fail($sformatf("pwr_rail_on fell %0d edges after pwr_trk_ready was last high", n - last_dut_ready_high));
    if (pwr_trk_ready)
      last_dut_ready_high = n;
    rail_previous = pwr_rail_on;
    if (n < sequencer_checked_from)
      return;
    compared = n - TOLERANCE;
    rail_ok = 0;
    ready_ok = 0;
    for (int k = compared - TOLERANCE; k <= n; k++) begin
      if (model_rail[k & 63] == dut_rail[compared & 63])
        rail_ok = 1;
      if (model_ready[k & 63] == dut_ready[compared & 63])
        ready_ok = 1;
    end
    if (!rail_ok || !ready_ok) begin
      sequencer_faults++;
      if (sequencer_faults <= 3)
        fail($sformatf("sequencer: pwr_rail_on %0b pwr_trk_ready %0b at edge %0d, the state table gives state %s",
                       dut_rail[compared & 63], dut_ready[compared & 63], compared, sequencer.name()));
      // follow the design after a reported difference so that one fault is reported once
      for (int k = 0; k < 64; k++) begin
        model_rail[k] = dut_rail[compared & 63];
        model_ready[k] = dut_ready[compared & 63];
      end
      sequencer_checked_from = n + 2 * TOLERANCE + 600;
    end
  endfunction

  // lane driver: direct words first, then the scene
  logic [32:0] direct [2][$];
  bit scene_on;
  bit noise_on;
  int noise_on_percent;
  bit noise_full;
  bit pacing;
  bit guard_periods;
  int open_after;
  longint sensor_time;
  int sensor_rate;
  int generator_base [2];
  int bank_last_cycle [8];
  int bank_last_word [8];
  int hold_code_until [CODES];
  pixel_event pending [$];
  int dropped_at_gate;
  bit lanes_quiet;

  int          marker_count;
  int          marker_code [32];
  real         marker_x [32];
  real         marker_y [32];
  real         marker_vx [32];
  real         marker_vy [32];
  int          marker_move_start [32];
  longint      marker_next [32];
  int          marker_period [32];
  bit          marker_on [32];
  int          marker_blob [32];
  int          blob_size [8];
  int          blob_dx [8][64];
  int          blob_dy [8][64];
  int          blob_jitter [8][64];

  function automatic void scene_reset();
    direct[0].delete();
    direct[1].delete();
    scene_on = 0;
    noise_on = 0;
    noise_on_percent = 50;
    noise_full = 0;
    pacing = 0;
    guard_periods = 0;
    open_after = 512;
    sensor_time = 0;
    sensor_rate = 1;
    generator_base[0] = 0;
    generator_base[1] = 0;
    foreach (bank_last_cycle[b]) begin
      bank_last_cycle[b] = -100;
      bank_last_word[b] = -1;
    end
    foreach (hold_code_until[c])
      hold_code_until[c] = 0;
    pending.delete();
    dropped_at_gate = 0;
    lanes_quiet = 0;
    marker_count = 0;
    foreach (blob_size[b])
      blob_size[b] = 0;
  endfunction

  initial begin : driver
    forever begin
      @(posedge clk);
      #(drive_delay);
      fill_lanes();
    end
  end

  function automatic void drive(int lane, bit valid, logic [31:0] word);
    logic [31:0] idle;
    idle = valid ? word : $urandom();
    if (lane == 0) begin
      ev0_valid = valid;
      ev0_data = idle;
    end else begin
      ev1_valid = valid;
      ev1_data = idle;
    end
    if (valid && word[31:30] == 1)
      generator_base[lane] = word[18:0];
  endfunction

  function automatic void fill_lanes();
    int next_edge;
    pixel_event chosen;
    next_edge = edge_count + 1;
    chosen = null;
    if (lanes_quiet) begin
      drive(0, 0, 0);
      drive(1, 0, 0);
      return;
    end
    if (scene_on) begin
      if (!in_guard(next_edge))
        sensor_time += sensor_rate;
      blink_markers(next_edge);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (direct[lane].size() > 0) begin
        logic [32:0] item;
        item = direct[lane].pop_front();
        drive(lane, item[32], item[31:0]);
        continue;
      end
      if (scene_on && !in_guard(next_edge)) begin
        int pick;
        pick = choose_event(next_edge, chosen);
        if (pick >= 0) begin
          pixel_event item;
          item = pending[pick];
          if (int'(item.t >> 13) != generator_base[lane]) begin
            drive(lane, 1, time_high_word(item.t));
            continue;
          end
          pending.delete(pick);
          chosen = item;
          drive(lane, 1, event_word(1, item.x, item.y, item.t));
          note_emitted(item, next_edge);
          continue;
        end
      end
      if (noise_on && (noise_full || $urandom_range(99) < 40)) begin
        drive_noise(lane, next_edge);
        continue;
      end
      drive(lane, 0, 0);
    end
  endfunction

  function automatic void drive_noise(int lane, int next_edge);
    int x;
    int y;
    bit on;
    x = $urandom_range(255);
    y = $urandom_range(255);
    on = $urandom_range(99) < noise_on_percent;
    if (int'(sensor_time >> 13) != generator_base[lane]) begin
      drive(lane, 1, time_high_word(sensor_time));
      return;
    end
    if (pacing && on)
      on = 0;
    drive(lane, 1, event_word(on, x, y, sensor_time));
  endfunction

  // the scene pauses near period ends so that no tracked event meets a boundary
  function automatic bit in_guard(int n);
    int p;
    if (!guard_periods || !track.running)
      return 0;
    p = track.period_of(n);
    return n > track.boundary(p) - 160 || n < track.boundary(p - 1) + open_after;
  endfunction

  function automatic void blink_markers(int n);
    for (int m = 0; m < marker_count; m++)
      while (marker_next[m] <= sensor_time) begin
        if (marker_on[m]) begin
          real x;
          real y;
          real periods;
          periods = 0.0;
          if (n > marker_move_start[m])
            periods = real'(n - marker_move_start[m]) / real'(1 << registers.value[REG_REPORT_K]);
          x = marker_x[m] + marker_vx[m] * periods;
          y = marker_y[m] + marker_vy[m] * periods;
          for (int i = 0; i < blob_size[marker_blob[m]]; i++) begin
            pixel_event item;
            int px;
            int py;
            px = int'($floor(x + 0.5)) + blob_dx[marker_blob[m]][i];
            py = int'($floor(y + 0.5)) + blob_dy[marker_blob[m]][i];
            if (px < 0 || px > 255 || py < 0 || py > 255)
              continue;
            item = new();
            item.x = px;
            item.y = py;
            item.t = marker_next[m] + blob_jitter[marker_blob[m]][i];
            item.marker = m;
            pending.push_back(item);
          end
        end
        marker_next[m] += marker_period[m];
      end
  endfunction

  // votes the model will have for a cell once the events in flight are counted
  function automatic int votes_ahead(int place, int code);
    int count;
    count = track.votes[place][code];
    foreach (tags.flight[i])
      if (tags.flight[i].code == {1'b1, 4'(code)} && cell_of(tags.flight[i].x, tags.flight[i].y) == place)
        count++;
    return count;
  endfunction

  function automatic int choose_event(int n, pixel_event other);
    int scanned;
    scanned = 0;
    for (int i = 0; i < pending.size() && scanned < 48; i++) begin
      pixel_event item;
      bit [4:0] code;
      int bank;
      int word;
      item = pending[i];
      if (item.t > sensor_time)
        continue;
      scanned++;
      if (other != null && group_of(item.x, item.y) == group_of(other.x, other.y))
        continue;
      bank = bank_of(item.x, item.y);
      word = word_id(item.x, item.y) % 512;
      if (pacing && bank_last_word[bank] != word && n - bank_last_cycle[bank] < 12)
        continue;
      code = tags.peek(n, item.x, item.y, item.t, pwr_trk_ready, bist_running);
      if (code[4] && strict_tracking) begin
        int s;
        if (hold_code_until[code[3:0]] > n)
          continue;
        if (other != null && tags.peek(n, other.x, other.y, other.t, pwr_trk_ready, bist_running) == code)
          continue;
        s = track.slot_of_code(code[3:0]);
        if (s >= 0 && track.slots[s].exact) begin
          if (n < track.slots[s].pending_until)
            continue;
          if (track.gate_test(track.slots[s], n, item.x, item.y) < 0) begin
            dropped_at_gate++;
            pending.delete(i);
            i--;
            continue;
          end
        end
      end
      return i;
    end
    return -1;
  endfunction

  function automatic void note_emitted(pixel_event item, int n);
    bit [4:0] code;
    int bank;
    int place;
    bank = bank_of(item.x, item.y);
    bank_last_cycle[bank] = n;
    bank_last_word[bank] = word_id(item.x, item.y) % 512;
    if (!strict_tracking)
      return;
    code = tags.peek(n, item.x, item.y, item.t, pwr_trk_ready, bist_running);
    if (!code[4])
      return;
    place = cell_of(item.x, item.y);
    if (track.slot_of_code(code[3:0]) < 0 && registers.value[REG_CTRL][2:1] == 2'b11
        && votes_ahead(place, code[3:0]) + 1 >= registers.value[REG_SEED_THRESH])
      hold_code_until[code[3:0]] = n + SEED_WAIT + 16;
  endfunction

  function automatic void add_blob_square(int blob, int side);
    blob_size[blob] = 0;
    for (int dy = 0; dy < side; dy++)
      for (int dx = 0; dx < side; dx++)
        add_blob_pixel(blob, dx - side / 2, dy - side / 2, ((dx & 1) + 2 * (dy & 1)) == 0 ? 0 :
                       (((dx & 1) + 2 * (dy & 1)) == 1 ? 6 : (((dx & 1) + 2 * (dy & 1)) == 2 ? 15 : 30)));
  endfunction

  function automatic void add_blob_pixel(int blob, int dx, int dy, int jitter);
    blob_dx[blob][blob_size[blob]] = dx;
    blob_dy[blob][blob_size[blob]] = dy;
    blob_jitter[blob][blob_size[blob]] = jitter;
    blob_size[blob]++;
  endfunction

  function automatic int add_marker(int code, real x, real y, int period_us, int blob, longint first_blink);
    int m;
    m = marker_count;
    marker_count++;
    marker_code[m] = code;
    marker_x[m] = x;
    marker_y[m] = y;
    marker_vx[m] = 0.0;
    marker_vy[m] = 0.0;
    marker_move_start[m] = 1 << 30;
    marker_next[m] = first_blink;
    marker_period[m] = period_us;
    marker_on[m] = 1;
    marker_blob[m] = blob;
    return m;
  endfunction

  // a moving marker keeps its path continuous from the edge it starts moving
  function automatic void move_marker(int m, real vx, real vy, int n);
    real periods;
    if (n > marker_move_start[m]) begin
      periods = real'(n - marker_move_start[m]) / real'(1 << registers.value[REG_REPORT_K]);
      marker_x[m] = marker_x[m] + marker_vx[m] * periods;
      marker_y[m] = marker_y[m] + marker_vy[m] * periods;
    end
    marker_vx[m] = vx;
    marker_vy[m] = vy;
    marker_move_start[m] = n;
  endfunction

  // sequencing helpers for the runs; a run acts ahead of the driver in each cycle
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(drive_delay / 2.0);
  endtask

  task automatic put(int lane, logic [31:0] word);
    direct[lane].push_back({1'b1, word});
  endtask

  // both lanes in one cycle, after whatever is already queued
  task automatic put_pair(bit valid0, logic [31:0] word0, bit valid1, logic [31:0] word1);
    while (direct[0].size() < direct[1].size())
      direct[0].push_back(33'd0);
    while (direct[1].size() < direct[0].size())
      direct[1].push_back(33'd0);
    direct[0].push_back({valid0, word0});
    direct[1].push_back({valid1, word1});
  endtask

  task automatic put_idle(int count);
    repeat (count)
      put_pair(0, 0, 0, 0);
  endtask

  task automatic flush_direct();
    while (direct[0].size() > 0 || direct[1].size() > 0)
      cycles(1);
  endtask

  task automatic write_register(int address, int data);
    put(0, config_word(address, 0, data));
  endtask

  task automatic read_register(int address);
    put(0, config_word(address, 1, 0));
  endtask

  // an ON event on one lane, with a time-high word first when that lane needs one
  task automatic put_event(int lane, int x, int y, longint t);
    if (int'(t >> 13) != lane_base_after_queue(lane))
      put(lane, time_high_word(t));
    put(lane, event_word(1, x, y, t));
  endtask

  function automatic int lane_base_after_queue(int lane);
    int base;
    base = generator_base[lane];
    foreach (direct[lane][i])
      if (direct[lane][i][32] && direct[lane][i][31:30] == 1)
        base = direct[lane][i][18:0];
    return base;
  endfunction

  task automatic set_bases(longint t);
    put_pair(1, time_high_word(t), 1, time_high_word(t));
  endtask

  task automatic wait_ready(int limit);
    int start;
    start = edge_count;
    while (!pwr_trk_ready && edge_count - start < limit)
      cycles(1);
    if (!pwr_trk_ready)
      fail($sformatf("pwr_trk_ready did not rise within %0d cycles", limit));
  endtask

  task automatic wait_not_ready(int limit);
    int start;
    start = edge_count;
    while (pwr_trk_ready && edge_count - start < limit)
      cycles(1);
    if (pwr_trk_ready)
      fail($sformatf("pwr_trk_ready did not fall within %0d cycles", limit));
  endtask

  // the first access after rst_n is a case of its own in the reset run, so runs configure a little later
  task automatic start_up(int reset_cycles);
    lanes_quiet = 1;
    rst_n = 0;
    cycles(reset_cycles);
    rst_n = 1;
    sequencer_checked_from = edge_count + 8;
    cycles(4);
    lanes_quiet = 0;
  endtask

  task automatic set_codes(int first, int count, int period_us, int step_us, int half_width);
    for (int n = first; n < first + count; n++) begin
      write_register(REG_WIN_MIN + n, period_us + (n - first) * step_us - half_width);
      write_register(REG_WIN_MAX + n, period_us + (n - first) * step_us + half_width);
    end
  endtask

  task automatic drain(int count);
    scene_on = 0;
    noise_on = 0;
    flush_direct();
    rpt_ready = 1;
    cycles(count);
  endtask

  task automatic finish_run();
    string message;
    $display("summary: %0d edges, %0d words checked, %0d ON events, %0d tagged, %0d busy, %0d reports, %0d read-backs",
             edge_count, latency_checked, on_events, tagged_events, busy_events, board.tracks_received +
             board.lost_received, board.readbacks_received);
    $display("summary: model busy %0d, busy choices followed %0d, record rollbacks %0d, loose reports %0d, notes %0d",
             tags.model_busy, tags.busy_disagree, tags.rollbacks, board.loose_received, track.notes);
    if (latency_checked == 0)
      fail("no word reached the east ports");
    foreach (board.reads[i])
      if (!board.reads[i].optional)
        fail($sformatf("read-back of %02h requested at edge %0d never arrived", board.reads[i].address,
                       board.reads[i].request_cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first at %s", errors, first_error);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("cycle_limit=%d", limit))
      limit = 60000;
    #1;
    wait (edge_count >= limit);
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, limit));
    finish_run();
  end

  initial begin : main
    #1;
    case (test_name)
      "workload":     run_workload();
      "holdoff":      run_holdoff();
      "bankconflict": run_bankconflict();
      "track":        run_track();
      "seed":         run_seed();
      "report":       run_report();
      "power":        run_power();
      "reset":        run_reset();
      "config":       run_config();
      "bist":         run_bist();
      "timewrap":     run_timewrap();
      "votes":        run_votes();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  `include "adana_mtk_tb_runs.svh"

endmodule
