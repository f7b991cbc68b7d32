`timescale 1ns/1ps

package adana_mtk_tb_pkg;

  localparam int SLOTS = 12;
  localparam int CODES = 16;
  localparam int GROUPS = 16384;

  // tag codes
  localparam bit [4:0] TAG_NOT_ON   = 5'h00;
  localparam bit [4:0] TAG_NO_MATCH = 5'h01;
  localparam bit [4:0] TAG_HOLDOFF  = 5'h02;
  localparam bit [4:0] TAG_FIRST    = 5'h03;
  localparam bit [4:0] TAG_BUSY     = 5'h04;
  localparam bit [4:0] TAG_OFF      = 5'h05;
  localparam bit [4:0] TAG_TEST     = 5'h06;

  // register addresses
  localparam int REG_CTRL         = 'h00;
  localparam int REG_HOLDOFF      = 'h01;
  localparam int REG_CODE_EN      = 'h02;
  localparam int REG_SEED_THRESH  = 'h03;
  localparam int REG_GATE         = 'h04;
  localparam int REG_REPORT_K     = 'h05;
  localparam int REG_LOST_LIMIT   = 'h06;
  localparam int REG_DECAY_PERIOD = 'h07;
  localparam int REG_BIST_CTRL    = 'h08;
  localparam int REG_BIST_STATUS  = 'h09;
  localparam int REG_BIST_FAIL    = 'h0A;
  localparam int REG_STATUS       = 'h0B;
  localparam int REG_BUSY_COUNT   = 'h0C;
  localparam int REG_VOTE_DROP    = 'h0D;
  localparam int REG_RPT_DROP     = 'h0E;
  localparam int REG_SLOT_ACTIVE  = 'h0F;
  localparam int REG_WIN_MIN      = 'h10;
  localparam int REG_WIN_MAX      = 'h20;

  localparam int RPT_TRACK    = 0;
  localparam int RPT_LOST     = 1;
  localparam int RPT_READBACK = 2;

  // sequencer timing
  localparam int START_CYCLES = 16;
  localparam int CLEAR_CYCLES = 520;

  // cycles from an event at the west port to the slot gate, assumed with a spread of SLOT_SPREAD
  localparam int SLOT_DELAY  = 8;
  localparam int SLOT_SPREAD = 8;

  // a seed is assumed to take effect within this many cycles of the vote that causes it
  localparam int SEED_WAIT = 128;

  function automatic logic [31:0] event_word(bit on, int x, int y, longint t);
    logic [31:0] word;
    word = {2'b00, on, x[7:0], y[7:0], t[12:0]};
    return word;
  endfunction

  function automatic logic [31:0] time_high_word(longint t);
    logic [31:0] word;
    word = {2'b01, 11'd0, t[31:13]};
    return word;
  endfunction

  function automatic logic [31:0] config_word(int address, bit read, int data);
    logic [31:0] word;
    word = {2'b10, address[7:0], read, 5'd0, data[15:0]};
    return word;
  endfunction

  function automatic int group_of(int x, int y);
    return ((y >> 1) << 7) | (x >> 1);
  endfunction

  function automatic int bank_of(int x, int y);
    int tx;
    int ty;
    tx = x >> 2;
    ty = y >> 2;
    return ((ty & 1) << 2) | ((tx & 1) << 1) | (((tx >> 1) ^ (ty >> 1)) & 1);
  endfunction

  // bank * 512 + word address
  function automatic int word_id(int x, int y);
    int tx;
    int ty;
    tx = x >> 2;
    ty = y >> 2;
    return bank_of(x, y) * 512 + ((((ty >> 1) & 31) << 4) | ((tx >> 2) & 15));
  endfunction

  function automatic int cell_of(int x, int y);
    return ((y >> 3) << 5) | (x >> 3);
  endfunction

  function automatic bit stores_time(bit [4:0] code);
    return code[4] || code == TAG_FIRST || code == TAG_NO_MATCH;
  endfunction

  function automatic string code_name(bit [4:0] code);
    if (code[4])
      return $sformatf("TAGGED(%0d)", code[3:0]);
    case (code)
      TAG_NOT_ON:   return "NOT_ON";
      TAG_NO_MATCH: return "NO_MATCH";
      TAG_HOLDOFF:  return "HOLDOFF";
      TAG_FIRST:    return "FIRST";
      TAG_BUSY:     return "BUSY";
      TAG_OFF:      return "OFF";
      TAG_TEST:     return "TEST";
      default:      return $sformatf("UNDEFINED(%0d)", code);
    endcase
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // configuration registers of the always-on domain
  class register_file;
    int value [256];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (value[i])
        value[i] = 0;
      value[REG_CTRL] = 'h7;
      value[REG_HOLDOFF] = 'h40;
      value[REG_SEED_THRESH] = 'h20;
      value[REG_GATE] = 'h60;
      value[REG_REPORT_K] = 'h11;
      value[REG_LOST_LIMIT] = 'h4;
      value[REG_DECAY_PERIOD] = 'h400;
    endfunction

    static function bit is_tracking_register(int address);
      return address inside {REG_BIST_STATUS, REG_BIST_FAIL, REG_BUSY_COUNT, REG_VOTE_DROP,
                             REG_RPT_DROP, REG_SLOT_ACTIVE};
    endfunction

    function void write(int address, int data);
      int field;
      data = data & 'hffff;
      if (address >= REG_WIN_MIN && address < REG_WIN_MAX + CODES) begin
        value[address] = data & 'h7fff;
        return;
      end
      case (address)
        REG_CTRL:         value[address] = data & 'h7;
        REG_HOLDOFF:      value[address] = data & 'h7fff;
        REG_CODE_EN:      value[address] = data;
        REG_SEED_THRESH:  value[address] = data & 'hff;
        REG_GATE:         value[address] = data & 'hfff;
        REG_REPORT_K: begin
          field = data & 'h1f;
          value[address] = field < 11 ? 11 : (field > 18 ? 18 : field);
        end
        REG_LOST_LIMIT:   value[address] = data & 'hf;
        REG_DECAY_PERIOD: value[address] = data;
        default: ;
      endcase
    endfunction

    // value of an always-on register as read back; tracking registers are supplied by the caller
    function int read(int address);
      if (address >= REG_WIN_MIN && address < REG_WIN_MAX + CODES)
        return value[address];
      if (address inside {REG_CTRL, REG_HOLDOFF, REG_CODE_EN, REG_SEED_THRESH, REG_GATE,
                          REG_REPORT_K, REG_LOST_LIMIT, REG_DECAY_PERIOD})
        return value[address];
      return 0;
    endfunction

    function int lost_limit();
      return value[REG_LOST_LIMIT] == 0 ? 1 : value[REG_LOST_LIMIT];
    endfunction
  endclass

  // the settings that decide a tag, as they stood after one write
  class tag_setting;
    int sample_edge;
    bit track_en;
    int holdoff;
    int code_en;
    int win_min [CODES];
    int win_max [CODES];

    function void load(register_file registers, int edge_number);
      sample_edge = edge_number;
      track_en = registers.value[REG_CTRL][0];
      holdoff = registers.value[REG_HOLDOFF];
      code_en = registers.value[REG_CODE_EN];
      for (int n = 0; n < CODES; n++) begin
        win_min[n] = registers.value[REG_WIN_MIN + n];
        win_max[n] = registers.value[REG_WIN_MAX + n];
      end
    endfunction

    function bit same(tag_setting other);
      if (track_en != other.track_en || holdoff != other.holdoff || code_en != other.code_en)
        return 0;
      for (int n = 0; n < CODES; n++)
        if (win_min[n] != other.win_min[n] || win_max[n] != other.win_max[n])
          return 0;
      return 1;
    endfunction

    function bit [4:0] classify(bit ready, bit testing, bit busy, logic [15:0] record, int time15);
      int interval;
      if (!ready || !track_en)
        return TAG_OFF;
      if (testing)
        return TAG_TEST;
      if (busy)
        return TAG_BUSY;
      if (!record[15])
        return TAG_FIRST;
      interval = (time15 - int'(record[14:0])) & 'h7fff;
      if (interval < holdoff)
        return TAG_HOLDOFF;
      for (int n = 0; n < CODES; n++)
        if (code_en[n] && win_min[n] <= interval && interval <= win_max[n])
          return {1'b1, 4'(n)};
      return TAG_NO_MATCH;
    endfunction
  endclass

  // eight interval banks with their four-word buffers and the deferred read
  class bank_model;
    // pipeline depth assumed for the buffer entries: an event decided in cycle n holds its
    // entry through cycle n + HOLD and updates the word in cycle n + HOLD
    localparam int HOLD = 4;

    bit used [8][4];
    int address [8][4];
    bit dirty [8][4];
    int hold_until [8][4];
    bit landing_pending [8][4];
    int landing [8][4];
    bit deferred [8];
    bit deferred_next [8];
    bit slot_taken [8];
    bit lane0_took [8];
    bit lane0_present [8];
    bit lane0_busy [8];
    int lane0_word [8];
    int now;

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < 8; b++) begin
        for (int e = 0; e < 4; e++) begin
          used[b][e] = 0;
          address[b][e] = 0;
          dirty[b][e] = 0;
          hold_until[b][e] = -100;
          landing_pending[b][e] = 0;
          landing[b][e] = 0;
        end
        deferred[b] = 0;
        deferred_next[b] = 0;
      end
    endfunction

    function void begin_cycle(int cycle);
      now = cycle;
      for (int b = 0; b < 8; b++) begin
        slot_taken[b] = deferred[b];
        deferred_next[b] = 0;
        lane0_took[b] = 0;
        lane0_present[b] = 0;
        lane0_busy[b] = 0;
        for (int e = 0; e < 4; e++)
          if (landing_pending[b][e] && landing[b][e] <= now) begin
            dirty[b][e] = 1;
            landing_pending[b][e] = 0;
          end
      end
    endfunction

    function int lookup(int bank, int word);
      for (int e = 0; e < 4; e++)
        if (used[bank][e] && address[bank][e] == word)
          return e;
      return -1;
    endfunction

    function int free_entry(int bank);
      for (int e = 0; e < 4; e++)
        if (!used[bank][e] || (!dirty[bank][e] && !landing_pending[bank][e] && hold_until[bank][e] < now))
          return e;
      return -1;
    endfunction

    function void hold(int bank, int entry, int until_cycle);
      if (hold_until[bank][entry] < until_cycle)
        hold_until[bank][entry] = until_cycle;
    endfunction

    // returns the entry used, or -1 when the event is busy; late is set for a deferred event
    function int decide(int lane, int id, output bit late);
      int bank;
      int word;
      int entry;
      bank = id / 512;
      word = id % 512;
      late = 0;
      entry = lookup(bank, word);
      if (lane == 0) begin
        lane0_present[bank] = 1;
        lane0_word[bank] = word;
        if (entry < 0) begin
          entry = slot_taken[bank] ? -1 : free_entry(bank);
          if (entry >= 0) begin
            used[bank][entry] = 1;
            address[bank][entry] = word;
            slot_taken[bank] = 1;
            lane0_took[bank] = 1;
          end
        end
        lane0_busy[bank] = entry < 0;
      end else begin
        if (lane0_present[bank] && lane0_busy[bank] && lane0_word[bank] == word)
          entry = -1;
        else if (entry < 0) begin
          entry = free_entry(bank);
          if (entry >= 0 && !slot_taken[bank]) begin
            slot_taken[bank] = 1;
          end else if (entry >= 0 && lane0_took[bank]) begin
            deferred_next[bank] = 1;
            late = 1;
          end else
            entry = -1;
          if (entry >= 0) begin
            used[bank][entry] = 1;
            address[bank][entry] = word;
          end
        end
      end
      if (entry >= 0)
        hold(bank, entry, now + HOLD + (late ? 1 : 0));
      return entry;
    endfunction

    function void mark_update(int id, int entry, bit late);
      int bank;
      bank = id / 512;
      landing_pending[bank][entry] = 1;
      landing[bank][entry] = now + HOLD + (late ? 1 : 0);
    endfunction

    function void end_cycle();
      for (int b = 0; b < 8; b++) begin
        if (!slot_taken[b])
          for (int e = 0; e < 4; e++)
            if (used[b][e] && dirty[b][e]) begin
              dirty[b][e] = 0;
              break;
            end
        deferred[b] = deferred_next[b];
      end
    endfunction
  endclass

  class flight_event;
    int cycle;
    int lane;
    int x;
    int y;
    int group;
    int time15;
    int id;
    bit ready;
    bit testing;
    bit bank_known;
    bit busy;
    tag_setting setting;
    tag_setting alternate;
    logic [15:0] record_before;
    bit [4:0] code;
  endclass

  // interval records, tag prediction and the follow-up of choices that the specification leaves open
  class tag_model;
    logic [15:0] record [GROUPS];
    flight_event flight [$];
    bank_model banks;
    tag_setting settings [$];
    bit strict_busy;

    int on_events;
    int busy_events;
    int tagged_events;
    int busy_count;
    int model_busy;
    int busy_disagree;
    int rollbacks;

    function new();
      banks = new();
      strict_busy = 1;
      clear_records();
    endfunction

    function void clear_records();
      foreach (record[i])
        record[i] = 16'h0000;
    endfunction

    function void new_setting(register_file registers, int edge_number);
      tag_setting setting;
      setting = new();
      setting.load(registers, edge_number);
      if (settings.size() > 0 && settings[$].same(setting))
        return;
      settings.push_back(setting);
      while (settings.size() > 2 && settings[1].sample_edge < edge_number - 64)
        void'(settings.pop_front());
    endfunction

    // the setting in force for a word sampled at edge n, and another one that may apply
    function void settings_for(int n, output tag_setting nominal, output tag_setting alternate);
      int index;
      index = 0;
      for (int i = 0; i < settings.size(); i++)
        if (settings[i].sample_edge <= n)
          index = i;
      nominal = settings[index];
      alternate = null;
      // a write sampled at edge c applies to words from c + 8 and not to words up to c - 8
      if (index + 1 < settings.size() && settings[index + 1].sample_edge - n < 8)
        alternate = settings[index + 1];
      else if (index > 0 && n - nominal.sample_edge < 8)
        alternate = settings[index - 1];
    endfunction

    function flight_event enter(int n, int lane, int x, int y, longint time_value, bit ready, bit testing);
      flight_event item;
      bit late;
      int entry;
      item = new();
      item.cycle = n;
      item.lane = lane;
      item.x = x;
      item.y = y;
      item.group = group_of(x, y);
      item.time15 = int'(time_value & 'h7fff);
      item.id = word_id(x, y);
      item.ready = ready;
      item.testing = testing;
      settings_for(n, item.setting, item.alternate);
      item.bank_known = 0;
      item.busy = 0;
      entry = -1;
      late = 0;
      if (ready && item.setting.track_en && !testing) begin
        entry = banks.decide(lane, item.id, late);
        item.bank_known = 1;
        item.busy = entry < 0;
      end
      item.record_before = record[item.group];
      item.code = item.setting.classify(ready, testing, item.busy, item.record_before, item.time15);
      if (stores_time(item.code)) begin
        record[item.group] = {1'b1, 15'(item.time15)};
        if (entry >= 0)
          banks.mark_update(item.id, entry, late);
      end
      if (item.code == TAG_BUSY)
        model_busy++;
      flight.push_back(item);
      return item;
    endfunction

    function void recompute_flight(int from_index);
      for (int i = from_index; i < flight.size(); i++) begin
        flight_event item;
        item = flight[i];
        item.record_before = record[item.group];
        if (!item.bank_known && item.ready && item.setting.track_en && !item.testing)
          item.busy = 0;
        item.code = item.setting.classify(item.ready, item.testing, item.busy, item.record_before, item.time15);
        if (stores_time(item.code))
          record[item.group] = {1'b1, 15'(item.time15)};
      end
    endfunction

    static function bit listed(bit [4:0] codes [$], bit [4:0] code);
      foreach (codes[i])
        if (codes[i] == code)
          return 1;
      return 0;
    endfunction

    // every code the specification allows for the oldest event in flight
    function void allowed_codes(bit can_ready, bit can_unready, bit can_test, bit can_untest,
                                output bit [4:0] codes [$]);
      flight_event item;
      tag_setting choices [$];
      bit busy_choices [$];
      bit ready_choices [$];
      bit test_choices [$];
      item = flight[0];
      codes.delete();
      choices.push_back(item.setting);
      if (item.alternate != null)
        choices.push_back(item.alternate);
      if (can_ready)
        ready_choices.push_back(1);
      if (can_unready)
        ready_choices.push_back(0);
      if (can_test)
        test_choices.push_back(1);
      if (can_untest)
        test_choices.push_back(0);
      foreach (choices[c])
        foreach (ready_choices[r])
          foreach (test_choices[t]) begin
            bit same_mode;
            same_mode = item.bank_known && ready_choices[r] && !test_choices[t] && choices[c].track_en;
            busy_choices.delete();
            if (strict_busy && same_mode)
              busy_choices.push_back(item.busy);
            else begin
              busy_choices.push_back(0);
              busy_choices.push_back(1);
            end
            foreach (busy_choices[b]) begin
              bit [4:0] code;
              code = choices[c].classify(ready_choices[r], test_choices[t], busy_choices[b],
                                         item.record_before, item.time15);
              if (!listed(codes, code))
                codes.push_back(code);
            end
          end
    endfunction

    // checks the code of the oldest event in flight; returns 1 when the code is allowed
    function bit confirm(bit [4:0] dut_code, bit can_ready, bit can_unready, bit can_test, bit can_untest,
                         output flight_event item, output string allowed_text);
      bit [4:0] codes [$];
      item = flight[0];
      allowed_codes(can_ready, can_unready, can_test, can_untest, codes);
      allowed_text = "";
      foreach (codes[i])
        allowed_text = {allowed_text, i == 0 ? "" : " or ", code_name(codes[i])};
      if (!listed(codes, dut_code)) begin
        void'(flight.pop_front());
        return 0;
      end
      if ((dut_code == TAG_BUSY) != (item.code == TAG_BUSY))
        busy_disagree++;
      if (dut_code != item.code && stores_time(dut_code) != stores_time(item.code)) begin
        rollbacks++;
        for (int i = flight.size() - 1; i > 0; i--)
          record[flight[i].group] = flight[i].record_before;
        record[item.group] = stores_time(dut_code) ? {1'b1, 15'(item.time15)} : item.record_before;
        item.code = dut_code;
        recompute_flight(1);
      end
      item.code = dut_code;
      void'(flight.pop_front());
      return 1;
    endfunction

    // the records are invalid after a power-up and after a memory test
    function void restart(bit clear_banks);
      for (int i = flight.size() - 1; i >= 0; i--)
        record[flight[i].group] = flight[i].record_before;
      clear_records();
      if (clear_banks)
        banks.reset();
      recompute_flight(0);
    endfunction

    function void end_test(int at_cycle);
      foreach (flight[i])
        if (flight[i].cycle >= at_cycle) begin
          flight[i].testing = 0;
          flight[i].bank_known = 0;
        end
      restart(1);
    endfunction

    function void flush();
      flight.delete();
    endfunction

    function int busy_in_flight();
      int count;
      count = 0;
      foreach (flight[i])
        if (flight[i].ready && !flight[i].testing)
          count++;
      return count;
    endfunction

    // peek at the code an event would get if it entered next, with nothing else in the same cycle
    function bit [4:0] peek(int n, int x, int y, longint time_value, bit ready, bit testing);
      tag_setting nominal;
      tag_setting alternate;
      settings_for(n, nominal, alternate);
      return nominal.classify(ready, testing, 0, record[group_of(x, y)], int'(time_value & 'h7fff));
    endfunction
  endclass

  class report_expect;
    int kind;
    int slot;
    int code;
    int x;
    int y;
    int tolerance;
    int count_min;
    int count_max;
    int period;
    bit optional;
    int made_cycle;

    function string text();
      return $sformatf("%s slot %0d code %0d x %0d y %0d (+-%0d) count %0d..%0d period %0d",
                       kind == RPT_TRACK ? "TRACK" : "LOST", slot, code, x, y, tolerance,
                       count_min, count_max, period);
    endfunction
  endclass

  class readback_expect;
    int address;
    int value;
    int value_low;
    int value_high;
    int care_mask;
    int choices [$];
    bit optional;
    int request_cycle;
  endclass

  function automatic string report_text(logic [63:0] data);
    if (data[63:62] == RPT_READBACK)
      return $sformatf("READBACK address %02h value %04h (raw %016h)", data[61:54], data[15:0], data);
    return $sformatf("%s slot %0d code %0d x %0d y %0d count %0d period %0d",
                     data[63:62] == RPT_TRACK ? "TRACK" : (data[63:62] == RPT_LOST ? "LOST" : "TYPE3"),
                     data[61:58], data[57:54], data[53:42], data[41:30], data[29:16], data[15:0]);
  endfunction

  class pixel_event;
    int x;
    int y;
    longint t;
    int marker;
  endclass

  class slot_model;
    bit active;
    bit exact;
    int code;
    int seed_cycle;
    int pending_until;
    real cx;
    real cy;
    int tref;
    int vx;
    int vy;
    real spread;
    bit first_report;
    int last_mx;
    int last_my;
    int last_period;
    int miss;
    longint sum_x;
    longint sum_y;
    int count;
    int unsure;
    bit waiting;
    int wait_period;
    real mid_x;
    real mid_y;
    int new_vx;
    int new_vy;
    int mx;
    int my;
    int close_cycle;
  endclass

  // votes, seeding, slots and the expected tracking reports
  class track_model;
    register_file registers;
    slot_model slots [SLOTS];
    byte unsigned votes [1024][CODES];
    bit running;
    bit exact;
    int release_edge;
    int period_index;
    int period_length;
    int last_seed_cycle;
    int report_k_edge;
    report_expect expected [$];
    int notes;

    // per code, the area and number of tagged events over the last periods for loose checks
    int box_min_x [CODES][4];
    int box_max_x [CODES][4];
    int box_min_y [CODES][4];
    int box_max_y [CODES][4];
    int box_count [CODES][4];
    int slot_code [SLOTS];
    int slot_last_period [SLOTS];

    function new(register_file registers_handle);
      registers = registers_handle;
      for (int s = 0; s < SLOTS; s++)
        slots[s] = new();
      exact = 1;
      report_k_edge = -1000;
      stop();
    endfunction

    function void stop();
      foreach (expected[i])
        expected[i].optional = 1;
      running = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slots[s].active = 0;
        slots[s].waiting = 0;
        slot_code[s] = -1;
        slot_last_period[s] = -1;
      end
      foreach (votes[c, n])
        votes[c][n] = 0;
    endfunction

    function void clear_box(int code, int slot_of_period);
      box_min_x[code][slot_of_period] = 4096;
      box_max_x[code][slot_of_period] = -1;
      box_min_y[code][slot_of_period] = 4096;
      box_max_y[code][slot_of_period] = -1;
      box_count[code][slot_of_period] = 0;
    endfunction

    // ready_edge is the first edge at which pwr_trk_ready was sampled high
    function void start(int ready_edge);
      stop();
      for (int n = 0; n < CODES; n++)
        for (int p = 0; p < 4; p++)
          clear_box(n, p);
      running = 1;
      release_edge = ready_edge - 1 - CLEAR_CYCLES;
      period_index = 0;
      period_length = 1 << registers.value[REG_REPORT_K];
      last_seed_cycle = -1000;
      if (ready_edge - report_k_edge < 16)
        loosen($sformatf("REPORT_K written at edge %0d, as tracking starts", report_k_edge));
    endfunction

    // the design takes REPORT_K through the memory clear and then only at period ends, while this
    // model keeps the period length it starts with
    function void report_k_written(int n);
      report_k_edge = n;
      if (running && period_length != 1 << registers.value[REG_REPORT_K])
        loosen($sformatf("REPORT_K changed at edge %0d while tracking", n));
    endfunction

    function void loosen(string reason);
      if (!exact)
        return;
      exact = 0;
      notes++;
      $display("note: %s, tracking checked loosely from here", reason);
    endfunction

    // edge at which period p ends, in the time of the west ports
    function int boundary(int p);
      return release_edge + (p + 1) * period_length - SLOT_DELAY;
    endfunction

    function int middle(int p);
      return release_edge + p * period_length + period_length / 2;
    endfunction

    function real centre(slot_model s, bit axis_y, int slot_time);
      real value;
      value = (axis_y ? s.cy : s.cx) + real'(axis_y ? s.vy : s.vx) * real'(slot_time - s.tref) / real'(period_length);
      if (value < 0.0)
        value = 0.0;
      if (value > 4095.99)
        value = 4095.99;
      return value;
    endfunction

    // 1 in, 0 out, -1 unknown, for an event sampled at edge n
    function int gate_test(slot_model s, int n, int x, int y);
      int verdict_x;
      int verdict_y;
      verdict_x = axis_test(s, 0, n, x);
      verdict_y = axis_test(s, 1, n, y);
      if (verdict_x == 0 || verdict_y == 0)
        return 0;
      if (verdict_x == 1 && verdict_y == 1)
        return 1;
      return -1;
    endfunction

    function int axis_test(slot_model s, bit axis_y, int n, int pixel);
      real c;
      real spread;
      real low;
      real high;
      int lowest;
      int highest;
      int gate;
      int near;
      int far;
      gate = registers.value[REG_GATE];
      c = centre(s, axis_y, n + SLOT_DELAY);
      spread = s.spread + abs_int(axis_y ? s.vy : s.vx) * real'(SLOT_SPREAD) / real'(period_length) + 0.01;
      low = c - spread;
      high = c + spread;
      if (s.waiting) begin
        real other;
        other = c + (axis_y ? real'(s.my) - s.mid_y : real'(s.mx) - s.mid_x);
        if (other - spread < low)
          low = other - spread;
        if (other + spread > high)
          high = other + spread;
        low = low - 2.0 * abs_int(axis_y ? s.new_vy : s.new_vx) * 64.0 / real'(period_length);
        high = high + 2.0 * abs_int(axis_y ? s.new_vy : s.new_vx) * 64.0 / real'(period_length);
      end
      if (low < 0.0)
        low = 0.0;
      lowest = int'($floor(low));
      highest = int'($floor(high));
      near = 1 << 30;
      far = -1;
      for (int c12 = lowest; c12 <= highest; c12++) begin
        int distance;
        distance = abs_int(16 * pixel - c12);
        if (distance < near)
          near = distance;
        if (distance > far)
          far = distance;
      end
      if (far <= gate)
        return 1;
      if (near > gate)
        return 0;
      return -1;
    endfunction

    function bit code_held(int code);
      for (int s = 0; s < SLOTS; s++)
        if (slots[s].active && slots[s].code == code)
          return 1;
      return 0;
    endfunction

    function int free_slot();
      for (int s = 0; s < SLOTS; s++)
        if (!slots[s].active)
          return s;
      return -1;
    endfunction

    // a tagged event confirmed at the east port, with the edge at which it entered
    function void take_tagged(int n, int x, int y, int code);
      int box;
      int place;
      if (!running)
        return;
      box = period_of(n) & 3;
      if (16 * x < box_min_x[code][box]) box_min_x[code][box] = 16 * x;
      if (16 * x > box_max_x[code][box]) box_max_x[code][box] = 16 * x;
      if (16 * y < box_min_y[code][box]) box_min_y[code][box] = 16 * y;
      if (16 * y > box_max_y[code][box]) box_max_y[code][box] = 16 * y;
      box_count[code][box]++;
      if (!exact)
        return;
      for (int s = 0; s < SLOTS; s++) begin
        slot_model slot;
        int verdict;
        slot = slots[s];
        if (!slot.active || slot.code != code || !slot.exact)
          continue;
        if (n <= slot.seed_cycle)
          verdict = 0;
        else if (n < slot.pending_until || near_boundary(n))
          verdict = -1;
        else
          verdict = gate_test(slot, n, x, y);
        if (verdict == 1) begin
          slot.sum_x += x;
          slot.sum_y += y;
          slot.count++;
        end else if (verdict < 0) begin
          slot.unsure++;
        end
      end
      place = cell_of(x, y);
      if (registers.value[REG_CTRL][1]) begin
        if (votes[place][code] < 255)
          votes[place][code]++;
        if (registers.value[REG_CTRL][2] && votes[place][code] >= registers.value[REG_SEED_THRESH]
            && !code_held(code) && free_slot() >= 0) begin
          if (n == last_seed_cycle) begin
            notes++;
            $display("note: two seeds requested at edge %0d, the second is treated as dropped", n);
          end else
            seed(n, place, code);
        end
      end
    endfunction

    function bit near_boundary(int n);
      int p;
      p = period_of(n);
      return n > boundary(p) - 64 || n < boundary(p - 1) + 16;
    endfunction

    function int period_of(int n);
      if (n < boundary(0))
        return 0;
      return (n - boundary(0)) / period_length + 1;
    endfunction

    function void seed(int n, int place, int code);
      slot_model slot;
      int s;
      s = free_slot();
      slot = slots[s];
      last_seed_cycle = n;
      slot.active = 1;
      slot.exact = 1;
      slot.code = code;
      slot.seed_cycle = n;
      slot.pending_until = n + SEED_WAIT;
      slot.cx = real'((8 * (place & 31) + 4) * 16);
      slot.cy = real'((8 * (place >> 5) + 4) * 16);
      slot.tref = n + SLOT_DELAY;
      slot.vx = 0;
      slot.vy = 0;
      slot.spread = 0.0;
      slot.first_report = 1;
      slot.miss = 0;
      slot.sum_x = 0;
      slot.sum_y = 0;
      slot.count = 0;
      slot.unsure = 0;
      slot.waiting = 0;
      if (near_boundary(n) || near_boundary(n + SEED_WAIT)) begin
        slot.exact = 0;
        notes++;
        $display("note: slot %0d seeded for code %0d at edge %0d near a period end, checked loosely", s, code, n);
      end
    endfunction

    // a second cell of the same code crossing in the same cycle may win the seed
    function void widen_seed(int code, int place);
      for (int s = 0; s < SLOTS; s++)
        if (slots[s].active && slots[s].code == code) begin
          real other_x;
          real other_y;
          real half;
          other_x = real'((8 * (place & 31) + 4) * 16);
          other_y = real'((8 * (place >> 5) + 4) * 16);
          half = (other_x > slots[s].cx ? other_x - slots[s].cx : slots[s].cx - other_x) / 2.0;
          if ((other_y > slots[s].cy ? other_y - slots[s].cy : slots[s].cy - other_y) / 2.0 > half)
            half = (other_y > slots[s].cy ? other_y - slots[s].cy : slots[s].cy - other_y) / 2.0;
          slots[s].cx = (slots[s].cx + other_x) / 2.0;
          slots[s].cy = (slots[s].cy + other_y) / 2.0;
          slots[s].spread = half + 1.0;
        end
    endfunction

    function void clear_votes();
      foreach (votes[c, n])
        votes[c][n] = 0;
    endfunction

    // a report from a slot that the model no longer predicts exactly
    function void loose_report(logic [63:0] data);
      int s;
      s = data[61:58];
      if (data[63:62] == RPT_LOST && slots[s].active && !slots[s].exact)
        slots[s].active = 0;
    endfunction

    // called once an edge with the edge number n as seen at the east port
    function void tick(int n);
      if (!running)
        return;
      // close once the last event of the period has left east, because a LOST report of slot 0 can
      // arrive 13 edges after the boundary
      while (n >= boundary(period_index) + SLOT_DELAY) begin
        close_period(period_index);
        period_index++;
        clear_box_for(period_index);
      end
    endfunction

    function void clear_box_for(int p);
      for (int c = 0; c < CODES; c++)
        clear_box(c, p & 3);
    endfunction

    function void close_period(int p);
      for (int s = 0; s < SLOTS; s++) begin
        slot_model slot;
        report_expect item;
        slot = slots[s];
        if (!slot.active)
          continue;
        if (!slot.exact) begin
          slot.sum_x = 0;
          slot.sum_y = 0;
          slot.count = 0;
          slot.unsure = 0;
          continue;
        end
        if (slot.waiting)
          corrected(s, boundary(p) + SLOT_DELAY, 1 << 30);
        if (slot.unsure > 0) begin
          slot.exact = 0;
          notes++;
          $display("note: slot %0d period %0d has %0d events at the gate edge, checked loosely from here",
                   s, p, slot.unsure);
          continue;
        end
        item = new();
        item.slot = s;
        item.code = slot.code;
        item.period = p;
        item.optional = 0;
        item.made_cycle = boundary(p);
        item.tolerance = 0;
        if (slot.count > 0) begin
          item.kind = RPT_TRACK;
          slot.mx = int'((16 * slot.sum_x) / slot.count);
          slot.my = int'((16 * slot.sum_y) / slot.count);
          item.x = slot.mx;
          item.y = slot.my;
          item.count_min = slot.count > 16383 ? 16383 : slot.count;
          item.count_max = item.count_min;
          if (slot.first_report) begin
            slot.new_vx = 0;
            slot.new_vy = 0;
          end else begin
            slot.new_vx = (slot.mx - slot.last_mx) / (p - slot.last_period);
            slot.new_vy = (slot.my - slot.last_my) / (p - slot.last_period);
          end
          slot.mid_x = $floor(centre(slot, 0, middle(p)));
          slot.mid_y = $floor(centre(slot, 1, middle(p)));
          slot.waiting = 1;
          slot.wait_period = p;
          slot.close_cycle = boundary(p) + SLOT_DELAY;
          slot.first_report = 0;
          slot.last_mx = slot.mx;
          slot.last_my = slot.my;
          slot.last_period = p;
          slot.miss = 0;
        end else begin
          slot.miss++;
          if (slot.miss < registers.lost_limit()) begin
            slot.sum_x = 0;
            slot.sum_y = 0;
            continue;
          end
          item.kind = RPT_LOST;
          item.x = int'($floor(centre(slot, 0, boundary(p) + SLOT_DELAY + 32)));
          item.y = int'($floor(centre(slot, 1, boundary(p) + SLOT_DELAY + 32)));
          item.tolerance = 2 + int'(slot.spread) + (abs_int(slot.vx) + abs_int(slot.vy)) * 256 / period_length;
          item.count_min = 0;
          item.count_max = 0;
          slot.active = 0;
        end
        slot.sum_x = 0;
        slot.sum_y = 0;
        slot.count = 0;
        slot.unsure = 0;
        expected.push_back(item);
      end
    endfunction

    // the divider moved the centre when it made the report; arrival is the edge the report was seen
    function void corrected(int s, int arrival, int last_ready_low);
      slot_model slot;
      int t;
      real before_x;
      real before_y;
      bit prompt;
      slot = slots[s];
      if (!slot.waiting)
        return;
      prompt = last_ready_low < slot.close_cycle;
      t = prompt ? arrival - 3 : (arrival + slot.close_cycle) / 2;
      before_x = centre(slot, 0, t);
      before_y = centre(slot, 1, t);
      slot.cx = before_x + real'(slot.mx) - slot.mid_x;
      slot.cy = before_y + real'(slot.my) - slot.mid_y;
      slot.spread = 1.5 + real'(abs_int(slot.new_vx - slot.vx) + abs_int(slot.new_vy - slot.vy))
                    * real'(prompt ? 4 : (arrival - slot.close_cycle) / 2 + 4) / real'(period_length);
      slot.tref = t;
      slot.vx = slot.new_vx;
      slot.vy = slot.new_vy;
      slot.waiting = 0;
    endfunction

    function int active_mask();
      int mask;
      mask = 0;
      for (int s = 0; s < SLOTS; s++)
        if (slots[s].active)
          mask |= 1 << s;
      return mask;
    endfunction

    function bit seed_pending(int n);
      for (int s = 0; s < SLOTS; s++)
        if (slots[s].active && n < slots[s].pending_until)
          return 1;
      return 0;
    endfunction

    // votes that the model counts for a cell and code, including those of events still in flight
    function int vote_count(int place, int code);
      return votes[place][code];
    endfunction

    function int slot_of_code(int code);
      for (int s = 0; s < SLOTS; s++)
        if (slots[s].active && slots[s].code == code)
          return s;
      return -1;
    endfunction

    // plausibility of a tracking report that the model does not predict exactly
    function string loose_check(logic [63:0] data, int n);
      int s;
      int code;
      int x;
      int y;
      int count;
      int p;
      int lowest_x;
      int highest_x;
      int lowest_y;
      int highest_y;
      int events;
      int gate;
      s = data[61:58];
      code = data[57:54];
      x = data[53:42];
      y = data[41:30];
      count = data[29:16];
      p = data[15:0];
      if (data[63:62] == RPT_LOST) begin
        if (count != 0)
          return "LOST report with a count";
        if (slot_code[s] >= 0 && slot_code[s] != code)
          return $sformatf("LOST report for slot %0d with code %0d, slot held code %0d", s, code, slot_code[s]);
        slot_code[s] = -1;
        return "";
      end
      if (!registers.value[REG_CODE_EN][code])
        return "TRACK report for a code that is not enabled";
      if (count == 0)
        return "TRACK report with no events";
      if (slot_code[s] >= 0 && slot_code[s] != code)
        return $sformatf("TRACK report for slot %0d with code %0d, slot holds code %0d", s, code, slot_code[s]);
      for (int other = 0; other < SLOTS; other++)
        if (other != s && slot_code[other] == code)
          return $sformatf("code %0d reported from slots %0d and %0d", code, other, s);
      if (slot_last_period[s] >= 0 && slot_code[s] == code && ((p - slot_last_period[s]) & 'hffff) >= 'h8000)
        return $sformatf("period %0d of slot %0d does not follow %0d", p, s, slot_last_period[s]);
      if (slot_last_period[s] >= 0 && slot_code[s] == code && p == slot_last_period[s])
        return $sformatf("second report of slot %0d for period %0d", s, p);
      slot_code[s] = code;
      slot_last_period[s] = p;
      lowest_x = 4096;
      highest_x = -1;
      lowest_y = 4096;
      highest_y = -1;
      events = 0;
      for (int b = 0; b < 4; b++) begin
        if (box_count[code][b] == 0)
          continue;
        if (box_min_x[code][b] < lowest_x) lowest_x = box_min_x[code][b];
        if (box_max_x[code][b] > highest_x) highest_x = box_max_x[code][b];
        if (box_min_y[code][b] < lowest_y) lowest_y = box_min_y[code][b];
        if (box_max_y[code][b] > highest_y) highest_y = box_max_y[code][b];
        events += box_count[code][b];
      end
      if (count > events)
        return $sformatf("count %0d above the %0d tagged events of code %0d in the last periods", count, events, code);
      gate = 16;
      if (x < lowest_x - gate || x > highest_x + gate || y < lowest_y - gate || y > highest_y + gate)
        return $sformatf("position outside the tagged events of code %0d (x %0d..%0d, y %0d..%0d)",
                         code, lowest_x, highest_x, lowest_y, highest_y);
      return "";
    endfunction
  endclass

  // power sequencer of the interface specification, sampled once an edge
  class sequencer_model;
    typedef enum int {S_RESET, S_UP, S_START, S_CLEAR, S_READY, S_DOWN, S_RAILOFF, S_OFF} state_t;
    state_t state;
    int timer;
    bit sync_first;
    bit sync_second;
    bit request_taken;
    int entered;

    function new();
      state = S_RESET;
    endfunction

    function void hold_reset(int n);
      state = S_RESET;
      timer = 0;
      sync_first = 0;
      sync_second = 0;
      request_taken = 0;
      entered = n;
    endfunction

    function void go(state_t next, int n);
      state = next;
      timer = 0;
      entered = n;
    endfunction

    // the request acts an edge after it is sampled, and its first sample after rst_n is taken at the
    // third edge with rst_n high
    function void step(int n, bit power_good, bit off_request);
      bit good;
      bit request;
      good = sync_second;
      request = request_taken;
      timer++;
      case (state)
        S_RESET:   if (timer == 4) go(request ? S_DOWN : S_UP, n);
        S_UP:      if (good) go(S_START, n);
        S_START:   if (!good) go(S_DOWN, n); else if (timer == START_CYCLES) go(S_CLEAR, n);
        S_CLEAR:   if (!good) go(S_DOWN, n); else if (timer == CLEAR_CYCLES) go(S_READY, n);
        S_READY:   if (request || !good) go(S_DOWN, n);
        S_DOWN:    if (timer == 3) go(S_RAILOFF, n);
        S_RAILOFF: if (!good) go(S_OFF, n);
        S_OFF:     if (!request) go(S_UP, n);
        default:   ;
      endcase
      sync_second = sync_first;
      sync_first = power_good;
      request_taken = off_request;
    endfunction

    function bit rail();
      return !(state inside {S_RAILOFF, S_OFF});
    endfunction

    function bit ready();
      return state == S_READY;
    endfunction

    function string name();
      case (state)
        S_RESET:   return "RESET";
        S_UP:      return "UP";
        S_START:   return "START";
        S_CLEAR:   return "CLEAR";
        S_READY:   return "READY";
        S_DOWN:    return "DOWN";
        S_RAILOFF: return "RAILOFF";
        default:   return "OFF";
      endcase
    endfunction
  endclass

  // expected reports against the received stream
  class report_board;
    track_model track;
    readback_expect reads [$];
    bit allow_drops;
    int dropped;
    int lateness;
    bit offset_known;
    int period_offset;
    int tracks_received;
    int lost_received;
    int readbacks_received;
    int loose_received;

    function new(track_model track_handle);
      track = track_handle;
      lateness = 4096;
      reset();
    endfunction

    function void reset();
      reads.delete();
      offset_known = 0;
      period_offset = 0;
    endfunction

    // a later read request replaces a read-back that has not left the block; one requested long
    // enough before, with rpt_ready high since, must have left
    function readback_expect expect_read(int address, int value_low, int value_high, int care_mask, int n,
                                         int last_ready_low);
      readback_expect item;
      foreach (reads[i])
        if (n - reads[i].request_cycle < 24 || last_ready_low >= reads[i].request_cycle)
          reads[i].optional = 1;
      item = new();
      item.address = address;
      item.value_low = value_low;
      item.value_high = value_high;
      item.care_mask = care_mask;
      item.optional = 0;
      item.request_cycle = n;
      reads.push_back(item);
      return item;
    endfunction

    function bit read_matches(readback_expect item, int address, int value);
      if (item.address != address)
        return 0;
      if (item.choices.size() > 0) begin
        foreach (item.choices[i])
          if (item.choices[i] == value)
            return 1;
        return 0;
      end
      if (item.care_mask != 'hffff)
        return (value & item.care_mask) == (item.value_low & item.care_mask);
      return value >= item.value_low && value <= item.value_high;
    endfunction

    function bit track_matches(report_expect item, logic [63:0] data, output int offset);
      int p;
      offset = period_offset;
      if (data[63:62] != item.kind || data[61:58] != item.slot || data[57:54] != item.code)
        return 0;
      if (abs_int(int'(data[53:42]) - item.x) > item.tolerance || abs_int(int'(data[41:30]) - item.y) > item.tolerance)
        return 0;
      if (int'(data[29:16]) < item.count_min || int'(data[29:16]) > item.count_max)
        return 0;
      p = data[15:0];
      if (!offset_known) begin
        if (((p - item.period) & 'hffff) > 1)
          return 0;
        offset = (p - item.period) & 'hffff;
        return 1;
      end
      return ((item.period + period_offset) & 'hffff) == p;
    endfunction

    function string receive(logic [63:0] data, int n, int last_ready_low);
      int index;
      int offset;
      if (data[63:62] == RPT_READBACK) begin
        readbacks_received++;
        if (data[53:16] != 0)
          return $sformatf("read-back with bits set outside its fields: %s", report_text(data));
        for (int i = 0; i < reads.size(); i++)
          if (read_matches(reads[i], data[61:54], data[15:0])) begin
            for (int j = 0; j < i; j++)
              if (!reads[j].optional)
                return $sformatf("read-back of %02h missing before %s", reads[j].address, report_text(data));
            for (int j = 0; j <= i; j++)
              void'(reads.pop_front());
            return "";
          end
        if (reads.size() == 0)
          return $sformatf("read-back with no read request: %s", report_text(data));
        return $sformatf("%s, expected address %02h value %04h..%04h (mask %04h)", report_text(data),
                         reads[0].address, reads[0].value_low, reads[0].value_high, reads[0].care_mask);
      end
      if (data[63:62] == 3)
        return $sformatf("report of type 3: %s", report_text(data));
      if (data[63:62] == RPT_TRACK)
        tracks_received++;
      else
        lost_received++;
      index = -1;
      for (int i = 0; i < track.expected.size(); i++)
        if (track_matches(track.expected[i], data, offset)) begin
          index = i;
          break;
        end
      if (index >= 0) begin
        for (int j = 0; j < index; j++)
          if (!track.expected[j].optional) begin
            if (!allow_drops)
              return $sformatf("%s received before the expected %s", report_text(data), track.expected[j].text());
            dropped++;
          end
        if (!offset_known) begin
          offset_known = 1;
          period_offset = offset;
        end
        for (int j = 0; j <= index; j++)
          void'(track.expected.pop_front());
        if (data[63:62] == RPT_TRACK)
          track.corrected(data[61:58], n, last_ready_low);
        return "";
      end
      if (!track.exact || !track.slots[data[61:58]].exact || !track.slots[data[61:58]].active
          && !track.running) begin
        loose_received++;
        track.loose_report(data);
        return track.loose_check(data, n);
      end
      for (int i = 0; i < track.expected.size(); i++)
        if (track.expected[i].slot == data[61:58])
          return $sformatf("%s, expected %s", report_text(data), track.expected[i].text());
      return $sformatf("%s, no report expected from this slot", report_text(data));
    endfunction

    // reports that should have arrived by now
    function string overdue(int n);
      while (track.expected.size() > 0 && n > track.expected[0].made_cycle + lateness) begin
        report_expect item;
        item = track.expected.pop_front();
        if (item.optional)
          continue;
        if (allow_drops) begin
          dropped++;
          continue;
        end
        return $sformatf("report not delivered: %s", item.text());
      end
      foreach (reads[i])
        if (!reads[i].optional && n > reads[i].request_cycle + lateness)
          return $sformatf("read-back of %02h requested at edge %0d not delivered", reads[i].address,
                           reads[i].request_cycle);
      return "";
    endfunction
  endclass

endpackage
