`timescale 1ns/1ps

// Four-state bench of lzd_top that applies both resets from an unknown state, decodes one record and idles.
module four_state_tb;

localparam MAX_RECORDS = 1024;
localparam MAX_BEATS   = 65536;
localparam ID_VALUE    = 32'h4C5A4401;

// CLOCKS AND RESETS
reg clk = 1'b0;
reg pclk = 1'b0;
reg rst_n = 1'b1;
reg presetn = 1'b1;

always #0.556 clk = ~clk;
always #5.0 pclk = ~pclk;

// DESIGN PORTS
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
reg          m_axis_tready = 1'b1;
reg  [11:0]  paddr = 12'd0;
reg          psel = 1'b0;
reg          penable = 1'b0;
reg          pwrite = 1'b0;
reg  [31:0]  pwdata = 32'd0;
wire [31:0]  prdata;
wire         pready;
wire         pslverr;
wire         irq;
reg          test_mode = 1'b0;
reg          scan_en = 1'b0;
reg  [19:0]  scan_in = 20'd0;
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
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .scan_in      (scan_in),
  .scan_out     (scan_out)
);

// CONTROL OUTPUTS
// The engines' ports are read through the instance, which a netlist keeps.
wire [2:0] core_outputs = {s_axis_tready, s_desc_ready, m_axis_tvalid};
wire [4:0] engine0_outputs = {dut.u_engine0.cmd_ready, dut.u_engine0.in_ready, dut.u_engine0.out_valid,
                              dut.u_engine0.out_last, dut.u_engine0.sts_idle};
wire [4:0] engine1_outputs = {dut.u_engine1.cmd_ready, dut.u_engine1.in_ready, dut.u_engine1.out_valid,
                              dut.u_engine1.out_last, dut.u_engine1.sts_idle};
wire [4:0] engine2_outputs = {dut.u_engine2.cmd_ready, dut.u_engine2.in_ready, dut.u_engine2.out_valid,
                              dut.u_engine2.out_last, dut.u_engine2.sts_idle};
wire [4:0] engine3_outputs = {dut.u_engine3.cmd_ready, dut.u_engine3.in_ready, dut.u_engine3.out_valid,
                              dut.u_engine3.out_last, dut.u_engine3.sts_idle};
wire [2:0] apb_outputs = {pready, pslverr, irq};

reg     watch_core = 1'b0;
reg     watch_apb = 1'b0;
integer unknown_count = 0;
integer failures = 0;
integer checked_cycles = 0;

task report_unknown(input [8*24-1:0] name, input value);
  begin
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20)
        $display("four_state: %0s is %b at %0.3f ns", name, value, $realtime);
    end
  end
endtask

task report_engine(input integer index, input [4:0] value);
  begin
    report_unknown({"u_engine", "0" + index[7:0], ".cmd_ready"}, value[4]);
    report_unknown({"u_engine", "0" + index[7:0], ".in_ready"}, value[3]);
    report_unknown({"u_engine", "0" + index[7:0], ".out_valid"}, value[2]);
    report_unknown({"u_engine", "0" + index[7:0], ".out_last"}, value[1]);
    report_unknown({"u_engine", "0" + index[7:0], ".sts_idle"}, value[0]);
  end
endtask

// Outputs are sampled mid-cycle, once every edge has settled.
always @(negedge clk) begin
  if (watch_core) begin
    checked_cycles = checked_cycles + 1;
    report_unknown("s_axis_tready", core_outputs[2]);
    report_unknown("s_desc_ready", core_outputs[1]);
    report_unknown("m_axis_tvalid", core_outputs[0]);
    report_unknown("m_axis_tlast", m_axis_tlast);
    report_engine(0, engine0_outputs);
    report_engine(1, engine1_outputs);
    report_engine(2, engine2_outputs);
    report_engine(3, engine3_outputs);
  end
end

always @(negedge pclk) begin
  if (watch_apb) begin
    report_unknown("pready", apb_outputs[2]);
    report_unknown("pslverr", apb_outputs[1]);
    report_unknown("irq", apb_outputs[0]);
  end
end

// CASE SET
reg [8*256-1:0] case_base;
reg [31:0]      count_mem [0:3];
reg [63:0]      desc_mem  [0:MAX_RECORDS-1];
reg [147:0]     in_mem    [0:MAX_BEATS-1];    // {3'b0, tlast, tkeep, tdata}
reg [167:0]     out_mem   [0:MAX_BEATS-1];    // {tid, 3'b0, tlast, tuser, tkeep, tdata}
integer record = 0;
integer idle_cycles = 300;
integer reset_cycles = 20;
integer limit_cycles = 20000;

integer in_first;
integer in_last;
integer out_first;
integer out_last;
integer out_seen;
reg     record_closed = 1'b0;

task load_case;
  integer beat;
  integer current;
  reg [15:0] tag;
  begin
    $readmemh({case_base, ".count.hex"}, count_mem);
    if (count_mem[0] === 32'bx || count_mem[0] == 0 || record >= count_mem[0]) begin
      $display("four_state: FAIL record %0d is not in %0s", record, case_base);
      $finish;
    end
    $readmemh({case_base, ".desc.hex"}, desc_mem, 0, count_mem[0] - 1);
    $readmemh({case_base, ".in.hex"}, in_mem, 0, count_mem[1] - 1);
    $readmemh({case_base, ".out.hex"}, out_mem, 0, count_mem[2] - 1);

    current = 0;
    in_first = 0;
    for (beat = 0; beat < count_mem[1] && current <= record; beat = beat + 1) begin
      if (current == record && in_mem[beat][144]) begin
        in_last = beat;
        current = current + 1;
      end else if (in_mem[beat][144]) begin
        current = current + 1;
        in_first = beat + 1;
      end
    end

    tag = desc_mem[record][15:0];
    out_first = -1;
    for (beat = 0; beat < count_mem[2]; beat = beat + 1) begin
      if (out_mem[beat][167:152] == tag) begin
        if (out_first < 0)
          out_first = beat;
        out_last = beat;
      end
    end
    $display("four_state: record %0d tag %04h, input beats %0d to %0d, output beats %0d to %0d",
             record, tag, in_first, in_last, out_first, out_last);
  end
endtask

// APB
task apb_read(input [11:0] address, output [31:0] value);
  begin
    @(posedge pclk);
    paddr <= address;
    pwrite <= 1'b0;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1)
      @(posedge pclk);
    value = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
  end
endtask

// RECORD
task feed_record;
  integer beat;
  begin
    @(posedge clk);
    s_desc_data <= desc_mem[record];
    s_desc_valid <= 1'b1;
    @(posedge clk);
    while (s_desc_ready !== 1'b1)
      @(posedge clk);
    s_desc_valid <= 1'b0;

    beat = in_first;
    s_axis_tdata <= in_mem[beat][127:0];
    s_axis_tkeep <= in_mem[beat][143:128];
    s_axis_tlast <= in_mem[beat][144];
    s_axis_tid <= desc_mem[record][15:0];
    s_axis_tvalid <= 1'b1;
    while (beat <= in_last) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1) begin
        beat = beat + 1;
        if (beat <= in_last) begin
          s_axis_tdata <= in_mem[beat][127:0];
          s_axis_tkeep <= in_mem[beat][143:128];
          s_axis_tlast <= in_mem[beat][144];
        end
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  end
endtask

function [127:0] keep_mask(input [15:0] keep);
  integer index;
  begin
    for (index = 0; index < 16; index = index + 1)
      keep_mask[index*8 +: 8] = {8{keep[index]}};
  end
endfunction

always @(posedge clk) begin
  if (record >= 0 && watch_core && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
    if (out_seen > out_last - out_first) begin
      $display("four_state: FAIL output beat after the closing beat");
      failures = failures + 1;
    end else if (m_axis_tid !== out_mem[out_first + out_seen][167:152]
                 || m_axis_tlast !== out_mem[out_first + out_seen][148]
                 || m_axis_tuser !== out_mem[out_first + out_seen][147:144]
                 || m_axis_tkeep !== out_mem[out_first + out_seen][143:128]
                 || (m_axis_tdata & keep_mask(m_axis_tkeep)) !==
                    (out_mem[out_first + out_seen][127:0] & keep_mask(m_axis_tkeep))) begin
      $display("four_state: FAIL output beat %0d: tid %h last %b user %h keep %h data %h, expected %h",
               out_seen, m_axis_tid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata,
               out_mem[out_first + out_seen]);
      failures = failures + 1;
    end
    out_seen = out_seen + 1;
    if (m_axis_tlast === 1'b1)
      record_closed = 1'b1;
  end
end

// ACTIVITY
// The idle stretch alone is dumped for power, so the counts start where idle starts.
reg [8*256-1:0] activity_path;
reg             dump_idle = 1'b0;

task start_dump;
  begin
    if (dump_idle) begin
      $dumpfile(activity_path);
      $dumpvars(0, dut);
      $display("four_state: activity from %0.3f ns in %0s", $realtime, activity_path);
    end
  end
endtask

// SEQUENCE
reg [31:0] value;
integer    waited;
integer    index;
integer    unknown_before;
wire [22:0] start_outputs = {core_outputs, m_axis_tlast, engine0_outputs, engine1_outputs, engine2_outputs,
                             engine3_outputs};

initial begin
  case_base = "tests/cases/reset";
  void'($value$plusargs("case=%s", case_base));
  void'($value$plusargs("record=%d", record));
  void'($value$plusargs("idle_cycles=%d", idle_cycles));
  void'($value$plusargs("limit_cycles=%d", limit_cycles));
  if ($value$plusargs("activity=%s", activity_path))
    dump_idle = 1'b1;
  out_seen = 0;
  if (record >= 0)
    load_case;

  // Both resets fall between edges after a few cycles of unknown state.
  repeat (3) @(posedge clk);
  @(negedge clk);
  unknown_before = 0;
  for (index = 0; index < 23; index = index + 1)
    if (start_outputs[index] !== 1'b0 && start_outputs[index] !== 1'b1)
      unknown_before = unknown_before + 1;
  $display("four_state: %0d of 23 control outputs unknown before reset", unknown_before);
  #0.3 rst_n = 1'b0;
  #0.4 presetn = 1'b0;
  fork
    begin
      repeat (reset_cycles) @(posedge clk);
      #0.2 rst_n = 1'b1;
    end
    begin
      repeat (4) @(posedge pclk);
      #1.0 presetn = 1'b1;
    end
  join
  $display("four_state: watch from %0.3f ns", $realtime);
  watch_core = 1'b1;
  watch_apb = 1'b1;

  waited = 0;
  while (s_desc_ready !== 1'b1 && waited < 64) begin
    @(posedge clk);
    waited = waited + 1;
  end
  if (s_desc_ready !== 1'b1) begin
    $display("four_state: FAIL s_desc_ready low %0d cycles after reset", waited);
    failures = failures + 1;
  end

  apb_read(12'h000, value);
  if (value !== ID_VALUE) begin
    $display("four_state: FAIL ID reads %h", value);
    failures = failures + 1;
  end

  if (record >= 0) begin
    feed_record;
    waited = 0;
    while (!record_closed && waited < limit_cycles) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!record_closed) begin
      $display("four_state: FAIL record not closed after %0d cycles, %0d beats seen", limit_cycles, out_seen);
      failures = failures + 1;
    end else if (out_seen != out_last - out_first + 1) begin
      $display("four_state: FAIL %0d output beats, expected %0d", out_seen, out_last - out_first + 1);
      failures = failures + 1;
    end else begin
      $display("four_state: record decoded, %0d beats compared", out_seen);
    end
    repeat (40) @(posedge pclk);
  end

  start_dump;
  repeat (idle_cycles) @(posedge clk);
  apb_read(12'h008, value);
  if (value[3:0] !== 4'd0) begin
    $display("four_state: FAIL STATUS reads %h at idle", value);
    failures = failures + 1;
  end

  if (unknown_count > 0 || failures > 0)
    $display("four_state: FAIL %0d unknown control samples, %0d other failures in %0d cycles",
             unknown_count, failures, checked_cycles);
  else
    $display("four_state: PASS 0 unknown control samples in %0d cycles", checked_cycles);
  $finish;
end

endmodule
