// Descriptor queue of one subchannel, in DRAM issue order, with its credits.
module cmd_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FRONT END
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [31:0] cmd_addr,
  input  logic [7:0]  cmd_tag,
  output logic        cmd_credit,
  output logic        ready,            // out of reset, credits being returned

  input  logic [5:0]  read_latency,

  // DESCRIPTOR PORT REGISTER
  output logic        desc_valid,
  output logic [2:0]  desc_op,
  output logic [31:0] desc_addr,
  output logic [7:0]  desc_tag,
  output logic [5:0]  desc_latency,     // RL the descriptor was sampled with

  // EXPECTED READ BEATS
  output logic        expect_first,     // beat 0 due in the capture registers this cycle
  output logic        expect_second,    // beat 1 due
  output logic        expect_missed,    // its cycle had already passed, so it completes as no burst
  output logic [2:0]  expect_op,
  output logic [7:0]  expect_tag,
  output logic [31:0] expect_addr,

  output logic [7:0]  cycle,
  output logic        train_start,      // TRAIN sampled one edge earlier
  output logic        train_active      // from a TRAIN until its release
);

  localparam int DEPTH = 16;
  localparam logic [4:0] CREDITS = 5'd16;
  localparam logic [7:0] WRITE_HOLD = 8'd9;      // beat 1 leaves at n+9
  localparam logic [7:0] ACK_HOLD   = 8'd1;
  localparam logic [7:0] TRAIN_HOLD = 8'd72;     // past the 64-cycle training window

  localparam logic [2:0] OP_RD        = 3'd0;
  localparam logic [2:0] OP_PATROL_RD = 3'd2;
  localparam logic [2:0] OP_COPY_RD   = 3'd4;
  localparam logic [2:0] OP_ACK       = 3'd6;
  localparam logic [2:0] OP_TRAIN     = 3'd7;

  function automatic logic is_read(input logic [2:0] op);
    is_read = (op == OP_RD) || (op == OP_PATROL_RD) || (op == OP_COPY_RD);
  endfunction

  // CYCLE COUNTER
  always_ff @(posedge clk) begin
    if (rst)
      cycle <= 8'd0;
    else
      cycle <= cycle + 8'd1;
  end

  // PIN REGISTER
  logic        in_valid;
  logic [2:0]  in_op;
  logic [31:0] in_addr;
  logic [7:0]  in_tag;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= cmd_valid && ready;
    in_op   <= cmd_op;
    in_addr <= cmd_addr;
    in_tag  <= cmd_tag;
  end

  // DESCRIPTOR PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      desc_valid <= 1'b0;
    else
      desc_valid <= in_valid;
    desc_op      <= in_op;
    desc_addr    <= in_addr;
    desc_tag     <= in_tag;
    desc_latency <= read_latency;
  end

  // TRAINING
  always_ff @(posedge clk) begin
    if (rst)
      train_start <= 1'b0;
    else
      train_start <= in_valid && in_op == OP_TRAIN;
  end

  // ENTRIES
  logic [2:0]  entry_op    [DEPTH];
  logic [31:0] entry_addr  [DEPTH];
  logic [7:0]  entry_tag   [DEPTH];
  logic [7:0]  entry_time  [DEPTH];     // reads: edge n+RL, others: edge n
  logic        entry_late  [DEPTH];     // read sampled while the latency was zero
  logic [4:0]  tail;
  logic [4:0]  head;
  logic [4:0]  walk;
  logic        in_late;
  logic [7:0]  in_time;

  assign in_late = is_read(in_op) && read_latency == 6'd0;
  assign in_time = (is_read(in_op) && !in_late) ? cycle + {2'b00, read_latency} : cycle;

  // Each entry has its own clock gate, which saves a load multiplexer on every bit.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic        entry_clk;
    logic [2:0]  op;
    logic [31:0] addr;
    logic [7:0]  tag;
    logic [7:0]  time_stamp;
    logic        late;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && tail[3:0] == 4'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op         <= in_op;
      addr       <= in_addr;
      tag        <= in_tag;
      time_stamp <= in_time;
      late       <= in_late;
    end

    assign entry_op[j]   = op;
    assign entry_addr[j] = addr;
    assign entry_tag[j]  = tag;
    assign entry_time[j] = time_stamp;
    assign entry_late[j] = late;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tail <= 5'd0;
    else if (in_valid)
      tail <= tail + 5'd1;
  end

  // READ WALK
  // The walk visits every entry in order, passes over the others at once and holds a read until
  // the cycle before its first beat is due, so beats pair with reads by their expected edge. A read
  // takes the latency it was sampled with. One sampled behind a TRAIN, before training has set the
  // latency, takes the new latency once it is there, and is completed as no burst only when the
  // subchannel is left untrained.
  logic              second;
  logic [2:0]        walk_op;
  logic              walk_late;
  logic signed [7:0] walk_lead;
  logic              walk_wait;

  assign walk_op   = entry_op[walk[3:0]];
  assign walk_late = entry_late[walk[3:0]];
  assign walk_lead = entry_time[walk[3:0]] + (walk_late ? {2'b00, read_latency} : 8'd0) - (cycle + 8'd1);
  assign walk_wait = walk_late && read_latency == 6'd0 && train_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk          <= 5'd0;
      second        <= 1'b0;
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
      expect_missed <= 1'b0;
    end else begin
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
      if (second) begin
        expect_second <= 1'b1;
        second        <= 1'b0;
        walk          <= walk + 5'd1;
      end else if (walk != tail) begin
        if (!is_read(walk_op)) begin
          walk <= walk + 5'd1;
        end else if (!walk_wait && walk_lead <= 0) begin
          expect_first  <= 1'b1;
          expect_missed <= walk_lead < 0;
          second        <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!second && walk != tail) begin
      expect_op   <= walk_op;
      expect_tag  <= entry_tag[walk[3:0]];
      expect_addr <= entry_addr[walk[3:0]];
    end
  end

  // RELEASE
  logic       release_head;
  logic [2:0] head_op;
  logic [7:0] head_age;
  logic [7:0] head_hold;

  assign head_op  = entry_op[head[3:0]];
  assign head_age = cycle - entry_time[head[3:0]];

  always_comb begin
    case (head_op)
      OP_TRAIN: head_hold = TRAIN_HOLD;
      OP_ACK:   head_hold = ACK_HOLD;
      default:  head_hold = WRITE_HOLD;
    endcase
  end

  assign release_head = (head != walk) && (is_read(head_op) || head_age >= head_hold);

  always_ff @(posedge clk) begin
    if (rst)
      head <= 5'd0;
    else if (release_head)
      head <= head + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      train_active <= 1'b0;
    else if (in_valid && in_op == OP_TRAIN)
      train_active <= 1'b1;
    else if (release_head && head_op == OP_TRAIN)
      train_active <= 1'b0;
  end

  // CREDITS
  logic [4:0] credits_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready        <= 1'b0;
      cmd_credit   <= 1'b0;
      credits_owed <= CREDITS;
    end else begin
      ready        <= 1'b1;
      cmd_credit   <= ready && credits_owed != 5'd0;
      credits_owed <= credits_owed + {4'd0, release_head} - {4'd0, ready && credits_owed != 5'd0};
    end
  end

  // FRONT-END RULES
  logic reset_seen = 1'b0;  // simulation start value, for the checks only

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      one_per_two_edges: assert (!(cmd_valid && in_valid));
      within_credits: assert (!(in_valid && tail - head == 5'(DEPTH)));
    end
  end

endmodule
