// Visible and near-infrared luma fusion engine, one stripe column a slot of 6/LANES cycles.
module narooma_vnf #(
  parameter int LANES = 2
) (
  // PIXEL CLOCK
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic [29:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // OUTPUT STREAM
  output logic [19:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // SCHEDULE
  // Every unit handles an event a fixed number of cycles after its beat was accepted. The step between passes
  // puts the sets of a lane in different slot phases, brings the two halves of a stack row in at most one cycle
  // apart, and loads each pass while its stack read register still holds the column.
  localparam int SLOT = 6 / LANES;
  localparam int FIFO_DEPTH = vnf_pkg::output_fifo_depth(LANES);
  localparam int SETS = SLOT;
  localparam int LANE_LATENCY = vnf_pkg::LANE_LATENCY;
  localparam int SHORT_STEP = LANE_LATENCY + 2;
  localparam int LONG_STEP = LANE_LATENCY + 3;

  // Channel 0 is visible, 1 is NIR. Pass 0 is the Gaussian.
  function automatic int evaluate_cycle(int channel, int pass);
    int cycle;
    if (LANES == 2) begin
      cycle = 4 + pass * ((SHORT_STEP % 3 != 0) ? SHORT_STEP : LONG_STEP);
    end else if (LANE_LATENCY % 2 == 1) begin
      cycle = 4 + channel + pass * SHORT_STEP;
    end else begin
      cycle = 4 + ((pass > 0) ? LONG_STEP : 0) + ((pass > 1) ? SHORT_STEP + channel : 0);
    end
    return cycle;
  endfunction

  function automatic int load_cycle(int channel, int pass);
    return evaluate_cycle(channel, pass) - 1;
  endfunction

  function automatic int result_cycle(int channel, int pass);
    return evaluate_cycle(channel, pass) + LANE_LATENCY;
  endfunction

  function automatic int earlier(int first, int second);
    return (first < second) ? first : second;
  endfunction

  function automatic int later(int first, int second);
    return (first > second) ? first : second;
  endfunction

  // The stack fed by pass k reads its column one cycle before the first half of its newest row arrives.
  function automatic int stack_read_cycle(int pass);
    return earlier(result_cycle(0, pass), result_cycle(1, pass)) - 1;
  endfunction

  // Lane l, set k runs evaluation SETS l + k, that is channel (SETS l + k) / 3, pass (SETS l + k) % 3.
  function automatic logic [SETS-1:0] gaussian_sets(int lane);
    logic [SETS-1:0] sets;
    for (int set = 0; set < SETS; set++) begin
      sets[set] = (SETS * lane + set) % 3 == 0;
    end
    return sets;
  endfunction

  // Cycles after the acceptance of the beat
  localparam int G1_READ = stack_read_cycle(0);
  localparam int G2_READ = stack_read_cycle(1);
  localparam int DET_READ = stack_read_cycle(2);
  localparam int IN_READ = 1;
  localparam int IN_NEWEST = 2;
  localparam int IN_DATA = 3;
  localparam int SECOND_LOAD_LAST = later(load_cycle(0, 1), load_cycle(1, 1));
  localparam int THIRD_LOAD_LAST = later(load_cycle(0, 2), load_cycle(1, 2));
  localparam int FUSION_LOAD = later(result_cycle(0, 2), result_cycle(1, 2)) + 1;
  localparam int OUTPUT_CYCLE = FUSION_LOAD + vnf_pkg::FUSION_LATENCY;

  localparam int TAG_STAGES = (FUSION_LOAD - 1) / SLOT;
  localparam int WORD_STAGES = (SECOND_LOAD_LAST - IN_DATA) / SLOT;
  localparam int THIRD_STAGES = (THIRD_LOAD_LAST - SECOND_LOAD_LAST + SLOT - 1) / SLOT;
  localparam int CHROMA_STAGES = (OUTPUT_CYCLE - IN_DATA + SLOT - 1) / SLOT;

  // RESETS
  logic rst;
  logic prst;

  vnf_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (rst)
  );

  vnf_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (prst)
  );

  // INPUT SEQUENCER
  logic       accept;
  logic       credit_return;
  logic       event_valid;
  logic [7:0] event_column;
  logic       event_emit;
  logic       event_first;
  logic       event_last;
  logic       frame_start;
  logic       error_width;
  logic       error_row;
  logic       error_sof;
  logic       busy;

  vnf_input_sequencer #(
    .SLOT    (SLOT),
    .CREDITS (FIFO_DEPTH)
  ) u_input_sequencer (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .accept        (accept),
    .credit_return (credit_return),
    .event_valid   (event_valid),
    .event_column  (event_column),
    .event_emit    (event_emit),
    .event_first   (event_first),
    .event_last    (event_last),
    .frame_start   (frame_start),
    .error_width   (error_width),
    .error_row     (error_row),
    .error_sof     (error_sof),
    .busy          (busy)
  );

  // Beat data, kept until the IN stack takes it as its newest row
  logic        beat_clk;
  logic [29:0] beat_data;

  vnf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
  end

  // APB REGISTERS
  logic                  active_bank;
  logic [1:0][15:0][7:0] range_table;
  logic [1:0][3:0]       range_shift;

  vnf_apb_regs u_apb_regs (
    .pclk        (pclk),
    .prst        (prst),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .error_width (error_width),
    .error_row   (error_row),
    .error_sof   (error_sof),
    .busy        (busy),
    .active_bank (active_bank),
    .range_table (range_table),
    .range_shift (range_shift)
  );

  // EVENT AGE
  // Bit t is set t cycles after a good beat was accepted.
  logic [OUTPUT_CYCLE:1] event_age;
  logic [OUTPUT_CYCLE:2] event_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_history <= '0;
    end else begin
      event_history <= event_age[OUTPUT_CYCLE-1:1];
    end
  end

  assign event_age = {event_history, event_valid};

  // EVENT TAGS
  // Stage j holds the tags of the event accepted j slots earlier. The bank enters at stage 1, which samples the
  // active bank at least one cycle after the frame start of its stripe.
  typedef struct packed {
    logic [7:0] column;
    logic       emit;
    logic       first;
    logic       last;
    logic       bank;
  } event_tag_t;

  for (genvar stage = 0; stage <= TAG_STAGES; stage++) begin : g_tag
    // The last stages carry a column and bank that nothing reads, and synthesis removes those flip-flops.
    /* verilator lint_off UNUSEDSIGNAL */
    event_tag_t tag;
    /* verilator lint_on UNUSEDSIGNAL */

    if (stage == 0) begin : g_sequencer
      assign tag = {event_column, event_emit, event_first, event_last, active_bank};
    end else begin : g_register
      logic tag_clk;

      vnf_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_age[stage * SLOT]),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag <= g_tag[stage-1].tag;
        if (stage == 1) begin
          tag.bank <= active_bank;
        end
      end
    end
  end

  // IN STACK
  // Word rows are {N, C, Y}, oldest row r-4 at index 0.
  logic [3:0][29:0] in_read;
  logic [29:0]      in_newest;

  vnf_line_stack #(
    .ROWS       (4),
    .ROW_BITS   (30),
    .WORD_BITS  (128),
    .SLOT       (SLOT)
  ) u_in_stack (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (event_age[IN_READ]),
    .column      (g_tag[(IN_READ - 1) / SLOT].tag.column),
    .write_back  (1'b1),
    .newest_load ({2{event_age[IN_NEWEST]}}),
    .newest_in   (beat_data),
    .read_data   (in_read),
    .newest_row  (in_newest)
  );

  // The beat's chroma is only written back.
  logic unused_beat_chroma;

  assign unused_beat_chroma = ^in_newest[19:10];

  // LUMA DELAY LINE
  // Pass 2 needs I of the previous event's IN read and pass 3 that of the one before. The word travels by slot
  // to the last pass-2 load, where the two event delays are taken.
  typedef logic [3:0][1:0][9:0] luma_word_t;   // [row][channel]

  luma_word_t           previous_word;
  logic [2:0][1:0][9:0] third_word;

  for (genvar stage = 0; stage <= WORD_STAGES; stage++) begin : g_word
    luma_word_t word;

    if (stage == 0) begin : g_stack
      for (genvar row = 0; row < 4; row++) begin : g_row
        assign word[row] = {in_read[row][29:20], in_read[row][9:0]};
      end
    end else begin : g_register
      logic word_clk;

      vnf_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_age[IN_DATA - 1 + stage * SLOT]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= g_word[stage-1].word;
      end
    end
  end

  logic previous_clk;

  vnf_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (event_age[SECOND_LOAD_LAST]),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_word <= g_word[WORD_STAGES].word;
    third_word <= previous_word[2:0];
  end

  for (genvar stage = 0; stage <= THIRD_STAGES; stage++) begin : g_third
    logic [2:0][1:0][9:0] word;

    if (stage == 0) begin : g_source
      assign word = third_word;
    end else begin : g_register
      logic third_clk;

      vnf_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_age[SECOND_LOAD_LAST + (stage - 1) * SLOT]),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
      );

      always_ff @(posedge third_clk) begin
        word <= g_third[stage-1].word;
      end
    end
  end

  // CHROMA DELAY LINE
  // C of the oldest row read by the event four columns back, by slot to the rescaler input
  logic [4:1][9:0] chroma_history;
  logic            chroma_clk;

  vnf_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (event_age[IN_DATA]),
    .test_enable (scan_en),
    .gated_clk   (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    chroma_history <= {chroma_history[3:1], in_read[0][19:10]};
  end

  for (genvar stage = 0; stage <= CHROMA_STAGES; stage++) begin : g_chroma
    logic [9:0] chroma;

    if (stage == 0) begin : g_source
      assign chroma = chroma_history[4];
    end else begin : g_register
      logic stage_clk;

      vnf_clock_gate u_gate (
        .clk         (clk),
        .enable      (event_age[IN_DATA + (stage - 1) * SLOT]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        chroma <= g_chroma[stage-1].chroma;
      end
    end
  end

  // GUIDE STACKS
  // Rows are {N, Y} of G1 or G2. Each half is loaded when its lane delivers it.
  localparam logic [23:0] GUIDE_SPLIT_BITS = {12'hFFF, 12'h000};

  logic [1:0][2:0]       result_strobe;      // [channel][pass]
  logic [1:0][2:0][11:0] result_value;
  logic [1:0][2:0][9:0]  result_center;

  logic [1:0][23:0] g1_read;
  logic [23:0]      g1_newest;
  logic [1:0][23:0] g2_read;
  logic [23:0]      g2_newest;

  vnf_line_stack #(
    .ROWS       (2),
    .ROW_BITS   (24),
    .WORD_BITS  (64),
    .SLOT       (SLOT),
    .SPLIT_BITS (GUIDE_SPLIT_BITS)
  ) u_g1_stack (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (event_age[G1_READ]),
    .column      (g_tag[(G1_READ - 1) / SLOT].tag.column - 8'd1),
    .write_back  (g_tag[(G1_READ - 1) / SLOT].tag.column >= 8'd1),
    .newest_load ({result_strobe[1][0], result_strobe[0][0]}),
    .newest_in   ({result_value[1][0], result_value[0][0]}),
    .read_data   (g1_read),
    .newest_row  (g1_newest)
  );

  vnf_line_stack #(
    .ROWS       (2),
    .ROW_BITS   (24),
    .WORD_BITS  (64),
    .SLOT       (SLOT),
    .SPLIT_BITS (GUIDE_SPLIT_BITS)
  ) u_g2_stack (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (event_age[G2_READ]),
    .column      (g_tag[(G2_READ - 1) / SLOT].tag.column - 8'd2),
    .write_back  (g_tag[(G2_READ - 1) / SLOT].tag.column >= 8'd2),
    .newest_load ({result_strobe[1][1], result_strobe[0][1]}),
    .newest_in   ({result_value[1][1], result_value[0][1]}),
    .read_data   (g2_read),
    .newest_row  (g2_newest)
  );

  // PASS INPUTS
  // Column of the window for pass k is c - k. Row index 0 is the top row.
  logic [1:0][2:0]            pass_load;
  logic [1:0][2:0]            pass_evaluate;
  logic [1:0][2:0]            pass_bank;
  logic [1:0][2:0][2:0][9:0]  pass_image;
  logic [1:0][2:0][2:0][11:0] pass_guide;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    localparam int IN_LSB = 20 * channel;
    localparam int GUIDE_LSB = 12 * channel;

    for (genvar pass = 0; pass < 3; pass++) begin : g_pass
      localparam int LOAD = load_cycle(channel, pass);

      assign pass_load[channel][pass] = event_age[LOAD];
      assign pass_evaluate[channel][pass] = event_age[LOAD + 1];
      assign pass_bank[channel][pass] = g_tag[(LOAD - 1) / SLOT].tag.bank;
    end

    // Pass 1: rows r-2 and r-1 from the IN read, row r from the beat
    assign pass_image[channel][0] = {in_newest[IN_LSB +: 10], in_read[3][IN_LSB +: 10], in_read[2][IN_LSB +: 10]};
    assign pass_guide[channel][0] = '0;

    // Pass 2: rows r-3 to r-1 of column c-1
    assign pass_image[channel][1] = {previous_word[3][channel], previous_word[2][channel],
                                     previous_word[1][channel]};
    assign pass_guide[channel][1] = {g1_newest[GUIDE_LSB +: 12], g1_read[1][GUIDE_LSB +: 12],
                                     g1_read[0][GUIDE_LSB +: 12]};

    // Pass 3: rows r-4 to r-2 of column c-2
    localparam int THIRD_TAP = (load_cycle(channel, 2) - SECOND_LOAD_LAST + SLOT - 1) / SLOT;

    assign pass_image[channel][2] = {g_third[THIRD_TAP].word[2][channel], g_third[THIRD_TAP].word[1][channel],
                                     g_third[THIRD_TAP].word[0][channel]};
    assign pass_guide[channel][2] = {g2_newest[GUIDE_LSB +: 12], g2_read[1][GUIDE_LSB +: 12],
                                     g2_read[0][GUIDE_LSB +: 12]};
  end

  // FILTER LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SETS-1:0]            load;
    logic [SETS-1:0][2:0][9:0]  load_image;
    logic [SETS-1:0][2:0][11:0] load_guide;
    logic [SETS-1:0]            load_bank;
    logic [SETS-1:0][1:0]       load_tag;
    logic [SETS-1:0]            set_evaluate;
    logic                       evaluate;
    logic [1:0]                 evaluate_set;
    logic                       result_valid;
    logic [11:0]                result;
    logic [9:0]                 center;
    logic [1:0]                 result_tag;

    for (genvar set = 0; set < SETS; set++) begin : g_set
      localparam int CHANNEL = (SETS * lane + set) / 3;
      localparam int PASS = (SETS * lane + set) % 3;

      assign load[set] = pass_load[CHANNEL][PASS];
      assign load_image[set] = pass_image[CHANNEL][PASS];
      assign load_guide[set] = pass_guide[CHANNEL][PASS];
      assign load_bank[set] = pass_bank[CHANNEL][PASS];
      assign load_tag[set] = 2'(set);
      assign set_evaluate[set] = pass_evaluate[CHANNEL][PASS];
    end

    always_comb begin
      evaluate = 1'b0;
      evaluate_set = 2'd0;
      for (int set = 0; set < SETS; set++) begin
        if (set_evaluate[set]) begin
          evaluate = 1'b1;
          evaluate_set = 2'(set);
        end
      end
    end

    vnf_filter_lane #(
      .SETS      (SETS),
      .GAUSSIAN  (gaussian_sets(lane)),
      .TAG_WIDTH (2)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .load          (load),
      .load_image    (load_image),
      .load_guide    (load_guide),
      .load_bank     (load_bank),
      .load_tag      (load_tag),
      .evaluate      (evaluate),
      .evaluate_set  (evaluate_set),
      .range_table   (range_table),
      .range_shift   (range_shift),
      .result_valid  (result_valid),
      .result        (result),
      .result_center (center),
      .result_tag    (result_tag)
    );

    for (genvar set = 0; set < SETS; set++) begin : g_result
      localparam int CHANNEL = (SETS * lane + set) / 3;
      localparam int PASS = (SETS * lane + set) % 3;

      assign result_strobe[CHANNEL][PASS] = result_valid && result_tag == 2'(set);
      assign result_value[CHANNEL][PASS] = result;
      assign result_center[CHANNEL][PASS] = center;
    end
  end

  // DETAIL STACK
  // Rows are {Bv, Dn, Dv} with D = 4 I - B.
  localparam logic [37:0] DETAIL_SPLIT_BITS = {12'h000, 13'h1FFF, 13'h0000};

  logic [1:0][12:0] detail;
  logic [1:0][37:0] det_read;
  logic [37:0]      det_newest;

  for (genvar channel = 0; channel < 2; channel++) begin : g_detail
    assign detail[channel] = {1'b0, result_center[channel][2], 2'b00} - {1'b0, result_value[channel][2]};
  end

  vnf_line_stack #(
    .ROWS       (2),
    .ROW_BITS   (38),
    .WORD_BITS  (128),
    .SLOT       (SLOT),
    .SPLIT_BITS (DETAIL_SPLIT_BITS)
  ) u_det_stack (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (event_age[DET_READ]),
    .column      (g_tag[(DET_READ - 1) / SLOT].tag.column - 8'd3),
    .write_back  (g_tag[(DET_READ - 1) / SLOT].tag.column >= 8'd3),
    .newest_load ({result_strobe[1][2], result_strobe[0][2]}),
    .newest_in   ({result_value[0][2], detail[1], detail[0]}),
    .read_data   (det_read),
    .newest_row  (det_newest)
  );

  // The fusion takes the base of the middle row only.
  logic unused_newest_base;

  assign unused_newest_base = ^det_newest[37:26];

  // FUSION
  // Window rows r-5 to r-3 of column c-3, base of the middle row
  logic [2:0] fusion_flags;
  logic       fusion_valid;
  logic [9:0] fused_luma;
  logic [9:0] visible_luma;
  logic [2:0] fusion_tag;

  assign fusion_flags = {g_tag[(FUSION_LOAD - 1) / SLOT].tag.emit, g_tag[(FUSION_LOAD - 1) / SLOT].tag.first,
                         g_tag[(FUSION_LOAD - 1) / SLOT].tag.last};

  vnf_fusion #(
    .TAG_WIDTH (3)
  ) u_fusion (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .load                (event_age[FUSION_LOAD]),
    .load_visible_detail ({det_newest[12:0], det_read[1][12:0], det_read[0][12:0]}),
    .load_nir_detail     ({det_newest[25:13], det_read[1][25:13], det_read[0][25:13]}),
    .load_visible_base   (det_read[1][37:26]),
    .load_tag            (fusion_flags),
    .out_valid           (fusion_valid),
    .fused_luma          (fused_luma),
    .visible_luma        (visible_luma),
    .out_tag             (fusion_tag)
  );

  // CHROMA RESCALER AND OUTPUT
  logic stream_valid;

  vnf_chroma_rescaler #(
    .DEPTH (FIFO_DEPTH)
  ) u_chroma_rescaler (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (fusion_valid && fusion_tag[2]),
    .fused_luma    (fused_luma),
    .visible_luma  (visible_luma),
    .chroma        (g_chroma[CHROMA_STAGES].chroma),
    .in_first      (fusion_tag[1]),
    .in_last       (fusion_tag[0]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (stream_valid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .credit_return (credit_return)
  );

  // Gated by the reset itself so that valid falls within two cycles of the reset pin
  assign m_axis_tvalid = stream_valid && !rst;

  // SCAN
  // The chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // SCHEDULE CHECKS
  // The pin is read as well, because the synchronized reset is still unknown in the first cycles from power-up.
  always_ff @(posedge clk) begin
    if (rst_n && !rst) begin
      assert (fusion_valid == event_age[OUTPUT_CYCLE]);
    end
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_check_channel
    for (genvar pass = 0; pass < 3; pass++) begin : g_check_pass
      localparam int RESULT = result_cycle(channel, pass);

      always_ff @(posedge clk) begin
        if (rst_n && !rst) begin
          assert (result_strobe[channel][pass] == event_age[RESULT]);
        end
      end
    end
  end

endmodule
