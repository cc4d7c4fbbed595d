// Single-port SRAM line stack that writes each column back with its oldest row replaced by the newest.
module vnf_line_stack #(
  parameter int ROWS = 2,
  parameter int ROW_BITS = 24,
  parameter int WORD_BITS = 64,
  parameter int SLOT = 3,
  parameter logic [ROW_BITS-1:0] SPLIT_BITS = '0       // newest-row bits loaded by newest_load[1]
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          start,          // read column in this cycle
  input  logic [7:0]                    column,
  input  logic                          write_back,     // with start: the column is real
  input  logic [1:0]                    newest_load,
  input  logic [ROW_BITS-1:0]           newest_in,
  output logic [ROWS-1:0][ROW_BITS-1:0] read_data,      // oldest row at index 0
  output logic [ROW_BITS-1:0]           newest_row
);

  // With a two-cycle slot the write waits for the next slot's read.
  localparam int WRITE_DELAY = (SLOT > 2) ? 2 : 3;

  // ACCESS SEQUENCE
  logic                   capture;
  logic [WRITE_DELAY-1:0] write_pending;
  logic                   write;
  logic [7:0]             read_column;
  logic [7:0]             write_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      write_pending <= '0;
    end else begin
      capture <= start;
      write_pending <= {write_pending[WRITE_DELAY-2:0], start && write_back};
    end
  end

  assign write = write_pending[WRITE_DELAY-1];

  always_ff @(posedge clk) begin
    if (start) begin
      read_column <= column;
    end
  end

  if (WRITE_DELAY > SLOT - 1) begin : g_late_write
    always_ff @(posedge clk) begin
      if (capture) begin
        write_column <= read_column;
      end
    end
  end else begin : g_slot_write
    assign write_column = read_column;
  end

  // MACRO
  logic [7:0]           address;
  logic [WORD_BITS-1:0] word_out;
  logic [WORD_BITS-1:0] word_in;

  assign address = write ? write_column : column;
  assign word_in = WORD_BITS'({newest_row, read_data[ROWS-1:1]});

  if (WORD_BITS == 128) begin : g_wide
    vnf_sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (start || write),
      .write_enable (write),
      .address      (address),
      .write_data   (word_in),
      .read_data    (word_out)
    );
  end else begin : g_narrow
    vnf_sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (start || write),
      .write_enable (write),
      .address      (address),
      .write_data   (word_in),
      .read_data    (word_out)
    );
  end

  if (WORD_BITS > ROWS * ROW_BITS) begin : g_spare
    logic unused_spare;

    assign unused_spare = ^word_out[WORD_BITS-1:ROWS*ROW_BITS];
  end

  // READ REGISTER
  logic read_clk;

  vnf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= word_out[ROWS*ROW_BITS-1:0];
  end

  // NEWEST-ROW REGISTER
  // Loaded in two parts, since the channels of a row may arrive in different cycles
  logic newest_clk;

  vnf_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (|newest_load),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    for (int bit_index = 0; bit_index < ROW_BITS; bit_index++) begin
      if (newest_load[SPLIT_BITS[bit_index]]) begin
        newest_row[bit_index] <= newest_in[bit_index];
      end
    end
  end

endmodule
