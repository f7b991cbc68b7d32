  task automatic intend(logic [31:0] word, bit [4:0] code);
    intended[word] = code;
  endtask

  // an ON event alone in its bank window, so that the buffers play no part
  task automatic spaced_event(int lane, int x, int y, longint t, int gap = 12);
    put_event(lane, x, y, t);
    put_idle(gap);
  endtask

  task automatic spaced_intended(int lane, int x, int y, longint t, bit [4:0] code, int gap = 12);
    intend(event_word(1, x, y, t), code);
    spaced_event(lane, x, y, t, gap);
  endtask

  // two ON events in one cycle, after any time-high words their lanes need
  task automatic put_event_pair(int x0, int y0, longint t0, int x1, int y1, longint t1);
    bit need0;
    bit need1;
    need0 = int'(t0 >> 13) != lane_base_after_queue(0);
    need1 = int'(t1 >> 13) != lane_base_after_queue(1);
    if (need0 || need1)
      put_pair(need0, time_high_word(t0), need1, time_high_word(t1));
    put_pair(1, event_word(1, x0, y0, t0), 1, event_word(1, x1, y1, t1));
  endtask

  task automatic configure(int holdoff, int code_enable);
    write_register(REG_HOLDOFF, holdoff);
    write_register(REG_CODE_EN, code_enable);
  endtask

  task automatic check_intended();
    if (intended.num() > 0)
      fail($sformatf("bench: %0d intended words never left east", intended.num()));
  endtask

  longint last_time [64];

  // time-high words and the 15-bit interval wrap
  task automatic run_timewrap();
    longint t;
    start_up(4);
    configure(40, 'h001f);
    write_register(REG_WIN_MIN + 0, 240);
    write_register(REG_WIN_MAX + 0, 256);
    write_register(REG_WIN_MIN + 1, 500);
    write_register(REG_WIN_MAX + 1, 520);
    write_register(REG_WIN_MIN + 2, 1000);
    write_register(REG_WIN_MAX + 2, 1020);
    write_register(REG_WIN_MIN + 3, 8000);
    write_register(REG_WIN_MAX + 3, 8400);
    write_register(REG_WIN_MIN + 4, 30000);
    write_register(REG_WIN_MAX + 4, 32767);
    wait_ready(3000);
    cycles(16);

    // across the boundary of the 13-bit time field
    spaced_intended(0, 10, 10, 8100, TAG_FIRST);
    spaced_intended(0, 10, 10, 8605, {1'b1, 4'd1});

    // the 15-bit stored time wraps
    spaced_intended(0, 20, 20, 32760, TAG_FIRST);
    spaced_intended(0, 20, 20, 33008, {1'b1, 4'd0});
    spaced_intended(1, 24, 20, 65530, TAG_FIRST);
    spaced_intended(1, 24, 20, 65530 + 8200, {1'b1, 4'd3});

    // a group dark for more than 32.768 ms measures its interval modulo 32,768 us
    spaced_intended(1, 30, 30, 100000, TAG_FIRST);
    spaced_intended(1, 30, 30, 100000 + 32768 + 510, {1'b1, 4'd1});

    // lanes keep their own time bases; only bits 14..0 take part
    t = 64'hffff_e000 + 100;
    spaced_intended(0, 40, 40, t, TAG_FIRST);
    spaced_intended(1, 40, 40, 64'h0002_0000 + ((t + 1010) & 'h7fff), {1'b1, 4'd2});
    spaced_intended(0, 40, 40, t + 32768 + 1010 + 250, {1'b1, 4'd0});

    // a time-high word on one lane leaves the other lane's base alone in the same cycle
    put_pair(1, time_high_word(64'h0000_4000), 1, time_high_word(64'h0001_0000));
    put_idle(4);
    put_pair(1, time_high_word(64'h0003_0000), 1, event_word(1, 50, 50, 64'h0001_0000 + 77));
    intend(event_word(1, 50, 50, 64'h0001_0000 + 77), TAG_FIRST);
    put_idle(12);
    put_pair(1, event_word(1, 50, 51, 64'h0003_0000 + 77 + 505), 0, 0);
    intend(event_word(1, 50, 51, 64'h0003_0000 + 77 + 505), {1'b1, 4'd1});
    put_idle(12);

    // a time-high word changes the base of the words after it, not its own cycle's
    put_pair(0, 0, 1, time_high_word(64'h0005_0000));
    put_pair(0, 0, 1, event_word(1, 60, 60, 64'h0005_0000 + 3));
    intend(event_word(1, 60, 60, 64'h0005_0000 + 3), TAG_FIRST);
    put_idle(12);
    spaced_intended(1, 60, 60, 64'h0005_0000 + 3 + 31000, {1'b1, 4'd4});
    flush_direct();

    // random times, bases and groups from a small set
    for (int i = 0; i < 160; i++) begin
      int lane;
      int x;
      int y;
      lane = $urandom_range(1);
      x = 100 + 2 * $urandom_range(7);
      y = 100 + 2 * $urandom_range(3);
      t = longint'($urandom()) & 64'hffff_ffff;
      if ($urandom_range(3) == 0)
        t = (longint'(last_time[group_of(x, y) & 63]) + (i % 5 == 0 ? 8200 : (i % 5 == 1 ? 248 : 505))
             + 32768 * $urandom_range(3)) & 64'hffff_ffff;
      last_time[group_of(x, y) & 63] = t;
      spaced_event(lane, x, y, t, 13);
    end
    flush_direct();

    // the bounds of every window, one code at a time and with no hold-off, at minimum 1 and
    // maximum 7FFE so that each bit of both bounds decides one of the events
    write_register(REG_HOLDOFF, 0);
    for (int n = 0; n < 16; n++) begin
      write_register(REG_CODE_EN, 1 << n);
      write_register(REG_WIN_MIN + n, 1);
      write_register(REG_WIN_MAX + n, 'h7ffe);
      put_idle(16);
      t = 200000 + 70000 * n;
      spaced_intended(n & 1, 2 * n, 200, t, TAG_FIRST);
      spaced_intended(n & 1, 2 * n + 1, 200, t, TAG_NO_MATCH);
      spaced_intended(n & 1, 2 * n, 200, t + 1, {1'b1, 4'(n)});
      spaced_intended(n & 1, 2 * n, 200, t + 1 + 'h7ffe, {1'b1, 4'(n)});
      spaced_intended(n & 1, 2 * n, 200, t + 1 + 'h7ffe + 'h7fff, TAG_NO_MATCH);
      flush_direct();
    end
    drain(40);
    check_intended();
  endtask

  // four events of a group per blink: the first is tagged and the stored time stays
  task automatic run_holdoff();
    longint t;
    start_up(4);
    configure(64, 'h0003);
    write_register(REG_WIN_MIN + 0, 995);
    write_register(REG_WIN_MAX + 0, 1005);
    write_register(REG_WIN_MIN + 1, 1995);
    write_register(REG_WIN_MAX + 1, 2005);
    wait_ready(3000);
    cycles(16);

    // bursts at 0, 6, 15 and 30 us over eight groups in two banks, six blinks
    for (int blink = 0; blink < 6; blink++)
      for (int g = 0; g < 8; g++) begin
        int x;
        int y;
        t = 5000 + 1000 * blink + 3 * g;
        x = 8 * g;
        y = 16;
        intend(event_word(1, x, y, t), blink == 0 ? TAG_FIRST : {1'b1, 4'd0});
        intend(event_word(1, x + 1, y, t + 6), TAG_HOLDOFF);
        intend(event_word(1, x, y + 1, t + 15), TAG_HOLDOFF);
        intend(event_word(1, x + 1, y + 1, t + 30), TAG_HOLDOFF);
        put_event_pair(x, y, t, x + 1, y, t + 6);
        put_event_pair(x, y + 1, t + 15, x + 1, y + 1, t + 30);
        put_idle(12);
      end
    flush_direct();

    // the edge of the hold-off: 63 us is held off, 64 us is measured and stored
    t = 20000;
    spaced_intended(0, 200, 200, t, TAG_FIRST);
    spaced_intended(0, 201, 200, t + 63, TAG_HOLDOFF);
    spaced_intended(1, 200, 201, t + 64, TAG_NO_MATCH);
    spaced_intended(1, 201, 201, t + 64 + 1000, {1'b1, 4'd0});
    spaced_intended(0, 200, 200, t + 64 + 1000 + 2000, {1'b1, 4'd1});

    // both lanes on one group in one cycle: lane 1 sees the record that lane 0 left
    t = 24000;
    put_event_pair(210, 210, t, 211, 210, t + 6);
    intend(event_word(1, 210, 210, t), TAG_FIRST);
    intend(event_word(1, 211, 210, t + 6), TAG_HOLDOFF);
    put_idle(12);
    put_event_pair(211, 211, t + 1000, 210, 211, t + 1030);
    intend(event_word(1, 211, 211, t + 1000), {1'b1, 4'd0});
    intend(event_word(1, 210, 211, t + 1030), TAG_HOLDOFF);
    put_idle(12);
    put_event_pair(210, 210, t + 2000 + 70, 210, 210, t + 2000 + 75);
    intend(event_word(1, 210, 210, t + 2070), TAG_NO_MATCH);
    intend(event_word(1, 210, 210, t + 2075), TAG_HOLDOFF);
    put_idle(12);
    put_event_pair(212, 212, t + 3000, 213, 212, t + 4000);
    intend(event_word(1, 212, 212, t + 3000), TAG_FIRST);
    intend(event_word(1, 213, 212, t + 4000), {1'b1, 4'd0});
    put_idle(12);

    // a hold-off shorter than the burst lets the late pixels move the stored time
    flush_direct();
    write_register(REG_HOLDOFF, 20);
    put_idle(24);
    t = 26000;
    for (int blink = 0; blink < 3; blink++) begin
      longint tb;
      tb = t + 1000 * blink;
      intend(event_word(1, 230, 230, tb), blink == 0 ? TAG_FIRST : TAG_NO_MATCH);
      intend(event_word(1, 231, 230, tb + 6), TAG_HOLDOFF);
      intend(event_word(1, 230, 231, tb + 15), TAG_HOLDOFF);
      intend(event_word(1, 231, 231, tb + 30), TAG_NO_MATCH);
      put_event_pair(230, 230, tb, 231, 230, tb + 6);
      put_event_pair(230, 231, tb + 15, 231, 231, tb + 30);
      put_idle(12);
    end
    flush_direct();
    write_register(REG_HOLDOFF, 64);
    read_register(REG_HOLDOFF);
    drain(40);
    check_intended();
  endtask


  // the group at field 0 of word index of bank 0
  function automatic int bank0_x(int index);
    return 16 * (index % 16);
  endfunction

  function automatic int bank0_y(int index);
    return 32 * (index / 16);
  endfunction

  function automatic int bank1_x(int index);
    return 16 * (index % 16) + 8;
  endfunction

  function automatic int bank1_y(int index);
    return 32 * (index / 16);
  endfunction

  // fills the four buffer entries of bank 0 with new words within two cycles
  task automatic flush_bank0(int first_word, longint t);
    for (int i = 0; i < 4; i++)
      intend(event_word(1, bank0_x(first_word + i), bank0_y(first_word + i), t + i), TAG_FIRST);
    put_event_pair(bank0_x(first_word), bank0_y(first_word), t, bank0_x(first_word + 1), bank0_y(first_word + 1), t + 1);
    put_idle(1);
    put_event_pair(bank0_x(first_word + 2), bank0_y(first_word + 2), t + 2, bank0_x(first_word + 3),
                   bank0_y(first_word + 3), t + 3);
    put_idle(24);
  endtask

  // A held-off miss leaves its entry clean. With a deferred read holding the slot four cycles
  // later, a miss in the fifth cycle takes that entry while the other three are still in flight.
  task automatic held_off_entry(int first, int lane, longint t);
    logic [31:0] held;
    spaced_intended(lane, bank0_x(first), bank0_y(first), t, TAG_FIRST);
    flush_bank0(first + 1, t + 100);
    held = event_word(1, bank0_x(first), bank0_y(first), t + 10);
    intend(held, TAG_HOLDOFF);
    for (int i = 5; i < 9; i++)
      intend(event_word(1, bank0_x(first + i), bank0_y(first + i), t + 200 + i), TAG_FIRST);
    put_pair(lane == 0, held, lane == 1, held);
    put_idle(1);
    put_pair(1, event_word(1, bank0_x(first + 5), bank0_y(first + 5), t + 205), 0, 0);
    put_pair(1, event_word(1, bank0_x(first + 6), bank0_y(first + 6), t + 206), 1,
             event_word(1, bank0_x(first + 7), bank0_y(first + 7), t + 207));
    put_idle(1);
    put_pair(1, event_word(1, bank0_x(first + 8), bank0_y(first + 8), t + 208), 0, 0);
    put_idle(24);
    flush_direct();
    cycles(20);
    check_intended();
  endtask

  // Two groups of one bank 1 word in back-to-back cycles, the second on lane 1 beside a lane 0 miss
  // whose read data arrives as it merges. The word, placed in the given buffer entry, keeps the
  // first group's new time. Words first to first + 2 fill the entries below it.
  task automatic merge_beside_read(int first, int entry, longint t);
    int word_x;
    int word_y;
    word_x = bank1_x(first + 3);
    word_y = bank1_y(first + 3);
    for (int i = 0; i < entry; i++)
      intend(event_word(1, bank1_x(first + i), bank1_y(first + i), t + 100 + i), TAG_FIRST);
    intend(event_word(1, word_x, word_y, t), TAG_FIRST);
    if (entry == 1)
      put_pair(1, event_word(1, bank1_x(first), bank1_y(first), t + 100), 0, 0);
    if (entry >= 2) begin
      put_pair(1, event_word(1, bank1_x(first), bank1_y(first), t + 100), 1,
               event_word(1, bank1_x(first + 1), bank1_y(first + 1), t + 101));
      put_idle(1);
    end
    if (entry == 3)
      put_pair(1, event_word(1, bank1_x(first + 2), bank1_y(first + 2), t + 102), 0, 0);
    put_pair(1, event_word(1, word_x, word_y, t), 0, 0);
    put_idle(12);
    spaced_intended(1, word_x + 2, word_y, t + 1, TAG_FIRST);

    intend(event_word(1, word_x + 2, word_y, t + 1001), {1'b1, 4'd0});
    intend(event_word(1, bank1_x(first + 4), bank1_y(first + 4), t + 500), TAG_FIRST);
    intend(event_word(1, word_x, word_y, t + 1000), {1'b1, 4'd0});
    put_pair(1, event_word(1, word_x + 2, word_y, t + 1001), 0, 0);
    put_pair(1, event_word(1, bank1_x(first + 4), bank1_y(first + 4), t + 500), 1,
             event_word(1, word_x, word_y, t + 1000));
    put_idle(24);
    spaced_intended(0, word_x + 2, word_y, t + 2001, {1'b1, 4'd0});
    spaced_intended(1, word_x, word_y, t + 2000, {1'b1, 4'd0});
    spaced_intended(0, bank1_x(first + 4), bank1_y(first + 4), t + 1500, {1'b1, 4'd0});
    flush_direct();
    cycles(20);
    check_intended();
  endtask

  task automatic intend_pair(int x0, int y0, longint t0, bit [4:0] code0, int x1, int y1, longint t1, bit [4:0] code1);
    intend(event_word(1, x0, y0, t0), code0);
    intend(event_word(1, x1, y1, t1), code1);
    put_event_pair(x0, y0, t0, x1, y1, t1);
  endtask

  // bank conflicts: the deferred read, busy events and the records behind them
  task automatic run_bankconflict();
    longint t;
    int word;
    int x [6];
    int y [6];
    int cycles_random;
    int busy_before;
    int on_before;
    start_up(4);
    configure(64, 'h0003);
    write_register(REG_WIN_MIN + 0, 995);
    write_register(REG_WIN_MAX + 0, 1005);
    write_register(REG_WIN_MIN + 1, 1995);
    write_register(REG_WIN_MAX + 1, 2005);
    wait_ready(3000);
    cycles(16);
    word = 0;
    t = 10000;
    for (int pattern = 0; pattern < 6; pattern++) begin
      // words X, Y and Z of bank 0, with Y2 in word Y and X2 in word X
      for (int i = 0; i < 3; i++) begin
        x[i] = bank0_x(word + i);
        y[i] = bank0_y(word + i);
      end
      x[3] = x[1] + 2;
      y[3] = y[1];
      x[4] = x[0];
      y[4] = y[0] + 2;
      x[5] = x[2] + 2;
      y[5] = y[2] + 2;
      word += 3;
      for (int i = 0; i < 6; i++)
        spaced_intended(i & 1, x[i], y[i], t + i, TAG_FIRST);
      flush_bank0(word, t + 100);
      word += 4;
      case (pattern)
        0: begin
          // X and Y miss together and Y is deferred; Z misses behind the deferred read, Y2 hits word Y
          intend_pair(x[0], y[0], t + 1000, {1'b1, 4'd0}, x[1], y[1], t + 1001, {1'b1, 4'd0});
          intend_pair(x[2], y[2], t + 1002, TAG_BUSY, x[3], y[3], t + 1003, {1'b1, 4'd0});
        end
        1: begin
          // as before with the second Y event in the same group as the first
          intend_pair(x[0], y[0], t + 1000, {1'b1, 4'd0}, x[1], y[1], t + 1001, {1'b1, 4'd0});
          intend_pair(x[2], y[2], t + 1002, TAG_BUSY, x[1], y[1], t + 1101, TAG_NO_MATCH);
        end
        2: begin
          // lane 1 misses while the deferred read holds the slot, lane 0 hits word X
          intend_pair(x[0], y[0], t + 1000, {1'b1, 4'd0}, x[1], y[1], t + 1001, {1'b1, 4'd0});
          intend_pair(x[4], y[4], t + 1004, {1'b1, 4'd0}, x[2], y[2], t + 1002, TAG_BUSY);
        end
        3: begin
          // lane 1 on the word of a busy lane 0 event is busy too
          intend_pair(x[0], y[0], t + 1000, {1'b1, 4'd0}, x[1], y[1], t + 1001, {1'b1, 4'd0});
          intend_pair(x[2], y[2], t + 1002, TAG_BUSY, x[5], y[5], t + 1005, TAG_BUSY);
        end
        4: begin
          // both lanes miss one word and share its access
          intend_pair(x[0], y[0], t + 1000, {1'b1, 4'd0}, x[4], y[4], t + 1004, {1'b1, 4'd0});
          put_idle(1);
          intend_pair(x[1], y[1], t + 1001, {1'b1, 4'd0}, x[2], y[2], t + 1002, {1'b1, 4'd0});
          put_idle(1);
          intend_pair(x[3], y[3], t + 1003, {1'b1, 4'd0}, x[5], y[5], t + 1005, {1'b1, 4'd0});
        end
        default: begin
          // four misses in four cycles leave no entry for a fifth in the next cycle
          intend_pair(x[0], y[0], t + 1000, {1'b1, 4'd0}, x[1], y[1], t + 1001, {1'b1, 4'd0});
          put_idle(1);
          intend_pair(x[2], y[2], t + 1002, {1'b1, 4'd0}, bank0_x(word), bank0_y(word), t + 1003, TAG_FIRST);
          put_idle(1);
          intend_pair(bank0_x(word + 1), bank0_y(word + 1), t + 1004, TAG_BUSY, bank0_x(word + 2),
                      bank0_y(word + 2), t + 1005, TAG_BUSY);
          word += 3;
        end
      endcase
      put_idle(24);
      // one period later every record shows whether it was written
      spaced_intended(0, x[0], y[0], t + 2000, {1'b1, 4'd0});
      if (pattern == 1)
        spaced_intended(1, x[1], y[1], t + 2101, {1'b1, 4'd0});
      else
        spaced_intended(1, x[1], y[1], t + 2001, {1'b1, 4'd0});
      spaced_intended(0, x[2], y[2], t + 2002, pattern == 4 ? {1'b1, 4'd0} : (pattern == 5 ? {1'b1, 4'd0} :
                      {1'b1, 4'd1}));
      spaced_intended(1, x[3], y[3], t + 2003, pattern == 0 || pattern == 4 ? {1'b1, 4'd0} : {1'b1, 4'd1});
      spaced_intended(0, x[4], y[4], t + 2004, pattern == 2 || pattern == 4 ? {1'b1, 4'd0} : {1'b1, 4'd1});
      spaced_intended(1, x[5], y[5], t + 2005, pattern == 4 ? {1'b1, 4'd0} : {1'b1, 4'd1});
      flush_direct();
      t += 4000;
    end
    cycles(20);
    check_intended();

    // in the cycle after a deferred event, an event of its group: lane 0 held off, lane 0 classified
    // against the deferred time, and lane 1 held off
    for (int follow = 0; follow < 3; follow++) begin
      longint tf;
      tf = 41000 + 8192 * follow;
      for (int i = 0; i < 2; i++) begin
        x[i] = bank0_x(word + i);
        y[i] = bank0_y(word + i);
      end
      word += 2;
      spaced_intended(0, x[0], y[0], tf, TAG_FIRST);
      spaced_intended(1, x[1], y[1], tf + 1, TAG_FIRST);
      flush_bank0(word, tf + 100);
      word += 4;
      intend_pair(x[0], y[0], tf + 1000, {1'b1, 4'd0}, x[1], y[1], tf + 1001, {1'b1, 4'd0});
      case (follow)
        0: begin
          put_pair(1, event_word(1, x[1] + 1, y[1], tf + 1011), 0, 0);
          intend(event_word(1, x[1] + 1, y[1], tf + 1011), TAG_HOLDOFF);
        end
        1: begin
          put_pair(1, event_word(1, x[1] + 1, y[1], tf + 3001), 0, 0);
          intend(event_word(1, x[1] + 1, y[1], tf + 3001), {1'b1, 4'd1});
        end
        default: begin
          put_pair(0, 0, 1, event_word(1, x[1] + 1, y[1], tf + 1011));
          intend(event_word(1, x[1] + 1, y[1], tf + 1011), TAG_HOLDOFF);
        end
      endcase
      put_idle(24);
      spaced_intended(0, x[1], y[1], follow == 1 ? tf + 4001 : tf + 2001, {1'b1, 4'd0});
      flush_direct();
    end
    cycles(20);
    check_intended();

    // a held-off event on either lane, then two groups of one bank 1 word beside a read
    for (int lane = 0; lane < 2; lane++) begin
      held_off_entry(word, lane, 60000 + 400 * lane);
      word += 9;
    end
    for (int entry = 0; entry < 4; entry++)
      merge_beside_read(5 * entry, entry, 62000 + 8 * entry);
    t = 70000;

    // uniform random ON events on both lanes in every cycle
    tags.strict_busy = 0;
    busy_before = busy_events;
    on_before = on_events;
    if (!$value$plusargs("random_cycles=%d", cycles_random))
      cycles_random = 6000;
    sensor_time = t;
    noise_on = 1;
    noise_full = 1;
    noise_on_percent = 100;
    cycles(cycles_random);
    noise_on = 0;
    cycles(40);
    $display("busy share on uniform random ON traffic, both lanes full: %0d of %0d ON events, %.3f%%",
             busy_events - busy_before, on_events - on_before,
             100.0 * real'(busy_events - busy_before) / real'(on_events - on_before));
    read_register(REG_BUSY_COUNT);
    drain(60);
  endtask

  task automatic expect_readback(int address);
    read_register(address);
    put_idle(30);
  endtask

  // configuration: reset values, masks, clamping, lane order and the order of writes and reads
  task automatic run_config();
    longint t;
    int unlisted [4] = '{'h30, 'h3f, 'h80, 'hff};
    int report_k [10] = '{0, 5, 10, 11, 15, 18, 19, 31, 'h25, 'h1f0c};
    int down [6] = '{REG_STATUS, REG_BUSY_COUNT, REG_SLOT_ACTIVE, REG_BIST_STATUS, REG_HOLDOFF, REG_WIN_MIN + 1};
    int up [5] = '{REG_STATUS, REG_CODE_EN, REG_HOLDOFF, REG_WIN_MIN + 1, REG_GATE};
    start_up(4);
    for (int a = 0; a < 'h30; a++)
      expect_readback(a);
    foreach (unlisted[i])
      expect_readback(unlisted[i]);
    flush_direct();
    wait_ready(3000);
    cycles(8);
    for (int a = 0; a < 'h30; a++)
      if (a != REG_BIST_CTRL)
        expect_readback(a);

    // masks and the REPORT_K clamp
    for (int a = 0; a < 'h30; a++)
      if (a != REG_BIST_CTRL) begin
        write_register(a, 'hffff);
        expect_readback(a);
      end
    foreach (report_k[i]) begin
      write_register(REG_REPORT_K, report_k[i]);
      expect_readback(REG_REPORT_K);
    end
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 'h1234);
      expect_readback(unlisted[i]);
    end

    // both lanes write one register in one cycle: lane 1 stays
    put_pair(1, config_word(REG_CODE_EN, 0, 'h1234), 1, config_word(REG_CODE_EN, 0, 'h4321));
    expect_readback(REG_CODE_EN);
    put_pair(1, config_word(REG_WIN_MIN + 5, 0, 'h0111), 1, config_word(REG_WIN_MIN + 5, 0, 'h0222));
    expect_readback(REG_WIN_MIN + 5);

    // a read sees a write of the same cycle on either lane
    put_pair(1, config_word(REG_HOLDOFF, 1, 0), 1, config_word(REG_HOLDOFF, 0, 'h0055));
    put_idle(30);
    put_pair(1, config_word(REG_GATE, 0, 'h0123), 1, config_word(REG_GATE, 1, 0));
    put_idle(30);
    flush_direct();

    // settings for tagging
    configure(40, 'h0003);
    write_register(REG_WIN_MIN + 0, 495);
    write_register(REG_WIN_MAX + 0, 505);
    write_register(REG_WIN_MIN + 1, 995);
    write_register(REG_WIN_MAX + 1, 1005);
    write_register(REG_CTRL, 7);
    put_idle(20);
    t = 3000;
    spaced_intended(0, 10, 10, t, TAG_FIRST);
    spaced_intended(1, 10, 10, t + 500, {1'b1, 4'd0});
    // code 0 disabled: the same interval now has no match
    write_register(REG_CODE_EN, 'h0002);
    put_idle(20);
    spaced_intended(0, 10, 10, t + 1000, TAG_NO_MATCH);
    // a window moved
    write_register(REG_WIN_MIN + 1, 400);
    put_idle(20);
    spaced_intended(1, 10, 10, t + 1500, {1'b1, 4'd1});
    // tracking disabled: ON events are OFF and leave the records alone
    write_register(REG_CTRL, 6);
    put_idle(20);
    spaced_intended(0, 10, 10, t + 2000, TAG_OFF);
    spaced_intended(1, 12, 10, t + 2000, TAG_OFF);
    write_register(REG_CTRL, 7);
    put_idle(20);
    spaced_intended(0, 10, 10, t + 2495, {1'b1, 4'd1});
    spaced_intended(1, 12, 10, t + 3000, TAG_FIRST);
    // writes near events: either value may apply within seven edges
    for (int i = 0; i < 16; i++) begin
      write_register(REG_CODE_EN, i & 1 ? 'h0003 : 'h0002);
      put_idle(i % 9);
      put_event(1, 10, 10, t + 3495 + 500 * i);
      put_idle(14);
    end
    flush_direct();

    // a later read replaces a read-back that has not left the block
    rpt_ready = 0;
    cycles(4);
    read_register(REG_WIN_MIN + 1);
    put_idle(40);
    read_register(REG_WIN_MAX + 1);
    put_idle(40);
    flush_direct();
    rpt_ready = 1;
    cycles(40);

    // tracking registers read 0 while the domain is down, and the settings survive it
    pwr_off_req = 1;
    wait_not_ready(40);
    cycles(20);
    pwr_off_req = 0;
    foreach (down[i])
      expect_readback(down[i]);
    flush_direct();
    wait_ready(4000);
    cycles(8);
    foreach (up[i])
      expect_readback(up[i]);
    // the records were cleared by the power cycle
    spaced_intended(0, 10, 10, t + 20000, TAG_FIRST);
    drain(40);
    check_intended();
  endtask

  // memory test started and read out by configuration packets
  task automatic run_bist();
    longint t;
    int start;
    start_up(4);
    configure(40, 'h0001);
    write_register(REG_WIN_MIN + 0, 495);
    write_register(REG_WIN_MAX + 0, 505);
    // a start while the domain is not ready is ignored
    write_register(REG_BIST_CTRL, 1);
    wait_ready(3000);
    cycles(8);
    expect_readback(REG_BIST_STATUS);
    t = 1000;
    for (int i = 0; i < 8; i++)
      spaced_intended(i & 1, 20 * i, 30, t + i, TAG_FIRST);
    for (int i = 0; i < 8; i++)
      spaced_intended(i & 1, 20 * i, 30, t + 500 + i, {1'b1, 4'd0});
    flush_direct();

    write_register(REG_BIST_CTRL, 1);
    for (int i = 0; i < 4; i++)
      put_event_pair(20 * i + 2, 70, t + 600 + i, 20 * i + 6, 70, t + 600 + i);
    put_idle(200);
    read_register(REG_BIST_STATUS);
    put_idle(100);
    read_register(REG_BIST_FAIL);
    put_idle(100);
    // a second start during the test is ignored
    write_register(REG_BIST_CTRL, 1);
    flush_direct();
    start = edge_count;
    // ON events during the test leave with TEST and touch no record
    for (int i = 0; edge_count - start < 6400; i++) begin
      put_event(i & 1, 20 * (i % 8), 50, t + 1000 + 500 * i);
      put_idle(19);
      if (i % 50 == 25)
        read_register(REG_BIST_STATUS);
      flush_direct();
    end
    cycles(40);
    if (!bist_done)
      fail("the memory test did not end");
    expect_readback(REG_BIST_STATUS);
    expect_readback(REG_BIST_FAIL);
    // every record is invalid after the test, including those written before it
    t += 1000;
    for (int i = 0; i < 8; i++)
      spaced_intended(i & 1, 20 * i, 31, t + i, TAG_FIRST);
    for (int i = 0; i < 8; i++)
      spaced_intended(i & 1, 20 * i, 31, t + 500 + i, {1'b1, 4'd0});
    drain(60);
    check_intended();
  endtask

  // a scene of stationary markers with noise, for runs that check tracking loosely
  task automatic loose_scene(int markers, bit full);
    tags.strict_busy = 0;
    track.exact = 0;
    strict_tracking = 0;
    add_blob_square(0, 4);
    for (int m = 0; m < markers; m++)
      void'(add_marker(m, 40.0 + 70.0 * (m % 3), 50.0 + 70.0 * (m / 3), 300 + 40 * m, 0, sensor_time + 17 * m));
    sensor_rate = 1;
    scene_on = 1;
    noise_on = 1;
    noise_full = full;
    noise_on_percent = 50;
  endtask

  task automatic loose_settings(int markers);
    configure(40, (1 << markers) - 1);
    set_codes(0, markers, 300, 40, 6);
    write_register(REG_REPORT_K, 11);
    write_register(REG_SEED_THRESH, 4);
    write_register(REG_GATE, 'h100);
    write_register(REG_DECAY_PERIOD, 0);
  endtask

  task automatic random_ready(int count, int high_percent);
    repeat (count) begin
      rpt_ready = $urandom_range(99) < high_percent;
      cycles(1);
    end
    rpt_ready = 1;
  endtask

  task automatic pulse_off(int length);
    pwr_off_req = 1;
    cycles(length);
    pwr_off_req = 0;
  endtask

  task automatic wait_rail(bit level, int limit);
    int start;
    start = edge_count;
    while (pwr_rail_on !== level && edge_count - start < limit)
      cycles(1);
    if (pwr_rail_on !== level)
      fail($sformatf("pwr_rail_on did not go to %0b within %0d cycles", level, limit));
  endtask

  task automatic wait_good(bit level, int limit);
    int start;
    start = edge_count;
    while (pwr_good !== level && edge_count - start < limit)
      cycles(1);
    if (pwr_good !== level)
      fail($sformatf("pwr_good did not go to %0b within %0d cycles", level, limit));
  endtask

  // power sequencing: off requests from every state, brown-outs at eight clock phases, rail delays
  task automatic run_power();
    int lengths [6] = '{1, 2, 3, 7, 40, 600};
    real phases [8] = '{0.05, 0.2, 0.35, 0.6, 1.0, 2.0, 3.5, 6.0};
    int rise_cycles;
    int fall_cycles;
    int tracks_before;
    rise_cycles = int'(rail_rise_us * 1000.0 / period_ns) + 40;
    fall_cycles = int'(rail_fall_us * 1000.0 / period_ns) + 40;
    pwr_good = 0;
    start_up(4);
    loose_settings(3);
    loose_scene(3, 0);
    wait_ready(rise_cycles + 700);
    random_ready(3000, 75);

    // off requests in READY
    foreach (lengths[i]) begin
      random_ready(50 + $urandom_range(250), 75);
      pulse_off(lengths[i]);
      wait_not_ready(20);
      wait_ready(rise_cycles + fall_cycles + 1300);
    end

    // in UP, START, CLEAR and DOWN the request is not acted on
    pulse_off(2);
    wait_not_ready(20);
    pulse_off(2);
    wait_rail(0, 40);
    wait_rail(1, fall_cycles + 60);
    cycles(rise_cycles / 2);
    pulse_off(5);
    wait_good(1, rise_cycles);
    cycles(6);
    pulse_off(3);
    cycles(200);
    pulse_off(100);
    wait_ready(800);

    // in RAILOFF, a short request and one that holds OFF
    pulse_off(1);
    wait_rail(0, 40);
    cycles(10);
    pulse_off(20);
    wait_ready(rise_cycles + fall_cycles + 1300);
    pulse_off(1);
    wait_rail(0, 40);
    cycles(10);
    pulse_off(600);
    wait_ready(rise_cycles + 1300);

    // pwr_good falls without a request, at eight offsets before a clock edge
    foreach (phases[i]) begin
      random_ready(100 + $urandom_range(300), 75);
      brownout(phases[i]);
      wait_not_ready(20);
      wait_ready(rise_cycles + fall_cycles + 1300);
    end

    // pwr_good falls in START, in CLEAR and in DOWN
    pulse_off(1);
    wait_rail(0, 40);
    wait_good(0, fall_cycles + 40);
    wait_good(1, rise_cycles + fall_cycles + 200);
    cycles(8);
    brownout(phases[1]);
    wait_rail(0, 60);
    wait_good(1, rise_cycles + fall_cycles + 400);
    cycles(300);
    brownout(phases[2]);
    wait_ready(rise_cycles + fall_cycles + 1300);
    cycles(200);
    pulse_off(1);
    wait_not_ready(20);
    brownout(phases[3]);
    wait_ready(rise_cycles + fall_cycles + 1300);

    // requests of 1 to 600 cycles at random points of a power cycle
    repeat (6) begin
      random_ready(100 + $urandom_range(200), 75);
      pulse_off(1);
      cycles($urandom_range(rise_cycles + fall_cycles + 700));
      pulse_off(1 + $urandom_range(599));
      wait_ready(rise_cycles + fall_cycles + 1300);
    end

    // rst_n with pwr_off_req high goes down in order
    random_ready(200, 75);
    pwr_off_req = 1;
    start_up(3);
    cycles(2);
    loose_settings(3);
    wait_rail(0, 40);
    cycles(fall_cycles + 40);
    pwr_off_req = 0;
    wait_ready(rise_cycles + 1300);

    // rst_n alone with the rail up: tracking restarts without a new rise of pwr_good
    random_ready(500, 75);
    start_up(2);
    loose_settings(3);
    begin
      int start;
      start = edge_count;
      wait_ready(CLEAR_CYCLES + START_CYCLES + 40);
      if (edge_count - start < CLEAR_CYCLES + START_CYCLES)
        fail($sformatf("pwr_trk_ready rose %0d cycles after rst_n", edge_count - start));
    end

    // tracking resumes
    tracks_before = board.tracks_received;
    random_ready(3 * 2048 + 600, 90);
    if (board.tracks_received == tracks_before)
      fail("no TRACK report after the last power-up");
    drain(100);
    $display("power cycles %0d, power-ups %0d", power_cycles, power_ups);
  endtask

  // a row near y whose bank took no ON event at the last edge, so that no deferred read holds its slot
  function automatic int open_bank_row(int x, int y);
    int index;
    index = edge_count & 31;
    for (int step = 0; step < 8; step++) begin
      int row;
      bit clash;
      row = (y + 4 * step) & 255;
      clash = 0;
      for (int lane = 0; lane < 2; lane++)
        if (history_valid[index][lane] && history_word[index][lane][31:29] == 3'b001
            && bank_of(history_word[index][lane][28:21], history_word[index][lane][20:13]) == bank_of(x, row))
          clash = 1;
      if (!clash)
        return row;
    end
    return y;
  endfunction

  // rst_n alone in mid-traffic at its minimum length, and the domain reset alone through a power cycle
  task automatic run_reset();
    longint t;
    int row;
    start_up(4);
    loose_settings(3);
    loose_scene(3, 1);
    wait_ready(1300);
    for (int round = 0; round < 3; round++) begin
      random_ready(1500 + $urandom_range(1500), 80);
      // two edges low; the words at the first edge after the rise and at the releasing edge are not
      // taken, and the one after is
      rst_n = 0;
      cycles(2);
      rst_n = 1;
      put_pair(1, config_word(REG_CTRL, 0, 0), 1, event_word(1, 3, 3, sensor_time));
      put_pair(1, config_word(REG_CTRL, 0, 0), 1, event_word(1, 5, 5, sensor_time));
      put_pair(1, config_word(REG_CTRL, 1, 0), 1, event_word(1, 7, 5, sensor_time));
      intend(event_word(1, 7, 5, sensor_time), TAG_OFF);
      loose_settings(3);
      if (round == 1) begin
        // and again while the domain is still clearing
        cycles(300);
        rst_n = 0;
        cycles(2);
        rst_n = 1;
        put_idle(4);
        loose_settings(3);
      end
      wait_ready(1300);
    end

    // rst_n during a power-down, with both resets together
    random_ready(1000, 80);
    pwr_off_req = 1;
    cycles(1);
    pwr_off_req = 0;
    wait_rail(0, 40);
    rst_n = 0;
    cycles(2);
    rst_n = 1;
    put_idle(4);
    loose_settings(3);
    wait_ready(2500);

    // the domain reset alone, with an access in the first cycle after it
    for (int round = 0; round < 2; round++) begin
      random_ready(1500, 80);
      pulse_off(1 + round);
      wait_not_ready(20);
      while (!pwr_trk_ready)
        cycles(1);
      t = sensor_time;
      row = open_bank_row(7, 7 + 2 * round);
      put_pair(1, event_word(1, 7, row, t), 1, config_word(REG_BUSY_COUNT, 1, 0));
      intend(event_word(1, 7, row, t), TAG_FIRST);
      put_pair(0, 0, 1, config_word(REG_SLOT_ACTIVE, 1, 0));
    end
    random_ready(2000, 80);

    // rst_n in test mode with the clock stopped, then back to mission mode
    held_clock_reset();
    loose_settings(3);
    scene_on = 1;
    noise_on = 1;
    wait_ready(1300);
    random_ready(1000, 80);
    drain(100);
    check_intended();
  endtask

  // In test mode rst_n reaches every register without its synchronizer, so a tester may pulse it
  // between shift bursts with the clock stopped. Every bypass stage holds a word when the clock
  // stops, and the lanes must show 0 after the reset until a new word arrives.
  task automatic held_clock_reset();
    scene_on = 0;
    noise_on = 0;
    flush_direct();
    lanes_quiet = 1;
    cycles(12);
    test_mode = 1;
    lanes_quiet = 0;
    for (int i = 0; i < 10; i++)
      put_pair(1, {2'b11, 30'($urandom())}, 1, {2'b11, 30'($urandom())});
    flush_direct();
    lanes_quiet = 1;
    clock_held = 1;
    @(negedge clk);
    #(period_ns);
    rst_n = 0;
    #(3.0 * period_ns);
    rst_n = 1;
    reset_unclocked();
    #(period_ns);
    clock_held = 0;
    cycles(16);
    test_mode = 0;
    start_up(4);
  endtask

  // exact tracking: paced lanes, no noise ON events, and the scene pauses around period ends
  task automatic exact_scene(int rate);
    tags.strict_busy = 1;
    track.exact = 1;
    strict_tracking = 1;
    pacing = 1;
    guard_periods = 1;
    open_after = 512;
    sensor_rate = rate;
    scene_on = 1;
  endtask

  task automatic tracking_settings(int gate, int threshold, int lost);
    write_register(REG_REPORT_K, 11);
    write_register(REG_GATE, gate);
    write_register(REG_SEED_THRESH, threshold);
    write_register(REG_LOST_LIMIT, lost);
    write_register(REG_DECAY_PERIOD, 0);
    write_register(REG_CTRL, 7);
  endtask

  task automatic set_window(int code, int low, int high);
    write_register(REG_WIN_MIN + code, low);
    write_register(REG_WIN_MAX + code, high);
  endtask

  // waits for a cycle at which count cycles fit before the next period end
  task automatic wait_open(int count);
    while (in_guard(edge_count + 1) || edge_count + count > track.boundary(track.period_of(edge_count)) - 170)
      cycles(1);
  endtask

  // edge at which the given period of the model ends, plus an offset into the next one; the model
  // starts an edge after pwr_trk_ready rises
  task automatic wait_period(int p, int offset);
    while (!track.running || edge_count < track.boundary(p) + offset)
      cycles(1);
  endtask

  task automatic check_slots_reported(int first_period, int mask, string what);
    for (int s = 0; s < SLOTS; s++)
      if (mask[s] && slot_reports[s] < 1)
        fail($sformatf("%s: slot %0d made no TRACK report", what, s));
  endtask

  // markers at +1, -1, -0.25 and +20 px a period, a 4 px a period marker in a 6 px gate, a code period
  // of two report periods, and a seed away from the cell centre
  task automatic run_track();
    int last_period;
    start_up(4);
    configure(40, 'h007f);
    set_window(0, 194, 206);
    set_window(1, 234, 246);
    set_window(2, 274, 286);
    set_window(3, 114, 126);
    set_window(4, 130, 142);
    set_window(5, 5496, 5512);
    set_window(6, 314, 326);
    tracking_settings('h200, 4, 4);
    add_blob_square(0, 4);
    blob_size[1] = 0;
    for (int dy = 0; dy < 4; dy++)
      for (int dx = 0; dx < 8; dx++)
        add_blob_pixel(1, dx - 4, dy - 2, (dx & 1) * 6 + (dy & 1) * 15);
    blob_size[2] = 0;
    for (int dy = 0; dy < 2; dy++)
      for (int dx = -5; dx <= 5; dx += 2)
        add_blob_pixel(2, dx, dy, dy * 15);
    wait_ready(1300);
    exact_scene(2);
    void'(add_marker(0, 40.0, 40.0, 200, 0, sensor_time + 10));
    void'(add_marker(1, 40.0, 200.0, 240, 0, sensor_time + 30));
    void'(add_marker(2, 120.0, 120.0, 280, 0, sensor_time + 50));
    void'(add_marker(3, 24.0, 90.0, 120, 0, sensor_time + 70));
    void'(add_marker(4, 60.0, 150.0, 136, 2, sensor_time + 90));
    void'(add_marker(5, 200.0, 60.0, 5504, 1, sensor_time + 110));
    void'(add_marker(6, 80.0, 208.0, 320, 0, sensor_time + 130));

    // motion starts once every marker has reported with zero velocity
    wait_period(2, 100);
    move_marker(0, 1.0, 0.0, edge_count);
    move_marker(1, 0.0, -1.0, edge_count);
    move_marker(2, -0.25, 0.0, edge_count);
    move_marker(3, 20.0, 0.0, edge_count);
    move_marker(4, 4.0, 0.0, edge_count);
    wait_period(4, 100);
    move_marker(5, 3.0, 0.0, edge_count);
    // the 6 px gate once the velocities have settled
    wait_period(6, 100);
    write_register(REG_GATE, 'h60);
    if (!$value$plusargs("periods=%d", last_period))
      last_period = 12;
    wait_period(last_period, 600);
    check_slots_reported(0, 'h7f, "track");
    for (int s = 0; s < 7; s++)
      if (!track.slots[s].active || !track.slots[s].exact)
        fail($sformatf("track: slot %0d is %s at the end", s, track.slots[s].active ? "checked loosely" : "free"));
    $display("events held back at the gate edge: %0d", dropped_at_gate);
    drain(200);
  endtask

  // the groups of cell (cx, cy), group index 0 to 15
  function automatic int cell_group_x(int cx, int index);
    return 8 * cx + 2 * (index % 4);
  endfunction

  function automatic int cell_group_y(int cy, int index);
    return 8 * cy + 2 * (index / 4);
  endfunction

  task automatic blink_cell(int cx, int cy, int first, int count, longint t);
    for (int i = first; i < first + count; i++) begin
      put_event(i & 1, cell_group_x(cx, i), cell_group_y(cy, i), t + i);
      put_idle(1);
    end
  endtask

  // seeding: a merged crossing of the threshold, two cells of one code at once, and a saturated
  // count after an occlusion longer than the lost limit
  task automatic run_seed();
    longint t;
    int lost_before;
    start_up(4);
    configure(40, 'h000e);
    set_window(1, 950, 2050);
    set_window(2, 94, 106);
    set_window(3, 450, 550);
    tracking_settings('h180, 32, 2);
    add_blob_square(0, 4);
    add_blob_square(1, 8);
    wait_ready(1300);
    exact_scene(1);
    scene_on = 0;
    t = 1000;

    // code 1: counts of 16 and 31 after two blinks, then two votes in one cycle take it to 33
    wait_open(200);
    blink_cell(4, 4, 0, 16, t);
    blink_cell(4, 4, 0, 16, t + 1000);
    flush_direct();
    wait_open(200);
    blink_cell(4, 4, 0, 15, t + 2000);
    put_event_pair(cell_group_x(4, 15), cell_group_y(4, 15), t + 3000 + 15, cell_group_x(4, 0), cell_group_y(4, 0),
                   t + 3000);
    flush_direct();
    cycles(20);
    if (track.slot_of_code(1) != 0)
      fail("seed: the model did not seed code 1 into slot 0");
    put_idle(200);
    read_register(REG_SLOT_ACTIVE);
    flush_direct();

    // code 3: two cells at 31, crossing in one cycle; its window lies outside code 1's, which the
    // lower code would otherwise take
    t = 20000;
    wait_open(300);
    blink_cell(8, 4, 0, 16, t);
    blink_cell(9, 4, 0, 16, t + 30);
    flush_direct();
    wait_open(300);
    blink_cell(8, 4, 0, 16, t + 500);
    blink_cell(9, 4, 0, 16, t + 530);
    flush_direct();
    wait_open(300);
    blink_cell(8, 4, 0, 15, t + 1000);
    blink_cell(9, 4, 0, 15, t + 1030);
    put_event_pair(cell_group_x(8, 15), cell_group_y(4, 15), t + 1015, cell_group_x(9, 15), cell_group_y(4, 15),
                   t + 1045);
    flush_direct();
    cycles(20);
    track.widen_seed(3, cell_of(cell_group_x(9, 15), cell_group_y(4, 15)));
    put_idle(200);
    read_register(REG_SLOT_ACTIVE);
    flush_direct();

    // both tracks continue from scene markers; code 2 saturates its count with seeding off
    write_register(REG_CTRL, 3);
    put_idle(20);
    flush_direct();
    sensor_time = t + 4000;
    void'(add_marker(1, 36.0, 36.0, 1000, 0, sensor_time + 100));
    void'(add_marker(3, 72.0, 36.0, 500, 0, sensor_time + 300));
    void'(add_marker(2, 164.0, 164.0, 100, 1, sensor_time + 500));
    scene_on = 1;
    // 16 votes a blink, and the scene pauses near every period end
    for (int p = 0; p < 4 && votes_ahead(cell_of(164, 164), 2) < 255; p++)
      wait_period(track.period_index + 1, 100);
    if (votes_ahead(cell_of(164, 164), 2) < 255)
      fail($sformatf("seed: the code 2 count reached only %0d", votes_ahead(cell_of(164, 164), 2)));
    write_register(REG_CTRL, 7);
    wait_period(track.period_index + 2, 100);
    if (track.slot_of_code(2) < 0)
      fail("seed: code 2 was not seeded from a saturated count");
    // occlusion for longer than the lost limit, then the marker returns
    marker_on[2] = 0;
    lost_before = board.lost_received;
    wait_period(track.period_index + 3, 100);
    if (board.lost_received == lost_before)
      fail("seed: no LOST report after the occlusion");
    marker_on[2] = 1;
    wait_period(track.period_index + 3, 100);
    if (track.slot_of_code(2) < 0)
      fail("seed: code 2 was not seeded again after its return");
    read_register(REG_SLOT_ACTIVE);
    wait_period(track.period_index + 1, 100);
    scene_on = 0;
    check_slots_reported(0, 'h7, "seed");
    drain(300);
    read_register(REG_VOTE_DROP);
    drain(60);
  endtask

  // vote banks: every bank from both lanes, one word and one field from both lanes at once, words that
  // differ in one address bit, and the exact count at which each code seeds
  localparam int VOTE_THRESH = 10;

  int vote_group_next [1024];

  function automatic int vote_period(int code);
    return 200 + 50 * code;
  endfunction

  // cell x of vote bank b in cell row cy; side 1 is the cell 32 px to the east, whose word differs in one bit
  function automatic int vote_cell_x(int bank, int cy, int side);
    return ((bank >> 1) & 1) + 2 * ((bank & 1) ^ ((cy >> 1) & 1)) + 4 * side;
  endfunction

  function automatic int vote_place(int cx, int cy);
    return cy * 32 + cx;
  endfunction

  // the next group of a cell, and the time at which it gives an event with the interval of code
  task automatic vote_pixel(int place, int code, output int x, output int y, output longint t);
    int index;
    logic [15:0] record;
    index = vote_group_next[place];
    vote_group_next[place] = (index + 1) % 16;
    x = 8 * (place & 31) + 2 * (index % 4);
    y = 8 * (place >> 5) + 2 * (index / 4);
    record = tags.record[group_of(x, y)];
    t = 40000;
    if (record[15])
      t = 40000 + ((int'(record[14:0]) + vote_period(code) - 40000) & 'h7fff);
  endtask

  // every group of a cell gets a stored time
  task automatic vote_prime(int place);
    for (int index = 0; index < 16; index += 2) begin
      int x;
      int y;
      x = 8 * (place & 31) + 2 * (index % 4);
      y = 8 * (place >> 5) + 2 * (index / 4);
      put_event_pair(x, y, 40000, x + 2, y, 40000);
      put_idle(1);
    end
    flush_direct();
  endtask

  // a vote on each lane that has a target; -1 leaves a lane idle
  task automatic vote_pair(int place0, int code0, int place1, int code1);
    int x [2];
    int y [2];
    longint t [2];
    if (place0 >= 0)
      vote_pixel(place0, code0, x[0], y[0], t[0]);
    if (place1 >= 0)
      vote_pixel(place1, code1, x[1], y[1], t[1]);
    if (place0 >= 0 && place1 >= 0)
      put_event_pair(x[0], y[0], t[0], x[1], y[1], t[1]);
    else if (place0 >= 0)
      put_event(0, x[0], y[0], t[0]);
    else if (place1 >= 0)
      put_event(1, x[1], y[1], t[1]);
    put_idle(3);
    flush_direct();
  endtask

  // lane 0 votes for the near word and, in the next cycle, for its neighbour, which differs from it in
  // address bit 2 alone; the spacing moves the pair round the four queue entries
  task automatic vote_neighbours(int near, int near_code, int far, int far_code);
    int x [2];
    int y [2];
    longint t [2];
    vote_pixel(near, near_code, x[0], y[0], t[0]);
    for (int tries = 0; tries < 16; tries++) begin
      vote_pixel(far, far_code, x[1], y[1], t[1]);
      if (t[1] >> 13 == t[0] >> 13)
        break;
    end
    if (int'(t[0] >> 13) != lane_base_after_queue(0))
      put_pair(1, time_high_word(t[0]), 0, 0);
    put_pair(1, event_word(1, x[0], y[0], t[0]), 0, 0);
    if (t[1] >> 13 == t[0] >> 13)
      put_pair(1, event_word(1, x[1], y[1], t[1]), 0, 0);
    put_idle(8);
    flush_direct();
  endtask

  // One sweep halves every count once and ends. A cell of vote bank 4 gets 8 votes for code 9, the
  // decay runs for one period of two units, and the cell seeds only with its tenth vote after the
  // sweep. The votes go in long after a second sweep would have ended.
  task automatic decay_once();
    int place;
    int start;
    place = vote_place(vote_cell_x(4, 9, 2), 9);
    vote_prime(place);
    repeat (8)
      vote_pair(place, 9, -1, 0);
    put_idle(60);
    write_register(REG_DECAY_PERIOD, 2);
    flush_direct();
    start = edge_count;
    while (edge_count < start + 2 * 1024 + 1536 + 120)
      cycles(1);
    write_register(REG_DECAY_PERIOD, 0);
    flush_direct();
    foreach (track.votes[p, c])
      track.votes[p][c] = track.votes[p][c] >> 1;
    while (edge_count < start + 2 * 1024 + 2 * 1536 + 200)
      cycles(1);
    if (votes_ahead(place, 9) != 4)
      fail($sformatf("votes: the model holds %0d votes after the decay, 4 expected", votes_ahead(place, 9)));
    wait_open(600);
    while (votes_ahead(place, 9) < VOTE_THRESH - 1)
      vote_pair(place, 9, -1, 0);
    put_idle(60);
    read_register(REG_SLOT_ACTIVE);
    flush_direct();
    vote_pair(place, 9, -1, 0);
    put_idle(140);
    read_register(REG_SLOT_ACTIVE);
    flush_direct();
    if (track.slot_of_code(9) < 0)
      fail("votes: the model did not seed code 9 after the decay");
  endtask

  task automatic run_votes();
    int sessions;
    start_up(4);
    configure(8, 'hffff);
    set_codes(0, 16, 200, 50, 5);
    tracking_settings('h100, VOTE_THRESH, 1);
    wait_ready(1300);
    exact_scene(1);
    scene_on = 0;
    foreach (vote_group_next[i])
      vote_group_next[i] = 0;
    if (!$value$plusargs("sessions=%d", sessions))
      sessions = 8;

    // one vote bank a period; the seeded slots are lost at its end
    for (int bank = 0; bank < sessions; bank++) begin
      int cy;
      int near;
      int far;
      int place [$];
      int code [$];
      int lanes [2];
      int mask;
      cy = 2 * bank + (bank >> 2);
      near = vote_place(vote_cell_x(bank, cy, 0), cy);
      far = vote_place(vote_cell_x(bank, cy, 1), cy);
      wait_period(track.period_index, 100);
      vote_prime(near);
      vote_prime(far);

      // codes 0 to 3 share a word in both cells, codes 4 to 7 take a second word of the near cell
      place.delete();
      code.delete();
      for (int c = 0; c < 8; c++) begin
        place.push_back(near);
        code.push_back(c);
      end
      for (int c = 0; c < 4; c++) begin
        place.push_back(far);
        code.push_back(c);
      end

      // neighbouring words back to back, with a third word between some pairs
      for (int step = 0; step < 6; step++) begin
        vote_neighbours(near, step % 4, far, (step + 1) % 4);
        if (step == 0 || step == 3)
          vote_pair(near, 4 + step % 4, -1, 0);
      end

      // every target one vote short of the threshold, at two votes in four cycles at most
      forever begin
        int open [$];
        open.delete();
        foreach (place[i])
          if (votes_ahead(place[i], code[i]) < VOTE_THRESH - 1)
            open.push_back(i);
        if (open.size() == 0)
          break;
        for (int lane = 0; lane < 2; lane++) begin
          int pick;
          pick = $urandom_range(9);
          if (pick < 2)
            lanes[lane] = -1;
          else if (lane == 1 && pick < 5 && lanes[0] >= 0)
            lanes[lane] = lanes[0];
          else
            lanes[lane] = open[$urandom_range(open.size() - 1)];
        end
        if (lanes[0] >= 0 && lanes[0] == lanes[1] && votes_ahead(place[lanes[0]], code[lanes[0]]) >= VOTE_THRESH - 2)
          lanes[1] = -1;
        vote_pair(lanes[0] < 0 ? -1 : place[lanes[0]], lanes[0] < 0 ? 0 : code[lanes[0]],
                  lanes[1] < 0 ? -1 : place[lanes[1]], lanes[1] < 0 ? 0 : code[lanes[1]]);
      end
      put_idle(60);
      read_register(REG_SLOT_ACTIVE);
      flush_direct();
      put_idle(60);
      flush_direct();

      // one more vote seeds each code of the near cell, in code order
      wait_open(8 * 48 + 200);
      mask = 0;
      for (int c = 0; c < 8; c++) begin
        vote_pair(c & 1 ? -1 : near, c, c & 1 ? near : -1, c);
        put_idle(44);
        flush_direct();
        mask |= 1 << c;
      end
      put_idle(140);
      read_register(REG_SLOT_ACTIVE);
      read_register(REG_VOTE_DROP);
      flush_direct();
      if (track.active_mask() != mask)
        fail($sformatf("votes: the model seeded slots %04h for bank %0d, %04h expected", track.active_mask(), bank,
                       mask));
    end
    wait_period(track.period_index, 100);
    if (board.lost_received < 8 * sessions)
      fail($sformatf("votes: %0d LOST reports, %0d expected", board.lost_received, 8 * sessions));
    decay_once();

    // both lanes on one field in every cycle, with a second word between, saturate the counts in the
    // queue; the lost votes are counted, which the model leaves open
    track.loosen("the vote queue saturates");
    strict_tracking = 0;
    tags.strict_busy = 0;
    begin
      int place;
      longint group_time [16];
      place = vote_place(20, 20);
      vote_prime(place);
      foreach (group_time[g])
        group_time[g] = 40000;
      for (int k = 0; k < 48; k++) begin
        int first;
        int second;
        first = (2 * k) % 16;
        second = first + 1;
        group_time[first] += vote_period(8);
        group_time[second] += vote_period(k % 3 == 2 ? 12 : 8);
        put_event_pair(160 + 2 * (first % 4), 160 + 2 * (first / 4), group_time[first],
                       160 + 2 * (second % 4), 160 + 2 * (second / 4), group_time[second]);
      end
      flush_direct();
      put_idle(100);
      read_register(REG_VOTE_DROP);
      flush_direct();
    end
    drain(100);
  endtask

  // report stream under random rpt_ready, single-cycle drops and a 10,000-cycle hold
  task automatic run_report();
    int hold;
    int before_tracks;
    start_up(4);
    configure(40, 'h003f);
    set_codes(0, 6, 200, 30, 6);
    tracking_settings('h100, 4, 4);
    add_blob_square(0, 4);
    wait_ready(1300);
    exact_scene(2);
    board.allow_drops = 1;
    board.lateness = 14000;
    for (int m = 0; m < 6; m++)
      void'(add_marker(m, 30.0 + 90.0 * (m % 3), 40.0 + 120.0 * (m / 3), 200 + 30 * m, 0, sensor_time + 20 * m));
    wait_period(1, 100);
    random_ready(2 * 2048, 50);
    // single-cycle drops
    for (int i = 0; i < 2 * 2048 / 8; i++) begin
      rpt_ready = 1;
      cycles(7);
      rpt_ready = 0;
      cycles(1);
    end
    rpt_ready = 1;
    // a hold long enough to fill the queue, with a read request during it
    if (!$value$plusargs("hold=%d", hold))
      hold = 10000;
    rpt_ready = 0;
    cycles(hold / 2);
    read_register(REG_HOLDOFF);
    cycles(hold - hold / 2);
    before_tracks = board.tracks_received + board.lost_received;
    readback_wait = board.readbacks_received;
    rpt_ready = 1;
    while (board.readbacks_received == readback_wait && edge_count < cycle_guard())
      cycles(1);
    if (board.tracks_received + board.lost_received - before_tracks > 2)
      fail($sformatf("the read-back left after %0d tracking reports that were queued behind it",
                     board.tracks_received + board.lost_received - before_tracks));
    random_ready(2 * 2048, 60);
    full_queue_pulses();
    scene_on = 0;
    drain(3000);
    rpt_drop_exact = 1;
    read_register(REG_RPT_DROP);
    drain(100);
    $display("reports dropped by the design: %0d", board.dropped);
  endtask

  // The report walk repeats its timing in every period, so the arrivals of one free walk give the
  // cycles in which the queue pops as a report is pushed. Two periods later, with the slice and the
  // queue full, single-cycle rpt_ready pulses release the head around those cycles, and the report
  // pushed as the full queue's head leaves must still be dropped.
  task automatic full_queue_pulses();
    int arrival [$];
    int start;
    int walk;
    rpt_ready = 1;
    wait_period(track.period_index, -60);
    start = track.boundary(track.period_index);
    while (edge_count < start + 600) begin
      cycles(1);
      if (rpt_valid && rpt_data[63:62] == RPT_TRACK)
        arrival.push_back(edge_count - start);
    end
    walk = start + 2 * track.period_length;
    while (edge_count < walk - track.period_length - 60)
      cycles(1);
    rpt_ready = 0;
    for (int i = 1; i < arrival.size() && i < 6; i++) begin
      while (edge_count < walk + arrival[i] - 3 + i - 3)
        cycles(1);
      rpt_ready = 1;
      cycles(1);
      rpt_ready = 0;
    end
    cycles(600);
    rpt_ready = 1;
    if (arrival.size() < 6)
      fail($sformatf("report: %0d reports in the free walk, 6 expected", arrival.size()));
  endtask

  function automatic int cycle_guard();
    return edge_count + 100;
  endfunction

  // sustained workload: 16 markers, every slot tracking, both lanes full, noise and the decay sweep
  task automatic run_workload();
    int warm;
    int length;
    start_up(4);
    configure(40, 'hffff);
    set_codes(0, 16, 300, 30, 6);
    write_register(REG_REPORT_K, 11);
    write_register(REG_GATE, 'h60);
    write_register(REG_SEED_THRESH, 6);
    write_register(REG_LOST_LIMIT, 4);
    write_register(REG_DECAY_PERIOD, 1);
    write_register(REG_CTRL, 7);
    tags.strict_busy = 0;
    track.exact = 0;
    strict_tracking = 0;
    add_blob_square(0, 4);
    for (int m = 0; m < 16; m++)
      void'(add_marker(m, 32.0 + 64.0 * (m % 4), 32.0 + 64.0 * (m / 4), 300 + 30 * m, 0, 7 * m));
    sensor_rate = 1;
    scene_on = 1;
    noise_on = 1;
    noise_full = 1;
    noise_on_percent = 50;
    wait_ready(1300);
    if (!$value$plusargs("warm=%d", warm))
      warm = 4 * 2048;
    if (!$value$plusargs("window=%d", length))
      length = 4 * 2048;
    cycles(warm);
    window_start = edge_count + 1;
    window_end = window_start + length;
    window_codes = 0;
    window_slots = 0;
    cycles(length);
    read_register(REG_SLOT_ACTIVE);
    cycles(40);
    // the 16 codes compete for the slots, so every slot tracks a code of its own and the rest stay untracked
    if (window_slots != (1 << SLOTS) - 1)
      fail($sformatf("slots reporting in the window %04h, every one of the %0d expected", window_slots, SLOTS));
    if ($countones(window_codes) < SLOTS)
      fail($sformatf("codes reported in the window %04h, at least %0d expected", window_codes, SLOTS));
    drain(60);
    read_register(REG_BUSY_COUNT);
    drain(60);
    $display("FIGURE words_per_cycle %.3f", real'(window_words) / real'(length));
    $display("FIGURE busy_pct %.3f", window_on == 0 ? 100.0 : 100.0 * real'(window_busy) / real'(window_on));
    $display("FIGURE workload_start_ns %0d", int'(real'(window_start) * period_ns));
    $display("FIGURE workload_end_ns %0d", int'(real'(window_end) * period_ns));
    if (window_words != 2 * length)
      fail($sformatf("%0d words left east in %0d cycles", window_words, length));
    if (100.0 * real'(window_busy) > 2.0 * real'(window_on))
      fail($sformatf("%0d of %0d ON events busy", window_busy, window_on));
  endtask
