// Patrol-scrub and sparing datapath of one DDR5 channel.
module scrb #(
  parameter int EB_DEPTH = 6
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic [19:0]  lane_clk,
  input  logic         mgmt_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         lane_rst_n,
  input  logic         mgmt_rst_n,

  // PHY
  input  logic [639:0] phy_rd_data,
  input  logic [19:0]  phy_rd_valid,
  output logic [639:0] phy_wr_data,
  output logic [1:0]   phy_wr_en,

  // FRONT END
  output logic [511:0] fe_rd_data,
  output logic [1:0]   fe_rd_valid,
  output logic [15:0]  fe_rd_tag,
  output logic [3:0]   fe_rd_status,
  input  logic [511:0] fe_wr_data,
  input  logic [1:0]   fe_wr_valid,
  output logic [1:0]   fe_wr_ready,
  input  logic [1:0]   fe_cmd_valid,
  input  logic [5:0]   fe_cmd_op,
  input  logic [63:0]  fe_cmd_addr,
  input  logic [15:0]  fe_cmd_tag,
  output logic [1:0]   fe_cmd_credit,
  output logic [1:0]   fe_req_valid,
  output logic [5:0]   fe_req_op,
  output logic [63:0]  fe_req_addr,
  output logic [11:0]  fe_req_id,
  input  logic [1:0]   fe_req_credit,
  output logic         fe_ready,

  // REGISTER PORT
  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [15:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic         mgmt_ack,
  output logic         mgmt_err,
  output logic [31:0]  mgmt_rdata,
  output logic         mgmt_irq,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,          // chains are connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  assign scan_out = 24'd0;

  // CLOCK ROOTS
  logic        core_clock;
  logic        mgmt_clock;
  logic [19:0] lane_clock;

  clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_mgmt_clock_mux (
    .clk_functional (mgmt_clk),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (mgmt_clock)
  );

  for (genvar i = 0; i < 20; i++) begin : g_lane_clock
    clock_mux u_clock_mux (
      .clk_functional (lane_clk[i]),
      .clk_scan       (scan_clk),
      .scan_mode      (scan_mode),
      .clk_out        (lane_clock[i])
    );
  end

  // RESETS
  logic        core_rst;
  logic        mgmt_rst;
  logic        lane_core_copy_rst;
  logic        lane_core_rst;
  logic [19:0] lane_rst;

  reset_sync u_core_reset (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  reset_sync u_mgmt_reset (
    .clk         (mgmt_clock),
    .rst_n_async (mgmt_rst_n),
    .scan_mode   (scan_mode),
    .rst         (mgmt_rst)
  );

  reset_sync u_lane_core_reset (
    .clk         (core_clock),
    .rst_n_async (lane_rst_n),
    .scan_mode   (scan_mode),
    .rst         (lane_core_copy_rst)
  );

  for (genvar i = 0; i < 20; i++) begin : g_lane_reset
    reset_sync u_reset (
      .clk         (lane_clock[i]),
      .rst_n_async (lane_rst_n),
      .scan_mode   (scan_mode),
      .rst         (lane_rst[i])
    );
  end

  // The core read side of the lanes resets with either the core or the lanes.
  assign lane_core_rst = core_rst | lane_core_copy_rst;

  // LANES
  logic [79:0]          write_gray;
  logic [79:0]          read_gray;
  logic [34*EB_DEPTH-1:0] entries [20];
  logic [19:0]          lane_side_overflow;
  logic [19:0]          pointer_start;
  logic [19:0]          pointer_hold;
  logic [19:0]          pointer_skip;
  logic [19:0]          lane_enable;
  logic [19:0]          capture_valid;
  logic [639:0]         capture_data;
  logic [19:0]          lap_error;
  logic [19:0]          capture_overflow;
  logic [79:0]          distance;

  for (genvar i = 0; i < 20; i++) begin : g_lane
    lane_rx #(.EB_DEPTH(EB_DEPTH)) u_lane_rx (
      .clk        (lane_clock[i]),
      .rst        (lane_rst[i]),
      .pin_data   (phy_rd_data[32*i +: 32]),
      .pin_valid  (phy_rd_valid[i]),
      .read_gray  (read_gray[4*i +: 4]),
      .write_gray (write_gray[4*i +: 4]),
      .entries    (entries[i]),
      .overflow   (lane_side_overflow[i])
    );

    eb_read #(.EB_DEPTH(EB_DEPTH)) u_eb_read (
      .clk           (core_clock),
      .rst           (lane_core_rst),
      .write_gray    (write_gray[4*i +: 4]),
      .entries       (entries[i]),
      .lane_overflow (lane_side_overflow[i]),
      .read_gray     (read_gray[4*i +: 4]),
      .start         (pointer_start[i]),
      .hold          (pointer_hold[i]),
      .skip          (pointer_skip[i]),
      .enable        (lane_enable[i]),
      .capture_valid (capture_valid[i]),
      .capture_data  (capture_data[32*i +: 32]),
      .lap_error     (lap_error[i]),
      .overflow      (capture_overflow[i]),
      .distance      (distance[4*i +: 4])
    );
  end

  // SUBCHANNELS
  logic [1:0]   desc_valid;
  logic [5:0]   desc_op;
  logic [63:0]  desc_addr;
  logic [15:0]  desc_tag;
  logic [11:0]  desc_latency;
  logic [15:0]  cycle;
  logic [1:0]   train_start;
  logic [1:0]   train_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   queue_ready;            // bit 1 only drives its own queue's credits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   expect_first;
  logic [1:0]   expect_second;
  logic [1:0]   expect_missed;
  logic [5:0]   expect_op;
  logic [15:0]  expect_tag;
  logic [63:0]  expect_addr;
  logic [19:0]  lane_valid;
  logic [639:0] lane_data;
  logic [11:0]  read_latency;
  logic [1:0]   trained;
  logic [1:0]   training_failed;
  logic [19:0]  lane_missing;
  logic [19:0]  lane_error;
  logic [19:0]  lane_overflow;
  logic [19:0]  drift_warn;
  logic [79:0]  lane_offset;
  logic [1:0]   latency_write;
  logic [11:0]  latency_wdata;
  logic [19:0]  offset_write;
  logic [3:0]   offset_wdata;
  logic [19:0]  error_clear;
  logic [1:0]   fill_valid;
  logic [1:0]   fill_copy;
  logic [11:0]  fill_id;
  logic [1:0]   fill_beat;
  logic [511:0] fill_data;
  logic [3:0]   fill_status;
  logic [1:0]   report_valid;
  logic [5:0]   report_type;
  logic [19:0]  report_devices;
  logic [63:0]  report_addr;
  logic [1:0]   stray_event;
  logic [1:0]   redirect_hit;
  logic [9:0]   redirect_entry;
  logic [511:0] stage_data;
  logic [1:0]   stage_poison;
  logic [1:0]   demand_valid;
  logic [1:0]   demand_beat;
  logic [511:0] demand_data;
  logic [1:0]   demand_poison;
  logic [1:0]   redirect_valid;
  logic [1:0]   redirect_beat;
  logic [9:0]   redirect_slot;
  logic [511:0] redirect_data;
  logic [1:0]   redirect_poison;
  logic [1:0]   nodata_valid;
  logic [63:0]  nodata_addr;

  // Both queues leave reset on the same edge, so subchannel 0's ready stands for the block.
  assign fe_ready = queue_ready[0];

  for (genvar s = 0; s < 2; s++) begin : g_subchannel
    cmd_queue u_cmd_queue (
      .clk           (core_clock),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .cmd_valid     (fe_cmd_valid[s]),
      .cmd_op        (fe_cmd_op[3*s +: 3]),
      .cmd_addr      (fe_cmd_addr[32*s +: 32]),
      .cmd_tag       (fe_cmd_tag[8*s +: 8]),
      .cmd_credit    (fe_cmd_credit[s]),
      .ready         (queue_ready[s]),
      .read_latency  (read_latency[6*s +: 6]),
      .desc_valid    (desc_valid[s]),
      .desc_op       (desc_op[3*s +: 3]),
      .desc_addr     (desc_addr[32*s +: 32]),
      .desc_tag      (desc_tag[8*s +: 8]),
      .desc_latency  (desc_latency[6*s +: 6]),
      .expect_first  (expect_first[s]),
      .expect_second (expect_second[s]),
      .expect_missed (expect_missed[s]),
      .expect_op     (expect_op[3*s +: 3]),
      .expect_tag    (expect_tag[8*s +: 8]),
      .expect_addr   (expect_addr[32*s +: 32]),
      .cycle         (cycle[8*s +: 8]),
      .train_start   (train_start[s]),
      .train_active  (train_active[s])
    );

    deskew #(.EB_DEPTH(EB_DEPTH), .TRAIN_START_DELAY(2)) u_deskew (
      .clk             (core_clock),
      .rst             (lane_core_rst),
      .train_start     (train_start[s]),
      .capture_valid   (capture_valid[10*s +: 10]),
      .capture_data    (capture_data[320*s +: 320]),
      .lap_error       (lap_error[10*s +: 10]),
      .overflow        (capture_overflow[10*s +: 10]),
      .distance        (distance[40*s +: 40]),
      .start           (pointer_start[10*s]),
      .hold            (pointer_hold[10*s +: 10]),
      .skip            (pointer_skip[10*s +: 10]),
      .enable          (lane_enable[10*s +: 10]),
      .lane_valid      (lane_valid[10*s +: 10]),
      .lane_data       (lane_data[320*s +: 320]),
      .read_latency    (read_latency[6*s +: 6]),
      .trained         (trained[s]),
      .training_failed (training_failed[s]),
      .lane_missing    (lane_missing[10*s +: 10]),
      .lane_error      (lane_error[10*s +: 10]),
      .lane_overflow   (lane_overflow[10*s +: 10]),
      .drift_warn      (drift_warn[10*s +: 10]),
      .lane_offset     (lane_offset[40*s +: 40]),
      .latency_write   (latency_write[s]),
      .latency_wdata   (latency_wdata[6*s +: 6]),
      .offset_write    (offset_write[10*s +: 10]),
      .offset_wdata    (offset_wdata),
      .error_clear     (error_clear[10*s +: 10])
    );

    for (genvar i = 1; i < 10; i++) begin : g_start
      assign pointer_start[10*s + i] = pointer_start[10*s];
    end

    read_path u_read_path (
      .clk            (core_clock),
      .rst            (core_rst),
      .lane_valid     (lane_valid[10*s +: 10]),
      .lane_data      (lane_data[320*s +: 320]),
      .expect_first   (expect_first[s]),
      .expect_second  (expect_second[s]),
      .expect_missed  (expect_missed[s]),
      .expect_op      (expect_op[3*s +: 3]),
      .expect_tag     (expect_tag[8*s +: 8]),
      .expect_addr    (expect_addr[32*s +: 32]),
      .train_active   (train_active[s]),
      .rd_valid       (fe_rd_valid[s]),
      .rd_data        (fe_rd_data[256*s +: 256]),
      .rd_tag         (fe_rd_tag[8*s +: 8]),
      .rd_status      (fe_rd_status[2*s +: 2]),
      .fill_valid     (fill_valid[s]),
      .fill_copy      (fill_copy[s]),
      .fill_id        (fill_id[6*s +: 6]),
      .fill_beat      (fill_beat[s]),
      .fill_data      (fill_data[256*s +: 256]),
      .fill_status    (fill_status[2*s +: 2]),
      .report_valid   (report_valid[s]),
      .report_type    (report_type[3*s +: 3]),
      .report_devices (report_devices[10*s +: 10]),
      .report_addr    (report_addr[32*s +: 32]),
      .stray_event    (stray_event[s])
    );

    write_path u_write_path (
      .clk             (core_clock),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .wr_valid        (fe_wr_valid[s]),
      .wr_data         (fe_wr_data[256*s +: 256]),
      .wr_ready        (fe_wr_ready[s]),
      .desc_valid      (desc_valid[s]),
      .desc_op         (desc_op[3*s +: 3]),
      .desc_addr       (desc_addr[32*s +: 32]),
      .desc_latency    (desc_latency[6*s +: 6]),
      .cycle           (cycle[8*s +: 8]),
      .read_latency    (read_latency[6*s +: 6]),
      .train_active    (train_active[s]),
      .hit_valid       (redirect_hit[s]),
      .hit_entry       (redirect_entry[5*s +: 5]),
      .stage_data      (stage_data[256*s +: 256]),
      .stage_poison    (stage_poison[s]),
      .demand_valid    (demand_valid[s]),
      .demand_beat     (demand_beat[s]),
      .demand_data     (demand_data[256*s +: 256]),
      .demand_poison   (demand_poison[s]),
      .redirect_valid  (redirect_valid[s]),
      .redirect_beat   (redirect_beat[s]),
      .redirect_slot   (redirect_slot[5*s +: 5]),
      .redirect_data   (redirect_data[256*s +: 256]),
      .redirect_poison (redirect_poison[s]),
      .nodata_valid    (nodata_valid[s]),
      .nodata_addr     (nodata_addr[32*s +: 32]),
      .phy_en          (phy_wr_en[s]),
      .phy_data        (phy_wr_data[320*s +: 320])
    );
  end

  // TRACKER, PATROL, SPARING
  logic [1:0]  protocol_valid;
  logic [63:0] protocol_addr;
  logic        patrol_allocate_valid;
  logic        patrol_allocate_subchannel;
  logic [31:0] patrol_allocate_addr;
  logic        patrol_allocate_taken;
  logic        copy_allocate_valid;
  logic        copy_allocate_subchannel;
  logic [31:0] copy_allocate_addr;
  logic [1:0]  copy_allocate_spare_rank;
  logic        copy_allocate_taken;
  logic        patrol_live;
  logic        copy_live;
  logic        tracker_full;

  tracker u_tracker (
    .clk                        (core_clock),
    .rst                        (core_rst),
    .scan_en                    (scan_en),
    .desc_valid                 (desc_valid),
    .desc_op                    (desc_op),
    .desc_addr                  (desc_addr),
    .desc_tag                   (desc_tag),
    .redirect_hit               (redirect_hit),
    .redirect_entry             (redirect_entry),
    .protocol_valid             (protocol_valid),
    .protocol_addr              (protocol_addr),
    .fill_valid                 (fill_valid),
    .fill_copy                  (fill_copy),
    .fill_id                    (fill_id),
    .fill_beat                  (fill_beat),
    .fill_data                  (fill_data),
    .fill_status                (fill_status),
    .redirect_valid             (redirect_valid),
    .redirect_beat              (redirect_beat),
    .redirect_slot              (redirect_slot),
    .redirect_data              (redirect_data),
    .redirect_poison            (redirect_poison),
    .demand_valid               (demand_valid),
    .demand_beat                (demand_beat),
    .demand_data                (demand_data),
    .demand_poison              (demand_poison),
    .stage_data                 (stage_data),
    .stage_poison               (stage_poison),
    .fe_req_valid               (fe_req_valid),
    .fe_req_op                  (fe_req_op),
    .fe_req_addr                (fe_req_addr),
    .fe_req_id                  (fe_req_id),
    .fe_req_credit              (fe_req_credit),
    .patrol_allocate_valid      (patrol_allocate_valid),
    .patrol_allocate_subchannel (patrol_allocate_subchannel),
    .patrol_allocate_addr       (patrol_allocate_addr),
    .patrol_allocate_taken      (patrol_allocate_taken),
    .copy_allocate_valid        (copy_allocate_valid),
    .copy_allocate_subchannel   (copy_allocate_subchannel),
    .copy_allocate_addr         (copy_allocate_addr),
    .copy_allocate_spare_rank   (copy_allocate_spare_rank),
    .copy_allocate_taken        (copy_allocate_taken),
    .patrol_live                (patrol_live),
    .copy_live                  (copy_live),
    .tracker_full               (tracker_full)
  );

  logic        patrol_enable;
  logic [15:0] patrol_interval;
  logic [31:0] patrol_start;
  logic [31:0] patrol_end;
  logic [31:0] patrol_position;
  logic        patrol_busy;
  logic        patrol_request;
  logic        patrol_ack;
  logic [31:0] patrol_rdata;
  logic        patrol_err;
  logic        target_write;
  logic [15:0] target_addr;
  logic [31:0] target_wdata;

  patrol u_patrol (
    .clk                        (core_clock),
    .rst                        (core_rst),
    .patrol_enable              (patrol_enable),
    .patrol_interval            (patrol_interval),
    .patrol_start               (patrol_start),
    .patrol_end                 (patrol_end),
    .patrol_position            (patrol_position),
    .patrol_busy                (patrol_busy),
    .patrol_live                (patrol_live),
    .patrol_allocate_valid      (patrol_allocate_valid),
    .patrol_allocate_subchannel (patrol_allocate_subchannel),
    .patrol_allocate_addr       (patrol_allocate_addr),
    .patrol_allocate_taken      (patrol_allocate_taken),
    .reg_request                (patrol_request),
    .reg_write                  (target_write),
    .reg_addr                   (target_addr),
    .reg_wdata                  (target_wdata),
    .reg_ack                    (patrol_ack),
    .reg_rdata                  (patrol_rdata),
    .reg_err                    (patrol_err)
  );

  logic        copy_start;
  logic [1:0]  copy_subchannels;
  logic [1:0]  copy_source_rank;
  logic [1:0]  copy_spare_rank;
  logic [29:0] copy_first;
  logic [29:0] copy_last;
  logic [29:0] copy_position;
  logic        copy_busy;
  logic        copy_done;

  sparing u_sparing (
    .clk                      (core_clock),
    .rst                      (core_rst),
    .copy_start               (copy_start),
    .copy_subchannels         (copy_subchannels),
    .copy_source_rank         (copy_source_rank),
    .copy_spare_rank          (copy_spare_rank),
    .copy_first               (copy_first),
    .copy_last                (copy_last),
    .copy_position            (copy_position),
    .copy_busy                (copy_busy),
    .copy_done                (copy_done),
    .copy_live                (copy_live),
    .copy_allocate_valid      (copy_allocate_valid),
    .copy_allocate_subchannel (copy_allocate_subchannel),
    .copy_allocate_addr       (copy_allocate_addr),
    .copy_allocate_spare_rank (copy_allocate_spare_rank),
    .copy_allocate_taken      (copy_allocate_taken)
  );

  // ERROR LOG
  logic        irq_uncorrectable;
  logic        irq_corrected;
  logic        irq_protocol;
  logic        log_request;
  logic        log_ack;
  logic [31:0] log_rdata;
  logic        log_err;

  error_log u_error_log (
    .clk               (core_clock),
    .rst               (core_rst),
    .report_valid      (report_valid),
    .report_type       (report_type),
    .report_devices    (report_devices),
    .report_addr       (report_addr),
    .protocol_valid    (protocol_valid),
    .protocol_addr     (protocol_addr),
    .nodata_valid      (nodata_valid),
    .nodata_addr       (nodata_addr),
    .irq_uncorrectable (irq_uncorrectable),
    .irq_corrected     (irq_corrected),
    .irq_protocol      (irq_protocol),
    .reg_request       (log_request),
    .reg_write         (target_write),
    .reg_addr          (target_addr),
    .reg_wdata         (target_wdata[15:0]),
    .reg_ack           (log_ack),
    .reg_rdata         (log_rdata),
    .reg_err           (log_err)
  );

  // REGISTERS
  logic        reg_access;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_response;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        irq;

  mgmt_bridge u_mgmt_bridge (
    .mgmt_clk     (mgmt_clock),
    .mgmt_rst     (mgmt_rst),
    .core_clk     (core_clock),
    .core_rst     (core_rst),
    .mgmt_req     (mgmt_req),
    .mgmt_we      (mgmt_we),
    .mgmt_addr    (mgmt_addr),
    .mgmt_wdata   (mgmt_wdata),
    .mgmt_ack     (mgmt_ack),
    .mgmt_err     (mgmt_err),
    .mgmt_rdata   (mgmt_rdata),
    .mgmt_irq     (mgmt_irq),
    .reg_access   (reg_access),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_response (reg_response),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .irq          (irq)
  );

  regs u_regs (
    .clk               (core_clock),
    .rst               (core_rst),
    .reg_access        (reg_access),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_response      (reg_response),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .irq               (irq),
    .patrol_request    (patrol_request),
    .log_request       (log_request),
    .target_write      (target_write),
    .target_addr       (target_addr),
    .target_wdata      (target_wdata),
    .patrol_ack        (patrol_ack),
    .patrol_rdata      (patrol_rdata),
    .patrol_err        (patrol_err),
    .log_ack           (log_ack),
    .log_rdata         (log_rdata),
    .log_err           (log_err),
    .patrol_enable     (patrol_enable),
    .patrol_interval   (patrol_interval),
    .patrol_start      (patrol_start),
    .patrol_end        (patrol_end),
    .copy_start        (copy_start),
    .copy_subchannels  (copy_subchannels),
    .copy_source_rank  (copy_source_rank),
    .copy_spare_rank   (copy_spare_rank),
    .copy_first        (copy_first),
    .copy_last         (copy_last),
    .patrol_position   (patrol_position),
    .copy_position     (copy_position),
    .patrol_busy       (patrol_busy),
    .copy_busy         (copy_busy),
    .tracker_full      (tracker_full),
    .latency_write     (latency_write),
    .latency_wdata     (latency_wdata),
    .offset_write      (offset_write),
    .offset_wdata      (offset_wdata),
    .error_clear       (error_clear),
    .read_latency      (read_latency),
    .trained           (trained),
    .training_failed   (training_failed),
    .lane_missing      (lane_missing),
    .lane_error        (lane_error),
    .lane_overflow     (lane_overflow),
    .drift_warn        (drift_warn),
    .lane_offset       (lane_offset),
    .irq_uncorrectable (irq_uncorrectable),
    .irq_corrected     (irq_corrected),
    .irq_protocol      (irq_protocol),
    .copy_done         (copy_done),
    .stray_event       (stray_event)
  );

endmodule
