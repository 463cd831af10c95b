// Output merger: per-engine beat FIFOs, round-robin by beat, and the m_axis register slice.
module lzd_merger (
  input  wire         clk,
  input  wire         rst_n,

  // ENGINE OUTPUTS
  input  wire [511:0] out_data,
  input  wire [63:0]  out_keep,
  input  wire [3:0]   out_last,
  input  wire [15:0]  sts_code,
  input  wire [3:0]   out_valid,
  output reg  [3:0]   out_ready,
  input  wire [3:0]   engine_active,
  input  wire [63:0]  engine_tag,

  // DISCARD CLOSING BEATS
  input  wire         discard_valid,
  input  wire [15:0]  discard_tag,
  output wire         discard_taken,

  // DECOMPRESSED OUTPUT PORT
  output reg  [127:0] m_axis_tdata,         // pure data, qualified by m_axis_tvalid
  output reg  [15:0]  m_axis_tkeep,
  output reg  [15:0]  m_axis_tid,
  output reg  [3:0]   m_axis_tuser,
  output reg          m_axis_tlast,
  output reg          m_axis_tvalid,        // before the reset gate in the top
  input  wire         m_axis_tready,

  // CLOSING BEAT EVENTS
  output reg          event_valid,
  output reg  [3:0]   event_code,           // pure data, qualified by event_valid
  output reg  [2:0]   event_source          // engine 0 to 3, 4 for a discard entry
);

  // ENGINE FIFOS
  // Two entries per engine, so out_ready can come from a flop at full rate.
  // The tag is stored with each beat because the engine can take its next
  // record while its closing beat still waits here.
  reg [127:0] fifo_data [0:7];              // pure data, entry 2e+p of engine e
  reg [15:0]  fifo_keep [0:7];
  reg [15:0]  fifo_tag [0:7];
  reg [3:0]   fifo_user [0:7];
  reg [7:0]   fifo_last;
  reg [3:0]   fifo_write_pointer;
  reg [3:0]   fifo_read_pointer;
  reg [1:0]   fifo_count [0:3];

  reg [3:0]   fifo_push;
  reg [3:0]   fifo_pop;
  reg [1:0]   fifo_count_next [0:3];

  // SLICE
  reg [127:0] skid_data;                    // pure data, qualified by skid_valid
  reg [15:0]  skid_keep;
  reg [15:0]  skid_tag;
  reg [3:0]   skid_user;
  reg         skid_last;
  reg [2:0]   skid_source;
  reg         skid_valid;
  reg [2:0]   m_source;

  // ARBITER
  reg  [4:0]  request;
  reg  [2:0]  last_grant;
  reg  [2:0]  grant;
  wire [4:0]  request_upper = request & ~((5'd2 << last_grant) - 5'd1);
  wire        slice_ready = !skid_valid;
  wire        up_valid = slice_ready & (|request);

  always @* begin : request_decode
    integer i;
    for (i = 0; i < 4; i = i + 1)
      request[i] = fifo_count[i] != 2'd0;
    request[4] = discard_valid;
  end

  always @* begin : arbiter
    integer i;
    grant = 3'd0;
    if (|request_upper) begin
      for (i = 4; i >= 0; i = i - 1)
        if (request_upper[i])
          grant = i[2:0];
    end else begin
      for (i = 4; i >= 0; i = i - 1)
        if (request[i])
          grant = i[2:0];
    end
  end

  assign discard_taken = up_valid & (grant == 3'd4);

  // Selected beat.
  wire [2:0]   up_entry = {grant[1:0], fifo_read_pointer[grant[1:0]]};
  wire         up_discard = grant[2];
  wire [127:0] up_data = up_discard ? 128'd0 : fifo_data[up_entry];
  wire [15:0]  up_keep = up_discard ? 16'd0 : fifo_keep[up_entry];
  wire [15:0]  up_tag = up_discard ? discard_tag : fifo_tag[up_entry];
  wire [3:0]   up_user = up_discard ? 4'd1 : fifo_user[up_entry];
  wire         up_last = up_discard | fifo_last[up_entry];

  // FIFO UPDATE
  always @* begin : fifo_control
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      fifo_push[i] = out_valid[i] & out_ready[i];
      fifo_pop[i] = up_valid & (grant == i[2:0]);
      fifo_count_next[i] = fifo_count[i] + {1'b0, fifo_push[i]} - {1'b0, fifo_pop[i]};
    end
  end

  always @(posedge clk) begin : fifo_data_write
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      if (fifo_push[i]) begin
        fifo_data[2 * i + fifo_write_pointer[i]] <= out_data[i * 128 +: 128];
        fifo_keep[2 * i + fifo_write_pointer[i]] <= out_keep[i * 16 +: 16];
        fifo_tag[2 * i + fifo_write_pointer[i]] <= engine_tag[i * 16 +: 16];
        fifo_user[2 * i + fifo_write_pointer[i]] <= out_last[i] ? sts_code[i * 4 +: 4] : 4'd0;
      end
    end
  end

  always @(posedge clk) begin : fifo_state
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      if (!rst_n) begin
        fifo_write_pointer[i] <= 1'b0;
        fifo_read_pointer[i] <= 1'b0;
        fifo_count[i] <= 2'd0;
        fifo_last[2 * i] <= 1'b0;
        fifo_last[2 * i + 1] <= 1'b0;
        out_ready[i] <= 1'b0;
      end else begin
        if (fifo_push[i]) begin
          fifo_last[2 * i + fifo_write_pointer[i]] <= out_last[i];
          fifo_write_pointer[i] <= !fifo_write_pointer[i];
        end
        if (fifo_pop[i])
          fifo_read_pointer[i] <= !fifo_read_pointer[i];
        fifo_count[i] <= fifo_count_next[i];
        out_ready[i] <= engine_active[i] & (fifo_count_next[i] != 2'd2);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      last_grant <= 3'd4;
    else if (up_valid)
      last_grant <= grant;
  end

  // REGISTER SLICE
  // m_axis_tready only steers the output and skid loads, and the arbiter
  // sees the registered skid state.
  wire main_free = !m_axis_tvalid | m_axis_tready;
  wire main_load = main_free & (skid_valid | up_valid);

  always @(posedge clk) begin
    if (main_load)
      m_axis_tdata <= skid_valid ? skid_data : up_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= 16'd0;
      m_axis_tid <= 16'd0;
      m_axis_tuser <= 4'd0;
      m_axis_tlast <= 1'b0;
      m_source <= 3'd0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free)
        m_axis_tvalid <= skid_valid | up_valid;
      if (main_load) begin
        m_axis_tkeep <= skid_valid ? skid_keep : up_keep;
        m_axis_tid <= skid_valid ? skid_tag : up_tag;
        m_axis_tuser <= skid_valid ? skid_user : up_user;
        m_axis_tlast <= skid_valid ? skid_last : up_last;
        m_source <= skid_valid ? skid_source : grant;
      end
      if (main_free)
        skid_valid <= 1'b0;
      else if (up_valid)
        skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!main_free & up_valid) begin
      skid_data <= up_data;
      skid_keep <= up_keep;
      skid_tag <= up_tag;
      skid_user <= up_user;
      skid_last <= up_last;
      skid_source <= grant;
    end
  end

  // CLOSING BEAT EVENTS
  wire closing_taken = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= closing_taken;
  end

  always @(posedge clk) begin
    if (closing_taken) begin
      event_code <= m_axis_tuser;
      event_source <= m_source;
    end
  end

endmodule
