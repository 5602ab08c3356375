module gre_rate (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [38:0]        in_energy,
  input  logic signed [4:0]  in_shift,
  input  logic [15:0]        in_snr_mant,
  input  logic [5:0]         in_snr_shift,
  input  logic               in_ctx,
  input  logic               in_first,
  input  logic               in_last,
  output logic               out_valid,
  output logic [23:0]        out_score,
  output logic               out_ctx
);

  localparam int STAGES = 11;

  // t(f) = round(256 log2(1 + f/256)), halves rounded up
  function automatic logic [7:0] log_fraction(input logic [7:0] fraction);
    case (fraction)
        8'd0: log_fraction = 8'd0;
        8'd1: log_fraction = 8'd1;
        8'd2: log_fraction = 8'd3;
        8'd3: log_fraction = 8'd4;
        8'd4: log_fraction = 8'd6;
        8'd5: log_fraction = 8'd7;
        8'd6: log_fraction = 8'd9;
        8'd7: log_fraction = 8'd10;
        8'd8: log_fraction = 8'd11;
        8'd9: log_fraction = 8'd13;
        8'd10: log_fraction = 8'd14;
        8'd11: log_fraction = 8'd16;
        8'd12: log_fraction = 8'd17;
        8'd13: log_fraction = 8'd18;
        8'd14: log_fraction = 8'd20;
        8'd15: log_fraction = 8'd21;
        8'd16: log_fraction = 8'd22;
        8'd17: log_fraction = 8'd24;
        8'd18: log_fraction = 8'd25;
        8'd19: log_fraction = 8'd26;
        8'd20: log_fraction = 8'd28;
        8'd21: log_fraction = 8'd29;
        8'd22: log_fraction = 8'd30;
        8'd23: log_fraction = 8'd32;
        8'd24: log_fraction = 8'd33;
        8'd25: log_fraction = 8'd34;
        8'd26: log_fraction = 8'd36;
        8'd27: log_fraction = 8'd37;
        8'd28: log_fraction = 8'd38;
        8'd29: log_fraction = 8'd40;
        8'd30: log_fraction = 8'd41;
        8'd31: log_fraction = 8'd42;
        8'd32: log_fraction = 8'd44;
        8'd33: log_fraction = 8'd45;
        8'd34: log_fraction = 8'd46;
        8'd35: log_fraction = 8'd47;
        8'd36: log_fraction = 8'd49;
        8'd37: log_fraction = 8'd50;
        8'd38: log_fraction = 8'd51;
        8'd39: log_fraction = 8'd52;
        8'd40: log_fraction = 8'd54;
        8'd41: log_fraction = 8'd55;
        8'd42: log_fraction = 8'd56;
        8'd43: log_fraction = 8'd57;
        8'd44: log_fraction = 8'd59;
        8'd45: log_fraction = 8'd60;
        8'd46: log_fraction = 8'd61;
        8'd47: log_fraction = 8'd62;
        8'd48: log_fraction = 8'd63;
        8'd49: log_fraction = 8'd65;
        8'd50: log_fraction = 8'd66;
        8'd51: log_fraction = 8'd67;
        8'd52: log_fraction = 8'd68;
        8'd53: log_fraction = 8'd69;
        8'd54: log_fraction = 8'd71;
        8'd55: log_fraction = 8'd72;
        8'd56: log_fraction = 8'd73;
        8'd57: log_fraction = 8'd74;
        8'd58: log_fraction = 8'd75;
        8'd59: log_fraction = 8'd77;
        8'd60: log_fraction = 8'd78;
        8'd61: log_fraction = 8'd79;
        8'd62: log_fraction = 8'd80;
        8'd63: log_fraction = 8'd81;
        8'd64: log_fraction = 8'd82;
        8'd65: log_fraction = 8'd84;
        8'd66: log_fraction = 8'd85;
        8'd67: log_fraction = 8'd86;
        8'd68: log_fraction = 8'd87;
        8'd69: log_fraction = 8'd88;
        8'd70: log_fraction = 8'd89;
        8'd71: log_fraction = 8'd90;
        8'd72: log_fraction = 8'd92;
        8'd73: log_fraction = 8'd93;
        8'd74: log_fraction = 8'd94;
        8'd75: log_fraction = 8'd95;
        8'd76: log_fraction = 8'd96;
        8'd77: log_fraction = 8'd97;
        8'd78: log_fraction = 8'd98;
        8'd79: log_fraction = 8'd99;
        8'd80: log_fraction = 8'd100;
        8'd81: log_fraction = 8'd102;
        8'd82: log_fraction = 8'd103;
        8'd83: log_fraction = 8'd104;
        8'd84: log_fraction = 8'd105;
        8'd85: log_fraction = 8'd106;
        8'd86: log_fraction = 8'd107;
        8'd87: log_fraction = 8'd108;
        8'd88: log_fraction = 8'd109;
        8'd89: log_fraction = 8'd110;
        8'd90: log_fraction = 8'd111;
        8'd91: log_fraction = 8'd112;
        8'd92: log_fraction = 8'd113;
        8'd93: log_fraction = 8'd114;
        8'd94: log_fraction = 8'd116;
        8'd95: log_fraction = 8'd117;
        8'd96: log_fraction = 8'd118;
        8'd97: log_fraction = 8'd119;
        8'd98: log_fraction = 8'd120;
        8'd99: log_fraction = 8'd121;
        8'd100: log_fraction = 8'd122;
        8'd101: log_fraction = 8'd123;
        8'd102: log_fraction = 8'd124;
        8'd103: log_fraction = 8'd125;
        8'd104: log_fraction = 8'd126;
        8'd105: log_fraction = 8'd127;
        8'd106: log_fraction = 8'd128;
        8'd107: log_fraction = 8'd129;
        8'd108: log_fraction = 8'd130;
        8'd109: log_fraction = 8'd131;
        8'd110: log_fraction = 8'd132;
        8'd111: log_fraction = 8'd133;
        8'd112: log_fraction = 8'd134;
        8'd113: log_fraction = 8'd135;
        8'd114: log_fraction = 8'd136;
        8'd115: log_fraction = 8'd137;
        8'd116: log_fraction = 8'd138;
        8'd117: log_fraction = 8'd139;
        8'd118: log_fraction = 8'd140;
        8'd119: log_fraction = 8'd141;
        8'd120: log_fraction = 8'd142;
        8'd121: log_fraction = 8'd143;
        8'd122: log_fraction = 8'd144;
        8'd123: log_fraction = 8'd145;
        8'd124: log_fraction = 8'd146;
        8'd125: log_fraction = 8'd147;
        8'd126: log_fraction = 8'd148;
        8'd127: log_fraction = 8'd149;
        8'd128: log_fraction = 8'd150;
        8'd129: log_fraction = 8'd151;
        8'd130: log_fraction = 8'd152;
        8'd131: log_fraction = 8'd153;
        8'd132: log_fraction = 8'd154;
        8'd133: log_fraction = 8'd155;
        8'd134: log_fraction = 8'd155;
        8'd135: log_fraction = 8'd156;
        8'd136: log_fraction = 8'd157;
        8'd137: log_fraction = 8'd158;
        8'd138: log_fraction = 8'd159;
        8'd139: log_fraction = 8'd160;
        8'd140: log_fraction = 8'd161;
        8'd141: log_fraction = 8'd162;
        8'd142: log_fraction = 8'd163;
        8'd143: log_fraction = 8'd164;
        8'd144: log_fraction = 8'd165;
        8'd145: log_fraction = 8'd166;
        8'd146: log_fraction = 8'd167;
        8'd147: log_fraction = 8'd168;
        8'd148: log_fraction = 8'd169;
        8'd149: log_fraction = 8'd169;
        8'd150: log_fraction = 8'd170;
        8'd151: log_fraction = 8'd171;
        8'd152: log_fraction = 8'd172;
        8'd153: log_fraction = 8'd173;
        8'd154: log_fraction = 8'd174;
        8'd155: log_fraction = 8'd175;
        8'd156: log_fraction = 8'd176;
        8'd157: log_fraction = 8'd177;
        8'd158: log_fraction = 8'd178;
        8'd159: log_fraction = 8'd178;
        8'd160: log_fraction = 8'd179;
        8'd161: log_fraction = 8'd180;
        8'd162: log_fraction = 8'd181;
        8'd163: log_fraction = 8'd182;
        8'd164: log_fraction = 8'd183;
        8'd165: log_fraction = 8'd184;
        8'd166: log_fraction = 8'd185;
        8'd167: log_fraction = 8'd185;
        8'd168: log_fraction = 8'd186;
        8'd169: log_fraction = 8'd187;
        8'd170: log_fraction = 8'd188;
        8'd171: log_fraction = 8'd189;
        8'd172: log_fraction = 8'd190;
        8'd173: log_fraction = 8'd191;
        8'd174: log_fraction = 8'd192;
        8'd175: log_fraction = 8'd192;
        8'd176: log_fraction = 8'd193;
        8'd177: log_fraction = 8'd194;
        8'd178: log_fraction = 8'd195;
        8'd179: log_fraction = 8'd196;
        8'd180: log_fraction = 8'd197;
        8'd181: log_fraction = 8'd198;
        8'd182: log_fraction = 8'd198;
        8'd183: log_fraction = 8'd199;
        8'd184: log_fraction = 8'd200;
        8'd185: log_fraction = 8'd201;
        8'd186: log_fraction = 8'd202;
        8'd187: log_fraction = 8'd203;
        8'd188: log_fraction = 8'd203;
        8'd189: log_fraction = 8'd204;
        8'd190: log_fraction = 8'd205;
        8'd191: log_fraction = 8'd206;
        8'd192: log_fraction = 8'd207;
        8'd193: log_fraction = 8'd208;
        8'd194: log_fraction = 8'd208;
        8'd195: log_fraction = 8'd209;
        8'd196: log_fraction = 8'd210;
        8'd197: log_fraction = 8'd211;
        8'd198: log_fraction = 8'd212;
        8'd199: log_fraction = 8'd212;
        8'd200: log_fraction = 8'd213;
        8'd201: log_fraction = 8'd214;
        8'd202: log_fraction = 8'd215;
        8'd203: log_fraction = 8'd216;
        8'd204: log_fraction = 8'd216;
        8'd205: log_fraction = 8'd217;
        8'd206: log_fraction = 8'd218;
        8'd207: log_fraction = 8'd219;
        8'd208: log_fraction = 8'd220;
        8'd209: log_fraction = 8'd220;
        8'd210: log_fraction = 8'd221;
        8'd211: log_fraction = 8'd222;
        8'd212: log_fraction = 8'd223;
        8'd213: log_fraction = 8'd224;
        8'd214: log_fraction = 8'd224;
        8'd215: log_fraction = 8'd225;
        8'd216: log_fraction = 8'd226;
        8'd217: log_fraction = 8'd227;
        8'd218: log_fraction = 8'd228;
        8'd219: log_fraction = 8'd228;
        8'd220: log_fraction = 8'd229;
        8'd221: log_fraction = 8'd230;
        8'd222: log_fraction = 8'd231;
        8'd223: log_fraction = 8'd231;
        8'd224: log_fraction = 8'd232;
        8'd225: log_fraction = 8'd233;
        8'd226: log_fraction = 8'd234;
        8'd227: log_fraction = 8'd234;
        8'd228: log_fraction = 8'd235;
        8'd229: log_fraction = 8'd236;
        8'd230: log_fraction = 8'd237;
        8'd231: log_fraction = 8'd238;
        8'd232: log_fraction = 8'd238;
        8'd233: log_fraction = 8'd239;
        8'd234: log_fraction = 8'd240;
        8'd235: log_fraction = 8'd241;
        8'd236: log_fraction = 8'd241;
        8'd237: log_fraction = 8'd242;
        8'd238: log_fraction = 8'd243;
        8'd239: log_fraction = 8'd244;
        8'd240: log_fraction = 8'd244;
        8'd241: log_fraction = 8'd245;
        8'd242: log_fraction = 8'd246;
        8'd243: log_fraction = 8'd247;
        8'd244: log_fraction = 8'd247;
        8'd245: log_fraction = 8'd248;
        8'd246: log_fraction = 8'd249;
        8'd247: log_fraction = 8'd249;
        8'd248: log_fraction = 8'd250;
        8'd249: log_fraction = 8'd251;
        8'd250: log_fraction = 8'd252;
        8'd251: log_fraction = 8'd252;
        8'd252: log_fraction = 8'd253;
        8'd253: log_fraction = 8'd254;
        8'd254: log_fraction = 8'd255;
        8'd255: log_fraction = 8'd255;
    endcase
  endfunction

  // control pipeline

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_ctx;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_ctx <= {stage_ctx[STAGES-1:1], in_ctx};
    stage_first <= {stage_first[STAGES-1:1], in_first};
    stage_last <= {stage_last[STAGES-1:1], in_last};
  end

  // stage 1: input register

  logic [38:0]       energy_1;
  logic signed [4:0] shift_1;
  logic [15:0]       snr_mant_1;
  logic [5:0]        snr_shift_1;

  always_ff @(posedge clk) begin
    energy_1 <= in_energy;
    shift_1 <= in_shift;
    snr_mant_1 <= in_snr_mant;
    snr_shift_1 <= in_snr_shift;
  end

  // stage 2: leading zeros of the energy

  logic [5:0]        energy_zeros;
  logic [38:0]       energy_2;
  logic [5:0]        zeros_2;
  logic signed [4:0] shift_2;
  logic [15:0]       snr_mant_2;
  logic [5:0]        snr_shift_2;

  always_comb begin
    energy_zeros = 6'd38;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (energy_1[bit_index]) begin
        energy_zeros = 6'(38 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    energy_2 <= energy_1;
    zeros_2 <= energy_zeros;
    shift_2 <= shift_1;
    snr_mant_2 <= snr_mant_1;
    snr_shift_2 <= snr_shift_1;
  end

  // stage 3: m16 and the right shift that places z x 2^(X+16)

  logic [15:0] mantissa_found;
  logic [7:0]  amount_found;
  logic [15:0] mantissa_3;
  logic [15:0] snr_mant_3;
  logic [7:0]  amount_3;

  assign mantissa_found = 16'((energy_2 << zeros_2) >> 23);

  // z sits at the top of a 78-bit field, so the right shift is 46 - (X + 16), 0 to 130 for a non-negative energy
  assign amount_found = 8'd7 + {2'b00, zeros_2} + {{2{shift_2[4]}}, shift_2, 1'b0} + {2'b00, snr_shift_2};

  always_ff @(posedge clk) begin
    mantissa_3 <= mantissa_found;
    snr_mant_3 <= snr_mant_2;
    amount_3 <= amount_found;
  end

  // stage 4: partial products

  logic [23:0] product_low_4;
  logic [23:0] product_high_4;
  logic [7:0]  amount_4;

  always_ff @(posedge clk) begin
    product_low_4 <= mantissa_3 * snr_mant_3[7:0];
    product_high_4 <= mantissa_3 * snr_mant_3[15:8];
    amount_4 <= amount_3;
  end

  // stage 5: z

  logic [31:0] product_5;
  logic [7:0]  amount_5;

  always_ff @(posedge clk) begin
    product_5 <= {8'd0, product_low_4} + {product_high_4, 8'd0};
    amount_5 <= amount_4;
  end

  // stage 6: w

  logic [77:0] scaled_6;

  always_ff @(posedge clk) begin
    if (amount_5 < 8'd78) begin
      scaled_6 <= {product_5, 46'd0} >> amount_5;
    end else begin
      scaled_6 <= '0;
    end
  end

  // stage 7: saturation and the two halves of w / 2^16 + 1

  logic        saturate;
  logic        saturate_7;
  logic [24:0] low_7;
  logic [23:0] high_7;
  logic [23:0] high_carry_7;
  logic [15:0] fraction_7;

  assign saturate = (scaled_6[77:64] != '0) | (scaled_6[63:16] == '1);

  // the 48-bit increment is split in two halves to keep its carry out of one stage
  always_ff @(posedge clk) begin
    saturate_7 <= saturate;
    low_7 <= {1'b0, scaled_6[39:16]} + 25'd1;
    high_7 <= scaled_6[63:40];
    high_carry_7 <= scaled_6[63:40] + 24'd1;
    fraction_7 <= scaled_6[15:0];
  end

  // stage 8: u = 1 + S x E with 16 fraction bits

  logic [63:0] sum_8;

  always_ff @(posedge clk) begin
    if (saturate_7) begin
      sum_8 <= '1;
    end else if (low_7[24]) begin
      sum_8 <= {high_carry_7, low_7[23:0], fraction_7};
    end else begin
      sum_8 <= {high_7, low_7[23:0], fraction_7};
    end
  end

  // stage 9: leading zeros of u

  logic [5:0]  sum_zeros;
  logic [63:0] sum_9;
  logic [5:0]  zeros_9;

  always_comb begin
    sum_zeros = 6'd63;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (sum_8[bit_index]) begin
        sum_zeros = 6'(63 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_9 <= sum_8;
    zeros_9 <= sum_zeros;
  end

  // stage 10: b - 16 and the eight bits below the leading one

  logic [7:0] fraction_found;
  logic [7:0] fraction_10;
  logic [5:0] integer_10;

  assign fraction_found = 8'((sum_9 << zeros_9) >> 55);

  // u is at least 2^16, so b - 16 = 47 - zeros
  always_ff @(posedge clk) begin
    fraction_10 <= fraction_found;
    integer_10 <= 6'd47 - zeros_9;
  end

  // stage 11: term

  logic [13:0] term_11;

  always_ff @(posedge clk) begin
    term_11 <= {integer_10, log_fraction(fraction_10)};
  end

  // score accumulators

  logic [23:0] score [2];
  logic [23:0] score_base;
  logic [23:0] score_next;

  assign score_base = stage_first[STAGES] ? 24'd0 : score[stage_ctx[STAGES]];
  assign score_next = score_base + {10'd0, term_11};

  always_ff @(posedge clk) begin
    if (rst) begin
      score[0] <= '0;
      score[1] <= '0;
    end else if (stage_valid[STAGES]) begin
      score[stage_ctx[STAGES]] <= score_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES] & stage_last[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] & stage_last[STAGES]) begin
      out_score <= score_next;
      out_ctx <= stage_ctx[STAGES];
    end
  end

endmodule
