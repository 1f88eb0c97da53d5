module pmi_scorer (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [127:0]       in_g1,
  input  logic [127:0]       in_g2,
  input  logic [31:0]        in_noise,
  input  logic [11:0]        in_w1,
  input  logic [11:0]        in_w2,

  output logic               out_valid,
  output logic signed [15:0] out_c1,
  output logic signed [15:0] out_c2,
  output logic signed [16:0] out_score
);

  localparam int DEPTH = 14;

  function automatic logic signed [11:0] round16(input logic [15:0] x);
    logic signed [11:0] q;
    logic               up;
    q  = x[15:4];
    up = x[3] & (~x[15] | (|x[2:0]));
    return q + {11'd0, up};
  endfunction

  function automatic logic [5:0] leading_one(input logic [63:0] x);
    logic [7:0] group;
    logic [2:0] high;
    logic [7:0] byte_value;
    logic [2:0] low;
    for (int k = 0; k < 8; k++)
      group[k] = |x[8*k +: 8];
    high = 3'd0;
    for (int k = 1; k < 8; k++)
      if (group[k])
        high = k[2:0];
    byte_value = x[8*high +: 8];
    low = 3'd0;
    for (int k = 1; k < 8; k++)
      if (byte_value[k])
        low = k[2:0];
    return {high, low};
  endfunction

  // the six bits below the leading one and the next bit down, for rounding
  function automatic logic [6:0] mantissa(input logic [63:0] x, input logic [5:0] e);
    logic [70:0] padded;
    padded = {x, 7'd0} >> e;
    return padded[6:0];
  endfunction

  function automatic logic [7:0] log_table(input logic [5:0] f);
    case (f)
      6'd0: return 8'd0;
      6'd1: return 8'd6;
      6'd2: return 8'd11;
      6'd3: return 8'd17;
      6'd4: return 8'd22;
      6'd5: return 8'd28;
      6'd6: return 8'd33;
      6'd7: return 8'd38;
      6'd8: return 8'd44;
      6'd9: return 8'd49;
      6'd10: return 8'd54;
      6'd11: return 8'd59;
      6'd12: return 8'd63;
      6'd13: return 8'd68;
      6'd14: return 8'd73;
      6'd15: return 8'd78;
      6'd16: return 8'd82;
      6'd17: return 8'd87;
      6'd18: return 8'd92;
      6'd19: return 8'd96;
      6'd20: return 8'd100;
      6'd21: return 8'd105;
      6'd22: return 8'd109;
      6'd23: return 8'd113;
      6'd24: return 8'd118;
      6'd25: return 8'd122;
      6'd26: return 8'd126;
      6'd27: return 8'd130;
      6'd28: return 8'd134;
      6'd29: return 8'd138;
      6'd30: return 8'd142;
      6'd31: return 8'd146;
      6'd32: return 8'd150;
      6'd33: return 8'd154;
      6'd34: return 8'd157;
      6'd35: return 8'd161;
      6'd36: return 8'd165;
      6'd37: return 8'd169;
      6'd38: return 8'd172;
      6'd39: return 8'd176;
      6'd40: return 8'd179;
      6'd41: return 8'd183;
      6'd42: return 8'd186;
      6'd43: return 8'd190;
      6'd44: return 8'd193;
      6'd45: return 8'd197;
      6'd46: return 8'd200;
      6'd47: return 8'd203;
      6'd48: return 8'd207;
      6'd49: return 8'd210;
      6'd50: return 8'd213;
      6'd51: return 8'd216;
      6'd52: return 8'd220;
      6'd53: return 8'd223;
      6'd54: return 8'd226;
      6'd55: return 8'd229;
      6'd56: return 8'd232;
      6'd57: return 8'd235;
      6'd58: return 8'd238;
      6'd59: return 8'd241;
      6'd60: return 8'd244;
      6'd61: return 8'd247;
      6'd62: return 8'd250;
      default: return 8'd253;
    endcase
  endfunction

  // Sums use a parallel-prefix carry and products an AND array reduced in
  // carry-save layers, since synthesis otherwise maps every adder to a ripple chain.
  localparam int ROWS = 108;

  // the table one entry on, for a mantissa rounded up; 63 rounds up to the next exponent
  function automatic logic [7:0] log_table_next(input logic [5:0] f);
    case (f)
      6'd0: return 8'd6;
      6'd1: return 8'd11;
      6'd2: return 8'd17;
      6'd3: return 8'd22;
      6'd4: return 8'd28;
      6'd5: return 8'd33;
      6'd6: return 8'd38;
      6'd7: return 8'd44;
      6'd8: return 8'd49;
      6'd9: return 8'd54;
      6'd10: return 8'd59;
      6'd11: return 8'd63;
      6'd12: return 8'd68;
      6'd13: return 8'd73;
      6'd14: return 8'd78;
      6'd15: return 8'd82;
      6'd16: return 8'd87;
      6'd17: return 8'd92;
      6'd18: return 8'd96;
      6'd19: return 8'd100;
      6'd20: return 8'd105;
      6'd21: return 8'd109;
      6'd22: return 8'd113;
      6'd23: return 8'd118;
      6'd24: return 8'd122;
      6'd25: return 8'd126;
      6'd26: return 8'd130;
      6'd27: return 8'd134;
      6'd28: return 8'd138;
      6'd29: return 8'd142;
      6'd30: return 8'd146;
      6'd31: return 8'd150;
      6'd32: return 8'd154;
      6'd33: return 8'd157;
      6'd34: return 8'd161;
      6'd35: return 8'd165;
      6'd36: return 8'd169;
      6'd37: return 8'd172;
      6'd38: return 8'd176;
      6'd39: return 8'd179;
      6'd40: return 8'd183;
      6'd41: return 8'd186;
      6'd42: return 8'd190;
      6'd43: return 8'd193;
      6'd44: return 8'd197;
      6'd45: return 8'd200;
      6'd46: return 8'd203;
      6'd47: return 8'd207;
      6'd48: return 8'd210;
      6'd49: return 8'd213;
      6'd50: return 8'd216;
      6'd51: return 8'd220;
      6'd52: return 8'd223;
      6'd53: return 8'd226;
      6'd54: return 8'd229;
      6'd55: return 8'd232;
      6'd56: return 8'd235;
      6'd57: return 8'd238;
      6'd58: return 8'd241;
      6'd59: return 8'd244;
      6'd60: return 8'd247;
      6'd61: return 8'd250;
      6'd62: return 8'd253;
      default: return 8'd0;
    endcase
  endfunction

  // log2 of the mantissa rounded on its seventh bit, without an adder in the path
  function automatic logic [13:0] log2_value(input logic [5:0] e, input logic [6:0] m);
    logic [5:0] exponent;
    logic [7:0] fraction;
    exponent = (&m) ? e + 6'd1 : e;
    fraction = m[0] ? log_table_next(m[6:1]) : log_table(m[6:1]);
    return {exponent, fraction};
  endfunction

  function automatic logic [63:0] add2(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] carry;
    logic [63:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    for (int span = 1; span < 64; span = span * 2) begin
      carry     = carry | (propagate & (carry << span));
      propagate = propagate & (propagate << span);
    end
    return a ^ b ^ {carry[62:0], 1'b0};
  endfunction

  function automatic logic [63:0] csa_sum(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [63:0] add3(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return add2(csa_sum(a, b, c), csa_carry(a, b, c));
  endfunction

  function automatic logic [63:0] add4(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c, input logic [63:0] d);
    return add3(csa_sum(a, b, c), csa_carry(a, b, c), d);
  endfunction

  // the first count rows in carry-save layers down to a sum and a carry word
  function automatic logic [1:0][63:0] compress(input logic [ROWS-1:0][63:0] rows, input int count);
    logic [ROWS-1:0][63:0] work;
    logic [ROWS-1:0][63:0] next;
    int                    n;
    int                    groups;
    int                    left;
    work = rows;
    n    = count;
    for (int layer = 0; layer < 12; layer++)
      if (n > 2) begin
        groups = n / 3;
        left   = n - 3 * groups;
        next   = '0;
        for (int g = 0; g < ROWS / 3; g++)
          if (g < groups) begin
            next[2*g]   = csa_sum(work[3*g], work[3*g+1], work[3*g+2]);
            next[2*g+1] = csa_carry(work[3*g], work[3*g+1], work[3*g+2]);
          end
        for (int k = 0; k < 2; k++)
          if (k < left)
            next[2*groups+k] = work[3*groups+k];
        work = next;
        n    = 2 * groups + left;
      end
    return {work[1], work[0]};
  endfunction

  // Rows of the square of a signed value given as its sign and y = x ^ sign, n - 1 bits:
  // x^2 = y^2 + sign (2y + 1). y^2 takes the folded array of a squarer, and the last
  // row is the correction.
  function automatic logic [24:0][63:0] square_rows(input logic [63:0] y, input logic sign, input int n);
    logic [24:0][63:0] rows;
    rows = '0;
    for (int i = 0; i < 24; i++)
      if (i < n - 1)
        rows[i] = y[i] ? (((y >> (i + 1)) << (2 * i + 2)) | (64'd1 << (2 * i))) : 64'd0;
    rows[24] = sign ? {y[62:0], 1'b1} : 64'd0;
    return rows;
  endfunction

  // sum of the squares of eight n-bit signed values as a sum and a carry word
  function automatic logic [1:0][63:0] square_sum(input logic [7:0][11:0] y, input logic [7:0] sign, input int n);
    logic [ROWS-1:0][63:0] rows;
    logic [24:0][63:0]     square;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      square = square_rows(64'(y[i]), sign[i], n);
      for (int k = 0; k < 12; k++)
        if (k < n - 1)
          rows[n*i+k] = square[k];
      rows[n*i+n-1] = square[24];
    end
    return compress(rows, 8 * n);
  endfunction

  // unsigned product rows of x and the low width bits of y, plus an addend
  function automatic logic [1:0][63:0] product(input logic [63:0] x, input logic [63:0] y, input int width, input logic [63:0] addend);
    logic [ROWS-1:0][63:0] rows;
    rows = '0;
    for (int j = 0; j < 32; j++)
      if (j < width)
        rows[j] = y[j] ? x << j : 64'd0;
    rows[width] = addend;
    return compress(rows, width + 1);
  endfunction

  // valid chain and one clock gate per stage
  logic [DEPTH:1] valid;
  logic [DEPTH:1] load;
  logic [DEPTH:1] stage_clk;

  always_ff @(posedge clk)
    if (rst)
      valid <= '0;
    else
      valid <= {valid[DEPTH-1:1], in_valid};

  assign load = {valid[DEPTH-1:1], in_valid};

  for (genvar k = 1; k <= DEPTH; k++) begin : g_gate
    pmi_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[k] | rst),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // stage 1: 12-bit rounding, pair sums for the cross terms, noise and weights
  // G12R and G12I are taken from the squares of a + b and a - jb, less G11 and G22,
  // so every product of the Gram matrix is a square. Each value to be squared is
  // registered as its sign and its bits exclusive-ored with the sign.
  logic signed [11:0] rounded_a [8];
  logic signed [11:0] rounded_b [8];
  logic signed [12:0] pair_sum [8];
  logic signed [12:0] pair_turn [8];
  logic [7:0][11:0]   s1_folded [4];
  logic [7:0]         s1_sign [4];
  logic [31:0]        s1_noise;
  logic [11:0]        s1_weight [2];

  always_comb
    for (int i = 0; i < 8; i++) begin
      rounded_a[i] = round16(in_g1[16*i +: 16]);
      rounded_b[i] = round16(in_g2[16*i +: 16]);
      pair_sum[i]  = 13'(rounded_a[i]) + 13'(rounded_b[i]);
    end

  always_comb
    for (int r = 0; r < 4; r++) begin
      pair_turn[2*r]   = 13'(rounded_a[2*r]) + 13'(rounded_b[2*r+1]);
      pair_turn[2*r+1] = 13'(rounded_a[2*r+1]) - 13'(rounded_b[2*r]);
    end

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < 8; i++) begin
      s1_sign[0][i]   <= rounded_a[i][11];
      s1_sign[1][i]   <= rounded_b[i][11];
      s1_sign[2][i]   <= pair_sum[i][12];
      s1_sign[3][i]   <= pair_turn[i][12];
      s1_folded[0][i] <= {1'b0, rounded_a[i][10:0] ^ {11{rounded_a[i][11]}}};
      s1_folded[1][i] <= {1'b0, rounded_b[i][10:0] ^ {11{rounded_b[i][11]}}};
      s1_folded[2][i] <= pair_sum[i][11:0] ^ {12{pair_sum[i][12]}};
      s1_folded[3][i] <= pair_turn[i][11:0] ^ {12{pair_turn[i][12]}};
    end
    s1_noise     <= in_noise;
    s1_weight[0] <= in_w1;
    s1_weight[1] <= in_w2;
  end

  // stage 2: square sums and noise products as sum and carry words
  logic [1:0][63:0] gram_pair [4];
  logic [1:0][63:0] noise_pair [2];
  logic [27:0]      s2_gram_sum [4];
  logic [27:0]      s2_gram_carry [4];
  logic [44:0]      s2_noise_sum [2];
  logic [44:0]      s2_noise_carry [2];

  for (genvar t = 0; t < 4; t++) begin : g_gram
    assign gram_pair[t] = square_sum(s1_folded[t], s1_sign[t], t < 2 ? 12 : 13);
  end

  for (genvar k = 0; k < 2; k++) begin : g_noise
    assign noise_pair[k] = product(64'(s1_noise), 64'(s1_weight[k]), 12, 64'd64);
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int t = 0; t < 4; t++) begin
      s2_gram_sum[t]   <= gram_pair[t][0][27:0];
      s2_gram_carry[t] <= gram_pair[t][1][27:0];
    end
    for (int k = 0; k < 2; k++) begin
      s2_noise_sum[k]   <= noise_pair[k][0][44:0];
      s2_noise_carry[k] <= noise_pair[k][1][44:0];
    end
  end

  // stage 3: square sums, scaled noise with saturation
  logic [23:0] s3_g11;
  logic [23:0] s3_g22;
  logic [27:0] s3_plus;
  logic [27:0] s3_turn;
  logic [29:0] s3_noise [2];
  logic [44:0] noise_sum [2];

  always_comb
    for (int k = 0; k < 2; k++)
      noise_sum[k] = 45'(add2(64'(s2_noise_sum[k]), 64'(s2_noise_carry[k])));

  always_ff @(posedge stage_clk[3]) begin
    s3_g11  <= 24'(add2(64'(s2_gram_sum[0]), 64'(s2_gram_carry[0])));
    s3_g22  <= 24'(add2(64'(s2_gram_sum[1]), 64'(s2_gram_carry[1])));
    s3_plus <= 28'(add2(64'(s2_gram_sum[2]), 64'(s2_gram_carry[2])));
    s3_turn <= 28'(add2(64'(s2_gram_sum[3]), 64'(s2_gram_carry[3])));
    for (int k = 0; k < 2; k++)
      s3_noise[k] <= (|noise_sum[k][44:37]) ? 30'h3fffffff : noise_sum[k][36:7];
  end

  // stage 4: cross terms, diagonal terms, noise leading one
  logic signed [24:0] s4_g12r;
  logic signed [24:0] s4_g12i;
  logic [30:0]        s4_a1;
  logic [30:0]        s4_a2;
  logic [29:0]        s4_noise [2];
  logic [5:0]         s4_noise_exp [2];
  logic [63:0]        real_twice;
  logic [63:0]        imag_twice;

  assign real_twice = add4(64'(s3_plus), ~64'(s3_g11), ~64'(s3_g22), 64'd2);
  assign imag_twice = add4(64'(s3_turn), ~64'(s3_g11), ~64'(s3_g22), 64'd2);

  always_ff @(posedge stage_clk[4]) begin
    s4_g12r <= real_twice[25:1];
    s4_g12i <= imag_twice[25:1];
    s4_a1   <= 31'(add2(64'(s3_g11), 64'(s3_noise[0])));
    s4_a2   <= 31'(add2(64'(s3_g22), 64'(s3_noise[1])));
    for (int k = 0; k < 2; k++) begin
      s4_noise[k]     <= s3_noise[k];
      s4_noise_exp[k] <= leading_one({34'd0, s3_noise[k]});
    end
  end

  // stage 5: product A1 A2 and cross square X as sum and carry words, noise mantissas
  logic [61:0]           s5_product_sum;
  logic [61:0]           s5_product_carry;
  logic [1:0][63:0]      product_pair;
  logic [48:0]           s5_cross_sum;
  logic [48:0]           s5_cross_carry;
  logic [30:0]           s5_a1;
  logic [30:0]           s5_a2;
  logic [5:0]            s5_a_exp [2];
  logic [5:0]            s5_noise_exp [2];
  logic [6:0]            s5_noise_mantissa [2];
  logic [1:0][63:0]      cross_pair;
  logic [ROWS-1:0][63:0] cross_rows;
  logic [24:0][63:0]     real_rows;
  logic [24:0][63:0]     imag_rows;

  assign real_rows = square_rows(64'(s4_g12r[23:0] ^ {24{s4_g12r[24]}}), s4_g12r[24], 25);
  assign imag_rows = square_rows(64'(s4_g12i[23:0] ^ {24{s4_g12i[24]}}), s4_g12i[24], 25);

  always_comb begin
    cross_rows = '0;
    for (int k = 0; k < 25; k++) begin
      cross_rows[k]      = real_rows[k];
      cross_rows[25 + k] = imag_rows[k];
    end
  end

  assign cross_pair   = compress(cross_rows, 50);
  assign product_pair = product(64'(s4_a1), 64'(s4_a2), 31, 64'd0);

  always_ff @(posedge stage_clk[5]) begin
    s5_product_sum   <= product_pair[0][61:0];
    s5_product_carry <= product_pair[1][61:0];
    s5_cross_sum    <= cross_pair[0][48:0];
    s5_cross_carry  <= cross_pair[1][48:0];
    s5_a1           <= s4_a1;
    s5_a2           <= s4_a2;
    s5_a_exp[0]     <= leading_one({33'd0, s4_a1});
    s5_a_exp[1]     <= leading_one({33'd0, s4_a2});
    for (int k = 0; k < 2; k++) begin
      s5_noise_exp[k]      <= s4_noise_exp[k];
      s5_noise_mantissa[k] <= mantissa({34'd0, s4_noise[k]}, s4_noise_exp[k]);
    end
  end

  // stage 6: determinant, A and noise logarithms
  logic [61:0]           s6_det;
  logic [13:0]           s6_a_log [2];
  logic [13:0]           s6_noise_log [2];
  logic [ROWS-1:0][63:0] det_rows;
  logic [1:0][63:0]      det_pair;

  always_comb begin
    det_rows    = '0;
    det_rows[0] = 64'(s5_product_sum);
    det_rows[1] = 64'(s5_product_carry);
    det_rows[2] = ~64'(s5_cross_sum);
    det_rows[3] = ~64'(s5_cross_carry);
    det_rows[4] = 64'd2;
  end

  assign det_pair = compress(det_rows, 5);

  always_ff @(posedge stage_clk[6]) begin
    s6_det          <= 62'(add2(det_pair[0], det_pair[1]));
    s6_a_log[0]     <= log2_value(s5_a_exp[0], mantissa({33'd0, s5_a1}, s5_a_exp[0]));
    s6_a_log[1]     <= log2_value(s5_a_exp[1], mantissa({33'd0, s5_a2}, s5_a_exp[1]));
    s6_noise_log[0] <= log2_value(s5_noise_exp[0], s5_noise_mantissa[0]);
    s6_noise_log[1] <= log2_value(s5_noise_exp[1], s5_noise_mantissa[1]);
  end

  // stage 7: leading one and mantissa of the determinant, log sums of the subtrahends
  logic [5:0]  s7_exp;
  logic [6:0]  s7_mantissa;
  logic [14:0] s7_sum1;
  logic [14:0] s7_sum2;
  logic [5:0]  det_exp;

  assign det_exp = leading_one({2'd0, s6_det});

  always_ff @(posedge stage_clk[7]) begin
    s7_exp      <= det_exp;
    s7_mantissa <= mantissa({2'd0, s6_det}, det_exp);
    s7_sum1     <= 15'(add2(64'(s6_noise_log[0]), 64'(s6_a_log[1])));
    s7_sum2     <= 15'(add2(64'(s6_noise_log[1]), 64'(s6_a_log[0])));
  end

  // stage 8: rounding and table
  logic [43:0] s8_logs;

  always_ff @(posedge stage_clk[8])
    s8_logs <= {s7_sum2, s7_sum1, log2_value(s7_exp, s7_mantissa)};

  // stages 9 to 13: delay to the 14-cycle latency that the search schedule is built on
  logic [43:0] delayed_logs [8:13];

  assign delayed_logs[8] = s8_logs;

  for (genvar k = 9; k <= 13; k++) begin : g_delay
    logic [43:0] logs;

    always_ff @(posedge stage_clk[k])
      logs <= delayed_logs[k-1];

    assign delayed_logs[k] = logs;
  end

  // stage 14: layer capacities and score
  // The score is taken from the log terms directly, not from the capacities, to
  // keep the three sums in one stage.
  logic [13:0] det_log;
  logic [14:0] sum1;
  logic [14:0] sum2;

  assign det_log = delayed_logs[13][13:0];
  assign sum1    = delayed_logs[13][28:14];
  assign sum2    = delayed_logs[13][43:29];

  always_ff @(posedge stage_clk[14]) begin
    out_c1    <= 16'(add3(64'(det_log), ~64'(sum1), 64'd1));
    out_c2    <= 16'(add3(64'(det_log), ~64'(sum2), 64'd1));
    out_score <= 17'(add4(64'({det_log, 1'b0}), ~64'(sum1), ~64'(sum2), 64'd2));
  end

  assign out_valid = valid[DEPTH];

endmodule
