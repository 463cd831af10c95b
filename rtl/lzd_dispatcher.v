// Descriptor queue, engine assignment and compressed-word reads into the four engines.
module lzd_dispatcher (
  input  wire         clk,
  input  wire         rst_n,

  // DESCRIPTOR PORT
  input  wire [63:0]  s_desc_data,
  input  wire         s_desc_valid,
  output reg          s_desc_ready,         // before the reset gate in the top

  input  wire         pause,
  output reg          core_ready,           // engines out of reset, ports open

  // INPUT BUFFER
  output wire         entry_push,
  output reg  [2:0]   entry_slot,
  output wire         entry_discard,
  input  wire         entry_done,
  input  wire [2:0]   entry_done_slot,
  input  wire         entry_done_discard,
  input  wire [7:0]   slot_readable,
  output wire         read_valid,
  output wire [2:0]   read_slot,
  input  wire [127:0] read_data,
  input  wire         read_last,
  input  wire [4:0]   read_bytes,

  // ENGINES
  output wire [3:0]   gate_enable,
  output reg  [3:0]   cmd_valid,
  input  wire [3:0]   cmd_ready,
  output reg  [59:0]  cmd_unc_len,
  output reg  [7:0]   cmd_lc,
  output reg  [7:0]   cmd_lp,
  output reg  [11:0]  cmd_pb,
  output reg  [511:0] in_data,              // pure data, qualified by in_valid
  output reg  [3:0]   in_last,
  output reg  [19:0]  in_bytes,
  output reg  [3:0]   in_valid,
  input  wire [3:0]   in_ready,
  input  wire [3:0]   sts_idle,

  // MERGER AND STATUS
  output wire [3:0]   engine_active,
  output wire [3:0]   engine_busy,
  output reg  [63:0]  engine_tag,
  output reg          discard_valid,
  output reg  [15:0]  discard_tag,          // pure data, qualified by discard_valid
  input  wire         discard_taken
);

  localparam ENGINE_RESET   = 3'd0;
  localparam ENGINE_IDLE    = 3'd1;
  localparam ENGINE_OFF     = 3'd2;
  localparam ENGINE_OPEN    = 3'd3;
  localparam ENGINE_COMMAND = 3'd4;
  localparam ENGINE_BUSY    = 3'd5;

  // RESET HOLD
  // The engines' gates stay open for 16 cycles after the reset is released,
  // and the ports stay closed for as long.
  reg [3:0] hold_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      hold_count <= hold_count + 4'd1;
      core_ready <= hold_count == 4'd15;
    end
  end

  // DESCRIPTOR REGISTER
  reg  [63:0] desc_data;                  // pure data, qualified by desc_valid
  reg         desc_valid;
  wire        desc_accept = s_desc_valid & s_desc_ready;

  always @(posedge clk) begin
    if (desc_accept)
      desc_data <= s_desc_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else
      desc_valid <= desc_accept;
  end

  // FIELD CHECK
  wire [15:0] desc_tag = desc_data[15:0];
  wire [15:0] desc_cmp_len = desc_data[31:16];
  wire [14:0] desc_unc_len = desc_data[46:32];
  wire [3:0]  desc_lc = desc_data[51:48];
  wire [3:0]  desc_lp = desc_data[55:52];
  wire [3:0]  desc_pb = desc_data[59:56];
  wire [4:0]  desc_lc_lp = {1'b0, desc_lc} + {1'b0, desc_lp};
  wire        desc_ok = (desc_cmp_len >= 16'd5) & (desc_unc_len != 15'd0) & (desc_unc_len <= 15'd16384) & (desc_lc_lp <= 5'd3) & (desc_pb <= 4'd4);

  // SLOT TABLE
  // Eight slots cover four waiting entries and the four records on engines,
  // so a free slot always exists when a descriptor is registered.
  reg [7:0]  slot_live;
  reg [15:0] slot_tag [0:7];              // pure data, written on allocation
  reg [14:0] slot_unc_len [0:7];
  reg [1:0]  slot_lc [0:7];
  reg [1:0]  slot_lp [0:7];
  reg [2:0]  slot_pb [0:7];
  reg [7:0]  closing_pending;             // discard entries whose beats are all dropped

  always @* begin : find_slot
    integer i;
    entry_slot = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (!slot_live[i])
        entry_slot = i[2:0];
  end

  assign entry_push = desc_valid;
  assign entry_discard = !desc_ok;

  always @(posedge clk) begin
    if (desc_valid) begin
      slot_tag[entry_slot] <= desc_tag;
      slot_unc_len[entry_slot] <= desc_unc_len;
      slot_lc[entry_slot] <= desc_lc[1:0];
      slot_lp[entry_slot] <= desc_lp[1:0];
      slot_pb[entry_slot] <= desc_pb[2:0];
    end
  end

  // WAIT ORDER
  // Valid entries in arrival order until an engine takes them.
  reg [2:0] wait_slot [0:3];
  reg [2:0] wait_write_pointer;
  reg [2:0] wait_read_pointer;
  wire      wait_present = wait_write_pointer != wait_read_pointer;
  wire [2:0] wait_head = wait_slot[wait_read_pointer[1:0]];

  always @(posedge clk) begin
    if (desc_valid & desc_ok)
      wait_slot[wait_write_pointer[1:0]] <= entry_slot;
  end

  // ENGINE STATE
  reg [2:0] engine_state [0:3];
  reg [1:0] engine_count [0:3];
  reg [3:0] engine_seen_busy;
  reg [2:0] engine_slot [0:3];            // pure data, written on assignment
  reg [3:0] engine_free;
  reg [3:0] engine_retire;
  // The root gates' enables are registers: gate_open[i] equals engine_state[i] != ENGINE_OFF in
  // every cycle after reset (formal/invariants.sby), so each gate's enable comes from one
  // register and no logic. The gate is clocked near the root, about 860 ps before the
  // registers at SS, which leaves that path about 190 ps.
  reg [3:0] gate_open;

  always @* begin : engine_decode
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      engine_free[i] = (engine_state[i] == ENGINE_IDLE) | (engine_state[i] == ENGINE_OFF);
      engine_retire[i] = (engine_state[i] == ENGINE_BUSY) & engine_seen_busy[i] & sts_idle[i];
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : engine_flags
      assign gate_enable[g] = gate_open[g];
      assign engine_active[g] = (engine_state[g] == ENGINE_COMMAND) | (engine_state[g] == ENGINE_BUSY);
      assign engine_busy[g] = (engine_state[g] == ENGINE_OPEN) | engine_active[g];
    end
  endgenerate

  // ASSIGNMENT
  // The oldest waiting valid entry goes to the lowest free engine.
  reg [1:0] assign_engine;

  always @* begin : find_engine
    integer i;
    assign_engine = 2'd0;
    for (i = 3; i >= 0; i = i - 1)
      if (engine_free[i])
        assign_engine = i[1:0];
  end

  wire assign_now = core_ready & !pause & wait_present & (|engine_free);

  // DISCARD CLOSING BEATS
  reg [2:0] closing_slot;

  always @* begin : find_closing
    integer i;
    closing_slot = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (closing_pending[i])
        closing_slot = i[2:0];
  end

  wire discard_load = (|closing_pending) & (!discard_valid | discard_taken);

  always @(posedge clk) begin
    if (!rst_n)
      discard_valid <= 1'b0;
    else if (discard_load | discard_taken)
      discard_valid <= discard_load;
  end

  always @(posedge clk) begin
    if (discard_load)
      discard_tag <= slot_tag[closing_slot];
  end

  // QUEUE OCCUPANCY
  // Entries count as waiting from the descriptor handshake until an engine
  // takes them or, for a discard entry, until its closing beat is loaded.
  reg  [2:0] waiting;
  wire [2:0] waiting_next = waiting + {2'd0, desc_accept} - {2'd0, assign_now} - {2'd0, discard_load};

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 3'd0;
      s_desc_ready <= 1'b0;
      wait_write_pointer <= 3'd0;
      wait_read_pointer <= 3'd0;
    end else begin
      waiting <= waiting_next;
      s_desc_ready <= core_ready & (waiting_next < 3'd4);
      if (desc_valid & desc_ok)
        wait_write_pointer <= wait_write_pointer + 3'd1;
      if (assign_now)
        wait_read_pointer <= wait_read_pointer + 3'd1;
    end
  end

  // SLOT LIFETIME
  always @(posedge clk) begin : slot_lifetime
    integer i;
    if (!rst_n) begin
      slot_live <= 8'd0;
      closing_pending <= 8'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (desc_valid & (entry_slot == i[2:0]))
          slot_live[i] <= 1'b1;
        else if (discard_load & (closing_slot == i[2:0]))
          slot_live[i] <= 1'b0;
        else if ((engine_retire[0] & (engine_slot[0] == i[2:0])) | (engine_retire[1] & (engine_slot[1] == i[2:0])) | (engine_retire[2] & (engine_slot[2] == i[2:0])) | (engine_retire[3] & (engine_slot[3] == i[2:0])))
          slot_live[i] <= 1'b0;
        if (entry_done & entry_done_discard & (entry_done_slot == i[2:0]))
          closing_pending[i] <= 1'b1;
        else if (discard_load & (closing_slot == i[2:0]))
          closing_pending[i] <= 1'b0;
      end
    end
  end

  // ROOT GATE ENABLES
  // Each enable is loaded in every cycle from the engine's next state, so that its register
  // has no hold feedback and its output net goes to the gate alone. The gate closes only as
  // an idle engine is switched off, and stays closed while it is off and not assigned.
  always @(posedge clk) begin : gate_enables
    integer i;
    reg chosen;
    for (i = 0; i < 4; i = i + 1) begin
      chosen = assign_now & (assign_engine == i[1:0]);
      gate_open[i] <= !rst_n
                      | !(((engine_state[i] == ENGINE_IDLE) & !chosen & sts_idle[i] & (engine_count[i] == 2'd1))
                          | ((engine_state[i] == ENGINE_OFF) & !chosen));
    end
  end

  // ENGINE SEQUENCE
  // RESET: gate open until the hold ends and the engine reports idle.
  // IDLE: gate open, closes after two cycles of sts_idle with nothing pending.
  // OPEN: gate open for three cycles before cmd_valid is raised.
  // COMMAND, BUSY: the engine holds the record until sts_idle returns.
  always @(posedge clk) begin : engine_sequence
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      if (!rst_n) begin
        engine_state[i] <= ENGINE_RESET;
        engine_count[i] <= 2'd0;
        engine_seen_busy[i] <= 1'b0;
        cmd_valid[i] <= 1'b0;
      end else begin
        case (engine_state[i])
          ENGINE_RESET: begin
            if (core_ready & sts_idle[i]) begin
              engine_state[i] <= ENGINE_IDLE;
              engine_count[i] <= 2'd1;
            end
          end
          ENGINE_IDLE: begin
            if (assign_now & (assign_engine == i[1:0])) begin
              engine_state[i] <= ENGINE_OPEN;
              engine_count[i] <= 2'd0;
            end else if (!sts_idle[i]) begin
              engine_count[i] <= 2'd0;
            end else if (engine_count[i] == 2'd1) begin
              engine_state[i] <= ENGINE_OFF;
            end else begin
              engine_count[i] <= engine_count[i] + 2'd1;
            end
          end
          ENGINE_OFF: begin
            if (assign_now & (assign_engine == i[1:0])) begin
              engine_state[i] <= ENGINE_OPEN;
              engine_count[i] <= 2'd0;
            end
          end
          ENGINE_OPEN: begin
            engine_count[i] <= engine_count[i] + 2'd1;
            if (engine_count[i] == 2'd2) begin
              engine_state[i] <= ENGINE_COMMAND;
              cmd_valid[i] <= 1'b1;
            end
          end
          ENGINE_COMMAND: begin
            if (cmd_ready[i]) begin
              engine_state[i] <= ENGINE_BUSY;
              engine_seen_busy[i] <= 1'b0;
              cmd_valid[i] <= 1'b0;
            end
          end
          ENGINE_BUSY: begin
            if (!sts_idle[i])
              engine_seen_busy[i] <= 1'b1;
            if (engine_retire[i]) begin
              engine_state[i] <= ENGINE_IDLE;
              engine_count[i] <= 2'd1;
            end
          end
          default: begin
            engine_state[i] <= ENGINE_RESET;
          end
        endcase
      end
    end
  end

  // Command fields and tag, loaded on assignment.
  always @(posedge clk) begin : command_fields
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      if (!rst_n) begin
        cmd_unc_len[i * 15 +: 15] <= 15'd0;
        cmd_lc[i * 2 +: 2] <= 2'd0;
        cmd_lp[i * 2 +: 2] <= 2'd0;
        cmd_pb[i * 3 +: 3] <= 3'd0;
        engine_tag[i * 16 +: 16] <= 16'd0;
      end else if (assign_now & (assign_engine == i[1:0])) begin
        cmd_unc_len[i * 15 +: 15] <= slot_unc_len[wait_head];
        cmd_lc[i * 2 +: 2] <= slot_lc[wait_head];
        cmd_lp[i * 2 +: 2] <= slot_lp[wait_head];
        cmd_pb[i * 3 +: 3] <= slot_pb[wait_head];
        engine_tag[i * 16 +: 16] <= slot_tag[wait_head];
      end
    end
  end

  always @(posedge clk) begin
    if (assign_now)
      engine_slot[assign_engine] <= wait_head;
  end

  // WORD READS
  // One buffer read a cycle, round-robin over the engines whose input
  // register is empty and whose record has a word stored. The choice is
  // registered: the buffer reads in the cycle after it (read_valid and
  // read_slot come from registers), and the word returns a cycle later, so the
  // choice and the buffer's read-side updates sit in different cycles. An
  // engine stays pending from its choice until its word is loaded.
  reg  [3:0] read_pending;
  reg  [3:0] read_eligible;
  reg  [1:0] read_last_engine;
  reg  [1:0] read_engine;
  reg        read_request;
  reg  [2:0] read_request_slot;
  reg  [1:0] read_request_engine;
  reg  [1:0] read_engine_q;
  reg        read_launched;
  wire       read_choose = |read_eligible;
  wire [3:0] read_upper = read_eligible & ~((4'd2 << read_last_engine) - 4'd1);

  always @* begin : read_decode
    integer i;
    for (i = 0; i < 4; i = i + 1)
      read_eligible[i] = (engine_state[i] == ENGINE_BUSY) & !in_valid[i] & !read_pending[i] & slot_readable[engine_slot[i]];
  end

  always @* begin : read_arbiter
    integer i;
    read_engine = 2'd0;
    if (|read_upper) begin
      for (i = 3; i >= 0; i = i - 1)
        if (read_upper[i])
          read_engine = i[1:0];
    end else begin
      for (i = 3; i >= 0; i = i - 1)
        if (read_eligible[i])
          read_engine = i[1:0];
    end
  end

  assign read_valid = read_request;
  assign read_slot = read_request_slot;

  always @(posedge clk) begin : read_return
    integer i;
    if (!rst_n) begin
      read_pending <= 4'd0;
      read_last_engine <= 2'd0;
      read_request <= 1'b0;
      read_request_slot <= 3'd0;
      read_request_engine <= 2'd0;
      read_launched <= 1'b0;
      read_engine_q <= 2'd0;
      in_valid <= 4'd0;
      in_last <= 4'd0;
      in_bytes <= 20'd0;
    end else begin
      read_request <= read_choose;
      if (read_choose) begin
        read_last_engine <= read_engine;
        read_request_engine <= read_engine;
        read_request_slot <= engine_slot[read_engine];
      end
      read_launched <= read_request;
      if (read_request)
        read_engine_q <= read_request_engine;
      for (i = 0; i < 4; i = i + 1) begin
        if (read_choose & (read_engine == i[1:0]))
          read_pending[i] <= 1'b1;
        else if (read_launched & (read_engine_q == i[1:0]))
          read_pending[i] <= 1'b0;
        if (read_launched & (read_engine_q == i[1:0])) begin
          in_valid[i] <= 1'b1;
          in_last[i] <= read_last;
          in_bytes[i * 5 +: 5] <= read_bytes;
        end else if (in_ready[i]) begin
          in_valid[i] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : read_data_load
    integer i;
    for (i = 0; i < 4; i = i + 1)
      if (read_launched & (read_engine_q == i[1:0]))
        in_data[i * 128 +: 128] <= read_data;
  end

endmodule
