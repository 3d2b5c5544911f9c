// Feedback port that sends the DRC and the serial RPC/DRCLock word once a slot.
module fb_tx (
  input  logic        clk_sample,
  input  logic        rst_n,            // sample domain
  input  logic        peer_rst_n,       // core datapath, asserts asynchronously here
  input  logic        test_mode,
  input  logic        fb_req,           // toggle, core domain
  input  logic [15:0] fb_word,
  input  logic [3:0]  fb_drc_next,
  output logic        fb_ready,
  output logic [3:0]  fb_drc,
  output logic        fb_rpc,
  output logic        fb_strobe
);

  // HANDSHAKE RESET
  // Either side's reset clears this side as well, so that a toggle cleared on one side
  // only is never taken for a new word.
  logic unit_rst_n;

  rst_sync u_rst_sync (
    .clk       (clk_sample),
    .rst_n_in  (rst_n & peer_rst_n),
    .test_mode (test_mode),
    .rst_n_out (unit_rst_n)
  );

  // REQUEST
  logic req_seen;
  logic req_taken;
  logic start;

  sync2 #(.WIDTH(1)) u_req_sync (
    .clk   (clk_sample),
    .rst_n (unit_rst_n),
    .d     (fb_req),
    .q     (req_seen)
  );

  assign start = req_seen != req_taken;

  // SERIAL WORD
  logic [14:0] bits;

  always_ff @(posedge clk_sample or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      fb_ready <= 1'b0;
      req_taken <= 1'b0;
      bits <= '0;
      fb_drc <= '0;
      fb_rpc <= 1'b0;
      fb_strobe <= 1'b0;
    end else begin
      fb_ready <= 1'b1;
      req_taken <= req_seen;
      fb_strobe <= start;
      if (start) begin
        fb_drc <= fb_drc_next;
        fb_rpc <= fb_word[15];
        bits <= fb_word[14:0];
      end else begin
        fb_rpc <= bits[14];
        bits <= {bits[13:0], 1'b0};
      end
    end
  end

endmodule
