// Partition record input
module l2re_record_input
  import l2re_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rec_valid,
  input  logic              rec_marker,
  input  logic [PAGE_W-1:0] rec_page,
  input  logic [MAP_W-1:0]  rec_map,
  output logic              rec_credit,
  input  logic              take,
  output logic              head_valid,
  output logic              head_marker,
  output logic [PAGE_W-1:0] head_page,
  output logic [MAP_W-1:0]  head_map,
  output logic [PAGE_W-1:0] next_page
);

  localparam int RECORD_W = 1 + PAGE_W + MAP_W;
  localparam int QUEUE_DEPTH = REC_CREDITS - 3;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(QUEUE_DEPTH);

  logic                arrival_valid;
  logic [RECORD_W-1:0] arrival;
  logic [RECORD_W-1:0] queue [QUEUE_DEPTH];
  logic [POINTER_W-1:0] queue_read;
  logic [POINTER_W-1:0] queue_write;
  logic [COUNT_W-1:0]   queue_count;
  logic                next_valid;
  logic [RECORD_W-1:0] next;
  logic [RECORD_W-1:0] head;
  logic                candidate_valid;
  logic [RECORD_W-1:0] candidate;
  logic                advance;
  logic                head_from_arrival;
  logic                next_pop;
  logic                next_from_queue;
  logic                next_from_arrival;
  logic                queue_push;
  logic                arrival_moves;

  // Capture the partition's record registers
  // An arrival waits here only while the head, the next record and the queue
  // are full. The partition then holds no credit, so nothing overwrites it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival <= '0;
    end else if (rec_valid) begin
      arrival_valid <= 1'b1;
      arrival <= {rec_marker, rec_page, rec_map};
    end else if (arrival_moves) begin
      arrival_valid <= 1'b0;
    end
  end

  // Offer the record that follows the head
  // With nothing queued the arrival itself follows the head, which keeps the
  // credit loop short enough for one partition to send a record every cycle.
  assign candidate_valid = next_valid | arrival_valid;
  assign candidate = next_valid ? next : arrival;

  // Move the head, refill the next record from the queue or the arrival
  assign advance = take | !head_valid;
  assign head_from_arrival = advance & !next_valid & arrival_valid;
  assign next_pop = advance & next_valid;
  assign next_from_queue = next_pop & (queue_count != '0);
  assign next_from_arrival = arrival_valid & !head_from_arrival & (!next_valid | (next_pop & (queue_count == '0)));
  assign queue_push = arrival_valid & !head_from_arrival & !next_from_arrival & ((queue_count != FULL_COUNT) | next_from_queue);
  assign arrival_moves = head_from_arrival | next_from_arrival | queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      next_valid <= 1'b0;
      next <= '0;
    end else begin
      if (advance) begin
        head_valid <= candidate_valid;
        head <= candidate;
      end
      if (next_from_queue) begin
        next_valid <= 1'b1;
        next <= queue[queue_read];
      end else if (next_from_arrival) begin
        next_valid <= 1'b1;
        next <= arrival;
      end else if (next_pop) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Hold the rest in a small queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue[queue_write] <= arrival;
        if (queue_write == LAST_SLOT) begin
          queue_write <= '0;
        end else begin
          queue_write <= queue_write + 1'b1;
        end
      end
      if (next_from_queue) begin
        if (queue_read == LAST_SLOT) begin
          queue_read <= '0;
        end else begin
          queue_read <= queue_read + 1'b1;
        end
      end
      if (queue_push & !next_from_queue) begin
        queue_count <= queue_count + 1'b1;
      end else if (!queue_push & next_from_queue) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // Return one credit for each record taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= take;
    end
  end

  assign head_marker = head[RECORD_W-1];
  assign head_page = head[MAP_W +: PAGE_W];
  assign head_map = head[MAP_W-1:0];
  assign next_page = candidate[MAP_W +: PAGE_W];

endmodule
