// MAC decoder that completes the 64-chip Walsh transform and decides RPC and DRCLock per sector.
module mac_dec
  import fld_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       aligned,
  input  logic [SECTORS*6-1:0]       mac_index,       // sector j at [6j+5:6j]
  input  logic                       mac_valid,
  input  logic [SECTOR_W-1:0]        mac_sector,
  input  logic [1:0]                 mac_group,       // g mod 4
  input  logic signed [16:0]         mac_rpc_term,    // floor(Re v / 64)
  input  logic signed [16:0]         mac_lock_term,   // floor(Im v / 64)
  input  logic                       decide,
  output logic [2*SECTORS-1:0]       rpc_lock         // {RPC j, DRCLock j} at [2j+1:2j]
);

  // Sixteen groups a slot for each finger of the sector.
  localparam int SUM_W = 17 + $clog2(16 * FINGERS);

  // SIGNED TERMS
  // With MAC index 16 r1 + r2, group g enters with (-1)^popcount(r1 and g mod 4). A
  // negative sign inverts the term and adds one as carry. The terms and the decision
  // strobe are registered first, so the sector select and the sum have a cycle of their own.
  logic [1:0]              outer_index;
  logic                    negate;
  logic                    term_valid;
  logic [SECTORS-1:0]      term_sector;        // one-hot
  logic                    term_negate;
  logic signed [SUM_W-1:0] rpc_term;
  logic signed [SUM_W-1:0] lock_term;
  logic                    decide_now;

  always_comb begin
    outer_index = '0;
    for (int j = 0; j < SECTORS; j++) begin
      if (32'(mac_sector) == j) begin
        outer_index = mac_index[6*j+4 +: 2];
      end
    end
  end

  assign negate = ^(outer_index & mac_group);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_sector <= '0;
      term_negate <= 1'b0;
      rpc_term <= '0;
      lock_term <= '0;
      decide_now <= 1'b0;
    end else begin
      term_valid <= mac_valid;
      decide_now <= decide;
      for (int j = 0; j < SECTORS; j++) begin
        term_sector[j] <= 32'(mac_sector) == j;
      end
      term_negate <= negate;
      rpc_term <= SUM_W'(mac_rpc_term) ^ {SUM_W{negate}};
      lock_term <= SUM_W'(mac_lock_term) ^ {SUM_W{negate}};
    end
  end

  // SECTOR SUMS
  // A sum counts only while its heard flag is set, so clearing a sector clears the flag.
  logic signed [SUM_W-1:0] rpc_sum [SECTORS];
  logic signed [SUM_W-1:0] lock_sum [SECTORS];
  logic [SECTORS-1:0]      heard;
  logic signed [SUM_W-1:0] rpc_base;
  logic signed [SUM_W-1:0] lock_base;
  logic signed [SUM_W-1:0] rpc_next;
  logic signed [SUM_W-1:0] lock_next;

  always_comb begin
    rpc_base = '0;
    lock_base = '0;
    for (int j = 0; j < SECTORS; j++) begin
      if (term_sector[j] && heard[j] && !decide_now) begin
        rpc_base = rpc_base | rpc_sum[j];
        lock_base = lock_base | lock_sum[j];
      end
    end
  end

  assign rpc_next = rpc_base + rpc_term + SUM_W'(term_negate);
  assign lock_next = lock_base + lock_term + SUM_W'(term_negate);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SECTORS; j++) begin
        rpc_sum[j] <= '0;
        lock_sum[j] <= '0;
      end
    end else begin
      for (int j = 0; j < SECTORS; j++) begin
        if (term_valid && term_sector[j]) begin
          rpc_sum[j] <= rpc_next;
          lock_sum[j] <= lock_next;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      heard <= '0;
    end else if (!aligned) begin
      heard <= '0;
    end else begin
      for (int j = 0; j < SECTORS; j++) begin
        if (term_valid && term_sector[j]) begin
          heard[j] <= 1'b1;
        end else if (decide_now) begin
          heard[j] <= 1'b0;
        end
      end
    end
  end

  // DECISION
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rpc_lock <= '0;
    end else if (decide_now) begin
      for (int j = 0; j < SECTORS; j++) begin
        rpc_lock[2*j+1] <= heard[j] && rpc_sum[j][SUM_W-1];
        rpc_lock[2*j] <= heard[j] && !lock_sum[j][SUM_W-1];
      end
    end
  end

endmodule
