// Record output queue
module l2re_part_record_fifo
  import l2re_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        reserve,
  input  logic [1:0]        release_count,
  input  logic              direct_valid,
  input  logic              in0_valid,
  input  logic              in0_marker,
  input  logic [PAGE_W-1:0] in0_page,
  input  logic [MAP_W-1:0]  in0_map,
  input  logic              in1_valid,
  input  logic [PAGE_W-1:0] in1_page,
  input  logic [MAP_W-1:0]  in1_map,
  output logic [3:0]        slots_free,
  input  logic              rec_credit,
  output logic              rec_valid,
  output logic              rec_marker,
  output logic [PAGE_W-1:0] rec_page,
  output logic [MAP_W-1:0]  rec_map
);

  localparam int DEPTH = 8;
  localparam int ENTRY_W = 1 + PAGE_W + MAP_W;

  logic [ENTRY_W-1:0] entry_q [DEPTH];
  logic [2:0]         head_q;
  logic [2:0]         tail_q;
  logic [3:0]         count_q;
  logic [3:0]         reserved_q;
  logic [3:0]         slots_free_q;
  logic [3:0]         credit_q;
  logic               credit_in_q;
  logic               rec_valid_q;
  logic [ENTRY_W-1:0] rec_q;

  logic [ENTRY_W-1:0] in0_entry;
  logic [ENTRY_W-1:0] in1_entry;
  logic               send;
  logic               bypass;
  logic               pop;
  logic               first_valid;
  logic [ENTRY_W-1:0] first_entry;
  logic               second_valid;
  logic [3:0]         stored;
  logic [3:0]         count_next;
  logic [3:0]         reserved_next;
  logic [2:0]         tail_second;
  logic [3:0]         held_next;

  assign in0_entry = {in0_marker, in0_page, in0_map};
  assign in1_entry = {1'b0, in1_page, in1_map};

  // Send one record per cycle while a credit is held
  // With the queue empty the first new record goes straight to the output register.
  assign send = (credit_q != 4'd0) & ((count_q != 4'd0) | in0_valid);
  assign bypass = send & (count_q == 4'd0);
  assign pop = (credit_q != 4'd0) & (count_q != 4'd0);

  // Store what does not bypass
  assign first_valid = bypass ? in1_valid : in0_valid;
  assign first_entry = bypass ? in1_entry : in0_entry;
  assign second_valid = ~bypass & in1_valid;
  assign stored = 4'(first_valid) + 4'(second_valid);
  assign tail_second = tail_q + 3'd1;

  // Count stored records and slots held by reads in flight
  assign count_next = count_q - 4'(pop) + stored;
  assign reserved_next = reserved_q + 4'(reserve) - 4'(release_count);

  // Count the free slots for the next cycle as if the merge stage filled its whole reservation
  // The records of the merge stage are known late, so the slots that it leaves unused are freed a cycle later.
  assign held_next = count_q - 4'(pop) + reserved_q + 4'(reserve) + 4'(direct_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
      slots_free_q <= 4'(DEPTH);
      credit_q <= 4'(REC_CREDITS);
      credit_in_q <= 1'b0;
      rec_valid_q <= 1'b0;
      rec_q <= '0;
    end else begin
      credit_in_q <= rec_credit;
      credit_q <= credit_q - 4'(send) + 4'(credit_in_q);
      count_q <= count_next;
      reserved_q <= reserved_next;
      slots_free_q <= 4'(DEPTH) - held_next;
      tail_q <= tail_q + 3'(stored);
      if (pop) begin
        head_q <= head_q + 3'd1;
      end
      rec_valid_q <= send;
      if (send) begin
        rec_q <= bypass ? in0_entry : entry_q[head_q];
      end
    end
  end

  // Write the queue entries
  always_ff @(posedge clk) begin
    if (first_valid) begin
      entry_q[tail_q] <= first_entry;
    end
    if (second_valid) begin
      entry_q[tail_second] <= in1_entry;
    end
  end

  assign slots_free = slots_free_q;
  assign rec_valid = rec_valid_q;
  assign rec_marker = rec_q[ENTRY_W-1];
  assign rec_page = rec_q[MAP_W +: PAGE_W];
  assign rec_map = rec_q[MAP_W-1:0];

endmodule
