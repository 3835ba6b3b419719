// Write data of one subchannel: demand data queue, source select, encoders and PHY write registers.
module write_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FRONT-END WRITE DATA
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  output logic         wr_ready,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [2:0]   desc_op,
  input  logic [31:0]  desc_addr,
  input  logic [5:0]   desc_latency,
  input  logic [7:0]   cycle,
  input  logic [5:0]   read_latency,
  input  logic         train_active,

  // TRACKER
  input  logic         hit_valid,        // redirect_hit of the WR two edges after its descriptor
  input  logic [4:0]   hit_entry,
  input  logic [255:0] stage_data,
  input  logic         stage_poison,
  output logic         demand_valid,
  output logic         demand_beat,
  output logic [255:0] demand_data,
  output logic         demand_poison,
  output logic         redirect_valid,
  output logic         redirect_beat,
  output logic [4:0]   redirect_slot,
  output logic [255:0] redirect_data,
  output logic         redirect_poison,
  output logic         nodata_valid,
  output logic [31:0]  nodata_addr,

  // PHY WRITE REGISTERS
  output logic         phy_en,
  output logic [319:0] phy_data
);

  localparam logic [2:0] OP_WR       = 3'd1;
  localparam logic [2:0] OP_SCRUB_WR = 3'd3;
  localparam logic [2:0] OP_COPY_WR  = 3'd5;

  localparam logic [1:0] SOURCE_DEMAND = 2'd0;
  localparam logic [1:0] SOURCE_NODATA = 2'd1;
  localparam logic [1:0] SOURCE_STAGED = 2'd2;

  localparam int REDIRECT_DEPTH = 8;

  // INPUT REGISTERS
  logic         in_transfer;
  logic [255:0] in_data;

  always_ff @(posedge clk) begin
    if (rst)
      in_transfer <= 1'b0;
    else
      in_transfer <= wr_valid && wr_ready;
    in_data <= wr_data;
  end

  // LINE SLOTS
  logic [255:0] slot_data [8];           // slot s beat b at 2s+b
  logic [3:0]   slot_free;
  logic [3:0]   slot_consumed;
  logic [3:0]   slot_phy_pending;
  logic [3:0]   slot_redirect_pending;
  logic [3:0]   slot_release;
  logic [3:0]   slot_allocate;
  logic [1:0]   fill_slot;
  logic [1:0]   free_slot;
  logic         fill_beat;

  always_comb begin
    free_slot = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (slot_free[s])
        free_slot = 2'(s);
  end

  assign slot_release  = slot_consumed & ~slot_phy_pending & ~slot_redirect_pending;
  assign slot_allocate = (in_transfer && !fill_beat) ? 4'(1) << free_slot : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_beat <= 1'b0;
      fill_slot <= 2'd0;
    end else if (in_transfer) begin
      fill_beat <= !fill_beat;
      if (!fill_beat)
        fill_slot <= free_slot;
    end
  end

  // Each beat register has its own clock gate, which saves a load multiplexer on every data bit.
  logic [2:0] fill_index;

  assign fill_index = {fill_beat ? fill_slot : free_slot, fill_beat};

  for (genvar j = 0; j < 8; j++) begin : g_beat
    logic         beat_clk;
    logic [255:0] beat_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_transfer && fill_index == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_data <= in_data;
    end

    assign slot_data[j] = beat_data;
  end

  // READY
  // The transfer at this edge is not yet known, so ready assumes it took place: a first beat needs a
  // free slot, and a second beat is let in without one only when the previous cycle was not ready.
  logic [3:0] slot_free_next;
  logic       fill_beat_next;

  assign slot_free_next = (slot_free & ~slot_allocate) | slot_release;
  assign fill_beat_next = fill_beat ^ in_transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 4'b1111;
      wr_ready  <= 1'b0;
    end else begin
      slot_free <= slot_free_next;
      wr_ready  <= (|slot_free_next) || (fill_beat_next && !wr_ready);
    end
  end

  // LINE ORDER
  logic [1:0] order_slot [4];
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic       order_push;
  logic       order_pop;
  logic       write_demand;

  assign order_push   = in_transfer && fill_beat;
  assign write_demand = desc_valid && desc_op == OP_WR;
  assign order_pop    = write_demand && order_head != order_tail;

  always_ff @(posedge clk) begin
    if (order_push)
      order_slot[order_tail[1:0]] <= fill_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 3'd0;
      order_tail <= 3'd0;
    end else begin
      if (order_push)
        order_tail <= order_tail + 3'd1;
      if (order_pop)
        order_head <= order_head + 3'd1;
    end
  end

  // NO DATA FOR A WRITE
  always_ff @(posedge clk) begin
    if (rst)
      nodata_valid <= 1'b0;
    else
      nodata_valid <= write_demand && !order_pop;
    nodata_addr <= desc_addr;
  end

  // WRITE TIMING
  // A write sampled at n selects beat 0 in cycle n+6 and beat 1 in cycle n+7; stage 0 is the cycle n+2.
  typedef struct packed {
    logic       valid;
    logic [1:0] source;
    logic [1:0] slot;
  } write_t;

  write_t write_next;
  write_t write_stage [6];

  always_comb begin
    write_next.valid  = desc_valid && (desc_op == OP_WR || desc_op == OP_SCRUB_WR || desc_op == OP_COPY_WR);
    write_next.slot   = order_slot[order_head[1:0]];
    if (desc_op != OP_WR)
      write_next.source = SOURCE_STAGED;
    else if (order_pop)
      write_next.source = SOURCE_DEMAND;
    else
      write_next.source = SOURCE_NODATA;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 6; i++)
        write_stage[i] <= '0;
    end else begin
      write_stage[0] <= write_next;
      for (int i = 1; i < 6; i++)
        write_stage[i] <= write_stage[i-1];
    end
  end

  logic [5:0] write_latency;            // RL of the write in stage 0

  always_ff @(posedge clk) begin
    write_latency <= desc_latency;
  end

  // REDIRECTS
  // A hit keeps its slot until both beats have been read again for the buffer, RL + 1 edges after
  // the hit. A write without data is redirected as zero with poison and holds no slot. With the read
  // latency at most 11, no more than eight hits wait at once, so the queue cannot fill.
  // Each redirect keeps the RL its WR was sampled with, as reads do, so that it lands on the same
  // schedule as the fills of its neighbours. One sampled while RL was 0 takes the RL of a pending
  // TRAIN once that is published, and goes at once when no TRAIN is pending.
  typedef struct packed {
    logic [1:0] slot;
    logic [4:0] entry;
    logic       nodata;
    logic       late;
    logic [7:0] due;
  } redirect_t;

  redirect_t         redirect_queue [REDIRECT_DEPTH];
  redirect_t         redirect_head;
  logic [3:0]        redirect_queue_head;
  logic [3:0]        redirect_queue_tail;
  logic              redirect_push;
  logic              redirect_start;
  logic              redirect_second;
  logic              redirect_empty;
  logic              redirect_full;
  logic              redirect_hold;
  logic signed [7:0] redirect_wait;

  assign redirect_full  = redirect_queue_tail - redirect_queue_head == 4'(REDIRECT_DEPTH);
  assign redirect_push  = hit_valid && write_stage[0].valid && write_stage[0].source != SOURCE_STAGED && !redirect_full;
  assign redirect_head  = redirect_queue[redirect_queue_head[2:0]];
  assign redirect_empty = redirect_queue_head == redirect_queue_tail;
  assign redirect_wait  = redirect_head.due + (redirect_head.late ? {2'b00, read_latency} : 8'd0) - cycle;
  assign redirect_hold  = redirect_head.late && read_latency == 6'd0 && train_active;
  assign redirect_start = !redirect_second && !redirect_empty && !redirect_hold && redirect_wait <= 0;

  always_ff @(posedge clk) begin
    if (redirect_push) begin
      redirect_queue[redirect_queue_tail[2:0]].slot   <= write_stage[0].slot;
      redirect_queue[redirect_queue_tail[2:0]].entry  <= hit_entry;
      redirect_queue[redirect_queue_tail[2:0]].nodata <= write_stage[0].source == SOURCE_NODATA;
      redirect_queue[redirect_queue_tail[2:0]].late   <= write_latency == 6'd0;
      redirect_queue[redirect_queue_tail[2:0]].due    <= cycle + {2'b00, write_latency};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      redirect_queue_head <= 4'd0;
      redirect_queue_tail <= 4'd0;
      redirect_second     <= 1'b0;
    end else begin
      if (redirect_push)
        redirect_queue_tail <= redirect_queue_tail + 4'd1;
      if (redirect_second)
        redirect_queue_head <= redirect_queue_head + 4'd1;
      redirect_second <= redirect_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      redirect_valid <= 1'b0;
    else
      redirect_valid <= redirect_start || redirect_second;
    redirect_beat   <= redirect_second;
    redirect_slot   <= redirect_head.entry;
    redirect_poison <= redirect_head.nodata;
    redirect_data   <= redirect_head.nodata ? 256'd0 : slot_data[{redirect_head.slot, redirect_second}];
  end

  // SOURCE SELECT
  logic         select_valid;
  logic         select_beat;
  write_t       select_write;
  logic [255:0] select_data;
  logic         select_poison;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_poison;

  assign select_beat  = write_stage[5].valid;
  assign select_write = select_beat ? write_stage[5] : write_stage[4];
  assign select_valid = select_write.valid;

  always_comb begin
    case (select_write.source)
      SOURCE_DEMAND: begin
        select_data   = slot_data[{select_write.slot, select_beat}];
        select_poison = 1'b0;
      end
      SOURCE_NODATA: begin
        select_data   = 256'd0;
        select_poison = 1'b1;
      end
      default: begin
        select_data   = stage_data;
        select_poison = stage_poison;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      demand_valid <= 1'b0;
    end else begin
      out_valid    <= select_valid;
      demand_valid <= select_valid && select_write.source != SOURCE_STAGED;
    end
    demand_beat <= select_beat;
    out_data    <= select_data;
    out_poison  <= select_poison;
  end

  assign demand_data   = out_data;
  assign demand_poison = out_poison;

  // SLOT HOLDS
  logic [3:0] consume_mask;
  logic [3:0] phy_done_mask;
  logic [3:0] redirect_hold_mask;
  logic [3:0] redirect_done_mask;

  assign consume_mask       = order_pop ? 4'(1) << write_next.slot : 4'd0;
  assign phy_done_mask      = (select_beat && select_write.source == SOURCE_DEMAND) ? 4'(1) << select_write.slot : 4'd0;
  assign redirect_hold_mask = (redirect_push && write_stage[0].source == SOURCE_DEMAND) ? 4'(1) << write_stage[0].slot : 4'd0;
  assign redirect_done_mask = (redirect_second && !redirect_head.nodata) ? 4'(1) << redirect_head.slot : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_consumed         <= 4'd0;
      slot_phy_pending      <= 4'd0;
      slot_redirect_pending <= 4'd0;
    end else begin
      slot_consumed         <= (slot_consumed & ~slot_release) | consume_mask;
      slot_phy_pending      <= (slot_phy_pending & ~phy_done_mask) | consume_mask;
      slot_redirect_pending <= (slot_redirect_pending & ~redirect_done_mask) | redirect_hold_mask;
    end
  end

  // ENCODERS
  logic [63:0] check;

  for (genvar k = 0; k < 4; k++) begin : g_codeword
    logic [63:0] codeword_data;

    for (genvar d = 0; d < 8; d++) begin : g_device
      assign codeword_data[8*d +: 8] = out_data[32*d + 8*k +: 8];
    end

    rs_encoder u_encoder (
      .data   (codeword_data),
      .poison (out_poison),
      .check  (check[16*k +: 16])
    );
  end

  // PHY WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      phy_en <= 1'b0;
    else
      phy_en <= out_valid;
    phy_data[255:0] <= out_data;
    for (int k = 0; k < 4; k++) begin
      phy_data[256 + 8*k +: 8] <= check[16*k +: 8];
      phy_data[288 + 8*k +: 8] <= check[16*k + 8 +: 8];
    end
  end

  // PROTOCOL RULES
  logic reset_seen = 1'b0;  // simulation start value, for the checks only

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      slot_for_first_beat: assert (!(in_transfer && !fill_beat && slot_free == 4'd0));
      hit_on_demand_write: assert (!(hit_valid && !(write_stage[0].valid && write_stage[0].source != SOURCE_STAGED)));
      redirect_room: assert (!(hit_valid && redirect_full));
    end
  end

endmodule
