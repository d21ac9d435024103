module bf_bank_arb #(
  parameter int LANES = 8,
  parameter int IN_FLIGHT = 16,
  parameter int WINDOW_SLOTS = 5
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0]      req_valid,
  input  logic [LANES-1:0]      req_pair,
  input  logic [LANES-1:0][2:0] req_bank,
  input  logic [LANES-1:0][7:0] req_addr,
  input  logic [LANES-1:0][7:0] req_addr_next,
  input  logic [3:0]            req_group,
  input  logic [LANES-1:0]      window_release,
  output logic [LANES-1:0]      queue_high,

  input  logic                  wr_valid,
  input  logic [2:0]            wr_bank,
  input  logic [7:0]            wr_addr,
  input  logic [63:0]           wr_data,
  output logic                  wr_grant,

  output logic [7:0]            bank_ce,
  output logic [7:0]            bank_we,
  output logic [7:0][7:0]       bank_addr,
  output logic [63:0]           bank_wdata,

  output logic [LANES-1:0]      route_valid,
  output logic [LANES-1:0][7:0] route_high,
  output logic [LANES-1:0][7:0] route_low,

  output logic                  busy
);

  localparam int SLOTS = IN_FLIGHT - 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COUNT_BITS = $clog2(IN_FLIGHT + 1);
  localparam int STAMP_BITS = $clog2(IN_FLIGHT) + 1;
  localparam int CREDIT_BITS = $clog2(WINDOW_SLOTS + 1);
  localparam int INGRESS_PATIENCE = 4;
  localparam logic [63:0] ISSUE_TO_QUEUE = 64'd8;

  // per-lane views of the ports
  logic [2:0]       request_bank [LANES];
  logic [7:0]       request_address [LANES];
  logic [7:0]       request_address_next [LANES];
  logic [LANES-1:0] route_valid_q [3];
  logic [2:0]       route_bank_q [2][LANES];
  logic             route_pair_q [2][LANES];
  logic [7:0]       route_high_q [LANES];
  logic [7:0]       route_low_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    assign request_bank[lane] = req_bank[lane];
    assign request_address[lane] = req_addr[lane];
    assign request_address_next[lane] = req_addr_next[lane];
    assign route_high[lane] = route_high_q[lane];
    assign route_low[lane] = route_low_q[lane];
  end

  // push order
  logic [STAMP_BITS-1:0] stamp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_q <= '0;
    end else if (req_valid != '0) begin
      stamp_q <= stamp_q + 1'b1;
    end
  end

  // queue heads and credits
  logic [LANES-1:0]       head_valid_q;
  logic [2:0]             head_bank_q [LANES];
  logic [LANES-1:0]       head_pair_q;
  logic [7:0]             head_address_q [LANES];
  logic [1:0]             head_row_next_q [LANES];
  logic [STAMP_BITS-1:0]  head_stamp_q [LANES];
  logic [7:0]             head_high_q [LANES];
  logic [7:0]             head_low_q [LANES];
  logic [7:0]             head_mask [LANES];
  logic [CREDIT_BITS-1:0] credit_q [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_mask[lane] = head_high_q[lane] | head_low_q[lane];
    end
  end

  // arbitration
  logic [2:0]            wait_q;
  logic                  patience_q;
  logic                  ingress_first;
  logic [7:0]            ingress_bank;
  logic [LANES-1:0]      eligible;
  logic [LANES-1:0]      blocked;
  logic [LANES-1:0]      wants_ingress_bank;
  logic [LANES-1:0]      grant;
  logic [LANES-1:0]      older_q [LANES];  // older_q[lane][other]: the head of other is older
  logic [7:0]            lane_taken;
  logic [7:0]            ingress_select;

  assign ingress_first = wr_valid && patience_q;
  assign ingress_bank = 8'd1 << wr_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = head_valid_q[lane] && credit_q[lane] != '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wants_ingress_bank[lane] = head_mask[lane][wr_bank];
      blocked[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && eligible[other] && older_q[lane][other] && (head_mask[other] & head_mask[lane]) != '0) begin
          blocked[lane] = 1'b1;
        end
      end
      grant[lane] = eligible[lane] && !blocked[lane] && !(ingress_first && wants_ingress_bank[lane]);
    end
    lane_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken = lane_taken | ({8{grant[lane]}} & head_mask[lane]);
    end
  end

  // without priority the write loses to a lane that wants its bank and is not blocked by an older lane, so
  // wr_grant is taken beside the lane grants rather than after them
  assign wr_grant = !rst && wr_valid && (ingress_first || (eligible & ~blocked & wants_ingress_bank) == '0);
  assign ingress_select = {8{wr_grant}} & ingress_bank;

  always_ff @(posedge clk) begin
    if (rst || !wr_valid || wr_grant) begin
      wait_q <= '0;
      patience_q <= 1'b0;
    end else if (wait_q != 3'(INGRESS_PATIENCE)) begin
      wait_q <= wait_q + 1'b1;
      patience_q <= wait_q == 3'(INGRESS_PATIENCE - 1);
    end
  end

  // bank pins
  logic [7:0] address [8];

  // both rows of a pair share the channel, so only the row bits are selected by row
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      address[bank] = {8{ingress_select[bank]}} & wr_addr;
      for (int lane = 0; lane < LANES; lane++) begin
        address[bank][7:2] = address[bank][7:2] | ({6{grant[lane] && head_mask[lane][bank]}} & head_address_q[lane][7:2]);
        address[bank][1:0] = address[bank][1:0] | ({2{grant[lane] && head_high_q[lane][bank]}} & head_address_q[lane][1:0]);
        address[bank][1:0] = address[bank][1:0] | ({2{grant[lane] && head_low_q[lane][bank]}} & head_row_next_q[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= lane_taken | ingress_select;
      bank_we <= ingress_select;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (lane_taken[bank] || ingress_select[bank]) begin
        bank_addr[bank] <= address[bank];
      end
    end
    // the data register follows the presented write, since it is used only with the write enable
    if (wr_valid) begin
      bank_wdata <= wr_data;
    end
  end

  // routes, three cycles behind the grants, one-hot in the last stage so that the crossbar is a plain and-or
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        route_valid_q[stage] <= '0;
      end
    end else begin
      route_valid_q[0] <= grant;
      route_valid_q[1] <= route_valid_q[0];
      route_valid_q[2] <= route_valid_q[1];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        route_bank_q[0][lane] <= head_bank_q[lane];
        route_pair_q[0][lane] <= head_pair_q[lane];
      end
      route_bank_q[1][lane] <= route_bank_q[0][lane];
      route_pair_q[1][lane] <= route_pair_q[0][lane];
      route_high_q[lane] <= 8'd1 << route_bank_q[1][lane];
      route_low_q[lane] <= 8'd1 << (route_bank_q[1][lane] + 3'(route_pair_q[1][lane]));
    end
  end

  assign route_valid = route_valid_q[2];

  // request queues, a head register in front of a ring of slots
  logic [2:0]            slot_bank_q [LANES][SLOTS];
  logic                  slot_pair_q [LANES][SLOTS];
  logic [3:0]            slot_group_q [LANES][SLOTS];
  logic [1:0]            slot_row_q [LANES][SLOTS];
  logic [5:0]            slot_channel [LANES];
  logic [STAMP_BITS-1:0] slot_stamp_q [LANES][SLOTS];
  logic [SLOT_BITS-1:0]  read_q [LANES];
  logic [SLOT_BITS-1:0]  write_q [LANES];
  logic [COUNT_BITS-1:0] stored_q [LANES];
  logic [LANES-1:0]      head_free;
  logic [LANES-1:0]      from_slot;
  logic [LANES-1:0]      from_push;
  logic [LANES-1:0]      to_slot;
  logic [LANES-1:0]      head_load;
  logic [2:0]            next_bank [LANES];
  logic [LANES-1:0]      next_pair;
  logic [7:0]            next_address [LANES];
  logic [1:0]            next_row [LANES];
  logic [2:0]            slot_word [LANES];
  logic [STAMP_BITS-1:0] candidate_stamp [LANES];
  logic [COUNT_BITS-1:0] stored_next [LANES];
  logic [COUNT_BITS:0]   held [LANES];
  logic [LANES-1:0]      high_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_free[lane] = !head_valid_q[lane] || grant[lane];
      from_slot[lane] = head_free[lane] && stored_q[lane] != '0;
      from_push[lane] = head_free[lane] && stored_q[lane] == '0 && req_valid[lane];
      to_slot[lane] = req_valid[lane] && !from_push[lane];
      head_load[lane] = from_slot[lane] || from_push[lane];
      stored_next[lane] = stored_q[lane] + COUNT_BITS'(to_slot[lane]) - COUNT_BITS'(from_slot[lane]);
    end
  end

  // more than three requests after this cycle, selected by the late push and grant from counts of flops
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = (COUNT_BITS + 1)'(stored_q[lane]) + (COUNT_BITS + 1)'(head_valid_q[lane]);
      case ({req_valid[lane], grant[lane]})
        2'b10: high_next[lane] = held[lane] >= (COUNT_BITS + 1)'(3);
        2'b01: high_next[lane] = held[lane] >= (COUNT_BITS + 1)'(5);
        default: high_next[lane] = held[lane] >= (COUNT_BITS + 1)'(4);
      endcase
    end
  end

  // the next head does not depend on the grant, only its load does
  // a slot keeps the group rather than the channel, and the second row of a pair follows from the bank and
  // the channel
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_channel[lane] = 6'(slot_group_q[lane][read_q[lane]] * LANES + lane);
      slot_word[lane] = slot_bank_q[lane][read_q[lane]] - slot_channel[lane][2:0];
      if (stored_q[lane] != '0) begin
        next_bank[lane] = slot_bank_q[lane][read_q[lane]];
        next_pair[lane] = slot_pair_q[lane][read_q[lane]];
        next_address[lane] = {slot_channel[lane], slot_row_q[lane][read_q[lane]]};
        next_row[lane] = slot_row_q[lane][read_q[lane]] + {1'b0, &slot_word[lane]};
      end else begin
        next_bank[lane] = request_bank[lane];
        next_pair[lane] = req_pair[lane];
        next_address[lane] = request_address[lane];
        next_row[lane] = request_address_next[lane][1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        head_valid_q[lane] <= 1'b0;
        read_q[lane] <= '0;
        write_q[lane] <= '0;
        stored_q[lane] <= '0;
        credit_q[lane] <= CREDIT_BITS'(WINDOW_SLOTS);
        queue_high[lane] <= 1'b0;
      end else begin
        if (head_free[lane]) begin
          head_valid_q[lane] <= head_load[lane];
        end
        if (from_slot[lane]) begin
          read_q[lane] <= read_q[lane] == SLOT_BITS'(SLOTS - 1) ? '0 : read_q[lane] + 1'b1;
        end
        if (to_slot[lane]) begin
          write_q[lane] <= write_q[lane] == SLOT_BITS'(SLOTS - 1) ? '0 : write_q[lane] + 1'b1;
        end
        stored_q[lane] <= stored_next[lane];
        credit_q[lane] <= credit_q[lane] - CREDIT_BITS'(grant[lane]) + CREDIT_BITS'(window_release[lane]);
        queue_high[lane] <= high_next[lane];
      end
      if (head_load[lane]) begin
        head_bank_q[lane] <= next_bank[lane];
        head_pair_q[lane] <= next_pair[lane];
        head_address_q[lane] <= next_address[lane];
        head_stamp_q[lane] <= candidate_stamp[lane];
        head_row_next_q[lane] <= next_row[lane];
        head_high_q[lane] <= 8'd1 << next_bank[lane];
        head_low_q[lane] <= {7'd0, next_pair[lane]} << (next_bank[lane] + 3'd1);
      end
      if (to_slot[lane]) begin
        slot_bank_q[lane][write_q[lane]] <= request_bank[lane];
        slot_pair_q[lane][write_q[lane]] <= req_pair[lane];
        slot_group_q[lane][write_q[lane]] <= req_group;
        slot_row_q[lane][write_q[lane]] <= request_address[lane][1:0];
        slot_stamp_q[lane][write_q[lane]] <= stamp_q;
      end
    end
  end

  // age order of the heads, kept in registers so that the arbitration starts from a flop; the next order is
  // compared for every combination of reloaded heads beside the arbitration, and the grants only select it
  // The order uses only the low bits of the stamps, taken as the age after the current stamp. Groups retire
  // in issue order and at most IN_FLIGHT are in flight, so a stored stamp lies in the last IN_FLIGHT push
  // cycles and a request pushed now is younger than all of them. The top stamp bit is read only by the
  // checks and is removed in synthesis.
  localparam int AGE_BITS = STAMP_BITS - 1;

  logic [AGE_BITS:0]     head_age [LANES];
  logic [AGE_BITS:0]     candidate_age [LANES];
  logic                  first_older;
  logic [LANES-1:0]      older_next [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_stamp[lane] = stored_q[lane] != '0 ? slot_stamp_q[lane][read_q[lane]] : stamp_q;
      head_age[lane] = {1'b0, head_stamp_q[lane][AGE_BITS-1:0] - stamp_q[AGE_BITS-1:0]};
      if (stored_q[lane] != '0) begin
        candidate_age[lane] = {1'b0, slot_stamp_q[lane][read_q[lane]][AGE_BITS-1:0] - stamp_q[AGE_BITS-1:0]};
      end else begin
        candidate_age[lane] = (AGE_BITS + 1)'(IN_FLIGHT);
      end
      older_next[lane] = '0;
    end
    for (int first = 0; first < LANES; first++) begin
      for (int second = 0; second < LANES; second++) begin
        if (second > first) begin
          case ({head_load[first], head_load[second]})
            2'b10: first_older = candidate_age[first] <= head_age[second];
            2'b01: first_older = head_age[first] <= candidate_age[second];
            2'b11: first_older = candidate_age[first] <= candidate_age[second];
            default: first_older = older_q[second][first];
          endcase
          older_next[second][first] = first_older;
          older_next[first][second] = !first_older;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      older_q[lane] <= older_next[lane];
    end
  end

  assign busy = head_valid_q != '0 || route_valid_q[0] != '0 || route_valid_q[1] != '0 || route_valid_q[2] != '0 || bank_ce != '0;

  // issue to crossbar output bound, for requests that never waited at the head of their queue
  // The issue times are 64 bits wide and never wrap in a simulation, because a request can wait at its queue
  // head for as long as the output is held, and a narrower time would order such a head after younger ones.
  logic [63:0]           time_q;
  logic [63:0]           slot_issue_q [LANES][SLOTS];
  logic [63:0]           head_issue_q [LANES];
  logic [COUNT_BITS-1:0] tainted_q [LANES];
  logic [COUNT_BITS-1:0] tainted_next [LANES];
  logic [63:0]           route_issue_q [3][LANES];
  logic                  route_tainted_q [3][LANES];
  logic [63:0]           latency [LANES];
  logic [LANES-1:0]      oldest;

  // issue order from the issue times, independent of the stamps
  function automatic logic issued_before(input logic [63:0] first, input logic [63:0] second);
    return first < second;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_valid_q[lane] && !grant[lane]) begin
        tainted_next[lane] = stored_q[lane] + 1'b1;
      end else if (grant[lane] && tainted_q[lane] != '0) begin
        tainted_next[lane] = tainted_q[lane] - 1'b1;
      end else begin
        tainted_next[lane] = tainted_q[lane];
      end
      if (req_valid[lane] && tainted_next[lane] != '0) begin
        tainted_next[lane] = tainted_next[lane] + 1'b1;
      end
      latency[lane] = time_q - route_issue_q[2][lane];
      oldest[lane] = eligible[lane] && !(ingress_first && wants_ingress_bank[lane]);
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && eligible[other] && (other < lane ? !issued_before(head_issue_q[lane], head_issue_q[other]) : issued_before(head_issue_q[other], head_issue_q[lane]))) begin
          oldest[lane] = 1'b0;
        end
      end
    end
  end

  // checks start after the first reset, since the registered reset is unknown before it
  logic reset_seen_q;

  initial begin
    reset_seen_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // the count starts at the issue-to-queue delay, so that an issue time taken from it is never below zero
  always_ff @(posedge clk) begin
    if (rst) begin
      time_q <= ISSUE_TO_QUEUE;
    end else begin
      time_q <= time_q + 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        tainted_q[lane] <= '0;
      end else begin
        tainted_q[lane] <= tainted_next[lane];
      end
      if (to_slot[lane]) begin
        slot_issue_q[lane][write_q[lane]] <= time_q - ISSUE_TO_QUEUE;
      end
      if (from_slot[lane]) begin
        head_issue_q[lane] <= slot_issue_q[lane][read_q[lane]];
      end else if (from_push[lane]) begin
        head_issue_q[lane] <= time_q - ISSUE_TO_QUEUE;
      end
      route_issue_q[0][lane] <= head_issue_q[lane];
      route_tainted_q[0][lane] <= tainted_q[lane] != '0;
      for (int stage = 1; stage < 3; stage++) begin
        route_issue_q[stage][lane] <= route_issue_q[stage - 1][lane];
        route_tainted_q[stage][lane] <= route_tainted_q[stage - 1][lane];
      end
      if (reset_seen_q && !rst) begin
        assert (!(to_slot[lane] && !from_slot[lane] && stored_q[lane] == COUNT_BITS'(SLOTS))) else $error("lane %0d: request queue overflow", lane);
        assert (!(window_release[lane] && !grant[lane] && credit_q[lane] == CREDIT_BITS'(WINDOW_SLOTS))) else $error("lane %0d: window credit overflow", lane);
        assert (!(req_valid[lane] && req_pair[lane] && request_address_next[lane][7:2] != request_address[lane][7:2])) else $error("lane %0d: paired request across channels", lane);
        assert (!req_valid[lane] || 6'(req_group * LANES + lane) == request_address[lane][7:2]) else $error("lane %0d: request group does not match its channel", lane);
        assert (!head_valid_q[lane] || STAMP_BITS'(stamp_q - head_stamp_q[lane]) <= STAMP_BITS'(IN_FLIGHT)) else $error("lane %0d: more than %0d issues in flight", lane, IN_FLIGHT);
        assert (!route_valid[lane] || route_tainted_q[2][lane] || latency[lane] <= 64'd16) else $error("lane %0d: issue to crossbar output took %0d cycles", lane, latency[lane]);
        assert (!oldest[lane] || grant[lane]) else $error("lane %0d: the oldest request was not granted", lane);
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && head_valid_q[lane] && head_valid_q[other]) begin
            assert (older_q[lane][other] == (other < lane ? !issued_before(head_issue_q[lane], head_issue_q[other]) : issued_before(head_issue_q[other], head_issue_q[lane]))) else $error("lane %0d: age order against lane %0d", lane, other);
          end
        end
      end
    end
  end

endmodule
