module sf_top_request_crossbar
  import sf_pkg::*;
(
  input  logic [BANKS-1:0][PORTS-1:0]                        grant,
  input  logic [PORTS-1:0][3:0][BANKS-1:0]                   window_bank,
  input  logic [PORTS-1:0][3:0][BANK_REQ_PORT_LSB-1:0]       window_fields,
  output logic [PORTS-1:0][3:0]                              accept,
  output logic [BANKS-1:0][PORTS-1:0]                        issued,
  output logic [BANKS-1:0]                                   bank_valid,
  output logic [BANKS-1:0][BANK_REQ_WIDTH-1:0]               bank_data
);

  logic [PORTS-1:0][BANKS-1:0]                  accepted_bank;
  logic [PORTS-1:0][BANK_REQ_PORT_LSB-1:0]      accepted_fields;

  // each port takes its oldest granted entry
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANKS-1:0] port_grant;
    logic [3:0]       granted;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign port_grant[b] = grant[b][p];
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign granted[s] = |(port_grant & window_bank[p][s]);
      assign accept[p][s] = granted[s] && !(|(granted & 4'((1 << s) - 1)));
    end

    assign accepted_bank[p] = (window_bank[p][0] & {BANKS{accept[p][0]}})
                            | (window_bank[p][1] & {BANKS{accept[p][1]}})
                            | (window_bank[p][2] & {BANKS{accept[p][2]}})
                            | (window_bank[p][3] & {BANKS{accept[p][3]}});

    assign accepted_fields[p] = (window_fields[p][0] & {BANK_REQ_PORT_LSB{accept[p][0]}})
                              | (window_fields[p][1] & {BANK_REQ_PORT_LSB{accept[p][1]}})
                              | (window_fields[p][2] & {BANK_REQ_PORT_LSB{accept[p][2]}})
                              | (window_fields[p][3] & {BANK_REQ_PORT_LSB{accept[p][3]}});
  end

  // crossbar
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign issued[b][p] = grant[b][p] && accepted_bank[p][b];
    end

    assign bank_valid[b] = |issued[b];

    // The data is steered by the one-hot grant alone. A granted port that takes an older entry for
    // another bank leaves bank_valid low, and the bank then ignores the data.
    assign bank_data[b] = ({2'd0, accepted_fields[0]} & {BANK_REQ_WIDTH{grant[b][0]}})
                        | ({2'd1, accepted_fields[1]} & {BANK_REQ_WIDTH{grant[b][1]}})
                        | ({2'd2, accepted_fields[2]} & {BANK_REQ_WIDTH{grant[b][2]}})
                        | ({2'd3, accepted_fields[3]} & {BANK_REQ_WIDTH{grant[b][3]}});
  end

endmodule
