module bf_clock_ctl #(
  parameter int UNITS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_request,
  input  logic             cfg_rst,

  input  logic             s_echo_tvalid,
  input  logic             emit_start,
  input  logic [7:0]       thread_enable,
  input  logic             apod_set,
  input  logic [2:0]       out_shift,
  input  logic             write_pending,
  input  logic [UNITS-1:0] unit_busy,

  output logic             gate_open,
  output logic             gate_enable,
  output logic             emit,
  output logic [7:0]       emit_enable,
  output logic             emit_set,
  output logic [2:0]       emit_shift
);

  // emission starts wait here while the core clocks are stopped
  logic [1:0] emit_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_count <= '0;
    end else if (emit_start && !(emit && gate_enable) && emit_count != 2'd3) begin
      emit_count <= emit_count + 2'd1;
    end else if (!emit_start && emit && gate_enable) begin
      emit_count <= emit_count - 2'd1;
    end
  end

  assign emit = emit_count != '0;

  // an emission takes CTRL as it stands in the cycle of its pulse
  always_ff @(posedge clk) begin
    if (emit_start) begin
      emit_enable <= thread_enable;
      emit_set <= apod_set;
      emit_shift <= out_shift;
    end
  end

  // one enable for every root gate, open while any unit has work
  // The gates sit near the clock root and see their clock several hundred
  // picoseconds before the registers do, so the enable comes straight from
  // this flop. A unit in reset must see its clock: the flop takes the reset
  // pin in the cycle that the reset register does, and the registered
  // cfg_clk reset a cycle after it, which still falls inside that reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= |unit_busy | s_echo_tvalid | emit_start | emit | write_pending | rst_request | cfg_rst;
    end
  end

  assign gate_enable = gate_open;

endmodule
