`timescale 1ns/1ps

module gre_xcheck_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real ING_PERIOD = 2.0345;
  localparam real RESET_START = 2.0;
  localparam real RESET_LENGTH = 24.0;
  localparam real DRIVE_DELAY = 0.01;
  localparam int LOADED_USER = 5;
  localparam logic [7:0] GROUP_TAG = 8'h3c;
  localparam int RESULT_TIMEOUT = 3000;

  // score 2642 from the reference model for this channel and configuration
  localparam logic [63:0] EXPECTED_RESULT = 64'h0000_003c_0000_0a52;
  localparam logic [63:0] CONFIG_WORD = {2'b01, 40'd0, 6'd30, 16'd40000};
  localparam logic [63:0] GROUP_WORD = {2'b00, 6'd0, GROUP_TAG, 5'd0, 3'd0, 35'd0, 5'(LOADED_USER)};

  logic         clk;
  logic         clk_ing;
  logic         rst_n;
  logic         rst_ing_n;
  logic         ing_valid;
  logic         ing_ready;
  logic [8:0]   ing_addr;
  logic [127:0] ing_data;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  gre dut (.*);

  int failures = 0;
  int core_checks = 0;
  int ing_checks = 0;
  bit core_armed = 0;
  bit ing_armed = 0;
  bit result_seen = 0;

  task automatic fail(string message);
    $display("FAIL xcheck at %0.3f ns: %s", $realtime, message);
    failures++;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    clk_ing = 1'b0;
    #0.37;
    forever #(ING_PERIOD / 2.0) clk_ing = ~clk_ing;
  end

  // checks in the middle of each cycle
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(req_ready))
        fail($sformatf("req_ready is %b", req_ready));
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b", res_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("res_data is %h while res_valid is 1", res_data));
    end
  end

  always @(negedge clk_ing) begin
    if (ing_armed) begin
      ing_checks++;
      if ($isunknown(ing_ready))
        fail($sformatf("ing_ready is %b", ing_ready));
    end
  end

  // channel of the loaded user
  function automatic logic [127:0] beat_data(int quad);
    logic [127:0] data;
    int antenna;
    for (int i = 0; i < 4; i++) begin
      antenna = 4 * quad + i;
      data[32*i +: 16] = 16'((antenna * 97) % 2001 - 1000);
      data[32*i + 16 +: 16] = 16'((antenna * 61) % 1501 - 750);
    end
    return data;
  endfunction

  task automatic send_beat(int quad);
    @(posedge clk_ing);
    #(DRIVE_DELAY);
    ing_valid = 1'b1;
    ing_addr = 9'(LOADED_USER * 16 + quad);
    ing_data = beat_data(quad);
    do begin
      @(posedge clk_ing);
    end while (ing_ready !== 1'b1);
    #(DRIVE_DELAY);
    ing_valid = 1'b0;
    ing_addr = 'x;
    ing_data = 'x;
  endtask

  task automatic send_request(logic [63:0] word);
    @(posedge clk);
    #(DRIVE_DELAY);
    req_valid = 1'b1;
    req_data = word;
    do begin
      @(posedge clk);
    end while (req_ready !== 1'b1);
    #(DRIVE_DELAY);
    req_valid = 1'b0;
    req_data = 'x;
  endtask

  // results
  always @(posedge clk) begin
    if (core_armed && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (result_seen)
        fail($sformatf("second result %h", res_data));
      else if (res_data !== EXPECTED_RESULT)
        fail($sformatf("result %h, expected %h", res_data, EXPECTED_RESULT));
      result_seen = 1'b1;
    end
  end

  initial begin
    int waited;

    // functional mode from the start, everything else unknown until the resets
    test_mode = 1'b0;
    scan_en = 1'b0;

    // the outputs must still be unknown here, or the run did not start from all-X
    #(RESET_START - 0.1);
    if (!$isunknown({req_ready, res_valid, ing_ready}))
      fail("control outputs known before any reset");
    #0.1;
    rst_n = 1'b0;
    rst_ing_n = 1'b0;
    ing_valid = 1'b0;
    req_valid = 1'b0;
    res_ready = 1'b1;
    #0.001;
    core_armed = 1'b1;
    ing_armed = 1'b1;

    #(RESET_LENGTH - 0.001);
    rst_n = 1'b1;
    rst_ing_n = 1'b1;

    // load one user, then let the ingest side settle
    for (int quad = 0; quad < 16; quad++)
      send_beat(quad);
    repeat (300) @(posedge clk);

    send_request(CONFIG_WORD);
    send_request(GROUP_WORD);

    waited = 0;
    while (!result_seen && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!result_seen)
      fail($sformatf("no result %0d clk cycles after the group", RESULT_TIMEOUT));

    // idle with valid low
    repeat (200) @(posedge clk);

    if (failures == 0)
      $display("PASS xcheck: %0d clk and %0d clk_ing cycles checked, result %h", core_checks, ing_checks, EXPECTED_RESULT);
    else
      $display("FAIL xcheck: %0d errors", failures);
    $finish;
  end

  // stop the reports after a flood of failures
  always @(failures) begin
    if (failures >= 20) begin
      $display("FAIL xcheck: stopped after %0d errors", failures);
      $finish;
    end
  end

endmodule
