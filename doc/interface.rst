Interface of the interleave calibrator
======================================

The calibrator sits behind one converter of the acquisition chip. It sees a 96-bit sample tap from the converter, an inbound
message link from the chip fabric and an outbound link to the corrector. This note gives everything that can be seen at those
ports: signals, handshakes, packet and number formats, registers, and the outcome wherever two requests can meet on one
register or resource. The bench is written from it.

Ports
-----

All data ports are on the south edge, west to east in the order of the table. Clock, reset and test ports are on the west edge.

============== ===== ====== ========== ====================================================
Port           Dir   Width  Clock      Use
============== ===== ====== ========== ====================================================
tap_data       in    96     clk_smp    slice s code on bits [8s+7:8s], s = 0..11
tap_valid      in    1      clk_smp    the 12 codes of this cycle are samples
in_data        in    64     clk_fab    inbound packet word
in_valid       in    1      clk_fab    inbound word offered
in_ready       out   1      clk_fab    inbound word accepted when high with in_valid
out_data       out   64     clk_fab    outbound word
out_valid      out   1      clk_fab    outbound word offered
out_ready      in    1      clk_fab    outbound word taken when high with out_valid
clk_smp        in    1                 sample clock, 1.125 GHz, a twelfth of the sample rate
clk_fab        in    1                 fabric clock, 1.0 GHz, asynchronous to clk_smp
scan_clk       in    1                 tester clock, 100 MHz, shift only
rst_smp_n      in    1      async      reset of the sample domain, active low
rst_fab_n      in    1      async      reset of the fabric domain, active low
test_mode      in    1      static     1 in every test mode
scan_en        in    1      scan_clk   1 in shift
test_domain    in    1      static     capture domain: 0 clk_smp, 1 clk_fab
scan_in        in    16     scan_clk   chain inputs, 14 in clk_smp and 2 in clk_fab
scan_out       out   16     scan_clk   chain outputs
============== ===== ====== ========== ====================================================

A link beat transfers at a rising edge of clk_fab where valid and ready are both high. ``out_valid`` and ``out_data`` hold
until the word is taken, and ``in_valid`` may fall without a transfer. ``in_ready``, ``out_valid`` and ``out_data`` come
straight from flops. ``out_ready`` is not registered: it loads the output register in the same cycle, so the
outbound link can take one word every clk_fab cycle. The input delays are 355 ps for the tap and 450 ps for the links, and the
output delay of the links is 450 ps, all from the clock at the block's registers.

Sample tap
----------

Every cycle with ``tap_valid`` high carries one 8-bit code for each of the 12 slices. The block counts samples only while a run
is in its accumulate phase, and then counts the first ``SAMPLE_COUNT`` cycles with ``tap_valid`` high that it captures in that
phase. Cycles with ``tap_valid`` low, and cycles outside the accumulate phase, are ignored. A captured code reaches its
histogram memory at the sixth clk_smp edge after capture or earlier, counting the capture edge as the first.

Inbound packets
---------------

Each inbound word is one command.

========= ===============================
Bits      Field
========= ===============================
[63:60]   opcode
[59:52]   register address
[51:32]   ignored
[31:0]    data
========= ===============================

Commands are executed in the order they arrive. A command with none waiting ahead of it is executed at the fourth clk_smp
edge after the clk_fab edge that writes it into the inbound FIFO, or the fifth when a synchronizer stage samples the pointer
as it changes.

====== ======== ==============================================================================================
Opcode Command  Outcome
====== ======== ==============================================================================================
0x1    write    In the idle state, to address 0x00 to 0x02: the register is written. Otherwise dropped.
0x2    read     Always served: a reply word with the register's value when the read is executed, which for a
                read that waits is when the reply slot frees. An unmapped address replies with data 0.
0x3    run      In the idle state: a run starts. Otherwise dropped.
0x4    abort    Outside the idle state: the run ends at once and an ABORTED status word is sent. In idle: dropped.
0x5    status   Always served: a status word with cause REQUESTED.
other           Dropped.
====== ======== ==============================================================================================

Every dropped command adds one to the drop count, which saturates at 255 and is cleared only by reset. Only one reply or
requested status can wait for the outbound link at a time, so a read or status command that finds one waiting holds up the
commands behind it, and the inbound link then stops through ``in_ready``. An abort that is queued behind such a command waits
with it.

Flow control
~~~~~~~~~~~~

Behind its pin registers the inbound link has a FIFO of eight words, and the decoder holds one more command while it waits to
execute it. ``in_ready`` is high while the FIFO has more than two free words as the clk_fab side sees them, which leaves room
for the beats already on their way when it falls. The clk_fab side sees a read of the FIFO through its Gray-coded read
pointer, a two-stage synchronizer and the ``in_ready`` register. When a read leaves three words free, ``in_ready`` therefore
rises at the third clk_fab edge after the clk_smp edge of that read, or at the fourth when the first synchronizer stage
samples the pointer as it changes.

The outbound side holds 17 words, 16 in its FIFO and one in the output register. With ``out_ready`` low, read commands back
up in this order: 17 replies fill the outbound side, one more waits in the reply slot, one read is decoded and waits for the
slot, and the inbound FIFO fills until ``in_ready`` falls. When beats are offered at most one every third clk_fab cycle,
``in_ready`` has seen every earlier beat before the next one is offered, the FIFO stops at six words, and the block takes
exactly 25 read commands. Back-to-back beats can fill all eight words.

From that state every word that the corrector takes lets exactly one command through. The outbound FIFO's read pointer
reaches the clk_smp side through its own two-stage synchronizer, and at the next clk_smp edge the waiting reply is issued and
the decoder reads the next command from the inbound FIFO. That read is the third clk_smp edge after the clk_fab edge that took
the word, or the fourth when a synchronizer stage is late, and it leaves three words free. Counted from the clk_fab edge that
took the word, ``in_ready`` rises:

- no earlier than the third clk_fab edge after the third clk_smp edge, and
- no later than the fourth clk_fab edge after the fourth clk_smp edge.

In a zero-delay simulation each synchronizer stage takes the new value at the first edge after it changes, so ``in_ready``
rises at the earlier bound unless two of the edges concerned coincide.

A read or status command taken at the clk_fab edge before an abort meets the abort's ABORTED word at the outbound FIFO.
Their order depends on the words waiting for the corrector. We give it for the accumulate phase with ``out_ready`` held low,
no status word owed and no other command taken in the ten clk_fab cycles before the read:

- With 15 words or fewer waiting, the reply goes first.
- With 17 waiting, the outbound side is full and the ABORTED word goes first.
- With exactly 16 waiting, the reply is issued one clk_smp cycle later, because the formatter's clock has been stopped
  since its last write and its first cycle back only retires that write's credit. Each command is written into the
  inbound FIFO at the clk_fab edge after the one that took it. When one clk_smp edge falls between the two writes, the
  abort acts first and the ABORTED word leaves ahead of the reply. When two fall between them, the reply goes first.

With 16 waiting either order can occur where a synchronizer stage samples a pointer as it changes.

Registers
---------

======= ============= ====== ============ ============================================================
Address Name          Access Reset        Fields
======= ============= ====== ============ ============================================================
0x00    SLICE_MASK    RW     0x00000000   [11:0] a 1 masks slice s
0x01    SAMPLE_COUNT  RW     0x00001000   [31:0] tap cycles with tap_valid to accumulate
0x02    FIT_WINDOW    RW     0x0000FE00   [7:0] lowest code, [15:8] highest code of the fit
0x03    STATUS        RO     0x00000000   [1:0] state, [15:4] saturation flags of slices 0..11,
                                          [23:16] drop count
0x04    RUN_COUNT     RO     0x00000000   [15:0] runs completed with DONE, wrapping
======= ============= ====== ============ ============================================================

Unused bits read as 0 and writes to them are ignored. A write to a read-only or unmapped address is dropped. The states are
0 idle, 1 clear, 2 accumulate and 3 calibrate. Register writes are accepted only in idle, so a run always uses the values that
stood when it started.

The reset value of ``FIT_WINDOW`` (codes 0 to 254) is that of release 1.1. Release 1.0 reset it to 0x0000FF00, codes 0 to
255. Every unmasked slice counts exactly ``SAMPLE_COUNT`` samples, so e_s[255] is 0 whenever code 255 holds samples and no
bin has saturated, and any input that over-ranges puts samples there. Code 255 has no upper transition, so that point
carries no information and only pulled each slice's line toward zero at x = 127. A written window is used as before.

A masked slice does not count samples, adds nothing to the ensemble and gets no table. With every slice masked the run still
passes through all phases and ends with its DONE status word.

Outbound words
--------------

Every outbound word carries its type in bits [63:60], so the corrector can find packet boundaries after any cut.

==== ========= ====================================================================================================
Type Word      Fields
==== ========= ====================================================================================================
0x1  header    [59:56] slice, [55:48] flags, [47:24] gain, [23:8] offset, [7:0] zero
0x2  residuals word k of a table (k = 0..63): the residual of code 4k+j in [15j+14:15j], j = 0..3
0x3  status    [59:56] cause, [55:52] state, [51:40] saturation flags, [39:32] drop count, [31:16] run count,
               [15:0] zero
0x4  reply     [59:52] register address, [51:32] zero, [31:0] data
==== ========= ====================================================================================================

Header flags: bit 0 SATURATED (a bin of this slice reached 65535), bit 1 DEGENERATE (the window holds fewer than two
codes with samples, so offset and gain are 0), bit 2 GAIN_CLAMP, bit 3 OFFSET_CLAMP. Flag bits 4 to 7 are 0. Status causes: 0 RESET, 1 DONE,
2 ABORTED, 3 REQUESTED.

A table packet is one header and 64 residual words, and nothing is sent inside it. Tables leave in pass order: with G = 12 /
``INTERP_LANES`` slices per interpolation lane, pass p of lane i calibrates slice i*G + p, and the tables go out for p = 0,
then 1, and so on, lanes in order within a pass. The block has three lanes, so the order is slices 0, 4, 8, 1, 5, 9, 2, 6, 10, 3, 7, 11. Masked
slices are left out.

Where words meet at a packet boundary they go in this order:

#. a status word of the sequencer (RESET, DONE or ABORTED),
#. the waiting reply or REQUESTED status,
#. the next table.

An abort cuts the table being sent. The words queued when the abort is executed still leave, and the ABORTED status word
follows them. The first
word after either reset is a RESET status word. The DONE status word follows the last table of a run.

Number formats
--------------

Codes are b = 0..255 and x = b - 128. Word w of a histogram memory holds bins 4w to 4w+3, bin j in bits [16j+15:16j].

Histogram
    H_s[b] counts the samples of code b in slice s and saturates at 65535.

Ensemble
    E[b] is the sum of H_s[b] over the unmasked slices (20 bits). C[b] is the sum of E[k] for k = 0..b (28 bits).
    M is the number of unmasked slices, 12 when none is masked.

Slice cumulative
    Cs[b] is the sum of H_s[k] for k = 0..b (24 bits).

Error
    e_s[b] is -32768 where E[b] = 0 (an empty code). Otherwise e_s[b] = (M * Cs[b] - C[b]) * 64 / E[b], divided with
    truncation toward zero and clamped to [-32767, 32767]. The unit is 1/64 LSB.

Fit
    Over the codes of the window (lowest to highest code of ``FIT_WINDOW``) that are not empty, n is their count and
    Sx, Sxx, Se and Sxe are the sums of x, x*x, e and x*e. D = n * Sxx - Sx * Sx. Where D <= 0, gain and offset are 0 and
    DEGENERATE is set. Otherwise gain = (n * Sxe - Sx * Se) * 1024 / D and offset = (Sxx * Se - Sx * Sxe) / D, both
    truncated toward zero. Gain is clamped to [-8388607, 8388607] in units of 1/65536 LSB per code, with GAIN_CLAMP.
    Offset is clamped to [-32767, 32767] in 1/64 LSB, with OFFSET_CLAMP, and is the line's value at code 128. A window
    whose lowest code is above its highest holds no code.

Residual
    r_s[b] is 0 for an empty code. Otherwise L = offset * 1024 + gain * x and r_s[b] = e_s[b] - floor(L / 1024), clamped
    to [-16384, 16383], in 1/64 LSB.

An error is where the slice's transitions lie against the ensemble's, so a slice whose codes read high has its transitions
early and a negative error. The corrector therefore adds offset, gain and residual to the slice's codes.

All fields are two's complement.

Run
---

A run command starts a run, which passes through three phases:

#. Clear: all 12 histogram memories are written with zeros in 64 cycles, and the saturation flags are cleared. A read
   early in the clear phase can still show the previous run's saturation flags.
#. Accumulate: the block counts ``SAMPLE_COUNT`` valid tap cycles. With ``SAMPLE_COUNT`` at 0 it goes straight on.
   Counting starts with the tap cycle captured 67 clk_smp edges after the run command is executed, or up to 8 edges later
   when an abort came within 8 cycles before it.
#. Calibrate: the ensemble pass, then G interpolation passes, with the fits and tables overlapped. A pass may start only
   when the fit solver has taken every sum that the pass will overwrite, so a stalled outbound link slows the run and
   never corrupts it.

The run ends with the DONE status word, RUN_COUNT counts it, and the state returns to idle. The calibration time
``cal_cycles`` is the number of clk_smp cycles from the capture edge of the last accumulated sample to the clk_fab edge that
takes the last table word, with ``out_ready`` held high. Its limit is 1,700 cycles at four lanes and 3,300 at two, and the block, at three lanes, is held to 1,700.

Resets
------

Either reset pin resets the logic of both clock domains, because the link FIFOs and the run span both domains. The
histogram and ensemble memories keep their contents, which the next run clears. There is no asynchronous clear inside the
block: each domain synchronizes both pins and resets its registers synchronously, so the reset pins need running clocks.

What a reset does, from the falling pin:

#. Both links close: ``in_ready`` and ``out_valid`` are low from the fourth rising clk_fab edge after the pin falls (the
   third when the pin meets the synchronizer's setup time), and no beat transfers after that.
#. The clk_fab logic enters reset one edge after the links close. The clk_smp logic enters reset no earlier than 5.33 ns
   (six clk_smp periods) after the pin falls, after the links have closed.
#. A run in progress ends without a status word of its own, a table packet in flight is cut, and words still in the link
   FIFOs are lost. Registers return to their reset values and the drop count to 0.
#. When both pins are high again, each domain leaves reset on its own clock, and ``in_ready`` rises at the eleventh rising
   clk_fab edge after both pins are high, or the twelfth when the synchronizer samples a pin as it changes. The first
   outbound word is a RESET status word.

An access in the first cycle after the pin rises simply waits for ``in_ready``. The minimum reset pulse is 16 ns on either
pin. The doc "Specification of the interleave calibrator", section Resets, derives it.

In test mode both synchronizers are bypassed, so either pin resets both domains at once and the tester controls it.
