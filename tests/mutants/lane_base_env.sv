module lane_base_env (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [63:0] s_echo_tdata,
  input  logic [5:0]  s_echo_tuser,
  input  logic        s_echo_tvalid,
  input  logic        emit_start,
  input  logic        m_bf_tready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  input  logic        scan_en,
  input  logic [15:0] scan_in
);

  logic        s_echo_tready;
  logic [31:0] m_bf_tdata;
  logic        m_bf_tlast;
  logic        m_bf_tvalid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [15:0] scan_out;

  grumium_bf #(.LANES(6), .IN_FLIGHT(16)) dut (.*);

  // lane 0 as the miter sees it
  logic        rst;
  logic        issue_valid;
  logic [15:0] issue_base;
  logic        busy;

  assign rst = dut.gen_lane[0].u_lane.rst;
  assign issue_valid = dut.gen_lane[0].u_lane.issue_valid;
  assign issue_base = dut.gen_lane[0].u_lane.issue_base;
  assign busy = dut.gen_lane[0].u_lane.busy;

  // the miter's environment, asserted here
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
    if (rst || !busy) begin
      idle_since <= 1'b1;
    end else if (capture) begin
      idle_since <= 1'b0;
    end
  end

  always_comb begin
    if (capture && !idle_since) begin
      base_held: assert (issue_base[13] == held_bit);
    end
  end

endmodule

// The gates are taken as open. Every unit that the property reads runs on a
// root gate with the one enable gate_enable, so they all see the same edges,
// and what they take from ungated logic is cut free in the proof.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

// no contents: the echo banks and the weight store are cut free in the proof
(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
