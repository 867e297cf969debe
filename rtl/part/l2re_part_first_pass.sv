// Release first pass
module l2re_part_first_pass
  import l2re_pkg::*;
#(
  parameter int CB_DEPTH = 16
) (
  input  logic                            allow,
  input  logic                            head_pending,
  input  logic [PAGE_W-1:0]               head_page,
  input  logic [SEGMENT_W-1:0]            head_segment,
  input  logic                            skid_pending,
  input  logic [PAGE_W-1:0]               skid_page,
  input  logic [SEGMENT_W-1:0]            skid_segment,
  input  logic [CB_DEPTH-1:0]             buffer_pending,
  input  logic [CB_DEPTH-1:0][PAGE_W-1:0] buffer_page,
  input  logic [CB_DEPTH-1:0][MAP_W-1:0]  buffer_map,
  input  logic [1:0]                      victim_pending,
  input  logic [1:0][PAGE_W-1:0]          victim_page,
  input  logic [1:0][MAP_W-1:0]           victim_map,
  output logic                            busy,
  output logic                            emit_head,
  output logic                            emit_skid,
  output logic [CB_DEPTH-1:0]             emit_buffer,
  output logic [1:0]                      emit_victim,
  output logic                            record_valid,
  output logic [PAGE_W-1:0]               record_page,
  output logic [MAP_W-1:0]                record_map
);

  localparam int SOURCES = CB_DEPTH + 4;

  logic [SOURCES-1:0]             source_pending;
  logic [SOURCES-1:0]             source_select;
  logic [SOURCES-1:0][PAGE_W-1:0] source_page;
  logic [SOURCES-1:0][MAP_W-1:0]  source_map;
  logic                           found;

  // Order the sources: both input registers, the buffer, the victims
  assign source_pending = {victim_pending, buffer_pending, skid_pending, head_pending};

  always_comb begin
    source_page[0] = head_page;
    source_map[0] = MAP_W'(1) << head_segment;
    source_page[1] = skid_page;
    source_map[1] = MAP_W'(1) << skid_segment;
    for (int i = 0; i < CB_DEPTH; i++) begin
      source_page[i + 2] = buffer_page[i];
      source_map[i + 2] = buffer_map[i];
    end
    for (int k = 0; k < 2; k++) begin
      source_page[CB_DEPTH + 2 + k] = victim_page[k];
      source_map[CB_DEPTH + 2 + k] = victim_map[k];
    end
  end

  assign busy = |source_pending;

  // Select the first pending source
  always_comb begin
    source_select = '0;
    found = 1'b0;
    for (int j = 0; j < SOURCES; j++) begin
      if (source_pending[j] && !found) begin
        source_select[j] = allow;
        found = 1'b1;
      end
    end
  end

  assign emit_head = source_select[0];
  assign emit_skid = source_select[1];
  assign emit_buffer = source_select[CB_DEPTH+1:2];
  assign emit_victim = source_select[SOURCES-1:CB_DEPTH+2];

  // Form the record of the selected source
  always_comb begin
    record_page = '0;
    record_map = '0;
    for (int j = 0; j < SOURCES; j++) begin
      record_page = record_page | (source_page[j] & {PAGE_W{source_select[j]}});
      record_map = record_map | (source_map[j] & {MAP_W{source_select[j]}});
    end
  end

  assign record_valid = allow & busy;

endmodule
