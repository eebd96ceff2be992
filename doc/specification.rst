Specification of the interleave calibrator
==========================================

The interleave calibrator measures how the 12 slices of one time-interleaved converter differ from each other and sends the
corrector an offset, a gain and a 256-entry residual table for each slice. It collects a code histogram per slice, sums the
slices into an ensemble histogram, and takes each slice's error at every code from the difference between its cumulative
histogram and the ensemble's. A least-squares line over a programmed window gives offset and gain, and what the line leaves is
the residual INL.

The block is ``interleave_cal``, flat, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). It holds about 50,000 cells and 13 SRAM
macros. Release 1.2 is the same design at 1.2 GHz, as described under `Speed grades`_. The ports, packets, registers and
number formats are in "Interface of the interleave calibrator", which is the reference for verification. This note covers
how the block is built.

Data flow
---------

#. The tap registers capture 12 codes per clk_smp cycle next to their pins.
#. Each histogram lane counts its slice's code in a 64x64 two-port macro, four 16-bit bins a word.
#. At the end of accumulation the ensemble builder reads word w of all 12 macros together, adds the unmasked slices bin by
   bin, keeps a running cumulative count, and writes both into the 64x256 ensemble macro.
#. The interpolation lanes then compute each code's error for one slice per pass and write the errors back over that
   slice's histogram, four to a word. They also sum the error and code times error over the fit window.
#. The fit solver turns each slice's sums into offset and gain. The formatter reads the slice's errors back, subtracts the
   line, and sends the header and 64 residual words to the outbound link.
#. Commands arrive on the inbound link, and the sequencer steps each run through clear, accumulate and calibrate.

Clocks and modes
----------------

=========== ================== ========= =================== ====================================================
Clock       Source             Period    Setup uncertainty   Drives
=========== ================== ========= =================== ====================================================
clk_smp     converter          888.889   26.667 ps           tap, lanes, ensemble, interpolation, fit, formatter,
                                                             decoder, sequencer, FIFO sides
clk_fab     chip PLL           1000 ps   30 ps               both links and their FIFO sides
scan_clk    tester             10 ns     300 ps              every scan register in shift
=========== ================== ========= =================== ====================================================

The clk_smp row gives the 1.125 GHz grade of releases 1.0 and 1.1. Hold uncertainty is 8 ps for every clock. clk_smp and
clk_fab are asynchronous to each other and meet only in the two link FIFOs and the reset synchronizers. The constraints
define exactly these three clocks. clk_smp and clk_fab are defined in every mode, because the clock controllers count
functional cycles in shift too.

=========== ========= ======== ==================================== ======================================================
Mode        test_mode scan_en  Timed clocks                         Paths between clk_smp and clk_fab
=========== ========= ======== ==================================== ======================================================
func        0         0        clk_smp, clk_fab                     FIFO and synchronizer paths with a bounded max delay
shift       1         1        scan_clk on both trees, and the      none (functional data paths are off)
                               fast clocks on the controllers
capture     1         0        clk_smp, clk_fab at full rate        not exercised, since one domain pulses per trigger;
                                                                    they keep the functional bounds
=========== ========= ======== ==================================== ======================================================

In shift and capture the tester holds both reset pins high, and the constraints of those modes say so by case analysis.
Paths between the domains in capture are never launched and captured by one pattern, so they could be false in that mode
alone. Sign-off wants a bound on every path between clocks, so they keep the functional FIFO and synchronizer bounds with
no hold check, which is the stricter form.

Clock controller
~~~~~~~~~~~~~~~~

Each fast domain has its own controller, whose output is the root of that domain's tree. It holds an integrated clock gate
on the functional clock and a 2:1 clock mux against scan_clk.

- Functional mode: the gate is open and the mux passes the functional clock.
- Shift: the mux passes scan_clk.
- Capture: when scan_en falls in test mode, the controller synchronizes the falling edge into its own domain (two flops) and
  opens its gate for exactly two functional cycles, launch and capture, but only when ``test_domain`` selects it. The other
  domain's gate stays closed.

The tester holds scan_clk low when it drops scan_en, and the gate is closed at that moment, so the mux switches between two
low inputs and makes no short pulse. The controller's counter and synchronizer flops are not on a scan chain, because they
must keep counting through shift.

The gate stays at the root. An earlier plan moved the capture window into the unit gates when the insertion budget was
missed, but the tap registers, the decoder, the sequencer, the FIFOs and all of clk_fab have no unit gate, so they would see
a free-running clock in capture. That fallback is removed, and any insertion missed is recovered in the trunk and leaves.

Unit clock gates
~~~~~~~~~~~~~~~~

There is one gate per histogram lane, one per interpolation lane, one for the ensemble builder and one for the fit solver and
formatter, each with its test enable on scan_en. A histogram lane's gate is open in clear, and in the other phases of a run when
its slice is unmasked. The fit solver and formatter's gate is open in calibrate and in the cycle that an abort ends a run. It
is also open from a reset, the end of a run or an abort until the RESET, DONE or ABORTED status word that this event owes
has been written to the outbound FIFO, while a decoded read or status command waits for its reply, and in every cycle in
which the formatter writes the outbound FIFO. It is closed at all other times. Every unit gate is forced open while its
domain is in reset, so that registers behind a closed gate still see the reset edges.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every path between clk_smp and clk_fab, and from each reset pin into the first synchronizer stages, has a maximum delay of
B with no hold check. B is half the clk_smp period, rounded down to whole ps. It counts from the launching register's clock
pin, without clock latency, and includes the setup of the capturing register. The launch and capture registers of each side
are within the 80 ps skew limit of their domain. B serves three conditions, each of which must hold with margin:

- Gray pointers. A pointer changes at most once per cycle of the clock that launches it, and its bits reach the first
  synchronizer stage within B plus 80 ps of skew of each other. While that spread is below the launching period, a sample
  sees at most one bit change and reads either the old or the new pointer. The margin is the launching period less B less
  80 ps, and the pointers launched on clk_smp (inbound read pointer, outbound write pointer) have the least.
- FIFO words. A word and the write pointer that announces it are loaded at the same write edge. The reading side can take
  the word only at the second read edge after the pointer enters the first stage, because the empty flag comes from the
  second stage. We hold the word to the stronger condition that it settles before the pointer leaves the second stage, one
  read period after it enters the first. With the skew of both domains counted, the margin is the read period less B less
  160 ps. The inbound FIFO, read on clk_smp, has the least.
- Reset pins. A pin reaches the first stage of each domain within B, which is less than either period, so a falling pin
  misses at most one edge, the same edge that a metastable sample costs. That keeps the edge counts of `Minimum reset
  length`_. The margin is the sampling period less B.

The terms that follow the clk_smp period are B itself and the clk_smp periods in these margins. The skew limit and the
clk_fab period do not change. `Speed grades`_ gives B and the margins at each grade.

Resets
------

There are two reset pins, ``rst_smp_n`` and ``rst_fab_n``. Either one resets the whole block, since the link FIFOs and the
run span both domains. No register has an asynchronous clear, because ASAP7's scan flops have none. Each domain instead
passes both pins through its own two-flop synchronizers and resets its registers synchronously.

- clk_fab: the synchronized "both pins high" signal (s2) feeds a chain of eight flops (s3 to s10). The links are open only
  while s2 to s10 are all high, and ``in_ready`` and ``out_valid`` are flops that load 0 when the links are closed. The
  clk_fab logic resets from s3, one edge after the links close, and leaves reset before they reopen.
- clk_smp: the synchronized signal feeds a chain of five flops, and the last one resets the clk_smp logic. That is at least
  six clk_smp periods after the pin falls (5.33 ns at 1.125 GHz, 5.0 ns at 1.2 GHz).

The links therefore close on a clk_fab edge, which the neighbours' flops can sample cleanly, and before any logic behind
them enters reset. They close by the fourth clk_fab edge, at most 4 ns after the pin falls, which leaves 1.33 ns at 1.125
GHz and 1.0 ns at 1.2 GHz before the clk_smp logic enters reset. In test mode a mux bypasses the synchronizers, so the
tester drives reset directly.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum low pulse on either pin is 16 ns at both speed grades. We derive it from the worst case of each step:

============================================================ ======== ========== ==========
Step                                                         Edges    1.125 GHz  1.2 GHz
============================================================ ======== ========== ==========
clk_smp: synchronizer (2 edges, one more if metastable) and  8        7.11 ns    6.67 ns
five chain flops, until its core reset is asserted
Core reset seen by gated registers: gate opens on the next   2        1.78 ns    1.67 ns
edge, and the reset is sampled on the one after
FIFO pointers of both sides and their synchronizer copies    3        3.00 ns    3.00 ns
cleared while both domains are in reset (clk_fab)
Total before the pin may rise                                         11.89 ns   11.33 ns
============================================================ ======== ========== ==========

The clk_fab side is faster on assertion (five edges, 5 ns), so the clk_smp chain sets the figure at both grades. We round up
to 16 ns to leave at least a third in hand for clock edges that fall just after the pin. Every pipeline's valid bits are
cleared directly by the reset, so a deep pipeline, such as the 18-stage divider, sets no longer minimum.

Units
-----

==================== ======================= ======= =================================================================
Unit                 Module                  Count   Role
==================== ======================= ======= =================================================================
tap ingress          tap_ingress             1       pin registers for the 97 tap bits
histogram lane       hist_lane, hist_ram     12      256 saturating 16-bit bins in a fakeregfile_64x64
ensemble builder     ensemble_builder,       1       ensemble and cumulative counts into a fakeram7_64x256
                     ensemble_ram
interpolation lane   interp_lane             3       per-code error by division, error write-back, fit sums
fit solver           fit_solver              1       offset and gain per slice
formatter            table_formatter         1       table, status and reply words into the outbound FIFO
packet decoder       packet_decoder          1       commands and registers
sequencer            sequencer               1       clear, accumulate and calibrate
link FIFOs           async_fifo              2       inbound clk_fab to clk_smp, outbound clk_smp to clk_fab
link registers       link_inbound,           1 each  pin registers, in_ready, output register
                     link_outbound
wrappers             clock_gate, clock_mux,  many    every clock gate, clock mux and synchronizer
                     clock_controller,
                     synchronizer,
                     reset_sync
==================== ======================= ======= =================================================================

Histogram lane
~~~~~~~~~~~~~~

Word w = code[7:2] holds bins 4w to 4w+3. Counting the tap register's capture as edge 1:

============ =========================================================
Edge         Step
============ =========================================================
1            tap register captures the code
2            lane select register, which drives the read address
3            macro samples the read address
4            read data registered
5            updated word registered
6            macro writes the updated word
============ =========================================================

A new code is compared with the two entries ahead of it, in the select and read stages, as it enters the select register.
Those are the entries whose update is not yet registered. If either holds the same word, the code's hit is added to the
younger one's per-bin hit count and the code leaves a bubble, so an entry carries one to three hits per bin. The entry one
stage further on registers its update at that same edge and writes the macro at the edge where the new code's read would
sample it. That read is suppressed, because the macro does not define a read and a write of one word at one edge, and the read
data register takes the written word from a hold register instead. Every later write is seen by the read. The update is
therefore one 16-bit add with saturation at 65535 per bin, on registered operands, and there is no loop through the word
compare. A sticky flag per slice is set when a bin reaches 65535. RTL assertions check the latency of every counted code and
that no write goes unseen.

The lane's macro has other users in other phases: the clear (a zero word per cycle), the ensemble pass, the interpolation
pass of its slice (read, and error write-back) and the formatter's residual read. The top multiplexes their requests, which
are exclusive by construction, and an RTL assertion checks that. A read request reaches its data three cycles later through
an address register, the macro and a data register.

Ensemble builder
~~~~~~~~~~~~~~~~

In the ensemble pass all 12 lanes read word w together, one word per cycle. The registered read data (768 bits) enters an
adder tree that follows the floorplan: neighbouring slices are summed in pairs beside their macros, then quads, then the
three quads near the ensemble macro, with one register level per stage. A masked slice adds zero. Word totals are formed
first, so the running cumulative count needs one 28-bit add per cycle, and the prefix within a word comes a stage later.
Each word of the ensemble macro holds four bins, each as a 20-bit ensemble count and a 28-bit cumulative count. The pass takes
64 reads and about eight cycles of fill. During the interpolation passes the ensemble macro serves a broadcast read with the
same three-cycle latency as the lanes.

Interpolation lane
~~~~~~~~~~~~~~~~~~

With G = 12 / ``INTERP_LANES``, lane i serves slices iG to iG+G-1, one per pass, and sits above that group of macros. All
lanes run in lockstep over the 256 codes, reading one slice word and the broadcast ensemble word every four cycles. A lane
keeps the slice's running cumulative count and divides (M times that count, minus the ensemble's, times 64) by the ensemble
count. The divider first compares the dividend's magnitude with the divisor shifted by 15 to find the clamp, then runs one
restoring stage a quotient bit, one subtract per stage, for one quotient per cycle. Errors are written back over the slice's
own histogram, which is no longer needed. The lane also accumulates the slice's fit sums over the window, skipping empty
codes, into a double buffer, so the solver can read one slice's sums while the lane accumulates the next.

A pass may start only when the solver has taken every sum in the buffer that the pass will reuse. Without that rule a
corrector that holds ``out_ready`` low for a few hundred cycles would let the third pass overwrite sums that the solver has
not read yet, and two slices would get wrong tables without any error.

Fit solver and formatter
~~~~~~~~~~~~~~~~~~~~~~~~

Empty codes follow from the ensemble count, so they are the same for every slice. The count of valid codes in the window,
the sums of x and x squared and the denominator are therefore formed once per run, from the bins that the ensemble builder
writes. Per slice the solver forms four products and two divisions with a pipelined multiplier and a radix-4 divider, in at
most 64 cycles, so the four slices of a pass fit inside one 280-cycle pass. It holds one result for the formatter and takes
the next slice's sums only when that result has gone.

The window resets to codes 0 to 254 from release 1.1, where release 1.0 took codes 0 to 255. Code 255 has no upper
transition. Every unmasked slice counts the same number of samples, so its error is 0 whenever it holds samples, as it does
when the input over-ranges. At x = 127 that point has the most leverage on the gain, and in 1.0 it pulled each slice's line
toward zero at code 255.

The formatter reads one slice's errors from its macro at one word per cycle, in fit order, while the lanes run the next pass
on other macros. It forms four residuals a cycle as the line at x, x+1, x+2 and x+3, stepping the line by four gains a word,
so it needs adders only. An empty code's residual is sent as 0, which the corrector applies as no correction. Outbound
words are typed, packets are never interleaved, and an abort ends a table with an ABORTED status word.

Packets and sequencer
~~~~~~~~~~~~~~~~~~~~~

Each inbound word is one command (write, read, run, abort, status). A run clears the histograms in 64 cycles, accumulates
the programmed number of valid tap cycles, then calibrates. After the last read of an interpolation pass the sequencer waits
for the settle length of six cycles (``SETTLE_CYCLES``), and then until no lane is busy, before it commits the pass to the
fit solver. A lane is busy from the start of its pass until the sums of its last code are stored, 28 cycles after the last
read, so the lanes decide the commit and the settle length is a floor under it. Register writes and new runs are taken only
in idle. Commands that meet a busy sequencer, unknown opcodes and writes to read-only addresses are dropped and counted. The
outcome of every command in every state is in the interface note.

Link FIFOs
~~~~~~~~~~

Both FIFOs use Gray-coded pointers that cross through two-flop synchronizers. The inbound FIFO keeps two spare words for the
beats that are already in the pin registers when ``in_ready`` falls. On the outbound side ``out_ready`` loads the output
register and reads the FIFO directly, because a registered ready would either send each word twice or halve the link rate.
That path has about 520 ps after its 450 ps input delay.

Memories
--------

============= ================== ==================== ============ ===============================================
Instance      Macro              Size                 Ports        Used by
============= ================== ==================== ============ ===============================================
12 hist_ram   fakeregfile_64x64  64 x 64, 8.36 x 28.0 one read,    accumulate, clear, ensemble read, error
                                 um                   one write    write-back, residual read
1 ensemble    fakeram7_64x256    64 x 256, 33.25 x    one read or  ensemble write, broadcast read
_ram                             46.8 um              write
============= ================== ==================== ============ ===============================================

The platform has no usable simulation model for either macro, so the project has its own behind the wrappers, with the LEF's
pins. Both have only a typical Liberty view (218 ps clock to data), so every timing figure that rests on them is an estimate
and carries a 10% derate. Their pins all lie on one face on M4, so they are placed R0 or MY only.

Calibration time
----------------

``cal_cycles`` counts clk_smp cycles from the last accumulated sample to the acceptance of the last table word at
``out_ready`` held high. The ensemble pass takes about 72 cycles and each interpolation pass about 280 (256 divisions and
the divider's fill). Each fit takes up to 64 cycles, and each table 65 words at 1 GHz. The link time is fixed in ns, so it
counts 73 clk_smp cycles a table at 1.125 GHz and 78 at 1.2 GHz. The figures below are those of the 1.125 GHz grade.

- At four lanes the three passes end near 352, 632 and 912. Output starts when the first slice is fitted (about 416) and
  then runs without a gap, since each pass's four tables (292 cycles) keep pace with the next pass apart from a short wait
  that the buffer rule adds. The twelve tables end near 1,310, against the limit of 1,700.
- At three lanes, the setting we build, the four passes end near 352, 632, 912 and 1,192, each pass's three tables (219
  cycles) fit inside the next pass, and the last three tables end near 1,490. The exact budget below gives 1,481 or 1,482,
  against the bound of 1,700.
- At two lanes the six passes end near 1,752 and the last two tables near 1,960, against 3,300.

The reference model gives a schedule estimate for each lane count (1,308, 1,490 and 1,977). With the link time counted in
833.333 ps cycles, the same estimate gives 1,367, 1,505 and 1,987 at 1.2 GHz. At four lanes the output then no longer keeps
pace with the passes, because four tables take 312 cycles against a pass of 280. Every figure stays within its limit.

Cycle budget
~~~~~~~~~~~~

With every slice unmasked and ``out_ready`` held high, the clk_smp side of a run at three lanes is fixed to the cycle. We
count the capture edge of the last accumulated sample as edge 0. Each row gives the edge at which a register loads.

============================================================================ ======= =========
Step                                                                         Cycles  Edge
============================================================================ ======= =========
sequencer enters calibrate and loads the drain timer (8)                     1       1
drain expires, ensemble start                                                9       10
64 ensemble reads, 3 of read latency, 5 tree and prefix stages, done flag    73      83
first interpolation pass starts                                              2       85
each pass: last of 64 reads (one every four cycles)                          253
each pass: lanes idle after the divider, sums stored                         28
each pass: commit, since the settle length (6) has run out                   1
next pass starts on the cycle after the commit                               1
fourth pass committed (85 + 3 x 283 + 282)                                           1,216
fit of its first slice, header written into the outbound FIFO                39      1,255
first residual word of that table written                                    6       1,261
============================================================================ ======= =========

A pass therefore takes 283 cycles from one start to the next. The rest is link time. A word written into the empty outbound
FIFO is taken at the fourth clk_fab edge after its write (two synchronizer stages, the empty flag and the output register),
3 to 4 ns later. From the first residual word on, the link runs without a gap to the end of the three tables, since the
formatter writes faster than the link reads and the FIFO bridges the gaps between tables. The 193 words after it take
193 ns, so the last word is taken 196 to 197 ns after edge 1,261. That is 220 or 221 clk_smp edges at 1.125 GHz and 235 or
236 at 1.2 GHz. ``cal_cycles`` is therefore 1,481 or 1,482 at 1.125 GHz and 1,496 or 1,497 at 1.2 GHz, depending on the
phase of clk_fab. The bench checks that range exactly, from the clk_smp period that it is given. A synchronizer stage
that resolves late in silicon adds one clk_fab cycle.

Size
----

The plan's budget at four lanes was about 48,000 cells. The first synthesis of the whole RTL gave these counts:

======================== ============ ===============================================
``INTERP_LANES``         Cells        Registers
======================== ============ ===============================================
2                        43,294       10,173
3                        48,521       11,574
4                        52,968       12,978
======================== ============ ===============================================

Three lanes come nearest the planned 50,000 cells, so ``INTERP_LANES`` is 3. At four lanes the counts by unit were
13,386 for the tap and histogram lanes (planned 19,000), 6,390 for the ensemble builder (4,500), 19,085 for the
interpolation lanes (12,800), 7,229 for the fit solver and formatter (5,500), 1,102 for the decoder and sequencer (3,000),
5,391 for the FIFOs and link registers (2,600) and about 310 for the clocks and resets (400). The interpolation lane is
the largest unit, since its divider is 17 stages of 21-bit subtracts with their operands piped along.

Floorplan
---------

The data flow runs north from the tap and back south to the outbound link.

- The tap pins span about the west three quarters of the south edge, slice s centred over its lane. The inbound and
  outbound pins take the east quarter.
- A lane band along the south edge holds the tap registers beside the pins and each histogram lane above its slice.
- The 12 histogram macros stand in one row above the lane band in slice order. Even slices are MY and odd slices R0, so each
  pair faces a shared pin channel of about 8 um.
- The ensemble tree runs in a band above the macros, narrowing toward the ensemble macro.
- The three interpolation lanes sit above their groups of four slices, with the ensemble macro at the north edge centred over the tap
  region.
- The east column holds the link FIFOs and link registers at the south beside their pins, with the decoder and sequencer
  above them. The fit solver and formatter sit between the last interpolation lane and the outbound FIFO.
- The clock controllers and reset synchronizers sit just inside the west edge beside the clock pins.

The outline is a rectangle of 1.6:1 with the long side south, sized for 52% utilization at the start. It was derived
once from the synthesized netlist at the RTL freeze and is fixed since then, so the floorplan takes the die and core as
given and an RTL fix or a change of synthesis settings moves only the utilization. The derivation: at three lanes the
standard cells take 7,870.4 um2 once every flop is counted at its scan flop's size (838.9 um2 of that is the scan
growth), and the macros 4,365.1 um2. At 52% that needs a core of 23,530 um2, which at 1.6:1 and on the row and track
grid gives a core of 194.832 x 120.960 um and, with a 1.08 um margin, a die of 196.992 x 123.120 um (exactly 1.6:1). The
lane band below the macro row is sized from the area of the tap registers and histogram lanes (1,120.6 um2, 12.2 um
high). Signals route on M1 to M7. Data pins are on M5 and M7 on the south edge, and clock, reset and test pins on M4 and
M6 on the west edge.

Clock tree, power and scan
--------------------------

- Each domain has one tree from its controller. Skew is at most 80 ps per domain with the macros' clock pins counted, and
  insertion is at most 350 ps from the port, controller included. The macros hang on the register tree.
- With RVT clock cells the insertion at SS is over 400 ps across the 256 um reach, so every clock-tree cell is SLVT, and the
  trunks run on M6 and M7 with double spacing. ASAP7's width table on those layers has no double width (only 32 nm and
  160 nm), so the router keeps the spacing rule alone. The budget at SS with derate is 100 ps for the port buffer and controller,
  120 ps for the trunk, 35 ps for a unit gate and 70 ps for the leaves. The first tree build is checked against it.
- The power grid uses M1 and M2 rails, M5 straps every 5.4 um and M6 straps every 5.4 um, with wide M7, M8 and M9 straps
  above them (0.544 um every 10.8 um, 2.0 um every 6.0 um and 3.2 um every 10.8 um). Signals keep to M1 to M7, so the M7
  straps take 12% of that layer's tracks. A macro grid crosses each macro's M4 supply bars with M5 straps every 1.08 um.
  The block's supply pins are the M9 straps.
- Static drop is at most 3% per rail, taking 2.0 mW per fakeregfile_64x64 and 5.0 mW for the fakeram7_64x256 on top of
  their Liberty power, which is how sign-off counts them (8.1 mW per histogram macro in all). The chip grid feeds the M9
  straps from bumps 40 um apart for each rail, VDD and VSS alternating, with a row of bumps over the macro row. At 50 um
  the drop was 3.1 to 3.8%, so the bump pitch is part of the integration notes. Almost all the current (97 of 121 mW)
  is in the macro row.
- The clock trees are built from each controller with SLVT buffers. Each unit clock gate is moved to the middle of its
  registers before the tree is built, and each macro gets a leaf buffer of its own.
- There are 16 mux-D scan chains, 14 in clk_smp and 2 in clk_fab, each balanced within its domain, and none crosses domains.
  Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. The chains
  invert, since the scan flop has only QN.
- The non-scan flops are the clock controllers' counters and synchronizers, which must count through shift, and every
  synchronizer stage (reset chains and FIFO pointers), so that no chain passes through or ends on a synchronizer.

Timing plan
-----------

- Every wide transfer between regions (the ensemble broadcast, the lanes' read data to the formatter, the tree's gather) is
  registered at both ends.
- The divider and the adder tree take one add per stage, and the solver's multiplier is pipelined.
- Placed timing at SS, with scan flops, clock gates, 5% OCV and uncertainty in, must be within about 5% of the period before
  routing starts.
- SLVT cells are at most 35% of all cells. Synthesis maps mainly to RVT and LVT, and SLVT goes only where paths need it.

Speed grades
------------

The converters of the faster bin run at 14.4 GS/s with 12 slices, so their clk_smp is 1.2 GHz. Release 1.2 is the 1.2 GHz
grade of release 1.1. It is release 1.1's RTL laid out anew with clk_smp at 1.2 GHz, in the same die slot (outline, pin
table and chip supply feed), and closed by implementation alone. Function, bench, RTL and pins are release 1.1's, and only
the clk_smp period and the figures that follow from it differ. Releases 1.0 and 1.1 stay at 1.125 GHz.

============================================ ================================= =================================
Item                                         1.125 GHz grade (release 1.1)     1.2 GHz grade (release 1.2)
============================================ ================================= =================================
clk_smp period                               888.889 ps                        833.333 ps
clk_smp setup uncertainty (3% of the period) 26.667 ps                         25.0 ps
static test pin, and scan_in and scan_out    888 ps                            833 ps
outside shift (one period, whole ps down)
every crossing, B (half the period, whole    444 ps                            416 ps
ps down)
clk_fab, scan_clk, hold uncertainty          1.0 GHz, 100 MHz, 8 ps            the same
tap input delay (the converter abuts), link  355 ps on clk_smp, 450 ps on      the same
delays                                       clk_fab
outline, pins, layers                        196.992 x 123.120 um, the pin     the same, with every pin where
                                             table, M1 to M7                   release 1.0 has it
skew, insertion (controller included)        80 ps, 350 ps per domain          the same
static IR drop, macro powers, chip feed      3% per rail, 2.0 and 5.0 mW,      the same
                                             bumps 40 um apart
SLVT share, latency, ``cal_cycles`` limit    35%, 6 cycles, 1,700 clk_smp      the same, in cycles of the
                                             cycles                            1.2 GHz clock
modes                                        func, shift, capture at full      the same
                                             frequency in both fast domains,
                                             shift hold at FF
============================================ ================================= =================================

The constraints derive the uncertainty and both bounds from the clk_smp period alone, so a grade sets only the period.

Crossing bound at each grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.125 GHz, B is 888.889 / 2 = 444.4 ps, rounded down to 444 ps. At 1.2 GHz, B is 833.333 / 2 = 416.7 ps, rounded down to
416 ps. The margins of the conditions in `Clock-domain crossings`_ are then:

=============================================================== ========== ==========
Condition and margin                                            1.125 GHz  1.2 GHz
=============================================================== ========== ==========
Gray pointer launched on clk_smp: clk_smp period - B - 80 ps    364.9 ps   337.3 ps
Gray pointer launched on clk_fab: 1000 ps - B - 80 ps           476 ps     504 ps
Inbound word, read on clk_smp: clk_smp period - B - 160 ps      284.9 ps   257.3 ps
Outbound word, read on clk_fab: 1000 ps - B - 160 ps            396 ps     424 ps
Reset pin into clk_smp: clk_smp period - B                      444.9 ps   417.3 ps
Reset pin into clk_fab: 1000 ps - B                             556 ps     584 ps
=============================================================== ========== ==========

Every margin on the clk_smp side loses 27.6 ps at 1.2 GHz, and every margin on the clk_fab side gains 28 ps, because B
shrinks while the clk_fab period stays. The least margin is the inbound word's, 257.3 ps at 1.2 GHz, so half a period still
holds every condition at the faster grade.
