module lane_base_miter (
  input  logic               clk,
  input  logic               rst,
  input  logic               issue_valid,
  input  logic [3:0]         issue_group,
  input  logic signed [15:0] issue_px,
  input  logic [31:0]        issue_pz2,
  input  logic signed [20:0] issue_tx,
  input  logic [15:0]        issue_base,
  input  logic signed [20:0] issue_xg,
  input  logic [5:0]         issue_ap_first,
  input  logic [5:0]         issue_ap_last,
  input  logic [11:0]        pitch,
  input  logic [7:0]         weight,
  input  logic               window_valid,
  input  logic [63:0]        window_data,
  input  logic               prod_take
);

  localparam logic [15:0] FLIP = 16'h2000;

  if (1) begin : original
    logic               req_valid;
    logic [2:0]         req_bank;
    logic [7:0]         req_addr;
    logic               req_pair;
    logic [7:0]         req_addr_next;
    logic               window_release;
    logic               prod_valid;
    logic               prod_second;
    logic signed [23:0] prod_data;
    logic               busy;

    bf_lane #(.LANES(6), .LANE(0), .IN_FLIGHT(16), .WINDOW_SLOTS(3)) u_lane (.*);
  end

  if (1) begin : mutated
    logic               req_valid;
    logic [2:0]         req_bank;
    logic [7:0]         req_addr;
    logic               req_pair;
    logic [7:0]         req_addr_next;
    logic               window_release;
    logic               prod_valid;
    logic               prod_second;
    logic signed [23:0] prod_data;
    logic               busy;

    bf_lane #(.LANES(6), .LANE(0), .IN_FLIGHT(16), .WINDOW_SLOTS(3)) u_lane (.*, .issue_base(issue_base ^ FLIP));
  end

  // environment
  // Bit 13 of the base taken by the lane is assumed to change only after a cycle with the lane idle.
  // The thread unit changes the base only between emissions, and the lane is empty between the last
  // group of one emission and the first of the next. This is not proved here.
  logic [6:0] capture_q;
  logic       held_bit;
  logic       idle_since;
  logic       capture;

  initial idle_since = 1'b1;

  assign capture = capture_q[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= '0;
    end else begin
      capture_q <= {capture_q[5:0], issue_valid};
    end
    if (capture) begin
      held_bit <= issue_base[13];
    end
    if (rst || !original.busy) begin
      idle_since <= 1'b1;
    end else if (capture) begin
      idle_since <= 1'b0;
    end
  end

  always_comb begin
    if (capture && !idle_since) begin
      assume (issue_base[13] == held_bit);
    end
  end

  // ports
  always_comb begin
    port_req_valid: assert (original.req_valid == mutated.req_valid);
    port_req_bank: assert (original.req_bank == mutated.req_bank);
    port_req_addr: assert (original.req_addr == mutated.req_addr);
    port_req_pair: assert (original.req_pair == mutated.req_pair);
    port_req_addr_next: assert (original.req_addr_next == mutated.req_addr_next);
    port_window_release: assert (original.window_release == mutated.window_release);
    port_prod_valid: assert (original.prod_valid == mutated.prod_valid);
    port_prod_second: assert (original.prod_second == mutated.prod_second);
    port_prod_data: assert (original.prod_data == mutated.prod_data);
    port_busy: assert (original.busy == mutated.busy);
  end

  // every other register of the two lanes equal
  always_comb begin
    assert (original.u_lane.valid_q == mutated.u_lane.valid_q);
    assert (original.u_lane.offset_q == mutated.u_lane.offset_q);
    assert (original.u_lane.xg_q == mutated.u_lane.xg_q);
    assert (original.u_lane.px_q == mutated.u_lane.px_q);
    assert (original.u_lane.pz2_q == mutated.u_lane.pz2_q);
    assert (original.u_lane.tx_q == mutated.u_lane.tx_q);
    assert (original.u_lane.group_q == mutated.u_lane.group_q);
    assert (original.u_lane.ap_first_q == mutated.u_lane.ap_first_q);
    assert (original.u_lane.ap_last_q == mutated.u_lane.ap_last_q);
    assert (original.u_lane.element_q == mutated.u_lane.element_q);
    assert (original.u_lane.distance_q == mutated.u_lane.distance_q);
    assert (original.u_lane.square_q == mutated.u_lane.square_q);
    assert (original.u_lane.delay_q == mutated.u_lane.delay_q);
    assert (original.u_lane.zero_q == mutated.u_lane.zero_q);
    assert (original.u_lane.channel_q == mutated.u_lane.channel_q);
    assert (original.u_lane.tap_read_q == mutated.u_lane.tap_read_q);
    assert (original.u_lane.tap_write_q == mutated.u_lane.tap_write_q);
    assert (original.u_lane.tap_count_q == mutated.u_lane.tap_count_q);
    assert (original.u_lane.tap_head_q == mutated.u_lane.tap_head_q);
    assert (original.u_lane.tap_head_valid_q == mutated.u_lane.tap_head_valid_q);
    assert (original.u_lane.slice_window_read_q == mutated.u_lane.slice_window_read_q);
    assert (original.u_lane.slice_window_write_q == mutated.u_lane.slice_window_write_q);
    assert (original.u_lane.slice_window_count_q == mutated.u_lane.slice_window_count_q);
    assert (original.u_lane.slice_newest_q == mutated.u_lane.slice_newest_q);
    assert (original.u_lane.slice_previous_q == mutated.u_lane.slice_previous_q);
    assert (original.u_lane.slice_fill_q == mutated.u_lane.slice_fill_q);
    assert (original.u_lane.slice_sample_valid_q == mutated.u_lane.slice_sample_valid_q);
    assert (original.u_lane.slice_sample_q == mutated.u_lane.slice_sample_q);
    assert (original.u_lane.slice_difference_q == mutated.u_lane.slice_difference_q);
    assert (original.u_lane.slice_sample_fraction_q == mutated.u_lane.slice_sample_fraction_q);
    assert (original.u_lane.slice_sample_weight_q == mutated.u_lane.slice_sample_weight_q);
    assert (original.u_lane.slice_interpolated_valid_q == mutated.u_lane.slice_interpolated_valid_q);
    assert (original.u_lane.slice_interpolated_q == mutated.u_lane.slice_interpolated_q);
    assert (original.u_lane.slice_interpolated_weight_q == mutated.u_lane.slice_interpolated_weight_q);
    assert (original.u_lane.slice_prod_read_q == mutated.u_lane.slice_prod_read_q);
    assert (original.u_lane.slice_prod_write_q == mutated.u_lane.slice_prod_write_q);
    assert (original.u_lane.slice_prod_count_q == mutated.u_lane.slice_prod_count_q);
    assert (original.u_lane.reset_seen_q == mutated.u_lane.reset_seen_q);
    assert (original.u_lane.u_sqrt.index_q == mutated.u_lane.u_sqrt.index_q);
    assert (original.u_lane.u_sqrt.fraction_q == mutated.u_lane.u_sqrt.fraction_q);
    assert (original.u_lane.u_sqrt.normalize_shift_q == mutated.u_lane.u_sqrt.normalize_shift_q);
    assert (original.u_lane.u_sqrt.value_q == mutated.u_lane.u_sqrt.value_q);
    assert (original.u_lane.u_sqrt.product_high_q == mutated.u_lane.u_sqrt.product_high_q);
    assert (original.u_lane.u_sqrt.product_low_q == mutated.u_lane.u_sqrt.product_low_q);
    assert (original.u_lane.u_sqrt.table_shift_q == mutated.u_lane.u_sqrt.table_shift_q);
    assert (original.u_lane.u_sqrt.root == mutated.u_lane.u_sqrt.root);
  end

  for (genvar i = 1; i <= 7; i++) begin : gen_weight
    always_comb assert (original.u_lane.weight_q[i] == mutated.u_lane.weight_q[i]);
  end

  for (genvar i = 0; i < 15; i++) begin : gen_tap
    always_comb assert (original.u_lane.tap_queue_q[i] == mutated.u_lane.tap_queue_q[i]);
  end

  for (genvar i = 0; i < 3; i++) begin : gen_window
    always_comb assert (original.u_lane.slice_window_q[i] == mutated.u_lane.slice_window_q[i]);
  end

  for (genvar i = 0; i < 4; i++) begin : gen_product
    always_comb assert (original.u_lane.slice_prod_q[i] == mutated.u_lane.slice_prod_q[i]);
  end

  // queue pointers in range, since a read past the last slot is unconstrained
  always_comb begin
    assert (original.u_lane.tap_read_q < 15);
    assert (original.u_lane.tap_write_q < 15);
    assert (original.u_lane.slice_window_read_q < 3);
    assert (original.u_lane.slice_window_write_q < 3);
  end

  // base and tags
  // The mutated base differs in bit 13 at most, and is the flipped original whenever a request or a tag can use it.
  // A tag holds the word of its own base, so above bit 12 it is the original's moved by one step of 2^13.
  logic [15:0] base;
  logic        base_used;
  logic [2:0]  tag_step;

  assign base = original.u_lane.base_q;
  assign base_used = original.u_lane.valid_q[7] || original.u_lane.tag_valid_q[0] || original.u_lane.tag_valid_q[1];
  assign tag_step = base[13] ? 3'd7 : 3'd1;

  always_comb begin
    assert (((mutated.u_lane.base_q ^ base) & ~FLIP) == '0);
    if (base_used) begin
      assert (mutated.u_lane.base_q == (base ^ FLIP));
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_tag
    always_comb begin
      assert (original.u_lane.tag_valid_q[i] == mutated.u_lane.tag_valid_q[i]);
      assert (original.u_lane.tag_channel_q[i] == mutated.u_lane.tag_channel_q[i]);
      assert (original.u_lane.tag_merged_q[i] == mutated.u_lane.tag_merged_q[i]);
      if (original.u_lane.tag_valid_q[i]) begin
        assert (mutated.u_lane.tag_word_q[i][12:0] == original.u_lane.tag_word_q[i][12:0]);
        assert (mutated.u_lane.tag_word_q[i][15:13] == original.u_lane.tag_word_q[i][15:13] + tag_step);
      end
    end
  end

  // environment against the lane: after an idle cycle no tag or request is left
  always_comb begin
    assert (capture_q == original.u_lane.valid_q[6:0]);
    assert (held_bit == base[13]);
    if (idle_since) begin
      assert (!original.u_lane.valid_q[7]);
      assert (!original.u_lane.tag_valid_q[0]);
      assert (!original.u_lane.tag_valid_q[1]);
    end
  end

endmodule
