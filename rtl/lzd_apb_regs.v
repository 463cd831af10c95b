// APB registers and the status and event crossing from the core clock.
module lzd_apb_regs (
  // CORE SIDE
  input  wire        clk,
  input  wire        rst_n,
  input  wire        event_valid,
  input  wire [3:0]  event_code,
  input  wire [2:0]  event_source,
  input  wire [3:0]  engine_busy,
  input  wire        core_ready,
  output wire        pause,

  // APB SIDE
  input  wire        pclk,
  input  wire        presetn,
  input  wire [11:0] paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output reg         irq
);

  // CORE SIDE SYNCHRONIZERS
  wire apb_alive;
  wire ack_core;
  wire ack;
  reg  ctrl_pause;

  lzd_sync u_apb_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (presetn),
    .q    (apb_alive)
  );

  lzd_sync u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack),
    .q    (ack_core)
  );

  lzd_sync u_pause_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ctrl_pause),
    .q    (pause)
  );

  // CROSSING GUARD
  // After a core reset no new request is raised for 32 cycles. A request that
  // the reset cut short can still be seen by the APB side for up to three
  // pclk cycles, and the held word must not change under it.
  reg [5:0] guard_count;
  wire      guard_done = guard_count[5];

  always @(posedge clk) begin
    if (!rst_n)
      guard_count <= 6'd0;
    else if (!guard_done)
      guard_count <= guard_count + 6'd1;
  end

  // EVENT DECODE
  wire       event_error = event_valid & (event_code != 4'd0);
  wire [2:0] event_flags;
  wire [3:0] event_distance;

  assign event_flags[0] = event_valid & (event_code == 4'd1);
  assign event_flags[1] = event_valid & (event_code == 4'd2);
  assign event_flags[2] = event_valid & (event_code == 4'd3);

  // Code 4 has a lane per engine, reserved for the distance check.
  assign event_distance[0] = event_valid & (event_code == 4'd4) & (event_source == 3'd0);
  assign event_distance[1] = event_valid & (event_code == 4'd4) & (event_source == 3'd1);
  assign event_distance[2] = event_valid & (event_code == 4'd4) & (event_source == 3'd2);
  assign event_distance[3] = event_valid & (event_code == 4'd4) & (event_source == 3'd3);

  // PENDING EVENTS AND REQUEST
  // Four-phase handshake. The transfer word is loaded with req low and held
  // while req or its acknowledge is high, so the APB side takes it as
  // qualified data. Events go on collecting meanwhile.
  reg [9:0] pending_blocks;
  reg [9:0] pending_errors;
  reg [2:0] pending_flags;
  reg [3:0] pending_distance;
  reg [3:0] sent_busy;
  reg       sent_valid;
  reg       req;

  reg [9:0] xfer_blocks;                    // pure data, loaded before req rises
  reg [9:0] xfer_errors;
  reg [2:0] xfer_flags;
  reg [3:0] xfer_distance;
  reg [3:0] xfer_busy;

  wire send_idle = !req & !ack_core & guard_done;
  wire send_due = (pending_blocks != 10'd0) | !sent_valid | (sent_busy != engine_busy);
  wire send = send_idle & send_due;

  // Events are dropped while the APB side is in reset. The handshake goes on
  // carrying BUSY, so that STATUS is current in the first access after it.
  always @(posedge clk) begin
    if (!rst_n) begin
      sent_busy <= 4'd0;
      sent_valid <= 1'b0;
      req <= 1'b0;
    end else if (send) begin
      sent_busy <= engine_busy;
      sent_valid <= 1'b1;
      req <= 1'b1;
    end else if (req & ack_core) begin
      req <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n | !apb_alive) begin
      pending_blocks <= 10'd0;
      pending_errors <= 10'd0;
      pending_flags <= 3'd0;
      pending_distance <= 4'd0;
    end else if (send) begin
      pending_blocks <= {9'd0, event_valid};
      pending_errors <= {9'd0, event_error};
      pending_flags <= event_flags;
      pending_distance <= event_distance;
    end else if (event_valid) begin
      pending_blocks <= pending_blocks + 10'd1;
      pending_errors <= pending_errors + {9'd0, event_error};
      pending_flags <= pending_flags | event_flags;
      pending_distance <= pending_distance | event_distance;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      xfer_blocks <= pending_blocks;
      xfer_errors <= pending_errors;
      xfer_flags <= pending_flags;
      xfer_distance <= pending_distance;
      xfer_busy <= engine_busy;
    end
  end

  // APB SIDE SYNCHRONIZERS
  // The synchronized request is the acknowledge, so the word is taken one
  // pclk cycle after the acknowledge rises and well before the core side
  // can see it.
  wire core_ready_apb;
  reg  req_taken;
  wire capture = ack & !req_taken;

  // The handshake and the core-ready synchronizer are free of the APB reset,
  // which leaves the core running. Captures during the reset still update
  // STATUS.BUSY, while the reset holds the other registers.
  lzd_sync u_req_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (req),
    .q    (ack)
  );

  lzd_sync u_core_ready_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_ready),
    .q    (core_ready_apb)
  );

  always @(posedge pclk)
    req_taken <= ack;

  // REGISTERS
  localparam [31:0] BLOCK_ID = 32'h4C5A4401;

  reg [2:0]  err_status;
  reg [2:0]  irq_mask;
  reg [31:0] block_count;
  reg [31:0] error_count;
  reg [3:0]  status_busy;

  wire [9:0] address = paddr[11:2];
  wire       access = psel & penable & !pready;
  wire       mapped = address <= 10'd6;
  wire       write_access = access & pwrite & mapped;
  wire [2:0] err_clear = (write_access & (address == 10'd3)) ? pwdata[2:0] : 3'd0;
  wire [2:0] err_set = capture ? xfer_flags : 3'd0;
  wire [2:0] err_next = (err_status & ~err_clear) | err_set;
  wire [2:0] mask_next = (write_access & (address == 10'd4)) ? pwdata[2:0] : irq_mask;

  // ERR_STATUS bits 11:8 stay zero until the distance check is added, so
  // xfer_distance has no register here yet.
  always @(posedge pclk) begin
    if (!presetn) begin
      ctrl_pause <= 1'b0;
      err_status <= 3'd0;
      irq_mask <= 3'd0;
      irq <= 1'b0;
    end else begin
      if (write_access & (address == 10'd1))
        ctrl_pause <= pwdata[0];
      err_status <= err_next;
      irq_mask <= mask_next;
      irq <= |(err_next & mask_next);
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      block_count <= 32'd0;
      error_count <= 32'd0;
    end else if (capture) begin
      block_count <= block_count + {22'd0, xfer_blocks};
      error_count <= error_count + {22'd0, xfer_errors};
    end
  end

  // BUSY copies the engines, which run on through an APB reset, so only the
  // core reset clears it.
  always @(posedge pclk) begin
    if (!core_ready_apb)
      status_busy <= 4'd0;
    else if (capture)
      status_busy <= xfer_busy;
  end

  // READ DATA
  // BUSY is masked by the same core_ready_apb sample that gives CORE_RESET,
  // because status_busy clears only on the edge after it falls.
  wire [3:0] busy_read = core_ready_apb ? status_busy : 4'd0;
  reg [31:0] read_value;

  always @* begin
    case (address)
      10'd0:   read_value = BLOCK_ID;
      10'd1:   read_value = {31'd0, ctrl_pause};
      10'd2:   read_value = {23'd0, !core_ready_apb, 4'd0, busy_read};
      10'd3:   read_value = {29'd0, err_status};
      10'd4:   read_value = {29'd0, irq_mask};
      10'd5:   read_value = block_count;
      10'd6:   read_value = error_count;
      default: read_value = 32'd0;
    endcase
  end

  // TRANSFER
  // pready rises in the second cycle of the access phase, without needing
  // the setup phase, so an access that starts while the reset is being
  // released still completes.
  always @(posedge pclk) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (access) begin
      pready <= 1'b1;
      pslverr <= !mapped;
      prdata <= pwrite ? 32'd0 : read_value;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

endmodule
