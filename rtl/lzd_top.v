// Aare-LZD top level with four decompression engines, the shared input buffer and the APB registers.
module lzd_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  // DESCRIPTORS
  input  wire [63:0]  s_desc_data,
  input  wire         s_desc_valid,
  output wire         s_desc_ready,

  // COMPRESSED INPUT
  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire [15:0]  s_axis_tid,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  // DECOMPRESSED OUTPUT
  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tkeep,
  output wire [15:0]  m_axis_tid,
  output wire [3:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  // APB
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  output wire         irq,

  // TEST
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // RESETS
  // The synchronizer outputs assert asynchronously and gate the handshake
  // outputs directly. The core reset reaches every other core flop through
  // one register per unit, so all units and engines leave reset on one edge.
  // The APB flops are few and take their synchronizer output directly.
  wire core_reset_n;
  wire apb_reset_n;

  lzd_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_reset_n)
  );

  lzd_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(apb_reset_n)
  );

  reg       buffer_reset_n;
  reg       dispatcher_reset_n;
  reg       merger_reset_n;
  reg       regs_reset_n;
  reg [3:0] engine_reset_n;

  always @(posedge clk) begin
    buffer_reset_n <= core_reset_n;
    dispatcher_reset_n <= core_reset_n;
    merger_reset_n <= core_reset_n;
    regs_reset_n <= core_reset_n;
    engine_reset_n <= {4{core_reset_n}};
  end

  // INPUT BUFFER
  wire         buffer_tready;
  wire         entry_push;
  wire [2:0]   entry_slot;
  wire         entry_discard;
  wire         entry_done;
  wire [2:0]   entry_done_slot;
  wire         entry_done_discard;
  wire [7:0]   slot_readable;
  wire         read_valid;
  wire [2:0]   read_slot;
  wire [127:0] read_data;
  wire         read_last;
  wire [4:0]   read_bytes;

  lzd_input_buffer u_input_buffer (
    .clk               (clk),
    .rst_n             (buffer_reset_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (buffer_tready),
    .entry_push        (entry_push),
    .entry_slot        (entry_slot),
    .entry_discard     (entry_discard),
    .entry_done        (entry_done),
    .entry_done_slot   (entry_done_slot),
    .entry_done_discard(entry_done_discard),
    .slot_readable     (slot_readable),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_data         (read_data),
    .read_last         (read_last),
    .read_bytes        (read_bytes)
  );

  // DISPATCHER
  wire         desc_ready;
  wire         pause;
  wire         core_ready;
  wire [3:0]   gate_enable;
  wire [3:0]   cmd_valid;
  wire [3:0]   cmd_ready;
  wire [59:0]  cmd_unc_len;
  wire [7:0]   cmd_lc;
  wire [7:0]   cmd_lp;
  wire [11:0]  cmd_pb;
  wire [511:0] in_data;
  wire [3:0]   in_last;
  wire [19:0]  in_bytes;
  wire [3:0]   in_valid;
  wire [3:0]   in_ready;
  wire [3:0]   sts_idle;
  wire [3:0]   engine_active;
  wire [3:0]   engine_busy;
  wire [63:0]  engine_tag;
  wire         discard_valid;
  wire [15:0]  discard_tag;
  wire         discard_taken;

  lzd_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (dispatcher_reset_n),
    .s_desc_data       (s_desc_data),
    .s_desc_valid      (s_desc_valid),
    .s_desc_ready      (desc_ready),
    .pause             (pause),
    .core_ready        (core_ready),
    .entry_push        (entry_push),
    .entry_slot        (entry_slot),
    .entry_discard     (entry_discard),
    .entry_done        (entry_done),
    .entry_done_slot   (entry_done_slot),
    .entry_done_discard(entry_done_discard),
    .slot_readable     (slot_readable),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_data         (read_data),
    .read_last         (read_last),
    .read_bytes        (read_bytes),
    .gate_enable       (gate_enable),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_unc_len       (cmd_unc_len),
    .cmd_lc            (cmd_lc),
    .cmd_lp            (cmd_lp),
    .cmd_pb            (cmd_pb),
    .in_data           (in_data),
    .in_last           (in_last),
    .in_bytes          (in_bytes),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .sts_idle          (sts_idle),
    .engine_active     (engine_active),
    .engine_busy       (engine_busy),
    .engine_tag        (engine_tag),
    .discard_valid     (discard_valid),
    .discard_tag       (discard_tag),
    .discard_taken     (discard_taken)
  );

  // ENGINES
  wire [3:0]   engine_clk;
  wire [511:0] out_data;
  wire [63:0]  out_keep;
  wire [3:0]   out_last;
  wire [3:0]   out_valid;
  wire [3:0]   out_ready;
  wire [15:0]  sts_code;

  lzd_clock_gate u_engine0_gate (
    .clk      (clk),
    .enable   (gate_enable[0]),
    .test_mode(test_mode),
    .gclk     (engine_clk[0])
  );

  lzd_engine u_engine0 (
    .clk        (engine_clk[0]),
    .rst_n      (engine_reset_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_ready  (cmd_ready[0]),
    .cmd_unc_len(cmd_unc_len[14:0]),
    .cmd_lc     (cmd_lc[1:0]),
    .cmd_lp     (cmd_lp[1:0]),
    .cmd_pb     (cmd_pb[2:0]),
    .in_data    (in_data[127:0]),
    .in_last    (in_last[0]),
    .in_bytes   (in_bytes[4:0]),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .out_data   (out_data[127:0]),
    .out_keep   (out_keep[15:0]),
    .out_last   (out_last[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .sts_code   (sts_code[3:0]),
    .sts_idle   (sts_idle[0])
  );

  lzd_clock_gate u_engine1_gate (
    .clk      (clk),
    .enable   (gate_enable[1]),
    .test_mode(test_mode),
    .gclk     (engine_clk[1])
  );

  lzd_engine u_engine1 (
    .clk        (engine_clk[1]),
    .rst_n      (engine_reset_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_ready  (cmd_ready[1]),
    .cmd_unc_len(cmd_unc_len[29:15]),
    .cmd_lc     (cmd_lc[3:2]),
    .cmd_lp     (cmd_lp[3:2]),
    .cmd_pb     (cmd_pb[5:3]),
    .in_data    (in_data[255:128]),
    .in_last    (in_last[1]),
    .in_bytes   (in_bytes[9:5]),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .out_data   (out_data[255:128]),
    .out_keep   (out_keep[31:16]),
    .out_last   (out_last[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .sts_code   (sts_code[7:4]),
    .sts_idle   (sts_idle[1])
  );

  lzd_clock_gate u_engine2_gate (
    .clk      (clk),
    .enable   (gate_enable[2]),
    .test_mode(test_mode),
    .gclk     (engine_clk[2])
  );

  lzd_engine u_engine2 (
    .clk        (engine_clk[2]),
    .rst_n      (engine_reset_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_ready  (cmd_ready[2]),
    .cmd_unc_len(cmd_unc_len[44:30]),
    .cmd_lc     (cmd_lc[5:4]),
    .cmd_lp     (cmd_lp[5:4]),
    .cmd_pb     (cmd_pb[8:6]),
    .in_data    (in_data[383:256]),
    .in_last    (in_last[2]),
    .in_bytes   (in_bytes[14:10]),
    .in_valid   (in_valid[2]),
    .in_ready   (in_ready[2]),
    .out_data   (out_data[383:256]),
    .out_keep   (out_keep[47:32]),
    .out_last   (out_last[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .sts_code   (sts_code[11:8]),
    .sts_idle   (sts_idle[2])
  );

  lzd_clock_gate u_engine3_gate (
    .clk      (clk),
    .enable   (gate_enable[3]),
    .test_mode(test_mode),
    .gclk     (engine_clk[3])
  );

  lzd_engine u_engine3 (
    .clk        (engine_clk[3]),
    .rst_n      (engine_reset_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_ready  (cmd_ready[3]),
    .cmd_unc_len(cmd_unc_len[59:45]),
    .cmd_lc     (cmd_lc[7:6]),
    .cmd_lp     (cmd_lp[7:6]),
    .cmd_pb     (cmd_pb[11:9]),
    .in_data    (in_data[511:384]),
    .in_last    (in_last[3]),
    .in_bytes   (in_bytes[19:15]),
    .in_valid   (in_valid[3]),
    .in_ready   (in_ready[3]),
    .out_data   (out_data[511:384]),
    .out_keep   (out_keep[63:48]),
    .out_last   (out_last[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .sts_code   (sts_code[15:12]),
    .sts_idle   (sts_idle[3])
  );

  // Chains 16 to 19 are connected when scan is inserted.
  assign scan_out[19:16] = 4'd0;

  // MERGER
  wire       merger_tvalid;
  wire       event_valid;
  wire [3:0] event_code;
  wire [2:0] event_source;

  lzd_merger u_merger (
    .clk          (clk),
    .rst_n        (merger_reset_n),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .out_last     (out_last),
    .sts_code     (sts_code),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .engine_active(engine_active),
    .engine_tag   (engine_tag),
    .discard_valid(discard_valid),
    .discard_tag  (discard_tag),
    .discard_taken(discard_taken),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(merger_tvalid),
    .m_axis_tready(m_axis_tready),
    .event_valid  (event_valid),
    .event_code   (event_code),
    .event_source (event_source)
  );

  // APB REGISTERS
  wire [31:0] regs_prdata;
  wire        regs_pready;
  wire        regs_pslverr;
  wire        regs_irq;

  lzd_apb_regs u_apb_regs (
    .clk         (clk),
    .rst_n       (regs_reset_n),
    .event_valid (event_valid),
    .event_code  (event_code),
    .event_source(event_source),
    .engine_busy (engine_busy),
    .core_ready  (core_ready),
    .pause       (pause),
    .pclk        (pclk),
    .presetn     (apb_reset_n),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (regs_prdata),
    .pready      (regs_pready),
    .pslverr     (regs_pslverr),
    .irq         (regs_irq)
  );

  // PORT RESET GATES
  // These ANDs close the handshakes as soon as a reset input falls, without
  // waiting for a clock edge.
  assign s_axis_tready = buffer_tready & core_reset_n;
  assign s_desc_ready = desc_ready & core_reset_n;
  assign m_axis_tvalid = merger_tvalid & core_reset_n;
  assign pready = regs_pready & apb_reset_n;
  assign pslverr = regs_pslverr & apb_reset_n;
  assign prdata = regs_prdata & {32{apb_reset_n}};
  assign irq = regs_irq & apb_reset_n;

endmodule
