module gre_ingest (
  input  logic         clk_ing,
  input  logic         ing_rst_a,
  input  logic         ing_core_rst_a,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [8:0]   ing_addr,
  input  logic [127:0] ing_data,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_ing_rst_a,
  input  logic         scan_en,
  input  logic [1:0]   chan_busy,
  input  logic [1:0]   hold_valid,
  input  logic [9:0]   hold_user,
  output logic         waited_valid,
  output logic [4:0]   waited_user,
  output logic         chan_wr_en,
  output logic         chan_wr_bank,
  output logic [7:0]   chan_wr_addr,
  output logic [127:0] chan_wr_data,
  input  logic [4:0]   exp_user,
  output logic [3:0]   exp_value
);

  localparam int DEPTH = 8;

  // a queue entry holds the beat's leading-sign count, address and data
  localparam int ENTRY_WIDTH = 4 + 9 + 128;

  function automatic logic [3:0] sign_count(input logic [15:0] value);
    logic [14:0] flipped;
    logic [3:0]  count;
    flipped = value[14:0] ^ {15{value[15]}};
    count = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (flipped[bit_index]) begin
        count = 4'(14 - bit_index);
      end
    end
    return count;
  endfunction

  function automatic logic [3:0] beat_sign_count(input logic [127:0] data);
    logic [3:0] smallest;
    logic [3:0] count;
    smallest = 4'd15;
    for (int component = 0; component < 8; component++) begin
      count = sign_count(data[16*component +: 16]);
      if (count < smallest) begin
        smallest = count;
      end
    end
    return smallest;
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // pointers crossing the clocks

  // Each Gray pointer keeps only its low three bits in registers: the top Gray bit is the binary
  // pointer's top bit, so a fourth register would only duplicate it.
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [3:0] write_gray_word;
  logic [3:0] read_gray_word;

  // write side resets

  logic ready_reg;
  logic write_rst;
  logic push;

  always_ff @(posedge clk_ing) begin
    write_rst <= ing_rst_a | ing_core_rst_a;
  end

  assign ing_ready = ready_reg & !ing_rst_a;
  assign push = ing_valid & ing_ready;

  // input register

  logic         beat_valid;
  logic [8:0]   beat_addr;
  logic [127:0] beat_data;

  always_ff @(posedge clk_ing) begin
    if (write_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= push;
    end
  end

  logic beat_clk;

  gre_clock_gate beat_gate (
    .clk         (clk_ing),
    .enable      (push | write_rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_addr <= ing_addr;
    beat_data <= ing_data;
  end

  // write pointer

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_ing;
  logic [3:0] read_pointer_ing;
  logic [3:0] occupancy;

  assign write_pointer_next = write_pointer + {3'b000, beat_valid};

  always_ff @(posedge clk_ing) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next[2:0] ^ write_pointer_next[3:1];
    end
  end

  assign write_gray_word = {write_pointer[3], write_gray};

  gre_sync #(
    .WIDTH (4)
  ) read_pointer_sync (
    .clk (clk_ing),
    .rst (write_rst),
    .d   (read_gray_word),
    .q   (read_gray_ing)
  );

  assign read_pointer_ing = gray_to_binary(read_gray_ing);

  // the input register counts as an entry, so a beat in it always finds room
  assign occupancy = write_pointer_next + {3'b000, push} - read_pointer_ing;

  always_ff @(posedge clk_ing) begin
    if (ing_rst_a | ing_core_rst_a) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (occupancy < 4'(DEPTH));
    end
  end

  // queue storage

  logic [ENTRY_WIDTH-1:0] beat_entry;
  logic [ENTRY_WIDTH-1:0] storage [DEPTH];

  assign beat_entry = {beat_sign_count(beat_data), beat_addr, beat_data};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = (beat_valid & (write_pointer[2:0] == 3'(entry))) | write_rst;

    gre_clock_gate entry_gate (
      .clk         (clk_ing),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_entry;
    end

    assign storage[entry] = entry_data;
  end

  // read side resets

  logic core_ing_rst_reg;
  logic read_rst;

  always_ff @(posedge clk) begin
    core_ing_rst_reg <= core_ing_rst_a;
  end

  assign read_rst = core_rst | core_ing_rst_reg;

  // read pointer

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_core;
  logic       queue_empty;
  logic       head_load;

  gre_sync #(
    .WIDTH (4)
  ) write_pointer_sync (
    .clk (clk),
    .rst (read_rst),
    .d   (write_gray_word),
    .q   (write_gray_core)
  );

  assign queue_empty = (read_gray_word == write_gray_core);
  assign read_pointer_next = read_pointer + {3'b000, head_load};

  always_ff @(posedge clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next[2:0] ^ read_pointer_next[3:1];
    end
  end

  assign read_gray_word = {read_pointer[3], read_gray};

  // head register

  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [3:0]             head_count;
  logic [4:0]             head_user;
  logic [3:0]             head_quad;
  logic                   head_hold;
  logic                   head_clk;
  logic                   head_enable;

  assign head_count = head_entry[140:137];
  assign head_user = head_entry[136:132];
  assign head_quad = head_entry[131:128];

  // hold x names the user of a valid head beat
  logic [1:0] head_named;
  logic [1:0] head_named_reg;
  logic       head_waited;

  assign head_named[0] = head_valid & hold_valid[0] & (hold_user[4:0] == head_user);
  assign head_named[1] = head_valid & hold_valid[1] & (hold_user[9:5] == head_user);
  assign head_hold = |head_named;
  assign chan_wr_en = head_valid & !chan_busy[head_quad[0]] & !head_hold & !read_rst;
  assign chan_wr_bank = head_quad[0];
  assign chan_wr_addr = {head_user, head_quad[3:1]};
  assign chan_wr_data = head_entry[127:0];

  assign head_load = !queue_empty & (!head_valid | chan_wr_en) & !read_rst;

  // A head beat that is still held when a hold on its user ends has waited through one hold.
  // The sequencer then starts no first pass on that user until the beat has been written, so
  // the hold that still applies is the last one that the beat waits for.
  always_ff @(posedge clk) begin
    if (read_rst) begin
      head_named_reg <= 2'b00;
      head_waited <= 1'b0;
    end else begin
      head_named_reg <= head_named;
      head_waited <= head_valid & !chan_wr_en & (head_waited | |(head_named_reg & ~hold_valid));
    end
  end

  assign waited_valid = head_waited;
  assign waited_user = head_user;

  always_ff @(posedge clk) begin
    if (read_rst) begin
      head_valid <= 1'b0;
    end else if (!head_valid | chan_wr_en) begin
      head_valid <= !queue_empty;
    end
  end

  assign head_enable = head_load | read_rst;

  gre_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // entries are stable here because their pointer has crossed two synchronizer stages since the write
  always_ff @(posedge head_clk) begin
    head_entry <= storage[read_pointer[2:0]];
  end

  // block exponents

  logic [3:0] running [32];
  logic [3:0] committed [32];
  logic [3:0] running_old;
  logic [3:0] running_new;

  assign running_old = running[head_user];

  always_comb begin
    if (head_quad == 4'd0) begin
      running_new = head_count;
    end else if (head_count < running_old) begin
      running_new = head_count;
    end else begin
      running_new = running_old;
    end
  end

  for (genvar user = 0; user < 32; user++) begin : g_user
    logic user_clk;
    logic user_enable;

    assign user_enable = (chan_wr_en & (head_user == 5'(user))) | core_rst;

    gre_clock_gate exponent_gate (
      .clk         (clk),
      .enable      (user_enable),
      .test_enable (scan_en),
      .gated_clk   (user_clk)
    );

    logic [3:0] user_running;
    logic [3:0] user_committed;

    always_ff @(posedge user_clk) begin
      if (core_rst) begin
        user_running <= 4'd0;
        user_committed <= 4'd0;
      end else begin
        user_running <= running_new;
        if (head_quad == 4'd15) begin
          user_committed <= running_new;
        end else if (head_quad != 4'd0 && head_count < user_committed) begin
          user_committed <= head_count;
        end
      end
    end

    assign running[user] = user_running;
    assign committed[user] = user_committed;
  end

  // user exponent

  logic [3:0] running_read;
  logic [3:0] committed_read;

  assign running_read = running[exp_user];
  assign committed_read = committed[exp_user];
  assign exp_value = (committed_read < running_read) ? committed_read : running_read;

endmodule
