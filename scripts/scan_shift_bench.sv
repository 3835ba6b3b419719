`timescale 1ns/1ps

module scan_shift_bench;

  localparam int PORTS = 24;
  localparam time PERIOD = 10ns;

  logic             scan_clk = 1'b0;
  logic [PORTS-1:0] scan_in  = '0;
  wire  [PORTS-1:0] scan_out;

  // Shift mode: scan_mode selects scan_clk at every domain root and scan_en
  // every scan input. The functional clocks stand still and the resets are
  // released, though scan mode holds the reset synchronizers off anyway.
  scrb dut (
    .core_clk      (1'b0),
    .lane_clk      ('0),
    .mgmt_clk      (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .lane_rst_n    (1'b1),
    .mgmt_rst_n    (1'b1),
    .phy_rd_data   ('0),
    .phy_rd_valid  ('0),
    .phy_wr_data   (),
    .phy_wr_en     (),
    .fe_rd_data    (),
    .fe_rd_valid   (),
    .fe_rd_tag     (),
    .fe_rd_status  (),
    .fe_wr_data    ('0),
    .fe_wr_valid   ('0),
    .fe_wr_ready   (),
    .fe_cmd_valid  ('0),
    .fe_cmd_op     ('0),
    .fe_cmd_addr   ('0),
    .fe_cmd_tag    ('0),
    .fe_cmd_credit (),
    .fe_req_valid  (),
    .fe_req_op     (),
    .fe_req_addr   (),
    .fe_req_id     (),
    .fe_req_credit ('0),
    .fe_ready      (),
    .mgmt_req      (1'b0),
    .mgmt_we       (1'b0),
    .mgmt_addr     ('0),
    .mgmt_wdata    ('0),
    .mgmt_ack      (),
    .mgmt_err      (),
    .mgmt_rdata    (),
    .mgmt_irq      (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Alternating bits long enough to fill the longest chain, a few zeros, a
  // single one, then zeros until the one has left the longest chain.
  int chains;
  int shortest;
  int longest;
  int flops;
  int fill;
  int walking_one;
  int cycles;

  function automatic logic pattern(int cycle);
    if (cycle < fill) begin
      return cycle[0];
    end
    return cycle == walking_one;
  endfunction

  logic [PORTS-1:0] seen [];
  int failures = 0;
  int passes = 0;

  task automatic fail(string text);
    $display("scan_shift: FAIL %s", text);
    failures++;
  endtask

  initial begin
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("shortest=%d", shortest)
        || !$value$plusargs("longest=%d", longest) || !$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL the chain report's figures were not given");
      $display("scan_shift: 0 passed, 1 failed");
      $finish;
    end
    if (chains < 1 || chains > PORTS || shortest < 1 || longest < shortest) begin
      $display("scan_shift: FAIL %0d chains of %0d to %0d flip-flops do not fit the %0d scan ports",
        chains, shortest, longest, PORTS);
      $display("scan_shift: 0 passed, 1 failed");
      $finish;
    end
    fill = longest + 8;
    walking_one = fill + 4;
    cycles = walking_one + longest + 16;
    seen = new[cycles];

    // SHIFT
    // The pattern changes while scan_clk is low, the rising edge shifts, and
    // scan_out is read just before the next falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {PORTS{pattern(cycle)}};
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2 - 1ns) seen[cycle] = scan_out;
      #1ns scan_clk = 1'b0;
    end

    // CHECK
    // A chain of N flip-flops shows the bit shifted in at edge t after edge
    // t+N-1, inverted N times since every scan flip-flop drives only QN. N is
    // read off where the single one leaves the chain; every bit from then on
    // must match.
    begin
      int total;
      total = 0;
      for (int chain = 0; chain < chains; chain++) begin
        int last;
        int length;
        int checked;
        int wrong;
        last = -1;
        checked = 0;
        wrong = -1;
        for (int cycle = cycles - 2; cycle >= walking_one; cycle--) begin
          if (seen[cycle][chain] !== seen[cycles - 1][chain]) begin
            last = cycle;
            break;
          end
        end
        if ($isunknown(seen[cycles - 1][chain]) || last < 0) begin
          fail($sformatf("chain %0d: the single one never reached scan_out[%0d], which ends at %b",
            chain, chain, seen[cycles - 1][chain]));
          continue;
        end
        length = last - walking_one + 1;
        for (int cycle = length - 1; cycle < cycles; cycle++) begin
          logic expected;
          expected = pattern(cycle - length + 1) ^ length[0];
          checked++;
          if (seen[cycle][chain] !== expected && wrong < 0) begin
            wrong = cycle;
          end
        end
        total += length;
        if (wrong >= 0) begin
          fail($sformatf("chain %0d: %0d flip-flops, edge %0d shows %b where %b was shifted in",
            chain, length, wrong, seen[wrong][chain], pattern(wrong - length + 1)));
        end else if (length < shortest || length > longest) begin
          fail($sformatf("chain %0d: %0d flip-flops, outside the report's %0d to %0d",
            chain, length, shortest, longest));
        end else begin
          $display("scan_shift: PASS chain %0d: %0d flip-flops, %0d bits arrived as shifted in", chain, length, checked);
          passes++;
        end
      end
      if (total == flops) begin
        $display("scan_shift: PASS chains: %0d flip-flops in all, as the report gives", total);
        passes++;
      end else begin
        fail($sformatf("chains: %0d flip-flops in all, the report gives %0d", total, flops));
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
