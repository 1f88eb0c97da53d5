module pmi_cophase (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               start,
  input  logic [4:0]         subbands,
  input  logic [2:0]         beams,
  input  logic [31:0]        noise,
  input  logic [2:0]         strongest0,
  input  logic [2:0]         strongest2,
  input  logic [75:0]        shifts,

  output logic               ram_ce,
  output logic               ram_we,
  output logic [7:0]         ram_addr,
  output logic [127:0]       ram_wdata,
  input  logic [127:0]       ram_rdata,

  output logic               done,
  output logic [71:0]        levels,
  output logic signed [23:0] cap1,
  output logic signed [23:0] cap_a,
  output logic signed [23:0] cap_b
);

  // slot kinds
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] PH_PRO = 3'd1;
  localparam logic [2:0] PH     = 3'd2;
  localparam logic [2:0] PH_WB  = 3'd3;
  localparam logic [2:0] WB     = 3'd4;
  localparam logic [2:0] WB_SB  = 3'd5;
  localparam logic [2:0] SB     = 3'd6;
  localparam logic [2:0] SB_EPI = 3'd7;

  // read capture targets
  localparam logic [3:0] CAP_NONE = 4'd0;
  localparam logic [3:0] CAP_P    = 4'd1;
  localparam logic [3:0] CAP_I2A  = 4'd2;
  localparam logic [3:0] CAP_I2B  = 4'd3;
  localparam logic [3:0] CAP_I2IN = 4'd4;
  localparam logic [3:0] CAP_RA   = 4'd8;
  localparam logic [3:0] CAP_RB   = 4'd12;

  // write sources
  localparam logic [2:0] SRC_RA  = 3'd0;
  localparam logic [2:0] SRC_RB  = 3'd3;
  localparam logic [2:0] SRC_I2A = 3'd6;
  localparam logic [2:0] SRC_I2B = 3'd7;

  // term destinations
  localparam logic [3:0] DST_NONE    = 4'd0;
  localparam logic [3:0] DST_BASE0A  = 4'd1;
  localparam logic [3:0] DST_BASE1A  = 4'd2;
  localparam logic [3:0] DST_BASE0B  = 4'd3;
  localparam logic [3:0] DST_BASE1B  = 4'd4;
  localparam logic [3:0] DST_INIT01A = 4'd5;
  localparam logic [3:0] DST_INIT01B = 4'd6;
  localparam logic [3:0] DST_INIT2A  = 4'd7;
  localparam logic [3:0] DST_INIT2B  = 4'd8;
  localparam logic [3:0] DST_ISSUE   = 4'd9;

  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] pair;
    logic [4:0] step;
    logic [1:0] layer;
    logic [2:0] coefficient;
  } slot_t;

  // state read by the schedule
  logic [127:0] r_a [3];
  logic [127:0] r_b [3];
  logic [95:0]  i2_a;
  logic [95:0]  i2_b;
  logic [3:0]   capture_request;
  logic [95:0]  i2_in;
  logic         i2a_from_in;
  logic         i2b_from_in;
  logic [95:0]  i2_a_view;
  logic [95:0]  i2_b_view;

  // the schedule looks one tick ahead, so it sees an i2 word that is taken over in this tick
  assign i2_a_view = i2a_from_in ? i2_in : i2_a;
  assign i2_b_view = i2b_from_in ? i2_in : i2_b;

  // report sizes; subbands and beams are held for the whole report, so they are registered here
  logic [2:0]  rank1_steps;
  logic [4:0]  last_step;
  logic [3:0]  last_pair;
  logic [15:0] second_present;

  always_ff @(posedge clk) begin
    rank1_steps <= 3'(2 * beams - 1);
    last_step   <= 5'(3 * (2 * beams - 1) - 1);
    last_pair   <= 4'(((subbands + 5'd1) >> 1) - 5'd1);
    for (int p = 0; p < 16; p++)
      second_present[p] <= 5'(2 * p + 1) < subbands;
  end

  function automatic logic [1:0] step_layer(input logic [4:0] k);
    logic [4:0] r;
    if (k < 5'(rank1_steps))
      return 2'd0;
    r = k - 5'(rank1_steps);
    return r[0] ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [2:0] step_coefficient(input logic [4:0] k);
    logic [4:0] r;
    logic [2:0] i;
    logic [2:0] strongest;
    if (k < 5'(rank1_steps)) begin
      i = k[2:0];
      strongest = strongest0;
    end else begin
      r = k - 5'(rank1_steps);
      i = r[3:1];
      strongest = r[0] ? strongest2 : strongest0;
    end
    return (i >= strongest) ? i + 3'd1 : i;
  endfunction

  function automatic logic has_second(input logic [3:0] p);
    return second_present[p];
  endfunction

  function automatic logic [3:0] subband_shift(input logic [4:0] s);
    return shifts[4*s +: 4];
  endfunction

  function automatic logic [2:0] level_of(input logic [1:0] j, input logic [2:0] c);
    return levels[24*j + 3*c +: 3];
  endfunction

  function automatic logic is_pair_major(input slot_t d);
    return d.kind == PH || d.kind == SB;
  endfunction

  function automatic logic is_issuing(input slot_t d);
    return d.kind == PH || d.kind == WB || d.kind == SB;
  endfunction

  function automatic slot_t next_slot(input slot_t d);
    slot_t n;
    n = d;
    case (d.kind)
      PH_PRO: begin
        n.kind = PH;
        n.pair = '0;
        n.step = '0;
      end
      PH, SB: begin
        if (d.step != last_step) begin
          n.step = d.step + 5'd1;
        end else if (d.pair != last_pair) begin
          n.pair = d.pair + 4'd1;
          n.step = '0;
        end else begin
          n.kind = (d.kind == PH) ? PH_WB : SB_EPI;
        end
      end
      PH_WB: begin
        n.kind = WB;
        n.pair = '0;
        n.step = '0;
      end
      WB: begin
        if (d.pair != last_pair) begin
          n.pair = d.pair + 4'd1;
        end else if (d.step != last_step) begin
          n.pair = '0;
          n.step = d.step + 5'd1;
        end else begin
          n.kind = WB_SB;
        end
      end
      WB_SB: begin
        n.kind = SB;
        n.pair = '0;
        n.step = '0;
      end
      default: n.kind = IDLE;
    endcase
    n.layer       = step_layer(n.step);
    n.coefficient = step_coefficient(n.step);
    return n;
  endfunction

  // slot sequencer; the hand-over slot between the phase and wideband sweeps has
  // nothing to do in ticks 12 to 15 and skips them
  logic [4:0] tick;
  slot_t      current;
  slot_t      previous;
  logic [4:0] tick_next;
  slot_t      current_next;
  slot_t      previous_next;
  slot_t      following_next;
  logic       finish;

  assign finish = current.kind == SB_EPI && tick == 5'd2;

  // The lead registers hold the sequencer state of the next tick, so the schedule below
  // decodes from flops. Only the start tick bypasses them with the first slot.
  logic [4:0] lead_tick;
  slot_t      lead_current;
  slot_t      lead_previous;
  slot_t      lead_following;
  slot_t      first_slot;
  logic [4:0] lead_tick_next;
  slot_t      lead_current_next;
  slot_t      lead_previous_next;
  slot_t      lead_following_next;

  always_comb begin
    first_slot      = '0;
    first_slot.kind = PH_PRO;
    tick_next       = lead_tick;
    current_next    = lead_current;
    previous_next   = lead_previous;
    following_next  = lead_following;
    if (start) begin
      tick_next      = 5'd10;
      current_next   = first_slot;
      previous_next  = '0;
      following_next = next_slot(first_slot);
    end
  end

  always_comb begin
    lead_tick_next      = (tick_next == 5'd23) ? 5'd0 : tick_next + 5'd1;
    if (current_next.kind == PH_WB && tick_next == 5'd11)
      lead_tick_next = 5'd16;
    lead_current_next   = (tick_next == 5'd23) ? following_next : current_next;
    lead_previous_next  = (tick_next == 5'd23) ? current_next : previous_next;
    lead_following_next = (tick_next == 5'd23) ? next_slot(following_next) : following_next;
    if (current_next.kind == SB_EPI && tick_next == 5'd2)
      lead_current_next.kind = IDLE;
  end

  always_ff @(posedge clk)
    if (rst) begin
      lead_tick      <= '0;
      lead_current   <= '0;
      lead_previous  <= '0;
      lead_following <= '0;
      tick           <= '0;
      current        <= '0;
      previous       <= '0;
      done           <= 1'b0;
    end else begin
      lead_tick      <= lead_tick_next;
      lead_current   <= lead_current_next;
      lead_previous  <= lead_previous_next;
      lead_following <= lead_following_next;
      tick           <= tick_next;
      current        <= current_next;
      previous       <= previous_next;
      done           <= finish;
    end

  // Every control below is decided for the next tick and registered. A slot is 24 ticks:
  // the first subband issues from tick 0 and the second from tick 8, and each score is
  // compared 15 ticks after its issue, so the second subband's compares end in tick 6 of
  // the following slot.
  logic         op_read;
  logic         op_write;
  logic [7:0]   op_address;
  logic [2:0]   op_source;
  logic [1:0]   op_source_layer;
  logic [3:0]   op_capture;
  logic         tp_request;
  logic         tp_odd;
  logic [3:0]   tp_index;
  logic         tp_zero;
  logic [1:0]   tp_rotation;
  logic [3:0]   tp_shift;
  logic [3:0]   tp_dest;
  logic         issue_valid_next;
  logic         issue_second_next;
  logic [2:0]   issue_index_next;
  logic         compare_valid_next;
  logic         compare_second_next;
  logic [2:0]   compare_index_next;
  logic         compare_last_next;
  slot_t        compare_slot_next;
  logic         argmax_next;
  logic         reset_weights_a_next;
  logic         reset_weights_b_next;
  logic         i2a_from_in_next;
  logic         i2b_from_in_next;

  // schedule signals for the next tick
  slot_t      ahead;
  slot_t      ahead_previous;
  slot_t      ahead_following;
  logic [4:0] tick_ahead;
  logic       phase_handover_last;
  logic       band_handover_last;
  logic       last_old;
  logic       last_new;
  logic [3:0] new_pair;
  logic       phase_handover_first;
  logic       band_handover_first;
  logic       first_new;
  logic       first_old;
  logic [3:0] old_pair;
  logic [4:0] first_band;
  logic [4:0] second_band;
  logic [4:0] new_first_band;
  logic [4:0] new_second_band;
  logic [4:0] old_first_band;
  logic [4:0] old_second_band;
  logic [4:0] following_band;
  logic [2:0] last_index;
  logic [2:0] last_index_previous;
  logic [1:0] j;
  logic [2:0] c;
  logic [2:0] f;
  logic [2:0] k1;
  logic [3:0] level;
  logic       request_a;
  logic [4:0] s;

  assign ahead = current_next;
  assign ahead_previous = previous_next;
  assign ahead_following = following_next;
  assign tick_ahead = tick_next;
  assign phase_handover_last = ahead.kind == PH_PRO || ahead.kind == PH;
  assign band_handover_last = ahead.kind == WB_SB || ahead.kind == SB;
  assign last_old = is_pair_major(ahead) && ahead.step == last_step;
  assign last_new = ahead.kind == PH_PRO || ahead.kind == WB_SB || (last_old && ahead.pair != last_pair);
  assign new_pair = (ahead.kind == PH_PRO || ahead.kind == WB_SB) ? 4'd0 : ahead.pair + 4'd1;
  assign phase_handover_first = ahead.kind == PH || ahead.kind == PH_WB;
  assign band_handover_first = ahead.kind == SB || ahead.kind == SB_EPI;
  assign first_new = is_pair_major(ahead) && ahead.step == 5'd0;
  assign first_old = (first_new && ahead.pair != 4'd0) || ahead.kind == PH_WB || ahead.kind == SB_EPI;
  assign old_pair = (ahead.kind == PH_WB || ahead.kind == SB_EPI) ? last_pair : ahead.pair - 4'd1;
  assign first_band = {ahead.pair, 1'b0};
  assign second_band = {ahead.pair, 1'b1};
  assign new_first_band = {new_pair, 1'b0};
  assign new_second_band = {new_pair, 1'b1};
  assign old_first_band = {old_pair, 1'b0};
  assign old_second_band = {old_pair, 1'b1};
  assign following_band = {ahead_following.pair, 1'b0};
  assign last_index = (ahead.kind == SB) ? 3'd1 : 3'd7;
  assign last_index_previous = (ahead_previous.kind == SB) ? 3'd1 : 3'd7;

  always_comb begin
    j = '0;
    c = '0;
    f = '0;
    k1 = '0;
    level = '0;
    request_a = 1'b0;
    s = '0;
    op_read              = 1'b0;
    op_write             = 1'b0;
    op_address           = '0;
    op_source            = '0;
    op_source_layer      = '0;
    op_capture           = CAP_NONE;
    tp_request           = 1'b0;
    tp_odd               = 1'b0;
    tp_index             = '0;
    tp_zero              = 1'b0;
    tp_rotation          = '0;
    tp_shift             = '0;
    tp_dest              = DST_NONE;
    argmax_next          = 1'b0;
    reset_weights_a_next = 1'b0;
    reset_weights_b_next = 1'b0;
    i2a_from_in_next     = 1'b0;
    i2b_from_in_next     = 1'b0;

    // memory port: second subband of the slot
    if (is_pair_major(ahead) && has_second(ahead.pair) && tick_ahead == 5'd0) begin
      op_read    = 1'b1;
      op_address = {second_band, ahead.coefficient};
      op_capture = CAP_P;
    end

    // memory port: first subband of the following slot
    if ((ahead.kind == PH_PRO || is_pair_major(ahead) || ahead.kind == WB_SB) && is_pair_major(ahead_following) && tick_ahead == 5'd16) begin
      op_read    = 1'b1;
      op_address = {following_band, ahead_following.coefficient};
      op_capture = CAP_P;
    end

    // memory port: pair hand-over in the phase sweep
    if (phase_handover_last) begin
      if (last_old && has_second(ahead.pair) && (tick_ahead == 5'd8 || tick_ahead == 5'd9)) begin
        op_write        = 1'b1;
        op_address      = 8'd152 + 8'(3 * second_band) + 8'(tick_ahead - 5'd8);
        op_source       = SRC_RB;
        op_source_layer = 2'(tick_ahead - 5'd8);
      end
      if (last_old && (tick_ahead == 5'd12 || tick_ahead == 5'd13)) begin
        op_write        = 1'b1;
        op_address      = 8'd152 + 8'(3 * first_band) + 8'(tick_ahead - 5'd12);
        op_source       = SRC_RA;
        op_source_layer = 2'(tick_ahead - 5'd12);
      end
    end
    if (phase_handover_last || band_handover_last) begin
      if (last_new && has_second(new_pair) && tick_ahead == 5'd10) begin
        op_read    = 1'b1;
        op_address = {new_second_band, 3'd0} + 8'(strongest0);
        op_capture = CAP_P;
      end
      if (last_new && tick_ahead == 5'd14) begin
        op_read    = 1'b1;
        op_address = {new_first_band, 3'd0} + 8'(strongest0);
        op_capture = CAP_P;
      end
      if (last_new && tick_ahead == 5'd23)
        reset_weights_a_next = 1'b1;
    end
    if (phase_handover_first) begin
      if (first_old && tick_ahead == 5'd1) begin
        op_write        = 1'b1;
        op_address      = 8'd152 + 8'(3 * old_first_band) + 8'd2;
        op_source       = SRC_RA;
        op_source_layer = 2'd2;
      end
      if (first_old && tick_ahead == 5'd2) begin
        op_write   = 1'b1;
        op_address = 8'd224 + 8'(old_first_band);
        op_source  = SRC_I2A;
      end
      if (first_old && has_second(old_pair) && tick_ahead == 5'd9) begin
        op_write        = 1'b1;
        op_address      = 8'd152 + 8'(3 * old_second_band) + 8'd2;
        op_source       = SRC_RB;
        op_source_layer = 2'd2;
      end
      if (first_old && has_second(old_pair) && tick_ahead == 5'd11) begin
        op_write   = 1'b1;
        op_address = 8'd224 + 8'(old_second_band);
        op_source  = SRC_I2B;
      end
    end
    if (phase_handover_first || band_handover_first) begin
      if (first_new && tick_ahead == 5'd4) begin
        op_read    = 1'b1;
        op_address = {first_band, 3'd0} + 8'(strongest2);
        op_capture = CAP_P;
      end
      if (first_new && has_second(ahead.pair) && tick_ahead == 5'd8) begin
        op_read    = 1'b1;
        op_address = {second_band, 3'd0} + 8'(strongest2);
        op_capture = CAP_P;
      end
      if (first_new && has_second(ahead.pair) && tick_ahead == 5'd7)
        reset_weights_b_next = 1'b1;
    end

    // memory port: pair hand-over in the subband amplitude sweep
    if (band_handover_last) begin
      if (last_new && tick_ahead == 5'd11) begin
        op_read    = 1'b1;
        op_address = 8'd224 + 8'(new_first_band);
        op_capture = CAP_I2IN;
      end
      if (last_new && tick_ahead == 5'd17)
        i2a_from_in_next = 1'b1;
      if (last_old && tick_ahead == 5'd18) begin
        op_write   = 1'b1;
        op_address = 8'd224 + 8'(first_band);
        op_source  = SRC_I2A;
      end
      if (last_new && has_second(new_pair) && tick_ahead == 5'd21) begin
        op_read    = 1'b1;
        op_address = 8'd224 + 8'(new_second_band);
        op_capture = CAP_I2IN;
      end
    end
    if (band_handover_first) begin
      if (first_new && has_second(ahead.pair) && tick_ahead == 5'd1)
        i2b_from_in_next = 1'b1;
      if (first_old && has_second(old_pair) && tick_ahead == 5'd2) begin
        op_write   = 1'b1;
        op_address = 8'd224 + 8'(old_second_band);
        op_source  = SRC_I2B;
      end
    end

    // memory port: wideband amplitude sweep
    if (ahead.kind == WB && has_second(ahead.pair)) begin
      j = ahead.layer;
      c = ahead.coefficient;
      case (tick_ahead)
        5'd0: begin
          op_read    = 1'b1;
          op_address = 8'd224 + 8'(second_band);
          op_capture = CAP_I2B;
        end
        5'd1: begin
          op_read    = 1'b1;
          op_address = {second_band, 3'd0} + 8'(c);
          op_capture = CAP_P;
        end
        5'd4: begin
          op_read    = 1'b1;
          op_address = 8'd152 + 8'(3 * second_band) + 8'(j);
          op_capture = CAP_RB + 4'(j);
        end
        5'd5: begin
          op_read    = j != 2'd0;
          op_address = 8'd152 + 8'(3 * second_band) + 8'(3 - j);
          op_capture = (j != 2'd0) ? CAP_RB + 4'(3 - j) : CAP_NONE;
        end
        default: ;
      endcase
    end
    if ((ahead.kind == PH_WB || ahead.kind == WB) && ahead_following.kind == WB) begin
      j = ahead_following.layer;
      c = ahead_following.coefficient;
      case (tick_ahead)
        5'd16: begin
          op_read    = 1'b1;
          op_address = 8'd224 + 8'(following_band);
          op_capture = CAP_I2A;
        end
        5'd17: begin
          op_read    = 1'b1;
          op_address = {following_band, 3'd0} + 8'(c);
          op_capture = CAP_P;
        end
        5'd20: begin
          op_read    = 1'b1;
          op_address = 8'd152 + 8'(3 * following_band) + 8'(j);
          op_capture = CAP_RA + 4'(j);
        end
        5'd21: begin
          op_read    = j != 2'd0;
          op_address = 8'd152 + 8'(3 * following_band) + 8'(3 - j);
          op_capture = (j != 2'd0) ? CAP_RA + 4'(3 - j) : CAP_NONE;
        end
        default: ;
      endcase
    end

    // term requests: coefficient bases of the phase and subband amplitude sweeps
    if (is_pair_major(ahead) && has_second(ahead.pair) && (tick_ahead == 5'd2 || tick_ahead == 5'd3)) begin
      j           = ahead.layer;
      c           = ahead.coefficient;
      f           = i2_b_view[32*j + 4*c +: 3];
      k1          = level_of(j, c);
      tp_request  = 1'b1;
      tp_shift    = subband_shift(second_band);
      tp_dest     = (tick_ahead == 5'd2) ? DST_BASE0B : DST_BASE1B;
      if (ahead.kind == PH) begin
        tp_odd   = tick_ahead == 5'd3;
        tp_index = {3'd0, tick_ahead == 5'd3};
      end else begin
        tp_odd      = f[0];
        tp_index    = 4'(k1) + 4'(tick_ahead == 5'd3) + 4'(f[0]);
        tp_zero     = k1 == 3'd7;
        tp_rotation = f[2:1];
      end
    end
    if ((ahead.kind == PH_PRO || is_pair_major(ahead) || ahead.kind == WB_SB) && is_pair_major(ahead_following) && (tick_ahead == 5'd18 || tick_ahead == 5'd19)) begin
      j           = ahead_following.layer;
      c           = ahead_following.coefficient;
      f           = i2_a_view[32*j + 4*c +: 3];
      k1          = level_of(j, c);
      tp_request  = 1'b1;
      tp_shift    = subband_shift(following_band);
      tp_dest     = (tick_ahead == 5'd18) ? DST_BASE0A : DST_BASE1A;
      if (ahead_following.kind == PH) begin
        tp_odd   = tick_ahead == 5'd19;
        tp_index = {3'd0, tick_ahead == 5'd19};
      end else begin
        tp_odd      = f[0];
        tp_index    = 4'(k1) + 4'(tick_ahead == 5'd19) + 4'(f[0]);
        tp_zero     = k1 == 3'd7;
        tp_rotation = f[2:1];
      end
    end

    // term requests: initial effective channels
    if ((phase_handover_last || band_handover_last) && last_new && has_second(new_pair) && tick_ahead == 5'd12) begin
      tp_request = 1'b1;
      tp_shift   = subband_shift(new_second_band);
      tp_dest    = DST_INIT01B;
    end
    if ((phase_handover_last || band_handover_last) && last_new && tick_ahead == 5'd16) begin
      tp_request = 1'b1;
      tp_shift   = subband_shift(new_first_band);
      tp_dest    = DST_INIT01A;
    end
    if ((phase_handover_first || band_handover_first) && first_new && tick_ahead == 5'd6) begin
      tp_request = 1'b1;
      tp_shift   = subband_shift(first_band);
      tp_dest    = DST_INIT2A;
    end
    if ((phase_handover_first || band_handover_first) && first_new && has_second(ahead.pair) && tick_ahead == 5'd10) begin
      tp_request = 1'b1;
      tp_shift   = subband_shift(second_band);
      tp_dest    = DST_INIT2B;
    end

    // term requests: wideband levels, five ticks ahead of their issue
    if ((ahead.kind == PH_WB || ahead.kind == WB) && ahead_following.kind == WB && tick_ahead >= 5'd19) begin
      request_a = 1'b1;
      j         = ahead_following.layer;
      c         = ahead_following.coefficient;
      s         = following_band;
      level     = 4'(tick_ahead - 5'd19);
    end
    if (ahead.kind == WB && tick_ahead <= 5'd2) begin
      request_a = 1'b1;
      j         = ahead.layer;
      c         = ahead.coefficient;
      s         = first_band;
      level     = 4'(tick_ahead + 5'd5);
    end
    if (request_a) begin
      f           = i2_a[32*j + 4*c +: 3];
      tp_request  = 1'b1;
      tp_odd      = f[0];
      tp_index    = level + 4'(f[0]);
      tp_zero     = level == 4'd7;
      tp_rotation = f[2:1];
      tp_shift    = subband_shift(s);
      tp_dest     = DST_ISSUE;
    end
    if (ahead.kind == WB && has_second(ahead.pair) && tick_ahead >= 5'd3 && tick_ahead <= 5'd10) begin
      j           = ahead.layer;
      c           = ahead.coefficient;
      f           = i2_b[32*j + 4*c +: 3];
      level       = 4'(tick_ahead - 5'd3);
      tp_request  = 1'b1;
      tp_odd      = f[0];
      tp_index    = level + 4'(f[0]);
      tp_zero     = level == 4'd7;
      tp_rotation = f[2:1];
      tp_shift    = subband_shift(second_band);
      tp_dest     = DST_ISSUE;
    end

    // candidate issue
    issue_valid_next  = 1'b0;
    issue_second_next = 1'b0;
    issue_index_next  = '0;
    if (is_issuing(ahead) && tick_ahead <= 5'(last_index)) begin
      issue_valid_next = 1'b1;
      issue_index_next = tick_ahead[2:0];
    end
    if (is_issuing(ahead) && has_second(ahead.pair) && tick_ahead >= 5'd8 && tick_ahead <= 5'd8 + 5'(last_index)) begin
      issue_valid_next  = 1'b1;
      issue_second_next = 1'b1;
      issue_index_next  = 3'(tick_ahead - 5'd8);
    end

    // compare of the scores that leave the scorer
    compare_valid_next  = 1'b0;
    compare_second_next = 1'b0;
    compare_index_next  = '0;
    compare_slot_next   = ahead;
    if (is_issuing(ahead) && tick_ahead >= 5'd15 && tick_ahead <= 5'd15 + 5'(last_index)) begin
      compare_valid_next = 1'b1;
      compare_index_next = 3'(tick_ahead - 5'd15);
    end
    if (is_issuing(ahead) && has_second(ahead.pair) && tick_ahead == 5'd23) begin
      compare_valid_next  = 1'b1;
      compare_second_next = 1'b1;
    end
    if (is_issuing(ahead_previous) && has_second(ahead_previous.pair) && tick_ahead <= 5'(last_index_previous) - 5'd1) begin
      compare_valid_next  = 1'b1;
      compare_second_next = 1'b1;
      compare_index_next  = 3'(tick_ahead + 5'd1);
      compare_slot_next   = ahead_previous;
    end
    compare_last_next = compare_index_next == ((compare_slot_next.kind == SB) ? 3'd1 : 3'd7);

    // level choice after the last pair of a wideband step
    if (((ahead.kind == WB && ahead.pair == 4'd0 && ahead.step != 5'd0) || ahead.kind == WB_SB) && tick_ahead >= 5'd7 && tick_ahead <= 5'd15)
      argmax_next = 1'b1;
  end

  // weight steps of the issued and compared candidates; the levels are fixed
  // throughout the subband amplitude sweep, the only sweep that reads them here
  logic [2:0] ahead_level;
  logic [2:0] compare_level_next;
  logic [7:0] issue_a2_next;
  logic [7:0] compare_a2_next [2];

  assign ahead_level        = level_of(ahead.layer, ahead.coefficient);
  assign compare_level_next = level_of(compare_slot_next.layer, compare_slot_next.coefficient);

  always_comb begin
    case (ahead.kind)
      WB:      issue_a2_next = (issue_index_next == 3'd7) ? 8'd0 : 8'd128 >> issue_index_next;
      SB:      issue_a2_next = (ahead_level == 3'd7) ? 8'd0 : 8'd128 >> (4'(ahead_level) + 4'(issue_index_next));
      default: issue_a2_next = 8'd128;
    endcase
    for (int k = 0; k < 2; k++)
      if (compare_slot_next.kind == PH)
        compare_a2_next[k] = 8'd128;
      else if (compare_level_next == 3'd7)
        compare_a2_next[k] = 8'd0;
      else
        compare_a2_next[k] = 8'd128 >> (4'(compare_level_next) + 4'(k));
  end

  // registered schedule
  logic       issue_valid;
  logic       issue_second;
  logic [2:0] issue_index;
  slot_t      issue_slot;
  logic [3:0] issue_shift;
  logic       compare_valid;
  logic       compare_second;
  logic [2:0] compare_index;
  logic       compare_last;
  slot_t      compare_slot;
  logic [7:0] issue_a2;
  logic [7:0] compare_a2 [2];
  logic       argmax;
  logic [3:0] argmax_tick;
  logic       reset_weights_a;
  logic       reset_weights_b;
  logic [3:0] capture;
  logic       tp1_valid;
  logic       tp1_odd;
  logic [3:0] tp1_index;
  logic       tp1_zero;
  logic [1:0] tp1_rotation;
  logic [3:0] tp1_shift;
  logic [3:0] tp1_dest;

  always_ff @(posedge clk)
    if (rst) begin
      ram_ce          <= 1'b0;
      ram_we          <= 1'b0;
      capture         <= CAP_NONE;
      issue_valid     <= 1'b0;
      compare_valid   <= 1'b0;
      argmax          <= 1'b0;
      reset_weights_a <= 1'b0;
      reset_weights_b <= 1'b0;
      i2a_from_in     <= 1'b0;
      i2b_from_in     <= 1'b0;
      tp1_valid       <= 1'b0;
    end else begin
      ram_ce          <= op_read | op_write;
      ram_we          <= op_write;
      capture         <= ram_ce & ~ram_we ? capture_request : CAP_NONE;
      issue_valid     <= issue_valid_next;
      compare_valid   <= compare_valid_next;
      argmax          <= argmax_next;
      reset_weights_a <= reset_weights_a_next;
      reset_weights_b <= reset_weights_b_next;
      i2a_from_in     <= i2a_from_in_next;
      i2b_from_in     <= i2b_from_in_next;
      tp1_valid       <= tp_request;
    end

  always_ff @(posedge clk) begin
    ram_addr        <= op_address;
    capture_request <= op_capture;
    issue_second    <= issue_second_next;
    issue_index     <= issue_index_next;
    issue_slot      <= current_next;
    issue_shift     <= subband_shift({current_next.pair, issue_second_next});
    compare_second  <= compare_second_next;
    compare_index   <= compare_index_next;
    compare_last    <= compare_last_next;
    compare_slot    <= compare_slot_next;
    issue_a2        <= issue_a2_next;
    compare_a2[0]   <= compare_a2_next[0];
    compare_a2[1]   <= compare_a2_next[1];
    argmax_tick     <= 4'(tick_next - 5'd7);
    tp1_odd         <= tp_odd;
    tp1_index       <= tp_index;
    tp1_zero        <= tp_zero;
    tp1_rotation    <= tp_rotation;
    tp1_shift       <= tp_shift;
    tp1_dest        <= tp_dest;
  end

  // write data
  logic [127:0] write_data;
  logic         wdata_clk;

  always_comb
    case (op_source)
      SRC_RA:  write_data = r_a[op_source_layer];
      SRC_RB:  write_data = r_b[op_source_layer];
      SRC_I2A: write_data = {32'd0, i2_a};
      default: write_data = {32'd0, i2_b};
    endcase

  pmi_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (op_write | rst),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    ram_wdata <= write_data;

  // projection capture
  logic [127:0] projection;
  logic         projection_clk;

  pmi_clock_gate u_projection_gate (
    .clk     (clk),
    .enable  ((capture == CAP_P) | rst),
    .scan_en (scan_en),
    .gclk    (projection_clk)
  );

  always_ff @(posedge projection_clk)
    projection <= ram_rdata;

  // term pipeline: operand, product, rounding, rotation
  // Every A[m] is a power of two, 181 or 91 times a power of two, so a term is
  // 16x, 181x or 91x rounded by one shift that takes in both the power of two and
  // the subband shift.
  localparam logic [1:0] TIMES_16  = 2'd0;
  localparam logic [1:0] TIMES_181 = 2'd1;
  localparam logic [1:0] TIMES_91  = 2'd2;

  function automatic logic [1:0] multiple(input logic [3:0] m);
    case (m)
      4'd1, 4'd3, 4'd5: return TIMES_181;
      4'd7:             return TIMES_91;
      default:          return TIMES_16;
    endcase
  endfunction

  function automatic logic [2:0] exponent(input logic [3:0] m);
    case (m)
      4'd1:    return 3'd4;
      4'd2:    return 3'd1;
      4'd3:    return 3'd5;
      4'd4:    return 3'd2;
      4'd5:    return 3'd6;
      4'd6:    return 3'd3;
      4'd7:    return 3'd6;
      4'd8:    return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  logic signed [16:0] operand [8];
  logic [1:0]         operand_multiple;
  logic [3:0]         operand_shift;
  logic               operand_zero;
  logic [1:0]         operand_rotation;
  logic [3:0]         operand_dest;
  logic               tp_clk [4];
  logic               operand_valid;
  logic               tp2_valid;
  logic               tp3_valid;
  logic               term_valid;

  always_ff @(posedge clk)
    if (rst) begin
      operand_valid <= 1'b0;
      tp2_valid     <= 1'b0;
      tp3_valid     <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      operand_valid <= tp1_valid;
      tp2_valid     <= operand_valid;
      tp3_valid     <= tp2_valid;
      term_valid    <= tp3_valid;
    end

  pmi_clock_gate u_tp1_gate (
    .clk     (clk),
    .enable  (tp1_valid | rst),
    .scan_en (scan_en),
    .gclk    (tp_clk[0])
  );

  pmi_clock_gate u_tp2_gate (
    .clk     (clk),
    .enable  (operand_valid | rst),
    .scan_en (scan_en),
    .gclk    (tp_clk[1])
  );

  pmi_clock_gate u_tp3_gate (
    .clk     (clk),
    .enable  (tp2_valid | rst),
    .scan_en (scan_en),
    .gclk    (tp_clk[2])
  );

  pmi_clock_gate u_tp4_gate (
    .clk     (clk),
    .enable  (tp3_valid | rst),
    .scan_en (scan_en),
    .gclk    (tp_clk[3])
  );

  always_ff @(posedge tp_clk[0]) begin
    for (int r = 0; r < 4; r++) begin
      operand[2*r]   <= tp1_odd ? 17'(signed'(projection[32*r +: 16])) - 17'(signed'(projection[32*r+16 +: 16]))
                                : 17'(signed'(projection[32*r +: 16]));
      operand[2*r+1] <= tp1_odd ? 17'(signed'(projection[32*r +: 16])) + 17'(signed'(projection[32*r+16 +: 16]))
                                : 17'(signed'(projection[32*r+16 +: 16]));
    end
    operand_multiple <= multiple(tp1_index);
    operand_shift    <= tp1_shift + 4'(exponent(tp1_index));
    operand_zero     <= tp1_zero;
    operand_rotation <= tp1_rotation;
    operand_dest     <= tp1_dest;
  end

  // Products are summed in carry-save layers and a parallel-prefix carry, since
  // synthesis otherwise maps the sum of five rows to a ripple chain.
  function automatic logic [24:0] csa_sum(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [24:0] csa_carry(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [24:0] add2(input logic [24:0] a, input logic [24:0] b);
    logic [24:0] carry;
    logic [24:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    for (int span = 1; span < 25; span = span * 2) begin
      carry     = carry | (propagate & (carry << span));
      propagate = propagate & (propagate << span);
    end
    return a ^ b ^ {carry[23:0], 1'b0};
  endfunction

  logic signed [24:0] tp2_product [8];
  logic [24:0]        part [8][5];
  logic [24:0]        first_sum [8];
  logic [24:0]        first_carry [8];
  logic [24:0]        second_sum [8];
  logic [24:0]        second_carry [8];
  logic [24:0]        third_sum [8];
  logic [24:0]        third_carry [8];
  logic [3:0]         tp2_shift;
  logic               tp2_zero;
  logic [1:0]         tp2_rotation;
  logic [3:0]         tp2_dest;

  // 181 = 128 + 32 + 16 + 4 + 1 and 91 = 64 + 16 + 8 + 2 + 1
  always_comb
    for (int k = 0; k < 8; k++) begin
      case (operand_multiple)
        TIMES_181: begin
          part[k][0] = 25'(operand[k]) <<< 7;
          part[k][1] = 25'(operand[k]) <<< 5;
          part[k][2] = 25'(operand[k]) <<< 4;
          part[k][3] = 25'(operand[k]) <<< 2;
          part[k][4] = 25'(operand[k]);
        end
        TIMES_91: begin
          part[k][0] = 25'(operand[k]) <<< 6;
          part[k][1] = 25'(operand[k]) <<< 4;
          part[k][2] = 25'(operand[k]) <<< 3;
          part[k][3] = 25'(operand[k]) <<< 1;
          part[k][4] = 25'(operand[k]);
        end
        default: begin
          part[k][0] = 25'(operand[k]) <<< 4;
          part[k][1] = '0;
          part[k][2] = '0;
          part[k][3] = '0;
          part[k][4] = '0;
        end
      endcase
      first_sum[k]    = csa_sum(part[k][0], part[k][1], part[k][2]);
      first_carry[k]  = csa_carry(part[k][0], part[k][1], part[k][2]);
      second_sum[k]   = csa_sum(part[k][3], part[k][4], first_sum[k]);
      second_carry[k] = csa_carry(part[k][3], part[k][4], first_sum[k]);
      third_sum[k]    = csa_sum(first_carry[k], second_sum[k], second_carry[k]);
      third_carry[k]  = csa_carry(first_carry[k], second_sum[k], second_carry[k]);
    end

  always_ff @(posedge tp_clk[1]) begin
    for (int k = 0; k < 8; k++)
      tp2_product[k] <= add2(third_sum[k], third_carry[k]);
    tp2_shift    <= operand_shift;
    tp2_zero     <= operand_zero;
    tp2_rotation <= operand_rotation;
    tp2_dest     <= operand_dest;
  end

  // rounds x / 2^shift to nearest, ties away from zero
  function automatic logic signed [12:0] round_term(input logic signed [24:0] x, input logic [3:0] shift);
    logic signed [25:0] doubled;
    logic signed [25:0] halved;
    logic [25:0]        below;
    logic               up;
    doubled = {x, 1'b0};
    halved  = doubled >>> shift;
    below   = doubled & ((26'd1 << shift) - 26'd1);
    up      = halved[0] & (~x[24] | (|below));
    return 13'((halved >>> 1) + 26'(up));
  endfunction

  logic signed [12:0] tp3_term [8];
  logic [1:0]         tp3_rotation;
  logic [3:0]         tp3_dest;

  always_ff @(posedge tp_clk[2]) begin
    for (int k = 0; k < 8; k++)
      tp3_term[k] <= tp2_zero ? 13'd0 : round_term(tp2_product[k], tp2_shift);
    tp3_rotation <= tp2_rotation;
    tp3_dest     <= tp2_dest;
  end

  logic [103:0] term_packed;
  logic [3:0]   term_dest;

  always_ff @(posedge tp_clk[3]) begin
    for (int r = 0; r < 4; r++)
      case (tp3_rotation)
        2'd0: begin
          term_packed[26*r +: 13]    <= tp3_term[2*r];
          term_packed[26*r+13 +: 13] <= tp3_term[2*r+1];
        end
        2'd1: begin
          term_packed[26*r +: 13]    <= -tp3_term[2*r+1];
          term_packed[26*r+13 +: 13] <= tp3_term[2*r];
        end
        2'd2: begin
          term_packed[26*r +: 13]    <= -tp3_term[2*r];
          term_packed[26*r+13 +: 13] <= -tp3_term[2*r+1];
        end
        default: begin
          term_packed[26*r +: 13]    <= tp3_term[2*r+1];
          term_packed[26*r+13 +: 13] <= -tp3_term[2*r];
        end
      endcase
    term_dest <= tp3_dest;
  end

  function automatic logic [103:0] rotate(input logic [103:0] t, input logic [1:0] quarter);
    logic [103:0] turned;
    for (int r = 0; r < 4; r++) begin
      logic signed [12:0] x;
      logic signed [12:0] y;
      x = t[26*r +: 13];
      y = t[26*r+13 +: 13];
      case (quarter)
        2'd0: turned[26*r +: 26] = {y, x};
        2'd1: turned[26*r +: 26] = {x, -y};
        2'd2: turned[26*r +: 26] = {-y, -x};
        default: turned[26*r +: 26] = {-x, y};
      endcase
    end
    return turned;
  endfunction

  function automatic logic [127:0] widen(input logic [103:0] t);
    logic [127:0] wide;
    for (int k = 0; k < 8; k++)
      wide[16*k +: 16] = 16'(signed'(t[13*k +: 13]));
    return wide;
  endfunction

  function automatic logic [127:0] add_parts(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] sum;
    for (int k = 0; k < 8; k++)
      sum[16*k +: 16] = a[16*k +: 16] + b[16*k +: 16];
    return sum;
  endfunction

  function automatic logic [127:0] negate_parts(input logic [127:0] a);
    logic [127:0] negated;
    for (int k = 0; k < 8; k++)
      negated[16*k +: 16] = -a[16*k +: 16];
    return negated;
  endfunction

  // coefficient bases of both subbands
  logic [103:0] base_a [2];
  logic [103:0] base_b [2];
  logic         base_clk [4];

  for (genvar b = 0; b < 2; b++) begin : g_base
    pmi_clock_gate u_base_a_gate (
      .clk     (clk),
      .enable  ((term_valid & term_dest == DST_BASE0A + 4'(b)) | rst),
      .scan_en (scan_en),
      .gclk    (base_clk[b])
    );

    pmi_clock_gate u_base_b_gate (
      .clk     (clk),
      .enable  ((term_valid & term_dest == DST_BASE0B + 4'(b)) | rst),
      .scan_en (scan_en),
      .gclk    (base_clk[2+b])
    );

    logic [103:0] value_a;
    logic [103:0] value_b;

    always_ff @(posedge base_clk[b])
      value_a <= term_packed;

    always_ff @(posedge base_clk[2+b])
      value_b <= term_packed;

    assign base_a[b] = value_a;
    assign base_b[b] = value_b;
  end

  // issue and compare terms
  logic [103:0] issue_term;
  logic [103:0] issue_term_next;
  logic         issue_term_load;
  logic [103:0] compare_term;
  logic [103:0] compare_term_next;
  logic         issue_term_clk;
  logic         compare_term_clk;

  logic [103:0] issue_base;
  logic [103:0] compare_base;

  always_comb begin
    issue_base        = issue_second_next ? base_b[issue_index_next[0]] : base_a[issue_index_next[0]];
    compare_base      = compare_second_next ? base_b[compare_index_next[0]] : base_a[compare_index_next[0]];
    issue_term_next   = (current_next.kind == PH) ? rotate(issue_base, issue_index_next[2:1]) : issue_base;
    compare_term_next = (compare_slot_next.kind == PH) ? rotate(compare_base, compare_index_next[2:1]) : compare_base;
    issue_term_load   = issue_valid_next & current_next.kind != WB;
    if (term_valid && term_dest == DST_ISSUE) begin
      issue_term_next = term_packed;
      issue_term_load = 1'b1;
    end
  end

  pmi_clock_gate u_issue_term_gate (
    .clk     (clk),
    .enable  (issue_term_load | rst),
    .scan_en (scan_en),
    .gclk    (issue_term_clk)
  );

  pmi_clock_gate u_compare_term_gate (
    .clk     (clk),
    .enable  ((compare_valid_next & compare_slot_next.kind != WB) | rst),
    .scan_en (scan_en),
    .gclk    (compare_term_clk)
  );

  always_ff @(posedge issue_term_clk)
    issue_term <= issue_term_next;

  always_ff @(posedge compare_term_clk)
    compare_term <= compare_term_next;

  // scorer
  logic signed [15:0] score_c1;
  logic signed [15:0] score_c2;
  logic signed [16:0] score;
  logic [127:0]       candidate_g1;
  logic [127:0]       candidate_g2;
  logic [31:0]        candidate_noise;
  logic [11:0]        candidate_w1;
  logic [11:0]        candidate_w2;
  logic               candidate_valid;

  pmi_scorer u_scorer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (candidate_valid),
    .in_g1     (candidate_g1),
    .in_g2     (candidate_g2),
    .in_noise  (candidate_noise),
    .in_w1     (candidate_w1),
    .in_w2     (candidate_w2),
    .out_valid (),
    .out_c1    (score_c1),
    .out_c2    (score_c2),
    .out_score (score)
  );

  // candidate forming
  logic [10:0]  weight_a [3];
  logic [10:0]  weight_b [3];
  logic [1:0]   issue_layer;
  logic [2:0]   issue_coefficient;
  logic [127:0] issue_r [3];
  logic [10:0]  issue_weight [3];
  logic [127:0] issue_addend;
  logic [32:0]  scaled_noise;
  logic [11:0]  fixed_weight;
  logic [11:0]  searched_weight;
  logic         candidate_clk;

  assign issue_layer       = issue_slot.layer;
  assign issue_coefficient = issue_slot.coefficient;
  assign issue_r[0]        = issue_second ? r_b[0] : r_a[0];
  assign issue_r[1]        = issue_second ? r_b[1] : r_a[1];
  assign issue_r[2]        = issue_second ? r_b[2] : r_a[2];
  assign issue_weight[0]   = issue_second ? weight_b[0] : weight_a[0];
  assign issue_weight[1]   = issue_second ? weight_b[1] : weight_a[1];
  assign issue_weight[2]   = issue_second ? weight_b[2] : weight_a[2];
  assign issue_addend      = (issue_slot.kind == WB && issue_index == 3'd0) ? '0 : widen(issue_term);
  assign scaled_noise      = ({1'b0, noise} + ((33'd1 << {issue_shift, 1'b0}) >> 1)) >> {issue_shift, 1'b0};

  always_comb begin
    fixed_weight    = 12'({beams, 9'd0});
    searched_weight = 12'(11'd128 * (2 * beams - 1)) + 12'(issue_a2);
  end

  pmi_clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (issue_valid | rst),
    .scan_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge clk)
    if (rst)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= issue_valid;

  always_ff @(posedge candidate_clk) begin
    candidate_noise <= (scaled_noise == 33'd0) ? 32'd1 : scaled_noise[31:0];
    case (issue_layer)
      2'd0: begin
        candidate_g1 <= add_parts(issue_r[0], issue_addend);
        candidate_g2 <= '0;
      end
      2'd1: begin
        candidate_g1 <= add_parts(issue_r[1], issue_addend);
        candidate_g2 <= issue_r[2];
      end
      default: begin
        candidate_g1 <= issue_r[1];
        candidate_g2 <= add_parts(issue_r[2], issue_addend);
      end
    endcase
    if (issue_slot.kind == WB)
      case (issue_layer)
        2'd0: begin
          candidate_w1 <= searched_weight;
          candidate_w2 <= 12'd128;
        end
        2'd1: begin
          candidate_w1 <= {searched_weight[10:0], 1'b0};
          candidate_w2 <= fixed_weight;
        end
        default: begin
          candidate_w1 <= fixed_weight;
          candidate_w2 <= {searched_weight[10:0], 1'b0};
        end
      endcase
    else
      case (issue_layer)
        2'd0: begin
          candidate_w1 <= 12'(issue_weight[0]) + 12'(issue_a2);
          candidate_w2 <= 12'd128;
        end
        2'd1: begin
          candidate_w1 <= {issue_weight[1] + 11'(issue_a2), 1'b0};
          candidate_w2 <= {issue_weight[2], 1'b0};
        end
        default: begin
          candidate_w1 <= {issue_weight[1], 1'b0};
          candidate_w2 <= {issue_weight[2] + 11'(issue_a2), 1'b0};
        end
      endcase
  end

  // compare against the running best
  logic [1:0]         compare_layer;
  logic [2:0]         compare_coefficient;
  logic               greater;
  logic               decide;
  logic signed [16:0] best_score;
  logic [2:0]         best_index;
  logic [103:0]       best_term;
  logic signed [15:0] best_c1;
  logic signed [15:0] best_c2;
  logic [2:0]         chosen_index;
  logic [103:0]       chosen_term;
  logic [7:0]         chosen_a2;
  logic               best_clk;

  assign compare_layer       = compare_slot.layer;
  assign compare_coefficient = compare_slot.coefficient;
  assign greater             = compare_index == 3'd0 || score > best_score;
  assign decide              = compare_valid && compare_slot.kind != WB;
  assign chosen_index        = greater ? compare_index : best_index;
  assign chosen_term         = greater ? compare_term : best_term;

  assign chosen_a2 = compare_a2[chosen_index[0]];

  pmi_clock_gate u_best_gate (
    .clk     (clk),
    .enable  ((decide & greater) | rst),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score <= score;
    best_index <= compare_index;
    best_term  <= compare_term;
    best_c1    <= score_c1;
    best_c2    <= score_c2;
  end

  // final choice of a step, summed into the capacities a cycle later
  logic               final_valid;
  logic               final_rank1;
  logic               final_rank2;
  logic signed [16:0] final_score;
  logic signed [15:0] final_c1;
  logic signed [15:0] final_c2;
  logic               final_clk;
  logic               final_load;

  assign final_load = decide & compare_last & compare_slot.kind == SB;

  pmi_clock_gate u_final_gate (
    .clk     (clk),
    .enable  (final_load | rst),
    .scan_en (scan_en),
    .gclk    (final_clk)
  );

  always_ff @(posedge clk)
    if (rst)
      final_valid <= 1'b0;
    else
      final_valid <= final_load;

  always_ff @(posedge final_clk) begin
    final_rank1 <= compare_slot.step == 5'(rank1_steps) - 5'd1;
    final_rank2 <= compare_slot.step == last_step;
    final_score <= greater ? score : best_score;
    final_c1    <= greater ? score_c1 : best_c1;
    final_c2    <= greater ? score_c2 : best_c2;
  end

  logic capacity_clk;

  pmi_clock_gate u_capacity_gate (
    .clk     (clk),
    .enable  (start | final_valid | rst),
    .scan_en (scan_en),
    .gclk    (capacity_clk)
  );

  always_ff @(posedge capacity_clk)
    if (start) begin
      cap1  <= '0;
      cap_a <= '0;
      cap_b <= '0;
    end else begin
      if (final_rank1)
        cap1 <= cap1 + 24'(final_score);
      if (final_rank2) begin
        cap_a <= cap_a + 24'(final_c1);
        cap_b <= cap_b + 24'(final_c2);
      end
    end

  // effective channel registers: one shared adder for step updates and wideband offsets
  logic         update_valid;
  logic         update_second;
  logic [1:0]   update_layer;
  logic [127:0] update_sum;
  logic         wide_offset;

  assign wide_offset   = issue_valid && issue_slot.kind == WB && issue_index == 3'd0;
  assign update_valid  = (decide && compare_last) || wide_offset;
  assign update_second = wide_offset ? issue_second : compare_second;
  assign update_layer  = wide_offset ? issue_layer : compare_layer;
  assign update_sum    = add_parts(update_second ? r_b[update_layer] : r_a[update_layer],
                                   wide_offset ? negate_parts(widen(issue_term)) : widen(chosen_term));

  for (genvar x = 0; x < 2; x++) begin : g_side
    for (genvar l = 0; l < 3; l++) begin : g_layer
      logic init_load;
      logic read_load;
      logic add_load;
      logic r_clk;

      if (l == 2)
        assign init_load = term_valid && term_dest == (x == 0 ? DST_INIT2A : DST_INIT2B);
      else
        assign init_load = term_valid && term_dest == (x == 0 ? DST_INIT01A : DST_INIT01B);
      assign read_load = capture == (x == 0 ? CAP_RA : CAP_RB) + 4'(l);
      assign add_load  = update_valid && update_second == 1'(x) && update_layer == 2'(l);

      pmi_clock_gate u_r_gate (
        .clk     (clk),
        .enable  (init_load | read_load | add_load | rst),
        .scan_en (scan_en),
        .gclk    (r_clk)
      );

      logic [127:0] value;

      always_ff @(posedge r_clk)
        if (read_load)
          value <= ram_rdata;
        else if (init_load)
          value <= widen(term_packed);
        else
          value <= update_sum;

      if (x == 0) begin : g_a
        assign r_a[l] = value;
      end else begin : g_b
        assign r_b[l] = value;
      end
    end
  end

  // weight sums of the phase and subband amplitude sweeps
  logic weight_clk [2];

  pmi_clock_gate u_weight_a_gate (
    .clk     (clk),
    .enable  (reset_weights_a | (decide & compare_last & ~compare_second) | rst),
    .scan_en (scan_en),
    .gclk    (weight_clk[0])
  );

  pmi_clock_gate u_weight_b_gate (
    .clk     (clk),
    .enable  (reset_weights_b | (decide & compare_last & compare_second) | rst),
    .scan_en (scan_en),
    .gclk    (weight_clk[1])
  );

  always_ff @(posedge weight_clk[0])
    if (reset_weights_a) begin
      weight_a[0] <= 11'd128;
      weight_a[1] <= 11'd128;
      weight_a[2] <= 11'd128;
    end else
      weight_a[compare_layer] <= weight_a[compare_layer] + 11'(chosen_a2);

  always_ff @(posedge weight_clk[1])
    if (reset_weights_b) begin
      weight_b[0] <= 11'd128;
      weight_b[1] <= 11'd128;
      weight_b[2] <= 11'd128;
    end else
      weight_b[compare_layer] <= weight_b[compare_layer] + 11'(chosen_a2);

  // i2 fields of both subbands
  logic        i2_clk [3];
  logic [4:0]  field;

  // constant part-selects only: yosys-slang loses writes through a part-select with a variable base
  assign field = {compare_layer, compare_coefficient};

  pmi_clock_gate u_i2_in_gate (
    .clk     (clk),
    .enable  ((capture == CAP_I2IN) | rst),
    .scan_en (scan_en),
    .gclk    (i2_clk[2])
  );

  always_ff @(posedge i2_clk[2])
    i2_in <= ram_rdata[95:0];

  pmi_clock_gate u_i2_a_gate (
    .clk     (clk),
    .enable  (start | (capture == CAP_I2A) | i2a_from_in | (decide & compare_last & ~compare_second) | rst),
    .scan_en (scan_en),
    .gclk    (i2_clk[0])
  );

  pmi_clock_gate u_i2_b_gate (
    .clk     (clk),
    .enable  (start | (capture == CAP_I2B) | i2b_from_in | (decide & compare_last & compare_second) | rst),
    .scan_en (scan_en),
    .gclk    (i2_clk[1])
  );

  always_ff @(posedge i2_clk[0])
    if (start)
      i2_a <= '0;
    else if (capture == CAP_I2A)
      i2_a <= ram_rdata[95:0];
    else if (i2a_from_in)
      i2_a <= i2_in;
    else if (compare_slot.kind == PH) begin
      for (int k = 0; k < 24; k++)
        if (field == 5'(k))
          i2_a[4*k +: 4] <= {1'b0, chosen_index};
    end else begin
      for (int k = 0; k < 24; k++)
        if (field == 5'(k))
          i2_a[4*k + 3] <= chosen_index[0];
    end

  always_ff @(posedge i2_clk[1])
    if (start)
      i2_b <= '0;
    else if (capture == CAP_I2B)
      i2_b <= ram_rdata[95:0];
    else if (i2b_from_in)
      i2_b <= i2_in;
    else if (compare_slot.kind == PH) begin
      for (int k = 0; k < 24; k++)
        if (field == 5'(k))
          i2_b[4*k +: 4] <= {1'b0, chosen_index};
    end else begin
      for (int k = 0; k < 24; k++)
        if (field == 5'(k))
          i2_b[4*k + 3] <= chosen_index[0];
    end

  // wideband level sums and their choice
  logic signed [23:0] level_sum [8];
  logic               sum_clk;
  logic signed [23:0] argmax_sum;
  logic [2:0]         argmax_level;
  logic [2:0]         argmax_index;
  logic               argmax_clk;
  logic               levels_clk;
  logic [1:0]         argmax_layer;
  logic [2:0]         argmax_coefficient;

  assign argmax_index       = argmax_tick[2:0];
  assign argmax_layer       = previous.layer;
  assign argmax_coefficient = previous.coefficient;

  pmi_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  ((compare_valid & compare_slot.kind == WB) | rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk)
    if (!compare_second && compare_slot.pair == 4'd0)
      level_sum[compare_index] <= 24'(score);
    else
      level_sum[compare_index] <= level_sum[compare_index] + 24'(score);

  pmi_clock_gate u_argmax_gate (
    .clk     (clk),
    .enable  ((argmax & argmax_tick != 4'd8) | rst),
    .scan_en (scan_en),
    .gclk    (argmax_clk)
  );

  always_ff @(posedge argmax_clk)
    if (argmax_tick == 4'd0 || level_sum[argmax_index] > argmax_sum) begin
      argmax_sum   <= level_sum[argmax_index];
      argmax_level <= argmax_index;
    end

  pmi_clock_gate u_levels_gate (
    .clk     (clk),
    .enable  (start | (argmax & argmax_tick == 4'd8) | rst),
    .scan_en (scan_en),
    .gclk    (levels_clk)
  );

  always_ff @(posedge levels_clk)
    if (start)
      levels <= '0;
    else
      for (int k = 0; k < 24; k++)
        if ({argmax_layer, argmax_coefficient} == 5'(k))
          levels[3*k +: 3] <= argmax_level;

endmodule
