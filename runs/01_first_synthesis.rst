First synthesis and the lane count
==================================

We synthesized the whole RTL at the slow corner with the flow's own constraints, once for each allowed value of
``INTERP_LANES``. Nothing else changed between the three runs.

======================== ======== ========== =========== ===================================
``INTERP_LANES``         Cells    Registers  Area (um2)  Estimated slack at 888.889 ps
======================== ======== ========== =========== ===================================
2                        43,294   10,173     10,549      0 ps
3                        48,521   11,574     11,301      5 ps
4                        52,968   12,978     12,004      4 ps
======================== ======== ========== =========== ===================================

Three lanes come nearest the planned 50,000 cells, so we set ``INTERP_LANES`` to 3. The bench then measured
``cal_cycles`` 1,481 against the bound of 1,700 (four lanes had given 1,290).

At four lanes the counts by unit, against the plan's budget, were:

============================================ ========= =========
Unit                                         Cells     Budget
============================================ ========= =========
tap and 12 histogram lanes                   13,386    19,000
ensemble builder                             6,390     4,500
4 interpolation lanes                        19,085    12,800
fit solver and formatter                     7,229     5,500
decoder and sequencer                        1,102     3,000
FIFOs and link registers                     5,391     2,600
controllers, reset synchronizers, top        about 310 400
============================================ ========= =========

The interpolation lanes are 49% over their budget. Each carries a 17-stage divider whose stages hold the dividend,
divisor and partial remainder, and a quarter of its cells are inverters on the QN outputs of the flops. The outbound
FIFO alone is 3,933 cells, because its 16 words of 64 bits are flops.

The synthesis estimate had the latest path in the ensemble tree (pair sum to quad sum), which is one add per stage as
planned.
