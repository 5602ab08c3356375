module gre_lane (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // element issue from the sequencer
  input  logic                issue_valid,
  input  logic                issue_ctx,
  input  logic                issue_norm,
  input  logic                issue_update,
  input  logic                issue_energy,
  input  logic [3:0]          issue_element,
  input  logic signed [4:0]   issue_shift,

  // channel reads and ingest writes
  input  logic [1:0]          chan_busy,
  input  logic [7:0]          chan_rd_addr,
  input  logic                chan_wr_en,
  input  logic                chan_wr_bank,
  input  logic [7:0]          chan_wr_addr,
  input  logic [31:0]         chan_wr_data,

  // residual access from the sequencer
  input  logic                access_ce,
  input  logic                access_we,
  input  logic [7:0]          access_addr,
  input  logic [1:0]          access_kind,

  // coefficient broadcast
  input  logic [1:0]          coef_load,
  input  logic [9:0]          coef_in_i,
  input  logic [9:0]          coef_in_q,
  input  logic [4:0]          coef_in_shift,

  // channel SRAMs l and l+4
  output logic                chan0_ce,
  output logic                chan0_we,
  output logic [7:0]          chan0_addr,
  output logic [31:0]         chan0_wdata,
  input  logic [31:0]         chan0_rdata,
  output logic                chan1_ce,
  output logic                chan1_we,
  output logic [7:0]          chan1_addr,
  output logic [31:0]         chan1_wdata,
  input  logic [31:0]         chan1_rdata,

  // residual SRAM l
  output logic                resid_ce,
  output logic                resid_we,
  output logic [7:0]          resid_addr,
  output logic [127:0]        resid_wdata,
  input  logic [127:0]        resid_rdata,

  output logic signed [36:0]  acc_i,
  output logic signed [36:0]  acc_q
);

  localparam logic [1:0] KIND_V  = 2'd0;
  localparam logic [1:0] KIND_QA = 2'd1;
  localparam logic [1:0] KIND_QB = 2'd2;

  localparam int STAGES = 9;

  // element control, one entry per register stage after issue
  logic [STAGES:1]   stage_valid;
  logic [3:1]        stage_ctx;
  logic [3:1]        stage_norm;
  logic [6:1]        stage_update;
  logic [6:1]        stage_energy;
  logic [3:0]        stage_element [1:STAGES];
  logic signed [4:0] stage_shift [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_ctx <= {stage_ctx[2:1], issue_ctx};
    stage_norm <= {stage_norm[2:1], issue_norm};
    stage_update <= {stage_update[5:1], issue_update};
    stage_energy <= {stage_energy[5:1], issue_energy};
    stage_element[1] <= issue_element;
    for (int s = 2; s <= STAGES; s++) begin
      stage_element[s] <= stage_element[s-1];
    end
    stage_shift[1] <= issue_shift;
    stage_shift[2] <= stage_shift[1];
    stage_shift[3] <= stage_shift[2];
  end

  // residual access control
  logic       resid_read_valid;
  logic [1:0] resid_read_kind;
  logic [1:0] resid_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      resid_ce <= 1'b0;
      resid_we <= 1'b0;
      resid_read_valid <= 1'b0;
    end else begin
      resid_ce <= access_ce;
      resid_we <= access_we;
      resid_read_valid <= resid_ce && !resid_we;
    end
  end

  always_ff @(posedge clk) begin
    resid_kind <= access_kind;
    resid_read_kind <= resid_kind;
  end

  // clock gates
  logic pipe_enable;
  logic pipe_clk;
  logic coef_clk [2];

  assign pipe_enable = rst || issue_valid || (|stage_valid) || access_ce || resid_ce || resid_read_valid;

  gre_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  for (genvar x = 0; x < 2; x++) begin : g_coef_gate
    gre_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (rst || coef_load[x]),
      .test_enable (scan_en),
      .gated_clk   (coef_clk[x])
    );
  end

  // channel SRAM input registers
  logic chan0_write;
  logic chan1_write;

  assign chan0_write = chan_wr_en && !chan_wr_bank;
  assign chan1_write = chan_wr_en && chan_wr_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      chan0_ce <= 1'b0;
      chan0_we <= 1'b0;
      chan1_ce <= 1'b0;
      chan1_we <= 1'b0;
    end else begin
      chan0_ce <= chan0_write || chan_busy[0];
      chan0_we <= chan0_write;
      chan1_ce <= chan1_write || chan_busy[1];
      chan1_we <= chan1_write;
    end
  end

  always_ff @(posedge clk) begin
    chan0_addr <= chan0_write ? chan_wr_addr : chan_rd_addr;
    chan1_addr <= chan1_write ? chan_wr_addr : chan_rd_addr;
    chan0_wdata <= chan_wr_data;
    chan1_wdata <= chan_wr_data;
  end

  // coefficient registers, one per context
  logic [9:0] coef0_i;
  logic [9:0] coef0_q;
  logic [4:0] coef0_shift;
  logic [9:0] coef1_i;
  logic [9:0] coef1_q;
  logic [4:0] coef1_shift;

  always_ff @(posedge coef_clk[0]) begin
    coef0_i <= coef_in_i;
    coef0_q <= coef_in_q;
    coef0_shift <= coef_in_shift;
  end

  always_ff @(posedge coef_clk[1]) begin
    coef1_i <= coef_in_i;
    coef1_q <= coef_in_q;
    coef1_shift <= coef_in_shift;
  end

  // residual words
  logic [127:0] word_v;
  logic [127:0] word_qa;
  logic [127:0] word_qb;

  always_ff @(posedge pipe_clk) begin
    if (resid_read_valid && resid_read_kind == KIND_V) begin
      word_v <= resid_rdata;
    end
    if (resid_read_valid && resid_read_kind == KIND_QA) begin
      word_qa <= resid_rdata;
    end
    if (resid_read_valid && resid_read_kind == KIND_QB) begin
      word_qb <= resid_rdata;
    end
  end

  // R1: element in
  logic [31:0] r1_v;
  logic [31:0] chan_element;
  logic [31:0] resid_element;

  assign chan_element = stage_element[2][0] ? chan1_rdata : chan0_rdata;
  assign resid_element = word_v[32*stage_element[2][1:0] +: 32];

  always_ff @(posedge pipe_clk) begin
    r1_v <= stage_norm[2] ? chan_element : resid_element;
  end

  // R2: normalize, select basis elements
  logic signed [15:0] r1_i;
  logic signed [15:0] r1_q;
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;
  logic [3:0]         left;
  logic [2:0]         right;

  assign r1_i = r1_v[15:0];
  assign r1_q = r1_v[31:16];
  assign left = stage_shift[3][4] ? 4'd0 : stage_shift[3][3:0];
  assign right = stage_shift[3][4] ? 3'(-stage_shift[3]) : 3'd0;
  assign norm_i = (r1_i <<< left) >>> right;
  assign norm_q = (r1_q <<< left) >>> right;

  logic signed [15:0] r2_i;
  logic signed [15:0] r2_q;
  logic signed [15:0] qa_i;
  logic signed [15:0] qa_q;
  logic [9:0]         sel_coef_i;
  logic [9:0]         sel_coef_q;
  logic [4:0]         sel_shift;

  always_ff @(posedge pipe_clk) begin
    r2_i <= stage_norm[3] ? norm_i : r1_i;
    r2_q <= stage_norm[3] ? norm_q : r1_q;
    qa_i <= word_qa[32*stage_element[3][1:0] +: 16];
    qa_q <= word_qa[32*stage_element[3][1:0] + 16 +: 16];
    sel_coef_i <= stage_ctx[3] ? coef1_i : coef0_i;
    sel_coef_q <= stage_ctx[3] ? coef1_q : coef0_q;
    sel_shift <= stage_ctx[3] ? coef1_shift : coef0_shift;
  end

  // projection operand from q(p), held until P1
  logic [31:0] qb_element [2];

  always_ff @(posedge pipe_clk) begin
    qb_element[0] <= word_qb[32*stage_element[4][1:0] +: 32];
    qb_element[1] <= qb_element[0];
  end

  // U1: update products
  logic signed [25:0] u1_ii;
  logic signed [25:0] u1_qq;
  logic signed [25:0] u1_iq;
  logic signed [25:0] u1_qi;
  logic signed [15:0] u1_v_i;
  logic signed [15:0] u1_v_q;
  logic [4:0]         u1_shift;

  always_ff @(posedge pipe_clk) begin
    u1_ii <= $signed(sel_coef_i) * qa_i;
    u1_qq <= $signed(sel_coef_q) * qa_q;
    u1_iq <= $signed(sel_coef_i) * qa_q;
    u1_qi <= $signed(sel_coef_q) * qa_i;
    u1_v_i <= r2_i;
    u1_v_q <= r2_q;
    u1_shift <= sel_shift;
  end

  // U2: product sums
  logic signed [26:0] u2_i;
  logic signed [26:0] u2_q;
  logic signed [15:0] u2_v_i;
  logic signed [15:0] u2_v_q;
  logic [4:0]         u2_shift;

  always_ff @(posedge pipe_clk) begin
    u2_i <= 27'(u1_ii) - 27'(u1_qq);
    u2_q <= 27'(u1_iq) + 27'(u1_qi);
    u2_v_i <= u1_v_i;
    u2_v_q <= u1_v_q;
    u2_shift <= u1_shift;
  end

  // U3: rounding shift and modulo subtract
  // v - ((u + 2^(h-1)) >> h) is taken as v + ~(u >> h) + !round, where round is bit h-1 of u,
  // so the rounding add and the subtract share one 16-bit adder
  logic [16:0]        shift_i;
  logic [16:0]        shift_q;
  logic [15:0]        down_i;
  logic [15:0]        down_q;
  logic               carry_i;
  logic               carry_q;

  assign shift_i = 17'($signed({u2_i, 1'b0}) >>> u2_shift);
  assign shift_q = 17'($signed({u2_q, 1'b0}) >>> u2_shift);
  assign down_i = stage_update[6] ? ~shift_i[16:1] : 16'hffff;
  assign down_q = stage_update[6] ? ~shift_q[16:1] : 16'hffff;
  assign carry_i = !(stage_update[6] && shift_i[0]);
  assign carry_q = !(stage_update[6] && shift_q[0]);

  logic [15:0]        next_i;
  logic [15:0]        next_q;
  logic signed [15:0] new_i;
  logic signed [15:0] new_q;
  logic signed [15:0] proj_i;
  logic signed [15:0] proj_q;

  assign next_i = u2_v_i + down_i + 16'(carry_i);
  assign next_q = u2_v_q + down_q + 16'(carry_q);

  // the projection operand is chosen here, off the multiplier path of P1
  always_ff @(posedge pipe_clk) begin
    new_i <= next_i;
    new_q <= next_q;
    proj_i <= stage_energy[6] ? next_i : qb_element[1][15:0];
    proj_q <= stage_energy[6] ? next_q : qb_element[1][31:16];
  end

  // residual word packing
  logic [31:0] pack [3];

  always_ff @(posedge pipe_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[7] && stage_element[7][1:0] == 2'(i)) begin
        pack[i] <= {new_q, new_i};
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    resid_addr <= access_addr;
    resid_wdata <= {new_q, new_i, pack[2], pack[1], pack[0]};
  end

  // P1: partial products, each operand of q split in two bytes
  logic signed [23:0] p1_ii_high;
  logic signed [23:0] p1_ii_low;
  logic signed [23:0] p1_qq_high;
  logic signed [23:0] p1_qq_low;
  logic signed [23:0] p1_iq_high;
  logic signed [23:0] p1_iq_low;
  logic signed [23:0] p1_qi_high;
  logic signed [23:0] p1_qi_low;

  always_ff @(posedge pipe_clk) begin
    p1_ii_high <= new_i * $signed(proj_i[15:8]);
    p1_ii_low <= new_i * $signed({1'b0, proj_i[7:0]});
    p1_qq_high <= new_q * $signed(proj_q[15:8]);
    p1_qq_low <= new_q * $signed({1'b0, proj_q[7:0]});
    p1_iq_high <= new_q * $signed(proj_i[15:8]);
    p1_iq_low <= new_q * $signed({1'b0, proj_i[7:0]});
    p1_qi_high <= new_i * $signed(proj_q[15:8]);
    p1_qi_low <= new_i * $signed({1'b0, proj_q[7:0]});
  end

  // P2: conj(q) v, four operands compressed to two before one carry-propagate add
  // the qQ vI terms enter inverted, and the two +1 of their negation ride in the free
  // low bits of the carry vectors
  logic [32:0] real_terms [4];
  logic [32:0] imag_terms [4];
  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;

  assign real_terms[0] = {p1_ii_high[23], p1_ii_high, 8'd0};
  assign real_terms[1] = 33'(p1_ii_low);
  assign real_terms[2] = {p1_qq_high[23], p1_qq_high, 8'd0};
  assign real_terms[3] = 33'(p1_qq_low);
  assign imag_terms[0] = {p1_iq_high[23], p1_iq_high, 8'd0};
  assign imag_terms[1] = 33'(p1_iq_low);
  assign imag_terms[2] = ~{p1_qi_high[23], p1_qi_high, 8'd0};
  assign imag_terms[3] = ~33'(p1_qi_low);

  always_comb begin
    {real_carry, real_sum} = compress(real_terms[0], real_terms[1], real_terms[2], real_terms[3], 1'b0);
    {imag_carry, imag_sum} = compress(imag_terms[0], imag_terms[1], imag_terms[2], imag_terms[3], 1'b1);
  end

  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c, input logic [32:0] d, input logic negate);
    logic [32:0] first_sum;
    logic [32:0] first_carry;
    logic [32:0] second_sum;
    logic [32:0] second_carry;
    first_sum = a ^ b ^ c;
    first_carry = (((a & b) | (a & c) | (b & c)) << 1) | 33'(negate);
    second_sum = first_sum ^ first_carry ^ d;
    second_carry = (((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1) | 33'(negate);
    return {second_carry, second_sum};
  endfunction

  logic signed [32:0] p2_i;
  logic signed [32:0] p2_q;

  always_ff @(posedge pipe_clk) begin
    p2_i <= real_sum + real_carry;
    p2_q <= imag_sum + imag_carry;
  end

  // accumulators
  always_ff @(posedge pipe_clk) begin
    if (stage_valid[STAGES]) begin
      if (stage_element[STAGES] == 4'd0) begin
        acc_i <= 37'(p2_i);
        acc_q <= 37'(p2_q);
      end else begin
        acc_i <= acc_i + 37'(p2_i);
        acc_q <= acc_q + 37'(p2_q);
      end
    end
  end

endmodule
