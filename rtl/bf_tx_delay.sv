module bf_tx_delay (
  input  logic               clk,
  input  logic               rst,

  input  logic               request_valid,
  output logic               request_ready,
  input  logic [2:0]         request_thread,
  input  logic               request_last,
  input  logic [12:0]        request_point,
  input  logic signed [27:0] request_px_acc,
  input  logic signed [27:0] request_pz_acc,
  input  logic [5:0]         request_aperture_first,
  input  logic [5:0]         request_aperture_last,
  input  logic signed [15:0] request_end_px,
  input  logic [15:0]        request_end_pz,
  input  logic signed [15:0] request_cross_px,
  input  logic [15:0]        request_cross_pz,
  input  logic               request_rising,

  input  logic signed [15:0] source_x,
  input  logic signed [15:0] source_z,
  input  logic signed [19:0] source_t,
  input  logic [15:0]        base,
  input  logic signed [19:0] elem_x0,
  input  logic [11:0]        pitch,
  input  logic [14:0][12:0]  zone_start,

  output logic               result_valid,
  output logic [2:0]         result_thread,
  output logic               result_last,
  output logic signed [15:0] result_px,
  output logic [31:0]        result_pz2,
  output logic signed [20:0] result_tx,
  output logic [15:0]        result_floor,
  output logic [15:0]        result_need,
  output logic [3:0]         result_zone,

  output logic               busy
);

  // a point passes three frames of five cycles. one squarer and one root serve every
  // point in turn, so a new point can start in every frame
  logic [4:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 5'b00001;
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  assign request_ready = phase[4];

  logic first_valid;
  logic second_valid;
  logic third_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (phase[4]) begin
      first_valid <= request_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  assign busy = first_valid | second_valid | third_valid;

  // first frame: position and the distances to square
  logic [2:0]         first_thread;
  logic               first_last;
  logic [12:0]        first_point;
  logic signed [27:0] first_px_acc;
  logic signed [27:0] first_pz_acc;
  logic [5:0]         first_aperture_first;
  logic [5:0]         first_aperture_last;
  logic signed [15:0] first_end_px;
  logic [15:0]        first_end_pz;
  logic signed [15:0] first_cross_px;
  logic [15:0]        first_cross_pz;
  logic               first_rising;

  always_ff @(posedge clk) begin
    if (phase[4] && request_valid) begin
      first_thread <= request_thread;
      first_last <= request_last;
      first_point <= request_point;
      first_px_acc <= request_px_acc;
      first_pz_acc <= request_pz_acc;
      first_aperture_first <= request_aperture_first;
      first_aperture_last <= request_aperture_last;
      first_end_px <= request_end_px;
      first_end_pz <= request_end_pz;
      first_cross_px <= request_cross_px;
      first_cross_pz <= request_cross_pz;
      first_rising <= request_rising;
    end
  end

  logic signed [19:0] px_wide;
  logic signed [19:0] pz_wide;
  logic signed [15:0] px_next;
  logic [15:0]        pz_next;
  logic [3:0]         zone_next;

  assign px_wide = 20'(first_px_acc >>> 8);
  assign pz_wide = 20'(first_pz_acc >>> 8);

  always_comb begin
    if (px_wide[19:15] == '0 || px_wide[19:15] == '1) begin
      px_next = px_wide[15:0];
    end else begin
      px_next = px_wide[19] ? -16'sh8000 : 16'sh7FFF;
    end
    if (pz_wide[19]) begin
      pz_next = 16'd0;
    end else if (pz_wide[18:16] != '0) begin
      pz_next = 16'hFFFF;
    end else begin
      pz_next = pz_wide[15:0];
    end
  end

  // zone: boundaries at or below the point, compared in phase 0 and counted as a tree in phase 1
  // plain ripple compares, far smaller than the adders that a relational operator maps to
  function automatic logic at_least(input logic [12:0] value, input logic [12:0] limit);
    logic result;

    result = 1'b1;
    for (int i = 0; i < 13; i++) begin
      result = value[i] & ~limit[i] | value[i] & result | ~limit[i] & result;
    end
    return result;
  endfunction

  logic [14:0]     passed;
  logic [15:0]     counted;
  logic [3:0][2:0] quarter;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      for (int z = 0; z < 15; z++) begin
        passed[z] <= at_least(first_point, zone_start[z]);
      end
    end
  end

  always_comb begin
    counted = {1'b0, passed};
    for (int q = 0; q < 4; q++) begin
      quarter[q] = (3'(counted[4 * q]) + 3'(counted[4 * q + 1])) + (3'(counted[4 * q + 2]) + 3'(counted[4 * q + 3]));
    end
    zone_next = (4'(quarter[0]) + 4'(quarter[1])) + (4'(quarter[2]) + 4'(quarter[3]));
  end

  logic signed [15:0] px;
  logic [15:0]        pz;
  logic [3:0]         zone;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      px <= px_next;
      pz <= pz_next;
    end
    if (phase[1]) begin
      zone <= zone_next;
    end
  end

  // aperture end offsets as two partial products each, added to elem_x0 in the next phase
  logic [14:0] first_low;
  logic [14:0] first_high;
  logic [14:0] last_low;
  logic [14:0] last_high;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      first_low <= first_aperture_first[2:0] * pitch;
      first_high <= first_aperture_first[5:3] * pitch;
      last_low <= first_aperture_last[2:0] * pitch;
      last_high <= first_aperture_last[5:3] * pitch;
    end
  end

  // elem_x0 comes from the register file across the die, so it is registered here first
  logic signed [19:0] elem_x0_q;

  always_ff @(posedge clk) begin
    elem_x0_q <= elem_x0;
  end

  logic signed [20:0] lo_wide;
  logic signed [20:0] hi_wide;
  logic signed [16:0] lo;
  logic signed [16:0] hi;

  assign lo_wide = 21'(elem_x0_q) + 21'(first_low) + 21'({first_high, 3'd0});
  assign hi_wide = 21'(elem_x0_q) + 21'(last_low) + 21'({last_high, 3'd0});

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      lo <= 17'(lo_wide >>> 4);
      hi <= 17'(hi_wide >>> 4);
    end
  end

  // absolute differences, each from both signs so that it costs one adder; the source
  // distance takes px - vx in phase 1 and pz - vz in phase 2
  logic signed [17:0] px_signed;
  logic signed [17:0] lo_signed;
  logic signed [17:0] hi_signed;
  logic signed [17:0] source_a;
  logic signed [17:0] source_b;
  logic signed [17:0] source_d;
  logic signed [17:0] source_n;
  logic [17:0]        source_abs;
  logic signed [17:0] lo_d;
  logic signed [17:0] lo_n;
  logic signed [17:0] hi_d;
  logic signed [17:0] hi_n;

  assign px_signed = 18'(px);
  assign lo_signed = 18'(lo);
  assign hi_signed = 18'(hi);
  assign source_a = phase[1] ? px_signed : {2'b00, pz};
  assign source_b = phase[1] ? 18'(source_x) : 18'(source_z);
  assign source_d = source_a - source_b;
  assign source_n = source_b - source_a;
  assign source_abs = source_d[17] ? source_n : source_d;
  assign lo_d = px_signed - lo_signed;
  assign lo_n = lo_signed - px_signed;
  assign hi_d = px_signed - hi_signed;
  assign hi_n = hi_signed - px_signed;

  logic [17:0] lo_ax;
  logic [17:0] hi_ax;
  logic        inverted;
  logic        beyond;

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      lo_ax <= lo_d[17] ? lo_n : lo_d;
      hi_ax <= hi_d[17] ? hi_n : hi_d;
      inverted <= lo_signed > hi_signed;
      beyond <= source_t < 0 || !source_d[17];
    end
  end

  logic [17:0] far_ax;

  assign far_ax = lo_ax > hi_ax ? lo_ax : hi_ax;

  // squarer: pz^2 usable in phase 3, ax^2 in 4, az^2 in 0 and far^2 in 2
  logic [15:0] operand;
  logic [15:0] low_square;
  logic [15:0] byte_product;
  logic [15:0] high_square;
  logic [31:0] square;

  always_ff @(posedge clk) begin
    case (1'b1)
      phase[0]: operand <= pz_next;
      phase[1], phase[2]: operand <= source_abs[17:16] != '0 ? 16'hFFFF : source_abs[15:0];
      default: operand <= far_ax[17:16] != '0 ? 16'hFFFF : far_ax[15:0];
    endcase
  end

  // the square from the products of the operand bytes, the mixed one counted twice
  always_ff @(posedge clk) begin
    low_square <= operand[7:0] * operand[7:0];
    byte_product <= operand[7:0] * operand[15:8];
    high_square <= operand[15:8] * operand[15:8];
    square <= 32'(low_square) + {7'd0, byte_product, 9'd0} + {high_square, 16'd0};
  end

  // floor bound over the rest of the line, from the box of this point and the last one.
  // a focused transmit gives points short of the focal depth t_v - dv, so while any such
  // point remains, dv is bounded from above over the box of those points instead
  logic signed [17:0] point_x;
  logic signed [17:0] point_z;
  logic signed [17:0] end_x;
  logic signed [17:0] end_z;
  logic signed [17:0] cross_x;
  logic signed [17:0] cross_z;
  logic signed [17:0] source_x_wide;
  logic signed [17:0] source_z_wide;
  logic               point_inside;
  logic               end_inside;
  logic               between_next;
  logic               near_point;

  assign point_x = 18'(px);
  assign point_z = {2'b00, pz};
  assign end_x = 18'(first_end_px);
  assign end_z = {2'b00, first_end_pz};
  assign cross_x = 18'(first_cross_px);
  assign cross_z = {2'b00, first_cross_pz};
  assign source_x_wide = 18'(source_x);
  assign source_z_wide = 18'(source_z);
  assign point_inside = point_z < source_z_wide;
  assign end_inside = end_z < source_z_wide;
  assign between_next = ~source_t[19] & (first_rising ? point_inside : end_inside);
  assign near_point = first_rising | point_inside;

  logic signed [17:0] x_low;
  logic signed [17:0] x_high;
  logic signed [17:0] corner_x_a;
  logic signed [17:0] corner_x_b;
  logic signed [17:0] corner_z_a;
  logic signed [17:0] corner_z_b;
  logic               between;

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      x_low <= point_x < end_x ? point_x : end_x;
      x_high <= point_x < end_x ? end_x : point_x;
      between <= between_next;
      if (between_next) begin
        corner_x_a <= near_point ? point_x : cross_x;
        corner_x_b <= first_rising ? cross_x : end_x;
        corner_z_a <= near_point ? point_z : cross_z;
        corner_z_b <= first_rising ? cross_z : end_z;
      end else begin
        corner_x_a <= point_x < end_x ? point_x : end_x;
        corner_x_b <= point_x < end_x ? end_x : point_x;
        corner_z_a <= point_z < end_z ? point_z : end_z;
        corner_z_b <= point_z < end_z ? end_z : point_z;
      end
    end
  end

  // distance of the source from the corners a and b: the larger of the two for the points
  // short of the focal depth, else the distance from the range a to b (a <= b)
  logic signed [17:0] corner_a;
  logic signed [17:0] corner_b;
  logic signed [17:0] source_near;
  logic signed [17:0] a_above;
  logic signed [17:0] a_below;
  logic signed [17:0] b_above;
  logic signed [17:0] b_below;

  assign corner_a = phase[2] ? corner_x_a : corner_z_a;
  assign corner_b = phase[2] ? corner_x_b : corner_z_b;
  assign source_near = phase[2] ? source_x_wide : source_z_wide;

  always_ff @(posedge clk) begin
    if (phase[2] || phase[3]) begin
      a_above <= corner_a - source_near;
      a_below <= source_near - corner_a;
      b_above <= corner_b - source_near;
      b_below <= source_near - corner_b;
    end
  end

  function automatic logic [17:0] larger(input logic signed [17:0] a, input logic signed [17:0] b);
    return a > b ? a : b;
  endfunction

  logic [17:0] source_gap;

  assign source_gap = larger(larger(a_above, between ? a_below : 18'sd0),
                             larger(b_below, between ? b_above : 18'sd0));

  // gap between the box and the aperture, whose clamp is lo alone when the aperture is inverted
  logic signed [17:0] gap_low;
  logic signed [17:0] gap_high;
  logic [17:0]        aperture_gap;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      gap_low <= lo_signed - x_high;
      gap_high <= x_low - (inverted ? lo_signed : hi_signed);
    end
  end

  assign aperture_gap = larger(larger(gap_low, gap_high), 18'sd0);

  // second squarer: z low usable in phase 4, source x gap in 1, source z gap in 2, aperture gap in 3
  // the operand is held twice: bound_operand feeds the two squares (its low byte the low one, its
  // high byte the high one) and an inverted copy feeds the byte product, so that each register
  // drives one product and can sit beside it. the copy is stored inverted so that synthesis keeps
  // it apart from the operand.
  logic [15:0] bound_operand_next;
  logic [15:0] bound_operand;
  logic [15:0] bound_operand_n;
  logic [15:0] bound_cross_operand;
  logic [15:0] bound_low_square;
  logic [15:0] bound_byte_product;
  logic [15:0] bound_high_square;
  logic [31:0] bound_square;

  always_comb begin
    case (1'b1)
      phase[1]: bound_operand_next = pz < first_end_pz ? pz : first_end_pz;
      phase[3], phase[4]: bound_operand_next = source_gap[17:16] != '0 ? 16'hFFFF : source_gap[15:0];
      default: bound_operand_next = aperture_gap[17:16] != '0 ? 16'hFFFF : aperture_gap[15:0];
    endcase
  end

  always_ff @(posedge clk) begin
    bound_operand <= bound_operand_next;
    bound_operand_n <= ~bound_operand_next;
  end

  assign bound_cross_operand = ~bound_operand_n;

  always_ff @(posedge clk) begin
    bound_low_square <= bound_operand[7:0] * bound_operand[7:0];
    bound_byte_product <= bound_cross_operand[7:0] * bound_cross_operand[15:8];
    bound_high_square <= bound_operand[15:8] * bound_operand[15:8];
    bound_square <= 32'(bound_low_square) + {7'd0, bound_byte_product, 9'd0} + {bound_high_square, 16'd0};
  end

  logic [31:0] first_pz2;

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      first_pz2 <= square;
    end
  end

  // second frame: squared distances into the root
  logic [2:0]         second_thread;
  logic               second_last;
  logic [3:0]         second_zone;
  logic signed [15:0] second_px;
  logic               second_beyond;
  logic [31:0]        second_pz2;
  logic [31:0]        second_ax2;
  logic               second_between;
  logic [31:0]        second_z_low2;
  logic [31:0]        held_square;
  logic [31:0]        held_square_next;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      second_thread <= first_thread;
      second_last <= first_last;
      second_zone <= zone;
      second_px <= px;
      second_beyond <= beyond;
      second_pz2 <= first_pz2;
      second_ax2 <= square;
      second_between <= between;
      second_z_low2 <= bound_square;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[1] || phase[3]) begin
      held_square <= bound_square;
    end
    if (phase[2]) begin
      held_square_next <= bound_square;
    end
  end

  // roots of the source and far squares usable in phases 4 and 1, of the bound's source
  // and aperture squares in phases 2 and 3
  logic [35:0] root_square;
  logic [18:0] root;
  logic [31:0] root_left;
  logic [31:0] root_right;

  assign root_left = phase[3] || phase[4] ? held_square : square;
  assign root_right = phase[0] ? second_ax2 : phase[2] ? second_pz2 : phase[3] ? held_square_next : second_z_low2;

  always_ff @(posedge clk) begin
    if (!phase[1]) begin
      root_square <= 36'(root_left) + 36'(root_right);
    end
  end

  bf_sqrt u_sqrt (
    .clk    (clk),
    .square (root_square),
    .root   (root)
  );

  // transmit term at the end of the second frame
  logic signed [20:0] tv_wide;
  logic signed [20:0] source_wide;

  assign tv_wide = 21'(source_t);
  assign source_wide = 21'(root);

  logic [2:0]         third_thread;
  logic               third_last;
  logic [3:0]         third_zone;
  logic signed [15:0] third_px;
  logic [31:0]        third_pz2;
  logic signed [20:0] third_tx;
  logic               third_between;
  logic signed [20:0] third_bound;

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      third_thread <= second_thread;
      third_last <= second_last;
      third_zone <= second_zone;
      third_px <= second_px;
      third_pz2 <= second_pz2;
      third_tx <= tv_wide + (source_wide ^ {21{~second_beyond}}) + {20'd0, ~second_beyond};
      third_between <= second_between;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      third_bound <= third_between ? tv_wide - source_wide : tv_wide + source_wide;
    end
  end

  // third frame: delays limited to 0 .. 2^18 - 1, in words of four samples, far word in
  // phase 1 and floor word in phase 3
  logic signed [21:0] delay;
  logic [11:0]        word;
  logic [15:0]        word_sum;

  assign delay = 22'(phase[3] ? third_bound : third_tx) + 22'(root);
  assign word = delay[21] ? 12'd0 : delay[20:18] != '0 ? 12'hFFF : 12'(delay >> 6);
  assign word_sum = base + 16'(word) + 16'(phase[1]);

  always_ff @(posedge clk) begin
    if (phase[3]) begin
      result_floor <= word_sum;
    end
    if (phase[1]) begin
      result_need <= word_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= third_valid & phase[3];
    end
  end

  // the third frame holds its fields through phase 4, the cycle in which the result is taken
  assign result_thread = third_thread;
  assign result_last = third_last;
  assign result_zone = third_zone;
  assign result_px = third_px;
  assign result_pz2 = third_pz2;
  assign result_tx = third_tx;

endmodule
