`timescale 1ns/1ps

module tb_copier;

  parameter COPY_BYTES = 16;

  localparam KIND_LITERAL = 2'd0;
  localparam KIND_COPY = 2'd1;
  localparam KIND_END = 2'd2;
  localparam WINDOW = 16384;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  literal;
    logic [8:0]  length;
    logic [13:0] rep0;
    logic [3:0]  status;
  } command_t;

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic blk_start = 1'b0;

  always #0.5 clk = ~clk;

  logic         cq_valid = 1'b0;
  wire          cq_ready;
  logic [1:0]   cq_kind = 2'd0;
  logic [7:0]   cq_literal = 8'd0;
  logic [8:0]   cq_length = 9'd0;
  logic [13:0]  cq_rep0 = 14'd0;
  logic [3:0]   cq_status = 4'd0;
  wire          rt_valid;
  wire  [7:0]   rt_prev_byte;
  wire  [7:0]   rt_match_byte;
  wire  [127:0] out_data;
  wire  [15:0]  out_keep;
  wire          out_last;
  wire  [3:0]   out_status;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire          closed;

  wire          cw_read_valid;
  wire  [9:0]   cw_read_word;
  wire          cw_read_pair;
  wire  [9:0]   cw_read_next;
  wire  [511:0] cw_read_data;
  wire          cw_write_valid;
  wire  [9:0]   cw_write_word;
  wire  [127:0] cw_write_data;
  wire          cw_more;
  wire          cw_end_valid;
  wire  [3:0]   cw_end_count;
  wire  [3:0]   cw_end_status;
  wire  [127:0] cw_end_data;
  wire          cw_pend_valid;
  wire  [9:0]   cw_pend_word;
  wire          cw_credit;

  lzd_copier #(.COPY_BYTES(COPY_BYTES)) u_copier (.*);
  lzd_window u_window (.*);

  // MODEL

  logic [7:0] window_model [WINDOW];   // persistent, positions modulo 16 KB
  int         gen_pos;
  command_t   commands [$];
  byte        expected [$];
  logic [3:0] expected_status;
  logic [15:0] expected_returns [$];
  int         consumed;
  bit         record_done;
  int         errors = 0;
  longint     cycle = 0;
  longint     last_progress = 0;
  int         ready_pct = 100;
  int         feed_pct = 100;
  bit         feed_enable = 0;          // commands follow blk_start

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at cycle %0d: %s", cycle, what);
  endfunction

  function automatic void start_model();
    gen_pos = 0;
    commands.delete();
    expected.delete();
    expected_returns.delete();
    consumed = 0;
    record_done = 0;
    feed_enable = 0;
  endfunction

  function automatic void add_literal(logic [7:0] value);
    command_t c;
    c = '0;
    c.kind = KIND_LITERAL;
    c.literal = value;
    commands.push_back(c);
    window_model[gen_pos % WINDOW] = value;
    expected.push_back(value);
    gen_pos++;
  endfunction

  function automatic void add_copy(int length, int distance);
    command_t c;
    int start;
    c = '0;
    c.kind = KIND_COPY;
    c.length = length[8:0];
    c.rep0 = 14'(distance - 1);
    commands.push_back(c);
    start = gen_pos;
    for (int i = 0; i < length; i++) begin
      logic [7:0] b;
      b = window_model[(start + i - distance + 2 * WINDOW) % WINDOW];
      window_model[(start + i) % WINDOW] = b;
      expected.push_back(b);
    end
    gen_pos = start + length;
    expected_returns.push_back({window_model[(gen_pos - 1) % WINDOW], window_model[(gen_pos - distance + 2 * WINDOW) % WINDOW]});
  endfunction

  function automatic void add_end(logic [3:0] status);
    command_t c;
    c = '0;
    c.kind = KIND_END;
    c.status = status;
    commands.push_back(c);
    expected_status = status;
  endfunction

  function automatic void add_literals(int count);
    for (int i = 0; i < count; i++)
      add_literal(8'($urandom));
  endfunction

  // random body up to total bytes, valid distances only
  function automatic void add_random_body(int total, int literal_pct, int short_pct);
    while (gen_pos < total) begin
      int room;
      room = total - gen_pos;
      if (gen_pos == 0 || $urandom_range(99) < literal_pct) begin
        add_literal(8'($urandom));
      end else begin
        int length;
        int distance;
        length = ($urandom_range(3) == 0) ? $urandom_range(273, 1) : $urandom_range(20, 2);
        if (length > room)
          length = room;
        if ($urandom_range(99) < short_pct)
          distance = $urandom_range((gen_pos < 64) ? gen_pos : 64, 1);
        else
          distance = $urandom_range(gen_pos, 1);
        add_copy(length, distance);
      end
    end
  endfunction

  // DRIVERS

  always @(posedge clk) begin
    cycle <= cycle + 1;
    out_ready <= ($urandom_range(99) < ready_pct);
    if (!rst_n) begin
      cq_valid <= 1'b0;
    end else begin
      if (cq_valid && cq_ready) begin
        void'(commands.pop_front());
        last_progress <= cycle;
      end
      if (cq_valid && !cq_ready) begin
        cq_valid <= 1'b1;
      end else if (feed_enable && commands.size() > 0 && $urandom_range(99) < feed_pct) begin
        cq_valid <= 1'b1;
        cq_kind <= commands[0].kind;
        cq_literal <= commands[0].literal;
        cq_length <= commands[0].length;
        cq_rep0 <= commands[0].rep0;
        cq_status <= commands[0].status;
      end else begin
        cq_valid <= 1'b0;
      end
    end
  end

  // MONITORS

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      int remaining;
      int count;
      logic [15:0] keep_expected;
      last_progress <= cycle;
      remaining = expected.size() - consumed;
      if (record_done)
        fail("beat after the closing beat");
      if (out_last) begin
        count = remaining;
        if (remaining > 16)
          fail($sformatf("closing beat with %0d bytes still to send", remaining));
        if (remaining == 0 && expected.size() != 0)
          fail("empty closing beat in a record with bytes");
        if (out_status !== expected_status)
          fail($sformatf("closing status %0d, expected %0d", out_status, expected_status));
        record_done = 1;
      end else begin
        count = 16;
        if (remaining <= 16)
          fail($sformatf("beat without out_last holds the last byte (%0d left)", remaining));
        if (out_status !== 4'd0)
          fail("status on a beat that does not close");
      end
      if (count > 16)
        count = 16;
      keep_expected = (count >= 16) ? 16'hffff : ((16'd1 << count) - 16'd1);
      if (out_keep !== keep_expected)
        fail($sformatf("out_keep %h, expected %h", out_keep, keep_expected));
      for (int i = 0; i < count; i++) begin
        if (consumed + i < expected.size() && out_data[8*i +: 8] !== expected[consumed + i])
          fail($sformatf("byte %0d is %h, expected %h", consumed + i, out_data[8*i +: 8], expected[consumed + i]));
      end
      consumed += count;
    end
  end

  longint return_times [$];

  always @(posedge clk) begin
    if (rst_n && rt_valid) begin
      last_progress <= cycle;
      return_times.push_back(cycle);
      if (expected_returns.size() == 0) begin
        fail("return without a pending copy");
      end else begin
        logic [15:0] e;
        e = expected_returns.pop_front();
        if (rt_prev_byte !== e[15:8] || rt_match_byte !== e[7:0])
          fail($sformatf("return %h %h, expected %h %h", rt_prev_byte, rt_match_byte, e[15:8], e[7:0]));
      end
    end
  end

  // stall counters
  longint hit_stalls = 0;
  longint bank_stalls = 0;
  longint bubbles = 0;
  always @(posedge clk) begin
    if (rst_n && u_copier.read_hits_write)
      hit_stalls++;
    if (rst_n && u_copier.read_bank_busy)
      bank_stalls++;
    if (rst_n && u_copier.launch_bubble)
      bubbles++;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > 20000) begin
      $display("BENCH FAIL: no progress for 20000 cycles at cycle %0d", cycle);
      $finish;
    end
  end

  // RECORD RUNNER

  int records = 0;

  task automatic run_record();
    while (!closed)
      @(posedge clk);
    @(posedge clk);
    blk_start <= 1'b1;
    @(posedge clk);
    blk_start <= 1'b0;
    feed_enable <= 1'b1;
    @(posedge clk);
    #0.1;
    if (closed !== 1'b0)
      fail("closed high after blk_start");
    last_progress = cycle;
    while (!record_done)
      @(posedge clk);
    @(posedge clk);
    #0.1;
    if (closed !== 1'b1)
      fail("closed low after the closing beat");
    if (expected_returns.size() != 0)
      fail($sformatf("%0d returns missing", expected_returns.size()));
    if (consumed != expected.size())
      fail($sformatf("record sent %0d of %0d bytes", consumed, expected.size()));
    records++;
  endtask

  // Rate at one distance with the output never stalled. Each measured copy
  // follows a short copy from far away, so it starts with an empty held word,
  // and its cycles are the gap between the two returns.
  task automatic measure(int distance, bit restart, output real rate);
    int copies;
    longint spent;
    start_model();
    add_literals(3100);
    copies = 8;
    for (int i = 0; i < copies; i++) begin
      if (restart)
        add_copy(20, 3000 + 16 * i);
      add_copy(273, distance);
    end
    add_end(4'd0);
    ready_pct = 100;
    feed_pct = 100;
    return_times.delete();
    run_record();
    spent = 0;
    if (restart) begin
      for (int i = 0; i < copies; i++)
        spent += return_times[2 * i + 1] - return_times[2 * i];
      rate = real'(copies * 273) / real'(spent);
    end else begin
      rate = real'((copies - 1) * 273) / real'(return_times[copies - 1] - return_times[0]);
    end
  endtask

  initial begin
    int seed;
    real rate;
    real band_sum [3];
    real band_min [3];
    int  band_count [3];

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < WINDOW; i++)
      window_model[i] = 8'($urandom);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // DIRECTED

    // abcabcabcX
    start_model();
    add_literal("a");
    add_literal("b");
    add_literal("c");
    add_copy(6, 3);
    add_literal("X");
    add_end(4'd0);
    run_record();

    // records without bytes
    for (int s = 0; s < 4; s++) begin
      start_model();
      add_end(4'(s));
      ready_pct = 50 + 15 * s;
      run_record();
    end

    // short records, on and off word boundaries
    for (int n = 1; n <= 40; n++) begin
      start_model();
      add_literals(n);
      add_end(4'($urandom_range(3)));
      ready_pct = (n % 3 == 0) ? 30 : 100;
      feed_pct = (n % 2 == 0) ? 100 : 40;
      run_record();
    end

    // every distance from 1 to 64 with long matches
    for (int d = 1; d <= 64; d++) begin
      start_model();
      add_literals(d + (d % 17));
      add_copy(273, d);
      add_copy(5, d);
      add_copy(273, d);
      add_literal(8'($urandom));
      add_copy(1, d);
      add_copy(150, d);
      add_copy(32, d);
      add_copy(17, d);
      add_end(4'd0);
      ready_pct = (d % 2 == 0) ? 100 : 40;
      feed_pct = 100;
      run_record();
    end

    // distance 90 then 20
    for (int a = 0; a < 16; a++) begin
      start_model();
      add_literals(100 + a);
      for (int r = 0; r < 4; r++) begin
        add_copy(40 + 7 * r + a, 90);
        add_copy(60 + 5 * a, 20);
        add_copy(33, 90);
        add_copy(48, 20);
      end
      if (a % 4 == 0)
        add_literals(16 - ((gen_pos) % 16));
      add_end(4'd0);
      ready_pct = (a % 3 == 0) ? 60 : 100;
      run_record();
    end

    // A far copy whose reads share a bank with its writes parks each word in
    // the conflict register, and the next copy reads that word first.
    for (int a = 0; a < 24; a++) begin
      int far;
      start_model();
      add_literals(256);
      far = 64 + 16 * (a % 4) + ((a / 12) * 3);
      for (int r = 0; r < 4; r++) begin
        add_copy(16 * (3 + r), far);
        add_copy(20 + a, 33 + (a % 16) + r);
        add_literals((16 - gen_pos % 16) % 16);
      end
      add_end(4'd0);
      ready_pct = (a % 5 == 0) ? 50 : 100;
      run_record();
    end

    // full 16 KB record ending on the last byte, then matches behind position 0
    for (int k = 0; k < 2; k++) begin
      start_model();
      add_literals(300);
      while (gen_pos < WINDOW) begin
        int length;
        int distance;
        length = $urandom_range(273, 200);
        if (length > WINDOW - gen_pos)
          length = WINDOW - gen_pos;
        distance = (gen_pos > 16000) ? $urandom_range(gen_pos, 15000) : $urandom_range(gen_pos, 1);
        add_copy(length, distance);
      end
      add_end(4'd0);
      ready_pct = (k == 0) ? 100 : 70;
      run_record();

      // The model keeps the window across records, so these bytes are the
      // previous record's top bytes.
      start_model();
      add_literals(5);
      add_copy(40, 20);
      add_copy(273, 300);
      add_copy(100, 16384 - 40);
      add_copy(64, 21);
      add_copy(200, 1000);
      add_copy(31, 17);
      add_end(4'd0);
      run_record();
    end

    // random records
    for (int r = 0; r < 60; r++) begin
      int total;
      case (r % 6)
        0: total = $urandom_range(16, 1);
        1: total = 16 * $urandom_range(64, 1);
        2: total = $urandom_range(2000, 17);
        3: total = $urandom_range(16384, 8000);
        4: total = $urandom_range(600, 100);
        default: total = $urandom_range(4000, 1);
      endcase
      start_model();
      add_random_body(total, (r % 4 == 0) ? 60 : 25, (r % 2 == 0) ? 70 : 20);
      add_end(4'($urandom_range(3)));
      ready_pct = (r % 5 == 0) ? 100 : $urandom_range(100, 20);
      feed_pct = (r % 3 == 0) ? $urandom_range(100, 30) : 100;
      run_record();
    end

    // RATES

    for (int mode = 0; mode < 2; mode++) begin
      for (int b = 0; b < 3; b++) begin
        band_sum[b] = 0.0;
        band_min[b] = 100.0;
        band_count[b] = 0;
      end
      for (int d = 1; d <= 140; d++) begin
        int band;
        if (d > 64 && d % 8 != 0)
          continue;
        band = (d < 16) ? 0 : (d < 48) ? 1 : 2;
        measure(d, mode[0], rate);
        band_sum[band] += rate;
        band_count[band]++;
        if (rate < band_min[band])
          band_min[band] = rate;
      end
      foreach (band_count[b])
        $display("RATE %s band %s: mean %.2f, min %.2f bytes per cycle over %0d distances",
                 (mode == 0) ? "steady " : "restart", (b == 0) ? " 1-15" : (b == 1) ? "16-47" : "  48+",
                 band_sum[b] / band_count[b], band_min[b], band_count[b]);
    end
    for (int d = 1000; d <= 3000; d += 1000) begin
      measure(d, 1'b1, rate);
      $display("RATE restart distance %0d: %.2f bytes per cycle", d, rate);
    end

    $display("STATS COPY_BYTES=%0d records=%0d cycles=%0d read_hits_write=%0d read_bank_busy=%0d bubbles=%0d",
             COPY_BYTES, records, cycle, hit_stalls, bank_stalls, bubbles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
