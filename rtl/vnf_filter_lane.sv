// Filter lane that evaluates one 3x3 window set a cycle with the range-weighted or the Gaussian pass.
module vnf_filter_lane #(
  parameter int SETS = 3,
  parameter logic [SETS-1:0] GAUSSIAN = 3'b001,
  parameter int TAG_WIDTH = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [SETS-1:0] load,
  input  logic [SETS-1:0][2:0][9:0] load_image,
  input  logic [SETS-1:0][2:0][11:0] load_guide,
  input  logic [SETS-1:0] load_bank,
  input  logic [SETS-1:0][TAG_WIDTH-1:0] load_tag,
  input  logic evaluate,
  input  logic [1:0] evaluate_set,
  input  logic [1:0][15:0][7:0] range_table,
  input  logic [1:0][3:0] range_shift,
  output logic result_valid,
  output logic [11:0] result,
  output logic [9:0] result_center,
  output logic [TAG_WIDTH-1:0] result_tag
);

  // Window arrays are indexed [column][row]. Column 0 is the oldest and row 0 the top, so the centre is [1][1].

  // WINDOW SETS
  logic [SETS-1:0][2:0][2:0][9:0] image_windows;
  logic [SETS-1:0][2:0][2:0][11:0] guide_windows;
  logic [SETS-1:0] window_banks;
  logic [SETS-1:0][TAG_WIDTH-1:0] window_tags;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic window_clock;
    logic [2:0][2:0][9:0] image_window;
    logic [TAG_WIDTH-1:0] tag;

    vnf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[set]),
      .test_enable (scan_en),
      .gated_clk   (window_clock)
    );

    always_ff @(posedge window_clock) begin
      image_window <= {load_image[set], image_window[2:1]};
      tag <= load_tag[set];
    end

    assign image_windows[set] = image_window;
    assign window_tags[set] = tag;

    if (GAUSSIAN[set]) begin : g_gaussian
      // The Gaussian pass takes no guide and no bank, so their inputs are left unused.
      logic unused_load;

      assign unused_load = ^{load_guide[set], load_bank[set]};
      assign guide_windows[set] = '0;
      assign window_banks[set] = 1'b0;
    end else begin : g_ranged
      logic [2:0][2:0][11:0] guide_window;
      logic bank;

      always_ff @(posedge window_clock) begin
        guide_window <= {load_guide[set], guide_window[2:1]};
        bank <= load_bank[set];
      end

      assign guide_windows[set] = guide_window;
      assign window_banks[set] = bank;
    end
  end

  // VALID PIPELINE
  logic select_valid;
  logic difference_valid;
  logic weight_valid;
  logic product_valid;
  logic row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      difference_valid <= 1'b0;
      weight_valid <= 1'b0;
      product_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      select_valid <= evaluate;
      difference_valid <= select_valid;
      weight_valid <= difference_valid;
      product_valid <= weight_valid;
      row_valid <= product_valid;
    end
  end

  // SET SELECTION
  // The selected set is registered before any arithmetic, because the window registers of every set would
  // otherwise fan out to the nine taps through the set multiplexer.
  logic select_clock;
  logic [2:0][2:0][9:0] select_image;
  logic [2:0][2:0][11:0] select_guide;
  logic select_bank;
  logic select_gaussian;
  logic [TAG_WIDTH-1:0] select_tag;

  vnf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (evaluate),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_image <= image_windows[0];
    select_guide <= guide_windows[0];
    select_bank <= window_banks[0];
    select_gaussian <= GAUSSIAN[0];
    select_tag <= window_tags[0];
    for (int set = 1; set < SETS; set++) begin
      if (evaluate_set == 2'(set)) begin
        select_image <= image_windows[set];
        select_guide <= guide_windows[set];
        select_bank <= window_banks[set];
        select_gaussian <= GAUSSIAN[set];
        select_tag <= window_tags[set];
      end
    end
  end

  // GUIDE DIFFERENCES
  logic difference_clock;
  logic [2:0][2:0][11:0] tap_magnitude;
  logic [2:0][2:0][11:0] magnitude;
  logic [2:0][2:0][9:0] difference_image;
  logic difference_bank;
  logic difference_gaussian;
  logic [TAG_WIDTH-1:0] difference_tag;

  for (genvar column = 0; column < 3; column++) begin : g_difference_column
    for (genvar row = 0; row < 3; row++) begin : g_difference_row
      if (column == 1 && row == 1) begin : g_center
        assign tap_magnitude[column][row] = '0;
      end else begin : g_tap
        assign tap_magnitude[column][row] = select_guide[column][row] >= select_guide[1][1] ?
                                            select_guide[column][row] - select_guide[1][1] :
                                            select_guide[1][1] - select_guide[column][row];
      end
    end
  end

  vnf_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    magnitude <= tap_magnitude;
    difference_image <= select_image;
    difference_bank <= select_bank;
    difference_gaussian <= select_gaussian;
    difference_tag <= select_tag;
  end

  // RANGE WEIGHTS
  // The shift, the clamp and the table lookup share a cycle, which leaves the guide subtraction a cycle of its
  // own. The centre tap always reads entry 0.
  logic weight_clock;
  logic [3:0] shift;
  logic [15:0][7:0] table_entries;
  logic [2:0][2:0][7:0] range_weight;
  logic [2:0][2:0][7:0] weight;
  logic [2:0][2:0][9:0] weight_image;
  logic [TAG_WIDTH-1:0] weight_tag;

  assign shift = range_shift[difference_bank];
  assign table_entries = range_table[difference_bank];

  for (genvar column = 0; column < 3; column++) begin : g_weight_column
    for (genvar row = 0; row < 3; row++) begin : g_weight_row
      logic [11:0] shifted;
      logic [3:0] index;

      assign shifted = magnitude[column][row] >> shift;
      assign index = |shifted[11:4] ? 4'd15 : shifted[3:0];
      assign range_weight[column][row] = difference_gaussian ? 8'd1 : table_entries[index];
    end
  end

  vnf_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight <= range_weight;
    weight_image <= difference_image;
    weight_tag <= difference_tag;
  end

  // PRODUCTS AND WEIGHT SUM
  // Each product is r (8 I + 1) for range weight r, so the numerator sum 8 S + W needs no separate W term.
  // The spatial weights are applied as shifts in the row sums.
  logic product_clock;
  logic [2:0][2:0][20:0] tap_product;
  logic [11:0] weight_sum;
  logic [2:0][2:0][20:0] product;
  logic [11:0] product_weight_sum;
  logic product_zero;
  logic [9:0] product_center;
  logic [TAG_WIDTH-1:0] product_tag;

  for (genvar column = 0; column < 3; column++) begin : g_product_column
    for (genvar row = 0; row < 3; row++) begin : g_product_row
      assign tap_product[column][row] = weight[column][row] * {weight_image[column][row], 3'b001};
    end
  end

  assign weight_sum = 12'(weight[0][0]) + 12'(weight[0][2]) + 12'(weight[2][0]) + 12'(weight[2][2]) +
                      12'({weight[0][1], 1'b0}) + 12'({weight[1][0], 1'b0}) + 12'({weight[1][2], 1'b0}) +
                      12'({weight[2][1], 1'b0}) + 12'({weight[1][1], 2'b00});

  vnf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (weight_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product <= tap_product;
    product_weight_sum <= weight_sum;
    product_zero <= ~|weight;
    product_center <= weight_image[1][1];
    product_tag <= weight_tag;
  end

  // ROW SUMS
  // A zero weight sum must give 4 I(p). Every product is then zero, so the centre input is put in the place of
  // the centre product, and the denominator becomes 1.
  logic row_clock;
  logic [20:0] center_term;
  logic [2:0][22:0] row_total;
  logic [2:0][22:0] row_sum;
  logic [12:0] row_denominator;
  logic [9:0] row_center;
  logic [TAG_WIDTH-1:0] row_tag;

  assign center_term = product[1][1] | (product_zero ? 21'(product_center) : 21'd0);

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic [20:0] middle;

    if (row == 1) begin : g_center
      assign middle = center_term;
    end else begin : g_edge
      assign middle = product[1][row];
    end

    assign row_total[row] = 23'(product[0][row]) + 23'({middle, 1'b0}) + 23'(product[2][row]);
  end

  vnf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_sum <= row_total;
    row_denominator <= {product_weight_sum, product_zero};
    row_center <= product_center;
    row_tag <= product_tag;
  end

  // DIVISION
  // The quotient is at most 4092, so the divider never overflows. Its seven cycles follow the five stages above,
  // which gives vnf_pkg::LANE_LATENCY.
  // Four row sums of 23 bits at most stay below 2**25, so the numerator needs 25 bits.
  logic [24:0] numerator;
  logic unused_overflow;

  assign numerator = 25'(row_sum[0]) + 25'({row_sum[1], 1'b0}) + 25'(row_sum[2]);

  vnf_divider #(
    .NUMERATOR_WIDTH   (25),
    .DENOMINATOR_WIDTH (13),
    .QUOTIENT_WIDTH    (12),
    .BITS_PER_STAGE    (2),
    .TAG_WIDTH         (10 + TAG_WIDTH)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (row_valid),
    .numerator   (numerator),
    .denominator (row_denominator),
    .in_tag      ({row_center, row_tag}),
    .out_valid   (result_valid),
    .quotient    (result),
    .overflow    (unused_overflow),
    .out_tag     ({result_center, result_tag})
  );

endmodule
