// Pipelined restoring divider that resolves several quotient bits in each stage.
module vnf_divider #(
  parameter int NUMERATOR_WIDTH = 26,
  parameter int DENOMINATOR_WIDTH = 13,
  parameter int QUOTIENT_WIDTH = 12,
  parameter int BITS_PER_STAGE = 2,
  parameter int TAG_WIDTH = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic overflow,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Latency is ceil(QUOTIENT_WIDTH / BITS_PER_STAGE) + 1 cycles: the operand register, then one stage for every
  // BITS_PER_STAGE quotient bits. The first stage takes the bits left over and also checks for overflow.
  localparam int STAGES = (QUOTIENT_WIDTH + BITS_PER_STAGE - 1) / BITS_PER_STAGE;
  localparam int FIRST_BITS = QUOTIENT_WIDTH - (STAGES - 1) * BITS_PER_STAGE;
  localparam int EXTENDED_WIDTH = NUMERATOR_WIDTH > QUOTIENT_WIDTH + DENOMINATOR_WIDTH ?
                                  NUMERATOR_WIDTH : QUOTIENT_WIDTH + DENOMINATOR_WIDTH;
  localparam int UPPER_WIDTH = EXTENDED_WIDTH - QUOTIENT_WIDTH;

  // VALID PIPELINE
  logic [STAGES:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  // OPERAND REGISTER
  logic operand_clock;
  logic [NUMERATOR_WIDTH-1:0] numerator_operand;
  logic [DENOMINATOR_WIDTH-1:0] divisor_operand;
  logic [TAG_WIDTH-1:0] tag_operand;
  logic [EXTENDED_WIDTH-1:0] numerator_extended;
  logic [UPPER_WIDTH-1:0] upper_operand;
  logic [QUOTIENT_WIDTH-1:0] lower_operand;

  vnf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    numerator_operand <= numerator;
    divisor_operand <= denominator;
    tag_operand <= in_tag;
  end

  assign numerator_extended = EXTENDED_WIDTH'(numerator_operand);
  assign upper_operand = numerator_extended[EXTENDED_WIDTH-1:QUOTIENT_WIDTH];
  assign lower_operand = numerator_extended[QUOTIENT_WIDTH-1:0];

  // QUOTIENT STAGES
  // The bits register starts as the low numerator bits and takes the quotient digits in from the right, so the
  // last stage holds the whole quotient.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int STEPS = stage == 0 ? FIRST_BITS : BITS_PER_STAGE;
    localparam int PARTIAL_WIDTH = DENOMINATOR_WIDTH + STEPS;

    logic [DENOMINATOR_WIDTH-1:0] remainder_in;
    logic [QUOTIENT_WIDTH-1:0] bits_in;
    logic [DENOMINATOR_WIDTH-1:0] divisor_in;
    logic [TAG_WIDTH-1:0] tag_in;
    logic overflow_in;
    logic stage_clock;
    logic [PARTIAL_WIDTH-1:0] partial;
    logic [2**STEPS-1:1] fits;
    logic [STEPS-1:0] digit_chain [0:2**STEPS-1];
    logic [QUOTIENT_WIDTH-1:0] bits_q;
    logic [TAG_WIDTH-1:0] tag_q;
    logic overflow_q;

    // Overflow when the numerator reaches the divisor shifted by the quotient width, which includes a zero divisor.
    // The upper operand then need not fit in the remainder, and its truncation is harmless.
    if (stage == 0) begin : g_first
      assign overflow_in = upper_operand >= UPPER_WIDTH'(divisor_operand);
      assign remainder_in = upper_operand[DENOMINATOR_WIDTH-1:0];
      assign bits_in = lower_operand;
      assign divisor_in = divisor_operand;
      assign tag_in = tag_operand;
    end else begin : g_later
      assign overflow_in = g_stage[stage-1].overflow_q;
      assign remainder_in = DENOMINATOR_WIDTH'(g_stage[stage-1].g_remainder.remainder_q);
      assign bits_in = g_stage[stage-1].bits_q;
      assign divisor_in = g_stage[stage-1].g_remainder.divisor_q;
      assign tag_in = g_stage[stage-1].tag_q;
    end

    assign partial = {remainder_in, bits_in[QUOTIENT_WIDTH-1 -: STEPS]};

    vnf_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    // Largest multiple of the divisor that fits, from trial subtractions in parallel
    assign digit_chain[0] = '0;

    for (genvar multiple = 1; multiple < 2**STEPS; multiple++) begin : g_digit
      assign digit_chain[multiple] = fits[multiple] ? STEPS'(multiple) : digit_chain[multiple-1];
    end

    // An overflow forces every digit to one, so the quotient saturates.
    always_ff @(posedge stage_clock) begin
      bits_q <= QUOTIENT_WIDTH'({bits_in, digit_chain[2**STEPS-1] | {STEPS{overflow_in}}});
      overflow_q <= overflow_in;
      tag_q <= tag_in;
    end

    if (stage < STAGES - 1) begin : g_remainder
      // A numerator narrower than the quotient and divisor together leaves the top bits of the first remainder at
      // zero, since no remainder exceeds the partial numerator. Only the bits that can be set are registered.
      localparam int SPAN = stage == 0 ? NUMERATOR_WIDTH - QUOTIENT_WIDTH + FIRST_BITS : DENOMINATOR_WIDTH;
      localparam int HELD_WIDTH = SPAN < DENOMINATOR_WIDTH ? SPAN : DENOMINATOR_WIDTH;

      logic [PARTIAL_WIDTH:0] difference [1:2**STEPS-1];
      logic [DENOMINATOR_WIDTH-1:0] remainder_chain [0:2**STEPS-1];
      logic [HELD_WIDTH-1:0] remainder_q;
      logic [DENOMINATOR_WIDTH-1:0] divisor_q;

      assign remainder_chain[0] = partial[DENOMINATOR_WIDTH-1:0];

      for (genvar multiple = 1; multiple < 2**STEPS; multiple++) begin : g_multiple
        localparam logic [PARTIAL_WIDTH:0] FACTOR = multiple;

        assign difference[multiple] = {1'b0, partial} - FACTOR * (PARTIAL_WIDTH + 1)'(divisor_in);
        assign fits[multiple] = !difference[multiple][PARTIAL_WIDTH];
        assign remainder_chain[multiple] = fits[multiple] ? difference[multiple][DENOMINATOR_WIDTH-1:0] :
                                                            remainder_chain[multiple-1];
      end

      always_ff @(posedge stage_clock) begin
        remainder_q <= remainder_chain[2**STEPS-1][HELD_WIDTH-1:0];
        divisor_q <= divisor_in;
      end
    end else begin : g_last
      for (genvar multiple = 1; multiple < 2**STEPS; multiple++) begin : g_multiple
        localparam logic [PARTIAL_WIDTH:0] FACTOR = multiple;

        assign fits[multiple] = {1'b0, partial} >= FACTOR * (PARTIAL_WIDTH + 1)'(divisor_in);
      end
    end
  end

  // OUTPUTS
  assign out_valid = valid[STAGES];
  assign quotient = g_stage[STAGES-1].bits_q;
  assign overflow = g_stage[STAGES-1].overflow_q;
  assign out_tag = g_stage[STAGES-1].tag_q;

endmodule
