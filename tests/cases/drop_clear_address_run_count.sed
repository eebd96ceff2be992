# file: rtl/packet_decoder.sv
# runs: commands reset_smp reset_fab reset_sweep
/assign drop_clear =/s/(command_address == ADDR_STATUS)/(command_address == ADDR_RUN_COUNT)/
