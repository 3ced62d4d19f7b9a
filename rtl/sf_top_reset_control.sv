module sf_top_reset_control
  import sf_pkg::*;
(
  input  logic             clk_mesh,
  input  logic             clk_ring,
  input  logic             rst_mesh_n,
  input  logic             rst_ring_n,
  input  logic             scan_mode,
  input  logic [BANKS-1:0] bank_credit,
  output logic             mesh_reset_n,
  output logic             ring_reset_n,
  output logic [BANKS-1:0] bank_reset_n,
  output logic [BANKS-1:0] bank_ready,
  output logic             banks_ready
);

  logic mesh_synchronized_n;

  sf_reset_sync u_mesh_reset_sync (
    .clock       (clk_mesh),
    .reset_in_n  (rst_mesh_n),
    .scan_mode   (scan_mode),
    .reset_out_n (mesh_synchronized_n)
  );

  sf_reset_sync u_ring_reset_sync (
    .clock       (clk_ring),
    .reset_in_n  (rst_ring_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  // one registered copy for the spine and one for each bank, kept apart so synthesis does not merge them
  logic spine_reset_n;

  (* keep *) always_ff @(posedge clk_mesh) begin
    spine_reset_n <= mesh_synchronized_n;
  end

  assign mesh_reset_n = spine_reset_n;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic reset_n;

    (* keep *) always_ff @(posedge clk_mesh) begin
      reset_n <= mesh_synchronized_n;
    end

    assign bank_reset_n[b] = reset_n;
  end

  // a bank is ready at its first request credit, which follows its RAM clear
  always_ff @(posedge clk_mesh) begin
    if (!mesh_reset_n) begin
      bank_ready <= '0;
      banks_ready <= 1'b0;
    end else begin
      bank_ready <= bank_ready | bank_credit;
      banks_ready <= &bank_ready;
    end
  end

endmodule
