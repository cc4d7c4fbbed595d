// Blends the visible and NIR detail layers by their 3x3 variances.
module vnf_fusion #(
  parameter int TAG_WIDTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load,
  input  logic [2:0][12:0] load_visible_detail,
  input  logic [2:0][12:0] load_nir_detail,
  input  logic [11:0] load_visible_base,
  input  logic [TAG_WIDTH-1:0] load_tag,
  output logic out_valid,
  output logic [9:0] fused_luma,
  output logic [9:0] visible_luma,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Side data carried with each event: tag, Bv + Dv, Dn - Dv
  localparam int SIDE_WIDTH = TAG_WIDTH + 28;

  // STAGE VALID BITS
  logic column_valid;
  logic partial_valid;
  logic sum_valid;
  logic square_valid;
  logic window_valid;
  logic variance_valid;
  logic blend_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
      square_valid <= 1'b0;
      window_valid <= 1'b0;
      variance_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      column_valid <= load;
      partial_valid <= column_valid;
      sum_valid <= partial_valid;
      square_valid <= sum_valid;
      window_valid <= square_valid;
      variance_valid <= window_valid;
      product_valid <= blend_valid;
      out_valid <= product_valid;
    end
  end

  // CLOCK GATES
  logic column_clk;
  logic partial_clk;
  logic sum_clk;
  logic square_clk;
  logic window_clk;
  logic variance_clk;
  logic product_clk;
  logic out_clk;

  vnf_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  vnf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  vnf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  vnf_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  vnf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  vnf_clock_gate u_variance_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (variance_clk)
  );

  vnf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (blend_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  vnf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // WINDOW CENTRE AND SIDE DATA
  logic [11:0] column_base;
  logic signed [12:0] column_visible_centre;
  logic signed [12:0] column_nir_centre;
  logic [TAG_WIDTH-1:0] column_tag;
  logic [11:0] centre_base;
  logic signed [12:0] centre_visible;
  logic signed [12:0] centre_nir;

  // The centre registers take the previous column as the new one shifts in.
  always_ff @(posedge column_clk) begin
    column_base <= load_visible_base;
    column_visible_centre <= load_visible_detail[1];
    column_nir_centre <= load_nir_detail[1];
    column_tag <= load_tag;
    centre_base <= column_base;
    centre_visible <= column_visible_centre;
    centre_nir <= column_nir_centre;
  end

  logic signed [13:0] partial_base_sum;
  logic signed [13:0] partial_difference;
  logic [TAG_WIDTH-1:0] partial_tag;

  always_ff @(posedge partial_clk) begin
    partial_base_sum <= 14'(centre_base) + 14'(centre_visible);
    partial_difference <= 14'(centre_nir) - 14'(centre_visible);
    partial_tag <= column_tag;
  end

  logic [SIDE_WIDTH-1:0] sum_side;
  logic [SIDE_WIDTH-1:0] square_side;
  logic [SIDE_WIDTH-1:0] window_side;
  logic [SIDE_WIDTH-1:0] variance_side;

  always_ff @(posedge sum_clk) begin
    sum_side <= {partial_tag, partial_base_sum, partial_difference};
  end

  always_ff @(posedge square_clk) begin
    square_side <= sum_side;
  end

  always_ff @(posedge window_clk) begin
    window_side <= square_side;
  end

  always_ff @(posedge variance_clk) begin
    variance_side <= window_side;
  end

  // VARIANCE PER CHANNEL
  // Index 0 is the visible detail, 1 the NIR detail.
  logic [1:0][30:0] variance;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [2:0][12:0] load_detail;

    assign load_detail = (channel == 0) ? load_visible_detail : load_nir_detail;

    // Newest column
    logic signed [12:0] column_detail [3];

    always_ff @(posedge column_clk) begin
      for (int row = 0; row < 3; row++) begin
        column_detail[row] <= load_detail[row];
      end
    end

    // Squares split as d = 64 high + low, so d^2 = 4096 high^2 + 128 high low + low^2
    logic signed [6:0] detail_high [3];
    logic signed [6:0] detail_low [3];
    logic [12:0] square_high [3];
    logic [11:0] square_low [3];
    logic signed [12:0] square_cross [3];
    logic signed [14:0] column_sum [3];

    for (genvar row = 0; row < 3; row++) begin : g_row
      assign detail_high[row] = column_detail[row][12:6];
      assign detail_low[row] = {1'b0, column_detail[row][5:0]};
    end

    // Square parts, and column sums of d that shift with each event (newest first)
    always_ff @(posedge partial_clk) begin
      for (int row = 0; row < 3; row++) begin
        square_high[row] <= 13'(detail_high[row]) * 13'(detail_high[row]);
        square_low[row] <= 12'(detail_low[row]) * 12'(detail_low[row]);
        square_cross[row] <= 13'(detail_high[row]) * 13'(detail_low[row]);
      end
      column_sum[0] <= 15'(column_detail[0]) + 15'(column_detail[1]) + 15'(column_detail[2]);
      column_sum[1] <= column_sum[0];
      column_sum[2] <= column_sum[1];
    end

    // Column sums of the square parts, and the window sum of d
    logic [13:0] high_sum;
    logic [13:0] low_sum;
    logic signed [14:0] cross_sum;
    logic signed [16:0] detail_sum;

    always_ff @(posedge sum_clk) begin
      high_sum <= 14'(square_high[0]) + 14'(square_high[1]) + 14'(square_high[2]);
      low_sum <= 14'(square_low[0]) + 14'(square_low[1]) + 14'(square_low[2]);
      cross_sum <= 15'(square_cross[0]) + 15'(square_cross[1]) + 15'(square_cross[2]);
      detail_sum <= 17'(column_sum[0]) + 17'(column_sum[1]) + 17'(column_sum[2]);
    end

    // Column sums of d^2 (newest first), and (sum d)^2 split as s = 256 high + low
    logic [25:0] column_square [3];
    logic signed [8:0] sum_high;
    logic signed [8:0] sum_low;
    logic [30:0] sum_square_split;
    logic signed [16:0] sum_square_cross;

    assign sum_high = detail_sum[16:8];
    assign sum_low = {1'b0, detail_sum[7:0]};

    always_ff @(posedge square_clk) begin
      column_square[0] <= (26'(high_sum) << 12) + 26'(low_sum) + (26'(cross_sum) <<< 7);
      column_square[1] <= column_square[0];
      column_square[2] <= column_square[1];
      sum_square_split <= {15'(sum_high) * 15'(sum_high), 16'(sum_low) * 16'(sum_low)};
      sum_square_cross <= 17'(sum_high) * 17'(sum_low);
    end

    // Window sums
    logic [27:0] square_sum;
    logic [30:0] sum_square;

    always_ff @(posedge window_clk) begin
      square_sum <= 28'(column_square[0]) + 28'(column_square[1]) + 28'(column_square[2]);
      sum_square <= sum_square_split + (31'(sum_square_cross) <<< 9);
    end

    // V = 9 sum d^2 - (sum d)^2
    always_ff @(posedge variance_clk) begin
      variance[channel] <= {square_sum, 3'b000} + 31'(square_sum) - sum_square;
    end
  end

  // DIVIDER OPERANDS
  // The divider registers its operands first, so the total is formed in front of it.
  logic [31:0] variance_total;
  logic variance_zero;

  assign variance_total = 32'(variance[0]) + 32'(variance[1]);
  assign variance_zero = (variance[0] == '0) && (variance[1] == '0);

  // BLEND FACTOR
  // An 8-bit quotient suffices. Overflow then means f = 256 (VY = 0) or a zero total (f = 128).
  logic [7:0] blend_quotient;
  logic blend_overflow;
  logic [SIDE_WIDTH:0] blend_side;

  vnf_divider #(
    .NUMERATOR_WIDTH   (39),
    .DENOMINATOR_WIDTH (32),
    .QUOTIENT_WIDTH    (8),
    .BITS_PER_STAGE    (1),
    .TAG_WIDTH         (SIDE_WIDTH + 1)
  ) u_blend_divider (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (variance_valid),
    .numerator   ({variance[1], 8'h00}),
    .denominator (variance_total),
    .in_tag      ({variance_side, variance_zero}),
    .out_valid   (blend_valid),
    .quotient    (blend_quotient),
    .overflow    (blend_overflow),
    .out_tag     (blend_side)
  );

  // BLEND PRODUCT
  // f (Dn - Dv) is formed as two partial products on the high and low four bits of f. The low product also takes
  // 256 (Bv + Dv) and the rounding constant.
  logic [TAG_WIDTH-1:0] blend_tag;
  logic signed [13:0] blend_base_sum;
  logic signed [13:0] blend_difference;
  logic blend_zero;
  logic [4:0] factor_high;
  logic [3:0] factor_low;

  assign {blend_tag, blend_base_sum, blend_difference, blend_zero} = blend_side;

  assign factor_high = !blend_overflow ? {1'b0, blend_quotient[7:4]} : blend_zero ? 5'd8 : 5'd16;
  assign factor_low = blend_overflow ? 4'd0 : blend_quotient[3:0];

  logic [TAG_WIDTH-1:0] product_tag;
  logic [9:0] product_visible;
  logic signed [18:0] product_high;
  logic signed [22:0] product_low;

  always_ff @(posedge product_clk) begin
    product_tag <= blend_tag;
    product_visible <= blend_base_sum[11:2];
    product_high <= 19'(blend_difference) * 19'(signed'({1'b0, factor_high}));
    product_low <= 23'(blend_difference) * 23'(signed'({1'b0, factor_low})) + (23'(blend_base_sum) <<< 8) + 23'sd512;
  end

  // FUSED LUMA
  // Bits 22 to 10 of the 23-bit sum, an arithmetic shift by 10
  logic signed [12:0] fused_shifted;

  assign fused_shifted = 13'(((23'(product_high) <<< 4) + product_low) >>> 10);

  always_ff @(posedge out_clk) begin
    if (fused_shifted < 0) begin
      fused_luma <= 10'd0;
    end else if (fused_shifted > 13'sd1023) begin
      fused_luma <= 10'd1023;
    end else begin
      fused_luma <= fused_shifted[9:0];
    end
    visible_luma <= product_visible;
    out_tag <= product_tag;
  end

endmodule
