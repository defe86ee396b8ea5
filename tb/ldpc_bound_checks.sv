// bound into the design, so for the latency benches only, since the sign-off bench may not reach inside

// cycles of the last completions, for the engine latency bench's completion search
package ldpc_bound_pkg;
  longint unsigned flip_completion = 0;
  longint unsigned fa_completion = 0;
  int completions_together = 0;
  bit completions_armed = 1'b0;
endpackage

// The ring side samples the holding register while its request is high, and the core samples the
// launch register: each must stay as captured from its capture to the end of the handshake. Both
// are sampled between edges, so a change at any edge of the interval is seen.
module ldpc_crossing_checks #(
  parameter int CONFIG_WIDTH = 1,
  parameter int STATUS_WIDTH = 1
) (
  input logic clk,
  input logic ring_clk,
  input logic request,
  input logic acknowledge,
  input logic [CONFIG_WIDTH-1:0] launch_config,
  input logic [STATUS_WIDTH-1:0] hold_status
);
  import ldpc_tb_pkg::*;

  logic acknowledged = 1'b0;
  logic [STATUS_WIDTH-1:0] held_status;
  logic requested = 1'b0;
  logic [CONFIG_WIDTH-1:0] launched_config;

  always @(negedge clk) begin
    if (acknowledged === 1'b1 && hold_status !== held_status)
      fail($sformatf("%m: holding register changed while the acknowledge was high"));
    acknowledged = acknowledge;
    held_status = hold_status;
  end

  always @(negedge ring_clk) begin
    if (requested === 1'b1 && launch_config !== launched_config)
      fail($sformatf("%m: launch register changed while the request was high"));
    requested = request;
    launched_config = launch_config;
  end
endmodule

// a failed codeword keeps its slot number from the flip stage's failure to the end of the
// finite-alphabet stage, which releases that slot
module ldpc_handover_checks (
  input logic clk,
  input logic rst_n,
  input logic flip_failed,
  input logic flip_ctx_slot,
  input logic fa_active,
  input logic fa_ctx_slot
);
  import ldpc_tb_pkg::*;

  logic failed = 1'b0;
  logic failed_slot;
  logic active = 1'b0;
  logic active_slot;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && failed === 1'b1 && flip_ctx_slot !== failed_slot)
      fail($sformatf("%m: the failed codeword's slot changed before the finite-alphabet stage took it"));
    if (rst_n === 1'b1 && active === 1'b1 && fa_ctx_slot !== active_slot)
      fail($sformatf("%m: the finite-alphabet stage's slot changed while the stage was active"));
    failed = rst_n === 1'b1 && flip_failed === 1'b1;
    failed_slot = flip_ctx_slot;
    active = rst_n === 1'b1 && fa_active === 1'b1;
    active_slot = fa_ctx_slot;
  end
endmodule

// A flip-stage result completes when its pass ends converged and a finite-alphabet result at the
// stage's done. While armed, every completion of either kind must fall in one cycle with one of the
// other kind.
module ldpc_completion_checks (
  input logic clk,
  input logic rst_n,
  input logic flip_ok,
  input logic fa_done
);
  import ldpc_tb_pkg::*;
  import ldpc_bound_pkg::*;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (flip_ok === 1'b1) flip_completion = cycle;
      if (fa_done === 1'b1) fa_completion = cycle;
      if (flip_ok === 1'b1 && fa_done === 1'b1) completions_together++;
      if (completions_armed && flip_ok === 1'b1 && fa_done !== 1'b1)
        fail($sformatf("%m: a flip-stage result completed with no finite-alphabet result in the same cycle"));
      if (completions_armed && fa_done === 1'b1 && flip_ok !== 1'b1)
        fail($sformatf("%m: a finite-alphabet result completed with no flip-stage result in the same cycle"));
    end
  end
endmodule

bind ldpc_ring_crossing ldpc_crossing_checks #(
  .CONFIG_WIDTH(CONFIG_WIDTH),
  .STATUS_WIDTH(STATUS_WIDTH)
) u_crossing_checks (
  .clk(clk),
  .ring_clk(ring_clk),
  .request(request),
  .acknowledge(acknowledge),
  .launch_config(launch_config),
  .hold_status(hold_status)
);

bind ldpc_sequencer ldpc_handover_checks u_handover_checks (
  .clk(clk),
  .rst_n(rst_n),
  .flip_failed(flip_failed),
  .flip_ctx_slot(flip_ctx_slot),
  .fa_active(fa_active),
  .fa_ctx_slot(fa_ctx_slot)
);

bind ldpc_sequencer ldpc_completion_checks u_completion_checks (
  .clk(clk),
  .rst_n(rst_n),
  .flip_ok(flip_ok),
  .fa_done(fa_done)
);
