module acc_read_check (
  input  logic               clk,
  input  logic               rst,
  input  logic               core_rst_a,

  // sequencer inputs, all left free
  input  logic               req_valid,
  input  logic [63:0]        req_data,
  input  logic               res_ready,
  input  logic [3:0]         exp_value,
  input  logic               waited_valid,
  input  logic [4:0]         waited_user,
  input  logic [1:0]         coef_load,
  input  logic               coef_oor_i,
  input  logic               coef_oor_q,
  input  logic               score_valid,
  input  logic [23:0]        score,
  input  logic               score_ctx,

  // lane inputs that do not come from the sequencer
  input  logic               chan_wr_en,
  input  logic               chan_wr_bank,
  input  logic [7:0]         chan_wr_addr,
  input  logic [127:0]       chan_wr_data,
  input  logic [9:0]         coef_in_i,
  input  logic [9:0]         coef_in_q,
  input  logic [4:0]         coef_in_shift,
  input  logic [255:0]       chan_rdata,
  input  logic [511:0]       resid_rdata
);

  localparam int LANES = 4;
  localparam int STAGES = 9;

  // sequencer
  logic              req_ready;
  logic              res_valid;
  logic [63:0]       res_data;
  logic [1:0]        chan_busy;
  logic [1:0]        hold_valid;
  logic [9:0]        hold_user;
  logic [4:0]        exp_user;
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

  gre_seq u_seq (.*);

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // lanes, wired to the sequencer as in gre
  logic [36:0] acc_i [LANES];
  logic [36:0] acc_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         chan0_ce;
    logic         chan0_we;
    logic [7:0]   chan0_addr;
    logic [31:0]  chan0_wdata;
    logic         chan1_ce;
    logic         chan1_we;
    logic [7:0]   chan1_addr;
    logic [31:0]  chan1_wdata;
    logic         resid_ce;
    logic         resid_we;
    logic [7:0]   resid_addr;
    logic [127:0] resid_wdata;

    gre_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (1'b0),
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
      .coef_in_i     (coef_in_i),
      .coef_in_q     (coef_in_q),
      .coef_in_shift (coef_in_shift),
      .chan0_ce      (chan0_ce),
      .chan0_we      (chan0_we),
      .chan0_addr    (chan0_addr),
      .chan0_wdata   (chan0_wdata),
      .chan0_rdata   (chan_rdata[64*l +: 32]),
      .chan1_ce      (chan1_ce),
      .chan1_we      (chan1_we),
      .chan1_addr    (chan1_addr),
      .chan1_wdata   (chan1_wdata),
      .chan1_rdata   (chan_rdata[64*l + 32 +: 32]),
      .resid_ce      (resid_ce),
      .resid_we      (resid_we),
      .resid_addr    (resid_addr),
      .resid_wdata   (resid_wdata),
      .resid_rdata   (resid_rdata[128*l +: 128]),
      .acc_i         (acc_i[l]),
      .acc_q         (acc_q[l])
    );

    // stale marks every clk edge with the ACC stage empty, whether or not the gate passes it,
    // until element 0 loads the accumulators again; a load at such an edge is the only way
    // the accumulators could leave the sums of their elements
    logic stale = 1'b1;

    always_ff @(posedge clk) begin
      if (u_lane.stage_valid[STAGES] && u_lane.stage_element[STAGES] == 4'd0) begin
        stale <= 1'b0;
      end else if (!u_lane.stage_valid[STAGES]) begin
        stale <= 1'b1;
      end
    end

    // reads
    always_comb begin
      if (started && end_valid) begin
        assert (!stale);
      end
    end

    // projection read after a gated edge with the ACC stage empty
    logic passed_empty = 1'b0;

    always_ff @(posedge clk) begin
      if (started && !rst && u_lane.pipe_enable && !u_lane.stage_valid[STAGES] && u_lane.stage_element[STAGES] != 4'd0) begin
        passed_empty <= 1'b1;
      end
    end

    always_comb begin
      cover (started && end_valid && !end_energy && passed_empty);
    end
  end

endmodule
