export PLATFORM = asap7
export DESIGN_NAME = qce_top
export DESIGN_NICKNAME = qce_top

export VERILOG_FILES = $(addprefix $(QCE_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(QCE_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(QCE_ROOT)/flow/qce_top.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAMs
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                        $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass gave slow
# arithmetic at this clock, so both are left out and the flow's ABC maps it.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The engine is hardened on its own and enters as a black box.
export SYNTH_BLACKBOXES = qce_engine
