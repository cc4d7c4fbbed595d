// Input stream handshake, stripe framing checks, output credits and pixel events.
module vnf_input_sequencer #(
  parameter int SLOT = 3,
  parameter int CREDITS = 32             // output FIFO entries
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       s_axis_tvalid,
  input  logic       s_axis_tuser,
  input  logic       s_axis_tlast,
  output logic       s_axis_tready,
  output logic       accept,           // beat taken in this cycle
  input  logic       credit_return,
  output logic       event_valid,      // accepted good beat, one cycle after its acceptance
  output logic [7:0] event_column,
  output logic       event_emit,
  output logic       event_first,
  output logic       event_last,
  output logic       frame_start,
  output logic       error_width,
  output logic       error_row,
  output logic       error_sof,
  output logic       busy
);

  localparam int MIN_WIDTH = 9;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  typedef enum logic [1:0] {
    STREAM_IDLE,                       // no start of frame since reset
    STREAM_GOOD,
    STREAM_DISCARD
  } stream_state_t;

  stream_state_t           state;
  logic [1:0]              phase;
  logic                    ready;
  logic [7:0]              column;
  logic [3:0]              row;                   // saturates at 15
  logic                    width_known;
  logic [7:0]              last_column;
  logic [CREDIT_WIDTH-1:0] credits;

  // SLOT PHASE AND READY
  // The next beat needs a credit if its row and column put it in the output image. A start of frame in that
  // position needs none but still waits for one, because ready must not depend on the beat.
  logic next_emits;

  assign next_emits = state == STREAM_GOOD && row[3] && column >= 8'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'(SLOT - 1);
      ready <= 1'b0;
    end else begin
      phase <= (phase == 2'(SLOT - 1)) ? 2'd0 : phase + 2'd1;
      ready <= phase == 2'(SLOT - 1) && (credits != '0 || !next_emits);
    end
  end

  // Gated by the reset itself so that ready falls within two cycles of the reset pin
  assign s_axis_tready = ready && !rst;
  assign accept = s_axis_tvalid && s_axis_tready;

  // BEAT CHECKS
  logic       in_stripe;
  logic [7:0] beat_column;
  logic [3:0] beat_row;
  logic       beat_width_known;
  logic       width_fault;
  logic       row_fault;
  logic       good;
  logic       emit;
  logic       sof_fault;

  assign in_stripe = s_axis_tuser || state == STREAM_GOOD;
  assign beat_column = s_axis_tuser ? 8'd0 : column;
  assign beat_row = s_axis_tuser ? 4'd0 : row;
  assign beat_width_known = !s_axis_tuser && width_known;

  assign width_fault = !beat_width_known
                    && (s_axis_tlast ? beat_column < 8'(MIN_WIDTH - 1) : beat_column == 8'd255);
  assign row_fault = beat_width_known && (s_axis_tlast != (beat_column == last_column));
  assign good = in_stripe && !width_fault && !row_fault;
  assign emit = good && beat_row[3] && beat_column >= 8'd8;
  assign sof_fault = s_axis_tuser && state == STREAM_GOOD && column != 8'd0;

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STREAM_IDLE;
      column <= '0;
      row <= '0;
      width_known <= 1'b0;
    end else if (accept && in_stripe) begin
      if (good) begin
        state <= STREAM_GOOD;
      end else begin
        state <= STREAM_DISCARD;
      end
      if (good && s_axis_tlast) begin
        column <= '0;
        row <= (beat_row == 4'd15) ? beat_row : beat_row + 4'd1;
        width_known <= 1'b1;
      end else if (good) begin
        column <= beat_column + 8'd1;
        row <= beat_row;
        width_known <= beat_width_known;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_column <= '0;
    end else if (accept && good && s_axis_tlast && !beat_width_known) begin
      last_column <= beat_column;
    end
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else if (accept && emit && !credit_return) begin
      credits <= credits - 1'b1;
    end else if (credit_return && !(accept && emit)) begin
      credits <= credits + 1'b1;
    end
  end

  assign busy = credits != CREDIT_WIDTH'(CREDITS);

  // EVENTS AND PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      frame_start <= 1'b0;
      error_width <= 1'b0;
      error_row <= 1'b0;
      error_sof <= 1'b0;
    end else begin
      event_valid <= accept && good;
      frame_start <= accept && s_axis_tuser;
      error_width <= accept && in_stripe && width_fault;
      error_row <= accept && in_stripe && row_fault;
      error_sof <= accept && sof_fault;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && good) begin
      event_column <= beat_column;
      event_emit <= emit;
      event_first <= emit && beat_row == 4'd8 && beat_column == 8'd8;
      event_last <= emit && s_axis_tlast;
    end
  end

endmodule
