module nyala_pmi #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] ce_tdata,
  input  logic         ce_tvalid,
  input  logic         ce_tlast,
  output logic         ce_tready,

  output logic [63:0]  rpt_tdata,
  output logic         rpt_tvalid,
  output logic         rpt_tlast,
  input  logic         rpt_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam logic [2:0] PHASE_SELECT   = 3'd3;
  localparam logic [2:0] PHASE_SECOND   = 3'd4;
  localparam logic [2:0] PHASE_COPHASE  = 3'd5;
  localparam logic [2:0] PHASE_DECISION = 3'd6;

  // the lane channels, feeds and SRAM mapping are drawn for four lanes
  if (LANES != 4) begin : g_lanes_check
    $fatal(1, "nyala_pmi: LANES must be 4");
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;

  pmi_sync u_rst_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (rst)
  );

  pmi_sync u_prst_sync (
    .clk (pclk),
    .d   (~presetn),
    .q   (prst)
  );

  // the APB reset as the core sees it, for the done request and its flag:
  // presetn itself, and the APB registers' reset
  logic apb_rst_early;
  logic apb_rst_core;

  pmi_sync u_presetn_core_sync (
    .clk (clk),
    .d   (~presetn),
    .q   (apb_rst_early)
  );

  pmi_sync u_prst_core_sync (
    .clk (clk),
    .d   (prst),
    .q   (apb_rst_core)
  );

  // crossings
  logic        enable;
  logic        enable_sync;
  logic        snap_req;
  logic        snap_req_sync;
  logic        snap_ack;
  logic        snap_ack_sync;
  logic [40:0] snap_data;
  logic        done_req;
  logic        done_req_sync;
  logic        done_err;
  logic        done_ack;
  logic        done_ack_sync;

  pmi_sync u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_sync)
  );

  pmi_sync u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  pmi_sync u_done_ack_sync (
    .clk (clk),
    .d   (done_ack),
    .q   (done_ack_sync)
  );

  pmi_sync u_snap_req_sync (
    .clk (pclk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  pmi_sync u_done_req_sync (
    .clk (pclk),
    .d   (done_req),
    .q   (done_req_sync)
  );

  // apb registers
  pmi_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst          (prst),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .enable        (enable),
    .snap_req_sync (snap_req_sync),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .done_req_sync (done_req_sync),
    .done_err      (done_err),
    .done_ack      (done_ack)
  );

  // sequencer
  logic [4:0]  subbands;
  logic [2:0]  beams;
  logic [31:0] noise;
  logic [2:0]  phase;
  logic        ce_tvalid_seen;
  logic        load_start;
  logic        load_done;
  logic        load_error;
  logic        wb_start;
  logic        wb_done;
  logic        sel_start;
  logic        sel_done;
  logic        sp_start;
  logic        sp_done;
  logic        cop_start;
  logic        cop_done;
  logic        dec_start;
  logic        dec_done;
  logic        report_error;
  logic [7:0]  report_seq;

  pmi_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable_sync    (enable_sync),
    .ce_tvalid_seen (ce_tvalid_seen),
    .snap_req       (snap_req),
    .snap_ack_sync  (snap_ack_sync),
    .snap_data      (snap_data),
    .subbands       (subbands),
    .beams          (beams),
    .noise          (noise),
    .load_start     (load_start),
    .load_done      (load_done),
    .load_error     (load_error),
    .wb_start       (wb_start),
    .wb_done        (wb_done),
    .sel_start      (sel_start),
    .sel_done       (sel_done),
    .sp_start       (sp_start),
    .sp_done        (sp_done),
    .cop_start      (cop_start),
    .cop_done       (cop_done),
    .dec_start      (dec_start),
    .dec_done       (dec_done),
    .phase          (phase),
    .report_error   (report_error),
    .report_seq     (report_seq),
    .done_req       (done_req),
    .done_err       (done_err),
    .done_ack_sync  (done_ack_sync),
    .apb_rst_early  (apb_rst_early),
    .apb_rst_core   (apb_rst_core)
  );

  // estimate ingest
  logic [3:0]        write_enable;
  logic [1:0][7:0]   write_addr;
  logic [1:0][127:0] write_data;

  pmi_ce_ingest u_ce_ingest (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce_tdata       (ce_tdata),
    .ce_tvalid      (ce_tvalid),
    .ce_tlast       (ce_tlast),
    .ce_tready      (ce_tready),
    .subbands       (subbands),
    .load_start     (load_start),
    .ce_tvalid_seen (ce_tvalid_seen),
    .load_done      (load_done),
    .load_error     (load_error),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  // pass control and phasors
  logic [1:0]       group_q1;
  logic [1:0]       group_q2;
  logic [15:0]      beam_pos;
  logic [1:0]       read_enable;
  logic [1:0][7:0]  read_addr;
  logic [1:0][50:0] phasor;
  logic [1:0]       mac_valid;
  logic [1:0]       mac_first;
  logic [1:0]       mac_last;

  pmi_coeff_gen u_coeff_gen (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .wb_start    (wb_start),
    .sp_start    (sp_start),
    .subbands    (subbands),
    .beams       (beams),
    .group_q1    (group_q1),
    .group_q2    (group_q2),
    .beam_pos    (beam_pos),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .phasor      (phasor),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .mac_last    (mac_last)
  );

  // channel SRAMs, feeds and lanes; lanes 0 and 1 share mouth 0, lanes 2 and 3 mouth 1
  logic [3:0]        ce_ram_ce;
  logic [3:0]        ce_ram_we;
  logic [3:0][7:0]   ce_ram_addr;
  logic [3:0][127:0] ce_ram_wdata;
  logic [3:0][127:0] ce_ram_rdata;
  logic [3:0][48:0]  estimate;
  logic [3:0][31:0]  proj;
  logic [3:0]        proj_valid;

  for (genvar r = 0; r < 4; r++) begin : g_lane
    pmi_lane_feed u_feed (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .write_enable (write_enable[r]),
      .write_addr   (write_addr[r/2]),
      .write_data   (write_data[r/2]),
      .read_enable  (read_enable[r/2]),
      .read_addr    (read_addr[r/2]),
      .ram_ce       (ce_ram_ce[r]),
      .ram_we       (ce_ram_we[r]),
      .ram_addr     (ce_ram_addr[r]),
      .ram_wdata    (ce_ram_wdata[r]),
      .ram_rdata    (ce_ram_rdata[r]),
      .estimate     (estimate[r])
    );

    pmi_proj_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .phasor     (phasor[r/2]),
      .mac_valid  (mac_valid[r/2]),
      .mac_first  (mac_first[r/2]),
      .mac_last   (mac_last[r/2]),
      .estimate   (estimate[r]),
      .proj       (proj[r]),
      .proj_valid (proj_valid[r])
    );
  end

  pmi_sram_256x128 u_ce_ram0 (
    .clk   (clk),
    .ce    (ce_ram_ce[0]),
    .we    (ce_ram_we[0]),
    .addr  (ce_ram_addr[0]),
    .wdata (ce_ram_wdata[0]),
    .rdata (ce_ram_rdata[0])
  );

  pmi_sram_256x128 u_ce_ram1 (
    .clk   (clk),
    .ce    (ce_ram_ce[1]),
    .we    (ce_ram_we[1]),
    .addr  (ce_ram_addr[1]),
    .wdata (ce_ram_wdata[1]),
    .rdata (ce_ram_rdata[1])
  );

  pmi_sram_256x128 u_ce_ram2 (
    .clk   (clk),
    .ce    (ce_ram_ce[2]),
    .we    (ce_ram_we[2]),
    .addr  (ce_ram_addr[2]),
    .wdata (ce_ram_wdata[2]),
    .rdata (ce_ram_rdata[2])
  );

  pmi_sram_256x128 u_ce_ram3 (
    .clk   (clk),
    .ce    (ce_ram_ce[3]),
    .we    (ce_ram_we[3]),
    .addr  (ce_ram_addr[3]),
    .wdata (ce_ram_wdata[3]),
    .rdata (ce_ram_rdata[3])
  );

  // wideband power and beam selection
  logic        acc_ram_ce;
  logic        acc_ram_we;
  logic [7:0]  acc_ram_addr;
  logic [31:0] acc_ram_wdata;
  logic        sel_ram_ce;
  logic [7:0]  sel_ram_addr;
  logic        power_ram_ce;
  logic        power_ram_we;
  logic [7:0]  power_ram_addr;
  logic [31:0] power_ram_rdata;
  logic [31:0] energy;
  logic        energy_valid;

  pmi_power_acc u_power_acc (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .wb_start     (wb_start),
    .sp_start     (sp_start),
    .subbands     (subbands),
    .proj         (proj),
    .proj_valid   (proj_valid[0]),
    .ram_ce       (acc_ram_ce),
    .ram_we       (acc_ram_we),
    .ram_addr     (acc_ram_addr),
    .ram_wdata    (acc_ram_wdata),
    .wb_done      (wb_done),
    .energy       (energy),
    .energy_valid (energy_valid)
  );

  pmi_beam_select u_beam_select (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .sel_start (sel_start),
    .beams     (beams),
    .ram_ce    (sel_ram_ce),
    .ram_addr  (sel_ram_addr),
    .ram_rdata (power_ram_rdata),
    .group_q1  (group_q1),
    .group_q2  (group_q2),
    .beam_pos  (beam_pos),
    .sel_done  (sel_done)
  );

  assign power_ram_ce   = (phase == PHASE_SELECT) ? sel_ram_ce : acc_ram_ce;
  assign power_ram_we   = (phase == PHASE_SELECT) ? 1'b0 : acc_ram_we;
  assign power_ram_addr = (phase == PHASE_SELECT) ? sel_ram_addr : acc_ram_addr;

  pmi_sram_256x32 u_power_ram (
    .clk   (clk),
    .ce    (power_ram_ce),
    .we    (power_ram_we),
    .addr  (power_ram_addr),
    .wdata (acc_ram_wdata),
    .rdata (power_ram_rdata)
  );

  // second pass store
  logic         store_ram_ce;
  logic         store_ram_we;
  logic [7:0]   store_ram_addr;
  logic [127:0] store_ram_wdata;
  logic [2:0]   strongest0;
  logic [2:0]   strongest2;
  logic [75:0]  shifts;

  pmi_proj_store u_proj_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sp_start     (sp_start),
    .subbands     (subbands),
    .beams        (beams),
    .proj         (proj),
    .proj_valid   (proj_valid[0]),
    .energy       (energy),
    .energy_valid (energy_valid),
    .ram_ce       (store_ram_ce),
    .ram_we       (store_ram_we),
    .ram_addr     (store_ram_addr),
    .ram_wdata    (store_ram_wdata),
    .strongest0      (strongest0),
    .strongest2      (strongest2),
    .shifts       (shifts),
    .sp_done      (sp_done)
  );

  // co-phasing search
  logic                cop_ram_ce;
  logic                cop_ram_we;
  logic [7:0]          cop_ram_addr;
  logic [127:0]        cop_ram_wdata;
  logic [71:0]         levels;
  logic signed [23:0]  cap1;
  logic signed [23:0]  cap_a;
  logic signed [23:0]  cap_b;
  logic [127:0]        proj_ram_rdata;

  pmi_cophase u_cophase (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (cop_start),
    .subbands  (subbands),
    .beams     (beams),
    .noise     (noise),
    .strongest0   (strongest0),
    .strongest2   (strongest2),
    .shifts    (shifts),
    .ram_ce    (cop_ram_ce),
    .ram_we    (cop_ram_we),
    .ram_addr  (cop_ram_addr),
    .ram_wdata (cop_ram_wdata),
    .ram_rdata (proj_ram_rdata),
    .done      (cop_done),
    .levels    (levels),
    .cap1      (cap1),
    .cap_a     (cap_a),
    .cap_b     (cap_b)
  );

  // decision and report
  logic        dec_ram_ce;
  logic [7:0]  dec_ram_addr;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_last;

  pmi_decision u_decision (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (dec_start),
    .subbands   (subbands),
    .beams      (beams),
    .group_q1   (group_q1),
    .group_q2   (group_q2),
    .beam_pos   (beam_pos),
    .strongest0    (strongest0),
    .strongest2    (strongest2),
    .levels     (levels),
    .cap1       (cap1),
    .cap_a      (cap_a),
    .cap_b      (cap_b),
    .error_flag (report_error),
    .report_seq (report_seq),
    .ram_ce     (dec_ram_ce),
    .ram_addr   (dec_ram_addr),
    .ram_rdata  (proj_ram_rdata),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last)
  );

  pmi_report_tx u_report_tx (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (rpt_tready),
    .last_sent  (dec_done)
  );

  // projection SRAM, owned by the unit of the current phase
  logic         proj_ram_ce;
  logic         proj_ram_we;
  logic [7:0]   proj_ram_addr;
  logic [127:0] proj_ram_wdata;

  always_comb begin
    proj_ram_ce    = 1'b0;
    proj_ram_we    = 1'b0;
    proj_ram_addr  = store_ram_addr;
    proj_ram_wdata = store_ram_wdata;
    case (phase)
      PHASE_SECOND: begin
        proj_ram_ce = store_ram_ce;
        proj_ram_we = store_ram_we;
      end
      PHASE_COPHASE: begin
        proj_ram_ce    = cop_ram_ce;
        proj_ram_we    = cop_ram_we;
        proj_ram_addr  = cop_ram_addr;
        proj_ram_wdata = cop_ram_wdata;
      end
      PHASE_DECISION: begin
        proj_ram_ce   = dec_ram_ce;
        proj_ram_addr = dec_ram_addr;
      end
      default: begin
      end
    endcase
  end

  pmi_sram_256x128 u_proj_ram (
    .clk   (clk),
    .ce    (proj_ram_ce),
    .we    (proj_ram_we),
    .addr  (proj_ram_addr),
    .wdata (proj_ram_wdata),
    .rdata (proj_ram_rdata)
  );

endmodule
