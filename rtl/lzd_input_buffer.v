// Compressed-input buffer of 64 pages in four SRAM banks, linked per queue entry.
module lzd_input_buffer (
  input  wire         clk,
  input  wire         rst_n,

  // COMPRESSED INPUT PORT
  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,        // before the reset gate in the top

  // QUEUE ENTRIES IN BEAT ORDER
  input  wire         entry_push,
  input  wire [2:0]   entry_slot,
  input  wire         entry_discard,
  output reg          entry_done,           // TLAST of the oldest entry stored or dropped
  output reg  [2:0]   entry_done_slot,      // pure data, qualified by entry_done
  output reg          entry_done_discard,

  // WORD READS
  output reg  [7:0]   slot_readable,
  input  wire         read_valid,
  input  wire [2:0]   read_slot,
  output wire [127:0] read_data,            // in the cycle after read_valid
  output reg          read_last,            // pure data, like read_data
  output reg  [4:0]   read_bytes
);

  // BEAT FIFO
  // Two entries so that s_axis_tready can come from a flop at full rate.
  // The data and keep entries are pure data registers, qualified by beat_count.
  reg [127:0] beat_data [0:1];
  reg [15:0]  beat_keep [0:1];
  reg [1:0]   beat_is_last;
  reg         beat_write_pointer;
  reg         beat_read_pointer;
  reg [1:0]   beat_count;
  reg [1:0]   beat_last_count;      // TLAST beats held in the FIFO

  // ENTRY ORDER
  // Slot numbers of the entries whose TLAST has not been taken, oldest first.
  reg [2:0]   entry_order_slot [0:7];
  reg [7:0]   entry_order_discard;
  reg [3:0]   entry_write_pointer;
  reg [3:0]   entry_read_pointer;

  // FILL POSITION OF THE OLDEST ENTRY
  reg [5:0]   fill_page;
  reg [3:0]   fill_word;
  reg         fill_first;           // no page taken yet for this entry

  // PAGE POOL
  reg [63:0]  free_map;
  reg [5:0]   next_page [0:63];     // pure data, written when the following page is taken

  // READ POSITION PER SLOT
  reg [5:0]   slot_page [0:7];      // pure data, qualified by slot_page_valid
  reg [7:0]   slot_page_valid;
  reg [3:0]   slot_word [0:7];
  reg [10:0]  slot_stored [0:7];    // words written and not yet read
  reg [7:0]   slot_beats_done;
  reg [4:0]   slot_last_bytes [0:7];

  reg [1:0]   read_bank_q;
  wire [127:0] bank_rdata [0:3];

  // HEAD BEAT AND OLDEST ENTRY
  wire         beat_present = beat_count != 2'd0;
  wire [127:0] head_data = beat_data[beat_read_pointer];
  wire [15:0]  head_keep = beat_keep[beat_read_pointer];
  wire         head_last = beat_is_last[beat_read_pointer];
  wire [3:0]   entry_open = entry_write_pointer - entry_read_pointer;

  // The oldest entry's flags are registers: in every cycle after reset, fill_active equals
  // entry_open != 0, and while it is set, fill_slot and fill_discard equal the entry order at
  // entry_read_pointer (formal/invariants.sby). The write side's enables then start at
  // registers and not at the entry order's read mux.
  reg          fill_active;
  reg  [2:0]   fill_slot;
  reg          fill_discard;

  // LOWEST FREE PAGE
  reg  [7:0]   group_free;
  reg  [2:0]   alloc_group;
  reg  [2:0]   alloc_bit;
  wire [7:0]   group_bits = free_map[alloc_group * 8 +: 8];
  wire [5:0]   alloc_page = {alloc_group, alloc_bit};

  // page_free is a register equal to |free_map in every cycle after reset
  // (formal/invariants.sby). It follows the pool's update, so the 64-bit OR of
  // free_map is off the paths into the write side's clock-gate enables.
  reg          page_free;

  // SPARE PAGE
  // The page for the next allocation is taken from the pool one cycle ahead: spare_page
  // holds a page that is neither free nor in use while spare_valid is set. An allocation
  // uses the spare, and the pool's lowest free page refills it in the same cycle, so the
  // lowest-free-page search feeds only the pool and the spare, never the slots, the links
  // or the SRAM address. A page freed into an empty pool reaches the writer one cycle later
  // than a direct search would give it.
  reg  [5:0]   spare_page;
  reg          spare_valid;
  reg  [7:0]   group_two;
  reg          two_free;             // at least two pages free

  always @* begin : find_two
    integer i;
    integer j;
    reg seen;
    reg groups_seen;
    reg groups_two;
    groups_seen = 1'b0;
    groups_two = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      seen = 1'b0;
      group_two[i] = 1'b0;
      for (j = 0; j < 8; j = j + 1) begin
        group_two[i] = group_two[i] | (seen & free_map[i * 8 + j]);
        seen = seen | free_map[i * 8 + j];
      end
      groups_two = groups_two | (groups_seen & group_free[i]);
      groups_seen = groups_seen | group_free[i];
    end
    two_free = (|group_two) | groups_two;
  end

  always @* begin : find_group
    integer i;
    for (i = 0; i < 8; i = i + 1)
      group_free[i] = |free_map[i * 8 +: 8];
    alloc_group = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (group_free[i])
        alloc_group = i[2:0];
  end

  always @* begin : find_bit
    integer i;
    alloc_bit = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (group_bits[i])
        alloc_bit = i[2:0];
  end

  // BYTES OF THE HEAD BEAT
  reg [4:0] head_bytes;

  always @* begin : count_bytes
    integer i;
    head_bytes = 5'd0;
    for (i = 0; i < 16; i = i + 1)
      head_bytes = head_bytes + {4'd0, head_keep[i]};
  end

  // WRITE SIDE
  // A beat leaves the FIFO when the oldest entry is a discard entry, or when
  // its page has room or a spare page is ready, and the read of this cycle
  // does not take the bank that the beat would be written to.
  wire need_page = fill_word == 4'd0;
  wire bank_clash;
  wire beat_pop = beat_present & fill_active & (fill_discard | (!bank_clash & (!need_page | spare_valid)));
  wire write_now = beat_pop & !fill_discard;
  wire alloc_now = write_now & need_page;
  wire entry_pop = beat_pop & head_last;
  wire beat_push = s_axis_tvalid & s_axis_tready;
  wire take_page = page_free & (!spare_valid | alloc_now);

  wire [5:0] write_page = need_page ? spare_page : fill_page;
  wire [7:0] write_address = {write_page, fill_word[3:2]};
  wire [1:0] write_bank = fill_word[1:0];

  // READ SIDE
  wire [5:0]  read_page = slot_page[read_slot];
  wire [3:0]  read_word = slot_word[read_slot];
  wire [10:0] read_stored = slot_stored[read_slot];
  wire        read_is_last = slot_beats_done[read_slot] & (read_stored == 11'd1);
  wire        read_page_end = read_word == 4'd15;
  wire        read_has_next = read_stored != 11'd1;
  wire        read_frees = read_valid & (read_page_end | read_is_last);
  wire [5:0]  read_next_page = next_page[read_page];
  wire [7:0]  read_address = {read_page, read_word[3:2]};
  wire [1:0]  read_bank = read_word[1:0];

  // A read never meets a write on one bank: the read is chosen a cycle ahead,
  // so the write waits a cycle when the read takes its bank.
  assign bank_clash = read_valid & (read_bank == write_bank);

  always @* begin : readable
    integer i;
    for (i = 0; i < 8; i = i + 1)
      slot_readable[i] = slot_stored[i] != 11'd0;
  end

  // BEAT FIFO UPDATE
  wire [1:0] beat_count_next = beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
  wire [1:0] beat_last_next = beat_last_count + {1'b0, beat_push & s_axis_tlast} - {1'b0, entry_pop};
  wire [3:0] entry_open_next = entry_open + {3'd0, entry_push} - {3'd0, entry_pop};

  // The entry at the write pointer is empty whenever s_axis_tready is set, so it takes the
  // port's data in every such cycle, and a beat counts once TVALID is seen. TVALID stays off
  // the data registers' clock-gate enables: it arrives late in the cycle.
  always @(posedge clk) begin
    if (s_axis_tready) begin
      beat_data[beat_write_pointer] <= s_axis_tdata;
      beat_keep[beat_write_pointer] <= s_axis_tkeep;
    end
  end

  // Ready only while the FIFO has room and an entry still waits for a beat
  // that is not already held.
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_is_last <= 2'b00;
      beat_write_pointer <= 1'b0;
      beat_read_pointer <= 1'b0;
      beat_count <= 2'd0;
      beat_last_count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_is_last[beat_write_pointer] <= s_axis_tlast;
        beat_write_pointer <= !beat_write_pointer;
      end
      if (beat_pop)
        beat_read_pointer <= !beat_read_pointer;
      beat_count <= beat_count_next;
      beat_last_count <= beat_last_next;
      s_axis_tready <= (beat_count_next != 2'd2) & (entry_open_next > {2'd0, beat_last_next});
    end
  end

  // ENTRY ORDER UPDATE
  always @(posedge clk) begin
    if (entry_push) begin
      entry_order_slot[entry_write_pointer[2:0]] <= entry_slot;
      entry_order_discard[entry_write_pointer[2:0]] <= entry_discard;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_write_pointer <= 4'd0;
      entry_read_pointer <= 4'd0;
      entry_done <= 1'b0;
    end else begin
      if (entry_push)
        entry_write_pointer <= entry_write_pointer + 4'd1;
      if (entry_pop)
        entry_read_pointer <= entry_read_pointer + 4'd1;
      entry_done <= entry_pop;
    end
  end

  // Oldest entry after this cycle: the entry at the next read position, or the entry being
  // pushed there.
  wire [2:0] order_index = entry_read_pointer[2:0] + {2'd0, entry_pop};
  wire       order_pushed = entry_push & (entry_write_pointer[2:0] == order_index);
  wire [2:0] second_slot = entry_order_slot[entry_read_pointer[2:0] + 3'd1];
  wire       second_discard = entry_order_discard[entry_read_pointer[2:0] + 3'd1];

  always @(posedge clk) begin
    if (!rst_n)
      fill_active <= 1'b0;
    else
      fill_active <= entry_open_next != 4'd0;
  end

  always @(posedge clk) begin
    if (order_pushed) begin
      fill_slot <= entry_slot;
      fill_discard <= entry_discard;
    end else if (entry_pop) begin
      fill_slot <= second_slot;
      fill_discard <= second_discard;
    end
  end

  always @(posedge clk) begin
    if (entry_pop) begin
      entry_done_slot <= fill_slot;
      entry_done_discard <= fill_discard;
    end
  end

  // FILL POSITION UPDATE
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_word <= 4'd0;
      fill_first <= 1'b1;
    end else if (write_now) begin
      fill_word <= head_last ? 4'd0 : fill_word + 4'd1;
      fill_first <= head_last;
    end
  end

  always @(posedge clk) begin
    if (alloc_now)
      fill_page <= spare_page;
  end

  // Link the new page behind the previous page of the same entry.
  always @(posedge clk) begin
    if (alloc_now & !fill_first)
      next_page[fill_page] <= spare_page;
  end

  // PAGE POOL UPDATE
  // The spare takes the lowest free page, so after it a page is still free
  // if two were, or if a page is freed in the same cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      page_free <= 1'b1;
    end else if (take_page | read_frees) begin
      free_map <= (free_map & ~({63'd0, take_page} << alloc_page)) | ({63'd0, read_frees} << read_page);
      page_free <= read_frees | (take_page ? two_free : page_free);
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else
      spare_valid <= take_page | (spare_valid & !alloc_now);
  end

  always @(posedge clk) begin
    if (take_page)
      spare_page <= alloc_page;
  end

  // SLOT UPDATE
  // A reader that has used up every page taken so far clears slot_page_valid,
  // and the next page taken for its entry goes straight to slot_page.
  always @(posedge clk) begin : slot_update
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      if (!rst_n) begin
        slot_page_valid[i] <= 1'b0;
        slot_word[i] <= 4'd0;
        slot_stored[i] <= 11'd0;
        slot_beats_done[i] <= 1'b0;
      end else if (entry_push & (entry_slot == i[2:0])) begin
        slot_page_valid[i] <= 1'b0;
        slot_word[i] <= 4'd0;
        slot_stored[i] <= 11'd0;
        slot_beats_done[i] <= 1'b0;
      end else begin
        if ((write_now & (fill_slot == i[2:0])) != (read_valid & (read_slot == i[2:0])))
          slot_stored[i] <= (write_now & (fill_slot == i[2:0])) ? slot_stored[i] + 11'd1 : slot_stored[i] - 11'd1;
        if (read_valid & (read_slot == i[2:0]))
          slot_word[i] <= slot_word[i] + 4'd1;
        if (write_now & (fill_slot == i[2:0]) & head_last)
          slot_beats_done[i] <= 1'b1;
        if (read_valid & (read_slot == i[2:0]) & read_page_end & read_has_next) begin
          slot_page[i] <= read_next_page;
        end else if (alloc_now & (fill_slot == i[2:0]) & (!slot_page_valid[i] | (read_valid & (read_slot == i[2:0]) & read_page_end))) begin
          slot_page[i] <= spare_page;
          slot_page_valid[i] <= 1'b1;
        end else if (read_valid & (read_slot == i[2:0]) & read_page_end) begin
          slot_page_valid[i] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (write_now & head_last)
      slot_last_bytes[fill_slot] <= head_bytes;
  end

  // SRAM BANKS
  // Word w of a page sits in bank w mod 4.
  wire [3:0] bank_write;
  wire [3:0] bank_read;

  assign bank_write[0] = write_now & (write_bank == 2'd0);
  assign bank_write[1] = write_now & (write_bank == 2'd1);
  assign bank_write[2] = write_now & (write_bank == 2'd2);
  assign bank_write[3] = write_now & (write_bank == 2'd3);
  assign bank_read[0] = read_valid & (read_bank == 2'd0);
  assign bank_read[1] = read_valid & (read_bank == 2'd1);
  assign bank_read[2] = read_valid & (read_bank == 2'd2);
  assign bank_read[3] = read_valid & (read_bank == 2'd3);

  lzd_sram_256x128 u_bank0 (
    .clk  (clk),
    .ce   (bank_write[0] | bank_read[0]),
    .we   (bank_write[0]),
    .addr (bank_write[0] ? write_address : read_address),
    .wdata(head_data),
    .rdata(bank_rdata[0])
  );

  lzd_sram_256x128 u_bank1 (
    .clk  (clk),
    .ce   (bank_write[1] | bank_read[1]),
    .we   (bank_write[1]),
    .addr (bank_write[1] ? write_address : read_address),
    .wdata(head_data),
    .rdata(bank_rdata[1])
  );

  lzd_sram_256x128 u_bank2 (
    .clk  (clk),
    .ce   (bank_write[2] | bank_read[2]),
    .we   (bank_write[2]),
    .addr (bank_write[2] ? write_address : read_address),
    .wdata(head_data),
    .rdata(bank_rdata[2])
  );

  lzd_sram_256x128 u_bank3 (
    .clk  (clk),
    .ce   (bank_write[3] | bank_read[3]),
    .we   (bank_write[3]),
    .addr (bank_write[3] ? write_address : read_address),
    .wdata(head_data),
    .rdata(bank_rdata[3])
  );

  // READ RETURN
  always @(posedge clk) begin
    if (read_valid) begin
      read_bank_q <= read_bank;
      read_last <= read_is_last;
      read_bytes <= read_is_last ? slot_last_bytes[read_slot] : 5'd16;
    end
  end

  assign read_data = bank_rdata[read_bank_q];

endmodule
