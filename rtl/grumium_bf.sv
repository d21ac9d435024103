module grumium_bf #(
  parameter int LANES = 6,
  parameter int IN_FLIGHT = 16
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [63:0] s_echo_tdata,
  input  logic [5:0]  s_echo_tuser,
  input  logic        s_echo_tvalid,
  output logic        s_echo_tready,
  input  logic        emit_start,

  output logic [31:0] m_bf_tdata,
  output logic        m_bf_tlast,
  output logic        m_bf_tvalid,
  input  logic        m_bf_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets, registered once at the top of each domain
  logic core_reset;
  logic cfg_reset;

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= ~cfg_rst_n;
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // register file
  logic [7:0]         thread_enable;
  logic               apod_set;
  logic [2:0]         out_shift;
  logic signed [19:0] elem_x0;
  logic [11:0]        pitch;
  logic signed [15:0] tx_vx;
  logic signed [15:0] tx_vz;
  logic signed [19:0] tx_tv;
  logic [14:0][12:0]  zone_start;
  logic [7:0][15:0]   line_x0;
  logic [7:0][15:0]   line_z0;
  logic [7:0][13:0]   line_step_x;
  logic [7:0][13:0]   line_step_z;
  logic [7:0][12:0]   line_points;
  logic [7:0][7:0]    line_number;
  logic [7:0][5:0]    line_first;
  logic [7:0][5:0]    line_last;
  logic [1:0]         sets_held;
  logic [7:0]         running;
  logic               queue_full;
  logic               aligned;
  logic               desc_free;
  logic [2:0]         errors;
  logic [31:0]        emit_count;
  logic [31:0]        sample_count;
  logic               weight_request;
  logic               errors_request;
  logic [10:2]        request_address;
  logic [31:0]        request_data;
  logic               weight_ack;
  logic               weight_refused;
  logic               errors_ack;

  bf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (cfg_clk),
    .rst             (cfg_reset),
    .core_reset      (core_reset),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .thread_enable   (thread_enable),
    .apod_set        (apod_set),
    .out_shift       (out_shift),
    .elem_x0         (elem_x0),
    .pitch           (pitch),
    .tx_vx           (tx_vx),
    .tx_vz           (tx_vz),
    .tx_tv           (tx_tv),
    .zone_start      (zone_start),
    .line_x0         (line_x0),
    .line_z0         (line_z0),
    .line_step_x     (line_step_x),
    .line_step_z     (line_step_z),
    .line_points     (line_points),
    .line_number     (line_number),
    .line_first      (line_first),
    .line_last       (line_last),
    .sets_held       (sets_held),
    .running         (running),
    .queue_full      (queue_full),
    .aligned         (aligned),
    .desc_free       (desc_free),
    .errors          (errors),
    .emit_count      (emit_count),
    .sample_count    (sample_count),
    .weight_request  (weight_request),
    .errors_request  (errors_request),
    .request_address (request_address),
    .request_data    (request_data),
    .weight_ack      (weight_ack),
    .weight_refused  (weight_refused),
    .errors_ack      (errors_ack)
  );

  // root clock gates
  localparam int UNITS = LANES + 8;

  logic [UNITS-1:0] unit_busy;
  logic             gate_open;
  logic             gate_enable;
  logic             emit;
  logic [7:0]       emit_enable;
  logic             emit_set;
  logic [2:0]       emit_shift;
  logic             write_pending;

  assign write_pending = weight_request != weight_ack | errors_request != errors_ack;

  bf_clock_ctl #(
    .UNITS (UNITS)
  ) u_clock_ctl (
    .clk           (clk),
    .rst           (core_reset),
    .rst_request   (~rst_n),
    .cfg_rst       (cfg_reset),
    .s_echo_tvalid (s_echo_tvalid),
    .emit_start    (emit_start),
    .thread_enable (thread_enable),
    .apod_set      (apod_set),
    .out_shift     (out_shift),
    .write_pending (write_pending),
    .unit_busy     (unit_busy),
    .gate_open     (gate_open),
    .gate_enable   (gate_enable),
    .emit          (emit),
    .emit_enable   (emit_enable),
    .emit_set      (emit_set),
    .emit_shift    (emit_shift)
  );

  logic ingress_clk;
  logic thread_clk;
  logic tx_clk;
  logic arb_clk;
  logic sum_clk;
  logic egress_clk;
  logic apod_clk;

  bf_clock_gate u_gate_ingress (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  bf_clock_gate u_gate_thread (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (thread_clk)
  );

  bf_clock_gate u_gate_tx (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (tx_clk)
  );

  bf_clock_gate u_gate_arb (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (arb_clk)
  );

  bf_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  bf_clock_gate u_gate_egress (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  bf_clock_gate u_gate_apod (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (apod_clk)
  );

  // ingress
  logic        floor_ok;
  logic [15:0] round;
  logic        advance;
  logic [15:0] written;
  logic        written_step;
  logic        order_error;
  logic        floor_held;
  logic        emit_valid;
  logic [15:0] emit_base;
  logic [7:0]  emit_threads;
  logic        emit_weight_set;
  logic [2:0]  emit_out_shift;
  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_grant;
  logic        ingress_busy;

  bf_ingress u_ingress (
    .clk             (ingress_clk),
    .rst             (core_reset),
    .gate_open       (gate_open),
    .s_echo_tdata    (s_echo_tdata),
    .s_echo_tuser    (s_echo_tuser),
    .s_echo_tvalid   (s_echo_tvalid),
    .s_echo_tready   (s_echo_tready),
    .emit            (emit),
    .emit_enable     (emit_enable),
    .emit_set        (emit_set),
    .emit_shift      (emit_shift),
    .floor_ok        (floor_ok),
    .round           (round),
    .advance         (advance),
    .written         (written),
    .written_step    (written_step),
    .aligned         (aligned),
    .order_error     (order_error),
    .floor_held      (floor_held),
    .emit_valid      (emit_valid),
    .emit_base       (emit_base),
    .emit_threads    (emit_threads),
    .emit_weight_set (emit_weight_set),
    .emit_out_shift  (emit_out_shift),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .busy            (ingress_busy)
  );

  // threads and issue
  logic               request_valid;
  logic               request_ready;
  logic [2:0]         request_thread;
  logic               request_last;
  logic [12:0]        request_point;
  logic signed [27:0] request_px_acc;
  logic signed [27:0] request_pz_acc;
  logic [5:0]         request_aperture_first;
  logic [5:0]         request_aperture_last;
  logic signed [15:0] request_end_px;
  logic [15:0]        request_end_pz;
  logic signed [15:0] request_cross_px;
  logic [15:0]        request_cross_pz;
  logic               request_rising;
  logic signed [15:0] source_x;
  logic signed [15:0] source_z;
  logic signed [19:0] source_t;
  logic [15:0]        base;
  logic               result_valid;
  logic [2:0]         result_thread;
  logic               result_last;
  logic signed [15:0] result_px;
  logic [31:0]        result_pz2;
  logic signed [20:0] result_tx;
  logic [15:0]        result_floor;
  logic [15:0]        result_need;
  logic [3:0]         result_zone;
  logic               candidate_valid;
  logic               candidate_set;
  logic [2:0]         emission_shift;
  logic [3:0]         candidate_zone;
  logic [3:0]         candidate_group;
  logic               lookahead_valid;
  logic [3:0]         lookahead_zone;
  logic [3:0]         lookahead_group;
  logic               candidate_go;
  logic               candidate_end;
  logic               window_ready;
  logic [LANES-1:0]   queue_high;
  logic               prod_take;
  logic               issue_valid;
  logic [2:0]         issue_thread;
  logic [3:0]         issue_group;
  logic signed [15:0] issue_px;
  logic [31:0]        issue_pz2;
  logic signed [20:0] issue_tx;
  logic [15:0]        issue_base;
  logic signed [20:0] issue_xg;
  logic [5:0]         issue_ap_first;
  logic [5:0]         issue_ap_last;
  logic               issue_start;
  logic               issue_end;
  logic               issue_last;
  logic [7:0]         issue_line;
  logic               retire_valid;
  logic [2:0]         retire_thread;
  logic               thread_busy;
  logic               tx_busy;

  bf_thread_ctl #(
    .LANES     (LANES),
    .IN_FLIGHT (IN_FLIGHT)
  ) u_thread_ctl (
    .clk                    (thread_clk),
    .rst                    (core_reset),
    .cfg_rst                (cfg_reset),
    .elem_x0                (elem_x0),
    .pitch                  (pitch),
    .tx_vx                  (tx_vx),
    .tx_vz                  (tx_vz),
    .tx_tv                  (tx_tv),
    .line_x0                (line_x0),
    .line_z0                (line_z0),
    .line_step_x            (line_step_x),
    .line_step_z            (line_step_z),
    .line_points            (line_points),
    .line_number            (line_number),
    .line_first             (line_first),
    .line_last              (line_last),
    .emit_arriving          (emit),
    .emit_arriving_set      (emit_set),
    .emit_valid             (emit_valid),
    .emit_base              (emit_base),
    .emit_threads           (emit_threads),
    .emit_weight_set        (emit_weight_set),
    .emit_out_shift         (emit_out_shift),
    .round                  (round),
    .advance                (advance),
    .written                (written),
    .written_stepping       (written_step),
    .order_error            (order_error),
    .floor_held             (floor_held),
    .floor_ok               (floor_ok),
    .request_valid          (request_valid),
    .request_ready          (request_ready),
    .request_thread         (request_thread),
    .request_last           (request_last),
    .request_point          (request_point),
    .request_px_acc         (request_px_acc),
    .request_pz_acc         (request_pz_acc),
    .request_aperture_first (request_aperture_first),
    .request_aperture_last  (request_aperture_last),
    .request_end_px         (request_end_px),
    .request_end_pz         (request_end_pz),
    .request_cross_px       (request_cross_px),
    .request_cross_pz       (request_cross_pz),
    .request_rising         (request_rising),
    .source_x               (source_x),
    .source_z               (source_z),
    .source_t               (source_t),
    .base                   (base),
    .result_valid           (result_valid),
    .result_thread          (result_thread),
    .result_last            (result_last),
    .result_px              (result_px),
    .result_pz2             (result_pz2),
    .result_tx              (result_tx),
    .result_floor           (result_floor),
    .result_need            (result_need),
    .result_zone            (result_zone),
    .candidate_valid        (candidate_valid),
    .candidate_set          (candidate_set),
    .out_shift              (emission_shift),
    .candidate_zone         (candidate_zone),
    .candidate_group        (candidate_group),
    .lookahead_valid        (lookahead_valid),
    .lookahead_zone         (lookahead_zone),
    .lookahead_group        (lookahead_group),
    .candidate_go           (candidate_go),
    .candidate_end          (candidate_end),
    .window_ready           (window_ready),
    .queue_high             (queue_high),
    .prod_take              (prod_take),
    .issue_valid            (issue_valid),
    .issue_thread           (issue_thread),
    .issue_group            (issue_group),
    .issue_px               (issue_px),
    .issue_pz2              (issue_pz2),
    .issue_tx               (issue_tx),
    .issue_base             (issue_base),
    .issue_xg               (issue_xg),
    .issue_ap_first         (issue_ap_first),
    .issue_ap_last          (issue_ap_last),
    .issue_start            (issue_start),
    .issue_end              (issue_end),
    .issue_last             (issue_last),
    .issue_line             (issue_line),
    .retire_valid           (retire_valid),
    .retire_thread          (retire_thread),
    .sets_held              (sets_held),
    .running                (running),
    .queue_full             (queue_full),
    .desc_free              (desc_free),
    .errors                 (errors),
    .emit_count             (emit_count),
    .errors_request         (errors_request),
    .errors_clear           (request_data[2:0]),
    .errors_ack             (errors_ack),
    .busy                   (thread_busy)
  );

  bf_tx_delay u_tx_delay (
    .clk                    (tx_clk),
    .rst                    (core_reset),
    .request_valid          (request_valid),
    .request_ready          (request_ready),
    .request_thread         (request_thread),
    .request_last           (request_last),
    .request_point          (request_point),
    .request_px_acc         (request_px_acc),
    .request_pz_acc         (request_pz_acc),
    .request_aperture_first (request_aperture_first),
    .request_aperture_last  (request_aperture_last),
    .request_end_px         (request_end_px),
    .request_end_pz         (request_end_pz),
    .request_cross_px       (request_cross_px),
    .request_cross_pz       (request_cross_pz),
    .request_rising         (request_rising),
    .source_x               (source_x),
    .source_z               (source_z),
    .source_t               (source_t),
    .base                   (base),
    .elem_x0                (elem_x0),
    .pitch                  (pitch),
    .zone_start             (zone_start),
    .result_valid           (result_valid),
    .result_thread          (result_thread),
    .result_last            (result_last),
    .result_px              (result_px),
    .result_pz2             (result_pz2),
    .result_tx              (result_tx),
    .result_floor           (result_floor),
    .result_need            (result_need),
    .result_zone            (result_zone),
    .busy                   (tx_busy)
  );

  // weights
  logic [LANES-1:0][7:0] weight;
  logic                  apod_busy;

  bf_apod #(
    .LANES (LANES)
  ) u_apod (
    .clk             (apod_clk),
    .ram_clk         (clk),
    .rst             (core_reset),
    .cfg_rst         (cfg_reset),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .candidate_set   (candidate_set),
    .candidate_zone  (candidate_zone),
    .candidate_group (candidate_group),
    .lookahead_valid (lookahead_valid),
    .lookahead_zone  (lookahead_zone),
    .lookahead_group (lookahead_group),
    .candidate_go    (candidate_go),
    .candidate_end   (candidate_end),
    .window_ready    (window_ready),
    .issue_valid     (issue_valid),
    .issue_group     (issue_group),
    .weight          (weight),
    .weight_request  (weight_request),
    .request_address (request_address),
    .request_data    (request_data),
    .sets_held       (sets_held),
    .weight_ack      (weight_ack),
    .weight_refused  (weight_refused),
    .busy            (apod_busy)
  );

  // group fields for the lanes, each delayed to the cycle before the one that uses it
  localparam int WINDOW_SLOTS = 3;

  logic [7:1]         lane_valid_q;
  logic signed [15:0] lane_px_q;
  logic [31:0]        lane_pz2_q [1:2];
  logic signed [20:0] lane_tx_q [1:6];
  logic [15:0]        lane_base_q [1:7];
  logic [3:0]         lane_group_q [1:8];
  logic [5:0]         lane_first_q [1:6];
  logic [5:0]         lane_last_q [1:6];

  always_ff @(posedge thread_clk) begin
    if (core_reset) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= {lane_valid_q[6:1], issue_valid};
    end
    if (issue_valid) begin
      lane_px_q <= issue_px;
      lane_pz2_q[1] <= issue_pz2;
      lane_tx_q[1] <= issue_tx;
      lane_base_q[1] <= issue_base;
      lane_group_q[1] <= issue_group;
      lane_first_q[1] <= issue_ap_first;
      lane_last_q[1] <= issue_ap_last;
    end
    if (lane_valid_q[1]) begin
      lane_pz2_q[2] <= lane_pz2_q[1];
    end
    for (int stage = 2; stage <= 6; stage++) begin
      if (lane_valid_q[stage - 1]) begin
        lane_tx_q[stage] <= lane_tx_q[stage - 1];
        lane_first_q[stage] <= lane_first_q[stage - 1];
        lane_last_q[stage] <= lane_last_q[stage - 1];
      end
    end
    for (int stage = 2; stage <= 7; stage++) begin
      if (lane_valid_q[stage - 1]) begin
        lane_base_q[stage] <= lane_base_q[stage - 1];
      end
    end
    for (int stage = 2; stage <= 8; stage++) begin
      if (lane_valid_q[stage - 1]) begin
        lane_group_q[stage] <= lane_group_q[stage - 1];
      end
    end
  end

  // lanes
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0][2:0]   req_bank;
  logic [LANES-1:0][7:0]   req_addr;
  logic [LANES-1:0]        req_pair;
  logic [LANES-1:0][7:0]   req_addr_next;
  logic [LANES-1:0]        window_valid;
  logic [LANES-1:0][63:0]  window_data;
  logic [LANES-1:0]        window_release;
  logic [LANES-1:0]        prod_valid;
  logic [LANES-1:0]        prod_second;
  logic [LANES-1:0][23:0]  prod_data;
  logic [LANES-1:0]        lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic lane_clk;

    bf_clock_gate u_gate_lane (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    bf_lane #(
      .LANES        (LANES),
      .LANE         (i),
      .IN_FLIGHT    (IN_FLIGHT),
      .WINDOW_SLOTS (WINDOW_SLOTS)
    ) u_lane (
      .clk            (lane_clk),
      .rst            (core_reset),
      .issue_valid    (issue_valid),
      .issue_group    (lane_group_q[6]),
      .issue_px       (lane_px_q),
      .issue_pz2      (lane_pz2_q[2]),
      .issue_tx       (lane_tx_q[6]),
      .issue_base     (lane_base_q[7]),
      .issue_xg       (issue_xg),
      .issue_ap_first (lane_first_q[6]),
      .issue_ap_last  (lane_last_q[6]),
      .pitch          (pitch),
      .weight         (weight[i]),
      .req_valid      (req_valid[i]),
      .req_bank       (req_bank[i]),
      .req_addr       (req_addr[i]),
      .req_pair       (req_pair[i]),
      .req_addr_next  (req_addr_next[i]),
      .window_valid   (window_valid[i]),
      .window_data    (window_data[i]),
      .window_release (window_release[i]),
      .prod_valid     (prod_valid[i]),
      .prod_second    (prod_second[i]),
      .prod_data      (prod_data[i]),
      .prod_take      (prod_take),
      .busy           (lane_busy[i])
    );
  end

  // echo banks
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [63:0]       bank_wdata;
  logic [7:0][63:0]  bank_rdata;
  logic [LANES-1:0]  route_valid;
  logic [LANES-1:0][7:0] route_high;
  logic [LANES-1:0][7:0] route_low;
  logic              arb_busy;

  bf_bank_arb #(
    .LANES        (LANES),
    .IN_FLIGHT    (IN_FLIGHT),
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_bank_arb (
    .clk            (arb_clk),
    .rst            (core_reset),
    .req_valid      (req_valid),
    .req_pair       (req_pair),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_addr_next  (req_addr_next),
    .req_group      (lane_group_q[8]),
    .window_release (window_release),
    .queue_high     (queue_high),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .route_valid    (route_valid),
    .route_high     (route_high),
    .route_low      (route_low),
    .busy           (arb_busy)
  );

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    bf_echo_ram u_echo_ram (
      .clk     (clk),
      .rst     (core_reset),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[b])
    );
  end

  bf_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .bank_rdata    (bank_rdata),
    .route_valid   (route_valid),
    .route_high    (route_high),
    .route_low     (route_low),
    .window_valid  (window_valid),
    .window_data   (window_data)
  );

  // sum and output
  localparam int TAG = 14;

  logic [TAG-1:0]     take_tag;
  logic               accept;
  logic               early_valid;
  logic [TAG-1:0]     early_tag;
  logic               sum_valid;
  logic signed [26:0] sum_data;
  logic [TAG-1:0]     sum_tag;
  logic               out_valid;
  logic [31:0]        out_data;
  logic               out_last;
  logic               out_pop;
  logic               tree_busy;
  logic               accum_busy;
  logic               egress_busy;

  bf_adder_tree #(
    .LANES (LANES),
    .TAG   (TAG)
  ) u_adder_tree (
    .clk         (sum_clk),
    .rst         (core_reset),
    .prod_valid  (prod_valid),
    .prod_second (prod_second),
    .prod_data   (prod_data),
    .accept      (accept),
    .prod_take   (prod_take),
    .take_tag    (take_tag),
    .early_valid (early_valid),
    .early_tag   (early_tag),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_tag     (sum_tag),
    .busy        (tree_busy)
  );

  bf_accum #(
    .IN_FLIGHT (IN_FLIGHT)
  ) u_accum (
    .clk           (sum_clk),
    .rst           (core_reset),
    .issue_valid   (issue_valid),
    .issue_thread  (issue_thread),
    .issue_start   (issue_start),
    .issue_end     (issue_end),
    .issue_last    (issue_last),
    .issue_line    (issue_line),
    .prod_take     (prod_take),
    .take_tag      (take_tag),
    .accept        (accept),
    .early_valid   (early_valid),
    .early_tag     (early_tag),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_tag       (sum_tag),
    .out_shift     (emission_shift),
    .retire_valid  (retire_valid),
    .retire_thread (retire_thread),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_pop       (out_pop),
    .busy          (accum_busy)
  );

  bf_egress u_egress (
    .clk          (egress_clk),
    .rst          (core_reset),
    .cfg_rst      (cfg_reset),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_pop      (out_pop),
    .m_bf_tdata   (m_bf_tdata),
    .m_bf_tlast   (m_bf_tlast),
    .m_bf_tvalid  (m_bf_tvalid),
    .m_bf_tready  (m_bf_tready),
    .sample_count (sample_count),
    .busy         (egress_busy)
  );

  assign unit_busy = {lane_busy, ingress_busy, thread_busy, tx_busy, arb_busy, tree_busy, accum_busy, egress_busy, apod_busy};

endmodule
