module sf_tag_ram (
  input  logic        clock,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk(clock),
    .ce_in(read_enable | write_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // single port
  always_ff @(posedge clock) begin
    assert (!(read_enable && write_enable));
  end

endmodule
