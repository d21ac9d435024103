module tx_pair #(
  parameter bit MUTATED = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     cfg_rst,

  input  logic signed [19:0]       elem_x0,
  input  logic [11:0]              pitch,
  input  logic signed [15:0]       tx_vx,
  input  logic signed [15:0]       tx_vz,
  input  logic signed [19:0]       tx_tv,
  input  logic [14:0][12:0]        zone_start,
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
  input  logic [15:0]              round,
  input  logic                     advance,
  input  logic [15:0]              written,
  input  logic                     order_error,
  input  logic                     floor_held,
  output logic                     floor_ok,

  output logic                     candidate_valid,
  output logic                     candidate_set,
  output logic [3:0]               candidate_zone,
  output logic [3:0]               candidate_group,
  output logic                     lookahead_valid,
  output logic [3:0]               lookahead_zone,
  output logic [3:0]               lookahead_group,
  output logic                     candidate_go,
  output logic                     candidate_end,
  input  logic                     window_ready,
  input  logic [5:0]               queue_high,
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

  output logic                     thread_busy,
  output logic                     tx_busy
);

  logic               request_valid;
  logic               request_ready;
  logic [2:0]         request_thread;
  logic               request_last;
  logic [12:0]        request_point;
  logic signed [27:0] request_px_acc;
  logic signed [27:0] request_pz_acc;
  logic [5:0]         request_aperture_first;
  logic [5:0]         request_aperture_last;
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

  bf_thread_ctl #(
    .LANES     (6),
    .IN_FLIGHT (16)
  ) u_thread_ctl (
    .clk                    (clk),
    .rst                    (rst),
    .cfg_rst                (cfg_rst),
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
    .emit_arriving          (emit_arriving),
    .emit_arriving_set      (emit_arriving_set),
    .emit_valid             (emit_valid),
    .emit_base              (emit_base),
    .emit_threads           (emit_threads),
    .emit_weight_set        (emit_weight_set),
    .round                  (round),
    .advance                (advance),
    .written                (written),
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
    .errors_clear           (errors_clear),
    .errors_ack             (errors_ack),
    .busy                   (thread_busy)
  );

  if (MUTATED) begin : gen_mutated
    bf_tx_delay_mutated u_tx_delay (.*, .busy(tx_busy));
  end else begin : gen_original
    bf_tx_delay u_tx_delay (.*, .busy(tx_busy));
  end

endmodule
