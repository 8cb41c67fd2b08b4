# The 950 MHz grade of sched, read by the Makefile when GRADE=950
# Same function (release 1.3's patched RTL), pins, outline and macro places
# as release 1.3, with the core clock at 1.052 ns. Only what is set here
# differs from release 1.3's flow, whose defaults stay as they are.

BUILD     = build/sched_950
DESIGN    = grade/design.json
VIEWS     = build/sched_950/views
FLOW_WORK = build/sched_950/flow

# Core clock period (ps), for synthesis and for every stage's constraints
CORE_PERIOD_PS = 1052
SYNTH_VARS = ABC_CLOCK_PERIOD_IN_PS=$(CORE_PERIOD_PS) VERILOG_FILES='$(addprefix $(CURDIR)/,$(shell jq -r '.files[]' grade/design.json))'
GRADE_ENV  = CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(GRADE_STEPS)

# Flow steps of the grade, each derived in the specification's section on it
# Cell flavours by slack after the first placement repair, the engines' entry
# trees and the write-back station's tree within 20 ps of their launching
# registers, and hold buffers sized down to keep 15 ps of hold.
GRADE_STEPS = FLAVOUR_WINDOW_PS=250 GROUP_SKEW_PS=20 HOLD_SIZING_MARGIN_PS=15

# This file and the grade's constraints prelude count as inputs of every stage
GRADE_FILES = grade/grade_950.mk flow/sdc/grade_950.sdc

# The hand-off constraints hold the grade's period ahead of each mode's file
SDC_PRELUDE = flow/sdc/grade_950.sdc
VIEWS_WORK = build/checks_950/views
