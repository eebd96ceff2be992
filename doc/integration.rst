Integration notes
=================

These notes are for the chip team that places ``interleave_cal`` four times, once behind each channel's converter. The ports,
packets and registers are in "Interface of the interleave calibrator".

Placement and pins
------------------

- The block is a rectangle of 1.6:1 with its long side south. All data pins are on the south edge, west to east: the tap
  (slice 0 bit 0 first, slice 11 bit 7 last, then ``tap_valid``), then the inbound link (``in_data[0]`` first, then
  ``in_valid`` and ``in_ready``), then the outbound link (``out_data[0]`` first, then ``out_valid`` and ``out_ready``). They
  are on M5 and M7.
- The converter abuts the west three quarters of the south edge, and the corrector and the fabric link reach the east
  quarter.
- Clock, reset and test pins are on the west edge on M4 and M6, with ``clk_smp`` and ``clk_fab`` low on that edge.
- Signals use M1 to M7 inside the block. The block's own supply straps take M8 and M9 as well, and its supply pins are
  the M9 straps.

Clocks
------

- ``clk_smp`` comes from the converter at a twelfth of the sample rate, 1.125 GHz. ``clk_fab`` comes from the chip PLL at
  1.0 GHz, asynchronous to ``clk_smp``. ``scan_clk`` comes from the tester at 100 MHz and is used only in shift.
- Each fast clock goes through the block's own clock controller, so the chip's test controller needs no per-block gating.
  In capture, drop ``scan_en`` with ``scan_clk`` low and ``test_domain`` set to the domain to be tested. The block then gives
  exactly one launch and one capture pulse in that domain.
- Insertion delay is at most 350 ps from each clock pin, controller included. The chip's tree should balance to the figure
  in the block's timing views.

Port timing
-----------

================ ========== =====================================
Ports            Clock      Budget outside the block
================ ========== =====================================
tap_*            clk_smp    input arrives 355 ps after the clock
in_*             clk_fab    450 ps in and out
out_*            clk_fab    450 ps in and out
================ ========== =====================================

Budgets count from the mean clock arrival at the block's port registers. ``out_ready`` drives the output register's load
enable and the FIFO read inside the block without a register, which leaves it about 520 ps inside, so the corrector should
drive it from a flop close to the pin.

Resets
------

Either reset pin resets the whole block, so the chip may tie them to its two domain resets as it likes. Both clocks must run
while a reset is low, because the block has no asynchronous clear. Hold a pin low for at least 16 ns. The links close on a
clk_fab edge within four clk_fab cycles of the pin falling and reopen after both domains are out of reset. The first
outbound word after a reset is a RESET status word.

Test
----

- ``test_mode`` is 1 in shift and capture and 0 in functional use. ``scan_en`` is 1 in shift.
- There are 16 scan chains, 14 in clk_smp and 2 in clk_fab. The chains invert. Chain lengths and order are in the netlist
  hand-off.
- The reset synchronizers are bypassed in test mode.

Power
-----

The block has one supply, VDD, and ground, VSS. Its pins are the M9 straps, 3.2 um wide every 10.8 um. The drop budget of
3% holds when the chip grid feeds those straps from bumps 40 um apart for each rail, VDD and VSS alternating, with a row of
bumps over the macro row near the south edge; at 50 um the drop rose to 3.1 to 3.8%. Almost all of the block's current
(97 of 121 mW in the workload) is drawn by the histogram macros, whose figures are the kit Liberty's plus 2.0 mW each, and
5.0 mW for the ensemble macro. A chip that adds its own drop must share the limit between the levels, because the two add.

Views
-----

``make handoff`` builds the GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode. The SRAM timing comes
from typical-only Liberty, so every figure that rests on it is an estimate with a 10% derate.
