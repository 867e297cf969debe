// Summary SRAM arbiter
module l2re_part_sram_arbiter
  import l2re_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_valid,
  input  logic [SET_W-1:0]  write_set,
  input  logic [63:0]       write_tag_row,
  input  logic [127:0]      write_bitmap_row,
  input  logic              update_request,
  input  logic [PAGE_W-1:0] update_page,
  input  logic [MAP_W-1:0]  update_map,
  input  logic              epoch,
  input  logic              walker_request,
  input  logic [SET_W-1:0]  walker_set,
  input  logic [3:0]        slots_free,
  input  logic [SETS-1:0]   marked,
  output logic              update_grant,
  output logic              walker_grant,
  output logic              sram_ce,
  output logic              sram_we,
  output logic [SET_W-1:0]  sram_addr,
  output logic [63:0]       tag_wdata,
  output logic [127:0]      bitmap_wdata,
  output logic              issue_valid,
  output logic              issue_walker,
  output logic [SET_W-1:0]  issue_set,
  output logic [TAG_W-1:0]  issue_tag,
  output logic [MAP_W-1:0]  issue_map,
  output logic              issue_stamp,
  output logic              issue_marked,
  output logic              mark_valid,
  output logic [SET_W-1:0]  mark_set,
  output logic [1:0]        reserve
);

  logic             prefer_walker_q;
  logic             update_issued_q;
  logic             update_ready;
  logic             walker_ready;
  logic [SET_W-1:0] update_set;

  assign update_set = update_page[SET_W-1:0];

  // Give the port to a due write first, then alternate reads
  // A walker read holds two record slots and an update one, for the records that its merge can make.
  // Updates never issue in consecutive cycles. Back-to-back updates write in back-to-back cycles three
  // later and block the next two reads, which loses port cycles to a stream of new pages.
  assign update_ready = update_request & ~update_issued_q & ~write_valid & (slots_free >= 4'd1);
  assign walker_ready = walker_request & ~write_valid & (slots_free >= 4'd2);
  assign walker_grant = walker_ready & (~update_ready | prefer_walker_q);
  assign update_grant = update_ready & ~walker_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_walker_q <= 1'b0;
      update_issued_q <= 1'b0;
    end else begin
      if (update_ready && walker_ready) begin
        prefer_walker_q <= ~walker_grant;
      end
      update_issued_q <= update_grant;
    end
  end

  // Drive both SRAMs with one address
  assign sram_ce = write_valid | update_grant | walker_grant;
  assign sram_we = write_valid;
  assign sram_addr = write_valid ? write_set : (walker_grant ? walker_set : update_set);
  assign tag_wdata = write_tag_row;
  assign bitmap_wdata = write_bitmap_row;

  // Issue the read into the summary pipeline
  assign issue_valid = update_grant | walker_grant;
  assign issue_walker = walker_grant;
  assign issue_set = walker_grant ? walker_set : update_set;
  assign issue_tag = update_page[PAGE_W-1:SET_W];
  assign issue_map = update_map;
  assign issue_stamp = epoch;
  assign issue_marked = walker_grant | marked[update_set];

  // Mark the set of an update when it issues
  assign mark_valid = update_grant;
  assign mark_set = update_set;

  assign reserve = walker_grant ? 2'd2 : (update_grant ? 2'd1 : 2'd0);

endmodule
