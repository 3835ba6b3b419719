`timescale 1ns/1ps

module four_state_bench;

  // CLOCKS
  // Lane clocks run at the core clock's rate with phases spread over a cycle.
  logic        core_clk = 1'b0;
  logic [19:0] lane_clk = '0;
  logic        mgmt_clk = 1'b0;

  always #0.5ns core_clk = ~core_clk;
  always #2ns mgmt_clk = ~mgmt_clk;

  for (genvar lane = 0; lane < 20; lane++) begin : g_lane_clock
    initial begin
      #((lane * 73 % 1000) * 1ps);
      forever #0.5ns lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // DESIGN
  // Every input but the clocks and resets stays idle, with valids and
  // credits low.
  logic        core_rst_n;
  logic        lane_rst_n;
  logic        mgmt_rst_n;
  logic        mgmt_req = 1'b0;
  wire  [1:0]  fe_rd_valid;
  wire  [1:0]  fe_wr_ready;
  wire  [1:0]  fe_cmd_credit;
  wire  [1:0]  fe_req_valid;
  wire         fe_ready;
  wire  [1:0]  phy_wr_en;
  wire         mgmt_ack;
  wire         mgmt_err;
  wire         mgmt_irq;

  scrb dut (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk),
    .mgmt_clk      (mgmt_clk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane_rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .phy_rd_data   ('0),
    .phy_rd_valid  ('0),
    .phy_wr_data   (),
    .phy_wr_en     (phy_wr_en),
    .fe_rd_data    (),
    .fe_rd_valid   (fe_rd_valid),
    .fe_rd_tag     (),
    .fe_rd_status  (),
    .fe_wr_data    ('0),
    .fe_wr_valid   ('0),
    .fe_wr_ready   (fe_wr_ready),
    .fe_cmd_valid  ('0),
    .fe_cmd_op     ('0),
    .fe_cmd_addr   ('0),
    .fe_cmd_tag    ('0),
    .fe_cmd_credit (fe_cmd_credit),
    .fe_req_valid  (fe_req_valid),
    .fe_req_op     (),
    .fe_req_addr   (),
    .fe_req_id     (),
    .fe_req_credit ('0),
    .fe_ready      (fe_ready),
    .mgmt_req      (mgmt_req),
    .mgmt_we       (1'b0),
    .mgmt_addr     ('0),
    .mgmt_wdata    ('0),
    .mgmt_ack      (mgmt_ack),
    .mgmt_err      (mgmt_err),
    .mgmt_rdata    (),
    .mgmt_irq      (mgmt_irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // X CHECK
  // From the end of the minimum reset length after time 0 on, every control
  // output is sampled at each falling edge of its clock.
  localparam time RESET_LENGTH = 32ns;
  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"fe_rd_valid", "fe_wr_ready", "fe_cmd_credit", "fe_req_valid",
    "fe_ready", "phy_wr_en", "mgmt_ack", "mgmt_err", "mgmt_irq"};

  bit   checking = 1'b0;
  int   samples [OUTPUTS];
  int   unknown [OUTPUTS];
  time  first [OUTPUTS];
  logic [1:0] value [OUTPUTS];

  function automatic void sample(int index, logic [1:0] bits);
    samples[index]++;
    if ($isunknown(bits)) begin
      if (unknown[index] == 0) begin
        first[index] = $time;
        value[index] = bits;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample(0, fe_rd_valid);
      sample(1, fe_wr_ready);
      sample(2, fe_cmd_credit);
      sample(3, fe_req_valid);
      sample(4, {1'b0, fe_ready});
      sample(5, phy_wr_en);
    end
  end

  always @(negedge mgmt_clk) begin
    if (checking) begin
      sample(6, {1'b0, mgmt_ack});
      sample(7, {1'b0, mgmt_err});
      sample(8, {1'b0, mgmt_irq});
    end
  end

  // One register read, as a four-phase handshake.
  task automatic register_read(output bit answered);
    answered = 1'b0;
    @(posedge mgmt_clk) mgmt_req <= 1'b1;
    for (int cycle = 0; cycle < 64 && !answered; cycle++) begin
      @(posedge mgmt_clk) answered = mgmt_ack === 1'b1;
    end
    mgmt_req <= 1'b0;
    for (int cycle = 0; cycle < 64 && mgmt_ack !== 1'b0; cycle++) begin
      @(posedge mgmt_clk);
    end
    answered &= mgmt_ack === 1'b0;
  endtask

  task automatic pulse(ref logic reset_n);
    reset_n = 1'b0;
    #(RESET_LENGTH);
    reset_n = 1'b1;
    #500ns;
  endtask

  // SEQUENCE
  // All resets together from time 0, then a register read, then each reset
  // alone. The resets can be held off for a while with +reset_at_ns=N.
  initial begin
    int reset_at;
    int passes;
    int failures;
    bit first_read;
    bit last_read;
    passes = 0;
    failures = 0;
    if (!$value$plusargs("reset_at_ns=%d", reset_at)) begin
      reset_at = 0;
    end
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    fork
      begin
        #(reset_at * 1ns);
        core_rst_n = 1'b0;
        lane_rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        #(RESET_LENGTH);
        lane_rst_n = 1'b1;
        #8ns core_rst_n = 1'b1;
        #8ns mgmt_rst_n = 1'b1;
      end
      #(RESET_LENGTH) checking = 1'b1;
    join
    #2us;
    register_read(first_read);
    pulse(core_rst_n);
    pulse(lane_rst_n);
    pulse(mgmt_rst_n);
    register_read(last_read);
    checking = 1'b0;

    // RESULT
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("four_state: FAIL %s was never sampled", NAMES[index]);
        failures++;
      end else if (unknown[index] > 0) begin
        $display("four_state: FAIL %s unknown at %0d of %0d samples, first %b at %0t",
          NAMES[index], unknown[index], samples[index], value[index], first[index]);
        failures++;
      end else begin
        $display("four_state: PASS %s known at all %0d samples", NAMES[index], samples[index]);
        passes++;
      end
    end
    if (first_read && last_read) begin
      $display("four_state: PASS register reads answered after the resets");
      passes++;
    end else begin
      $display("four_state: FAIL register reads answered: %0b after the first reset, %0b after the last",
        first_read, last_read);
      failures++;
    end
    $display("four_state: %0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
