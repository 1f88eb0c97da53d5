`timescale 1ns / 1ps

module fourstate_tb;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [127:0] ce_tdata;
  logic         ce_tvalid;
  logic         ce_tlast;
  wire          ce_tready;
  wire  [63:0]  rpt_tdata;
  wire          rpt_tvalid;
  wire          rpt_tlast;
  logic         rpt_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  int rst_cycles;
  int prst_cycles;
  int unknown;
  int wrong;
  bit watch;
  int words;
  bit report_done;

  nyala_pmi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ce_tdata    (ce_tdata),
    .ce_tvalid   (ce_tvalid),
    .ce_tlast    (ce_tlast),
    .ce_tready   (ce_tready),
    .rpt_tdata   (rpt_tdata),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tlast   (rpt_tlast),
    .rpt_tready  (rpt_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #2.507 pclk = ~pclk;
  end

  task automatic core_outputs(input string when);
    if ((^{ce_tready, rpt_tvalid, rpt_tlast}) === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN %s: ce_tready %b rpt_tvalid %b rpt_tlast %b", when, ce_tready, rpt_tvalid, rpt_tlast);
    end
  endtask

  task automatic apb_outputs(input string when);
    if ((^{apb_pready, apb_pslverr, apb_irq}) === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN %s: apb_pready %b apb_pslverr %b apb_irq %b", when, apb_pready, apb_pslverr, apb_irq);
    end
  endtask

  // every unit idle, the report stream stalled, state unknown
  initial begin
    unknown = 0;
    wrong = 0;
    watch = 1'b0;
    words = 0;
    report_done = 1'b0;
    if (!$value$plusargs("rst_cycles=%d", rst_cycles))
      rst_cycles = 4;
    if (!$value$plusargs("prst_cycles=%d", prst_cycles))
      prst_cycles = 4;
    // a length of 0 leaves the reset off, the case the check must reject
    rst_n = rst_cycles == 0;
    presetn = prst_cycles == 0;
    ce_tdata = '0;
    ce_tvalid = 1'b0;
    ce_tlast = 1'b0;
    rpt_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // unknown bus inputs, the other case the check must reject
    if ($test$plusargs("x_inputs")) begin
      apb_psel = 1'bx;
      apb_penable = 1'bx;
      apb_paddr = 'x;
      ce_tvalid = 1'bx;
    end

    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (prst_cycles) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join_none

    // the minimum length is 4 cycles of each reset's own clock
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        core_outputs("after rst_n held 4 clk cycles");
      end
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        apb_outputs("after presetn held 4 pclk cycles");
      end
    join

    // both out of reset and idle
    repeat (200) begin
      @(negedge clk);
      core_outputs("idle after reset");
    end
    repeat (20) begin
      @(negedge pclk);
      apb_outputs("idle after reset");
    end

    // one whole report at the reset values of CONFIG and NOISE (S = 5, L = 4):
    // CTRL written 1, 32 S = 160 beats with ce_tlast on the last, rpt_tready
    // high, then the counters read back
    watch = 1'b1;
    rpt_tready = 1'b1;
    apb_write(12'h000, 32'h1);
    load(160);
    fork
      begin
        wait (report_done);
      end
      begin
        repeat (200000) @(posedge clk);
        wrong++;
        $display("WRONG: the report's last word was not taken in 200000 clk cycles (%0d words)", words);
      end
    join_any
    disable fork;
    if (report_done && words != 8) begin
      wrong++;
      $display("WRONG: the report had %0d words, expected 3 + S = 8", words);
    end
    // the counters show a report within four pclk cycles of its last word
    repeat (6) @(posedge pclk);
    apb_expect("REPORT_COUNT", 12'h018, 32'd1);
    apb_expect("STATUS", 12'h00C, 32'd0);
    apb_expect("IRQ_STATUS", 12'h010, 32'd1);
    // and the block stays known while it waits for the next load
    repeat (400) @(negedge clk);
    apb_expect("REPORT_COUNT", 12'h018, 32'd1);
    watch = 1'b0;

    $display("rst_n held %0d clk cycles, presetn held %0d pclk cycles, %0d unknown samples, %0d wrong values",
             rst_cycles, prst_cycles, unknown, wrong);
    if (unknown == 0 && wrong == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1, "outputs unknown or wrong after reset");
  end

  // every output is watched from the end of both resets through the report
  always @(negedge clk)
    if (watch) begin
      core_outputs("during the report");
      if (rpt_tvalid === 1'b1 && $isunknown(rpt_tdata)) begin
        unknown++;
        if (unknown <= 10)
          $display("UNKNOWN during the report: rpt_tdata %h", rpt_tdata);
      end
    end

  always @(negedge pclk)
    if (watch)
      apb_outputs("during the report");

  // report words taken
  always @(posedge clk)
    if (watch && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      words++;
      if (rpt_tlast === 1'b1)
        report_done = 1'b1;
    end

  // estimate beats: pseudo-random data, valid on every cycle until the last
  // beat is taken
  task automatic load(input int beats);
    int k;
    k = 0;
    @(negedge clk);
    while (k < beats) begin
      ce_tvalid = 1'b1;
      ce_tdata = {$urandom, $urandom, $urandom, $urandom};
      ce_tlast = k == beats - 1;
      @(posedge clk);
      if (ce_tready === 1'b1)
        k++;
      @(negedge clk);
    end
    ce_tvalid = 1'b0;
    ce_tlast = 1'b0;
    ce_tdata = '0;
  endtask

  // APB transfers: setup and access phases driven at the falling edge, read
  // data taken at the rising edge that ends the access phase
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      wrong++;
      $display("WRONG: apb_pslverr %b on the access to %h", apb_pslverr, addr);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic apb_expect(input string name, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    apb_transfer(1'b0, addr, 32'h0, data);
    if (data !== want) begin
      wrong++;
      $display("WRONG: %s read %h, expected %h", name, data, want);
    end else begin
      $display("%s read %h", name, data);
    end
  endtask

endmodule
