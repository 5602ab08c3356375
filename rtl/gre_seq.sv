module gre_seq (
  input  logic               clk,
  input  logic               rst,
  input  logic               core_rst_a,

  // request and result ports
  input  logic               req_valid,
  output logic               req_ready,
  // reserved fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,

  // ingest
  output logic [1:0]         chan_busy,
  output logic [1:0]         hold_valid,
  output logic [9:0]         hold_user,
  output logic [4:0]         exp_user,
  input  logic [3:0]         exp_value,
  input  logic               waited_valid,
  input  logic [4:0]         waited_user,

  // element issue to the lanes
  output logic               issue_valid,
  output logic               issue_ctx,
  output logic               issue_norm,
  output logic               issue_update,
  output logic               issue_energy,
  output logic [3:0]         issue_element,
  output logic signed [4:0]  issue_shift,
  output logic [7:0]         chan_rd_addr,

  // residual SRAM access, shared by the lanes
  output logic               access_ce,
  output logic               access_we,
  output logic [7:0]         access_addr,
  output logic [1:0]         access_kind,

  // pass end to the reduction
  output logic               end_valid,
  output logic               end_ctx,
  output logic               end_energy,
  output logic [2:0]         end_basis,
  output logic [2:0]         end_member,
  output logic               end_first,
  output logic               end_last,
  output logic signed [4:0]  end_shift,
  output logic [15:0]        end_snr_mant,
  output logic [5:0]         end_snr_shift,

  // quantizer flags
  input  logic [1:0]         coef_load,
  input  logic               coef_oor_i,
  input  logic               coef_oor_q,

  // scores from the rate unit
  input  logic               score_valid,
  input  logic [23:0]        score,
  input  logic               score_ctx
);

  localparam logic [1:0] KIND_V  = 2'd0;
  localparam logic [1:0] KIND_QA = 2'd1;
  localparam logic [1:0] KIND_QB = 2'd2;

  localparam logic [3:0] WORKING_SLOT = 4'd8;

  // request decode
  logic        pending_valid;
  logic [39:0] pending_users;
  logic [2:0]  pending_size;
  logic [7:0]  pending_tag;
  logic [15:0] pending_snr_mant;
  logic [5:0]  pending_snr_shift;
  logic [15:0] snr_mant;
  logic [5:0]  snr_shift;
  logic        accept;
  logic        take_group;

  assign req_ready = !pending_valid && !core_rst_a && !rst;
  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      snr_mant <= 16'd32768;
      snr_shift <= 6'd40;
    end else if (accept && req_data[63:62] == 2'b01) begin
      snr_mant <= req_data[15:0];
      snr_shift <= req_data[21:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (accept && req_data[63:62] == 2'b00) begin
      pending_valid <= 1'b1;
    end else if (take_group) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && req_data[63:62] == 2'b00) begin
      pending_users <= req_data[39:0];
      pending_size <= req_data[42:40];
      pending_tag <= req_data[55:48];
      pending_snr_mant <= snr_mant;
      pending_snr_shift <= snr_shift;
    end
  end

  // slot timer
  logic [3:0] slot_cycle;
  logic       slot_ctx;
  logic       slot_end;

  assign slot_end = slot_cycle == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cycle <= 4'd0;
      slot_ctx <= 1'b1;
    end else begin
      slot_cycle <= slot_cycle + 4'd1;
      if (slot_end) begin
        slot_ctx <= !slot_ctx;
      end
    end
  end

  // contexts
  logic        ctx_busy [2];
  logic [39:0] ctx_users [2];
  logic [2:0]  ctx_size [2];
  logic [7:0]  ctx_tag [2];
  logic [15:0] ctx_snr_mant [2];
  logic [5:0]  ctx_snr_shift [2];
  logic [2:0]  ctx_member [2];
  logic [2:0]  ctx_pass [2];
  logic signed [4:0] ctx_shift [2];
  logic        ctx_oor [2];

  // pass choice for the next slot
  logic        next_ctx;
  logic        entry_free;
  logic        pick_run;
  logic [39:0] pick_users;
  logic [2:0]  pick_size;
  logic [2:0]  pick_member;
  logic [2:0]  pick_pass;
  logic        pick_energy;
  logic        pick_last;

  // no first pass starts on the user of a head beat that has waited through one hold: the
  // slot stays idle, and the beat leaves when the hold that still applies ends
  logic pending_blocked;
  logic ctx_blocked;

  assign next_ctx = !slot_ctx;
  assign pending_blocked = waited_valid && pending_users[4:0] == waited_user;
  assign ctx_blocked = waited_valid && ctx_pass[next_ctx] == 3'd0 && ctx_users[next_ctx][4:0] == waited_user;
  assign take_group = slot_end && !ctx_busy[next_ctx] && pending_valid && entry_free && !pending_blocked;
  assign pick_run = (ctx_busy[next_ctx] && !ctx_blocked) || take_group;
  assign pick_users = take_group ? pending_users : ctx_users[next_ctx];
  assign pick_size = take_group ? pending_size : ctx_size[next_ctx];
  assign pick_member = take_group ? 3'd0 : ctx_member[next_ctx];
  assign pick_pass = take_group ? 3'd0 : ctx_pass[next_ctx];
  assign pick_energy = pick_pass == pick_member;
  assign pick_last = pick_member == pick_size;

  for (genvar x = 0; x < 2; x++) begin : g_ctx
    logic advance;

    assign advance = slot_end && next_ctx == 1'(x) && pick_run;

    always_ff @(posedge clk) begin
      if (rst) begin
        ctx_busy[x] <= 1'b0;
      end else if (advance) begin
        ctx_busy[x] <= !(pick_energy && pick_last);
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        if (pick_energy) begin
          ctx_users[x] <= {5'd0, pick_users[39:5]};
          ctx_member[x] <= pick_member + 3'd1;
          ctx_pass[x] <= 3'd0;
        end else begin
          ctx_users[x] <= pick_users;
          ctx_member[x] <= pick_member;
          ctx_pass[x] <= pick_pass + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_group && next_ctx == 1'(x)) begin
        ctx_size[x] <= pending_size;
        ctx_tag[x] <= pending_tag;
        ctx_snr_mant[x] <= pending_snr_mant;
        ctx_snr_shift[x] <= pending_snr_shift;
      end
    end

    always_ff @(posedge clk) begin
      if (take_group && next_ctx == 1'(x)) begin
        ctx_oor[x] <= 1'b0;
      end else if (coef_load[x] && (coef_oor_i || coef_oor_q)) begin
        ctx_oor[x] <= 1'b1;
      end
    end
  end

  // pass of the current slot and of the slot before
  logic       cur_run;
  logic       cur_ctx;
  logic [2:0] cur_member;
  logic [2:0] cur_pass;
  logic       cur_energy;
  logic       cur_last;
  logic [4:0] cur_user;
  logic       prev_run;
  logic       prev_ctx;
  logic [2:0] prev_member;
  logic [2:0] prev_pass;
  logic       prev_energy;
  logic       prev_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_run <= 1'b0;
      prev_run <= 1'b0;
    end else if (slot_end) begin
      cur_run <= pick_run;
      prev_run <= cur_run;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      cur_ctx <= next_ctx;
      cur_member <= pick_member;
      cur_pass <= pick_pass;
      cur_energy <= pick_energy;
      cur_last <= pick_last;
      cur_user <= pick_users[4:0];
      prev_ctx <= cur_ctx;
      prev_member <= cur_member;
      prev_pass <= cur_pass;
      prev_energy <= cur_energy;
      prev_last <= cur_last;
    end
  end

  // exponent sampling and ingest hold
  // the hold covers the sampling cycle and every channel read of the first pass, which
  // ends two cycles into the following slot
  for (genvar x = 0; x < 2; x++) begin : g_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[x] <= 1'b0;
      end else if (slot_end && next_ctx == 1'(x) && pick_run && pick_pass == 3'd0) begin
        hold_valid[x] <= 1'b1;
      end else if (slot_cycle == 4'd1 && slot_ctx != 1'(x)) begin
        hold_valid[x] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_end && next_ctx == 1'(x)) begin
        hold_user[5*x +: 5] <= pick_users[4:0];
      end
    end

    always_ff @(posedge clk) begin
      if (slot_cycle == 4'd0 && cur_run && cur_pass == 3'd0 && cur_ctx == 1'(x)) begin
        ctx_shift[x] <= $signed({1'b0, exp_value}) - 5'sd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      exp_user <= pick_users[4:0];
    end
  end

  // element issue, two cycles behind the slot
  logic       issue_load;
  logic       next_issue_valid;
  logic       next_issue_norm;
  logic [3:0] next_issue_element;
  logic [4:0] issue_user;

  assign issue_load = slot_cycle == 4'd1;
  assign next_issue_valid = issue_load ? cur_run : issue_valid;
  assign next_issue_norm = issue_load ? cur_pass == 3'd0 : issue_norm;
  assign next_issue_element = slot_cycle - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      chan_busy <= 2'b00;
    end else begin
      issue_valid <= next_issue_valid;
      chan_busy[0] <= next_issue_valid && next_issue_norm && !next_issue_element[0];
      chan_busy[1] <= next_issue_valid && next_issue_norm && next_issue_element[0];
    end
  end

  always_ff @(posedge clk) begin
    issue_element <= next_issue_element;
    issue_norm <= next_issue_norm;
    if (issue_load) begin
      issue_ctx <= cur_ctx;
      issue_update <= cur_pass != 3'd0;
      issue_energy <= cur_energy;
      issue_shift <= ctx_shift[cur_ctx];
      issue_user <= cur_user;
    end
  end

  assign chan_rd_addr = {issue_user, issue_element[3:1]};

  // residual frame: read v, read q(p-1), read q(p), write new v
  // a pass writes its last two words in the next slot, so the write phase takes the
  // earlier pass in the first half of a slot
  logic       write_late;
  logic       write_run;
  logic       write_ctx;
  logic [3:0] write_slot;
  logic       next_access_ce;
  logic       next_access_we;
  logic       next_access_ctx;
  logic [3:0] next_access_slot;
  logic [1:0] next_access_word;
  logic [1:0] next_access_kind;

  logic [1:0] frame_phase;
  logic [1:0] frame_word;
  logic [1:0] write_word;

  assign frame_phase = slot_cycle[1:0];
  assign frame_word = slot_cycle[3:2];
  assign write_late = !slot_cycle[3];
  assign write_word = {write_late, slot_cycle[2]};
  assign write_run = write_late ? prev_run : cur_run;
  assign write_ctx = write_late ? prev_ctx : cur_ctx;
  assign write_slot = write_late ? (prev_energy ? {1'b0, prev_member} : WORKING_SLOT) : (cur_energy ? {1'b0, cur_member} : WORKING_SLOT);

  always_comb begin
    next_access_we = 1'b0;
    next_access_ctx = cur_ctx;
    next_access_word = frame_word;
    case (frame_phase)
      2'd0: begin
        next_access_ce = cur_run && cur_pass != 3'd0;
        next_access_slot = WORKING_SLOT;
        next_access_kind = KIND_V;
      end
      2'd1: begin
        next_access_ce = cur_run && cur_pass != 3'd0;
        next_access_slot = {1'b0, cur_pass - 3'd1};
        next_access_kind = KIND_QA;
      end
      2'd2: begin
        next_access_ce = cur_run && !cur_energy;
        next_access_slot = {1'b0, cur_pass};
        next_access_kind = KIND_QB;
      end
      default: begin
        next_access_ce = write_run;
        next_access_we = 1'b1;
        next_access_ctx = write_ctx;
        next_access_slot = write_slot;
        next_access_word = write_word;
        next_access_kind = KIND_V;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
    end else begin
      access_ce <= next_access_ce;
      access_we <= next_access_ce && next_access_we;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= {1'b0, next_access_ctx, next_access_slot, next_access_word};
    access_kind <= next_access_kind;
  end

  // pass end, in the cycle in which the lane accumulators hold the earlier pass
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= slot_cycle == 4'd10 && prev_run;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 4'd10) begin
      end_ctx <= prev_ctx;
      end_energy <= prev_energy;
      end_basis <= prev_pass;
      end_member <= prev_member;
      end_first <= prev_member == 3'd0;
      end_last <= prev_last;
      end_shift <= ctx_shift[prev_ctx];
      end_snr_mant <= ctx_snr_mant[prev_ctx];
      end_snr_shift <= ctx_snr_shift[prev_ctx];
    end
  end

  // result fields kept from the last pass until the score arrives
  logic [7:0] final_tag [2];
  logic [2:0] final_size [2];
  logic       final_oor [2];

  for (genvar x = 0; x < 2; x++) begin : g_final
    always_ff @(posedge clk) begin
      if (slot_cycle == 4'd10 && prev_run && prev_energy && prev_last && prev_ctx == 1'(x)) begin
        final_tag[x] <= ctx_tag[x];
        final_size[x] <= ctx_size[x];
        final_oor[x] <= ctx_oor[x];
      end
    end
  end

  // result queue: three entries behind the output register
  logic [35:0] push_entry;
  logic [35:0] queue [3];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        out_valid;
  logic [35:0] out_entry;
  logic        take;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  reserved;
  (* keep *) logic res_load;

  assign push_entry = {final_oor[score_ctx], final_size[score_ctx], final_tag[score_ctx], score};
  assign take = res_valid && res_ready;
  assign res_load = (!out_valid || take) && (queue_count != 2'd0 || score_valid);
  assign queue_pop = res_load && queue_count != 2'd0;
  assign queue_push = score_valid && !(res_load && queue_count == 2'd0);
  assign entry_free = reserved != 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (res_load) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      out_entry <= queue_count != 2'd0 ? queue[queue_head] : push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(take_group) - 3'(take);
    end
  end

  assign res_valid = out_valid && !core_rst_a && !rst;
  assign res_data = {1'b0, out_entry[35], 19'd0, out_entry[34:32], out_entry[31:24], 8'd0, out_entry[23:0]};

endmodule
