module gre_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_a
);

  logic release_meta;
  logic release_out;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      release_meta <= 1'b0;
    end else begin
      release_meta <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      release_out <= 1'b0;
    end else begin
      release_out <= release_meta;
    end
  end

  // scan bypass
  assign rst_a = test_mode ? !rst_n_pin : !release_out;

endmodule
