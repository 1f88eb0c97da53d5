module nyala_pmi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 10;
  localparam int BEATS = 1024;
  localparam int WORDS = 128;
  localparam int REPORTS = 16;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] NOISE = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REPORT_COUNT = 12'h018;
  localparam logic [11:0] ID = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4E504D49;

  // reset edges, counted from the first rising edge that samples the pin low
  localparam int PORTS_CLOSED_EDGE = 2;
  localparam int RESET_VALUES_EDGE = 3;
  localparam int RELEASE_EDGES = 2;

  // rst_n against the done handshake: first clk edge sampling it low, from the edge
  // that takes the last word of a report
  localparam int DONE_FIRST_K = -3;
  localparam int DONE_LAST_K = 16;

  // pins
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

  pmi_axis_check #(.NAME("ce"), .WIDTH(128)) u_ce_check (
    .aclk    (clk),
    .aresetn (rst_n),
    .tvalid  (ce_tvalid),
    .tready  (ce_tready),
    .tlast   (ce_tlast),
    .tdata   (ce_tdata)
  );

  pmi_axis_check #(.NAME("rpt"), .WIDTH(64)) u_rpt_check (
    .aclk    (clk),
    .aresetn (rst_n),
    .tvalid  (rpt_tvalid),
    .tready  (rpt_tready),
    .tlast   (rpt_tlast),
    .tdata   (rpt_tdata)
  );

  // run settings
  string test_name;
  string case_dir;
  int unsigned seed;
  real period_ns;
  real clk_half;
  real pclk_half;
  real pclk_start;
  int unsigned rng;
  int done_rounds;

  // results
  int errors;
  int checks;
  bit finished;

  // test cases
  logic [131:0] ce_file [BEATS];
  logic [67:0]  rpt_file [WORDS];
  logic [31:0]  meta_file [8];
  logic [131:0] ce_mem [SLOTS * BEATS];
  logic [67:0]  rpt_mem [SLOTS * WORDS];
  logic [31:0]  meta_mem [SLOTS * 8];
  int           rep_first [SLOTS * REPORTS];
  int           rep_beats [SLOTS * REPORTS];
  int           rep_count [SLOTS];
  int           subbands [SLOTS];
  int           beams [SLOTS];
  string        case_name [SLOTS];

  // values at the last clock edge
  logic         e_rst;
  logic         e_ce_valid;
  logic         e_ce_ready;
  logic         e_rpt_valid;
  logic         e_rpt_ready;
  logic         e_rpt_last;
  logic [63:0]  e_rpt_data;
  longint       e_clk_ps;
  logic         e_prst;
  logic         e_pready;
  logic         e_pslverr;
  logic [31:0]  e_prdata;

  // core side state, kept by the clk process
  int           cyc;
  int           pcyc;
  bit           rst_cmd;
  bit           prst_cmd;
  int           rst_edge;
  int           rst_released;
  int           prst_edge;
  int           prst_released;
  int           reset_checks;
  int           reset_output_errors;
  int           feed_slot_q [$];
  int           feed_rep_q [$];
  bit           feed_hold;
  bit           feed_active;
  int           feed_slot;
  int           feed_rep;
  int           feed_beat;
  int           ce_gap_pct;
  int           exp_slot_q [$];
  int           exp_rep_q [$];
  int           exp_seq_q [$];
  int           seq_next;
  int           mon_word;
  bit           mon_bad;
  int           word_errors;
  int           reports_started;
  int           beats_total;
  int           tlast_total;
  int           reports_good;
  int           reports_bad;
  int           reports_lost;
  int           last_start_cyc;
  int           tlast_cyc [$];
  logic [63:0]  last_header;
  bit           last_error_flag;
  bit           rpt_hold;
  int           rpt_budget;
  int           rpt_gap_pct;
  int           ready_while_held;
  bit           held_drive;
  bit           rpt_valid_seen;
  int           load_end_cyc;
  int           load_end_slot;
  int           latency_errors;
  int           latency_checks;
  longint       last_word_ps;
  longint       presetn_rise_ps;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  // $realtime goes through a variable, because Verilator truncates it to whole ns when it is
  // scaled inside the cast
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void check(input string name, input bit ok, input string detail);
    checks++;
    if (ok)
      $display("CHECK %-44s PASS  %s", name, detail);
    else begin
      errors++;
      $display("CHECK %-44s FAIL  %s", name, detail);
    end
  endfunction

  function automatic void fault(input string what);
    errors++;
    $display("FAIL %s at cycle %0d", what, cyc);
  endfunction

  task automatic finish_run();
    if (finished) begin
      wait (1'b0);
    end
    finished = 1'b1;
    check("protocol ce stream", u_ce_check.errors == 0,
          $sformatf("%0d violations, %0d beats", u_ce_check.errors, u_ce_check.transfers));
    check("protocol rpt stream", u_rpt_check.errors == 0,
          $sformatf("%0d violations, %0d words", u_rpt_check.errors, u_rpt_check.transfers));
    check("outputs at reset values in reset", reset_checks > 0 && reset_output_errors == 0,
          $sformatf("%0d of %0d cycles with an output off its reset value", reset_output_errors,
                    reset_checks));
    check("report latency", latency_errors == 0,
          $sformatf("%0d of %0d reports with the first word off its cycle", latency_errors, latency_checks));
    check("report words", word_errors == 0,
          $sformatf("%0d reports matched, %0d mismatched, %0d lost to rst_n, %0d wrong words",
                    reports_good, reports_bad, reports_lost, word_errors));
    $display("checks %0d, failed %0d, %0d clk cycles, %0t", checks, errors, cyc, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  // case files

  task automatic load_case(input int slot, input string name);
    string dir;
    int fd;
    int beats;
    int words;
    int reports;
    int first;
    int width;
    bit ok;
    dir = {case_dir, "/", name, "/"};
    case_name[slot] = name;
    rep_count[slot] = 0;
    foreach (meta_file[i])
      meta_file[i] = '1;
    foreach (ce_file[i])
      ce_file[i] = '1;
    foreach (rpt_file[i])
      rpt_file[i] = '1;
    ok = 1'b1;
    fd = $fopen({dir, "meta.hex"}, "r");
    if (fd == 0) ok = 1'b0;
    else $fclose(fd);
    fd = $fopen({dir, "ce.hex"}, "r");
    if (fd == 0) ok = 1'b0;
    else $fclose(fd);
    fd = $fopen({dir, "rpt.hex"}, "r");
    if (fd == 0) ok = 1'b0;
    else $fclose(fd);
    if (!ok) begin
      check({"case ", name}, 1'b0, {"missing files in ", dir});
      finish_run();
    end
    $readmemh({dir, "meta.hex"}, meta_file);
    reports = int'(meta_file[0]);
    beats = int'(meta_file[4]);
    words = int'(meta_file[5]);
    subbands[slot] = int'(meta_file[1]);
    beams[slot] = int'(meta_file[2]);
    width = 3 + subbands[slot];
    ok = reports > 0 && reports <= REPORTS && beats > 0 && beats <= BEATS && words > 0 && words <= WORDS
         && subbands[slot] >= 1 && subbands[slot] <= 19 && beams[slot] >= 2 && beams[slot] <= 4
         && words == reports * width && meta_file[7] <= 1;
    if (!ok) begin
      check({"case ", name}, 1'b0, "meta.hex out of range");
      finish_run();
    end
    $readmemh({dir, "ce.hex"}, ce_file);
    $readmemh({dir, "rpt.hex"}, rpt_file);

    // a report ends at each beat with tlast
    first = 0;
    for (int i = 0; i < beats; i++) begin
      if (ce_file[i][131:129] != 3'b000)
        ok = 1'b0;
      else if (ce_file[i][128]) begin
        if (rep_count[slot] < REPORTS) begin
          rep_first[slot * REPORTS + rep_count[slot]] = first;
          rep_beats[slot * REPORTS + rep_count[slot]] = i + 1 - first;
        end
        rep_count[slot]++;
        first = i + 1;
      end
    end
    if (beats < BEATS && ce_file[beats] != '1)
      ok = 1'b0;
    if (first != beats || rep_count[slot] != reports)
      ok = 1'b0;
    for (int i = 0; i < words; i++)
      if (rpt_file[i][67:65] != 3'b000 || rpt_file[i][64] != ((i % width) == width - 1))
        ok = 1'b0;
    for (int k = 0; k < reports; k++)
      if (rpt_file[k * width][33:29] != subbands[slot] || rpt_file[k * width][28:27] != beams[slot] - 2)
        ok = 1'b0;
    if (words < WORDS && rpt_file[words] != '1)
      ok = 1'b0;
    check({"case ", name}, ok,
          $sformatf("S=%0d L=%0d NOISE=%0d, %0d reports, %0d beats, %0d words, model %0d cycles per report",
                    subbands[slot], beams[slot], meta_file[3], reports, beats, words, meta_file[6]));
    if (!ok)
      finish_run();
    for (int i = 0; i < 8; i++)
      meta_mem[slot * 8 + i] = meta_file[i];
    for (int i = 0; i < beats; i++)
      ce_mem[slot * BEATS + i] = ce_file[i];
    for (int i = 0; i < words; i++)
      rpt_mem[slot * WORDS + i] = rpt_file[i];
  endtask

  function automatic logic [67:0] expected_word(input int slot, input int rep, input int index);
    return rpt_mem[slot * WORDS + rep * (3 + subbands[slot]) + index];
  endfunction

  // clocks

  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    pclk = 1'b0;
    #(pclk_start);
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  endtask

  // sampled at each edge, judged at the following falling edge

  always @(posedge clk) begin
    e_rst <= rst_n;
    e_ce_valid <= ce_tvalid;
    e_ce_ready <= ce_tready;
    e_rpt_valid <= rpt_tvalid;
    e_rpt_ready <= rpt_tready;
    e_rpt_last <= rpt_tlast;
    e_rpt_data <= rpt_tdata;
    e_clk_ps <= now_ps();
  end

  always @(posedge presetn)
    presetn_rise_ps = now_ps();

  always @(posedge pclk) begin
    e_prst <= presetn;
    e_pready <= apb_pready;
    e_pslverr <= apb_pslverr;
    e_prdata <= apb_prdata;
  end

  // reset edges seen by each domain; the count goes on after the pin is
  // released, because the synchronizer holds the domain in reset that long
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_edge <= e_rst ? 1 : rst_edge + 1;
      rst_released <= 0;
    end else if (rst_edge > 0 && rst_released < RELEASE_EDGES) begin
      rst_edge <= rst_edge + 1;
      rst_released <= rst_released + 1;
    end else
      rst_edge <= 0;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      prst_edge <= e_prst ? 1 : prst_edge + 1;
      prst_released <= 0;
    end else if (prst_edge > 0 && prst_released < RELEASE_EDGES) begin
      prst_edge <= prst_edge + 1;
      prst_released <= prst_released + 1;
    end else
      prst_edge <= 0;
  end

  // estimator and encoder, reset with rst_n as the stream's ARESETn
  task automatic stream_reset();
    int lost;
    lost = exp_slot_q.size();
    if (lost > 0)
      $display("note: rst_n at cycle %0d drops %0d report(s) in flight, %0d word(s) of it sent",
               cyc, lost, mon_word);
    reports_lost += lost;
    exp_slot_q.delete();
    exp_rep_q.delete();
    exp_seq_q.delete();
    mon_word = 0;
    mon_bad = 1'b0;
    seq_next = 0;
    load_end_cyc = -1;
    if (feed_active && feed_beat > 0)
      feed_active = 1'b0;
  endtask

  // phases of the specification from the wideband pass to the co-phasing done, plus 12 cycles
  // for the end of the load and the decision up to the first word, as measured on the RTL
  function automatic int report_latency(input int s, input int l);
    return 8192 * s + 16 + 261 + 32 * l * s + 16 + 216 * (2 * l - 1) * ((s + 1) / 2) + 62 + 12;
  endfunction

  task automatic take_word(input logic [63:0] data, input logic last);
    logic [67:0] want;
    logic [63:0] mask;
    int slot;
    int rep;
    int width;
    if (exp_slot_q.size() == 0) begin
      word_errors++;
      if (word_errors <= 20)
        $display("FAIL unexpected report word %h at cycle %0d", data, cyc);
      return;
    end
    slot = exp_slot_q[0];
    rep = exp_rep_q[0];
    width = 3 + subbands[slot];
    want = expected_word(slot, rep, mon_word);
    mask = '1;
    if (mon_word == 0) begin
      mask[42:35] = 8'h00;
      if (data[42:35] != 8'(exp_seq_q[0])) begin
        mon_bad = 1'b1;
        word_errors++;
        if (word_errors <= 20)
          $display("FAIL report %s/%0d sequence number %0d, expected %0d at cycle %0d",
                   case_name[slot], rep, data[42:35], 8'(exp_seq_q[0]), cyc);
      end
      last_header = data;
      last_error_flag = data[34];
    end
    if ((data & mask) != (want[63:0] & mask) || last != want[64]) begin
      mon_bad = 1'b1;
      word_errors++;
      if (word_errors <= 20)
        $display("FAIL report %s/%0d word %0d: got %0d_%h expected %0d_%h at cycle %0d",
                 case_name[slot], rep, mon_word, last, data, want[64], want[63:0], cyc);
    end
    mon_word++;
    if (last || mon_word == width) begin
      if (!last || mon_word != width) begin
        mon_bad = 1'b1;
        word_errors++;
      end
      if (mon_bad)
        reports_bad++;
      else
        reports_good++;
      $display("report %0d (%s %0d, seq %0d) %s at cycle %0d", tlast_total, case_name[slot], rep,
               exp_seq_q[0], mon_bad ? "MISMATCH" : "bit-exact", cyc);
      exp_slot_q.pop_front();
      exp_rep_q.pop_front();
      exp_seq_q.pop_front();
      mon_word = 0;
      mon_bad = 1'b0;
      if (last) begin
        tlast_total++;
        tlast_cyc.push_back(cyc);
        last_word_ps = e_clk_ps;
      end
    end
  endtask

  always @(negedge clk) begin
    logic [131:0] beat;
    bit accepted;
    cyc++;
    rst_n = !rst_cmd;

    // outputs in reset, judged by the edges that the core has seen
    if (rst_edge == 1)
      stream_reset();
    if (rst_edge >= PORTS_CLOSED_EDGE) begin
      bit closed;
      bit cleared;
      closed = ce_tready === 1'b0 && rpt_tvalid === 1'b0;
      cleared = rst_edge < RESET_VALUES_EDGE || (rpt_tdata === 64'd0 && rpt_tlast === 1'b0);
      reset_checks++;
      if (!closed || !cleared) begin
        reset_output_errors++;
        if (reset_output_errors <= 5)
          $display("FAIL ce_tready %b rpt_tvalid %b rpt_tlast %b rpt_tdata %h after %0d edges of rst_n at cycle %0d",
                   ce_tready, rpt_tvalid, rpt_tlast, rpt_tdata, rst_edge, cyc);
      end
    end

    // transfers at the last edge
    accepted = e_rst && e_ce_valid && e_ce_ready;
    if (accepted) begin
      beats_total++;
      if (!feed_active)
        fault("estimate beat taken with no beat offered");
      else begin
        if (feed_beat == 0) begin
          exp_slot_q.push_back(feed_slot);
          exp_rep_q.push_back(feed_rep);
          exp_seq_q.push_back(seq_next);
          seq_next++;
          reports_started++;
          last_start_cyc = cyc;
        end
        feed_beat++;
        if (feed_beat == rep_beats[feed_slot * REPORTS + feed_rep]) begin
          feed_active = 1'b0;
          load_end_cyc = feed_beat == 32 * subbands[feed_slot] ? cyc : -1;
          load_end_slot = feed_slot;
        end
      end
    end
    if (e_rst && e_rpt_valid && !rpt_valid_seen && mon_word == 0 && load_end_cyc >= 0) begin
      latency_checks++;
      if (cyc - load_end_cyc != report_latency(subbands[load_end_slot], beams[load_end_slot])) begin
        latency_errors++;
        if (latency_errors <= 5)
          $display("FAIL first report word %0d cycles after the last estimate beat, expected %0d (S=%0d L=%0d) at cycle %0d",
                   cyc - load_end_cyc, report_latency(subbands[load_end_slot], beams[load_end_slot]),
                   subbands[load_end_slot], beams[load_end_slot], cyc);
      end
      load_end_cyc = -1;
    end
    rpt_valid_seen = e_rst && e_rpt_valid;
    if (e_rst && e_rpt_valid && e_rpt_ready) begin
      take_word(e_rpt_data, e_rpt_last);
      if (rpt_budget > 0)
        rpt_budget--;
    end
    if (held_drive && e_rpt_ready)
      ready_while_held++;

    // estimator
    if (!rst_n || !e_rst) begin
      ce_tvalid = 1'b0;
      ce_tlast = 1'b0;
      ce_tdata = {rnd(), rnd(), rnd(), rnd()};
    end else if (!(ce_tvalid && !accepted)) begin
      if (!feed_active && !feed_hold && feed_slot_q.size() > 0) begin
        feed_slot = feed_slot_q.pop_front();
        feed_rep = feed_rep_q.pop_front();
        feed_beat = 0;
        feed_active = 1'b1;
      end
      if (feed_active && (ce_gap_pct == 0 || int'(rnd() % 100) >= ce_gap_pct)) begin
        beat = ce_mem[feed_slot * BEATS + rep_first[feed_slot * REPORTS + feed_rep] + feed_beat];
        ce_tvalid = 1'b1;
        ce_tlast = beat[128];
        ce_tdata = beat[127:0];
      end else begin
        ce_tvalid = 1'b0;
        ce_tlast = rnd() % 2 == 1;
        ce_tdata = {rnd(), rnd(), rnd(), rnd()};
      end
    end

    // encoder
    held_drive = rpt_hold || rpt_budget == 0;
    if (held_drive)
      rpt_tready = 1'b0;
    else if (rpt_gap_pct == 0)
      rpt_tready = 1'b1;
    else
      rpt_tready = int'(rnd() % 100) >= rpt_gap_pct;
  end

  always @(negedge pclk) begin
    pcyc++;
    presetn = !prst_cmd;
    if (prst_edge >= PORTS_CLOSED_EDGE) begin
      bit closed;
      bit cleared;
      closed = apb_pready === 1'b0 && apb_irq === 1'b0;
      cleared = prst_edge < RESET_VALUES_EDGE || (apb_prdata === 32'd0 && apb_pslverr === 1'b0);
      reset_checks++;
      if (!closed || !cleared) begin
        reset_output_errors++;
        if (reset_output_errors <= 5)
          $display("FAIL apb_pready %b apb_irq %b apb_pslverr %b apb_prdata %h after %0d edges of presetn at pclk cycle %0d",
                   apb_pready, apb_irq, apb_pslverr, apb_prdata, prst_edge, pcyc);
      end
    end
  end

  // apb master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waits;
    waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : rnd();
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (e_pready === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        fault($sformatf("apb access to %h never completed", addr));
        finish_run();
      end
    end
    rdata = e_prdata;
    err = e_pslverr;
    if ($isunknown({rdata, err}))
      fault($sformatf("apb access to %h returned unknown data", addr));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(rnd());
    apb_pwdata = rnd();
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused, err);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic err);
    apb_access(1'b0, addr, 32'h0, data, err);
  endtask

  // a legal write that must land
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, inout int refused);
    logic err;
    apb_write(addr, data, err);
    if (err !== 1'b0) begin
      refused++;
      $display("FAIL legal write of %h to %h refused at pclk cycle %0d", data, addr, pcyc);
    end
  endtask

  task automatic expect_reg(input string name, input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic err;
    apb_read(addr, data, err);
    check(name, data === want && err === 1'b0, $sformatf("read %h (slverr %b), expected %h", data, err, want));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_read(addr, data, err);
    if (err !== 1'b0)
      fault($sformatf("read of %h raised pslverr", addr));
  endtask

  task automatic program_case(input int slot, inout int refused);
    write_ok(CONFIG, 32'(subbands[slot]) | (32'(beams[slot]) << 8), refused);
    write_ok(NOISE, meta_mem[slot * 8 + 3], refused);
  endtask

  // resets: a request taken at a rising edge is applied at the next falling edge
  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_cmd = 1'b1;
    repeat (cycles) @(posedge clk);
    rst_cmd = 1'b0;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    prst_cmd = 1'b1;
    repeat (cycles) @(posedge pclk);
    prst_cmd = 1'b0;
  endtask

  task automatic both_reset(input int cycles, input int pcycles, input int skew);
    fork
      core_reset(cycles);
      begin
        repeat (skew) @(posedge clk);
        apb_reset(pcycles);
      end
    join
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic push_report(input int slot, input int rep);
    feed_slot_q.push_back(slot);
    feed_rep_q.push_back(rep);
  endtask

  task automatic wait_reports(input int total, input int limit);
    int start;
    start = cyc;
    while (tlast_total < total) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fault($sformatf("timeout: %0d of %0d reports after %0d cycles", tlast_total, total, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_started(input int total, input int limit);
    int start;
    start = cyc;
    while (reports_started < total) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fault($sformatf("timeout: load %0d not started after %0d cycles", total, limit));
        finish_run();
      end
    end
  endtask

  // the done request crosses in a few pclk cycles
  task automatic settle();
    wait_pclk(12);
  endtask

  task automatic check_count(input string name, input int want);
    logic [31:0] data;
    read_reg(REPORT_COUNT, data);
    check(name, data == 32'(want), $sformatf("REPORT_COUNT %0d, expected %0d", data, want));
  endtask

  task automatic check_reset_values(input string prefix);
    expect_reg({prefix, " CTRL reset value"}, CTRL, 32'h0);
    expect_reg({prefix, " CONFIG reset value"}, CONFIG, 32'h405);
    expect_reg({prefix, " NOISE reset value"}, NOISE, 32'h100);
    expect_reg({prefix, " STATUS reset value"}, STATUS, 32'h0);
    expect_reg({prefix, " IRQ_STATUS reset value"}, IRQ_STATUS, 32'h0);
    expect_reg({prefix, " IRQ_ENABLE reset value"}, IRQ_ENABLE, 32'h0);
    expect_reg({prefix, " REPORT_COUNT reset value"}, REPORT_COUNT, 32'h0);
    expect_reg({prefix, " ID value"}, ID, ID_VALUE);
  endtask

  // both resets from power-up, then a read in the first pclk cycle after presetn
  task automatic power_up(input int cycles, input int pcycles);
    logic [31:0] data;
    logic err;
    fork
      begin
        repeat (cycles) @(posedge clk);
        rst_cmd = 1'b0;
      end
      begin
        repeat (pcycles) @(posedge pclk);
        prst_cmd = 1'b0;
      end
    join
    apb_read(ID, data, err);
    check("first access after presetn", data === ID_VALUE && err === 1'b0,
          $sformatf("ID read %h in the first cycle out of reset", data));
  endtask

  task automatic start_case(input int slot, input int reports, inout int refused);
    program_case(slot, refused);
    write_ok(IRQ_ENABLE, 32'h3, refused);
    write_ok(CTRL, 32'h1, refused);
    for (int k = 0; k < reports; k++)
      push_report(slot, k % rep_count[slot]);
  endtask

  // runs

  task automatic test_workload();
    int refused;
    int longest;
    int model;
    logic [31:0] data;
    refused = 0;
    load_case(0, "sustained");
    power_up(4, 4);
    check_reset_values("power-up");
    start_case(0, rep_count[0], refused);
    wait_reports(rep_count[0], 60000 * rep_count[0]);
    settle();
    check_count("workload report count", rep_count[0]);
    expect_reg("workload IRQ_STATUS done", IRQ_STATUS, 32'h1);
    expect_reg("workload STATUS", STATUS, 32'h0);
    check("workload apb_irq", apb_irq === 1'b1, $sformatf("apb_irq %b with DONE enabled", apb_irq));
    check("workload legal writes", refused == 0, $sformatf("%0d refused", refused));
    check("R2 complemented estimates", reports_good == rep_count[0] && rep_count[0] >= 2,
          "report 1 (complement of report 0) and every other report bit-exact");
    longest = 0;
    for (int i = 1; i < tlast_cyc.size(); i++) begin
      $display("report interval %0d: %0d cycles", i, tlast_cyc[i] - tlast_cyc[i - 1]);
      if (tlast_cyc[i] - tlast_cyc[i - 1] > longest)
        longest = tlast_cyc[i] - tlast_cyc[i - 1];
    end
    model = int'(meta_mem[6]);
    $display("FIGURE report_cycles %0d", longest);
    check("R7 cycles per report", longest > 0 && longest <= model,
          $sformatf("%0d cycles between report ends, model %0d", longest, model));
  endtask

  task automatic test_s19();
    int refused;
    refused = 0;
    load_case(0, "s19");
    power_up(5, 4);
    ce_gap_pct = 30;
    rpt_gap_pct = 50;
    start_case(0, 1, refused);
    wait_reports(1, 200000);
    settle();
    check_count("s19 report count", 1);
    check("R11 S=19 rank 2 fields", reports_good == 1 && last_header[26] == 1'b1,
          $sformatf("rank %0d, all %0d subband words bit-exact", last_header[26] + 1, subbands[0]));
    check("R12 stalls on both streams", reports_good == 1 && refused == 0,
          "random tvalid and tready, no lost or repeated beat");
  endtask

  // each case programmed while the core waits for its estimates
  task automatic run_cases(input string label, input string names [$]);
    int refused;
    int total;
    int good_before;
    int bad_before;
    refused = 0;
    total = 0;
    for (int slot = 0; slot < names.size(); slot++)
      load_case(slot, names[slot]);
    power_up(4, 6);
    ce_gap_pct = 15;
    rpt_gap_pct = 30;
    write_ok(IRQ_ENABLE, 32'h1, refused);
    write_ok(CTRL, 32'h1, refused);
    for (int slot = 0; slot < names.size(); slot++) begin
      feed_hold = 1'b1;
      wait_reports(total, 60000);
      good_before = reports_good;
      bad_before = reports_bad;
      wait_clk(rnd_range(1, 200));
      program_case(slot, refused);
      for (int k = 0; k < rep_count[slot]; k++)
        push_report(slot, k);
      total += rep_count[slot];
      feed_hold = 1'b0;
      wait_reports(total, 60000 * rep_count[slot]);
      check({"case ", names[slot], ", configured while the core waits"}, reports_bad == bad_before && reports_good == good_before + rep_count[slot],
            $sformatf("%0d of %0d bit-exact", reports_good - good_before, rep_count[slot]));
      if (names[slot] == "twopath")
        check("R6 two paths give rank 2, layer 2 on pol 1", last_header[26] == 1'b1
              && int'(last_header[25:23]) == beams[slot] + 1,
              $sformatf("rank %0d, strongest coefficients %0d and %0d",
                        last_header[26] + 1, last_header[22:20], last_header[25:23]));
    end
    settle();
    check_count({label, " report count"}, total);
    check({label, " legal writes"}, refused == 0, $sformatf("%0d refused", refused));
  endtask

  task automatic test_cases();
    run_cases("cases", '{"s1_l2", "s3_l3", "s2_l4", "twopath", "normalize", "saturate", "coherent", "negative_q",
                         "low_snr"});
  endtask

  // noise from zero to all ones, each subband at its own shift, then L2 arguments that round
  // into the exponent and a wide in-phase part of the second layer
  task automatic test_noise();
    run_cases("noise", '{"noise_ladder", "noise_fine", "noise_full", "noise_zero", "noise_high", "log_round",
                         "layer2_wide"});
  endtask

  task automatic test_tlast();
    int refused;
    int total;
    logic [31:0] data;
    refused = 0;
    total = 0;
    load_case(0, "tlast_early");
    load_case(1, "tlast_late");
    power_up(4, 4);
    ce_gap_pct = 10;
    write_ok(IRQ_ENABLE, 32'h2, refused);
    write_ok(CTRL, 32'h1, refused);
    for (int slot = 0; slot < 2; slot++) begin
      feed_hold = 1'b1;
      wait_reports(total, 60000);
      program_case(slot, refused);
      for (int k = 0; k < rep_count[slot]; k++)
        push_report(slot, k);
      feed_hold = 1'b0;
      for (int k = 0; k < rep_count[slot]; k++) begin
        logic want;
        total++;
        want = expected_word(slot, k, 0) >> 34;
        wait_reports(total, 60000);
        settle();
        read_reg(STATUS, data);
        check($sformatf("%s report %0d error flag", case_name[slot], k),
              last_error_flag == want && data[0] == want && reports_bad == 0,
              $sformatf("header flag %b, STATUS %h, expected %b", last_error_flag, data, want));
        read_reg(IRQ_STATUS, data);
        check($sformatf("%s report %0d IRQ_STATUS", case_name[slot], k),
              data == {30'h0, want | (k > 0 && slot == 0) | (slot == 1), 1'b1} && apb_irq === data[1],
              $sformatf("IRQ_STATUS %h, apb_irq %b (ERROR enabled only)", data, apb_irq));
        if (slot == 0 && k == 2)
          check("R5 report after an early tlast", reports_good == total, "processed, not dropped");
        if (slot == 1 && k == 2)
          check("R5 report after a late tlast", reports_good == total, "processed, not dropped");
      end
    end
    settle();
    check_count("tlast report count", total);
    write_ok(IRQ_STATUS, 32'h2, refused);
    expect_reg("ERROR cleared by W1C", IRQ_STATUS, 32'h1);
    check("apb_irq falls with ERROR", apb_irq === 1'b0, $sformatf("apb_irq %b", apb_irq));
    check("tlast legal writes", refused == 0, $sformatf("%0d refused", refused));
  endtask

  // register map, then writes at random times against reports of changing size
  task automatic test_apb();
    logic [31:0] data;
    logic err;
    int refused;
    int total;
    int slot;
    int prev_slot;
    int illegal_ok;
    int mode;
    logic [11:0] bad_addr [10];
    logic [31:0] bad_config [8];
    refused = 0;
    total = 0;
    load_case(0, "s1_l2");
    load_case(1, "s2_l4");
    load_case(2, "s3_l3");
    load_case(3, "reset");
    power_up(4, 4);
    check_reset_values("apb");

    // read and write
    write_ok(CTRL, 32'hFFFF_FFFE, refused);
    expect_reg("CTRL reserved bits", CTRL, 32'h0);
    write_ok(CONFIG, 32'hFFFF_FCF3, refused);
    expect_reg("CONFIG S=19 L=4, reserved bits", CONFIG, 32'h413);
    write_ok(CONFIG, 32'h0000_0201, refused);
    expect_reg("CONFIG S=1 L=2", CONFIG, 32'h201);
    write_ok(CONFIG, 32'h0000_0312, refused);
    expect_reg("CONFIG S=18 L=3", CONFIG, 32'h312);
    write_ok(NOISE, 32'hA5A5_5A5A, refused);
    expect_reg("NOISE pattern 1", NOISE, 32'hA5A5_5A5A);
    write_ok(NOISE, 32'h5A5A_A5A5, refused);
    expect_reg("NOISE pattern 2", NOISE, 32'h5A5A_A5A5);
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF, refused);
    expect_reg("IRQ_ENABLE reserved bits", IRQ_ENABLE, 32'h3);
    write_ok(IRQ_ENABLE, 32'h0000_0002, refused);
    expect_reg("IRQ_ENABLE ERROR only", IRQ_ENABLE, 32'h2);
    write_ok(IRQ_STATUS, 32'hFFFF_FFFF, refused);
    expect_reg("IRQ_STATUS W1C with nothing set", IRQ_STATUS, 32'h0);
    check("apb_irq low with no status", apb_irq === 1'b0, $sformatf("apb_irq %b", apb_irq));

    // illegal addresses, read-only registers and illegal values
    bad_addr = '{12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00E};
    illegal_ok = 0;
    foreach (bad_addr[i]) begin
      apb_read(bad_addr[i], data, err);
      if (err === 1'b1 && data === 32'h0)
        illegal_ok++;
      else
        $display("FAIL read of %h: slverr %b data %h", bad_addr[i], err, data);
      apb_write(bad_addr[i], 32'hFFFF_FFFF, err);
      if (err === 1'b1)
        illegal_ok++;
      else
        $display("FAIL write of %h: slverr %b", bad_addr[i], err);
    end
    check("pslverr for illegal addresses", illegal_ok == 20, $sformatf("%0d of 20 accesses", illegal_ok));
    illegal_ok = 0;
    apb_write(STATUS, 32'hFFFF_FFFF, err);
    illegal_ok += err === 1'b1;
    apb_write(REPORT_COUNT, 32'hFFFF_FFFF, err);
    illegal_ok += err === 1'b1;
    apb_write(ID, 32'h0, err);
    illegal_ok += err === 1'b1;
    check("pslverr for read-only writes", illegal_ok == 3, $sformatf("%0d of 3", illegal_ok));
    bad_config = '{32'h400, 32'h414, 32'h41F, 32'h005, 32'h105, 32'h505, 32'h705, 32'h000};
    illegal_ok = 0;
    foreach (bad_config[i]) begin
      apb_write(CONFIG, bad_config[i], err);
      if (err === 1'b1)
        illegal_ok++;
      else
        $display("FAIL CONFIG %h accepted", bad_config[i]);
    end
    check("pslverr for illegal CONFIG", illegal_ok == 8, $sformatf("%0d of 8", illegal_ok));
    expect_reg("registers kept after refused writes: CTRL", CTRL, 32'h0);
    expect_reg("registers kept after refused writes: CONFIG", CONFIG, 32'h312);
    expect_reg("registers kept after refused writes: NOISE", NOISE, 32'h5A5A_A5A5);
    expect_reg("registers kept after refused writes: IRQ_ENABLE", IRQ_ENABLE, 32'h2);
    check_reset_values_ro();

    // writes at random times; each report runs with the values in place when its estimates arrive
    rpt_gap_pct = 20;
    write_ok(IRQ_ENABLE, 32'h1, refused);
    feed_hold = 1'b1;
    prev_slot = 0;
    program_case(0, refused);
    write_ok(CTRL, 32'h1, refused);
    push_report(0, 0);
    feed_hold = 1'b0;
    total = 1;
    wait_started(1, 2000);
    for (int k = 1; k < 9; k++) begin
      slot = rnd_range(0, 2);
      if (slot == prev_slot)
        slot = (slot + 1) % 3;
      mode = k % 4;
      feed_hold = 1'b1;
      case (mode)
        0: begin
          // idle: the core is stopped, then restarted
          wait_reports(total, 60000);
          write_ok(CTRL, 32'h0, refused);
          wait_clk(rnd_range(20, 300));
          program_case(slot, refused);
          write_ok(CTRL, 32'h1, refused);
        end
        1: begin
          // mid-report
          wait_clk(rnd_range(10, 5000));
          write_ok(NOISE, rnd(), refused);
          write_ok(CONFIG, 32'h413, refused);
          program_case(slot, refused);
        end
        2: begin
          // with the report stream held
          rpt_hold = 1'b1;
          while (!(e_rpt_valid === 1'b1) && tlast_total < total)
            @(posedge clk);
          wait_clk(rnd_range(1, 50));
          write_ok(NOISE, rnd(), refused);
          program_case(slot, refused);
          write_ok(IRQ_STATUS, 32'h1, refused);
          wait_clk(rnd_range(100, 400));
          rpt_hold = 1'b0;
        end
        default: begin
          // written mid-report, then written again as the last word goes out and the next snapshot is taken
          wait_clk(rnd_range(10, 3000));
          program_case(slot, refused);
          push_report(slot, k % rep_count[slot]);
          feed_hold = 1'b0;
          while (!(rpt_tvalid === 1'b1 && rpt_tlast === 1'b1) && tlast_total < total)
            @(negedge clk);
          program_case(slot, refused);
          write_ok(IRQ_ENABLE, 32'h1, refused);
        end
      endcase
      if (mode != 3)
        push_report(slot, k % rep_count[slot]);
      feed_hold = 1'b0;
      total++;
      wait_started(total, 100000);
      check($sformatf("R4 report %0d, writes %s", k - 1,
                      mode == 0 ? "while idle" : mode == 1 ? "mid-report" :
                      mode == 2 ? "with rpt_tready low" : "at the boundary"),
            refused == 0, $sformatf("%0d legal writes refused so far", refused));
      prev_slot = slot;
    end
    wait_reports(total, 60000);
    check("R4 reports under changing configuration", reports_good == total && reports_bad == 0,
          $sformatf("%0d of %0d bit-exact", reports_good, total));

    // a cleared ENABLE lets the report in flight finish and starts no load
    feed_hold = 1'b1;
    program_case(3, refused);
    push_report(3, 0);
    push_report(3, 1);
    feed_hold = 1'b0;
    total++;
    wait_started(total, 2000);
    wait_clk(rnd_range(100, 3000));
    write_ok(CTRL, 32'h0, refused);
    wait_reports(total, 60000);
    wait_clk(3000);
    check("ENABLE cleared mid-report", reports_started == total && reports_good == total,
          $sformatf("report sent, %0d loads started, %0d expected", reports_started, total));
    write_ok(CTRL, 32'h1, refused);
    total++;
    wait_reports(total, 60000);
    check("ENABLE set again", reports_good == total, $sformatf("%0d of %0d bit-exact", reports_good, total));

    // interrupt status
    settle();
    check_count("apb report count", total);
    expect_reg("IRQ_STATUS DONE", IRQ_STATUS, 32'h1);
    check("apb_irq with DONE enabled", apb_irq === 1'b1, $sformatf("apb_irq %b", apb_irq));
    write_ok(IRQ_ENABLE, 32'h2, refused);
    wait_pclk(2);
    check("apb_irq masked", apb_irq === 1'b0, $sformatf("apb_irq %b", apb_irq));
    write_ok(IRQ_ENABLE, 32'h1, refused);
    write_ok(IRQ_STATUS, 32'h2, refused);
    expect_reg("W1C of ERROR keeps DONE", IRQ_STATUS, 32'h1);
    write_ok(IRQ_STATUS, 32'h0, refused);
    expect_reg("write of 0 keeps DONE", IRQ_STATUS, 32'h1);
    write_ok(IRQ_STATUS, 32'h1, refused);
    expect_reg("W1C of DONE", IRQ_STATUS, 32'h0);
    wait_pclk(2);
    check("apb_irq falls after W1C", apb_irq === 1'b0, $sformatf("apb_irq %b", apb_irq));
    check("apb legal writes", refused == 0, $sformatf("%0d refused", refused));
    check("rpt_tready held low", ready_while_held == 0, "no word taken while held");
  endtask

  task automatic check_reset_values_ro();
    expect_reg("registers kept after refused writes: STATUS", STATUS, 32'h0);
    expect_reg("registers kept after refused writes: REPORT_COUNT", REPORT_COUNT, 32'h0);
    expect_reg("registers kept after refused writes: ID", ID, ID_VALUE);
  endtask

  // rst_n alone in every phase, presetn alone after odd and even counts, both together
  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] irq_before;
    int refused;
    int total;
    int counted;
    int start;
    int length;
    int tail;
    int wide_end;
    int offsets [12];
    string phases [12];
    bit irq_pin;
    refused = 0;
    load_case(0, "reset");
    load_case(1, "saturate");
    load_case(2, "quiet");
    power_up(4, 4);
    rpt_gap_pct = 10;
    start_case(0, 1, refused);
    wait_reports(1, 30000);
    total = 1;
    counted = 1;
    length = tlast_cyc[0] - last_start_cyc;
    wide_end = (32 + 8192) * subbands[0];
    if (length < wide_end + 64)
      wide_end = length / 2;
    tail = length - wide_end;
    $display("report of S=%0d L=%0d: %0d cycles from the first beat to the last word", subbands[0],
             beams[0], length);

    // rst_n alone: offsets from the first beat of the load
    phases = '{"load", "wideband pass", "tail 1/8", "tail 2/8", "tail 3/8", "tail 4/8", "tail 5/8",
               "tail 6/8", "tail 7/8", "report stream held", "mid-packet", "load, long reset"};
    offsets[0] = rnd_range(1, 30);
    offsets[1] = rnd_range(wide_end / 8, wide_end * 7 / 8);
    for (int i = 2; i < 9; i++)
      offsets[i] = wide_end + tail * (i - 1) / 8 + rnd_range(0, 10);
    offsets[9] = -1;
    offsets[10] = -2;
    offsets[11] = rnd_range(1, 30);
    for (int i = 0; i < 12; i++) begin
      settle();
      read_reg(REPORT_COUNT, data);
      read_reg(IRQ_STATUS, irq_before);
      irq_pin = apb_irq;
      push_report(0, (total + i) % rep_count[0]);
      start = reports_started;
      wait_started(start + 1, 30000);
      if (offsets[i] >= 0)
        wait_clk(offsets[i]);
      else begin
        rpt_hold = 1'b1;
        while (!(e_rpt_valid === 1'b1)) @(posedge clk);
        if (offsets[i] == -2) begin
          rpt_hold = 1'b0;
          while (mon_word < 2) @(posedge clk);
          rpt_hold = 1'b1;
          wait_clk(rnd_range(1, 20));
        end
      end
      core_reset(i == 11 ? rnd_range(5, 40) : 4);
      rpt_hold = 1'b0;
      wait_clk(200);
      settle();
      check($sformatf("rst_n alone in %s after %s count", phases[i], counted % 2 ? "odd" : "even"),
            reports_lost == i + 1 && tlast_total == total,
            $sformatf("%0d lost, %0d sent", reports_lost, tlast_total));
      expect_reg($sformatf("rst_n in %s: REPORT_COUNT unchanged", phases[i]), REPORT_COUNT, data);
      expect_reg($sformatf("rst_n in %s: IRQ_STATUS unchanged", phases[i]), IRQ_STATUS, irq_before);
      check($sformatf("rst_n in %s: apb_irq unchanged", phases[i]), apb_irq === irq_pin,
            $sformatf("apb_irq %b", apb_irq));
      // a full report every third trial moves the count between odd and even
      if (i % 3 == 2) begin
        push_report(0, (total + i + 1) % rep_count[0]);
        total++;
        counted++;
        wait_reports(total, 30000);
      end
    end
    // rst_n at every beat of a load and after every word of a report
    start = reports_lost;
    for (int beat = 0; beat < 32 * subbands[0]; beat++) begin
      int first;
      push_report(0, beat % rep_count[0]);
      first = beats_total;
      wait_started(reports_started + 1, 30000);
      while (beats_total - first < beat + 1)
        @(posedge clk);
      core_reset(4);
    end
    for (int word = 0; word < 3 + subbands[0] - 1; word++) begin
      push_report(0, word % rep_count[0]);
      rpt_budget = word + 1;
      wait_started(reports_started + 1, 30000);
      while (rpt_budget > 0)
        @(posedge clk);
      wait_clk(rnd_range(1, 8));
      core_reset(4);
      rpt_budget = -1;
    end
    wait_clk(200);
    settle();
    check("rst_n at every beat and every word", reports_lost - start == 32 * subbands[0] + 2 + subbands[0]
          && tlast_total == total, $sformatf("%0d reports lost, %0d sent", reports_lost - start, tlast_total));
    expect_reg("rst_n at every beat and every word: REPORT_COUNT", REPORT_COUNT, 32'(counted));

    expect_reg("rst_n alone: CONFIG kept", CONFIG, 32'(subbands[0]) | (32'(beams[0]) << 8));
    expect_reg("rst_n alone: NOISE kept", NOISE, meta_mem[3]);
    expect_reg("rst_n alone: CTRL kept", CTRL, 32'h1);

    // rst_n ends, the next report must be bit-exact with sequence number 0
    push_report(0, 1);
    total++;
    counted++;
    wait_reports(total, 30000);
    check("report after rst_n", reports_bad == 0 && reports_good == total,
          $sformatf("%0d of %0d bit-exact, sequence restarted", reports_good, total));

    // rst_n of minimum length in each cycle of a wideband item of a saturated report;
    // nothing of it may reach the quiet report that follows
    start = reports_lost;
    for (int k = 0; k < 16; k++) begin
      program_case(1, refused);
      push_report(1, 0);
      wait_started(reports_started + 1, 30000);
      wait_clk(300 + k);
      core_reset(4);
      program_case(2, refused);
      push_report(2, 0);
      total++;
      counted++;
      wait_reports(total, 30000);
    end
    check("rst_n in each cycle of a wideband item, then a quiet report",
          reports_lost - start == 16 && reports_bad == 0 && reports_good == total,
          $sformatf("%0d lost, %0d of %0d bit-exact", reports_lost - start, reports_good, total));
    program_case(0, refused);

    // presetn alone in each phase, after odd and even counts
    phases = '{"load", "wideband pass", "tail 1/4", "tail 2/4", "tail 3/4", "report stream held", "", "", "", "",
               "", ""};
    offsets[0] = rnd_range(1, 30);
    offsets[1] = rnd_range(wide_end / 8, wide_end * 7 / 8);
    for (int i = 2; i < 5; i++)
      offsets[i] = wide_end + tail * (i - 1) / 4 + rnd_range(0, 10);
    offsets[5] = -1;
    for (int i = 0; i < 6; i++) begin
      string parity;
      settle();
      read_reg(REPORT_COUNT, data);
      if (data % 2 != 32'(1 - i % 2)) begin
        push_report(0, total % rep_count[0]);
        total++;
        wait_reports(total, 30000);
        settle();
        read_reg(REPORT_COUNT, data);
      end
      parity = data % 2 == 1 ? "odd" : "even";
      push_report(0, (total + 3) % rep_count[0]);
      total++;
      wait_started(reports_started + 1, 30000);
      if (offsets[i] >= 0)
        wait_clk(offsets[i]);
      else begin
        rpt_hold = 1'b1;
        while (!(e_rpt_valid === 1'b1)) @(posedge clk);
      end
      apb_reset(4);
      parity = {parity, " count, ", phases[i]};
      read_reg(CTRL, data);
      check({"presetn alone after ", parity, ": first access"}, data == 0,
            $sformatf("CTRL read %h in the first cycle after presetn", data));
      if (i == 0)
        check_reset_values({"presetn after ", parity, ":"});
      rpt_hold = 1'b0;
      push_report(0, (total + 1) % rep_count[0]);
      wait_reports(total, 30000);
      start = reports_started;
      settle();
      check_count({"presetn after ", parity, ": only the report in flight counted"}, 1);
      expect_reg({"presetn after ", parity, ": IRQ_STATUS"}, IRQ_STATUS, 32'h1);
      check({"presetn after ", parity, ": apb_irq masked"}, apb_irq === 1'b0,
            $sformatf("apb_irq %b", apb_irq));
      wait_clk(500);
      check({"presetn after ", parity, ": no load with ENABLE clear"}, reports_started == start,
            $sformatf("%0d loads started after the report", reports_started - start));
      program_case(0, refused);
      write_ok(IRQ_ENABLE, 32'h1, refused);
      write_ok(CTRL, 32'h1, refused);
      total++;
      wait_reports(total, 30000);
      settle();
      check_count({"presetn after ", parity, ": count after the next report"}, 2);
    end

    // presetn just after a report ends: the done event in flight is not counted
    push_report(0, 2);
    total++;
    wait_reports(total, 30000);
    wait_clk(rnd_range(0, 3));
    apb_reset(4);
    settle();
    check_count("presetn at the report end", 0);
    expect_reg("presetn at the report end: IRQ_STATUS", IRQ_STATUS, 32'h0);

    // both together in mid-report
    program_case(0, refused);
    write_ok(IRQ_ENABLE, 32'h1, refused);
    write_ok(CTRL, 32'h1, refused);
    push_report(0, 3);
    wait_started(reports_started + 1, 30000);
    wait_clk(rnd_range(100, 6000));
    start = reports_lost;
    both_reset(4, 4, rnd_range(0, 6));
    check("both resets mid-report", reports_lost == start + 1, "report in flight lost");
    check_reset_values("both resets");
    program_case(0, refused);
    write_ok(IRQ_ENABLE, 32'h1, refused);
    write_ok(CTRL, 32'h1, refused);
    push_report(0, 4);
    total++;
    wait_reports(total, 30000);
    settle();
    check_count("both resets: count", 1);
    check("reset run reports", reports_bad == 0 && reports_good == total,
          $sformatf("%0d of %0d bit-exact", reports_good, total));
    check("reset legal writes", refused == 0, $sformatf("%0d refused", refused));
  endtask

  // One report with its last word held until a pclk edge and then for stall more clk cycles,
  // and rst_n first sampled low at clk edge k from the edge that takes that word. IRQ_ENABLE
  // is ERROR only, so apb_irq must follow the report's flag.
  task automatic done_trial(input int slot, input int rep, input int k, input int stall, output bit taken,
                            output bit counted, inout int flag_errors, inout int refused);
    logic [31:0] count_before;
    logic [31:0] status_before;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] irq;
    bit flag;
    int start;
    int sent;
    flag = expected_word(slot, rep, 0) >> 34;
    program_case(slot, refused);
    write_ok(IRQ_STATUS, 32'h3, refused);
    read_reg(REPORT_COUNT, count_before);
    read_reg(STATUS, status_before);

    // every word but the last
    rpt_budget = 2 + subbands[slot];
    push_report(slot, rep);
    feed_hold = 1'b0;
    start = cyc;
    while (!(rpt_budget == 0 && e_rpt_valid === 1'b1)) begin
      @(posedge clk);
      if (cyc - start > 30000) begin
        fault($sformatf("timeout: last word of %s/%0d not offered", case_name[slot], rep));
        finish_run();
      end
    end
    feed_hold = 1'b1;
    sent = tlast_total;

    // the word is taken at edge stall + 4 after the reference edge
    @(posedge pclk);
    @(posedge clk);
    fork
      begin
        repeat (3 + stall) @(posedge clk);
        rpt_budget = -1;
      end
      begin
        repeat (3 + stall + k) @(posedge clk);
        rst_cmd = 1'b1;
        repeat (4) @(posedge clk);
        rst_cmd = 1'b0;
      end
    join
    wait_clk(8);
    settle();

    taken = tlast_total != sent;
    read_reg(REPORT_COUNT, data);
    read_reg(STATUS, status);
    read_reg(IRQ_STATUS, irq);
    counted = data == count_before + 32'd1;
    if (data != count_before + 32'(taken)) begin
      fault($sformatf("REPORT_COUNT %0d after %0d, last word taken %b, rst_n at k = %0d, stall %0d", data,
                      count_before, taken, k, stall));
    end
    if (counted ? status != 32'(flag) || irq != {30'd0, flag, 1'b1} || apb_irq !== flag
                : status != status_before || irq != 32'h0 || apb_irq !== 1'b0) begin
      flag_errors++;
      $display("FAIL %s/%0d flag %b, count %0d after %0d: STATUS %h, IRQ_STATUS %h, apb_irq %b, rst_n at k = %0d at cycle %0d",
               case_name[slot], rep, flag, data, count_before, status, irq, apb_irq, k, cyc);
    end
  endtask

  // One report with its last word held while presetn is low for length pclk cycles. One pclk half
  // cycle inside the reset is stretched so that presetn rises phase_ps after a clk edge, and the word
  // is released to be taken at clk edge target from the rise, where edge 0 is the last one before
  // the rise. The offset returned is measured from the rise and the edge that took the word.
  task automatic presetn_trial(input int slot, input int rep, input int target, input int phase_ps,
                               input int length, output int offset, output bit aimed,
                               output logic [31:0] count, output logic [31:0] status,
                               output logic [31:0] irq, inout int refused);
    longint clk_ps;
    longint period_ps;
    longint half_ps;
    longint rise_ps;
    longint edge_ps;
    longint stretch_ps;
    longint delta_ps;
    real saved_half;
    int start;
    int sent;
    program_case(slot, refused);
    write_ok(CTRL, 32'h1, refused);

    // every word but the last, then the stream is held
    rpt_budget = 2 + subbands[slot];
    push_report(slot, rep);
    feed_hold = 1'b0;
    start = cyc;
    while (!(rpt_budget == 0 && e_rpt_valid === 1'b1)) begin
      @(posedge clk);
      if (cyc - start > 30000) begin
        fault($sformatf("timeout: last word of %s/%0d not offered", case_name[slot], rep));
        finish_run();
      end
    end
    feed_hold = 1'b1;
    rpt_hold = 1'b1;
    rpt_budget = -1;
    sent = tlast_total;

    // edge times of both clocks
    @(posedge clk);
    clk_ps = now_ps();
    @(posedge clk);
    period_ps = now_ps() - clk_ps;
    @(posedge pclk);
    half_ps = now_ps();
    @(negedge pclk);
    half_ps = now_ps() - half_ps;
    saved_half = pclk_half;

    // pclk_half is changed 100 ps after an edge, once the running half cycle has read it
    fork
      apb_reset(length);
      begin
        wait (presetn === 1'b0);
        rise_ps = now_ps() + 2 * length * half_ps;
        edge_ps = rise_ps - 1 - (rise_ps - 1 - clk_ps) % period_ps;
        stretch_ps = ((phase_ps - (rise_ps - edge_ps)) % period_ps + period_ps) % period_ps;
        rise_ps += stretch_ps;
        edge_ps = rise_ps - 1 - (rise_ps - 1 - clk_ps) % period_ps;
        #0.1;
        pclk_half = real'(half_ps + stretch_ps) / 1000.0;
        @(posedge pclk);
        #0.1;
        pclk_half = saved_half;
        delta_ps = edge_ps + (target - 1) * period_ps + 100 - now_ps();
        if (delta_ps <= 0)
          fault($sformatf("presetn trial: edge %0d from the rise already passed", target));
        else
          #(real'(delta_ps) / 1000.0);
        rpt_hold = 1'b0;
      end
    join
    wait_clk(8);
    settle();
    if (tlast_total == sent)
      fault($sformatf("presetn trial: last word of %s/%0d not taken", case_name[slot], rep));

    delta_ps = last_word_ps - presetn_rise_ps;
    if (delta_ps > 0)
      offset = int'((delta_ps + period_ps - 1) / period_ps);
    else
      offset = int'(delta_ps / period_ps);
    aimed = delta_ps != 0 && presetn_rise_ps == rise_ps && presetn_rise_ps - edge_ps == phase_ps && offset == target;
    read_reg(REPORT_COUNT, count);
    read_reg(STATUS, status);
    read_reg(IRQ_STATUS, irq);
  endtask

  // resets of minimum length in each cycle of the snapshot and done handshakes
  task automatic test_cdc();
    logic [31:0] data;
    int refused;
    int total;
    int start;
    int kind;
    int offset;
    int hung;
    int miscounted;
    int released;
    int snapshot_cycles;
    int trials;
    int flag_errors;
    int lost_taken;
    int counted_untaken;
    int tries [DONE_LAST_K - DONE_FIRST_K + 1];
    int taken_tries [DONE_LAST_K - DONE_FIRST_K + 1];
    int lost [DONE_LAST_K - DONE_FIRST_K + 1];
    real run_pclk_half;
    int rise_trials;
    int rise_missed;
    int rise_miscounted;
    int rise_flags_off;
    int rise_flag_counted;
    int rise_tries [13];
    int rise_counted [13];
    int clk_period_ps;
    refused = 0;
    total = 0;
    hung = 0;
    load_case(0, "reset");
    load_case(1, "tlast_late");
    power_up(4, 4);
    write_ok(IRQ_ENABLE, 32'h1, refused);
    program_case(0, refused);
    write_ok(CTRL, 32'h1, refused);

    // time from the estimates being offered to the first beat taken
    feed_hold = 1'b1;
    push_report(0, 0);
    @(posedge clk);
    start = cyc;
    released = beats_total;
    feed_hold = 1'b0;
    while (beats_total == released && cyc - start < 1000)
      @(posedge clk);
    snapshot_cycles = cyc - start;
    feed_hold = 1'b1;
    core_reset(4);
    feed_slot_q.delete();
    feed_rep_q.delete();
    feed_active = 1'b0;
    wait_clk(4);
    check("snapshot before the load", snapshot_cycles < 100,
          $sformatf("first beat taken %0d cycles after ce_tvalid", snapshot_cycles));

    // snapshot: estimates offered, a reset after offset cycles, then a load must open
    trials = 3 * (snapshot_cycles + 4);
    for (int trial = 0; trial < trials; trial++) begin
      int waited;
      kind = trial % 3;
      offset = trial / 3;
      push_report(0, trial % rep_count[0]);
      @(posedge clk);
      released = beats_total;
      feed_hold = 1'b0;
      wait_clk(offset);
      if (kind == 0)
        core_reset(4);
      else if (kind == 1)
        apb_reset(4);
      else
        both_reset(4, 4, rnd_range(0, 5));
      start = kind == 1 ? released : beats_total;
      if (kind != 0) begin
        program_case(0, refused);
        write_ok(IRQ_ENABLE, 32'h1, refused);
        write_ok(CTRL, 32'h1, refused);
      end
      if (feed_slot_q.size() == 0 && !feed_active)
        push_report(0, trial % rep_count[0]);
      waited = 0;
      while (beats_total == start && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (beats_total == start) begin
        hung++;
        $display("FAIL no estimate taken after reset kind %0d at offset %0d", kind, offset);
      end
      feed_hold = 1'b1;
      core_reset(4);
      feed_slot_q.delete();
      feed_rep_q.delete();
      feed_active = 1'b0;
      wait_clk(4);
    end
    check("resets in each cycle of the snapshot handshake", hung == 0,
          $sformatf("%0d trials at offsets 0 to %0d, %0d with no load opened", trials, trials / 3 - 1, hung));
    settle();
    check_count("snapshot trials: no done event", 0);

    // rst_n at each edge k around the last word of a report. The first round runs pclk at
    // exactly 5 ns, so that five stalls put the word at each phase of pclk; later rounds (+rounds)
    // draw a period of 4.95 to 5.05 ns. Every report with its last word taken must be counted,
    // with its flag, and every other report must not.
    flag_errors = 0;
    lost_taken = 0;
    counted_untaken = 0;
    foreach (tries[i]) begin
      tries[i] = 0;
      taken_tries[i] = 0;
      lost[i] = 0;
    end
    write_ok(IRQ_ENABLE, 32'h2, refused);
    run_pclk_half = pclk_half;
    trials = 0;
    for (int round = 0; round < done_rounds; round++) begin
      pclk_half = round == 0 ? 2.5 : real'(rnd_range(4950, 5050)) / 2000.0;
      for (int k = DONE_FIRST_K; k <= DONE_LAST_K; k++) begin
        int stalls;
        stalls = k >= 1 && k <= 5 ? 5 : 1;
        for (int i = 0; i < stalls; i++) begin
          int slot;
          int stall;
          bit taken;
          bit counted_now;
          slot = k >= 6 || trials % 2 == 1 ? 1 : 0;
          stall = stalls == 5 ? i : round == 0 ? (k + 5) % 5 : rnd_range(0, 4);
          done_trial(slot, slot == 1 ? 1 : trials % rep_count[0], k, stall, taken, counted_now, flag_errors,
                     refused);
          trials++;
          total += int'(taken);
          tries[k - DONE_FIRST_K]++;
          taken_tries[k - DONE_FIRST_K] += int'(taken);
          lost[k - DONE_FIRST_K] += int'(!counted_now);
          lost_taken += int'(taken && !counted_now);
          counted_untaken += int'(!taken && counted_now);
        end
      end
    end
    pclk_half = run_pclk_half;
    for (int k = DONE_FIRST_K; k <= DONE_LAST_K; k++)
      $display("rst_n at k = %0d: %0d of %0d not counted, last word taken in %0d", k, lost[k - DONE_FIRST_K],
               tries[k - DONE_FIRST_K], taken_tries[k - DONE_FIRST_K]);
    check("rst_n after the last word: every report taken counted", lost_taken == 0,
          $sformatf("%0d trials at k = %0d to %0d, %0d taken and not counted", trials, DONE_FIRST_K, DONE_LAST_K,
                    lost_taken));
    check("rst_n before the last word is taken: no done event", counted_untaken == 0,
          $sformatf("%0d counted without the last word", counted_untaken));
    check("rst_n after the last word: STATUS, IRQ_STATUS and apb_irq", flag_errors == 0,
          $sformatf("%0d trials with the error flag, status or interrupt off the count", flag_errors));

    // presetn and both resets every 4 cycles after the last word; the count restarts at 0
    miscounted = 0;
    program_case(0, refused);
    write_ok(IRQ_ENABLE, 32'h1, refused);
    for (int trial = 0; trial < 20; trial++) begin
      kind = trial < 10 ? 1 : 2;
      offset = trial < 10 ? 4 * trial : 4 * (trial - 10) + 2;
      push_report(0, trial % rep_count[0]);
      feed_hold = 1'b0;
      total++;
      wait_reports(total, 30000);
      feed_hold = 1'b1;
      wait_clk(offset);
      if (kind == 1)
        apb_reset(4);
      else
        both_reset(4, 4, rnd_range(0, 5));
      program_case(0, refused);
      write_ok(IRQ_ENABLE, 32'h1, refused);
      write_ok(CTRL, 32'h1, refused);
      settle();
      read_reg(REPORT_COUNT, data);
      if (data != 32'd0) begin
        miscounted++;
        $display("FAIL REPORT_COUNT %0d, expected 0, after reset kind %0d at offset %0d", data, kind, offset);
      end
    end
    check("presetn and both resets in each cycle of the done handshake", miscounted == 0,
          $sformatf("20 trials, %0d miscounted", miscounted));

    // presetn against the last word of a report, taken from edge -6 to +6 of the rise; the edges
    // around the boundary get the rise at four phases of clk, the others at one random phase
    rise_trials = 0;
    rise_missed = 0;
    rise_miscounted = 0;
    rise_flags_off = 0;
    rise_flag_counted = 0;
    foreach (rise_tries[i]) begin
      rise_tries[i] = 0;
      rise_counted[i] = 0;
    end
    clk_period_ps = int'(2000.0 * clk_half);
    for (int target = -6; target <= 6; target++) begin
      int phases;
      phases = target >= -1 && target <= 3 ? 4 : 1;
      for (int i = 0; i < phases; i++) begin
        int slot;
        int rep;
        int phase_ps;
        int edge_offset;
        bit aimed;
        bit flag;
        bit counted_now;
        bit count_ok;
        bit flags_ok;
        logic [31:0] count;
        logic [31:0] status;
        logic [31:0] irq;
        slot = rise_trials % 2;
        rep = slot == 1 ? 1 : rise_trials % rep_count[0];
        flag = expected_word(slot, rep, 0) >> 34;
        if (phases == 1)
          phase_ps = rnd_range(1, clk_period_ps - 1);
        else if (i == 0)
          phase_ps = 1;
        else if (i == 3)
          phase_ps = clk_period_ps - 1;
        else
          phase_ps = rnd_range(2 + (i - 1) * clk_period_ps / 2, i * clk_period_ps / 2 - 2);
        presetn_trial(slot, rep, target, phase_ps, 4 + rise_trials % 3, edge_offset, aimed, count, status, irq,
                      refused);
        rise_trials++;
        total++;
        counted_now = count == 32'd1;
        if (edge_offset <= 0)
          count_ok = count == 32'd0;
        else if (edge_offset == 1)
          count_ok = count <= 32'd1;
        else
          count_ok = counted_now;
        if (counted_now)
          flags_ok = status == 32'(flag) && irq == {30'd0, flag, 1'b1};
        else
          flags_ok = status == 32'd0 && irq == 32'd0;
        rise_missed += int'(!aimed);
        rise_miscounted += int'(!count_ok);
        rise_flags_off += int'(!flags_ok);
        rise_flag_counted += int'(counted_now && flag);
        if (edge_offset >= -6 && edge_offset <= 6) begin
          rise_tries[edge_offset + 6]++;
          rise_counted[edge_offset + 6] += int'(counted_now);
        end
        if (!aimed || !count_ok || !flags_ok)
          $display("FAIL presetn %0d pclk cycles, rise %0d ps after a clk edge, last word of %s/%0d (flag %b) at edge %0d (aimed at %0d): REPORT_COUNT %0d, STATUS %h, IRQ_STATUS %h",
                   4 + (rise_trials - 1) % 3, phase_ps, case_name[slot], rep, flag, edge_offset, target, count,
                   status, irq);
      end
    end
    for (int i = 0; i < 13; i++)
      $display("presetn rise to last word at edge %0d: %0d of %0d counted", i - 6, rise_counted[i], rise_tries[i]);
    check("presetn against the last word: count and flags", rise_missed == 0 && rise_miscounted == 0
          && rise_flags_off == 0 && rise_flag_counted > 0,
          $sformatf("%0d trials at edges -6 to 6, %0d off their edge, %0d miscounted, %0d with STATUS or IRQ_STATUS off, %0d counted with the error flag",
                    rise_trials, rise_missed, rise_miscounted, rise_flags_off, rise_flag_counted));
    program_case(0, refused);
    write_ok(CTRL, 32'h1, refused);

    // afterwards a full report still matches
    push_report(0, 5);
    feed_hold = 1'b0;
    total++;
    wait_reports(total, 30000);
    check("cdc run reports", reports_bad == 0 && reports_good == total,
          $sformatf("%0d of %0d bit-exact", reports_good, total));
    check("cdc legal writes", refused == 0, $sformatf("%0d refused", refused));
  endtask

  // watchdog
  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fault($sformatf("watchdog at %0t", $time));
    finish_run();
  endtask

  initial begin
    real pclk_scale;
    errors = 0;
    checks = 0;
    finished = 1'b0;
    cyc = 0;
    pcyc = 0;
    rst_cmd = 1'b1;
    prst_cmd = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_edge = 0;
    rst_released = 0;
    prst_edge = 0;
    prst_released = 0;
    reset_checks = 0;
    reset_output_errors = 0;
    feed_hold = 1'b0;
    feed_active = 1'b0;
    feed_slot = 0;
    feed_rep = 0;
    feed_beat = 0;
    ce_gap_pct = 0;
    seq_next = 0;
    mon_word = 0;
    mon_bad = 1'b0;
    word_errors = 0;
    reports_started = 0;
    beats_total = 0;
    tlast_total = 0;
    reports_good = 0;
    reports_bad = 0;
    reports_lost = 0;
    last_start_cyc = 0;
    last_header = '0;
    last_error_flag = 1'b0;
    rpt_hold = 1'b0;
    rpt_budget = -1;
    rpt_gap_pct = 0;
    ready_while_held = 0;
    held_drive = 1'b0;
    rpt_valid_seen = 1'b0;
    load_end_cyc = -1;
    load_end_slot = 0;
    latency_errors = 0;
    latency_checks = 0;
    last_word_ps = 0;
    presetn_rise_ps = 0;
    e_rst = 1'b0;
    e_ce_valid = 1'b0;
    e_ce_ready = 1'b0;
    e_rpt_valid = 1'b0;
    e_rpt_ready = 1'b0;
    e_rpt_last = 1'b0;
    e_rpt_data = '0;
    e_clk_ps = 0;
    e_prst = 1'b0;
    e_pready = 1'b0;
    e_pslverr = 1'b0;
    e_prdata = '0;
    ce_tvalid = 1'b0;
    ce_tlast = 1'b0;
    ce_tdata = '0;
    rpt_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("casedir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("rounds=%d", done_rounds))
      done_rounds = 1;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(rnd());
    clk_half = period_ns / 2.0;

    // pclk runs at 5 ns, or within 0.5% of it so that its phase against clk walks
    pclk_scale = test_name == "workload" ? 1.0 : 1.0 + real'(rnd_range(1, 50)) / 10000.0;
    pclk_half = 2.5 * pclk_scale;
    pclk_start = real'(rnd_range(0, 4999)) / 1000.0;
    $display("test %s seed %0d clk %0.3f ns pclk %0.4f ns phase %0.3f ns", test_name, seed, period_ns,
             2.0 * pclk_half, pclk_start);

    fork
      run_clk();
      run_pclk();
      watchdog(period_ns * 1000000.0 * done_rounds);
    join_none

    case (test_name)
      "workload": test_workload();
      "s19": test_s19();
      "cases": test_cases();
      "noise": test_noise();
      "tlast": test_tlast();
      "apb": test_apb();
      "reset": test_reset();
      "cdc": test_cdc();
      default: check("test name", 1'b0, {"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
