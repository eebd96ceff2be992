# file: rtl/packet_decoder.sv
# runs: commands reset_smp reset_fab reset_sweep
s/^\( *assign drop_clear =\).*;$/\1 1'b0;/
