// Reset synchronizer with asynchronous assertion and a two-flop release.
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_q <= meta;
    end
  end

  // Scan drives every reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule
