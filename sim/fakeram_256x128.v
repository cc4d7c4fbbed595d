// Behavioural model of the ASAP7 fakeram_256x128 macro with the properties the line stacks rely on.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];

  integer word;

  // A write replaces the word, and a read of the word being written returns its old contents. An unknown chip
  // enable, address or write enable while the macro may be selected corrupts the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{addr_in, we_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
