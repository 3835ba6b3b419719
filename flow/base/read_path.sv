// Read beats of one subchannel: pairing with descriptors, decoding and line return.
module read_path (
  input  logic         clk,
  input  logic         rst,

  // CAPTURE REGISTERS
  input  logic [9:0]   lane_valid,       // valid with the right lap
  input  logic [319:0] lane_data,        // lane i at [32i+31:32i]

  // EXPECTED BEATS
  input  logic         expect_first,
  input  logic         expect_second,
  input  logic         expect_missed,
  input  logic [2:0]   expect_op,
  input  logic [7:0]   expect_tag,
  input  logic [31:0]  expect_addr,
  input  logic         train_active,

  // READ RETURN
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_tag,
  output logic [1:0]   rd_status,

  // FILL PORT
  output logic         fill_valid,
  output logic         fill_copy,
  output logic [5:0]   fill_id,
  output logic         fill_beat,
  output logic [255:0] fill_data,
  output logic [1:0]   fill_status,

  // ERROR REPORTS
  output logic         report_valid,
  output logic [2:0]   report_type,
  output logic [9:0]   report_devices,
  output logic [31:0]  report_addr,
  output logic         stray_event
);

  localparam logic [2:0] OP_RD      = 3'd0;
  localparam logic [2:0] OP_COPY_RD = 3'd4;

  localparam logic [1:0] STATUS_CLEAN         = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_NO_BURST      = 2'd3;

  // LINE DESCRIPTOR
  // Loaded with the first beat at each stage and held for the second, since lines are two edges apart.
  typedef struct packed {
    logic        demand;
    logic        copy;
    logic [7:0]  tag;
    logic [31:0] addr;
  } line_t;

  line_t capture_line;

  assign capture_line.demand = expect_op == OP_RD;
  assign capture_line.copy   = expect_op == OP_COPY_RD;
  assign capture_line.tag    = expect_tag;
  assign capture_line.addr   = expect_addr;

  // BEAT ACCEPTANCE
  // At most one lane may be missing; its symbols enter the decoder as zero.
  logic         capture_expected;
  logic         capture_accepted;
  logic [319:0] capture_symbols;
  logic [9:0]   lane_missing;

  assign capture_expected = expect_first || expect_second;
  assign lane_missing     = ~lane_valid;
  assign capture_accepted = capture_expected && !expect_missed && ((lane_missing & (lane_missing - 10'd1)) == 10'd0);

  always_comb begin
    for (int lane = 0; lane < 10; lane++)
      capture_symbols[32*lane +: 32] = lane_valid[lane] ? lane_data[32*lane +: 32] : 32'd0;
  end

  // STRAY BEATS
  always_ff @(posedge clk) begin
    if (rst)
      stray_event <= 1'b0;
    else
      stray_event <= (|lane_valid) && !capture_expected && !train_active;
  end

  // DECODERS
  logic [255:0] decoded_data;
  logic [3:0]   decoded_corrected;
  logic [3:0]   decoded_uncorrectable;
  logic [15:0]  decoded_device;
  logic [31:0]  decoded_error_value;

  for (genvar k = 0; k < 4; k++) begin : g_codeword
    logic [79:0] codeword;
    logic [63:0] codeword_data;

    for (genvar i = 0; i < 10; i++) begin : g_symbol
      assign codeword[8*i +: 8] = capture_symbols[32*i + 8*k +: 8];
    end

    rs_decoder u_decoder (
      .clk           (clk),
      .symbols       (codeword),
      .data          (codeword_data),
      .corrected     (decoded_corrected[k]),
      .uncorrectable (decoded_uncorrectable[k]),
      .device        (decoded_device[4*k +: 4]),
      .error_value   (decoded_error_value[8*k +: 8])
    );

    for (genvar d = 0; d < 8; d++) begin : g_device
      assign decoded_data[32*d + 8*k +: 8] = codeword_data[8*d +: 8];
    end
  end

  // PIPELINE ALONGSIDE THE DECODERS
  logic  syndrome_valid;
  logic  syndrome_first;
  logic  syndrome_accepted;
  line_t syndrome_line;
  logic  decoded_valid;
  logic  decoded_first;
  logic  decoded_accepted;
  line_t decoded_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
      decoded_valid  <= 1'b0;
    end else begin
      syndrome_valid <= capture_expected;
      decoded_valid  <= syndrome_valid;
    end
    syndrome_first    <= expect_first;
    syndrome_accepted <= capture_accepted;
    decoded_first     <= syndrome_first;
    decoded_accepted  <= syndrome_accepted;
    if (expect_first)
      syndrome_line <= capture_line;
    if (syndrome_first)
      decoded_line <= syndrome_line;
  end

  // HOLD STAGE
  // Holds every beat for one cycle, so the first beat leaves together with the second beat's flags.
  logic         hold_valid;
  logic         hold_first;
  logic         hold_accepted;
  logic [255:0] hold_data;
  logic [3:0]   hold_corrected;
  logic [3:0]   hold_uncorrectable;
  logic [15:0]  hold_device;
  logic [31:0]  hold_error_value;
  logic         hold_fill;
  line_t        hold_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_fill  <= 1'b0;
    end else begin
      hold_valid <= decoded_valid;
      hold_fill  <= decoded_valid && !decoded_line.demand;
    end
    hold_first         <= decoded_first;
    hold_accepted      <= decoded_accepted;
    hold_data          <= decoded_accepted ? decoded_data : 256'd0;
    hold_corrected     <= decoded_corrected;
    hold_uncorrectable <= decoded_uncorrectable;
    hold_device        <= decoded_device;
    hold_error_value   <= decoded_error_value;
    if (decoded_first)
      hold_line <= decoded_line;
  end

  // LINE STATUS
  logic [1:0] line_status;
  logic [1:0] first_status;
  logic [1:0] beat_status;
  logic [9:0] first_devices;

  function automatic logic [9:0] device_mask(input logic [3:0] corrected, input logic [15:0] device);
    logic [9:0] mask;
    mask = 10'd0;
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 10; d++)
        if (corrected[k] && device[4*k +: 4] == 4'(d))
          mask[d] = 1'b1;
    device_mask = mask;
  endfunction

  always_comb begin
    if (!hold_accepted || !decoded_accepted)
      first_status = STATUS_NO_BURST;
    else if ((|hold_uncorrectable) || (|decoded_uncorrectable))
      first_status = STATUS_UNCORRECTABLE;
    else if ((|hold_corrected) || (|decoded_corrected))
      first_status = STATUS_CORRECTED;
    else
      first_status = STATUS_CLEAN;
    first_devices = device_mask(hold_corrected, hold_device) | device_mask(decoded_corrected, decoded_device);
  end

  assign beat_status = hold_first ? first_status : line_status;

  always_ff @(posedge clk) begin
    if (hold_first)
      line_status <= first_status;
  end

  // UNDO OF CORRECTIONS
  // A poisoned line returns the received symbols, so corrections made in its good codewords are taken back.
  logic [255:0] received_data;

  always_comb begin
    received_data = hold_data;
    for (int k = 0; k < 4; k++)
      for (int d = 0; d < 8; d++)
        if (hold_corrected[k] && hold_device[4*k +: 4] == 4'(d))
          received_data[32*d + 8*k +: 8] = hold_data[32*d + 8*k +: 8] ^ hold_error_value[8*k +: 8];
  end

  // READ RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid  <= 1'b0;
      rd_tag    <= 8'd0;
      rd_status <= STATUS_CLEAN;
    end else begin
      rd_valid <= hold_valid && hold_line.demand;
      if (hold_valid) begin
        rd_tag    <= hold_line.tag;
        rd_status <= beat_status;
      end
    end
    case (beat_status)
      STATUS_NO_BURST:      rd_data <= 256'd0;
      STATUS_UNCORRECTABLE: rd_data <= received_data;
      default:              rd_data <= hold_data;
    endcase
  end

  // FILL PORT
  // The buffer macro writes straight from the hold stage, one edge after it is loaded.
  assign fill_valid  = hold_fill;
  assign fill_copy   = hold_line.copy;
  assign fill_id     = hold_line.tag[5:0];
  assign fill_beat   = !hold_first;
  assign fill_data   = hold_data;
  assign fill_status = line_status;

  // ERROR REPORTS
  always_ff @(posedge clk) begin
    if (rst)
      report_valid <= 1'b0;
    else
      report_valid <= hold_valid && hold_first && first_status != STATUS_CLEAN;
    report_type    <= {1'b0, first_status};
    report_devices <= first_status == STATUS_CORRECTED ? first_devices : 10'd0;
    report_addr    <= hold_line.addr;
  end

endmodule
