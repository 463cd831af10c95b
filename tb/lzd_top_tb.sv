`timescale 1ns/1ps

// Self-checking testbench of lzd_top, driven by the generated case sets.
module lzd_top_tb;

// SIZES AND LIMITS
localparam int MAX_RECORDS   = 1024;
localparam int MAX_IN_BEATS  = 65536;
localparam int MAX_OUT_BEATS = 65536;
localparam int MAX_CLOSINGS  = 4096;
localparam int MAX_FAILURES  = 30;
localparam int MAX_WATCHED   = 256;     // STATUS reads kept across one core reset
localparam int STALL_CYCLES  = 20000;   // clk cycles with no transfer on any port
localparam real STATUS_LAG_NS = 90.0;   // 8 pclk cycles of crossing delay plus one of sampling
localparam real PCLK_NS       = 10.0;
localparam longint ERRORS_LATENCY = 206594;   // timed pass of the errors set, in clk cycles (206589 before the registered read choice)

// REGISTER MAP
localparam logic [11:0] ID_ADDR          = 12'h000;
localparam logic [11:0] CTRL_ADDR        = 12'h004;
localparam logic [11:0] STATUS_ADDR      = 12'h008;
localparam logic [11:0] ERR_STATUS_ADDR  = 12'h00C;
localparam logic [11:0] IRQ_MASK_ADDR    = 12'h010;
localparam logic [11:0] BLOCK_COUNT_ADDR = 12'h014;
localparam logic [11:0] ERROR_COUNT_ADDR = 12'h018;
localparam logic [31:0] ID_VALUE         = 32'h4C5A4401;

// RECORD STATES
localparam int WAITING = 0;   // descriptor not yet taken
localparam int SENT    = 1;
localparam int CLOSED  = 2;
localparam int DROPPED = 3;   // lost in a core reset

// OUTPUT READY PATTERNS
localparam int READY_ALWAYS  = 0;
localparam int READY_MOSTLY  = 1;
localparam int READY_RANDOM  = 2;
localparam int READY_STRETCH = 3;
localparam int READY_BURSTS  = 4;   // stalls, then a few cycles of ready toggling
localparam int READY_HELD    = 5;   // held low

// CLOCKS AND RESETS
real  period_ns = 1.111;
real  clk_low_ns = 0.556;
real  clk_high_ns = 0.555;
logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b1;
logic presetn = 1'b1;

// DESIGN PORTS
logic [63:0]  s_desc_data = '0;
logic         s_desc_valid = 1'b0;
wire          s_desc_ready;
logic [127:0] s_axis_tdata = '0;
logic [15:0]  s_axis_tkeep = '0;
logic [15:0]  s_axis_tid = '0;
logic         s_axis_tlast = 1'b0;
logic         s_axis_tvalid = 1'b0;
wire          s_axis_tready;
wire  [127:0] m_axis_tdata;
wire  [15:0]  m_axis_tkeep;
wire  [15:0]  m_axis_tid;
wire  [3:0]   m_axis_tuser;
wire          m_axis_tlast;
wire          m_axis_tvalid;
logic         m_axis_tready = 1'b0;
logic [11:0]  paddr = '0;
logic         psel = 1'b0;
logic         penable = 1'b0;
logic         pwrite = 1'b0;
logic [31:0]  pwdata = '0;
wire  [31:0]  prdata;
wire          pready;
wire          pslverr;
wire          irq;
logic         test_mode = 1'b0;
logic         scan_en = 1'b0;
logic [19:0]  scan_in = '0;
wire  [19:0]  scan_out;

lzd_top dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .pclk          (pclk),
  .presetn       (presetn),
  .s_desc_data   (s_desc_data),
  .s_desc_valid  (s_desc_valid),
  .s_desc_ready  (s_desc_ready),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tkeep  (s_axis_tkeep),
  .s_axis_tid    (s_axis_tid),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tkeep  (m_axis_tkeep),
  .m_axis_tid    (m_axis_tid),
  .m_axis_tuser  (m_axis_tuser),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .paddr         (paddr),
  .psel          (psel),
  .penable       (penable),
  .pwrite        (pwrite),
  .pwdata        (pwdata),
  .prdata        (prdata),
  .pready        (pready),
  .pslverr       (pslverr),
  .irq           (irq),
  .test_mode     (test_mode),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// CASE SET
string        test_name = "workload";
string        case_dir = "tests/cases";
logic [63:0]  desc_mem  [MAX_RECORDS];
logic [147:0] in_mem    [MAX_IN_BEATS];    // {3'b0, tlast, tkeep, tdata}
logic [167:0] out_mem   [MAX_OUT_BEATS];   // {tid, 3'b0, tlast, tuser, tkeep, tdata}
logic [127:0] facts_mem [MAX_RECORDS];
logic [31:0]  band_mem  [MAX_RECORDS];
logic [31:0]  count_mem [4];
logic [63:0]  span_mem  [MAX_RECORDS];   // {distance, length, first beat, last beat} of a record's match

int record_count = 0;
int in_count = 0;
int out_count = 0;
int record_tag       [MAX_RECORDS];
int record_in_first  [MAX_RECORDS];
int record_in_beats  [MAX_RECORDS];
int record_out_first [MAX_RECORDS];
int record_out_beats [MAX_RECORDS];
int record_bytes     [MAX_RECORDS];
int record_status    [MAX_RECORDS];
int record_literals  [MAX_RECORDS];
int record_copies    [MAX_RECORDS];
int record_of_tag    [65536];
int feed_order       [MAX_RECORDS];       // records in the order they are offered
int pad_beats = 0;                        // trailing beats added after each stream
longint beat_cycle [MAX_OUT_BEATS];       // cycle in which each expected beat was taken

// RECORD PROGRESS
int      record_state       [MAX_RECORDS];
int      record_seen        [MAX_RECORDS];   // output beats checked so far
bit      record_broken      [MAX_RECORDS];
longint  record_first_cycle [MAX_RECORDS];
longint  record_last_cycle  [MAX_RECORDS];
real     record_first_time  [MAX_RECORDS];
real     record_close_time  [MAX_RECORDS];
longint  record_desc_cycle  [MAX_RECORDS];   // descriptor handshake
int      closed_count = 0;

// CLOSING BEAT LOG
real close_log_time   [MAX_CLOSINGS];
int  close_log_status [MAX_CLOSINGS];
int  close_log_count = 0;

// RESET HISTORY
real core_fall_time [16];
int  core_fall_count = 0;
real apb_fall_time = -1.0e9;
real apb_rise_time = -1.0e9;
real clear_time [3] = '{-1.0e9, -1.0e9, -1.0e9};

// BENCH STATE
int      failures = 0;
longint  cycle = 0;
longint  pcycle = 0;
longint  last_progress = 0;
longint  core_release_cycle = -1000;
longint  apb_release_pcycle = -1000;
bit      core_judged = 1'b0;
bit      apb_judged = 1'b0;
bit      watch_enabled = 1'b0;
bit      feed_stop = 1'b0;
int      ready_mode = READY_ALWAYS;
int      gap_percent = 0;
int      desc_index = 0;
int      descriptors_taken = 0;
int      input_records_done = 0;
longint  output_beats_seen = 0;
longint  input_stall_cycles = 0;
logic [2:0] mask_shadow = 3'b000;
bit      ctrl_shadow = 1'b0;
longint  mask_settle_pcycle = 0;

// SAMPLED AT THE CLOCK EDGES
bit           desc_fire = 1'b0;
bit           beat_fire = 1'b0;
bit           out_fire = 1'b0;
bit           out_waiting = 1'b0;
logic [167:0] out_waiting_beat = '0;
bit           idle_judged = 1'b0;
logic [167:0] idle_fields = '0;
bit           pready_seen = 1'b0;
bit           pslverr_seen = 1'b0;
logic [31:0]  prdata_seen = '0;
bit           irq_seen = 1'b0;

// APB TRANSFER RESULT
real apb_start_ns = 0.0;
real apb_end_ns = 0.0;
bit  apb_check_wait = 1'b1;

// STATUS READS ACROSS A CORE RESET
bit          status_watch = 1'b0;
int          watched_count = 0;
logic [31:0] watched_value [MAX_WATCHED];
real         watched_start [MAX_WATCHED];
real         watched_end   [MAX_WATCHED];

// One low phase of pclk is stretched by this much, then it returns to zero.
real pclk_slip_ns = 0.0;

// REPORTING
function automatic void fail(input string message);
  $display("%12.3f ns  FAIL  %s", $realtime, message);
  failures++;
  if (failures >= MAX_FAILURES) begin
    $display("too many failures, run stopped");
    $display("BENCH FAIL");
    $finish;
  end
endfunction

function automatic void note(input string message);
  $display("%12.3f ns  %s", $realtime, message);
endfunction

task automatic finish_run();
  if (failures == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endtask

// CLOCK GENERATION
// Every output is sampled just before the rising edge, in the clock process
// itself, so the bench never races the design's own updates on that edge.
initial begin : core_clock
  longint period_ps;
  void'($value$plusargs("period_ns=%f", period_ns));
  period_ps = longint'(period_ns * 1000.0 + 0.5);
  clk_low_ns = real'(period_ps / 2) / 1000.0;
  clk_high_ns = real'(period_ps - period_ps / 2) / 1000.0;
  forever begin
    #(clk_low_ns);
    sample_core();
    clk = 1'b1;
    #(clk_high_ns);
    clk = 1'b0;
  end
end

// The odd offset keeps pclk edges off the clk grid.
initial begin : apb_clock
  #(2.345);
  forever begin
    #(PCLK_NS / 2.0 + pclk_slip_ns);
    pclk_slip_ns = 0.0;
    sample_apb();
    pclk = 1'b1;
    #(PCLK_NS / 2.0);
    pclk = 1'b0;
  end
end

// CORE SIDE MONITOR
function automatic void sample_core();
  cycle++;
  desc_fire = rst_n && s_desc_valid && s_desc_ready;
  beat_fire = rst_n && s_axis_tvalid && s_axis_tready;
  out_fire  = rst_n && m_axis_tvalid && m_axis_tready;
  if (!core_judged)
    return;

  if (!rst_n && (s_desc_ready || s_axis_tready || m_axis_tvalid))
    fail($sformatf("handshake output high during core reset (s_desc_ready %b s_axis_tready %b m_axis_tvalid %b)",
                   s_desc_ready, s_axis_tready, m_axis_tvalid));
  if (rst_n && cycle - core_release_cycle <= 16 && (s_desc_ready || s_axis_tready || m_axis_tvalid))
    fail($sformatf("handshake output high %0d cycles after the core reset was released",
                   cycle - core_release_cycle));

  if (out_waiting && rst_n) begin
    if (!m_axis_tvalid)
      fail("m_axis_tvalid dropped before the beat was taken");
    else if ({m_axis_tid, 3'b000, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} != out_waiting_beat)
      fail($sformatf("m_axis beat changed while stalled (tid %04h to %04h)", out_waiting_beat[167:152], m_axis_tid));
  end
  out_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
  out_waiting_beat = {m_axis_tid, 3'b000, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};

  // The merger's slice loads only with a beat, so between beats the fields
  // keep the last beat (or their reset value) and the output bus stays still.
  if (idle_judged && rst_n && !m_axis_tvalid && out_waiting_beat != idle_fields)
    fail($sformatf("m_axis fields changed while m_axis_tvalid was low (tid %04h to %04h, keep %04h to %04h)",
                   idle_fields[167:152], m_axis_tid, idle_fields[143:128], m_axis_tkeep));
  idle_judged = rst_n;
  idle_fields = out_waiting_beat;

  if (desc_fire) begin
    descriptors_taken++;
    if (desc_index < record_count && record_state[desc_index] == WAITING) begin
      record_state[desc_index] = SENT;
      record_desc_cycle[desc_index] = cycle;
    end
  end
  if (beat_fire) begin
    if (input_records_done >= descriptors_taken)
      fail("s_axis beat taken with no descriptor waiting for beats");
    if (s_axis_tlast)
      input_records_done++;
  end
  if (rst_n && s_axis_tvalid && !s_axis_tready && descriptors_taken > input_records_done
      && cycle - core_release_cycle > 16)
    input_stall_cycles++;
  if (out_fire)
    check_output_beat();
  if (desc_fire || beat_fire || out_fire)
    last_progress = cycle;
endfunction

function automatic void check_output_beat();
  int           tag;
  int           record;
  int           index;
  logic [167:0] expected;
  logic [127:0] byte_mask;
  bit           match;

  output_beats_seen++;
  tag = int'(m_axis_tid);
  record = record_of_tag[tag];
  if (record < 0 || record >= record_count) begin
    fail($sformatf("beat for unknown tag %04h", tag));
    return;
  end
  if (record_state[record] == WAITING) begin
    fail($sformatf("record %0d tag %04h: beat before its descriptor was taken", record, tag));
    return;
  end
  if (record_state[record] == DROPPED) begin
    fail($sformatf("record %0d tag %04h: beat of a record dropped by the core reset", record, tag));
    return;
  end
  if (record_state[record] == CLOSED || record_seen[record] >= record_out_beats[record]) begin
    fail($sformatf("record %0d tag %04h: extra beat after the closing beat", record, tag));
    return;
  end

  index = record_out_first[record] + record_seen[record];
  expected = out_mem[index];
  for (int b = 0; b < 16; b++)
    byte_mask[8*b +: 8] = {8{expected[128 + b]}};
  match = m_axis_tkeep == expected[143:128] && m_axis_tuser == expected[147:144]
       && m_axis_tlast == expected[148] && ((m_axis_tdata ^ expected[127:0]) & byte_mask) == '0;
  if (!match && !record_broken[record]) begin
    fail($sformatf("record %0d tag %04h beat %0d of %0d: seen keep %04h last %b user %0d data %032h",
                   record, tag, record_seen[record], record_out_beats[record],
                   m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tdata));
    $display("%12.3f ns  FAIL  record %0d tag %04h beat %0d: expected keep %04h last %b user %0d data %032h",
             $realtime, record, tag, record_seen[record], expected[143:128], expected[148], expected[147:144],
             expected[127:0] & byte_mask);
    record_broken[record] = 1'b1;
  end

  beat_cycle[index] = cycle;
  if (record_seen[record] == 0) begin
    record_first_cycle[record] = cycle;
    record_first_time[record] = $realtime;
  end
  record_seen[record]++;
  if (m_axis_tlast) begin
    if (record_seen[record] != record_out_beats[record] && !record_broken[record])
      fail($sformatf("record %0d tag %04h: closing beat after %0d beats, expected %0d",
                     record, tag, record_seen[record], record_out_beats[record]));
    record_state[record] = CLOSED;
    record_last_cycle[record] = cycle;
    record_close_time[record] = $realtime;
    closed_count++;
    if (close_log_count < MAX_CLOSINGS) begin
      close_log_time[close_log_count] = $realtime;
      close_log_status[close_log_count] = int'(m_axis_tuser);
      close_log_count++;
    end
  end
endfunction

// APB SIDE MONITOR
function automatic void sample_apb();
  pcycle++;
  pready_seen = pready;
  pslverr_seen = pslverr;
  prdata_seen = prdata;
  irq_seen = irq;
  if (!apb_judged)
    return;

  if (!presetn && (pready || pslverr || prdata != '0 || irq))
    fail($sformatf("APB outputs not low during the APB reset (pready %b pslverr %b prdata %08h irq %b)",
                   pready, pslverr, prdata, irq));
  if (presetn && pcycle - apb_release_pcycle <= 2 && pready)
    fail($sformatf("pready high %0d pclk cycles after the APB reset was released", pcycle - apb_release_pcycle));
  if (presetn && mask_shadow == 3'b000 && pcycle > mask_settle_pcycle && irq)
    fail("irq high while IRQ_MASK is zero");
endfunction

// WATCHDOG
always @(posedge clk) begin
  if (watch_enabled && cycle - last_progress > STALL_CYCLES) begin
    fail($sformatf("no transfer on any port for %0d cycles, run hung", STALL_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end
end

initial begin : time_limit
  real limit_us;
  limit_us = 1000.0;
  void'($value$plusargs("limit_us=%f", limit_us));
  #(limit_us * 1000.0);
  fail($sformatf("run exceeded %0.0f us of simulated time", limit_us));
  $display("BENCH FAIL");
  $finish;
end

// OUTPUT READY
initial begin : ready_driver
  int stretch;
  bit bursting;
  stretch = 0;
  bursting = 1'b0;
  forever begin
    @(negedge clk);
    case (ready_mode)
      READY_ALWAYS:  m_axis_tready = 1'b1;
      READY_MOSTLY:  m_axis_tready = $urandom_range(0, 31) != 0;
      READY_HELD:    m_axis_tready = 1'b0;
      READY_RANDOM:  m_axis_tready = $urandom_range(0, 99) < 55;
      READY_BURSTS: begin
        if (stretch == 0) begin
          bursting = !bursting;
          stretch = bursting ? int'($urandom_range(2, 6)) : int'($urandom_range(60, 120));
        end
        m_axis_tready = bursting && !m_axis_tready;
        stretch--;
      end
      default: begin
        if (stretch == 0) begin
          m_axis_tready = !m_axis_tready;
          stretch = m_axis_tready ? int'($urandom_range(100, 300)) : int'($urandom_range(1500, 3000));
        end
        stretch--;
      end
    endcase
  end
end

// CASE SET LOADING
function automatic bit file_exists(input string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

task automatic load_set(input string name, input bit with_bands);
  string base;
  int    record;
  int    total;
  int    bytes;

  base = {case_dir, "/", name};
  foreach (count_mem[i])
    count_mem[i] = '0;
  if (!file_exists({base, ".count.hex"}) || !file_exists({base, ".desc.hex"}) || !file_exists({base, ".in.hex"})
      || !file_exists({base, ".out.hex"}) || !file_exists({base, ".facts.hex"})
      || (with_bands && !file_exists({base, ".bands.hex"}))) begin
    fail($sformatf("case set %s is incomplete in %s", name, case_dir));
    finish_run();
  end
  $readmemh({base, ".count.hex"}, count_mem);
  record_count = int'(count_mem[0]);
  in_count = int'(count_mem[1]);
  out_count = int'(count_mem[2]);
  if (record_count < 1 || record_count > MAX_RECORDS || in_count < record_count || in_count > MAX_IN_BEATS
      || out_count < record_count || out_count > MAX_OUT_BEATS) begin
    fail($sformatf("case set %s: counts %0d %0d %0d out of the bench's range", name, record_count, in_count, out_count));
    finish_run();
  end
  $readmemh({base, ".desc.hex"}, desc_mem, 0, record_count - 1);
  $readmemh({base, ".in.hex"}, in_mem, 0, in_count - 1);
  $readmemh({base, ".out.hex"}, out_mem, 0, out_count - 1);
  $readmemh({base, ".facts.hex"}, facts_mem, 0, record_count - 1);
  if (with_bands)
    $readmemh({base, ".bands.hex"}, band_mem, 0, record_count - 1);

  foreach (record_of_tag[i])
    record_of_tag[i] = -1;
  for (int r = 0; r < record_count; r++) begin
    record_tag[r] = int'(desc_mem[r][15:0]);
    if (record_of_tag[record_tag[r]] >= 0)
      fail($sformatf("case set %s: tag %04h used twice", name, record_tag[r]));
    record_of_tag[record_tag[r]] = r;
    record_status[r] = int'(facts_mem[r][99:96]);
    record_bytes[r] = int'(facts_mem[r][95:80]);
    record_literals[r] = int'(facts_mem[r][79:64]);
    record_copies[r] = int'(facts_mem[r][63:48]);
    if (int'(facts_mem[r][127:112]) != record_tag[r])
      fail($sformatf("case set %s: facts line %0d has tag %04h, descriptor has %04h",
                     name, r, facts_mem[r][127:112], record_tag[r]));
    feed_order[r] = r;
    record_state[r] = WAITING;
    record_seen[r] = 0;
    record_broken[r] = 1'b0;
    record_first_cycle[r] = 0;
    record_last_cycle[r] = 0;
    record_first_time[r] = 0.0;
    record_close_time[r] = 0.0;
    record_in_beats[r] = 0;
    record_out_beats[r] = 0;
  end

  record = 0;
  for (int i = 0; i < in_count; i++) begin
    if (record >= record_count) begin
      fail($sformatf("case set %s: input beats past the last record", name));
      break;
    end
    if (record_in_beats[record] == 0)
      record_in_first[record] = i;
    record_in_beats[record]++;
    if (in_mem[i][144])
      record++;
  end
  if (record != record_count)
    fail($sformatf("case set %s: %0d input records for %0d descriptors", name, record, record_count));

  record = 0;
  bytes = 0;
  total = 0;
  for (int i = 0; i < out_count; i++) begin
    if (record >= record_count) begin
      fail($sformatf("case set %s: output beats past the last record", name));
      break;
    end
    if (record_out_beats[record] == 0)
      record_out_first[record] = i;
    record_out_beats[record]++;
    if (int'(out_mem[i][167:152]) != record_tag[record])
      fail($sformatf("case set %s: output beat %0d has tid %04h, record %0d has tag %04h",
                     name, i, out_mem[i][167:152], record, record_tag[record]));
    bytes += $countones(out_mem[i][143:128]);
    if (out_mem[i][148]) begin
      if (bytes != record_bytes[record] || int'(out_mem[i][147:144]) != record_status[record])
        fail($sformatf("case set %s: record %0d closes with %0d bytes status %0d, facts say %0d bytes status %0d",
                       name, record, bytes, out_mem[i][147:144], record_bytes[record], record_status[record]));
      total += bytes;
      bytes = 0;
      record++;
    end
  end
  if (record != record_count || total != int'(count_mem[3]))
    fail($sformatf("case set %s: %0d output records with %0d bytes, counts say %0d with %0d",
                   name, record, total, record_count, count_mem[3]));
  if (failures != 0)
    finish_run();
  note($sformatf("case set %s: %0d records, %0d input beats, %0d output beats, %0d bytes",
                 name, record_count, in_count, out_count, total));
endtask

task automatic load_spans(input string name);
  string path;
  path = {case_dir, "/", name, ".spans.hex"};
  if (!file_exists(path)) begin
    fail($sformatf("case set %s has no spans in %s", name, case_dir));
    finish_run();
  end
  $readmemh(path, span_mem, 0, record_count - 1);
endtask

// DESCRIPTOR AND BEAT FEEDERS
task automatic feed_descriptors(input int first, input int last);
  int position;
  position = first;
  while (position <= last && !feed_stop) begin
    @(negedge clk);
    desc_index = feed_order[position];
    s_desc_data = desc_mem[desc_index];
    s_desc_valid = 1'b1;
    @(posedge clk);
    if (desc_fire)
      position++;
  end
  @(negedge clk);
  s_desc_valid = 1'b0;
endtask

// Padding turns the stream's last beat into a full one and adds filler beats
// up to TLAST. A record that ends normally or on an end marker drops them
// unread, so its expected output does not change.
function automatic bit padded(input int record);
  return pad_beats > 0 && record_status[record] != 2;
endfunction

function automatic int beats_offered(input int record);
  return record_in_beats[record] + (padded(record) ? pad_beats : 0);
endfunction

task automatic present_beat(input int record, input int beat);
  logic [147:0] word;
  if (beat < record_in_beats[record]) begin
    word = in_mem[record_in_first[record] + beat];
    if (padded(record))
      word[144:128] = {1'b0, 16'hFFFF};
  end else begin
    word[127:0] = {8{16'hA55A}} ^ 128'(beat);
    word[144:128] = {beat == beats_offered(record) - 1, 16'hFFFF};
  end
  s_axis_tdata = word[127:0];
  s_axis_tkeep = word[143:128];
  s_axis_tlast = word[144];
  s_axis_tid = 16'(record_tag[record]);
  s_axis_tvalid = 1'b1;
endtask

task automatic feed_beats(input int first, input int last);
  int position;
  int record;
  int beat;
  bit taken;
  position = first;
  beat = 0;
  taken = 1'b0;
  while (position <= last && !feed_stop) begin
    @(negedge clk);
    if (taken)
      s_axis_tvalid = 1'b0;
    record = feed_order[position];
    if (!s_axis_tvalid && (gap_percent == 0 || $urandom_range(0, 99) >= gap_percent))
      present_beat(record, beat);
    @(posedge clk);
    taken = beat_fire;
    if (taken) begin
      beat++;
      if (beat == beats_offered(record)) begin
        beat = 0;
        position++;
      end
    end
  end
  @(negedge clk);
  s_axis_tvalid = 1'b0;
endtask

task automatic feed_records(input int first, input int last);
  fork
    feed_descriptors(first, last);
    feed_beats(first, last);
  join
endtask

function automatic bit all_closed(input int first, input int last);
  for (int r = first; r <= last; r++)
    if (record_state[r] != CLOSED)
      return 1'b0;
  return 1'b1;
endfunction

task automatic wait_closed(input int first, input int last);
  do
    @(posedge clk);
  while (!all_closed(first, last));
endtask

task automatic wait_clk(input int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_pclk(input int cycles);
  repeat (cycles) @(posedge pclk);
endtask

// Resets fall and rise this far after a clock edge, well clear of both edges.
task automatic after_clk_edge();
  @(posedge clk);
  #(clk_high_ns * 0.4);
endtask

task automatic after_pclk_edge();
  @(posedge pclk);
  #(PCLK_NS * 0.27);
endtask

// APB MASTER
task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
  int cycles;
  @(negedge pclk);
  paddr = address;
  pwrite = write;
  pwdata = write ? data : 32'h0;
  psel = 1'b1;
  penable = 1'b0;
  @(posedge pclk);
  apb_start_ns = $realtime;
  @(negedge pclk);
  penable = 1'b1;
  cycles = 0;
  do begin
    @(posedge pclk);
    cycles++;
  end while (!pready_seen && cycles < 16);
  apb_end_ns = $realtime;
  read_data = prdata_seen;
  error = pslverr_seen;
  if (!pready_seen)
    fail($sformatf("APB %s of %03h did not complete", write ? "write" : "read", address));
  else if (apb_check_wait && cycles != 2)
    fail($sformatf("APB %s of %03h took %0d access cycles, expected 2", write ? "write" : "read", address, cycles));
  @(negedge pclk);
  psel = 1'b0;
  penable = 1'b0;
  pwrite = 1'b0;
endtask

// psel stays high from one read to the next, so a new setup phase follows
// each completed transfer and STATUS is sampled every third pclk cycle.
task automatic watch_status_reads();
  int cycles;
  watched_count = 0;
  @(negedge pclk);
  paddr = STATUS_ADDR;
  pwrite = 1'b0;
  pwdata = 32'h0;
  psel = 1'b1;
  penable = 1'b0;
  while (status_watch && watched_count < MAX_WATCHED) begin
    @(posedge pclk);
    watched_start[watched_count] = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!pready_seen && cycles < 16);
    watched_end[watched_count] = $realtime;
    watched_value[watched_count] = prdata_seen;
    if (!pready_seen || pslverr_seen || cycles != 2)
      fail($sformatf("STATUS read %0d: pready %b pslverr %b after %0d access cycles, expected 1 and 0 after 2",
                     watched_count, pready_seen, pslverr_seen, cycles));
    watched_count++;
    @(negedge pclk);
    penable = 1'b0;
  end
  psel = 1'b0;
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] value);
  bit error;
  apb_access(1'b0, address, 32'h0, value, error);
  if (error)
    fail($sformatf("pslverr on a read of mapped offset %03h", address));
endtask

task automatic write_register(input logic [11:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit          error;
  if (address == IRQ_MASK_ADDR)
    mask_settle_pcycle = 64'h7FFF_FFFF_FFFF_FFFF;
  apb_access(1'b1, address, value, unused, error);
  if (error)
    fail($sformatf("pslverr on a write of mapped offset %03h", address));
  case (address)
    CTRL_ADDR: ctrl_shadow = value[0];
    IRQ_MASK_ADDR: begin
      mask_shadow = value[2:0];
      mask_settle_pcycle = pcycle + 1;
    end
    ERR_STATUS_ADDR:
      for (int b = 0; b < 3; b++)
        if (value[b])
          clear_time[b] = apb_end_ns;
    default: ;
  endcase
endtask

task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
  logic [31:0] value;
  read_register(address, value);
  if (value != expected)
    fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
endtask

// EXPECTED REGISTER VALUES
// A closing beat reaches the APB registers within STATUS_LAG_NS. One taken
// that long before the read started must be counted, one taken after the read
// ended or before the last APB reset must not, and any in between may be.
function automatic bit event_certain(input int index, input real start_ns);
  real t;
  t = close_log_time[index];
  if (t < apb_rise_time + STATUS_LAG_NS || t > start_ns - STATUS_LAG_NS)
    return 1'b0;
  for (int f = 0; f < core_fall_count; f++)
    if (core_fall_time[f] >= t && core_fall_time[f] <= t + STATUS_LAG_NS)
      return 1'b0;
  return 1'b1;
endfunction

function automatic bit event_possible(input int index, input real end_ns);
  return close_log_time[index] > apb_fall_time - STATUS_LAG_NS && close_log_time[index] <= end_ns;
endfunction

task automatic check_count_register(input logic [11:0] address, input bit errors_only, input string name);
  logic [31:0] value;
  int          low;
  int          high;
  read_register(address, value);
  low = 0;
  high = 0;
  for (int i = 0; i < close_log_count; i++) begin
    if (errors_only && close_log_status[i] == 0)
      continue;
    if (event_certain(i, apb_start_ns))
      low++;
    if (event_possible(i, apb_end_ns))
      high++;
  end
  if (int'(value) < low || int'(value) > high)
    fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
endtask

task automatic check_err_status(input bit check_irq);
  logic [31:0] value;
  logic [2:0]  must;
  logic [2:0]  may;
  int          status;
  read_register(ERR_STATUS_ADDR, value);
  must = 3'b000;
  may = 3'b000;
  for (int i = 0; i < close_log_count; i++) begin
    status = close_log_status[i];
    if (status < 1 || status > 3)
      continue;
    if (event_certain(i, apb_start_ns) && close_log_time[i] > clear_time[status - 1] + STATUS_LAG_NS)
      must[status - 1] = 1'b1;
    if (event_possible(i, apb_end_ns) && close_log_time[i] > clear_time[status - 1] - STATUS_LAG_NS)
      may[status - 1] = 1'b1;
  end
  if (value[31:3] != '0 || (value[2:0] & must) != must || (value[2:0] & ~may) != 3'b000)
    fail($sformatf("ERR_STATUS reads %08h, expected bits %03b set and at most %03b", value, must, may));
  if (check_irq && irq_seen != |(value[2:0] & mask_shadow))
    fail($sformatf("irq %b with ERR_STATUS %03b and IRQ_MASK %03b", irq_seen, value[2:0], mask_shadow));
endtask

// A record counts as held by an engine from its first beat to its closing beat.
task automatic check_status_busy(input bit expect_idle);
  logic [31:0] value;
  int          least;
  read_register(STATUS_ADDR, value);
  least = 0;
  for (int r = 0; r < record_count; r++)
    if (record_seen[r] > 0 && record_first_time[r] <= apb_start_ns - STATUS_LAG_NS
        && (record_state[r] == SENT || record_close_time[r] >= apb_end_ns))
      least++;
  if (value[31:9] != '0 || value[7:4] != '0)
    fail($sformatf("STATUS reads %08h, reserved bits set", value));
  if (value[8])
    fail($sformatf("STATUS reads %08h, CORE_RESET set outside a core reset", value));
  if (expect_idle && value[3:0] != 4'h0)
    fail($sformatf("STATUS reads %08h, BUSY set with every record closed", value));
  if ($countones(value[3:0]) < least)
    fail($sformatf("STATUS reads %08h, BUSY shows fewer than the %0d records being decoded", value, least));
endtask

// An engine stays busy after its closing beat until it has read and dropped
// its buffered input up to TLAST, so BUSY is given time to clear.
task automatic wait_engines_idle();
  logic [31:0] value;
  int          reads;
  reads = 0;
  do begin
    read_register(STATUS_ADDR, value);
    reads++;
  end while (value[3:0] != 4'h0 && reads < 800);
  if (value != 32'h0)
    fail($sformatf("STATUS reads %08h %0d reads after every record closed, expected 00000000", value, reads));
endtask

// Called once every record has closed.
task automatic check_registers_idle();
  wait_engines_idle();
  wait_pclk(10);
  expect_register(ID_ADDR, ID_VALUE, "ID");
  expect_register(CTRL_ADDR, {31'h0, ctrl_shadow}, "CTRL");
  expect_register(IRQ_MASK_ADDR, {29'h0, mask_shadow}, "IRQ_MASK");
  check_status_busy(1'b1);
  check_err_status(1'b1);
  check_count_register(BLOCK_COUNT_ADDR, 1'b0, "BLOCK_COUNT");
  check_count_register(ERROR_COUNT_ADDR, 1'b1, "ERROR_COUNT");
endtask

// START-UP
// Both resets fall between edges after the clocks have started, so that a
// design that powers up in a random state sees a real falling edge.
task automatic start_up();
  fork
    begin
      #(0.3);
      rst_n = 1'b0;
      core_fall_time[core_fall_count++] = $realtime;
      wait_clk(2);
      core_judged = 1'b1;
      wait_clk(18);
      after_clk_edge();
      rst_n = 1'b1;
      core_release_cycle = cycle;
    end
    begin
      #(0.7);
      presetn = 1'b0;
      apb_fall_time = $realtime;
      wait_pclk(2);
      apb_judged = 1'b1;
      wait_pclk(2);
      after_pclk_edge();
      presetn = 1'b1;
      apb_rise_time = $realtime;
      apb_release_pcycle = pcycle;
      for (int b = 0; b < 3; b++)
        clear_time[b] = apb_fall_time;
    end
  join
  wait_core_ready();
  wait_pclk(3);
  last_progress = cycle;
  watch_enabled = 1'b1;
endtask

task automatic wait_core_ready();
  longint waited;
  waited = 0;
  do begin
    @(posedge clk);
    waited++;
  end while (!s_desc_ready && waited < 64);
  if (!s_desc_ready)
    fail($sformatf("s_desc_ready still low %0d cycles after the core reset was released", waited));
endtask

// PLAIN SET RUN
task automatic run_set(input int first, input int last);
  feed_records(first, last);
  wait_closed(first, last);
endtask

task automatic run_set_polling(input int first, input int last, input bit clear_errors);
  fork
    run_set(first, last);
    while (!all_closed(first, last)) begin
      check_count_register(BLOCK_COUNT_ADDR, 1'b0, "BLOCK_COUNT");
      check_count_register(ERROR_COUNT_ADDR, 1'b1, "ERROR_COUNT");
      check_err_status(1'b0);
      if (clear_errors)
        write_register(ERR_STATUS_ADDR, 32'h7);
    end
  join
endtask

task automatic run_serial(input int first, input int last);
  for (int r = first; r <= last; r++) begin
    feed_records(r, r);
    wait_closed(r, r);
  end
endtask

// Records that closed are offered again, under the same tags.
task automatic rearm_records(input int first, input int last);
  for (int r = first; r <= last; r++) begin
    record_state[r] = WAITING;
    record_seen[r] = 0;
    record_broken[r] = 1'b0;
  end
endtask

// TIMED PASS
// Straight after reset, with m_axis_tready high and no input gaps, a pass
// draws no random number, so each record's latency from its descriptor
// handshake to its closing beat is fixed by the RTL alone. Their sum moves
// with the three cycles between an engine's gate opening and cmd_valid
// (doc/plan.rst) and with every word fetch of the copiers. It is checked
// exactly, and a change to either must come with a new figure.
task automatic run_timed(input longint expected);
  longint latency;
  ready_mode = READY_ALWAYS;
  gap_percent = 0;
  run_set(0, record_count - 1);

  latency = 0;
  for (int r = 0; r < record_count; r++)
    latency += record_last_cycle[r] - record_desc_cycle[r];
  note($sformatf("timed pass: %0d records, summed latency %0d cycles", record_count, latency));
  if (latency != expected)
    fail($sformatf("timed pass: summed latency %0d cycles, expected %0d", latency, expected));
  rearm_records(0, record_count - 1);
endtask

// FIGURES
function automatic bit is_incompressible(input int r);
  return record_status[r] == 0 && record_literals[r] * 50 >= record_bytes[r] * 49 && record_bytes[r] > 16;
endfunction

function automatic bit is_copy_heavy(input int r);
  return record_status[r] == 0 && record_copies[r] > 0 && record_bytes[r] > 64
      && record_literals[r] * 16 <= record_bytes[r];
endfunction

task automatic print_literal_cycles();
  real worst;
  real value;
  int  counted;
  worst = 0.0;
  counted = 0;
  for (int r = 0; r < record_count; r++) begin
    if (!is_incompressible(r))
      continue;
    value = real'(record_last_cycle[r] - record_first_cycle[r]) / real'(record_bytes[r] - 16);
    if (value > worst)
      worst = value;
    counted++;
  end
  if (counted == 0)
    fail("no incompressible record longer than one beat in the set");
  else
    $display("FIGURE literal_cycles %0.2f", worst);
endtask

task automatic print_copy_rate(input string figure, input int band, input bit copy_heavy_only);
  real bytes;
  real cycles;
  bytes = 0.0;
  cycles = 0.0;
  for (int r = 0; r < record_count; r++) begin
    if (record_status[r] != 0 || record_bytes[r] <= 16)
      continue;
    if (copy_heavy_only && !is_copy_heavy(r))
      continue;
    if (band != 0 && int'(band_mem[r]) != band)
      continue;
    bytes += real'(record_bytes[r] - 16);
    cycles += real'(record_last_cycle[r] - record_first_cycle[r]);
  end
  if (cycles > 0.0)
    $display("FIGURE %s %0.2f", figure, bytes / cycles);
  else if (!copy_heavy_only)
    fail($sformatf("no record to measure for %s", figure));
endtask

// RUNS
task automatic test_workload();
  longint start;
  ready_mode = READY_MOSTLY;
  start = cycle;
  run_set(0, record_count - 1);
  $display("FIGURE cycles %0d", cycle - start);
  print_literal_cycles();
  print_copy_rate("copy_bytes_per_cycle", 0, 1'b1);
  check_registers_idle();
endtask

// Records go one at a time so that each measures one engine's copier alone.
task automatic test_copy_sweep();
  ready_mode = READY_ALWAYS;
  run_serial(0, record_count - 1);
  print_copy_rate("copy_bytes_per_cycle", 0, 1'b0);
  print_copy_rate("copy_bpc_band1", 1, 1'b0);
  print_copy_rate("copy_bpc_band2", 2, 1'b0);
  print_copy_rate("copy_bpc_band3", 3, 1'b0);
  check_registers_idle();
  check_copy_words();
  check_copy_pairs();
endtask

// The four copy_pairs records go in together, so the dispatcher gives one to
// each engine. Each match ends on a word edge at a distance of 112, 176 or
// 240, and its last word reads the next source word for the returned byte in
// the cycle that the window writes a word to that word's bank. The literal
// after the match is decoded with that byte.
task automatic check_copy_pairs();
  load_set("copy_pairs", 1'b0);
  ready_mode = READY_ALWAYS;
  run_set(0, record_count - 1);
  note($sformatf("copy_pairs: %0d records at once", record_count));
  check_registers_idle();
endtask

// Each copy_edges record holds one match between literals, most of them
// ending on a word edge. Every word that the match writes alone after its
// first must leave one cycle after the word before. The last word that it
// fills is not judged, because the window holds it until the next byte.
task automatic check_copy_words();
  int     distance;
  int     length;
  int     first;
  int     last;
  int     index;
  longint gap;
  int     judged;

  load_set("copy_edges", 1'b0);
  load_spans("copy_edges");
  ready_mode = READY_ALWAYS;
  run_serial(0, record_count - 1);

  judged = 0;
  for (int r = 0; r < record_count; r++) begin
    distance = int'(span_mem[r][63:48]);
    length = int'(span_mem[r][47:32]);
    first = int'(span_mem[r][31:16]);
    last = int'(span_mem[r][15:0]);
    if (first < 1 || first > last || last >= record_out_beats[r]) begin
      fail($sformatf("copy_edges record %0d: beats %0d to %0d out of its %0d", r, first, last, record_out_beats[r]));
      continue;
    end
    for (int b = first; b <= last; b++) begin
      index = record_out_first[r] + b;
      gap = beat_cycle[index] - beat_cycle[index - 1];
      judged++;
      if (gap != 1)
        fail($sformatf("record %0d tag %04h, match of %0d at distance %0d: beat %0d left %0d cycles after beat %0d, a copy must write 16 bytes a cycle after its first word",
                       r, record_tag[r], length, distance, b, gap, b - 1));
    end
  end
  note($sformatf("copy_edges: %0d matches, %0d beats judged at one a cycle", record_count, judged));
  check_registers_idle();
endtask

task automatic test_contexts();
  ready_mode = READY_RANDOM;
  gap_percent = 30;
  run_set(0, record_count - 1);
  gap_percent = 0;
  ready_mode = READY_ALWAYS;
  check_registers_idle();
endtask

task automatic test_errors();
  run_timed(ERRORS_LATENCY);
  ready_mode = READY_MOSTLY;
  gap_percent = 10;
  write_register(IRQ_MASK_ADDR, 32'h5);
  run_set_polling(0, record_count - 1, 1'b1);
  gap_percent = 0;
  check_registers_idle();
endtask

task automatic test_many_blocks();
  ready_mode = READY_MOSTLY;
  run_set_polling(0, record_count - 1, 1'b0);
  check_registers_idle();
endtask

// m_axis is held back most of the time, so the engines wait for output
// credits and their matches are queued behind the literal that waits.
task automatic test_copy_queue();
  ready_mode = READY_BURSTS;
  run_set(0, record_count - 1);
  ready_mode = READY_ALWAYS;
  check_registers_idle();
endtask

task automatic test_backpressure();
  ready_mode = READY_STRETCH;
  pad_beats = 128;
  run_set(0, record_count - 1);
  ready_mode = READY_ALWAYS;
  note($sformatf("s_axis held back by the page pool for %0d cycles", input_stall_cycles));
  if (input_stall_cycles == 0)
    fail("the page pool never filled, s_axis_tready never held back a waiting beat");
  check_registers_idle();
endtask

// Engines are known to be busy when STATUS.BUSY shows all four.
task automatic wait_engines_busy(input int want);
  logic [31:0] value;
  int          reads;
  reads = 0;
  do begin
    read_register(STATUS_ADDR, value);
    reads++;
  end while ($countones(value[3:0]) < want && reads < 400);
  if ($countones(value[3:0]) < want)
    fail($sformatf("STATUS.BUSY never showed %0d engines busy (last %08h)", want, value));
endtask

// Four records stall on m_axis_tready held low, so every engine stays busy
// until rst_n falls. STATUS is read back to back from before the fall until
// well after the hold that follows the rise. The reads sample every third
// pclk edge, so the fall is moved by shift pclk cycles against them.
task automatic core_reset_status(input int low_cycles, input int shift);
  real         fall_ns;
  real         hold_end_ns;
  real         start_ns;
  real         end_ns;
  logic [31:0] value;
  int          reads_before;
  int          reads_inside;
  int          reads_after;
  int          reads_shown;

  rearm_records(0, 3);
  ready_mode = READY_HELD;
  fork
    feed_records(0, 3);
    begin
      wait_engines_busy(4);
      status_watch = 1'b1;
      fork
        watch_status_reads();
        begin
          wait_pclk(8 + shift);
          after_clk_edge();
          feed_stop = 1'b1;
          rst_n = 1'b0;
          fall_ns = $realtime;
          core_fall_time[core_fall_count++] = fall_ns;
          descriptors_taken = 0;
          input_records_done = 0;
          for (int r = 0; r < 4; r++)
            if (record_state[r] == SENT)
              record_state[r] = DROPPED;
          wait_clk(low_cycles - 1);
          after_clk_edge();
          rst_n = 1'b1;
          core_release_cycle = cycle;
          last_progress = cycle;
          wait_clk(21);
          hold_end_ns = $realtime;
          #(STATUS_LAG_NS + 6.0 * PCLK_NS);
          status_watch = 1'b0;
        end
      join
    end
  join
  feed_stop = 1'b0;
  ready_mode = READY_ALWAYS;

  // judge each read by where it lies
  reads_before = 0;
  reads_inside = 0;
  reads_after = 0;
  reads_shown = 0;
  for (int i = 0; i < watched_count; i++) begin
    value = watched_value[i];
    start_ns = watched_start[i];
    end_ns = watched_end[i];
    if (value[31:9] != '0 || value[7:4] != '0)
      fail($sformatf("STATUS reads %08h, reserved bits set", value));
    if (value[8]) begin
      reads_shown++;
      if (value[3:0] != 4'h0)
        fail($sformatf("STATUS reads %08h %0.1f ns after rst_n fell (low %0d cycles), BUSY must read 0 while CORE_RESET is set",
                       value, start_ns - fall_ns, low_cycles));
    end
    if (end_ns < fall_ns) begin
      reads_before++;
      if (value != 32'h0000_000F)
        fail($sformatf("STATUS reads %08h before rst_n fell, expected 0000000F with four engines stalled", value));
    end
    if (start_ns >= fall_ns + 4.0 * PCLK_NS && end_ns <= hold_end_ns) begin
      reads_inside++;
      if (!value[8])
        fail($sformatf("STATUS reads %08h %0.1f ns after rst_n fell (low %0d cycles), CORE_RESET must read 1 from 4 pclk cycles after the fall until the hold ends",
                       value, start_ns - fall_ns, low_cycles));
    end
    if (start_ns > hold_end_ns + STATUS_LAG_NS) begin
      reads_after++;
      if (value != 32'h0)
        fail($sformatf("STATUS reads %08h %0.1f ns after the hold ended (low %0d cycles), expected 00000000 once CORE_RESET clears",
                       value, start_ns - hold_end_ns, low_cycles));
    end
  end
  note($sformatf("rst_n low %0d cycles, shift %0d: %0d STATUS reads, %0d with CORE_RESET, %0d inside the reset",
                 low_cycles, shift, watched_count, reads_shown, reads_inside));
  if (reads_before == 0 || reads_after == 0)
    fail($sformatf("rst_n low %0d cycles: %0d STATUS reads before the fall and %0d after the hold, expected some of each",
                   low_cycles, reads_before, reads_after));
  // A read takes three pclk cycles and the next starts at once, so a reset of
  // nine cycles or more holds a whole read that starts 4 cycles after the fall.
  if (reads_inside == 0 && hold_end_ns - fall_ns >= 9.0 * PCLK_NS)
    fail($sformatf("rst_n low %0d cycles: no STATUS read lay wholly inside the reset", low_cycles));
endtask

task automatic test_core_reset();
  int          low_cycles [3] = '{6, 60, 600};
  int          first_after;
  int          busy_peak;
  int          hold_edges;
  longint      outputs_before;
  real         ready_time;
  logic [31:0] value;

  if (record_count < 8) begin
    fail($sformatf("the reset set needs at least 8 records, it has %0d", record_count));
    finish_run();
  end
  first_after = record_count - 4;
  ready_mode = READY_MOSTLY;

  // traffic up to the reset, then rst_n falls between edges
  fork
    feed_records(0, first_after - 1);
    begin
      wait_engines_busy(4);
      outputs_before = output_beats_seen;
      wait (output_beats_seen > outputs_before + 24);
      wait_clk(7);
      after_clk_edge();
      feed_stop = 1'b1;
      rst_n = 1'b0;
      core_fall_time[core_fall_count++] = $realtime;
      note($sformatf("rst_n falls with %0d output beats taken", output_beats_seen));
      #(0.001);
      if (s_desc_ready || s_axis_tready || m_axis_tvalid)
        fail($sformatf("handshake outputs not low at once after rst_n fell (s_desc_ready %b s_axis_tready %b m_axis_tvalid %b)",
                       s_desc_ready, s_axis_tready, m_axis_tvalid));
      descriptors_taken = 0;
      input_records_done = 0;
      for (int r = 0; r < first_after; r++)
        if (record_state[r] == SENT)
          record_state[r] = DROPPED;
    end
  join
  feed_stop = 1'b0;

  // APB during the core reset
  wait_pclk(4);
  read_register(STATUS_ADDR, value);
  if (value != 32'h0000_0100)
    fail($sformatf("STATUS reads %08h during the core reset, expected 00000100", value));
  write_register(IRQ_MASK_ADDR, 32'h0000_0005);
  expect_register(IRQ_MASK_ADDR, 32'h0000_0005, "IRQ_MASK during the core reset");
  write_register(IRQ_MASK_ADDR, 32'h0000_0000);

  // release and restart
  after_clk_edge();
  rst_n = 1'b1;
  core_release_cycle = cycle;
  last_progress = cycle;
  busy_peak = 0;
  ready_time = 1.0e12;
  fork
    feed_records(first_after, record_count - 1);
    begin
      hold_edges = 0;
      while (!desc_fire) begin
        @(posedge clk);
        hold_edges++;
      end
      ready_time = $realtime;
      note($sformatf("first descriptor after the core reset taken on edge %0d", hold_edges));
    end
    while (!all_closed(first_after, record_count - 1) && busy_peak < 4) begin
      read_register(STATUS_ADDR, value);
      if (value[8] && apb_start_ns > ready_time + STATUS_LAG_NS)
        fail($sformatf("STATUS reads %08h, CORE_RESET still set after the core took descriptors again", value));
      if (value[8] == 1'b0 && $countones(value[3:0]) > busy_peak)
        busy_peak = $countones(value[3:0]);
    end
  join
  wait_closed(first_after, record_count - 1);
  if (busy_peak < 4)
    fail($sformatf("STATUS.BUSY showed at most %0d engines busy after the core reset", busy_peak));
  check_registers_idle();

  // STATUS across short and long resets with four engines busy
  foreach (low_cycles[i])
    for (int shift = 0; shift < 3; shift++)
      core_reset_status(low_cycles[i], shift);
  check_registers_idle();
endtask

function automatic string register_name(input logic [11:0] address);
  case (address)
    ID_ADDR:          return "ID";
    CTRL_ADDR:        return "CTRL";
    STATUS_ADDR:      return "STATUS";
    ERR_STATUS_ADDR:  return "ERR_STATUS";
    IRQ_MASK_ADDR:    return "IRQ_MASK";
    BLOCK_COUNT_ADDR: return "BLOCK_COUNT";
    ERROR_COUNT_ADDR: return "ERROR_COUNT";
    default:          return $sformatf("offset %03h", address);
  endcase
endfunction

task automatic fall_apb_reset();
  after_pclk_edge();
  presetn = 1'b0;
  apb_fall_time = $realtime;
  mask_shadow = '0;
  ctrl_shadow = 1'b0;
endtask

// presetn rises between pclk edges, and one access follows whose setup phase
// lies in the first pclk cycle after the rise.
task automatic access_after_apb_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data, output bit error);
  after_pclk_edge();
  presetn = 1'b1;
  apb_rise_time = $realtime;
  apb_release_pcycle = pcycle;
  foreach (clear_time[b])
    clear_time[b] = apb_fall_time;
  apb_check_wait = 1'b0;
  apb_access(write, address, data, read_data, error);
  apb_check_wait = 1'b1;
endtask

// presetn low for low_cycles pclk edges, then one access whose setup phase
// lies in the first pclk cycle after it rises.
task automatic short_apb_reset(input int low_cycles, input bit write, input logic [11:0] address,
                               input logic [31:0] data, output logic [31:0] read_data, output bit error);
  fall_apb_reset();
  wait_pclk(low_cycles - 1);
  access_after_apb_reset(write, address, data, read_data, error);
endtask

// With the core idle, each register is read in the first cycle after resets
// of 1 to 5 pclk cycles. Before each reset pclk slips by a quarter of the clk
// period, so the lengths meet four phases of the two clocks, and CTRL and
// IRQ_MASK are set away from their reset values.
task automatic first_access_after_apb_resets();
  logic [11:0] others [6] = '{ID_ADDR, CTRL_ADDR, ERR_STATUS_ADDR, IRQ_MASK_ADDR, BLOCK_COUNT_ADDR, ERROR_COUNT_ADDR};
  logic [11:0] address;
  logic [31:0] expected;
  logic [31:0] value;
  bit          error;
  int          low_cycles;

  wait_pclk(200);
  for (int trial = 0; trial < 27; trial++) begin
    low_cycles = 1 + trial % 5;
    address = trial < 20 ? STATUS_ADDR : trial < 26 ? others[trial - 20] : IRQ_MASK_ADDR;
    expected = address == ID_ADDR ? ID_VALUE : 32'h0;
    write_register(CTRL_ADDR, 32'h1);
    write_register(IRQ_MASK_ADDR, 32'h7);
    pclk_slip_ns = period_ns / 4.0;
    wait_pclk(2);

    // a write of IRQ_MASK in the last trial, checked by a read
    if (trial == 26) begin
      short_apb_reset(low_cycles, 1'b1, IRQ_MASK_ADDR, 32'h5, value, error);
      mask_shadow = 3'h5;
      mask_settle_pcycle = pcycle + 1;
      if (error)
        fail($sformatf("pslverr on a write of IRQ_MASK in the first cycle after presetn was low %0d pclk cycles", low_cycles));
      expect_register(IRQ_MASK_ADDR, 32'h5, "IRQ_MASK written in the first cycle after an APB reset");
      continue;
    end

    short_apb_reset(low_cycles, 1'b0, address, 32'h0, value, error);
    if (error || value != expected)
      fail($sformatf("%s reads %08h pslverr %b in the first cycle after presetn was low %0d pclk cycles (clk phase %0d of 4), expected %08h and 0; an access that starts then must complete correctly",
                     register_name(address), value, error, low_cycles, (trial + 1) % 4, expected));
  end
  note("27 accesses in the first cycle after an APB reset of 1 to 5 pclk cycles");
  write_register(CTRL_ADDR, 32'h0);
  write_register(IRQ_MASK_ADDR, 32'h0);
endtask

// ENGINES ACROSS AN APB RESET
// The busy_engines set holds four records of 400 literals, one for each
// engine, and a rejected descriptor. A literal takes 18 cycles, so with
// m_axis_tready low all four stay busy well past the 3,000 cycles held.

// pclk slips until its rising edges come lead_ns before a clk rising edge.
// At the stated periods the clocks drift by 1 ps a pclk cycle, so the lead
// holds up to a presetn rise a few dozen cycles later.
task automatic set_pclk_lead(input real lead_ns);
  real pclk_edge_ns;
  real gap_ns;
  @(posedge pclk);
  pclk_edge_ns = $realtime;
  @(posedge clk);
  gap_ns = $realtime - pclk_edge_ns;
  pclk_slip_ns = gap_ns - lead_ns;
  if (pclk_slip_ns < 0.0)
    pclk_slip_ns += period_ns;
  wait_pclk(2);
endtask

// The rejected descriptor sets ERR_STATUS bit 0 and both counts, so that the
// reset that follows has something to clear.
task automatic count_rejected_record(input int rejected);
  ready_mode = READY_ALWAYS;
  rearm_records(rejected, rejected);
  run_set(rejected, rejected);
  wait_pclk(10);
  check_err_status(1'b0);
  check_count_register(BLOCK_COUNT_ADDR, 1'b0, "BLOCK_COUNT before the APB reset");
  check_count_register(ERROR_COUNT_ADDR, 1'b1, "ERROR_COUNT before the APB reset");
endtask

task automatic expect_counts_cleared(input string when);
  logic [11:0] addresses [3] = '{ERR_STATUS_ADDR, BLOCK_COUNT_ADDR, ERROR_COUNT_ADDR};
  logic [31:0] value;
  foreach (addresses[i]) begin
    read_register(addresses[i], value);
    if (value != 32'h0)
      fail($sformatf("%s reads %08h %s, expected 00000000: the APB reset returns it to its reset value and closing beats taken while presetn is low are not counted",
                     register_name(addresses[i]), value, when));
  end
endtask

// engines start while presetn is low
task automatic engines_start_in_apb_reset(input int low_cycles, input real lead_ns, input int rejected);
  logic [31:0] value;
  bit          error;
  longint      fall_pcycle;

  count_rejected_record(rejected);
  expect_register(STATUS_ADDR, 32'h0, "STATUS with the engines idle before the APB reset");

  // records taken during the reset
  ready_mode = READY_HELD;
  fall_apb_reset();
  fall_pcycle = pcycle;
  wait_pclk(low_cycles);
  rearm_records(0, 3);
  feed_records(0, 3);
  wait_clk(3000);

  // read in the first cycle after the rise
  set_pclk_lead(lead_ns);
  access_after_apb_reset(1'b0, STATUS_ADDR, 32'h0, value, error);
  if (error || value != 32'h0000_000F)
    fail($sformatf("STATUS reads %08h pslverr %b in the first cycle after presetn rose (low %0d pclk cycles, records offered %0d pclk cycles into it, pclk edges %0.3f ns before clk edges), expected 0000000F and 0: STATUS goes on showing the core through an APB reset and follows the engines within 10 pclk cycles",
                   value, error, apb_release_pcycle - fall_pcycle, low_cycles, lead_ns));
  expect_counts_cleared($sformatf("right after an APB reset of %0d pclk cycles", apb_release_pcycle - fall_pcycle));

  ready_mode = READY_ALWAYS;
  wait_closed(0, 3);
  check_registers_idle();
endtask

// engines finish while presetn is low
task automatic engines_finish_in_apb_reset(input int idle_cycles, input real lead_ns, input int rejected);
  logic [31:0] value;
  bit          error;
  real         last_close_ns;

  count_rejected_record(rejected);

  // four engines held on m_axis
  ready_mode = READY_HELD;
  rearm_records(0, 3);
  feed_records(0, 3);
  wait_clk(3000);
  expect_register(STATUS_ADDR, 32'h0000_000F, "STATUS with four records held back on m_axis");

  // records closed during the reset
  fall_apb_reset();
  ready_mode = READY_ALWAYS;
  wait_closed(0, 3);
  last_close_ns = 0.0;
  for (int r = 0; r < 4; r++)
    if (record_close_time[r] > last_close_ns)
      last_close_ns = record_close_time[r];

  // read in the first cycle after the rise
  set_pclk_lead(lead_ns);
  wait_pclk(idle_cycles - 4);
  access_after_apb_reset(1'b0, STATUS_ADDR, 32'h0, value, error);
  if (error || value != 32'h0)
    fail($sformatf("STATUS reads %08h pslverr %b in the first cycle after presetn rose %0.1f ns after the last closing beat (pclk edges %0.3f ns before clk edges), expected 00000000 and 0: STATUS goes on showing the core through an APB reset and follows the engines within 10 pclk cycles",
                   value, error, apb_rise_time - last_close_ns, lead_ns));
  expect_counts_cleared("right after an APB reset in which all four closing beats were taken");
  check_registers_idle();
endtask

task automatic engines_across_apb_resets();
  int  lengths [3] = '{20, 37, 60};
  real leads [2];
  int  rejected;

  load_set("busy_engines", 1'b0);
  rejected = record_count - 1;
  if (record_count != 5 || record_status[rejected] != 1) begin
    fail($sformatf("the busy_engines set needs four records and a rejected one, it has %0d records", record_count));
    finish_run();
  end

  // each length at two clock phases
  leads[0] = 0.2 * period_ns;
  leads[1] = 0.7 * period_ns;
  foreach (leads[p])
    foreach (lengths[i]) begin
      engines_start_in_apb_reset(lengths[i], leads[p], rejected);
      engines_finish_in_apb_reset(lengths[i], leads[p], rejected);
    end
  note("STATUS read in the first cycle after 12 APB resets, 6 with the engines starting and 6 with them finishing");
endtask

task automatic test_apb_reset();
  logic [31:0] value;
  bit          error;

  ready_mode = READY_MOSTLY;
  write_register(IRQ_MASK_ADDR, 32'h0000_0007);
  fork
    run_set(0, record_count - 1);
    begin
      // registers away from their reset values, and records queued behind a pause
      wait (closed_count >= 3);
      wait_pclk(10);
      read_register(BLOCK_COUNT_ADDR, value);
      if (value == 32'h0)
        fail("BLOCK_COUNT reads 0 after three closing beats");
      check_err_status(1'b0);
      write_register(CTRL_ADDR, 32'h0000_0001);
      wait_pclk(3);

      // APB reset in the access phase of a write
      @(negedge pclk);
      paddr = IRQ_MASK_ADDR;
      pwrite = 1'b1;
      pwdata = 32'h0000_0002;
      psel = 1'b1;
      penable = 1'b0;
      @(posedge pclk);
      @(negedge pclk);
      penable = 1'b1;
      @(posedge pclk);
      if (pready_seen)
        fail("pready high in the first access cycle");
      #(PCLK_NS * 0.31);
      presetn = 1'b0;
      apb_fall_time = $realtime;
      note($sformatf("presetn falls in a write with %0d output beats taken", output_beats_seen));
      #(0.001);
      if (pready || pslverr || prdata != '0 || irq)
        fail($sformatf("APB outputs not low at once after presetn fell (pready %b pslverr %b prdata %08h irq %b)",
                       pready, pslverr, prdata, irq));
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      mask_shadow = 3'b000;
      ctrl_shadow = 1'b0;
      wait_pclk(3);

      // release, then an access in the very next cycle
      after_pclk_edge();
      presetn = 1'b1;
      apb_rise_time = $realtime;
      apb_release_pcycle = pcycle;
      for (int b = 0; b < 3; b++)
        clear_time[b] = apb_fall_time;
      apb_check_wait = 1'b0;
      apb_access(1'b0, IRQ_MASK_ADDR, 32'h0, value, error);
      apb_check_wait = 1'b1;
      if (error || value != 32'h0)
        fail($sformatf("first read after the APB reset: IRQ_MASK %08h pslverr %b, expected 00000000 and 0", value, error));
      expect_register(ID_ADDR, ID_VALUE, "ID after the APB reset");
      expect_register(CTRL_ADDR, 32'h0, "CTRL after the APB reset");
      check_err_status(1'b0);
      check_count_register(BLOCK_COUNT_ADDR, 1'b0, "BLOCK_COUNT after the APB reset");
      check_count_register(ERROR_COUNT_ADDR, 1'b1, "ERROR_COUNT after the APB reset");
      write_register(IRQ_MASK_ADDR, 32'h0000_0003);
      expect_register(IRQ_MASK_ADDR, 32'h0000_0003, "IRQ_MASK written after the APB reset");
    end
  join
  check_registers_idle();

  first_access_after_apb_resets();
  check_registers_idle();

  engines_across_apb_resets();
endtask

task automatic test_apb();
  logic [31:0] value;
  logic [31:0] expected_errors;
  bit          error;
  int          paused;
  int          queued;
  logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h100, 12'h804, 12'h810, 12'hFFC};
  logic [11:0] read_only [4] = '{ID_ADDR, STATUS_ADDR, BLOCK_COUNT_ADDR, ERROR_COUNT_ADDR};

  ready_mode = READY_ALWAYS;

  // reset values and address decoding
  expect_register(ID_ADDR, ID_VALUE, "ID");
  expect_register(12'h003, ID_VALUE, "ID at offset 003");
  expect_register(CTRL_ADDR, 32'h0, "CTRL");
  expect_register(STATUS_ADDR, 32'h0, "STATUS");
  expect_register(ERR_STATUS_ADDR, 32'h0, "ERR_STATUS");
  expect_register(IRQ_MASK_ADDR, 32'h0, "IRQ_MASK");
  expect_register(BLOCK_COUNT_ADDR, 32'h0, "BLOCK_COUNT");
  expect_register(ERROR_COUNT_ADDR, 32'h0, "ERROR_COUNT");

  // unmapped offsets
  foreach (unmapped[i]) begin
    apb_access(1'b0, unmapped[i], 32'h0, value, error);
    if (!error || value != 32'h0)
      fail($sformatf("read of unmapped %03h: data %08h pslverr %b, expected 0 and 1", unmapped[i], value, error));
    apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error);
    if (!error)
      fail($sformatf("write of unmapped %03h: pslverr low", unmapped[i]));
  end
  expect_register(CTRL_ADDR, 32'h0, "CTRL after writes of unmapped offsets");
  expect_register(IRQ_MASK_ADDR, 32'h0, "IRQ_MASK after writes of unmapped offsets");

  // read-only registers and reserved bits
  foreach (read_only[i])
    write_register(read_only[i], 32'hFFFF_FFFF);
  write_register(CTRL_ADDR, 32'hFFFF_FFFE);
  write_register(IRQ_MASK_ADDR, 32'hFFFF_FFF8);
  write_register(ERR_STATUS_ADDR, 32'hFFFF_FFFF);
  expect_register(ID_ADDR, ID_VALUE, "ID after writes");
  expect_register(CTRL_ADDR, 32'h0, "CTRL after a write of reserved bits");
  expect_register(STATUS_ADDR, 32'h0, "STATUS after a write");
  expect_register(ERR_STATUS_ADDR, 32'h0, "ERR_STATUS after writes");
  expect_register(IRQ_MASK_ADDR, 32'h0, "IRQ_MASK after a write of reserved bits");
  expect_register(BLOCK_COUNT_ADDR, 32'h0, "BLOCK_COUNT after a write");
  expect_register(ERROR_COUNT_ADDR, 32'h0, "ERROR_COUNT after a write");
  write_register(CTRL_ADDR, 32'hFFFF_FFFF);
  expect_register(CTRL_ADDR, 32'h1, "CTRL after a write of all ones");
  write_register(IRQ_MASK_ADDR, 32'hFFFF_FFFF);
  expect_register(IRQ_MASK_ADDR, 32'h7, "IRQ_MASK after a write of all ones");
  write_register(IRQ_MASK_ADDR, 32'h0);

  // CTRL.PAUSE holds every record back
  // Accepted records go first so that the queue fills with work for the
  // engines and the rejected ones wait behind it.
  paused = 0;
  for (int r = 0; r < record_count; r++)
    if (record_status[r] != 1)
      feed_order[paused++] = r;
  queued = paused;
  for (int r = 0; r < record_count; r++)
    if (record_status[r] == 1)
      feed_order[queued++] = r;
  if (paused < 4 || record_count < 5) begin
    fail("the apb set needs four accepted records and one more");
    finish_run();
  end
  write_register(CTRL_ADDR, 32'h1);
  fork
    feed_records(0, record_count - 1);
    begin
      wait_clk(3000);
      if (output_beats_seen != 0)
        fail($sformatf("%0d output beats while CTRL.PAUSE was set", output_beats_seen));
      if (descriptors_taken != 4)
        fail($sformatf("%0d descriptors taken while paused, the queue holds 4", descriptors_taken));
      if (input_records_done != 4)
        fail($sformatf("input of %0d records taken while paused, expected 4", input_records_done));
      expect_register(STATUS_ADDR, 32'h0, "STATUS while paused");
      write_register(CTRL_ADDR, 32'h0);
      while (!all_closed(0, record_count - 1))
        check_status_busy(1'b0);
    end
  join
  wait_closed(0, record_count - 1);
  check_registers_idle();

  // ERR_STATUS, IRQ_MASK and irq
  expected_errors = '0;
  for (int r = 0; r < record_count; r++)
    if (record_status[r] >= 1 && record_status[r] <= 3)
      expected_errors[record_status[r] - 1] = 1'b1;
  if (expected_errors[2:0] != 3'b111)
    fail($sformatf("the apb set sets only ERR_STATUS bits %03b", expected_errors[2:0]));
  for (int m = 1; m < 8; m++) begin
    write_register(IRQ_MASK_ADDR, m);
    wait_pclk(2);
    if (irq_seen != |(expected_errors[2:0] & m[2:0]))
      fail($sformatf("irq %b with ERR_STATUS %03b and IRQ_MASK %03b", irq_seen, expected_errors[2:0], m[2:0]));
  end
  for (int b = 0; b < 3; b++) begin
    write_register(ERR_STATUS_ADDR, 32'h1 << b);
    expected_errors[b] = 1'b0;
    expect_register(ERR_STATUS_ADDR, expected_errors, "ERR_STATUS after a write of 1");
    wait_pclk(1);
    if (irq_seen != |expected_errors[2:0])
      fail($sformatf("irq %b with ERR_STATUS %03b and IRQ_MASK 111", irq_seen, expected_errors[2:0]));
  end
  write_register(IRQ_MASK_ADDR, 32'h0);
  expect_register(BLOCK_COUNT_ADDR, record_count, "BLOCK_COUNT at the end");
endtask

// MAIN
function automatic string set_of_test(input string name);
  case (name)
    "backpressure": return "workload";
    "core_reset":   return "reset";
    "apb_reset":    return "errors";
    default:        return name;
  endcase
endfunction

initial begin : main
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("cases=%s", case_dir));
  foreach (record_of_tag[i])
    record_of_tag[i] = -1;
  note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
  case (test_name)
    "workload", "copy_sweep", "contexts", "errors", "many_blocks", "backpressure", "core_reset", "apb_reset", "apb",
    "copy_queue": ;
    default: begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  endcase
  load_set(set_of_test(test_name), test_name == "copy_sweep");
  start_up();
  case (test_name)
    "workload":     test_workload();
    "copy_sweep":   test_copy_sweep();
    "contexts":     test_contexts();
    "errors":       test_errors();
    "many_blocks":  test_many_blocks();
    "backpressure": test_backpressure();
    "core_reset":   test_core_reset();
    "apb_reset":    test_apb_reset();
    "copy_queue":   test_copy_queue();
    default:        test_apb();
  endcase
  note($sformatf("%0d records closed, %0d output beats, %0d cycles", closed_count, output_beats_seen, cycle));
  finish_run();
end

endmodule
