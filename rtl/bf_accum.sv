module bf_accum #(
  parameter int IN_FLIGHT = 16,
  parameter int DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               issue_valid,
  input  logic [2:0]         issue_thread,
  input  logic               issue_start,
  input  logic               issue_end,
  input  logic               issue_last,
  input  logic [7:0]         issue_line,

  input  logic               prod_take,
  output logic [13:0]     take_tag,
  output logic               accept,

  input  logic               early_valid,
  input  logic [13:0]        early_tag,
  input  logic               sum_valid,
  input  logic signed [26:0] sum_data,
  input  logic [13:0]     sum_tag,
  input  logic [2:0]         out_shift,

  output logic               retire_valid,
  output logic [2:0]         retire_thread,

  output logic               out_valid,
  output logic [31:0]        out_data,
  output logic               out_last,
  input  logic               out_pop,

  output logic               busy
);

  localparam int GROUP_POINTER = $clog2(IN_FLIGHT);
  localparam int POINTER = $clog2(DEPTH);

  // group queue, pushed at issue and popped with the products
  logic [IN_FLIGHT-1:0][13:0]   group_tag;
  logic [GROUP_POINTER-1:0]      group_head;
  logic [GROUP_POINTER-1:0]      group_tail;
  logic [GROUP_POINTER:0]        group_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
    end else begin
      if (issue_valid) begin
        group_tail <= group_tail + 1'b1;
      end
      if (prod_take) begin
        group_head <= group_head + 1'b1;
      end
      group_count <= group_count + (GROUP_POINTER + 1)'(issue_valid) - (GROUP_POINTER + 1)'(prod_take);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      group_tag[group_tail] <= {issue_thread, issue_start, issue_end, issue_last, issue_line};
    end
  end

  assign take_tag = group_tag[group_head];

  // per-thread sums
  logic [2:0]         sum_thread;
  logic               sum_start;
  logic               sum_end;
  logic               sum_last;
  logic [7:0]         sum_line;
  logic [7:0][29:0]   total;
  logic signed [29:0] addend;
  logic signed [29:0] value;

  // tag: thread, first group, last group, last point, line number
  assign sum_thread = sum_tag[13:11];
  assign sum_start = sum_tag[10];
  assign sum_end = sum_tag[9];
  assign sum_last = sum_tag[8];
  assign sum_line = sum_tag[7:0];
  assign value = addend + 30'(sum_data);

  // the addend is fetched a cycle early, from the sum being made when the thread repeats
  logic [2:0] early_thread;
  logic       early_start;

  assign early_thread = early_tag[13:11];
  assign early_start = early_tag[10];

  always_ff @(posedge clk) begin
    if (early_valid) begin
      if (early_start) begin
        addend <= '0;
      end else if (sum_valid && sum_thread == early_thread) begin
        addend <= value;
      end else begin
        addend <= signed'(total[early_thread]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total[sum_thread] <= value;
    end
  end

  logic               point_valid;
  logic signed [29:0] point_sum;
  logic               point_last;
  logic [7:0]         point_line;
  logic [2:0]         point_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      point_valid <= sum_valid & sum_end;
      retire_valid <= sum_valid & sum_end;
    end
  end

  // the shift is taken with the point's sum, while its emission is still current (the next one
  // waits for this point's retire), and stays with the point through the rounding.
  always_ff @(posedge clk) begin
    if (sum_valid && sum_end) begin
      point_sum <= value;
      point_last <= sum_last;
      point_line <= sum_line;
      point_shift <= out_shift;
      retire_thread <= sum_thread;
    end
  end

  // round half to even
  logic signed [29:0] kept;
  logic [6:0]         remainder;
  logic [7:0]         half;
  logic               round_up;

  assign kept = point_sum >>> point_shift;
  assign remainder = 7'(point_sum) & 7'((8'd1 << point_shift) - 8'd1);
  assign half = point_shift == 3'd0 ? 8'hFF : 8'd1 << (point_shift - 3'd1);
  assign round_up = 8'(remainder) > half || (8'(remainder) == half && kept[0]);

  logic               round_valid;
  logic signed [29:0] round_kept;
  logic               round_increment;
  logic               round_last;
  logic [7:0]         round_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      round_kept <= kept;
      round_increment <= round_up;
      round_last <= point_last;
      round_line <= point_line;
    end
  end

  // saturate to 24 bits
  // the rounding increment can only carry a positive value past the top, so the range test
  // looks at the kept bits alone and the sum needs 24 bits.
  logic        in_range;
  logic        carry_out;
  logic [23:0] sample;

  assign in_range = round_kept[29:23] == '0 || round_kept[29:23] == '1;
  assign carry_out = ~round_kept[29] & round_kept[22:0] == '1 & round_increment;

  always_comb begin
    if (!in_range) begin
      sample = round_kept[29] ? 24'h800000 : 24'h7FFFFF;
    end else if (carry_out) begin
      sample = 24'h7FFFFF;
    end else begin
      sample = round_kept[23:0] + 24'(round_increment);
    end
  end

  // output queue
  logic [DEPTH-1:0][31:0] queue_data;
  logic [DEPTH-1:0]       queue_last;
  logic [POINTER-1:0]     head;
  logic [POINTER-1:0]     tail;
  logic [POINTER:0]       count;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (round_valid) begin
        tail <= tail + 1'b1;
      end
      if (out_pop) begin
        head <= head + 1'b1;
      end
      count <= count + (POINTER + 1)'(round_valid) - (POINTER + 1)'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      queue_data[tail] <= {round_line, sample};
      queue_last[tail] <= round_last;
    end
  end

  assign out_valid = count != '0;
  assign out_data = queue_data[head];
  assign out_last = queue_last[head];

  // room in the next cycle for every point that is past the adder tree inputs
  // A queued point moves from the points to the count, so their sum changes only by the point taken
  // and the beat popped. Both outcomes of the take are compared ahead of it, and the take only selects.
  logic [POINTER+1:0] points;
  logic [POINTER+1:0] held;
  logic               point_taken;

  assign point_taken = prod_take & take_tag[9];
  assign held = (POINTER + 2)'(count) + points - (POINTER + 2)'(out_pop);
  assign accept = point_taken ? held + (POINTER + 2)'(2) <= (POINTER + 2)'(DEPTH) : held + (POINTER + 2)'(1) <= (POINTER + 2)'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      points <= '0;
    end else begin
      points <= points + (POINTER + 2)'(point_taken) - (POINTER + 2)'(round_valid);
    end
  end

  assign busy = group_count != '0 | points != '0 | count != '0 | sum_valid | point_valid | round_valid | retire_valid;

  logic [13:0] early_seen;

  always_ff @(posedge clk) begin
    early_seen <= early_tag;
  end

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
      assert (!sum_valid || sum_tag == early_seen) else $error("adder tree tag out of step");
      assert (!sum_valid || !sum_start || addend == '0) else $error("first group of a point adds to an old sum");
      assert (!round_valid || count != (POINTER + 1)'(DEPTH) || out_pop) else $error("output queue overflow");
      assert (!issue_valid || group_count != (GROUP_POINTER + 1)'(IN_FLIGHT) || prod_take) else $error("group queue overflow");
      assert (!prod_take || group_count != '0) else $error("products without an issued group");
    end
  end

endmodule
