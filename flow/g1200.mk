# RELEASE 1.2: THE 1.2 GHZ GRADE
# Release 1.1's sources laid out anew with clk_smp at 1.2 GHz (833.333 ps), in the outline, pin
# order and macro places of release 1.0. Read first when make runs with GRADE=1200; each line here
# holds over the value that flow/config.mk or the Makefile gives, and the rest stay as they are.

GRADE_DIR ?= build/g1200

# Builds, constraints, configuration and design description of the grade.
override export RESULTS_DIR = $(GRADE_DIR)/flow
override CONSTRAINTS_DIR = constraints/g1200
override SYNTH_DIR = $(GRADE_DIR)/synth
override SYNTH_SDC = constraints/g1200/interleave_cal.sdc
override EQUIV_DIR = $(GRADE_DIR)/equiv
override OWN_CHECKS_DIR = $(GRADE_DIR)/checks
override SIGNOFF_CONFIG = signoff/interleave_cal_1200.toml
override DESIGN_FILE = $(GRADE_DIR)/design.json
# The RTL is release 1.1's: main's sources with the patches of eco/, as make eco-src writes them.
override SYNTH_DESIGN = build/eco/design.json
OWN_RTL_ROOT = build/eco/src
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
