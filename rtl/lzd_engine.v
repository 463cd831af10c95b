// LZMA decoding engine partition with the decision loop, copier and window.
module lzd_engine #(
  parameter COPY_BYTES = 16
) (
  input  wire         clk,
  input  wire         rst_n,

  // TEST
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  // COMMAND
  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [14:0]  cmd_unc_len,
  input  wire [1:0]   cmd_lc,
  input  wire [1:0]   cmd_lp,
  input  wire [2:0]   cmd_pb,

  // COMPRESSED INPUT
  input  wire [127:0] in_data,
  input  wire         in_last,
  input  wire [4:0]   in_bytes,
  input  wire         in_valid,
  output wire         in_ready,

  // DECOMPRESSED OUTPUT
  output wire [127:0] out_data,
  output wire [15:0]  out_keep,
  output wire         out_last,
  output wire         out_valid,
  input  wire         out_ready,

  // STATUS
  output wire [3:0]   sts_code,
  output wire         sts_idle
);

  // Scan chains are stitched after synthesis, so the test ports have no
  // function in the RTL yet.
  assign scan_out = 4'd0;

  // RESET
  // rst_n is registered once at the port, like the other inputs, and the units reset on that
  // register. The port's input budget then covers one flop, and the reset's fanout of about
  // 3,000 registers has the whole cycle. The engine leaves reset one edge after the top's units;
  // the top takes no descriptor for 16 cycles after rst_n rises (doc/plan.rst, Resets).
  reg rst_q;

  always @(posedge clk)
    rst_q <= rst_n;

  // COMMAND PORT
  reg         idle_q;
  reg         start_q;
  reg  [14:0] unc_len_q;
  reg  [1:0]  lc_q;
  reg  [1:0]  lp_q;
  reg  [2:0]  pb_q;
  wire        seq_idle;
  wire        take_cmd = cmd_valid && idle_q;

  assign cmd_ready = idle_q;
  assign sts_idle = idle_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      idle_q <= 1'b1;
      start_q <= 1'b0;
      unc_len_q <= 15'd0;
      lc_q <= 2'd0;
      lp_q <= 2'd0;
      pb_q <= 3'd0;
    end else begin
      start_q <= take_cmd;
      if (take_cmd)
        idle_q <= 1'b0;
      else if (!start_q)
        idle_q <= seq_idle;
      if (take_cmd) begin
        unc_len_q <= cmd_unc_len;
        lc_q <= cmd_lc;
        lp_q <= cmd_lp;
        pb_q <= cmd_pb;
      end
    end
  end

  // DECISION LOOP
  wire         blk_start;
  wire         closed;
  wire         flush;
  wire         code_ready;
  wire         init_starved;
  wire         drained;
  wire         adv_a;
  wire         adv_b;
  wire         direct;
  wire         bit_value;
  wire         byte_ok;
  wire         starve;
  wire         init_busy;
  wire         rd_cycle;
  wire         launch;
  wire [10:0]  prob;
  wire [1:0]   cand0_low_bank;
  wire [1:0]   cand0_high_bank;
  wire [7:0]   cand0_addr_lit;
  wire [7:0]   cand0_addr_misc;
  wire [7:0]   cand0_loc0;
  wire [7:0]   cand0_loc1;
  wire [1:0]   cand1_low_bank;
  wire [1:0]   cand1_high_bank;
  wire [7:0]   cand1_addr_lit;
  wire [7:0]   cand1_addr_misc;
  wire [7:0]   cand1_loc0;
  wire [7:0]   cand1_loc1;

  // COPY COMMANDS AND RETURNS
  wire         cq_valid;
  wire         cq_ready;
  wire [1:0]   cq_kind;
  wire [7:0]   cq_literal;
  wire [8:0]   cq_length;
  wire [13:0]  cq_rep0;
  wire [3:0]   cq_status;
  wire         rt_valid;
  wire [7:0]   rt_prev_byte;
  wire [7:0]   rt_match_byte;

  // COPIER TO WINDOW
  wire         cw_read_valid;
  wire [9:0]   cw_read_word;
  wire         cw_read_pair;
  wire [9:0]   cw_read_next;
  wire [511:0] cw_read_data;
  wire         cw_write_valid;
  wire [9:0]   cw_write_word;
  wire [127:0] cw_write_data;
  wire         cw_more;
  wire         cw_end_valid;
  wire [3:0]   cw_end_count;
  wire [3:0]   cw_end_status;
  wire [127:0] cw_end_data;
  wire         cw_pend_valid;
  wire [9:0]   cw_pend_word;
  wire         cw_credit;

  lzd_range_decoder u_range_decoder (
    .clk         (clk),
    .rst_n       (rst_q),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_bytes    (in_bytes),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .rec_start   (blk_start),
    .flush       (flush),
    .code_ready  (code_ready),
    .init_starved(init_starved),
    .drained     (drained),
    .adv_a       (adv_a),
    .adv_b       (adv_b),
    .direct      (direct),
    .prob        (prob),
    .bit_value   (bit_value),
    .byte_ok     (byte_ok),
    .starve      (starve)
  );

  lzd_prob_store u_prob_store (
    .clk            (clk),
    .rst_n          (rst_q),
    .init_start     (blk_start),
    .init_busy      (init_busy),
    .adv_a          (adv_a),
    .adv_b          (adv_b),
    .rd_cycle       (rd_cycle),
    .launch          (launch),
    .bit_value      (bit_value),
    .cand0_low_bank (cand0_low_bank),
    .cand0_high_bank(cand0_high_bank),
    .cand0_addr_lit (cand0_addr_lit),
    .cand0_addr_misc(cand0_addr_misc),
    .cand0_loc0     (cand0_loc0),
    .cand0_loc1     (cand0_loc1),
    .cand1_low_bank (cand1_low_bank),
    .cand1_high_bank(cand1_high_bank),
    .cand1_addr_lit (cand1_addr_lit),
    .cand1_addr_misc(cand1_addr_misc),
    .cand1_loc0     (cand1_loc0),
    .cand1_loc1     (cand1_loc1),
    .prob           (prob)
  );

  lzd_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_q),
    .start          (start_q),
    .unc_len        (unc_len_q),
    .lc             (lc_q),
    .lp             (lp_q),
    .pb             (pb_q),
    .idle           (seq_idle),
    .blk_start      (blk_start),
    .closed         (closed),
    .flush          (flush),
    .code_ready     (code_ready),
    .init_starved   (init_starved),
    .drained        (drained),
    .adv_a          (adv_a),
    .adv_b          (adv_b),
    .direct         (direct),
    .bit_value      (bit_value),
    .byte_ok        (byte_ok),
    .starve         (starve),
    .init_busy      (init_busy),
    .rd_cycle       (rd_cycle),
    .launch          (launch),
    .cand0_low_bank (cand0_low_bank),
    .cand0_high_bank(cand0_high_bank),
    .cand0_addr_lit (cand0_addr_lit),
    .cand0_addr_misc(cand0_addr_misc),
    .cand0_loc0     (cand0_loc0),
    .cand0_loc1     (cand0_loc1),
    .cand1_low_bank (cand1_low_bank),
    .cand1_high_bank(cand1_high_bank),
    .cand1_addr_lit (cand1_addr_lit),
    .cand1_addr_misc(cand1_addr_misc),
    .cand1_loc0     (cand1_loc0),
    .cand1_loc1     (cand1_loc1),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_kind        (cq_kind),
    .cq_literal     (cq_literal),
    .cq_length      (cq_length),
    .cq_rep0        (cq_rep0),
    .cq_status      (cq_status),
    .rt_valid       (rt_valid),
    .rt_prev_byte   (rt_prev_byte),
    .rt_match_byte  (rt_match_byte)
  );

  lzd_copier #(
    .COPY_BYTES(COPY_BYTES)
  ) u_copier (
    .clk           (clk),
    .rst_n         (rst_q),
    .blk_start     (blk_start),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_kind       (cq_kind),
    .cq_literal    (cq_literal),
    .cq_length     (cq_length),
    .cq_rep0       (cq_rep0),
    .cq_status     (cq_status),
    .rt_valid      (rt_valid),
    .rt_prev_byte  (rt_prev_byte),
    .rt_match_byte (rt_match_byte),
    .cw_read_valid (cw_read_valid),
    .cw_read_word  (cw_read_word),
    .cw_read_pair  (cw_read_pair),
    .cw_read_next  (cw_read_next),
    .cw_read_data  (cw_read_data),
    .cw_write_valid(cw_write_valid),
    .cw_write_word (cw_write_word),
    .cw_write_data (cw_write_data),
    .cw_more       (cw_more),
    .cw_end_valid  (cw_end_valid),
    .cw_end_count  (cw_end_count),
    .cw_end_status (cw_end_status),
    .cw_end_data   (cw_end_data),
    .cw_pend_valid (cw_pend_valid),
    .cw_pend_word  (cw_pend_word),
    .cw_credit     (cw_credit)
  );

  lzd_window u_window (
    .clk           (clk),
    .rst_n         (rst_q),
    .blk_start     (blk_start),
    .cw_read_valid (cw_read_valid),
    .cw_read_word  (cw_read_word),
    .cw_read_pair  (cw_read_pair),
    .cw_read_next  (cw_read_next),
    .cw_read_data  (cw_read_data),
    .cw_write_valid(cw_write_valid),
    .cw_write_word (cw_write_word),
    .cw_write_data (cw_write_data),
    .cw_more       (cw_more),
    .cw_end_valid  (cw_end_valid),
    .cw_end_count  (cw_end_count),
    .cw_end_status (cw_end_status),
    .cw_end_data   (cw_end_data),
    .cw_pend_valid (cw_pend_valid),
    .cw_pend_word  (cw_pend_word),
    .cw_credit     (cw_credit),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .out_status    (sts_code),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .closed        (closed)
  );

endmodule
