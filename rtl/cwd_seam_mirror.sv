// Remote occupancy mirror and the seam halves of the two feedback snapshots.
module cwd_seam_mirror
  import cwd_pkg::*;
#(
  parameter int FB_W = 4 * FIT_W + COUNT_W + 1,
  parameter int STATUS_W = 4 * FIT_W + 2 * COUNT_W + EPOCH_W + 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_live,

  // FROM THE RECEIVER
  input  logic                feedback_valid,
  input  logic [FB_W-2:0]     feedback,
  input  logic                init_seen,
  input  logic [EPOCH_W-1:0]  epoch,

  // SEAM STATE FOR THE CORE
  input  logic                out_empty,
  input  logic                in_empty,
  input  logic                credits_full,
  input  logic                gate_open,
  input  logic                sent_valid,
  input  logic [COUNT_W-1:0]  sent_recv,
  input  logic                error,

  // SNAPSHOT TO THE CORE
  output logic [STATUS_W-1:0] status_held,
  output logic                status_request,
  input  logic                status_acknowledge,

  // SNAPSHOT FROM THE CORE
  input  logic [FB_W-1:0]     local_held,
  input  logic                local_request,
  output logic                local_acknowledge,
  output logic                local_valid,
  output logic                local_arrived,
  output logic [FB_W-1:0]     local_feedback
);

  // MIRROR
  logic            mirror_valid_q;
  logic [FB_W-2:0] mirror_q;
  logic [EPOCH_W-1:0] mirror_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_valid_q <= 1'b0;
      mirror_q <= '0;
      mirror_epoch_q <= '0;
    end else if (init_seen) begin
      mirror_valid_q <= 1'b0;
    end else if (feedback_valid) begin
      mirror_valid_q <= 1'b1;
      mirror_q <= feedback;
      mirror_epoch_q <= epoch;
    end
  end

  // SNAPSHOT TO THE CORE
  logic [STATUS_W-1:0] status_sample;

  assign status_sample = {error, out_empty, in_empty, credits_full, gate_open, sent_valid, sent_recv,
                          mirror_valid_q, mirror_epoch_q, mirror_q};

  cwd_snapshot_send #(
    .WIDTH (STATUS_W)
  ) u_status_send (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (!core_live),
    .sample      (status_sample),
    .held        (status_held),
    .request     (status_request),
    .acknowledge (status_acknowledge)
  );

  // SNAPSHOT FROM THE CORE

  cwd_snapshot_receive #(
    .WIDTH (FB_W)
  ) u_local_receive (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (!core_live),
    .held        (local_held),
    .request     (local_request),
    .acknowledge (local_acknowledge),
    .arrived     (local_arrived),
    .valid       (local_valid),
    .data        (local_feedback)
  );

endmodule
