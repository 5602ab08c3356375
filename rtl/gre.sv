module gre #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_ing,
  input  logic         rst_ing_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [8:0]   ing_addr,
  input  logic [127:0] ing_data,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // the memory plan holds for four lanes only
  if (LANES != 4) begin : g_lanes_check
    $error("gre: LANES must be 4, got %0d", LANES);
  end

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic core_rst_a;
  logic ing_core_rst_a;
  logic ing_rst_a;
  logic core_ing_rst_a;
  (* keep *) logic core_rst;

  gre_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_a     (core_rst_a)
  );

  gre_reset_sync u_ing_core_rst_sync (
    .clk       (clk_ing),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_a     (ing_core_rst_a)
  );

  gre_reset_sync u_ing_rst_sync (
    .clk       (clk_ing),
    .rst_n_pin (rst_ing_n),
    .test_mode (test_mode),
    .rst_a     (ing_rst_a)
  );

  gre_reset_sync u_core_ing_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_ing_n),
    .test_mode (test_mode),
    .rst_a     (core_ing_rst_a)
  );

  always_ff @(posedge clk) begin
    core_rst <= core_rst_a;
  end

  // sequencer
  logic [1:0]        chan_busy;
  logic [1:0]        hold_valid;
  logic [9:0]        hold_user;
  logic              waited_valid;
  logic [4:0]        waited_user;
  logic [4:0]        exp_user;
  logic [3:0]        exp_value;
  logic              issue_valid;
  logic              issue_ctx;
  logic              issue_norm;
  logic              issue_update;
  logic              issue_energy;
  logic [3:0]        issue_element;
  logic signed [4:0] issue_shift;
  logic [7:0]        chan_rd_addr;
  logic              access_ce;
  logic              access_we;
  logic [7:0]        access_addr;
  logic [1:0]        access_kind;
  logic              end_valid;
  logic              end_ctx;
  logic              end_energy;
  logic [2:0]        end_basis;
  logic [2:0]        end_member;
  logic              end_first;
  logic              end_last;
  logic signed [4:0] end_shift;
  logic [15:0]       end_snr_mant;
  logic [5:0]        end_snr_shift;
  logic [1:0]        coef_load;
  (* keep *) logic [9:0] coef_i;
  (* keep *) logic [9:0] coef_q;
  (* keep *) logic [4:0] coef_shift;
  (* keep *) logic       coef_oor_i;
  (* keep *) logic       coef_oor_q;
  logic              score_valid;
  logic [23:0]       score;
  logic              score_ctx;

  gre_seq u_seq (
    .clk           (clk),
    .rst           (core_rst),
    .core_rst_a    (core_rst_a),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .chan_busy     (chan_busy),
    .hold_valid    (hold_valid),
    .hold_user     (hold_user),
    .exp_user      (exp_user),
    .exp_value     (exp_value),
    .waited_valid  (waited_valid),
    .waited_user   (waited_user),
    .issue_valid   (issue_valid),
    .issue_ctx     (issue_ctx),
    .issue_norm    (issue_norm),
    .issue_update  (issue_update),
    .issue_energy  (issue_energy),
    .issue_element (issue_element),
    .issue_shift   (issue_shift),
    .chan_rd_addr  (chan_rd_addr),
    .access_ce     (access_ce),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_kind   (access_kind),
    .end_valid     (end_valid),
    .end_ctx       (end_ctx),
    .end_energy    (end_energy),
    .end_basis     (end_basis),
    .end_member    (end_member),
    .end_first     (end_first),
    .end_last      (end_last),
    .end_shift     (end_shift),
    .end_snr_mant  (end_snr_mant),
    .end_snr_shift (end_snr_shift),
    .coef_load     (coef_load),
    .coef_oor_i    (coef_oor_i),
    .coef_oor_q    (coef_oor_q),
    .score_valid   (score_valid),
    .score         (score),
    .score_ctx     (score_ctx)
  );

  // ingest
  logic         chan_wr_en;
  logic         chan_wr_bank;
  logic [7:0]   chan_wr_addr;
  logic [127:0] chan_wr_data;

  gre_ingest u_ingest (
    .clk_ing        (clk_ing),
    .ing_rst_a      (ing_rst_a),
    .ing_core_rst_a (ing_core_rst_a),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_addr       (ing_addr),
    .ing_data       (ing_data),
    .clk            (clk),
    .core_rst       (core_rst),
    .core_ing_rst_a (core_ing_rst_a),
    .scan_en        (scan_en),
    .chan_busy      (chan_busy),
    .hold_valid     (hold_valid),
    .hold_user      (hold_user),
    .waited_valid   (waited_valid),
    .waited_user    (waited_user),
    .chan_wr_en     (chan_wr_en),
    .chan_wr_bank   (chan_wr_bank),
    .chan_wr_addr   (chan_wr_addr),
    .chan_wr_data   (chan_wr_data),
    .exp_user       (exp_user),
    .exp_value      (exp_value)
  );

  // lanes, each with channel SRAMs l and l+4 and residual SRAM l
  logic [37*LANES-1:0] lane_acc_i;
  logic [37*LANES-1:0] lane_acc_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         chan0_ce;
    logic         chan0_we;
    logic [7:0]   chan0_addr;
    logic [31:0]  chan0_wdata;
    logic [31:0]  chan0_rdata;
    logic         chan1_ce;
    logic         chan1_we;
    logic [7:0]   chan1_addr;
    logic [31:0]  chan1_wdata;
    logic [31:0]  chan1_rdata;
    logic         resid_ce;
    logic         resid_we;
    logic [7:0]   resid_addr;
    logic [127:0] resid_wdata;
    logic [127:0] resid_rdata;

    gre_lane u_lane (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_ctx     (issue_ctx),
      .issue_norm    (issue_norm),
      .issue_update  (issue_update),
      .issue_energy  (issue_energy),
      .issue_element (issue_element),
      .issue_shift   (issue_shift),
      .chan_busy     (chan_busy),
      .chan_rd_addr  (chan_rd_addr),
      .chan_wr_en    (chan_wr_en),
      .chan_wr_bank  (chan_wr_bank),
      .chan_wr_addr  (chan_wr_addr),
      .chan_wr_data  (chan_wr_data[32*l +: 32]),
      .access_ce     (access_ce),
      .access_we     (access_we),
      .access_addr   (access_addr),
      .access_kind   (access_kind),
      .coef_load     (coef_load),
      .coef_in_i     (coef_i),
      .coef_in_q     (coef_q),
      .coef_in_shift (coef_shift),
      .chan0_ce      (chan0_ce),
      .chan0_we      (chan0_we),
      .chan0_addr    (chan0_addr),
      .chan0_wdata   (chan0_wdata),
      .chan0_rdata   (chan0_rdata),
      .chan1_ce      (chan1_ce),
      .chan1_we      (chan1_we),
      .chan1_addr    (chan1_addr),
      .chan1_wdata   (chan1_wdata),
      .chan1_rdata   (chan1_rdata),
      .resid_ce      (resid_ce),
      .resid_we      (resid_we),
      .resid_addr    (resid_addr),
      .resid_wdata   (resid_wdata),
      .resid_rdata   (resid_rdata),
      .acc_i         (lane_acc_i[37*l +: 37]),
      .acc_q         (lane_acc_q[37*l +: 37])
    );

    gre_sram_256x32 u_chan0 (
      .clk   (clk),
      .ce    (chan0_ce),
      .we    (chan0_we),
      .addr  (chan0_addr),
      .wdata (chan0_wdata),
      .rdata (chan0_rdata)
    );

    gre_sram_256x32 u_chan1 (
      .clk   (clk),
      .ce    (chan1_ce),
      .we    (chan1_we),
      .addr  (chan1_addr),
      .wdata (chan1_wdata),
      .rdata (chan1_rdata)
    );

    gre_sram_256x128 u_resid (
      .clk   (clk),
      .ce    (resid_ce),
      .we    (resid_we),
      .addr  (resid_addr),
      .wdata (resid_wdata),
      .rdata (resid_rdata)
    );
  end

  // reduction
  logic              energy_valid;
  logic [38:0]       energy;
  logic              energy_ctx;
  logic [2:0]        energy_member;
  logic              energy_first;
  logic              energy_last;
  logic signed [4:0] energy_shift;
  logic [15:0]       energy_snr_mant;
  logic [5:0]        energy_snr_shift;
  logic              recip_valid;
  logic [11:0]       recip_mant;
  logic [5:0]        recip_exp;
  logic              recip_ctx;
  logic [2:0]        recip_slot;

  gre_reduce u_reduce (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .lane_acc_i       (lane_acc_i),
    .lane_acc_q       (lane_acc_q),
    .end_valid        (end_valid),
    .end_ctx          (end_ctx),
    .end_energy       (end_energy),
    .end_basis        (end_basis),
    .end_member       (end_member),
    .end_first        (end_first),
    .end_last         (end_last),
    .end_shift        (end_shift),
    .end_snr_mant     (end_snr_mant),
    .end_snr_shift    (end_snr_shift),
    .energy_valid     (energy_valid),
    .energy           (energy),
    .energy_ctx       (energy_ctx),
    .energy_member    (energy_member),
    .energy_first     (energy_first),
    .energy_last      (energy_last),
    .energy_shift     (energy_shift),
    .energy_snr_mant  (energy_snr_mant),
    .energy_snr_shift (energy_snr_shift),
    .recip_valid      (recip_valid),
    .recip_mant       (recip_mant),
    .recip_exp        (recip_exp),
    .recip_ctx        (recip_ctx),
    .recip_slot       (recip_slot),
    .coef_load        (coef_load),
    .coef_i           (coef_i),
    .coef_q           (coef_q),
    .coef_shift       (coef_shift),
    .coef_oor_i       (coef_oor_i),
    .coef_oor_q       (coef_oor_q)
  );

  // the clamp flag is used only inside the reciprocal unit, where the respin taps it
  /* verilator lint_off PINCONNECTEMPTY */
  gre_recip u_recip (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (energy_valid),
    .in_energy (energy),
    .in_ctx    (energy_ctx),
    .in_slot   (energy_member),
    .out_valid (recip_valid),
    .out_mant  (recip_mant),
    .out_exp   (recip_exp),
    .out_clamp (),
    .out_ctx   (recip_ctx),
    .out_slot  (recip_slot)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  gre_rate u_rate (
    .clk           (clk),
    .rst           (core_rst),
    .in_valid      (energy_valid),
    .in_energy     (energy),
    .in_shift      (energy_shift),
    .in_snr_mant   (energy_snr_mant),
    .in_snr_shift  (energy_snr_shift),
    .in_ctx        (energy_ctx),
    .in_first      (energy_first),
    .in_last       (energy_last),
    .out_valid     (score_valid),
    .out_score     (score),
    .out_ctx       (score_ctx)
  );

endmodule
