`timescale 1ns/1ps

module narooma_vnf_tb;

  // LIMITS
  localparam int MAX_INPUT = 1 << 18;
  localparam int MAX_EXPECTED = 1 << 18;
  localparam int MAX_STRIPES = 2048;
  localparam int MAX_CONFIGS = 256;
  localparam int SLOT = 3;                      // 6 / LANES cycles with LANES = 2
  localparam int FIFO_DEPTH = 32;
  localparam int PCLK_PERIOD_PS = 10000;
  localparam int EDGE_MARGIN_PS = 40;           // asynchronous pin changes keep this distance from rising edges
  localparam int TAIL_CYCLES = 100;
  localparam int COMMIT_LIMIT = 7;              // pclk cycles from the write, a tail end or the rst_n release

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] RANGE0_ADDRESS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h564E4601;
  localparam logic [31:0] DEFAULT_CONTROL = 32'h0000_0004;
  localparam logic [31:0] DEFAULT_RANGE [4] = '{32'hC0E1F7FF, 32'h3753759B, 32'h060B1423, 32'h00010103};
  localparam logic [31:0] STATUS_BUSY = 32'h100;
  localparam logic [31:0] STATUS_CLEAR_PENDING = 32'h200;
  localparam logic [31:0] STATUS_CONFIG_LOST = 32'h8;

  // PORTS
  logic        clk = 0;
  logic        rst_n;
  logic [29:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [19:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        pclk = 0;
  logic        presetn;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  narooma_vnf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real clk_period_ns;
  int clk_period_ps;
  int clk_high_ps;
  int clk_start_ps;
  int pclk_start_ps;
  bit setup_done = 0;
  real watchdog_ns;
  bit failed = 0;

  // VECTORS
  logic [31:0] input_words [MAX_INPUT + 1];
  logic [31:0] expected_words [MAX_EXPECTED + 1];
  logic [31:0] stripe_words [5 * MAX_STRIPES + 1];
  logic [31:0] config_words [5 * MAX_CONFIGS + 1];
  logic [31:0] error_words [MAX_STRIPES + 1];
  logic [31:0] probe_zeros [5 * MAX_STRIPES + 1];
  logic [31:0] probe_ones [5 * MAX_STRIPES + 1];
  int input_count;
  int expected_count;
  int stripe_count;
  int config_count;
  int stripe_in_start [MAX_STRIPES];
  int stripe_in_count [MAX_STRIPES];
  int stripe_expected_start [MAX_STRIPES];
  int stripe_expected_count [MAX_STRIPES];
  int stripe_config [MAX_STRIPES];
  int stripe_width [MAX_STRIPES];
  bit stripe_regular [MAX_STRIPES];
  int stripe_alternate [MAX_STRIPES];           // stripe whose expected output is also accepted, or -1
  longint accept_cycle [MAX_INPUT];

  // INPUT FEED
  typedef struct {
    int kind;                                   // 0 beats of a stripe, 1 random beats
    int stripe;
    int first;
    int count;
    int gate;                                   // gate that must be open, or -1
  } feed_t;

  feed_t feed [$];
  localparam int MAX_GATES = 1 << 14;
  bit gate_open [MAX_GATES];
  int gate_count;
  int stripe_starts [MAX_STRIPES];              // accepted first beats of each stripe
  int last_accepted_index;
  bit feed_abort;
  int offered_index;
  int offered_stripe;
  bit driver_idle;
  int bubble_percent;
  longint gate_wait_cycles;

  // OUTPUT READY
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALL} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_percent;

  // SCOREBOARD
  typedef struct {
    int start;
    int count;
    int alternate;                              // expected start of the accepted alternative, or -1
    int stripe;
  } segment_t;

  segment_t segments [$];
  int segment_offset;
  bit match_main;
  bit match_alternate;
  int alternate_outcome [MAX_STRIPES];          // 1 main, 2 alternative, 3 both
  longint outputs_checked;
  bit scoreboard_on;

  // MONITOR STATE
  longint cycle;
  bit checking;
  bit input_taken;
  bit output_taken;
  int rst_edges;
  int rst_release_edges;
  bit reset_event;
  bit hold_pending;
  logic [21:0] hold_beat;
  int alive_stripe;
  int outstanding;
  int outstanding_peak;
  bit credit_check;
  bit gap_check;
  bit gap_broken;
  longint last_accept;
  longint first_accept_after_reset;
  longint pixel_release_cycle;
  bit measure;
  longint measured_beats;
  longint measured_first;
  longint measured_last;
  longint latency_worst;
  longint last_progress;

  // APB STATE
  bit apb_done;
  logic [31:0] apb_rdata_sample;
  bit apb_error_sample;
  int presetn_low_edges;
  int presetn_high_edges;
  bit apb_active;
  real apb_free_time;
  real apb_setup_time;
  real apb_access_time;
  real presetn_rise_time;
  bit apb_lenient;

  // COMMIT BOOKKEEPING
  int pending_polls;
  bit pixel_reset_seen;
  bit apb_reset_seen;
  bit commit_timed;                             // an accepted commit whose pending has not yet read 0
  real commit_write_time;
  real tail_end_time;                           // end of the latest tail, for commits written later
  real commit_tail_end_time;                    // end of the latest tail that can hold back the timed commit
  bit fresh_known;                              // a commit has been copied since the last bank swap
  bit fresh_possible;                           // a commit may have been copied since the last bank swap
  real rst_n_rise_time;
  real setup_end_time;
  int commits_timed;
  int commit_cycles_worst;
  int pending_cycles_after_write;               // latest read of pending 1, counted from the write alone

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // REPORTING
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    $finish;
  endtask

  function automatic string beat_text(input logic [21:0] beat);
    return $sformatf("tuser %0d tlast %0d chroma %03h luma %03h", beat[21], beat[20], beat[19:10], beat[9:0]);
  endfunction

  // CLOCKS
  initial begin
    clk = 0;
    wait (setup_done);
    #(real'(clk_start_ps) / 1000.0);
    forever begin
      clk = 1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 0;
      #(real'(clk_period_ps - clk_high_ps) / 1000.0);
    end
  end

  initial begin
    pclk = 0;
    wait (setup_done);
    #(real'(pclk_start_ps) / 1000.0);
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  // Asynchronous pin changes are moved off the rising edges of both clocks, since a zero-delay race
  // there says nothing about the design.
  function automatic bit near_edge(input longint time_ps);
    longint clk_phase;
    longint pclk_phase;
    clk_phase = (time_ps - clk_start_ps) % clk_period_ps;
    pclk_phase = (time_ps - pclk_start_ps) % PCLK_PERIOD_PS;
    if (clk_phase < 0) clk_phase += clk_period_ps;
    if (pclk_phase < 0) pclk_phase += PCLK_PERIOD_PS;
    return clk_phase < EDGE_MARGIN_PS || clk_phase > clk_period_ps - EDGE_MARGIN_PS
        || pclk_phase < EDGE_MARGIN_PS || pclk_phase > PCLK_PERIOD_PS - EDGE_MARGIN_PS;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(longint'($realtime * 1000.0 + 0.5))) #0.017;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // WATCHDOG
  initial begin
    wait (setup_done);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog time-out after %0.0f ns", watchdog_ns));
    end
  end

  // INPUT DRIVER
  // Beats change on the falling edge and stay until accepted. A gated command waits, with valid low,
  // until the scenario opens its gate. An abort drops the command in progress at a reset.
  initial begin
    feed_t current;
    int remaining;
    int position;
    logic [31:0] word;
    remaining = 0;
    position = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    wait (setup_done);
    forever begin
      @(negedge clk);
      if (feed_abort) begin
        feed.delete();
        remaining = 0;
        s_axis_tvalid = 0;
        feed_abort = 0;
      end
      if (s_axis_tvalid && !input_taken) continue;
      s_axis_tvalid = 0;
      offered_index = -1;
      offered_stripe = -1;
      if (remaining == 0) begin
        if (feed.size() == 0) begin
          driver_idle = 1;
          continue;
        end
        if (feed[0].gate >= 0 && !gate_open[feed[0].gate]) begin
          driver_idle = 0;
          gate_wait_cycles++;
          continue;
        end
        current = feed.pop_front();
        remaining = current.count;
        position = 0;
      end
      driver_idle = 0;
      if (bubble_percent != 0 && chance(bubble_percent)) continue;
      if (current.kind == 0) begin
        word = input_words[1 + current.first + position];
        offered_index = current.first + position;
        offered_stripe = current.stripe;
      end else begin
        word = random_next();
        word[31] = chance(5);
        word[30] = chance(10);
      end
      s_axis_tvalid = 1;
      s_axis_tuser = word[31];
      s_axis_tlast = word[30];
      s_axis_tdata = word[29:0];
      position++;
      remaining--;
    end
  end

  // OUTPUT READY DRIVER
  initial begin
    int window;
    m_axis_tready = 0;
    window = 0;
    wait (setup_done);
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_ALWAYS: m_axis_tready = 1;
        READY_STALL: m_axis_tready = 0;
        default: begin
          if (window == 0) begin
            case (random_next() % 6)
              0: ready_percent = 100;
              1: ready_percent = 90;
              2: ready_percent = 60;
              3: ready_percent = 30;
              4: ready_percent = 5;
              default: ready_percent = 0;
            endcase
            window = ready_percent == 0 ? 20 + random_next() % 80 : 100 + random_next() % 400;
          end
          window--;
          m_axis_tready = chance(ready_percent);
        end
      endcase
    end
  end

  // PIXEL MONITOR
  always @(negedge rst_n) reset_event = 1;

  function automatic int reset_delay();
    return test_mode ? 0 : 2;
  endfunction

  always @(posedge clk) begin
    logic [21:0] beat;
    logic [21:0] wanted;
    logic [21:0] other;
    int stripe;
    int position;
    int row;
    int column;
    int width;
    longint latency;

    cycle++;
    input_taken = s_axis_tvalid && s_axis_tready;
    output_taken = m_axis_tvalid && m_axis_tready;
    if (input_taken || output_taken || !rst_n || ready_mode == READY_STALL) last_progress = cycle;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (!rst_n) begin
      rst_edges++;
      rst_release_edges = 0;
    end else begin
      rst_edges = 0;
      if (rst_release_edges < 1000) rst_release_edges++;
    end

    // reset behaviour: closed from two edges after the fall until the two-stage synchronizer releases, and
    // from the first edge after the fall in test mode, where the pin drives the reset directly
    if (checking && ((!rst_n && rst_edges > reset_delay()) || (rst_n && rst_release_edges <= reset_delay()))) begin
      if (s_axis_tready) fail("s_axis_tready high during the clk-domain reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high during the clk-domain reset");
    end

    // output hold while not ready
    if (checking && scoreboard_on && rst_n && !reset_event && hold_pending) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid dropped while a beat waited for m_axis_tready");
      else if (beat != hold_beat) fail($sformatf("output beat changed while waiting for m_axis_tready: was %s, now %s",
                                                 beat_text(hold_beat), beat_text(beat)));
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    hold_beat = beat;
    reset_event = 0;

    // A start of frame swaps the banks, and starts a tail, only when a commit has been copied since the last
    // swap. If that copy may be the timed commit's own, the tail holds back only later commits.
    if (input_taken && s_axis_tuser) begin
      if (fresh_known || fresh_possible) tail_end_time = $realtime + TAIL_CYCLES * real'(clk_period_ps) / 1000.0;
      if (fresh_known && commit_timed) commit_tail_end_time = tail_end_time;
      fresh_known = 0;
      fresh_possible = commit_timed;
    end

    // accepted input beats
    if (input_taken && scoreboard_on) begin
      if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
      if (offered_index >= 0) accept_cycle[offered_index] = cycle;
      last_accepted_index = offered_index;
      stripe = offered_stripe;
      if (stripe >= 0 && offered_index == stripe_in_start[stripe]) begin
        stripe_starts[stripe]++;
        alive_stripe = stripe;
        if (stripe_expected_count[stripe] != 0) begin
          segments.push_back('{stripe_expected_start[stripe], stripe_expected_count[stripe],
                               stripe_alternate[stripe] >= 0 ? stripe_expected_start[stripe_alternate[stripe]] : -1,
                               stripe});
        end
      end
      if (stripe >= 0 && stripe == alive_stripe && stripe_regular[stripe]) begin
        position = offered_index - stripe_in_start[stripe];
        width = stripe_width[stripe];
        if (position / width >= 8 && position % width >= 8) outstanding++;
      end
      if (gap_check && last_accept >= 0 && !gap_broken && cycle - last_accept != SLOT) begin
        fail($sformatf("input beats accepted %0d cycles apart while offered at full rate (slot %0d)",
                       cycle - last_accept, SLOT));
      end
      last_accept = cycle;
      gap_broken = 0;
      if (measure) begin
        if (measured_beats == 0) measured_first = cycle;
        measured_last = cycle;
        measured_beats++;
      end
    end else if (!s_axis_tvalid || !rst_n) begin
      gap_broken = 1;
    end

    // scoreboard
    if (output_taken && scoreboard_on && checking) begin
      if (segments.size() == 0) begin
        fail($sformatf("unexpected output beat after %0d checked beats: %s", outputs_checked, beat_text(beat)));
      end else begin
        wanted = expected_words[1 + segments[0].start + segment_offset][21:0];
        stripe = segments[0].stripe;
        if (segments[0].alternate < 0) begin
          if (beat != wanted) begin
            fail($sformatf("output mismatch at beat %0d of stripe %0d (expected.hex entry %0d): expected %s, got %s",
                           segment_offset, stripe, segments[0].start + segment_offset, beat_text(wanted), beat_text(beat)));
          end
        end else begin
          other = expected_words[1 + segments[0].alternate + segment_offset][21:0];
          match_main &= beat == wanted;
          match_alternate &= beat == other;
          if (!match_main && !match_alternate) begin
            fail($sformatf("output mismatch at beat %0d of stripe %0d: matches neither configuration (expected %s or %s), got %s",
                           segment_offset, stripe, beat_text(wanted), beat_text(other), beat_text(beat)));
          end
        end
        if (measure && stripe_regular[stripe]) begin
          width = stripe_width[stripe];
          row = segment_offset / (width - 8);
          column = segment_offset % (width - 8);
          position = stripe_in_start[stripe] + (row + 4) * width + column + 4;
          latency = cycle - accept_cycle[position] - 4 * width * SLOT;
          if (latency > latency_worst) latency_worst = latency;
        end
        if (stripe_regular[stripe]) outstanding--;
        outputs_checked++;
        segment_offset++;
        if (segment_offset == segments[0].count) begin
          if (segments[0].alternate >= 0) alternate_outcome[stripe] = {match_alternate, match_main};
          void'(segments.pop_front());
          segment_offset = 0;
          match_main = 1;
          match_alternate = 1;
        end
      end
    end

    // credits
    if (outstanding > outstanding_peak) outstanding_peak = outstanding;
    if (credit_check && outstanding > FIFO_DEPTH) begin
      fail($sformatf("%0d accepted beats owe an output beat, more than the %0d-entry output FIFO", outstanding, FIFO_DEPTH));
    end
  end

  // APB MONITOR
  always @(posedge pclk) begin
    apb_done = apb_psel && apb_penable && apb_pready;
    apb_rdata_sample = apb_prdata;
    apb_error_sample = apb_pslverr;
    if (apb_done) apb_access_time = $realtime;
    if (!presetn) begin
      presetn_low_edges++;
      presetn_high_edges = 0;
    end else begin
      if (presetn_high_edges < 1000) presetn_high_edges++;
      presetn_low_edges = 0;
    end
    if (checking && ((!presetn && presetn_low_edges > reset_delay()) || (presetn && presetn_high_edges <= 2)) && apb_pready) begin
      fail("apb_pready high during the pclk-domain reset");
    end
    if (checking && !apb_lenient && presetn && presetn_high_edges > 6 && apb_psel && apb_penable && !apb_pready) begin
      fail("apb_pready low in an access phase outside reset");
    end

    // commit duration
    if (apb_psel && !apb_penable) setup_end_time = $realtime;
    if (apb_done && apb_paddr == COMMIT_ADDRESS && presetn) begin
      if (apb_pwrite && apb_pwdata[0] && !apb_pslverr && pixel_reset_seen && apb_reset_seen) begin
        commit_timed = 1;
        commit_write_time = $realtime;
        commit_tail_end_time = tail_end_time;
        pending_cycles_after_write = 0;
        if (fresh_possible) fresh_known = 1;
        fresh_possible = 1;
      end else if (!apb_pwrite && commit_timed) begin
        check_commit_time(apb_prdata[0]);
      end
    end
  end

  always @(negedge rst_n) pixel_reset_seen = 1;
  always @(posedge rst_n) rst_n_rise_time = $realtime;
  always @(negedge presetn) begin
    apb_reset_seen = 1;
    commit_timed = 0;
  end

  // The limit counts from the latest of the write's last edge, the end of a tail and the release of rst_n.
  // An edge at that time does not count, since the event may fall either side of it.
  function automatic int cycles_after_reference(input real edge_time);
    real reference;
    reference = commit_write_time;
    if (commit_tail_end_time > reference) reference = commit_tail_end_time;
    if (rst_n_rise_time > reference) reference = rst_n_rise_time;
    if (edge_time <= reference + 0.001) return 0;
    return int'($floor((edge_time - reference - 0.001) / 10.0)) + 1;
  endfunction

  // A read returns pending as it stood at the edge that starts its setup phase
  task automatic check_commit_time(input logic pending);
    int cycles;
    cycles = rst_n ? cycles_after_reference(setup_end_time - 10.0) : 0;
    if (pending && cycles >= COMMIT_LIMIT) begin
      fail($sformatf("COMMIT.pending reads 1 in a read starting %0d pclk cycles after the commit write, tail end or rst_n release; it must fall within %0d",
                     cycles, COMMIT_LIMIT));
    end
    if (pending && setup_end_time - 10.0 > commit_write_time + 0.001) begin
      pending_cycles_after_write = int'($floor((setup_end_time - 10.0 - commit_write_time - 0.001) / 10.0)) + 1;
    end
    if (!pending) begin
      commit_timed = 0;
      fresh_known = 1;
      commits_timed++;
      if (cycles > commit_cycles_worst) commit_cycles_worst = cycles;
    end
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    if (apb_active) fail("two APB accesses overlap in the bench");
    apb_active = 1;
    if ($realtime != apb_free_time) @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_setup_time = $realtime;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_done) break;
      waits++;
      if (waits > 200) begin
        if (!apb_lenient) fail($sformatf("APB access to %03h got no apb_pready in 200 cycles", address));
        break;
      end
    end
    read_data = apb_rdata_sample;
    error = apb_error_sample;
    apb_psel = 0;
    apb_penable = 0;
    apb_free_time = $realtime;
    apb_active = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    apb_access(1, address, data, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("APB write of %08h to %03h: apb_pslverr %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 32'h0, data, error);
    if (error) fail($sformatf("APB read of %03h: unexpected apb_pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF,
                           input bit expect_error = 0);
    logic [31:0] data;
    bit error;
    apb_access(0, address, 32'h0, data, error);
    if (error != expect_error) begin
      fail($sformatf("APB read of %03h: apb_pslverr %0d, expected %0d", address, error, expect_error));
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("APB read of %03h: got %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  // CONFIGURATIONS
  function automatic logic [31:0] config_word(input int index, input int word);
    return config_words[1 + 5 * index + word];
  endfunction

  function automatic bit same_config(input int first, input int second);
    if (config_word(first, 0) != config_word(second, 0)) return 0;
    for (int i = 1; i < 5; i++) begin
      if (config_word(first, i) != config_word(second, i)) return 0;
    end
    return 1;
  endfunction

  function automatic bit default_config(input int index);
    if (config_word(index, 0) != DEFAULT_CONTROL) return 0;
    for (int i = 0; i < 4; i++) begin
      if (config_word(index, i + 1) != DEFAULT_RANGE[i]) return 0;
    end
    return 1;
  endfunction

  task automatic write_shadow(input int index);
    apb_write(CONTROL_ADDRESS, config_word(index, 0));
    for (int i = 0; i < 4; i++) apb_write(RANGE0_ADDRESS + 12'(4 * i), config_word(index, i + 1));
  endtask

  task automatic check_shadow(input int index);
    apb_check(CONTROL_ADDRESS, config_word(index, 0) & 32'hF);
    for (int i = 0; i < 4; i++) apb_check(RANGE0_ADDRESS + 12'(4 * i), config_word(index, i + 1));
  endtask

  task automatic check_default_registers();
    apb_check(CONTROL_ADDRESS, DEFAULT_CONTROL);
    for (int i = 0; i < 4; i++) apb_check(RANGE0_ADDRESS + 12'(4 * i), DEFAULT_RANGE[i]);
    apb_check(COMMIT_ADDRESS, 32'h0);
  endtask

  // A poll is held back by one cycle when that makes its setup phase start exactly at the handshake limit
  task automatic align_poll();
    if ($realtime != apb_free_time) begin
      @(negedge pclk);
      apb_free_time = $realtime;
    end
    if (commit_timed && rst_n && cycles_after_reference($realtime - 5.0) == COMMIT_LIMIT - 1) begin
      @(negedge pclk);
      apb_free_time = $realtime;
    end
  endtask

  task automatic wait_pending_clear(input int limit = 200);
    logic [31:0] data;
    pending_polls = 0;
    forever begin
      align_poll();
      apb_read(COMMIT_ADDRESS, data);
      if (data[31:1] != 0) fail($sformatf("COMMIT reads %08h, unused bits set", data));
      if (!data[0]) break;
      pending_polls++;
      if (pending_polls > limit) fail($sformatf("COMMIT.pending still 1 after %0d reads", limit));
    end
  endtask

  // A write to a shadow register and a second commit are refused for the two accesses after the commit;
  // the handshake cannot finish sooner through two-stage synchronizers in each direction.
  task automatic commit(input bit probe = 0, input int probe_register = 0);
    apb_write(COMMIT_ADDRESS, 32'h1);
    if (probe) begin
      apb_write(probe_register == 0 ? CONTROL_ADDRESS : RANGE0_ADDRESS + 12'(4 * (probe_register - 1)), random_next(), 1);
      apb_write(COMMIT_ADDRESS, 32'h1, 1);
    end
    wait_pending_clear();
  endtask

  task automatic commit_config(input int index);
    write_shadow(index);
    commit();
  endtask

  // STATUS
  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input int limit, input string what);
    logic [31:0] data;
    for (int i = 0; i <= limit; i++) begin
      apb_read(STATUS_ADDRESS, data);
      if ((data & mask) == (expected & mask)) return;
    end
    fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, data, expected, mask));
  endtask

  // Clear some error flags and follow the clear through clear_pending. A second clear is refused in the
  // next access, and every read that shows the clear pending must show the old flags.
  task automatic clear_flags(input logic [2:0] flags, input logic [2:0] mask);
    logic [31:0] data;
    int reads;
    apb_write(STATUS_ADDRESS, {29'd0, mask});
    apb_write(STATUS_ADDRESS, {29'd0, mask | 3'b001}, 1);
    reads = 0;
    forever begin
      apb_read(STATUS_ADDRESS, data);
      if (!data[9]) break;
      if (data[2:0] != flags) fail($sformatf("error flags read %03b while their clear is pending, expected the old values %03b", data[2:0], flags));
      reads++;
      if (reads > 100) fail("STATUS.clear_pending still 1 after 100 reads");
    end
    if (reads == 0) fail("STATUS.clear_pending already 0 two accesses after a clear");
    if (data[2:0] != (flags & ~mask)) fail($sformatf("error flags read %03b after clearing %03b of %03b", data[2:0], mask, flags));
  endtask

  // RESETS
  task automatic release_pixel_reset();
    rst_n = 1;
    segments.delete();
    segment_offset = 0;
    match_main = 1;
    match_alternate = 1;
    outstanding = 0;
    alive_stripe = -1;
    first_accept_after_reset = -1;
    pixel_release_cycle = cycle;
    scoreboard_on = 1;
    last_accept = -1;
  endtask

  // Assert the selected resets together now; each is released after its own length.
  task automatic pulse_resets(input bit pixel, input bit apb, input int clk_cycles, input int pclk_cycles_pixel,
                              input int pclk_cycles_apb);
    real pixel_length;
    real apb_length;
    clear_of_edges();
    pixel_length = clk_cycles * real'(clk_period_ps) / 1000.0;
    if (pclk_cycles_pixel * 10.0 > pixel_length) pixel_length = pclk_cycles_pixel * 10.0;
    apb_length = pclk_cycles_apb * 10.0;
    if (pixel) rst_n = 0;
    if (apb) presetn = 0;
    checking = 1;
    fork
      if (pixel) begin
        #(pixel_length);
        clear_of_edges();
        release_pixel_reset();
      end
      if (apb) begin
        #(apb_length);
        clear_of_edges();
        presetn = 1;
        presetn_rise_time = $realtime;
      end
    join
  endtask

  // Power-on reset of both domains, longer than the minimum so that config_lost reads 0 after it.
  task automatic initial_reset();
    #0.2;
    rst_n = 0;
    presetn = 0;
    checking = 1;
    wait_clk(64);
    clear_of_edges();
    release_pixel_reset();
    wait_pclk(6);
    clear_of_edges();
    presetn = 1;
    wait_pclk(4);
    wait_clk(8);
  endtask

  // STREAMING
  task automatic push_stripe(input int stripe, input int gate = -1);
    feed.push_back('{0, stripe, stripe_in_start[stripe], stripe_in_count[stripe], gate});
  endtask

  task automatic push_random(input int count);
    feed.push_back('{1, -1, 0, count, -1});
  endtask

  function automatic int new_gate();
    gate_open[gate_count] = 0;
    gate_count++;
    return gate_count - 1;
  endfunction

  // No input accepted and no output for this long means the design or the bench is stuck.
  localparam int STUCK_CYCLES = 20_000;

  task automatic wait_started(input int stripe, input int previous);
    while (stripe_starts[stripe] <= previous) begin
      @(negedge clk);
      if (cycle - last_progress > STUCK_CYCLES) fail($sformatf("time-out waiting for stripe %0d to start", stripe));
    end
  endtask

  task automatic wait_accepted(input int stripe, input int previous, input int beats);
    wait_started(stripe, previous);
    while (last_accepted_index < stripe_in_start[stripe] + beats
           || last_accepted_index >= stripe_in_start[stripe] + stripe_in_count[stripe]) begin
      @(negedge clk);
      if (cycle - last_progress > STUCK_CYCLES) fail($sformatf("time-out waiting for beat %0d of stripe %0d", beats, stripe));
    end
  endtask

  // Wait for every fed beat and every expected output beat, then watch for stray outputs.
  task automatic drain(input int quiet_cycles = 200);
    @(negedge clk);
    while (feed.size() != 0 || !driver_idle || segments.size() != 0) begin
      @(negedge clk);
      if (cycle - last_progress > STUCK_CYCLES) begin
        fail($sformatf("time-out waiting for output: %0d stripes still expected, next is beat %0d of stripe %0d",
                       segments.size(), segment_offset, segments.size() != 0 ? segments[0].stripe : -1));
      end
    end
    wait_clk(quiet_cycles);
  endtask

  // Stream the stripes of stream_order back to back. Where the configuration changes, the next one is
  // committed while the previous stripe streams, and the next stripe's first beat waits until
  // COMMIT.pending has fallen. The first stripe's configuration must be active already. The hook runs
  // once the stripe at position hook_position has started, ahead of the next commit.
  int stream_order [$];
  int hook_position;
  int hook_kind;

  task automatic stream_stripes(input bit probe = 0, input bit force_commits = 0);
    int count;
    int stripe;
    int previous;
    int probe_register;
    bit needs [$];
    int gate [$];
    int base [$];
    count = stream_order.size();
    probe_register = 0;
    for (int i = 0; i < count; i++) begin
      stripe = stream_order[i];
      previous = i > 0 ? stream_order[i - 1] : stripe;
      needs.push_back(i > 0 && (force_commits || i - 1 == hook_position || !same_config(stripe_config[stripe], stripe_config[previous])));
      gate.push_back(needs[i] ? new_gate() : -1);
      base.push_back(stripe_starts[stripe]);
      for (int j = 0; j < i; j++) if (stream_order[j] == stripe) base[i]++;
      push_stripe(stripe, gate[i]);
    end
    for (int i = 1; i <= count; i++) begin
      if (i - 1 == hook_position) begin
        wait_started(stream_order[i - 1], base[i - 1]);
        run_hook(stream_order[i - 1]);
      end
      if (i == count || !needs[i]) continue;
      stripe = stream_order[i];
      if (i - 1 != hook_position) begin
        write_shadow(stripe_config[stripe]);
        wait_started(stream_order[i - 1], base[i - 1]);
      end else begin
        write_shadow(stripe_config[stripe]);
      end
      commit(probe, probe_register);
      if (probe) begin
        check_shadow(stripe_config[stripe]);
        probe_register = (probe_register + 1) % 5;
      end
      gate_open[gate[i]] = 1;
    end
  endtask

  task automatic order_all();
    stream_order.delete();
    for (int s = 0; s < stripe_count; s++) stream_order.push_back(s);
  endtask

  // HOOKS
  task automatic run_hook(input int stripe);
    case (hook_kind)
      1: apb_reset_in_traffic();
      2: stall_in_traffic(stripe);
      default: ;
    endcase
  endtask

  // pclk-domain reset alone while a stripe streams. One access waits through a reset, one starts in the
  // first cycle after the next reset, and every register returns to its default.
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    bit error;
    wait_clk(30);
    fork
      pulse_resets(0, 1, 0, 0, 4);
      begin
        wait_pclk(2);
        apb_access(0, ID_ADDRESS, 32'h0, data, error);
        if (error || data != ID_VALUE) fail($sformatf("ID read across the pclk-domain reset: %08h, apb_pslverr %0d", data, error));
        if (apb_access_time < presetn_rise_time) fail("an APB access completed during the pclk-domain reset");
      end
    join
    check_default_registers();
    apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);

    // release just ahead of a falling edge, so the setup phase is sampled by the first rising edge after it
    @(posedge pclk);
    #4.0;
    presetn = 0;
    repeat (4) @(posedge pclk);
    #4.5;
    presetn = 1;
    presetn_rise_time = $realtime;
    apb_access(0, CONTROL_ADDRESS, 32'h0, data, error);
    if (error || data != DEFAULT_CONTROL) fail($sformatf("CONTROL read in the first cycle after the pclk-domain reset: %08h, apb_pslverr %0d", data, error));
    if (apb_setup_time - presetn_rise_time > 5.0) fail("bench: the access after the pclk-domain reset started late");
    apb_write(CONTROL_ADDRESS, 32'h9);
    apb_check(CONTROL_ADDRESS, 32'h9);
    apb_write(CONTROL_ADDRESS, DEFAULT_CONTROL);
    check_default_registers();
    apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);
  endtask

  // Hold m_axis_tready low until every credit is used, and check busy.
  task automatic stall_in_traffic(input int stripe);
    logic [31:0] data;
    ready_mode_t previous;
    wait_accepted(stripe, stripe_starts[stripe] - 1, 8 * stripe_width[stripe] + 8);
    previous = ready_mode;
    ready_mode = READY_STALL;
    outstanding_peak = 0;
    wait_clk(1000);
    if (outstanding_peak != FIFO_DEPTH) begin
      fail($sformatf("with m_axis_tready low the input stalled at %0d beats owing output, the FIFO holds %0d", outstanding_peak, FIFO_DEPTH));
    end
    apb_read(STATUS_ADDRESS, data);
    if (!data[8]) fail("STATUS.busy reads 0 while the output is stalled with beats owing output");
    ready_mode = previous;
  endtask

  // VECTOR LOADING
  // Word 0 of a five-word table may count entries or words, so the words in the file decide.
  function automatic int table_entries(input string path, input int count);
    int words;
    for (int i = 0; i <= 5 * MAX_STRIPES; i++) begin
      probe_zeros[i] = '0;
      probe_ones[i] = '1;
    end
    $readmemh(path, probe_zeros);
    $readmemh(path, probe_ones);
    words = 0;
    while (words < 5 * MAX_STRIPES && probe_zeros[words + 1] == probe_ones[words + 1]) words++;
    if (words == 5 * count) return count;
    if (words == count && count % 5 == 0) return count / 5;
    failed = 1;
    $display("BENCH FAIL %s: word 0 is %0d but the file holds %0d words", path, count, words);
    $finish;
    return 0;
  endfunction

  task automatic load_case(input string name, input bit errors = 0);
    string folder;
    int width;
    int height;
    bit regular;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    $readmemh({folder, "stripes.hex"}, stripe_words);
    $readmemh({folder, "config.hex"}, config_words);
    if (errors) $readmemh({folder, "errors.hex"}, error_words);
    input_count = input_words[0];
    expected_count = expected_words[0];
    stripe_count = table_entries({folder, "stripes.hex"}, stripe_words[0]);
    config_count = table_entries({folder, "config.hex"}, config_words[0]);
    if (input_count > MAX_INPUT || expected_count > MAX_EXPECTED || stripe_count > MAX_STRIPES || config_count > MAX_CONFIGS) begin
      fail($sformatf("case %s exceeds the bench's arrays: %0d input, %0d expected, %0d stripes, %0d configurations",
                     name, input_count, expected_count, stripe_count, config_count));
    end
    for (int s = 0; s < stripe_count; s++) begin
      stripe_in_start[s] = stripe_words[1 + 5 * s];
      stripe_in_count[s] = stripe_words[2 + 5 * s];
      stripe_expected_start[s] = stripe_words[3 + 5 * s];
      stripe_expected_count[s] = stripe_words[4 + 5 * s];
      stripe_config[s] = stripe_words[5 + 5 * s];
      stripe_alternate[s] = -1;
      if (stripe_in_start[s] + stripe_in_count[s] > input_count || stripe_expected_start[s] + stripe_expected_count[s] > expected_count
          || stripe_config[s] >= config_count || stripe_in_count[s] <= 0) begin
        fail($sformatf("case %s: stripe %0d does not fit its files", name, s));
      end

      // width and shape
      width = 0;
      for (int i = 0; i < stripe_in_count[s] && width == 0; i++) begin
        if (input_words[1 + stripe_in_start[s] + i][30]) width = i + 1;
      end
      regular = width >= 9 && width <= 256 && stripe_in_count[s] % width == 0 && input_words[1 + stripe_in_start[s]][31];
      if (regular) begin
        height = stripe_in_count[s] / width;
        for (int i = 0; i < stripe_in_count[s]; i++) begin
          if (input_words[1 + stripe_in_start[s] + i][30] != (i % width == width - 1)) regular = 0;
          if (i != 0 && input_words[1 + stripe_in_start[s] + i][31]) regular = 0;
        end
        if (stripe_expected_count[s] != (height >= 9 ? (height - 8) * (width - 8) : 0)) regular = 0;
      end
      stripe_width[s] = width;
      stripe_regular[s] = regular;
    end
    for (int i = 0; i < input_count; i++) accept_cycle[i] = 0;
    $display("case %s: %0d stripes, %0d input beats, %0d output beats, %0d configurations",
             name, stripe_count, input_count, expected_count, config_count);
    watchdog_ns = 100_000.0 + 10.0 * input_count * SLOT * clk_period_ps / 1000.0;
  endtask

  // Two stripes with the same input and different configurations, for outcomes that may go either way.
  function automatic int find_twin(input int stripe);
    bit same;
    for (int t = 0; t < stripe_count; t++) begin
      if (t == stripe || stripe_in_count[t] != stripe_in_count[stripe] || same_config(stripe_config[t], stripe_config[stripe])) continue;
      if (stripe_expected_count[t] != stripe_expected_count[stripe] || stripe_expected_count[t] == 0) continue;
      same = 1;
      for (int i = 0; i < stripe_in_count[t] && same; i++) begin
        if (input_words[1 + stripe_in_start[t] + i] != input_words[1 + stripe_in_start[stripe] + i]) same = 0;
      end
      if (same) return t;
    end
    return -1;
  endfunction

  // The smallest (or largest) regular stripe with output whose configuration differs from the two given
  // ones (-1 for none), optionally also from the defaults.
  function automatic int choose_stripe(input bit largest, input int avoid_first = -1, input int avoid_second = -1,
                                       input bit not_default = 0);
    int best;
    best = -1;
    for (int s = 0; s < stripe_count; s++) begin
      if (!stripe_regular[s] || stripe_expected_count[s] == 0) continue;
      if (avoid_first >= 0 && same_config(stripe_config[s], avoid_first)) continue;
      if (avoid_second >= 0 && same_config(stripe_config[s], avoid_second)) continue;
      if (not_default && default_config(stripe_config[s])) continue;
      if (best < 0 || (largest ? stripe_in_count[s] > stripe_in_count[best] : stripe_in_count[s] < stripe_in_count[best])) best = s;
    end
    return best;
  endfunction

  // FINISH
  task automatic finish_run();
    drain();
    wait_pclk(8);
    apb_check(STATUS_ADDRESS, 32'h0, 32'h30F);
    if (failed) $finish;
    if (gate_wait_cycles != 0) $display("the input waited %0d cycles in all for commits", gate_wait_cycles);
    $display("%0d commits timed, pending read 0 at most %0d pclk cycles after the write, tail end or rst_n release (limit %0d)",
             commits_timed, commit_cycles_worst, COMMIT_LIMIT);
    $display("FIGURE cycles %0d", cycle);
    $display("%0d output beats checked", outputs_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUN: WORKLOAD AND OTHER FULL-RATE CASES
  task automatic run_full_rate(input string name, input bit figures);
    real seconds;
    load_case(name);
    initial_reset();
    apb_check(ID_ADDRESS, ID_VALUE);
    commit_config(stripe_config[0]);
    ready_mode = READY_ALWAYS;
    gap_check = 1;
    credit_check = 1;
    measure = figures;
    gate_wait_cycles = 0;
    order_all();
    stream_stripes();
    drain();
    if (figures) begin
      seconds = real'(measured_last - measured_first) * clk_period_ps * 1.0e-12;
      $display("FIGURE mpixel_per_s %0.3f", real'(measured_beats) / seconds / 1.0e6);
      $display("FIGURE latency_over_rows_cycles %0d", latency_worst);
      $display("FIGURE stream_start_ns %0.3f", cycle_time(measured_first));
      $display("FIGURE stream_end_ns %0.3f", cycle_time(measured_last));
    end
    finish_run();
  endtask

  function automatic real cycle_time(input longint edge_number);
    return real'(clk_start_ps + (edge_number - 1) * clk_period_ps) / 1000.0;
  endfunction

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    int stall;
    load_case("random");
    initial_reset();
    commit_config(stripe_config[0]);
    ready_mode = READY_RANDOM;
    bubble_percent = 20 + random_next() % 30;
    credit_check = 1;

    // output stall in the longest regular stripe
    stall = -1;
    for (int s = 0; s < stripe_count; s++) begin
      if (stripe_regular[s] && stripe_expected_count[s] > 2 * FIFO_DEPTH && (stall < 0 || stripe_in_count[s] > stripe_in_count[stall])) stall = s;
    end
    if (stall < 0) $display("note: no stripe has enough output for the stall check");
    hook_position = stall;
    hook_kind = 2;
    order_all();
    stream_stripes();
    finish_run();
  endtask

  // RUN: MALFORMED
  task automatic run_malformed();
    logic [2:0] flags;
    logic [2:0] lowest;
    load_case("malformed", 1);
    if (error_words[0] != stripe_count) fail("errors.hex does not have one entry for each stripe");
    initial_reset();
    commit_config(stripe_config[0]);
    ready_mode = READY_ALWAYS;
    flags = 0;
    for (int s = 0; s < stripe_count; s++) begin
      if (s > 0 && !same_config(stripe_config[s], stripe_config[s - 1])) commit_config(stripe_config[s]);
      push_stripe(s);
      drain(60);
      wait_pclk(6);
      flags |= error_words[1 + s][2:0];
      apb_check(STATUS_ADDRESS, {29'd0, flags}, 32'h307);

      // flags gather until two are set, then the lowest is cleared alone; every fourth stripe clears all
      lowest = flags & -flags;
      if (flags != lowest) begin
        clear_flags(flags, lowest);
        flags &= ~lowest;
      end else if (flags != 0 && s % 4 == 3) begin
        clear_flags(flags, flags);
        flags = 0;
      end
      apb_write(STATUS_ADDRESS, 32'h0);
      apb_check(STATUS_ADDRESS, {29'd0, flags}, 32'h307);
    end
    if (flags != 0) clear_flags(flags, 3'b111);
    finish_run();
  endtask

  // RUN: COMMIT
  task automatic run_commit();
    int twin;
    int first;
    logic [11:0] unmapped [7];
    int gate;
    int previous_count;
    int committed_count;
    real commit_time;
    real sof_time;
    load_case("commits");
    initial_reset();

    // identity, defaults and address decoding
    apb_check(ID_ADDRESS, ID_VALUE);
    check_default_registers();
    apb_check(STATUS_ADDRESS, 32'h0);
    apb_write(ID_ADDRESS, 32'h1234_5678, 1);
    apb_check(ID_ADDRESS, ID_VALUE);
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0, 32'hFFFF_FFFF, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    check_default_registers();

    // unused bits read 0 and ignore writes
    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFF7);
    apb_check(CONTROL_ADDRESS, 32'h7);
    apb_write(COMMIT_ADDRESS, 32'hFFFF_FFFE);
    apb_check(COMMIT_ADDRESS, 32'h0);
    apb_write(STATUS_ADDRESS, 32'hFFFF_FCF0);
    apb_check(STATUS_ADDRESS, 32'h0);
    for (int i = 0; i < 4; i++) begin
      apb_write(RANGE0_ADDRESS + 12'(4 * i), 32'h5A5A_0F0F ^ (32'h0101_0101 << i));
      apb_check(RANGE0_ADDRESS + 12'(4 * i), 32'h5A5A_0F0F ^ (32'h0101_0101 << i));
    end

    // commit with no traffic, with refused writes while pending
    write_shadow(stripe_config[0]);
    commit(1, 1);
    $display("commit with no traffic: COMMIT.pending read 1 in %0d polls", pending_polls);
    check_shadow(stripe_config[0]);

    // stripes back to back, each commit right after a bank swap; the last stripe comes twice, since a
    // start of frame without a new commit must not swap the banks
    ready_mode = READY_ALWAYS;
    credit_check = 1;
    order_all();
    stream_order.push_back(stripe_count - 1);
    stream_stripes(1);
    drain();

    // A commit still pending when the start of frame is accepted applies to that stripe or the next. The
    // start of frame is offered from 0 to 40 ns after the commit's access phase begins, in 24 steps that
    // are no multiple of either clock period. One accepted before the commit's access completes must keep
    // the previous configuration.
    first = -1;
    twin = -1;
    for (int s = 0; s < stripe_count && twin < 0; s++) begin
      if (stripe_regular[s]) begin
        twin = find_twin(s);
        first = s;
      end
    end
    if (twin < 0) fail("bench: the commits case needs two stripes with the same input and different configurations");
    previous_count = 0;
    committed_count = 0;
    for (int point = 0; point < 24; point++) begin
      commit_config(stripe_config[first]);
      write_shadow(stripe_config[twin]);
      stripe_alternate[first] = twin;
      alternate_outcome[first] = 0;
      gate = new_gate();
      push_stripe(first, gate);
      fork
        begin
          apb_write(COMMIT_ADDRESS, 32'h1);
          commit_time = apb_access_time;
        end
        begin
          wait (apb_psel && apb_penable);
          #(1.73 * point);
          gate_open[gate] = 1;
        end
      join
      wait_pending_clear();
      push_stripe(twin);
      drain(20);
      sof_time = cycle_time(accept_cycle[stripe_in_start[first]]);
      if (alternate_outcome[first] == 3) fail($sformatf("bench: stripes %0d and %0d give the same output", first, twin));
      if (alternate_outcome[first] == 2 && sof_time < commit_time) begin
        fail($sformatf("stripe %0d took the committed configuration, but its start of frame was accepted at %0.3f ns, before the commit completed at %0.3f ns",
                       first, sof_time, commit_time));
      end

      // a stripe that took the commit was not held back by its own tail, so the write alone sets the limit
      if (alternate_outcome[first] == 2 && pending_cycles_after_write >= COMMIT_LIMIT) begin
        fail($sformatf("COMMIT.pending reads 1 in a read starting %0d pclk cycles after a commit that was copied before the start of frame; it must fall within %0d",
                       pending_cycles_after_write, COMMIT_LIMIT));
      end
      if (alternate_outcome[first] == 1) previous_count++;
      if (alternate_outcome[first] == 2) committed_count++;
    end
    stripe_alternate[first] = -1;
    $display("commit pending at a start of frame: stripe %0d took the previous configuration %0d times, the committed one %0d times",
             first, previous_count, committed_count);
    finish_run();
  endtask

  // RUN: CLK-DOMAIN RESET
  task automatic run_reset_clk();
    int first;
    int second;
    int next;
    int plain;
    int base;
    load_case("commits");
    initial_reset();
    first = choose_stripe(0, -1, -1, 1);
    second = choose_stripe(1, stripe_config[first]);
    next = choose_stripe(0, stripe_config[second], -1, 1);
    if (first < 0 || second < 0 || next < 0) fail("bench: the commits case needs two configurations other than the defaults");
    plain = -1;
    for (int s = 0; s < stripe_count; s++) if (stripe_regular[s] && default_config(stripe_config[s])) plain = s;
    ready_mode = READY_ALWAYS;
    credit_check = 1;

    // one stripe, then the next one interrupted half way
    commit_config(stripe_config[first]);
    stream_order = '{first, second};
    base = stripe_starts[second];
    stream_stripes();
    wait_accepted(second, base, stripe_in_count[second] / 2);
    if (outputs_checked == 0) fail("bench: no output before the clk-domain reset");
    pulse_resets(1, 0, 48, 4, 0);

    // the rest of the stripe is offered from the first cycle after the reset and discarded
    wait_clk(16);
    if (first_accept_after_reset < 0 || first_accept_after_reset - pixel_release_cycle > 16) begin
      fail("no input beat accepted within 16 cycles after the clk-domain reset");
    end
    wait_status(STATUS_CONFIG_LOST, 32'h30F, 20, "config_lost after the clk-domain reset");
    apb_write(STATUS_ADDRESS, STATUS_CONFIG_LOST);
    apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);
    drain();
    apb_check(STATUS_ADDRESS, 32'h0, 32'h307);

    // both banks hold the defaults until the next commit
    if (plain >= 0) begin
      push_stripe(plain);
      drain();
    end else begin
      $display("note: no stripe of the commits case has the default configuration, so the banks' defaults are not checked");
    end

    // recommit and stream
    commit_config(stripe_config[next]);
    stream_order = '{next, second};
    stream_stripes();
    finish_run();
  endtask

  // RUN: PCLK-DOMAIN RESET
  task automatic run_reset_apb();
    int narrow;
    int wide;
    load_case("commits");
    initial_reset();
    narrow = choose_stripe(0, -1, -1, 1);
    wide = choose_stripe(1, stripe_config[narrow]);
    if (narrow < 0 || wide < 0) fail("bench: the commits case needs two configurations, one of them not the defaults");
    commit_config(stripe_config[narrow]);
    ready_mode = READY_ALWAYS;
    credit_check = 1;
    hook_position = 1;
    hook_kind = 1;
    stream_order = '{narrow, wide, narrow};
    stream_stripes();
    finish_run();
  endtask

  // RUN: BOTH RESETS FROM A RANDOM STATE
  task automatic random_apb_traffic(input int accesses);
    logic [31:0] data;
    bit error;
    apb_lenient = 1;
    repeat (accesses) begin
      apb_access(random_next() % 3 != 0, 12'((random_next() % 12) * 4), random_next(), data, error);
    end
    apb_lenient = 0;
  endtask

  task automatic run_reset_both();
    int narrow;
    int wide;
    load_case("commits");
    narrow = choose_stripe(0, -1, -1, 1);
    wide = choose_stripe(1, stripe_config[narrow]);
    if (narrow < 0 || wide < 0) fail("bench: the commits case needs two configurations, one of them not the defaults");
    rst_n = 1;
    presetn = 1;
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_RANDOM;
      if (round == 0) begin
        push_random(300 + random_next() % 300);
        random_apb_traffic(12);
      end else begin
        push_stripe(round == 1 ? wide : narrow);
        wait_clk(100 + random_next() % 300);
        random_apb_traffic(4);
      end
      #(real'(random_next() % 10000) / 1000.0);
      feed_abort = 1;
      pulse_resets(1, 1, 48, 4, 4);
      wait (driver_idle && !feed_abort);

      // config_lost may go either way when both domains reset together
      wait_pclk(4);
      apb_check(STATUS_ADDRESS, 32'h0, 32'h307);
      apb_write(STATUS_ADDRESS, STATUS_CONFIG_LOST);
      check_default_registers();
      apb_check(STATUS_ADDRESS, 32'h0, 32'h30F);

      // traffic after the resets
      commit_config(stripe_config[round == 1 ? wide : narrow]);
      ready_mode = round == 1 ? READY_RANDOM : READY_ALWAYS;
      credit_check = 1;
      stream_order = round == 1 ? '{wide, narrow} : '{narrow, wide};
      stream_stripes();
      drain();
      credit_check = 0;
    end
    credit_check = 1;
    finish_run();
  endtask

  // RUN: RESETS DURING COMMIT HANDSHAKES
  task automatic run_reset_handshake();
    int stripe;
    int other;
    real offset;
    int points;
    int older;
    int active;
    int committed;
    int follow;
    int gate;
    int base;
    int twin;
    int previous_count;
    int committed_count;
    longint target;
    load_case("commits");
    initial_reset();
    ready_mode = READY_ALWAYS;
    credit_check = 1;

    // the commit in flight carries another configuration than the recommit, so that the recommit shows
    stripe = choose_stripe(0, -1, -1, 1);
    if (stripe < 0) fail("bench: the commits case needs a configuration other than the defaults");
    other = stripe_config[stripe];
    for (int c = 0; c < config_count; c++) if (!default_config(c) && !same_config(c, stripe_config[stripe])) other = c;
    commit_config(stripe_config[stripe]);
    push_stripe(stripe);
    drain(20);

    // clk-domain reset swept over a commit handshake, from 4 ns before the commit's access phase to 99 ns
    // after it; the step is no multiple of either clock period, so the points fall in every phase
    points = 64;
    for (int point = 0; point < points; point++) begin
      offset = -4.0 + point * 1.63;
      write_shadow(other);
      fork
        apb_write(COMMIT_ADDRESS, 32'h1);
        begin
          wait (apb_psel && apb_paddr == COMMIT_ADDRESS);
          #(15.0 + offset);
          pulse_resets(1, 0, 48, 4, 0);
        end
      join
      wait_pending_clear();
      wait_status(STATUS_CONFIG_LOST, STATUS_CONFIG_LOST, 20, $sformatf("config_lost after a clk-domain reset %0.1f ns into a commit", offset));
      apb_write(STATUS_ADDRESS, STATUS_CONFIG_LOST);
      apb_check(STATUS_ADDRESS, 32'h0, STATUS_CONFIG_LOST);
      commit_config(stripe_config[stripe]);
      push_stripe(stripe);
      drain(20);
    end

    // pclk-domain reset while a commit waits for the tail of the stripe before the swap. A retired bank serves
    // its tail for 100 cycles, so a reset 3 ns after the commit drops the request before the copy and the
    // next stripe keeps the active configuration; a reset 110 cycles after the swap comes after the copy and
    // before pending can fall, and the next stripe takes the committed one. Neither may see the defaults.
    active = choose_stripe(0, -1, -1, 1);
    committed = choose_stripe(0, stripe_config[active], -1, 1);
    older = choose_stripe(0, stripe_config[active], stripe_config[committed]);
    if (committed < 0) fail("bench: the commits case needs two configurations other than the defaults");
    if (older < 0) older = committed;
    for (int late = 0; late < 2; late++) begin
      follow = late ? committed : active;
      commit_config(stripe_config[older]);
      stream_order = '{older, active};
      base = stripe_starts[active];
      stream_stripes();
      gate = new_gate();
      push_stripe(follow, gate);
      write_shadow(stripe_config[committed]);
      wait_started(active, base);
      apb_write(COMMIT_ADDRESS, 32'h1);
      if (late) begin
        while (cycle < accept_cycle[stripe_in_start[active]] + 110) @(negedge clk);
      end else begin
        #3.0;
      end
      pulse_resets(0, 1, 0, 0, 4);
      wait_pclk(4);
      check_default_registers();
      apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);
      gate_open[gate] = 1;
      drain(20);
    end

    // The same pclk-domain reset swept across the end of the tail wait, from 64 clk cycles before it to
    // 28 after it in steps of 4. The reset clears the commit request within three pclk cycles, and the
    // request's synchronizer adds two clk cycles, so the first point drops the commit and the last comes
    // after the copy. Every other point may go either way, but the next stripe never sees the defaults or
    // a mix of the two configurations.
    twin = find_twin(active);
    if (twin < 0 || default_config(stripe_config[twin])) fail($sformatf("bench: the commits case needs a twin of stripe %0d with another configuration, not the defaults", active));
    previous_count = 0;
    committed_count = 0;
    for (int point = 0; point < 24; point++) begin
      commit_config(stripe_config[older]);
      stream_order = '{older, active};
      base = stripe_starts[active];
      stream_stripes();
      gate = new_gate();
      push_stripe(active, gate);
      write_shadow(stripe_config[twin]);
      wait_started(active, base);
      stripe_alternate[active] = twin;
      alternate_outcome[active] = 0;
      apb_write(COMMIT_ADDRESS, 32'h1);
      target = accept_cycle[stripe_in_start[active]] + 100 - 64 + 4 * point;
      if (cycle >= target) fail("bench: the commit after the bank swap completed too late for the reset sweep");
      while (cycle < target) @(negedge clk);
      pulse_resets(0, 1, 0, 0, 4);
      wait_pclk(4);
      check_default_registers();
      apb_check(STATUS_ADDRESS, 32'h0, 32'h20F);
      gate_open[gate] = 1;
      drain(20);
      stripe_alternate[active] = -1;
      if (alternate_outcome[active] == 3) fail($sformatf("bench: stripes %0d and %0d give the same output", active, twin));
      if (point == 0 && alternate_outcome[active] != 1) fail("the commit survived a pclk-domain reset 64 cycles before the end of the tail wait");
      if (point == 23 && alternate_outcome[active] != 2) fail("the commit was lost to a pclk-domain reset 28 cycles after the end of the tail wait");
      if (alternate_outcome[active] == 1) previous_count++;
      if (alternate_outcome[active] == 2) committed_count++;
    end
    $display("pclk-domain reset across the tail wait: the next stripe kept the active configuration %0d times, took the committed one %0d times",
             previous_count, committed_count);
    finish_run();
  endtask

  // RUN: TEST MODE
  // test_mode stays high and scan_en low throughout. Each reset then comes straight from its pin, and the
  // monitors expect the ports closed from the first edge after the pin falls.
  task automatic run_test_mode();
    int stripe;
    int other;
    int plain;
    int base;
    load_case("commits");
    test_mode = 1;
    initial_reset();
    stripe = choose_stripe(0, -1, -1, 1);
    other = choose_stripe(0, stripe_config[stripe], -1, 1);
    plain = -1;
    for (int s = 0; s < stripe_count; s++) if (stripe_regular[s] && default_config(stripe_config[s])) plain = s;
    if (stripe < 0 || other < 0 || plain < 0) fail("bench: the commits case needs the defaults and two other configurations");
    ready_mode = READY_ALWAYS;
    credit_check = 1;

    // traffic
    apb_check(ID_ADDRESS, ID_VALUE);
    commit_config(stripe_config[stripe]);
    push_stripe(stripe);
    drain();

    // clk-domain reset half way through a stripe, at three phases of both clocks
    for (int pulse = 0; pulse < 3; pulse++) begin
      commit_config(stripe_config[other]);
      base = stripe_starts[other];
      push_stripe(other);
      wait_accepted(other, base, stripe_in_count[other] / 2);
      #(3.61 * pulse);
      pulse_resets(1, 0, 48, 4, 0);
      wait_clk(16);
      if (first_accept_after_reset < 0 || first_accept_after_reset - pixel_release_cycle > 16) begin
        fail("no input beat accepted within 16 cycles after the clk-domain reset in test mode");
      end
      wait_status(STATUS_CONFIG_LOST, 32'h30F, 20, "config_lost after the clk-domain reset in test mode");
      apb_write(STATUS_ADDRESS, STATUS_CONFIG_LOST);
      drain();
      apb_check(STATUS_ADDRESS, 32'h0, 32'h30F);

      // both banks hold the defaults
      push_stripe(plain);
      drain();
    end

    // pclk-domain reset while a stripe streams, with an access in the first cycle after it
    commit_config(stripe_config[stripe]);
    hook_position = 1;
    hook_kind = 1;
    stream_order = '{stripe, other, stripe};
    stream_stripes();
    drain();
    hook_position = -1;
    hook_kind = 0;

    // both resets together in mid-stripe
    base = stripe_starts[other];
    push_stripe(other);
    wait_accepted(other, base, stripe_in_count[other] / 3);
    feed_abort = 1;
    pulse_resets(1, 1, 48, 4, 4);
    wait (driver_idle && !feed_abort);
    wait_pclk(4);
    apb_write(STATUS_ADDRESS, STATUS_CONFIG_LOST);
    check_default_registers();
    apb_check(STATUS_ADDRESS, 32'h0, 32'h30F);

    // traffic again
    commit_config(stripe_config[other]);
    stream_order = '{other, stripe, plain};
    stream_stripes();
    finish_run();
  endtask

  // MAIN
  initial begin
    failed = 0;
    cycle = 0;
    checking = 0;
    scoreboard_on = 0;
    setup_done = 0;
    rst_n = 1;
    presetn = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    bubble_percent = 0;
    driver_idle = 1;
    offered_index = -1;
    offered_stripe = -1;
    input_taken = 0;
    output_taken = 0;
    rst_edges = 0;
    rst_release_edges = 1000;
    reset_event = 0;
    hold_pending = 0;
    hold_beat = '0;
    alive_stripe = -1;
    outstanding = 0;
    outstanding_peak = 0;
    credit_check = 0;
    gap_check = 0;
    gap_broken = 1;
    last_accept = -1;
    first_accept_after_reset = -1;
    pixel_release_cycle = 0;
    measure = 0;
    measured_beats = 0;
    measured_first = 0;
    measured_last = 0;
    latency_worst = 0;
    last_progress = 0;
    segment_offset = 0;
    match_main = 1;
    match_alternate = 1;
    outputs_checked = 0;
    apb_done = 0;
    apb_active = 0;
    apb_free_time = -1.0;
    apb_lenient = 0;
    presetn_low_edges = 0;
    presetn_high_edges = 1000;
    hook_position = -1;
    hook_kind = 0;
    gate_count = 0;
    feed_abort = 0;
    last_accepted_index = -1;
    presetn_rise_time = 0.0;
    gate_wait_cycles = 0;
    pixel_reset_seen = 0;
    apb_reset_seen = 0;
    commit_timed = 0;
    commit_write_time = 0.0;
    tail_end_time = 0.0;
    commit_tail_end_time = 0.0;
    fresh_known = 0;
    fresh_possible = 0;
    rst_n_rise_time = 0.0;
    setup_end_time = 0.0;
    commits_timed = 0;
    commit_cycles_worst = 0;
    pending_cycles_after_write = 0;
    for (int s = 0; s < MAX_STRIPES; s++) begin
      gate_open[s] = 0;
      stripe_starts[s] = 0;
      alternate_outcome[s] = 0;
    end
    watchdog_ns = 1.0e6;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    clk_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_start_ps = 1000;
    pclk_start_ps = 3000 + int'(random_next() % 7000);
    setup_done = 1;

    case (test_name)
      "workload": run_full_rate("workload", 1);
      "backpressure": run_backpressure();
      "malformed": run_malformed();
      "commit": run_commit();
      "reset_clk": run_reset_clk();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_handshake": run_reset_handshake();
      "content": run_full_rate("content", 0);
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
