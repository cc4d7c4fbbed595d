// Checks the three macro properties that the line stacks rely on, for both fakeram sizes.
`timescale 1ns/1ps
module fakeram_model_tb;

  logic clk = 1'b0;
  logic ce;
  logic we;
  logic [7:0] addr;
  logic [127:0] wide_write;
  logic [127:0] wide_read;
  logic [63:0] narrow_write;
  logic [63:0] narrow_read;
  int failures = 0;

  fakeram_256x128 u_wide (
    .rd_out  (wide_read),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wide_write),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x64 u_narrow (
    .rd_out  (narrow_read),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (narrow_write),
    .clk     (clk),
    .ce_in   (ce)
  );

  always #0.5 clk = ~clk;

  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    ce = enable;
    we = write;
    addr = address;
    wide_write = data;
    narrow_write = data[63:0];
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_read(input string what, input logic [127:0] data);
    if (wide_read !== data || narrow_read !== data[63:0]) begin
      $display("FAIL %s: read %h / %h, expected %h", what, wide_read, narrow_read, data);
      failures++;
    end
  endtask

  initial begin
    // WHOLE-WORD WRITE
    access(1'b1, 1'b1, 8'd10, {32{4'h5}});
    access(1'b1, 1'b1, 8'd10, {32{4'ha}});
    access(1'b1, 1'b0, 8'd10, '0);
    expect_read("second write replaces the word", {32{4'ha}});
    access(1'b1, 1'b1, 8'd10, '0);
    access(1'b1, 1'b0, 8'd10, '0);
    expect_read("write of zeros replaces the word", '0);

    // OLD DATA ON READ DURING WRITE
    access(1'b1, 1'b1, 8'd20, {4{32'h1234_5678}});
    access(1'b1, 1'b1, 8'd20, {4{32'h9abc_def0}});
    expect_read("read during write returns the old word", {4{32'h1234_5678}});

    // UNKNOWN AFTER CHIP ENABLE LOW
    access(1'b0, 1'b0, 8'd20, '0);
    if (^wide_read !== 1'bx || ^narrow_read !== 1'bx) begin
      $display("FAIL read data is known after a cycle with ce_in low");
      failures++;
    end
    access(1'b1, 1'b0, 8'd20, '0);
    expect_read("word kept across a cycle with ce_in low", {4{32'h9abc_def0}});

    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
