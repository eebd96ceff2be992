# file: rtl/packet_decoder.sv
# runs: commands
/assign drop_clear =/s/ & is_idle//
