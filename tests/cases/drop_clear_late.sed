# file: rtl/packet_decoder.sv
# runs: commands
/^  logic        drop_clear;$/a\
  logic        drop_clear_late;
/assign drop_clear =/a\
  always_ff @(posedge clk) drop_clear_late <= drop_clear;
s/if (rst | drop_clear) begin/if (rst | drop_clear_late) begin/
