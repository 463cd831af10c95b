module copier_model #(
  parameter int RT_DELAY = 4,
  parameter int CLOSE_DELAY = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blk_start,
  input  logic        throttle,       // randomly hold cq_ready low
  input  logic        cq_valid,
  output logic        cq_ready,       // registered, so the DUT and the model see the same value
  input  logic [1:0]  cq_kind,
  input  logic [7:0]  cq_literal,
  input  logic [8:0]  cq_length,
  input  logic [13:0] cq_rep0,
  input  logic [3:0]  cq_status,
  output logic        rt_valid,
  output logic [7:0]  rt_prev_byte,
  output logic [7:0]  rt_match_byte,
  output logic        closed
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  literal;
    logic [8:0]  length;
    logic [13:0] rep0;
    logic [3:0]  status;
  } command_t;

  byte unsigned out_bytes [$];
  command_t     queue [$];
  int           busy;            // cycles left on the command at the head
  int           rt_timer [$];
  byte unsigned rt_prev [$];
  byte unsigned rt_match [$];
  int           close_timer;
  logic         ended;
  logic [3:0]   end_status;

  // Statistics read by the bench.
  longint       cycle;
  longint       last_literal_cycle;
  logic         last_was_literal;
  int           literal_gaps [int];
  int           commands;

  function automatic byte unsigned window_byte(int position);
    if (position < 0 || position >= out_bytes.size())
      return 8'h00;
    return out_bytes[position];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      out_bytes.delete();
      rt_timer.delete();
      rt_prev.delete();
      rt_match.delete();
      busy <= 0;
      rt_valid <= 1'b0;
      rt_prev_byte <= 8'h00;
      rt_match_byte <= 8'h00;
      closed <= 1'b1;
      close_timer <= 0;
      ended <= 1'b0;
      end_status <= 4'd0;
      cq_ready <= 1'b0;
      cycle <= 0;
      last_was_literal <= 1'b0;
      commands <= 0;
    end else begin
      cycle <= cycle + 1;

      if (blk_start) begin
        out_bytes.delete();
        closed <= 1'b0;
        ended <= 1'b0;
        last_was_literal <= 1'b0;
      end

      // accept
      if (cq_valid && cq_ready) begin
        command_t command;
        command.kind = cq_kind;
        command.literal = cq_literal;
        command.length = cq_length;
        command.rep0 = cq_rep0;
        command.status = cq_status;
        queue.push_back(command);
        commands <= commands + 1;
        if (cq_kind == 2'd0) begin
          if (last_was_literal) begin
            int gap;
            gap = int'(cycle - last_literal_cycle);
            if (literal_gaps.exists(gap))
              literal_gaps[gap] = literal_gaps[gap] + 1;
            else
              literal_gaps[gap] = 1;
          end
          last_literal_cycle <= cycle;
          last_was_literal <= 1'b1;
        end else begin
          last_was_literal <= 1'b0;
        end
      end

      // execute the head, a COPY takes one cycle per 16 bytes and END waits for the returns
      if (busy > 0) begin
        busy <= busy - 1;
      end else if (queue.size() > 0 && !(queue[0].kind == 2'd2 && rt_timer.size() > 0)) begin
        command_t head;
        head = queue.pop_front();
        case (head.kind)
          2'd0: out_bytes.push_back(head.literal);
          2'd1: begin
            int distance;
            distance = int'(head.rep0) + 1;
            for (int i = 0; i < int'(head.length); i++)
              out_bytes.push_back(window_byte(out_bytes.size() - distance));
            rt_timer.push_back(RT_DELAY + (throttle ? int'($urandom_range(0, 12)) : 0));
            rt_prev.push_back(out_bytes[out_bytes.size() - 1]);
            rt_match.push_back(window_byte(out_bytes.size() - distance));
            busy <= (int'(head.length) - 1) / 16;
          end
          default: begin
            ended <= 1'b1;
            end_status <= head.status;
            close_timer <= CLOSE_DELAY;
          end
        endcase
      end

      // returns in command order
      rt_valid <= 1'b0;
      for (int i = 0; i < rt_timer.size(); i++)
        rt_timer[i] = rt_timer[i] - 1;
      if (rt_timer.size() > 0 && rt_timer[0] <= 0) begin
        void'(rt_timer.pop_front());
        rt_valid <= 1'b1;
        rt_prev_byte <= rt_prev.pop_front();
        rt_match_byte <= rt_match.pop_front();
      end

      cq_ready <= (queue.size() < 4) && !(throttle && ($urandom_range(0, 3) == 0));

      if (ended && !closed && !blk_start) begin
        if (close_timer == 0)
          closed <= 1'b1;
        else
          close_timer <= close_timer - 1;
      end
    end
  end

endmodule
