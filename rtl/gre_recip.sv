module gre_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [38:0] in_energy,
  input  logic        in_ctx,
  input  logic [2:0]  in_slot,
  output logic        out_valid,
  output logic [11:0] out_mant,
  output logic [5:0]  out_exp,
  output logic        out_clamp,
  output logic        out_ctx,
  output logic [2:0]  out_slot
);

  // one division at a time, so inputs must be at least 8 cycles apart
  localparam int LATENCY = 9;
  localparam int LAST_STEP = LATENCY - 2;

  // respin connection points

  (* keep *) logic recip_in_valid;
  (* keep *) logic recip_clamp;

  assign recip_in_valid = in_valid;
  assign recip_clamp = (in_energy[38:10] == '0);

  // sequencing

  logic       busy;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (recip_in_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 3'(LAST_STEP));
      step <= step + 3'd1;
    end
  end

  // input register

  logic [38:0] energy;
  logic        clamp;
  logic        context_id;
  logic [2:0]  slot;

  always_ff @(posedge clk) begin
    if (recip_in_valid) begin
      energy <= in_energy;
      clamp <= recip_clamp;
      context_id <= in_ctx;
      slot <= in_slot;
    end
  end

  // leading zeros

  logic [5:0] zeros_found;
  logic [5:0] zeros;

  always_comb begin
    zeros_found = 6'd38;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (energy[bit_index]) begin
        zeros_found = 6'(38 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy & (step == 3'd0)) begin
      zeros <= zeros_found;
    end
  end

  // normalize to m and k

  logic [11:0] divisor_found;
  logic [11:0] divisor;
  logic [5:0]  exponent;

  assign divisor_found = 12'((energy << zeros) >> 27);

  always_ff @(posedge clk) begin
    if (busy & (step == 3'd1)) begin
      if (clamp) begin
        divisor <= 12'd2048;
        exponent <= 6'd10;
      end else begin
        divisor <= divisor_found;
        exponent <= 6'd38 - zeros;
      end
    end
  end

  // restoring division of 2^23 - 1 by m, two quotient bits per step

  logic [11:0] remainder;
  logic [9:0]  quotient;
  logic [12:0] trial_high;
  logic [12:0] difference_high;
  logic [11:0] remainder_mid;
  logic [12:0] trial_low;
  logic [12:0] difference_low;
  logic [11:0] remainder_next;
  logic [1:0]  quotient_bits;

  // every dividend bit below the top eleven is 1
  assign trial_high = {remainder, 1'b1};
  assign difference_high = trial_high - {1'b0, divisor};
  assign quotient_bits[1] = !difference_high[12];
  assign remainder_mid = quotient_bits[1] ? difference_high[11:0] : trial_high[11:0];

  assign trial_low = {remainder_mid, 1'b1};
  assign difference_low = trial_low - {1'b0, divisor};
  assign quotient_bits[0] = !difference_low[12];
  assign remainder_next = quotient_bits[0] ? difference_low[11:0] : trial_low[11:0];

  always_ff @(posedge clk) begin
    if (busy & (step == 3'd1)) begin
      remainder <= 12'd2047;
    end else if (busy) begin
      remainder <= remainder_next;
      quotient <= {quotient[7:0], quotient_bits};
    end
  end

  // output register

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy & (step == 3'(LAST_STEP));
    end
  end

  always_ff @(posedge clk) begin
    if (busy & (step == 3'(LAST_STEP))) begin
      out_mant <= {quotient[9:0], quotient_bits};
      out_exp <= exponent;
      out_clamp <= clamp;
      out_ctx <= context_id;
      out_slot <= slot;
    end
  end

endmodule
