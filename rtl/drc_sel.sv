// DRC selector that maps the per-sector pilot SINR to a DRC once a slot and sends the feedback word.
module drc_sel
  import fld_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,              // core datapath
  input  logic                   smp_rst_n,          // sample domain, asserts asynchronously here
  input  logic                   test_mode,
  input  logic                   aligned,
  input  logic [15*16-1:0]       drc_thr,            // threshold k at [16k-1:16k-16]
  input  logic                   decide,
  output logic                   sum_fetch,          // pulse
  output logic [SECTOR_W-1:0]    sum_sector,
  input  logic                   sum_valid,
  input  logic [28:0]            sum_signal,
  input  logic [28:0]            sum_noise,
  input  logic                   sum_active,
  input  logic [2*SECTORS-1:0]   rpc_lock,
  output logic                   decision_valid,
  output logic [3:0]             decision_drc,
  output logic [2:0]             decision_cover,
  output logic [2*SECTORS-1:0]   decision_rpc,
  output logic                   fb_req,             // toggle
  output logic [15:0]            fb_word,
  output logic [3:0]             fb_drc,
  input  logic                   fb_ready            // sample domain
);

  localparam int PRODUCT_W = 29 + 16;

  // THRESHOLD SEARCH
  // The sums of one sector are fetched from the pilot estimator, which clears them for the
  // next slot. For each threshold k, THR(k) N is formed by shift and add over sixteen
  // cycles and compared with 16 S in a seventeenth.
  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_FETCH,
    SEARCH_RUN
  } search_t;

  search_t              search;
  logic [2:0]           sector;
  logic [3:0]           level;               // threshold k, 1 to 15
  logic [4:0]           step;                // 16 to 1: threshold bit 15 to 0, 0: compare
  logic [28:0]          signal;
  logic [28:0]          noise;
  logic                 active;
  logic [PRODUCT_W-1:0] product;
  logic [3:0]           level_count;
  logic [3:0]           best_drc;
  logic [2:0]           best_sector;
  logic [15:0]          threshold;
  logic                 heard;
  logic                 pass;
  logic [3:0]           sector_drc;
  logic                 sector_done;
  logic                 finish;

  always_comb begin
    threshold = '0;
    for (int k = 1; k < 16; k++) begin
      if (32'(level) == k) begin
        threshold = drc_thr[16*(k-1) +: 16];
      end
    end
  end

  // A sector whose S and N are both zero heard nothing and passes no threshold, although
  // 0 >= THR(k) 0 holds.
  assign heard = (signal != '0) || (noise != '0);
  assign pass = active && heard && (PRODUCT_W'({signal, 4'd0}) >= product);
  assign sector_drc = level_count + 4'(pass);
  assign sector_done = (search == SEARCH_RUN) && (step == 5'd0) && (level == 4'd15);
  assign finish = sector_done && (32'(sector) == SECTORS - 1);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      search <= SEARCH_IDLE;
      sum_fetch <= 1'b0;
      sector <= '0;
      level <= 4'd1;
      step <= 5'd16;
      signal <= '0;
      noise <= '0;
      active <= 1'b0;
      product <= '0;
      level_count <= '0;
      best_drc <= '0;
      best_sector <= '0;
    end else if (!aligned) begin
      search <= SEARCH_IDLE;
      sum_fetch <= 1'b0;
    end else begin
      sum_fetch <= 1'b0;
      case (search)
        SEARCH_IDLE: begin
          if (decide) begin
            search <= SEARCH_FETCH;
            sum_fetch <= 1'b1;
            sector <= '0;
            best_drc <= '0;
            best_sector <= '0;
          end
        end
        SEARCH_FETCH: begin
          level <= 4'd1;
          step <= 5'd16;
          product <= '0;
          level_count <= '0;
          if (sum_valid) begin
            search <= SEARCH_RUN;
            signal <= sum_signal;
            noise <= sum_noise;
            active <= sum_active;
          end
        end
        default: begin
          if (step != 5'd0) begin
            step <= step - 5'd1;
            if (threshold[4'(step - 5'd1)]) begin
              product <= {product[PRODUCT_W-2:0], 1'b0} + PRODUCT_W'(noise);
            end else begin
              product <= {product[PRODUCT_W-2:0], 1'b0};
            end
          end else begin
            step <= 5'd16;
            product <= '0;
            level <= level + 4'd1;
            level_count <= sector_drc;
            if (sector_done) begin
              // The first sector with the highest DRC wins a tie.
              if (sector_drc > best_drc) begin
                best_drc <= sector_drc;
                best_sector <= sector;
              end
              sector <= sector + 3'd1;
              if (finish) begin
                search <= SEARCH_IDLE;
              end else begin
                search <= SEARCH_FETCH;
                sum_fetch <= 1'b1;
              end
            end
          end
        end
      endcase
    end
  end

  assign sum_sector = sector;

  // DECISION
  logic [3:0] final_drc;
  logic [2:0] final_cover;

  always_comb begin
    final_drc = best_drc;
    final_cover = best_sector + 3'd1;
    if (sector_drc > best_drc) begin
      final_drc = sector_drc;
      final_cover = sector + 3'd1;
    end
    if (final_drc == 4'd0) begin
      final_cover = 3'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_drc <= '0;
      decision_cover <= '0;
      decision_rpc <= '0;
    end else begin
      decision_valid <= finish && aligned;
      if (finish) begin
        decision_drc <= final_drc;
        decision_cover <= final_cover;
        decision_rpc <= rpc_lock;
      end
    end
  end

  // FEEDBACK HANDSHAKE
  // The core side is cleared by either side's reset, and a word is offered only once the
  // sample side reports that it is out of reset.
  logic unit_rst_n;
  logic ready_seen;

  rst_sync u_rst_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n & smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (unit_rst_n)
  );

  sync2 #(.WIDTH(1)) u_ready_sync (
    .clk   (clk_core),
    .rst_n (unit_rst_n),
    .d     (fb_ready),
    .q     (ready_seen)
  );

  always_ff @(posedge clk_core or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      fb_req <= 1'b0;
      fb_word <= '0;
      fb_drc <= '0;
    end else if (decision_valid && ready_seen) begin
      fb_req <= ~fb_req;
      fb_word <= {decision_cover, 1'b0, decision_rpc};
      fb_drc <= decision_drc;
    end
  end

endmodule
