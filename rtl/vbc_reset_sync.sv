// Core reset synchronizer and its fan-out to the slices
module vbc_reset_sync
  import vbc_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              top_rst_n
);

  logic synced_rst_n;
  logic source_rst_n;

  // plain flops on both stages, so the synchronizer follows the pin even while it is low
  vbc_sync u_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (synced_rst_n)
  );

  // In test mode the pin drives the forwarding flops directly, so that the
  // tester controls every core reset without going through the synchronizer.
  assign source_rst_n = test_mode ? core_rst_n : synced_rst_n;

  // one forwarding flop per slice and one for the spine
  // The flops carry keep, so that synthesis does not merge these equal flops
  // into one, because each is placed at its own slice. Their nets carry it
  // too, so that the flops keep these names and not those of the loads.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice_reset
    (* keep *) logic forward_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      forward_q <= source_rst_n;
    end

    assign slice_rst_n[slice] = forward_q;
  end

  logic top_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    top_q <= source_rst_n;
  end

  assign top_rst_n = top_q;

endmodule
