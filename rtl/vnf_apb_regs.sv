// APB register file, configuration shadow and banks, and the crossings between pclk and clk.
module vnf_apb_regs (
  // APB SIDE
  input  logic                  pclk,
  input  logic                  prst,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // PIXEL SIDE
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  frame_start,
  input  logic                  error_width,
  input  logic                  error_row,
  input  logic                  error_sof,
  input  logic                  busy,
  output logic                  active_bank,
  output logic [1:0][15:0][7:0] range_table,
  output logic [1:0][3:0]       range_shift
);

  // REGISTER MAP
  localparam logic [11:0] LAST_ADDRESS = 12'h01C;
  localparam logic [2:0]  WORD_ID      = 3'd0;
  localparam logic [2:0]  WORD_CONTROL = 3'd1;
  localparam logic [2:0]  WORD_COMMIT  = 3'd2;
  localparam logic [2:0]  WORD_STATUS  = 3'd3;
  localparam logic [31:0] ID_VALUE     = 32'h564E_4601;

  // DEFAULTS
  localparam logic [127:0] DEFAULT_TABLE = {  // entry 15 first
    8'd0,  8'd1,  8'd1,   8'd3,   8'd6,   8'd11,  8'd20,  8'd35,
    8'd55, 8'd83, 8'd117, 8'd155, 8'd192, 8'd225, 8'd247, 8'd255
  };
  localparam logic [3:0] DEFAULT_SHIFT = 4'd4;

  localparam int TAIL_WIDTH = $clog2(vnf_pkg::TAIL_CYCLES + 1);

  // APB-side state
  logic [1:0]       shadow_reset_delay;
  logic             shadow_rst;
  logic [3:0]       shadow_shift;
  logic [3:0][31:0] shadow_range;
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,                                  // acknowledge of an earlier request still high
    COMMIT_REQUEST,
    COMMIT_RELEASE
  } commit_state_t;
  commit_state_t    commit_state;
  logic             commit_req;
  logic             commit_pending;
  logic             clear_req;
  logic [2:0]       clear_mask;
  logic             clear_pending;
  logic [2:0]       error_held;
  logic [2:0]       error_shown;
  logic             configured_last;
  logic             config_lost;

  // APB decode
  logic [2:0]       word;
  logic             address_error;
  logic             shadow_word;
  logic             write_error;
  logic             access_error;
  logic [31:0]      read_data;
  logic [31:0]      status_value;
  logic             write_access;
  logic             control_write;
  logic [3:0]       range_write;
  logic             commit_write;
  logic             status_write;
  logic             clear_write;

  // Pixel-side state
  logic                  commit_ack;
  logic                  fresh;
  logic [TAIL_WIDTH-1:0] tail_count;
  logic                  copy;
  logic [1:0]            bank_idle;
  logic [1:0]            bank_load;
  logic                  configured;
  logic                  busy_level;
  logic [2:0]            error_flags;
  logic                  clear_ack;
  logic                  clear_now;
  logic [2:0]            clear_select;

  // Synchronized levels
  logic       commit_req_synced;
  logic       clear_req_synced;
  logic       commit_ack_synced;
  logic       clear_ack_synced;
  logic       configured_synced;
  logic       busy_synced;
  logic [2:0] error_synced;

  // APB RESETS

  // The shadow is reset two pclk cycles after the commit request falls. This covers the request's synchronizer on
  // the fast clk, so a copy started by a request that a pclk reset withdraws never reads a default or mixed shadow.
  always_ff @(posedge pclk) begin
    shadow_reset_delay <= {shadow_reset_delay[0], prst};
  end

  assign shadow_rst = shadow_reset_delay[1];

  // Held low until the shadow reset ends, so that a write in the first access after reset is kept
  assign pready = !(prst || shadow_reset_delay[0] || shadow_reset_delay[1]);

  // APB DECODE
  assign word = paddr[4:2];
  assign address_error = paddr > LAST_ADDRESS;
  assign shadow_word = word == WORD_CONTROL || paddr[4];

  assign write_error = word == WORD_ID
                    || shadow_word && commit_pending
                    || word == WORD_COMMIT && pwdata[0] && commit_pending
                    || word == WORD_STATUS && pwdata[2:0] != 3'b000 && clear_pending;
  assign access_error = address_error || pwrite && write_error;

  assign status_value = {22'd0, clear_pending, busy_synced, 4'd0, config_lost, error_shown};

  always_comb begin
    read_data = '0;
    if (!address_error) begin
      case (word)
        WORD_ID:      read_data = ID_VALUE;
        WORD_CONTROL: read_data[3:0] = shadow_shift;
        WORD_COMMIT:  read_data[0] = commit_pending;
        WORD_STATUS:  read_data = status_value;
        default:      read_data = shadow_range[paddr[3:2]];
      endcase
    end
  end

  // Read data and error response are captured in every cycle, so in the access phase both come from a flip-flop
  // loaded in the setup phase. The write strobes below use the same registered error.
  always_ff @(posedge pclk) begin
    prdata <= read_data;
    pslverr <= psel && access_error;
  end

  assign write_access = psel && penable && pwrite && pready && !pslverr;

  assign control_write = write_access && word == WORD_CONTROL;
  assign commit_write = write_access && word == WORD_COMMIT && pwdata[0];
  assign status_write = write_access && word == WORD_STATUS;
  assign clear_write = status_write && pwdata[2:0] != 3'b000;

  for (genvar k = 0; k < 4; k++) begin : g_range_write
    assign range_write[k] = write_access && paddr[4] && paddr[3:2] == 2'(k);
  end

  // SHADOW REGISTERS
  always_ff @(posedge pclk) begin
    if (shadow_rst) begin
      shadow_shift <= DEFAULT_SHIFT;
    end else if (control_write) begin
      shadow_shift <= pwdata[3:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_shadow_range
    logic        range_clk;
    logic [31:0] range_word;

    vnf_clock_gate u_clock_gate (
      .clk         (pclk),
      .enable      (range_write[k] || shadow_rst),
      .test_enable (scan_en),
      .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (shadow_rst) begin
        range_word <= DEFAULT_TABLE[32*k +: 32];
      end else begin
        range_word <= pwdata;
      end
    end

    assign shadow_range[k] = range_word;
  end

  // COMMIT REQUEST

  // A commit written while the acknowledge of a request withdrawn by a pclk reset is still high is accepted
  // (pending reads 1), and the new request is raised only once that acknowledge has fallen.
  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_state <= COMMIT_IDLE;
      commit_req <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_write) begin
            commit_state <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          if (!commit_ack_synced) begin
            commit_state <= COMMIT_REQUEST;
            commit_req <= 1'b1;
          end
        end
        COMMIT_REQUEST: begin
          if (commit_ack_synced) begin
            commit_state <= COMMIT_RELEASE;
            commit_req <= 1'b0;
          end
        end
        default: begin
          if (!commit_ack_synced) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  assign commit_pending = commit_state != COMMIT_IDLE;

  // STATUS CLEAR REQUEST
  always_ff @(posedge pclk) begin
    if (prst) begin
      clear_req <= 1'b0;
    end else if (clear_write) begin
      clear_req <= 1'b1;
    end else if (clear_ack_synced) begin
      clear_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_write) begin
      clear_mask <= pwdata[2:0];
    end
  end

  assign clear_pending = clear_req || clear_ack_synced;

  // Flags keep the value they had when the clear was written until the clear completes
  always_ff @(posedge pclk) begin
    if (!clear_pending) begin
      error_held <= error_synced;
    end
  end

  assign error_shown = clear_pending ? error_held : error_synced;

  // CONFIGURATION LOST
  always_ff @(posedge pclk) begin
    if (prst) begin
      configured_last <= 1'b0;
      config_lost <= 1'b0;
    end else begin
      configured_last <= configured_synced;
      if (configured_last && !configured_synced) begin
        config_lost <= 1'b1;
      end else if (status_write && pwdata[3]) begin
        config_lost <= 1'b0;
      end
    end
  end

  // SYNCHRONIZERS INTO PCLK
  vnf_sync u_commit_ack_sync (
    .clk (pclk),
    .d   (commit_ack),
    .q   (commit_ack_synced)
  );

  vnf_sync u_clear_ack_sync (
    .clk (pclk),
    .d   (clear_ack),
    .q   (clear_ack_synced)
  );

  vnf_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (pclk),
    .d   ({configured, busy_level, error_flags}),
    .q   ({configured_synced, busy_synced, error_synced})
  );

  // SYNCHRONIZERS INTO CLK
  vnf_sync u_commit_req_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_req_synced)
  );

  vnf_sync u_clear_req_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_req_synced)
  );

  // COMMIT COPY AND BANK SWAP

  // The shadow is read across the domain boundary without synchronizers because it is frozen from the request's
  // rise until the acknowledge has been seen. A copy waits out a cycle with a start of frame, so the stripe starting
  // then takes the bank committed before it, and the new copy stays fresh for a later stripe.
  assign copy = commit_req_synced && !commit_ack && tail_count == '0 && !frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
      configured <= 1'b0;
      active_bank <= 1'b0;
      fresh <= 1'b0;
      tail_count <= '0;
    end else begin
      if (copy) begin
        commit_ack <= 1'b1;
        configured <= 1'b1;
      end else if (!commit_req_synced) begin
        commit_ack <= 1'b0;
      end

      if (frame_start && fresh) begin
        active_bank <= !active_bank;
        fresh <= 1'b0;
        tail_count <= TAIL_WIDTH'(vnf_pkg::TAIL_CYCLES);
      end else begin
        if (copy) begin
          fresh <= 1'b1;
        end
        if (tail_count != '0) begin
          tail_count <= tail_count - 1'b1;
        end
      end
    end
  end

  // CONFIGURATION BANKS
  assign bank_idle = active_bank ? 2'b01 : 2'b10;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic             bank_clk;
    logic [15:0][7:0] bank_table;
    logic [3:0]       bank_shift;

    assign bank_load[b] = rst || copy && bank_idle[b];

    vnf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_load[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        bank_table <= DEFAULT_TABLE;
        bank_shift <= DEFAULT_SHIFT;
      end else begin
        bank_table <= shadow_range;
        bank_shift <= shadow_shift;
      end
    end

    assign range_table[b] = bank_table;
    assign range_shift[b] = bank_shift;
  end

  // ERROR FLAGS AND STATUS CLEAR
  assign clear_now = clear_req_synced && !clear_ack;
  assign clear_select = clear_now ? clear_mask : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 3'b000;
      clear_ack <= 1'b0;
    end else begin
      error_flags <= error_flags & ~clear_select | {error_sof, error_row, error_width};
      clear_ack <= clear_req_synced;
    end
  end

  // Registered so that the synchronizer samples a single flip-flop
  always_ff @(posedge clk) begin
    busy_level <= busy;
  end

endmodule
