Release 1.0: one sign-off run at one commit
===========================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran from a clean checkout of commit ``f6ef25c``, with an empty build
folder. It synthesized the RTL, built the layout to GDS and the hand-off views, ran the whole sign-off and then the
project's own checks, in 21.5 minutes. The run was repeated from a clean checkout of ``ac849ff``, the release, after the
fit clock assertion joined the RTL (``runs/08_mutant_survivors.rst``), in 24 minutes. The assertion adds no logic, and
both runs gave the same netlist of 48,386 cells, the same layout and the same figures to the last digit. The sign-off
summary of the release run::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        54 of 54 items passed, 220 s
    PASS  drc          3 of 3 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 1016 s
            note: survivor 10 (all): rtl/clock_gate.sv:9: u_cg_fit.enable stuck at 1 at pin ENA of u_cg_fit.u_icg
            note: survivor 25 (all): rtl/fit_solver.sv:102: bit 15 of 'square_now[j] + ...' stuck at 0
    PASS  gatesim      24 of 24 items passed, 1067 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS interleave_cal: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks on the same layout all passed: scan shift through all 16 chains (201 to 749 bits compared per chain,
none wrong or unknown), the four-state run with no unknown control output after reset, the controller gate-level
simulation through shift, capture and back to shift in each fast domain, the targets, the pin and exception tables, the
LEF's pins against the DEF's and the two corner views, each with its bad case rejected.

``signoff run signoff/interleave_cal.toml --release`` on the build of each run then gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS interleave_cal: 30 passed; not applicable: frozen, antenna, levels, faults

=========================== =========================== ================================
Figure                      Run 6 (452c7cc)             Runs 9 and 10 (release)
=========================== =========================== ================================
Setup slack, SS             +27.5 ps                    +26.7 ps
Hold slack, FF              +10.5 ps                    +9.9 ps
GR overflow                 3 tracks on 3 edges         0
Router violations           0                           0
``clk_smp`` insertion, skew 308.1 ps, 31.5 ps           306.8 ps, 31.2 ps
``clk_fab`` insertion, skew 216.9 ps, 7.1 ps            213.6 ps, 5.1 ps
Static drop                 2.25%                       2.26% (15.8 mV) at 121.3 mW
Mutants, default draw       26 of 30                    28 of 30
Coverage, lines, branches   100%, 99.8%                 100%, 99.75%
``cal_cycles``              1,481                       1,481 (1,481 to 1,482 over the runs)
Open rows in pending        2                           0
=========================== =========================== ================================

Not checked: the Liberty views' arcs against the sign-off slack, and the port delays and clocks of the hand-off SDC.
Figures that involve the SRAM macros rest on typical-only Liberty and are estimates. No ECO stage ran, since nothing
failed.
