module gre_reduce (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // lane accumulators, lane l in bits [37l+36:37l]
  input  logic [147:0]       lane_acc_i,
  input  logic [147:0]       lane_acc_q,

  // end of a pass, in the cycle in which the accumulators hold its sums
  input  logic               end_valid,
  input  logic               end_ctx,
  input  logic               end_energy,
  input  logic [2:0]         end_basis,
  input  logic [2:0]         end_member,
  input  logic               end_first,
  input  logic               end_last,
  input  logic signed [4:0]  end_shift,
  input  logic [15:0]        end_snr_mant,
  input  logic [5:0]         end_snr_shift,

  // member energy to the reciprocal and rate units
  output logic               energy_valid,
  output logic [38:0]        energy,
  output logic               energy_ctx,
  output logic [2:0]         energy_member,
  output logic               energy_first,
  output logic               energy_last,
  output logic signed [4:0]  energy_shift,
  output logic [15:0]        energy_snr_mant,
  output logic [5:0]         energy_snr_shift,

  // reciprocal results
  input  logic               recip_valid,
  input  logic [11:0]        recip_mant,
  input  logic [5:0]         recip_exp,
  input  logic               recip_ctx,
  input  logic [2:0]         recip_slot,

  // quantizer register, broadcast to the lanes
  output logic [1:0]         coef_load,
  (* keep *) output logic [9:0] coef_i,
  (* keep *) output logic [9:0] coef_q,
  (* keep *) output logic [4:0] coef_shift,
  (* keep *) output logic       coef_oor_i,
  (* keep *) output logic       coef_oor_q
);

  // edge 2: lane sum
  logic signed [38:0] sum_i;
  logic signed [38:0] sum_q;
  logic               sum_valid;
  logic               sum_ctx;
  logic               sum_energy;
  logic [2:0]         sum_basis;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= 39'($signed(lane_acc_i[36:0])) + 39'($signed(lane_acc_i[73:37])) + 39'($signed(lane_acc_i[110:74])) + 39'($signed(lane_acc_i[147:111]));
    sum_q <= 39'($signed(lane_acc_q[36:0])) + 39'($signed(lane_acc_q[73:37])) + 39'($signed(lane_acc_q[110:74])) + 39'($signed(lane_acc_q[147:111]));
    sum_ctx <= end_ctx;
    sum_energy <= end_energy;
    sum_basis <= end_basis;
    energy_member <= end_member;
    energy_first <= end_first;
    energy_last <= end_last;
    energy_shift <= end_shift;
    energy_snr_mant <= end_snr_mant;
    energy_snr_shift <= end_snr_shift;
  end

  assign energy_valid = sum_valid && sum_energy;
  assign energy = sum_i;
  assign energy_ctx = sum_ctx;

  // reciprocal store, 2 contexts x 8 basis slots
  logic       store_clk;
  logic [11:0] store_mant [16];
  logic [5:0]  store_exp [16];

  gre_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (rst || recip_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (recip_valid && {recip_ctx, recip_slot} == 4'(e)) begin
        store_mant[e] <= recip_mant;
        store_exp[e] <= recip_exp;
      end
    end
  end

  // edge 3: leading-sign normalization to 13 bits, reciprocal lookup
  // the smaller leading-sign count of the two parts is the leading-zero count of the OR of
  // their sign-change vectors, which saves a comparator in this stage
  logic [37:0]        sign_change;
  logic [5:0]         lead;
  logic signed [12:0] scaled_i;
  logic signed [12:0] scaled_q;

  assign sign_change = (sum_i[38:1] ^ sum_i[37:0]) | (sum_q[38:1] ^ sum_q[37:0]);

  always_comb begin
    lead = 6'd38;
    for (int b = 0; b < 38; b++) begin
      if (sign_change[b]) begin
        lead = 6'(37 - b);
      end
    end
  end

  assign scaled_i = 13'((sum_i <<< lead) >>> 26);
  assign scaled_q = 13'((sum_q <<< lead) >>> 26);

  logic               norm_valid;
  logic               norm_ctx;
  logic               norm_zero;
  logic [5:0]         norm_lead;
  logic signed [12:0] norm_i;
  logic signed [12:0] norm_q;
  logic [11:0]        norm_mant;
  logic [5:0]         norm_exp;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= sum_valid && !sum_energy;
    end
  end

  always_ff @(posedge clk) begin
    norm_ctx <= sum_ctx;
    norm_zero <= lead == 6'd38 && !sum_i[38] && !sum_q[38];
    norm_lead <= lead;
    norm_i <= scaled_i;
    norm_q <= scaled_q;
    norm_mant <= store_mant[{sum_ctx, sum_basis}];
    norm_exp <= store_exp[{sum_ctx, sum_basis}];
  end

  // edge 4: reciprocal products, exponent sum 14 - t - k
  logic               prod_valid;
  logic               prod_ctx;
  logic               prod_zero;
  logic signed [24:0] prod_i;
  logic signed [24:0] prod_q;
  logic signed [7:0]  prod_exp;

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    prod_ctx <= norm_ctx;
    prod_zero <= norm_zero;
    prod_i <= norm_i * $signed({1'b0, norm_mant});
    prod_q <= norm_q * $signed({1'b0, norm_mant});
    prod_exp <= 8'sd14 - $signed({2'b00, norm_lead}) - $signed({2'b00, norm_exp});
  end

  // edge 5: quantizer
  logic              high_i;
  logic              high_q;
  logic              high_range;
  logic signed [9:0] mant_i;
  logic signed [9:0] mant_q;
  logic signed [7:0] coef_exp;
  logic [3:0]        scale;
  logic [9:0]        placed_i;
  logic [9:0]        placed_q;
  logic              wrap_i;
  logic              wrap_q;
  logic [9:0]        next_i;
  logic [9:0]        next_q;
  logic [4:0]        next_shift;
  logic              next_oor_i;
  logic              next_oor_q;

  // |P| >= 2^23 for a 25-bit P
  assign high_i = (prod_i[24] != prod_i[23]) || (prod_i[24:23] == 2'b11 && prod_i[22:0] == '0);
  assign high_q = (prod_q[24] != prod_q[23]) || (prod_q[24:23] == 2'b11 && prod_q[22:0] == '0);
  assign high_range = high_i || high_q;
  assign mant_i = high_range ? prod_i[24:15] : prod_i[23:14];
  assign mant_q = high_range ? prod_q[24:15] : prod_q[23:14];
  assign coef_exp = prod_exp + (high_range ? 8'sd15 : 8'sd14);
  assign scale = coef_exp > 8'sd9 ? 4'd9 : coef_exp[3:0];

  // an out-of-range part keeps its true sign in bit 9 and wraps below it
  assign placed_i = {mant_i[9], 9'(mant_i <<< scale)};
  assign placed_q = {mant_q[9], 9'(mant_q <<< scale)};
  assign wrap_i = mant_i != '0 && $signed({4'd0, lead_signs(mant_i)}) < coef_exp;
  assign wrap_q = mant_q != '0 && $signed({4'd0, lead_signs(mant_q)}) < coef_exp;

  function automatic logic [3:0] lead_signs(input logic [9:0] value);
    lead_signs = 4'd9;
    for (int b = 0; b < 9; b++) begin
      if (value[b] != value[b+1]) begin
        lead_signs = 4'(8 - b);
      end
    end
  endfunction

  always_comb begin
    if (prod_zero || coef_exp < -8'sd24) begin
      next_i = '0;
      next_q = '0;
      next_shift = 5'd24;
      next_oor_i = 1'b0;
      next_oor_q = 1'b0;
    end else if (coef_exp <= 8'sd0) begin
      next_i = mant_i;
      next_q = mant_q;
      next_shift = 5'(-coef_exp);
      next_oor_i = 1'b0;
      next_oor_q = 1'b0;
    end else begin
      next_i = placed_i;
      next_q = placed_q;
      next_shift = 5'd0;
      next_oor_i = wrap_i;
      next_oor_q = wrap_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_load <= 2'b00;
    end else begin
      coef_load <= {prod_valid && prod_ctx, prod_valid && !prod_ctx};
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      coef_i <= next_i;
      coef_q <= next_q;
      coef_shift <= next_shift;
      coef_oor_i <= next_oor_i;
      coef_oor_q <= next_oor_q;
    end
  end

endmodule
