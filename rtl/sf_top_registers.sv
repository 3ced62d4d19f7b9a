module sf_top_registers
  import sf_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [BANKS-1:0][COUNTERS-1:0]         counted,
  input  logic [BANKS-1:0]                       parity_error,
  input  logic                                   bad_completion,
  input  logic [PORT_BITS-1:0]                   bad_port,
  input  logic [CMP_TAG_WIDTH-1:0]               bad_tag,
  input  logic [PORTS-1:0]                       credit_overflow,
  input  logic [PORTS-1:0]                       reserved_opcode,
  input  logic [BANKS-1:0]                       injected,
  input  logic                                   access_request,
  input  logic [15:0]                            access_address,
  input  logic                                   access_write,
  input  logic [BANKS-1:0]                       access_data,
  input  logic                                   ring_reset_n,
  output logic                                   access_acknowledge,
  output logic [31:0]                            access_read_data,
  output logic [BANKS-1:0]                       inject
);

  logic                                   request_seen;
  logic                                   ring_running;
  logic                                   ring_reset_seen;
  logic                                   armed;
  logic                                   start;
  logic                                   pending;
  logic                                   capture_clock;
  logic                                   read_clock;
  logic [15:0]                            address;
  logic                                   write;
  logic [BANKS-1:0]                       data;
  logic                                   select_id;
  logic                                   select_status;
  logic                                   select_first;
  logic                                   select_inject;
  logic [BANKS-1:0][COUNTERS-1:0]         select_counter;
  logic                                   write_status;
  logic                                   write_first;
  logic                                   write_inject;
  logic [BANKS*COUNTERS-1:0][31:0]        counter_read;
  logic [3:0]                             status;
  logic                                   first_valid;
  logic [1:0]                             first_error;
  logic [BANK_BITS-1:0]                   first_bank;
  logic [PORT_BITS-1:0]                   first_port;
  logic [CMP_TAG_WIDTH-1:0]               first_tag;
  logic [BANKS-1:0]                       inject_armed;
  logic [BANKS-1:0]                       inject_kept;
  logic [BANKS-1:0]                       inject_new;
  logic [3:0]                             error_any;
  logic [1:0]                             error_number;
  logic [BANK_BITS-1:0]                   error_bank;
  logic [PORT_BITS-1:0]                   error_port;
  logic [CMP_TAG_WIDTH-1:0]               error_tag;
  logic [BANK_BITS-1:0]                   parity_bank;
  logic [PORT_BITS-1:0]                   overflow_port;
  logic [PORT_BITS-1:0]                   reserved_port;
  logic [31:0]                            read_value;

  // crossing from the ring side
  sf_sync #(.WIDTH(2)) u_request_sync (
    .clock    (clock),
    .data_in  ({access_request, ring_reset_n}),
    .data_out ({request_seen, ring_running})
  );

  assign ring_reset_seen = !ring_running;

  // after either reset the request must be seen low before an access starts, so an aborted access is never performed
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (ring_reset_seen) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign start = armed && request_seen && !ring_reset_seen && !access_acknowledge && !pending;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      pending <= start;
      if (!request_seen) begin
        access_acknowledge <= 1'b0;
      end else if (pending) begin
        access_acknowledge <= 1'b1;
      end
    end
  end

  // access fields, held steady by the ring side while its request is high
  sf_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address <= access_address;
    write <= access_write;
    data <= access_data;
  end

  // address decode
  assign select_id = (address == REG_ID);
  assign select_status = (address == REG_ERROR_STATUS);
  assign select_first = (address == REG_ERROR_FIRST);
  assign select_inject = (address == REG_ERROR_INJECT);

  assign write_status = pending && write && select_status;
  assign write_first = pending && write && select_first;
  assign write_inject = pending && write && select_inject;

  // event counters, any write clears
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic [31:0] count;

      assign select_counter[b][k] = (address == (REG_COUNTER_BASE + 16'(32 * b + 4 * k)));

      always_ff @(posedge clock) begin
        if (!reset_n) begin
          count <= '0;
        end else if (pending && write && select_counter[b][k]) begin
          count <= '0;
        end else begin
          count <= count + 32'(counted[b][k]);
        end
      end

      assign counter_read[b * COUNTERS + k] = count & {32{select_counter[b][k]}};
    end
  end

  // error priority: lowest error number, then bank, then port
  assign error_any = {|reserved_opcode, bad_completion, |credit_overflow, |parity_error};

  always_comb begin
    parity_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (parity_error[b]) begin
        parity_bank = BANK_BITS'(b);
      end
    end
    overflow_port = '0;
    reserved_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (credit_overflow[p]) begin
        overflow_port = PORT_BITS'(p);
      end
      if (reserved_opcode[p]) begin
        reserved_port = PORT_BITS'(p);
      end
    end
  end

  always_comb begin
    error_number = 2'(ERROR_RESERVED_OPCODE);
    error_bank = '0;
    error_port = reserved_port;
    error_tag = '0;
    if (error_any[ERROR_PARITY]) begin
      error_number = 2'(ERROR_PARITY);
      error_bank = parity_bank;
      error_port = '0;
    end else if (error_any[ERROR_CREDIT_OVERFLOW]) begin
      error_number = 2'(ERROR_CREDIT_OVERFLOW);
      error_port = overflow_port;
    end else if (error_any[ERROR_BAD_COMPLETION]) begin
      error_number = 2'(ERROR_BAD_COMPLETION);
      error_bank = bad_tag[ENTRY_BITS +: BANK_BITS];
      error_port = bad_port;
      error_tag = bad_tag;
    end
  end

  // error log
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= '0;
    end else if (write_status) begin
      status <= (status & ~data[3:0]) | error_any;
    end else begin
      status <= status | error_any;
    end
  end

  // a write clears the first error, and an error in the same cycle is taken as the new first
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else if (write_first || !first_valid) begin
      first_valid <= |error_any;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_error <= '0;
      first_bank <= '0;
      first_port <= '0;
      first_tag <= '0;
    end else if (write_first || !first_valid) begin
      first_error <= error_number & {2{|error_any}};
      first_bank <= error_bank & {BANK_BITS{|error_any}};
      first_port <= error_port & {PORT_BITS{|error_any}};
      first_tag <= error_tag & {CMP_TAG_WIDTH{|error_any}};
    end
  end

  // parity injection, armed from the write until the bank reports the entry written
  assign inject_kept = inject_armed & ~injected;
  assign inject_new = data & ~inject_kept & {BANKS{write_inject}};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      inject_armed <= '0;
      inject <= '0;
    end else begin
      inject_armed <= inject_kept | inject_new;
      inject <= inject_new;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    read_value = read_value | (ID_VALUE & {32{select_id}});
    read_value = read_value | (32'(status) & {32{select_status}});
    read_value = read_value | ({first_valid, 15'b0, first_tag, first_port, first_bank, first_error} & {32{select_first}});
    read_value = read_value | (32'(inject_armed) & {32{select_inject}});
    for (int i = 0; i < BANKS * COUNTERS; i++) begin
      read_value = read_value | counter_read[i];
    end
  end

  sf_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    access_read_data <= read_value;
  end

endmodule
