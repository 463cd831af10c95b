module tb_engine;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // DUT
  logic         cmd_valid;
  logic         cmd_ready;
  logic [14:0]  cmd_unc_len;
  logic [1:0]   cmd_lc;
  logic [1:0]   cmd_lp;
  logic [2:0]   cmd_pb;
  logic [127:0] in_data;
  logic         in_last;
  logic [4:0]   in_bytes;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic         out_valid;
  logic         out_ready;
  logic [3:0]   sts_code;
  logic         sts_idle;
  logic [3:0]   scan_out;

  lzd_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_unc_len(cmd_unc_len),
    .cmd_lc     (cmd_lc),
    .cmd_lp     (cmd_lp),
    .cmd_pb     (cmd_pb),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .sts_code   (sts_code),
    .sts_idle   (sts_idle)
  );

  // LITERAL RATE
  longint cycle = 0;
  longint last_literal_cycle;
  bit     last_was_literal = 0;
  int     literal_gaps [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_engine.cq_valid && u_engine.cq_ready) begin
      if (u_engine.cq_kind == 2'd0) begin
        if (last_was_literal) begin
          if (literal_gaps.exists(int'(cycle - last_literal_cycle)))
            literal_gaps[int'(cycle - last_literal_cycle)]++;
          else
            literal_gaps[int'(cycle - last_literal_cycle)] = 1;
        end
        last_literal_cycle <= cycle;
        last_was_literal <= 1;
      end else begin
        last_was_literal <= 0;
      end
    end
  end

  // OUTPUT COLLECTION
  byte unsigned got [$];
  int           closing_beats;
  logic [3:0]   got_status;
  int           beat_errors;
  bit           out_throttle;

  // out_ready is set on the falling edge, then the beat that the next rising edge takes is read
  always @(negedge clk) begin
    out_ready = !out_throttle || ($urandom_range(0, 2) != 0);
    if (out_valid && out_ready) begin
      int ones = $countones(out_keep);
      if (!out_last && out_keep != 16'hffff)
        beat_errors++;
      if (out_last && out_keep != ((17'd1 << ones) - 17'd1))
        beat_errors++;
      if (!out_last && sts_code != 4'd0)
        beat_errors++;
      for (int i = 0; i < ones; i++)
        got.push_back(out_data[i*8 +: 8]);
      if (out_last) begin
        closing_beats++;
        got_status = sts_code;
      end
    end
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
    longint start_cycle;

    if (!$value$plusargs("cases=%s", path))
      path = "cases.txt";
    if (!$value$plusargs("only=%d", only))
      only = -1;
    if (!$value$plusargs("gaps=%d", in_gaps))
      in_gaps = 1;
    out_throttle = 1'b0;
    void'($value$plusargs("throttle=%d", out_throttle));

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    void'($fscanf(fd, "%d", records));

    cmd_valid = 1'b0;
    cmd_unc_len = '0;
    cmd_lc = '0;
    cmd_lp = '0;
    cmd_pb = '0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_bytes = '0;
    in_data = '0;
    out_ready = 1'b0;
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

      got.delete();
      closing_beats = 0;
      beat_errors = 0;
      got_status = 4'hf;

      @(negedge clk);
      cmd_unc_len = 15'(length_value);
      cmd_lc = 2'(lc_value);
      cmd_lp = 2'(lp_value);
      cmd_pb = 3'(pb_value);
      cmd_valid = 1'b1;
      while (!cmd_ready)
        @(negedge clk);
      @(negedge clk);
      cmd_valid = 1'b0;
      start_cycle = cycle;
      if (sts_idle) begin
        $display("FAIL record %0d: sts_idle high after the command", r);
        failures++;
      end

      timeout = 64 * (length_value + in_length) + 4000;
      fork
        feed_input(in_length);
      join_none
      while (!sts_idle && timeout > 0) begin
        @(negedge clk);
        timeout--;
      end
      disable fork;
      in_valid = 1'b0;

      ok = (timeout > 0) && (closing_beats == 1) && (beat_errors == 0) && (got_status == 4'(status_value)) && (got.size() == out_length);
      if (ok) begin
        for (int i = 0; i < out_length; i++) begin
          if (got[i] != expected[i]) begin
            ok = 0;
            $display("  record %0d first wrong byte at %0d: got %02x expected %02x", r, i, got[i], expected[i]);
            break;
          end
        end
      end
      if (ok) begin
        $display("PASS record %0d status %0d bytes %0d cycles %0d", r, status_value, out_length, cycle - start_cycle);
      end else begin
        failures++;
        $display("FAIL record %0d: timeout %0d closing beats %0d beat errors %0d status %0d (expected %0d) bytes %0d (expected %0d)", r, timeout <= 0, closing_beats, beat_errors, got_status, status_value, got.size(), out_length);
        if (timeout <= 0) begin
          $display("  stuck in phase %0d kind %0d", u_engine.u_sequencer.phase, u_engine.u_sequencer.kind);
          break;
        end
      end
    end

    begin
      int gap_total = 0;
      int gap_pairs = 0;
      foreach (literal_gaps[g]) begin
        $display("literal-to-literal gap %0d cycles: %0d times", g, literal_gaps[g]);
        gap_total += g * literal_gaps[g];
        gap_pairs += literal_gaps[g];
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
