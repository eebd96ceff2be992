# THE 1.2 GHZ GRADE
# Release 1.4's sources laid out with clk_smp at 1.2 GHz (833.333 ps), in the outline, pin order
# and macro places of release 1.0. Read first when make runs with GRADE=1200; each line here
# holds over the value that flow/config.mk or the Makefile gives, and the rest stay as they are.

GRADE_DIR ?= build/g1200

# Builds, constraints, configuration and design description of the grade.
override export RESULTS_DIR = $(GRADE_DIR)/flow
override CONSTRAINTS_DIR = constraints/g1200
override SYNTH_DIR = $(GRADE_DIR)/synth
override SYNTH_SDC = constraints/g1200/interleave_cal.sdc
override EQUIV_DIR = $(GRADE_DIR)/equiv
override OWN_CHECKS_DIR = $(GRADE_DIR)/checks
GRADE_CONFIG ?= signoff/interleave_cal_1200.toml
GRADE_SOURCES ?= build/r14src
override SIGNOFF_CONFIG = $(GRADE_CONFIG)
override DESIGN_FILE = $(GRADE_DIR)/design.json
# The RTL is release 1.4's: main's sources with the patches of eco/, as make r14-src writes them.
override SYNTH_DESIGN = $(GRADE_SOURCES)/design.json
OWN_RTL_ROOT = $(GRADE_SOURCES)/src
# The committed pin table that the grade's hand-off must equal (1.0's, but for the clock's period).
PIN_TABLE_COMMITTED = doc/pin_table_1200.csv

# CLOCK TREE
# The tree is planned against the segment budget: each unit gate is copied until a copy clocks at
# most 128 registers, every copy beside its own group, so the branches below the gates stay local;
# the clk_smp controller stands 0.65 of the way from its pin's corner to the middle of its clock
# pins, which splits the way across the die between the root and the trunk.
override export UNIT_GATE_SINKS = 128
override export UNIT_GATE_CELL = ICGx5_ASAP7_75t_SL
override export CLOCK_CONTROLLER_CENTRE = smp
override export CLOCK_CONTROLLER_SHARE = 0.65
# The constraints drive the clock pin from a BUFx4, which is too weak for the 105 um root wire, so
# the wire's one buffer stands at the pin. Its net is held, since the builder would otherwise put a
# root buffer of its own ahead of it.
override export CLOCK_ROOT_WIRE_BUFFER = BUFx24_ASAP7_75t_SL
override export CLOCK_ROOT_WIRE_SHARES = 0
# Once the tree stands, a gate whose trunk is short takes its balancing buffer onto its clock input,
# and a gate that drives over 10 fF takes the larger cell, each only where no gate input then comes
# later. The tree is built with ICGx5, because the larger cell's clock pin lengthens the trunk by
# about 30 ps.
override export UNIT_GATE_INPUT_BUFFER = BUFx6f_ASAP7_75t_SL
override export UNIT_GATE_LARGE_CELL = ICGx8DC_ASAP7_75t_SL
override export UNIT_GATE_LARGE_LOAD = 10

# SPARE CELLS
# From release 1.3 the grade's base holds spare-cell clusters about 20 um apart, for changes in metal alone.
override export SPARE_PITCH = 20
