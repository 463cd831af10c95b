// Match copier with the command queue, the rotate and replicate network and the write register.
module lzd_copier #(
  parameter COPY_BYTES = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         blk_start,

  input  wire         cq_valid,
  output reg          cq_ready,
  input  wire [1:0]   cq_kind,
  input  wire [7:0]   cq_literal,
  input  wire [8:0]   cq_length,
  input  wire [13:0]  cq_rep0,
  input  wire [3:0]   cq_status,

  output reg          rt_valid,
  output reg  [7:0]   rt_prev_byte,
  output reg  [7:0]   rt_match_byte,

  output wire         cw_read_valid,
  output wire [9:0]   cw_read_word,
  output wire         cw_read_pair,    // cw_read_next is read too
  output wire [9:0]   cw_read_next,
  input  wire [511:0] cw_read_data,    // bank b in bits 128*b+127:128*b
  output reg          cw_write_valid,
  output reg  [9:0]   cw_write_word,
  output wire [127:0] cw_write_data,
  output wire         cw_more,
  output wire         cw_end_valid,
  output wire [3:0]   cw_end_count,
  output wire [3:0]   cw_end_status,
  output wire [127:0] cw_end_data,
  input  wire         cw_pend_valid,
  input  wire [9:0]   cw_pend_word,
  input  wire         cw_credit
);

  localparam KIND_LITERAL = 2'd0;
  localparam KIND_COPY = 2'd1;
  localparam QUEUE_DEPTH = 4;
  localparam OUT_DEPTH = 4;            // beats held by lzd_window, out_* included
  localparam SEL_BITS = 5 * COPY_BYTES;
  localparam [5:0] COPY_WIDTH = COPY_BYTES;   // six bits, to keep the remainders narrow

  // source one-hot bits
  localparam SRC_CUR = 0;
  localparam SRC_LAST = 1;
  localparam SRC_PREV = 2;
  localparam SRC_HELD = 3;
  localparam SRC_BANK = 4;

  // value mod (rep + 1), for rep up to 15
  function automatic [4:0] small_mod;
    input [4:0] value;
    input [3:0] rep;
    begin
      case (rep)
        4'd0: small_mod = value % 5'd1;
        4'd1: small_mod = value % 5'd2;
        4'd2: small_mod = value % 5'd3;
        4'd3: small_mod = value % 5'd4;
        4'd4: small_mod = value % 5'd5;
        4'd5: small_mod = value % 5'd6;
        4'd6: small_mod = value % 5'd7;
        4'd7: small_mod = value % 5'd8;
        4'd8: small_mod = value % 5'd9;
        4'd9: small_mod = value % 5'd10;
        4'd10: small_mod = value % 5'd11;
        4'd11: small_mod = value % 5'd12;
        4'd12: small_mod = value % 5'd13;
        4'd13: small_mod = value % 5'd14;
        4'd14: small_mod = value % 5'd15;
        4'd15: small_mod = value % 5'd16;
      endcase
    end
  endfunction

  // COMMAND QUEUE

  reg [1:0]  queue_kind   [0:QUEUE_DEPTH-1];
  reg [8:0]  queue_length [0:QUEUE_DEPTH-1];   // literal or status in the low bits
  reg [13:0] queue_rep0   [0:QUEUE_DEPTH-1];
  reg [13:0] queue_source [0:QUEUE_DEPTH-1];   // position of the first source byte
  reg [2:0]  queue_count;
  reg [13:0] tail_pos;                         // write position after the queued commands

  wire       push = cq_valid & cq_ready;
  wire       pop;
  wire [2:0] push_index = queue_count - {2'b00, pop};
  wire [2:0] queue_count_next = queue_count + {2'b00, push} - {2'b00, pop};
  wire [8:0] push_payload = (cq_kind == KIND_COPY) ? cq_length : (cq_kind == KIND_LITERAL) ? {1'b0, cq_literal} : {5'b00000, cq_status};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      cq_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      cq_ready <= (queue_count_next != QUEUE_DEPTH);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_pos <= 14'd0;
    end else if (blk_start) begin
      tail_pos <= 14'd0;
    end else if (push && cq_kind == KIND_LITERAL) begin
      tail_pos <= tail_pos + 14'd1;
    end else if (push && cq_kind == KIND_COPY) begin
      tail_pos <= tail_pos + {5'd0, cq_length};
    end
  end

  // Entries are pure data, qualified by queue_count. An entry loads on every
  // pop to keep push_index off the enable, and an entry that a pop empties
  // takes a stale copy of the one above it.
  genvar gi;
  generate
    for (gi = 0; gi < QUEUE_DEPTH; gi = gi + 1) begin : g_queue
      if (gi < QUEUE_DEPTH - 1) begin : g_shift
        wire take_push = push && (push_index == gi);
        wire take_load = pop || (push && (queue_count == gi));
        always @(posedge clk) begin
          if (take_load) begin
            if (take_push) begin
              queue_kind[gi] <= cq_kind;
              queue_length[gi] <= push_payload;
              queue_rep0[gi] <= cq_rep0;
              queue_source[gi] <= tail_pos + ~cq_rep0;
            end else begin
              queue_kind[gi] <= queue_kind[gi+1];
              queue_length[gi] <= queue_length[gi+1];
              queue_rep0[gi] <= queue_rep0[gi+1];
              queue_source[gi] <= queue_source[gi+1];
            end
          end
        end
      end else begin : g_last
        // A push with a pop at count 3 lands in entry 2 and also fills this
        // entry, which stays empty. cq_ready is low at count 4.
        always @(posedge clk) begin
          if (push && (queue_count == gi)) begin
            queue_kind[gi] <= cq_kind;
            queue_length[gi] <= push_payload;
            queue_rep0[gi] <= cq_rep0;
            queue_source[gi] <= tail_pos + ~cq_rep0;
          end
        end
      end
    end
  endgenerate

  // PLAN STAGE

  reg        ended;                // END taken, waiting for blk_start
  reg        record_any;           // the record has written a byte
  reg [13:0] plan_pos;
  reg        copy_started;
  reg [13:0] plan_src;
  reg [8:0]  plan_left;
  reg        held_valid;
  reg [9:0]  held_index;           // word that held_word holds once the launched item has run
  reg [2:0]  credits;

  wire       plan_active = (queue_count != 3'd0) & ~ended;
  wire [1:0] head_kind = queue_kind[0];
  wire       head_literal = plan_active & (head_kind == KIND_LITERAL);
  wire       head_copy = plan_active & (head_kind == KIND_COPY);
  wire       head_end = plan_active & head_kind[1];
  wire [13:0] head_rep0 = queue_rep0[0];

  wire [3:0] pos_lane = plan_pos[3:0];
  wire [9:0] pos_word = plan_pos[13:4];
  wire [4:0] room = 5'd16 - {1'b0, pos_lane};

  // chunk size and source span
  wire [13:0] src = copy_started ? plan_src : queue_source[0];
  wire [8:0]  left = copy_started ? plan_left : queue_length[0];
  wire [3:0]  src_lane = src[3:0];
  wire [9:0]  src_word = src[13:4];
  wire [9:0]  src_word_next = src_word + 10'd1;
  wire        distance_small = (head_rep0[13:4] == 10'd0);       // distance 16 or less
  wire [4:0]  distance = {1'b0, head_rep0[3:0]} + 5'd1;
  wire [4:0]  chunk_cap = (room < COPY_BYTES) ? room : COPY_BYTES;
  wire [4:0]  chunk = (left < {4'd0, chunk_cap}) ? left[4:0] : chunk_cap;
  wire        chunk_last = (left == {4'd0, chunk});
  wire        chunk_replicates = distance_small & (distance < chunk);
  wire [4:0]  span = chunk_replicates ? distance : chunk;
  wire [5:0]  span_end = {2'b00, src_lane} + {1'b0, span};
  wire [5:0]  chunk_end = {2'b00, src_lane} + {1'b0, chunk};
  wire        match_outside = ~(distance_small & (distance <= chunk));
  wire        span_high = (span_end > 6'd16);
  wire        need_high = span_high | (chunk_last & match_outside & (chunk_end >= 6'd16));

  // where each source word is when the item runs
  wire [9:0] low_behind = pos_word - src_word;
  wire       low_cur = (low_behind == 10'd0);
  wire       low_last = (low_behind == 10'd1);
  wire       low_prev = (low_behind == 10'd2);
  wire       low_held = ~low_cur & ~low_last & ~low_prev & held_valid & (held_index == src_word);
  wire       low_read = ~low_cur & ~low_last & ~low_prev & ~low_held;
  wire       high_cur = (low_behind == 10'd1);
  wire       high_last = (low_behind == 10'd2);
  wire       high_prev = (low_behind == 10'd3);
  wire       high_held = ~high_cur & ~high_last & ~high_prev & held_valid & (held_index == src_word_next);
  wire       high_read = need_high & ~high_cur & ~high_last & ~high_prev & ~high_held;

  // Both words from the banks: fetch the low one into held_word first. After a
  // copy's first chunk, a high word that only supplies the returned match byte
  // is read in the same cycle from its own bank instead. Only the previous
  // chunk's read can have put a word in the conflict register, and that read
  // was the word below the pair, so the pair never meets that bank.
  wire       bubble = low_read & high_read & (span_high | ~copy_started);
  wire       read_pair = head_copy & copy_started & low_read & high_read & ~span_high;
  wire       read_need = head_copy & (low_read | high_read);
  wire [9:0] read_word = low_read ? src_word : src_word_next;

  // A word in the conflict register is written this cycle whatever is read,
  // so a read of that word or of its bank waits a cycle.
  wire       read_hits_write = read_need & cw_pend_valid & (read_word == cw_pend_word);
  wire       read_bank_busy = read_need & cw_pend_valid & (read_word[1:0] == cw_pend_word[1:0]) & ~read_hits_write;
  wire       stall = read_hits_write | read_bank_busy;

  // output beats are reserved at launch
  wire       completes = (head_literal & (pos_lane == 4'd15)) | (head_copy & ~bubble & ({1'b0, pos_lane} + chunk == 5'd16));
  wire       end_beat = head_end & ((pos_lane != 4'd0) | ~record_any);
  wire       credit_ok = (credits != 3'd0) | cw_credit;
  wire       credit_wait = (completes | end_beat) & ~credit_ok;

  wire       launch = plan_active & ~stall & ~credit_wait;
  wire       launch_literal = launch & head_literal;
  wire       launch_chunk = launch & head_copy & ~bubble;
  wire       launch_bubble = launch & head_copy & bubble;
  wire       launch_end = launch & head_end;

  assign pop = launch_literal | launch_end | (launch_chunk & chunk_last);
  assign cw_read_valid = launch & read_need;
  assign cw_read_word = read_word;
  assign cw_read_pair = read_pair;
  assign cw_read_next = src_word_next;

  // byte lanes of the chunk
  wire [15:0] chunk_mask;
  genvar gk;
  generate
    for (gk = 0; gk < 16; gk = gk + 1) begin : g_mask
      assign chunk_mask[gk] = (gk >= pos_lane) && (gk < {1'b0, pos_lane} + chunk);
    end
  endgenerate

  // network lane j serves write lane k with k mod COPY_BYTES = j
  wire [SEL_BITS-1:0] lane_sel;
  genvar gj;
  generate
    for (gj = 0; gj < COPY_BYTES; gj = gj + 1) begin : g_sel
      wire [5:0] offset_wide = gj + 2 * COPY_BYTES - pos_lane;
      wire [4:0] offset = offset_wide % COPY_WIDTH;
      wire [4:0] phase = distance_small ? small_mod(offset, head_rep0[3:0]) : offset;
      assign lane_sel[5*gj +: 5] = {1'b0, src_lane} + phase;
    end
  endgenerate

  wire [4:0] prev_phase = distance_small ? small_mod(chunk - 5'd1, head_rep0[3:0]) : chunk - 5'd1;
  wire [4:0] match_phase = distance_small ? small_mod(chunk, head_rep0[3:0]) : chunk;

  // source selects
  wire [7:0] low_src;
  wire [7:0] high_src;
  assign low_src[SRC_CUR] = low_cur;
  assign low_src[SRC_LAST] = low_last;
  assign low_src[SRC_PREV] = low_prev;
  assign low_src[SRC_HELD] = low_held;
  assign high_src[SRC_CUR] = need_high & high_cur;
  assign high_src[SRC_LAST] = need_high & high_last;
  assign high_src[SRC_PREV] = need_high & high_prev;
  assign high_src[SRC_HELD] = need_high & high_held;
  generate
    for (gk = 0; gk < 4; gk = gk + 1) begin : g_bank_sel
      assign low_src[SRC_BANK+gk] = low_read & (src_word[1:0] == gk);
      assign high_src[SRC_BANK+gk] = high_read & ~bubble & (src_word_next[1:0] == gk);
    end
  endgenerate

  // held_word reloads only from a complete word that may be needed again
  wire       held_from_high = need_high & ~bubble;
  wire       held_load = (launch_chunk | launch_bubble) & (held_from_high ? (high_prev | high_read) : (low_prev | low_read));
  wire [9:0] held_load_index = held_from_high ? src_word_next : src_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b1;
      record_any <= 1'b0;
      plan_pos <= 14'd0;
      copy_started <= 1'b0;
      held_valid <= 1'b0;
    end else if (blk_start) begin
      ended <= 1'b0;
      record_any <= 1'b0;
      plan_pos <= 14'd0;
      copy_started <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (launch_end)
        ended <= 1'b1;
      if (launch_literal | launch_chunk)
        record_any <= 1'b1;
      if (launch_literal)
        plan_pos <= plan_pos + 14'd1;
      else if (launch_chunk)
        plan_pos <= plan_pos + {9'd0, chunk};
      if (launch_chunk)
        copy_started <= ~chunk_last;
      else if (launch_bubble)
        copy_started <= 1'b1;
      if (held_load)
        held_valid <= 1'b1;
    end
  end

  // copy progress, pure data behind copy_started
  always @(posedge clk) begin
    if (launch_chunk) begin
      plan_src <= src + {9'd0, chunk};
      plan_left <= left - {4'd0, chunk};
    end else if (launch_bubble) begin
      plan_src <= src;
      plan_left <= left;
    end
  end

  // pure data behind held_valid
  always @(posedge clk) begin
    if (held_load)
      held_index <= held_load_index;
  end

  always @(posedge clk) begin
    if (!rst_n)
      credits <= OUT_DEPTH;
    else
      credits <= credits + {2'b00, cw_credit} - {2'b00, launch & (completes | end_beat)};
  end

  // EXECUTE STAGE

  reg [15:0]         ex_net_mask;
  reg [15:0]         ex_literal_mask;
  reg                ex_complete;
  reg                ex_held_load;
  reg                ex_more;
  reg                ex_end;
  reg                ex_rt;
  reg [7:0]          ex_literal;
  reg [SEL_BITS-1:0] ex_sel;
  reg [7:0]          ex_low_src;
  reg [7:0]          ex_high_src;
  reg                ex_held_high;
  reg [9:0]          ex_word;
  reg [3:0]          ex_end_count;
  reg [3:0]          ex_end_status;
  reg [4:0]          ex_rt_prev_sel;
  reg [4:0]          ex_rt_match_sel;

  always @(posedge clk) begin
    if (!rst_n) begin
      ex_net_mask <= 16'd0;
      ex_literal_mask <= 16'd0;
      ex_complete <= 1'b0;
      ex_held_load <= 1'b0;
      ex_more <= 1'b0;
      ex_end <= 1'b0;
      ex_rt <= 1'b0;
    end else begin
      ex_net_mask <= launch_chunk ? chunk_mask : 16'd0;
      ex_literal_mask <= launch_literal ? (16'd1 << pos_lane) : 16'd0;
      ex_complete <= launch & completes;
      ex_held_load <= held_load;
      ex_more <= (launch_literal | launch_chunk) & (pos_lane == 4'd0);
      ex_end <= launch_end;
      ex_rt <= launch_chunk & chunk_last;
    end
  end

  // item fields, pure data qualified by the flags above and read only in the
  // cycle after they load, so plan_active rather than launch enables them
  always @(posedge clk) begin
    if (plan_active) begin
      ex_literal <= queue_length[0][7:0];
      ex_sel <= lane_sel;
      ex_low_src <= low_src;
      ex_high_src <= high_src;
      ex_held_high <= held_from_high;
      ex_word <= pos_word;
      ex_end_count <= pos_lane;
      ex_end_status <= queue_length[0][3:0];
      ex_rt_prev_sel <= {1'b0, src_lane} + prev_phase;
      ex_rt_match_sel <= {1'b0, src_lane} + match_phase;
    end
  end

  // SOURCE WINDOW AND NETWORK

  // Data registers: written before any item reads them, except for bytes
  // that a match reaching before the record start takes, which are undefined.
  reg [127:0] write_word;              // word being filled, the write register
  reg [127:0] last_word;               // last completed word, as offered to the window
  reg [127:0] prev_word;               // completed word before it
  reg [127:0] held_word;               // source word kept from the previous item

  function automatic [127:0] pick_word;
    input [7:0]   sel;
    input [127:0] cur;
    input [127:0] last;
    input [127:0] prev;
    input [127:0] held;
    input [511:0] banks;
    begin
      pick_word = ({128{sel[SRC_CUR]}} & cur)
                | ({128{sel[SRC_LAST]}} & last)
                | ({128{sel[SRC_PREV]}} & prev)
                | ({128{sel[SRC_HELD]}} & held)
                | ({128{sel[SRC_BANK]}} & banks[127:0])
                | ({128{sel[SRC_BANK+1]}} & banks[255:128])
                | ({128{sel[SRC_BANK+2]}} & banks[383:256])
                | ({128{sel[SRC_BANK+3]}} & banks[511:384]);
    end
  endfunction

  wire [127:0] low_word = pick_word(ex_low_src, write_word, last_word, prev_word, held_word, cw_read_data);
  wire [127:0] high_word = pick_word(ex_high_src, write_word, last_word, prev_word, held_word, cw_read_data);
  wire [255:0] source_window = {high_word, low_word};

  wire [8*COPY_BYTES-1:0] network;
  generate
    for (gj = 0; gj < COPY_BYTES; gj = gj + 1) begin : g_network
      assign network[8*gj +: 8] = source_window[{ex_sel[5*gj +: 5], 3'b000} +: 8];
    end
  endgenerate

  wire [127:0] merged;
  generate
    for (gk = 0; gk < 16; gk = gk + 1) begin : g_merge
      wire keep = ~ex_net_mask[gk] & ~ex_literal_mask[gk];
      assign merged[8*gk +: 8] = ({8{ex_net_mask[gk]}} & network[8*(gk % COPY_BYTES) +: 8])
                               | ({8{ex_literal_mask[gk]}} & ex_literal)
                               | ({8{keep}} & write_word[8*gk +: 8]);
      always @(posedge clk) begin
        if (~keep)
          write_word[8*gk +: 8] <= merged[8*gk +: 8];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (ex_complete) begin
      last_word <= merged;
      prev_word <= last_word;
    end
  end

  always @(posedge clk) begin
    if (ex_held_load)
      held_word <= ex_held_high ? high_word : low_word;
  end

  // WINDOW WRITE AND RETURNS

  always @(posedge clk) begin
    if (!rst_n)
      cw_write_valid <= 1'b0;
    else
      cw_write_valid <= ex_complete;
  end

  // pure data behind cw_write_valid
  always @(posedge clk) begin
    if (ex_complete)
      cw_write_word <= ex_word;
  end

  assign cw_write_data = last_word;
  assign cw_more = ex_more;
  assign cw_end_valid = ex_end;
  assign cw_end_count = ex_end_count;
  assign cw_end_status = ex_end_status;
  assign cw_end_data = write_word;

  always @(posedge clk) begin
    if (!rst_n)
      rt_valid <= 1'b0;
    else
      rt_valid <= ex_rt;
  end

  // pure data behind rt_valid
  always @(posedge clk) begin
    if (ex_rt) begin
      rt_prev_byte <= source_window[{ex_rt_prev_sel, 3'b000} +: 8];
      rt_match_byte <= source_window[{ex_rt_match_sel, 3'b000} +: 8];
    end
  end

endmodule
