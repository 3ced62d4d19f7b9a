module sf_top_completion_router
  import sf_pkg::*;
(
  input  logic                                    clock,
  input  logic                                    reset_n,
  input  logic [PORTS-1:0]                        completion_valid,
  input  logic [PORTS-1:0][CMP_TAG_WIDTH-1:0]     completion_tag,
  output logic [PORTS-1:0][CMP_TAG_WIDTH-1:0]     lane_tag,
  output logic [BANKS-1:0][PORTS-1:0]             bank_valid,
  output logic [PORTS*ENTRY_BITS-1:0]             bank_entry
);

  logic [PORTS-1:0] lane_valid;

  // lane register in the spine, so the long run to the banks gets its own cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= completion_valid;
    end
  end

  always_ff @(posedge clock) begin
    lane_tag <= completion_tag;
  end

  // every bank sees every lane's entry, and only its own lanes are valid
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    assign bank_entry[p*ENTRY_BITS +: ENTRY_BITS] = lane_tag[p][ENTRY_BITS-1:0];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_valid[b][p] = lane_valid[p] && (lane_tag[p][ENTRY_BITS +: BANK_BITS] == BANK_BITS'(b));
    end
  end

endmodule
