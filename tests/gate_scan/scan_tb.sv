`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        pwr_rail_on;
  logic        pwr_trk_ready;
  logic        tag0_valid;
  logic [31:0] tag0_data;
  logic [4:0]  tag0_code;
  logic        tag1_valid;
  logic [31:0] tag1_data;
  logic [4:0]  tag1_code;
  logic        rpt_valid;
  logic [63:0] rpt_data;

  adana_mtk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev0_valid     (1'b0),
    .ev0_data      (32'd0),
    .ev1_valid     (1'b0),
    .ev1_data      (32'd0),
    .pwr_off_req   (1'b0),
    .pwr_good      (1'b1),
    .tag0_valid    (tag0_valid),
    .tag0_data     (tag0_data),
    .tag0_code     (tag0_code),
    .tag1_valid    (tag1_valid),
    .tag1_data     (tag1_data),
    .tag1_code     (tag1_code),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b0),
    .pwr_rail_on   (pwr_rail_on),
    .pwr_trk_ready (pwr_trk_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clk_shift, 40 ns
  always #20ns clk = !clk;

  // chain lengths from the flow's chain file
  int    length [CHAINS];
  string domain [CHAINS];

  task automatic read_chains(string path);
    int    handle;
    string line;
    int    index;
    int    count;
    string name;
    int    found = 0;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open chain file %s", path);
    end
    foreach (length[c]) begin
      length[c] = -1;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %d", index, name, count) == 3) begin
        if (index < 0 || index >= CHAINS || count <= 0 || length[index] != -1) begin
          $fatal(1, "chain file %s: bad line '%s'", path, line);
        end
        length[index] = count;
        domain[index] = name;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS) begin
      $fatal(1, "chain file %s lists %0d chains, expected %0d", path, found, CHAINS);
    end
  endtask

  // pushed bits of the current load, checked as they leave
  bit pushed [CHAINS][$];
  int shifts;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;

  // Sampled and driven at the falling edge, so scan_out shows the chain after
  // exactly `shifts` rising edges of this load.
  task automatic shift(int count);
    bit next;

    for (int cycle = 0; cycle < count; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== pushed[c][shifts - length[c]]) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("chain %0d: shift %0d of the load gave %b, expected %b", c, shifts, scan_out[c],
                       pushed[c][shifts - length[c]]);
            end
          end
        end
        next = 1'($urandom_range(1));
        pushed[c].push_back(next);
        scan_in[c] = next;
      end
      shifts++;
      @(negedge clk);
    end
  endtask

  task automatic new_load();
    shifts = 0;
    foreach (pushed[c]) begin
      pushed[c].delete();
    end
  endtask

  // rail held on in test mode
  bit watch_rail = 1'b0;
  int rail_faults = 0;

  always @(pwr_rail_on or posedge clk or negedge clk) begin
    if (watch_rail && pwr_rail_on !== 1'b1) begin
      rail_faults++;
      if (rail_faults <= 3) begin
        $display("pwr_rail_on is %b at %t with scan_en %b", pwr_rail_on, $realtime, scan_en);
      end
    end
  end

  string chain_file;
  int    failures;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    read_chains(chain_file);
    longest = 0;
    foreach (length[c]) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end

    // reset in test mode, then fill and flush every chain
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    watch_rail = 1'b1;
    new_load();
    shift(2 * longest);

    // one capture cycle between two loads
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    new_load();
    shift(2 * longest);
    watch_rail = 1'b0;

    failures = rail_faults;
    foreach (length[c]) begin
      $display("chain %0d %s length %0d: %0d bits checked, %0d mismatches", c, domain[c], length[c],
               checked[c], mismatches[c]);
      if (mismatches[c] != 0 || checked[c] == 0) begin
        failures++;
      end
    end
    $display("pwr_rail_on low %0d times in shift and capture", rail_faults);
    if (failures != 0) begin
      $display("scan_tb failed");
      $error("%0d chain or rail checks failed", failures);
    end else begin
      $display("scan_tb passed");
    end
    $finish;
  end

endmodule
