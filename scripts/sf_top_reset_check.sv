`timescale 1ns/1ps

module sf_top_reset_check;

  import sf_pkg::*;

  localparam real MESH_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real MESH_RESET_NS = 32.0;
  localparam real RING_RESET_NS = 30.0;
  localparam int SETTLE_MESH_CYCLES = 4;
  localparam int SETTLE_RING_CYCLES = 3;
  localparam int FIRST_CREDIT_CYCLES = 280;
  localparam int TAIL_CYCLES = 16;

  logic clk_mesh = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_mesh_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic [PORTS-1:0] req_credit;
  logic [PORTS-1:0] snp_valid;
  logic [FLIT_WIDTH-1:0] snp_data [PORTS];
  logic ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #(MESH_PERIOD_NS / 2) clk_mesh = ~clk_mesh;

  // the ring clock starts off the mesh clock's edges, as an asynchronous clock may
  initial begin
    #0.37;
    forever #(RING_PERIOD_NS / 2) clk_ring = ~clk_ring;
  end

  sf_top dut (
    .clk_mesh       (clk_mesh),
    .clk_ring       (clk_ring),
    .rst_mesh_n     (rst_mesh_n),
    .rst_ring_n     (rst_ring_n),
    .req0_valid     (1'b0),
    .req0_data      ('0),
    .req0_credit    (req_credit[0]),
    .req1_valid     (1'b0),
    .req1_data      ('0),
    .req1_credit    (req_credit[1]),
    .req2_valid     (1'b0),
    .req2_data      ('0),
    .req2_credit    (req_credit[2]),
    .req3_valid     (1'b0),
    .req3_data      ('0),
    .req3_credit    (req_credit[3]),
    .snp0_valid     (snp_valid[0]),
    .snp0_data      (snp_data[0]),
    .snp0_credit    (1'b0),
    .snp1_valid     (snp_valid[1]),
    .snp1_data      (snp_data[1]),
    .snp1_credit    (1'b0),
    .snp2_valid     (snp_valid[2]),
    .snp2_data      (snp_data[2]),
    .snp2_credit    (1'b0),
    .snp3_valid     (snp_valid[3]),
    .snp3_data      (snp_data[3]),
    .snp3_credit    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'd6),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int failures = 0;
  bit mesh_released = 1'b0;
  bit ring_released = 1'b0;
  int mesh_cycle = -1;
  int ring_cycle = -1;
  int credits [PORTS];
  bit window_open = 1'b0;
  bit window_closed = 1'b0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) begin
      $display("%t  %s", $realtime, what);
    end
  endtask

  // both resets together, each at its minimum length
  initial begin
    $timeformat(-9, 1, " ns", 10);
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
    end
    #2.2;
    rst_mesh_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        ring_released = 1'b1;
      end
      begin
        #(MESH_RESET_NS);
        rst_mesh_n = 1'b1;
        mesh_released = 1'b1;
      end
    join
  end

  // cycles since each release
  always @(posedge clk_mesh) begin
    if (mesh_released) begin
      mesh_cycle <= mesh_cycle + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_released) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  // mesh outputs, read between edges
  always @(negedge clk_mesh) begin
    if (mesh_cycle >= SETTLE_MESH_CYCLES && !window_closed) begin
      if (!window_open) begin
        $display("check window opens at %0d ps", longint'($realtime * 1000.0));
      end
      window_open = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(req_credit[p])) begin
          fail($sformatf("req%0d_credit is %b, %0d cycles after rst_mesh_n", p, req_credit[p], mesh_cycle));
        end
        if ($isunknown(snp_valid[p])) begin
          fail($sformatf("snp%0d_valid is %b, %0d cycles after rst_mesh_n", p, snp_valid[p], mesh_cycle));
        end else if (snp_valid[p]) begin
          fail($sformatf("snp%0d_valid is high with no request, %0d cycles after rst_mesh_n", p, mesh_cycle));
        end
        if (req_credit[p] === 1'b1) begin
          credits[p]++;
        end
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b, %0d cycles after rst_mesh_n", scan_out, mesh_cycle));
      end
    end
  end

  // ring output
  always @(negedge clk_ring) begin
    if (ring_cycle >= SETTLE_RING_CYCLES && !window_closed) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid is %b, %0d ring cycles after rst_ring_n", ring_out_valid, ring_cycle));
      end else if (ring_out_valid) begin
        fail($sformatf("ring_out_valid is high with no access, %0d ring cycles after rst_ring_n", ring_cycle));
      end
    end
  end

  // window ends once every port has its first credits
  initial begin
    wait (mesh_cycle == SETTLE_MESH_CYCLES);
    while (mesh_cycle < FIRST_CREDIT_CYCLES + PORT_FIFO_DEPTH + TAIL_CYCLES) begin
      @(posedge clk_mesh);
      if (credits[0] >= PORT_FIFO_DEPTH && credits[1] >= PORT_FIFO_DEPTH
          && credits[2] >= PORT_FIFO_DEPTH && credits[3] >= PORT_FIFO_DEPTH) begin
        break;
      end
    end
    repeat (TAIL_CYCLES) @(posedge clk_mesh);
    window_closed = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (credits[p] != PORT_FIFO_DEPTH) begin
        fail($sformatf("req%0d_credit gave %0d pulses by cycle %0d, expected %0d", p, credits[p], mesh_cycle, PORT_FIFO_DEPTH));
      end
    end
    if (failures == 0 && window_open) begin
      $display("RESET CHECK PASS: no unknown control output from cycle %0d to cycle %0d after rst_mesh_n", SETTLE_MESH_CYCLES, mesh_cycle);
      $finish;
    end
    $display("RESET CHECK FAIL: %0d findings", failures);
    $fatal(1);
  end

  // watchdog
  initial begin
    #((FIRST_CREDIT_CYCLES + 200) * MESH_PERIOD_NS + MESH_RESET_NS);
    $display("RESET CHECK FAIL: watchdog at %t", $realtime);
    $fatal(1);
  end

endmodule
