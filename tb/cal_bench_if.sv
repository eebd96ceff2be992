`timescale 1ns/1ps

interface cal_bench_if (
  input logic clk_smp,
  input logic clk_fab
);
  import cal_reference_pkg::*;

  // PINS
  // The reset levels are copies of the pins that the top module drives.
  logic rst_smp_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [95:0] tap_data = '0;
  logic tap_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;

  // RESET PULSE REQUEST
  // The test arms a pulse here and the top module drives it: which = 0 the
  // clk_smp pin, 1 the clk_fab pin, 2 both with the clk_fab pin lagging by
  // the stagger. The pulse starts the delay after the clk_fab edge that
  // takes command number accept_target, or after the edge that sees the
  // request when accept_target is negative.
  bit pulse_armed = 1'b0;
  int pulse_which = 0;
  longint pulse_length_ps = 16000;
  longint pulse_stagger_ps = 0;
  longint pulse_delay_ps = 0;
  int pulse_accept_target = -1;
  int pulses_done = 0;

  // CAPTURE REQUEST
  // The test arms a capture here and the top module drives the test pins:
  // domain 0 takes the clk_smp controller's edges, 1 the clk_fab one's.
  // The checker counts the outbound register loads while test_mode is high.
  bit capture_armed = 1'b0;
  int capture_domain = 0;
  int captures_done = 0;
  logic test_mode = 1'b0;
  bit capture_window = 1'b0;
  logic [95:0] capture_codes = '0;
  int capture_loads = 0;

  // CLOCK RECORD
  // While record_edges is set, the top module enters the time of each rising
  // edge, in whole ps, before it drives the edge, so checks can count edges
  // of one clock after an edge of the other.
  longint smp_cycle = 0;
  longint fab_cycle = 0;
  bit record_edges = 1'b0;
  longint smp_rises_ps[$];
  longint fab_rises_ps[$];
  longint fab_rise_ps = 0;

  // TAP DRIVER
  // A beat is {last counted sample, valid, codes}. It is driven after one
  // clk_smp edge and captured by the block at the next.
  logic [97:0] tap_beats[$];
  bit last_sample_driven = 1'b0;
  longint last_sample_cycle = 0;
  int last_sample_events = 0;

  always @(posedge clk_smp) begin
    logic [97:0] beat;
    smp_cycle++;
    if (last_sample_driven) begin
      last_sample_cycle = smp_cycle;
      last_sample_events++;
      last_sample_driven = 1'b0;
    end
    if (capture_window) begin
      tap_valid <= 1'b1;
      tap_data <= capture_codes;
    end else if (tap_beats.size() > 0) begin
      beat = tap_beats.pop_front();
      tap_valid <= beat[96];
      tap_data <= beat[95:0];
      last_sample_driven = beat[97];
    end else begin
      tap_valid <= 1'b0;
      tap_data <= {random32(), random32(), random32()};
    end
  end

  // INBOUND DRIVER
  logic [63:0] command_queue[$];
  int commands_accepted = 0;
  longint last_accept_cycle = 0;
  bit inbound_gaps = 1'b0;
  int inbound_spacing = 0;          // idle cycles after each accepted beat
  int spacing_left = 0;
  bit withdraw_offer = 1'b0;
  bit first_access_pending = 1'b0;
  string first_access_name;

  // The cycle count, acceptance and first-access checks share this block so
  // that each reads the handshake as it stood before the edge.
  // IN_READY RISES
  // A rise is dated by the edge that loaded in_ready, the one before the
  // first edge that sees it high.
  bit in_ready_was_high = 1'b0;
  int in_ready_rises = 0;
  longint in_ready_rise_ps = 0;
  longint previous_rise_ps = 0;

  always @(posedge clk_fab) begin
    bit accepted;
    fab_cycle++;
    if (in_ready === 1'b1 && !in_ready_was_high) begin
      in_ready_rises++;
      in_ready_rise_ps = previous_rise_ps;
    end
    in_ready_was_high = in_ready === 1'b1;
    previous_rise_ps = fab_rise_ps;
    accepted = in_valid && in_ready === 1'b1;
    if (first_access_pending && in_ready === 1'b1) begin
      first_access_pending = 1'b0;
      if (!accepted) begin
        fail($sformatf("%s: no command offered in the first cycle the inbound link opened", first_access_name));
      end
    end
    if (accepted) begin
      commands_accepted++;
      last_accept_cycle = fab_cycle;
      spacing_left = inbound_spacing;
    end
    if (withdraw_offer) begin
      withdraw_offer = 1'b0;
      in_valid <= 1'b0;
    end else if (!in_valid || accepted) begin
      if (spacing_left > 0) begin
        spacing_left--;
        in_valid <= 1'b0;
        in_data <= {random32(), random32()};
      end else if (command_queue.size() > 0 && !test_mode && !(inbound_gaps && random_below(4) == 0)) begin
        in_valid <= 1'b1;
        in_data <= command_queue.pop_front();
      end else begin
        in_valid <= 1'b0;
        in_data <= {random32(), random32()};
      end
    end
  end

  // OUT_READY DRIVER
  // A pulse request holds out_ready high for exactly one edge, then low.
  int ready_mode = READY_HIGH;
  bit ready_pulse = 1'b0;

  always @(posedge clk_fab) begin
    if (ready_pulse) begin
      ready_pulse = 1'b0;
      ready_mode = READY_LOW;
      out_ready <= 1'b1;
    end else case (capture_window ? READY_HIGH : ready_mode)
      READY_HIGH: out_ready <= 1'b1;
      READY_TOGGLE: out_ready <= ~out_ready;
      READY_RANDOM: out_ready <= random_below(8) < 5;
      default: out_ready <= 1'b0;
    endcase
  end

  // PARSED OUTBOUND STREAM
  // The outbound checker appends; the test reads and empties.
  logic [63:0] table_words[$];
  logic [63:0] status_words[$];
  logic [63:0] reply_words[$];
  int tables_complete = 0;
  int tables_cut = 0;
  int words_taken = 0;
  longint word_taken_ps = 0;
  int reset_closures = 0;
  longint table_end_cycle = 0;

endinterface
