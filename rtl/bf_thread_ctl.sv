module bf_thread_ctl #(
  parameter int LANES = 8,
  parameter int IN_FLIGHT = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     cfg_rst,

  input  logic signed [19:0]       elem_x0,
  input  logic [11:0]              pitch,
  input  logic signed [15:0]       tx_vx,
  input  logic signed [15:0]       tx_vz,
  input  logic signed [19:0]       tx_tv,
  input  logic [7:0][15:0]         line_x0,
  input  logic [7:0][15:0]         line_z0,
  input  logic [7:0][13:0]         line_step_x,
  input  logic [7:0][13:0]         line_step_z,
  input  logic [7:0][12:0]         line_points,
  input  logic [7:0][7:0]          line_number,
  input  logic [7:0][5:0]          line_first,
  input  logic [7:0][5:0]          line_last,

  input  logic                     emit_arriving,
  input  logic                     emit_arriving_set,
  input  logic                     emit_valid,
  input  logic [15:0]              emit_base,
  input  logic [7:0]               emit_threads,
  input  logic                     emit_weight_set,
  input  logic [2:0]               emit_out_shift,
  input  logic [15:0]              round,
  input  logic                     advance,
  input  logic [15:0]              written,
  input  logic                     written_stepping,
  input  logic                     order_error,
  input  logic                     floor_held,
  output logic                     floor_ok,

  output logic                     request_valid,
  input  logic                     request_ready,
  output logic [2:0]               request_thread,
  output logic                     request_last,
  output logic [12:0]              request_point,
  output logic signed [27:0]       request_px_acc,
  output logic signed [27:0]       request_pz_acc,
  output logic [5:0]               request_aperture_first,
  output logic [5:0]               request_aperture_last,
  output logic signed [15:0]       request_end_px,
  output logic [15:0]              request_end_pz,
  output logic signed [15:0]       request_cross_px,
  output logic [15:0]              request_cross_pz,
  output logic                     request_rising,
  output logic signed [15:0]       source_x,
  output logic signed [15:0]       source_z,
  output logic signed [19:0]       source_t,
  output logic [15:0]              base,

  input  logic                     result_valid,
  input  logic [2:0]               result_thread,
  input  logic                     result_last,
  input  logic signed [15:0]       result_px,
  input  logic [31:0]              result_pz2,
  input  logic signed [20:0]       result_tx,
  input  logic [15:0]              result_floor,
  input  logic [15:0]              result_need,
  input  logic [3:0]               result_zone,

  output logic                     candidate_valid,
  output logic                     candidate_set,
  output logic [2:0]               out_shift,
  output logic [3:0]               candidate_zone,
  output logic [3:0]               candidate_group,
  output logic                     lookahead_valid,
  output logic [3:0]               lookahead_zone,
  output logic [3:0]               lookahead_group,
  output logic                     candidate_go,
  output logic                     candidate_end,
  input  logic                     window_ready,
  input  logic [LANES-1:0]         queue_high,
  input  logic                     prod_take,

  output logic                     issue_valid,
  output logic [2:0]               issue_thread,
  output logic [3:0]               issue_group,
  output logic signed [15:0]       issue_px,
  output logic [31:0]              issue_pz2,
  output logic signed [20:0]       issue_tx,
  output logic [15:0]              issue_base,
  output logic signed [20:0]       issue_xg,
  output logic [5:0]               issue_ap_first,
  output logic [5:0]               issue_ap_last,
  output logic                     issue_start,
  output logic                     issue_end,
  output logic                     issue_last,
  output logic [7:0]               issue_line,

  input  logic                     retire_valid,
  input  logic [2:0]               retire_thread,

  output logic [1:0]               sets_held,
  output logic [7:0]               running,
  output logic                     queue_full,
  output logic                     desc_free,
  output logic [2:0]               errors,
  output logic [31:0]              emit_count,
  input  logic                     errors_request,
  input  logic [2:0]               errors_clear,
  output logic                     errors_ack,

  output logic                     busy
);

  localparam int THREADS = 8;
  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam int DEPTH = IN_FLIGHT / GROUPS + 1;
  localparam int SLOT = $clog2(DEPTH);
  localparam int COUNT = $clog2(IN_FLIGHT + 1);
  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);

  // checks wait until a reset is seen, since the registered reset is unknown before the first edge
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // emission queue
  logic        current_valid;
  logic        current_started;
  logic [15:0] current_base;
  logic        current_set;
  logic [2:0]  current_shift;
  logic [7:0]  current_enable;
  logic        pending_valid;
  logic [15:0] pending_base;
  logic        pending_set;
  logic [2:0]  pending_shift;
  logic [7:0]  pending_enable;
  logic        finish;
  logic        start;
  logic        shift_valid;
  logic        queue_push;
  logic        queue_drop;

  assign start = current_valid & ~current_started;
  assign finish = current_valid & current_started & running == '0;
  assign shift_valid = finish ? pending_valid : current_valid;
  assign queue_push = emit_valid & ~(shift_valid & (pending_valid & ~finish));
  assign queue_drop = emit_valid & ~queue_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_started <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (finish) begin
        current_valid <= pending_valid;
        current_started <= 1'b0;
        current_base <= pending_base;
        current_set <= pending_set;
        current_shift <= pending_shift;
        current_enable <= pending_enable;
        pending_valid <= 1'b0;
      end else if (start) begin
        current_started <= 1'b1;
      end
      if (queue_push && !shift_valid) begin
        current_valid <= 1'b1;
        current_started <= 1'b0;
        current_base <= emit_base;
        current_set <= emit_weight_set;
        current_shift <= emit_out_shift;
        current_enable <= emit_threads;
      end else if (queue_push) begin
        pending_valid <= 1'b1;
        pending_base <= emit_base;
        pending_set <= emit_weight_set;
        pending_shift <= emit_out_shift;
        pending_enable <= emit_threads;
      end
    end
  end

  logic current_unstarted;
  logic pending_unstarted;

  assign current_unstarted = current_valid & ~current_started & current_enable != '0;
  assign pending_unstarted = pending_valid & pending_enable != '0;
  // a set is held from the cycle in which the pulse is sampled
  assign sets_held[0] = (current_valid & ~current_set) | (pending_valid & ~pending_set) | (emit_valid & ~emit_weight_set) | (emit_arriving & ~emit_arriving_set);
  assign sets_held[1] = (current_valid & current_set) | (pending_valid & pending_set) | (emit_valid & emit_weight_set) | (emit_arriving & emit_arriving_set);
  assign queue_full = current_valid & pending_valid;
  assign out_shift = current_shift;

  // descriptors free, from a flop
  // The bit reaches the cfg_clk register file in the same clk cycle, so it is
  // registered here. It clears with the queue entry that makes it clear, and
  // sets a cycle after the lines have copied their descriptors.
  logic desc_free_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_free_q <= 1'b1;
    end else begin
      desc_free_q <= ~current_unstarted & ~pending_unstarted & ~(queue_push & emit_threads != '0);
    end
  end

  assign desc_free = desc_free_q;

  // every running line belongs to the current emission, so one copy of the transmit descriptor serves all
  always_ff @(posedge clk) begin
    if (start) begin
      source_x <= tx_vx;
      source_z <= tx_vz;
      source_t <= tx_tv;
    end
  end

  assign base = current_base;
  assign issue_base = current_base;

  // words of running lines are kept as offsets from the current base, which cannot change
  // while a line runs. a floor offset is below 4096 and a need offset at most 4096.
  logic [15:0] written_offset;
  logic        written_sign;
  logic [11:0] result_floor_offset;
  logic [11:0] floor_load;
  logic [12:0] result_need_offset;
  logic        result_written;
  logic [15:0] written_last;
  logic        written_step;

  assign written_offset = written - current_base;
  assign written_sign = written_offset[15];
  assign result_floor_offset = 12'(result_floor - current_base);
  assign floor_load = start ? '0 : result_floor_offset;
  assign result_need_offset = 13'(result_need - current_base);
  assign result_written = ~written_sign & (written_offset[14:13] != '0 | written_offset[12:0] > result_need_offset);
  assign written_last = written_offset - 16'd1;
  assign written_step = written_last[15:13] == '0;

  // thread state
  logic [THREADS-1:0]              compute_done;
  logic [THREADS-1:0]              issue_done;
  logic [THREADS-1:0][1:0]         outstanding;
  logic [THREADS-1:0][12:0]        point_next;
  logic [THREADS-1:0][12:0]        final_point;
  logic [THREADS-1:0][27:0]        px_acc;
  logic [THREADS-1:0][27:0]        pz_acc;
  logic [THREADS-1:0][13:0]        step_x;
  logic [THREADS-1:0][13:0]        step_z;
  logic [THREADS-1:0][7:0]         line;
  logic [THREADS-1:0][5:0]         aperture_first;
  logic [THREADS-1:0][5:0]         aperture_last;
  logic [THREADS-1:0]              setup_wait;
  logic [THREADS-1:0][15:0]        end_px;
  logic [THREADS-1:0][15:0]        end_pz;
  logic [THREADS-1:0][15:0]        cross_px;
  logic [THREADS-1:0][15:0]        cross_pz;
  logic [THREADS-1:0]              rising;

  // point slots, head first; the head floor stands for the thread's next point
  logic [THREADS-1:0][1:0]         slot_valid;
  logic [THREADS-1:0][1:0][15:0]   slot_px;
  logic [THREADS-1:0][1:0][31:0]   slot_pz2;
  logic [THREADS-1:0][1:0][20:0]   slot_tx;
  logic [THREADS-1:0][1:0][11:0]   slot_floor;
  logic [THREADS-1:0][1:0][12:0]   slot_need;
  logic [THREADS-1:0][1:0][3:0]    slot_zone;
  logic [THREADS-1:0][1:0]         slot_last;
  logic [THREADS-1:0]              need_ok;
  logic [THREADS-1:0]              second_ok;
  logic [THREADS-1:0]              head_known;

  // floors of issued points not yet summed
  logic [THREADS-1:0][DEPTH-1:0][11:0] flight_floor;
  logic [THREADS-1:0][DEPTH-1:0]       flight_valid;

  // issue candidate
  logic               candidate_last;
  logic [THREADS-1:0] sweep;
  logic [2:0]         candidate_thread;
  logic [THREADS-1:0] candidate_pop;
  logic [THREADS-1:0] candidate_select;
  logic               go;
  logic [COUNT-1:0]   groups_in_flight;
  logic               floor_branch;

  // a group taken by the adder tree in this cycle no longer counts
  assign go = candidate_valid & window_ready & ~|queue_high & (groups_in_flight < COUNT'(IN_FLIGHT) | prod_take);

  // compute requests
  // the request fields are read from the thread while the request waits, and the thread steps
  // when the transmit unit takes them, so it is left out of the choice until then.
  logic [THREADS-1:0] want;
  logic [THREADS-1:0] grant;
  logic               request_load;
  logic               request_take;
  logic [2:0]         request_index;
  logic [THREADS-1:0] request_select;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      want[t] = running[t] & ~compute_done[t] & ~setup_wait[t] & 3'(slot_valid[t][0]) + 3'(slot_valid[t][1]) + 3'(outstanding[t]) < 3'd2;
      want[t] = want[t] & ~(request_valid & request_thread == 3'(t));
    end
    request_index = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (want[t]) begin
        request_index = 3'(t);
      end
    end
  end

  assign request_take = request_valid & request_ready;
  assign request_load = |want & (~request_valid | request_ready);
  assign grant = request_load ? THREADS'(1) << request_index : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_thread <= request_index;
      request_select <= grant;
    end
  end

  // working set of the requesting thread, selected by a one-hot and-or
  logic [12:0] final_pick;

  always_comb begin
    request_point = '0;
    final_pick = '0;
    request_px_acc = '0;
    request_pz_acc = '0;
    request_aperture_first = '0;
    request_aperture_last = '0;
    request_end_px = '0;
    request_end_pz = '0;
    request_cross_px = '0;
    request_cross_pz = '0;
    request_rising = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      request_point |= {13{request_select[t]}} & point_next[t];
      final_pick |= {13{request_select[t]}} & final_point[t];
      request_px_acc |= {28{request_select[t]}} & px_acc[t];
      request_pz_acc |= {28{request_select[t]}} & pz_acc[t];
      request_aperture_first |= {6{request_select[t]}} & aperture_first[t];
      request_aperture_last |= {6{request_select[t]}} & aperture_last[t];
      request_end_px |= {16{request_select[t]}} & end_px[t];
      request_end_pz |= {16{request_select[t]}} & end_pz[t];
      request_cross_px |= {16{request_select[t]}} & cross_px[t];
      request_cross_pz |= {16{request_select[t]}} & cross_pz[t];
      request_rising |= request_select[t] & rising[t];
    end
  end

  assign request_last = request_point == final_pick;

  // line set-up, one thread after another before its first point: the last point, and the
  // last point short of the focal depth for a line going deeper or the last one at or
  // beyond it otherwise, found by a binary search on the monotonic depth
  function automatic logic [15:0] x_of(input logic signed [19:0] wide);
    if (wide[19:15] == '0 || wide[19:15] == '1) begin
      return wide[15:0];
    end
    return wide[19] ? 16'h8000 : 16'h7FFF;
  endfunction

  function automatic logic [15:0] z_of(input logic signed [19:0] wide);
    if (wide[19]) begin
      return '0;
    end
    return wide[18:16] != '0 ? 16'hFFFF : wide[15:0];
  endfunction

  logic               setup_busy;
  logic [2:0]         setup_thread;
  logic [3:0]         setup_bit;
  logic [2:0]         setup_next;
  logic               setup_rising;
  logic [12:0]        setup_final;
  logic [27:0]        setup_step_x;
  logic [27:0]        setup_step_z;
  logic [27:0]        setup_end_x;
  logic [27:0]        setup_end_z;
  logic [27:0]        setup_cross_x;
  logic [27:0]        setup_cross_z;
  logic [12:0]        setup_cross_point;
  logic [27:0]        probe_x;
  logic [27:0]        probe_z;
  logic [12:0]        probe_point;
  logic [15:0]        probe_depth;
  logic               probe_inside;
  logic               probe_take;
  logic               setup_load;
  logic               setup_store;
  logic [27:0]        end_x_sum;
  logic [27:0]        end_z_sum;

  // the lowest waiting thread, as an index and as a one-hot; the wide start point is taken by
  // the one-hot and-or, so that it does not wait for the index
  logic [THREADS-1:0] setup_pick;
  logic [27:0]        setup_px;
  logic [27:0]        setup_pz;

  always_comb begin
    setup_next = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (setup_wait[t]) begin
        setup_next = 3'(t);
      end
    end
    setup_px = '0;
    setup_pz = '0;
    for (int t = 0; t < THREADS; t++) begin
      setup_pick[t] = setup_wait[t];
      for (int u = 0; u < t; u++) begin
        setup_pick[t] = setup_pick[t] & ~setup_wait[u];
      end
      setup_px |= {28{setup_pick[t]}} & px_acc[t];
      setup_pz |= {28{setup_pick[t]}} & pz_acc[t];
    end
  end

  assign setup_load = ~setup_busy & |setup_wait & ~start;
  assign setup_store = setup_busy & setup_bit == '0;

  assign probe_x = setup_cross_x + setup_step_x;
  assign probe_z = setup_cross_z + setup_step_z;
  assign probe_point = setup_cross_point | 13'(1) << setup_bit;
  assign probe_depth = z_of(probe_z[27:8]);
  assign probe_inside = $signed({1'b0, probe_depth}) < $signed(17'(source_z));
  assign probe_take = probe_point <= setup_final & probe_inside == setup_rising;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_busy <= 1'b0;
    end else if (setup_load) begin
      setup_busy <= 1'b1;
    end else if (setup_store) begin
      setup_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_load) begin
      setup_thread <= setup_next;
      setup_bit <= 4'd12;
      setup_rising <= ~step_z[setup_next][13] & step_z[setup_next] != '0;
      setup_final <= final_point[setup_next];
      setup_step_x <= {{2{step_x[setup_next][13]}}, step_x[setup_next], 12'd0};
      setup_step_z <= {{2{step_z[setup_next][13]}}, step_z[setup_next], 12'd0};
      setup_end_x <= setup_px;
      setup_end_z <= setup_pz;
      setup_cross_x <= setup_px;
      setup_cross_z <= setup_pz;
      setup_cross_point <= '0;
    end else if (setup_busy) begin
      setup_bit <= setup_bit - 4'd1;
      setup_step_x <= {setup_step_x[27], setup_step_x[27:1]};
      setup_step_z <= {setup_step_z[27], setup_step_z[27:1]};
      if (setup_final[setup_bit]) begin
        setup_end_x <= end_x_sum;
        setup_end_z <= end_z_sum;
      end
      if (probe_take) begin
        setup_cross_x <= probe_x;
        setup_cross_z <= probe_z;
        setup_cross_point <= probe_point;
      end
    end
  end

  // the last bit's sums go straight to the thread
  logic [19:0] stored_end_x;
  logic [19:0] stored_end_z;
  logic [19:0] stored_cross_x;
  logic [19:0] stored_cross_z;

  assign end_x_sum = setup_end_x + setup_step_x;
  assign end_z_sum = setup_end_z + setup_step_z;
  assign stored_end_x = setup_final[0] ? end_x_sum[27:8] : setup_end_x[27:8];
  assign stored_end_z = setup_final[0] ? end_z_sum[27:8] : setup_end_z[27:8];
  assign stored_cross_x = probe_take ? probe_x[27:8] : setup_cross_x[27:8];
  assign stored_cross_z = probe_take ? probe_z[27:8] : setup_cross_z[27:8];

  logic [15:0] setup_end_px;
  logic [15:0] setup_end_pz;
  logic [15:0] setup_cross_px;
  logic [15:0] setup_cross_pz;

  assign setup_end_px = x_of(stored_end_x);
  assign setup_end_pz = z_of(stored_end_z);
  assign setup_cross_px = x_of(stored_cross_x);
  assign setup_cross_pz = z_of(stored_cross_z);

  for (genvar t = 0; t < THREADS; t++) begin : gen_thread
    logic launch;
    logic pop;
    logic push;
    logic retire;
    logic step;
    logic done;

    assign launch = start & current_enable[t];
    assign pop = go & candidate_pop[t];
    assign push = result_valid & result_thread == t;
    assign retire = retire_valid & retire_thread == t;
    assign step = request_take & request_select[t];
    assign done = running[t] & issue_done[t] & ~|flight_valid[t];

    // line start copies the descriptors
    always_ff @(posedge clk) begin
      if (rst) begin
        running[t] <= 1'b0;
      end else if (launch) begin
        running[t] <= line_points[t] != '0;
      end else if (done) begin
        running[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (launch) begin
        final_point[t] <= line_points[t] - 13'd1;
        step_x[t] <= line_step_x[t];
        step_z[t] <= line_step_z[t];
        line[t] <= line_number[t];
        aperture_first[t] <= line_first[t];
        aperture_last[t] <= line_last[t];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        setup_wait[t] <= 1'b0;
      end else if (launch) begin
        setup_wait[t] <= line_points[t] != '0;
      end else if (setup_store && setup_thread == t) begin
        setup_wait[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (setup_store && setup_thread == t) begin
        end_px[t] <= setup_end_px;
        end_pz[t] <= setup_end_pz;
        cross_px[t] <= setup_cross_px;
        cross_pz[t] <= setup_cross_pz;
        rising[t] <= setup_rising;
      end
    end

    // next point to compute
    always_ff @(posedge clk) begin
      if (rst) begin
        compute_done[t] <= 1'b1;
        outstanding[t] <= '0;
      end else begin
        if (launch) begin
          compute_done[t] <= line_points[t] == '0;
        end else if (step && request_last) begin
          compute_done[t] <= 1'b1;
        end
        outstanding[t] <= outstanding[t] + 2'(grant[t]) - 2'(push);
      end
    end

    // each thread steps its own accumulators, so the step does not wait for the request select
    always_ff @(posedge clk) begin
      if (launch) begin
        point_next[t] <= '0;
        px_acc[t] <= {{4{line_x0[t][15]}}, line_x0[t], 8'd0};
        pz_acc[t] <= {4'd0, line_z0[t], 8'd0};
      end else if (step) begin
        point_next[t] <= point_next[t] + 13'd1;
        px_acc[t] <= px_acc[t] + {{14{step_x[t][13]}}, step_x[t]};
        pz_acc[t] <= pz_acc[t] + {{14{step_z[t][13]}}, step_z[t]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        issue_done[t] <= 1'b0;
      end else if (launch) begin
        issue_done[t] <= line_points[t] == '0;
      end else if (pop && slot_last[t][0]) begin
        issue_done[t] <= 1'b1;
      end
    end

    // point slots
    logic [1:0] slot_valid_next;
    logic       head_load;

    always_comb begin
      slot_valid_next = slot_valid[t];
      head_load = 1'b0;
      if (pop) begin
        slot_valid_next = {slot_valid[t][1] & push, slot_valid[t][1] | push};
        head_load = slot_valid[t][1] | push;
      end else if (push) begin
        slot_valid_next = {slot_valid[t][0], 1'b1};
        head_load = ~slot_valid[t][0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[t] <= '0;
      end else begin
        slot_valid[t] <= slot_valid_next;
      end
    end

    // the head takes the second slot whenever that is full, so its input does not wait for the issue decision
    always_ff @(posedge clk) begin
      if (head_load) begin
        if (slot_valid[t][1]) begin
          slot_px[t][0] <= slot_px[t][1];
          slot_pz2[t][0] <= slot_pz2[t][1];
          slot_tx[t][0] <= slot_tx[t][1];
          slot_need[t][0] <= slot_need[t][1];
          slot_zone[t][0] <= slot_zone[t][1];
          slot_last[t][0] <= slot_last[t][1];
        end else begin
          slot_px[t][0] <= result_px;
          slot_pz2[t][0] <= result_pz2;
          slot_tx[t][0] <= result_tx;
          slot_need[t][0] <= result_need_offset;
          slot_zone[t][0] <= result_zone;
          slot_last[t][0] <= result_last;
        end
      end
    end

    // a line starts with empty slots, so its head floor is loaded with the base through the result path
    always_ff @(posedge clk) begin
      if (launch || head_load) begin
        slot_floor[t][0] <= slot_valid[t][1] ? slot_floor[t][1] : floor_load;
      end
    end

    // a push with an empty second slot may also write it, which is harmless since the slot stays empty
    always_ff @(posedge clk) begin
      if (push && slot_valid[t][0]) begin
        slot_px[t][1] <= result_px;
        slot_pz2[t][1] <= result_pz2;
        slot_tx[t][1] <= result_tx;
        slot_floor[t][1] <= result_floor_offset;
        slot_need[t][1] <= result_need_offset;
        slot_zone[t][1] <= result_zone;
        slot_last[t][1] <= result_last;
      end
    end

    // until the first point is computed the base holds ingress, but it must not make a point ready
    always_ff @(posedge clk) begin
      if (rst || launch) begin
        head_known[t] <= 1'b0;
      end else if (head_load) begin
        head_known[t] <= 1'b1;
      end
    end

    // slot data checks, ahead of the issue decision
    // the written count steps by one at most, so a held slot only has to spot the step past its word.
    logic head_written;
    logic second_written;

    assign head_written = need_ok[t] | written_step & written_last[12:0] == slot_need[t][0];
    assign second_written = second_ok[t] | written_step & written_last[12:0] == slot_need[t][1];

    always_ff @(posedge clk) begin
      if (rst) begin
        need_ok[t] <= 1'b0;
        second_ok[t] <= 1'b0;
      end else begin
        need_ok[t] <= slot_valid_next[0] & (head_load ? (slot_valid[t][1] ? second_written : result_written) : head_written);
        second_ok[t] <= slot_valid_next[1] & (~pop & slot_valid[t][1] ? second_written : result_written);
      end
    end

    // issued points, summed in issue order
    logic [SLOT-1:0] flight_head;
    logic [SLOT-1:0] flight_tail;

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_head <= '0;
        flight_tail <= '0;
        flight_valid[t] <= '0;
      end else begin
        if (retire) begin
          flight_head <= flight_head == SLOT'(DEPTH - 1) ? '0 : flight_head + 1'b1;
          flight_valid[t][flight_head] <= 1'b0;
        end
        if (pop) begin
          flight_tail <= flight_tail == SLOT'(DEPTH - 1) ? '0 : flight_tail + 1'b1;
          flight_valid[t][flight_tail] <= 1'b1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : gen_flight
      always_ff @(posedge clk) begin
        if (pop && flight_tail == SLOT'(i)) begin
          flight_floor[t][i] <= slot_floor[t][0];
        end
      end
    end

    always @(posedge clk) begin
      if (checking && !rst) begin
        assert (!retire || flight_valid[t][flight_head]) else $error("retire of thread %0d without a point in flight", t);
        assert (!pop || !flight_valid[t][flight_tail] || retire && flight_head == flight_tail) else $error("point floor queue of thread %0d overflows", t);
        assert (!push || !slot_valid[t][1] || pop) else $error("point slots of thread %0d overflow", t);
        assert (!launch || !running[t]) else $error("line start on busy thread %0d", t);
      end
    end
  end

  // floor
  // ingress may take word w while w <= F + 29, and a point may rely on the floor once word
  // F + 29 is written. for an offset o from the current base these are o >= round - base - room
  // and o <= written - base - 30, taken in 16 bits since both sides stay within a few thousand.
  // the round side is registered for both rooms, and the round step since the last edge or
  // the ingress advance picks the tighter one, so that only a one-bit select is late. the
  // tighter limit is the looser one plus one, so one compare of each floor gives both: o at
  // least the looser limit, and o above it. only the low twelve bits of the limit go to the
  // compares; the registered flags say whether a limit is negative (every offset is in reach),
  // within twelve bits, and whether the tighter one wrapped to zero in the low twelve bits.
  logic [15:0] round_limit_sum;
  logic [15:0] tight_limit_sum;
  logic [11:0] round_limit;
  logic        limit_negative;
  logic        limit_small;
  logic        tight_negative;
  logic        tight_small;
  logic        tight_wrap;
  logic        round_seen;
  logic        round_tight;
  logic [15:0] written_limit;
  logic        written_above;

  assign round_limit_sum = round + ~current_base - 16'd28;
  assign tight_limit_sum = round + ~current_base - 16'd27;

  always_ff @(posedge clk) begin
    round_limit <= round_limit_sum[11:0];
    limit_negative <= round_limit_sum[15];
    limit_small <= round_limit_sum[15:12] == '0;
    tight_negative <= tight_limit_sum[15];
    tight_small <= tight_limit_sum[15:12] == '0;
    tight_wrap <= round_limit_sum[11:0] == 12'hFFF;
    round_seen <= round[0];
  end

  assign round_tight = advance | round[0] != round_seen;

  // the written side is registered too: the limit of the next cycle is taken from ingress's next
  // written count (cleared by reset, stepped by its registered step) and from each base that can be
  // current in the next cycle, so that only the late base select comes before the register
  logic [15:0] written_count_next;

  assign written_count_next = rst ? 16'd0 : written + 16'(written_stepping);

  always_ff @(posedge clk) begin
    if (!rst && queue_push && !shift_valid) begin
      written_limit <= written_count_next - emit_base - 16'd30;
    end else if (!rst && finish) begin
      written_limit <= written_count_next - pending_base - 16'd30;
    end else begin
      written_limit <= written_count_next - current_base - 16'd30;
    end
  end

  assign written_above = ~written_limit[15] & written_limit[14:12] != '0;

  // plain ripple compare, far smaller than the adders that a relational operator maps to, run
  // as two halves side by side so that the chain is six gates long
  function automatic logic at_least(input logic [11:0] value, input logic [11:0] limit);
    logic low;
    logic high;
    logic above;

    low = 1'b1;
    for (int i = 0; i < 6; i++) begin
      low = value[i] & ~limit[i] | value[i] & low | ~limit[i] & low;
    end
    high = 1'b1;
    above = 1'b0;
    for (int i = 6; i < 12; i++) begin
      high = value[i] & ~limit[i] | value[i] & high | ~limit[i] & high;
      above = value[i] & ~limit[i] | value[i] & above | ~limit[i] & above;
    end
    return above | high & low;
  endfunction

  // floor against the round limit: bit 1 o >= limit, bit 0 o > limit, from three-bit groups
  // combined once, so that the compare is four gates deep
  function automatic logic [1:0] floor_compare(input logic [11:0] value, input logic [11:0] limit);
    logic [11:0] greater;
    logic [11:0] equal;
    logic [3:0]  group_greater;
    logic [3:0]  group_equal;
    logic        above;

    greater = value & ~limit;
    equal = ~(value ^ limit);
    for (int g = 0; g < 4; g++) begin
      group_greater[g] = greater[3 * g + 2] | equal[3 * g + 2] & greater[3 * g + 1]
        | equal[3 * g + 2] & equal[3 * g + 1] & greater[3 * g];
      group_equal[g] = &equal[3 * g +: 3];
    end
    above = group_greater[3] | group_equal[3] & group_greater[2]
      | group_equal[3] & group_equal[2] & group_greater[1]
      | group_equal[3] & group_equal[2] & group_equal[1] & group_greater[0];
    return {above | &group_equal, above};
  endfunction

  // the limits' flags in one word: {tight wrap, tight small, tight negative, small, negative}
  logic [4:0] limit_flags;

  assign limit_flags = {tight_wrap, tight_small, tight_negative, limit_small, limit_negative};

  function automatic logic in_reach(input logic [11:0] offset, input logic tight, input logic [11:0] limit,
                                    input logic [4:0] flags);
    logic [1:0] order;

    order = floor_compare(offset, limit);
    return tight ? flags[2] | flags[3] & (flags[4] | order[0]) : flags[0] | flags[1] & order[1];
  endfunction

  logic [THREADS-1:0][DEPTH:0] thread_below;
  logic [THREADS-1:0][DEPTH:0] thread_band;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_below[t][0] = ~running[t] | in_reach(slot_floor[t][0], round_tight, round_limit, limit_flags);
      thread_band[t][0] = running[t] & head_known[t] & ~written_limit[15] & (written_above | at_least(written_limit[11:0], slot_floor[t][0]));
      for (int i = 0; i < DEPTH; i++) begin
        thread_below[t][i + 1] = ~flight_valid[t][i] | in_reach(flight_floor[t][i], round_tight, round_limit, limit_flags);
        thread_band[t][i + 1] = flight_valid[t][i] & ~written_limit[15] & (written_above | at_least(written_limit[11:0], flight_floor[t][i]));
      end
    end
  end

  // queued emissions are tested against their own base
  logic [1:0][15:0] queue_word;
  logic [1:0]       queue_live;
  logic [1:0]       queue_below;
  logic [1:0]       queue_band;
  logic [15:0]      lag;
  logic [5:0]       band;
  logic [4:0]       room;

  assign queue_word = {pending_base, current_base};
  assign queue_live = {pending_unstarted, current_unstarted};
  assign lag = round - written;
  assign band = 6'd30 + lag[5:0];
  assign room = advance ? 5'd28 : 5'd29;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [15:0] ahead;
      ahead = round - queue_word[q];
      queue_below[q] = ~queue_live[q] | ahead[15] | (ahead[14:5] == '0 & ahead[4:0] <= room);
      queue_band[q] = queue_live[q] & ~ahead[15] & (ahead[14:6] != '0 | ahead[5:0] >= band);
    end
  end

  assign floor_ok = &thread_below & &queue_below;

  always_ff @(posedge clk) begin
    if (rst) begin
      floor_branch <= 1'b0;
    end else begin
      floor_branch <= |thread_band | |queue_band;
    end
  end

  // sweeps in group-major order
  logic [THREADS-1:0] ready;
  logic [THREADS-1:0] later;
  logic [THREADS-1:0] next_mask;
  logic [2:0]         next_thread;
  logic               next_wrap;
  logic [2:0]         first_thread;
  logic               sweep_start;
  logic [3:0]         first_zone;
  logic [3:0]         next_zone;
  logic [THREADS-1:0] view_valid;
  logic [THREADS-1:0] view_ok;
  logic [THREADS-1:0][3:0] view_zone;

  // heads as the next sweep sees them, with the last group of the candidate issued
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      if (candidate_valid && candidate_pop[t]) begin
        view_valid[t] = slot_valid[t][1];
        view_ok[t] = second_ok[t];
        view_zone[t] = slot_zone[t][1];
      end else begin
        view_valid[t] = slot_valid[t][0];
        view_ok[t] = need_ok[t];
        view_zone[t] = slot_zone[t][0];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      ready[t] = running[t] & view_valid[t] & (view_ok[t] | floor_branch);
      later[t] = sweep[t] & t > candidate_thread;
    end
    next_mask = later != '0 ? later : sweep;
    next_wrap = later == '0;
    next_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (next_mask[t]) begin
        next_thread = 3'(t);
      end
    end
    first_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (ready[t]) begin
        first_thread = 3'(t);
      end
    end
  end

  assign sweep_start = (~candidate_valid | (go & candidate_last)) & ready != '0;
  assign candidate_last = next_wrap & candidate_group == LAST_GROUP;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (sweep_start) begin
      candidate_valid <= 1'b1;
    end else if (go && candidate_last) begin
      candidate_valid <= 1'b0;
    end
  end

  logic [3:0] group_next;

  assign group_next = candidate_group + 4'd1;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep <= ready;
      candidate_group <= '0;
    end else if (go && next_wrap) begin
      candidate_group <= group_next;
    end
  end

  // next group's weights can be fetched early when every thread of the sweep is in one zone
  logic uniform;
  logic sweep_uniform;

  // taken pairwise, which is the same as every ready thread against the first, with the
  // zone compares beside the ready decision instead of behind it
  always_comb begin
    uniform = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      for (int u = t + 1; u < THREADS; u++) begin
        if (ready[t] && ready[u] && view_zone[t] != view_zone[u]) begin
          uniform = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_uniform <= uniform;
      lookahead_zone <= first_zone;
    end
  end

  assign lookahead_valid = candidate_valid & sweep_uniform;
  assign candidate_go = go;
  assign candidate_end = next_wrap;
  assign lookahead_group = candidate_group == LAST_GROUP ? 4'd0 : group_next;

  // both possible next candidates are prepared before the issue decision selects one
  assign first_zone = view_zone[first_thread];
  assign next_zone = view_zone[next_thread];

  logic [THREADS-1:0] first_select;
  logic [THREADS-1:0] next_select;
  logic               next_end;

  assign next_end = (next_wrap ? group_next : candidate_group) == LAST_GROUP;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      first_select[t] = first_thread == 3'(t);
      next_select[t] = next_thread == 3'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      candidate_thread <= first_thread;
      candidate_zone <= first_zone;
      candidate_select <= first_select;
      candidate_pop <= LAST_GROUP == '0 ? first_select : '0;
    end else if (go) begin
      candidate_thread <= next_thread;
      candidate_zone <= next_zone;
      candidate_select <= next_select;
      candidate_pop <= next_end ? next_select : '0;
    end
  end

  assign candidate_set = current_set;

  // position of the candidate group, stepped by LANES * pitch
  logic [14:0]        group_pitch;
  logic signed [20:0] group_x;

  always_ff @(posedge clk) begin
    group_pitch <= 15'(LANES) * 15'(pitch);
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      group_x <= 21'(elem_x0);
    end else if (go && next_wrap) begin
      group_x <= group_x + 21'(group_pitch);
    end
  end

  // issue bus
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= go;
    end
  end

  // head of the candidate thread, selected by a one-hot and-or
  logic [15:0] head_px;
  logic [31:0] head_pz2;
  logic [20:0] head_tx;
  logic        head_last;
  logic [5:0]  head_first;
  logic [5:0]  head_end;
  logic [7:0]  head_line;

  always_comb begin
    head_px = '0;
    head_pz2 = '0;
    head_tx = '0;
    head_last = 1'b0;
    head_first = '0;
    head_end = '0;
    head_line = '0;
    for (int t = 0; t < THREADS; t++) begin
      head_px |= {16{candidate_select[t]}} & slot_px[t][0];
      head_pz2 |= {32{candidate_select[t]}} & slot_pz2[t][0];
      head_tx |= {21{candidate_select[t]}} & slot_tx[t][0];
      head_last |= candidate_select[t] & slot_last[t][0];
      head_first |= {6{candidate_select[t]}} & aperture_first[t];
      head_end |= {6{candidate_select[t]}} & aperture_last[t];
      head_line |= {8{candidate_select[t]}} & line[t];
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      issue_thread <= candidate_thread;
      issue_group <= candidate_group;
      issue_px <= head_px;
      issue_pz2 <= head_pz2;
      issue_tx <= head_tx;
      issue_xg <= group_x;
      issue_ap_first <= head_first;
      issue_ap_last <= head_end;
      issue_start <= candidate_group == '0;
      issue_end <= candidate_group == LAST_GROUP;
      issue_last <= candidate_group == LAST_GROUP && head_last;
      issue_line <= head_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_in_flight <= '0;
    end else begin
      groups_in_flight <= groups_in_flight + COUNT'(go) - COUNT'(prod_take);
    end
  end

  // errors and counters
  logic        clear;
  logic [2:0]  events;
  logic [31:0] emit_count_next;

  // the count's increment does not wait for the late push, which only selects it
  assign emit_count_next = emit_count + 32'd1;

  assign clear = errors_request != errors_ack & ~rst;
  assign events = {order_error, sweep_start & |(ready & ~view_ok), queue_drop};

  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      errors <= '0;
      emit_count <= '0;
    end else begin
      errors <= (errors & ~(clear ? errors_clear : 3'd0)) | events;
      emit_count <= queue_push ? emit_count_next : emit_count;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      errors_ack <= 1'b0;
    end else if (clear) begin
      errors_ack <= errors_request;
    end
  end

  assign busy = current_valid | pending_valid | |running | candidate_valid | issue_valid | request_valid | groups_in_flight != '0;

  // checks
  // A wait behind the floor is counted only while every running line's first point is known. Until then the
  // emission's base holds ingress at base + 29 and a point may wait for a word above it, for as long as the
  // other lines take to compute their first points.
  logic       waiting;
  logic       heads_known;
  logic [6:0] held_cycles;

  always_comb begin
    waiting = 1'b0;
    heads_known = 1'b1;
    for (int t = 0; t < THREADS; t++) begin
      waiting = waiting | (running[t] & slot_valid[t][0] & ~need_ok[t]);
      heads_known = heads_known & (~running[t] | head_known[t]);
    end
    waiting = waiting & ~floor_branch;
  end

  always_ff @(posedge clk) begin
    if (rst || !(floor_held && waiting)) begin
      held_cycles <= '0;
    end else if (heads_known) begin
      held_cycles <= held_cycles + 7'(held_cycles != 7'h7F);
    end
  end

  always @(posedge clk) begin
    if (checking && !rst) begin
      assert (held_cycles < 7'd64) else $error("a point waits for data while ingress is held by the floor");
      assert (lag < 16'd32) else $error("written rounds lag the round count by %0d", lag);
      assert (groups_in_flight <= COUNT'(IN_FLIGHT)) else $error("more than %0d groups in flight", IN_FLIGHT);
      assert (!go || groups_in_flight < COUNT'(IN_FLIGHT) || prod_take) else $error("issue beyond the in-flight limit");
      assert (!(emit_valid && queue_push && shift_valid && pending_valid && !finish)) else $error("emission queue overflow");
      assert (!start || !request_valid) else $error("line start while a point is computed");
      assert (!(advance && round[0] != round_seen)) else $error("round advance right after a round step");
    end
  end

endmodule
