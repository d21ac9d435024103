module bf_ingress #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        gate_open,

  input  logic [63:0] s_echo_tdata,
  input  logic [5:0]  s_echo_tuser,
  input  logic        s_echo_tvalid,
  output logic        s_echo_tready,
  input  logic        emit,
  input  logic [7:0]  emit_enable,
  input  logic        emit_set,
  input  logic [2:0]  emit_shift,

  input  logic        floor_ok,
  output logic [15:0] round,
  output logic        advance,
  output logic [15:0] written,
  output logic        written_step,
  output logic        aligned,
  output logic        order_error,
  output logic        floor_held,
  output logic        emit_valid,
  output logic [15:0] emit_base,
  output logic [7:0]  emit_threads,
  output logic        emit_weight_set,
  output logic [2:0]  emit_out_shift,

  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_grant,

  output logic        busy
);

  localparam int POINTER = $clog2(DEPTH);

  logic        ready_q;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_channel;
  logic        armed;
  logic [63:0] taken;
  logic [6:0]  count;

  // beat register
  logic take;

  assign s_echo_tready = ready_q & gate_open & ~rst;
  assign take = s_echo_tvalid & s_echo_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data <= s_echo_tdata;
      beat_channel <= s_echo_tuser;
    end
  end

  // rounds and alignment
  logic start;
  logic fresh;
  logic duplicate;
  logic push;
  logic round_end;

  assign start = ~aligned & beat_valid & beat_channel == 6'd0 & (armed | emit);
  assign duplicate = taken[beat_channel];
  assign fresh = aligned & beat_valid & ~duplicate;
  assign push = start | fresh;
  assign round_end = fresh & count == 7'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      armed <= 1'b0;
    end else if (start) begin
      aligned <= 1'b1;
      armed <= 1'b0;
    end else if (!aligned && emit) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round <= '0;
      taken <= '0;
      count <= '0;
    end else if (round_end) begin
      round <= round + 16'd1;
      taken <= '0;
      count <= '0;
    end else if (push) begin
      taken[beat_channel] <= 1'b1;
      count <= count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_error <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      order_error <= aligned & beat_valid & duplicate;
      emit_valid <= emit;
    end
  end

  // an emission takes the first round that had no beat before its pulse
  always_ff @(posedge clk) begin
    if (emit) begin
      emit_base <= count != 7'd0 ? round + 16'd1 : round;
      emit_threads <= emit_enable;
      emit_weight_set <= emit_set;
      emit_out_shift <= emit_shift;
    end
  end

  // write queue, whose head is a register of its own so that the arbiter sees flops
  logic [DEPTH-2:0][63:0] queue_data;
  logic [DEPTH-2:0][2:0]  queue_bank;
  logic [DEPTH-2:0][7:0]  queue_addr;
  logic [DEPTH-2:0]       queue_end;
  logic [POINTER-1:0]     head;
  logic [POINTER-1:0]     tail;
  logic [POINTER:0]       entries;
  logic [POINTER:0]       stored;
  logic                   pop;
  logic                   head_end;
  logic                   refill;
  logic                   store;
  logic [2:0]             push_bank;
  logic [7:0]             push_addr;

  // the grant comes late in the cycle, so every next state is prepared for both answers and
  // the grant only selects. a new head takes the queue whenever it holds a beat, which
  // implies that the present head is valid.
  logic               stored_any;
  logic               load_granted;
  logic               load_waiting;
  logic [POINTER:0]   entries_granted;
  logic [POINTER:0]   entries_waiting;

  assign pop = wr_valid & wr_grant;
  assign stored = entries - (POINTER + 1)'(wr_valid);
  assign stored_any = stored != '0;
  assign refill = pop & stored_any;
  assign store = push & wr_valid & (~wr_grant | stored_any);
  assign push_bank = beat_channel[2:0] + round[2:0];
  assign push_addr = {beat_channel, round[4:3]};
  assign load_granted = stored_any | push;
  assign load_waiting = ~wr_valid & push;
  assign entries_granted = entries + (POINTER + 1)'(push) - (POINTER + 1)'(1);
  assign entries_waiting = entries + (POINTER + 1)'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      entries <= '0;
      wr_valid <= 1'b0;
    end else begin
      if (store) begin
        tail <= tail == POINTER'(DEPTH - 2) ? '0 : tail + 1'b1;
      end
      if (refill) begin
        head <= head == POINTER'(DEPTH - 2) ? '0 : head + 1'b1;
      end
      entries <= pop ? entries_granted : entries_waiting;
      wr_valid <= pop ? load_granted : wr_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      queue_data[tail] <= beat_data;
      queue_bank[tail] <= push_bank;
      queue_addr[tail] <= push_addr;
      queue_end[tail] <= round_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop ? load_granted : load_waiting) begin
      if (stored_any) begin
        wr_data <= queue_data[head];
        wr_bank <= queue_bank[head];
        wr_addr <= queue_addr[head];
        head_end <= queue_end[head];
      end else begin
        wr_data <= beat_data;
        wr_bank <= push_bank;
        wr_addr <= push_addr;
        head_end <= round_end;
      end
    end
  end

  // a round counts as written a cycle after the grant of its last beat; the step goes to the thread
  // unit too, which takes its written limit a cycle ahead

  always_ff @(posedge clk) begin
    if (rst) begin
      written_step <= 1'b0;
      written <= '0;
    end else begin
      written_step <= pop & head_end;
      written <= written + 16'(written_step);
    end
  end

  // stream ready, decided a beat ahead: the next beat may carry the next round
  // when the beats already in flight can complete this one
  logic space;

  assign advance = (count == 7'd63 & (beat_valid | ready_q)) | (count == 7'd62 & beat_valid & ready_q);
  assign space = (POINTER + 2)'(entries) + (POINTER + 2)'(beat_valid) + (POINTER + 2)'(ready_q) <= (POINTER + 2)'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      floor_held <= 1'b0;
    end else begin
      ready_q <= space & floor_ok;
      floor_held <= s_echo_tvalid & aligned & ~floor_ok;
    end
  end

  assign busy = beat_valid | wr_valid | written_step | emit_valid | order_error;

  // checks wait until a reset is seen, since the registered reset is unknown before the first edge
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && !rst) begin
      assert (!push || entries != (POINTER + 1)'(DEPTH) || pop) else $error("ingress write queue overflow");
      assert (wr_valid == (entries != '0)) else $error("ingress write head out of step with its count");
    end
  end

endmodule
