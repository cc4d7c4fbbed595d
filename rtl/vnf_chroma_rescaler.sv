// Rescales chroma by the fused to visible luma ratio and streams the result out through a FIFO.
module vnf_chroma_rescaler #(
  parameter int DEPTH = 32                // output FIFO entries, a power of two
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [9:0] fused_luma,
  input  logic [9:0] visible_luma,
  input  logic [9:0] chroma,
  input  logic in_first,
  input  logic in_last,
  output logic [19:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  input  logic m_axis_tready,
  output logic credit_return
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // RATIO DIVIDER
  // The chroma offset travels as sign and magnitude, |C - 512| <= 512.
  logic chroma_negative;
  logic [9:0] chroma_magnitude;
  logic fused_zero;

  assign chroma_negative = ~chroma[9];
  assign chroma_magnitude = chroma[9] ? {1'b0, chroma[8:0]} : 10'(10'd512 - chroma);
  assign fused_zero = (fused_luma == 10'd0);

  logic ratio_valid;
  logic [10:0] ratio_quotient;
  logic ratio_overflow;
  logic ratio_first;
  logic ratio_last;
  logic ratio_fused_zero;
  logic ratio_negative;
  logic [9:0] ratio_magnitude;
  logic [9:0] ratio_fused;

  vnf_divider #(
    .NUMERATOR_WIDTH   (19),
    .DENOMINATOR_WIDTH (10),
    .QUOTIENT_WIDTH    (11),
    .BITS_PER_STAGE    (2),
    .TAG_WIDTH         (24)
  ) u_ratio_divider (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .numerator   ({fused_luma, 9'h000}),
    .denominator (visible_luma),
    .in_tag      ({in_first, in_last, fused_zero, chroma_negative, chroma_magnitude, fused_luma}),
    .out_valid   (ratio_valid),
    .quotient    (ratio_quotient),
    .overflow    (ratio_overflow),
    .out_tag     ({ratio_first, ratio_last, ratio_fused_zero, ratio_negative, ratio_magnitude, ratio_fused})
  );

  // RATIO TIMES CHROMA OFFSET
  // Overflow covers Yv = 0 and a ratio of 4 or more, both of which clip to 2047 unless Yf is 0 too.
  logic [10:0] ratio;

  always_comb begin
    if (ratio_overflow && ratio_fused_zero) begin
      ratio = 11'd512;
    end else if (ratio_overflow) begin
      ratio = 11'd2047;
    end else begin
      ratio = ratio_quotient;
    end
  end

  logic product_valid;
  logic product_clk;
  logic [14:0] product_high;
  logic [15:0] product_low;
  logic product_first;
  logic product_last;
  logic product_negative;
  logic [9:0] product_fused;

  vnf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (ratio_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Two partial products on the high five and low six bits of the ratio
  always_ff @(posedge product_clk) begin
    product_high <= 15'(ratio[10:6]) * 15'(ratio_magnitude);
    product_low <= 16'(ratio[5:0]) * 16'(ratio_magnitude);
    product_first <= ratio_first;
    product_last <= ratio_last;
    product_negative <= ratio_negative;
    product_fused <= ratio_fused;
  end

  // ROUNDING
  // Rounding half away from zero is done on the magnitude, before the sign is applied.
  logic rounded_valid;
  logic rounded_clk;
  logic [10:0] rounded;
  logic rounded_first;
  logic rounded_last;
  logic rounded_negative;
  logic [9:0] rounded_fused;

  vnf_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded <= 11'(((21'(product_high) << 6) + 21'(product_low) + 21'd256) >> 9);
    rounded_first <= product_first;
    rounded_last <= product_last;
    rounded_negative <= product_negative;
    rounded_fused <= product_fused;
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      product_valid <= ratio_valid;
      rounded_valid <= product_valid;
    end
  end

  // SATURATION
  logic rounded_large;
  logic [9:0] rescaled;

  assign rounded_large = (rounded >= 11'd512);

  always_comb begin
    if (rounded_negative) begin
      rescaled = rounded_large ? 10'd0 : 10'(11'd512 - rounded);
    end else begin
      rescaled = rounded_large ? 10'd1023 : 10'(11'd512 + rounded);
    end
  end

  // OUTPUT FIFO
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] fifo_count;
  logic [DEPTH-1:0][21:0] fifo_word;
  logic fifo_read;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [21:0] entry_data;

    vnf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rounded_valid && (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {rounded_last, rounded_first, rescaled, rounded_fused};
    end

    assign fifo_word[entry] = entry_data;
  end

  // The output register reloads when it is empty or its beat is taken, so m_axis_tready reaches only flip-flops.
  assign fifo_read = (fifo_count != '0) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (rounded_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (rounded_valid && !fifo_read) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (!rounded_valid && fifo_read) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // The sequencer sends a pixel only against a credit, so a write never finds the FIFO full.
  always_ff @(posedge clk) begin
    if (!rst && rounded_valid && !fifo_read) begin
      assert (fifo_count != (POINTER_WIDTH + 1)'(DEPTH));
    end
  end

  // OUTPUT STREAM
  logic output_clk;

  vnf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= fifo_word[read_pointer][19:0];
  end

  // The framing bits are reset with tvalid, so no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (fifo_read) begin
        m_axis_tuser <= fifo_word[read_pointer][20];
        m_axis_tlast <= fifo_word[read_pointer][21];
      end
      m_axis_tvalid <= fifo_read || (m_axis_tvalid && !m_axis_tready);
      credit_return <= m_axis_tvalid && m_axis_tready;
    end
  end

endmodule
