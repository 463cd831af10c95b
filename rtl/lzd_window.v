// Match window in four banks, write-conflict register and output FIFO with the closing beat.
module lzd_window (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         blk_start,

  input  wire         cw_read_valid,
  input  wire [9:0]   cw_read_word,
  input  wire         cw_read_pair,    // cw_read_next is read too
  input  wire [9:0]   cw_read_next,    // word after cw_read_word
  output wire [511:0] cw_read_data,    // bank b in bits 128*b+127:128*b
  input  wire         cw_write_valid,
  input  wire [9:0]   cw_write_word,
  input  wire [127:0] cw_write_data,
  input  wire         cw_more,
  input  wire         cw_end_valid,
  input  wire [3:0]   cw_end_count,
  input  wire [3:0]   cw_end_status,
  input  wire [127:0] cw_end_data,
  output reg          cw_pend_valid,
  output reg  [9:0]   cw_pend_word,
  output reg          cw_credit,

  output wire [127:0] out_data,
  output reg  [15:0]  out_keep,
  output reg          out_last,
  output reg  [3:0]   out_status,
  output reg          out_valid,
  input  wire         out_ready,
  output reg          closed
);

  localparam OUT_DEPTH = 4;            // lzd_copier starts with as many credits

  // WINDOW BANKS

  reg [127:0] pend_data;               // pure data behind cw_pend_valid

  // The copier never reads the bank of the conflict register, so that word is
  // always written in the cycle after it arrives.
  wire write_conflict = cw_write_valid & cw_read_valid & ((cw_write_word[1:0] == cw_read_word[1:0])
                      | (cw_read_pair & (cw_write_word[1:0] == cw_read_next[1:0])));

  genvar gb;
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_bank
      wire         next_here = cw_read_pair & (cw_read_next[1:0] == gb);
      wire         read_here = cw_read_valid & ((cw_read_word[1:0] == gb) | next_here);
      wire         pend_here = cw_pend_valid & (cw_pend_word[1:0] == gb);
      wire         write_here = cw_write_valid & ~write_conflict & (cw_write_word[1:0] == gb);
      wire [7:0]   read_row = (gb == 0 && next_here) ? cw_read_next[9:2] : cw_read_word[9:2];   // a row on only in bank 0
      wire [7:0]   address = pend_here ? cw_pend_word[9:2] : write_here ? cw_write_word[9:2] : read_row;
      wire [127:0] wdata = pend_here ? pend_data : cw_write_data;

      lzd_sram_256x128 u_bank (
        .clk  (clk),
        .ce   (read_here | pend_here | write_here),
        .we   (pend_here | write_here),
        .addr (address),
        .wdata(wdata),
        .rdata(cw_read_data[128*gb +: 128])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      cw_pend_valid <= 1'b0;
    else
      cw_pend_valid <= write_conflict;
  end

  // Loads on every write to keep the launch cone off the enable. A later write
  // replaces a pending word only at the edge that stores it in its bank.
  always @(posedge clk) begin
    if (cw_write_valid) begin
      cw_pend_word <= cw_write_word;
      pend_data <= cw_write_data;
    end
  end

  // OUTPUT FIFO

  // Entry 0 drives out_*. The newest entry stays open until the copier shows
  // a later byte (cw_more) or the record end, which decides its out_last.
  reg [127:0] fifo_data [0:OUT_DEPTH-1];
  reg [OUT_DEPTH-1:0] fifo_last;
  reg [2:0]   fifo_count;
  reg         tail_open;
  reg [15:0]  end_keep;
  reg [3:0]   end_status;

  wire        take = out_valid & out_ready;
  wire        end_mark = cw_end_valid & (cw_end_count == 4'd0);
  wire        mark_tail = end_mark & ~cw_write_valid & tail_open;
  wire        push_empty = end_mark & ~cw_write_valid & ~tail_open;
  wire        push_partial = cw_end_valid & (cw_end_count != 4'd0);
  wire        push = cw_write_valid | push_empty | push_partial;
  wire        push_last = ~cw_write_valid | end_mark;
  wire        push_open = cw_write_valid & ~cw_more & ~end_mark;
  wire [127:0] push_data = cw_write_valid ? cw_write_data : cw_end_data;
  wire [2:0]  kept = fifo_count - {2'b00, take};
  wire [2:0]  fifo_count_next = kept + {2'b00, push};
  wire        tail_open_next = push ? push_open : (tail_open & ~cw_more & ~mark_tail);
  wire [15:0] partial_keep = (16'd1 << cw_end_count) - 16'd1;
  wire [15:0] end_keep_next = push_partial ? partial_keep : push_empty ? 16'd0 : 16'hffff;

  wire [OUT_DEPTH-1:0] fifo_last_next;
  genvar gf;
  generate
    for (gf = 0; gf < OUT_DEPTH; gf = gf + 1) begin : g_fifo
      wire shift_in = take & (fifo_count > gf + 1);
      wire push_hold = push & (fifo_count == gf);
      wire push_take = push & (fifo_count == gf + 1);
      wire push_here = take ? push_take : push_hold;
      wire mark_here = mark_tail & (kept == gf + 1);
      wire last_above;

      // out_ready selects last between two enables from registered state
      wire load_take = push_take | (fifo_count > gf + 1);
      wire load_here = take ? load_take : push_hold;

      if (gf < OUT_DEPTH - 1) begin : g_above
        assign last_above = fifo_last[gf+1];
        always @(posedge clk) begin
          if (load_here)
            fifo_data[gf] <= push_here ? push_data : fifo_data[gf+1];
        end
      end else begin : g_top
        assign last_above = 1'b0;

        // Also loads on a push at count 3 with a take, when the entry is left
        // empty. The copier credits never allow a push at count 4 without a take.
        always @(posedge clk) begin
          if (push & (fifo_count >= gf))
            fifo_data[gf] <= push_data;
        end
      end
      assign fifo_last_next[gf] = push_here ? push_last : mark_here ? 1'b1 : shift_in ? last_above : fifo_last[gf];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_last <= {OUT_DEPTH{1'b0}};
      tail_open <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_keep <= 16'd0;
      out_status <= 4'd0;
      cw_credit <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_last <= fifo_last_next;
      tail_open <= tail_open_next;
      out_valid <= (fifo_count_next != 3'd0) & ~((fifo_count_next == 3'd1) & tail_open_next);
      out_last <= fifo_last_next[0];
      out_keep <= fifo_last_next[0] ? (cw_end_valid ? end_keep_next : end_keep) : 16'hffff;
      out_status <= fifo_last_next[0] ? (cw_end_valid ? cw_end_status : end_status) : 4'd0;
      cw_credit <= take;
    end
  end

  // pure data, read only behind a last entry
  always @(posedge clk) begin
    if (cw_end_valid) begin
      end_keep <= end_keep_next;
      end_status <= cw_end_status;
    end
  end

  assign out_data = fifo_data[0];

  // RECORD STATE

  always @(posedge clk) begin
    if (!rst_n)
      closed <= 1'b1;
    else if (blk_start)
      closed <= 1'b0;
    else if (take & out_last)
      closed <= 1'b1;
  end

endmodule
