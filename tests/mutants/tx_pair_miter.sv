module tx_pair_miter (
  input logic clk,
  input logic rst,
  input logic cfg_rst,
  input logic signed [19:0] elem_x0,
  input logic [11:0] pitch,
  input logic signed [15:0] tx_vx,
  input logic signed [15:0] tx_vz,
  input logic signed [19:0] tx_tv,
  input logic [14:0][12:0] zone_start,
  input logic [7:0][15:0] line_x0,
  input logic [7:0][15:0] line_z0,
  input logic [7:0][13:0] line_step_x,
  input logic [7:0][13:0] line_step_z,
  input logic [7:0][12:0] line_points,
  input logic [7:0][7:0] line_number,
  input logic [7:0][5:0] line_first,
  input logic [7:0][5:0] line_last,
  input logic emit_arriving,
  input logic emit_arriving_set,
  input logic emit_valid,
  input logic [15:0] emit_base,
  input logic [7:0] emit_threads,
  input logic emit_weight_set,
  input logic [15:0] round,
  input logic advance,
  input logic [15:0] written,
  input logic order_error,
  input logic floor_held,
  input logic window_ready,
  input logic [5:0] queue_high,
  input logic prod_take,
  input logic retire_valid,
  input logic [2:0] retire_thread,
  input logic errors_request,
  input logic [2:0] errors_clear
);

  if (1) begin : original
    logic floor_ok;
    logic candidate_valid;
    logic candidate_set;
    logic [3:0] candidate_zone;
    logic [3:0] candidate_group;
    logic lookahead_valid;
    logic [3:0] lookahead_zone;
    logic [3:0] lookahead_group;
    logic candidate_go;
    logic candidate_end;
    logic issue_valid;
    logic [2:0] issue_thread;
    logic [3:0] issue_group;
    logic signed [15:0] issue_px;
    logic [31:0] issue_pz2;
    logic signed [20:0] issue_tx;
    logic [15:0] issue_base;
    logic signed [20:0] issue_xg;
    logic [5:0] issue_ap_first;
    logic [5:0] issue_ap_last;
    logic issue_start;
    logic issue_end;
    logic issue_last;
    logic [7:0] issue_line;
    logic [1:0] sets_held;
    logic [7:0] running;
    logic queue_full;
    logic desc_free;
    logic [2:0] errors;
    logic [31:0] emit_count;
    logic errors_ack;
    logic thread_busy;
    logic tx_busy;

    tx_pair #(.MUTATED(0)) u_pair (.*);
  end

  if (1) begin : mutated
    logic floor_ok;
    logic candidate_valid;
    logic candidate_set;
    logic [3:0] candidate_zone;
    logic [3:0] candidate_group;
    logic lookahead_valid;
    logic [3:0] lookahead_zone;
    logic [3:0] lookahead_group;
    logic candidate_go;
    logic candidate_end;
    logic issue_valid;
    logic [2:0] issue_thread;
    logic [3:0] issue_group;
    logic signed [15:0] issue_px;
    logic [31:0] issue_pz2;
    logic signed [20:0] issue_tx;
    logic [15:0] issue_base;
    logic signed [20:0] issue_xg;
    logic [5:0] issue_ap_first;
    logic [5:0] issue_ap_last;
    logic issue_start;
    logic issue_end;
    logic issue_last;
    logic [7:0] issue_line;
    logic [1:0] sets_held;
    logic [7:0] running;
    logic queue_full;
    logic desc_free;
    logic [2:0] errors;
    logic [31:0] emit_count;
    logic errors_ack;
    logic thread_busy;
    logic tx_busy;

    tx_pair #(.MUTATED(1)) u_pair (.*);
  end

  // ports
  always_comb begin
    port_floor_ok: assert (original.floor_ok == mutated.floor_ok);
    port_candidate_valid: assert (original.candidate_valid == mutated.candidate_valid);
    port_candidate_set: assert (original.candidate_set == mutated.candidate_set);
    port_candidate_zone: assert (original.candidate_zone == mutated.candidate_zone);
    port_candidate_group: assert (original.candidate_group == mutated.candidate_group);
    port_lookahead_valid: assert (original.lookahead_valid == mutated.lookahead_valid);
    port_lookahead_zone: assert (original.lookahead_zone == mutated.lookahead_zone);
    port_lookahead_group: assert (original.lookahead_group == mutated.lookahead_group);
    port_candidate_go: assert (original.candidate_go == mutated.candidate_go);
    port_candidate_end: assert (original.candidate_end == mutated.candidate_end);
    port_issue_valid: assert (original.issue_valid == mutated.issue_valid);
    port_issue_thread: assert (original.issue_thread == mutated.issue_thread);
    port_issue_group: assert (original.issue_group == mutated.issue_group);
    port_issue_px: assert (original.issue_px == mutated.issue_px);
    port_issue_pz2: assert (original.issue_pz2 == mutated.issue_pz2);
    port_issue_tx: assert (original.issue_tx == mutated.issue_tx);
    port_issue_base: assert (original.issue_base == mutated.issue_base);
    port_issue_xg: assert (original.issue_xg == mutated.issue_xg);
    port_issue_ap_first: assert (original.issue_ap_first == mutated.issue_ap_first);
    port_issue_ap_last: assert (original.issue_ap_last == mutated.issue_ap_last);
    port_issue_start: assert (original.issue_start == mutated.issue_start);
    port_issue_end: assert (original.issue_end == mutated.issue_end);
    port_issue_last: assert (original.issue_last == mutated.issue_last);
    port_issue_line: assert (original.issue_line == mutated.issue_line);
    port_sets_held: assert (original.sets_held == mutated.sets_held);
    port_running: assert (original.running == mutated.running);
    port_queue_full: assert (original.queue_full == mutated.queue_full);
    port_desc_free: assert (original.desc_free == mutated.desc_free);
    port_errors: assert (original.errors == mutated.errors);
    port_emit_count: assert (original.emit_count == mutated.emit_count);
    port_errors_ack: assert (original.errors_ack == mutated.errors_ack);
    port_thread_busy: assert (original.thread_busy == mutated.thread_busy);
    port_tx_busy: assert (original.tx_busy == mutated.tx_busy);
  end

  // every register of the two thread units equal
  always_comb begin
    assert (original.u_pair.u_thread_ctl.checking == mutated.u_pair.u_thread_ctl.checking);
    assert (original.u_pair.u_thread_ctl.current_valid == mutated.u_pair.u_thread_ctl.current_valid);
    assert (original.u_pair.u_thread_ctl.current_started == mutated.u_pair.u_thread_ctl.current_started);
    assert (original.u_pair.u_thread_ctl.current_base == mutated.u_pair.u_thread_ctl.current_base);
    assert (original.u_pair.u_thread_ctl.current_set == mutated.u_pair.u_thread_ctl.current_set);
    assert (original.u_pair.u_thread_ctl.current_enable == mutated.u_pair.u_thread_ctl.current_enable);
    assert (original.u_pair.u_thread_ctl.pending_valid == mutated.u_pair.u_thread_ctl.pending_valid);
    assert (original.u_pair.u_thread_ctl.pending_base == mutated.u_pair.u_thread_ctl.pending_base);
    assert (original.u_pair.u_thread_ctl.pending_set == mutated.u_pair.u_thread_ctl.pending_set);
    assert (original.u_pair.u_thread_ctl.pending_enable == mutated.u_pair.u_thread_ctl.pending_enable);
    assert (original.u_pair.u_thread_ctl.desc_free_q == mutated.u_pair.u_thread_ctl.desc_free_q);
    assert (original.u_pair.u_thread_ctl.source_x == mutated.u_pair.u_thread_ctl.source_x);
    assert (original.u_pair.u_thread_ctl.source_z == mutated.u_pair.u_thread_ctl.source_z);
    assert (original.u_pair.u_thread_ctl.source_t == mutated.u_pair.u_thread_ctl.source_t);
    assert (original.u_pair.u_thread_ctl.compute_done == mutated.u_pair.u_thread_ctl.compute_done);
    assert (original.u_pair.u_thread_ctl.issue_done == mutated.u_pair.u_thread_ctl.issue_done);
    assert (original.u_pair.u_thread_ctl.outstanding == mutated.u_pair.u_thread_ctl.outstanding);
    assert (original.u_pair.u_thread_ctl.point_next == mutated.u_pair.u_thread_ctl.point_next);
    assert (original.u_pair.u_thread_ctl.final_point == mutated.u_pair.u_thread_ctl.final_point);
    assert (original.u_pair.u_thread_ctl.px_acc == mutated.u_pair.u_thread_ctl.px_acc);
    assert (original.u_pair.u_thread_ctl.pz_acc == mutated.u_pair.u_thread_ctl.pz_acc);
    assert (original.u_pair.u_thread_ctl.step_x == mutated.u_pair.u_thread_ctl.step_x);
    assert (original.u_pair.u_thread_ctl.step_z == mutated.u_pair.u_thread_ctl.step_z);
    assert (original.u_pair.u_thread_ctl.line == mutated.u_pair.u_thread_ctl.line);
    assert (original.u_pair.u_thread_ctl.aperture_first == mutated.u_pair.u_thread_ctl.aperture_first);
    assert (original.u_pair.u_thread_ctl.aperture_last == mutated.u_pair.u_thread_ctl.aperture_last);
    assert (original.u_pair.u_thread_ctl.slot_valid == mutated.u_pair.u_thread_ctl.slot_valid);
    assert (original.u_pair.u_thread_ctl.slot_px == mutated.u_pair.u_thread_ctl.slot_px);
    assert (original.u_pair.u_thread_ctl.slot_pz2 == mutated.u_pair.u_thread_ctl.slot_pz2);
    assert (original.u_pair.u_thread_ctl.slot_tx == mutated.u_pair.u_thread_ctl.slot_tx);
    assert (original.u_pair.u_thread_ctl.slot_floor == mutated.u_pair.u_thread_ctl.slot_floor);
    assert (original.u_pair.u_thread_ctl.slot_need == mutated.u_pair.u_thread_ctl.slot_need);
    assert (original.u_pair.u_thread_ctl.slot_zone == mutated.u_pair.u_thread_ctl.slot_zone);
    assert (original.u_pair.u_thread_ctl.slot_last == mutated.u_pair.u_thread_ctl.slot_last);
    assert (original.u_pair.u_thread_ctl.need_ok == mutated.u_pair.u_thread_ctl.need_ok);
    assert (original.u_pair.u_thread_ctl.second_ok == mutated.u_pair.u_thread_ctl.second_ok);
    assert (original.u_pair.u_thread_ctl.head_known == mutated.u_pair.u_thread_ctl.head_known);
    assert (original.u_pair.u_thread_ctl.flight_floor == mutated.u_pair.u_thread_ctl.flight_floor);
    assert (original.u_pair.u_thread_ctl.flight_valid == mutated.u_pair.u_thread_ctl.flight_valid);
    assert (original.u_pair.u_thread_ctl.running == mutated.u_pair.u_thread_ctl.running);
    assert (original.u_pair.u_thread_ctl.request_valid == mutated.u_pair.u_thread_ctl.request_valid);
    assert (original.u_pair.u_thread_ctl.request_thread == mutated.u_pair.u_thread_ctl.request_thread);
    assert (original.u_pair.u_thread_ctl.request_select == mutated.u_pair.u_thread_ctl.request_select);
    assert (original.u_pair.u_thread_ctl.round_limit == mutated.u_pair.u_thread_ctl.round_limit);
    assert (original.u_pair.u_thread_ctl.round_limit_tight == mutated.u_pair.u_thread_ctl.round_limit_tight);
    assert (original.u_pair.u_thread_ctl.round_seen == mutated.u_pair.u_thread_ctl.round_seen);
    assert (original.u_pair.u_thread_ctl.sweep == mutated.u_pair.u_thread_ctl.sweep);
    assert (original.u_pair.u_thread_ctl.sweep_uniform == mutated.u_pair.u_thread_ctl.sweep_uniform);
    assert (original.u_pair.u_thread_ctl.candidate_valid == mutated.u_pair.u_thread_ctl.candidate_valid);
    assert (original.u_pair.u_thread_ctl.candidate_zone == mutated.u_pair.u_thread_ctl.candidate_zone);
    assert (original.u_pair.u_thread_ctl.candidate_group == mutated.u_pair.u_thread_ctl.candidate_group);
    assert (original.u_pair.u_thread_ctl.candidate_thread == mutated.u_pair.u_thread_ctl.candidate_thread);
    assert (original.u_pair.u_thread_ctl.candidate_pop == mutated.u_pair.u_thread_ctl.candidate_pop);
    assert (original.u_pair.u_thread_ctl.candidate_select == mutated.u_pair.u_thread_ctl.candidate_select);
    assert (original.u_pair.u_thread_ctl.groups_in_flight == mutated.u_pair.u_thread_ctl.groups_in_flight);
    assert (original.u_pair.u_thread_ctl.floor_branch == mutated.u_pair.u_thread_ctl.floor_branch);
    assert (original.u_pair.u_thread_ctl.lookahead_zone == mutated.u_pair.u_thread_ctl.lookahead_zone);
    assert (original.u_pair.u_thread_ctl.group_pitch == mutated.u_pair.u_thread_ctl.group_pitch);
    assert (original.u_pair.u_thread_ctl.group_x == mutated.u_pair.u_thread_ctl.group_x);
    assert (original.u_pair.u_thread_ctl.issue_valid == mutated.u_pair.u_thread_ctl.issue_valid);
    assert (original.u_pair.u_thread_ctl.issue_thread == mutated.u_pair.u_thread_ctl.issue_thread);
    assert (original.u_pair.u_thread_ctl.issue_group == mutated.u_pair.u_thread_ctl.issue_group);
    assert (original.u_pair.u_thread_ctl.issue_px == mutated.u_pair.u_thread_ctl.issue_px);
    assert (original.u_pair.u_thread_ctl.issue_pz2 == mutated.u_pair.u_thread_ctl.issue_pz2);
    assert (original.u_pair.u_thread_ctl.issue_tx == mutated.u_pair.u_thread_ctl.issue_tx);
    assert (original.u_pair.u_thread_ctl.issue_xg == mutated.u_pair.u_thread_ctl.issue_xg);
    assert (original.u_pair.u_thread_ctl.issue_ap_first == mutated.u_pair.u_thread_ctl.issue_ap_first);
    assert (original.u_pair.u_thread_ctl.issue_ap_last == mutated.u_pair.u_thread_ctl.issue_ap_last);
    assert (original.u_pair.u_thread_ctl.issue_start == mutated.u_pair.u_thread_ctl.issue_start);
    assert (original.u_pair.u_thread_ctl.issue_end == mutated.u_pair.u_thread_ctl.issue_end);
    assert (original.u_pair.u_thread_ctl.issue_last == mutated.u_pair.u_thread_ctl.issue_last);
    assert (original.u_pair.u_thread_ctl.issue_line == mutated.u_pair.u_thread_ctl.issue_line);
    assert (original.u_pair.u_thread_ctl.emit_count == mutated.u_pair.u_thread_ctl.emit_count);
    assert (original.u_pair.u_thread_ctl.errors == mutated.u_pair.u_thread_ctl.errors);
    assert (original.u_pair.u_thread_ctl.errors_ack == mutated.u_pair.u_thread_ctl.errors_ack);
    assert (original.u_pair.u_thread_ctl.held_cycles == mutated.u_pair.u_thread_ctl.held_cycles);
  end

  for (genvar t = 0; t < 8; t++) begin : gen_thread
    always_comb begin
      assert (original.u_pair.u_thread_ctl.gen_thread[t].flight_head == mutated.u_pair.u_thread_ctl.gen_thread[t].flight_head);
      assert (original.u_pair.u_thread_ctl.gen_thread[t].flight_tail == mutated.u_pair.u_thread_ctl.gen_thread[t].flight_tail);
    end
  end

  // every register of the two transmit units equal but third_last
  always_comb begin
    assert (original.u_pair.gen_original.u_tx_delay.phase == mutated.u_pair.gen_mutated.u_tx_delay.phase);
    assert (original.u_pair.gen_original.u_tx_delay.first_valid == mutated.u_pair.gen_mutated.u_tx_delay.first_valid);
    assert (original.u_pair.gen_original.u_tx_delay.second_valid == mutated.u_pair.gen_mutated.u_tx_delay.second_valid);
    assert (original.u_pair.gen_original.u_tx_delay.third_valid == mutated.u_pair.gen_mutated.u_tx_delay.third_valid);
    assert (original.u_pair.gen_original.u_tx_delay.first_thread == mutated.u_pair.gen_mutated.u_tx_delay.first_thread);
    assert (original.u_pair.gen_original.u_tx_delay.first_last == mutated.u_pair.gen_mutated.u_tx_delay.first_last);
    assert (original.u_pair.gen_original.u_tx_delay.first_point == mutated.u_pair.gen_mutated.u_tx_delay.first_point);
    assert (original.u_pair.gen_original.u_tx_delay.first_px_acc == mutated.u_pair.gen_mutated.u_tx_delay.first_px_acc);
    assert (original.u_pair.gen_original.u_tx_delay.first_pz_acc == mutated.u_pair.gen_mutated.u_tx_delay.first_pz_acc);
    assert (original.u_pair.gen_original.u_tx_delay.first_aperture_first == mutated.u_pair.gen_mutated.u_tx_delay.first_aperture_first);
    assert (original.u_pair.gen_original.u_tx_delay.first_aperture_last == mutated.u_pair.gen_mutated.u_tx_delay.first_aperture_last);
    assert (original.u_pair.gen_original.u_tx_delay.passed == mutated.u_pair.gen_mutated.u_tx_delay.passed);
    assert (original.u_pair.gen_original.u_tx_delay.zone == mutated.u_pair.gen_mutated.u_tx_delay.zone);
    assert (original.u_pair.gen_original.u_tx_delay.px == mutated.u_pair.gen_mutated.u_tx_delay.px);
    assert (original.u_pair.gen_original.u_tx_delay.pz == mutated.u_pair.gen_mutated.u_tx_delay.pz);
    assert (original.u_pair.gen_original.u_tx_delay.first_low == mutated.u_pair.gen_mutated.u_tx_delay.first_low);
    assert (original.u_pair.gen_original.u_tx_delay.first_high == mutated.u_pair.gen_mutated.u_tx_delay.first_high);
    assert (original.u_pair.gen_original.u_tx_delay.last_low == mutated.u_pair.gen_mutated.u_tx_delay.last_low);
    assert (original.u_pair.gen_original.u_tx_delay.last_high == mutated.u_pair.gen_mutated.u_tx_delay.last_high);
    assert (original.u_pair.gen_original.u_tx_delay.elem_x0_q == mutated.u_pair.gen_mutated.u_tx_delay.elem_x0_q);
    assert (original.u_pair.gen_original.u_tx_delay.lo == mutated.u_pair.gen_mutated.u_tx_delay.lo);
    assert (original.u_pair.gen_original.u_tx_delay.hi == mutated.u_pair.gen_mutated.u_tx_delay.hi);
    assert (original.u_pair.gen_original.u_tx_delay.lo_ax == mutated.u_pair.gen_mutated.u_tx_delay.lo_ax);
    assert (original.u_pair.gen_original.u_tx_delay.hi_ax == mutated.u_pair.gen_mutated.u_tx_delay.hi_ax);
    assert (original.u_pair.gen_original.u_tx_delay.below == mutated.u_pair.gen_mutated.u_tx_delay.below);
    assert (original.u_pair.gen_original.u_tx_delay.above == mutated.u_pair.gen_mutated.u_tx_delay.above);
    assert (original.u_pair.gen_original.u_tx_delay.inverted == mutated.u_pair.gen_mutated.u_tx_delay.inverted);
    assert (original.u_pair.gen_original.u_tx_delay.beyond == mutated.u_pair.gen_mutated.u_tx_delay.beyond);
    assert (original.u_pair.gen_original.u_tx_delay.operand == mutated.u_pair.gen_mutated.u_tx_delay.operand);
    assert (original.u_pair.gen_original.u_tx_delay.low_square == mutated.u_pair.gen_mutated.u_tx_delay.low_square);
    assert (original.u_pair.gen_original.u_tx_delay.byte_product == mutated.u_pair.gen_mutated.u_tx_delay.byte_product);
    assert (original.u_pair.gen_original.u_tx_delay.high_square == mutated.u_pair.gen_mutated.u_tx_delay.high_square);
    assert (original.u_pair.gen_original.u_tx_delay.square == mutated.u_pair.gen_mutated.u_tx_delay.square);
    assert (original.u_pair.gen_original.u_tx_delay.first_pz2 == mutated.u_pair.gen_mutated.u_tx_delay.first_pz2);
    assert (original.u_pair.gen_original.u_tx_delay.second_thread == mutated.u_pair.gen_mutated.u_tx_delay.second_thread);
    assert (original.u_pair.gen_original.u_tx_delay.second_last == mutated.u_pair.gen_mutated.u_tx_delay.second_last);
    assert (original.u_pair.gen_original.u_tx_delay.second_zone == mutated.u_pair.gen_mutated.u_tx_delay.second_zone);
    assert (original.u_pair.gen_original.u_tx_delay.second_px == mutated.u_pair.gen_mutated.u_tx_delay.second_px);
    assert (original.u_pair.gen_original.u_tx_delay.second_beyond == mutated.u_pair.gen_mutated.u_tx_delay.second_beyond);
    assert (original.u_pair.gen_original.u_tx_delay.second_pz2 == mutated.u_pair.gen_mutated.u_tx_delay.second_pz2);
    assert (original.u_pair.gen_original.u_tx_delay.second_ax2 == mutated.u_pair.gen_mutated.u_tx_delay.second_ax2);
    assert (original.u_pair.gen_original.u_tx_delay.root_square == mutated.u_pair.gen_mutated.u_tx_delay.root_square);
    assert (original.u_pair.gen_original.u_tx_delay.third_thread == mutated.u_pair.gen_mutated.u_tx_delay.third_thread);
    assert (original.u_pair.gen_original.u_tx_delay.third_zone == mutated.u_pair.gen_mutated.u_tx_delay.third_zone);
    assert (original.u_pair.gen_original.u_tx_delay.third_px == mutated.u_pair.gen_mutated.u_tx_delay.third_px);
    assert (original.u_pair.gen_original.u_tx_delay.third_pz2 == mutated.u_pair.gen_mutated.u_tx_delay.third_pz2);
    assert (original.u_pair.gen_original.u_tx_delay.third_tx == mutated.u_pair.gen_mutated.u_tx_delay.third_tx);
    assert (original.u_pair.gen_original.u_tx_delay.result_floor == mutated.u_pair.gen_mutated.u_tx_delay.result_floor);
    assert (original.u_pair.gen_original.u_tx_delay.result_need == mutated.u_pair.gen_mutated.u_tx_delay.result_need);
    assert (original.u_pair.gen_original.u_tx_delay.result_valid == mutated.u_pair.gen_mutated.u_tx_delay.result_valid);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.index_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.index_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.fraction_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.fraction_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.normalize_shift_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.normalize_shift_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.value_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.value_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.product_high_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.product_high_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.product_low_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.product_low_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.table_shift_q == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.table_shift_q);
    assert (original.u_pair.gen_original.u_tx_delay.u_sqrt.root == mutated.u_pair.gen_mutated.u_tx_delay.u_sqrt.root);
  end

  // third_last by phase
  // Loaded in phase 4, the mutated flop holds the inverse and toggles in every other cycle, so it is
  // inverted in phases 0, 2 and 4 while the third frame is valid. The phase ring is all zeros until
  // the first reset.
  logic [4:0] phase;
  logic       third_valid;
  logic       result_valid;
  logic       inverted;

  assign phase = original.u_pair.gen_original.u_tx_delay.phase;
  assign third_valid = original.u_pair.gen_original.u_tx_delay.third_valid;
  assign result_valid = original.u_pair.gen_original.u_tx_delay.result_valid;
  assign inverted = phase[0] | phase[2] | phase[4];

  always_comb begin
    assert ((phase & (phase - 5'd1)) == '0);
    if (phase == '0) begin
      assert (!original.u_pair.gen_original.u_tx_delay.first_valid);
      assert (!original.u_pair.gen_original.u_tx_delay.second_valid);
      assert (!third_valid);
      assert (!result_valid);
    end
    if (result_valid) begin
      assert (third_valid && phase[3]);
    end
    if (third_valid) begin
      assert (mutated.u_pair.gen_mutated.u_tx_delay.third_last == (original.u_pair.gen_original.u_tx_delay.third_last ^ inverted));
    end
  end

endmodule
