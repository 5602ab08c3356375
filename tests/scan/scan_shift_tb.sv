`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 16;
  localparam real PERIOD = 10.0;

  // clk_ing leads clk by this much, so a flop on clk that follows a clk_ing flop would take the new value
  // unless its lockup latch holds the old one
  localparam real INGEST_LEAD = 2.0;

  logic clk = 1'b0;
  logic clk_ing = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ing_n = 1'b1;
  logic ing_valid = 1'b0;
  logic [8:0] ing_addr = '0;
  logic [127:0] ing_data = '0;
  logic req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic res_ready = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire ing_ready;
  wire req_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire [7:0] scan_out;

  gre dut (
    .clk(clk), .rst_n(rst_n), .clk_ing(clk_ing), .rst_ing_n(rst_ing_n),
    .ing_valid(ing_valid), .ing_ready(ing_ready), .ing_addr(ing_addr), .ing_data(ing_data),
    .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // clocks
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 2 - INGEST_LEAD);
    forever #(PERIOD / 2) clk_ing = ~clk_ing;
  end

  // patterns
  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic [63:0] state;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63];
  endfunction

  initial begin
    int seed;
    int cycles;
    int errors;
    int checked;
    int longest;
    logic expected;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no usable +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      for (int position = 0; position < length[chain] + EXTRA_BITS; position++)
        pattern[chain][position] = next_bit();
    end

    // Each cycle samples scan_out and drives scan_in at the falling edge of clk, after both clocks have
    // risen. The bit driven in cycle c leaves an L-flop chain in cycle c + L, inverted when L is odd because
    // every SDFH shifts through QN.
    // +flush shifts the whole pattern out; by default the run ends once the first 16 bits of the longest
    // chain are out
    errors = 0;
    checked = 0;
    cycles = $test$plusargs("flush") ? 2 * longest + EXTRA_BITS : longest + EXTRA_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < length[chain] + EXTRA_BITS) begin
          expected = pattern[chain][position] ^ length[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("mismatch: chain %0d cycle %0d bit %0d, scan_out %b, expected %b", chain, cycle, position,
                       scan_out[chain], expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < length[chain] + EXTRA_BITS ? pattern[chain][cycle] : 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits shifted", chain, length[chain], length[chain] + EXTRA_BITS);
    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d bits checked over %0d cycles", checked, cycles);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    $fatal(1);
  end

endmodule

// The platform's fakeram models use an edge-sensitive specify path that Icarus cannot parse. The SRAMs play
// no part in shift, so these stand-ins only keep their ports and a plain registered read.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [31:0] memory [256];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] memory [256];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
