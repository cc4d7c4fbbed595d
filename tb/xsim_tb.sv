`timescale 1ns/1ps

module xsim_tb;

  localparam int RESET_CLK_CYCLES = 48;         // minimum lengths from the interface, Resets
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RUN_CYCLES = 800;              // clk cycles after rst_n rises
  localparam int WIDTH = 12;                    // one stripe of 12 columns and 10 rows
  localparam int HEIGHT = 10;
  localparam logic [31:0] ID_VALUE = 32'h564E4601;

  // PORTS
  logic        clk = 0;
  logic        rst_n = 0;
  logic [29:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tuser = 0;
  logic        s_axis_tlast = 0;
  wire         s_axis_tready;
  wire  [19:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic        m_axis_tready = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [15:0] scan_out;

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
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial forever begin
    #0.470 clk = 1;
    #0.471 clk = 0;
  end

  initial forever begin
    #5 pclk = 1;
    #5 pclk = 0;
  end

  // CHECKS
  // Every control output is sampled at each rising edge of its clock and watched for any change to X or Z in
  // between, from the rise of its reset pin to the end. The reduction XOR stands in for $isunknown, which Icarus
  // 13 gets wrong on a concatenation of nets.
  bit clk_checking;
  bit pclk_checking;
  int errors;
  int clk_checked;
  int pclk_checked;

  task automatic report_unknown(input string where);
    if (errors < 20) begin
      $display("ERROR %0.3f ns %s: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b", $realtime, where,
               s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, " apb_pready %b apb_pslverr %b", apb_pready,
               apb_pslverr);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_checked++;
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast} === 1'bx) report_unknown("clk edge");
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking) begin
      pclk_checked++;
      if (^{apb_pready, apb_pslverr} === 1'bx) report_unknown("pclk edge");
    end
  end

  always @(s_axis_tready or m_axis_tvalid or m_axis_tuser or m_axis_tlast) begin
    if (clk_checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast} === 1'bx) begin
      report_unknown("change");
    end
  end

  always @(apb_pready or apb_pslverr) begin
    if (pclk_checking && ^{apb_pready, apb_pslverr} === 1'bx) report_unknown("change");
  end

  // RESETS
  // Both pins fall at time 0 with every flop unknown. presetn rises after 4 pclk cycles, rst_n after 48 clk cycles
  // and at least 4 pclk cycles.
  int clk_edges;
  int pclk_edges;

  bit unknown_at_start;

  always @(posedge clk) begin
    if (clk_edges == 0) unknown_at_start = ^{s_axis_tready, m_axis_tvalid} === 1'bx;
    clk_edges++;
  end

  always @(posedge pclk) pclk_edges++;

  initial begin
    wait (pclk_edges >= RESET_PCLK_CYCLES);
    @(negedge pclk);
    presetn = 1;
    pclk_checking = 1;
  end

  initial begin
    wait (clk_edges >= RESET_CLK_CYCLES && pclk_edges >= RESET_PCLK_CYCLES);
    @(negedge clk);
    rst_n = 1;
    clk_checking = 1;
  end

  // INPUT STRIPE
  integer seed = 7;

  initial begin
    wait (clk_checking);
    repeat (10) @(negedge clk);
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        s_axis_tvalid = 1;
        s_axis_tdata = 30'($random(seed));
        s_axis_tuser = row == 0 && column == 0;
        s_axis_tlast = column == WIDTH - 1;
        do @(posedge clk); while (s_axis_tready !== 1'b1);
        @(negedge clk);
      end
    end
    s_axis_tvalid = 0;
  end

  // OUTPUT STREAM
  int beats;

  always @(negedge clk) begin
    if (clk_checking) m_axis_tready = ($random(seed) & 3) != 0;
  end

  always @(posedge clk) begin
    if (clk_checking && m_axis_tvalid === 1'b1 && m_axis_tready) beats++;
  end

  // APB READ
  logic [31:0] id_read;
  logic [31:0] status_read;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $display("ERROR APB read of %03h got no apb_pready", address);
      errors++;
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    wait (pclk_checking && clk_checking);
    repeat (8) @(negedge pclk);
    apb_read(12'h000, id_read);
    apb_read(12'h00C, status_read);
  end

  // END
  initial begin
    wait (clk_checking);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("unknown at the first clk edge: %s", unknown_at_start ? "yes" : "no");
    $display("%0d clk and %0d pclk cycles checked, %0d output beats of %0d, ID %h, STATUS %h", clk_checked,
             pclk_checked, beats, (WIDTH - 8) * (HEIGHT - 8), id_read, status_read);
    if (id_read !== ID_VALUE) begin
      $display("ERROR ID read %h, expected %h", id_read, ID_VALUE);
      errors++;
    end
    if (beats != (WIDTH - 8) * (HEIGHT - 8)) begin
      $display("ERROR %0d output beats, expected %0d", beats, (WIDTH - 8) * (HEIGHT - 8));
      errors++;
    end
    if (errors == 0) begin
      $display("XSIM PASS: no control output unknown after reset");
    end else begin
      $display("XSIM FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
