module pmi_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        apb_rst_early,
  input  logic        apb_rst_core,

  input  logic        enable_sync,
  input  logic        ce_tvalid_seen,

  output logic        snap_req,
  input  logic        snap_ack_sync,
  input  logic [40:0] snap_data,

  output logic [4:0]  subbands,
  output logic [2:0]  beams,
  output logic [31:0] noise,

  output logic        load_start,
  input  logic        load_done,
  input  logic        load_error,
  output logic        wb_start,
  input  logic        wb_done,
  output logic        sel_start,
  input  logic        sel_done,
  output logic        sp_start,
  input  logic        sp_done,
  output logic        cop_start,
  input  logic        cop_done,
  output logic        dec_start,
  input  logic        dec_done,
  output logic [2:0]  phase,
  output logic        report_error,
  output logic [7:0]  report_seq,

  output logic        done_req,
  output logic        done_err,
  input  logic        done_ack_sync
);

  typedef enum logic [3:0] {
    IDLE     = 4'd0,
    LOAD     = 4'd1,
    WIDEBAND = 4'd2,
    SELECT   = 4'd3,
    SECOND   = 4'd4,
    COPHASE  = 4'd5,
    DECIDE   = 4'd6,
    SNAPSHOT = 4'd8,
    FINISH   = 4'd9
  } state_t;

  state_t state;
  state_t state_next;

  logic snap_taken;
  logic load_end;
  logic done_free;
  logic done_raise;

  // snapshot and done handshakes
  assign snap_taken = (state == SNAPSHOT) && snap_ack_sync;
  assign load_end   = (state == LOAD) && load_done;
  assign done_free  = !done_req && !done_ack_sync;
  assign done_raise = (state == FINISH) && done_free;

  // phase order
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (enable_sync && ce_tvalid_seen && !snap_ack_sync) begin
          state_next = SNAPSHOT;
        end
      end
      SNAPSHOT: begin
        if (snap_ack_sync && snap_data[0]) begin
          state_next = LOAD;
        end else if (snap_ack_sync) begin
          state_next = IDLE;
        end
      end
      LOAD: begin
        if (load_done) begin
          state_next = WIDEBAND;
        end
      end
      WIDEBAND: begin
        if (wb_done) begin
          state_next = SELECT;
        end
      end
      SELECT: begin
        if (sel_done) begin
          state_next = SECOND;
        end
      end
      SECOND: begin
        if (sp_done) begin
          state_next = COPHASE;
        end
      end
      COPHASE: begin
        if (cop_done) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (dec_done) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (done_free) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // start pulses and phase code
  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
      wb_start   <= 1'b0;
      sel_start  <= 1'b0;
      sp_start   <= 1'b0;
      cop_start  <= 1'b0;
      dec_start  <= 1'b0;
      phase      <= 3'd0;
    end else begin
      load_start <= (state != LOAD) && (state_next == LOAD);
      wb_start   <= (state != WIDEBAND) && (state_next == WIDEBAND);
      sel_start  <= (state != SELECT) && (state_next == SELECT);
      sp_start   <= (state != SECOND) && (state_next == SECOND);
      cop_start  <= (state != COPHASE) && (state_next == COPHASE);
      dec_start  <= (state != DECIDE) && (state_next == DECIDE);
      phase      <= state_next[3] ? 3'd0 : state_next[2:0];
    end
  end

  // snapshot request
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= (state_next == SNAPSHOT);
    end
  end

  // report configuration
  logic config_clk;

  pmi_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (rst || snap_taken),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      subbands <= 5'd0;
      beams    <= 3'd0;
      noise    <= 32'd0;
    end else begin
      subbands <= snap_data[5:1];
      beams    <= snap_data[8:6];
      noise    <= snap_data[40:9];
    end
  end

  // load error
  logic error_clk;

  pmi_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (rst || load_end),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (rst) begin
      report_error <= 1'b0;
    end else begin
      report_error <= load_error;
    end
  end

  // done event and sequence number
  logic done_clk;

  pmi_clock_gate u_done_gate (
    .clk     (clk),
    .enable  (rst || done_raise),
    .scan_en (scan_en),
    .gclk    (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      report_seq <= 8'd0;
    end else begin
      report_seq <= report_seq + 8'd1;
    end
  end

  // The done request and its flag are cleared by the APB reset alone.
  // apb_rst_early is presetn crossed into clk: while it is high the request
  // is held low, so a report that ends then is dropped, as the APB side would
  // not count it, and it falls early enough that a report taken after presetn
  // rises is raised and counted. The flag is cleared only while the APB
  // registers are also in reset (apb_rst_core, prst crossed into clk), where
  // nothing samples it. rst clears neither: a raised request and its flag are
  // held through rst until the acknowledge has crossed, so that a core reset
  // right after a report can't cut the request short of a pclk period or
  // change the flag while it is taken.
  logic flag_clear;
  logic flag_clk;

  assign flag_clear = apb_rst_early && apb_rst_core;

  pmi_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (flag_clear || (done_raise && !rst)),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (flag_clear) begin
      done_err <= 1'b0;
    end else begin
      done_err <= report_error;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_rst_early) begin
      done_req <= 1'b0;
    end else if (done_raise && !rst) begin
      done_req <= 1'b1;
    end else if (done_ack_sync) begin
      done_req <= 1'b0;
    end
  end

endmodule
