# file: rtl/sequencer.sv
# runs: done_masked
s/(state == STATE_CALIBRATE) & (unmasked_count != 4'd0)/(state == STATE_CALIBRATE) \& (phase == PHASE_TABLES)/
