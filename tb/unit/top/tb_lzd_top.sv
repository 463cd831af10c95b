`timescale 1ps/1ps

module tb_lzd_top;

  // CLOCKS
  localparam int CLK_HALF = 555;
  localparam int PCLK_HALF = 5000;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #CLK_HALF clk = !clk;

  initial begin
    #1733;
    forever #PCLK_HALF pclk = !pclk;
  end

  // DUT
  reg  [63:0]  s_desc_data = 64'd0;
  reg          s_desc_valid = 1'b0;
  wire         s_desc_ready;
  reg  [127:0] s_axis_tdata = 128'd0;
  reg  [15:0]  s_axis_tkeep = 16'd0;
  reg  [15:0]  s_axis_tid = 16'd0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire [15:0]  m_axis_tid;
  wire [3:0]   m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b0;
  reg  [11:0]  paddr = 12'd0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [31:0]  pwdata = 32'd0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire [19:0]  scan_out;

  lzd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_desc_data  (s_desc_data),
    .s_desc_valid (s_desc_valid),
    .s_desc_ready (s_desc_ready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tid   (s_axis_tid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // RECORDS
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_WORDS = 1 << 17;

  reg [63:0]  record_desc [MAX_RECORDS];
  int         record_status [MAX_RECORDS];
  int         record_out_len [MAX_RECORDS];
  int         record_beat_first [MAX_RECORDS];
  int         record_beat_count [MAX_RECORDS];
  int         record_out_first [MAX_RECORDS];
  int         record_state [MAX_RECORDS];        // 0 unsent, 1 open, 2 closed, 3 dropped
  int         record_beats_seen [MAX_RECORDS];
  reg [127:0] beat_data [MAX_WORDS];
  reg [15:0]  beat_keep [MAX_WORDS];
  reg         beat_last [MAX_WORDS];
  reg [127:0] out_word [MAX_WORDS];
  int         record_total;
  string      phase_name [16];
  int         phase_first [16];
  int         phase_count [16];
  int         phase_total;
  int         errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  task automatic load_cases(input string path);
    int handle;
    int beats;
    int words;
    string line;
    string kind;
    reg [127:0] value;
    reg [63:0] desc;
    int a;
    int b;
    int c;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    beats = 0;
    words = 0;
    record_total = 0;
    phase_total = 0;
    while ($fgets(line, handle)) begin
      if (line.len() < 2)
        continue;
      kind = line.substr(0, 0);
      if (kind == "P") begin
        void'($sscanf(line, "P %s %d", phase_name[phase_total], phase_count[phase_total]));
        phase_first[phase_total] = record_total;
        phase_total++;
      end else if (kind == "R") begin
        void'($sscanf(line, "R %h %d %d %d", desc, a, b, c));
        desc[15:0] = record_total[15:0];
        record_desc[record_total] = desc;
        record_status[record_total] = a;
        record_out_len[record_total] = b;
        record_beat_count[record_total] = c;
        record_beat_first[record_total] = beats;
        record_out_first[record_total] = words;
        record_state[record_total] = 0;
        record_beats_seen[record_total] = 0;
        record_total++;
      end else if (kind == "B") begin
        void'($sscanf(line, "B %h %h %d", value, b, c));
        beat_data[beats] = value;
        beat_keep[beats] = b[15:0];
        beat_last[beats] = c[0];
        beats++;
      end else if (kind == "O") begin
        void'($sscanf(line, "O %h", value));
        out_word[words] = value;
        words++;
      end
    end
    $fclose(handle);
    $display("loaded %0d records, %0d beats, %0d output words", record_total, beats, words);
  endtask

  function automatic int phase_index(input string name);
    for (int i = 0; i < phase_total; i++)
      if (phase_name[i] == name)
        return i;
    $fatal(1, "no phase %s", name);
    return 0;
  endfunction

  // STIMULUS QUEUES
  int desc_queue[$];
  int beat_queue[$];
  int assign_queue[$];
  int desc_gap_pct = 10;
  int beat_gap_pct = 10;
  int out_ready_pct = 80;
  bit out_hold = 1'b0;
  int beat_index = 0;
  bit beat_active = 1'b0;

  task automatic send(input int index);
    desc_queue.push_back(index);
    beat_queue.push_back(index);
    if (record_status[index] != 1)
      assign_queue.push_back(index);
    record_state[index] = 1;
  endtask

  // DESCRIPTOR DRIVER
  always @(posedge clk) begin
    if (s_desc_valid & s_desc_ready)
      void'(desc_queue.pop_front());
    if (!s_desc_valid | s_desc_ready) begin
      if (desc_queue.size() > 0 && ($urandom % 100 >= desc_gap_pct)) begin
        s_desc_valid <= 1'b1;
        s_desc_data <= record_desc[desc_queue[0]];
      end else begin
        s_desc_valid <= 1'b0;
      end
    end
  end

  // BEAT DRIVER
  always @(posedge clk) begin
    if (s_axis_tvalid & s_axis_tready) begin
      if (s_axis_tlast) begin
        void'(beat_queue.pop_front());
        beat_active = 1'b0;
      end else begin
        beat_index = beat_index + 1;
      end
    end
    if (!s_axis_tvalid | s_axis_tready) begin
      if (!beat_active && beat_queue.size() > 0) begin
        beat_active = 1'b1;
        beat_index = record_beat_first[beat_queue[0]];
      end
      if (beat_active && ($urandom % 100 >= beat_gap_pct)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data[beat_index];
        s_axis_tkeep <= beat_keep[beat_index];
        s_axis_tlast <= beat_last[beat_index];
        s_axis_tid <= record_desc[beat_queue[0]][15:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // OUTPUT SINK AND SCOREBOARD
  int closing_total = 0;
  int closing_errors = 0;
  reg [2:0] closing_flags = 3'd0;
  realtime closing_time [$];
  int interleave_count = 0;
  int last_tid = -1;
  bit stall_seen = 1'b0;
  reg [127:0] stall_data;
  reg [15:0] stall_tid;
  reg stall_last;

  always @(posedge clk) begin
    m_axis_tready <= !out_hold && ($urandom % 100 < out_ready_pct);
  end

  always @(posedge clk) begin
    if (stall_seen & rst_n) begin
      if (!m_axis_tvalid || m_axis_tdata !== stall_data || m_axis_tid !== stall_tid || m_axis_tlast !== stall_last)
        fail("m_axis beat changed while stalled");
    end
    stall_seen = m_axis_tvalid & !m_axis_tready & rst_n;
    stall_data = m_axis_tdata;
    stall_tid = m_axis_tid;
    stall_last = m_axis_tlast;
    if (m_axis_tvalid & m_axis_tready)
      check_beat();
  end

  task automatic check_beat();
    int index = m_axis_tid;
    int beat = record_beats_seen[index];
    int remaining = record_out_len[index] - 16 * beat;
    reg [15:0] keep;
    reg [127:0] mask;
    if (index >= record_total || record_state[index] != 1) begin
      fail($sformatf("beat for record %0d in state %0d", index, index < record_total ? record_state[index] : -1));
      return;
    end
    if (last_tid >= 0 && last_tid != index)
      interleave_count++;
    last_tid = index;
    if (remaining <= 16) begin
      keep = remaining <= 0 ? 16'd0 : 16'((17'd1 << remaining) - 1);
      if (!m_axis_tlast)
        fail($sformatf("record %0d beat %0d: TLAST missing", index, beat));
    end else begin
      keep = 16'hFFFF;
      if (m_axis_tlast)
        fail($sformatf("record %0d beat %0d: early TLAST", index, beat));
    end
    if (m_axis_tkeep !== keep)
      fail($sformatf("record %0d beat %0d: TKEEP %h, expected %h", index, beat, m_axis_tkeep, keep));
    for (int i = 0; i < 16; i++)
      mask[i * 8 +: 8] = {8{keep[i]}};
    if (remaining > 0 && ((m_axis_tdata ^ out_word[record_out_first[index] + beat]) & mask) != 128'd0)
      fail($sformatf("record %0d beat %0d: data %h, expected %h", index, beat, m_axis_tdata, out_word[record_out_first[index] + beat]));
    if (m_axis_tlast) begin
      if (m_axis_tuser != record_status[index][3:0])
        fail($sformatf("record %0d: status %0d, expected %0d", index, m_axis_tuser, record_status[index]));
      record_state[index] = 2;
      closing_total++;
      closing_time.push_back($realtime);
      if (m_axis_tuser != 0)
        closing_errors++;
      if (m_axis_tuser >= 1 && m_axis_tuser <= 3)
        closing_flags[m_axis_tuser - 1] = 1'b1;
    end else if (m_axis_tuser != 0) begin
      fail($sformatf("record %0d beat %0d: TUSER %0d on a middle beat", index, beat, m_axis_tuser));
    end
    record_beats_seen[index] = beat + 1;
  endtask

  // RESET GATES ON THE HANDSHAKES
  always @(negedge rst_n) begin
    #1;
    if (s_axis_tready | s_desc_ready | m_axis_tvalid)
      fail("handshake output high after rst_n fell");
  end

  always @(posedge clk) begin
    if (!rst_n && (s_axis_tready | s_desc_ready | m_axis_tvalid))
      fail("handshake output high at an edge with rst_n low");
  end

  always @(negedge presetn) begin
    #1;
    if (pready)
      fail("pready high after presetn fell");
  end

  // ENGINE GATE AND COMMAND CHECKS
  int gate_open_cycles [4];
  int idle_cycles [4];
  reg [3:0] gate_previous = 4'hF;
  reg [3:0] cmd_previous = 4'd0;
  int pause_start_check = 0;
  bit paused = 1'b0;
  int assigned_count = 0;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      automatic bit gate = dut.gate_enable[e];
      automatic bit command = dut.cmd_valid[e];
      if (rst_n && dut.dispatcher_reset_n) begin
        if (command && !cmd_previous[e] && gate_open_cycles[e] < 2)
          fail($sformatf("engine %0d: cmd_valid after %0d open cycles", e, gate_open_cycles[e]));
        if (!gate && gate_previous[e] && idle_cycles[e] < 2)
          fail($sformatf("engine %0d: gate closed after %0d idle cycles", e, idle_cycles[e]));
        if (!dut.core_ready && !gate)
          fail($sformatf("engine %0d: gate closed during the reset hold", e));
        if (command && dut.cmd_ready[e]) begin
          assigned_count++;
          if (paused)
            fail($sformatf("engine %0d took a command while paused", e));
          if (assign_queue.size() == 0)
            fail($sformatf("engine %0d took an unexpected command", e));
          else if (dut.engine_tag[e * 16 +: 16] != assign_queue[0][15:0])
            fail($sformatf("engine %0d: record %0d started, expected %0d", e, dut.engine_tag[e * 16 +: 16], assign_queue[0]));
          else
            void'(assign_queue.pop_front());
        end
      end
      gate_open_cycles[e] = gate ? gate_open_cycles[e] + 1 : 0;
      idle_cycles[e] = dut.sts_idle[e] === 1'b1 ? idle_cycles[e] + 1 : 0;
      gate_previous[e] = gate;
      cmd_previous[e] = command;
    end
  end

  // POOL AND PAGE MONITORS
  int pool_empty_cycles = 0;
  int tready_low_with_beat = 0;

  always @(posedge clk) begin
    if (rst_n && dut.buffer_reset_n && dut.u_input_buffer.free_map == 64'd0)
      pool_empty_cycles++;
    if (rst_n && s_axis_tvalid && !s_axis_tready && dut.u_input_buffer.free_map == 64'd0)
      tready_low_with_beat++;
  end

  // ERR_STATUS WRITE AND EVENT IN ONE CYCLE
  int w1c_collisions = 0;

  always @(posedge pclk) begin
    automatic reg [2:0] clear = dut.u_apb_regs.err_clear;
    automatic reg [2:0] set = dut.u_apb_regs.err_set;
    if (presetn && (clear & set) != 3'd0) begin
      w1c_collisions++;
      #1;
      if ((dut.u_apb_regs.err_status & set) != set)
        fail("ERR_STATUS bit cleared by a write in the cycle of its event");
    end
  end

  // APB ACCESS

  task automatic apb_access(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > 20)
        $fatal(1, "APB access hung");
    end
    read_data = prdata;
    error = pslverr;
    if (waits != 1)
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input [11:0] address, output [31:0] value);
    bit error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error)
      fail($sformatf("pslverr on read of %h", address));
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] value);
    bit error;
    reg [31:0] unused;
    apb_access(1'b1, address, value, unused, error);
    if (error)
      fail($sformatf("pslverr on write of %h", address));
  endtask

  task automatic apb_expect(input [11:0] address, input [31:0] mask, input [31:0] expected, input string what);
    reg [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, value & mask, address, expected));
  endtask

  // HELPERS
  task automatic wait_quiet(input int limit);
    int cycles = 0;
    forever begin
      automatic bit open = 1'b0;
      @(posedge clk);
      for (int i = 0; i < record_total; i++)
        if (record_state[i] == 1)
          open = 1'b1;
      if (!open && desc_queue.size() == 0 && beat_queue.size() == 0 && dut.u_dispatcher.slot_live == 8'd0)
        break;
      cycles++;
      if (cycles > limit) begin
        fail("traffic did not finish");
        for (int i = 0; i < record_total; i++)
          if (record_state[i] == 1)
            $display("  record %0d open, %0d beats seen", i, record_beats_seen[i]);
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic send_phase(input string name, input int first_offset, input int count);
    int phase = phase_index(name);
    for (int i = 0; i < count; i++)
      send(phase_first[phase] + first_offset + i);
  endtask

  // The page taken ahead for the next allocation is held as the spare, out of the free map.
  task automatic check_pages(input string where);
    logic [63:0] spare_bit;
    spare_bit = dut.u_input_buffer.spare_valid ? 64'd1 << dut.u_input_buffer.spare_page : 64'd0;
    if ((dut.u_input_buffer.free_map | spare_bit) !== {64{1'b1}} || (dut.u_input_buffer.free_map & spare_bit) !== 64'd0)
      fail($sformatf("%s: free map %h, spare page %0d (valid %b)", where, dut.u_input_buffer.free_map,
        dut.u_input_buffer.spare_page, dut.u_input_buffer.spare_valid));
    if (dut.u_dispatcher.slot_live !== 8'd0)
      fail($sformatf("%s: slots still live %b", where, dut.u_dispatcher.slot_live));
  endtask

  task automatic check_counts(input string where, input int low, input int high, input int error_low, input int error_high);
    reg [31:0] blocks;
    reg [31:0] errors_read;
    repeat (12) @(posedge pclk);
    apb_read(12'h014, blocks);
    apb_read(12'h018, errors_read);
    if (blocks < low || blocks > high)
      fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d to %0d", where, blocks, low, high));
    if (errors_read < error_low || errors_read > error_high)
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d to %0d", where, errors_read, error_low, error_high));
    $display("%s: BLOCK_COUNT %0d ERROR_COUNT %0d", where, blocks, errors_read);
  endtask

  function automatic int closings_after(input realtime moment);
    int count = 0;
    foreach (closing_time[i])
      if (closing_time[i] > moment)
        count++;
    return count;
  endfunction

  // SEQUENCE
  string cases;
  reg [31:0] value;
  bit error_flag;
  realtime reset_moment;
  realtime release_moment;
  int base_total;
  int base_errors;
  int cycles;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "cases.txt";
    load_cases(cases);

    // Power-up: both resets low, then released between edges.
    #20000;
    presetn = 1'b1;
    #3300;
    rst_n = 1'b1;
    cycles = 0;
    while (!s_desc_ready) begin
      @(posedge clk);
      cycles++;
    end
    $display("s_desc_ready rose %0d clk edges after rst_n", cycles);
    if (cycles < 16)
      fail("ports opened before 16 cycles");

    // APB MAP
    apb_expect(12'h000, 32'hFFFFFFFF, 32'h4C5A4401, "ID");
    apb_expect(12'h004, 32'hFFFFFFFF, 32'd0, "CTRL");
    apb_expect(12'h008, 32'hFFFFFFFF, 32'd0, "STATUS");
    apb_expect(12'h00C, 32'hFFFFFFFF, 32'd0, "ERR_STATUS");
    apb_expect(12'h010, 32'hFFFFFFFF, 32'd0, "IRQ_MASK");
    apb_expect(12'h014, 32'hFFFFFFFF, 32'd0, "BLOCK_COUNT");
    apb_expect(12'h018, 32'hFFFFFFFF, 32'd0, "ERROR_COUNT");
    apb_expect(12'h003, 32'hFFFFFFFF, 32'h4C5A4401, "ID with address bits 1:0 set");
    apb_access(1'b0, 12'h01C, 32'd0, value, error_flag);
    if (!error_flag || value != 32'd0)
      fail("read of 0x01C: pslverr or data wrong");
    apb_access(1'b1, 12'h800, 32'hFFFFFFFF, value, error_flag);
    if (!error_flag)
      fail("write to 0x800 without pslverr");
    apb_access(1'b0, 12'hFFC, 32'd0, value, error_flag);
    if (!error_flag || value != 32'd0)
      fail("read of 0xFFC: pslverr or data wrong");
    apb_write(12'h000, 32'h12345678);
    apb_write(12'h008, 32'hFFFFFFFF);
    apb_write(12'h014, 32'hFFFFFFFF);
    apb_write(12'h018, 32'hFFFFFFFF);
    apb_expect(12'h000, 32'hFFFFFFFF, 32'h4C5A4401, "ID after write");
    apb_expect(12'h008, 32'hFFFFFFFF, 32'd0, "STATUS after write");
    apb_expect(12'h014, 32'hFFFFFFFF, 32'd0, "BLOCK_COUNT after write");
    apb_write(12'h004, 32'hFFFFFFFE);
    apb_expect(12'h004, 32'hFFFFFFFF, 32'd0, "CTRL reserved bits");
    apb_write(12'h010, 32'hFFFFFFFF);
    apb_expect(12'h010, 32'hFFFFFFFF, 32'h7, "IRQ_MASK reserved bits");
    apb_write(12'h010, 32'd0);
    apb_write(12'h00C, 32'hFFFFFFFF);
    apb_expect(12'h00C, 32'hFFFFFFFF, 32'd0, "ERR_STATUS reserved bits");

    // MIXED RECORDS WITH REJECTED DESCRIPTORS
    send_phase("mixed", 0, phase_count[phase_index("mixed")]);
    wait_quiet(400000);

    // Slow input lets the engines catch up with the writer at page ends.
    beat_gap_pct = 75;
    send_phase("edges", 0, phase_count[phase_index("edges")]);
    wait_quiet(400000);
    beat_gap_pct = 10;
    check_pages("after mixed");
    check_counts("after mixed", closing_total, closing_total, closing_errors, closing_errors);
    apb_expect(12'h00C, 32'hFFFFFFFF, {29'd0, closing_flags}, "ERR_STATUS after mixed");
    if (irq)
      fail("irq high with IRQ_MASK zero");

    // W1C AND IRQ
    apb_write(12'h010, 32'h1);
    @(posedge pclk);
    @(posedge pclk);
    if (irq !== closing_flags[0])
      fail("irq does not follow ERR_STATUS[0] and IRQ_MASK[0]");
    apb_write(12'h00C, 32'h1);
    apb_expect(12'h00C, 32'h1, 32'd0, "ERR_STATUS[0] after W1C");
    @(posedge pclk);
    @(posedge pclk);
    if (irq)
      fail("irq high after W1C");
    apb_write(12'h010, 32'h6);
    @(posedge pclk);
    @(posedge pclk);
    if (irq !== (closing_flags[1] | closing_flags[2]))
      fail("irq does not follow ERR_STATUS[2:1]");
    apb_write(12'h00C, 32'h6);
    @(posedge pclk);
    @(posedge pclk);
    if (irq)
      fail("irq high after clearing every bit");
    apb_expect(12'h00C, 32'hFFFFFFFF, 32'd0, "ERR_STATUS after W1C");
    closing_flags = 3'd0;

    // POOL FULL WHILE FOUR ENGINES RUN
    out_hold = 1'b1;
    send_phase("pool", 0, phase_count[phase_index("pool")]);
    repeat (6000) @(posedge clk);
    apb_expect(12'h008, 32'hF, 32'hF, "STATUS.BUSY with four engines held");
    out_hold = 1'b0;
    wait_quiet(400000);
    check_pages("after pool");
    if (pool_empty_cycles == 0)
      fail("page pool never ran empty");
    $display("pool empty for %0d cycles, s_axis_tready low with a beat waiting for %0d", pool_empty_cycles, tready_low_with_beat);

    // 64 SMALL RECORDS
    desc_gap_pct = 0;
    beat_gap_pct = 0;
    out_ready_pct = 100;
    send_phase("small", 0, 64);
    wait_quiet(100000);
    check_pages("after 64 small records");
    check_counts("after small", closing_total, closing_total, closing_errors, closing_errors);
    desc_gap_pct = 10;
    beat_gap_pct = 10;
    out_ready_pct = 70;

    // CORE RESET IN MID-TRAFFIC
    out_ready_pct = 40;
    send_phase("core_reset", 0, 24);
    repeat (1500) @(posedge clk);
    @(posedge clk);
    #300;
    reset_moment = $realtime;
    rst_n = 1'b0;
    for (int i = 0; i < record_total; i++)
      if (record_state[i] == 1)
        record_state[i] = 3;
    desc_queue.delete();
    beat_queue.delete();
    assign_queue.delete();
    beat_active = 1'b0;
    s_desc_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    cycles = 0;
    for (int i = 0; i < record_total; i++)
      if (record_state[i] == 3)
        cycles++;
    $display("core reset with %0d closing beats seen and %0d records dropped", closing_total, cycles);
    if (cycles == 0)
      fail("core reset hit no record in flight");
    repeat (4) @(posedge pclk);
    apb_expect(12'h008, 32'h1FF, 32'h100, "STATUS during core reset");
    @(posedge clk);
    #700;
    rst_n = 1'b1;
    release_moment = $realtime;
    // The first descriptor and beat are presented from the first cycle after the release.
    send_phase("core_reset", 24, 24);
    cycles = 0;
    while (!(s_desc_valid & s_desc_ready)) begin
      @(posedge clk);
      cycles++;
    end
    $display("first descriptor after core reset taken %0d edges after release", cycles);
    out_ready_pct = 70;
    wait_quiet(400000);
    check_pages("after core reset");
    check_counts("after core reset", closing_total - closings_after(reset_moment - 100000.0) + closings_after(release_moment), closing_total, 0, closing_errors);

    // APB RESET IN MID-TRAFFIC, WITH PAUSE SET BEFORE IT
    base_total = closing_total;
    apb_write(12'h004, 32'h1);
    paused = 1'b1;
    send_phase("apb_reset", 0, 32);
    repeat (400) @(posedge clk);
    @(posedge pclk);
    #2700;
    reset_moment = $realtime;
    presetn = 1'b0;
    #1;
    paused = 1'b0;
    fork
      begin
        repeat (5) @(posedge pclk);
        #4100;
        presetn = 1'b1;
        release_moment = $realtime;
      end
      begin
        // Access in the first cycle after the reset ends: pready low for two cycles, then data.
        wait (presetn);
        apb_expect(12'h004, 32'hFFFFFFFF, 32'd0, "CTRL right after APB reset");
      end
    join
    fork
      wait_quiet(400000);
      repeat (400)
        apb_write(12'h00C, 32'h1);
    join
    check_pages("after APB reset");
    check_counts("after APB reset", closings_after(release_moment + 60000.0), closings_after(reset_moment), 0, closing_total);
    $display("ERR_STATUS write and event in one cycle: %0d times", w1c_collisions);

    // PAUSE
    apb_write(12'h004, 32'h1);
    repeat (4) @(posedge clk);
    paused = 1'b1;
    base_total = assigned_count;
    send_phase("pause", 0, 12);
    repeat (3000) @(posedge clk);
    if (s_desc_ready)
      fail("s_desc_ready high with four entries waiting under PAUSE");
    apb_expect(12'h008, 32'hF, 32'h0, "STATUS.BUSY under PAUSE");
    paused = 1'b0;
    apb_write(12'h004, 32'h0);
    wait_quiet(400000);
    check_pages("after pause");

    if (interleave_count == 0)
      fail("no interleaving seen on m_axis");
    $display("interleaved beats: %0d, commands: %0d, closing beats: %0d", interleave_count, assigned_count, closing_total);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
