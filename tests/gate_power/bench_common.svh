localparam realtime HALF_PERIOD = 3.922ns;
localparam realtime PERIOD = 2 * HALF_PERIOD;

localparam logic [4:0] CODE_NOT_ON = 5'b0_0000;
localparam logic [4:0] CODE_NO_MATCH = 5'b0_0001;
localparam logic [4:0] CODE_HOLDOFF = 5'b0_0010;
localparam logic [4:0] CODE_FIRST = 5'b0_0011;
localparam logic [4:0] CODE_BUSY = 5'b0_0100;
localparam logic [4:0] CODE_OFF = 5'b0_0101;
localparam logic [4:0] CODE_MARKER = 5'b1_0011;

localparam logic [7:0] ADDR_CODE_EN = 8'h02;
localparam logic [7:0] ADDR_REPORT_K = 8'h05;
localparam logic [7:0] ADDR_STATUS = 8'h0b;
localparam logic [7:0] ADDR_BUSY_COUNT = 8'h0c;
localparam logic [7:0] ADDR_WIN_MIN = 8'h10;
localparam logic [7:0] ADDR_WIN_MAX = 8'h20;

// marker of code 3: one pixel in each group of the cell (10, 12), blinking every 100 us
localparam int MARKER_CODE = 3;
localparam int MARKER_X = 80;
localparam int MARKER_Y = 96;
localparam int BLINK_US = 100;

// ports
logic        clk = 1'b0;
logic        rst_n;
logic        ev0_valid;
logic [31:0] ev0_data;
logic        ev1_valid;
logic [31:0] ev1_data;
logic        pwr_off_req;
wire         pwr_good;
wire         tag0_valid;
wire  [31:0] tag0_data;
wire  [4:0]  tag0_code;
wire         tag1_valid;
wire  [31:0] tag1_data;
wire  [4:0]  tag1_code;
wire         rpt_valid;
wire  [63:0] rpt_data;
logic        rpt_ready;
wire         pwr_rail_on;
wire         pwr_trk_ready;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [9:0]  scan_in = '0;
wire  [9:0]  scan_out;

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

always #(HALF_PERIOD) clk = ~clk;

// failures
int    errors = 0;
string first_failure = "none";

task automatic fail(input string message);
  errors++;
  if (errors == 1) begin
    first_failure = $sformatf("%0.1f ns: %s", $realtime, message);
  end
  if (errors <= 10) begin
    $error("%s", message);
  end
  if (errors == 20) begin
    finish_bench();
  end
endtask

// edges and reset release
// A word is taken from the third edge after rst_n rises, because the releasing
// edge is the second one.
int unsigned edge_count = 0;
int unsigned release_edges = 0;
int unsigned flush_edge = 0;
bit          checking = 1'b0;

always @(posedge clk) begin
  edge_count++;
  if (rst_n !== 1'b1) begin
    release_edges = 0;
  end else if (release_edges < 3) begin
    release_edges++;
  end
end

always @(negedge rst_n) begin
  flush_edge = edge_count;
  checking = 1'b1;
end

// sensor time, one microsecond a cycle
logic [31:0] sensor_time = 32'd8000;
logic [18:0] lane_base [2];
logic [31:0] lane_queue [2][$];
logic [31:0] config_queue [$];
bit          traffic = 1'b0;

function automatic logic [31:0] event_word(input bit on, input int x, input int y);
  return {2'b00, on, 8'(x), 8'(y), 13'd0};
endfunction

function automatic logic [31:0] config_word(input logic [7:0] address, input bit read, input logic [15:0] value);
  return {2'b10, address, read, 5'd0, value};
endfunction

task automatic write_register(input logic [7:0] address, input logic [15:0] value);
  config_queue.push_back(config_word(address, 1'b0, value));
endtask

task automatic configure();
  write_register(ADDR_CODE_EN, 16'(1 << MARKER_CODE));
  write_register(ADDR_WIN_MIN + 8'(MARKER_CODE), 16'(BLINK_US - 10));
  write_register(ADDR_WIN_MAX + 8'(MARKER_CODE), 16'(BLINK_US + 10));
  write_register(ADDR_REPORT_K, 16'd11);
endtask

function automatic bit in_marker_cell(input int x, input int y);
  return x >= MARKER_X && x < MARKER_X + 8 && y >= MARKER_Y && y < MARKER_Y + 8;
endfunction

function automatic logic [31:0] noise_word();
  int x = $urandom_range(255);
  int y = $urandom_range(255);
  if (in_marker_cell(x, y)) begin
    x = (x + 64) % 256;
  end
  if ($urandom_range(9) == 0) begin
    return {2'b11, 30'($urandom)};
  end
  return event_word($urandom_range(1), x, y);
endfunction

task automatic queue_marker(input bit on);
  for (int group = 0; group < 16; group++) begin
    int tile = group / 4;
    int x = MARKER_X + 4 * (tile % 2) + 2 * (group % 2);
    int y = MARKER_Y + 4 * (tile / 2) + 2 * ((group / 2) % 2);
    lane_queue[group % 2].push_back(event_word(on, x, y));
  end
endtask

// a lane word for the next edge, with the time filled in
// Time-high words go out ahead of an event whenever the lane's base is behind,
// and nothing that needs the base is sent before the reset releases.
task automatic next_word(input int lane, input bit will_take, output logic valid, output logic [31:0] data);
  logic [31:0] word;
  valid = 1'b0;
  data = $urandom;
  if (lane == 0 && config_queue.size() > 0 && will_take) begin
    valid = 1'b1;
    data = config_queue.pop_front();
    return;
  end
  if (lane_queue[lane].size() > 0 && will_take) begin
    if (lane_base[lane] != sensor_time[31:13]) begin
      lane_base[lane] = sensor_time[31:13];
      valid = 1'b1;
      data = {2'b01, 11'd0, sensor_time[31:13]};
      return;
    end
    word = lane_queue[lane].pop_front();
    valid = 1'b1;
    data = {word[31:13], sensor_time[12:0]};
    return;
  end
  if ($urandom_range(9) < 4) begin
    word = noise_word();
    if (word[31:30] == 2'b00 && !(will_take && lane_base[lane] == sensor_time[31:13])) begin
      word[29] = 1'b0;
    end
    valid = 1'b1;
    data = {word[31:13], sensor_time[12:0]};
  end
endtask

always @(negedge rst_n) begin
  lane_base[0] = '0;
  lane_base[1] = '0;
end

always @(negedge clk) begin
  bit will_take;
  will_take = rst_n === 1'b1 && release_edges >= 2;
  sensor_time++;
  if (traffic) begin
    if (sensor_time % BLINK_US == 0) begin
      queue_marker(1'b1);
    end else if (sensor_time % BLINK_US == BLINK_US / 2) begin
      queue_marker(1'b0);
    end
    next_word(0, will_take, ev0_valid, ev0_data);
    next_word(1, will_take, ev1_valid, ev1_data);
  end else begin
    ev0_valid = 1'bx;
    ev0_data = 'x;
    ev1_valid = 1'bx;
    ev1_data = 'x;
  end
end

// words and readiness by edge
logic        sent_valid [2][16];
logic [31:0] sent_data [2][16];
logic        ready_after [16];

always @(posedge clk) begin
  bit taken;
  taken = rst_n === 1'b1 && release_edges >= 3;
  sent_valid[0][edge_count % 16] = taken && ev0_valid;
  sent_data[0][edge_count % 16] = ev0_data;
  sent_valid[1][edge_count % 16] = taken && ev1_valid;
  sent_data[1][edge_count % 16] = ev1_data;
end

// lane checks, eight edges after each word
int unsigned words_checked = 0;
int unsigned words_off = 0;
int unsigned marker_tags = 0;
int unsigned tags_since_ready = 0;

task automatic check_lane(input int lane, input logic valid, input logic [31:0] data, input logic [4:0] code);
  int unsigned entry = edge_count - 7;
  logic        expect_valid = sent_valid[lane][entry % 16];
  logic [31:0] expect_data = sent_data[lane][entry % 16];
  bit          ready_all = 1'b1;
  bit          ready_none = 1'b1;
  bit          on_event;

  if (entry <= flush_edge || edge_count < 8) begin
    expect_valid = 1'b0;
  end
  for (int back = 0; back <= 8; back++) begin
    ready_all &= ready_after[(edge_count - back) % 16] === 1'b1;
    ready_none &= ready_after[(edge_count - back) % 16] === 1'b0;
  end

  if (!expect_valid) begin
    if (valid !== 1'b0 || data !== '0 || code !== CODE_NOT_ON) begin
      fail($sformatf("lane %0d: no word entered at edge %0d, but valid %b data %h code %b left", lane, entry,
                     valid, data, code));
    end
    return;
  end

  words_checked++;
  if (valid !== 1'b1 || data !== expect_data) begin
    fail($sformatf("lane %0d: the word %h entered at edge %0d, but valid %b data %h left 8 cycles later", lane,
                   expect_data, entry, valid, data));
    return;
  end

  on_event = expect_data[31:30] == 2'b00 && expect_data[29];
  if (!on_event) begin
    if (code !== CODE_NOT_ON) begin
      fail($sformatf("lane %0d: the word %h of edge %0d is no ON event but left with code %b", lane, expect_data,
                     entry, code));
    end
    return;
  end

  if (!(code inside {CODE_MARKER, CODE_NO_MATCH, CODE_HOLDOFF, CODE_FIRST, CODE_BUSY, CODE_OFF})) begin
    fail($sformatf("lane %0d: the ON event %h of edge %0d left with code %b", lane, expect_data, entry, code));
  end else if (ready_none && code !== CODE_OFF) begin
    fail($sformatf("lane %0d: the ON event %h of edge %0d left with code %b while the domain was down", lane,
                   expect_data, entry, code));
  end else if (ready_all && code === CODE_OFF) begin
    fail($sformatf("lane %0d: the ON event %h of edge %0d left OFF while the domain was ready", lane,
                   expect_data, entry));
  end
  if (code === CODE_OFF) begin
    words_off++;
  end
  if (code === CODE_MARKER) begin
    marker_tags++;
    tags_since_ready++;
  end
endtask

// outputs that are never unknown after the first reset
// rpt_data and the tag words are held to this in every cycle, not only while
// their valid is set, since they are 0 from reset and load only whole words.
// The tracking chains' scan outputs are left out while the domain is up,
// because some chains end in memory read registers that hold no defined value
// until their first read. While the domain is down they are clamped and must be 0.
wire [159:0] watched = {tag0_valid, tag0_data, tag0_code, tag1_valid, tag1_data, tag1_code, rpt_valid, rpt_data,
                        pwr_rail_on, pwr_trk_ready, scan_out[1:0]};

task automatic check_known(input string when);
  if ($isunknown(watched)) begin
    fail($sformatf("unknown output %s: tag0 %b %h %b, tag1 %b %h %b, rpt %b %h, rail %b, ready %b, scan %b", when,
                   tag0_valid, tag0_data, tag0_code, tag1_valid, tag1_data, tag1_code, rpt_valid, rpt_data,
                   pwr_rail_on, pwr_trk_ready, scan_out));
  end else if (pwr_trk_ready === 1'b0 && scan_out[9:2] !== '0) begin
    fail($sformatf("unknown or unclamped scan output %s while the domain is down: %b", when, scan_out));
  end
endtask

always @(watched or scan_out) begin
  #1ps;
  if (checking) begin
    check_known("between edges");
  end
end

// reports
typedef struct {
  logic [7:0]  address;
  logic [15:0] value;
} readback_t;

readback_t   readbacks_expected [$];
int unsigned track_reports = 0;
int unsigned reports_since_ready = 0;
int unsigned lost_reports = 0;
int unsigned readbacks = 0;
bit          report_held = 1'b0;
logic [63:0] report_word;

task automatic read_register(input logic [7:0] address, input logic [15:0] value);
  readback_t expected;
  expected.address = address;
  expected.value = value;
  readbacks_expected.push_back(expected);
  config_queue.push_back(config_word(address, 1'b1, 16'd0));
endtask

task automatic take_report(input logic [63:0] word);
  int x = word[53:42];
  int y = word[41:30];
  case (word[63:62])
    2'd0: begin
      if (word[57:54] != 4'(MARKER_CODE) || !in_marker_cell(x / 16, y / 16)) begin
        fail($sformatf("TRACK report %h is not of the marker", word));
      end
      track_reports++;
      reports_since_ready++;
    end
    2'd1: lost_reports++;
    2'd2: begin
      if (readbacks_expected.size() == 0) begin
        fail($sformatf("READBACK report %h without a request", word));
      end else begin
        readback_t expected = readbacks_expected.pop_front();
        if (word[61:54] !== expected.address || word[15:0] !== expected.value) begin
          fail($sformatf("READBACK report %h, expected register %h at %h", word, expected.address,
                         expected.value));
        end
      end
      readbacks++;
    end
    default: fail($sformatf("report %h of type 3", word));
  endcase
endtask

always @(negedge rst_n) begin
  report_held = 1'b0;
  readbacks_expected.delete();
end

// checks between edges, and the receiver's rpt_ready for the next edge
bit ready_before = 1'b0;

always @(negedge clk) begin
  ready_after[edge_count % 16] = pwr_trk_ready;
  if (pwr_trk_ready === 1'b1 && !ready_before) begin
    tags_since_ready = 0;
    reports_since_ready = 0;
  end
  ready_before = pwr_trk_ready === 1'b1;

  if (checking) begin
    check_known("at a falling edge");
    check_lane(0, tag0_valid, tag0_data, tag0_code);
    check_lane(1, tag1_valid, tag1_data, tag1_code);
    if (report_held && rst_n === 1'b1 && (rpt_valid !== 1'b1 || rpt_data !== report_word)) begin
      fail($sformatf("report %h was dropped or changed before it was taken", report_word));
    end
  end

  rpt_ready = rst_n === 1'b1 ? $urandom_range(7) != 0 : 1'b0;
  if (checking && rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready) begin
    take_report(rpt_data);
  end
  report_held = rpt_valid === 1'b1 && !rpt_ready;
  report_word = rpt_data;
end

// waits that fail when their time runs out
task automatic wait_ready(input string after, input int limit);
  for (int cycle = 0; pwr_trk_ready !== 1'b1; cycle++) begin
    if (cycle == limit) begin
      fail($sformatf("the domain was not ready %0d cycles after %s", limit, after));
      return;
    end
    @(negedge clk);
  end
endtask

task automatic wait_tags(input string after, input int limit);
  for (int cycle = 0; tags_since_ready < 8; cycle++) begin
    if (cycle == limit || pwr_trk_ready !== 1'b1) begin
      fail($sformatf("tagged events did not resume within %0d cycles of READY after %s", limit, after));
      return;
    end
    @(negedge clk);
  end
endtask

task automatic wait_track(input string after, input int limit);
  for (int cycle = 0; reports_since_ready == 0; cycle++) begin
    if (cycle == limit || pwr_trk_ready !== 1'b1) begin
      fail($sformatf("no TRACK report within %0d cycles of READY after %s", limit, after));
      return;
    end
    @(negedge clk);
  end
endtask

task automatic wait_readbacks(input string after, input int limit);
  for (int cycle = 0; readbacks_expected.size() > 0 || config_queue.size() > 0; cycle++) begin
    if (cycle == limit) begin
      fail($sformatf("%0d READBACK reports missing %0d cycles after %s", readbacks_expected.size(), limit, after));
      readbacks_expected.delete();
      return;
    end
    @(negedge clk);
  end
endtask
