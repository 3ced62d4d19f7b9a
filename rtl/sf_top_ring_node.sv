module sf_top_ring_node
  import sf_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   ring_in_valid,
  input  logic [RING_WIDTH-1:0]  ring_in_data,
  input  logic [3:0]             node_id,
  output logic                   ring_out_valid,
  output logic [RING_WIDTH-1:0]  ring_out_data,
  output logic                   access_request,
  output logic [15:0]            access_address,
  output logic                   access_write,
  output logic [BANKS-1:0]       access_data,
  input  logic                   access_acknowledge,
  input  logic [31:0]            access_read_data,
  input  logic                   mesh_reset_n
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    DRAIN,
    RESPOND,
    SETTLE
  } state_t;

  state_t                  state;
  logic                    acknowledge_seen;
  logic                    mesh_running;
  logic                    mesh_reset_seen;
  logic [15:0]             address_in;
  logic                    own;
  logic                    mapped;
  logic                    idle;
  logic                    start;
  logic                    refuse;
  logic                    respond;
  logic                    response_error;
  logic [31:0]             response_data;
  logic [RING_WIDTH-1:0]   refused_flit;
  logic [RING_WIDTH-1:0]   response_flit;
  logic                    out_valid;
  logic [RING_WIDTH-1:0]   out_data;

  // crossing from the mesh side
  sf_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clock    (clock),
    .data_in  ({access_acknowledge, mesh_reset_n}),
    .data_out ({acknowledge_seen, mesh_running})
  );

  assign mesh_reset_seen = !mesh_running;

  // request for this node
  assign address_in = ring_in_data[RING_ADDRESS_LSB +: 16];
  assign own = ring_in_valid && !ring_in_data[RING_RESPONSE_BIT] && (ring_in_data[RING_NODE_LSB +: 4] == node_id);
  assign mapped = (address_in[1:0] == 2'b00)
    && ((address_in[15:4] == 12'h000) || ((address_in[15:8] == 8'h01) && (address_in[4:2] != 3'b111)));
  // after a ring reset the node waits for the acknowledge to fall, and is idle in the cycle that it is seen low
  assign idle = (state == IDLE) || ((state == SETTLE) && !acknowledge_seen);
  assign start = own && idle && mapped && !mesh_reset_seen;
  assign refuse = own && !start;
  assign respond = (state == RESPOND) && !ring_in_valid;

  // a refused request comes back as an error response in its own slot
  always_comb begin
    refused_flit = '0;
    refused_flit[RING_ADDRESS_LSB +: 16] = address_in;
    refused_flit[RING_NODE_LSB +: 4] = node_id;
    refused_flit[RING_WRITE_BIT] = ring_in_data[RING_WRITE_BIT];
    refused_flit[RING_RESPONSE_BIT] = 1'b1;
    refused_flit[RING_ERROR_BIT] = 1'b1;
  end

  always_comb begin
    response_flit = '0;
    response_flit[RING_DATA_LSB +: 32] = response_data;
    response_flit[RING_ADDRESS_LSB +: 16] = access_address;
    response_flit[RING_NODE_LSB +: 4] = node_id;
    response_flit[RING_WRITE_BIT] = access_write;
    response_flit[RING_RESPONSE_BIT] = 1'b1;
    response_flit[RING_ERROR_BIT] = response_error;
  end

  always_comb begin
    out_valid = ring_in_valid && !own;
    out_data = ring_in_data;
    if (refuse) begin
      out_valid = 1'b1;
      out_data = refused_flit;
    end else if (respond) begin
      out_valid = 1'b1;
      out_data = response_flit;
    end
  end

  // ring register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_valid;
      ring_out_data <= out_data & {RING_WIDTH{out_valid}};
    end
  end

  // the response waits for the acknowledge to fall, so the node is idle again when it is sent
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= SETTLE;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            access_request <= 1'b1;
          end
        end
        WAIT: begin
          if (mesh_reset_seen || acknowledge_seen) begin
            state <= DRAIN;
            access_request <= 1'b0;
          end
        end
        DRAIN: begin
          if (!acknowledge_seen) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (respond) begin
            state <= IDLE;
          end
        end
        default: begin
          if (start) begin
            state <= WAIT;
            access_request <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access fields stay unchanged through a ring reset, because the mesh side may still be reading them
  always_ff @(posedge clock) begin
    if (start) begin
      access_address <= address_in;
      access_write <= ring_in_data[RING_WRITE_BIT];
      access_data <= ring_in_data[RING_DATA_LSB +: BANKS];
    end
  end

  // a mesh reset seen while the node holds the access wins over its acknowledge
  always_ff @(posedge clock) begin
    if ((state == WAIT) && (mesh_reset_seen || acknowledge_seen)) begin
      response_error <= mesh_reset_seen;
      response_data <= (mesh_reset_seen || access_write) ? 32'b0 : access_read_data;
    end else if (((state == DRAIN) || (state == RESPOND)) && mesh_reset_seen) begin
      response_error <= 1'b1;
      response_data <= 32'b0;
    end
  end

endmodule
