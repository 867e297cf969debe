// Register ring node
module l2re_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [2:0]  node,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Frame fields
  localparam int WRITE_BIT = 47;
  localparam int NODE_HIGH = 46;
  localparam int NODE_LOW = 44;
  localparam int ADDRESS_HIGH = 43;
  localparam int ADDRESS_LOW = 36;
  localparam int DATA_HIGH = 35;
  localparam int DATA_LOW = 4;
  localparam int SERVED_BIT = 3;
  localparam int ERROR_BIT = 2;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_WAIT,
    NODE_FORWARD
  } node_state_t;

  node_state_t state;
  logic [47:0] frame;
  logic        addressed;
  logic        access_start;
  logic        access_idle;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        main_up;
  logic [1:0]  settle_count;
  logic        settled;

  assign addressed = (in_data[NODE_HIGH:NODE_LOW] == node) & !in_data[SERVED_BIT];
  assign access_start = (state == NODE_ACCESS) & main_up & access_idle;

  // Take one frame at a time, serve it if addressed, then pass it on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      frame <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (in_valid & settled) begin
            frame <= in_data;
            if (addressed) begin
              state <= NODE_ACCESS;
            end else begin
              state <= NODE_FORWARD;
            end
          end
        end
        NODE_ACCESS: begin
          if (!main_up) begin
            frame[SERVED_BIT] <= 1'b1;
            frame[ERROR_BIT] <= 1'b1;
            state <= NODE_FORWARD;
          end else if (access_idle) begin
            state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (access_done) begin
            frame[SERVED_BIT] <= 1'b1;
            frame[ERROR_BIT] <= access_error;
            if (!frame[WRITE_BIT] & !access_error) begin
              frame[DATA_HIGH:DATA_LOW] <= access_rdata;
            end
            state <= NODE_FORWARD;
          end
        end
        default: begin
          if (out_ready) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // Wait three ring cycles after a ring reset before taking a frame. The
  // bridge's synchronisers restart from 0 and would report the main domain
  // as down for two cycles although it runs.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd3);

  // Refuse frames while the ring domain is in reset or settling
  assign in_ready = ring_rst_n & settled & (state == NODE_IDLE);
  assign out_valid = (state == NODE_FORWARD);
  assign out_data = frame;

  l2re_ring_bridge u_bridge (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .access_start   (access_start),
    .access_write   (frame[WRITE_BIT]),
    .access_address (frame[ADDRESS_HIGH:ADDRESS_LOW]),
    .access_wdata   (frame[DATA_HIGH:DATA_LOW]),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .main_up        (main_up),
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

endmodule
