module tb_decoder;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // DUT WIRING
  logic         start;
  logic [14:0]  unc_len;
  logic [1:0]   lc;
  logic [1:0]   lp;
  logic [2:0]   pb;
  logic         idle;
  logic         blk_start;
  logic         closed;
  logic [127:0] in_data;
  logic         in_last;
  logic [4:0]   in_bytes;
  logic         in_valid;
  logic         in_ready;
  logic         flush;
  logic         code_ready;
  logic         init_starved;
  logic         drained;
  logic         adv_a;
  logic         adv_b;
  logic         direct;
  logic         bit_value;
  logic         byte_ok;
  logic         starve;
  logic         init_busy;
  logic         rd_cycle;
  logic         launch;
  logic [10:0]  prob;
  logic [1:0]   cand0_low_bank;
  logic [1:0]   cand0_high_bank;
  logic [7:0]   cand0_addr_lit;
  logic [7:0]   cand0_addr_misc;
  logic [7:0]   cand0_loc0;
  logic [7:0]   cand0_loc1;
  logic [1:0]   cand1_low_bank;
  logic [1:0]   cand1_high_bank;
  logic [7:0]   cand1_addr_lit;
  logic [7:0]   cand1_addr_misc;
  logic [7:0]   cand1_loc0;
  logic [7:0]   cand1_loc1;
  logic         cq_valid;
  logic         cq_ready;
  logic [1:0]   cq_kind;
  logic [7:0]   cq_literal;
  logic [8:0]   cq_length;
  logic [13:0]  cq_rep0;
  logic [3:0]   cq_status;
  logic         rt_valid;
  logic [7:0]   rt_prev_byte;
  logic [7:0]   rt_match_byte;
  logic         throttle;

  lzd_range_decoder u_range_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .rst_n          (rst_n),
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
    .rst_n          (rst_n),
    .start          (start),
    .unc_len        (unc_len),
    .lc             (lc),
    .lp             (lp),
    .pb             (pb),
    .idle           (idle),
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

  copier_model u_copier (
    .clk          (clk),
    .rst_n        (rst_n),
    .blk_start    (blk_start),
    .throttle     (throttle),
    .cq_valid     (cq_valid),
    .cq_ready     (cq_ready),
    .cq_kind      (cq_kind),
    .cq_literal   (cq_literal),
    .cq_length    (cq_length),
    .cq_rep0      (cq_rep0),
    .cq_status    (cq_status),
    .rt_valid     (rt_valid),
    .rt_prev_byte (rt_prev_byte),
    .rt_match_byte(rt_match_byte),
    .closed       (closed)
  );

  // DECISION TRACE
  int trace_record = -1;
  int record_index;
  always @(posedge clk) begin
    if (adv_b && record_index == trace_record)
      $display("decision kind %0d node %0d prob %0d bit %0d", u_sequencer.kind, u_sequencer.node, prob, bit_value);
  end

  // RECORDS
  byte unsigned stream [];
  byte unsigned expected [];
  int           in_gaps;

  task automatic feed_input(input int length);
    int position = 0;
    int words = (length + 15) / 16;
    bit empty_tail = (length % 16 == 0) && ($urandom_range(0, 1) == 1);
    if (length == 0)
      empty_tail = 1;
    for (int w = 0; w < words + (empty_tail ? 1 : 0); w++) begin
      logic [127:0] word = '0;
      int count = 0;
      for (int i = 0; i < 16; i++) begin
        if (position < length) begin
          word[i*8 +: 8] = stream[position];
          position++;
          count++;
        end
      end
      // inputs change on the falling edge, away from the flops' sampling edge
      while (in_gaps != 0 && $urandom_range(0, 2) == 0)
        @(negedge clk);
      in_data = word;
      in_last = (w == words + (empty_tail ? 1 : 0) - 1);
      in_bytes = 5'(count);
      in_valid = 1'b1;
      while (!in_ready)
        @(negedge clk);
      @(negedge clk);
      in_valid = 1'b0;
      in_last = 1'b0;
    end
  endtask

  initial begin
    string path;
    int fd;
    int records;
    int failures = 0;
    int lc_value, lp_value, pb_value, length_value, status_value, in_length, out_length;
    int only = -1;
    longint total_cycles;
    longint start_cycle;

    if (!$value$plusargs("cases=%s", path))
      path = "cases.txt";
    if (!$value$plusargs("trace=%d", trace_record))
      trace_record = -1;
    if (!$value$plusargs("only=%d", only))
      only = -1;
    if (!$value$plusargs("gaps=%d", in_gaps))
      in_gaps = 1;
    throttle = 1'b0;
    void'($value$plusargs("throttle=%d", throttle));

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    void'($fscanf(fd, "%d", records));

    start = 1'b0;
    unc_len = '0;
    lc = '0;
    lp = '0;
    pb = '0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_bytes = '0;
    in_data = '0;
    record_index = -1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int r = 0; r < records; r++) begin
      int timeout;
      bit ok;
      void'($fscanf(fd, "%d %d %d %d %d %d %d", lc_value, lp_value, pb_value, length_value, status_value, in_length, out_length));
      stream = new[in_length];
      expected = new[out_length];
      for (int i = 0; i < in_length; i++)
        void'($fscanf(fd, "%h", stream[i]));
      for (int i = 0; i < out_length; i++)
        void'($fscanf(fd, "%h", expected[i]));
      if (only >= 0 && r != only)
        continue;
      record_index = r;

      @(negedge clk);
      while (!idle)
        @(negedge clk);
      unc_len = 15'(length_value);
      lc = 2'(lc_value);
      lp = 2'(lp_value);
      pb = 3'(pb_value);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      start_cycle = u_copier.cycle;

      timeout = 64 * (length_value + in_length) + 4000;
      fork
        feed_input(in_length);
      join_none
      @(negedge clk);
      @(negedge clk);
      while (!(idle && u_copier.ended) && timeout > 0) begin
        @(negedge clk);
        timeout--;
      end
      disable fork;
      in_valid = 1'b0;

      total_cycles = u_copier.cycle - start_cycle;
      ok = (timeout > 0) && (u_copier.end_status == 4'(status_value)) && (u_copier.out_bytes.size() == out_length);
      if (ok) begin
        for (int i = 0; i < out_length; i++) begin
          if (u_copier.out_bytes[i] != expected[i]) begin
            ok = 0;
            $display("  record %0d first wrong byte at %0d: got %02x expected %02x", r, i, u_copier.out_bytes[i], expected[i]);
            break;
          end
        end
      end
      if (ok) begin
        $display("PASS record %0d status %0d bytes %0d cycles %0d", r, status_value, out_length, total_cycles);
      end else begin
        failures++;
        $display("FAIL record %0d: timeout %0d status %0d (expected %0d) bytes %0d (expected %0d)", r, timeout <= 0, u_copier.end_status, status_value, u_copier.out_bytes.size(), out_length);
        if (timeout <= 0) begin
          $display("  stuck in phase %0d kind %0d", u_sequencer.phase, u_sequencer.kind);
          break;
        end
      end
    end

    begin
      int gap_total = 0;
      int gap_pairs = 0;
      foreach (u_copier.literal_gaps[g]) begin
        $display("literal-to-literal gap %0d cycles: %0d times", g, u_copier.literal_gaps[g]);
        gap_total += g * u_copier.literal_gaps[g];
        gap_pairs += u_copier.literal_gaps[g];
      end
      if (gap_pairs > 0)
        $display("cycles per literal after a literal: %0.3f over %0d pairs", real'(gap_total) / real'(gap_pairs), gap_pairs);
    end

    if (failures == 0)
      $display("ALL PASS");
    else
      $display("FAILED %0d records", failures);
    $finish;
  end

endmodule
